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
# The register nearest the mean arrival over every corner at once, and each corner's mean.
set report [open $::env(HANDOFF_REFERENCE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    error "at_mean_arrival gave no reference register for $name"
  }
  set pin [lindex $words $at+1]
  puts $report "reference $name [get_full_name $pin]"
  foreach corner $::env(HANDOFF_CORNERS) {
    set mean [mean_clock_arrival $name $corner]
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if { ![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      error "no rising arrival of $name at the reference register: $text"
    }
    puts $report [format "arrival %s %s mean %.3f reference %.3f early %.3f late %.3f" $name $corner $mean \
      [expr { ($early + $late) / 2 }] $early $late]
  }
}
puts $report "end"
close $report
