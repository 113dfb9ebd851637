# VIEWS OF ONE CORNER
foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_def $::env(GATE_DEF)

# The layout is routed, so the clock is propagated and the port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)

proc drivers_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { ![llength $net] } {
    return {}
  }
  return [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
}

# ENABLES OF THE CLOCK GATES
# Each enable is timed against the clock pin of its own gate, so the worst path to the pin is its gating check.
set report [open $::env(GATE_REPORT) w]
set clock [lindex [all_clocks] 0]
puts $report "layout $::env(GATE_DEF)"
puts $report "parasitics $::env(GATE_SPEF)"
puts $report "constraints $::env(GATE_SDC) clock [get_name $clock] period [get_property $clock period]"

set pins [get_pins -quiet -hierarchical $::env(GATE_PINS)]
set checked $pins
foreach pin $pins {
  set gate [get_cells -of_objects $pin]
  set net [get_nets -quiet -of_objects $pin]
  set net_name [expr { [llength $net] ? [get_full_name $net] : "-" }]
  set line "enable [get_full_name $pin] master [get_property $gate ref_name] net $net_name"
  foreach kind { max min } {
    set path [lindex [find_timing_paths -path_delay $kind -to $pin] 0]
    if { $path eq "" } {
      append line " $kind none from - at -"
      continue
    }
    set start [get_property $path startpoint]
    set clock_pin [get_property $path endpoint_clock_pin]
    lappend checked $start $clock_pin
    set register [get_cells -quiet -of_objects $start]
    set from [get_full_name [expr { [llength $register] ? $register : $start }]]
    append line " $kind [get_property $path slack] from $from at [get_full_name $clock_pin]"
  }
  puts $report $line
}

# PARASITICS
# Every net into the enables and on the clock paths of the gates and of their start points must be annotated, or the
# SPEF belongs to another layout.
set bare {}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text "\n"] {
  set driver [string trim $line]
  if { $driver ne "" && ![string match "Found *" $driver] } {
    dict set bare $driver 1
  }
}
set seen {}
set unannotated {}
foreach pin [concat [get_fanin -to $checked -flat] $checked] {
  foreach driver [drivers_of $pin] {
    set driver_name [get_full_name $driver]
    if { ![dict exists $seen $driver_name] } {
      dict set seen $driver_name 1
      if { [dict exists $bare $driver_name] } {
        lappend unannotated $driver_name
      }
    }
  }
}
puts $report "unannotated [llength $unannotated] of [dict size $seen] drivers [lrange $unannotated 0 4]"
puts $report "end [llength $pins] enables"
close $report
