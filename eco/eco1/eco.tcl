# ECO 1: TIE RULE OF THE RUNNING BEST
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PROCS)
source $::env(ECO_PATCH_CELLS)
eco_index_registers

# SLACK OF THE LOOP BEFORE
estimate_parasitics -placement
report_checks -corner slow -path_delay max -to [get_pins -of_objects [get_cells {u_rate_search.best_*}] -filter "direction == input && name == D"] \
  -format end -group_path_count 3
global_route -start_incremental

# PATCH
# The tie term hides the held best from the A0 compare, which then takes the candidate. Only the
# loads of best_valid whose logic ends at the running best itself take the patch's output, so the
# winner outputs keep reading the true bit.
set inputs {
  rate_valid_n    {u_rate_search.rate_valid 0}
  rate_err_n      {u_rate_search.rate_err 0}
  rate_value_n    {u_rate_search.rate_value 0}
  rate_rank_n     {u_rate_search.rate_rank 0}
  rate_precoder_n {u_rate_search.rate_precoder 0}
  best_valid_n    {u_rate_search.best_valid 0}
  report_closed_n {u_rate_search.report_closed 0}
  best_rate_n     {u_rate_search.best_rate 0}
  best_rank_n     {u_rate_search.best_rank 0}
  best_precoder_n {u_rate_search.best_precoder 0}
}
set best_valid [eco_pin_net [eco_register u_rate_search.best_valid] QN]
set compare_loads [eco_loads_reaching $best_valid {u_rate_search.best_*}]
set ports [eco_apply_patch eco1 $inputs $::env(ECO_SPARE_REACH)]
eco_move_pins $compare_loads [dict get $ports best_valid_seen_n]

# HOLD, PLACE, ROUTE AND FILL
eco_repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_BUFFER)
eco_legalize $::env(ECO_FILL_WINDOW)
eco_route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SLACK OF THE LOOP AFTER
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -to [get_pins -of_objects [get_cells {u_rate_search.best_*}] -filter "direction == input && name == D"] \
  -format end -group_path_count 3
set patch_names {}
foreach inst $::eco_patch_insts {
  lappend patch_names [$inst getName]
}
report_checks -corner slow -path_delay max -through [get_pins -of_objects [get_cells $patch_names]] -format full_clock_expanded
report_checks -corner fast -path_delay min -through [get_pins -of_objects [get_cells $patch_names]] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

eco_scan_report $::env(REPORTS_DIR)/scan_chains.txt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
