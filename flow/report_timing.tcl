source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb

# From the clock tree on, the clock is propagated and the port budgets follow the tree.
if { ![string match {[123]_*} $::env(LAYOUT_STAGE)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER, HOLD AT THE FAST ONE
set report $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE)_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_checks -corner slow -path_delay max -format end -group_path_count 5 -digits 1
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
