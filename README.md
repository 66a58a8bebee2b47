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

Release layout by unit, drawn by `make image`: ingress blue, write butterfly orange, bank registers brown, read butterfly red, transpose buffer teal, adder tree green, accumulator lanes yellow, drain and egress purple, sequencer pink, AXI target navy, buffers grey, spare-cell clusters black, pins on the die edge.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the
chip integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

**Release 1.2, signed off.** In a fresh clone at commit 4a79df3 with
`build/` on a new empty folder, `make signoff SIGNOFF_ARGS=--record` rebuilt the
block from synthesis to GDS on a host of 15 cores and 47 GiB (AMD EPYC), built
the hand-off views and ran `signoff run signoff/nashira_rtu.toml`: SIGNOFF
PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable). Every own script
that it runs after the command passed, with every fault case caught. On the
same database, `signoff run signoff/nashira_rtu.toml --release` at commit
af393da, which records the run's figures, passed every release bar:
SIGNOFF PASS, 29 checks passed. This is the release 1.2 run
(runs/13), made by one make at one commit, and the figures below come from it.
The whole rebuild took 5,638 s from an empty folder. A clean rebuild on
another host can give figures a few ps from the recorded ones, because the
clock-tree stage does not repeat across hosts (runs/08, runs/10).

| release | commit | what it holds |
|---|---|---|
| 1.0 | ae6e84c | the first signed-off block |
| 1.1 | acf6618, tagged `v1.1` | register-file clocks gated, scan stitched clock gate by clock gate, clock tree without dummy loads, stream input registers clocked early, global placement without the routability mode |
| 1.2 | 9a9ee6c, tagged `v1.2` (release check at af393da) | timing models that bound the block at every port, 1,386 spare cells for metal-only fixes, hold repair with the kit's delay cells, read clock gates one tree stage lower, a row-half select for each accumulator lane, setup margins aimed at 60 ps after extraction |

A fresh clone shows no tags, so the commit is the reference; releases 1.0 and
1.1 stay buildable from their commits.

Release 1.2 against release 1.1 (runs/13):

| figure | release 1.1 | release 1.2 |
|---|---|---|
| placed standard cells / of them spares | 74,758 / 0 | 74,832 / 1,386 |
| placed cells other than the spares | 74,758 | 73,446 |
| hold buffers | 2,841 | 1,609 |
| clock-tree buffers / dummy loads | 1,699 / 0 | 1,698 / 0 |
| power at full load, TT (estimate) | 66.65 mW | 66.29 mW |
| power at idle, TT, by sign-off over the idle window (estimate) | 14.30 mW | 14.26 mW, 12.00 of it the 1.5 mW per register file that sign-off adds |
| standard cells at idle, TT | 1.23 mW | 1.21 mW |
| setup slack at SS | +36.8 ps | +68.3 ps |
| model optimism at any port, SS and FF | up to 48 ps | none; at most 0.4 ps pessimistic |
| CI from a fresh clone | 1,097 s | 767 s, on a faster host (1,171 s at 0928013 on the host of the trial run) |

Closed:

- The specification, the interface, the review of the plan (with the review of
  the register-file clock gates) and the reference model, with the model's own
  tests.
- The RTL at full size (eight accumulator lanes), frozen at commit 19d3ba5
  and changed twice after freeze: for release 1.1 each bank's `wclk` and
  `rclk` come from their own clock gates, because the register files drew
  about 37.6 mW by their model at idle, as at full load, against the
  requirement of clock gating throughout; for release 1.2 each accumulator
  lane has its own copy of the row-half select, because one flop driving all
  256 column selects set the worst setup path of release 1.1 (runs/13). Its
  testbench is the released one, unchanged: 12 runs pass on the RTL and in
  gate simulation of the synthesized and final netlists, with 100% line and
  99.3% branch coverage and 30 of 30 and 18 of 20 mutants caught.
- The layout: scan (eight chains stitched clock gate by clock gate, and a
  lockup latch), clock trees, spare cells, routing, the scripted hold repair on
  the extracted routed database, the chip grid on M8 and M9, the final
  database, GDS and hand-off views, each made by a stage that `make signoff`
  runs in order from a clean checkout.
- Every check of the `signoff` command in both modes at every corner, and
  the goals: 16-cycle transposed and reduced tiles, 32 cycles for 16 rows of
  an accumulation, and the die area frozen at RTL freeze.
- The aims of release 1.2: models that bound the block (no port optimistic
  by more than 1 ps, at most 0.4 ps pessimistic, against 15 ps),
  spare cells (1.85% of the placed cells, in every unit's region),
  hold buffers (1,609, at most 2,000), placed cells other than the spares
  (73,446, no more than 74,758), setup slack at SS (+68.3 ps, at
  least +60), idle standard-cell power (1.21 mW, no more than 1.23) and
  CI time (767 s, at most 1,200).
- The project's own floorplan, scan, SLVT, path, reset, scan shift,
  idle-power and model read-back scripts, each seen to fail on a damaged input
  (`make signoff` runs the fault cases too).
- The hand-off views, read back as an integrator would (runs/13), and the
  integration notes.

Open, and the known limits of this release:

- What the sign-off checks themselves leave out, in their own notes: the DRC
  deck runs on a sample of the die's windows and does not judge the rules
  that stock blocks break too; ASAP7 has no LVS deck, so LVS traces metal and
  vias to the cells' pins; equivalence and the RTL comparison hold with
  `scan_en` at 0 only; glitch power is left out.
- Timing, power and IR drop through the register files rest on their
  typical-only model and are estimates.
- The Liberty models are exact, within 0.4 ps on the pessimistic side, only
  at the hand-off driver (`BUFx2_ASAP7_75t_L`) and load (10 fF); under another
  load the clock-to-output arcs follow the stock model's slope, and the setup
  and hold values do not follow the input slew. They carry the block's own
  derates, so the chip must keep its derate off them, and they cover `func`
  only; scan shift is closed on the netlist with the SPEF and the `shift` SDC
  (integration notes, section Hand-off constraints and timing models). The
  separate shortest clock-to-output arc relies on OpenSTA keeping two arcs
  that differ only in `sdf_cond`; other timing tools were not tried.
- Two mutants survive, and no test at the ports can see them (runs/08,
  runs/13): a drain clock gate whose enable is held on (it loads only while
  the result is masked), and the sequencer's last-group flag inverted in
  every cycle (it flips an even number of times in a group, so it is true
  again whenever it is read).
- Scan cannot test the 16 clock gates in front of the register files, which
  are black boxes to the chains (design review R11-3), nor the spare cells,
  which are in no chain.
- The tree and global-route stages read hold on the crossings between `clk`
  and `axi_clk` up to 30 ps better than sign-off, because the tree stage
  balances `axi_clk` on its own clock-wire estimate; the ECO stage repairs
  them on extracted parasitics (runs/13).
- The ECO stage stopped on one pin without access point (DRT-1231) in every
  release 1.0 run and converged on its retry. The release 1.1 and 1.2 layouts
  do not meet it. A rule at the cause that the router's tile edges suggest was
  not shown on the release 1.0 case and is not in this release (runs/11).
- One CI measurement, run with the environment emptied (`env -i`), stopped
  in synthesis with ABC waiting on its input; it was not run again that way
  and its cause was not found (runs/13).
- The clock-tree stage repeats byte for byte on one host at any thread count,
  but not across hosts (runs/08, runs/10), so every later stage follows the
  host too.

## RTL freeze

The RTL is frozen at commit 19d3ba5, with eight accumulator lanes. It
synthesizes to 70,149 cells and 11,312 um2, of which 2,202 um2 are the eight
register files. At 53% starting utilization with scan flops the core is
131.6 x 175.0 um (height over width 1.33, long sides west and east) inside a
die of 135.9 x 179.3 um. Later RTL changes need a reason from a report, a
review finding or a failing test. The change at commit 8992808, for release
1.1, gates each register file's `wclk` and `rclk` by its own enables, for the
idle power; it adds 16 clock gates. The change at commit e627c5b, for release
1.2, gives each accumulator lane its own copy of the row-half select
(`select_upper`), for the setup slack (runs/13); it adds 8 flops and
synthesizes to 70,171 cells in the synthesis report.

## Targets and measured results

Figures are from the release 1.2 run (runs/13) on the final database built in
a fresh clone at commit 4a79df3, except where a row names another run.
Figures that rest on the register files' typical-only model are marked as
estimates.

| target (specification) | measured | run |
|---|---|---|
| 850 MHz at SS, setup slack at least 0 | +68.3 ps at SS, +203.7 ps at TT, +279.4 ps at FF, extracted | sign-off `slack`, runs/13 |
| hold met at every corner | +14.8 ps at SS, +13.1 ps at TT, +8.1 ps at FF, in both modes | sign-off `slack`, runs/13 |
| scan shift at 100 MHz | setup +4.69 ns at SS, hold as above | sign-off `slack`, mode shift, runs/13 |
| uncertainty 35 ps setup, 8 ps hold; 5% derates | in both SDCs; no easier than the specification | sign-off `sdc`, runs/13 |
| stream ports: inputs 590 ps, outputs 530 ps, from the mean clock arrival | port registers within 52.6 ps of the mean `clk` arrival at SS, 36.7 at TT, 27.4 at FF (limit 58.8 ps) | sign-off `clocks`, `sdc`, runs/13 |
| AXI4-Lite ports 940 ps | port registers within 6.8 ps of the mean `axi_clk` arrival at SS | sign-off `clocks`, `sdc`, runs/13 |
| clock slew at most 60 ps at TT | 45.2 ps | sign-off `clocks`, runs/13 |
| one row in and out per cycle: 16-cycle tiles | 16 cycles per transposed tile (stride 3), 16 per reduced tile | sign-off `goals`, test=workload, runs/13 |
| eight lanes: 16 rows of an accumulation in 32 cycles | 32 cycles | sign-off `goals`, test=workload, runs/13 |
| results bit-exact with the reference model | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from three random starts and from all ones | sign-off `bench`, `gatesim`, runs/13 |
| SLVT at most 25% of cells | 0.01% (5 of 73,988) | `scripts/check_slvt.tcl`, runs/13 |
| idle power at most 15% of full load at TT | 4.82% (standard cells, extracted parasitics: 1.21 of 25.08 mW) | `scripts/idle_ratio.sh`, runs/13 |
| static IR drop at most 3% per rail | VDD 1.20% (8.4 mV), VSS 2.04% (14.2 mV), estimate, taken with each register file at its model's power plus 1.5 mW, above the specification's 1.5 mW, so on the conservative side | sign-off `ir`, runs/13 |
| power at the workload | 66.29 mW at TT, estimate: 25.09 mW standard cells, 29.20 mW register files by their model, 12.00 mW added by sign-off (8 x 1.5 mW); at idle 14.26 mW: 1.23, 1.03 and 12.00 mW | sign-off `power`, over the load and the idle window, runs/13 |
| starting utilization 53% | 53.6%; 57.4% in the final database | `scripts/check_floorplan.tcl`, runs/13 |
| rectangle, aspect 1 to 1.5, long sides west and east | core 131.6 x 175.0 um, 1.33; die 24,367 um2 (goal at most 24,400) | `scripts/check_floorplan.tcl`, sign-off `goals`, runs/13 |
| scan: eight chains, full scan, clock gating | 8 chains of 1,451 or 1,452 flops, one lockup latch, 239 clock gates; shift simulation passes on the final netlist | `scripts/scan_shift.sh`, runs/13 |
| signals on M1 to M7, M8 and M9 for the grid | signals M2 to M7, supply pins on M9; no net above M7 | sign-off `routing`, runs/13 |
| DRC and LVS clean | DRC passes on the windows that the deck samples; LVS by tracing metal, no deck | sign-off `drc`, `lvs`, runs/13 |
| about 80,000 placed cells (corrected planned size) | 74,832 in the final database, 1,386 of them spares; 70,171 synthesized | `scripts/cell_breakdown.tcl`, runs/13 |
| accumulator loop slack, reported | +315.7 ps at SS, extracted | `scripts/report_paths.tcl`, runs/13 |
| stall path slack, reported | +413.3 ps at SS, extracted | `scripts/report_paths.tcl`, runs/13 |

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
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` | flow stages up to detailed placement, the spare cells included; each stage reruns only when its inputs' content changes |
| `make cts`, `groute`, `route`, `eco`, `grid`, `final`, `views`, `image` | clock tree, global and detailed routing, the scripted ECO on the extracted routed database, the chip grid on M8 and M9, the final database and GDS, the hand-off views and the layout picture |
| `make views` | GDS, LEF, Liberty at SS and FF calibrated to the block, netlist, SPEF at both corners, stand-alone SDC for `func` and `shift`, the pin order and the spare-cell list, in `build/nashira_rtu/views` |
| `make signoff` | rebuilds everything and runs `signoff run signoff/nashira_rtu.toml` with the project's own scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `scripts/read_views.sh` | reads the views back as an integrator would, compares the timing models with the block at every port and fails on more than 1 ps of optimism |
| `scripts/cell_breakdown.tcl`, `scripts/hold_paths.tcl` | cells by kind (spares apart) and hold buffers by cause, on the final database |

`THREADS` sets the thread count of the stages through placement and
`PNR_THREADS` that of the later stages (both 8 by default, as in the release
run). On one host the clock tree at 4 and 8 threads gave the same database
byte for byte (runs/10), and global routing at 8 and 10 threads gave the same
route (runs/08); on another host the clock tree differs (runs/08, correction).

`make ci` (what `.ci/run` calls) took 767 s in a fresh clone with an empty
HOME at commit 4a79df3, the commit of the release 1.2 run, while that run's
detailed routing and ECO stages ran on the same host: synthesis 125 s, global
placement 460 s, detailed placement 71 s, with the bench, coverage and mutants
(309 s) beside the flow ("ci: 8 passed, 0 failed"). Global placement, mostly on
one thread in its first timing-driven pass, sets the time (runs/09). On the host
of release 1.1 the same steps took 1,086 to 1,171 s, so the time follows the host
(runs/13). A first try with every environment variable but the tools' paths
removed (`env -i`) stopped in synthesis, with ABC waiting on its input for 35
minutes, and was ended by hand; its cause was not found (runs/13).
`make signoff` from an empty folder takes about 5,638 s on 15 cores
(runs/13).

`signoff/pending` is empty: every check of the command passes and every aim of
release 1.2 is met.
