# TAPS AND END CAPS
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# PIN CHANNELS
# Placement blockages keep the channels between facing pin edges free of cells until the fill, so
# that the read buses rise to the logic band and the read-back select is placed there. Without
# them the select sat at the foot of the channels, and the read buses ran along the row over the
# macros on M6 and overflowed it at global route. Each blockage stops at the end caps of the
# channel's rows, which give the fill its well ties.
set block [ord::get_db_block]
set outlines {}
set caps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend outlines [list [$box xMin] [$box xMax] [$box yMax]]
  } elseif { [[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) } {
    lappend caps [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set outlines [lsort -integer -index 0 $outlines]
set core [$block getCoreArea]
set channels 0
foreach left [lrange $outlines 0 end-1] right [lrange $outlines 1 end] {
  set start [lindex $left 1]
  set end [lindex $right 0]
  if { $end - $start < [ord::microns_to_dbu [expr { 2 * $halo_x + 1.0 }]] } { continue }
  set top [expr { max([lindex $left 2], [lindex $right 2]) + [ord::microns_to_dbu $halo_y] }]
  set middle [expr { ($start + $end) / 2 }]
  foreach cap $caps {
    lassign $cap cap_left cap_right cap_bottom
    if { $cap_bottom >= $top || $cap_right < $start || $cap_left > $end } { continue }
    if { $cap_left < $middle } {
      set start [expr { max($start, $cap_right) }]
    } else {
      set end [expr { min($end, $cap_left) }]
    }
  }
  odb::dbBlockage_create $block $start [$core yMin] $end $top
  incr channels
}
utl::info FLW 905 "placement blockages over $channels pin channels"
