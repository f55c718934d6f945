# Tulip-FBC speed grade for LPDDR5X-8533, from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells, as for the base grade

[limits]
ir_drop_pct = 3.0              # static drop on each rail, share of the supply

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # grid straps on M8 and M9

# SRAM power of the base grade (1.5 and 0.6 mW at 937.5 MHz) scaled to 1,066.7 MHz, rounded up
[power]
macro_mw.fakeram_256x128 = 1.71
macro_mw.fakeram7_256x32 = 0.69
macro_mw.fakeregfile_128x64 = 0.69

# clocks: core 1,066.7 MHz (8,533 MT/s divided by eight) and ring 100 MHz in func, both 100 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9375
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

# port budgets in func, against the mean clock arrival at the registers; the base grade's, unchanged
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

# throughput and latency from the testbench's workload run, in cycles as for the base grade
[[goal]]
figure = "bench_enc_line_cycles"
max = 256

[[goal]]
figure = "bench_dec_line_cycles"
max = 256

[[goal]]
figure = "bench_dec_latency_cycles"
max = 12

# a drop-in for the base grade: the same die, 294.624 x 196.56 um
[[goal]]
figure = "die_area_um2"
max = 57912
