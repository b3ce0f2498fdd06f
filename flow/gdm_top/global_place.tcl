# ============================================================================
# global_place.tcl : PHY feedthroughs, scan stitching, strip buffers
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

# ---------------------------------------------------------------------------
# Buffers of the strip
# ---------------------------------------------------------------------------
# Buffers that placement, the port buffering and the scan enable tree put on
# nets of the strip's own cells join no region, so the legalizer would push
# them out over the strip's north edge, and their nets would climb out of the
# strip and back. Each buffer or inverter whose nets reach only members of
# the strip and ports joins the strip, until no more do.
proc strip_member {iterm} {
  set group [[$iterm getInst] getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "south_strip"}]
}

set strip [$block findGroup south_strip]
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm && ![strip_member $other]} {
          set inside 0
          break
        }
      }
      if {!$inside} {
        break
      }
    }
    if {$inside} {
      $strip addInst $inst
      incr joined
      set changed 1
    }
  }
}
utl::info FLW 907 "south strip: $joined buffers joined"
