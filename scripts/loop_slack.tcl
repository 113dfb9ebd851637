# SLOW CORNER VIEWS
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

# RUNNING-BEST LOOP
# Every path into the running best's registers, which the compare and select close in one cycle.
set best [get_pins -of_objects [get_cells {u_rate_search.best_*}] -filter "direction == input && name == D"]
if { [llength $best] != 42 } {
  error "expected 42 running-best data pins, found [llength $best]"
}
report_checks -path_delay max -to $best -format full_clock_expanded -digits 1
set path [lindex [find_timing_paths -path_delay max -to $best] 0]
puts "loop slack [format %.1f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]]"

# THROUGH THE ECO PATCHES
# The nets that a patch puts in place of a register output, where the level has them.
foreach net [get_nets -quiet {eco*_seen_n}] {
  set path [lindex [find_timing_paths -path_delay max -through $net] 0]
  puts "patch slack [format %.1f [get_property $path slack]] ps through [get_full_name $net] to [get_full_name [get_property $path endpoint]]"
}
