source flow/eme_top/setup.tcl

read_stage detail
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# tree buffers
# larger drivers on the spine trunk, whose 1 mm of wire sets the latency of every lane
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R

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
