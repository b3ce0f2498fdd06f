# ============================================================================
# macros.tcl : staging macros in one row above the port band
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# Staging macros by their role: data macro k (wrapper u_stage_d<k>, or the
# k-th of a generate loop over the data words) or the mask macro (u_stage_m).
proc staging_macro {role} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
      continue
    }
    set name [$inst getName]
    if {$role eq "m" && [string match *u_stage_m* $name]} {
      return $inst
    }
    if {[regexp {stage_d(\d)|data\\?\[(\d)\\?\]} $name -> first second] && "d$first$second" eq $role} {
      return $inst
    }
  }
  error "no staging macro for role $role"
}

# ---------------------------------------------------------------------------
# Row
# ---------------------------------------------------------------------------
# The row sits 8.1 um (30 rows) above the core's south edge, which leaves the
# band below for the registers at the resident-row ports. The data macros are
# in two mirrored pairs whose pins face an 8 um channel; each pair holds the
# bytes of one half of the burst and sits under the middle of those bytes'
# PHY columns, a quarter of the width from the centre. The mask macro stands
# alone in the middle with its pins to the west.
set row_y [expr {$core_y0 + 30 * 0.27}]
set macro_width 8.36
set channel 8.0
set middle [expr {$core_x0 + $core_width / 2.0}]
set pair_offset [expr {$core_width / 4.0}]

set places {}
foreach {role side} {d0 -1 d2 1} {
  set centre [expr {$middle + $side * $pair_offset}]
  lappend places $role [expr {$centre - $channel / 2.0 - $macro_width}] MY
}
foreach {role side} {d1 -1 d3 1} {
  set centre [expr {$middle + $side * $pair_offset}]
  lappend places $role [expr {$centre + $channel / 2.0}] R0
}
lappend places m [expr {$middle - $macro_width / 2.0}] R0

foreach {role x orientation} $places {
  set inst [staging_macro $role]
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Pin channels
# ---------------------------------------------------------------------------
# About 400 macro pins face each pair's channel, and the resident-row buses
# enter the south edge below it. Global routing overflowed in the channels
# and at their mouths once placement had filled them with logic, so global
# placement keeps logic out of the channels and their mouths. The blockages
# are soft, because the rows' end caps and taps stand in them.
set block [ord::get_db_block]
set macro_height 28.0
set mouth 6.0
foreach side {-1 1} {
  set centre [expr {$middle + $side * $pair_offset}]
  set x0 [ord::microns_to_dbu [expr {$centre - $channel / 2.0}]]
  set x1 [ord::microns_to_dbu [expr {$centre + $channel / 2.0}]]
  set y0 [ord::microns_to_dbu $row_y]
  set y1 [ord::microns_to_dbu [expr {$row_y + $macro_height}]]
  set channel_blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $channel_blockage setSoft

  set x0 [ord::microns_to_dbu [expr {$centre - $channel / 2.0 - $mouth}]]
  set x1 [ord::microns_to_dbu [expr {$centre + $channel / 2.0 + $mouth}]]
  set south [odb::dbBlockage_create $block $x0 [$core yMin] $x1 $y0]
  $south setSoft
  set north [odb::dbBlockage_create $block $x0 $y1 $x1 [ord::microns_to_dbu [expr {$row_y + $macro_height + $mouth}]]]
  $north setSoft
}

# The resident-row read buses of the west and east groups meet under the
# mask macro, where the middle pins also enter, so the band below it keeps
# room for their wires.
set x0 [ord::microns_to_dbu [expr {$middle - $macro_width / 2.0 - $mouth}]]
set x1 [ord::microns_to_dbu [expr {$middle + $macro_width / 2.0 + $mouth}]]
set crossing [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [ord::microns_to_dbu $row_y]]
$crossing setSoft
