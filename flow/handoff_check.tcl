# VIEWS OF ONE CORNER
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# CONSTRAINTS AND PARASITICS
# The SPEF is read after the constraints, so that the port loads reach the reduced nets.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# PORT SLACKS
# Each input gives its worst path to every endpoint that it reaches, each output its worst path.
proc ns {seconds} {
  format %.6f [expr { $seconds * 1e9 }]
}

proc emit {out side ends} {
  foreach end $ends {
    puts $out [join [list slack $side [$end check_role] [ns [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}

set out [open $::env(HANDOFF_SLACKS) w]
foreach side {max min} {
  foreach port [get_ports -filter "direction == input"] {
    if { [get_full_name $port] in $clock_ports } {
      continue
    }
    emit $out $side [find_timing_paths -from $port -path_delay $side -group_path_count 1000000]
  }
  foreach port [get_ports -filter "direction == output"] {
    emit $out $side [find_timing_paths -to $port -path_delay $side]
  }
}
puts $out end
close $out
