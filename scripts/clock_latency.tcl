# VIEWS OF ONE CORNER
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Before routing there is no SPEF, and the flow's wire values stand in. A clock wire that the SPEF leaves
# out would make the tree look faster, so drivers without parasitics in the clock pins' fan-in are counted.
set unannotated 0
if { $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics extracted
  set fanin {}
  foreach pin [get_fanin -to [get_nets -of_objects [all_registers -clock_pins]] -flat] {
    dict set fanin [get_full_name $pin] 1
  }
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [split $text "\n"] {
    if { [dict exists $fanin [string trim $line]] } {
      incr unannotated
    }
  }
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  set parasitics estimated
}

# PORT REGISTERS
set west [concat \
  [get_fanout -from [get_ports {sinr_valid sinr_data[*]}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports sinr_ready] -startpoints_only -only_cells]]
set east [get_fanin -to [get_ports {res_valid res_data[*]}] -startpoints_only -only_cells]
set edge_of {}
foreach cell $west {
  dict set edge_of [get_full_name $cell] west
}
foreach cell $east {
  dict set edge_of [get_full_name $cell] east
}

# CLOCK ARRIVAL AT EVERY REGISTER
set clock [lindex [all_clocks] 0]
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock [get_name $clock] period [get_property $clock period] parasitics $parasitics\
  unannotated $unannotated"
set sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set group tree
  if { [dict exists $edge_of $name] } {
    set group [dict get $edge_of $name]
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $report "sink $group [get_full_name $pin] $early $late"
  incr sinks
}
puts $report "end $sinks sinks"
close $report
