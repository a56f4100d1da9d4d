name,figure,value
materon_pcs,bench_codeword_cycles,46
materon_pcs,bench_symbols_per_cycle,12
materon_pcs,cell_area_um2,15482.5
materon_pcs,core_area_um2,35750.2
materon_pcs,die_area_um2,36578.9
materon_pcs,excepted_endpoints,3343
materon_pcs,exceptions,30
materon_pcs,hold_slack_ns,0.003312
materon_pcs,max_delays_ns,16.17
materon_pcs,period_ns,0.888888
materon_pcs,power_mw,140.166
materon_pcs,setup_slack_ns,0.048466
materon_pcs,synth_cells,92592
materon_pcs,timed_endpoints,86315
materon_pcs,wire_length_um,789405
