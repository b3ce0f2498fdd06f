# ============================================================================
# check_floorplan.tcl : layout against floorplan, scan and routing targets
# ============================================================================

set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

# Open misses stand in signoff/pending under the key
# floorplan.LEVEL.STAGE.ITEM, with their reason. Such an item still prints
# FAIL, but does not fail the run, and a listed item that passes does.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(floorplan\.\S+)\s+(.+)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

proc verdict {name ok detail} {
  global failures pending level stage
  set key floorplan.$level.$stage.$name
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {[dict exists $pending $key]} {
    if {$ok} {
      puts "     listed in signoff/pending as $key, but it passes: remove the row"
      incr failures
    } else {
      puts "     open miss, listed in signoff/pending: [dict get $pending $key]"
    }
  } elseif {!$ok} {
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Values of the level's flow settings, read from its configuration.
proc setting {name} {
  set file [open flow/$::level/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "flow/$::level/config.mk has no $name"
  }
  return [string trim $value]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_named {pattern master_name} {
  foreach inst [insts_of $master_name] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Data macro k of staging: wrapper u_stage_d<k>, or the k-th of a generate
# loop over the data words.
proc staging_data_macro {index} {
  foreach inst [insts_of fakeregfile_64x64] {
    if {[regexp {stage_d(\d)|data\\?\[(\d)\\?\]} [$inst getName] -> first second] && "$first$second" eq $index} {
      return $inst
    }
  }
  return ""
}

# Edge of the die on which a port's pin lies.
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc check_sides {patterns side} {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        if {[pin_side $bterm] ne $side} {
          lappend wrong [$bterm getName]
        }
        break
      }
    }
  }
  verdict "pins_$side" [expr {$count > 0 && ![llength $wrong]}] \
    "$count pins of $patterns, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set core [$block getCoreArea]
set die_text [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set expected [lmap value [setting DIE_AREA] {format %.3f $value}]
verdict outline [expr {$die_text eq [join $expected]}] "die $die_text, settings [join $expected]"

# Utilization is cells and macros over the core, and at the top over the
# core that the partitions and the PLL keep-out leave. The partition starts
# at most 54% full, judged on the floorplan with its scan flip-flops in
# (Ohio-GDM Specification, section 5.1); later stages and the top are held
# to 65%, a little above the placement density that the flow aims at.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set partitions 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "gdm_channel"} {
    set partitions [expr {$partitions + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
if {$level eq "gdm_channel"} {
  set utilization [expr {100.0 * $used / $core_area}]
  set limit [expr {$stage eq "floorplan" ? 54.0 : 65.0}]
} else {
  set utilization [expr {100.0 * $used / ($core_area - $partitions - 40.0 * 40.0)}]
  set limit 65.0
}
# The targets hold to a whole percent (Ohio-GDM Specification, section 5.1).
set rounded [expr {round($utilization)}]
verdict utilization [expr {$rounded <= $limit}] \
  [format "%.2f%% of the core after %s, %d%% to a whole percent, at most %.0f%%" $utilization $stage $rounded $limit]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set top_layers {gdm_channel M6 gdm_top M7}
set top_layer [dict get $top_layers $level]
verdict routing_layers [expr {[setting MAX_ROUTING_LAYER] eq $top_layer && [setting MIN_ROUTING_LAYER] eq "M2"}] \
  "M2 to [setting MAX_ROUTING_LAYER], expected $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {![llength $high]}] "[llength $high] signal pins above $top_layer"

# ---------------------------------------------------------------------------
# Pins, macros and keep-out of the partition
# ---------------------------------------------------------------------------
if {$level eq "gdm_channel"} {
  check_sides {phy_*} north
  check_sides {rr_* ld_* row_* cfg_* sts_* scan_*} south

  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict supply_pins [expr {$supply_layers eq "M6"}] "supply pins on $supply_layers"

  # Five staging macros, unturned, in one row above the port band, with the
  # pins of each data pair facing each other across a channel.
  set macros [insts_of fakeregfile_64x64]
  set rows [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
  set turned [lmap inst $macros {expr {[$inst getOrient] in {R0 MY} ? [continue] : [$inst getName]}}]
  verdict staging_macros [expr {[llength $macros] == 5 && [llength $rows] == 1 && ![llength $turned]}] \
    "[llength $macros] macros in [llength $rows] row, turned: [join $turned]"
  set row_y [expr {[um [lindex $rows 0]] - [um [$core yMin]]}]
  verdict staging_row [expr {$row_y >= 5.0 && $row_y + 28.0 <= [um [$core dy]] / 2.0 + 14.0}] \
    [format "row %.2f um above the core's south edge" $row_y]
  set faults {}
  foreach {west east} {d0 d1 d2 d3} {
    set west_inst [staging_data_macro [string index $west 1]]
    set east_inst [staging_data_macro [string index $east 1]]
    if {$west_inst eq "" || $east_inst eq ""} {
      lappend faults "u_stage_$west or u_stage_$east missing"
      continue
    }
    set gap [expr {[um [[$east_inst getBBox] xMin]] - [um [[$west_inst getBBox] xMax]]}]
    if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0" || $gap < 6.0 || $gap > 12.0} {
      lappend faults [format "%s %s %s %s gap %.2f" $west [$west_inst getOrient] $east [$east_inst getOrient] $gap]
    }
  }
  verdict staging_pairs [expr {![llength $faults]}] "pins face the pair channels; faults: [join $faults {, }]"
}

# ---------------------------------------------------------------------------
# Pins, partitions, macros and keep-out of the top
# ---------------------------------------------------------------------------
if {$level eq "gdm_top"} {
  check_sides {phy*} north
  check_sides {host_* apb_* scan_* ck_core ck_host ck_apb rst_*} south

  # Partitions along the north edge, channel 0 at the west, and each
  # channel's PHY pins above its own partition.
  set partitions {}
  set faults {}
  for {set c 0} {$c < 4} {incr c} {
    set inst [$block findInst u_ch$c]
    if {$inst eq "NULL"} {
      lappend faults "no u_ch$c"
      continue
    }
    lappend partitions $inst
    set box [$inst getBBox]
    if {[um [expr {[$die yMax] - [$box yMax]}]] > 4.0 || [$inst getOrient] ne "R0"} {
      lappend faults "u_ch$c away from the north edge or turned"
    }
    foreach bterm [$block getBTerms] {
      if {[string match "phy${c}_*" [$bterm getName]]} {
        set x [[$bterm getBBox] xMin]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          lappend faults "[$bterm getName] not above u_ch$c"
        }
      }
    }
  }
  set xs [lmap inst $partitions {[$inst getBBox] xMin}]
  if {$xs ne [lsort -integer $xs]} {
    lappend faults "partitions out of channel order"
  }
  for {set c 1} {$c < [llength $partitions]} {incr c} {
    set west_box [[lindex $partitions [expr {$c - 1}]] getBBox]
    set east_box [[lindex $partitions $c] getBBox]
    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {$gap > 12.0} {
      lappend faults [format "channel %d-%d is %.2f um" [expr {$c - 1}] $c $gap]
    }
  }
  verdict partitions [expr {[llength $partitions] == 4 && ![llength $faults]}] "faults: [join [lrange $faults 0 4] {, }]"

  # Four macros under each partition in two facing pairs, with a pin
  # channel of 14 um between each pair (Ohio-GDM Specification, section 5.2).
  set faults {}
  for {set c 0} {$c < 4} {incr c} {
    set partition [[$block findInst u_ch$c] getBBox]
    foreach {west east} {0 1 2 3} {
      set west_inst [inst_named "*u_rr_c${c}_g${west}*" fakeram7_256x256]
      set east_inst [inst_named "*u_rr_c${c}_g${east}*" fakeram7_256x256]
      if {$west_inst eq "" || $east_inst eq ""} {
        lappend faults "channel $c bank groups $west or $east missing"
        continue
      }
      set gap [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
      if {[$west_inst getOrient] ne "R180" || [$east_inst getOrient] ne "MX" || abs($gap - 14.0) > 0.2} {
        lappend faults [format "c%d g%d %s g%d %s gap %.2f" $c $west [$west_inst getOrient] $east [$east_inst getOrient] $gap]
      }
      foreach inst [list $west_inst $east_inst] {
        set box [$inst getBBox]
        if {[$box xMin] < [$partition xMin] - [ord::microns_to_dbu 6.0] ||
            [$box xMax] > [$partition xMax] + [ord::microns_to_dbu 6.0] || [$box yMax] > [$partition yMin]} {
          lappend faults "[$inst getName] not under u_ch$c"
        }
      }
    }
  }
  verdict resident_row_macros [expr {![llength $faults]}] "faults: [join [lrange $faults 0 4] {, }]"

  # PLL keep-out at the south-east corner: no instance and a routing
  # obstruction on every signal layer.
  set keep [list [expr {[$die xMax] - [ord::microns_to_dbu 40.0]}] [$die yMin] [$die xMax] [expr {[$die yMin] + [ord::microns_to_dbu 40.0]}]]
  lassign $keep kx0 ky0 kx1 ky1
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
      lappend inside [$inst getName]
    }
  }
  verdict keep_out_cells [expr {![llength $inside]}] "[llength $inside] instances in the PLL keep-out [lrange $inside 0 3]"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $layers ? [continue] : $layer}}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set blocked 1
    }
  }
  # The stock final step deletes every routing obstruction before it writes
  # the DEF, so on the final layout the wires are judged instead, below.
  if {$stage eq "final"} {
    verdict keep_out_blockages $blocked "placement blockage [expr {$blocked ? {present} : {missing}}]"
  } else {
    verdict keep_out_blockages [expr {$blocked && ![llength $missing]}] \
      "placement blockage [expr {$blocked ? {present} : {missing}}], routing obstruction missing on: [join $missing]"
  }

  set clock [[$block findBTerm ck_core] getBBox]
  set offset [um [expr {$kx0 - [$clock xMax]}]]
  verdict ck_core_pin [expr {[pin_side [$block findBTerm ck_core]] eq "south" && $offset >= 0.0 && $offset <= 20.0}] \
    [format "%.2f um west of the keep-out" $offset]
}

# Chains are stitched after global placement, so the floorplan is judged on
# its outline, pins, macros and starting utilization alone.
if {$stage eq "floorplan"} {
  puts "NOTE scan chains and the scan-enable tree are not judged on the floorplan"
  puts [expr {$failures ? "RESULT FAIL $failures" : "RESULT PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin {A CLK} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flip-flop that drives a net straight or through buffers.
proc driving_flop {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getMaster] getName]
    if {[string match SDF* $name] || [string match DFF* $name]} {
      return $driver
    }
    if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Loads that a net reaches straight or through buffers and inverters, with
# the count of inverters on the way.
proc reached_loads {net} {
  set found {}
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend todo [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[string match INV* $master]} {
        lappend todo [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } else {
        lappend found [list $iterm [[$iterm getMTerm] getName] $inversions]
      }
    }
  }
  return $found
}

set chain_ports {gdm_channel {0 1 2 3} gdm_top {16 17 18 19}}
set chain_clocks {gdm_top {16 ck_core 17 ck_core 18 ck_host 19 ck_apb}}
foreach index [dict get $chain_ports $level] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set domains {}
  set last ""
  set closed 0
  while {$net ne "NULL" && [llength $flops] < 100000} {
    set next ""
    foreach load [reached_loads $net] {
      lassign $load target pin inversions
      if {$target eq "port" && $pin eq "scan_out\[$index\]"} {
        set closed 1
      } elseif {$target ne "port" && $pin eq "SI"} {
        set next [$target getInst]
      }
    }
    if {$next eq "" || $closed} {
      break
    }
    lappend flops $next
    lappend domains [clock_source [$next findITerm CLK]]
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  set ok [expr {$closed && [llength $flops] > 0 && [llength $domains] == 1}]
  set detail "[llength $flops] flip-flops on [join $domains], [expr {$closed ? {closed} : {open}}]"
  if {$ok && $level eq "gdm_top"} {
    set expected [dict get $chain_clocks $level $index]
    set ok [expr {$domains eq $expected}]
    append detail ", expected $expected"
  }
  if {$ok} {
    set source [driving_flop [[$last findITerm D] getNet]]
    if {$source ne "" && [clock_source [$source findITerm CLK]] ne $domains} {
      set ok 0
      append detail ", ends on a synchronizer's first stage"
    }
  }
  verdict "scan_chain_$index" $ok $detail
}

# The partitions' chains pass through the top from scan_in[4c+i] to
# scan_out[4c+i].
if {$level eq "gdm_top"} {
  set faults {}
  for {set c 0} {$c < 4} {incr c} {
    set inst [$block findInst u_ch$c]
    for {set i 0} {$i < 4} {incr i} {
      set index [expr {4 * $c + $i}]
      set into 0
      foreach load [reached_loads [[$block findBTerm "scan_in\[$index\]"] getNet]] {
        lassign $load target pin
        if {$target ne "port" && [$target getInst] eq $inst && $pin eq "scan_in\[$i\]"} {
          set into 1
        }
      }
      set out 0
      foreach load [reached_loads [[$inst findITerm "scan_out\[$i\]"] getNet]] {
        lassign $load target pin
        if {$target eq "port" && $pin eq "scan_out\[$index\]"} {
          set out 1
        }
      }
      if {!$into || !$out} {
        lappend faults "u_ch$c chain $i"
      }
    }
  }
  verdict partition_chains [expr {![llength $faults]}] "16 chains through the partitions, broken: [join $faults {, }]"
}

set flops 0
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr unchained
    }
  }
}
verdict scan_flops [expr {$flops > 0 && $unchained == 0}] "$flops scan flip-flops, $unchained off every chain"

set widest 0
foreach net [$block getNets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
}
verdict scan_enable_tree [expr {$widest > 0 && $widest <= 32}] "widest scan enable net drives $widest flip-flops"

# ---------------------------------------------------------------------------
# Routed wires
# ---------------------------------------------------------------------------
# Every signal wire of the final layout stays at or below the level's top
# layer, and at the top none enters the PLL keep-out. The keep-out lies in a
# corner of the die, so a segment that crosses it has an end inside it.
if {$stage eq "final"} {
  set decoder [odb::dbWireDecoder]
  set routed 0
  set high_nets {}
  set keep_out_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    incr routed
    set above 0
    set inside 0
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        set above 1
      }
      if {$level eq "gdm_top" && $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
          set inside 1
        }
      }
    }
    if {$above} {
      lappend high_nets [$net getName]
    }
    if {$inside} {
      lappend keep_out_nets [$net getName]
    }
  }
  verdict wire_layers [expr {$routed > 0 && ![llength $high_nets]}] \
    "$routed routed signal nets, [llength $high_nets] with wires above $top_layer [lrange $high_nets 0 3]"
  if {$level eq "gdm_top"} {
    verdict keep_out_wires [expr {![llength $keep_out_nets]}] \
      "[llength $keep_out_nets] signal nets routed into the PLL keep-out [lrange $keep_out_nets 0 3]"
  }
}

puts [expr {$failures ? "RESULT FAIL $failures" : "RESULT PASS"}]
if {$failures} {
  exit 1
}
