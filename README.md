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

**Release 1.3 signed off. Revision 1 on main, with a mend of the AXI reset,
is signed off too (SIGNOFF PASS on both configurations, runs/19); as release
1.3.1 it is not yet released.**
The sources on main build release 1.2 (revision 0), the frozen design, and
`eco/rev1/` holds revision 1 as an ECO on it: patches of the RTL, reference
model, testbench and cases, which `make` applies to a copy in
`build/rev1/src`, and the scripts that patch the new netlist onto the
release 1.2 spares and route the changed nets on the frozen final database.
Revision 1 adds `FLAGS` bit 2 (`push_refused`) and `CONFIG` [23:16]
(`REVISION`, 1) to the AXI4-Lite target, as in release 1.3, and on main it
also resets `s_axi_bvalid`, `s_axi_rvalid`, their responses and the held
write halves with the AXI readies, so that they are low after edge 3 of an
AXI reset (interface, section Resets). Release 1.2, release 1.3's silicon
and the frozen design keep those flops on the late reset (known fault,
below).

In the run of runs/19, at commit 6933c40, the fix stage made revision 1 in
metal alone on the frozen final database (34 spare cells, no cell added,
removed, resized or moved), and `make signoff SIGNOFF_ARGS=--record` gave
SIGNOFF PASS on `signoff/nashira_rtu.toml` (28 checks) and on
`signoff/nashira_rtu_rev1.toml` (29 checks, `frozen` and the goals among
them), with the own scripts passing on both databases but for the frozen
design's listed reset-check miss; `runs/signoff.csv` holds its figures
(c27bcab). That run reused the frozen design of the clean run of runs/18,
which an export of bf0f903 rebuilt from an empty folder byte for byte equal
to release 1.2; revision 1 itself was not rebuilt from an export, and no
release check was run on it, so release 1.3.1 is not made and not tagged.
Release 1.3 (096ce8f, tag `v1.3`) stays the released layout, and the
scripts at its commit build it.

| release | commit | what it holds |
|---|---|---|
| 1.0 | ae6e84c | the first signed-off block |
| 1.1 | acf6618, tagged `v1.1` | register-file clocks gated, scan stitched clock gate by clock gate, clock tree without dummy loads, stream input registers clocked early, global placement without the routability mode |
| 1.2 | 9a9ee6c, tagged `v1.2` (release check at af393da) | timing models that bound the block at every port, 1,386 spare cells for metal-only fixes, hold repair with the kit's delay cells, read clock gates one tree stage lower, a row-half select for each accumulator lane, setup margins aimed at 60 ps after extraction |
| 1.3 | 096ce8f, tagged `v1.3` (run at 5d4939a, release check at 03289d8) | `FLAGS` bit 2 `push_refused` and `CONFIG` `REVISION` = 1, in metal alone on the release 1.2 layout: 14 spare cells, one gate freed, 54 nets routed again, no cell added, removed, moved or resized |
| 1.3.1, not released | 6933c40 (SIGNOFF PASS on both configurations, runs/19; no release check, no tag) | revision 1 kept as an ECO in `eco/rev1/`, buildable from an export with no history; the AXI response valids low after edge 3 of an AXI reset, in metal alone on 34 spare cells; the four-state reset check at the minimum reset; bench tests for the surviving mutants, two core-reset cases and held responses across an AXI reset, and proofs for the mutants that no port shows |

A fresh clone shows no tags, so the commit is the reference. The release 1.3
layout is the one that the ECO scripts and patches at e4c7207 build on the
frozen design, byte for byte (runs/17).

Closed:

- The register-map change of release 1.3 in the specification, the
  interface, the review (rows R13-1 to R13-5) and the reference model, with
  its tests.
- The AXI response valids in revision 1 (review row R131-1), in its RTL and
  its signed-off layout (runs/19): `s_axi_bvalid`,
  `s_axi_rvalid`, their responses and the held write halves take the AXI
  port reset, stated in the interface (section Resets), the specification
  (sections Reset sequence and AXI reset alone) and the integration notes
  (section Resets). Revision 1's `axi_reset` run holds a write and a read
  response across AXI resets of three and four cycles and counts every B and
  R handshake against the requests accepted since the release; it fails on
  revision 1 without the mend and passes with it, on the RTL and in gate
  simulation of the synthesized and fixed netlists (runs/18, and again on
  the signed-off layout in runs/19). The four-state
  reset check holds both resets for three `axi_clk` cycles and checks every
  control output from the release on: no unknown output on revision 1.
- Five statements at the ports, corrected in the documents alone: `out_data`
  at edge 3 of a core reset, the edge at which the AXI readies rise again,
  `STATUS` bit 8, the start of a same-path job, and how many pushes a batch
  may hold (interface, specification section Job order, integration notes
  section Revision 1.3).
- The RTL at full size (eight accumulator lanes), frozen at commit 19d3ba5
  and changed three times after freeze: for release 1.1 each bank's `wclk`
  and `rclk` come from their own clock gates, for the idle power; for
  release 1.2 each accumulator lane has its own copy of the row-half select,
  for the setup slack (runs/13); for release 1.3 the AXI target gains
  `push_refused` and `REVISION`, as asked by the chip's software. The
  testbench keeps every case and check of release 1.2, with the expected
  `FLAGS` and `CONFIG` values changed where the change alters them, and its
  `regs` run goes on to the refused-push checks (runs/14 lists each changed
  line). For release 1.3.1 the frozen bench gained tests inside its existing
  runs: `FLAGS`, `STATUS` and the ports at each edge of a core reset, a push
  held in the write channel through a core reset, an accumulation whose only
  specials are in the lower half, the store fill after a short last tile
  group, a row job loaded before its rows, `DONE` past 1,024 jobs, and the
  start of a same-path job (runs/17). The 12 runs pass on the RTL and in gate
  simulation of the synthesized and final netlists of both designs, with
  100% line coverage, 99.3% branch coverage (292 of 294 frozen, 295 of 297
  revision 1) and 30 of 30 and 18 of 20 mutants caught in the default draw,
  survivors 90 and 100 with their proofs (runs/18, runs/19).
- The surviving mutants of the default draw and of `--seed 2` to `4`: six
  are killed by the new tests, and the six that no port shows in a bench run
  have equivalence proofs (runs/16, runs/17), three of them resting on
  conditions read in the RTL (listed below).
- The fix in metal alone: the registers that changed found by simulating the
  base layout's netlist against the new synthesis, their cones cut at nets
  that the base has and proved by SAT, the rest mapped onto spare kinds, the
  spare flop on its clock leaf and in scan chain 0, no port net taken as an
  input (the net behind its input buffer instead), a strong spare buffer
  between a base net and its patch inputs when there are more than three,
  the changed nets routed with every other net held, and the `frozen` check against the release 1.2
  database: 0 cells added, removed, resized or moved, base layers, pins, pin
  order, outline, ports, M7, M8, M9 and V6 to V8 unchanged.
- Every check of the `signoff` command in both modes at every corner, and
  the goals: 16-cycle transposed and reduced tiles, 32 cycles for 16 rows of
  an accumulation, and the die area frozen at RTL freeze.
- The aims of release 1.3 but one, on release 1.3's layout (runs/14): no
  cell added, removed, moved or resized, setup slack at SS +68.9 ps (at least
  +60), hold at FF +8.0 ps without a new cell, all 252 DRC windows checked in
  13 draws, CI 939 s (at most 1,200).
- The project's own floorplan, scan, SLVT, path, reset, scan shift,
  idle-power and model read-back scripts, and the DRC window record, each
  seen to fail on a damaged input (`make signoff` runs the fault cases too).
- Revision 1's layout with the mend (runs/19): 34 spare cells, no cell
  added, removed, resized or moved, setup at SS +68.25 ps (goal at least
  +60), hold at FF +8.0 ps, the own scripts passing with their fault cases,
  and all 252 DRC windows of its GDS passing in 14 draws of the `drc` check.
- The hand-off views rebuilt from the fixed database (LEF and pin order equal
  to release 1.2's), read back as an integrator would (runs/14; for revision
  1 on main, runs/19), and the integration notes with a section on revision
  1.3.

Open, and the known limits of this release:

- A known fault of release 1.2 (the frozen design, which main's sources
  build) and of release 1.3's silicon: `s_axi_bvalid`, `s_axi_rvalid`, their
  responses and the held write halves are reset at edge 5 of an AXI reset,
  not edge 3. A response held when an AXI reset of three or four cycles
  begins is still offered at the first edge after the release, so a master
  reset with the block and holding its readies high takes a B and an R
  handshake for requests that the reset dropped, and a master that requests
  in the first cycle after the release takes the stale response as its own;
  at power-up with a three-cycle reset both valids are unknown until then.
  The frozen design is kept unchanged as the base of revision 1, so its
  four-state reset check at three cycles fails with 12 unknown samples and
  stands in `signoff/pending` (`own:reset_x:nashira_rtu`); the fault case of
  that check is not a real test on the frozen design, whose clean copy
  already fails. Software cannot tell release 1.3.1 from 1.3 by the
  registers: both read `REVISION` 1.
- Release 1.3.1 is not made. Revision 1's layout with the mend was signed
  off in a development build at 6933c40 that took the frozen design from the
  clean run of runs/18 (an export of bf0f903, built from an empty folder);
  no clean run from an export of one commit has built and signed off this
  layout, no `--release` check ran on either configuration, and no tag was
  made (runs/19).

- The aim of changing M4 and below alone is missed, and stands in
  `signoff/pending`: the fix changes M1 to M6 and V1 to V5, so six metal
  masks and five via masks. The held-net route keeps every other net and
  stays on M2 to M4, but the router does not check convex-corner spacing
  against held wiring, and the pass over the whole layout that mends those
  faults moves two patch nets through M5 and M6 (runs/14). Revision 1 on main
  changes the same layers, with three nets moved through M5 and M6 by that
  pass, and M7 to M9 and V6 to V8 unchanged (runs/19).
- What the sign-off checks themselves leave out, in their own notes: the DRC
  deck does not judge the rules that stock blocks break too; ASAP7 has no LVS
  deck, so LVS traces metal and vias to the cells' pins; equivalence and the
  RTL comparison hold with `scan_en` at 0 only; glitch power is left out.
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
- Six mutants survive the bench in the draws of release 1.3.1 (runs/17),
  each with a proof that no port shows it (runs/16). Three of the proofs
  rest on conditions read in the RTL and not proven: the drain's upper gate
  enable (default draw and `--seed 4`) compares the accumulator's row only
  while it is valid and assumes the accumulator's row spacing, which the
  bench asserts in every run, and the transpose buffer's `odd_pending`
  (`--seed 4`) compares `rs_first` only while `rs_valid`. The proof of a
  bank's `read_request` reset (`--seed 2`) holds for core resets of two
  cycles or more, within the interface's three. The proofs run outside CI
  and `make signoff`.
- Jobs of one path: with the next job's rows stored, its first tile leaves
  at most one tile time and one cycle after the last tile of the job before
  (specification, section Job order), not with no gap.
- A refusal and a clear at one edge cannot reach the target, which accepts one
  write an edge; the bench tests them on back-to-back writes, and the logic's
  priority for the refusal rests on the review and the model (design review
  R13-2).
- Scan cannot test the 16 clock gates in front of the register files, which
  are black boxes to the chains (design review R11-3), nor the unused spare
  cells, which are in no chain.
- The clock-tree stage repeats byte for byte on one host at any thread count,
  but not across hosts (runs/08, runs/10), so every later stage follows the
  host too, the base of the fix and its routes included. On this host the base
  built from the release 1.2 commit equals the released database byte for byte
  (runs/14).
- One CI measurement, run with the environment emptied (`env -i`), stopped
  in synthesis with ABC waiting on its input, and its cause was not found
  (runs/13). The next one run that way, at fd3ccd0, passed (runs/15).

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
synthesizes to 70,171 cells in the synthesis report. The change at commit
823fe2d, for release 1.3, adds the sticky flag `push_refused` and the constant
`REVISION` to the AXI target, as the chip's software asks; it adds one flop and
synthesizes to 70,193 cells. Release 1.3 is made from it in metal alone on the
release 1.2 layout, so its layout keeps the release 1.2 cells.

## Targets and measured results

Figures are from the release 1.3 run (runs/14) on the final database built in
a fresh clone at commit 5d4939a, except where a row names another run.
Figures that rest on the register files' typical-only model are marked as
estimates. The run of runs/17 rebuilt the same databases byte for byte from an
export of e4c7207 and gave the same sign-off figures. The run of runs/18, from an
export of bf0f903, rebuilt the frozen design byte for byte and gave its figures
again; revision 1 with the AXI reset mend failed sign-off there. The run of
runs/19 signed off revision 1 with the mend on the same base at commit 6933c40:
its figures equal those below within 1 ps of slack and 0.3 ps of clock slew and
port skew (setup at SS +68.25 ps), with 34 spare cells in use, and runs/19 lists
them.

| target (specification) | measured | run |
|---|---|---|
| 850 MHz at SS, setup slack at least 0 | +68.9 ps at SS, +205.5 ps at TT, +279.3 ps at FF, extracted | sign-off `slack`, runs/14 |
| hold met at every corner | +14.8 ps at SS, +13.1 ps at TT, +8.0 ps at FF, in both modes | sign-off `slack`, runs/14 |
| scan shift at 100 MHz | setup +4.70 ns at SS, hold as above | sign-off `slack`, mode shift, runs/14 |
| uncertainty 35 ps setup, 8 ps hold; 5% derates | in both SDCs; no easier than the specification | sign-off `sdc`, runs/14 |
| stream ports: inputs 590 ps, outputs 530 ps, from the mean clock arrival | port registers within 52.6 ps of the mean `clk` arrival at SS, 36.7 at TT, 27.4 at FF (limit 58.8 ps) | sign-off `clocks`, `sdc`, runs/14 |
| AXI4-Lite ports 940 ps | port registers within 6.9 ps of the mean `axi_clk` arrival at SS | sign-off `clocks`, `sdc`, runs/14 |
| clock slew at most 60 ps at TT | 45.2 ps | sign-off `clocks`, runs/14 |
| one row in and out per cycle: 16-cycle tiles | 16 cycles per transposed tile (stride 3), 16 per reduced tile | sign-off `goals`, test=workload, runs/14 |
| eight lanes: 16 rows of an accumulation in 32 cycles | 32 cycles | sign-off `goals`, test=workload, runs/14 |
| results bit-exact with the reference model | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from three random starts and from all ones | sign-off `bench`, `gatesim`, runs/14 |
| SLVT at most 25% of cells | 0.01% (5 of 73,988) | `scripts/check_slvt.tcl`, runs/14 |
| idle power at most 15% of full load at TT | 4.82% (standard cells, extracted parasitics: 1.21 of 25.08 mW) | `scripts/idle_ratio.sh`, runs/14 |
| static IR drop at most 3% per rail | VDD 1.20% (8.4 mV), VSS 2.04% (14.2 mV), estimate, taken with each register file at its model's power plus 1.5 mW, above the specification's 1.5 mW, so on the conservative side | sign-off `ir`, runs/14 |
| power at the workload | 66.29 mW at TT, estimate: 25.09 mW standard cells, 29.20 mW register files by their model, 12.00 mW added by sign-off (8 x 1.5 mW); at idle 14.26 mW: 1.23, 1.03 and 12.00 mW (release 1.2 run, not run again on the fix) | sign-off `power`, runs/14; the idle window runs/13 |
| starting utilization 53% | 53.6%; 57.4% in the final database | `scripts/check_floorplan.tcl`, runs/14 |
| rectangle, aspect 1 to 1.5, long sides west and east | core 131.6 x 175.0 um, 1.33; die 24,367 um2 (goal at most 24,400) | `scripts/check_floorplan.tcl`, sign-off `goals`, runs/14 |
| scan: eight chains, full scan, clock gating | 8 chains of 1,451 or 1,452 flops, one lockup latch, 239 clock gates; shift simulation passes on the final netlist | `scripts/scan_shift.sh`, runs/14 |
| signals on M1 to M7, M8 and M9 for the grid | signals M2 to M7, supply pins on M9; no net above M7 | sign-off `routing`, runs/14 |
| DRC and LVS clean | DRC passes on all 252 windows of the die, in 13 draws of 51; LVS by tracing metal, no deck | sign-off `drc`, `lvs`, runs/14 |
| about 80,000 placed cells (corrected planned size) | 74,832 in the final database, 1,386 of them laid out as spares, 14 of those in use; 70,185 synthesized | `scripts/cell_breakdown.tcl`, runs/14 |
| accumulator loop slack, reported | +315.5 ps at SS, extracted | `scripts/report_paths.tcl`, runs/14 |
| stall path slack, reported | +413.3 ps at SS, extracted | `scripts/report_paths.tcl`, runs/14 |

## Tools

The project needs the machine's installed tools and nothing else from outside
its own checkout: the `signoff` command (the sign-off of this block), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and GNU make. `build/` holds every generated file and is never
committed.

## Building

Each design builds from the checked-out files alone, with no git command, so
an export of a commit (`git archive`) builds as well as a clone. Copy the
locked limits in beside the sources, make `build/` a link to an empty folder
on a fast disk if the checkout's disk is small, and run:

| to build | command | result |
|---|---|---|
| the frozen design, release 1.2 | `make final views image` | `build/nashira_rtu/7_final.odb`, `.def`, `.v`, `.gds`, views in `build/nashira_rtu/views` |
| revision 1 as on main, with the AXI reset mend (signed off in runs/19) | `make rev1-final rev1-views rev1-image` | `build/rev1/nashira_rtu/7_final.*` and the hand-off views in `build/rev1/nashira_rtu/views`; builds the frozen design first |
| the release | `make signoff SIGNOFF_ARGS=--record` | both designs, `signoff run` on both configurations, the own scripts on both databases |

On 15 cores at 8 threads the frozen design takes about 70 minutes and
revision 1 about 20 more; from an empty folder `make signoff` took 17,088 s
in the run of runs/17, and 16,029 s up to the failing sign-off of revision 1
in the run of runs/18, where detailed routing alone took 3,700 s. Revision 1's
fix stage took 3,097 s in the run of runs/19.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests of both revisions, bench with coverage and mutants on both configurations, the flow through placement of the frozen design, the early constraint check on the global placement, the floorplan, scan, SLVT and reset checks |
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` | the frozen design's flow stages up to detailed placement, the spare cells included; each stage reruns only when its inputs' content changes |
| `make cts`, `groute`, `route`, `eco`, `grid`, `final` | clock tree, global and detailed routing, the scripted ECO on the extracted routed database, the chip grid on M8 and M9, and the final database and GDS of the frozen design (release 1.2) in `build/nashira_rtu` |
| `make views`, `image` | the frozen design's hand-off views and layout picture |
| `make rev1-sources` | the frozen sources copied to `build/rev1/src` with the patches of `eco/rev1/` applied, and the change's `build/rev1/design.json` |
| `make rev1-synth`, `rev1-fix`, `rev1-final` | revision 1: synthesis of the patched RTL, the ECO on the frozen final database (patch onto spares, routes of the changed nets with every other net held, mend pass), and the final database and GDS, in `build/rev1/nashira_rtu` |
| `make rev1-views`, `rev1-image` | the release's hand-off views (GDS, LEF, Liberty at SS and FF calibrated to the block, netlist, SPEF at both corners, stand-alone SDC for `func` and `shift`, pin order, spare-cell list) in `build/rev1/nashira_rtu/views`, and the layout picture |
| `make signoff` | builds both designs from a clean checkout, runs `signoff run` on `signoff/nashira_rtu.toml` (frozen design) and `signoff/nashira_rtu_rev1.toml` (revision 1), then the project's own scripts with their fault cases on both databases (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `scripts/read_views.sh` | reads the views back as an integrator would, compares the timing models with the block at every port and fails on more than 1 ps of optimism |
| `scripts/cell_breakdown.tcl`, `scripts/hold_paths.tcl` | cells by kind (spares apart) and hold buffers by cause, on the final database (for release 1.3 with `SYNTH_DATABASE` set to the base's synthesis) |
| `scripts/fix_paths.tcl` | setup and hold of the registers that the fix rewires, at both corners, on the change's or the frozen layout |
| `scripts/gds_digest.py` | SHA-256 of a GDS stream with its dates blanked, to compare layouts written at different times |
| `python3 scripts/mutant_proofs.py`, `python3 formal/round_overflow.py` | the equivalence proofs of the mutants that no port shows in a bench run, each with a deliberately visible mutation that must fail, in `build/mutant_proofs` and `build/formal` (SymbiYosys, about 12 minutes in all) |
| `scripts/drc_windows.py` | the windows that each draw of the `drc` check covered, on the die's 14 x 18 grid, and the ones that no draw reached |

`THREADS` sets the thread count of the stages through placement and
`PNR_THREADS` that of the later stages (both 8 by default, as in the release
run). On one host the clock tree at 4 and 8 threads gave the same database
byte for byte (runs/10), and global routing at 8 and 10 threads gave the same
route (runs/08); on another host the clock tree differs (runs/08, correction).

`make ci` (what `.ci/run` calls) runs the four-state reset check on both
designs and judges it against `signoff/pending` (`scripts/listed.sh`): the
frozen design's listed miss counts as open, and revision 1 must pass. It
passed twice in fresh clones of commit e4c7207 with an empty HOME and the
environment emptied but for the tools' paths ("ci: 11 passed, 0 failed"), in
1,756 s and 1,913 s, each while a clean run shared the host (runs/17); the
whole `make ci` took 868 s at fd3ccd0 and 939 s at 8a47676 (runs/15,
runs/14) on quieter hosts. A measurement from a fresh clone of bf0f903 at a
long path stopped in ABC's technology mapping, with `TERM` unset and
`TMPDIR` on the clone's 51-character build folder; since 73a397c synthesis
keeps its temporary files under `/tmp`, and a measurement from a fresh clone
of 73a397c at the same path passed synthesis with the same netlist as the
clean run (runs/18). It passed ("ci: 11 passed, 1 open, 0 failed", the open item being the frozen design's listed reset-check miss) in 1,762 s, its first 18 minutes beside the clean run's two sign-off runs, with global placement 940 s; the aim of 1,200 s is not shown by it. From a fresh clone of 8a05e09, the same way and with nothing else running on the host, it passed ("ci: 11 passed, 1 open, 0 failed") in 1,608 s, with revision 1's bench, coverage and mutants the longest step (1,599 s side by side with the rest), so the aim of 1,200 s is missed (runs/19). A try with the system's own `PATH` alone
stopped at once, because the system Python refuses `pip install` (runs/17).

`signoff/pending` holds two rows of the project's own: `aim:masks`, release
1.3's fix changes M1 to M6 and V1 to V5 against the aim of M4 and below; and
`own:reset_x:nashira_rtu`, the frozen design's miss of the four-state reset
check (12 unknown samples).
