source flow/$::env(BLOCK)/setup.tcl

read_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -skip_routability
global_placement -incremental -timing_driven -density $place_density

# Chains are stitched by location once the cells are placed. Stitched before the timing-driven pass, chains that
# follow the clock gates pulled flops apart and cost the lane 60 ps of setup slack.
stitch_scan_chains SDFHx $scan_chains

# a buffer at each port, the stitched scan ports included
buffer_ports

# buffer trees, scan_en included, which case analysis would leave alone
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_stage place
write_check_netlist place
