# SPARE GATE CLUSTERS
# Two clusters go beside the parser and two beside the rate search, each into the emptiest
# 10 um window of the logic band within 20 um of the logic that it serves, so that an ECO
# finds room there. A level may instead name one target a cluster in SPARE_TARGETS (name and
# comma-separated instance patterns, the name's letters choosing the mix), whose clusters then
# keep apart from each other, and may hold every window within SPARE_BAND_X (west and east edge).
# Gates keep their inputs tied low and are dont_touch. The flops are left free and clocked,
# because the clock tree builder stops at a dont_touch sink.

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
# A level may give its own mix a side.
set gate_mix {NAND2x1 6 NOR2x1 6 INVx1 5 AOI21x1 3 AOI22x1 2}
set side_mix [dict create parser $gate_mix rate $gate_mix]
foreach {side variable} {parser SPARE_GATES_PARSER rate SPARE_GATES_RATE} {
  if { [info exists ::env($variable)] } {
    dict set side_mix $side $::env($variable)
  }
}
set flops_per_cluster 3
set bin [ord::microns_to_dbu 2.0]
set window 5
set reach 10

set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set band_row [expr { ([ord::microns_to_dbu [lindex $::env(LOGIC_BAND) 0]] - [$core yMin]) / $bin + 1 }]

# PLACED AREA IN 2 UM BINS
set columns [expr { [$core dx] / $bin + 1 }]
set rows [expr { [$core dy] / $bin + 1 }]
set usage [lrepeat [expr { $columns * $rows }] 0.0]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  set column [expr { (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin }]
  set row [expr { (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin }]
  if { $column < 0 || $row < 0 || $column >= $columns || $row >= $rows } { continue }
  set index [expr { $row * $columns + $column }]
  lset usage $index [expr { [lindex $usage $index] + double([$box dx]) * [$box dy] }]
}

proc centroid { block pattern } {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set box [$inst getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 930 "no instance matches $pattern"
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# EMPTIEST WINDOWS NEAR EACH TARGET
if { [info exists ::env(SPARE_TARGETS)] } {
  set targets {}
  foreach {name patterns} $::env(SPARE_TARGETS) {
    lappend targets $name [split $patterns ,] 1
  }
} else {
  set targets [list parser [list $::env(SPARE_PARSER)] 2 rate [list $::env(SPARE_RATE)] 2]
}
set column_min 0
set column_max $columns
if { [info exists ::env(SPARE_BAND_X)] } {
  lassign $::env(SPARE_BAND_X) band_west band_east
  set column_min [expr { ([ord::microns_to_dbu $band_west] - [$core xMin]) / $bin + 1 }]
  set column_max [expr { ([ord::microns_to_dbu $band_east] - [$core xMin]) / $bin }]
}
set sites {}
set taken {}
foreach {side patterns wanted} $targets {
  set sum_x 0
  set sum_y 0
  foreach pattern $patterns {
    lassign [centroid $block $pattern] part_x part_y
    incr sum_x $part_x
    incr sum_y $part_y
  }
  set target_x [expr { $sum_x / [llength $patterns] }]
  set target_y [expr { $sum_y / [llength $patterns] }]
  set center_column [expr { ($target_x - [$core xMin]) / $bin }]
  set center_row [expr { ($target_y - [$core yMin]) / $bin }]
  set candidates {}
  for { set column [expr { $center_column - $reach }] } { $column <= $center_column + $reach } { incr column } {
    for { set row [expr { $center_row - $reach }] } { $row <= $center_row + $reach } { incr row } {
      if { $column - $window / 2 < $column_min || $row - $window / 2 < $band_row
           || $column + $window / 2 >= $column_max || $row + $window / 2 >= $rows } { continue }
      set area 0.0
      for { set i [expr { $column - $window / 2 }] } { $i <= $column + $window / 2 } { incr i } {
        for { set j [expr { $row - $window / 2 }] } { $j <= $row + $window / 2 } { incr j } {
          set area [expr { $area + [lindex $usage [expr { $j * $columns + $i }]] }]
        }
      }
      # Each bin of distance from the target costs as much as 0.2 um2 of placed cells.
      set distance [expr { hypot($column - $center_column, $row - $center_row) }]
      lappend candidates [list [expr { $area + $distance * $bin * $bin * 0.05 }] $column $row]
    }
  }
  set chosen {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate score column row
    set apart 1
    foreach other [concat $taken $chosen] {
      if { abs($column - [lindex $other 0]) < $window && abs($row - [lindex $other 1]) < $window } {
        set apart 0
      }
    }
    if { $apart } {
      lappend chosen [list $column $row]
    }
    if { [llength $chosen] == $wanted } { break }
  }
  if { [llength $chosen] != $wanted } {
    utl::error FLW 932 "found [llength $chosen] of $wanted spare windows for $side"
  }
  if { $wanted == 1 } {
    lappend sites [list $side {*}[lindex $chosen 0]]
    lappend taken [lindex $chosen 0]
  } else {
    foreach site $chosen index {0 1} {
      lappend sites [list $side$index {*}$site]
    }
  }
  utl::info FLW 933 "spare target $side: [join $patterns ,] at [ord::dbu_to_microns $target_x]\
 [ord::dbu_to_microns $target_y]"
}

# CLUSTERS
foreach site $sites {
  lassign $site name column row
  set x [expr { [$core xMin] + $column * $bin }]
  set y [expr { [$core yMin] + $row * $bin }]
  set gates {}
  foreach {cell count} [dict get $side_mix [string trimright $name 0123456789]] {
    for { set i 0 } { $i < $count } { incr i } {
      lappend gates [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] spare_${name}_[llength $gates]]
    }
  }

  set ties {}
  set tie_nets {}
  for { set i 0 } { $i <= [llength $gates] / 4 } { incr i } {
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie$i]
    set net [odb::dbNet_create $block spare_${name}_low$i]
    [$tie findITerm L] connect $net
    lappend ties $tie
    lappend tie_nets $net
  }
  set index 0
  foreach gate $gates {
    set net [lindex $tie_nets [expr { $index / 4 }]]
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $net
      }
    }
    incr index
  }
  foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
  }

  for { set i 0 } { $i < $flops_per_cluster } { incr i } {
    set flop [odb::dbInst_create $block $flop_master spare_${name}_flop$i]
    foreach pin {D SI SE} {
      [$flop findITerm $pin] connect [lindex $tie_nets end]
    }
    [$flop findITerm CLK] connect $clock_net
    lappend gates $flop
  }

  foreach inst [concat $gates $ties] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 931 "spare cluster $name: [llength $gates] cells at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
global_connect
