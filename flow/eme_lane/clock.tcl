source flow/eme_lane/setup.tcl

read_stage detail
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement

# tree buffers
# LVT, because with RVT buffers the cells on the latest sink path alone took 310 ps of the 300 ps allowed
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# memories stay off the tree while it is built, so the builder makes no separate tree for them
set memory_clocks [detach_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew
hang_on_tree $memory_clocks $clock_root_buffer
set_propagated_clock [all_clocks]
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

set summary $build/reports/clock.summary
file delete -force $summary
report_clock_arrivals $summary clk_core {slow fast}
report_slacks $summary "tree built"

# hold is repaired once, on the global routes
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_slacks $summary "repaired"
report_clock_arrivals $summary clk_core {slow fast}
report_periods $summary {1298.7 1250} placement
report_utilization $summary $utilization_halo
report_clock_skew > $build/reports/clock.skew
write_stage clock
