name,figure,value
carlow_fri,bench_arity4_coset_cycles,32
carlow_fri,bench_arity4_from_ns,28286.3
carlow_fri,bench_arity4_to_ns,42909
carlow_fri,bench_arity8_coset_cycles,64
carlow_fri,bench_arity8_from_ns,7112.46
carlow_fri,bench_arity8_to_ns,19820.3
carlow_fri,bench_cycles,66790
carlow_fri,cell_area_um2,6147.93
carlow_fri,core_area_um2,85088.2
carlow_fri,die_area_um2,85720.3
carlow_fri,excepted_endpoints,68
carlow_fri,exceptions,5
carlow_fri,hold_slack_ns,0.01118
carlow_fri,max_delays_ns,5.68
carlow_fri,period_ns,0.68
carlow_fri,power_mw,60.7809
carlow_fri,setup_slack_ns,0.012858
carlow_fri,synth_cells,21555
carlow_fri,timed_endpoints,52802
carlow_fri,wire_length_um,977332
carlow_fri_1600,bench_arity4_coset_cycles,32
carlow_fri_1600,bench_arity4_from_ns,26040
carlow_fri_1600,bench_arity4_to_ns,39501.5
carlow_fri_1600,bench_arity8_coset_cycles,64
carlow_fri_1600,bench_arity8_from_ns,6547.65
carlow_fri_1600,bench_arity8_to_ns,18246.3
carlow_fri_1600,bench_cycles,66790
carlow_fri_1600,cell_area_um2,6119.84
carlow_fri_1600,core_area_um2,85088.2
carlow_fri_1600,die_area_um2,85720.3
carlow_fri_1600,excepted_endpoints,68
carlow_fri_1600,exceptions,5
carlow_fri_1600,hold_slack_ns,0.010979
carlow_fri_1600,max_delays_ns,5.625
carlow_fri_1600,period_ns,0.625
carlow_fri_1600,power_mw,64.1605
carlow_fri_1600,setup_slack_ns,0.002465
carlow_fri_1600,synth_cells,21701
carlow_fri_1600,timed_endpoints,52802
carlow_fri_1600,wire_length_um,996663
carlow_fri_eco1,bench_arity4_coset_cycles,32
carlow_fri_eco1,bench_arity4_from_ns,28286.3
carlow_fri_eco1,bench_arity4_to_ns,42909
carlow_fri_eco1,bench_arity8_coset_cycles,64
carlow_fri_eco1,bench_arity8_from_ns,7112.46
carlow_fri_eco1,bench_arity8_to_ns,19820.3
carlow_fri_eco1,bench_cycles,66790
carlow_fri_eco1,cell_area_um2,6157.21
carlow_fri_eco1,core_area_um2,85088.2
carlow_fri_eco1,die_area_um2,85720.3
carlow_fri_eco1,excepted_endpoints,68
carlow_fri_eco1,exceptions,5
carlow_fri_eco1,hold_slack_ns,0.007721
carlow_fri_eco1,max_delays_ns,5.68
carlow_fri_eco1,period_ns,0.68
carlow_fri_eco1,power_mw,60.7978
carlow_fri_eco1,setup_slack_ns,0.005331
carlow_fri_eco1,synth_cells,21625
carlow_fri_eco1,timed_endpoints,52802
carlow_fri_eco1,wire_length_um,978835
carlow_fri_eco2,bench_arity4_coset_cycles,32
carlow_fri_eco2,bench_arity4_from_ns,28286.3
carlow_fri_eco2,bench_arity4_to_ns,42909
carlow_fri_eco2,bench_arity8_coset_cycles,64
carlow_fri_eco2,bench_arity8_from_ns,7112.46
carlow_fri_eco2,bench_arity8_to_ns,19820.3
carlow_fri_eco2,bench_cycles,66790
carlow_fri_eco2,cell_area_um2,6157.21
carlow_fri_eco2,core_area_um2,85088.2
carlow_fri_eco2,die_area_um2,85720.3
carlow_fri_eco2,excepted_endpoints,68
carlow_fri_eco2,exceptions,5
carlow_fri_eco2,hold_slack_ns,0.007721
carlow_fri_eco2,max_delays_ns,5.68
carlow_fri_eco2,period_ns,0.68
carlow_fri_eco2,power_mw,60.5875
carlow_fri_eco2,setup_slack_ns,0.005331
carlow_fri_eco2,synth_cells,21625
carlow_fri_eco2,timed_endpoints,52802
carlow_fri_eco2,wire_length_um,978835
carlow_fri_eco3,bench_arity4_coset_cycles,32
carlow_fri_eco3,bench_arity4_from_ns,28286.3
carlow_fri_eco3,bench_arity4_to_ns,42909
carlow_fri_eco3,bench_arity8_coset_cycles,64
carlow_fri_eco3,bench_arity8_from_ns,7112.46
carlow_fri_eco3,bench_arity8_to_ns,19820.3
carlow_fri_eco3,bench_cycles,66790
carlow_fri_eco3,cell_area_um2,6190.41
carlow_fri_eco3,core_area_um2,85088.2
carlow_fri_eco3,die_area_um2,85720.3
carlow_fri_eco3,excepted_endpoints,68
carlow_fri_eco3,exceptions,5
carlow_fri_eco3,hold_slack_ns,0.007721
carlow_fri_eco3,max_delays_ns,5.68
carlow_fri_eco3,period_ns,0.68
carlow_fri_eco3,power_mw,60.5892
carlow_fri_eco3,setup_slack_ns,0.005155
carlow_fri_eco3,synth_cells,21568
carlow_fri_eco3,timed_endpoints,52802
carlow_fri_eco3,wire_length_um,979181
carlow_fri_spares,bench_arity4_coset_cycles,32
carlow_fri_spares,bench_arity4_from_ns,28286.3
carlow_fri_spares,bench_arity4_to_ns,42909
carlow_fri_spares,bench_arity8_coset_cycles,64
carlow_fri_spares,bench_arity8_from_ns,7112.46
carlow_fri_spares,bench_arity8_to_ns,19820.3
carlow_fri_spares,bench_cycles,66790
carlow_fri_spares,cell_area_um2,6190.41
carlow_fri_spares,core_area_um2,85088.2
carlow_fri_spares,die_area_um2,85720.3
carlow_fri_spares,excepted_endpoints,68
carlow_fri_spares,exceptions,5
carlow_fri_spares,hold_slack_ns,0.007721
carlow_fri_spares,max_delays_ns,5.68
carlow_fri_spares,period_ns,0.68
carlow_fri_spares,power_mw,60.5878
carlow_fri_spares,setup_slack_ns,0.005331
carlow_fri_spares,synth_cells,21625
carlow_fri_spares,timed_endpoints,52802
carlow_fri_spares,wire_length_um,978980
fold_lane,bench_arity4_coset_cycles,32
fold_lane,bench_arity4_from_ns,28286.3
fold_lane,bench_arity4_to_ns,42909
fold_lane,bench_arity8_coset_cycles,64
fold_lane,bench_arity8_from_ns,7112.46
fold_lane,bench_arity8_to_ns,19820.3
fold_lane,bench_cycles,66790
fold_lane,cell_area_um2,5187.99
fold_lane,core_area_um2,7464.96
fold_lane,die_area_um2,7842.87
fold_lane,excepted_endpoints,16
fold_lane,exceptions,3
fold_lane,hold_slack_ns,0.007369
fold_lane,period_ns,0.68
fold_lane,power_mw,11.6865
fold_lane,setup_slack_ns,0.006398
fold_lane,synth_cells,26324
fold_lane,timed_endpoints,25410
fold_lane,wire_length_um,176662
fold_lane_1600,bench_arity4_coset_cycles,32
fold_lane_1600,bench_arity4_from_ns,26040
fold_lane_1600,bench_arity4_to_ns,39501.5
fold_lane_1600,bench_arity8_coset_cycles,64
fold_lane_1600,bench_arity8_from_ns,6547.65
fold_lane_1600,bench_arity8_to_ns,18246.3
fold_lane_1600,bench_cycles,66790
fold_lane_1600,cell_area_um2,5209.03
fold_lane_1600,core_area_um2,7464.96
fold_lane_1600,die_area_um2,7842.87
fold_lane_1600,excepted_endpoints,16
fold_lane_1600,exceptions,3
fold_lane_1600,hold_slack_ns,0.007215
fold_lane_1600,period_ns,0.625
fold_lane_1600,power_mw,13.0164
fold_lane_1600,setup_slack_ns,0.017525
fold_lane_1600,synth_cells,27148
fold_lane_1600,timed_endpoints,25410
fold_lane_1600,wire_length_um,177726
fold_lane_eco2,bench_arity4_coset_cycles,32
fold_lane_eco2,bench_arity4_from_ns,28286.3
fold_lane_eco2,bench_arity4_to_ns,42909
fold_lane_eco2,bench_arity8_coset_cycles,64
fold_lane_eco2,bench_arity8_from_ns,7112.46
fold_lane_eco2,bench_arity8_to_ns,19820.3
fold_lane_eco2,bench_cycles,66790
fold_lane_eco2,cell_area_um2,5042.19
fold_lane_eco2,core_area_um2,7464.96
fold_lane_eco2,die_area_um2,7842.87
fold_lane_eco2,excepted_endpoints,16
fold_lane_eco2,exceptions,3
fold_lane_eco2,hold_slack_ns,0.006293
fold_lane_eco2,period_ns,0.68
fold_lane_eco2,power_mw,11.5813
fold_lane_eco2,setup_slack_ns,0.00644
fold_lane_eco2,synth_cells,26324
fold_lane_eco2,timed_endpoints,25410
fold_lane_eco2,wire_length_um,175474
