# ============================================================================
# pins.tcl : procedures that place port pins in rows
# ============================================================================

# Port names of a bus, lowest bit first.
proc bus_bits {name {low 0} {high -1}} {
  set bits {}
  foreach port [get_ports -quiet "${name}\[*\]"] {
    set full [get_name $port]
    if {[regexp {\[(\d+)\]$} $full -> index]} {
      if {$index >= $low && ($high < 0 || $index <= $high)} {
        lappend bits [list $index $full]
      }
    }
  }
  if {![llength $bits] && [llength [get_ports -quiet $name]]} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Track positions of a vertical layer, in microns.
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set origins [$grid getGridX]
  set x0 [ord::dbu_to_microns [lindex $origins 0]]
  set pitch [ord::dbu_to_microns [expr {[lindex $origins 1] - [lindex $origins 0]}]]
  return [list $x0 $pitch]
}

# Places ports evenly from x_from to x_to on one edge, taking the layers in
# turn and snapping each pin to a track of its layer.
proc place_pin_row {ports edge x_from x_to layers} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "top" ? [ord::dbu_to_microns [$die yMax]] : [ord::dbu_to_microns [$die yMin]]}]
  set step [expr {($x_to - $x_from) / double($count)}]
  foreach layer $layers {
    set grids($layer) [track_grid $layer]
  }
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign $grids($layer) x0 pitch
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set x [expr {$x0 + round(($x - $x0) / $pitch) * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
