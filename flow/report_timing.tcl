# ============================================================================
# report_timing.tcl : slack, cells and area of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_SDC)

# Placed stages are estimated from placement, the global route from its
# guides, and routed stages are extracted.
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
  extracted {
    # A layout with shorts has no parasitics; its timing is then estimated
    # from placement, and the report says so.
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
      set parasitics "placement, extraction refused: [lindex [split $message \n] 0]"
      estimate_parasitics -placement
    }
  }
  default {
    error "unknown TIMING_PARASITICS $parasitics"
  }
}

set report $::env(TIMING_REPORT)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
set cells 0
set slvt 0
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
}

set out [open $report w]
puts $out "stage            $::env(TIMING_STAGE)"
puts $out "parasitics       $parasitics"
puts $out "cells            $cells"
puts $out "flip_flops       $flops"
puts $out [format "cell_area_um2    %.1f" $area]
puts $out [format "slvt_share_pct   %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]

# ---------------------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------------------
foreach corner {slow fast} {
  foreach {side kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $out [format "%-5s %-6s wns %8.1f ps  tns %10.1f ps  failing %d" $kind $corner $worst $total $failing]
  }
}
# ---------------------------------------------------------------------------
# Failing setup paths by unit
# ---------------------------------------------------------------------------
# A path's unit is the first level of its register's name, or the port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  if {[get_property $pin is_port]} {
    regsub {\[.*} $name {} name
    return "port $name"
  }
  return other
}
array set classes {}
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  if {![info exists classes($key)]} {
    set classes($key) [list 0 0.0]
  }
  lassign $classes($key) count worst
  set classes($key) [list [incr count] [expr {min($worst, [get_property $path slack])}]]
}
puts $out "failing setup endpoints at slow, by start and end"
foreach key [lsort [array names classes]] {
  lassign $classes($key) count worst
  puts $out [format "  %-60s %6d  worst %8.1f ps" $key $count $worst]
}
close $out

report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report.setup_ends
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} > $report.setup_paths
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report.hold_ends
