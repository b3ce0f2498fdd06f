# ============================================================================
# floorplan_bad.tcl : partition layout with a turned macro and a moved pin
# ============================================================================

# The floorplan check must refuse this layout: one staging macro is turned
# by 90 degrees and one PHY pin sits on the south edge.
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

write_def $::env(BAD_OUT)
