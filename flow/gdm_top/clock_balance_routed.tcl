# ============================================================================
# clock_balance_routed.tcl : the top's clock balance on the routes
# ============================================================================

# Sourced by the ECO step on the first extraction of the routes: the
# partitions' clock pins first, then the early register clock gates, which
# use the partition balance's measure of the top's registers.
source flow/gdm_top/partition_balance.tcl
source flow/gdm_top/gate_trim_routed.tcl
