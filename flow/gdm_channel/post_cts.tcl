# ============================================================================
# post_cts.tcl : staging macro gates on the tree, their test enables
# ============================================================================

source flow/macro_gates.tcl
macro_gates_on_tree

# The five staging gates get a test enable branch of their own, north from
# the scan_en port to the gates' row and along it to their middle.
set block [ord::get_db_block]
set gates [macro_gates]
if {[llength $gates] != 5} {
  error "clock: [llength $gates] staging macro gates, not 5"
}
set sum_x 0.0
set sum_y 0.0
foreach gate $gates {
  lassign [$gate getLocation] x y
  set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
  set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
}
set gates_x [expr {$sum_x / 5}]
set gates_y [expr {$sum_y / 5}]
set port_box [[$block findBTerm scan_en] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
macro_gates_test_branch $gates [list $port_x $port_y $port_x $gates_y $gates_x $gates_y] scan_en_gates
utl::info FLW 935 [format "scan_en: branch to the staging gates from (%.1f, %.1f) to (%.1f, %.1f)" \
  $port_x $port_y $gates_x $gates_y]

source flow/post_cts.tcl
