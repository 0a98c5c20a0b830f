kind = "block"
kit = "ihp-sg13g2"
cells = 220000                 # ceiling: twice the estimate of about 110,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Release 1.5 is the 150 MHz speed grade. The period is the longest allowed; the specification's 128 MHz
# (7.8125 ns) is the grade below it.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["smp_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["cln_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["stim_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Outline frozen at RTL freeze: 2,885.27 x 1,697.22 um at 62% starting utilization, within 6 mm2
[[goal]]
figure = "die_area_um2"
min = 4892000.0
max = 4902000.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.695
max = 1.705

[[goal]]
figure = "refit_lane_cycles"
value = "bench_max_refit_cycles * bench_solver_lanes"
max = 51600

[[goal]]
figure = "bench_max_beat_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_frame_latency_cycles"
max = 1040
