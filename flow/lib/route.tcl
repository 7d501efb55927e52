source flow/$::env(BLOCK)/setup.tcl

read_stage groute
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/route.drc -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $build/reports/route.antenna

set summary $build/reports/route.summary
file delete -force $summary
detailed_route -check_only -output_drc $build/reports/route.check.drc
report_line $summary "router violations: [count_markers $build/reports/route.check.drc]"
report_line $summary "antenna violations: [check_antennas]"
write_stage route
