# ============================================================================
# port_buffers.tcl : one buffer between every port and its logic
# ============================================================================

# Timing repair may hang logic straight on a port net, and a chain's last
# flip-flop drives its scan output with its functional load. Each such port
# gets a buffer of its own, and its net is kept out of later repair.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clocks {ck_core ck_host ck_apb}
set added 0

# Sign-off asks for a buffer at every port that switches, also where the
# port runs straight to a partition pin. Where that pin lies next to the
# port, the net beyond the buffer is kept from repair too, since the
# partition meets its timing on its own side.
proc block_beside {net bterm} {
  set port [$bterm getBBox]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    set pin [$iterm getBBox]
    set distance [expr {abs([$pin xMin] - [$port xMin]) + abs([$pin yMin] - [$port yMin])}]
    if {$distance > [ord::microns_to_dbu 10.0]} {
      return 0
    }
  }
  return 1
}

proc buffer_only {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [lsearch -exact $clocks [$bterm getName]] >= 0} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
    continue
  }
  set to_block [block_beside $net $bterm]
  if {[buffer_only $net]} {
    set_dont_touch [$net getName]
    continue
  }
  # The port keeps its net, and every pin on it moves to the buffer's far
  # side, so the port's net keeps its name.
  set inst [odb::dbInst_create $block $master port_buffer_$added]
  set inner_net [odb::dbNet_create $block port_inner_$added]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner_net
    $load setDoNotTouch $held
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner_net
  } else {
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $inner_net
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set_dont_touch [$net getName]
  if {$to_block} {
    set_dont_touch [$inner_net getName]
  }
  incr added
}

global_connect
detailed_placement
utl::info FLW 905 "port buffers: $added added"
