# WEST REGION
# The registers named by WEST_REGION_CELLS are held to a strip of the logic band along the west edge, so
# that the west interface and its decode sit beside their pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(LOGIC_BAND) band_bottom band_top
set x_min [$core xMin]
set x_max [expr { $x_min + [ord::microns_to_dbu $::env(WEST_REGION_WIDTH)] }]

switch $::env(WEST_REGION_CELLS) {
  ports {
    set cells [concat \
      [get_fanout -from [get_ports {sinr_valid sinr_data[*]}] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports sinr_ready] -startpoints_only -only_cells]]
  }
  ingress {
    set cells [get_cells -filter {is_sequential == true} u_ingress.*]
  }
  default {
    utl::error FLW 970 "WEST_REGION_CELLS is $::env(WEST_REGION_CELLS), not ports or ingress"
  }
}

set region [odb::dbRegion_create $block west]
odb::dbBox_create $region $x_min [ord::microns_to_dbu $band_bottom] $x_max [ord::microns_to_dbu $band_top]
$region setRegionType $::env(WEST_REGION_TYPE)
set group [odb::dbGroup_create $region west]
set count 0
foreach cell $cells {
  set inst [$block findInst [get_full_name $cell]]
  if { $inst eq "NULL" || [[$inst getMaster] isBlock] } { continue }
  $group addInst $inst
  incr count
}
utl::info FLW 971 "held $count registers to the west [format %.1f $::env(WEST_REGION_WIDTH)] um ($::env(WEST_REGION_TYPE))"

# EAST REGION
# The registers of the rate search and the result stream, where EAST_REGION_WIDTH is given, are held to
# a strip along the east edge, beside the result pins.
if { [info exists ::env(EAST_REGION_WIDTH)] } {
  set x_max [$core xMax]
  set x_min [expr { $x_max - [ord::microns_to_dbu $::env(EAST_REGION_WIDTH)] }]
  set region [odb::dbRegion_create $block east]
  odb::dbBox_create $region $x_min [ord::microns_to_dbu $band_bottom] $x_max [ord::microns_to_dbu $band_top]
  $region setRegionType $::env(WEST_REGION_TYPE)
  set group [odb::dbGroup_create $region east]
  set count 0
  foreach cell [get_cells -filter {is_sequential == true} {u_rate_search.* u_subband_pass.*}] {
    $group addInst [$block findInst [get_full_name $cell]]
    incr count
  }
  utl::info FLW 972 "held $count registers to the east [format %.1f $::env(EAST_REGION_WIDTH)] um"
}
