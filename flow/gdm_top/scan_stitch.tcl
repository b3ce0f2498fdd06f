# ============================================================================
# scan_stitch.tcl : top chains by domain, partition chains passed on
# ============================================================================

source flow/scan.tcl

# Channel c chain i is top chain 4c + i.
for {set channel 0} {$channel < 4} {incr channel} {
  for {set chain 0} {$chain < 4} {incr chain} {
    scan_pass_block u_ch$channel $chain [expr {4 * $channel + $chain}]
  }
}

scan_stitch {ck_core {16 17} ck_host {18} ck_apb {19}}
scan_enable_tree scan_en BUFx4_ASAP7_75t_L 24
