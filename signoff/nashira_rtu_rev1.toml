include = "signoff/nashira_rtu_rev1.limits.toml"
design = "build/rev1/design.json"
patience = 4

[files]
synth = "build/rev1/nashira_rtu/1_synth.v"
odb = "build/rev1/nashira_rtu/7_final.odb"
gds = "build/rev1/nashira_rtu/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nashira_rtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nashira_rtu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken through its own two-flop synchronizer"

[power]
workload = "+test=workload +cases=build/rev1/src/tests/cases"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# bump points on every M9 strap of the rail under each 16 um pad, bumps 50 um
# apart for each rail;
# the two lines below are written by scripts/bump_sources.py
sources.VDD = [["M9", 11.66, 19.0], ["M9", 11.66, 25.0], ["M9", 11.66, 31.0], ["M9", 16.66, 19.0], ["M9", 16.66, 25.0], ["M9", 16.66, 31.0], ["M9", 21.66, 19.0], ["M9", 21.66, 25.0], ["M9", 21.66, 31.0], ["M9", 11.66, 69.0], ["M9", 11.66, 75.0], ["M9", 11.66, 81.0], ["M9", 16.66, 69.0], ["M9", 16.66, 75.0], ["M9", 16.66, 81.0], ["M9", 21.66, 69.0], ["M9", 21.66, 75.0], ["M9", 21.66, 81.0], ["M9", 11.66, 119.0], ["M9", 11.66, 125.0], ["M9", 11.66, 131.0], ["M9", 16.66, 119.0], ["M9", 16.66, 125.0], ["M9", 16.66, 131.0], ["M9", 21.66, 119.0], ["M9", 21.66, 125.0], ["M9", 21.66, 131.0], ["M9", 11.66, 169.0], ["M9", 11.66, 175.0], ["M9", 16.66, 169.0], ["M9", 16.66, 175.0], ["M9", 21.66, 169.0], ["M9", 21.66, 175.0], ["M9", 61.66, 19.0], ["M9", 61.66, 25.0], ["M9", 61.66, 31.0], ["M9", 66.66, 19.0], ["M9", 66.66, 25.0], ["M9", 66.66, 31.0], ["M9", 71.66, 19.0], ["M9", 71.66, 25.0], ["M9", 71.66, 31.0], ["M9", 61.66, 69.0], ["M9", 61.66, 75.0], ["M9", 61.66, 81.0], ["M9", 66.66, 69.0], ["M9", 66.66, 75.0], ["M9", 66.66, 81.0], ["M9", 71.66, 69.0], ["M9", 71.66, 75.0], ["M9", 71.66, 81.0], ["M9", 61.66, 119.0], ["M9", 61.66, 125.0], ["M9", 61.66, 131.0], ["M9", 66.66, 119.0], ["M9", 66.66, 125.0], ["M9", 66.66, 131.0], ["M9", 71.66, 119.0], ["M9", 71.66, 125.0], ["M9", 71.66, 131.0], ["M9", 61.66, 169.0], ["M9", 61.66, 175.0], ["M9", 66.66, 169.0], ["M9", 66.66, 175.0], ["M9", 71.66, 169.0], ["M9", 71.66, 175.0], ["M9", 111.66, 19.0], ["M9", 111.66, 25.0], ["M9", 111.66, 31.0], ["M9", 116.66, 19.0], ["M9", 116.66, 25.0], ["M9", 116.66, 31.0], ["M9", 121.66, 19.0], ["M9", 121.66, 25.0], ["M9", 121.66, 31.0], ["M9", 111.66, 69.0], ["M9", 111.66, 75.0], ["M9", 111.66, 81.0], ["M9", 116.66, 69.0], ["M9", 116.66, 75.0], ["M9", 116.66, 81.0], ["M9", 121.66, 69.0], ["M9", 121.66, 75.0], ["M9", 121.66, 81.0], ["M9", 111.66, 119.0], ["M9", 111.66, 125.0], ["M9", 111.66, 131.0], ["M9", 116.66, 119.0], ["M9", 116.66, 125.0], ["M9", 116.66, 131.0], ["M9", 121.66, 119.0], ["M9", 121.66, 125.0], ["M9", 121.66, 131.0], ["M9", 111.66, 169.0], ["M9", 111.66, 175.0], ["M9", 116.66, 169.0], ["M9", 116.66, 175.0], ["M9", 121.66, 169.0], ["M9", 121.66, 175.0]]
sources.VSS = [["M9", 24.16, 44.0], ["M9", 24.16, 50.0], ["M9", 24.16, 56.0], ["M9", 29.16, 44.0], ["M9", 29.16, 50.0], ["M9", 29.16, 56.0], ["M9", 34.16, 44.0], ["M9", 34.16, 50.0], ["M9", 34.16, 56.0], ["M9", 24.16, 94.0], ["M9", 24.16, 100.0], ["M9", 24.16, 106.0], ["M9", 29.16, 94.0], ["M9", 29.16, 100.0], ["M9", 29.16, 106.0], ["M9", 34.16, 94.0], ["M9", 34.16, 100.0], ["M9", 34.16, 106.0], ["M9", 24.16, 144.0], ["M9", 24.16, 150.0], ["M9", 24.16, 156.0], ["M9", 29.16, 144.0], ["M9", 29.16, 150.0], ["M9", 29.16, 156.0], ["M9", 34.16, 144.0], ["M9", 34.16, 150.0], ["M9", 34.16, 156.0], ["M9", 74.16, 44.0], ["M9", 74.16, 50.0], ["M9", 74.16, 56.0], ["M9", 79.16, 44.0], ["M9", 79.16, 50.0], ["M9", 79.16, 56.0], ["M9", 84.16, 44.0], ["M9", 84.16, 50.0], ["M9", 84.16, 56.0], ["M9", 74.16, 94.0], ["M9", 74.16, 100.0], ["M9", 74.16, 106.0], ["M9", 79.16, 94.0], ["M9", 79.16, 100.0], ["M9", 79.16, 106.0], ["M9", 84.16, 94.0], ["M9", 84.16, 100.0], ["M9", 84.16, 106.0], ["M9", 74.16, 144.0], ["M9", 74.16, 150.0], ["M9", 74.16, 156.0], ["M9", 79.16, 144.0], ["M9", 79.16, 150.0], ["M9", 79.16, 156.0], ["M9", 84.16, 144.0], ["M9", 84.16, 150.0], ["M9", 84.16, 156.0], ["M9", 124.16, 44.0], ["M9", 124.16, 50.0], ["M9", 124.16, 56.0], ["M9", 129.16, 44.0], ["M9", 129.16, 50.0], ["M9", 129.16, 56.0], ["M9", 124.16, 94.0], ["M9", 124.16, 100.0], ["M9", 124.16, 106.0], ["M9", 129.16, 94.0], ["M9", 129.16, 100.0], ["M9", 129.16, 106.0], ["M9", 124.16, 144.0], ["M9", 124.16, 150.0], ["M9", 124.16, 156.0], ["M9", 129.16, 144.0], ["M9", 129.16, 150.0], ["M9", 129.16, 156.0]]

# structure of the final netlist

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch where the one chain that crosses passes from axi_clk flops to clk flops (Nashira-RTU integration notes, section Scan), so that the chain shifts across the two clock trees without a hold race"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the target answers only OKAY (00) or SLVERR (10), so bit 0 of both responses is always 0 (Nashira-RTU interface, section AXI4-Lite target)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored (Nashira-RTU interface, section AXI4-Lite target)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 15 of any register (Nashira-RTU interface, section Register map), so the upper half-word of write data and its two strobes are read by nothing"

# scan ports in functional mode get the stream budgets, since the chain
# neighbours sit one fabric hop away like the stream neighbours
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.53]

# scan shift: every port has 4.0 ns of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# revision 1 changes the frozen layout in metal alone: cells, pins, outline,
# M7 and the chip grid on M8 and M9 stay, with their vias
[frozen]
start = "build/nashira_rtu/7_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "revision 1 changes the release 1.2 layout in metal alone, on its spare cells (Nashira-RTU specification, section Revisions)"

# the change keeps the frozen design's setup margin at the slow corner
[[goal]]
figure = "setup_slack_ns"
min = 0.060
