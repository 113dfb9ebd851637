# SLEW AFTER THE HOLD REPAIR
# The stage repairs slew before it repairs hold, and the hold repair puts BUFx2 cells at the head of the long SRAM
# write buses, which then miss the slew limit at the slow corner. Each signal driver still over SLEW_REPAIR_PS gets a
# buffer after it that takes the whole net, so the hold delay stays and the bus has a strong driver.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set over {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if { $slew > $::env(SLEW_REPAIR_PS) } {
      lappend over [list [$net getName] [$inst getName] $slew [$inst getLocation]]
    }
  }
}

global_route -start_incremental
set index 0
foreach item [lsort -index 0 $over] {
  lassign $item net driver slew location
  lassign $location x y
  insert_buffer -net $net -buffer_cell $::env(SLEW_REPAIR_BUFFER) -buffer_name slew_buffer_$index \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  utl::info FLW 946 "slew_buffer_$index after $driver, whose slew was [format %.1f $slew] ps"
  incr index
}
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min
report_worst_slack -max
