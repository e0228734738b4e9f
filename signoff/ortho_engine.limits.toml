kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_hk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "lreq_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "dem_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_cycles_per_cell"
max = 40

[[goal]]
figure = "throughput_mcells_per_s"
value = "1000 / (period_ns * bench_cycles_per_cell)"
min = 3.5

# Outline at RTL freeze: 52% starting utilization of the frozen netlist, 3:2, long side east-west
# (die 2,049.12 x 1,375.92 um)
[[goal]]
figure = "die_area_um2"
max = 2820000
