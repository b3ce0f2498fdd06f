# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================

# Placement leaves slew buffers of the smallest size on long wires. Setup is
# repaired here, on ideal clocks, so that the placed timing counts; hold
# waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
