# INPUT PORT BUFFERS
# The port buffering of global placement leaves an input bare now and then (sinr_valid, whose
# one load also reads sinr_ready), so every read input without a buffer of its own gets one here.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  if { [$bterm getName] eq "clk" } { continue }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } { continue }
  set load [[lindex $loads 0] getInst]
  if { [llength $loads] == 1 && [string match BUF* [[$load getMaster] getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  regsub -all {[][]} [$bterm getName] _ name
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name input_$name \
    -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]]
  incr added
}
utl::info FLW 925 "buffered $added input ports that had no buffer"
