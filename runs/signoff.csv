name,figure,value
materon_pcs,bench_codeword_cycles,46
materon_pcs,bench_symbols_per_cycle,12
materon_pcs,cell_area_um2,15386.3
materon_pcs,core_area_um2,35750.2
materon_pcs,die_area_um2,36578.9
materon_pcs,excepted_endpoints,16856
materon_pcs,exceptions,31
materon_pcs,hold_slack_ns,0.00698
materon_pcs,max_delays_ns,16.17
materon_pcs,period_ns,0.888888
materon_pcs,power_mw,140.661
materon_pcs,setup_slack_ns,0.05785
materon_pcs,synth_cells,92592
materon_pcs,timed_endpoints,86315
materon_pcs,wire_length_um,799766
materon_pcs_queue_eco,bench_codeword_cycles,46
materon_pcs_queue_eco,bench_symbols_per_cycle,12
materon_pcs_queue_eco,cell_area_um2,15207.8
materon_pcs_queue_eco,core_area_um2,35750.2
materon_pcs_queue_eco,die_area_um2,36578.9
materon_pcs_queue_eco,excepted_endpoints,16548
materon_pcs_queue_eco,exceptions,31
materon_pcs_queue_eco,hold_slack_ns,0.00697
materon_pcs_queue_eco,max_delays_ns,16.17
materon_pcs_queue_eco,period_ns,0.888888
materon_pcs_queue_eco,power_mw,140.5
materon_pcs_queue_eco,setup_slack_ns,0.05785
materon_pcs_queue_eco,synth_cells,91308
materon_pcs_queue_eco,timed_endpoints,84464
materon_pcs_queue_eco,wire_length_um,795641
materon_pcs_reset_eco,bench_codeword_cycles,46
materon_pcs_reset_eco,bench_symbols_per_cycle,12
materon_pcs_reset_eco,cell_area_um2,15210.4
materon_pcs_reset_eco,core_area_um2,35750.2
materon_pcs_reset_eco,die_area_um2,36578.9
materon_pcs_reset_eco,excepted_endpoints,16572
materon_pcs_reset_eco,exceptions,31
materon_pcs_reset_eco,hold_slack_ns,0.007132
materon_pcs_reset_eco,max_delays_ns,16.17
materon_pcs_reset_eco,period_ns,0.888888
materon_pcs_reset_eco,power_mw,140.506
materon_pcs_reset_eco,setup_slack_ns,0.057871
materon_pcs_reset_eco,synth_cells,91374
materon_pcs_reset_eco,timed_endpoints,84482
materon_pcs_reset_eco,wire_length_um,795975
