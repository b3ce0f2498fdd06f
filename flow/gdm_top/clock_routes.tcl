# ============================================================================
# clock_routes.tcl : trunk's tap tree balanced on the global routes
# ============================================================================

# The tap's tree is balanced by the tree builder on placement estimates, and
# routed it spread by about 100 ps. Here every leaf buffer of the top's
# ck_core registers and macros is read on the global routes: a leaf later
# than the mean by more than the margin is fed from one level higher, and an
# earlier one gets small buffers in series. The caller routes the nets
# again. The same pass on the extracted routes, ahead of the ECO step, made
# the spread worse and is not run.
set leaf_margin 15.0
set leaf_trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# Estimated delay of one trim buffer, mean of SS and FF
set leaf_trim_delay 18.0

proc leaf_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

set block [ord::get_db_block]
set leaves {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet -hierarchical */clk]] {
  if {[lsearch -exact [get_name [get_property $pin clocks]] ck_core] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$arrival eq "" || $arrival > 1e20} {
    continue
  }
  set driver [leaf_driver $pin]
  if {$driver eq "" || [string match ck_core_* $driver]} {
    continue
  }
  dict lappend leaves $driver [expr {($arrival + $early) / 2.0}]
}

set sum 0.0
set count 0
dict for {driver arrivals} $leaves {
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set target [expr {$sum / max($count, 1)}]

set climbed 0
set trims 0
set serial 0
set moved_gates {}
dict for {driver arrivals} $leaves {
  set inst [$block findInst $driver]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] ||
      [string match ck_core_* $driver]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set input [$inst findITerm A]
  if {$mean > $target + $leaf_margin} {
    set parent ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    # Below a clock gate, the gate's own feed buffer climbs instead, once.
    if {$parent ne "" && [string match ICG* [[$parent getMaster] getName]]} {
      set input ""
      foreach iterm [[[$parent findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match gate_feed_* [[$iterm getInst] getName]]} {
          set input [[$iterm getInst] findITerm A]
          set parent ""
          foreach feed_iterm [[$input getNet] getITerms] {
            if {[$feed_iterm isOutputSignal]} {
              set parent [$feed_iterm getInst]
            }
          }
        }
      }
      if {$input eq "" || [dict exists $moved_gates [$parent getName]]} {
        continue
      }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]] ||
        [string match ck_core_* [$parent getName]]} {
      continue
    }
    dict set moved_gates [$parent getName] 1
    $input disconnect
    $input connect [[$parent findITerm A] getNet]
    incr climbed
  } elseif {$mean < $target - $leaf_margin} {
    set number [expr {int(($target - $mean) / $leaf_trim_delay + 0.5)}]
    for {set index 0} {$index < $number} {incr index} {
      # Names go on from an earlier pass.
      while {[$block findInst leaf_trim_$serial] ne "NULL"} {
        incr serial
      }
      set name leaf_trim_$serial
      set trim [odb::dbInst_create $block $leaf_trim_master $name]
      set trim_net [odb::dbNet_create $block ${name}_ck_core]
      $trim_net setSigType CLOCK
      set input_net [$input getNet]
      $input disconnect
      [$trim findITerm A] connect $input_net
      [$trim findITerm Y] connect $trim_net
      $input connect $trim_net
      $trim setLocation {*}[$inst getLocation]
      $trim setPlacementStatus PLACED
      incr trims
    }
  }
}
global_connect
utl::info FLW 932 [format "clock: leaves at a mean of %.1f ps, %d fed from higher, %d trim buffers" \
  $target $climbed $trims]
