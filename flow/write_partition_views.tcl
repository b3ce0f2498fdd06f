# ============================================================================
# write_partition_views.tcl : abstract and one corner's timing model
# ============================================================================

# One corner per session: with both corners loaded the fast model takes the
# slow clock-to-output. The SDC is read from its source without driving
# cells, which the model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Views of the routed partition carry its built tree and extracted wires;
# earlier views, which let the top start, are estimated on ideal clocks.
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
}
read_sdc $::env(GDM_SDC)
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
