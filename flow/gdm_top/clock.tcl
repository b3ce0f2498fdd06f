# ============================================================================
# clock.tcl : ck_core trunk and branches of equal length to the partitions
# ============================================================================

source flow/gdm_top/pre_cts.tcl

# The trunk starts with a buffer at the ck_core port, west of the PLL
# keep-out, and runs along the lower halo, just above the south strip, to a
# tap in the middle of the die. Two branches of 166 um lead from the tap to
# sub-taps, and each sub-tap feeds two partitions 83 um to either side, each
# through a buffer below the partition and one at its pin. Every partition's
# pin is thus the same length of wire from the tap, and the balance found at
# SS holds at FF. The tree builder then builds the top's own sinks from the
# tap, and flow/gdm_top/gate_balance.tcl places the clock gates after it.
# Hooks are sourced inside a procedure, so what trunk_buffer reads is global.
set block [ord::get_db_block]
set ::trunk_block $block
# SLVT trunk buffers reach the partitions 48 ps sooner at SS than LVT ones.
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_y 47.0
set branch_y 139.0
set tap_x [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2.0}]

proc trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  set output [odb::dbNet_create $::trunk_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  global_connect
  return $output
}

# ---------------------------------------------------------------------------
# Sinks of the port
# ---------------------------------------------------------------------------
set port_net [[$block findBTerm ck_core] getNet]
set partition_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "gdm_channel"} {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $partition_pins] != 4} {
  error "clock: [llength $partition_pins] partition clock pins on ck_core, not 4"
}
foreach iterm [concat $partition_pins $top_sinks] {
  $iterm disconnect
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
set port_box [[$block findBTerm ck_core] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set net $port_net
set steps 3
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$port_x - ($port_x - $tap_x) * $step / double($steps)}]
  set net [trunk_buffer ck_core_trunk_$step $x $trunk_y $net]
}
set tap_net $net

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------
set branch_nets {}
foreach side {west east} offset {-166.0 166.0} {
  set middle_x [expr {$tap_x + $offset / 2.0}]
  set net [trunk_buffer ck_core_${side}_repeat $middle_x $trunk_y $tap_net]
  set sub_tap_x [expr {$tap_x + $offset}]
  set sub_net [trunk_buffer ck_core_${side}_tap $sub_tap_x $trunk_y $net]
  lappend branch_nets $sub_net
  foreach leaf {0 1} leaf_offset {-83.0 83.0} {
    set leaf_x [expr {$sub_tap_x + $leaf_offset}]
    set rise_net [trunk_buffer ck_core_${side}_rise_$leaf $leaf_x $trunk_y $sub_net]
    set leaf_net [trunk_buffer ck_core_${side}_leaf_$leaf $leaf_x $branch_y $rise_net]
    foreach iterm $partition_pins {
      set box [[$iterm getInst] getBBox]
      set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($centre - $leaf_x) < 20.0} {
        $iterm connect $leaf_net
      }
    }
  }
}
foreach iterm $partition_pins {
  if {[$iterm getNet] eq "NULL"} {
    error "clock: partition [[$iterm getInst] getName] lies under no branch leaf"
  }
}

# The top's own sinks hang on the tap.
foreach iterm $top_sinks {
  $iterm connect $tap_net
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ck_core_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
  }
}

# ---------------------------------------------------------------------------
# Nets the tree builder takes
# ---------------------------------------------------------------------------
# The tap, every net behind a clock gate, and the host and APB clocks.
set tree_nets [list [$tap_net getName]]
foreach port {ck_host ck_apb} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -repair_clock_nets]
utl::info FLW 906 "clock: trunk and branches built, [llength $top_sinks] top sinks on the tap, [llength $tree_nets] nets for the tree builder"
