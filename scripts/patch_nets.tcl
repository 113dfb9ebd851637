# VIEWS OF ONE CORNER
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# PATCH NETS
# Load and worst slew of each net that the patch made or rewired, and the setup and hold slack at every
# register input that hangs on one.
set nets {}
# An entry pin:NAME stands for the net on that pin.
foreach pattern $::env(PATCH_NETS) {
  if { [string match pin:* $pattern] } {
    set found [get_nets -quiet -of_objects [get_pins -quiet [string range $pattern 4 end]]]
  } else {
    set found [get_nets -quiet $pattern]
  }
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

# PATHS THROUGH CHANGED PINS
# The worst setup and hold path through each named pin, and the least hold at the named ports.
foreach name [expr { [info exists ::env(PATCH_THROUGH)] ? $::env(PATCH_THROUGH) : {} }] {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "no single pin matches $name"
  }
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $pin] 0]
    if { $path eq "" } {
      error "no path through $name"
    }
    puts [format "through %s %s %.1f ps from %s to %s" $name [expr { $delay eq "max" ? "setup" : "hold" }] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach pattern [expr { [info exists ::env(PATCH_PORTS)] ? $::env(PATCH_PORTS) : {} }] {
  set path [lindex [find_timing_paths -path_delay min -to [get_ports $pattern]] 0]
  if { $path eq "" } {
    error "no path to $pattern"
  }
  puts [format "ports %s hold %.1f ps at %s" $pattern [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
