# ============================================================================
# class_timing.tcl : setup and hold of a saved stage by path class
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_SDC)

set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    error "class timing: unknown TIMING_PARASITICS $parasitics"
  }
}

# A class is the pair of register buses, ports or macro pins at the two ends
# of a path, with bit indices dropped and the copies of a channel or bank
# group taken together.
proc class_name {pin} {
  set name [get_full_name $pin]
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {(u_ch|_c|_g)[0-3](?=[._/]|$)} $name {\1*} name
  regsub {/(CLK|clk|Q|QN|D|SE|SI)$} $name {} name
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  return $name
}

set threshold [expr {double($::env(CLASS_SLACK_PS))}]
set out [open $::env(CLASS_REPORT) w]
puts $out "stage       $::env(TIMING_STAGE)"
puts $out "parasitics  $parasitics"
puts $out "period      [get_property [get_clocks ck_core] period] ps"
puts $out "classes     setup at slow under $threshold ps, with the hold at fast of the same endpoints"
puts $out ""

# ---------------------------------------------------------------------------
# Setup at slow
# ---------------------------------------------------------------------------
array set setup {}
array set ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $threshold] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[class_name $start] -> [class_name $end]"
  set slack [get_property $path slack]
  if {![info exists setup($key)]} {
    set setup($key) [list 0 1e30 0.0]
    set ends($key) {}
  }
  lassign $setup($key) count worst total
  set setup($key) [list [incr count] [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}]]
  lappend ends($key) $end
}

# ---------------------------------------------------------------------------
# Hold at fast of the same endpoints
# ---------------------------------------------------------------------------
set rows {}
foreach key [array names setup] {
  lassign $setup($key) count worst total
  set hold 1e30
  foreach path [find_timing_paths -path_delay min -scenes fast -to $ends($key) -sort_by_slack \
                  -group_path_count 1 -endpoint_path_count 1] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  lappend rows [list $worst $total $count $hold $key]
}

puts $out [format "%9s %11s %6s %9s  %s" "setup ps" "tns ps" "ends" "hold ps" "class"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst total count hold key
  set hold_text [expr {$hold > 1e29 ? "-" : [format "%.1f" $hold]}]
  puts $out [format "%9.1f %11.1f %6d %9s  %s" $worst $total $count $hold_text $key]
}
close $out
