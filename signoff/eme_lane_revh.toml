include = "signoff/eme_lane.limits.toml"
design = "designs/eme_lane_revh.json"

# revision G's lane and revision C's lane round run on it
[vars]
revg = "build/revg/lane/eme_lane"
revh = "build/revg/lane/eme_lane/revc"

[files]
synth = "$revg/synth.v"
def = "$revh/final.def"
gds = "$revh/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eme_lane_revc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eme_lane.shift.sdc"]

[[timing.port]]
name = ["smp_tdata*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["lbl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["mdl_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.725]

[[timing.port]]
name = ["chn_*", "ret_in_*", "ret_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["lane_rst_n", "smp_take", "smp_bound", "ret_hold", "lane_id*", "scan_en"]
modes = ["func", "shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

[[allow]]
what = "unread_input"
names = ["smp_tdata[31]"]
reason = "the last mark of the slice is read by the top's sample control, which takes the swap boundary from it; the lane learns of the boundary from smp_bound"

# the workload's activity at revision H's period, for power and the static drop
[power]
workload = "test=workload +period_ns=1.1111"

[frozen]
start = "$revg/final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "revision H's lane is revision C's timing round on revision G's routed lane, which may only resize, change threshold and insert cells"

[[goal]]
figure = "period_ns"
max = 1.1111

[[goal]]
figure = "moved_pct"
value = "100.0 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0
