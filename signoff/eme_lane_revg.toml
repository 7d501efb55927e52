include = "signoff/eme_lane.limits.toml"
design = "designs/eme_lane_revg.json"

# revision G's lane, a new run of the lane's flow on revision G's RTL with revision A's outline
[vars]
revg = "build/revg/lane/eme_lane"

[files]
synth = "$revg/synth.v"
def = "$revg/final.def"
gds = "$revg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eme_lane.func.sdc"]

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
