name,figure,value
tomura_qm,bench_cell_latency_cycles,6
tomura_qm,bench_deq_cells_per_kcycle,1000
tomura_qm,bench_enq_cells_per_kcycle,1000
tomura_qm,bench_ptr_latency_cycles,5
tomura_qm,cell_area_um2,10089.2
tomura_qm,core_area_um2,56711.2
tomura_qm,die_area_um2,58862.2
tomura_qm,excepted_endpoints,1612
tomura_qm,exceptions,13
tomura_qm,hold_slack_ns,0.008071
tomura_qm,max_delays_ns,13.378
tomura_qm,period_ns,1.156
tomura_qm,power_mw,77.5276
tomura_qm,setup_slack_ns,0.055374
tomura_qm,synth_cells,55709
tomura_qm,timed_endpoints,65313
tomura_qm,wire_length_um,735742
tomura_qm_1000,bench_cell_latency_cycles,6
tomura_qm_1000,bench_deq_cells_per_kcycle,999
tomura_qm_1000,bench_enq_cells_per_kcycle,1000
tomura_qm_1000,bench_ptr_latency_cycles,5
tomura_qm_1000,cell_area_um2,10089.5
tomura_qm_1000,core_area_um2,56711.2
tomura_qm_1000,die_area_um2,58862.2
tomura_qm_1000,eco_cell_share,0.000106078
tomura_qm_1000,excepted_endpoints,1612
tomura_qm_1000,exceptions,13
tomura_qm_1000,hold_slack_ns,0.005828
tomura_qm_1000,max_delays_ns,13.222
tomura_qm_1000,period_ns,1
tomura_qm_1000,power_mw,84.0912
tomura_qm_1000,setup_slack_ns,-0.029472
tomura_qm_1000,synth_cells,55709
tomura_qm_1000,timed_endpoints,65313
tomura_qm_1000,wire_length_um,735912
tomura_qm_900,bench_cell_latency_cycles,6
tomura_qm_900,bench_deq_cells_per_kcycle,1000
tomura_qm_900,bench_enq_cells_per_kcycle,1000
tomura_qm_900,bench_ptr_latency_cycles,5
tomura_qm_900,cell_area_um2,10089.2
tomura_qm_900,core_area_um2,56711.2
tomura_qm_900,die_area_um2,58862.2
tomura_qm_900,eco_cell_share,0
tomura_qm_900,excepted_endpoints,1612
tomura_qm_900,exceptions,13
tomura_qm_900,hold_slack_ns,0.008074
tomura_qm_900,max_delays_ns,13.333
tomura_qm_900,period_ns,1.111
tomura_qm_900,power_mw,79.185
tomura_qm_900,setup_slack_ns,0.018831
tomura_qm_900,synth_cells,55709
tomura_qm_900,timed_endpoints,65313
tomura_qm_900,wire_length_um,735735
tomura_qm_900_eco1,bench_cell_latency_cycles,6
tomura_qm_900_eco1,bench_deq_cells_per_kcycle,1000
tomura_qm_900_eco1,bench_enq_cells_per_kcycle,1000
tomura_qm_900_eco1,bench_ptr_latency_cycles,5
tomura_qm_900_eco1,cell_area_um2,10202.4
tomura_qm_900_eco1,core_area_um2,56711.2
tomura_qm_900_eco1,die_area_um2,58862.2
tomura_qm_900_eco1,eco_cell_share,0.0145601
tomura_qm_900_eco1,excepted_endpoints,1612
tomura_qm_900_eco1,exceptions,13
tomura_qm_900_eco1,hold_slack_ns,0.008028
tomura_qm_900_eco1,max_delays_ns,13.333
tomura_qm_900_eco1,period_ns,1.111
tomura_qm_900_eco1,power_mw,79.2347
tomura_qm_900_eco1,setup_slack_ns,0.018788
tomura_qm_900_eco1,synth_cells,55830
tomura_qm_900_eco1,timed_endpoints,65478
tomura_qm_900_eco1,wire_length_um,740921
tomura_qm_900_eco2,bench_cell_latency_cycles,6
tomura_qm_900_eco2,bench_deq_cells_per_kcycle,1000
tomura_qm_900_eco2,bench_enq_cells_per_kcycle,1000
tomura_qm_900_eco2,bench_ptr_latency_cycles,5
tomura_qm_900_eco2,cell_area_um2,10285.3
tomura_qm_900_eco2,core_area_um2,56711.2
tomura_qm_900_eco2,die_area_um2,58862.2
tomura_qm_900_eco2,eco_cell_share,0.0133345
tomura_qm_900_eco2,excepted_endpoints,266
tomura_qm_900_eco2,exceptions,13
tomura_qm_900_eco2,hold_slack_ns,0.011137
tomura_qm_900_eco2,max_delays_ns,3.333
tomura_qm_900_eco2,period_ns,1.111
tomura_qm_900_eco2,power_mw,79.1922
tomura_qm_900_eco2,setup_slack_ns,0.018774
tomura_qm_900_eco2,synth_cells,55305
tomura_qm_900_eco2,timed_endpoints,65572
tomura_qm_900_eco2,wire_length_um,755279
tomura_qm_900_eco3,bench_cell_latency_cycles,6
tomura_qm_900_eco3,bench_deq_cells_per_kcycle,1000
tomura_qm_900_eco3,bench_enq_cells_per_kcycle,1000
tomura_qm_900_eco3,bench_ptr_latency_cycles,5
tomura_qm_900_eco3,cell_area_um2,10287.1
tomura_qm_900_eco3,core_area_um2,56711.2
tomura_qm_900_eco3,die_area_um2,58862.2
tomura_qm_900_eco3,eco_cell_share,0.000353497
tomura_qm_900_eco3,excepted_endpoints,266
tomura_qm_900_eco3,exceptions,13
tomura_qm_900_eco3,hold_slack_ns,0.011137
tomura_qm_900_eco3,max_delays_ns,3.333
tomura_qm_900_eco3,period_ns,1.111
tomura_qm_900_eco3,power_mw,79.1931
tomura_qm_900_eco3,setup_slack_ns,0.018821
tomura_qm_900_eco3,synth_cells,55420
tomura_qm_900_eco3,timed_endpoints,65572
tomura_qm_900_eco3,wire_length_um,755951
