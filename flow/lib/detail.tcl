source flow/$::env(BLOCK)/setup.tcl

read_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
detailed_placement

# setup at the slow corner, with ideal clocks until the tree is built
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

set summary $build/reports/detail.summary
file delete -force $summary {*}[glob -nocomplain $build/reports/detail.*.paths]
report_utilization $summary $utilization_halo
report_periods $summary {1298.7 1250} placement
write_stage detail

# routing demand of the placement, and timing on its global routes
global_route -allow_congestion -congestion_report_file $build/reports/detail.congestion.rpt -verbose
report_periods $summary {1298.7 1250} global_routing
write_check_netlist detail
