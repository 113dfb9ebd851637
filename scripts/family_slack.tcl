# SLOW CORNER VIEWS
foreach lef $::env(FAMILY_LEFS) {
  read_lef $lef
}
foreach lib $::env(FAMILY_LIBS) {
  read_liberty $lib
}
read_def $::env(FAMILY_DEF)

proc fail {message} {
  puts "FAIL family slack: $message"
  exit 1
}

# CLOCK
# Once buffers drive the register clock pins, the clock is propagated and the port budgets follow the tree,
# as in the flow's own timing. Before the tree the clock stays ideal.
set clock_drivers [get_pins -quiet -filter "direction == output" \
  -of_objects [get_nets -of_objects [all_registers -clock_pins]]]
set ::clock_tree_built [expr {[llength $clock_drivers]
  && [llength [get_cells -quiet -of_objects $clock_drivers -filter "is_buffer == 1"]] > 0}]
read_sdc $::env(FAMILY_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  set clock propagated
} else {
  set clock ideal
}

# PARASITICS
# A driver that the SPEF leaves out times as a bare pin. Unloaded drivers are expected there, and any other
# means the SPEF belongs to another layout.
if { $::env(FAMILY_SPEF) ne "" } {
  read_spef $::env(FAMILY_SPEF)
  set parasitics extracted
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if { ![llength $driver] } {
      fail "unread line in the annotation report: $name"
    }
    lappend bare {*}$driver
  }
  set loads {}
  if { [llength $bare] } {
    set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $bare] NULL]
    set loads [concat [get_pins -quiet -of_objects $nets -filter "direction == input"] \
      [get_ports -quiet -of_objects $nets -filter "direction == output"]]
  }
  if { [llength $loads] } {
    set first [get_full_name [lindex $loads 0]]
    fail "[llength $loads] loads on nets that $::env(FAMILY_SPEF) does not annotate, first $first"
  }
} else {
  source $::env(FAMILY_RC)
  estimate_parasitics -placement
  set parasitics estimated
}

# PATH FAMILIES
# Registers of a family count at their data pins, so their scan inputs fall among the other endpoints. The
# sinr_ready register also lies in the fan-out of sinr_valid, and is counted with the ready decode.
set families {lane_subtract lane_table_read rate_product running_best sram_read_back west_ready west_inputs \
  east_outputs sram_pins other}
set family_of {}

proc claim {family pins} {
  global family_of
  foreach pin $pins {
    set name [get_full_name $pin]
    if { [dict exists $family_of $name] } {
      fail "$name is in both [dict get $family_of $name] and $family"
    }
    dict set family_of $name $family
  }
}

proc data_pins {family patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && name == D"]
    if { ![llength $found] } {
      fail "$family pattern $pattern matches no register"
    }
    lappend pins {*}$found
  }
  return $pins
}

set lane g_slice\[*\].u_slice.g_lane\[*\].u_lane
claim lane_subtract [data_pins lane_subtract [list $lane.grid_index* $lane.grid_fraction*]]
claim lane_table_read [data_pins lane_table_read [list $lane.table_sum* $lane.table_carry*]]
claim rate_product [data_pins rate_product u_rate_search.rate_value*]
claim running_best [data_pins running_best u_rate_search.best_*]
claim sram_read_back [data_pins sram_read_back u_sinr_buffer.read_sinr*]

set ready [data_pins west_ready u_ingress.sinr_ready*]
claim west_ready [concat $ready [get_ports sinr_ready]]

set west {}
foreach pin [get_fanout -from [get_ports {sinr_valid sinr_data[*]}] -endpoints_only -flat] {
  if { $pin ni $ready } {
    lappend west $pin
  }
}
claim west_inputs $west
claim east_outputs [get_ports {res_valid res_data[*]}]
claim sram_pins [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "direction == input"]

# WORST PATH TO EVERY ENDPOINT
# An endpoint can close paths of more than one group, such as the reset bound and the clock.
set slack_at {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if { ![dict exists $slack_at $name] || $slack < [dict get $slack_at $name] } {
    dict set slack_at $name $slack
  }
}

set threshold $::env(FAMILY_THRESHOLD_PS)
foreach family [concat $families total] {
  dict set count $family 0
  dict set below $family 0
  dict set worst $family {}
}
dict for {name slack} $slack_at {
  set family other
  if { [dict exists $family_of $name] } {
    set family [dict get $family_of $name]
  }
  foreach group [list $family total] {
    dict incr count $group
    if { $slack < $threshold } {
      dict incr below $group
    }
    if { ![llength [dict get $worst $group]] || $slack < [lindex [dict get $worst $group] 0] } {
      dict set worst $group [list $slack $name]
    }
  }
}

# A family pin that no path reaches is left out of the table, but a family must keep at least one endpoint.
foreach family [lrange $families 0 end-1] {
  if { [dict get $count $family] == 0 } {
    fail "$family has no timed endpoint"
  }
}

# TABLE
set report [open $::env(FAMILY_REPORT) w]
puts $report "layout $::env(FAMILY_DEF) parasitics $parasitics clock $clock\
  period [format %.1f [get_property [lindex [all_clocks] 0] period]] threshold [format %.1f $threshold]"
foreach family [concat $families total] {
  lassign [dict get $worst $family] slack endpoint
  if { $slack ne "" } {
    set slack [format %.1f $slack]
  } else {
    lassign {none none} slack endpoint
  }
  set line [format "%-15s endpoints %5d worst %7s below %5d at %s" $family [dict get $count $family] $slack \
    [dict get $below $family] $endpoint]
  if { $family ne "total" } {
    set line "family $line"
  }
  puts $report $line
}
close $report
