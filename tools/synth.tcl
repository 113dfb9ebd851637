# ARGUMENTS
set options [dict create -lane_groups 3 -sdc constraints/flow.sdc -stages ""]
while {[string match -* [lindex $argv 0]]} {
    dict set options [lindex $argv 0] [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
set sources $argv
set_thread_count 8

# LIBRARIES
# LVT comes first and sets the units. The RVT buffers are read only for the ports' driving cell.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_2*]]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*]
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# CELL CHOICE
# Flops stay plain DFFHQN, which layout swaps for their SDFH scan twins. Scan flops, clock gates, latches and
# the thin cells that the platform bars for congestion are left to layout or not used at all.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the sign-off logic check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top elmvale_csi -parameter LANE_GROUPS=[dict get $options -lane_groups] $sources
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# BUILD
# High effort builds at medium too and keeps the better one, for under a minute more.
set build_options [list -effort high]
if {[dict get $options -stages] ne ""} {
    lappend build_options -stages [dict get $options -stages]
}
synthesize {*}$build_options
report_results
report_estimate -path_count 4
report_checks -path_count 5 -format end
report_cell_usage

write_netlist [dict get $options -netlist]

# SUMMARY
set cells [get_cells *]
set area 0.0
set slvt 0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
}
set summary [open [dict get $options -summary] w]
puts $summary "lane_groups [dict get $options -lane_groups]"
puts $summary "cells [llength $cells]"
puts $summary "flops [llength [get_cells -filter {ref_name =~ DFF*} *]]"
puts $summary "macros [llength [get_cells -filter is_macro==true *]]"
puts $summary "slvt_cells $slvt"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "worst_slack_ideal_ps [format %.1f [worst_slack -max]]"
close $summary
