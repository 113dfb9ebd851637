# PIN PLACEMENT
# Each line of the pin order file is: edge, position, port. The position is in um from the die origin, along the edge:
# x on the north and south edges, y on the west and east edges. The north and south pins are on the vertical pin
# layer and the west and east pins on the horizontal one.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
lassign $::env(PIN_LAYERS) side_layer end_layer

set order [open $::env(PIN_ORDER_FILE)]
set placed 0
while { [gets $order line] >= 0 } {
  if { [llength $line] != 3 || [string match #* $line] } { continue }
  lassign $line edge position port
  switch $edge {
    west { set layer $side_layer; set location [list 0 $position] }
    east { set layer $side_layer; set location [list $die_width $position] }
    north { set layer $end_layer; set location [list $position $die_height] }
    south { set layer $end_layer; set location [list $position 0] }
    default {
      utl::error FLW 942 "unknown edge $edge for $port"
    }
  }
  if { [$block findBTerm $port] eq "NULL" } {
    utl::error FLW 943 "pin order names $port, which the design lacks"
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  incr placed
}
close $order

set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } { incr ports }
}
if { $placed != $ports } {
  utl::error FLW 944 "pin order places $placed of $ports ports"
}
