Release 1.2 run: bounding models, spare cells, hold and setup repair
====================================================================

This record covers release 1.2: the timing models calibrated to the block, the
spare cells, the hold repair with the kit's delay cells and the setup fix, each
tried first on a trial run, then one clean rebuild of the whole block from one
commit with the sign-off command, the project's own scripts, the release check
and the views read back. Host: 15 cores (AMD EPYC), 47 GiB.
Times are wall-clock seconds and timing figures are in ps unless marked
otherwise.

Rebuild from an empty folder
----------------------------

A fresh clone at commit 4a79df3, beside the locked limits and bench, with
``build/`` a link to a new empty folder, ran ``make signoff SIGNOFF_ARGS=--record``
with the default thread counts (8 and 8). That one make built every stage:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - note
   * - synth, floorplan, pdn, scan
     - 158, 17, 61, 24
     - 8 more flops (``select_upper``)
   * - gpl, place
     - 499, 62
     - 99 spare clusters, 1,386 cells
   * - cts
     - 262
     - 1,332 hold buffers, all ``HB4xp67``
   * - groute
     - 364
     - no overflow, 259 hold buffers
   * - route
     - 1,505
     - 0 violations
   * - eco
     - 942
     - one hold miss at FF, 3 hold buffers, done on attempt 1
   * - grid, final
     - 3, 121
     - 
   * - views, image
     - 462, 4
     - models calibrated in two passes a corner
   * - sign-off command, own scripts
     - about 800 and 355
     - at 8 jobs

The whole rebuild took 5,638 s. The trial run's build was lost in a host restart
before this run ended, so its databases could not be compared byte for byte. The
clean run's stage reports give the trial's setup and hold figures to the 0.1 ps at
the tree, global-route, route and ECO stages, and its cell counts, hold buffers by
cause, hold-path lines and sign-off slacks equal the trial's; the first, interrupted
clean run (Failed attempts) had a tree database identical to the trial's (md5).

::

   signoff run signoff/nashira_rtu.toml -j 8 --record
   signoff 1.6d: nashira_rtu (block, asap7); logs in build/signoff/nashira_rtu
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  structure    7 of 7 items passed, 47 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 22
   PASS  grid         7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  macros       7 of 7 items passed, 158 s
   PASS  crossings    3 of 3 items passed, 175 s
           note: declared related, and left to timing where the SDC times them together: clk, axi_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 184 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   PASS  lvs          7 of 7 items passed, 204 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 216 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  electrical   13 of 13 items passed, 261 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 261 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 261 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        16 of 16 items passed, 419 s
   PASS  power        4 of 4 items passed, 508 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 149 to 1722 ns of the run's 2313.19
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 600 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 645 s
   PASS  rtl          7 of 7 items passed, 653 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 2 of 36755 compare points rest on 20000 random cycles (u_add_tree.carry_stage3[0], u_add_tree.carry_stage3[1])
   PASS  ir           2 of 2 items passed, 664 s
           note: static, with ideal supplies: VDD at the 99 points of power.sources; VSS at the 72 points of power.sources
   PASS  drc          3 of 3 items passed, 672 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 39684 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 726 s
           note: control: set aside by rule, without proof, and redrawn: 95, 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 90 (control): rtl/rtu_drain.sv:111: 'advance & normalize_valid' stuck at 1, in the logic of u_accumulator.lanes[4].u_drain.u_upper_gate.enable
           note: survivor 100 (control): rtl/rtu_read_ctrl.sv:288: the value after 'if (load) begin' inverted, in the logic of u_seq.u_read_ctrl.group_last
   PASS  exceptions   3 of 3 items passed, 797 s
   PASS  clocks       16 of 16 items passed, 798 s
   PASS  constrained  19 of 19 items passed, 798 s
           note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 798 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
           note: the design's goal.claimed (16) is not judged; this run gives 16
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_transpose_tile_cycles=16 bench_reduce_tile_cycles=16 bench_accumulate_tile_cycles=32 bench_load_start_ns=149 bench_load_end_ns=1722 bench_idle_start_ns=1843 bench_idle_end_ns=2313 bench_cycles=1967 synth_cells=70171 die_area_um2=24367 core_area_um2=23024 cell_area_um2=10825 wire_length_um=4.662e+05 power_mw=66.292 period_ns=1.176 setup_slack_ns=0.068266 hold_slack_ns=0.008072 timed_endpoints=49322 exceptions=10 excepted_endpoints=8 max_delays_ns=11.176
   SIGNOFF PASS nashira_rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   scripts/own_checks.sh
   PASS check_floorplan
   PASS check_slvt
   PASS report_paths
   PASS channel_crossing
   PASS sim_reset_x
   PASS scan_shift
   PASS idle_ratio
   PASS run_faults
   own checks: 8 passed, 0 failed

``record`` wrote the run's figures to ``runs/signoff.csv``. Every fault case of
``scripts/run_faults.sh`` was caught, the new read-back case among them.

Release check
-------------

With those figures committed to ``runs/signoff.csv`` and ``signoff/pending``
emptied, the clone moved to that commit (af393da), whose stage inputs are
those of 4a79df3, and ran the release check on the same database:

::

   signoff run signoff/nashira_rtu.toml --release -j 8 --out build/signoff/release
   signoff 1.6d: nashira_rtu (block, asap7); logs in build/signoff/release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  crossings    3 of 3 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  bench        16 of 16 items passed, 281 s
   PASS  macros       7 of 7 items passed, 358 s
   PASS  parasitics   3 of 3 items passed, 379 s
   PASS  electrical   13 of 13 items passed, 380 s
   PASS  slack        36 of 36 items passed, 381 s
   PASS  corners      11 of 11 items passed, 381 s
   PASS  rtl          7 of 7 items passed, 500 s
   PASS  power        4 of 4 items passed, 502 s
   PASS  routing      6 of 6 items passed, 584 s
   PASS  gatesim      24 of 24 items passed, 613 s
   PASS  drc          3 of 3 items passed, 650 s
   PASS  ir           2 of 2 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 716 s
   PASS  clocks       16 of 16 items passed, 846 s
   PASS  constrained  19 of 19 items passed, 846 s
   PASS  exceptions   3 of 3 items passed, 846 s
   PASS  sdc          21 of 21 items passed, 846 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nashira_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against release 1.1
-------------------

Release 1.1 figures are those of runs/12. Power figures are sign-off's own
figure lines at TT, split as the specification, section Power figures, says;
figures that include the register files rest on their typical-only model and
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - placed standard cells / of them spares
     - 74,758 / 0
     - 74,832 / 1,386 (1.85%)
   * - placed cells other than the spares (aim no more than 74,758)
     - 74,758
     - 73,446
   * - cells from synthesis / added by the flow
     - 65,704 / 9,062
     - 65,718 / 9,122
   * - hold buffers (aim at most 2,000)
     - 2,841
     - 1,609
   * - of them scan links only / shared with a functional path
     - 185 / 8
     - 154 / 6
   * - of them stream inputs / AXI inputs / register to register
     - 1,878 / 109 / 661
     - 781 / 32 / 636
   * - of them on register-file read data
     - 194
     - 0
   * - clock-tree buffers / dummy loads / register-file clock buffers
     - 1,699 / 0 / 16
     - 1,698 / 0 / 16
   * - standard-cell area, sign-off (um2)
     - 10,701.5
     - 10,825.4
   * - utilization, final database
     - 56.8%
     - 57.4%
   * - leakage, sign-off, TT (mW)
     - 1.10
     - 1.10
   * - power at full load, TT: standard cells / register files by model / added / total (mW)
     - 25.46 / 29.19 / 12.00 / 66.65
     - 25.09 / 29.20 / 12.00 / 66.29
   * - power at idle, sign-off's ``power`` over the idle window: standard cells / register files by model / added / total (mW)
     - 1.26 / 1.03 / 12.00 / 14.30
     - 1.23 / 1.03 / 12.00 / 14.26
   * - power at idle, ``scripts/idle_ratio.sh``: standard cells (aim no more than 1.23) / register files by model (mW)
     - 1.23 / 1.03
     - 1.21 / 1.03
   * - spare-cell leakage at idle, TT (mW)
     - 
     - 0.0002
   * - idle ratio (standard cells)
     - 4.83%
     - 4.82%
   * - setup slack SS (aim at least +60) / TT / FF
     - +36.8 / +185.7 / +261.4
     - +68.3 / +203.7 / +279.4
   * - hold slack SS / TT / FF, both modes
     - +18.0 / +13.6 / +7.2
     - +14.8 / +13.1 / +8.1
   * - port-register window, ``clk``, SS / TT / FF (limit 58.8)
     - 42.2 / 32.3 / 27.1
     - 52.6 / 36.7 / 27.4
   * - clock slew at TT (limit 60)
     - 42.9
     - 45.2
   * - wire length (um)
     - 466,826
     - 466,202
   * - accumulator loop / stall path, SS
     - +300.3 / +399.0
     - +315.7 / +413.3
   * - IR drop VDD / VSS (estimate)
     - 1.20% / 2.09%
     - 1.20% / 2.04%
   * - model optimism, worst port, SS and FF (aim at most 1)
     - 47.6 (AXI input setup, SS)
     - none
   * - model pessimism, worst port, SS and FF (aim at most 15)
     - not measured
     - 0.4
   * - CI from a fresh clone, empty HOME (aim at most 1,200 s)
     - 1,097 s
     - 767 s at 4a79df3, beside the clean run's detailed route

The idle sign-off figures come from the sign-off command's ``power`` check alone
on the same database, with a copy of the configuration whose ``[power]`` window
is the workload's idle window, made and run in the build folder as in runs/12.

Every aim of the release is met, so ``signoff/pending`` is empty.


Hold buffers
------------

Release 1.1 left 2,841 hold buffers, all ``BUFx2``, because the platform's
exclusion of ``*xp*`` cells also bars the kit's delay cells. The tree,
global-route and ECO stages now free ``HB1xp67`` to ``HB4xp67`` (RVT) for their hold
repair alone. The repair chose ``HB4xp67`` for all but one of the 1,609 hold
buffers of the trial's final database. At the tree stage of the trial run it
placed 1,332 of them where release 1.1's tree stage placed 2,568 buffers, and the
global-route stage added 259. Detailed routing took the new
cells without trouble: 18,807 violations after the first pass against 18,153 in
release 1.1, none after the last, and no pin without access point.

Each register file's read clock gate now hangs one tree stage above its write
registers' gate instead of two. The 194 buffers that release 1.1 placed between
``rdata_out`` and the capture registers are gone, and no buffer lies on any
register-file input either. ``scripts/hold_paths.tcl`` on the clean run's final
database (the same lines as on the trial's):

::

       356  flop QN -> flop D
       199  flop QN -> logic
       147  flop QN -> flop SI
        56  logic AO21x1 -> flop D
        23  flop QN -> flop D, logic
         3  flop QN -> flop D, flop SI
         2  flop QN -> flop SI, logic
         1  logic AOI221x1 -> flop D
         1  logic OA21x2 -> logic
         1  flop QN -> flop D, flop SI, logic
       789  total

The margins of the tree and global-route stages were checked against sign-off
endpoint by endpoint on the release 1.1 stage databases
(``scripts/stage_slacks.tcl``, ``scripts/stage_slacks_compare.py``). A one-corner
session on the final database with its SPEF matched sign-off's FF slacks to
0.0 ps at all 49,292 checks, and the stage databases timed as their stages time
them gave the stages' own report lines (hold 9.1 and 9.5 ps at the tree stage,
9.9 and 9.7 ps at global route). Optimism of the estimate over sign-off at FF,
on the 11,693 endpoints with less than 20 ps of hold slack at sign-off:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - tree stage, worst / 99th percentile
     - global route, worst / 99th percentile
   * - all
     - 11,693
     - 43.3 / 7.3
     - 30.4 / 4.2
   * - register to register, one clock
     - 1,045
     - 10.4 / 6.9
     - 7.5 / 6.0
   * - scan links
     - 10,171
     - 20.3 / 1.9
     - 15.1 / 2.1
   * - stream inputs
     - 357
     - 8.2 / 7.9
     - 17.6 / 4.5
   * - register-file inputs (all of bank 7)
     - 78
     - 43.3 / 42.9
     - 8.4 / 8.3
   * - crossings between ``clk`` and ``axi_clk``
     - 23
     - 24.8 / 24.1
     - 30.4 / 29.4

The global-route estimate is within 10 ps everywhere but on 27 endpoints (the
crossings, two stream handshakes and two scan links), which the ECO stage catches
on extracted parasitics, so its 10 ps margin stands. The crossings are a bias,
not noise: the tree stage balances ``axi_clk`` against ``clk`` on its estimate,
which puts the ``clk`` tree's wires about 25 ps (FF) too slow and the short
``axi_clk`` tree nearly right. The tree stage's tail comes from one bank's
register-file clock gate, whose stage the placement estimate reads 33 ps fast,
and from the crossings; a margin that covered it would add delay that
extraction does not need, so the tree stage stays a first pass at 10 ps.

Setup: the select path in both releases
---------------------------------------

Release 1.0 (commit ae6e84c) was rebuilt through global routing in a clone at 4
threads, and the worst path from ``u_accumulator/upper_pending`` was timed on
every stage database of both releases (``scripts/select_path.tcl``, SS; placement
stages with ideal clocks). Skew cost is launch minus capture clock less the
reconvergence credit.

.. list-table::
   :header-rows: 1

   * - release, stage
     - worst endpoint
     - slack
     - launch clock
     - capture clock
     - skew cost
     - CLK to D
   * - 1.0 place
     - lane 5 ``addend[10]``
     - +85.4
     - ideal
     - ideal
     - 
     - 1,033.1
   * - 1.0 tree
     - lane 5 ``addend[10]``
     - +89.4
     - 385.1
     - 369.5
     - -4.5
     - 1,038.2
   * - 1.0 global route
     - lane 7 ``addend[16]``
     - +58.1
     - 396.1
     - 359.2
     - +11.7
     - 1,051.7
   * - 1.1 place
     - lane 0 ``addend[8]``
     - +96.0
     - ideal
     - ideal
     - 
     - 1,016.3
   * - 1.1 tree
     - lane 0 ``addend[8]``
     - +63.0
     - 428.5
     - 364.9
     - +31.1
     - 1,022.3
   * - 1.1 global route
     - lane 0 ``addend[8]``
     - +12.9
     - 443.7
     - 377.1
     - +34.2
     - 1,069.5
   * - 1.1 final, extracted
     - lane 2 ``addend[29]``
     - +36.8
     - 379.1
     - 317.6
     - +33.1
     - 1,052.4

The synthesized accumulator and lane modules are the same text in both releases,
so what moved the path is physical. Without the routability mode the flop sits
12 um further south and the accumulator's control clock gate, which clocks it,
moved from (72.6, 91.3) to (79.8, 74.5) um. The tree builder hung that gate on the
southern branch behind a delay buffer, so the flop is clocked about 43 ps later
while the lane registers are clocked as before, which costs the path 31 to 36 ps
from the tree stage on. The 1.0 tree built without dummy loads on the 1.0
placement left the launch clock at 384.6 ps (+90.2 ps), so the tree follows the
placement, not the dummy-load change. Second, the timing-driven repair inside
global placement builds the select's buffer tree once and no later stage changes
it. In 1.1 a ``BUFx3`` at y = 62 um drives the selects of lanes 1 and 2 beside it and
four lane 5 selects at y = 129 um, so the lane 2 select is reached 496 ps after the
clock at placement against 388 ps in 1.0, and that long branch loses most once
routed. The long net to the northern lanes grew by only 10 um.

The fix is at the select: each lane has its own copy of the register
(``select_upper``), an RTL change after freeze with this record as its reason.
The next worst paths of release 1.1, ``in_valid`` to the ingress clock-gate
enables at +41.7 ps, cost what the early ingress gates cost; they and any other
path are taken to the aim by the setup margins of the tree (40 ps) and
global-route (35 ps) stages, which read about 30 ps below extraction (release
1.1: 6.7 ps at global route, 37.1 ps after extraction). In the trial run the tree
stage's setup repair found 9 endpoints under its margin, all ingress gate
enables, and met them with 9 resizings and one buffer; the ECO stage found
nothing under its 62 ps, and sign-off read +68.3 ps at SS.

Timing models
-------------

The views stage now times the block at every port, clock and data edge on the
final database with its SPEF, derates and propagated trees, then writes the
stock model and moves every arc in two passes (``flow/views_bound.tcl``) until the
model in a one-instance top gives the block's figure plus 0.3 ps on the
pessimistic side. Each output gets a second, shortest clock-to-output arc, and the
clock tree path arcs carry the earliest and latest clock arrival. The chip keeps
its own derate off the model, since the arcs carry the block's.
``scripts/read_views.sh`` compares every port, check and edge and fails above
1 ps of optimism.

On the release 1.1 database (developed there first), model minus block at the
worst port of each group, before (release 1.1 models) and after:

.. list-table::
   :header-rows: 1

   * - group, figure
     - before SS
     - before FF
     - after SS
     - after FF
   * - AXI inputs, setup / hold
     - -47.6 / -24.7
     - -25.2 / -14.2
     - +0.3 / +0.3
     - +0.3 / +0.3
   * - stream inputs, setup / hold
     - -18.4 / -32.7
     - -15.6 / -9.9
     - +0.3 / +0.3
     - +0.3 / +0.3
   * - scan inputs, setup / hold
     - -29.4 / -27.0
     - -16.1 / -10.7
     - +0.3 / +0.3
     - +0.3 / +0.3
   * - resets, setup
     - -7.0
     - -11.0
     - +0.3
     - +0.3
   * - stream outputs, longest / shortest clock to output
     - -17.1 / +8.5
     - -2.3 / +9.5
     - +0.3 / -0.3
     - +0.3 / -0.3
   * - AXI outputs, longest / shortest clock to output
     - -3.7 / +12.7
     - -2.0 / +5.6
     - +0.3 / -0.3
     - +0.3 / -0.3
   * - scan outputs, longest / shortest clock to output
     - -10.6 / +9.5
     - 0.0 / +10.9
     - +0.3 / -0.3
     - +0.3 / -0.3

A negative setup, hold or longest figure and a positive shortest figure are
optimistic. The new read-back on the release 1.1 models failed, as it must:

::

   worst optimism slow: 49.5 ps at scan_out[5] clock_to_output_min rise (block 585.0, model 634.5)
   worst optimism fast: 35.6 ps at scan_out[5] clock_to_output_min fall (block 336.3, model 371.9)
   FAIL read_views: the models are optimistic by more than 1.0 ps in 9016 figures

``tests/faults/read_views.sh`` plants one optimistic figure of each kind and one
missing figure in the comparison's inputs, and every one is caught.

Views
-----

``make views`` rebuilt every view from the clean run's final database, and
``scripts/read_views.sh`` read them back as an integrator would (380 s, PASS):
both SDC files read alone on the netlist with nothing unmatched, and the models
against the block at each port, check and edge:

::

   sdc func: read alone on the netlist, nothing unmatched, clocks 2, propagated 2, no unconstrained endpoint
   sdc shift: read alone on the netlist, nothing unmatched, clocks 2, propagated 2, 22466 unconstrained endpoints
   block slow worst slack max 68.2
   block slow worst slack min 14.8
   insertion slow clk registers: mean 346.8 min 294.2 max 398.5 ps, 11490 pins
   insertion slow clk at the first buffers, the port's driver and wire: 35.5 to 53.0 ps
   insertion slow axi_clk registers: mean 395.5 min 388.5 max 398.0 ps, 123 pins
   insertion slow axi_clk at the first buffers, the port's driver and wire: 1.9 to 1.9 ps
   insertion slow clk register files wclk: mean 241.4 min 209.3 max 285.0 ps, 8 pins
   insertion slow clk register files rclk: mean 292.0 min 264.7 max 322.2 ps, 8 pins
   reference slow g_bank[3].u_bank/read_data[11]$_DFF_P_/CLK: 346.9 ps, 0.1 ps from the mean of clk
   reference slow u_csr/desc_stride[2]$_SDFFE_PP0P_/CLK: 396.0 ps, 0.6 ps from the mean of axi_clk
   crossing slow clk to axi_clk setup slack 247.3 ps at u_csr/aw_word_held[9]$_DFF_P_/SI
   crossing slow clk to axi_clk hold slack 42.6 ps at u_csr/s_axi_rdata[11]$_SDFF_PN0_/D
   crossing slow axi_clk to clk setup slack 607.9 ps at u_seq/u_job_queue/g_entry[3].u_gate/u_icg/ENA
   crossing slow axi_clk to clk hold slack 73.1 ps at u_status/clear_seen$_DFF_P_/D
   lockup latch scan_lockup DLLx1_ASAP7_75t_L clocked by axi_clk
   block fast worst slack max 278.7
   block fast worst slack min 8.1
   insertion fast clk registers: mean 202.9 min 175.5 max 236.8 ps, 11490 pins
   insertion fast clk at the first buffers, the port's driver and wire: 14.4 to 31.2 ps
   insertion fast axi_clk registers: mean 230.4 min 226.1 max 232.1 ps, 123 pins
   insertion fast axi_clk at the first buffers, the port's driver and wire: 1.1 to 1.1 ps
   insertion fast clk register files wclk: mean 140.6 min 120.0 max 171.6 ps, 8 pins
   insertion fast clk register files rclk: mean 170.6 min 153.1 max 187.0 ps, 8 pins
   reference fast g_bank[3].u_bank/read_data[11]$_DFF_P_/CLK: 203.1 ps, 0.2 ps from the mean of clk
   reference fast u_csr/desc_stride[2]$_SDFFE_PP0P_/CLK: 230.6 ps, 0.1 ps from the mean of axi_clk
   crossing fast clk to axi_clk setup slack 407.7 ps at u_csr/aw_word_held[9]$_DFF_P_/SI
   crossing fast clk to axi_clk hold slack 13.5 ps at u_csr/s_axi_rdata[11]$_SDFF_PN0_/D
   crossing fast axi_clk to clk setup slack 854.5 ps at u_seq/u_job_queue/g_entry[3].u_gate/u_icg/ENA
   crossing fast axi_clk to clk hold slack 33.7 ps at u_seq/u_job_queue/g_entry[1].entry_value[16]$_DFF_P_/D
   lockup latch scan_lockup DLLx1_ASAP7_75t_L clocked by axi_clk
   model slow clk clock tree path: min rise 244.9 fall 245.0, max rise 428.8 fall 444.8 ps
   model slow axi_clk clock tree path: min rise 365.3 fall 419.5, max rise 423.7 fall 482.4 ps
   model fast clk clock tree path: min rise 141.9 fall 148.0, max rise 254.4 fall 266.2 ps
   model fast axi_clk clock tree path: min rise 213.1 fall 220.5, max rise 246.5 fall 254.9 ps
   group      corner figure                   block     model model-block      figures, range      pessimism
   resets     slow   setup                   -257.7    -257.4       0.3     4,   0.3 to   0.3   0.3 to  0.3
   scan       slow   clock_to_output_max      726.9     727.2       0.3    16,   0.3 to   0.3   0.3 to  0.3
   scan       slow   clock_to_output_min      507.1     506.8      -0.3    16,  -0.3 to  -0.3   0.3 to  0.3
   scan       slow   hold                     284.2     284.5       0.3    16,   0.3 to   0.3   0.3 to  0.3
   scan       slow   setup                   1107.0    1107.3       0.3    16,   0.3 to   0.3   0.3 to  0.3
   axi in     slow   hold                     316.3     316.6       0.3    86,   0.3 to   0.3   0.3 to  0.3
   axi in     slow   setup                    165.0     165.3       0.3    86,   0.3 to   0.3   0.3 to  0.3
   axi out    slow   clock_to_output_max      644.3     644.6       0.3    78,   0.3 to   0.3   0.3 to  0.3
   axi out    slow   clock_to_output_min      490.5     490.2      -0.3    78,  -0.3 to  -0.3   0.3 to  0.3
   stream in  slow   hold                     284.8     285.1       0.3  1028,   0.2 to   0.4   0.2 to  0.4
   stream in  slow   setup                    110.1     110.4       0.3  1028,   0.3 to   0.4   0.3 to  0.4
   stream out slow   clock_to_output_max      664.4     664.7       0.3  1028,   0.2 to   0.4   0.2 to  0.4
   stream out slow   clock_to_output_min      422.7     422.4      -0.3  1028,  -0.4 to  -0.2   0.2 to  0.4
   worst optimism slow: none, least pessimism 0.2 ps at in_data[110] hold rise (block 253.9, model 254.1)
   worst pessimism slow: 0.4 ps at out_data[287] clock_to_output_max fall (block 549.3, model 549.7)
   resets     fast   setup                   -155.7    -155.4       0.3     4,   0.3 to   0.3   0.3 to  0.3
   scan       fast   clock_to_output_max      405.0     405.3       0.3    16,   0.3 to   0.3   0.3 to  0.3
   scan       fast   clock_to_output_min      284.6     284.3      -0.3    16,  -0.4 to  -0.3   0.3 to  0.4
   scan       fast   hold                     161.5     161.8       0.3    16,   0.3 to   0.3   0.3 to  0.3
   scan       fast   setup                   1101.6    1101.9       0.3    16,   0.3 to   0.3   0.3 to  0.3
   axi in     fast   hold                     194.8     195.1       0.3    86,   0.3 to   0.4   0.3 to  0.4
   axi in     fast   setup                     57.6      57.9       0.3    86,   0.3 to   0.4   0.3 to  0.4
   axi out    fast   clock_to_output_max      348.2     348.5       0.3    78,   0.3 to   0.3   0.3 to  0.3
   axi out    fast   clock_to_output_min      276.7     276.4      -0.3    78,  -0.3 to  -0.3   0.3 to  0.3
   stream in  fast   hold                     171.4     171.7       0.3  1028,   0.2 to   0.4   0.2 to  0.4
   stream in  fast   setup                     54.6      54.9       0.3  1028,   0.2 to   0.4   0.2 to  0.4
   stream out fast   clock_to_output_max      357.0     357.3       0.3  1028,   0.2 to   0.4   0.2 to  0.4
   stream out fast   clock_to_output_min      241.3     241.0      -0.3  1028,  -0.4 to  -0.2   0.2 to  0.4
   worst optimism fast: none, least pessimism 0.2 ps at in_data[203] hold rise (block 138.8, model 139.0)
   worst pessimism fast: 0.4 ps at s_axi_wstrb[1] hold fall (block 188.1, model 188.5)
   run time 380 s
   PASS read_views


Spare cells
-----------

``flow/spares.tcl`` places 99 clusters of 14 cells (1,386 cells) on a 14.58 x
15.12 um grid after the placement repair. The flow's view of their reach, from
``flow/spare_list.tcl`` on the clean run's final database (views stage):

::

   unit                     cells farthest from a cluster (um)
   clock tree                1685 13.1
   g_bank.u_bank             3143 13.2
   top                       3732 15.3
   u_accumulator            23162 15.0
   u_add_tree               12320 10.5
   u_axi_reset                 13 13.8
   u_core_reset                13 13.8
   u_csr                      642 13.6
   u_egress                  3255 12.7
   u_ingress                 2646 11.5
   u_pack                    2268 10.2
   u_read_network            5489 10.1
   u_seq                     3783 14.6
   u_status                   248 12.1
   u_transpose_buffer        5974 10.4
   u_write_network           5073 14.2
   spare clusters: 99, no standard cell farther than 15.3 um from one

The distance is from a cell's origin to a cluster's tie cell. The spares draw
0.0002 mW of leakage at TT in the idle window (``scripts/idle_ratio.sh``), and the
picture shows them as a grid of black marks. Sign-off's structure, equivalence,
timing and layout checks passed with them in place; the spare flops, tied and
off the tree, raised no unclocked or unconstrained item.

Trial run
---------

The flow changes were first run on the host's own build folder from synthesis to
the final database at the stage inputs of commit 0928013 (8 threads), and the
views, picture and sign-off on it afterwards. Stage figures (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - release 1.1
     - trial
   * - place
     - 88
     - +96.0 / -14.1 (ideal clocks)
     - +95.8 / -14.2
   * - tree
     - 421
     - +18.8 / +9.5, 2,568 hold buffers
     - +45.0 / +2.9, 1,332 hold buffers
   * - global route
     - 662
     - +6.7 / +9.7, 213 more
     - +39.1 / +8.8, 259 more, no overflow
   * - route
     - 2,288
     - +8.6 / +10.0
     - +32.5 / +10.1, 0 violations
   * - ECO
     - 1,336
     - +37.1 / +8.0
     - +64.8 / +8.2, 3 hold buffers, attempt 1
   * - sign-off
     - 
     - +36.8 / +7.2
     - +68.3 / +8.1

Sign-off's checks other than the bench, mutants, DRC, IR drop and goals passed on
the trial database, and the project's own scripts passed except two that the
spares broke. The picture stage stopped on the first spare cell, which matched no
unit (fixed in 3d7fc34, spares drawn black). The SLVT fault case could not plant
its fault, because swapping the master of a ``dont_touch`` spare stops OpenROAD
(ODB-0368); it now leaves them out (4a79df3). The clean run started only after
both fixes.

CI
--

``.ci/run`` in a fresh clone at commit 4a79df3 (outside the project's parent folder,
so without the locked files beside it) with HOME on a new empty folder, while the
clean run above was in detailed routing and ECO, took 767 s: synthesis 125 s,
floorplan 15 s, power grid 59 s, scan 25 s, global placement 460 s and detailed
placement 71 s at 4 threads, with the bench (172 s), coverage and mutants (309 s)
beside the flow, and "ci: 8 passed, 0 failed". The mutants run left the same two
survivors as before (90 and 100 in this draw). The same steps at commit 0928013 on
the host of the trial took 1,171 s, and release 1.1's took 1,086 to 1,097 s on the
host of runs/12; this host was faster in every stage, the clean run included
(5,638 s against 8,130 s for release 1.1), so the CI time follows the host.

Failed attempts
---------------

- The first CI measurement in this session ran ``.ci/run`` under ``env -i`` with only
  PATH, HOME and the kit's variables. Synthesis stopped in ABC: ``yosys-abc``
  waited on its input pipe and Yosys on ABC's output, with no CPU time used, for 35
  minutes, and the run was ended by hand. The cause was not found; the run with the
  normal environment above passed, and the release run's synthesis did not stop.

- The first clean rebuild, from the same commit, was cut off in detailed routing
  by a host restart, which also emptied the cache folder that held it and the
  trial run's build. Up to then its tree database was byte for byte that of the
  trial (md5) and its global-route reports matched the trial's. The rebuild above
  started again from a new empty folder.

- The first spare grid skipped every point whose cluster would overlap a macro
  column or its halo: 72 clusters, with cells up to 24.9 um from one beside the
  bank columns. Clusters now move sideways to the nearer free side.
- Spare gates made ``dont_touch`` before the supplies were joined were skipped by
  global connection (ODB-0383) and left their supply pins open; the spares are
  now joined first.
- The first read-back in the development of the models took the block's figures
  after ``write_timing_model`` in the same session, and clock-to-output read about
  1 ps short; they are now taken first. Two identical rising-edge groups were
  merged by OpenSTA, so the shortest arc differs from the longest in ``sdf_cond``.

Not run
-------

The models were not tried in a chip-level run or in a timing tool other than
OpenSTA. No ECO used a spare cell. The release 1.0 ECO stop was not reproduced
(runs/11). The hold-margin comparison was made on the release 1.1 stage databases,
not on those of this release.

