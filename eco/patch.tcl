# ECO PROCEDURES
# Shared by the ECO stages. A patch is a synthesized module whose inputs are register outputs of the
# routed database and whose outputs feed register inputs or stand in for a register output at chosen
# loads. Registers are found by name, everything else by its connections.

set ::eco_block [ord::get_db_block]
set ::eco_db [ord::get_db]
set ::eco_touched {}
set ::eco_added {}
set ::eco_spares_used {}

# REGISTERS BY NAME
# Register instances carry the synthesis suffix ($_DFF_P_ and the like), which their base name drops.
proc eco_base_name { name } {
  return [string map {\\ ""} [lindex [split $name \$] 0]]
}

proc eco_index_registers {} {
  set ::eco_registers [dict create]
  foreach inst [$::eco_block getInsts] {
    if { [[$inst getMaster] isSequential] } {
      dict set ::eco_registers [eco_base_name [$inst getName]] $inst
    }
  }
}

proc eco_register { name } {
  if { ![dict exists $::eco_registers $name] } {
    utl::error ECO 1 "no register $name in the database"
  }
  return [dict get $::eco_registers $name]
}

proc eco_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::eco_block "[eco_base_name [$inst getName]]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc eco_touch { net } {
  if { [lsearch -exact $::eco_touched $net] < 0 } {
    lappend ::eco_touched $net
  }
}

proc eco_connect { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Mean place of the placed instances on the nets of an instance, leaving out the given ones.
proc eco_centroid { inst skip } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || [lsearch -exact $skip $neighbour] >= 0 } { continue }
      lassign [eco_location $neighbour] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# SPARE GATES AND FLOPS
# A spare is free while its inputs are on the tie nets of its cluster.
proc eco_free_spares { master } {
  set spares {}
  foreach inst [$::eco_block getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master } { continue }
    if { [lsearch -exact $::eco_spares_used $inst] >= 0 } { continue }
    set free 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" } {
        set net [$iterm getNet]
        if { $net eq "NULL" || ![string match spare_*_low* [$net getName]] } {
          set free 0
        }
      }
    }
    if { $free } {
      lappend spares $inst
    }
  }
  return $spares
}

proc eco_nearest_spare { master x y reach } {
  set nearest ""
  foreach spare [eco_free_spares $master] {
    lassign [eco_location $spare] spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { $distance <= $reach && ($nearest eq "" || $distance < $best) } {
      set nearest $spare
      set best $distance
    }
  }
  return $nearest
}

proc eco_take_spare { spare } {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK" } { continue }
    if { [$iterm getNet] ne "NULL" } {
      eco_touch [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend ::eco_spares_used $spare
}

# PATCH CELLS
# Inputs map a patch input port to a register and its first bit: {port {register first_bit}}. The
# register's QN pin drives the port. Every patch output gets a new net of its own. Gates go to the
# nearest free spare of their type within reach of the logic they join, or else are added beside it.
proc eco_apply_patch { prefix inputs reach_um } {
  set port_nets [dict create]
  foreach {port direction high} $::patch_ports {
    for { set bit [expr { max($high, 0) }] } { $bit >= 0 } { incr bit -1 } {
      if { $high < 0 } {
        set key $port
      } else {
        set key "$port\[$bit\]"
      }
      if { $direction eq "input" } {
        if { ![dict exists $inputs $port] } {
          utl::error ECO 2 "patch input $port has no source"
        }
        lassign [dict get $inputs $port] register first
        if { $high >= 0 } {
          set register "$register\[[expr { $first + $bit }]\]"
        }
        dict set port_nets $key [eco_pin_net [eco_register $register] QN]
      } else {
        dict set port_nets $key [odb::dbNet_create $::eco_block "${prefix}_[string map {[ _ ] {}} $key]"]
      }
    }
  }

  # Nets inside the patch
  set nets $port_nets
  foreach cell $::patch_cells {
    foreach {pin net_name} [lindex $cell 2] {
      if { ![dict exists $nets $net_name] } {
        dict set nets $net_name [odb::dbNet_create $::eco_block "${prefix}_net[string map {_ ""} $net_name]"]
      }
    }
  }

  # Cells, each first on a new instance
  set patch_insts {}
  foreach cell $::patch_cells {
    lassign $cell name master_name pins
    set master [$::eco_db findMaster $master_name]
    set inst [odb::dbInst_create $::eco_block $master "${prefix}_cell[string map {_ ""} $name]"]
    foreach {pin net_name} $pins {
      eco_connect [$inst findITerm $pin] [dict get $nets $net_name]
    }
    lappend patch_insts $inst
  }

  # Places, from the registers inwards
  set placed {}
  for { set pass 0 } { $pass < 10 && [llength $placed] < [llength $patch_insts] } { incr pass } {
    foreach inst $patch_insts {
      if { [lsearch -exact $placed $inst] >= 0 } { continue }
      set unplaced {}
      foreach other $patch_insts {
        if { [lsearch -exact $placed $other] < 0 } {
          lappend unplaced $other
        }
      }
      set target [eco_centroid $inst $unplaced]
      if { $target eq {} } { continue }
      lassign $target x y
      $inst setLocation $x $y
      lappend placed $inst
    }
  }
  if { [llength $placed] < [llength $patch_insts] } {
    utl::error ECO 3 "some patch cells reach no placed logic"
  }

  # Spares in place of new gates
  set reach [ord::microns_to_dbu $reach_um]
  set result {}
  foreach inst $patch_insts {
    lassign [eco_location $inst] x y
    set spare [eco_nearest_spare [[$inst getMaster] getName] $x $y $reach]
    if { $spare eq "" } {
      $inst setPlacementStatus PLACED
      lappend ::eco_added $inst
      lappend result $inst
      continue
    }
    eco_take_spare $spare
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } { continue }
      set net [$iterm getNet]
      $iterm disconnect
      eco_connect [$spare findITerm [[$iterm getMTerm] getName]] $net
    }
    utl::info ECO 10 "[$spare getName] serves as patch gate [$inst getName]"
    odb::dbInst_destroy $inst
    lappend result $spare
  }
  set ::eco_patch_insts $result
  return $port_nets
}

proc eco_signal_pins { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } { continue }
    if { ($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]) } {
      lappend pins $iterm
    }
  }
  return $pins
}

# LOAD MOVES
# The loads of a register output move to the patch's stand-in net, except scan inputs, the patch's own
# cells and the kept pins. A buffer or inverter whose whole fanout is kept, or is scan inputs, stays.
proc eco_kept_buffer { iterm keep } {
  set inst [$iterm getInst]
  set outputs [eco_signal_pins $inst out]
  set inputs [eco_signal_pins $inst in]
  if { [llength $outputs] != 1 || [llength $inputs] != 1 } { return 0 }
  set net [[lindex $outputs 0] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } { return 0 }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } { continue }
    if { [[$load getMTerm] getName] eq "SI" || [lsearch -exact $keep $load] >= 0 } { continue }
    if { ![eco_kept_buffer $load $keep] } { return 0 }
  }
  return 1
}

proc eco_move_loads { from to keep } {
  set moved 0
  foreach iterm [$from getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [lsearch -exact $::eco_patch_insts $inst] >= 0 } { continue }
    if { [[$iterm getMTerm] getName] eq "SI" || [lsearch -exact $keep $iterm] >= 0 } { continue }
    if { [eco_kept_buffer $iterm $keep] } { continue }
    eco_connect $iterm $to
    incr moved
  }
  utl::info ECO 20 "$moved loads of [$from getName] moved to [$to getName]"
  return $moved
}

# Base names of the registers that an input pin reaches through logic, stopping at registers and macros.
proc eco_fanout_registers { iterm } {
  set registers {}
  set seen {}
  set pending [list [$iterm getInst]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending inst]
    if { [dict exists $seen $inst] } { continue }
    dict set seen $inst 1
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] } {
      lappend registers [eco_base_name [$inst getName]]
      continue
    }
    foreach output [eco_signal_pins $inst out] {
      set net [$output getNet]
      if { $net eq "NULL" } { continue }
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[$load getMTerm] getName] ne "SI" } {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Loads of a net whose logic reaches only registers that match a pattern.
proc eco_loads_reaching { net pattern } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" } { continue }
    set reached [eco_fanout_registers $iterm]
    set inside [lsearch -all -inline -glob $reached $pattern]
    if { [llength $inside] == [llength $reached] && [llength $reached] > 0 } {
      lappend loads $iterm
    } elseif { [llength $inside] > 0 } {
      utl::error ECO 7 "[[$iterm getInst] getName] feeds [llength $inside] registers of $pattern and others too"
    }
  }
  return $loads
}

# Moves the given loads, and no others, to the patch's stand-in net.
proc eco_move_pins { pins to } {
  foreach iterm $pins {
    eco_connect $iterm $to
  }
  utl::info ECO 21 "[llength $pins] loads moved to [$to getName]"
}

# NEW REGISTERS
# The name that synthesis of the changed RTL gives a register, suffix and all.
proc eco_synthesized_name { base } {
  if { ![info exists ::eco_synthesized] } {
    set file [open $::env(ECO_SYNTH_NETLIST)]
    set ::eco_synthesized [read $file]
    close $file
  }
  set key "\\$base\$"
  set start [string first $key $::eco_synthesized]
  if { $start < 0 || ![regexp -start $start {\S+} $::eco_synthesized word] } {
    utl::error ECO 6 "the changed netlist has no register $base"
  }
  set suffix [string range $word [expr { [string length $key] - 1 }] end]
  return "[string map {[ \\[ ] \\]} $base]$suffix"
}

# A spare flop of the named cluster becomes the register, keeping its clock leaf. It joins the scan
# chain of the nearest chain flop, just ahead of it, and takes that flop's scan enable.
proc eco_new_register { name cluster } {
  set chosen ""
  foreach spare [eco_free_spares SDFHx1_ASAP7_75t_L] {
    if { [string match spare_${cluster}*_flop* [$spare getName]] } {
      set chosen $spare
      break
    }
  }
  if { $chosen eq "" } {
    utl::error ECO 5 "no free spare flop in the $cluster clusters for $name"
  }
  eco_take_spare $chosen
  $chosen rename $name
  set qn [eco_pin_net $chosen QN]

  # The chain with the fewest flops takes it, beside its nearest flop, so the chains stay balanced.
  if { ![info exists ::eco_chain_of] } {
    eco_trace_chains
  }
  set shortest [tcl::mathfunc::min {*}[dict values $::eco_chain_length]]
  lassign [eco_location $chosen] x y
  set next ""
  dict for {inst chain} $::eco_chain_of {
    if { [dict get $::eco_chain_length $chain] != $shortest } { continue }
    lassign [eco_location $inst] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $next eq "" || $distance < $best } {
      set next $inst
      set best $distance
    }
  }
  set chain [dict get $::eco_chain_of $next]
  dict set ::eco_chain_of $chosen $chain
  dict incr ::eco_chain_length $chain
  eco_connect [$chosen findITerm SI] [[$next findITerm SI] getNet]
  eco_connect [$chosen findITerm SE] [[$next findITerm SE] getNet]

  # The chain flop can lie far off, so a buffer halfway drives the scan link and keeps its wire off
  # the register's functional net.
  set base [string map {. _ \\ "" [ _ ] "" \$ _} $name]
  set link [odb::dbNet_create $::eco_block "${base}_scan"]
  set buffer [odb::dbInst_create $::eco_block [$::eco_db findMaster $::env(ECO_SCAN_BUFFER)] "${base}_scan_buffer"]
  eco_connect [$buffer findITerm A] $qn
  eco_connect [$buffer findITerm Y] $link
  eco_connect [$next findITerm SI] $link
  lassign [eco_location $next] next_x next_y
  $buffer setLocation [expr { ($x + $next_x) / 2 }] [expr { ($y + $next_y) / 2 }]
  $buffer setPlacementStatus PLACED
  lappend ::eco_added $buffer
  dict set ::eco_registers [eco_base_name $name] $chosen
  utl::info ECO 30 "[$chosen getName] from a spare, ahead of [$next getName] in its scan chain"
  return $chosen
}

# HOLD ON TOUCHED NETS
# A renamed spare flop keeps its own clock leaf, so the scan link that it takes over from a chain flop
# can meet a later capture clock than before. Every register input on a touched net whose hold slack at
# the fast corner lies under the margin gets buffers beside it, one at a time, until it clears.
proc eco_repair_hold { margin_ps buffer_master } {
  set repaired 0
  estimate_parasitics -placement
  foreach net $::eco_touched {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![[$inst getMaster] isSequential] } { continue }
      if { [[$iterm getMTerm] getName] eq "CLK" } { continue }
      for { set count 0 } { $count < 3 } { incr count } {
        set path [lindex [find_timing_paths -path_delay min -to [sta::db_to_sta_pin $iterm]] 0]
        if { $path eq "" } { break }
        set slack [get_property $path slack]
        if { $slack >= $margin_ps } { break }
        set base [string map {. _ \\ "" [ _ ] "" \$ _} [$inst getName]]_[[$iterm getMTerm] getName]_hold
        lassign [eco_location $inst] x y
        set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [list [sta::db_to_sta_pin $iterm]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $base -net_name $base]
        set added [$::eco_block findInst [get_full_name $buffer]]
        $added setPlacementStatus PLACED
        lappend ::eco_added $added
        eco_touch [[$added findITerm A] getNet]
        eco_touch [[$added findITerm Y] getNet]
        utl::info ECO 70 "[$added getName] ahead of [$inst getName]/[[$iterm getMTerm] getName], hold slack was [format %.1f $slack] ps"
        incr repaired
        estimate_parasitics -placement
      }
    }
  }
  utl::info ECO 71 "$repaired hold buffers on touched nets"
}

# PLACEMENT OF ADDED CELLS
# Fill cells give way around each added cell, and the legalizer moves only the added cells.
proc eco_legalize { window_um } {
  if { [llength $::eco_added] == 0 } { return }
  set window [ord::microns_to_dbu $window_um]
  set removed 0
  foreach inst [$::eco_block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } { continue }
    lassign [eco_location $inst] x y
    foreach added $::eco_added {
      lassign [eco_location $added] added_x added_y
      if { abs($x - $added_x) < $window && abs($y - $added_y) < $window / 2 } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if { [lsearch -exact $::eco_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  utl::info ECO 40 "[llength $::eco_added] cells added, $removed fill cells cleared around them"
}

# SCAN CHAINS
# Each chain is traced from its scan input port through scan inputs and QN pins to its scan output.
proc eco_trace_chains {} {
  set ::eco_chain_of [dict create]
  set ::eco_chain_length [dict create]
  set ::eco_chain_flops [dict create]
  foreach bterm [$::eco_block getBTerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] } { continue }
    set net [$bterm getNet]
    set flops {}
    while { $net ne "NULL" } {
      set next [lindex [eco_scan_loads $net] end]
      if { $next eq "" } { break }
      lappend flops $next
      dict set ::eco_chain_of $next $chain
      set net [[$next findITerm QN] getNet]
    }
    dict set ::eco_chain_length $chain [llength $flops]
    dict set ::eco_chain_flops $chain $flops
  }
}

proc eco_scan_report { path } {
  eco_trace_chains
  set listing [open $path w]
  foreach chain [lsort -integer [dict keys $::eco_chain_flops]] {
    foreach flop [dict get $::eco_chain_flops $chain] {
      puts $listing "$chain [$flop getName]"
    }
    utl::info ECO 50 "scan chain $chain: [dict get $::eco_chain_length $chain] flops"
  }
  close $listing
}

# Flops whose scan input hangs on the net, through buffers. Timing repair on the compact and low-power layouts put
# inverter pairs into some scan links, so a stage on those layouts sets eco_scan_inverters to follow inverters too.
set ::eco_scan_inverters 0

proc eco_scan_loads { net } {
  set flops {}
  set through {BUF* HB*}
  if { $::eco_scan_inverters } {
    lappend through INV*
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend flops $inst
      continue
    }
    foreach pattern $through {
      if { ![string match $pattern $master] } { continue }
      lappend flops {*}[eco_scan_loads [[lindex [eco_signal_pins $inst out] 0] getNet]]
      break
    }
  }
  return $flops
}

# ROUTING OF TOUCHED NETS
proc eco_route {} {
  foreach net $::eco_touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  utl::info ECO 60 "[llength $::eco_touched] nets rerouted"
}
