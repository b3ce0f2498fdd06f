# ============================================================================
# macro_gates.tcl : macro clock gates around the tree builder
# ============================================================================

# Clock gates whose output reaches a macro clock pin
proc macro_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

# Mean place of the macro clock pins that a gate drives
proc macro_gate_pins_place {gate} {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ---------------------------------------------------------------------------
# Before the tree
# ---------------------------------------------------------------------------
# The tree builder would give each gated macro net a branch of its own and
# put a buffer in front of each pin. Each gate instead stands at its macro's
# clock pins and leaves ck_core until the register tree is built, so that
# the gate's one net reaches every clock pin of its macro.
proc macro_gates_off_tree {} {
  set ::macro_gate_clocks {}
  foreach gate [macro_gates] {
    $gate setLocation {*}[macro_gate_pins_place $gate]
    $gate setPlacementStatus PLACED
    set clock [$gate findITerm CLK]
    lappend ::macro_gate_clocks $clock
    $clock disconnect
  }
  utl::info FLW 933 "clock: [llength $::macro_gate_clocks] macro clock gates held off the tree builder"
}

# ---------------------------------------------------------------------------
# After the tree
# ---------------------------------------------------------------------------
# Each gate takes the input of the ck_core leaf buffer nearest to it, in
# place of that buffer, so that its macro is clocked about with the leaf's
# flip-flops. Leaves that feed a partition are early by the partition's own
# tree and are passed by.
proc macro_gates_on_tree {} {
  if {![info exists ::macro_gate_clocks] || [info exists ::macro_gates_attached]} {
    return
  }
  set ::macro_gates_attached 1
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*ck_core* [$net getName]]} {
      continue
    }
    set driver ""
    set flops 0
    set blocks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isBlock]} {
        incr blocks
      } elseif {[string match SDF* [$master getName]]} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0 && $blocks == 0} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list [$driver getInst] $x $y]
    }
  }
  if {![llength $leaves]} {
    error "clock: no leaf nets of ck_core"
  }

  foreach clock $::macro_gate_clocks {
    set gate [$clock getInst]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf buffer x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $clock connect [[$best findITerm A] getNet]
    $gate setDoNotTouch 1
    [[$gate findITerm GCLK] getNet] setDoNotTouch 1
    utl::info FLW 934 "clock: [$gate getName] fed beside [$best getName],\
      [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  }
}

# ---------------------------------------------------------------------------
# Test enables
# ---------------------------------------------------------------------------
# Buffers along a path of points in um from a driving net, spacing um apart,
# held from repair. Returns the last net.
proc repeat_along {path spacing master driver_net prefix} {
  set block [ord::get_db_block]
  set points {}
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int($length / $spacing)}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) * $spacing / $length}]
      lappend points [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]
    }
  }
  lappend points {*}[lrange $path end-1 end]
  set net $driver_net
  set index 0
  foreach {x y} $points {
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr index
  }
  return $net
}

# The test enables of one group of macro gates leave the scan enable tree
# and get a branch of their own from the scan_en port along the path, held
# from repair. Hold repair on the shared tree once put one hold buffer in
# front of two gates and other loads, and its slew then failed at both.
proc macro_gates_test_branch {gates path prefix} {
  set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set net [repeat_along $path 60.0 $repeater $port_net $prefix]
  foreach gate $gates {
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    set enable [$gate findITerm SE]
    $enable disconnect
    $enable connect $net
    $gate setDoNotTouch $held
  }
  set_dont_touch [$net getName]
  return $net
}
