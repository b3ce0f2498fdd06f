# ============================================================================
# regions.tcl : top flip-flops in the strip, by a channel or a macro pair
# ============================================================================

# The shared logic of the top (row table, load engine, host link, APB and
# reset synchronizers) serves all four channels, so it lives in the middle
# 460 um of the 46 um strip along the south edge, within about 330 um of
# every partition and macro. Only the flip-flops keep their unit's name after
# synthesis, so they join the region and their logic follows them. A region
# keeps out every cell that is not its member, so the channel regions are
# kept small.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_top [ord::microns_to_dbu 46.0]

proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "regions: no instance $name"
  }
  return [$inst getBBox]
}

proc new_region {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region $name]
}

# ---------------------------------------------------------------------------
# South strip
# ---------------------------------------------------------------------------
set middle [expr {[[$block getDieArea] xMax] / 2}]
set half_width [ord::microns_to_dbu 230.0]
set strip_group [new_region south_strip [list \
  [list [expr {$middle - $half_width}] [$core yMin] [expr {$middle + $half_width}] $strip_top]]]

# ---------------------------------------------------------------------------
# Channel regions
# ---------------------------------------------------------------------------
# The reset, configuration, status and grant registers of u_regs_c<c> that
# serve pins of partition c stand in the top 6 um of the gap between the
# partition and its east macro pair, under the cfg_ and sts_ pins at the east
# end of its south edge. The configuration pins take about 400 ps inside the
# partition. The strip stages of the same registers join the strip.
set box_west   [ord::microns_to_dbu 124.0]
set box_east   [ord::microns_to_dbu 156.0]
set box_height [ord::microns_to_dbu 6.0]
for {set c 0} {$c < 4} {incr c} {
  set box [box_of u_ch$c]
  set channel_group($c) [new_region channel_$c [list [list \
    [expr {[$box xMin] + $box_west}] [expr {[$box yMin] - $box_height}] \
    [expr {[$box xMin] + $box_east}] [$box yMin]]]]
}

# The capture of an unload read and its group select copies stand in the
# pin channel of their macro pair, beside the read pins, which the turned
# and mirrored macros bring to the upper 37 um of the channel. Left to the
# flow they spread up to 151 um from the pair. A region keeps other cells
# out, so the channel's lower half stays free for the write multiplexers,
# the macro gates and their buffers. The load and unload words, the load
# select copies, the unload selects and the copy of the link reset join no
# region: the select copies settle by the multiplexers that they drive, and
# the words between the pairs and the strip.
set read_pins_height [ord::microns_to_dbu 37.0]
for {set c 0} {$c < 4} {incr c} {
  for {set p 0} {$p < 2} {incr p} {
    set west [box_of u_rr_c${c}_g[expr {2 * $p}].u_ram]
    set east [box_of u_rr_c${c}_g[expr {2 * $p + 1}].u_ram]
    set top [expr {max([$west yMax], [$east yMax])}]
    set pair_group($c,$p) [new_region pair_${c}_$p [list [list \
      [$west xMax] [expr {$top - $read_pins_height}] [$east xMin] $top]]]
  }
}

# ---------------------------------------------------------------------------
# Members
# ---------------------------------------------------------------------------
set strip_members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_regs_c(\d)\.(rst_core_n|cfg_|status_partition|ld_grant_q)} $name -> c]} {
    $channel_group($c) addInst $inst
  } elseif {[regexp {^u_regs_c(\d)\.capture_group\\?\[(\d+)\\?\]} $name -> c index]} {
    $pair_group($c,[expr {$index / 4}]) addInst $inst
  } elseif {[regexp {^u_regs_c(\d)\.unload_capture\\?\[(\d+)\\?\]} $name -> c index]} {
    $pair_group($c,[expr {$index / 256}]) addInst $inst
  } elseif {[regexp {^u_regs_c\d\.(load_word_q|load_select|unload_|capture_take|group_q|link_channel_n)} $name]} {
    continue
  } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
    $strip_group addInst $inst
    incr strip_members
  }
}

# ---------------------------------------------------------------------------
# Logic of the strip
# ---------------------------------------------------------------------------
# A region keeps out every cell that is not its member, so the strip's own
# gates were pushed to the edges of the strip and piled up there, at the
# bottom of the pin channels next to them (x 100 and 562 um). A gate or clock
# gate joins the strip when every load that it reaches through other gates
# is a flip-flop of the strip or a port.
proc is_register {master} {
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} [$master getName]]
}

proc feeds_strip {inst} {
  global feeds_strip_memo
  set id [$inst getId]
  if {[info exists feeds_strip_memo($id)]} {
    return $feeds_strip_memo($id)
  }
  set feeds_strip_memo($id) 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    incr loads [llength [$net getBTerms]]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      incr loads
      set load [$sink getInst]
      set group [$load getGroup]
      if {$group ne "NULL" && [$group getName] eq "south_strip"} {
        continue
      }
      set master [$load getMaster]
      if {[$master isBlock] || [is_register $master] || ![feeds_strip $load]} {
        return 0
      }
    }
  }
  set feeds_strip_memo($id) [expr {$loads > 0}]
  return $feeds_strip_memo($id)
}

set strip_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE" || [is_register $master]} {
    continue
  }
  if {[feeds_strip $inst]} {
    $strip_group addInst $inst
    incr strip_gates
  }
}

for {set c 0} {$c < 4} {incr c} {
  utl::info FLW 906 "channel $c: [llength [$channel_group($c) getInsts]] registers by the partition,\
    [llength [$pair_group($c,0) getInsts]] and [llength [$pair_group($c,1) getInsts]] by its macro pairs"
}
utl::info FLW 904 "south strip: $strip_members flip-flops, $strip_gates gates"
