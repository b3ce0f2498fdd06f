# ============================================================================
# clock_tree.tcl : ck_core insertion, spread and skew schedule, flat
# ============================================================================

source scripts/flat_load.tcl

set ::clock_tree_built 1
read_sdc [need_file $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# Insertion is read on nominal delays: the derates of the constraints would
# count twice in a spread.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set insertion_limit  [expr {double($::env(CLOCK_INSERTION_LIMIT_PS))}]
set spread_limit     [expr {double($::env(CLOCK_SPREAD_LIMIT_PS))}]
# A tolerance of "record" reports each group's offset without judging it.
set offset_tolerance $::env(CLOCK_OFFSET_TOLERANCE_PS)
if {$offset_tolerance ne "record"} {
  set offset_tolerance [expr {double($offset_tolerance)}]
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# Every register clock pin and every macro clock pin on ck_core. Clock gates
# belong to the tree, so their own clock pins are not sinks.
set candidates [concat [all_registers -edge_triggered -clock_pins] \
  [get_pins -quiet -hierarchical {*/clk */rclk */wclk}]]
set sinks {}
foreach pin $candidates {
  set name [get_full_name $pin]
  if {[dict exists $sinks $name]} {
    continue
  }
  if {[lsearch -exact [get_property $pin clocks] [get_clocks ck_core]] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e20} {
    error "clock tree: no arrival at $name"
  }
  dict set sinks $name $arrival
}
if {[dict size $sinks] == 0} {
  error "clock tree: no ck_core sink found"
}

# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------
# A partition's rows apply to each of its copies at the top, whose pins are
# named below the copy's instance.
set prefixes {{}}
if {$::env(FLAT_LEVEL) eq "gdm_top"} {
  set prefixes {u_ch0/ u_ch1/ u_ch2/ u_ch3/}
}

# An offset is the group's mean arrival less that of the sinks outside the
# schedule, so a negative one clocks the group earlier.
set offset_limit 150.0
set report [open $::env(CLOCK_REPORT) w]
puts $report "level   $::env(FLAT_LEVEL)"
puts $report "corner  $::env(FLAT_CORNER)"
puts $report "sinks   [dict size $sinks]"
set pass 1

set rows {}
set schedule [open [need_file $::env(CLOCK_SCHEDULE)]]
while {[gets $schedule line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 7} {
    error "clock tree: schedule line has [llength $fields] fields, not 7: $line"
  }
  lassign $fields group level query offset
  if {$group eq "group"} {
    continue
  }
  if {![string is double -strict $offset]} {
    error "clock tree: offset of $group is not a number: $offset"
  }
  if {abs($offset) > $offset_limit} {
    puts $report [format "FAIL %s offset %s ps lies outside -%.0f to +%.0f ps" $group $offset $offset_limit $offset_limit]
    set pass 0
  }
  if {$level eq "gdm_top" && $::env(FLAT_LEVEL) ne "gdm_top"} {
    continue
  }
  lappend rows [list $group $level $query $offset]
}
close $schedule

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max([llength $values], 1)}]
}

# Sinks in reach of a row: a top row takes the top's own sinks, a partition
# row those of one copy.
proc in_reach {name level prefix} {
  if {$level eq "gdm_top"} {
    return [expr {![string match u_ch*/* $name]}]
  }
  return [string match $prefix* $name]
}

# Each scheduled sink takes its row's offset. A sink that two rows claim
# fails, since it cannot be at both.
set groups {}
set offsets {}
foreach row $rows {
  lassign $row group level query offset
  if {[dict exists $groups $group]} {
    puts $report "FAIL $group has two rows"
    set pass 0
  }
  set copies [expr {$level eq "gdm_top" ? {{}} : $prefixes}]
  set shared 0
  foreach prefix $copies {
    set members {}
    dict for {name arrival} $sinks {
      if {[in_reach $name $level $prefix] && [string match $prefix$query $name]} {
        if {[dict exists $offsets $name]} {
          incr shared
        }
        dict set offsets $name $offset
        lappend members $name
      }
    }
    dict set groups $group $prefix $members
  }
  if {$shared} {
    puts $report "FAIL $group shares $shared pins with an earlier row"
    set pass 0
  }
}

foreach row $rows {
  lassign $row group level query offset
  dict for {prefix members} [dict get $groups $group] {
    if {[llength $members] == 0} {
      puts $report "FAIL $group $prefix$query matches no clock pin"
      set pass 0
      continue
    }
    set group_arrivals {}
    foreach name $members {
      lappend group_arrivals [dict get $sinks $name]
    }
    set other_arrivals {}
    dict for {name arrival} $sinks {
      if {[in_reach $name $level $prefix] && ![dict exists $offsets $name]} {
        lappend other_arrivals $arrival
      }
    }
    if {[llength $other_arrivals] == 0} {
      puts $report "FAIL $group [string trimright $prefix /] has no sink outside the schedule to measure against"
      set pass 0
      continue
    }
    set measured [expr {[mean $group_arrivals] - [mean $other_arrivals]}]
    set status PASS
    if {$offset_tolerance eq "record"} {
      set status RECORD
    } elseif {abs($measured - $offset) > $offset_tolerance} {
      set status FAIL
      set pass 0
    }
    puts $report [format "%s %-5s %-8s pins %5d  offset %+6.1f ps  measured %+6.1f ps  earliest %6.1f  latest %6.1f" \
      $status $group [string trimright $prefix /] [llength $group_arrivals] $offset $measured \
      [tcl::mathfunc::min {*}$group_arrivals] [tcl::mathfunc::max {*}$group_arrivals]]
  }
}

# ---------------------------------------------------------------------------
# Insertion and spread
# ---------------------------------------------------------------------------
# Insertion takes every sink at its real arrival, a later group's too.
set all_arrivals [dict values $sinks]
set latest [tcl::mathfunc::max {*}$all_arrivals]
set status PASS
if {$latest > $insertion_limit} {
  set status FAIL
  set pass 0
}
puts $report [format "%s insertion  latest %6.1f ps  limit %6.1f ps" $status $latest $insertion_limit]

# The spread takes every sink, a scheduled one at its arrival less its
# row's offset, so that a group is held to the others and to itself.
set earliest_pin ""
set latest_pin ""
set nominal {}
dict for {name arrival} $sinks {
  if {[dict exists $offsets $name]} {
    set arrival [expr {$arrival - [dict get $offsets $name]}]
  }
  dict set nominal $name $arrival
  if {$earliest_pin eq "" || $arrival < [dict get $nominal $earliest_pin]} {
    set earliest_pin $name
  }
  if {$latest_pin eq "" || $arrival > [dict get $nominal $latest_pin]} {
    set latest_pin $name
  }
}
set spread [expr {[dict get $nominal $latest_pin] - [dict get $nominal $earliest_pin]}]
set status PASS
if {$spread > $spread_limit} {
  set status FAIL
  set pass 0
}
puts $report [format "%s spread     %6.1f ps over %d pins, %d of them less their offset  limit %6.1f ps" \
  $status $spread [dict size $nominal] [dict size $offsets] $spread_limit]
puts $report [format "     earliest %6.1f ps at %s" [dict get $nominal $earliest_pin] $earliest_pin]
puts $report [format "     latest   %6.1f ps at %s" [dict get $nominal $latest_pin] $latest_pin]

if {$pass} {
  puts $report "RESULT PASS"
} else {
  puts $report "RESULT FAIL"
}
close $report
