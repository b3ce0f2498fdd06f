# ============================================================================
# detail_route.tcl : detailed routing and its ECO
# ============================================================================

# The stock step stops on a design with open nets. The level keeps its
# database in that case, so that the later stages, the GDS and sign-off can
# run and show what is left.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1

source flow/eco.tcl

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::warn FLW 907 "detailed route: nets are left open"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
