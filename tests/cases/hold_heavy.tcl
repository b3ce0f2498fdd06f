# ============================================================================
# hold_heavy.tcl : placed layout padded far past its hold needs
# ============================================================================

# Hold repair with a margin far above the specification's adds buffers on
# most short paths, so the hold-buffer area check must refuse the result.
foreach lef $::env(BAD_LEFS) {
  read_lef $lef
}
foreach lib $::env(BAD_LIBS) {
  read_liberty $lib
}
read_def $::env(BAD_IN)
read_sdc $::env(BAD_SDC)
source $::env(BAD_RC)
set_dont_use $::env(BAD_DONT_USE)

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(BAD_HOLD_MARGIN)
write_def $::env(BAD_OUT)
