# ============================================================================
# export_views.tcl : DEF and netlist of a saved stage
# ============================================================================

read_db $::env(VIEW_ODB)
write_def $::env(VIEW_PREFIX).def
write_verilog -remove_cells {TAPCELL*} $::env(VIEW_PREFIX).v
