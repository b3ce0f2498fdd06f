# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one mode and corner
# ============================================================================

source scripts/flat_load.tcl

set ::clock_tree_built 1
read_sdc [need_file $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

set report [open $::env(FLAT_REPORT) w]
puts $report "level   $::env(FLAT_LEVEL)"
puts $report "mode    $::env(FLAT_MODE)"
puts $report "corner  $::env(FLAT_CORNER)"

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set pass 1
foreach {side kind} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "FAIL $kind: no timed path"
    set pass 0
    continue
  }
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
  puts $report [format "%-5s wns %8.1f ps  tns %10.1f ps  failing %d" $kind $worst $total $failing]
  if {$failing > 0} {
    set pass 0
  }
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT).setup_path
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT).hold_path

set report [open $::env(FLAT_REPORT) a]
if {$pass} {
  puts $report "RESULT PASS"
} else {
  puts $report "RESULT FAIL"
}
close $report
