# B3 TRIAL ON A COPY OF THE LOW-POWER LEVEL
# Places the patch on its spares, lists every net that gains a load, the slack of the return into the ready
# decode and of the masked strobe, the east port's hold, and every candidate scan link and stripe boundary
# move, and writes nothing back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PROCS)
source $::env(ECO_METAL_PROCS)
source $::env(ECO_GATES)
eco_index_registers
set ::eco_scan_inverters 1

# SPARES AND DISTANCES
metal_report_spares {parser0 parser1 rate0 rate1}
foreach {label pattern} {head u_ingress.in_head* tables u_ingress.shadow_* output u_subband_pass.res_data*} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$eco_block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lassign [eco_location $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  set line [format "TRIAL place %s (%d registers) at %.1f %.1f um:" $label $count [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach cluster {parser0 parser1 rate0 rate1} {
    lassign [metal_cluster_centre $cluster] cluster_x cluster_y
    append line [format " %s %.1f" $cluster [ord::dbu_to_microns [expr { abs($x - $cluster_x) + abs($y - $cluster_y) }]]]
  }
  puts "$line um"
}

# BEFORE
estimate_parasitics -placement
set east_ports [get_ports {res_*}]
set east_hold_before [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $east_ports] 0] slack]
set moved_before {}
foreach {inst pin name} $moved_pins {
  set sta_pin [sta::db_to_sta_pin [[$eco_block findInst $inst] findITerm $pin]]
  lappend moved_before [get_property [lindex [find_timing_paths -path_delay max -corner slow -through $sta_pin] 0] slack]
}

# FUNCTIONAL PATCH
set flops {}
foreach {name cluster next_state chain_next} $registers {
  lappend flops [metal_take_flop $cluster u_ingress.$name]
}
set tapped {}
foreach row $gates {
  foreach {pin source} [lindex $row 4] {
    if { [lindex $source 0] in {net reg} } {
      lappend tapped [metal_source_net $source]
    }
  }
}
lappend tapped {*}[lmap flop $flops { eco_pin_net $flop QN }]
metal_apply_gates eco4 $gates
foreach {name cluster next_state chain_next} $registers {
  eco_connect [[eco_register u_ingress.$name] findITerm D] [metal_source_net $next_state]
}
foreach {inst pin name} $moved_pins {
  eco_connect [[$eco_block findInst $inst] findITerm $pin] [metal_source_net $name]
}

# NETS THAT GAIN A LOAD
# Placement parasitics, slow corner for slew and load, fast corner for hold.
proc trial_pin { pin } {
  set sta_pin [sta::db_to_sta_pin $pin]
  set hold ""
  if { [$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential] } {
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $sta_pin] 0]
    if { $path ne "" } {
      set hold [format %.1f [get_property $path slack]]
    }
  }
  return [list [format %.1f [get_property $sta_pin slew_max]] $hold]
}

proc trial_load { net } {
  return [get_property [get_nets -of_objects [sta::db_to_sta_pin [lindex [$net getITerms] 0]]] capacitance]
}

proc trial_net { label net } {
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver $pin
    }
  }
  lassign [eco_location [$driver getInst]] x0 y0
  set far 0
  set worst 0.0
  foreach pin [$net getITerms] {
    lassign [eco_location [$pin getInst]] x y
    set far [expr { max($far, abs($x - $x0) + abs($y - $y0)) }]
    if { [$pin isInputSignal] } {
      lassign [trial_pin $pin] slew hold
      set worst [expr { max($worst, $slew) }]
    }
  }
  puts [format "TRIAL net %s %s driver %s (%s) at %.1f %.1f um, %d loads, %.2f fF, farthest load %.1f um, worst slew %.1f ps" \
    $label [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [expr { [llength [$net getITerms]] - 1 }] [trial_load $net] \
    [ord::dbu_to_microns $far] $worst]
}

estimate_parasitics -placement
foreach net [lsort -unique $tapped] {
  trial_net tapped $net
}
dict for {name net} $::metal_nets {
  trial_net patch $net
}

# SLACK OF THE RETURN AND THE MASKED STROBE
foreach {inst pin name} $moved_pins before $moved_before {
  set sta_pin [sta::db_to_sta_pin [[$eco_block findInst $inst] findITerm $pin]]
  set path [lindex [find_timing_paths -path_delay max -corner slow -through $sta_pin] 0]
  puts [format "TRIAL slack through %s/%s (%s) at SS: %.1f ps, %.1f ps before, to %s" $inst $pin $name \
    [get_property $path slack] $before [get_full_name [get_property $path endpoint]]]
}
report_checks -corner slow -path_delay max -through [sta::db_to_sta_pin [[$eco_block findInst _47720_] findITerm B]] \
  -format full_clock_expanded -fields {slew cap}
report_checks -corner slow -path_delay max -through [sta::db_to_sta_pin [[$eco_block findInst rebuffer1193] findITerm A]] \
  -format full_clock_expanded -fields {slew cap}
set east_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $east_ports] 0] slack]
puts [format "TRIAL east port hold at FF: %.1f ps, %.1f ps on the low-power level" $east_hold $east_hold_before]

# SCAN LINK CANDIDATES
# A flop goes ahead of a chain flop; the link into it is the old link of that flop, and the link
# out of it is its own QN to the chain flop. Every chain is tried at its nearest flops.
set candidates_per_chain 2
eco_trace_chains
foreach chain [lsort -integer [dict keys $::eco_chain_length]] {
  puts "TRIAL chain $chain [dict get $::eco_chain_length $chain] flops"
}
foreach flop $flops {
  lassign [eco_location $flop] x y
  dict for {chain members} $::eco_chain_flops {
    set near {}
    foreach member $members {
      lassign [eco_location $member] member_x member_y
      lappend near [list [expr { abs($member_x - $x) + abs($member_y - $y) }] $member]
    }
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr { $candidates_per_chain - 1 }]] {
      lassign $entry distance next
      set old_link [[$next findITerm SI] getNet]
      metal_join_chain $flop $next
      estimate_parasitics -placement
      lassign [trial_pin [$flop findITerm SI]] in_slew in_hold
      lassign [trial_pin [$next findITerm SI]] out_slew out_hold
      set out_load [trial_load [eco_pin_net $flop QN]]
      set in_load [trial_load $old_link]
      puts [format "TRIAL link %s chain %s ahead of %s %.1f um: in slew %s hold %s load %.2f, out slew %s hold %s load %.2f" \
        [$flop getName] $chain [$next getName] [ord::dbu_to_microns $distance] $in_slew $in_hold $in_load $out_slew $out_hold $out_load]
      [$next findITerm SI] disconnect
      [$next findITerm SI] connect $old_link
      [$flop findITerm SI] disconnect
      [$flop findITerm SE] disconnect
    }
  }
}

# STRIPE BOUNDARY MOVES
# Each chain from the stripe of the new flops back to the next short chain gives its first flop to the end of
# the chain before it. Every link that changes is listed.
foreach chain $::env(ECO_BOUNDARY_CHAINS) {
  lassign [metal_move_boundary $chain] first second out_pin
  estimate_parasitics -placement
  foreach {label pin} [list "into [$first getName]" [$first findITerm SI] "into [$second getName]" [$second findITerm SI] \
      "into scan_out_buffer_[expr { $chain - 1 }]" $out_pin] {
    set net [$pin getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } { set driver $other }
    }
    lassign [eco_location [$driver getInst]] x0 y0
    lassign [eco_location [$pin getInst]] x y
    lassign [trial_pin $pin] slew hold
    puts [format "TRIAL boundary %d to %d: link %s from %s (%s) %.1f um: slew %s hold %s load %.2f" $chain \
      [expr { $chain - 1 }] $label [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
      [ord::dbu_to_microns [expr { abs($x - $x0) + abs($y - $y0) }]] $slew $hold [trial_load $net]]
  }
}
eco_trace_chains
foreach chain [lsort -integer [dict keys $::eco_chain_length]] {
  puts "TRIAL chain $chain after the moves: [dict get $::eco_chain_length $chain] flops"
}
