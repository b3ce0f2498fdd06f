# ============================================================================
# regions.tcl : top flip-flops held in the south strip
# ============================================================================

# The shared logic of the top (row table, load engine, host link, APB and
# reset synchronizers) serves all four channels, so it lives in the middle
# 460 um of the 46 um strip along the south edge, within about 330 um of
# every partition and macro. Only the flip-flops keep their unit's name after
# synthesis, so they join the region and their logic follows them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set half_width [ord::microns_to_dbu 230.0]
set strip_top [ord::microns_to_dbu 46.0]

set region [odb::dbRegion_create $block south_strip]
odb::dbBox_create $region [expr {$middle - $half_width}] [$core yMin] [expr {$middle + $half_width}] $strip_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region south_strip]

set members 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 904 "south strip: $members flip-flops"
