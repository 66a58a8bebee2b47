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

Release 1.3.1 layout by unit, drawn by `make rev1-image` (`flow/layout_image.py`): ingress blue, write butterfly orange, bank registers brown, read butterfly red, transpose buffer teal, adder tree green, accumulator lanes yellow, drain and egress purple, sequencer pink, AXI target navy, buffers grey, spare-cell clusters black, pins on the die edge.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the
chip integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

**Release 1.3.1 is released and signed off.** It is revision 1 of the block,
made in metal alone on the release 1.2 layout, and the clean run of runs/20
built it: `make signoff SIGNOFF_ARGS=--record` in an export of commit
5ff059d with an empty build folder rebuilt release 1.2 and revision 1 to GDS
and gave SIGNOFF PASS on both configurations, and the release check
(`--release`) on revision 1's configuration passed on the same build at
5ff059d, whose `runs/signoff.csv` holds the run's figures (`--record` wrote
them unchanged). Tag `v1.3.1` is on db9e1ec, which adds this run's record and the
documents to 5ff059d and changes no build input.

Releases 1.2 and 1.3 keep a fault of the AXI reset: `s_axi_bvalid`,
`s_axi_rvalid`, their responses and the held write halves are cleared at
edge 5 of an AXI reset, not edge 3, so a response held when an AXI reset of
three or four cycles begins is still offered at the first edge after the
release, and at power-up both valids are unknown until then. Their four-state
reset check at the three-cycle minimum fails (12 unknown samples). Release
1.3.1 resets these flops with the AXI readies, and its check finds no unknown
output.

The sources on main (`rtl/`, `tb/`, `tests/cases/`, `constraints/`, `flow/`)
build release 1.2, the frozen design, and `eco/rev1/` holds revision 1 as an
ECO on it: patches of the RTL, reference model, testbench and cases, which
`make` applies to a copy in `build/rev1/src`, and the scripts that patch the
new netlist onto the release 1.2 spares and route the changed nets on the
frozen final database. Revision 1 adds `FLAGS` bit 2 (`push_refused`) and
`CONFIG` [23:16] (`REVISION`, 1) to the AXI4-Lite target and puts the
response flops on the AXI port reset.

| release | commit | what it holds |
|---|---|---|
| 1.0 | ae6e84c | the first signed-off block |
| 1.1 | acf6618, tagged `v1.1` | register-file clocks gated, scan stitched clock gate by clock gate, clock tree without dummy loads, stream input registers clocked early, global placement without the routability mode |
| 1.2 | 9a9ee6c, tagged `v1.2` (release check at af393da) | timing models that bound the block at every port, 1,386 spare cells for metal-only fixes, hold repair with the kit's delay cells, read clock gates one tree stage lower, a row-half select for each accumulator lane, setup margins aimed at 60 ps after extraction |
| 1.3 | 096ce8f, tagged `v1.3` (run at 5d4939a, release check at 03289d8) | `FLAGS` bit 2 `push_refused` and `CONFIG` `REVISION` = 1, in metal alone on the release 1.2 layout: 14 spare cells, one gate freed, 54 nets routed again, no cell added, removed, moved or resized |
| 1.3.1 | db9e1ec, tagged `v1.3.1` (run and release check at 5ff059d) | release 1.3's register map with the AXI response valids low after edge 3 of an AXI reset, in metal alone on the release 1.2 layout: 34 spare cells, no gate freed, 80 nets routed again (102 against release 1.2 with the mend pass), no cell added, removed, moved or resized; revision 1 kept as an ECO in `eco/rev1/` |

A fresh clone shows no tags, so the commit is the reference. Each release
builds from the scripts of its own commit. Release 1.3's layout, revision 1
without the AXI reset mend, is built on the frozen design by the ECO
scripts and patches at e4c7207 (the tree of main no longer builds it).

Closed:

- The block at full size (eight accumulator lanes) from RTL to GDS, the
  frozen design and revision 1 both, rebuilt from an export of one commit
  with an empty build folder, with every check of the `signoff` command
  passing in both modes at every corner on both configurations, and the
  goals: 16-cycle transposed and reduced tiles, 32 cycles for 16 rows of an
  accumulation, the die area frozen at RTL freeze, and for revision 1 setup
  slack at SS of at least +60 ps.
- Revision 1 in metal alone (`frozen` check against the release 1.2
  database): 0 cells added, removed, resized or moved; base layers, pins,
  pin order, outline, ports, M7 to M9 and V6 to V8 unchanged. The patch
  finds the changed registers by simulating the base netlist against the
  new synthesis, cuts their cones at nets of the base proved by SAT, maps
  the rest onto spare kinds, puts the spare flop on its clock leaf and in
  scan chain 0, takes the net behind an input port's buffer rather than the
  port net, drives more than three patch inputs from one base net through a
  strong spare buffer, and routes the changed nets with every other net
  held, then mends the whole layout.
- The register-map change of revision 1 and the AXI reset of the response
  flops in the specification, the interface (sections Register map, Flags
  and Resets), the review (rows R13-1 to R13-5 and R131-1), the integration
  notes and the reference model, with their tests. Revision 1's `axi_reset`
  run holds a write and a read response across AXI resets of three and four
  cycles and counts every B and R handshake against the requests accepted
  since the release, on the RTL and in gate simulation of the synthesized
  and final netlists.
- The testbench: 12 runs on the RTL and in gate simulation of the
  synthesized and final netlists of both designs, 100% line coverage, 99.3%
  branch coverage, 30 of 30 and 18 of 20 mutants caught in the default
  draw, the survivors with equivalence proofs (runs/16).
- The project's own floorplan, scan, SLVT, path, reset, scan shift,
  idle-power and model read-back scripts, and the DRC window record, each
  seen to fail on a damaged input (`make signoff` runs the fault cases too).
- DRC on all 252 windows of release 1.3.1's GDS, in 14 draws of the `drc`
  check (runs/19, on a GDS equal to this release's with dates blanked, runs/20).
- The hand-off views of release 1.3.1, rebuilt from its database, LEF and pin
  order equal to release 1.2's, read back as an integrator would
  (runs/20), and the integration notes.

Open, and the known limits:

- Releases 1.2 and 1.3 keep the AXI reset fault above. The frozen design is
  the unchanged base of revision 1, so its four-state reset check at three
  cycles fails and stands in `signoff/pending` (`own:reset_x:nashira_rtu`);
  the fault case of that check is no real test on the frozen design, whose
  clean copy already fails. Software cannot tell release 1.3.1 from 1.3 by
  the registers: both read `REVISION` 1.
- The aim of changing M4 and below alone is missed, and stands in
  `signoff/pending` (`aim:masks`): the fix changes M1 to M6 and V1 to V5, so
  six metal masks and five via masks. The held-net route stays on M2 to M4,
  but the router does not check convex-corner spacing against held wiring,
  and the pass over the whole layout that mends those faults moves three
  nets through M5 and M6.
- CI takes longer than the 1,200 s aimed at for release 1.3.1: 1,608 s from a
  fresh clone on a quiet host (runs/19), revision 1's bench with coverage
  and mutants the longest step.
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
- Six mutants survive the bench in the draws of runs/17, each with a proof
  that no port shows it (runs/16). Three of the proofs rest on conditions
  read in the RTL and not proven: the drain's upper gate enable (default
  draw and `--seed 4`) compares the accumulator's row only while it is valid
  and assumes the accumulator's row spacing, which the bench asserts in
  every run, and the transpose buffer's `odd_pending` (`--seed 4`) compares
  `rs_first` only while `rs_valid`. The proof of a bank's `read_request`
  reset (`--seed 2`) holds for core resets of two cycles or more, within the
  interface's three. The proofs run outside CI and `make signoff`, and the
  draws `--seed 2` to `4` were not run on revision 1 with the AXI reset mend.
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
  host too, the base of the fix and its routes included. On this kind of host
  the build from an empty folder gives release 1.2's databases byte for byte
  (runs/20).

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
synthesizes to 70,193 cells. The change for release 1.3.1 puts the AXI
response flops of `rtu_csr` on the port reset, for the AXI reset fault
(design review R131-1). On main both changes of revision 1 are in
`eco/rev1/rtl.patch`, which synthesizes to 70,155 cells (sign-off `size`, runs/20), and releases 1.3
and 1.3.1 are made from them in metal alone on the release 1.2 layout, so
their layouts keep the release 1.2 cells.

## Targets and measured results

Figures are those of release 1.3.1 from the run of runs/20, on revision 1's
final database built from an export of 5ff059d, except where a row names
another run. Figures that rest on the register files' typical-only model are
marked as estimates.

| target (specification) | measured | run |
|---|---|---|
| 850 MHz at SS, setup slack at least 0 | +68.25 ps at SS, +205.4 ps at TT, +279.2 ps at FF, extracted | sign-off `slack`, runs/20 |
| hold met at every corner | +14.8 ps at SS, +13.1 ps at TT, +8.0 ps at FF, in both modes | sign-off `slack`, runs/20 |
| scan shift at 100 MHz | setup +4.69 ns at SS, hold as above | sign-off `slack`, mode shift, runs/20 |
| uncertainty 35 ps setup, 8 ps hold; 5% derates | in both SDCs; no easier than the specification | sign-off `sdc`, runs/20 |
| stream ports: inputs 590 ps, outputs 530 ps, from the mean clock arrival | port registers within 52.6 ps of the mean `clk` arrival at SS, 36.7 at TT, 27.4 at FF (limit 58.8 ps) | sign-off `clocks`, `sdc`, runs/20 |
| AXI4-Lite ports 940 ps | port registers within 7.0 ps of the mean `axi_clk` arrival at SS | sign-off `clocks`, `sdc`, runs/20 |
| clock slew at most 60 ps at TT | 45.5 ps | sign-off `clocks`, runs/20 |
| one row in and out per cycle: 16-cycle tiles | 16 cycles per transposed tile (stride 3), 16 per reduced tile | sign-off `goals`, test=workload, runs/20 |
| eight lanes: 16 rows of an accumulation in 32 cycles | 32 cycles | sign-off `goals`, test=workload, runs/20 |
| results bit-exact with the reference model | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from three random starts and from all ones | sign-off `bench`, `gatesim`, runs/20 |
| SLVT at most 25% of cells | 0.01% (5 of 73,988) | `scripts/check_slvt.tcl`, runs/20 |
| idle power at most 15% of full load at TT | 4.82% (standard cells, extracted parasitics: 1.21 of 25.08 mW) | `scripts/idle_ratio.sh`, runs/20 |
| static IR drop at most 3% per rail | VDD 1.20% (8.4 mV), VSS 2.04% (14.2 mV), estimate, taken with each register file at its model's power plus 1.5 mW, above the specification's 1.5 mW, so on the conservative side | sign-off `ir`, runs/20 |
| power at the workload | 66.29 mW at TT, estimate: 25.09 mW standard cells, 29.20 mW register files by their model, 12.00 mW added by sign-off (8 x 1.5 mW); over the idle window 1.21 mW standard cells and 1.03 mW register files (`scripts/idle_ratio.sh`) | sign-off `power`, runs/20 |
| starting utilization 53% | 53.6%; 57.4% in the final database | `scripts/check_floorplan.tcl`, runs/20 |
| rectangle, aspect 1 to 1.5, long sides west and east | core 131.6 x 175.0 um, 1.33; die 24,367 um2 (goal at most 24,400) | `scripts/check_floorplan.tcl`, sign-off `goals`, runs/20 |
| scan: eight chains, full scan, clock gating | 8 chains of 1,451 or 1,452 flops, one lockup latch; 239 clock gates (runs/14, cells unchanged since); shift simulation passes on the final netlist | `scripts/scan_shift.sh`, runs/20 |
| signals on M1 to M7, M8 and M9 for the grid | signals M2 to M7, supply pins on M9; no net above M7 | sign-off `routing`, runs/20 |
| DRC and LVS clean | DRC passes on all 252 windows of the die, in 14 draws of 51 (runs/19, on a GDS equal to runs/20's); LVS by tracing metal, no deck | sign-off `drc`, `lvs` |
| about 80,000 placed cells (corrected planned size) | 74,832 in the final database, 1,386 of them laid out as spares, 34 of those in use; 70,155 synthesized | sign-off `placement`, `size`, runs/20 |
| accumulator loop slack, reported | +314.6 ps at SS, extracted | `scripts/report_paths.tcl`, runs/20 |
| stall path slack, reported | +413.1 ps at SS, extracted | `scripts/report_paths.tcl`, runs/20 |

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
| revision 1, release 1.3.1 | `make rev1-final rev1-views rev1-image` | `build/rev1/nashira_rtu/7_final.*` and the hand-off views in `build/rev1/nashira_rtu/views`; builds the frozen design first |
| the release | `make signoff SIGNOFF_ARGS=--record` | both designs, `signoff run` on both configurations, the own scripts on both databases |

On 15 cores at 8 threads `make signoff` from an empty folder took 7,293 s
in the run of runs/20: 4,046 s for the frozen design (detailed routing
1,522 s), 1,878 s for revision 1 (its fix stage 1,161 s), and 1,369 s
for the two sign-off runs and the own scripts.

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

These scripts run by hand, outside the build and CI, on a build of 5ff059d
(the release 1.3.1 run) or of the commit that a run record names:

| command | what it does |
|---|---|
| `scripts/read_views.sh` | reads the views back as an integrator would, compares the timing models with the block at every port and fails on more than 1 ps of optimism |
| `scripts/cell_breakdown.tcl`, `scripts/hold_paths.tcl` | cells by kind (spares apart) and hold buffers by cause, on the final database |
| `scripts/fix_paths.tcl` | setup and hold of the registers that the fix rewires, at both corners, on the change's or the frozen layout |
| `scripts/select_path.tcl`, `scripts/stage_slacks_compare.py` | the worst paths from the accumulator row-half select on one stage's database, and the flow's slack estimates compared with sign-off's, endpoint by endpoint |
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
frozen design's listed miss counts as open, and revision 1 must pass. From a
fresh clone of 8a05e09 with HOME on an empty folder and the environment
emptied but for the tools' paths, on a quiet host, it passed ("ci: 11
passed, 1 open, 0 failed") in 1,608 s (runs/19).

`signoff/pending` holds two rows of the project's own: `aim:masks`, the fix
changes M1 to M6 and V1 to V5 against the aim of M4 and below; and
`own:reset_x:nashira_rtu`, the frozen design's miss of the four-state reset
check (12 unknown samples).
