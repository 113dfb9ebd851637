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

# True when the net reaches the clk port through buffers and inverters alone, not through a gate.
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
  utl::error FLW 962 "the clock tree has no leaf buffer outside the clock gates"
}

# SRAM CLOCKS
# Each SRAM gets a copy of the nearest leaf buffer, which its 25 fF clock pin would slow, fed from
# the net one level above that leaf. The macro is then clocked about one buffer ahead of the
# registers around it, which eases the 50 ps hold of its inputs.
set index 0
foreach pin $::sram_clock_pins {
  set box [$pin getBBox]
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
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType [[[lindex [signal_pins $nearest out] 0] getNet] getSigType]
  [lindex [signal_pins $buffer in] 0] connect $feed
  [lindex [signal_pins $buffer out] 0] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 963 "[[$pin getInst] getName] clocked by [$buffer getName] beside [$nearest getName]"
  incr index
}
global_connect
detailed_placement

# BUDGETS AFTER THE TREE
# The port budgets move from the ideal clock onto a register at the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# The stage's own report comes before this hook, so the figures after repair are reported here.
report_metrics 4 "cts after repair"
