source flow/eme_top/setup.tcl

read_stage detail
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# tree buffers
# The 1 mm run from the west pins to the far lane sets the latency of every lane. BUFx12f repeats it fastest,
# because BUFx16f and BUFx24 have the same input load and are slower up to 40 fF, and LVT takes 0.1 ps/um off RVT.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# the lanes are sinks with the insertion delay of their own views, so the trunk along the spine is balanced against
# the registers inside them
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew
set_propagated_clock [all_clocks]
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

set summary $build/reports/clock.summary
file delete -force $summary
report_clock_arrivals $summary clk_core {slow fast}
report_clock_arrivals $summary clk_state {slow fast}
report_block_arrivals $summary $lane_master clk_core {slow fast}
report_slacks $summary "tree built"

repair_timing -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement

estimate_parasitics -placement
report_slacks $summary "repaired"
report_periods $summary {1298.7 1250} placement
report_utilization $summary $utilization_halo
report_clock_skew > $build/reports/clock.skew
write_stage clock
