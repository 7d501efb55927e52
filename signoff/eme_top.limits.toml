kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.2987
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_state"]
modes = ["func"]
period_ns = 1.4992
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = ["clk_state"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["lbl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["mdl_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["st_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.675]
output_ns = [0.0, 0.675]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_well_frames_per_us"
min = 5500.0

[[goal]]
figure = "die_area_um2"
max = 190600.0
