# PIN PLACEMENT
# Each line of the pin order file is: edge, position, port. The position is a fraction of
# the logic band on the west and east edges and of the die width on the north edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
lassign $::env(LOGIC_BAND) band_bottom band_top
lassign $::env(PIN_LAYERS) side_layer north_layer

set order [open $::env(PIN_ORDER_FILE)]
set placed 0
while { [gets $order line] >= 0 } {
  if { [llength $line] != 3 } { continue }
  lassign $line edge fraction port
  switch $edge {
    west {
      set layer $side_layer
      set location [list 0 [expr { $band_bottom + $fraction * ($band_top - $band_bottom) }]]
    }
    east {
      set layer $side_layer
      set location [list $die_width [expr { $band_bottom + $fraction * ($band_top - $band_bottom) }]]
    }
    north {
      set layer $north_layer
      set location [list [expr { $fraction * $die_width }] $die_height]
    }
    default {
      utl::error FLW 902 "unknown edge $edge for $port"
    }
  }
  if { [$block findBTerm $port] eq "NULL" } {
    utl::error FLW 903 "pin order names $port, which the design lacks"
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
  utl::error FLW 904 "pin order places $placed of $ports ports"
}
