# ============================================================================
# pins.tcl : PHY ports above their partition, the rest south
# ============================================================================

source flow/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]

# ---------------------------------------------------------------------------
# North edge: PHY ports straight above the partition's pins
# ---------------------------------------------------------------------------
# The partitions are placed here already, so each port goes on the track
# and layer of the pin that it feeds.
source flow/gdm_top/macros.tcl
for {set c 0} {$c < 4} {incr c} {
  set inst [$block findInst u_ch$c]
  foreach port [get_ports "phy${c}_*"] {
    set name [get_name $port]
    regsub "^phy${c}_" $name "phy_" pin_name
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $die_top] -force_to_die_boundary
  }
}

# ---------------------------------------------------------------------------
# South edge: host link, APB, scan, clocks and resets
# ---------------------------------------------------------------------------
# The host link and APB face the shared logic in the middle of the south
# strip, which serves all four channels. The four scan chains of channel c
# leave under partition c, whose scan pins sit in the middle of its south
# edge. ck_core enters just west of the PLL keep-out, which leaves its west
# side.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[bus_bits $pattern]
  }
  return $names
}

set middle [expr {$die_width / 2.0}]
for {set c 0} {$c < 4} {incr c} {
  set box [[$block findInst u_ch$c] getBBox]
  set centre [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - 12.0}]
  set chains {}
  for {set i 0} {$i < 4} {incr i} {
    lappend chains "scan_in\[[expr {4 * $c + $i}]\]" "scan_out\[[expr {4 * $c + $i}]\]"
  }
  place_pin_row $chains bottom [expr {$centre - 6.0}] [expr {$centre + 6.0}] {M5}
}

set scan [concat {scan_en scan_mode} [lrange [bus_bits scan_in] 16 19] [lrange [bus_bits scan_out] 16 19]]
set host [ports_of {rst_host_n ck_host host_in_valid host_in_data host_in_credit \
  host_out_valid host_out_data host_out_credit}]
set apb [ports_of {rst_core_n rst_apb_n ck_apb apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata \
  apb_pstrb apb_pprot apb_prdata apb_pready apb_pslverr}]

place_pin_row $scan  bottom [expr {$middle - 130.0}] [expr {$middle - 112.0}] {M5}
place_pin_row $host  bottom [expr {$middle - 80.0}]  [expr {$middle + 58.0}]  {M5}
place_pin_row $apb   bottom [expr {$middle + 88.0}]  [expr {$middle + 168.0}] {M5}
place_pin_row {ck_core} bottom 618.0 622.0 {M5}
