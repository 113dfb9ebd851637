# VIEWS OF ONE CORNER
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)

# The layout is routed, so the clock is propagated and the port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

proc drivers_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { ![llength $net] } {
    return {}
  }
  return [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
}

proc driver_kind { pin } {
  set drivers [drivers_of $pin]
  if { [llength $drivers] != 1 } {
    return "drivers[llength $drivers]"
  }
  set cell [get_cells -quiet -of_objects $drivers]
  if { ![llength $cell] } {
    return port
  }
  return [get_property $cell ref_name]
}

# Early and late transition at a clock pin, rise then fall, and the largest delay of each kind over the arcs into its
# driver. The ICG cells have several conditional arcs from CLK to GCLK, and a driver whose arcs come from more than
# one input pin gets no delay.
proc clock_pin_line { pin } {
  set drivers [drivers_of $pin]
  set slews {}
  foreach property { slew_min_rise slew_max_rise slew_min_fall slew_max_fall } {
    lappend slews [get_property $pin $property]
  }
  set driver -
  set arc -
  set delays [lrepeat 4 NaN]
  if { [llength $drivers] == 1 } {
    set driver [get_full_name $drivers]
  }
  set cell [get_cells -quiet -of_objects $drivers]
  if { [llength $drivers] == 1 && [llength $cell] } {
    set edges [get_timing_edges -to $drivers]
    set sources {}
    foreach edge $edges {
      dict set sources [get_full_name [get_property $edge from_pin]] 1
    }
    if { [dict size $sources] == 1 } {
      set arc [lindex [dict keys $sources] 0]
      set delays {}
      foreach property { delay_min_rise delay_max_rise delay_min_fall delay_max_fall } {
        set largest 0
        foreach edge $edges {
          set largest [expr { max($largest, [get_property $edge $property]) }]
        }
        lappend delays $largest
      }
    }
  }
  return "clk_pin [get_full_name $pin] driver $driver master [driver_kind $pin] slew $slews arc $arc delay $delays"
}

# REGISTER CLOCK PINS
set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# PINS OF EVERY SRAM
set hold_pattern $::env(HOLD_CELL_PATTERN)
set report [open $::env(HOLD_REPORT) w]
set clock [lindex [all_clocks] 0]
puts $report "layout $::env(HOLD_DEF)"
puts $report "parasitics $::env(HOLD_SPEF)"
puts $report "constraints $::env(HOLD_SDC) clock [get_name $clock] period [get_property $clock period]"

set macros [get_cells -filter "is_memory == 1" *]
set checked {}
set cone_holds {}
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
  set inputs [get_pins -of_objects $macro -filter "direction == input && lib_pin_name != clk"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  lappend checked $clock_pin {*}$inputs {*}$outputs

  # Registers that launch into the macro's pins, and the hold cells between them and the pins. A tied pin is
  # its own startpoint, so the macro itself is passed over.
  set early {}
  set late {}
  set others 0
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set cell_name [get_full_name $cell]
    if { $cell_name eq $name } {
      continue
    }
    if { [dict exists $clock_pin_of $cell_name] } {
      set pin [dict get $clock_pin_of $cell_name]
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
      lappend checked $pin
    } else {
      incr others
    }
  }
  set holds 0
  foreach cell [get_fanin -to $inputs -flat -only_cells] {
    if { [string match $hold_pattern [get_full_name $cell]] } {
      incr holds
      dict set cone_holds [get_full_name $cell] 1
    }
  }
  set register_early NaN
  set register_late NaN
  if { [llength $early] } {
    set register_early [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
    set register_late [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  }
  puts $report "macro $name clock [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]\
    registers [llength $early] $register_early $register_late others $others hold_cells $holds"
  puts $report [clock_pin_line $clock_pin]

  foreach pin $inputs {
    set hold [get_property $pin slack_min]
    set start -
    if { $hold ne "INF" } {
      set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
      set start [get_full_name [get_property $path startpoint]]
    }
    puts $report "pin [get_full_name $pin] net [get_full_name [get_nets -of_objects $pin]] driver [driver_kind $pin]\
      hold $hold setup [get_property $pin slack_max] from $start"
  }
  foreach pin $outputs {
    if { ![llength [get_nets -quiet -of_objects $pin]] } {
      continue
    }
    puts $report "read [get_full_name $pin] setup [get_property $pin slack_max]"
  }
}

# HOLD CELLS
set total [llength [get_cells -quiet $hold_pattern]]
puts $report "hold_cells $hold_pattern total $total cones [dict size $cone_holds]"

# PARASITICS
# Every net on the macro pins, in the data cones of their inputs and on the clock paths of the macros and of
# their registers must be annotated, or the SPEF belongs to another layout.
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
puts $report "end [llength $macros] macros"
close $report
