name,figure,value
tomura_qm,bench_cell_latency_cycles,6
tomura_qm,bench_deq_cells_per_kcycle,1000
tomura_qm,bench_enq_cells_per_kcycle,1000
tomura_qm,bench_ptr_latency_cycles,5
tomura_qm,cell_area_um2,10089.2
tomura_qm,core_area_um2,56711.2
tomura_qm,die_area_um2,58862.2
tomura_qm,excepted_endpoints,10736
tomura_qm,exceptions,11
tomura_qm,hold_slack_ns,0.008071
tomura_qm,max_delays_ns,13.378
tomura_qm,period_ns,1.156
tomura_qm,power_mw,77.5276
tomura_qm,setup_slack_ns,0.055374
tomura_qm,synth_cells,55709
tomura_qm,timed_endpoints,65318
tomura_qm,wire_length_um,735742
