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

![Placed and routed Nashira-RTU, standard cells coloured by unit, banks 0 to 7 outlined](doc/layout.png)

Release layout by unit, drawn by `make image`: ingress blue, write butterfly orange, bank registers brown, read butterfly red, transpose buffer teal, adder tree green, accumulator lanes yellow, drain and egress purple, sequencer pink, AXI target navy, buffers grey, pins on the die edge.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the
chip integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

**Release 1.0, signed off.** In a fresh clone with an empty build folder,
the Makefile rebuilt the block from synthesis to GDS, and
`make signoff SIGNOFF_ARGS=--record` then built the hand-off views and ran
`signoff run signoff/nashira_rtu.toml`: SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and
record not applicable). Every own script that it runs after the command
passed. On the same database, with those figures recorded in
`runs/signoff.csv`, `signoff run signoff/nashira_rtu.toml --release` passed
every release bar (29 checks passed). This is the release run (runs/08). Its
flow stages ran at commit 6a14187 and its views, picture, sign-off and own
scripts at commit bb79605, whose changes touch no input of the stages from
synthesis to the final database. The figures below come from that run.
Release 1.0 is tagged `v1.0`. `signoff/pending` is empty.

Closed:

- The specification, the interface, the review of the plan and the reference
  model, with the model's own tests.
- The RTL at full size (eight accumulator lanes), frozen at commit 19d3ba5,
  and its testbench: 12 runs pass on the RTL and in gate simulation of the
  synthesized and final netlists, with 100% line and 99.3% branch coverage
  and 29 of 30 and 18 of 20 mutants caught.
- The layout: scan (eight chains and a lockup latch), clock trees, routing,
  the scripted hold repair on the extracted routed database, the chip grid on
  M8 and M9, the final database, GDS and hand-off views, each made by a
  stage that `make signoff` runs in order from a clean checkout.
- Every check of the `signoff` command in both modes at every corner, and
  the goals: 16-cycle transposed and reduced tiles, 32 cycles for 16 rows of
  an accumulation, and the die area frozen at RTL freeze.
- The planned size, corrected to about 70,000 synthesized and 80,000 placed
  cells at eight lanes (specification, section Size), with the cells by unit
  and the cells that the flow adds counted by `scripts/cell_breakdown.tcl`
  (runs/06).
- The project's own floorplan, scan, SLVT, path, reset, scan shift and
  idle-power scripts, each seen to fail on a damaged input (`make signoff`
  runs the fault cases too).
- The hand-off views, read back as an integrator would (runs/07), and the
  integration notes.

Open, and the known limits of this release:

- What the sign-off checks themselves leave out, in their own notes: the DRC
  deck runs on 51 of the die's 252 windows and does not judge 19 rules that
  stock blocks break too; ASAP7 has no LVS deck, so LVS traces metal and vias
  to the cells' pins; equivalence and the RTL comparison hold with `scan_en`
  at 0 only; glitch power is left out.
- Timing, power and IR drop through the register files rest on their
  typical-only model and are estimates.
- The Liberty models are optimistic at the ports by up to 42 ps (input
  setup, SS), because they carry no on-chip variation inside the block and
  an ideal clock edge. Paths across the ports must be closed in flat timing
  at the chip (integration notes, section Hand-off constraints and timing
  models).
- Three mutants survive, and no test at the ports can see them (runs/08): a
  bank's write clock inverted (the write registers hold for the whole cycle,
  so the same writes happen half a cycle earlier), a drain clock gate whose
  enable is held on (it loads only while the result is masked), and the
  sequencer's last-group flag inverted in every cycle (it flips an even
  number of times in a group, so it is true again whenever it is read).
- The block has 81,404 placed cells against the first estimate of about
  50,000, within the corrected planned size. 8,399 of them are hold buffers,
  most on scan chain links that cross between clock-gate subtrees and on the
  stream inputs (runs/06). Stitching the chains by clock gate would remove
  most of the first kind; this release does not do it.
- CI takes about 27 minutes (1,628 s in a fresh clone) against an aim of 20.
  Global placement, mostly on one thread, is half of it (runs/08).

## RTL freeze

The RTL is frozen at commit 19d3ba5, with eight accumulator lanes. It
synthesizes to 70,149 cells and 11,312 um2, of which 2,202 um2 are the eight
register files. At 53% starting utilization with scan flops the core is
131.6 x 175.0 um (height over width 1.33, long sides west and east) inside a
die of 135.9 x 179.3 um. Later RTL changes need a reason from a report, a
review finding or a failing test.

## Targets and measured results

Figures are from the release run (runs/08) on the final database built in a
fresh clone, except where a row names another run. Figures that rest on the
register files' typical-only model are marked as estimates.

| target (specification) | measured | run |
|---|---|---|
| 850 MHz at SS, setup slack at least 0 | +77.6 ps at SS, +215.0 ps at TT, +283.4 ps at FF, extracted | sign-off `slack`, runs/08 |
| hold met at every corner | +22.9 ps at SS, +13.3 ps at TT, +7.3 ps at FF, in both modes | sign-off `slack`, runs/08 |
| scan shift at 100 MHz | setup +4.66 ns at SS, hold as above | sign-off `slack`, mode shift, runs/08 |
| uncertainty 35 ps setup, 8 ps hold; 5% derates | in both SDCs; no easier than the specification | sign-off `sdc`, runs/08 |
| stream ports: inputs 590 ps, outputs 530 ps, from the mean clock arrival | port registers within 43.1 ps of the mean `clk` arrival at SS (limit 58.8 ps) | sign-off `clocks`, `sdc`, runs/08 |
| AXI4-Lite ports 940 ps | port registers within 5.8 ps of the mean `axi_clk` arrival at SS | sign-off `clocks`, `sdc`, runs/08 |
| clock slew at most 60 ps at TT | 40.1 ps | sign-off `clocks`, runs/08 |
| one row in and out per cycle: 16-cycle tiles | 16 cycles per transposed tile (stride 3), 16 per reduced tile | sign-off `goals`, test=workload, runs/08 |
| eight lanes: 16 rows of an accumulation in 32 cycles | 32 cycles | sign-off `goals`, test=workload, runs/08 |
| results bit-exact with the reference model | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from three random starts and from all ones | sign-off `bench`, `gatesim`, runs/08 |
| SLVT at most 25% of cells | 0.70% (568 of 80,659) | `scripts/check_slvt.tcl`, runs/08 |
| idle power at most 15% of full load at TT | 5.42% (standard cells, extracted parasitics) | `scripts/idle_ratio.sh`, runs/08 |
| static IR drop at most 3% per rail | VDD 1.43% (10.0 mV), VSS 2.40% (16.8 mV), estimate | sign-off `ir`, runs/08 |
| power at the workload | 76.4 mW at TT, estimate | sign-off `power`, runs/08 |
| starting utilization 53% | 53.6%; 59.0% in the final database | `scripts/check_floorplan.tcl`, runs/08 |
| rectangle, aspect 1 to 1.5, long sides west and east | core 131.6 x 175.0 um, 1.33; die 24,367 um2 (goal at most 24,400) | `scripts/check_floorplan.tcl`, sign-off `goals`, runs/08 |
| scan: eight chains, full scan, clock gating | 8 chains of 1,450 or 1,451 flops, one lockup latch, 223 clock gates; shift simulation passes on the final netlist | `scripts/scan_shift.sh`, runs/08 |
| signals on M1 to M7, M8 and M9 for the grid | signals M2 to M7, supply pins on M9; no net above M7 | sign-off `routing`, runs/08 |
| DRC and LVS clean | DRC passes on the windows that the deck samples; LVS by tracing metal, no deck | sign-off `drc`, `lvs`, runs/08 |
| about 80,000 placed cells (corrected planned size) | 81,404 in the final database, 69,299 after placement; 70,149 synthesized | `scripts/cell_breakdown.tcl`, runs/08 |
| accumulator loop slack, reported | +304.6 ps at SS, extracted | `scripts/report_paths.tcl`, runs/08 |
| stall path slack, reported | +472.3 ps at SS, extracted | `scripts/report_paths.tcl`, runs/08 |

## Tools

The project needs the machine's installed tools and nothing else from outside
its own checkout: the `signoff` command (the sign-off of this block), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and GNU make. `build/` holds every generated file and is never
committed.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants, the flow through placement, the early constraint check on the global placement, the floorplan, scan, SLVT and reset checks |
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` | flow stages up to detailed placement; each stage reruns only when its inputs' content changes |
| `make cts`, `groute`, `route`, `eco`, `grid`, `final`, `views`, `image` | clock tree, global and detailed routing, the scripted ECO on the extracted routed database, the chip grid on M8 and M9, the final database and GDS, the hand-off views and the layout picture |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at both corners, stand-alone SDC for `func` and `shift`, and the pin order, in `build/nashira_rtu/views` |
| `make signoff` | rebuilds everything and runs `signoff run signoff/nashira_rtu.toml` with the project's own scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `scripts/read_views.sh` | reads the views back as an integrator would and compares the timing models with the block |

`THREADS` sets the thread count of the stages through placement and
`PNR_THREADS` that of the later stages (both 8 by default, as in the release
run). The clock tree at 4 and 8 threads, and global routing at 8 and 10, gave
the same databases (runs/08).
