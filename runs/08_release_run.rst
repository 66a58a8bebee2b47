Release run: clean rebuild and sign-off
=======================================

This record covers release 1.0: one rebuild of the whole block in a fresh clone
with ``build/`` a link to a new empty folder, the sign-off command on its final
database, and the project's own scripts. Times are wall-clock seconds and
timing figures are in ps unless marked ns.

Rebuild from an empty folder
----------------------------

The clone was made at commit 6a14187 and ran ``make views image THREADS=8
PNR_THREADS=8``. Every stage up to the final database ran from nothing:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - runs/05 database
   * - synth
     - 223
     - ``1_synth.v`` the same
   * - floorplan, pdn, scan
     - 26, 108, 42
     - ``2_floorplan.odb`` the same
   * - gpl
     - 865
     - ``5_gpl.odb`` the same
   * - place
     - 372
     - ``6_place.odb`` byte for byte the same
   * - cts
     - 613
     - same log, database differs
   * - groute
     - 849
     -
   * - route
     - 3,090
     -
   * - eco
     - 2,666
     - stopped once on DRT-1231 at the same pin, then converged
   * - grid, final
     - 5, 209
     -
   * - views, image
     - 416, 8
     - with the scripts of bb79605

The ECO stage met the same pin without access point as in runs/05 and went on
as designed:

::

   eco: attempt 1 stopped on a pin without access point: u_accumulator/lanes\[0\].u_drain/out_lower\[18\]$_DFF_P_/SE
   eco: 1 slack misses, 0 slew and 0 capacitance misses
   eco: 93 cells moved or added, 537 cells beside them
   eco: 820 nets rerouted
   eco: done on attempt 2

While the flow ran, later commits added the accumulate figure to the
workload, the new views and picture scripts, the corrected fault case and the
documents. None of them touches an input of the stages from synthesis to the
final database (``git diff --stat 6a14187 bb79605 -- rtl flow constraints
models design.json Makefile`` lists only the views and image stages' files and
the default thread count). The views stage of the first make was stopped, the
clone was moved to bb79605, and ``make signoff THREADS=12 PNR_THREADS=8
SIGNOFF_ARGS=--record`` found every stage up to ``final`` unchanged, ran the
views and image stages, the sign-off command (about 30 minutes at 12 jobs) and
the own scripts:

::

   synth: inputs unchanged
   ...
   final: inputs unchanged
   views: done in 416 s
   image: done in 8 s
   figures: bench_transpose_tile_cycles=16 bench_reduce_tile_cycles=16 bench_accumulate_tile_cycles=32 ... die_area_um2=24367 ... power_mw=76.437 period_ns=1.176 setup_slack_ns=0.077612 hold_slack_ns=0.007315 ...
   SIGNOFF PASS nashira_rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``scripts/own_checks.sh`` then ran every own script side by side on the final
database, with the fault cases:

::

   PASS check_floorplan
   PASS check_slvt
   PASS report_paths
   PASS channel_crossing
   PASS sim_reset_x
   PASS scan_shift
   PASS idle_ratio
   PASS run_faults
   own checks: 8 passed, 0 failed

   slvt 568 of 80659 standard cells, 0.70% (limit 25%)
   accumulator loop: worst setup slack 304.6 ps, u_accumulator/lanes[1].u_lane/acc_other[10]$_DFF_P_/QN to u_accumulator/lanes[1].u_lane/acc_value[45]$_DFF_P_/D
   stall path: worst setup slack 472.3 ps, u_egress/g_stall[0].stall_copy$_DFF_P_/QN to u_seq/u_read_ctrl/ready$_SDFF_PP0_/D
   nets crossing 666, vertical tracks 2614, use 25.5%
   checked 404 cycles, 0 unknown control outputs
   standard-cell power: load 26.598 mW, idle 1.441 mW
   idle ratio 5.42% (limit 15%)

Every fault case was caught, including both idle-ratio cases (section Fault
cases). That ``make signoff`` took 37 minutes because every stage up to the
final database had already run in the first make; from an empty folder the
whole ``make signoff`` took 14,712 s at commit ae6e84c (section Against
runs/05, correction), with route 4,273 s and eco 3,865 s.

Against runs/05
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - runs/05
     - release run
   * - setup slack, SS / TT / FF
     - +75.3 / +211.9 / +282.3
     - +77.6 / +215.0 / +283.4
   * - hold slack, SS / TT / FF
     - +15.1 / +10.7 / +7.6
     - +22.9 / +13.3 / +7.3
   * - port skew at SS, ``clk`` / ``axi_clk``
     - 43.9 / 5.7
     - 43.1 / 5.8
   * - clock slew at TT
     - 40.3
     - 40.1
   * - power at TT (estimate)
     - 76.30 mW
     - 76.44 mW
   * - IR drop VDD / VSS (estimate)
     - 1.43% / 2.40%
     - 1.43% / 2.40%
   * - wire length
     - 472,421 um
     - 473,226 um
   * - placed standard cells
     - 81,409
     - 81,404
   * - hold buffers
     - 8,404
     - 8,399
   * - accumulator loop / stall path
     - +305.0 / +467.5
     - +304.6 / +472.3
   * - SLVT share
     - 0.70%
     - 0.70%
   * - idle ratio
     - 5.44%
     - 5.42%

Power changed with the workload as well as with the layout: the ACCUMULATE job
of the workload now drains every 16 rows instead of every 64
(``accumulate_tile_cycles`` is measured over 16-row segments), inside the same
load window of 149 to 1,722 ns.

The figures differ slightly from runs/05 although the scripts of every stage
are the same. The placed databases are equal byte for byte. The clock-tree
stage writes the same log, but its database differs, and from global routing
on the two runs part. The clock-tree stage run again at 4 threads on the
release run's placement wrote a database equal byte for byte to the release
run's (8 threads), and global routing of that tree at 10 threads gave exactly
the release run's global route (81,368 cells, +33.5 setup and +9.9 hold at FF,
no overflow).

Correction (release 1.1). This record first concluded that the runs/05
clock-tree database was not made by the committed scripts, because of the dates
of that database and of the stage stamps. That does not hold. ``make signoff``
run again on commit ae6e84c in a fresh clone, with ``build/`` on a new empty
folder and the default thread counts (8 and 8) on a host of 15 cores and 48 GB,
gave "SIGNOFF PASS nashira_rtu: 29 passed" and "own checks: 8 passed, 0 failed"
in 14,712 s, with the figures of runs/05 and not those of this run: setup +75.3 /
+211.9 / +282.3, hold +15.1 / +10.7 / +7.6 at SS / TT / FF, port skew 43.9 ps,
81,409 placed cells, 472,421 um of wire, stall path +467.9 ps. The committed
scripts therefore reproduce runs/05, and it is this release run that parted from
it, from the clock-tree stage on, for a reason that is still not known. A third
run of the release 1.0 clock-tree script on the release 1.0 placement, at 8
threads on another 15-core host (Intel Xeon, 2.0 GHz, 48 GB), wrote a database
that equals neither of the two (same size as runs/05's, different content). On
one host the stage does repeat: in release 1.1 the tree stage at 4 and at 8
threads on one placement wrote databases equal byte for byte (runs/10, AMD EPYC,
15 cores, 47 GiB). The clock-tree stage's result therefore depends on more than
its inputs and its pinned thread count, most likely on the host's processor.
``clock_tree_synthesis`` has no seed or setting that the project could pin to make
it repeat across hosts, and none was found. Every later stage takes the tree as input and follows it. A clean
rebuild therefore gives figures a few ps from the recorded ones, within the
tolerance of the sign-off record. From release 1.1 on, every run record
names its host.

Cells
-----

``scripts/cell_breakdown.tcl`` on the release database (the synthesized part
is as in runs/06):

::

   from synthesis                           65688
   added by the flow                        15724
     scan lockup latch                          1        0.2
     clock-tree buffers                      1700      396.6
     clock-tree dummy loads                  1089       94.7
     register file clock buffers                8        2.1
     axi_clk delay buffers                     10        1.0
     hold buffers, shift only                4630      337.5
     hold buffers, shift and functional       654       47.7
     hold buffers, functional                3115      227.1
     placement repair buffers                1718      149.6
     design repair buffers                    927      273.5
     port buffers                            1127       82.2
     tie cells                                745       32.6
     without register files                 81404  placed standard cells
   PASS cell_breakdown

The 81,404 placed standard cells lie within the corrected planned size of
about 80,000 (specification, section Size). The sign-off size check counts
65,462 cells, buffers and ties aside, and allows at most 150,000.

Surviving mutants
-----------------

The mutants check passes with 29 of 30 and 18 of 20 caught. Three survive:

::

   note: survivor 27 (all): rtl/rtu_sram_128x64.sv:11: u_accumulator.lanes[0].u_drain.u_lower_gate.clk inverted at pin wclk of g_bank[2].u_bank.u_sram.u_macro
   note: survivor 90 (control): rtl/rtu_drain.sv:111: 'advance & normalize_valid' stuck at 1, in the logic of u_accumulator.lanes[4].u_drain.u_upper_gate.enable
   note: survivor 100 (control): rtl/rtu_read_ctrl.sv:288: the value after 'if (load) begin' inverted, in the logic of u_seq.u_read_ctrl.group_last

Each was worked through against the specification, and none changes a port in
any cycle:

- Mutant 27 moves each write of bank 2 from the rising edge at the end of the
  cycle to the falling edge in its middle. The write registers hold address,
  data and enable for the whole cycle, so the same writes happen in the same
  order half a cycle earlier, and every read of an address falls at least one
  rising edge after its write (specification, section Banks).
- Mutant 90 lets lane 4's upper result register load during stalls and while
  no segment drains. It loads only in cycles in which the lane's output is
  masked, and holds the drained value in every cycle in which it is shown.
- Mutant 100 inverts the whole next value of ``group_last``, not only the
  value loaded at a job's start, as the README of runs/05 put it. The flag then
  flips at every other step of a tile read, and since a group takes an even
  number of steps, it is true again at the group's last step, the only cycle
  in which it is read.

Runs of ``backpressure`` and ``long_stall`` with seeds 1 to 25 passed on all
three mutants. An assertion on internal signals cannot help either: the bench
may not reach inside the design (the design check counts such places), the
RTL is frozen, and the mutant simulation reads the RTL with assertions
removed and flattened to generated names. The three stay listed.

Fault cases
-----------

``tests/faults/idle_ratio.sh`` ties every clock-gate enable high. Its output in
runs/05 was ``FAIL idle_ratio: workload does not pass on the netlist``: the
gates are the registers' only load enables, so the damaged netlist fails the
workload before any power is computed. The script is right to refuse a ratio
from a netlist that does not do its job, so the case's expectation was wrong.
It now expects that message, with the reason written in the case, and
``tests/faults/idle_ratio_free_flops.sh`` remains the case that must fail on the
ratio itself. On the runs/05 database:

::

   tied 223 clock gate enables high
   idle_ratio: exit 1, FAIL idle_ratio: workload does not pass on the netlist, see .../idle_ratio/run/workload.log
   CAUGHT idle_ratio

The own checks and the fault cases now run side by side, each into its own
log.

CI time
-------

The last landing's CI took 1,667 s. Its critical path is the flow through
detailed placement, since the bench, coverage and mutants finish beside it in
330 to 450 s. CI now runs the early check on the global placement beside
detailed placement, and the reset simulation beside the flow. Three runs of
``.ci/run`` in fresh clones with an empty HOME all passed with 8 items:

.. list-table::
   :header-rows: 1

   * - commit
     - flow threads, sign-off jobs
     - machine
     - to global placement (s)
     - to detailed placement (s)
     - whole (s)
   * - bb79605
     - 4, 3
     - an 8-thread route beside it
     - 1,133
     - 1,509
     - 1,526
   * - 24dc9a4
     - 8, 6
     - idle
     - 1,404
     - 1,803
     - 1,820
   * - c7fabf6
     - 4, 3
     - idle
     - 1,194
     - 1,608
     - 1,628

Global placement took 811 s at 4 threads and about 1,000 s at 8 on an idle
machine. It runs mostly on one thread (two timing-driven repairs and four
routability passes, each of which was reverted with ``GPL-0089 ... could not
reach target`` and no inflation left), and its result is the same at 4 and 8
threads, so CI now uses 4 flow threads and 3 jobs. Moving the early check off
the critical path saved about a minute against the last landing, and the aim
of 20 minutes is not met: synthesis, the power grid, global and detailed
placement take about 26 minutes in sequence. Leaving the routability mode
out would shorten global placement, but it changes the placement, so it waits
for a later release with its own run.

Release check
-------------

With the sign-off figures of the release run committed to ``runs/signoff.csv``
(commit bf0194c), ``signoff run signoff/nashira_rtu.toml --release -j 12`` on
the same database compared them and passed every release bar (23 minutes):

::

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nashira_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check gave the figures of the first run. The mutants check drew
the last-group survivor as number 101 instead of 100, at the same place.

Not run
-------

The whole chain was run once. No second clean run was made at the same
thread count to show a byte-for-byte repeat of every stage; runs/05 showed it
for the stages from the chip grid onwards, and the clock-tree and global-route
repeats above cover those two stages.
