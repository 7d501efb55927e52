set block eme_lane
set build $::env(BUILD)
foreach procs {stage report pins scan clock checks} {
  source flow/lib/$procs.tcl
}

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# outline: the cells fill 52% of the area left by the memories and their halos, and the height makes a die of
# 6:1 from eight lanes and the top's width and height outside them
set core_margin 1.08
set utilization 0.52
set die_ratio 6.0
# The outline was sized with the top's 76 um west block, seven 10 um channels and 2 um margin. The top's channels were
# then narrowed to 9.2 um (142.4 um in all) to bring its die under the area goal, and 148 um is kept so that revision
# A's lane outline does not change.
set top_width 148.0
# 10 um spine and 2 um south margin
set top_height 12.0

# memories
set macro_halo 1.5
set utilization_halo $macro_halo
# memory pins are on M4, whose tracks repeat every 48 nm
set macro_pitch 0.048
set sample_master fakeram_256x64
set moment_master fakeregfile_64x64
set sample_pair_gap 3.0
set moment_gap 6.0
set moment_top_gap 8.0

# supply straps
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
# Each register file draws about 5.5 mW through M4 pins that a single core strap crosses, so it gets three
# strap pairs of its own, and the middle VDD strap lies over the centre. They are as narrow as the core's, because on
# a 0.216 um strap the kit's wide via takes an M4 plate of the pins' 0.096 um height, an even multiple of the least
# width, which the deck forbids.
set moment_strap_m5 {0.12 0.288 2.8 1.048}

# clocks and blocks in the stages' reports
set clocks {clk_core}
set hardened_blocks {}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25
set groute_hooks {}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# scan
set scan_flops {DFFHQNx SDFHx}
# every scan port of the lane, all on the core clock
set scan_chains {clk_core {0 1 2 3 4 5 6 7}}

# placement
set place_density 0.62

# clock tree
set clock_wire_layer M5
set clock_skew 30
set hold_margin 5
set port_hold_margins {}
set hold_cells {*/HB*_ASAP7_75t_R}

# revision B, until the routed database exists
set eco_from clock
set eco_move_limit 3.0
