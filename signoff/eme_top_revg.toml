include = ["signoff/eme_top.limits.toml", "signoff/eme_top.power.toml"]
design = "designs/eme_top_revg.json"

# revision E's routed top, on revision D's as its round left it, streamed with revision G's lanes
[vars]
revd = "build/eme_top/revd"
reve = "build/eme_top/reve"
revg = "build/eme_top/revg"
lane = "build/revg/lane/eme_lane"
lane_signoff = "build/signoff/eme_lane_revg"

# equivalence is judged against revision E's RTL as synthesized, since the round grafts cones of that synthesis
[files]
synth = "$reve/synth/synth.v"
def = "$reve/final.def"
gds = "$revg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eme_top_reve.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eme_top.shift.sdc"]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
optional = true

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "eme_lane"
lef = "$lane/views/eme_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/views/eme_lane.slow.lib", typical = "$lane/views/eme_lane.typical.lib", fast = "$lane/views/eme_lane.fast.lib" }
report = "$lane_signoff/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_state_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_receive_fifo.write_gray", "u_receive_fifo.read_gray", "u_transmit_fifo.write_gray", "u_transmit_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes at each step, through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_receive_fifo.g_word[*].word", "u_transmit_fifo.g_word[*].word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written and held until the read pointer passes them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

[[rebuilt]]
committed = "signoff/eme_top.power.toml"
built = "build/eme_top/power_sources.toml"

# the workload's activity with the front end that marks at the earliest point of the rules of Marks in revision D
[power]
workload = "test=workload"

# Revision E changes the next state of registers of the decoder, the sample control, the receive side and the model
# stages, so logic and netlist are left out, and base_layers with them: the round moves the pins that read a release
# synchronizer to the registered reset that holds the same function, grafts the cones that still differ and ties the
# model stages' clears to rest. No register is added, so the clock tree keeps its sinks. The cells listed under except
# are the only start cells that leave their places, as the round's change list gives them, and are written from that
# list by flow/lib/frozen_except.py.
[frozen]
start = "$revd/final.def"
keep = [
  "ports",       # the top's ports, as revision D has them
  "pins",        # every pin shape
  "pin_order",   # the pins' edges and order
  "outline",     # die and core
  "clock_tree",  # tree cells, their places and their sinks, since no register is added
  "placement",   # no start cell moves or goes, lanes and macros included, but the cells under except
]
except = ["_29409_", "_31373_", "_31382_", "_31388_", "_31442_", "_31444_", "_31445_", "_31446_", "_31447_",
  "_31448_", "_31449_", "_31450_", "_31451_", "_31452_", "_31453_", "_31454_", "_31455_", "_31456_", "_31457_",
  "_31458_", "_31459_", "_31460_", "_31461_", "_31462_", "_31463_", "_31464_", "_31465_", "_31466_", "_31467_",
  "_31605_", "_31606_", "_31607_", "_31608_", "_31611_", "_31614_", "_31617_", "_31619_", "_31621_", "_31623_",
  "_31625_", "_31627_", "_40442_", "_40444_", "_40445_", "_40446_", "_40447_", "_40448_", "_40449_", "_40450_",
  "_40497_", "_40498_", "_40505_", "_40506_", "_40507_", "_40509_", "_40510_", "_40511_", "_40512_", "_40513_",
  "_40514_", "_40515_", "_40516_", "_40517_", "_40557_", "_40559_", "_40560_", "_40562_", "_40563_", "_40565_",
  "_40713_", "_40714_", "_40734_", "_40739_", "_40740_", "_40741_", "_40744_", "_40745_", "_40746_", "_40747_",
  "_40748_", "_40751_", "_40752_", "_40753_", "_40754_", "_40756_", "_40757_", "_40758_", "_40760_", "_40806_",
  "_40844_", "_40845_", "_40925_", "eco__39117_", "eco__39118_", "load_slew10041", "load_slew12778",
  "load_slew13701", "load_slew13719", "load_slew13722", "load_slew13735", "load_slew13757", "load_slew17274",
  "load_slew17275", "load_slew17285", "load_slew17286", "load_slew17287", "load_slew17288", "load_slew17289",
  "load_slew17339", "load_slew17340", "load_slew17341", "load_slew17342", "load_slew7859", "load_slew7864",
  "load_slew7865", "load_slew7866", "load_slew7867", "load_slew7868", "load_slew7869", "load_slew8156",
  "load_slew8157", "load_slew8158", "load_slew8159", "load_slew8160", "load_slew8161", "load_slew8162",
  "load_slew8163", "load_slew8164", "load_slew8165", "load_slew8166", "load_slew8167", "load_slew8168",
  "load_slew8169", "load_slew8170", "load_slew8171", "load_slew8172", "load_slew8173", "load_slew8174",
  "load_slew8175", "load_slew8176", "load_slew8177", "load_slew8178", "load_slew8456", "load_slew8457",
  "load_slew8462", "load_slew9824", "max_length7852", "max_length7853", "max_length7854", "max_length7860",
  "max_length7862", "rebuffer14300", "rebuffer2275", "rebuffer2282", "rebuffer571", "rebuffer572", "rebuffer575",
  "rebuffer580", "rebuffer581", "rebuffer583", "rebuffer584", 'u_reset.g_model\[0\].u_sync.first$_DFF_PN0__7695',
  'u_reset.g_model\[1\].u_sync.first$_DFF_PN0__7688', 'u_reset.g_model\[2\].u_sync.first$_DFF_PN0__7682',
  'u_reset.g_model\[4\].u_sync.first$_DFF_PN0__7683', 'u_reset.g_model\[5\].u_sync.first$_DFF_PN0__7689',
  'u_reset.g_model\[6\].u_sync.first$_DFF_PN0__7696', 'u_reset.g_model\[7\].u_sync.first$_DFF_PN0__7698']
reason = "revision E is a functional ECO on revision D's routed top; the excepted cells are the ones it removed or moved"

[[goal]]
figure = "period_ns"
max = 1.2987

[[goal]]
figure = "moved_pct"
value = "100.0 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0
