# BLOCK AS ONE CELL
# The block's own timing model under a top that has the block's ports and nothing else.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_liberty $::env(HANDOFF_MODEL)

set declarations {}
set netlist [open $::env(HANDOFF_NETLIST)]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*wire\s} $line] } {
    break
  }
  if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port] } {
    lappend declarations "  $direction $range$port;" $port
  }
}
close $netlist

set top $::env(HANDOFF_TOP)_top
set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module $top ([join [dict values $declarations] {, }]);"
puts $wrapper [join [dict keys $declarations] "\n"]
puts $wrapper "  $::env(HANDOFF_TOP) u_block ([join [lmap port [dict values $declarations] { format {.%s(%s)} $port $port }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(HANDOFF_WRAPPER)
link_design $top

# BUDGETS FROM THE CLOCK PORT
# The model has no inner pins, so each budget counts from the reference register's arrival at this
# corner, early for the launch of an input and the capture of an output, late for the others.
source $::env(HANDOFF_BUDGETS)

# PORT SLACKS
proc ns {seconds} {
  format %.6f [expr { $seconds * 1e9 }]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}

set out [open $::env(HANDOFF_SLACKS) w]
foreach side {max min} {
  foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
    if { [get_full_name $port] in $clock_ports } {
      continue
    }
    set options [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
    foreach end [find_timing_paths $options $port -path_delay $side] {
      puts $out [join [list slack $side [$end check_role] [ns [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
    }
  }
}
puts $out end
close $out
