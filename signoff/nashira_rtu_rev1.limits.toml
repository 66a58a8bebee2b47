# Nashira-RTU revision 1, metal-only change of the flat hard macro: the same limits from the specification

kind = "block"
kit = "asap7"

# planned size, corrected after trial synthesis at eight accumulator lanes:
# about 70,000 synthesized and 80,000 placed cells, under this ceiling
cells = 100000

# the AXI4-Lite clock is the core clock divided by two at its source, phase-aligned
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

# core clock and AXI4-Lite clock in functional mode, both clocks at 100 MHz in scan shift

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ingress and egress streams, data and handshakes

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.53]

# AXI4-Lite target

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]

# each SRAM is taken as 1.5 mW for power and static IR drop

[power]
macro_mw.fakeregfile_128x64 = 1.5

# signals on M1 to M7, the chip's grid on M8 and M9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one row in and one row out per cycle: a 16x16 tile in 16 cycles after fill

[[goal]]
figure = "bench_transpose_tile_cycles"
max = 16

[[goal]]
figure = "bench_reduce_tile_cycles"
max = 16

# eight accumulator lanes take two cycles a row: 16 rows of a segment in 32 cycles

[[goal]]
figure = "bench_accumulate_tile_cycles"
max = 32

# outline at RTL freeze: 53% starting utilization of the frozen netlist with
# scan flops gives a core of 131.6 x 175.0 um inside a die of 135.9 x 179.3 um

[[goal]]
figure = "die_area_um2"
max = 24400
