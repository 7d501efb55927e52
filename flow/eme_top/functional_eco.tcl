source flow/eme_top/setup.tcl
source flow/lib/eco.tcl
source flow/lib/functional_eco.tcl

# the start's routed top, at revision A's period, on the sign-off's extraction of it
set start $::env(ECO_START)
set revision "revision $::env(ECO_REVISION)"
set start_revision "revision A"
if {[info exists ::env(ECO_START_REVISION)]} { set start_revision "revision $::env(ECO_START_REVISION)" }
read_kit
read_db $start/final.odb
set ::clock_tree_built 1
read_round_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $::env(ECO_START_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_START_SPEF)/FF.spef

file mkdir $build/reports
set summary $build/reports/eco.summary
file delete -force $summary {*}[glob -nocomplain $build/reports/eco.*.path]
set classes {port chain lane internal}
report_slacks $summary $start_revision
report_path_classes $summary before $start_revision $classes

# the tree stays as built, and no cell of the start moves
set before [cell_snapshot]
set tree [clock_tree_layout]
foreach inst [clock_tree_cells] { $inst setDoNotTouch 1 }
remove_fillers
global_route -start_incremental

# the changed cones of the new synthesis, in place of the cells that fed their endpoints
source $::env(ECO_CONES)
set cuts [cut_instances]
set added [graft_cells $eco_cells $cuts]
set left [move_roots $eco_roots $cuts]
set keep {}
foreach inst $added { dict set keep [$inst getName] 1 }
set removed [remove_unloaded $left $keep]
report_line $summary "graft: [llength $added] cells added for [llength $eco_roots] endpoints, [llength $removed] removed"
place_new_cells $added
legalize_changes $before

# Repairs only where the change left a miss, on the new cells' nets first, then by thresholds and sizes without
# SLVT and without moving a cell of the start.
set setup_margin 25
repair_design -max_wire_length 200
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin -0.01 -skip_cell_moves
set delay_cells [lsort -unique [lmap cell [get_lib_cells $hold_cells] { get_name $cell }]]
unset_dont_use [get_lib_cells $hold_cells]
report_line $summary "hold: delay cells in front of [mend_hold $hold_margin $delay_cells] endpoints"
set_dont_use [get_lib_cells $hold_cells]
legalize_changes $before
finish_round top flow/eme_top/functional_eco.tcl 0.0
