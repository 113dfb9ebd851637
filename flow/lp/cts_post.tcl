set block [ord::get_db_block]

proc signal_pins { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } { continue }
    if { ($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]) } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return 0 }
    set inputs [signal_pins [$driver getInst] in]
    if { [llength $inputs] != 1 } { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return [expr { [[lindex [$net getBTerms] 0] getName] eq "clk" }]
}

# LEAF BUFFERS OF THE FREE-RUNNING TREE
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } { continue }
  set inst [$driver getInst]
  if { [llength [signal_pins $inst in]] != 1 } { continue }
  set clocks_registers 0
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
         && [string match *DF* [[[$load getInst] getMaster] getName]] } {
      set clocks_registers 1
      break
    }
  }
  if { $clocks_registers && [ungated [[lindex [signal_pins $inst in] 0] getNet]] } {
    lappend leaves $inst
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 974 "the clock tree has no leaf buffer outside the clock gates"
}

# SRAM CLOCK GATES
# Each gate goes beside its macro's clock pin and takes the feed of the compact level's macro buffer, the net one
# level above the nearest leaf, so that the macro stays about one buffer ahead of the registers around it.
set gate_buffers 0
foreach pin $::sram_gate_pins {
  set gate [$pin getInst]
  set macro_pin ""
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [[[$load getInst] getMaster] isBlock] } { set macro_pin $load }
  }
  if { $macro_pin eq "" } {
    utl::error FLW 976 "[$gate getName] clocks no SRAM"
  }
  set box [$macro_pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[lindex [signal_pins $nearest in] 0] getNet]
  set parent [$feed getFirstOutput]
  if { $parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]] } {
    set feed [[lindex [signal_pins [$parent getInst] in] 0] getNet]
  }
  # Where SRAM_GATE_BUFFERS is set, the gate hangs instead on a twin of the feed's driver, fed from the net above it,
  # so that the wire out to the macro loads the twin alone and not the registers' branch, at the same depth.
  set driver [$feed getFirstOutput]
  if { [info exists ::env(SRAM_GATE_BUFFERS)] && $::env(SRAM_GATE_BUFFERS) && $driver ne "NULL"
       && [llength [signal_pins [$driver getInst] in]] == 1 } {
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] sram_gate_buffer_$gate_buffers]
    set net [odb::dbNet_create $block sram_gate_clock_$gate_buffers]
    incr gate_buffers
    $net setSigType [$feed getSigType]
    set upper [[lindex [signal_pins [$driver getInst] in] 0] getNet]
    [lindex [signal_pins $buffer in] 0] connect $upper
    [lindex [signal_pins $buffer out] 0] connect $net
    lassign [[$driver getInst] getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 977 "[$buffer getName] on [$upper getName] beside [[$driver getInst] getName] for [$gate getName]"
    set feed $net
  }
  $pin connect $feed
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  utl::info FLW 975 "[[$macro_pin getInst] getName] gated by [$gate getName] on [$feed getName] beside [$nearest getName]"
}

# The released step finds no SRAM clock pin to hang, and goes on to the budgets and repair.
source $::env(FLOW_DIR)/cts_post.tcl
