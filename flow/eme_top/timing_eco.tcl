source flow/eme_top/setup.tcl
source flow/lib/eco.tcl
source flow/lib/eco_paths.tcl

# the start's routed top, at the round's period, on the revision's lane views and the sign-off's extraction of the start
set start $::env(ECO_START)
set revision "revision $::env(ECO_REVISION)"
set start_revision "revision $::env(ECO_START_REVISION)"
read_kit
read_db $start/final.odb
read_round_cells
set ::clock_tree_built 1
read_round_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $::env(ECO_START_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_START_SPEF)/FF.spef

file mkdir $build/reports
set summary $build/reports/eco.summary
file delete -force $summary {*}[glob -nocomplain $build/reports/eco.*.path]
set classes {port chain lane internal}
report_slacks $summary "$start_revision at the round's period"
report_path_classes $summary before "$start_revision at the round's period" $classes

# the tree stays as built
set before [cell_snapshot]
set tree [clock_tree_layout]
foreach inst [clock_tree_cells] { $inst setDoNotTouch 1 }

# Thresholds first, since a swap keeps every cell where it is, then sizes and buffers, with no cell removed. The flow's
# extraction of the routed round and the sign-off's differ by -65 to +54 ps at the top's endpoints, and a first round
# with a margin of 25 ps left scan_out[16] at -3.7 ps on the flow's extraction, on a chain of RVT buffers that the
# repair had not reached. The margin is therefore the 46 ps that the plan asks on the flow's extraction for the
# strip's scan and lane-pin paths, and a little more, on every endpoint.
remove_fillers
global_route -start_incremental
set setup_margin 50

# A registered reset that samples an assertion in its capture window has its paths' slack to settle, so the plan keeps
# 100 ps on them: during the repair they are held 75 ps tighter than the rest, to registers and lane pins by a bound
# 75 ps under the period, and to smp_tready by an output budget 75 ps longer. With 50 ps, a round left them at 79.8 ps
# on the sign-off's extraction.
set period [get_property [get_clocks clk_core] period]
set resets [get_cells [list {u_reset.core_rst_n$_DFF_P_} {u_reset.core_any_rst_n$_DFF_P_} {u_reset.lane_rst_n$_DFF_P_}]]
set reset_ends [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "ref_name == $lane_master" *] \
  -filter "direction == input"]]
set_max_delay [expr {$period - 75}] -from $resets -to $reset_ends
set_output_delay {*}$::core -max 575 [get_ports smp_tready]

# The scan flops' other thresholds are barred from synthesis, which maps plain flops, but a swap keeps the flop.
set scan_flops [get_lib_cells -quiet {SDFHx*_ASAP7_75t_L SDFHx*_ASAP7_75t_SL}]
unset_dont_use $scan_flops

run_hook eco/setup_repair
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -skip_cell_moves -skip_size_down

# The repair stops on the whole design once its worst endpoint can gain no more, which left hundreds of endpoints under
# the margin. Those under 45 ps take the super-low threshold cell by cell along their worst paths. With 35 ps, the
# top's worst endpoints ended 11 to 15 ps lower on the sign-off's extraction, under the plan's 25 ps.
set swapped [swap_paths_to_slvt 45]
report_line $summary "SLVT swaps along paths under 45 ps: [llength $swapped] cells"
set_dont_use $scan_flops

# the constraints as signed off again
unset_path_exceptions -setup -from $resets -to $reset_ends
set_output_delay {*}$::core -max 500 [get_ports smp_tready]

# only the endpoints that miss hold outright are repaired, and those that miss the margin get a delay cell each
repair_timing -hold -hold_margin -0.01 -skip_cell_moves
set_dont_use [get_lib_cells $hold_cells]
set delay_cells [lsort -unique [lmap cell [get_lib_cells $hold_cells] { get_name $cell }]]
report_line $summary "hold: delay cells in front of [mend_hold $hold_margin $delay_cells] endpoints"

report_slacks $summary "$revision, repaired, on the repair's estimate"
report_path_classes $summary repaired "$revision, repaired, on the repair's estimate" $classes
legalize_changes $before
finish_round top flow/eme_top/timing_eco.tcl 5.0
