# ============================================================================
# pre_cts.tcl : top clock wires, macro clock pins off the tree
# ============================================================================

source flow/pre_cts.tcl

# The tree builder gives macros a branch of their own, which clocked the
# resident-row macros about 55 ps before the flip-flops around them. Their
# clock pins leave ck_core here and join the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::macro_clock_pins $iterm
  $iterm disconnect
}
utl::info FLW 910 "clock: [llength $::macro_clock_pins] macro clock pins held off the tree builder"

# The flow bars SLVT buffers at the top, since repair would use them by the
# thousand. The tree's few hundred take them, which shortens the insertion
# from the port, 608 ps at SS with LVT buffers against the limit of 600 ps.
# The stage applies the flow's list again just before the tree is built, so
# the list itself is narrowed; post_cts.tcl bars them again for repair.
foreach name $::env(CTS_BUF_LIST) {
  unset_dont_use [get_lib_cells */$name]
}
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) BUF*_ASAP7_75t_SL]
