# ============================================================================
# post_cts.tcl : port budgets on the built tree, then setup repair
# ============================================================================

# The flow's own SDC copy was written before the tree, so the port budgets
# are read again from the source to count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(GDM_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
