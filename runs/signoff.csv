name,figure,value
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
