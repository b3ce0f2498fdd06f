# ============================================================================
# skew_schedule.tcl : scheduled ck_core offsets on the built tree
# ============================================================================

# An offset is the group's mean arrival less that of the level's sinks
# outside the schedule, over SS and FF. A negative one is earlier.
set skew_table [expr {[info exists ::env(GDM_SKEW_SCHEDULE)] && $::env(GDM_SKEW_SCHEDULE) ne "" ?
  $::env(GDM_SKEW_SCHEDULE) : "constraints/skew_schedule_18g.tsv"}]
set skew_level $::env(DESIGN_NAME)
# Closer than this to its row, a group is left as it is.
set skew_margin 4.0
set skew_limit 150.0

proc skew_rows {path level limit} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      error "clock: schedule line has [llength $fields] fields, not 7: $line"
    }
    lassign $fields group row_level query offset
    if {$group eq "group"} {
      continue
    }
    if {![string is double -strict $offset] || abs($offset) > $limit} {
      error "clock: offset of $group is not between -$limit and $limit ps: $offset"
    }
    if {$row_level eq $level} {
      lappend rows [list $group $query $offset]
    }
  }
  close $file
  return $rows
}

# Every row of the table is read before the design is touched, so that a
# bad row stops the step with the tree as built.
set skew_rows [skew_rows $skew_table $skew_level $skew_limit]

# ---------------------------------------------------------------------------
# Tree access
# ---------------------------------------------------------------------------
# The macro gates are held from repair, which must not stop the step.
proc skew_reconnect {pin net} {
  set inst [$pin getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $held
}

proc skew_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc skew_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock input and output of a tree buffer or a clock gate
proc skew_input {inst} {
  return [$inst findITerm [expr {[skew_is_gate $inst] ? "CLK" : "A"}]]
}

proc skew_output {inst} {
  return [$inst findITerm [expr {[skew_is_gate $inst] ? "GCLK" : "Y"}]]
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sinks below the given nets by pin name as the timer writes it (the
# database escapes brackets). The walk passes through buffers and clock
# gates. A partition's clock pin is a sink of the top but is neither in a
# group nor among the others.
proc skew_walk {nets} {
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      # Macro clock pins are of use CLOCK, which isInputSignal passes by.
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[skew_is_buffer $inst] || [skew_is_gate $inst]} {
        set below [[skew_output $inst] getNet]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      } elseif {[[$inst getMaster] getName] ne "gdm_channel"} {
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

proc skew_pin_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Mean arrival of the group less that of the sinks outside the schedule, at
# SS and at FF, and the latest arrival at SS of any sink.
proc skew_measure {sinks members scheduled arrivals} {
  set group {0.0 0.0 0}
  set other {0.0 0.0 0}
  set latest 0.0
  dict for {name iterm} $sinks {
    if {![dict exists $arrivals $name]} {
      continue
    }
    lassign [dict get $arrivals $name] slow fast
    set latest [expr {max($latest, $slow)}]
    if {[dict exists $members $name]} {
      lassign $group sum_slow sum_fast count
      set group [list [expr {$sum_slow + $slow}] [expr {$sum_fast + $fast}] [incr count]]
    } elseif {![dict exists $scheduled $name]} {
      lassign $other sum_slow sum_fast count
      set other [list [expr {$sum_slow + $slow}] [expr {$sum_fast + $fast}] [incr count]]
    }
  }
  lassign $group group_slow group_fast group_count
  lassign $other other_slow other_fast other_count
  if {$group_count == 0 || $other_count == 0} {
    error "clock: a skew group or the sinks outside the schedule have no timed sink"
  }
  set slow [expr {$group_slow / $group_count - $other_slow / $other_count}]
  set fast [expr {$group_fast / $group_count - $other_fast / $other_count}]
  return [list $slow $fast $latest]
}

# ---------------------------------------------------------------------------
# Groups of this level
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set clock_net [[$block findBTerm ck_core] getNet]
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Members of every row, so that each group is measured against the sinks
# that no row moves
set sinks [skew_walk [list $clock_net]]
set scheduled {}
set row_members {}
foreach row $skew_rows {
  lassign $row group query offset
  if {[dict exists $row_members $group]} {
    error "clock: skew group $group has two rows"
  }
  set members {}
  dict for {name iterm} $sinks {
    if {[string match $query $name]} {
      if {[dict exists $scheduled $name]} {
        error "clock: $name is in skew groups [dict get $scheduled $name] and $group"
      }
      dict set scheduled $name $group
      dict set members $name $iterm
    }
  }
  dict set row_members $group $members
}

# Delay cells for a later group, slowest first, less those the level bars
set delay_cells {}
foreach cell {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
  set barred 0
  foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}] {
    if {[string match $pattern $cell]} {
      set barred 1
    }
  }
  set master [[ord::get_db] findMaster $cell]
  if {!$barred && $master ne "NULL"} {
    lappend delay_cells $master
  }
}

foreach row $skew_rows {
  lassign $row group query offset
  set members [dict get $row_members $group]
  # A row at 0 ps that matches nothing is left to the clock tree check, so
  # that a renamed register does not stop the layout.
  if {![dict size $members] && $offset == 0.0} {
    utl::warn FLW 923 "clock: skew group $group ($query) matches no ck_core sink"
    continue
  }
  if {![dict size $members]} {
    error "clock: skew group $group ($query) matches no ck_core sink"
  }
  # A group behind its own clock gates is clocked where the gate taps the
  # tree, which moves from build to build, so a row at 0 ps is met too.
  set gated 1
  dict for {name iterm} $members {
    set driver [skew_driver [$iterm getNet]]
    if {$driver eq "" || ![skew_is_gate $driver]} {
      set gated 0
    }
  }
  if {$offset == 0.0 && !$gated} {
    utl::info FLW 920 "clock: skew group $group, [dict size $members] sinks, at 0 ps"
    continue
  }

  # Drivers of the group's sinks
  set leaves {}
  dict for {name iterm} $members {
    set leaf [skew_driver [$iterm getNet]]
    if {$leaf eq "" || !([skew_is_buffer $leaf] || [skew_is_gate $leaf])} {
      error "clock: $name of skew group $group is driven by neither a tree buffer nor a clock gate"
    }
    dict lappend leaves [$leaf getName] $iterm
  }

  # A leaf buffer below a clock gate that feeds the group only is replaced
  # by that gate. A gate that also feeds other sinks cannot drive the group,
  # because a gate is never copied.
  set gates {}
  set drivers {}
  dict for {leaf_name iterms} $leaves {
    set driver [$block findInst $leaf_name]
    set gate ""
    set inst $driver
    while {$inst ne "" && [skew_is_buffer $inst]} {
      set inst [skew_driver [[skew_input $inst] getNet]]
    }
    if {$inst ne "" && [skew_is_gate $inst]} {
      set gate $inst
    }
    if {$gate ne "" && ![dict exists $gates [$gate getName]]} {
      set only 1
      dict for {name iterm} [skew_walk [list [[skew_output $gate] getNet]]] {
        if {![dict exists $members $name]} {
          set only 0
        }
      }
      dict set gates [$gate getName] $only
    }
    if {$gate ne "" && [dict get $gates [$gate getName]]} {
      set driver $gate
    } elseif {[skew_is_gate $driver]} {
      error "clock: clock gate $leaf_name feeds sinks outside skew group $group"
    }
    dict lappend drivers [$driver getName] {*}$iterms
  }

  # A leaf buffer that also feeds other sinks gets a copy for the group's.
  set group_drivers {}
  set copies 0
  dict for {driver_name iterms} $drivers {
    set driver [$block findInst $driver_name]
    set net [[skew_output $driver] getNet]
    if {[skew_is_gate $driver] || [llength [$net getITerms]] - 1 == [llength $iterms]} {
      lappend group_drivers [list $driver [llength $iterms]]
      continue
    }
    set name skew_[string tolower $group]_$copies
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_ck_core]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    lappend group_drivers [list $copy [llength $iterms]]
    incr copies
  }
  global_connect
  set gated 0
  foreach entry $group_drivers {
    if {[skew_is_gate [lindex $entry 0]]} {
      incr gated
    }
  }
  utl::info FLW 924 [format "clock: skew group %s, %d sinks on %d drivers (%d clock gates, %d copied leaves)" \
    $group [dict size $members] [llength $group_drivers] $gated $copies]

  set total [dict size $members]
  set later [expr {$offset > 0.0}]
  if {![info exists ::env(GDM_CLOCK_INSERTION_PS)] || ![string is double -strict $::env(GDM_CLOCK_INSERTION_PS)]} {
    error "clock: skew group $group needs the level's insertion limit in GDM_CLOCK_INSERTION_PS"
  }
  set insertion_limit [expr {double($::env(GDM_CLOCK_INSERTION_PS))}]
  if {$later && ![llength $delay_cells]} {
    error "clock: skew group $group is later, and the level bars every delay cell"
  }
  set stages 0
  for {set round 1} {$round <= 13} {incr round} {
    lassign [skew_measure $sinks $members $scheduled [skew_arrivals]] slow fast latest
    set short [expr {$later ? $offset - ($slow + $fast) / 2.0 : ($slow + $fast) / 2.0 - $offset}]
    utl::info FLW 921 [format "clock: skew group %s round %d, %+.1f ps at SS and %+.1f ps at FF for %+.1f ps, latest %.1f ps" \
      $group $round $slow $fast $offset $latest]
    if {$short < $skew_margin || $round > 12} {
      break
    }

    # Earlier: drivers climb, latest first, until the offset is met. Only a
    # buffer is passed, since a driver hung above a clock gate would lose
    # its gating.
    if {!$later} {
      set candidates {}
      foreach entry $group_drivers {
        lassign $entry driver count
        set pin [skew_input $driver]
        set parent [skew_driver [$pin getNet]]
        if {$parent eq "" || ![skew_is_buffer $parent]} {
          continue
        }
        set arrival [skew_pin_arrival $pin]
        set gain [expr {($arrival - [skew_pin_arrival [$parent findITerm A]]) * $count / $total}]
        lappend candidates [list $driver $parent $gain $arrival]
      }
      if {![llength $candidates]} {
        break
      }
      set gained 0.0
      foreach candidate [lsort -real -decreasing -index 3 $candidates] {
        lassign $candidate driver parent gain
        set pin [skew_input $driver]
        set old_net [$pin getNet]
        skew_reconnect $pin [[$parent findITerm A] getNet]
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
      continue
    }

    # Later: a stage of delay buffers goes in front of the drivers, one
    # beside each, in the cell that lands nearest the row. A stage that
    # brings the group no nearer, or takes the latest sink at SS past the
    # level's insertion limit, is taken out again.
    set stage {}
    foreach entry $group_drivers {
      set pin [skew_input [lindex $entry 0]]
      set name skew_[string tolower $group]_delay_$stages
      set buffer [odb::dbInst_create $block [lindex $delay_cells 0] $name]
      set net [odb::dbNet_create $block ${name}_ck_core]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      [$buffer findITerm Y] connect $net
      skew_reconnect $pin $net
      $buffer setLocation {*}[[$pin getInst] getLocation]
      $buffer setPlacementStatus PLACED
      lappend stage $buffer
      incr stages
    }
    global_connect
    set best ""
    foreach cell $delay_cells {
      foreach buffer $stage {
        $buffer swapMaster $cell
      }
      lassign [skew_measure $sinks $members $scheduled [skew_arrivals]] trial_slow trial_fast trial_latest
      set left [expr {abs($offset - ($trial_slow + $trial_fast) / 2.0)}]
      if {$trial_latest <= $insertion_limit && ($best eq "" || $left < $best_left)} {
        set best $cell
        set best_left $left
      }
    }
    if {$best ne "" && $best_left < $short} {
      foreach buffer $stage {
        $buffer swapMaster $best
      }
      continue
    }
    foreach buffer $stage {
      set net [[$buffer findITerm A] getNet]
      set below [[$buffer findITerm Y] getNet]
      foreach pin [$below getITerms] {
        if {[$pin getInst] ne $buffer} {
          skew_reconnect $pin $net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $below
    }
    if {$best eq ""} {
      utl::warn FLW 925 [format "clock: skew group %s held at the insertion limit of %.1f ps" $group $insertion_limit]
    }
    break
  }

  if {abs($short) > 2.0 * $skew_margin} {
    utl::warn FLW 922 [format "clock: skew group %s left %.1f ps from its row" $group $short]
  }
  # Climbing loads the upper nets of the tree, which delays the other sinks.
  if {$latest > $insertion_limit} {
    utl::warn FLW 926 [format "clock: skew group %s leaves the latest sink at %.1f ps, past the limit of %.1f ps" \
      $group $latest $insertion_limit]
  }
}

detailed_placement
