include = ["signoff/eme_top.limits.toml", "signoff/eme_top.power.toml"]
design = "designs/eme_top_revh.json"

# revision E's routed top, the revision H round's own folder, and revision H's lane round and its sign-off run
[vars]
reve = "build/eme_top/reve"
revh = "build/eme_top/revh"
lane = "build/revg/lane/eme_lane/revc"
lane_signoff = "build/signoff/eme_lane_revh"

# equivalence is judged against revision E's RTL as synthesized, the function that the round keeps
[files]
synth = "$reve/synth/synth.v"
def = "$revh/final.def"
gds = "$revh/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eme_top_revf.func.sdc"]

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

# the workload's activity at revision F's period, with the front end of Revision F at 900 MHz, for power and the
# static drop
[power]
workload = "test=workload +period_ns=1.1111"

# Revision H's round and revision F's before it are timing ECOs on revision E's routed top, which may only resize,
# change threshold and insert cells.
[frozen]
start = "$reve/final.def"
keep = [
  "logic",       # every register and the function between them, as revision E has them
  "pins",        # every pin shape, the top's ports as revision E has them
  "outline",     # die and core
  "clock_tree",  # tree cells, their places and their sinks
]
reason = "revision H is a timing ECO on revision F's routed top, itself one on revision E's, which may only resize, change threshold and insert cells"

[[goal]]
figure = "period_ns"
max = 1.1111

[[goal]]
figure = "moved_pct"
value = "100.0 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0
