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
set offset_tolerance [expr {double($::env(CLOCK_OFFSET_TOLERANCE_PS))}]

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

set rows {}
set schedule [open [need_file $::env(CLOCK_SCHEDULE)]]
while {[gets $schedule line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "clock tree: schedule line has [llength $fields] fields, not 6: $line"
  }
  lassign $fields group level query offset
  if {$group eq "group"} {
    continue
  }
  if {![string is double -strict $offset]} {
    error "clock tree: offset of $group is not a number: $offset"
  }
  if {$level eq "gdm_top" && $::env(FLAT_LEVEL) ne "gdm_top"} {
    continue
  }
  lappend rows [list $group $level $query $offset]
}
close $schedule

set report [open $::env(CLOCK_REPORT) w]
puts $report "level   $::env(FLAT_LEVEL)"
puts $report "corner  $::env(FLAT_CORNER)"
puts $report "sinks   [dict size $sinks]"
set pass 1

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max([llength $values], 1)}]
}

set scheduled {}
foreach row $rows {
  lassign $row group level query offset
  if {$offset > 150.0 || $offset < 0.0} {
    puts $report "FAIL $group offset $offset ps lies outside 0 to 150 ps"
    set pass 0
  }
  set copies $prefixes
  if {$level eq "gdm_top"} {
    set copies {{}}
  }
  foreach prefix $copies {
    set group_arrivals {}
    set other_arrivals {}
    dict for {name arrival} $sinks {
      if {$prefix ne "" && ![string match $prefix* $name]} {
        continue
      }
      if {$level eq "gdm_top" && [string match u_ch*/* $name]} {
        continue
      }
      if {[string match $prefix$query $name]} {
        lappend group_arrivals $arrival
        dict set scheduled $name 1
      } else {
        lappend other_arrivals $arrival
      }
    }
    if {[llength $group_arrivals] == 0} {
      puts $report "FAIL $group $prefix$query matches no clock pin"
      set pass 0
      continue
    }
    set measured [expr {[mean $other_arrivals] - [mean $group_arrivals]}]
    set status PASS
    if {abs($measured - $offset) > $offset_tolerance} {
      set status FAIL
      set pass 0
    }
    puts $report [format "%s %-5s %-8s pins %5d  offset %6.1f ps  measured %6.1f ps  earliest %6.1f  latest %6.1f" \
      $status $group [string trimright $prefix /] [llength $group_arrivals] $offset $measured \
      [tcl::mathfunc::min {*}$group_arrivals] [tcl::mathfunc::max {*}$group_arrivals]]
  }
}

# ---------------------------------------------------------------------------
# Insertion and spread
# ---------------------------------------------------------------------------
set all_arrivals [dict values $sinks]
set latest [tcl::mathfunc::max {*}$all_arrivals]
set status PASS
if {$latest > $insertion_limit} {
  set status FAIL
  set pass 0
}
puts $report [format "%s insertion  latest %6.1f ps  limit %6.1f ps" $status $latest $insertion_limit]

set free {}
set earliest_pin ""
set latest_pin ""
dict for {name arrival} $sinks {
  if {[dict exists $scheduled $name]} {
    continue
  }
  lappend free $arrival
  if {$earliest_pin eq "" || $arrival < [dict get $sinks $earliest_pin]} {
    set earliest_pin $name
  }
  if {$latest_pin eq "" || $arrival > [dict get $sinks $latest_pin]} {
    set latest_pin $name
  }
}
set spread [expr {[tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free]}]
set status PASS
if {$spread > $spread_limit} {
  set status FAIL
  set pass 0
}
puts $report [format "%s spread     %6.1f ps over %d pins outside the schedule  limit %6.1f ps" \
  $status $spread [llength $free] $spread_limit]
puts $report [format "     earliest %6.1f ps at %s" [dict get $sinks $earliest_pin] $earliest_pin]
puts $report [format "     latest   %6.1f ps at %s" [dict get $sinks $latest_pin] $latest_pin]

if {$pass} {
  puts $report "RESULT PASS"
} else {
  puts $report "RESULT FAIL"
}
close $report
