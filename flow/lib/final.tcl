source flow/$::env(BLOCK)/setup.tcl

read_stage route
set ::clock_tree_built 1
read_constraints func

filler_placement $fill_cells
global_connect
check_placement

set summary $build/reports/final.summary
file delete -force $summary {*}[glob -nocomplain $build/reports/final.*.paths]
write_stage final

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_slacks $summary "extracted"
report_periods $summary {1298.7 1250} extracted
report_arrivals $summary $clocks
report_utilization $summary $utilization_halo
