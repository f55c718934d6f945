# Tulip-FBC compact derivative, from the specification: the base grade's limits in a smaller slot
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells, as for the base grade

[limits]
ir_drop_pct = 3.0              # static drop on each rail, share of the supply

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # grid straps on M8 and M9

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 0.6
macro_mw.fakeregfile_128x64 = 0.6

# clocks: core 937.5 MHz and ring 100 MHz in func, both 100 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# port budgets in func, against the mean clock arrival at the registers
[[timing.port]]
name = ["enc_pix_*", "dec_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["enc_cmp_*", "dec_cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift, at half the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of the neighbouring blocks, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_enc_line_cycles"
max = 256

[[goal]]
figure = "bench_dec_line_cycles"
max = 256

[[goal]]
figure = "bench_dec_latency_cycles"
max = 12

# the slot: a 1.5:1 die of 268.704 x 179.28 um, 55% starting utilization
[[goal]]
figure = "die_area_um2"
max = 48200
