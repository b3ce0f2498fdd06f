# ============================================================================
# pdn_ends.tcl : line ends of the grid's narrow channel straps
# ============================================================================

# The grid generator bridges the short rows between resident-row macros with
# 32 nm M7 straps, and where such a strap ends on an M8 strap it puts the V7
# cut 9 nm from the line end, against the 11 nm of V7.M7.EN.1. In the
# 2.5 um gap between a partition's two macro pairs it puts 24 nm M5 straps
# whose ends sit on the V5 cut to the M6 straps at the edges of the macro
# band, against the 11 nm of V5.M5.EN.1 (five markers at sign-off once the
# band moved 4 um south). Those ends are lengthened by 0.1 um.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 0.1]

foreach {strap_layer landing_layer width} {M7 M8 0.032 M5 M6 0.024} {
  set thin [ord::microns_to_dbu $width]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set landings {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} { continue }
        set layer [[$box getTechLayer] getName]
        if {$layer eq $landing_layer} { lappend landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        if {$layer eq $strap_layer && [$box getDX] == $thin} { lappend straps [list $wire $box] }
      }
    }

    set count 0
    foreach item $straps {
      lassign $item wire box
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set low $y0
      set high $y1
      foreach landing $landings {
        lassign $landing lx0 ly0 lx1 ly1
        if {$x1 <= $lx0 || $x0 >= $lx1} { continue }
        if {$y0 >= $ly0 && $y0 <= $ly1} { set low [expr {$y0 - $reach}] }
        if {$y1 >= $ly0 && $y1 <= $ly1} { set high [expr {$y1 + $reach}] }
      }
      if {$low == $y0 && $high == $y1} { continue }
      odb::dbSBox_create $wire [$box getTechLayer] $x0 $low $x1 $high STRIPE
      odb::dbSBox_destroy $box
      incr count
    }
    puts "pdn_ends: $count narrow $strap_layer straps of $net_name lengthened"
  }
}
