# ============================================================================
# pins.tcl : partition pins, PHY north and top ports south
# ============================================================================

source flow/pins.tcl

set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set margin 1.2

# ---------------------------------------------------------------------------
# North edge: PHY in byte columns
# ---------------------------------------------------------------------------
# Byte i of a burst runs straight down its own column: write byte, its DBI
# bit, read byte, its DBI bit. The command word sits in the middle and each
# EDC byte in the middle of the half burst that its CRC covers.
set north {}
for {set byte 0} {$byte < 32} {incr byte} {
  lappend north {*}[bus_bits phy_wdata [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend north {*}[bus_bits phy_wdbi $byte $byte]
  lappend north {*}[bus_bits phy_rdata [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend north {*}[bus_bits phy_rdbi $byte $byte]
  if {$byte == 7} {
    lappend north {*}[bus_bits phy_edc 0 15]
  } elseif {$byte == 15} {
    lappend north {*}[bus_bits phy_ca]
  } elseif {$byte == 23} {
    lappend north {*}[bus_bits phy_edc 16 31]
  }
}
place_pin_row $north top $margin [expr {$die_width - $margin}] {M5}

# ---------------------------------------------------------------------------
# South edge: macro buses, row table, configuration and scan
# ---------------------------------------------------------------------------
# Bank group g reaches its macro through the pin channel of its macro pair at
# the top, 38 um either side of the partition's middle, so each group's block
# ends at that channel with its address and enables nearest to it, and the
# other ports fill the ends and the middle.
proc macro_block {group} {
  set data {}
  set read [bus_bits rr_rdata [expr {256 * $group}] [expr {256 * $group + 255}]]
  set write [bus_bits rr_wdata [expr {64 * $group}] [expr {64 * $group + 63}]]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend data {*}[lrange $read [expr {4 * $bit}] [expr {4 * $bit + 3}]] [lindex $write $bit]
  }
  set control [concat [bus_bits rr_addr [expr {8 * $group}] [expr {8 * $group + 7}]] \
    [bus_bits rr_ce $group $group] [bus_bits rr_we $group $group] [bus_bits rr_ld_sel $group $group]]
  if {$group % 2 == 0} {
    return [concat $data $control]
  }
  return [concat $control $data]
}

set west [concat [bus_bits row_open] [bus_bits row_open_row 0 95]]
set middle [concat [bus_bits row_open_row 96 191] [bus_bits row_wr] [bus_bits row_wr_bank] \
  [bus_bits row_old_busy] [bus_bits row_ready] \
  [bus_bits ld_req] [bus_bits ld_write] [bus_bits ld_bank] [bus_bits ld_col] [bus_bits ld_grant] \
  [bus_bits scan_en] [bus_bits scan_mode] [bus_bits scan_in] [bus_bits scan_out]]
set centre [expr {[llength $middle] / 2}]
set middle [linsert $middle $centre ck_core rst_core_n]
set east {}
foreach port [get_ports {cfg_* sts_*}] {
  lappend east [get_name $port]
}
set east [lsort -dictionary $east]

set south [concat $west [macro_block 0] [macro_block 1] $middle [macro_block 2] [macro_block 3] $east]
place_pin_row $south bottom $margin [expr {$die_width - $margin}] {M3 M5}
