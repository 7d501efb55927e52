name,figure,value
checks_revd,flat_hold_slack_ps,7.4
checks_revd,flat_setup_slack_ps,60.5
checks_revd,lane_clock_pins_spread_ps,41.3
checks_revd,own_mutants_caught,16
checks_revd,reset_domain_failures,862
checks_revd,scan_chains_passed,74
checks_revd,slvt_percent,0
checks_revd,top_clock_insertion_ps,731.4
checks_revd,top_clock_skew_ps,42
checks_revd,utilization_percent,23.2
checks_revd,workload_swap_rounds_per_us,45.29
checks_revd,workload_swap_rounds_per_us_mark_128,20.09
checks_revd,workload_swap_rounds_per_us_mark_30,45.29
checks_revd,workload_well_frames_per_us,5797.7
checks_reve,flat_hold_slack_ps,7.7
checks_reve,flat_setup_slack_ps,60.4
checks_reve,flat_slack_after_core_any_rst_n_ps,386.4
checks_reve,flat_slack_after_core_rst_n_ps,124.7
checks_reve,flat_slack_after_lane_rst_n_ps,188.7
checks_reve,flat_slack_after_state_any_rst_n_ps,463
checks_reve,flat_slack_after_state_rst_n_ps,964.7
checks_reve,lane_clock_pins_spread_ps,41.3
checks_reve,own_mutants_caught,7
checks_reve,reset_domain_failures,0
checks_reve,scan_chains_passed,74
checks_reve,slvt_percent,0
checks_reve,top_clock_insertion_ps,731.4
checks_reve,top_clock_skew_ps,41.6
checks_reve,utilization_percent,23.2
checks_reve,workload_swap_rounds_per_us,45.29
checks_reve,workload_well_frames_per_us,5797.7
checks_revf,flat_hold_slack_ps,5.9
checks_revf,flat_setup_slack_ps,17.9
checks_revf,flat_slack_after_core_any_rst_n_ps,223.9
checks_revf,flat_slack_after_core_rst_n_ps,127.8
checks_revf,flat_slack_after_lane_rst_n_ps,131.2
checks_revf,flat_slack_after_state_any_rst_n_ps,463
checks_revf,flat_slack_after_state_rst_n_ps,964.7
checks_revf,lane_clock_pins_spread_ps,41.4
checks_revf,reset_domain_failures,0
checks_revf,scan_chains_passed,74
checks_revf,slvt_percent,2.6
checks_revf,top_clock_insertion_ps,731
checks_revf,top_clock_skew_ps,41.3
checks_revf,utilization_percent,23.2
checks_revf,workload_swap_rounds_per_us,50
checks_revf,workload_well_frames_per_us,6800.1
checks_revg,flat_hold_slack_ps,2.2
checks_revg,flat_setup_slack_ps,60.4
checks_revg,flat_slack_after_core_any_rst_n_ps,386.4
checks_revg,flat_slack_after_core_rst_n_ps,124.7
checks_revg,flat_slack_after_lane_rst_n_ps,185.5
checks_revg,flat_slack_after_state_any_rst_n_ps,463
checks_revg,flat_slack_after_state_rst_n_ps,964.7
checks_revg,lane_clock_insertion_ps,272.5
checks_revg,lane_clock_pins_spread_ps,40.9
checks_revg,lane_clock_skew_ps,22.8
checks_revg,lane_utilization_percent,57.4
checks_revg,scan_chains_passed,74
checks_revg,slvt_percent,0
checks_revg,top_clock_insertion_ps,734.3
checks_revg,top_clock_skew_ps,41.6
checks_revg,utilization_percent,23.2
checks_revh,flat_hold_slack_ps,2.8
checks_revh,flat_setup_slack_ps,13.6
checks_revh,lane_clock_insertion_ps,271.8
checks_revh,lane_clock_skew_ps,22.3
checks_revh,lane_utilization_percent,57.4
checks_revh,scan_chains_passed,74
checks_revh,slvt_percent,3.4
checks_revh,top_clock_insertion_ps,733.9
checks_revh,top_clock_skew_ps,41.3
eme_lane,bench_swap_rounds_per_us,45.29
eme_lane,bench_well_frames_per_us,5797.7
eme_lane,cell_area_um2,7328.56
eme_lane,core_area_um2,18651.2
eme_lane,die_area_um2,19255.9
eme_lane,excepted_endpoints,0
eme_lane,exceptions,2
eme_lane,hold_slack_ns,0.002202
eme_lane,period_ns,1.2987
eme_lane,power_mw,64.2248
eme_lane,setup_slack_ns,0.128643
eme_lane,synth_cells,37478
eme_lane,timed_endpoints,48168
eme_lane,wire_length_um,461589
eme_lane_revb,bench_swap_rounds_per_us,45.29
eme_lane_revb,bench_well_frames_per_us,5797.7
eme_lane_revb,cell_area_um2,7328.56
eme_lane_revb,core_area_um2,18651.2
eme_lane_revb,die_area_um2,19255.9
eme_lane_revb,excepted_endpoints,0
eme_lane_revb,exceptions,2
eme_lane_revb,hold_slack_ns,0.002202
eme_lane_revb,period_ns,1.25
eme_lane_revb,power_mw,66.0851
eme_lane_revb,setup_slack_ns,0.079943
eme_lane_revb,synth_cells,37478
eme_lane_revb,timed_endpoints,48168
eme_lane_revb,wire_length_um,461589
eme_lane_revc,bench_swap_rounds_per_us,45.29
eme_lane_revc,bench_well_frames_per_us,5797.7
eme_lane_revc,cell_area_um2,7328.56
eme_lane_revc,core_area_um2,18651.2
eme_lane_revc,die_area_um2,19255.9
eme_lane_revc,excepted_endpoints,0
eme_lane_revc,exceptions,2
eme_lane_revc,hold_slack_ns,0.001535
eme_lane_revc,moved_pct,0
eme_lane_revc,period_ns,1.1111
eme_lane_revc,power_mw,72.1514
eme_lane_revc,setup_slack_ns,0.012961
eme_lane_revc,synth_cells,37478
eme_lane_revc,timed_endpoints,48168
eme_lane_revc,wire_length_um,461644
eme_lane_revg,bench_label_to_model_cycles,11
eme_lane_revg,bench_marks_unmatched,0
eme_lane_revg,bench_swap_cycle_percent,5.88
eme_lane_revg,bench_swap_rounds_per_us,45.29
eme_lane_revg,bench_well_frames_per_us,5797.7
eme_lane_revg,cell_area_um2,7456.65
eme_lane_revg,core_area_um2,18651.2
eme_lane_revg,die_area_um2,19255.9
eme_lane_revg,excepted_endpoints,0
eme_lane_revg,exceptions,2
eme_lane_revg,hold_slack_ns,0.009124
eme_lane_revg,period_ns,1.2987
eme_lane_revg,power_mw,64.2987
eme_lane_revg,setup_slack_ns,0.112346
eme_lane_revg,synth_cells,38492
eme_lane_revg,timed_endpoints,48172
eme_lane_revg,wire_length_um,463324
eme_lane_revh,bench_boundary_spacing_max_cycles,18
eme_lane_revh,bench_boundary_spacing_min_cycles,18
eme_lane_revh,bench_first_mark_wait_cycles,26
eme_lane_revh,bench_first_round_edges,15
eme_lane_revh,bench_guard_cycles,4
eme_lane_revh,bench_guard_cycles_window,0
eme_lane_revh,bench_label_to_model_cycles,11
eme_lane_revh,bench_mark_wait_cycles,23
eme_lane_revh,bench_marks_unmatched,0
eme_lane_revh,bench_marks_waiting,1
eme_lane_revh,bench_marks_waiting_window,0
eme_lane_revh,bench_swap_cycle_percent,5.56
eme_lane_revh,bench_swap_rounds_per_us,50
eme_lane_revh,bench_well_frames_per_us,6800.1
eme_lane_revh,cell_area_um2,7456.65
eme_lane_revh,core_area_um2,18651.2
eme_lane_revh,die_area_um2,19255.9
eme_lane_revh,excepted_endpoints,0
eme_lane_revh,exceptions,2
eme_lane_revh,hold_slack_ns,0.009068
eme_lane_revh,moved_pct,0
eme_lane_revh,period_ns,1.1111
eme_lane_revh,power_mw,72.8334
eme_lane_revh,setup_slack_ns,0.013881
eme_lane_revh,synth_cells,38492
eme_lane_revh,timed_endpoints,48172
eme_lane_revh,wire_length_um,463592
eme_top,bench_swap_rounds_per_us,45.29
eme_top,bench_well_frames_per_us,5797.7
eme_top,cell_area_um2,7373.05
eme_top,core_area_um2,189080
eme_top,die_area_um2,190554
eme_top,excepted_endpoints,3380
eme_top,exceptions,14
eme_top,hold_slack_ns,0.007904
eme_top,max_delays_ns,3.8961
eme_top,period_ns,1.2987
eme_top,power_mw,524.164
eme_top,setup_slack_ns,0.059904
eme_top,synth_cells,24782
eme_top,timed_endpoints,65038
eme_top,wire_length_um,482710
eme_top_revb,bench_swap_rounds_per_us,45.29
eme_top_revb,bench_well_frames_per_us,5797.7
eme_top_revb,cell_area_um2,7373.05
eme_top_revb,core_area_um2,189080
eme_top_revb,die_area_um2,190554
eme_top_revb,excepted_endpoints,4225
eme_top_revb,exceptions,17
eme_top_revb,hold_slack_ns,0.007904
eme_top_revb,max_delays_ns,7.6461
eme_top_revb,period_ns,1.25
eme_top_revb,power_mw,539.401
eme_top_revb,setup_slack_ns,0.04091
eme_top_revb,synth_cells,24782
eme_top_revb,timed_endpoints,65038
eme_top_revb,wire_length_um,482710
eme_top_revc,bench_swap_rounds_per_us,45.29
eme_top_revc,bench_well_frames_per_us,5797.7
eme_top_revc,cell_area_um2,7370.99
eme_top_revc,core_area_um2,189080
eme_top_revc,die_area_um2,190554
eme_top_revc,excepted_endpoints,4225
eme_top_revc,exceptions,17
eme_top_revc,hold_slack_ns,0.007431
eme_top_revc,max_delays_ns,7.2294
eme_top_revc,moved_pct,0.0665238
eme_top_revc,period_ns,1.1111
eme_top_revc,power_mw,588.701
eme_top_revc,setup_slack_ns,0.01201
eme_top_revc,synth_cells,24782
eme_top_revc,timed_endpoints,65038
eme_top_revc,wire_length_um,482846
eme_top_revd,bench_label_to_model_cycles,11
eme_top_revd,bench_marks_unmatched,0
eme_top_revd,bench_swap_cycle_percent,5.88
eme_top_revd,bench_swap_rounds_per_us,45.29
eme_top_revd,bench_well_frames_per_us,5797.7
eme_top_revd,cell_area_um2,7380.09
eme_top_revd,core_area_um2,189080
eme_top_revd,die_area_um2,190554
eme_top_revd,excepted_endpoints,3380
eme_top_revd,exceptions,14
eme_top_revd,hold_slack_ns,0.007904
eme_top_revd,max_delays_ns,3.8961
eme_top_revd,moved_pct,0.03203
eme_top_revd,period_ns,1.2987
eme_top_revd,power_mw,524.161
eme_top_revd,setup_slack_ns,0.059904
eme_top_revd,synth_cells,23953
eme_top_revd,timed_endpoints,65038
eme_top_revd,wire_length_um,489320
eme_top_reve,bench_label_to_model_cycles,11
eme_top_reve,bench_marks_unmatched,0
eme_top_reve,bench_swap_cycle_percent,5.88
eme_top_reve,bench_swap_rounds_per_us,45.29
eme_top_reve,bench_well_frames_per_us,5797.7
eme_top_reve,cell_area_um2,7381.23
eme_top_reve,core_area_um2,189080
eme_top_reve,die_area_um2,190554
eme_top_reve,excepted_endpoints,3324
eme_top_reve,exceptions,15
eme_top_reve,hold_slack_ns,0.00735
eme_top_reve,max_delays_ns,4.5455
eme_top_reve,moved_pct,0.41303
eme_top_reve,period_ns,1.2987
eme_top_reve,power_mw,524.175
eme_top_reve,setup_slack_ns,0.05997
eme_top_reve,synth_cells,24030
eme_top_reve,timed_endpoints,65022
eme_top_reve,wire_length_um,490214
eme_top_revf,bench_boundary_spacing_max_cycles,18
eme_top_revf,bench_boundary_spacing_min_cycles,18
eme_top_revf,bench_first_mark_wait_cycles,26
eme_top_revf,bench_first_round_edges,15
eme_top_revf,bench_guard_cycles,4
eme_top_revf,bench_guard_cycles_window,0
eme_top_revf,bench_label_to_model_cycles,11
eme_top_revf,bench_mark_wait_cycles,23
eme_top_revf,bench_marks_unmatched,0
eme_top_revf,bench_marks_waiting,1
eme_top_revf,bench_marks_waiting_window,0
eme_top_revf,bench_swap_cycle_percent,5.56
eme_top_revf,bench_swap_rounds_per_us,50
eme_top_revf,bench_well_frames_per_us,6800.1
eme_top_revf,cell_area_um2,7382.99
eme_top_revf,core_area_um2,189080
eme_top_revf,die_area_um2,190554
eme_top_revf,excepted_endpoints,4153
eme_top_revf,exceptions,18
eme_top_revf,hold_slack_ns,0.005896
eme_top_revf,max_delays_ns,5.5628
eme_top_revf,moved_pct,0.0196628
eme_top_revf,period_ns,1.1111
eme_top_revf,power_mw,589.339
eme_top_revf,setup_slack_ns,0.027774
eme_top_revf,synth_cells,24030
eme_top_revf,timed_endpoints,65022
eme_top_revf,wire_length_um,490217
eme_top_revg,bench_label_to_model_cycles,11
eme_top_revg,bench_marks_unmatched,0
eme_top_revg,bench_swap_cycle_percent,5.88
eme_top_revg,bench_swap_rounds_per_us,45.29
eme_top_revg,bench_well_frames_per_us,5797.7
eme_top_revg,cell_area_um2,7381.23
eme_top_revg,core_area_um2,189080
eme_top_revg,die_area_um2,190554
eme_top_revg,excepted_endpoints,3324
eme_top_revg,exceptions,15
eme_top_revg,hold_slack_ns,0.005334
eme_top_revg,max_delays_ns,4.5455
eme_top_revg,moved_pct,0.41303
eme_top_revg,period_ns,1.2987
eme_top_revg,power_mw,524.763
eme_top_revg,setup_slack_ns,0.05997
eme_top_revg,synth_cells,24030
eme_top_revg,timed_endpoints,65022
eme_top_revg,wire_length_um,490214
eme_top_revh,bench_boundary_spacing_max_cycles,18
eme_top_revh,bench_boundary_spacing_min_cycles,18
eme_top_revh,bench_first_mark_wait_cycles,26
eme_top_revh,bench_first_round_edges,15
eme_top_revh,bench_guard_cycles,4
eme_top_revh,bench_guard_cycles_window,0
eme_top_revh,bench_label_to_model_cycles,11
eme_top_revh,bench_mark_wait_cycles,23
eme_top_revh,bench_marks_unmatched,0
eme_top_revh,bench_marks_waiting,1
eme_top_revh,bench_marks_waiting_window,0
eme_top_revh,bench_swap_cycle_percent,5.56
eme_top_revh,bench_swap_rounds_per_us,50
eme_top_revh,bench_well_frames_per_us,6800.1
eme_top_revh,cell_area_um2,7383.12
eme_top_revh,core_area_um2,189080
eme_top_revh,die_area_um2,190554
eme_top_revh,excepted_endpoints,4153
eme_top_revh,exceptions,18
eme_top_revh,hold_slack_ns,0.005948
eme_top_revh,max_delays_ns,5.5628
eme_top_revh,moved_pct,0.0221206
eme_top_revh,period_ns,1.1111
eme_top_revh,power_mw,594.807
eme_top_revh,setup_slack_ns,0.027775
eme_top_revh,synth_cells,24030
eme_top_revh,timed_endpoints,65022
eme_top_revh,wire_length_um,490216
