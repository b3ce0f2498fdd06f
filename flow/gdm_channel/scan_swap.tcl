# ============================================================================
# scan_swap.tcl : partition flip-flops to scan flip-flops
# ============================================================================

source flow/scan.tcl
scan_swap_flops scan_en
