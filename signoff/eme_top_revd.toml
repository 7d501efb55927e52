include = ["signoff/eme_top.limits.toml", "signoff/eme_top.power.toml"]
design = "designs/eme_top_revd.json"

# revision A's top and lanes, and the revision D round's own folder
[vars]
reva = "build/eme_top"
revd = "build/eme_top/revd"
lane = "build/eme_lane"
lane_signoff = "build/signoff/eme_lane"

# equivalence is judged against revision D's RTL as synthesized, since the round grafts cones of that synthesis
[files]
synth = "$revd/synth/synth.v"
def = "$revd/final.def"
gds = "$revd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eme_top.func.sdc"]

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

# the workload's activity with the front end that marks at the earliest point revision D's rules allow
[power]
workload = "test=workload"

# Revision D changes the next state of u_samples.ready, so logic and netlist are left out, and base_layers with them:
# the round adds the ten cells of the new cone and the buffers that repair put on its nets, and removes the cells that
# fed only the old cone. No register is added, so the clock tree keeps its sinks. The cells listed under except are
# the only start cells that leave their places, as the round's change list gives them: the eleven that fed only the old
# cone are removed, and two inverters that repair resized were legalized one site or one row away.
[frozen]
start = "$reva/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_40726_", "load_slew12653", "load_slew13111", "load_slew13197", "load_slew13198", "load_slew13273",
  "load_slew14255", "load_slew14275", "rebuffer1973", "rebuffer1974", "rebuffer1977", "_31441_", "_40535_"]
reason = "revision D is a functional ECO on revision A's routed top, which grafts the changed cone of one register; the excepted cells are the ones it removed or moved"

[[goal]]
figure = "period_ns"
max = 1.2987

[[goal]]
figure = "moved_pct"
value = "100.0 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0
