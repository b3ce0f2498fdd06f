# ============================================================================
# skew_schedule.tcl : scheduled ck_core offsets on the built tree
# ============================================================================

# Each row of the schedule for this level clocks its group earlier than the
# mean of the level's other ck_core sinks. The group's leaf buffers are
# moved up the tree, one buffer level at a time, until the mean offset over
# the slow and fast corners meets the row. A leaf that also feeds sinks
# outside the group gets a copy of its buffer for the group's sinks.
set skew_table [expr {[info exists ::env(GDM_SKEW_SCHEDULE)] && $::env(GDM_SKEW_SCHEDULE) ne "" ?
  $::env(GDM_SKEW_SCHEDULE) : "constraints/skew_schedule.tsv"}]
set skew_level $::env(DESIGN_NAME)
# Closer than this to its row, a group is left as it is.
set skew_margin 4.0

proc skew_rows {path level} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line "\t"] group row_level query offset
    if {$group eq "group" || $row_level ne $level} {
      continue
    }
    if {![string is double -strict $offset] || $offset < 0.0 || $offset > 150.0} {
      error "clock: offset of $group is not between 0 and 150 ps: $offset"
    }
    lappend rows [list $group $query $offset]
  }
  close $file
  return $rows
}

proc skew_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sinks of ck_core by pin name as the timer writes it (the database escapes
# brackets). The walk passes through buffers and clock gates. A partition's
# clock pin is a sink of the top but is neither in a group nor among the
# others.
proc skew_sinks {block} {
  set sinks {}
  set nets [list [[$block findBTerm ck_core] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      # Macro clock pins are of use CLOCK, which isInputSignal passes by.
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[skew_is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend nets $gated
        }
      } elseif {$master ne "gdm_channel"} {
        set name [string map {\\ {}} [$inst getName]]
        dict set sinks $name/[[$iterm getMTerm] getName] $iterm
      }
    }
  }
  return $sinks
}

# Slow and fast clock arrival of every sink pin, at nominal delay, as the
# own clock tree check reads them.
proc skew_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [concat [all_registers -edge_triggered -clock_pins] \
                 [get_pins -quiet -hierarchical {*/clk */rclk */wclk}]] {
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow ne "" && $slow < 1e20 && $fast ne "" && $fast < 1e20} {
      dict set arrivals [get_full_name $pin] [list $slow $fast]
    }
  }
  return $arrivals
}

proc skew_pin_arrival {name} {
  set pin [get_pins $name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Mean offset of the group against the others, over both corners.
proc skew_measure {sinks members arrivals} {
  set group {0.0 0.0 0}
  set other {0.0 0.0 0}
  dict for {name iterm} $sinks {
    if {![dict exists $arrivals $name]} {
      continue
    }
    lassign [dict get $arrivals $name] slow fast
    if {[dict exists $members $name]} {
      lassign $group sum_slow sum_fast count
      set group [list [expr {$sum_slow + $slow}] [expr {$sum_fast + $fast}] [incr count]]
    } else {
      lassign $other sum_slow sum_fast count
      set other [list [expr {$sum_slow + $slow}] [expr {$sum_fast + $fast}] [incr count]]
    }
  }
  lassign $group group_slow group_fast group_count
  lassign $other other_slow other_fast other_count
  if {$group_count == 0 || $other_count == 0} {
    error "clock: a skew group or its others have no timed sink"
  }
  set slow [expr {$other_slow / $other_count - $group_slow / $group_count}]
  set fast [expr {$other_fast / $other_count - $group_fast / $group_count}]
  return [list $slow $fast]
}

# ---------------------------------------------------------------------------
# Groups of this level
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

foreach row [skew_rows $skew_table $skew_level] {
  lassign $row group query offset
  set sinks [skew_sinks $block]
  set members {}
  dict for {name iterm} $sinks {
    if {[string match $query $name]} {
      dict set members $name $iterm
    }
  }
  # A row at 0 ps that matches nothing is left to the clock tree check, so
  # that a renamed register does not stop the layout.
  if {![dict size $members] && $offset == 0.0} {
    utl::warn FLW 923 "clock: skew group $group ($query) matches no ck_core sink"
    continue
  }
  if {![dict size $members]} {
    error "clock: skew group $group ($query) matches no ck_core sink"
  }
  if {$offset == 0.0} {
    utl::info FLW 920 "clock: skew group $group, [dict size $members] sinks, at 0 ps"
    continue
  }

  # Leaf buffers of the group, each driving the group's sinks only
  set leaves {}
  set copies 0
  dict for {name iterm} $members {
    set leaf [skew_driver [$iterm getNet]]
    if {$leaf eq "" || ![skew_is_buffer $leaf]} {
      error "clock: $name of skew group $group is not driven by a tree buffer"
    }
    dict lappend leaves [$leaf getName] $iterm
  }
  set group_leaves {}
  dict for {leaf_name iterms} $leaves {
    set leaf [$block findInst $leaf_name]
    set net [[$leaf findITerm Y] getNet]
    if {[llength [$net getITerms]] - 1 == [llength $iterms]} {
      lappend group_leaves [list $leaf [llength $iterms]]
      continue
    }
    set name skew_[string tolower $group]_$copies
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_ck_core]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$leaf getLocation]
    $copy setPlacementStatus PLACED
    lappend group_leaves [list $copy [llength $iterms]]
    incr copies
  }
  global_connect

  # Leaves climb, latest first, until the offset is met
  set total [dict size $members]
  for {set round 1} {$round <= 12} {incr round} {
    set arrivals [skew_arrivals]
    lassign [skew_measure $sinks $members $arrivals] slow fast
    set short [expr {$offset - ($slow + $fast) / 2.0}]
    utl::info FLW 921 [format "clock: skew group %s round %d, %.1f ps at SS and %.1f ps at FF for %.1f ps" \
      $group $round $slow $fast $offset]
    if {$short < $skew_margin} {
      break
    }
    set candidates {}
    foreach entry $group_leaves {
      lassign $entry leaf count
      set parent [skew_driver [[$leaf findITerm A] getNet]]
      if {$parent eq "" || ![skew_is_buffer $parent]} {
        continue
      }
      set arrival [skew_pin_arrival [$leaf getName]/A]
      set gain [expr {($arrival - [skew_pin_arrival [$parent getName]/A]) * $count / $total}]
      lappend candidates [list $leaf $parent $gain $arrival]
    }
    if {![llength $candidates]} {
      break
    }
    set gained 0.0
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
      lassign $candidate leaf parent gain
      set old_net [[$leaf findITerm A] getNet]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect [[$parent findITerm A] getNet]
      # A tree buffer left without loads goes.
      if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $old_net
      }
      set gained [expr {$gained + $gain}]
      if {$gained >= $short} {
        break
      }
    }
  }
  if {abs($short) > 2.0 * $skew_margin} {
    utl::warn FLW 922 [format "clock: skew group %s left %.1f ps from its row" $group $short]
  }
}

detailed_placement
