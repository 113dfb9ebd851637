# NORTH REGION
# A placement trial: the ingress registers are held to the north end of the core, beside the input pins, to see
# whether the placer then follows the data flow from north to south.
set block [ord::get_db_block]
set core [$block getCoreArea]
set y_max [$core yMax]
set y_min [expr { $y_max - [ord::microns_to_dbu $::env(NORTH_REGION_DEPTH)] }]
set region [odb::dbRegion_create $block north]
odb::dbBox_create $region [$core xMin] $y_min [$core xMax] $y_max
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region north]
set count 0
foreach cell [get_cells -filter {is_sequential == true} u_ingress.*] {
  $group addInst [$block findInst [get_full_name $cell]]
  incr count
}
utl::info FLW 945 "held $count ingress registers to the north [format %.1f $::env(NORTH_REGION_DEPTH)] um"

# SOUTH REGION
# Where SOUTH_REGION_DEPTH is given, the registers of the rate search and the subband pass are held to the south end.
if { [info exists ::env(SOUTH_REGION_DEPTH)] } {
  set y_min [$core yMin]
  set y_max [expr { $y_min + [ord::microns_to_dbu $::env(SOUTH_REGION_DEPTH)] }]
  set region [odb::dbRegion_create $block south]
  odb::dbBox_create $region [$core xMin] $y_min [$core xMax] $y_max
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region south]
  set count 0
  foreach cell [get_cells -filter {is_sequential == true} {u_rate_search.* u_subband_pass.*}] {
    $group addInst [$block findInst [get_full_name $cell]]
    incr count
  }
  utl::info FLW 947 "held $count rate search and subband pass registers to the south [format %.1f $::env(SOUTH_REGION_DEPTH)] um"
}
