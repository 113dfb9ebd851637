# SRAM MACRO COLUMNS
# A dictionary sort of the names puts the five macros of bank 0 first. Bank 0 takes the west column in MY and bank 1
# the east column in R0, so that every pin edge faces the band between the columns. Each column holds its macros
# from north to south at the places of MACRO_COLUMN_Y.

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend macros [$inst getName]
  }
}
set columns $::env(MACRO_COLUMN_X)
set rows $::env(MACRO_COLUMN_Y)
if { [llength $macros] != [llength $columns] * [llength $rows] } {
  utl::error FLW 940 "found [llength $macros] fakeram_256x64 macros for [llength $columns] columns of [llength $rows]"
}

set index 0
foreach name [lsort -dictionary $macros] {
  set column [expr { $index / [llength $rows] }]
  set x [lindex $columns $column]
  set y [lindex $rows [expr { $index % [llength $rows] }]]
  set orientation [expr { $column == 0 ? "MY" : "R0" }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  utl::info FLW 941 "$name at $x $y $orientation"
  incr index
}
