# ============================================================================
# post_cts.tcl : skew schedule and port budgets, then repair
# ============================================================================

source flow/skew_schedule.tcl

# The flow's own SDC copy was written before the tree, so the port budgets
# are read again from the source to count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(GDM_SDC)

# The functional constraints hold the scan enables low. They are freed here
# so that hold repair also sees the shift paths from flop to flop.
foreach port {scan_en scan_mode} {
  if {[llength [get_ports -quiet $port]]} {
    unset_case_analysis [get_ports $port]
  }
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
