# ============================================================================
# final_report.tcl : top's final database, netlist and parasitics
# ============================================================================

# The stock step stops where extraction refuses a layout with shorts. The
# top's first pass writes its final database and netlist all the same, and
# its parasitics only where extraction succeeds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/gdm_top/final.tcl
set_propagated_clock [all_clocks]
global_connect

# Timing repair can leave a port on a new net while an inner net keeps the
# port's name. A netlist reader that joins nets to ports by name then sees
# a loop and two drivers, so such nets are renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set new_name "[string map {[ _ ] _} $name]inner"
    $net rename $new_name
    utl::info FLW 909 "final: net $name renamed $new_name, its port is on [[$bterm getNet] getName]"
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
file delete -force $::env(RESULTS_DIR)/6_final.spef
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  utl::warn FLW 908 "final: no parasitics, extraction refused: [lindex [split $message \n] 0]"
} else {
  write_spef $::env(RESULTS_DIR)/6_final.spef
}
