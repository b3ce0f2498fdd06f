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
