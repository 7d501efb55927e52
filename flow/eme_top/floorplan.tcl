source flow/eme_top/setup.tcl

read_kit
read_verilog $build/synth.v
link_design $block
read_constraints func

# outline and rows
set lanes [instances_of $lane_master]
if {[llength $lanes] != 8} { error "expected 8 $lane_master, found [llength $lanes]" }
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set die_width [expr {$west_block + 8 * $lane_width + 7 * $lane_channel + $east_margin}]
set die_height [expr {$south_margin + $lane_height + $spine}]
set core_rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set core_sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set core_top [expr {$core_margin + $core_rows * $row_height}]
set core_right [expr {$core_margin + $core_sites * $site_width}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# lanes in one row, west to east, all in the same orientation so that the chains run straight
foreach inst $lanes index {0 1 2 3 4 5 6 7} {
  set x [expr {$west_block + $index * ($lane_width + $lane_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $south_margin] -orientation R0
  $inst setPlacementStatus FIRM
}

# pins: samples above their lane, labels and model below it, the rest on the west edge
place_ports_at_block_pins [sorted_ports {smp_tdata[*]}] north M3
place_ports_at_block_pins [sorted_ports {lbl_valid[*] lbl_data[*] mdl_valid[*] mdl_slot[*] mdl_data[*]}] south M3
set west [concat \
  [sorted_ports {st_out_tdata[*]}] [sorted_ports {st_out_tvalid st_out_tlast st_out_tready}] \
  [sorted_ports {st_in_tdata[*]}] [sorted_ports {st_in_tvalid st_in_tlast st_in_tready}] \
  [sorted_ports {clk_state rst_state_n}] \
  [sorted_ports {scan_in[*]}] [sorted_ports {scan_out[*]}] [sorted_ports {scan_en}] \
  [sorted_ports {smp_tvalid smp_tready}] [sorted_ports {clk_core rst_core_n}]]
place_ports_along $west west [expr {$core_margin + 1.0}] [expr {$core_top - 1.0}] M4

# taps, with rows cut around the lanes
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $lane_halo_x -halo_width_y $lane_halo_y

# registers that broadcast to every lane launch from the middle of the spine, halving the longest way
set spine_x [expr {$west_block + 4 * $lane_width + 3.5 * $lane_channel + 3.0}]
set spine_y [expr {$core_top - 4 * $row_height}]
# a fixed cell takes the orientation of its row, or its supply pins miss the rails
foreach row [[ord::get_db_block] getRows] {
  if {abs([microns [lindex [$row getOrigin] 1]] - $spine_y) < 0.001} { set spine_orientation [$row getOrient] }
}
set spine_taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  if {abs([microns [$box yMin]] - $spine_y) < 0.001} {
    lappend spine_taps [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
foreach pin $spine_broadcasts {
  set net [[[lindex $lanes 0] findITerm $pin] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} break
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    if {[llength $inputs] != 1} { error "$pin is driven through logic, not from a register" }
    set net [lindex $inputs 0]
  }
  if {$driver eq ""} { error "$pin has no driver" }
  # clear of the taps in that row
  set x [snap_down $spine_x $site_width]
  set width [microns [[$driver getMaster] getWidth]]
  foreach tap $spine_taps {
    lassign $tap left right
    if {$x < $right && $x + $width > $left} { set x [expr {$right}] }
  }
  place_inst -name [$driver getName] -location [list $x $spine_y] -orientation $spine_orientation -status FIRM
  set spine_x [expr {$x + $width + 2.0}]
}

# scan flops in place of plain ones
swap_scan_flops {*}$scan_flops scan_en

# sample control is held to the middle of the spine, because it takes the marks of all eight slices and the valid
# from the west end in one cycle, and from the west block lane 7's mark missed by 130 ps. It follows the scan swap,
# which makes the flops anew.
set block_db [ord::get_db_block]
set region [odb::dbRegion_create $block_db sample_control]
set dbu [$block_db getDbUnitsPerMicron]
set centre [expr {$die_width / 2.0}]
odb::dbBox_create $region [expr {round(($centre - $sample_control_width / 2.0) * $dbu)}] \
  [expr {round(($south_margin + $lane_height + $lane_halo_y) * $dbu)}] \
  [expr {round(($centre + $sample_control_width / 2.0) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region sample_control]
set members 0
foreach inst [$block_db getInsts] {
  if {[string match $sample_control_cells [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    $group addInst $inst
    incr members
  }
}
puts "floorplan: $members cells of sample control in the middle of the spine"

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 and M6 straps over the top's own rows, M7 straps over the whole die as the top's supply pins
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# the M6 straps of the spine and the channels line up with the lanes' own, so that the lanes' M6 pins between them
# stay clear of the top's straps
set lane [lindex [instances_of $lane_master] 0]
set lane_strap inf
foreach mpin [[[$lane getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} { set lane_strap [expr {min($lane_strap, [$box yMin])}] }
  }
}
lassign $strap_m6 width spacing pitch offset
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
set offset [expr {fmod([microns [expr {[lindex [$lane getLocation] 1] + $lane_strap}]] - $core_bottom - $spacing - $width / 2.0 + 10 * $pitch, $pitch)}]
set strap_m6 [list $width $spacing $pitch $offset]
foreach layer {M5 M6} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M7 pairs centred on the middle of every lane, at a pitch that follows the placed lanes
lassign $strap_m7 width spacing
set first_lane [microns [lindex [[lindex $lanes 0] getLocation] 0]]
set last_lane [microns [lindex [[lindex $lanes end] getLocation] 0]]
set pitch [expr {round(($last_lane - $first_lane) / (([llength $lanes] - 1) * $m7_pairs_per_lane) * 1000) / 1000.0}]
set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set offset [expr {fmod($first_lane + $lane_width / 2.0 - ($width + $spacing) / 2.0 - $core_left, $pitch)}]
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
set lane_pitch [expr {$m7_pairs_per_lane * $pitch}]
foreach side $m7_side_pairs {
  set side_offset [expr {fmod($offset + $side * 2 * ($width + $spacing) + $lane_pitch, $lane_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $lane_pitch -offset $side_offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias between M6 and M7 keep the deck's cut spacing only at this pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# lanes join the M7 straps on their M6 supply pins; the channels' straps stop short of the lanes' sides, where one
# of them had ended 68 nm from a lane's M6 pin
define_pdn_grid -name lanes -macro -cells $lane_master -halo [list $strap_clearance 0 $strap_clearance 0]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_stage floorplan
