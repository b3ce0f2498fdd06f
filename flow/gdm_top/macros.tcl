# ============================================================================
# macros.tcl : partitions, resident-row macros and PLL keep-out
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Resident-row macro of channel c and bank group g, whatever the separator.
proc resident_row_macro {channel group} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" &&
        [string match "*u_rr_c${channel}_g${group}*" [$inst getName]]} {
      return $inst
    }
  }
  error "no resident-row macro for channel $channel, bank group $group"
}

proc snap {value} {
  return [expr {round($value / 0.054) * 0.054}]
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Four in a row along the north edge, channel 0 at the west, with 10 um
# channels between them and 3.35 um left above for the PHY port buffers.
set partition_width  156.0
set partition_height 72.0
set channel 10.0
set north_margin 3.35
set row_width [expr {4 * $partition_width + 3 * $channel}]
set west [expr {($die_width - $row_width) / 2.0}]
set partition_y [expr {$die_height - $north_margin - $partition_height}]

for {set c 0} {$c < 4} {incr c} {
  set x [expr {$west + $c * ($partition_width + $channel)}]
  set partition_x($c) $x
  set inst [find_inst u_ch$c]
  place_macro -macro_name [$inst getName] -location [list [snap $x] $partition_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# The channels between partitions carry top routing and the clock only.
# Left open, they filled with unload registers and their repeaters, and
# some 1,000 nets then ran down a 10 um channel. The blockage is soft,
# because the channel rows keep their taps and end caps.
for {set c 1} {$c < 4} {incr c} {
  set west_box [[find_inst u_ch[expr {$c - 1}]] getBBox]
  set east_box [[find_inst u_ch$c] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Resident-row macros
# ---------------------------------------------------------------------------
# Under each partition, two facing pairs: the west macro of a pair is turned
# (R180) and the east one mirrored (MX), so both pin columns face the pin
# channel and the read pins, at the low end of the unturned macro, come to
# the top, next to the partition. A pin channel carries about 1,060 macro
# pins up to the partition, so it is 14 um wide, and the pairs stand 41.5 um
# either side of the partition's middle, near the ends of its bank-group pin
# blocks. The four macros then take 163.5 um of the 166 um pitch.
#
# The band stands 10 um under the partitions and 2 um over the south strip.
# The buses fan out from the pin channels to the partition's pins in that
# upper halo, where M2 and M4 add to M6, the only horizontal layer over the
# macros. With 6 um above and below, global routing left about four times
# the overflow, most of it at the inner macros' pin edges.
set macro_width  33.25
set macro_height 84.0
set pin_channel 14.0
set pair_offset 41.5
set upper_halo 10.0
set macro_y [expr {$partition_y - $upper_halo - $macro_height}]
for {set c 0} {$c < 4} {incr c} {
  set middle [expr {$partition_x($c) + $partition_width / 2.0}]
  foreach {pair_side groups} {-1 {0 1} 1 {2 3}} {
    set centre [expr {$middle + $pair_side * $pair_offset}]
    lassign $groups west_group east_group
    set west_x [expr {$centre - $pin_channel / 2.0 - $macro_width}]
    set east_x [expr {$centre + $pin_channel / 2.0}]
    foreach {group x orientation} [list $west_group $west_x R180 $east_group $east_x MX] {
      set inst [resident_row_macro $c $group]
      place_macro -macro_name [$inst getName] -location [list [snap $x] $macro_y] -orientation $orientation
      $inst setPlacementStatus FIRM
    }
  }
}

# ---------------------------------------------------------------------------
# PLL keep-out
# ---------------------------------------------------------------------------
# 40 x 40 um at the south-east corner: no cells and no signal wires on any
# routing layer of the top. M8 and M9 carry only power.
set keep_out [list [expr {$die_width - 40.0}] 0.0 $die_width 40.0]
lassign [lmap value $keep_out {ord::microns_to_dbu $value}] x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}

# The rows are cut back to the keep-out's west edge, since taps and end caps
# would otherwise be placed inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 || [$box xMax] <= $x0} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set sites [expr {($x0 - [lindex $origin 0]) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}
