# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set top     [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set stages  [setting SYNTH_STAGES]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 1]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The first file sets the units (ps, fF), so the macros' views come last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]
foreach pattern [setting SYNTH_DONT_USE] {
  if {![llength [get_lib_cells -quiet $pattern]]} {
    flow_warning "dont-use pattern $pattern matches no cell"
  }
}
set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]
set_design_rules -keep_tap_names -same_polarity

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Registers keep their names and polarity and none is merged, so that the
# sign-off rtl check and eqcheck pair them one to one with the RTL.
set_register_policy keep
set_keep_registers

if {[setting SYNTH_CLOCK_GATE] ne ""} {
  set_clock_gating -auto -cells [setting SYNTH_CLOCK_GATE] -min_bits 4
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set options [list -top $top -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}[setting SYNTH_FILES]
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
set effort [setting SYNTH_EFFORT medium]
if {$stages ne ""} {
  synthesize -effort $effort -stages $stages
} else {
  synthesize -effort $effort
}

report_results           > $reports/synth_results.txt
report_cell_usage        > $reports/synth_cells.txt
report_estimate          > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_self_check        > $reports/synth_self_check.txt
write_register_record    $reports/synth_registers.tsv
write_netlist $netlist
