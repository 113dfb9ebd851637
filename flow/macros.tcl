# SRAM MACRO ROW
# A dictionary sort of the names puts the five macros of bank 0 first, so they take the west
# half of the row. The first macro of each pair is mirrored, so that the pin edges of the pair
# face the channel between them.

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend macros [$inst getName]
  }
}
set positions $::env(MACRO_ROW_X)
if { [llength $macros] != [llength $positions] } {
  utl::error FLW 901 "found [llength $macros] fakeram_256x64 macros for [llength $positions] places"
}

set index 0
foreach name [lsort -dictionary $macros] x $positions {
  set orientation [expr { $index % 2 == 0 ? "MY" : "R0" }]
  place_macro -macro_name $name -location [list $x $::env(MACRO_ROW_Y)] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
