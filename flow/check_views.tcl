# ============================================================================
# check_views.tcl : hand-off LEF and Liberty read back
# ============================================================================

set level $::env(CHECK_LEVEL)
set failed 0

# Abstract
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "FAIL lef $level: no macro $level in $::env(CHECK_LEF)"
  exit 1
}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "PASS lef %s: %.3f x %.3f um, %d signal pins" $level \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $signal_pins]

# Timing models
# The corners share one library name, so each file must add one more cell
# of that name, and every cell must have the abstract's signal pins.
set libs $::env(CHECK_LIBS)
set corners {}
for {set index 0} {$index < [llength $libs]} {incr index} {
  lappend corners view$index
}
define_corners {*}$corners

proc wrong_pins {cells count} {
  set wrong 0
  foreach cell $cells {
    if {[llength [get_lib_pins -quiet -of_objects $cell]] != $count} {
      incr wrong
    }
  }
  return $wrong
}

set found 0
set wrong 0
foreach lib $libs corner $corners {
  read_liberty -corner $corner $lib
  set cells [get_lib_cells -quiet */$level]
  set now_wrong [wrong_pins $cells $signal_pins]
  if {[llength $cells] != $found + 1} {
    puts "FAIL liberty $lib: no cell $level"
    set failed 1
  } elseif {$now_wrong > $wrong} {
    puts "FAIL liberty $lib: its pins differ from the $signal_pins of the LEF"
    set failed 1
  } else {
    puts "PASS liberty $lib: cell $level, $signal_pins pins"
  }
  set found [llength $cells]
  set wrong $now_wrong
}

exit $failed
