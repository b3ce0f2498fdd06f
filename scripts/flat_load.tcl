# ============================================================================
# flat_load.tcl : both levels' final netlists and parasitics, one corner
# ============================================================================

foreach name {FLAT_LEVEL FLAT_LIBS FLAT_CHANNEL_NETLIST FLAT_CHANNEL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}

proc need_file {path} {
  if {![file readable $path]} {
    error "flat timing: missing $path"
  }
  return $path
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty [need_file $lib]
}

# The partition is read as gates, never as its timing view, so that every
# path through it is timed flat.
read_verilog [need_file $::env(FLAT_CHANNEL_NETLIST)]
if {$::env(FLAT_LEVEL) eq "gdm_top"} {
  read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
  link_design gdm_top
  read_spef [need_file $::env(FLAT_TOP_SPEF)]
  foreach channel {0 1 2 3} {
    read_spef -path u_ch$channel [need_file $::env(FLAT_CHANNEL_SPEF)]
  }
} else {
  link_design gdm_channel
  read_spef [need_file $::env(FLAT_CHANNEL_SPEF)]
}
