# ============================================================================
# extract.tcl : parasitics of a final layout from its DEF
# ============================================================================

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, so without this the
# extraction counts every via at 0 ohm. The kit's RC file states them in
# kilo-ohm per cut (set_layer_rc -via NAME -resistance R); the database takes
# ohm. Sign-off's extraction counts vias: on one 300 um top net it read
# 4,843 ohm against 3,591 here, and a far-end slew of 0.40 ns against 0.31.
set via_rc [open $::env(EXTRACT_VIA_RC)]
set cuts 0
foreach line [split [read $via_rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kohm]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      utl::error FLW 930 "extract: the RC file names via layer $name, which the technology lacks"
    }
    $layer setResistance [expr {1000.0 * $kohm}]
    incr cuts
  }
}
close $via_rc
if {$cuts == 0} {
  utl::error FLW 931 "extract: no via resistance found in $::env(EXTRACT_VIA_RC)"
}
utl::info FLW 932 "extract: resistance set on $cuts via layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
