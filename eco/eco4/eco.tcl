# B3: REPORT-ONLY MODE, METAL ONLY
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PROCS)
source $::env(ECO_METAL_PROCS)
source $::env(ECO_GATES)
eco_index_registers
set ::eco_scan_inverters 1
set base_before [metal_base_signature]

# SLACK BEFORE
estimate_parasitics -placement
foreach {inst pin name} $moved_pins {
  report_checks -corner slow -path_delay max -through [sta::db_to_sta_pin [[$eco_block findInst $inst] findITerm $pin]] \
    -format end
}
global_route -start_incremental

# NEW REGISTERS
foreach {name cluster next_state chain_next} $registers {
  metal_take_flop $cluster [eco_synthesized_name u_ingress.$name]
}

# PATCH
# A code-6 word joins the table writes at the dirty term, whose one net the dirty register, the copy start and the
# ready decode read. The strobe reaches the subband pass masked by the active bit.
metal_apply_gates eco4 $gates
foreach {name cluster next_state chain_next} $registers {
  eco_connect [[eco_register u_ingress.$name] findITerm D] [metal_source_net $next_state]
}
foreach {inst pin name} $moved_pins {
  eco_connect [[$eco_block findInst $inst] findITerm $pin] [metal_source_net $name]
}

# SCAN
foreach {name cluster next_state chain_next} $registers {
  metal_join_chain [eco_register u_ingress.$name] [eco_register $chain_next]
}
foreach chain $::env(ECO_BOUNDARY_CHAINS) {
  metal_move_boundary $chain
}

# SPARES LEFT
metal_report_spares {parser0 parser1 rate0 rate1}

# ROUTE
metal_route
metal_check_base $base_before

# SLACK, SLEW AND HOLD AFTER
estimate_parasitics -global_routing
foreach {inst pin name} $moved_pins {
  report_checks -corner slow -path_delay max -through [sta::db_to_sta_pin [[$eco_block findInst $inst] findITerm $pin]] \
    -format full_clock_expanded -fields {slew cap}
}
set patch_names {}
foreach inst $::eco_patch_insts {
  lappend patch_names [$inst getName]
}
foreach {name cluster next_state chain_next} $registers {
  lappend patch_names [[eco_register u_ingress.$name] getName]
}
set patch_pins [get_pins -of_objects [get_cells $patch_names]]
report_checks -corner slow -path_delay max -through $patch_pins -format full_clock_expanded -fields {slew cap}
report_checks -corner fast -path_delay min -through $patch_pins -format full_clock_expanded
report_checks -corner fast -path_delay min -to [get_ports {res_*}] -format end
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

eco_scan_report $::env(REPORTS_DIR)/scan_chains.txt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
