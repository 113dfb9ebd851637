# ECO 2: RANK-RESTRICTION BITMAP
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PROCS)
source $::env(ECO_PATCH_CELLS)
eco_index_registers
global_route -start_incremental

# NEW REGISTERS
# The shadow bitmap takes spare flops beside the parser, and the active one spare flops beside the
# rate search, which reads it. Their names are those that synthesis gives the changed RTL.
set registers {}
foreach {name cluster} {shadow_restrict parser cfg_restrict rate} {
  for { set bit 0 } { $bit < 4 } { incr bit } {
    eco_new_register [eco_synthesized_name "u_ingress.$name\[$bit\]"] $cluster
  }
}

# PATCH
# A code-4 word reads as a dirty table to the A0 copy control, so it asks for a copy like any table
# write. A restricted hypothesis reads as one with e_over set to the loads of that bit whose logic
# ends at the running best (the A0 compare, and the ECO 1 tie term where it exists), while its result
# word keeps the real error bits.
set inputs {
  in_valid_n        {u_ingress.in_valid 0}
  in_code_n         {u_ingress.in_head 59}
  in_body_n         {u_ingress.in_body 0}
  table_reset_n     {u_ingress.table_reset 0}
  dirty_n           {u_ingress.dirty 0}
  copy_busy_n       {u_ingress.copy_busy 0}
  copy_cqi_n        {u_ingress.copy_cqi 0}
  shadow_restrict_n {u_ingress.shadow_restrict 0}
  cfg_restrict_n    {u_ingress.cfg_restrict 0}
  rate_rank_n       {u_rate_search.rate_rank 0}
  rate_err_n        {u_rate_search.rate_err[0] 0}
}
set error_bit [eco_pin_net [eco_register {u_rate_search.rate_err[0]}] QN]
set compare_loads [eco_loads_reaching $error_bit {u_rate_search.best_*}]
set ports [eco_apply_patch eco2 $inputs $::env(ECO_SPARE_REACH)]
for { set bit 0 } { $bit < 4 } { incr bit } {
  foreach name {shadow_restrict cfg_restrict} {
    eco_connect [[eco_register "u_ingress.$name\[$bit\]"] findITerm D] [dict get $ports "${name}_d\[$bit\]"]
  }
}
eco_move_loads [eco_pin_net [eco_register u_ingress.dirty] QN] [dict get $ports dirty_seen_n] {}
eco_move_pins $compare_loads [dict get $ports rate_err_seen_n]

# HOLD, PLACE, ROUTE AND FILL
eco_repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_BUFFER)
eco_legalize $::env(ECO_FILL_WINDOW)
eco_route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SLACK THROUGH THE PATCH
estimate_parasitics -global_routing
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
