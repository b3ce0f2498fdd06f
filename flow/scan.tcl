# ============================================================================
# scan.tcl : scan flip-flop swap, chain stitching and scan_en tree
# ============================================================================

# Net of a top port, made if the port has none.
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an instance pin, made if the pin is open.
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Every rising-edge flip-flop becomes the scan flip-flop of the same drive and
# threshold (DFFHQNxN to SDFHxN). Both have only QN, so function and names
# stay; the scan enable joins scan_en and the scan input stays open until the
# chains are stitched. Flip-flops with an asynchronous reset have no scan twin
# and stay off the chains.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$master eq "NULL"} {
      error "scan: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 901 "scan: $swapped flip-flops swapped to scan flip-flops"
  return $swapped
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flip-flops of one clock, with their places.
proc scan_flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[scan_location $inst]]
    }
  }
  return $flops
}

# A synchronizer's first stage takes its data from another clock or from an
# asynchronous port; such a flip-flop must not end a chain.
proc scan_is_first_stage {inst clock} {
  set pin [sta::db_to_sta_pin [$inst findITerm D]]
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    set clocks [get_property [get_pins -of_objects $cell -filter "is_register_clock == 1"] clocks]
    foreach other $clocks {
      if {[get_name $other] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# Moves the last flip-flop of a chain that is no synchronizer first stage to
# the end of the chain, searching back from the end.
proc scan_end_off_first_stage {insts clock} {
  for {set k [expr {[llength $insts] - 1}]} {$k >= 0} {incr k -1} {
    if {![scan_is_first_stage [lindex $insts $k] $clock]} {
      if {$k < [llength $insts] - 1} {
        set inst [lindex $insts $k]
        set insts [concat [lreplace $insts $k $k] [list $inst]]
      }
      return $insts
    }
  }
  error "scan: every flip-flop of a chain on $clock is a synchronizer first stage"
}

# Splits the flip-flops into count strips of equal size from west to east,
# and orders each strip up its west half and down its east half, so that a
# chain starts and ends near the south edge where the scan ports are.
proc scan_order {flops count} {
  set flops [lsort -real -index 1 $flops]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
  }
  return $chains
}

# The same strips for a die whose flip-flops stand in a low band and in a
# high band apart from it. Each strip goes up and down columns of the given
# width from west to east through the low band, and then west along the
# high band. Only neighbours are joined, so no scan wire runs along a whole
# strip, and the chain crosses between the bands once.
proc scan_order_columns {width split_y flops count} {
  set flops [lsort -real -index 1 $flops]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set west [lindex $strip 0 1]
    set low {}
    set high {}
    foreach flop $strip {
      if {[lindex $flop 2] < $split_y} {
        lappend low [list {*}$flop [expr {int(([lindex $flop 1] - $west) / $width)}]]
      } else {
        lappend high $flop
      }
    }
    set order {}
    set low [lsort -integer -index 3 $low]
    while {[llength $low]} {
      set column [lindex $low 0 3]
      set last [lsearch -integer -index 3 -not $low $column]
      if {$last < 0} {
        set last [llength $low]
      }
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -real $direction -index 2 [lrange $low 0 [expr {$last - 1}]]]
      set low [lrange $low $last end]
    }
    lappend order {*}[lsort -real -decreasing -index 1 $high]
    lappend chains [lmap flop $order {lindex $flop 0}]
  }
  return $chains
}

# Connects one chain from port scan_in[index] to port scan_out[index]. The
# port's tie to 0 from the RTL is taken off.
proc scan_connect_chain {insts index} {
  set block [ord::get_db_block]
  set previous [scan_port_net "scan_in\[$index\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [scan_pin_net $inst QN]
  }
  scan_drive_port "scan_out\[$index\]" $previous
}

proc scan_drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitches the chains of each clock: chains is a list of clock and the port
# indexes of its chains, and order the command that orders them.
proc scan_stitch {chains {order scan_order}} {
  foreach {clock indexes} $chains {
    set flops [scan_flops_of_clock $clock]
    set ordered [{*}$order $flops [llength $indexes]]
    foreach insts $ordered index $indexes {
      set insts [scan_end_off_first_stage $insts $clock]
      scan_connect_chain $insts $index
      utl::info FLW 902 "scan: chain $index on $clock holds [llength $insts] flip-flops"
    }
  }
}

# A partition's chain passes from a top scan input to a top scan output.
proc scan_pass_block {inst_name block_index top_index} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  [$inst findITerm "scan_in\[$block_index\]"] connect [scan_port_net "scan_in\[$top_index\]"]
  scan_drive_port "scan_out\[$top_index\]" [scan_pin_net $inst "scan_out\[$block_index\]"]
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# Groups of loads, cut in halves across their longer side until each has at
# most fanout members. A load is {iterm x y}.
proc scan_groups {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [scan_groups [lrange $sorted $half end] $fanout]]
}

# Nets of the buffer and inverter tree below a net.
proc scan_tree_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
          lappend todo $out
        }
      }
    }
  }
  return $nets
}

# Gives one net a tree of buffers by place, level by level, so that no net
# drives more than fanout pins.
proc scan_split_net {net buffer fanout prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[scan_location [$iterm getInst]]]
    }
  }
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [scan_groups $loads $fanout] {
      set name "${prefix}_${level}_${index}"
      set inst [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block "${name}_out"]
      [$inst findITerm Y] connect $out
      set x 0.0
      set y 0.0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $out
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      set input [$inst findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr index
      incr count
    }
    set loads $next
    incr level
  }
  return $count
}

# Buffers the scan enable so that no net of its tree drives more than
# fanout pins; the flow's own buffers at the port and from placement stay.
proc scan_enable_tree {port_name buffer fanout} {
  set added 0
  set index 0
  foreach net [scan_tree_nets [scan_port_net $port_name]] {
    incr added [scan_split_net $net $buffer $fanout "${port_name}_tree_$index"]
    incr index
  }
  # Placement's repair leaves small inverters in the tree, sized for the
  # placed wires, which break the slew limit once routed. Every driver of the
  # tree is at least of drive strength 4, and later repair would merge the
  # small nets of the tree again, so none is touched after this.
  set resized 0
  foreach net [scan_tree_nets [scan_port_net $port_name]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV)x(p?[0-9]+)f?_ASAP7_75t_(.+)$} $name -> kind strength vt]} {
        continue
      }
      if {[string match p* $strength] || $strength < 4} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$vt]
        incr resized
      }
      $inst setDoNotTouch 1
    }
  }
  global_connect
  utl::info FLW 903 "scan: $added buffers added to the tree of $port_name, $resized drivers sized up"
}
