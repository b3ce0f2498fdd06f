# ============================================================================
# global_place.tcl : PHY feedthroughs unbuffered, then scan stitching
# ============================================================================

# A PHY port is wired straight to its partition's pin 2 um below, and the
# partition's own port buffer drives it. The flow's port buffer would have to
# sit in a channel between partitions, far from both, so it is taken out.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match phy* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "gdm_channel" && [llength [$net getITerms]] == 1} {
      lappend port_buffers [$inst getName]
    }
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
utl::info FLW 905 "PHY ports: [llength $port_buffers] port buffers taken out"

source flow/gdm_top/scan_stitch.tcl
