# ============================================================================
# gate_trim_routed.tcl : early gated groups trimmed on the routes' extraction
# ============================================================================

# The gate balance of the tree step measures on placement estimates, where
# the long wires of the tree's upper levels read shorter than they route. On
# the routed layout the row table's gated groups, fed from short branches in
# the strip, came out to 33 ps before the top's other registers at SS: the
# earliest stood at 447.0 ps and the latest register at 546.5 ps, a spread
# of 99.5 ps against the limit of 100 ps. On the first extraction of the
# routes, a register clock gate whose gated registers start more than the
# goal below the top's latest register takes a small buffer in front of its
# clock pin, one stage at a time, as long as its own latest register stays
# before the top's latest. Macro gates follow the skew schedule and are
# passed by.
set trim_goal 88.0
set trim_stages 3

source flow/macro_gates.tcl

# Clock pins of the registers behind a gate, through its gated tree
proc gated_register_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

proc arrival_range {names} {
  set earliest ""
  set latest ""
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
      continue
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}

set block [ord::get_db_block]
set trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set macro_gate_names [lmap gate [macro_gates] {$gate getName}]
set groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gate_names} {
    continue
  }
  # Gates of ck_host and ck_apb are left alone.
  set clock_pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  if {[lsearch -exact [get_property $clock_pin clocks] [get_clocks ck_core]] < 0} {
    continue
  }
  set pins [gated_register_pins $inst]
  if {[llength $pins]} {
    dict set groups [$inst getName] $pins
  }
}

set added 0
set stage_delay 0.0
for {set stage 0} {$stage < $trim_stages} {incr stage} {
  # top_register_range comes from the partition balance, sourced before.
  lassign [top_register_range] earliest latest
  set floor [expr {$latest - $trim_goal}]
  set trimmed 0
  dict for {name pins} $groups {
    lassign [arrival_range $pins] group_earliest group_latest
    if {$group_earliest eq "" || $group_earliest >= $floor ||
        $group_latest + max($stage_delay, 10.0) > $latest} {
      continue
    }
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set trim_name gate_trim_routed_${added}
    set trim [odb::dbInst_create $block $trim_master $trim_name]
    set net [odb::dbNet_create $block ${trim_name}_ck_core]
    $net setSigType CLOCK
    [$trim findITerm A] connect [$clock_pin getNet]
    [$trim findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $trim setLocation {*}[$gate getLocation]
    $trim setPlacementStatus PLACED
    if {$stage_delay == 0.0} {
      set measured_pin [lindex $pins 0]
      set before_trim [get_property [get_pins $measured_pin] arrival_max_rise]
    }
    incr trimmed
    incr added
  }
  utl::info FLW 942 [format "clock: gate trim stage %d on the routes, %d gates below %.1f ps (the top's registers %.1f to %.1f ps at SS)" \
    $stage $trimmed $floor $earliest $latest]
  if {!$trimmed} {
    break
  }
  # The first trim's delay, measured, guards the latest side of the next.
  if {$stage_delay == 0.0} {
    set stage_delay [expr {[get_property [get_pins $measured_pin] arrival_max_rise] - $before_trim}]
  }
}
utl::info FLW 943 "clock: $added trim buffers in front of register clock gates on the routes"
