# B2: INDEX MODE, METAL ONLY
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PROCS)
source $::env(ECO_METAL_PROCS)
source $::env(ECO_GATES)
eco_index_registers
set base_before [metal_base_signature]

# SLACK OF THE LOOP BEFORE
estimate_parasitics -placement
report_checks -corner slow -path_delay max -to [get_pins -of_objects [get_cells {u_rate_search.best_*}] -filter "direction == input && name == D"] \
  -format end -group_path_count 3
global_route -start_incremental

# NEW REGISTERS
foreach {name cluster next_state chain_next} $registers {
  metal_take_flop $cluster [eco_synthesized_name u_ingress.$name]
}

# PATCH
# A code-5 word joins the code-4 term of ECO 2's dirty gate, so every load of the dirty term sees it.
# With the mode set, e_index reads as clear to the loads of that bit whose logic ends at the running
# best, and the result word keeps the real bit.
metal_apply_gates eco3 $gates
foreach {name cluster next_state chain_next} $registers {
  eco_connect [[eco_register u_ingress.$name] findITerm D] [metal_source_net $next_state]
}
set index_error [eco_pin_net [eco_register {u_rate_search.rate_err[3]}] QN]
eco_move_pins [eco_loads_reaching $index_error {u_rate_search.best_*}] [metal_source_net index_seen_n]
eco_connect [[$eco_block findInst eco2_cell42] findITerm B] [metal_source_net write_4_5_n]

# SCAN
foreach {name cluster next_state chain_next} $registers {
  metal_join_chain [eco_register u_ingress.$name] [eco_register $chain_next]
}

# SPARES LEFT
metal_report_spares {parser0 parser1 rate0 rate1}

# ROUTE
metal_route
metal_check_base $base_before

# SLACK, SLEW AND HOLD AFTER
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -to [get_pins -of_objects [get_cells {u_rate_search.best_*}] -filter "direction == input && name == D"] \
  -format end -group_path_count 3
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
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

eco_scan_report $::env(REPORTS_DIR)/scan_chains.txt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
