# SCAN CHAIN STITCHING
# The scan flops are cut west to east into stripes of equal count, one stripe a chain, in the
# order of the scan ports along the north edge. Each stripe is walked as a snake of narrow
# columns, down the first and up the last, so that both ends of a chain lie near the north edge.
# With SCAN_STRIPES = south_north, for scan ports on the west edge, the stripes are cut south to
# north and walked as a snake of low rows, east along the first and west along the last, and
# each port's buffer stands at SCAN_PORT_X beside its pin.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set column_width [ord::microns_to_dbu 5.0]
set ::scan_across [expr { [info exists ::env(SCAN_STRIPES)] && $::env(SCAN_STRIPES) eq "south_north" }]

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 920 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan port is free of logic until now, so it gets its own buffer beside the pin.
proc port_buffer { block port chain input output } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master ${port}_buffer_$chain]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[$block findBTerm "$port\[$chain\]"] getBBox]
  set core [$block getCoreArea]
  if { $::scan_across } {
    set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin])) }]
    $buffer setLocation [ord::microns_to_dbu $::env(SCAN_PORT_X)] $y
  } else {
    set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin])) }]
    $buffer setLocation $x [expr { [$core yMax] - [$master getHeight] }]
  }
  $buffer setPlacementStatus PLACED
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    # Across the stripes, the walk's first coordinate is the height.
    if { $::scan_across } {
      lappend flops [list $y $x $inst]
    } else {
      lappend flops [list $x $y $inst]
    }
  }
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 921 "only $count scan flops for $chains chains"
}
set flops [lsort -integer -index 0 $flops]

set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set members [lrange $flops [expr { $chain * $count / $chains }] [expr { ($chain + 1) * $count / $chains - 1 }]]

  # SNAKE THROUGH THE STRIPE
  set west [lindex $members 0 0]
  set width [expr { [lindex $members end 0] - $west + 1 }]
  set columns [expr { max(2, 2 * round($width / (2.0 * $column_width))) }]
  set by_column [lrepeat $columns {}]
  foreach flop $members {
    set column [expr { min($columns - 1, int(($columns * ([lindex $flop 0] - $west)) / $width)) }]
    lset by_column $column [concat [lindex $by_column $column] [list $flop]]
  }
  set order {}
  for { set column 0 } { $column < $columns } { incr column } {
    set direction [expr { ($column + $::scan_across) % 2 == 0 ? "-decreasing" : "-increasing" }]
    foreach flop [lsort -integer $direction -index 1 [lindex $by_column $column]] {
      lappend order [lindex $flop 2]
    }
  }

  # CONNECT SCAN_IN, SI TO QN, SCAN_OUT
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  port_buffer $block scan_in $chain [port_net $block "scan_in\[$chain\]"] $net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    puts $listing "$chain [$inst getName]"
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_out eq "NULL" } {
    utl::error FLW 922 "no port scan_out\[$chain\]"
  }
  set tied [$scan_out getNet]
  if { $tied ne "NULL" } {
    $scan_out disconnect
    set loads [$tied getITerms]
    if { [llength [$tied getBTerms]] == 0 && [llength $loads] == 1 } {
      set tie [[lindex $loads 0] getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
  }
  set out_net [odb::dbNet_create $block scan_out_buffered_$chain]
  $scan_out connect $out_net
  port_buffer $block scan_out $chain $net $out_net
  utl::info FLW 923 "scan chain $chain: [llength $order] flops"
}
close $listing
global_connect
