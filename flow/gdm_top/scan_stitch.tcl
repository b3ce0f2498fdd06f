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

# The top's flip-flops stand in the south strip and in the 10 um gap under
# the partitions, 90 um apart, so each chain serves the strip in 10 um
# columns and visits the gap once.
scan_stitch {ck_core {16 17} ck_host {18} ck_apb {19}} {scan_order_columns 10.0 100.0}
# Leaves of 24 and then 16 scan enables on BUFx4 reached 333 and 344 ps of
# slew at SS against 320.
scan_enable_tree scan_en BUFx6f_ASAP7_75t_L 12
