# ============================================================================
# post_cts.tcl : macro gates, clock gates and scan controls, then repair
# ============================================================================

# SLVT buffers served the tree alone (pre_cts.tcl).
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_SL]

source flow/macro_gates.tcl
macro_gates_on_tree

# Tree buffers of the regions' flip-flops join their region. Leaves that
# feed a macro gate stay where they are.
source flow/gdm_top/region_clock_buffers.tcl

# Register clock gates move beside their gated trees.
source flow/gdm_top/gate_placement.tcl

# The tree builder hangs each register clock gate at a leaf, so its
# flip-flops came one gate and one gated tree after the others. The gates
# are moved up to their branch depth.
source flow/gdm_top/gate_balance.tcl

# Each channel's four macro gates get a test enable branch of their own,
# east or west along the south strip from the scan_en port and up the pin
# channel of the channel's western macro pair.
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set port_box [$enable_port getBBox]
set enable_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set strip_y 30.0
set channel_gates {}
foreach gate [macro_gates] {
  if {![regexp {u_rr_c(\d)_g(\d)} [$gate getName] -> channel group]} {
    error "clock: macro gate [$gate getName] belongs to no resident-row macro"
  }
  dict lappend channel_gates $channel $gate
}
dict for {channel gates} $channel_gates {
  set west_x ""
  set low_y ""
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$west_x eq "" || $x < $west_x} {
      set west_x $x
    }
    if {$low_y eq "" || $y < $low_y} {
      set low_y $y
    }
  }
  set path [list $enable_x $strip_y $west_x $strip_y $west_x $low_y]
  macro_gates_test_branch $gates $path scan_en_gates_c$channel
}
utl::info FLW 932 "scan_en: [dict size $channel_gates] branches to the macro gates"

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
