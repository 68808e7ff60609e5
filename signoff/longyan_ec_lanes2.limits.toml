kind = "block"
kit = "sky130hd"
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.389
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 18.778
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# PORT BUDGETS
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.4]
output_ns = [0.0, 9.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# IR DROP
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_output_interval_cycles"
min = 13.0
max = 13.0

[[goal]]
figure = "bench_latency_cycles"
max = 8320

# OUTLINE
# About 0.647 mm2 of starting cells at LANES = 2 (the first synthesis at
# LANES = 2, 0.615 mm2, with the scan swap at 6.24 um2 a flop, less the
# 0.032 mm2 that the four-lane design later saved in the shared units) at
# the specification's 56% starting utilization, with the 10 SRAMs
# (2.564 mm2), their 5 um keep-outs (0.104 mm2) and a 5.5 um core margin,
# give a 3:2 die of about 3.87 mm2.
[[goal]]
figure = "die_area_um2"
max = 3890000
