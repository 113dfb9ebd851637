# CORNERS
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}

# LAYOUT AND SIGN-OFF PARASITICS
read_db $::env(HANDOFF_ODB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# MODE
# The constraints resolve their budgets against the built tree, as at sign-off.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# CLOCK REFERENCE
# The register nearest the mean arrival at every corner, and each corner's mean, over the rising-edge registers
# alone. The router's session counts the SRAM clock pins as sinks of the tree, which sign-off leaves out, and its
# own choice can then fall on an SRAM, whose early and late arrivals lie closer than a register's (B2: 2.9 ps of
# budget at SS). So the reference is chosen here.
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      lappend blocks [$master getName]
    }
  }
}

proc rising_arrival { pin clock corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return {}
  }
  return [list $early $late]
}

set report [open $::env(HANDOFF_REFERENCE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create]
  set sums [dict create]
  set counts [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [get_property $cell ref_name] in $blocks } { continue }
    if { 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }] } { continue }
    foreach corner $::env(HANDOFF_CORNERS) {
      set times [rising_arrival $pin $name $corner]
      if { $times eq {} } { continue }
      lassign $times early late
      dict set arrivals [get_full_name $pin] $corner [list $early $late]
      dict incr counts $corner
      set sum [expr { [dict exists $sums $corner] ? [dict get $sums $corner] : 0.0 }]
      dict set sums $corner [expr { $sum + ($early + $late) / 2 }]
    }
  }
  if { [dict size $arrivals] == 0 } {
    error "no register of $name has a rising arrival"
  }
  set means [dict map {corner sum} $sums { expr { $sum / [dict get $counts $corner] } }]
  set ranked {}
  dict for {pin corners} $arrivals {
    if { [dict size $corners] != [llength $::env(HANDOFF_CORNERS)] } { continue }
    set off 0.0
    dict for {corner times} $corners {
      lassign $times early late
      set off [expr { max($off, abs(($early + $late) / 2 - [dict get $means $corner])) }]
    }
    lappend ranked [list $off $pin]
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  puts $report "reference $name $pin"
  foreach corner $::env(HANDOFF_CORNERS) {
    lassign [dict get $arrivals $pin $corner] early late
    puts $report [format "arrival %s %s mean %.3f reference %.3f early %.3f late %.3f" $name $corner \
      [dict get $means $corner] [expr { ($early + $late) / 2 }] $early $late]
  }
}
puts $report "end"
close $report
