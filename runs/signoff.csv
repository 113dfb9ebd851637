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
