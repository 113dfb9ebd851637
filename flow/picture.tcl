foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins show; the supply grid and the upper layers would hide them.
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1000 {*}$hidden $::env(PICTURE_FILE)
