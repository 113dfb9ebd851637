# SCAN FLOP SWAP
# Every DFFHQNxN becomes SDFHxN of the same flavour. With SE low, SDFH stores D and drives QN
# like the plain flop, so the function is unchanged. In shift QN gives the inverse of SI, so
# the chains invert. The two reset synchronizer flops stay plain.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 910 "no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFF* $master_name] } { continue }
  set name [$inst getName]
  if { [string match $::env(SCAN_EXCLUDE) $name] } {
    lappend kept $name
    continue
  }
  if { ![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $master_name -> drive flavour] } {
    utl::error FLW 911 "$name is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx$drive$flavour]
  if { $scan_master eq "NULL" } {
    utl::error FLW 912 "no SDFHx$drive$flavour for $name"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if { [llength $kept] != 2 } {
  utl::error FLW 913 "expected the two synchronizer flops outside the chains, matched [llength $kept]: $kept"
}
utl::info FLW 914 "swapped $swapped flops for scan flops, kept [join $kept {, }]"
