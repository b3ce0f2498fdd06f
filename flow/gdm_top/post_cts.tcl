# ============================================================================
# post_cts.tcl : macro clock pins onto the register tree, then repair
# ============================================================================

# Each macro is clocked beside the ck_core leaf whose buffer stands nearest
# to its clock pin. Leaves that feed a partition are early by the
# partition's own tree and are passed by.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_ck_core [$net getName]]} {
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

# Ports wired straight to a partition pin have 2 um of wire at this level,
# and the partition meets their hold on its own side, so repair leaves them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set block_only 1
  foreach net_iterm [$net getITerms] {
    if {![[[$net_iterm getInst] getMaster] isBlock]} {
      set block_only 0
    }
  }
  if {$block_only} {
    set_dont_touch [$net getName]
  }
}

source flow/post_cts.tcl
