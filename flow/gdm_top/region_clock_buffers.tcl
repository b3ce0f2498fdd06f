# ============================================================================
# region_clock_buffers.tcl : tree buffers join the region of their sinks
# ============================================================================

# The strip, the channel regions and the pair regions keep out every cell
# that is not their member, and the tree's buffers join no region. So the
# legalizer of the clock tree step pushed each buffer of a region's
# flip-flops and clock gates out over the region's edge: the gated leaves of
# the receive FIFO stood 40 um north of the strip and 45 um west of their
# flip-flops, in a macro pin channel (clock slew 69.7 ps at TT against
# 60 ps), and the gated row-table branches came up to 80 ps after the
# tree's mean at SS. A tree buffer whose sinks all lie in one region, either
# directly or through other such buffers, joins that region and stands at
# the mean of its sinks, from the leaves up; the legalizer then finds it a
# site inside the region.

set block [ord::get_db_block]

proc tree_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# Returns the region group that holds every sink of the buffer, or "", and
# moves the buffer to the mean of its sinks when there is one.
proc region_of_buffer {inst} {
  global region_memo
  set id [$inst getId]
  if {[info exists region_memo($id)]} {
    return $region_memo($id)
  }
  set region_memo($id) ""
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set group ""
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[tree_buffer $load]} {
      set load_group [region_of_buffer $load]
    } else {
      set load_group [$load getGroup]
      set load_group [expr {$load_group eq "NULL" ? "" : [$load_group getName]}]
    }
    if {$load_group eq "" || ($group ne "" && $load_group ne $group)} {
      return ""
    }
    set group $load_group
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$load getLocation] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$group eq ""} {
    return ""
  }
  set region_memo($id) $group
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set site 54
  set row 270
  $inst setLocation [expr {$mean_x / $site * $site}] [expr {$mean_y / $row * $row}]
  $inst setPlacementStatus PLACED
  lappend ::region_moved [list $inst $group]
  return $group
}

# The stage sources this inside a procedure, so the list is global.
set ::region_moved {}
foreach inst [$block getInsts] {
  if {[tree_buffer $inst]} {
    region_of_buffer $inst
  }
}
set joined {}
foreach entry $::region_moved {
  lassign $entry inst group
  set current [$inst getGroup]
  if {$current ne "NULL"} {
    if {[$current getName] eq $group} {
      continue
    }
    $current removeInst $inst
  }
  [$block findGroup $group] addInst $inst
  dict incr joined $group
}
if {![dict size $joined]} {
  error "clock: no tree buffer serves a region alone"
}
dict for {group count} $joined {
  utl::info FLW 936 "clock: $count tree buffers join region $group"
}
detailed_placement
