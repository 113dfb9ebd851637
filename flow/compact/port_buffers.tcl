# INPUT BUFFERS AT THEIR PINS
# The released port buffering first. Then each input's one buffer goes to its pin: in the compact band the placer
# drew some west input buffers 80 um and more in, beside their registers, and the wire ahead of such a buffer is
# lumped into the pin's capacitance by the block's timing models, which then read those inputs' hold too
# optimistic. With the buffer at the pin the long wire lies behind it, inside the block's own timing. Detailed
# placement legalizes the new places.
source [file join [file dirname [info script]] .. port_buffers.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
# A level whose pins stand beside macros (PORT_BUFFERS_CLEAR_MACROS = 1) puts such a buffer just clear of the
# macro's halo, on the side that faces the middle of the core.
set keepouts {}
if { [info exists ::env(PORT_BUFFERS_CLEAR_MACROS)] && $::env(PORT_BUFFERS_CLEAR_MACROS) } {
  lassign $::env(MACRO_HALO) halo_x halo_y
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend keepouts [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
        [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
    }
  }
}
set core_middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set moved 0
set far 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  if { [$bterm getName] eq "clk" } { continue }
  set loads [$net getITerms]
  # An input that no logic reads (bits the design ignores) has no buffer to move.
  if { [llength $loads] == 0 } { continue }
  if { [llength $loads] != 1 } {
    utl::error FLW 926 "input [$bterm getName] has [llength $loads] loads after port buffering, not one buffer"
  }
  set inst [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  if { ![string match BUF* [$master getName]] } {
    utl::error FLW 927 "input [$bterm getName] drives [$master getName], not a buffer"
  }
  set pin [$bterm getBBox]
  set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set w [$master getWidth]
  set h [$master getHeight]
  set x [expr { min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w) }]
  set y [expr { min(max($py - $h / 2, [$core yMin]), [$core yMax] - $h) }]
  foreach keepout $keepouts {
    lassign $keepout west south east north
    if { $x + $w > $west && $x < $east && $y + $h > $south && $y < $north } {
      set x [expr { $x < $core_middle ? $east : $west - $w }]
    }
  }
  lassign [$inst getLocation] ox oy
  set d [ord::dbu_to_microns [expr { abs($ox - $x) + abs($oy - $y) }]]
  set far [expr { max($far, $d) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 928 "moved $moved input buffers to their pins, the farthest by [format %.1f $far] um"
