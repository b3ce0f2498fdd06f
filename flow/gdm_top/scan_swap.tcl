# ============================================================================
# scan_swap.tcl : top flip-flops to scan flip-flops
# ============================================================================

source flow/scan.tcl
scan_swap_flops scan_en

# The region takes the flip-flops as they are after the swap, which makes
# new instances.
source flow/gdm_top/regions.tcl
