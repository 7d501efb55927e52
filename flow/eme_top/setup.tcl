set block eme_top
set build $::env(BUILD)
foreach procs {stage report pins scan clock checks} {
  source flow/lib/$procs.tcl
}

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# outline: west block, eight lanes with channels between them, north spine; the west block holds the top's cells of
# the first synthesis at about half its area
# The channels are 9.2 um wide, so that the die stays within the area fixed at RTL freeze (190,600 um2). With 10 um it
# was 1,074.2 x 178.3 um, 191,551 um2, and a west block narrowed to 70 um instead overflowed global routing there.
set lane_master eme_lane
set west_block 76.0
set lane_channel 9.2
set east_margin 2.0
set south_margin 2.0
set spine 10.0
set core_margin 0.54
set lane_halo_x 1.0
set lane_halo_y 0.27
set utilization_halo $lane_halo_x

# lane pins that every lane takes from one register along the spine
set spine_broadcasts {lane_rst_n smp_take ret_hold}
set sample_control_cells {u_samples.*}
set sample_control_width 60.0

# supply straps; M5 and M6 over the top's own areas, M7 over the whole die
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
# M7 width and spacing; twelve pairs to a lane pitch put one pair on the middle of every lane
set strap_m7 {0.544 0.192}
set m7_pairs_per_lane 12
# pairs added beside the middle one, in pair pitches, because the IR analysis joins each lane pin to its lane's
# current at the middle of the pin
set m7_side_pairs {-1 1}
set strap_clearance 0.3

# clocks and blocks in the stages' reports
set clocks {clk_core clk_state}
set hardened_blocks [list $lane_master]

# routing
set signal_layers M2-M7
# clocks keep to M5 and up, so that the long branches along the spine do not drop to the slower M4
set clock_layers M5-M7
set routing_adjustment 0.25
# the tree is evened out on its global routes, before the repairs
set groute_hooks {clock_after_global_route}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# scan
set scan_flops {DFFHQNx SDFHx}
set scan_chains {clk_core {64 65 66 67 68 69 70 71} clk_state {72 73}}

# placement
set place_density 0.62

# clock tree
# clock wires are priced as M6, on which the long branches along the spine run
set clock_wire_layer M6
set clock_skew 30
# the top's own paths are timed alike alone and flat, so its margin covers the extraction, which took up to 4 ps
set hold_margin 5
# Inputs that run straight into a lane keep more. Flat timing takes the mean clock arrival over the lanes' registers
# too, about 4 ps earlier than the top's own, and derates the lanes' own tree by about 4 ps more than their views.
set port_hold_margins {{smp_tdata[*] lbl_valid[*] lbl_data[*]} 8}
set hold_cells {*/HB*_ASAP7_75t_R}

# revision B, until the routed database exists
set eco_from clock
set eco_move_limit 3.0
