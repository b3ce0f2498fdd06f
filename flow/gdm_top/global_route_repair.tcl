# ============================================================================
# global_route_repair.tcl : timing repair on the top's global routes
# ============================================================================

# The stock step first buffers every net for slew and length on the global
# routes, which at the top asked for 280,000 buffers on the long bus wires
# and could not place them. Only failing paths are repaired here.
set ::clock_tree_built 1
read_sdc $::env(GDM_SDC)
estimate_parasitics -global_routing

# Setup and hold are repaired once each, setup with the scan enables held
# low as after the tree. Left to alternate, the two repairs undid each other
# on one build, and the hold misses grew from 23 ps to 347 ps.
repair_timing_helper -setup
foreach port {scan_en scan_mode} {
  unset_case_analysis [get_ports $port]
}
repair_timing_helper -hold

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
