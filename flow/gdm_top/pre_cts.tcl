# ============================================================================
# pre_cts.tcl : top clock wires and tree buffers
# ============================================================================

source flow/pre_cts.tcl

# The flow bars SLVT buffers at the top, since repair would use them by the
# thousand. The tree's few hundred take them, which shortens the insertion
# from the port, 608 ps at SS with LVT buffers against the limit of 600 ps.
# The stage applies the flow's list again just before the tree is built, so
# the list itself is narrowed; post_cts.tcl bars them again for repair.
foreach name $::env(CTS_BUF_LIST) {
  unset_dont_use [get_lib_cells */$name]
}
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) BUF*_ASAP7_75t_SL]
