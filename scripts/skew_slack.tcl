# ============================================================================
# skew_slack.tcl : slack around each skew schedule group, flat
# ============================================================================

source scripts/flat_load.tcl

set ::clock_tree_built 1
read_sdc [need_file $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
set side [expr {$::env(FLAT_CORNER) eq "fast" ? "min" : "max"}]
set kind [expr {$side eq "min" ? "hold" : "setup"}]

# A partition's rows apply to each of its copies at the top.
set prefixes {{}}
if {$::env(FLAT_LEVEL) eq "gdm_top"} {
  set prefixes {u_ch0/ u_ch1/ u_ch2/ u_ch3/}
}

set clock_pins {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] \
               [get_pins -quiet -hierarchical {*/clk */rclk */wclk}]] {
  dict set clock_pins [get_full_name $pin] $pin
}

set report [open $::env(SKEW_REPORT) w]
puts $report "level   $::env(FLAT_LEVEL)"
puts $report "corner  $::env(FLAT_CORNER)"
puts $report "check   $kind"

proc worst_path {args} {
  set paths [find_timing_paths -path_delay $::side {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return [list "" "no path" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

set schedule [open [need_file $::env(CLOCK_SCHEDULE)]]
while {[gets $schedule line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] group level query
  if {$group eq "group" || ($level eq "gdm_top" && $::env(FLAT_LEVEL) ne "gdm_top")} {
    continue
  }
  set copies [expr {$level eq "gdm_top" ? {{}} : $prefixes}]
  set pins {}
  dict for {name pin} $clock_pins {
    foreach prefix $copies {
      if {[string match $prefix$query $name]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "skew slack: $group ($query) matches no clock pin"
  }
  set cells [get_cells -of_objects $pins]

  # Out: launched at the group's clock pins. In: captured there.
  foreach direction {out in} {
    set options [expr {$direction eq "out" ? [list -from $pins] : [list -to $cells]}]
    lassign [worst_path {*}$options] slack start end
    if {$slack eq ""} {
      puts $report [format "%-5s %-3s %s" $group $direction $start]
    } else {
      puts $report [format "%-5s %-3s %8.1f ps  %s -> %s" $group $direction $slack $start $end]
    }
  }
}
close $schedule

# The level's worst paths, for comparison
puts $report "worst paths of the level"
set worst {}
foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $report [format "      %8.1f ps  %s -> %s" {*}$entry]
}
close $report
