# ============================================================================
# gate_placement.tcl : register clock gates stand beside their gated tree
# ============================================================================

# The placer puts a register clock gate beside the logic of its enable,
# since it sees no clock wire, and the tree step leaves it there. A
# row-table gate then stood 176 um east of its flip-flops and of the first
# buffer of its gated tree, so its ICGx1 drove that wire with a slew of
# 0.44 ns at SS (the limit is 0.32 ns). Each register gate on ck_core moves
# to the first buffer of its gated tree, or to the mean of its loads where
# there is more than one; the enable takes the long wire instead, which the
# timing repair buffers like any data path. Macro gates stay where
# flow/macro_gates.tcl put them.

set block [ord::get_db_block]
set macro_gate_names [lmap gate [macro_gates] {$gate getName}]
set site 54
set row 270
set moved 0
set longest 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gate_names} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {$sum_x / $count / $site * $site}]
  set new_y [expr {$sum_y / $count / $row * $row}]
  set distance [ord::dbu_to_microns [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]]
  set longest [expr {max($longest, $distance)}]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  incr moved
}
if {!$moved} {
  error "clock: no register clock gate found on the tree"
}
utl::info FLW 937 [format "clock: %d register clock gates moved beside their gated trees, the farthest %.1f um" \
  $moved $longest]
detailed_placement
