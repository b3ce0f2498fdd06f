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

# A port wired straight to a hardened block's pin meets that block's own
# port buffer, so it needs none at this level.
proc block_only {net} {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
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
  if {[block_only $net]} {
    continue
  }
  if {[buffer_only $net]} {
    set_dont_touch [$net getName]
    continue
  }
  # The port keeps its net, and every pin on it moves to the buffer's far
  # side, so the port's net keeps its name.
  set inst [odb::dbInst_create $block $master port_buffer_$added]
  set inner_net [odb::dbNet_create $block port_inner_$added]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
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
  incr added
}

global_connect
detailed_placement
utl::info FLW 905 "port buffers: $added added"
