# ============================================================================
# floorplan_bad.tcl : partition layout with a turned macro, moved pin, M7 wire
# ============================================================================

# The floorplan check must refuse this layout: one staging macro is turned
# by 90 degrees, one PHY pin sits on the south edge, and on the final layout
# one net also runs on M7, above the partition's top layer.
foreach lef $::env(BAD_LEFS) {
  read_lef $lef
}
read_def $::env(BAD_IN)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {stage_d1|data\\?\[1\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}
place_pin -pin_name {phy_ca[0]} -layer M5 -location {60.0 0.0} -force_to_die_boundary

set net [[$block findBTerm {phy_ca[1]}] getNet]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint [ord::microns_to_dbu 20.0] [ord::microns_to_dbu 30.0]
$encoder addPoint [ord::microns_to_dbu 20.0] [ord::microns_to_dbu 50.0]
$encoder end

write_def $::env(BAD_OUT)
