# ============================================================================
# layout_image.tcl : picture of a placed level
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, without the supply straps that would hide them.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] {*}$options $::env(IMAGE_PNG)
