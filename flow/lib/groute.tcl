source flow/$::env(BLOCK)/setup.tcl

read_stage clock
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set summary $build/reports/groute.summary
file delete -force $summary {*}[glob -nocomplain $build/reports/groute.*.paths]

global_route -congestion_report_file $build/reports/groute.congestion.rpt -verbose
report_line $summary "global routes: [count_markers $build/reports/groute.congestion.rpt] gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
report_slacks $summary "global routes"
report_arrivals $summary {clk_core}

# repairs on global-route wires, with the routes of the touched nets redone at the end
global_route -start_incremental
foreach hook $groute_hooks {
  run_hook $hook
  estimate_parasitics -global_routing
  report_arrivals $summary {clk_core}
}
# Slew and load on the global routes. scan_en is freed from its case for this repair, since a constant net carries
# no slew in the timer and its tree went unrepaired (0.35 ns at sign-off against 0.32).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# the kit's hold buffers are barred with the other weak cells, but give a scan hop or a port twice a buffer's delay
unset_dont_use [get_lib_cells $hold_cells]
foreach {ports margin} $port_hold_margins {
  set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$margin}] [get_ports $ports]
}
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

# A hold cell in front of a macro's pins can break the slew limit once extracted (0.35 ns at sign-off against 0.32
# in revision G's lane), so a later revision repairs slew again after hold, with a margin on the estimate.
if {[info exists ::env(SLEW_MARGIN_AFTER_HOLD)]} {
  repair_design -slew_margin $::env(SLEW_MARGIN_AFTER_HOLD) -cap_margin $::env(SLEW_MARGIN_AFTER_HOLD)
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute.congestion.rpt

repair_antennas -ratio_margin 10
check_placement

estimate_parasitics -global_routing
report_slacks $summary "repaired"
report_periods $summary {1298.7 1250} global_routing
report_arrivals $summary $clocks
report_utilization $summary $utilization_halo
write_stage groute
