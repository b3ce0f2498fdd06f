# ============================================================================
# keep_out_wire.tcl : top layout with a signal wire in the PLL keep-out
# ============================================================================

# The floorplan check of the final layout must refuse this layout: the net
# of ck_core gains an M5 segment inside the keep-out at the south-east corner.
foreach lef $::env(BAD_LEFS) {
  read_lef $lef
}
read_def $::env(BAD_IN)

set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMax] - [ord::microns_to_dbu 20.0]}]

set net [[$block findBTerm ck_core] getNet]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint $x [expr {[$die yMin] + [ord::microns_to_dbu 10.0]}]
$encoder addPoint $x [expr {[$die yMin] + [ord::microns_to_dbu 30.0]}]
$encoder end

write_def $::env(BAD_OUT)
