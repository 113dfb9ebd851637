# EXTRACTED PARASITICS AT EACH CORNER
# The stock report reads the SPEF once, which leaves the fast corner's hold off by a few ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SETUP AT THE SLOW CORNER, HOLD AT THE FAST ONE
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# The stage's own figures came from the single reading, so they are reported again.
report_metrics 6 "finish per corner"
