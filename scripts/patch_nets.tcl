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
read_spef $::env(CLOCK_SPEF)

# PATCH NETS
# Load and worst slew of each net that the patch made or rewired, and the setup and hold slack at every
# register input that hangs on one.
set nets {}
foreach pattern $::env(PATCH_NETS) {
  set found [get_nets -quiet $pattern]
  if { [llength $found] == 0 } {
    error "no net matches $pattern"
  }
  lappend nets {*}$found
}
foreach net [lsort -unique $nets] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  puts [format "net %s load %.2f fF worst slew %.1f ps" [get_full_name $net] [get_property $net capacitance] $worst]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { ![get_property [get_cells -of_objects $pin] is_sequential] } { continue }
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
      if { $path eq "" } {
        lappend slacks "untimed"
      } else {
        lappend slacks [format "%.1f ps" [get_property $path slack]]
      }
    }
    puts "  pin [get_full_name $pin] setup [lindex $slacks 0] hold [lindex $slacks 1]"
  }
}
