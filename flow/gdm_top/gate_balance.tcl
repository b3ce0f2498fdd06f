# ============================================================================
# gate_balance.tcl : ck_core clock gates moved up to their branch depth
# ============================================================================

# With its nets listed, the tree builder builds each gated net as a tree of
# its own and hangs the clock gates at the leaves of the tap's tree, so the
# gated flip-flops came one gate and one gated tree after the others. Each
# gate is fed from higher up the tap's tree until its flip-flops meet the
# mean of the ungated ones, over SS and FF, and a gate that went too far is
# trimmed. The trunk's own buffers (ck_core_*) are never passed.
set gate_margin 8.0

proc gate_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        dict lappend sinks gates $inst
      } elseif {$master ne "gdm_channel"} {
        dict lappend sinks pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

proc gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The feeder of a gate, behind the repeaters of its wire, or what drives
# the gate when it has no feeder
proc gate_feeder {gate} {
  set driver [gate_driver [[$gate findITerm CLK] getNet]]
  while {$driver ne "" && [string match gate_rep_* [$driver getName]]} {
    set driver [gate_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

proc gate_arrival {name} {
  set pin [get_pins $name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc gate_mean {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [gate_arrival $name]}]
  }
  return [expr {$sum / max([llength $names], 1)}]
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set port_net [[$block findBTerm ck_core] getNet]
set free [gate_sinks $port_net]
if {![dict exists $free gates] || ![dict exists $free pins]} {
  error "clock: no clock gates or no ungated sinks on ck_core"
}
# Macro gates follow the skew schedule's RR row instead.
set macro_gate_names [lmap gate [macro_gates] {$gate getName}]
set gates {}
foreach gate [dict get $free gates] {
  if {[$gate getName] ni $macro_gate_names} {
    lappend gates $gate
  }
}
set ::gate_feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# Estimated delay of a feeding buffer and its wire
set ::gate_feed_delay 40.0
set feeds 0

for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set target [gate_mean [dict get $free pins]]
  set moved 0
  set worst 0.0
  foreach gate $gates {
    set gate_name [string map {\\ {}} [$gate getName]]
    set gated [gate_sinks [[$gate findITerm GCLK] getNet]]
    if {![dict exists $gated pins]} {
      continue
    }
    set late [expr {[gate_mean [dict get $gated pins]] - $target}]
    set worst [expr {max($worst, abs($late))}]
    if {$late < $gate_margin} {
      continue
    }

    # The gate is fed by a buffer of its own, placed beside the driver of
    # the net it hangs on, so that the long wire down to the gate loads
    # no net of the tap's tree. The buffer climbs, not the gate.
    set clock_pin [$gate findITerm CLK]
    set feeder [gate_driver [$clock_pin getNet]]
    set here [gate_arrival $gate_name/CLK]
    if {![string match gate_feed_* [$feeder getName]]} {
      set feeder ""
      set climbing ""
      set here [expr {$here - $::gate_feed_delay}]
    } else {
      set climbing [$feeder findITerm A]
      set here [gate_arrival [$feeder getName]/A]
    }
    set best ""
    set net [expr {$feeder eq "" ? [$clock_pin getNet] : [$climbing getNet]}]
    while {1} {
      set driver [gate_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
          [string match ck_core_* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set gain [expr {$here - [gate_arrival [$driver getName]/A]}]
      set best $net
      set best_driver [gate_driver $net]
      if {$gain >= $late} {
        break
      }
    }
    if {$best eq ""} {
      continue
    }
    if {$feeder eq ""} {
      set name gate_feed_$feeds
      set feeder [odb::dbInst_create $block $::gate_feed_master $name]
      set feed_net [odb::dbNet_create $block ${name}_ck_core]
      $feed_net setSigType CLOCK
      $clock_pin disconnect
      [$feeder findITerm Y] connect $feed_net
      $clock_pin connect $feed_net
      incr feeds
    } else {
      [$feeder findITerm A] disconnect
    }
    [$feeder findITerm A] connect $best
    $feeder setLocation {*}[$best_driver getLocation]
    $feeder setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 930 [format "clock: gate balance round %d, %d gates moved, worst %.1f ps from the ungated mean" \
    $round $moved $worst]
  if {!$moved} {
    break
  }
}
# A feeder stands beside the tree buffer that it taps, and the gates of the
# row table climbed to buffers up to 320 um away. Their BUFx8 feeders drove
# those wires with slews of 0.27 to 0.39 ns at SS (the limit is 0.32 ns),
# and repair upsized them to BUFx24. A feed wire longer than 100 um gets
# repeaters at even steps along it. The trims below measure the gates
# again with them.
set repeat_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set repeat_length [ord::microns_to_dbu 100.0]
set repeats 0
foreach feeder [$block getInsts] {
  if {![string match gate_feed_* [$feeder getName]]} {
    continue
  }
  set feed_net [[$feeder findITerm Y] getNet]
  set loads [lmap iterm [$feed_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "clock: feeder [$feeder getName] drives [llength $loads] pins"
  }
  set clock_pin [lindex $loads 0]
  lassign [$feeder getLocation] from_x from_y
  lassign [[$clock_pin getInst] getLocation] to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil(double($length) / $repeat_length)) - 1}]
  set net $feed_net
  for {set index 1} {$index <= $count} {incr index} {
    set name gate_rep_$repeats
    set repeater [odb::dbInst_create $block $repeat_master $name]
    set repeat_net [odb::dbNet_create $block ${name}_ck_core]
    $repeat_net setSigType CLOCK
    $clock_pin disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeat_net
    $clock_pin connect $repeat_net
    set step [expr {double($index) / ($count + 1)}]
    $repeater setLocation [expr {int($from_x + ($to_x - $from_x) * $step)}] \
      [expr {int($from_y + ($to_y - $from_y) * $step)}]
    $repeater setPlacementStatus PLACED
    set net $repeat_net
    incr repeats
  }
}
utl::info FLW 938 "clock: $repeats repeaters on feed wires longer than 100 um"

# Gates that climbed past the mean are trimmed with small buffers in series
# with their feed, one round at a time.
set trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# Estimated delay of one trim buffer, mean of SS and FF, kept high so that
# a round does not overshoot
set trim_delay 18.0
set trims 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set target [gate_mean [dict get $free pins]]
  set added 0
  foreach gate $gates {
    set gated [gate_sinks [[$gate findITerm GCLK] getNet]]
    set feeder [gate_feeder $gate]
    if {![dict exists $gated pins] || ![string match gate_feed_* [$feeder getName]]} {
      continue
    }
    set early [expr {$target - [gate_mean [dict get $gated pins]]}]
    set count [expr {int(($early - $gate_margin / 2.0) / $trim_delay + 0.5)}]
    for {set index 0} {$index < $count} {incr index} {
      set name gate_trim_$trims
      set trim [odb::dbInst_create $block $trim_master $name]
      set trim_net [odb::dbNet_create $block ${name}_ck_core]
      $trim_net setSigType CLOCK
      set input_net [[$feeder findITerm A] getNet]
      [$feeder findITerm A] disconnect
      [$trim findITerm A] connect $input_net
      [$trim findITerm Y] connect $trim_net
      [$feeder findITerm A] connect $trim_net
      $trim setLocation {*}[$feeder getLocation]
      $trim setPlacementStatus PLACED
      incr trims
      incr added
    }
  }
  utl::info FLW 931 "clock: trim round $round, $added buffers added"
  if {!$added} {
    break
  }
}
# Feeders climb to the few buffers of the tree's upper levels, so eleven
# BUFx8 feeders and their trims stood on 5 um of two rows in a macro pin
# channel, where their rails dropped 2.35% of the supply (the limit is 2%)
# while the rest of the top stayed under 1.3%. Each feeder, trim and
# repeater is padded by four sites on either side, which spreads a cluster
# over more rows and straps.
set padded [lmap inst [$block getInsts] {
  expr {[regexp {^gate_(feed|trim|rep)_} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 4 -right 4
}
global_connect
detailed_placement
