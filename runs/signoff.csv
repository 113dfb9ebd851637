name,figure,value
elmvale_csi,bench_report_cycles,2387
elmvale_csi,bench_result_latency_cycles,13
elmvale_csi,cell_area_um2,6898.22
elmvale_csi,core_area_um2,29582.9
elmvale_csi,die_area_um2,31255
elmvale_csi,excepted_endpoints,4
elmvale_csi,exceptions,6
elmvale_csi,hold_slack_ns,0.008377
elmvale_csi,max_delays_ns,0.943
elmvale_csi,period_ns,0.943
elmvale_csi,power_mw,88.2843
elmvale_csi,setup_slack_ns,0.134291
elmvale_csi,synth_cells,41512
elmvale_csi,timed_endpoints,34145
elmvale_csi,wire_length_um,280447
elmvale_csi_compact,bench_report_cycles,2387
elmvale_csi_compact,bench_result_latency_cycles,13
elmvale_csi_compact,cell_area_um2,6897.16
elmvale_csi_compact,core_area_um2,23478.8
elmvale_csi_compact,die_area_um2,25000
elmvale_csi_compact,excepted_endpoints,4
elmvale_csi_compact,exceptions,6
elmvale_csi_compact,hold_slack_ns,0.006738
elmvale_csi_compact,max_delays_ns,0.943
elmvale_csi_compact,period_ns,0.943
elmvale_csi_compact,power_mw,88.3709
elmvale_csi_compact,setup_slack_ns,0.13552
elmvale_csi_compact,synth_cells,41586
elmvale_csi_compact,timed_endpoints,34185
elmvale_csi_compact,wire_length_um,278415
elmvale_csi_eco1,bench_report_cycles,2387
elmvale_csi_eco1,bench_result_latency_cycles,13
elmvale_csi_eco1,cell_area_um2,6903.13
elmvale_csi_eco1,core_area_um2,29582.9
elmvale_csi_eco1,die_area_um2,31255
elmvale_csi_eco1,eco_cells,36
elmvale_csi_eco1,excepted_endpoints,4
elmvale_csi_eco1,exceptions,6
elmvale_csi_eco1,hold_slack_ns,0.00837
elmvale_csi_eco1,max_delays_ns,0.943
elmvale_csi_eco1,period_ns,0.943
elmvale_csi_eco1,power_mw,88.2853
elmvale_csi_eco1,setup_slack_ns,0.134291
elmvale_csi_eco1,synth_cells,41541
elmvale_csi_eco1,timed_endpoints,34145
elmvale_csi_eco1,wire_length_um,280850
elmvale_csi_eco2,bench_report_cycles,2387
elmvale_csi_eco2,bench_result_latency_cycles,13
elmvale_csi_eco2,cell_area_um2,6905.83
elmvale_csi_eco2,core_area_um2,29582.9
elmvale_csi_eco2,die_area_um2,31255
elmvale_csi_eco2,eco_cells,34
elmvale_csi_eco2,excepted_endpoints,4
elmvale_csi_eco2,exceptions,6
elmvale_csi_eco2,hold_slack_ns,0.008355
elmvale_csi_eco2,max_delays_ns,0.943
elmvale_csi_eco2,period_ns,0.943
elmvale_csi_eco2,power_mw,88.2956
elmvale_csi_eco2,setup_slack_ns,0.134308
elmvale_csi_eco2,synth_cells,41553
elmvale_csi_eco2,timed_endpoints,34177
elmvale_csi_eco2,wire_length_um,283571
elmvale_csi_eco3,bench_report_cycles,2387
elmvale_csi_eco3,bench_result_latency_cycles,13
elmvale_csi_eco3,cell_area_um2,6905.83
elmvale_csi_eco3,core_area_um2,29582.9
elmvale_csi_eco3,die_area_um2,31255
elmvale_csi_eco3,eco_cells,2
elmvale_csi_eco3,excepted_endpoints,4
elmvale_csi_eco3,exceptions,6
elmvale_csi_eco3,hold_slack_ns,0.008396
elmvale_csi_eco3,max_delays_ns,0.943
elmvale_csi_eco3,period_ns,0.943
elmvale_csi_eco3,power_mw,88.2979
elmvale_csi_eco3,setup_slack_ns,0.134308
elmvale_csi_eco3,synth_cells,41586
elmvale_csi_eco3,timed_endpoints,34185
elmvale_csi_eco3,wire_length_um,284060
elmvale_csi_eco4,bench_report_cycles,2387
elmvale_csi_eco4,bench_result_latency_cycles,13
elmvale_csi_eco4,cell_area_um2,6908.54
elmvale_csi_eco4,core_area_um2,23478.8
elmvale_csi_eco4,die_area_um2,25000
elmvale_csi_eco4,eco_cells,0
elmvale_csi_eco4,excepted_endpoints,4
elmvale_csi_eco4,exceptions,6
elmvale_csi_eco4,hold_slack_ns,0.009519
elmvale_csi_eco4,max_delays_ns,0.943
elmvale_csi_eco4,period_ns,0.943
elmvale_csi_eco4,power_mw,61.5111
elmvale_csi_eco4,setup_slack_ns,0.144531
elmvale_csi_eco4,synth_cells,41638
elmvale_csi_eco4,timed_endpoints,34213
elmvale_csi_eco4,wire_length_um,277375
elmvale_csi_fast,bench_report_cycles,2387
elmvale_csi_fast,bench_result_latency_cycles,13
elmvale_csi_fast,cell_area_um2,7009.58
elmvale_csi_fast,core_area_um2,29582.9
elmvale_csi_fast,die_area_um2,31255
elmvale_csi_fast,excepted_endpoints,4
elmvale_csi_fast,exceptions,6
elmvale_csi_fast,hold_slack_ns,0.009386
elmvale_csi_fast,max_delays_ns,0.75
elmvale_csi_fast,period_ns,0.75
elmvale_csi_fast,power_mw,111.006
elmvale_csi_fast,setup_slack_ns,0.034611
elmvale_csi_fast,synth_cells,42031
elmvale_csi_fast,timed_endpoints,34177
elmvale_csi_fast,wire_length_um,282636
elmvale_csi_lp,bench_report_cycles,2387
elmvale_csi_lp,bench_result_latency_cycles,13
elmvale_csi_lp,cell_area_um2,6908.54
elmvale_csi_lp,core_area_um2,23478.8
elmvale_csi_lp,die_area_um2,25000
elmvale_csi_lp,excepted_endpoints,4
elmvale_csi_lp,exceptions,6
elmvale_csi_lp,hold_slack_ns,0.009519
elmvale_csi_lp,max_delays_ns,0.943
elmvale_csi_lp,period_ns,0.943
elmvale_csi_lp,power_mw,61.5109
elmvale_csi_lp,setup_slack_ns,0.144531
elmvale_csi_lp,synth_cells,41600
elmvale_csi_lp,timed_endpoints,34205
elmvale_csi_lp,wire_length_um,277071
elmvale_csi_tall,bench_report_cycles,2387
elmvale_csi_tall,bench_result_latency_cycles,13
elmvale_csi_tall,cell_area_um2,6887.74
elmvale_csi_tall,core_area_um2,23484
elmvale_csi_tall,die_area_um2,25000
elmvale_csi_tall,excepted_endpoints,4
elmvale_csi_tall,exceptions,6
elmvale_csi_tall,hold_slack_ns,0.008841
elmvale_csi_tall,max_delays_ns,0.943
elmvale_csi_tall,period_ns,0.943
elmvale_csi_tall,power_mw,61.6324
elmvale_csi_tall,setup_slack_ns,0.132272
elmvale_csi_tall,synth_cells,41638
elmvale_csi_tall,timed_endpoints,34213
elmvale_csi_tall,wire_length_um,268935
