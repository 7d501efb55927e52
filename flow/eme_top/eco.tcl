source flow/eme_top/setup.tcl
source flow/lib/eco.tcl

# revision A's routed top, at the round's period, on the lane round's views
set start $::env(ECO_START)
set revision "revision $::env(ECO_REVISION)"
read_kit
read_db $start/final.odb
read_round_cells
set ::clock_tree_built 1
read_round_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(ECO_START_SPEF)]} {
  read_spef -corner slow $::env(ECO_START_SPEF)/SS.spef
  read_spef -corner fast $::env(ECO_START_SPEF)/FF.spef
} else {
  read_spef $start/final.spef
}

file mkdir $build/reports
set summary $build/reports/eco.summary
file delete -force $summary {*}[glob -nocomplain $build/reports/eco.*.path]
set classes {port chain lane internal}
report_slacks $summary "revision A"
report_path_classes $summary before "revision A" $classes

# the tree stays as built
set before [cell_snapshot]
set tree [clock_tree_layout]
foreach inst [clock_tree_cells] { $inst setDoNotTouch 1 }

# Repairs in place, by thresholds first, since a swap keeps every cell where it is, then by sizes, with no cell
# removed. The hold cells are free in the second pass, so that it can shrink hold delay that a path no longer needs.
# The setup margin covers the repair's estimate of the rerouted nets, which came out 11 ps short of extraction on the
# long wires from the sample inputs to the west block.
remove_fillers
global_route -start_incremental
set setup_margin 25
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -skip_cell_moves

# Hold repair given a margin also pads thousands of endpoints that already meet it. It therefore takes only the
# endpoints that miss hold outright, and those that miss the margin get a delay cell each.
repair_timing -hold -hold_margin -0.01 -skip_cell_moves
set_dont_use [get_lib_cells $hold_cells]
set delay_cells [lsort -unique [lmap cell [get_lib_cells $hold_cells] { get_name $cell }]]
report_line $summary "hold: delay cells in front of [mend_hold $hold_margin $delay_cells] endpoints"

legalize_changes $before
finish_round top flow/eme_top/eco.tcl 25.0
