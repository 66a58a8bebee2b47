# Nashira-RTU

Nashira-RTU is the streaming reduction-and-transpose unit of a reconfigurable
dataflow processor, built as one flat ASAP7 hard macro (`nashira_rtu`) for
850 MHz at SS (0.63 V, 100 C). Rows of 16 binary32 lanes arrive on a 512-bit
valid/ready stream on the west edge, pass through eight 128x64 register-file
banks, and leave on an identical stream on the east edge, either transposed in
16x16 tiles, summed across lanes by a fused 16-input adder tree, or summed down
the stream by eight two-column accumulator lanes. Jobs are queued over a 32-bit
AXI4-Lite target on the south edge. The results match the Python reference
model in `model/` bit for bit.

![Final layout, signal metals M2 to M7 only: banks 0 to 3 in the west column, 4 to 7 in the east column, logic in the east region](doc/layout.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the
chip integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

**Nashira-RTU is signed off: `signoff run signoff/nashira_rtu.toml` ends
with SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults
and record not applicable) on commit 4984512, run by `make signoff` on the
final database.** The project's own scripts that `make signoff` runs after
it pass, except one fault case of the idle-ratio script, listed below. The
full-size design (eight accumulator lanes) is routed with no violation on its
designed floorplan and meets timing in both modes at every corner with
extracted parasitics. One item of the specification is not met and stays
open below: the placed cell count. The figures below come from the RTL of
commit 19d3ba5 and the flow of commit 2d37403, in the runs that each row
names.

Closed:

- The specification, the interface, the review of the plan and the reference
  model, with the model's own tests.
- The RTL at full size and its testbench: 12 runs pass on the RTL and in gate
  simulation of the synthesized and final netlists, with 100% line and 99.3%
  branch coverage and 29 of 30 and 18 of 20 mutants caught.
- The layout: scan (eight chains and a lockup latch), clock trees, routing,
  the scripted hold repair on the extracted routed database, the chip grid on
  M8 and M9, the final database, GDS and hand-off views, each made by a
  stage that `make signoff` runs in order from a clean checkout. The
  whole chain has not yet been run from an empty build folder in one go:
  the stages after routing ran on the routed database of the earlier runs,
  whose content stamps match the committed scripts.
- Every check of the `signoff` command in both modes at every corner:
  timing, clocks and port skew, electrical rules, constraints, equivalence
  with the synthesized netlist and the RTL, crossings, structure, placement,
  grid, routing, power, static IR drop, DRC and LVS (runs/05).
- The project's own floorplan, scan, SLVT, path, reset, scan shift and
  idle-power scripts, each seen to fail on a damaged input.

Open:

- The block has 81,409 placed cells after hold repair (69,299 after
  placement) against the planned 50,000, with eight accumulator lanes, the
  fewest that the specification accepts (runs/01, runs/05). It stands in
  `signoff/pending`.
- What the sign-off checks themselves leave out, in their own notes: the DRC
  deck runs on 51 of the die's 252 windows (three draws passed, their
  overlap not measured) and does not judge 19 rules that stock blocks break
  too; ASAP7 has no LVS deck, so LVS traces metal and vias
  to the cells' pins; equivalence and the RTL comparison hold with `scan_en`
  at 0 only, and two compare points of the RTL comparison rest on random
  cycles, not a proof; glitch power is left out. Timing, power and IR drop
  through the register files rest on their typical-only model and are
  estimates.
- One fault case of the project's own scripts is missed:
  `tests/faults/idle_ratio.sh` ties every clock-gate enable high, which breaks
  the function (the gates are the registers' load enables), so the idle-ratio
  script stops on the failing workload instead of on the ratio. The script is
  seen to fail on the ratio with `tests/faults/idle_ratio_free_flops.sh`
  (runs/05). `scripts/own_checks.sh` therefore reports one failure.
- Three mutants survive that the bench does not observe at the ports: the
  write clock of one bank inverted, a drain clock gate whose enable is held
  on, and the last-group flag loaded inverted at a job's start. No test has
  been found that reaches them, so they are listed here.

## RTL freeze

The RTL is frozen at commit 19d3ba5, with eight accumulator lanes. It
synthesizes to 70,149 cells and 11,312 um2, of which 2,202 um2 are the eight
register files. At 53% starting utilization with scan flops the core is
131.6 x 175.0 um (height over width 1.33, long sides west and east) inside a
die of 135.9 x 179.3 um. Later RTL changes need a reason from a report, a
review finding or a failing test.

## Targets and measured results

Figures are from the final database of commit 2d37403 (the sign-off groups
and own scripts of runs/05) and the whole sign-off run of commit 4984512,
except where a row names another run. Figures that rest on the register
files' typical-only model are marked as estimates.

| target (specification) | measured | run |
|---|---|---|
| 850 MHz at SS, setup slack at least 0 | +75.3 ps at SS (`in_valid` to an ingress clock gate), +211.9 ps at TT, +282.3 ps at FF, extracted | sign-off `slack`, runs/05 |
| hold met at every corner | +15.1 ps at SS, +10.7 ps at TT, +7.6 ps at FF, in both modes | sign-off `slack`, runs/05 |
| scan shift at 100 MHz | setup +4.66 ns at SS, hold as above | sign-off `slack`, mode shift |
| uncertainty 35 ps setup, 8 ps hold; 5% derates | in both SDCs; no easier than the specification | sign-off `sdc` |
| stream ports: inputs 590 ps, outputs 530 ps, from the mean clock arrival | port registers within 43.9 ps of the mean `clk` arrival at SS (limit 58.8 ps) | sign-off `clocks`, `sdc` |
| AXI4-Lite ports 940 ps | port registers within 5.7 ps of the mean `axi_clk` arrival at SS | sign-off `clocks`, `sdc` |
| clock slew at most 60 ps at TT | 40.3 ps | sign-off `clocks` |
| one row in and out per cycle: 16-cycle tiles | 16 cycles per transposed tile (stride 3), 16 per reduced tile | sign-off `goals`, test=workload |
| results bit-exact with the reference model | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from three random starts and from all ones | sign-off `bench`, `gatesim` |
| SLVT at most 25% of cells | 0.70% (568 of 80,664) | `scripts/check_slvt.tcl`, runs/05 |
| idle power at most 15% of full load at TT | 5.44% (standard cells, extracted parasitics) | `scripts/idle_ratio.sh`, runs/05 |
| static IR drop at most 3% per rail | VDD 1.43% (10.0 mV), VSS 2.40% (16.8 mV), estimate | sign-off `ir`, runs/05 |
| power at the workload | 76.3 mW at TT, estimate | sign-off `power`, runs/05 |
| starting utilization 53% | 53.5%; 59.0% in the final database | `scripts/check_floorplan.tcl`, runs/02 |
| rectangle, aspect 1 to 1.5, long sides west and east | core 131.6 x 175.0 um, 1.33 | runs/02 |
| scan: eight chains, full scan, clock gating | 8 chains of 1,450 or 1,451 flops, one lockup latch, 223 clock gates; shift simulation passes on the final netlist | runs/03, runs/05 |
| signals on M1 to M7, M8 and M9 for the grid | signals M2 to M7, supply pins on M9; no net above M7 | sign-off `routing` |
| DRC and LVS clean | DRC passes on the windows that the deck samples; LVS by tracing metal, no deck | sign-off `drc`, `lvs` |
| about 50,000 placed cells | 69,299 placed, 81,409 in the final database (8,053 hold buffers with clock-tree and repair buffers); open | runs/02, runs/05 |
| accumulator loop slack, reported | +305.0 ps at SS, extracted | `scripts/report_paths.tcl`, runs/05 |
| stall path slack, reported | +467.5 ps at SS, extracted | `scripts/report_paths.tcl`, runs/05 |

## Tools

The project needs the machine's installed tools and nothing else from outside
its own checkout: the `signoff` command (the sign-off of this block), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and GNU make.
`build/` holds every generated file and is never committed.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants, the flow through placement, the early constraint check, the floorplan, scan, SLVT and reset checks |
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` | flow stages up to detailed placement; each stage reruns only when its inputs' content changes |
| `make cts`, `groute`, `route`, `eco`, `grid`, `final`, `views`, `image` | clock tree, global and detailed routing, the scripted ECO on the extracted routed database, the chip grid on M8 and M9, the final database and GDS, the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order) and the layout picture |
| `make signoff` | rebuilds everything and runs `signoff run signoff/nashira_rtu.toml` with the project's own scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

`THREADS` sets the thread count of the stages through placement (default 4, 6 in CI) and `PNR_THREADS` that of the later stages (default 8), so that runs repeat exactly.
