read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
set block [ord::get_db_block]

# SUPPLY PINS
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# MACROS
set illegal {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    if { [$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      lappend illegal "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
}

set report [open $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE)_audit.rpt w]
foreach pin $loose {
  puts $report "unconnected supply pin $pin"
}
foreach macro $illegal {
  puts $report "illegal macro $macro"
}
close $report

# GRID
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE)_$net.grid.rpt
}

if { [llength $loose] || [llength $illegal] } {
  utl::error FLW 940 "[llength $loose] loose supply pins and [llength $illegal] illegal macros"
}
utl::info FLW 941 "every supply pin connected, every macro fixed at R0 or MY, grid connected"
