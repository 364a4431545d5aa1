kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sys"
modes = ["func"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.625]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "pulse_trig"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "raw_in_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "raw_out_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 10.4]
output_ns = [0.0, 10.4]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]

[[goal]]
figure = "bench_replay_cycles"
min = 8192
max = 8192

[[goal]]
figure = "bench_pulse_cycles"
max = 24000

# Outline at RTL freeze: two rows of two partitions at 53% starting
# utilization, 40 um channels, the north and south strips, 1.25:1.
[[goal]]
figure = "die_area_um2"
max = 9460000
