# ============================================================================
# post_cts.tcl : macro clock pins onto the register tree, then repair
# ============================================================================

# SLVT buffers served the tree alone (pre_cts.tcl).
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_SL]

# On the trunk the tree builder builds each gated net apart, so the clock
# gates are moved to their branch depth there.
if {[[ord::get_db_block] findInst ck_core_trunk_0] ne "NULL"} {
  source flow/gdm_top/gate_balance.tcl
}

# Each macro is clocked beside the ck_core leaf whose buffer stands nearest
# to its clock pin. Leaves that feed a partition are early by the
# partition's own tree and are passed by.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_ck_core* [$net getName]]} {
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
    } elseif {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0 && $blocks == 0} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
}
if {![llength $leaves]} {
  error "clock: no leaf nets of ck_core"
}

# The macro gets a buffer of the leaf's own size beside its clock pin, fed
# from the leaf buffer's input, so it arrives with that leaf's flip-flops.
set index 0
foreach iterm $::macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set name clkbuf_macro_$index
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block ${name}_ck_core]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 911 "clock: [[$iterm getInst] getName] on $name, fed beside [$leaf_buffer getName]\
    [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr index
}
detailed_placement

# Ports wired straight to a partition pin next to them have a few um of wire
# at this level, and the partition meets their hold on its own side, so
# repair leaves them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set port [$bterm getBBox]
  set beside 1
  foreach net_iterm [$net getITerms] {
    set pin [$net_iterm getBBox]
    set distance [expr {abs([$pin xMin] - [$port xMin]) + abs([$pin yMin] - [$port yMin])}]
    if {![[[$net_iterm getInst] getMaster] isBlock] || $distance > [ord::microns_to_dbu 10.0]} {
      set beside 0
    }
  }
  if {$beside} {
    set_dont_touch [$net getName]
  }
}

# scan_mode runs from the south edge to the four partitions, up to 600 um,
# and its case analysis keeps it out of repair. Each partition gets its own
# chain of repeaters, 60 um apart, east or west along the south strip, up
# the nearest macro pin channel and along the gap under the partition. The
# repeaters are held from later repair, which takes out buffers on nets
# that the constraints hold constant.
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

set mode_port [$block findBTerm scan_mode]
set mode_net [$mode_port getNet]
set repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_box [$mode_port getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set strip_y 30.0
set gap_y 139.0
set index 0
foreach iterm [$mode_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set box [$inst getBBox]
  set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set channel_x [expr {$pin_x < $middle ? $middle - 41.5 : $middle + 41.5}]
  set path [list $port_x $strip_y $channel_x $strip_y $channel_x $gap_y $pin_x $gap_y]
  $iterm disconnect
  set last [repeat_along $path 60.0 $repeater $mode_net scan_mode_repeater_$index]
  $iterm connect $last
  set_dont_touch [$last getName]
  incr index
}
set_dont_touch [$mode_net getName]
detailed_placement
utl::info FLW 913 "scan_mode: $index partitions fed through repeater chains"

source flow/post_cts.tcl
