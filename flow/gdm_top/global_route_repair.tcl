# ============================================================================
# global_route_repair.tcl : timing repair on the top's global routes
# ============================================================================

# The stock step first buffers every net for slew and length on the global
# routes, which at the top asked for 280,000 buffers on the long bus wires
# and could not place them. Only failing paths are repaired here.
# The stage's SDC copy carries no timing derates, so the committed
# constraints are read again, with the scan ports free as after the tree.
set ::clock_tree_built 1
read_sdc $::env(GDM_SDC)
foreach port {scan_en scan_mode} {
  unset_case_analysis [get_ports $port]
}

estimate_parasitics -global_routing

# On the trunk, the tap's tree is balanced again on the global routes.
if {[[ord::get_db_block] findInst ck_core_trunk_0] ne "NULL"} {
  global_route -start_incremental
  source flow/gdm_top/clock_routes.tcl
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
