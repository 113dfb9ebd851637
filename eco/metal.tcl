# METAL-ONLY ECO PROCEDURES
# On top of eco/patch.tcl. A metal-only patch takes every gate from the free spares of a named
# cluster and every register from a free spare flop, and adds, removes or moves no cell. Its gates are
# given as a table, each with its cluster, so that the long nets are chosen and not left to a placer.

# SPARES BY CLUSTER
proc metal_cluster { inst } {
  regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> cluster
  return $cluster
}

proc metal_cluster_spares { cluster master } {
  set spares {}
  foreach spare [eco_free_spares $master] {
    if { [metal_cluster $spare] eq $cluster } {
      lappend spares $spare
    }
  }
  return [lsort -dictionary -index 0 [lmap spare $spares { list [$spare getName] $spare }]]
}

proc metal_cluster_centre { cluster } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::eco_block getInsts] {
    if { [string match "spare_${cluster}_*" [$inst getName]] } {
      lassign [eco_location $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

proc metal_report_spares { clusters } {
  foreach cluster $clusters {
    lassign [metal_cluster_centre $cluster] x y
    set counts {}
    foreach master {NAND2x1 NOR2x1 INVx1 AOI21x1 AOI22x1 BUFx2 SDFHx1} {
      lappend counts $master [llength [metal_cluster_spares $cluster ${master}_ASAP7_75t_L]]
    }
    utl::info ECO 80 "cluster $cluster at [format {%.1f %.1f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] um, free: $counts"
  }
  foreach first $clusters {
    foreach second $clusters {
      if { [string compare $first $second] >= 0 } { continue }
      lassign [metal_cluster_centre $first] x1 y1
      lassign [metal_cluster_centre $second] x2 y2
      utl::info ECO 81 "clusters $first to $second: [format %.1f [ord::dbu_to_microns [expr { abs($x1 - $x2) + abs($y1 - $y2) }]]] um apart (x plus y)"
    }
  }
}

# Takes the first free spare of the type in the cluster. An inverter that the cluster lacks is a NAND2
# with both inputs on one net.
proc metal_take_gate { cluster type } {
  set spares [metal_cluster_spares $cluster ${type}_ASAP7_75t_L]
  if { [llength $spares] == 0 && $type eq "INVx1" } {
    set spares [metal_cluster_spares $cluster NAND2x1_ASAP7_75t_L]
  }
  if { [llength $spares] == 0 } {
    utl::error ECO 81 "no free $type in cluster $cluster"
  }
  set spare [lindex $spares 0 1]
  eco_take_spare $spare
  return $spare
}

# NETS OF THE PATCH
# A source is {reg NAME} for a register's QN, {net NAME} for a net of the database, {pin INSTANCE PIN}
# for the net on a cell's pin, or a name of the patch's own nets.
proc metal_source_net { source } {
  switch -- [lindex $source 0] {
    reg {
      return [eco_pin_net [eco_register [lindex $source 1]] QN]
    }
    net {
      set net [$::eco_block findNet [lindex $source 1]]
      if { $net eq "NULL" } {
        utl::error ECO 82 "no net [lindex $source 1] in the database"
      }
      return $net
    }
    pin {
      set inst [$::eco_block findInst [lindex $source 1]]
      if { $inst eq "NULL" } {
        utl::error ECO 82 "no instance [lindex $source 1] in the database"
      }
      return [eco_pin_net $inst [lindex $source 2]]
    }
    default {
      if { ![dict exists $::metal_nets $source] } {
        set net [odb::dbNet_create $::eco_block "${::metal_prefix}_$source"]
        dict set ::metal_nets $source $net
      }
      return [dict get $::metal_nets $source]
    }
  }
}

# Each row: name, cluster, type, output net, input pins and their sources. An INVx1 row has one input,
# which goes to both pins where a NAND2 stands in.
proc metal_apply_gates { prefix rows } {
  set ::metal_prefix $prefix
  set ::metal_nets [dict create]
  set ::metal_gates [dict create]
  set ::eco_patch_insts {}
  foreach row $rows {
    lassign $row name cluster type output inputs
    set spare [metal_take_gate $cluster $type]
    if { [string match NAND2* [[$spare getMaster] getName]] && $type eq "INVx1" } {
      set inputs [list A [lindex $inputs 1] B [lindex $inputs 1]]
    }
    foreach {pin source} $inputs {
      eco_connect [$spare findITerm $pin] [metal_source_net $source]
    }
    eco_connect [$spare findITerm Y] [metal_source_net $output]
    dict set ::metal_gates $name $spare
    lappend ::eco_patch_insts $spare
    utl::info ECO 83 "[$spare getName] ([[$spare getMaster] getName]) serves as $name"
  }
}

# NEW REGISTERS
# A spare flop of the cluster takes the register's name and keeps its place and clock leaf.
proc metal_take_flop { cluster name } {
  set spares [metal_cluster_spares $cluster SDFHx1_ASAP7_75t_L]
  if { [llength $spares] == 0 } {
    utl::error ECO 84 "no free spare flop in cluster $cluster for $name"
  }
  set flop [lindex $spares 0 1]
  set spare_name [$flop getName]
  eco_take_spare $flop
  $flop rename $name
  dict set ::eco_registers [eco_base_name $name] $flop
  utl::info ECO 85 "$spare_name becomes $name"
  return $flop
}

# The flop goes into a chain just ahead of the given chain flop, whose scan input and enable it takes
# over. No buffer is added, so the link is the flop's own QN.
proc metal_join_chain { flop next } {
  eco_connect [$flop findITerm SI] [[$next findITerm SI] getNet]
  eco_connect [$flop findITerm SE] [[$next findITerm SE] getNet]
  eco_connect [$next findITerm SI] [eco_pin_net $flop QN]
  utl::info ECO 86 "[$flop getName] joins the scan chain ahead of [$next getName]"
}

# Moves the first flop of a chain to the end of the chain before it, by metal: the flop takes over the last
# link into the scan output buffer of the chain before, and its old successor takes the scan input.
proc metal_move_boundary { chain } {
  eco_trace_chains
  set flops [dict get $::eco_chain_flops $chain]
  lassign $flops first second
  set before [expr { $chain - 1 }]
  set out_buffer [$::eco_block findInst scan_out_buffer_$before]
  if { $out_buffer eq "NULL" } {
    utl::error ECO 89 "no scan output buffer for chain $before"
  }
  set out_pin [$out_buffer findITerm A]
  set last_net [$out_pin getNet]
  set first_in [[$first findITerm SI] getNet]
  set first_link [[$second findITerm SI] getNet]
  eco_connect [$second findITerm SI] $first_in
  eco_connect [$first findITerm SI] $last_net
  eco_connect $out_pin $first_link
  utl::info ECO 90 "[$first getName] moves from the start of chain $chain to the end of chain $before"
  return [list $first $second $out_pin]
}

# ROUTING OF TOUCHED NETS
# Every other wire stays as routed unless the router moves it aside.
proc metal_route {} {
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

# BASE LAYERS
# Master, place and orientation of every instance, fill included, for a comparison before and after.
proc metal_base_signature {} {
  set lines {}
  foreach inst [$::eco_block getInsts] {
    lappend lines [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $lines]
}

proc metal_check_base { before } {
  set after [metal_base_signature]
  if { $after ne $before } {
    set changed [llength [lmap line $after { expr { [lsearch -exact -sorted $before $line] < 0 ? $line : [continue] } }]]
    utl::error ECO 87 "$changed instances differ from the start in master, place or orientation"
  }
  utl::info ECO 88 "every instance keeps its master, place and orientation, fill included"
}
