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

**Release 1.1, signed off.** In a fresh clone with `build/` on a new empty
folder, the Makefile rebuilt the block from synthesis to GDS on a host of 15
cores and 47 GiB (AMD EPYC), and `make signoff SIGNOFF_ARGS=--record` then
built the hand-off views and ran `signoff run signoff/nashira_rtu.toml`:
SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults
and record not applicable in that clone). Every own script that it runs after
the command passed, with every fault case caught. On the same database,
`signoff run signoff/nashira_rtu.toml --release`, run at commit fc521e5 in a
checkout with the lock beside it, passed every release bar: SIGNOFF PASS, 29
checks passed, lock and record among them. This is the release 1.1 run (runs/12). Its stages up to
detailed placement ran at commit 0f01020 and the stages from the clock tree on,
the sign-off and the own scripts at commit 78548e5; the later commits up to the
release touch no stage input. The figures below come from that run. The whole
rebuild took about 8,130 s from an empty folder (7,031 s of it in
`make signoff`); release 1.0's clean rebuild took 14,712 s on another host
(runs/08, correction). A clean rebuild on another host can give figures a few
ps from the recorded ones, because the clock-tree stage does not repeat across
hosts (runs/08, runs/10); the release 1.0 rebuild on another host landed within
the tolerance of the sign-off record (runs/08, correction).

| release | commit | what it holds |
|---|---|---|
| 1.0 | ae6e84c | the first signed-off block |
| 1.1 | acf6618, tagged `v1.1` | register-file clocks gated, scan stitched clock gate by clock gate, clock tree without dummy loads, stream input registers clocked early, global placement without the routability mode |

A fresh clone shows no tags, so the commit is the reference; release 1.0 stays
buildable from ae6e84c.

Release 1.1 against release 1.0 (runs/12):

| figure | release 1.0 | release 1.1 |
|---|---|---|
| placed standard cells | 81,404 | 74,758 |
| hold buffers | 8,399 | 2,841 |
| clock-tree buffers / dummy loads | 1,700 / 1,089 | 1,699 / 0 |
| power at full load, TT (estimate) | 76.44 mW | 66.65 mW |
| power at idle, TT, by sign-off over the idle window (estimate) | not run | 14.30 mW, 12.00 of it the 1.5 mW per register file that sign-off adds |
| register files at idle, by their model (estimate) | 37.63 mW | 1.03 mW |
| standard cells at idle, TT | 1.44 mW | 1.23 mW |
| setup slack at SS | +77.6 ps | +36.8 ps |
| CI from a fresh clone | 1,628 s | 1,097 s |

Closed:

- The specification, the interface, the review of the plan (with the review of
  the register-file clock gates) and the reference model, with the model's own
  tests.
- The RTL at full size (eight accumulator lanes), frozen at commit 19d3ba5
  and changed once after freeze, for release 1.1: each bank's `wclk` and
  `rclk` now come from their own clock gates, because the register files drew
  about 37.6 mW by their model at idle, as at full load, against the
  requirement of clock gating throughout. Its testbench is the released one,
  unchanged: 12 runs pass on the RTL and in gate simulation of the synthesized
  and final netlists, with 100% line and 99.3% branch coverage and 30 of 30
  and 18 of 20 mutants caught.
- The layout: scan (eight chains stitched clock gate by clock gate, and a
  lockup latch), clock trees, routing, the scripted hold repair on the
  extracted routed database, the chip grid on M8 and M9, the final database,
  GDS and hand-off views, each made by a stage that `make signoff` runs in
  order from a clean checkout.
- Every check of the `signoff` command in both modes at every corner, and
  the goals: 16-cycle transposed and reduced tiles, 32 cycles for 16 rows of
  an accumulation, and the die area frozen at RTL freeze.
- The aims of release 1.1 for placed cells (74,758, at most 75,000), the
  register files' idle power (1.03 mW by the model, at most 2 mW, estimate),
  idle standard-cell power (1.23 mW, no higher than 1.44 mW) and CI time
  (1,097 s, at most 1,200 s).
- The project's own floorplan, scan, SLVT, path, reset, scan shift and
  idle-power scripts, each seen to fail on a damaged input (`make signoff`
  runs the fault cases too).
- The hand-off views, read back as an integrator would (runs/07, runs/12), and
  the integration notes.

Open, and the known limits of this release:

- The release 1.1 aim of at most 2,000 hold buffers is missed: 2,841 remain,
  1,878 of them on the stream inputs, whose minimum input delay is 0 from the
  mean clock arrival. The ingress registers are clocked one tree stage early,
  which gains 10 ps at FF; a second stage would take them out of the 58.8 ps
  port-register window at SS (runs/10, runs/12). Listed in `signoff/pending`
  as `aim:hold_buffers`.
- What the sign-off checks themselves leave out, in their own notes: the DRC
  deck runs on a sample of the die's windows and does not judge the rules
  that stock blocks break too; ASAP7 has no LVS deck, so LVS traces metal and
  vias to the cells' pins; equivalence and the RTL comparison hold with
  `scan_en` at 0 only; glitch power is left out.
- Timing, power and IR drop through the register files rest on their
  typical-only model and are estimates.
- The Liberty models are optimistic at the ports by up to 48 ps (AXI input
  setup, SS; `scripts/read_views.sh`, runs/12), because they carry no on-chip variation inside the block and
  an ideal clock edge. Paths across the ports must be closed in flat timing
  at the chip (integration notes, section Hand-off constraints and timing
  models).
- Two mutants survive, and no test at the ports can see them (runs/08,
  runs/12): a drain clock gate whose enable is held on (it loads only while
  the result is masked), and the sequencer's last-group flag inverted in
  every cycle (it flips an even number of times in a group, so it is true
  again whenever it is read).
- Scan cannot test the 16 clock gates in front of the register files, which
  are black boxes to the chains (design review R11-3).
- The ECO stage stopped on one pin without access point (DRT-1231) in every
  release 1.0 run and converged on its retry. The release 1.1 layout does not
  meet it, and its ECO routed on the first attempt. A rule at the cause that
  the router's tile edges suggest routed the release 1.1 ECO with 198 rerouted
  nets instead of 1,148, but was not shown on the release 1.0 case and is not
  in this release (runs/11).
- The clock-tree stage repeats byte for byte on one host at any thread count,
  but not across hosts (runs/08, runs/10), so every later stage follows the
  host too.

## RTL freeze

The RTL is frozen at commit 19d3ba5, with eight accumulator lanes. It
synthesizes to 70,149 cells and 11,312 um2, of which 2,202 um2 are the eight
register files. At 53% starting utilization with scan flops the core is
131.6 x 175.0 um (height over width 1.33, long sides west and east) inside a
die of 135.9 x 179.3 um. Later RTL changes need a reason from a report, a
review finding or a failing test. The one change since, at commit 8992808 for
release 1.1, gates each register file's `wclk` and `rclk` by its own enables,
for the idle power figure above; it adds 16 clock gates and synthesizes to
70,165 cells and 11,316 um2 in the synthesis report.

## Targets and measured results

Figures are from the release 1.1 run (runs/12) on the final database built in
a fresh clone, except where a row names another run. Figures that rest on the
register files' typical-only model are marked as estimates.

| target (specification) | measured | run |
|---|---|---|
| 850 MHz at SS, setup slack at least 0 | +36.8 ps at SS, +185.7 ps at TT, +261.4 ps at FF, extracted | sign-off `slack`, runs/12 |
| hold met at every corner | +18.0 ps at SS, +13.6 ps at TT, +7.2 ps at FF, in both modes | sign-off `slack`, runs/12 |
| scan shift at 100 MHz | setup +4.69 ns at SS, hold as above | sign-off `slack`, mode shift, runs/12 |
| uncertainty 35 ps setup, 8 ps hold; 5% derates | in both SDCs; no easier than the specification | sign-off `sdc`, runs/12 |
| stream ports: inputs 590 ps, outputs 530 ps, from the mean clock arrival | port registers within 42.2 ps of the mean `clk` arrival at SS, 32.3 at TT, 27.1 at FF (limit 58.8 ps) | sign-off `clocks`, `sdc`, runs/12 |
| AXI4-Lite ports 940 ps | port registers within 6.0 ps of the mean `axi_clk` arrival at SS | sign-off `clocks`, `sdc`, runs/12 |
| clock slew at most 60 ps at TT | 42.9 ps | sign-off `clocks`, runs/12 |
| one row in and out per cycle: 16-cycle tiles | 16 cycles per transposed tile (stride 3), 16 per reduced tile | sign-off `goals`, test=workload, runs/12 |
| eight lanes: 16 rows of an accumulation in 32 cycles | 32 cycles | sign-off `goals`, test=workload, runs/12 |
| results bit-exact with the reference model | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from three random starts and from all ones | sign-off `bench`, `gatesim`, runs/12 |
| SLVT at most 25% of cells | 0.00% (3 of 74,013) | `scripts/check_slvt.tcl`, runs/12 |
| idle power at most 15% of full load at TT | 4.83% (standard cells, extracted parasitics: 1.23 of 25.38 mW) | `scripts/idle_ratio.sh`, runs/12 |
| static IR drop at most 3% per rail | VDD 1.20% (8.4 mV), VSS 2.09% (14.6 mV), estimate, taken with each register file at its model's power plus 1.5 mW (5.15 mW), above the specification's 1.5 mW, so on the conservative side | sign-off `ir`, runs/12 |
| power at the workload | 66.65 mW at TT, estimate: 25.46 mW standard cells, 29.19 mW register files by their model, 12.00 mW added by sign-off (8 x 1.5 mW); at idle 14.30 mW: 1.26, 1.03 and 12.00 mW | sign-off `power`, over the load and the idle window, runs/12 |
| starting utilization 53% | 53.6%; 56.8% in the final database | `scripts/check_floorplan.tcl`, runs/12 |
| rectangle, aspect 1 to 1.5, long sides west and east | core 131.6 x 175.0 um, 1.33; die 24,367 um2 (goal at most 24,400) | `scripts/check_floorplan.tcl`, sign-off `goals`, runs/12 |
| scan: eight chains, full scan, clock gating | 8 chains of 1,450 or 1,451 flops, one lockup latch, 239 clock gates; shift simulation passes on the final netlist | `scripts/scan_shift.sh`, runs/12 |
| signals on M1 to M7, M8 and M9 for the grid | signals M2 to M7, supply pins on M9; no net above M7 | sign-off `routing`, runs/12 |
| DRC and LVS clean | DRC passes on the windows that the deck samples; LVS by tracing metal, no deck | sign-off `drc`, `lvs`, runs/12 |
| about 80,000 placed cells (corrected planned size) | 74,758 in the final database; 70,165 synthesized | `scripts/cell_breakdown.tcl`, runs/12 |
| accumulator loop slack, reported | +300.3 ps at SS, extracted | `scripts/report_paths.tcl`, runs/12 |
| stall path slack, reported | +399.0 ps at SS, extracted | `scripts/report_paths.tcl`, runs/12 |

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
run). On one host the clock tree at 4 and 8 threads gave the same database
byte for byte (runs/10), and global routing at 8 and 10 threads gave the same
route (runs/08); on another host the clock tree differs (runs/08, correction).

`make ci` (what `.ci/run` calls) took 1,097 s in a fresh clone with an empty
HOME at commit a75c475, whose CI inputs are those of release 1.1 (runs/12):
synthesis 182 s, global placement 711 s, detailed placement 81 s, with the
bench, coverage and mutants (385 s) beside the flow. Run again the same way at
commit 01b1e0e, alone on the host, `.ci/run` took 1,086 s (global placement
664 s): "ci: 8 passed, 0 failed". Global placement, mostly
on one thread in its first timing-driven pass, sets the time (runs/09).
`make signoff` from an empty folder takes about 8,130 s on 15 cores (runs/12).

`signoff/pending` holds one row, `aim:hold_buffers`, the project's own key for
the missed hold-buffer aim of release 1.1; no check of the command is pending.
