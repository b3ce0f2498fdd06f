# ============================================================================
# scan_stitch.tcl : four ck_core chains and the scan_en tree
# ============================================================================

source flow/scan.tcl
scan_stitch {ck_core {0 1 2 3}}
scan_enable_tree scan_en BUFx6f_ASAP7_75t_L 16
