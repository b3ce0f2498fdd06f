# ============================================================================
# pre_cts.tcl : clock wire estimate, macro gates off the tree
# ============================================================================

# The platform estimates clock wires at the resistance of the thin layers.
# The tree is routed on M4 and M5, so it is sized for M5.
set_wire_rc -clock -layer M5

source flow/macro_gates.tcl
macro_gates_off_tree
