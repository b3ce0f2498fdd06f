# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set report [open $::env(CI_REPORT) w]
set failures 0

proc verdict {name ok detail} {
  global report failures
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts $report [format "%-4s %-22s %s" $word $name $detail]
  if {!$ok} {
    incr failures
  }
}

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------
# Each query of the constraints is counted; one that finds nothing, without
# -quiet, is a constraint that matches nothing.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::ci_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CI_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::ci_$query ::$query
}
verdict unmatched_constraints [expr {![llength $empty_queries]}] \
  "[llength $empty_queries] queries of $::env(CI_SDC) found nothing [lrange $empty_queries 0 4]"

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------
# The first timing prints the libraries' own warnings; they are kept out of
# the text that check_setup leaves.
estimate_parasitics -placement
report_worst_slack -max > /dev/null
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
set lines {}
foreach line [split $text "\n"] {
  if {[string trim $line] ne "" && ![string match {\[INFO*} $line] && ![string match {*STA-1122*} $line]} {
    lappend lines $line
  }
}
verdict unconstrained [expr {![llength $lines]}] "[llength $lines] findings of check_setup [lrange $lines 0 3]"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend bad "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {![llength $bad]}] "[llength $macros] macros, [llength $bad] faults [lrange $bad 0 3]"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
# Every supply pin is on its net, and the grid is whole; the cells of a global
# placement do not sit on their rails yet, so the grid is judged without them.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
verdict supply_pins [expr {$open_pins == 0}] "$open_pins supply pins on no net"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -floorplanning -net $net} message]
  verdict grid_$net [expr {!$failed}] [expr {$failed ? $message : "every shape connected"}]
}

puts $report [expr {$failures ? "RESULT FAIL $failures" : "RESULT PASS"}]
close $report
