# SRAM CLOCK GATES
# Each SRAM is clocked by a gate of its own. The tree builder would balance the gate with the registers and put
# the macro edge behind them, so the gate's clock pin leaves clk here and is hung one level above the nearest
# register leaf after the tree.

set block [ord::get_db_block]
set ::sram_clock_pins {}
set ::sram_gate_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set gated [[$inst findITerm clk] getNet]
  if { $gated eq "NULL" } {
    utl::error FLW 970 "[$inst getName]/clk is not connected"
  }
  set driver [$gated getFirstOutput]
  if { $driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
       || [llength [$gated getITerms]] != 2 } {
    utl::error FLW 971 "[$inst getName]/clk is not driven by a clock gate of its own"
  }
  set pin [[$driver getInst] findITerm CLK]
  set net [$pin getNet]
  if { $net eq "NULL" || [$net getName] ne "clk" } {
    utl::error FLW 972 "[[$driver getInst] getName]/CLK is not on the clock net clk"
  }
  $pin disconnect
  lappend ::sram_gate_pins $pin
}
utl::info FLW 973 "took [llength $::sram_gate_pins] SRAM clock gates off clk for the tree"
