source flow/eme_lane/setup.tcl

read_kit
read_verilog $build/synth.v
link_design $block
read_constraints func

# outline and rows, from the cell area with scan flops
set sample [instances_of $sample_master]
set moment [instances_of $moment_master]
set reserved 0.0
foreach inst [concat $sample $moment] {
  set master [$inst getMaster]
  set reserved [expr {$reserved + ([microns [$master getWidth]] + 2 * $macro_halo) * ([microns [$master getHeight]] + 2 * $macro_halo)}]
}
set core_area [expr {[cell_area {*}$scan_flops] / $utilization + $reserved}]
# (top_width + 8 area / height) / (top_height + height) = die_ratio, solved for the height
set height [expr {($top_width - $die_ratio * $top_height + sqrt(($top_width - $die_ratio * $top_height) ** 2 + 32 * $die_ratio * $core_area)) / (2 * $die_ratio)}]
set core_rows [expr {round($height / $row_height)}]
set core_sites [expr {round($core_area / $height / $site_width)}]

# a later revision of the lane keeps revision A's outline, which the top places
if {[info exists ::env(CORE_ROWS)]} {
  set core_rows $::env(CORE_ROWS)
  set core_sites $::env(CORE_SITES)
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "outline: core %.3f x %.3f um for %.1f um2 of cells" $core_width $core_height [cell_area {*}$scan_flops]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_bottom $core_margin

# sample store along the north edge, two mirrored pairs facing their own channel
if {[llength $sample] != 4} { error "expected 4 $sample_master, found [llength $sample]" }
set ram_width [microns [[[lindex $sample 0] getMaster] getWidth]]
set ram_height [microns [[[lindex $sample 0] getMaster] getHeight]]
set sample_channel [expr {($core_width - 4 * $ram_width - $sample_pair_gap) / 2.0}]
set pair_width [expr {2 * $ram_width + $sample_channel}]
set sample_bottom [snap_down [expr {$core_top - $ram_height}] $macro_pitch]
set sample_x [list $core_left \
  [expr {$core_left + $ram_width + $sample_channel}] \
  [expr {$core_left + $pair_width + $sample_pair_gap}] \
  [expr {$core_right - $ram_width}]]
foreach inst $sample x $sample_x orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $sample_bottom] -orientation $orientation
}

# moment store mid-lane, channel 0 west and channel 1 east, pins toward the lane's middle
if {[llength $moment] != 6} { error "expected 6 $moment_master, found [llength $moment]" }
set file_width [microns [[[lindex $moment 0] getMaster] getWidth]]
set file_height [microns [[[lindex $moment 0] getMaster] getHeight]]
set moment_bottom [expr {$sample_bottom - 2 * $macro_halo - $moment_top_gap - $file_height}]
set moment_bottom [snap_down $moment_bottom $macro_pitch]
foreach inst [lrange $moment 0 2] index {0 1 2} {
  set x [expr {$core_left + $index * ($file_width + $moment_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $moment_bottom] -orientation MY
}
foreach inst [lrange $moment 3 5] index {2 1 0} {
  set x [expr {$core_right - $file_width - $index * ($file_width + $moment_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $moment_bottom] -orientation R0
}
# keep-outs of the halo around every memory, so that global placement leaves them clear too
foreach inst [concat $sample $moment] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($core_left, [microns [$box xMin]] - $macro_halo)}] [expr {max($core_bottom, [microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_right, [microns [$box xMax]] + $macro_halo)}] [expr {min($core_top, [microns [$box yMax]] + $macro_halo)}]]
}

# pins
set chain_top [expr {$moment_bottom - 2 * $macro_halo}]
set chain_bottom [expr {$core_bottom + 1.0}]
place_ports_along [sorted_ports {chn_in_*}] west $chain_bottom $chain_top M4
place_ports_along [sorted_ports {chn_out_*}] east $chain_bottom $chain_top M4
set m6_straps [strap_spans $core_bottom $strap_m6 0.1 $chain_bottom $chain_top]
place_ports_along [sorted_ports {ret_out_*}] west $chain_bottom $chain_top M6 $m6_straps
place_ports_along [sorted_ports {ret_in_*}] east $chain_bottom $chain_top M6 $m6_straps

set south [sorted_ports {lbl_valid lbl_data[*] mdl_valid mdl_slot[*] mdl_data[*]}]
place_ports_along $south south [expr {$core_left + 1.0}] [expr {$core_right - 1.0}] M3

set west_channel [list [expr {$core_left + $ram_width + $macro_halo}] [expr {$core_left + $ram_width + $sample_channel - $macro_halo}]]
set east_channel [list [expr {$core_right - $ram_width - $sample_channel + $macro_halo}] [expr {$core_right - $ram_width - $macro_halo}]]
place_ports_along [sorted_ports {smp_tdata[*]}] north {*}$west_channel M3
place_ports_along [sorted_ports {clk_core lane_rst_n smp_take smp_bound ret_hold scan_en scan_in[*] scan_out[*] lane_id[*]}] north {*}$east_channel M3

# taps, with rows cut around the memories by their halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops in place of plain ones
swap_scan_flops {*}$scan_flops scan_en

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, whose M6 straps are the lane's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $strap_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $strap_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sample memories take the core's M5 straps on their M4 supply pins
define_pdn_grid -name samples -macro -cells $sample_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid samples -layers {M4 M5}

# register files get their own M5 straps down to M6
# No halo here, so the core straps stop at the memory's edge rather than partway over an M6 strap.
define_pdn_grid -name moments -macro -cells $moment_master -halo {0 0 0 0}
lassign $moment_strap_m5 width spacing pitch offset
add_pdn_stripe -grid moments -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid moments -layers {M4 M5}
add_pdn_connect -grid moments -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_stage floorplan
