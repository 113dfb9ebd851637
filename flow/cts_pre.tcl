# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own and balance it apart from the
# registers, so their clock pins leave the clock net here and join the register tree after it.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" || [$net getName] ne "clk" } {
    utl::error FLW 960 "[$inst getName]/clk is not on the clock net clk"
  }
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
utl::info FLW 961 "took [llength $::sram_clock_pins] SRAM clock pins off clk for the tree"
