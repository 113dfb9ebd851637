# B2 TRIAL ON A COPY OF B1
# Places the patch on its spares, then tries each flop ahead of the nearest flops of every shortest
# chain, one link at a time, and writes nothing back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PROCS)
source $::env(ECO_METAL_PROCS)
source $::env(ECO_GATES)
eco_index_registers

# SPARES AND DISTANCES
metal_report_spares {parser0 parser1 rate0 rate1}

# FUNCTIONAL PATCH
set flops {}
foreach {name cluster next_state chain_next} $registers {
  lappend flops [metal_take_flop $cluster u_ingress.$name]
}
metal_apply_gates eco3 $gates
foreach {name cluster next_state chain_next} $registers {
  eco_connect [[eco_register u_ingress.$name] findITerm D] [metal_source_net $next_state]
}
set index_error [eco_pin_net [eco_register {u_rate_search.rate_err[3]}] QN]
set compare_loads [eco_loads_reaching $index_error {u_rate_search.best_*}]
eco_move_pins $compare_loads [metal_source_net index_seen_n]
eco_connect [[$eco_block findInst eco2_cell42] findITerm B] [metal_source_net write_4_5_n]

# LOAD AND SLEW OF THE PATCH NETS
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
  set length 0
  lassign [eco_location [[lindex [$net getITerms] 0] getInst]] x0 y0
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver $pin
      lassign [eco_location [$pin getInst]] x0 y0
    }
  }
  set far 0
  foreach pin [$net getITerms] {
    lassign [eco_location [$pin getInst]] x y
    set far [expr { max($far, abs($x - $x0) + abs($y - $y0)) }]
  }
  set load [trial_load $net]
  set worst 0.0
  foreach pin [$net getITerms] {
    if { ![$pin isInputSignal] } { continue }
    lassign [trial_pin $pin] slew hold
    set worst [expr { max($worst, $slew) }]
    puts "TRIAL pin $label [[$pin getInst] getName]/[[$pin getMTerm] getName] slew $slew ps hold $hold ps"
  }
  puts "TRIAL net $label [$net getName] driver [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) load [format %.2f $load] fF farthest load [format %.1f [ord::dbu_to_microns $far]] um worst slew [format %.1f $worst] ps"
}

estimate_parasitics -placement
foreach flop $flops {
  trial_net "[$flop getName] output" [eco_pin_net $flop QN]
}
foreach name {write_mode write_mode_n active_d shadow_d index_seen_n} {
  trial_net $name [metal_source_net $name]
}

# SCAN LINK CANDIDATES
# A flop goes ahead of a chain flop; the link into it is the old link of that flop, and the link
# out of it is its own QN to the chain flop.
set candidates_per_chain 4
eco_trace_chains
set shortest [tcl::mathfunc::min {*}[dict values $::eco_chain_length]]
foreach flop $flops {
  lassign [eco_location $flop] x y
  dict for {chain members} $::eco_chain_flops {
    if { [dict get $::eco_chain_length $chain] != $shortest } { continue }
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
