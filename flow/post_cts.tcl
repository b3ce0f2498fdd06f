# ============================================================================
# post_cts.tcl : macro gates, skew schedule and port budgets, then repair
# ============================================================================

source flow/macro_gates.tcl
macro_gates_on_tree

source flow/skew_schedule.tcl

# The flow's own SDC copy was written before the tree, so the port budgets
# are read again from the source to count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(GDM_SDC)

estimate_parasitics -placement

# Setup is repaired with the scan enables held low. Freed, they would put
# the scan enable tree on functional paths of 889 ps, and repair then strings
# weak inverters on it that break the slew limit at its pins.
repair_timing_helper -setup

# The functional constraints hold the scan enables low. They are freed for
# hold repair, so that it also sees the shift paths from flop to flop.
foreach port {scan_en scan_mode} {
  if {[llength [get_ports -quiet $port]]} {
    unset_case_analysis [get_ports $port]
  }
}
repair_timing_helper -hold
detailed_placement
