Release 1.3 run: a metal-only fix on the release 1.2 spares
===========================================================

Release 1.3 adds ``FLAGS`` bit 2 (``push_refused``) and ``CONFIG`` [23:16]
(``REVISION`` = 1) to the AXI4-Lite target, on the release 1.2 layout, in metal
alone. This record covers the fix flow as it was tried on the release 1.2
database, the one clean run from one commit that rebuilt the base and the fix
and signed them off, the DRC draws over the whole die, and what failed on the
way. Host: 15 cores (AMD EPYC), 47 GiB, the same kind as release 1.2's. Times
are wall-clock seconds and timing figures are in ps unless marked otherwise.

The base
--------

``make base`` takes the tree of commit 9a9ee6c (release 1.2) with ``git archive``
into ``build/base`` and runs its own ``make final`` there at 8 threads. A first
build of it on this host (3,805 s) gave a database equal to the released one byte
for byte:

::

   file           released (release 1.2 run)   built here
   7_cts.odb      c63f6b02a011958f            c63f6b02a011958f
   8_route.odb    5dba2bc9f0ffc68f            5dba2bc9f0ffc68f
   7_final.odb    162dc1c50daf7b20            162dc1c50daf7b20
   7_final.def    4accdf0a8464e65a            4accdf0a8464e65a
   7_final.v      114b8531f2c15daf            114b8531f2c15daf
   7_final.gds    deabdbacf0ac6a50            b09b2d42ee138c05

(the first 16 hex digits of SHA-256). The GDS differs only in the time stamps
that the stream writes; the databases, DEF and netlist are identical.
In the clean run (section Clean run) the base was built again from an empty
folder, beside twelve DRC draws and the CI measurement on the same host. Its
``7_cts.odb``, ``7_final.def`` and ``7_final.v`` are again those of the released
database byte for byte. Its ``8_route.odb`` and ``7_final.odb`` differ in bytes
(b8a74a6a629efdf1 and 694f6e9120e187df) while the DEF written from the final one
is identical, so the layout is the released one; what differs in the database
files beside the layout was not traced.

The patch
---------

``flow/fix_patch.py`` compares the base layout's netlist with the new synthesis
(70,193 cells) on 4,096 random values of every port and register output, with
``scan_en`` at 0 and the AXI address buses weighted towards the register words.
Three registers differ: ``u_csr/push_refused`` is new, and the next states of
``u_csr/s_axi_rdata[2]`` and ``[16]`` changed. No clock-gate enable changed.
Their cones in the new netlist are cut at nets whose function the base already
has (8,761 functions within 40 um of the change), or can give with up to three
two-input gates of its own nets, and each cut is proved with Yosys' SAT solver on
the cones of both netlists down to ports and registers:

::

   fix_patch: register u_csr/push_refused$_SDFFE_PP0P_: new
   fix_patch: register u_csr/s_axi_rdata[16]$_SDFF_PN0_: changed
   fix_patch: register u_csr/s_axi_rdata[2]$_SDFF_PN0_: changed
   fix_patch: the cut with 3 gates of base nets failed its proof, so fewer are tried
   fix_patch: 4 gates of the new netlist kept, 12 nets taken from the base
   fix_patch: 13 spare gates: 1 mux2, 1 aoi21, 4 inv, 2 nand2, 3 nor2, 1 oai21, 1 oai22

The cut with three gates built the next state from base nets that agreed with the
new cone on all 4,096 values but not on every input, and the proof refused it,
which is the proof seen failing on a bad input (which input it missed was not
traced). With one gate of base nets the cut
was proved. ABC mapped what was left onto the spare kinds, and each gate went to
the free spare of its kind nearest to the registers that it feeds:

.. list-table::
   :header-rows: 1

   * - spare kind
     - used
     - clusters
   * - ``flop`` (``SDFHx1``)
     - 1
     - ``spare_04_00``
   * - ``inv``
     - 4
     - ``spare_03_00``, ``04_00``, ``06_00``, ``07_00``
   * - ``nor2``
     - 3
     - ``04_00``, ``06_00``, ``07_00``
   * - ``nand2``
     - 2
     - ``04_00``, ``07_00``
   * - ``aoi21``, ``oai21``, ``oai22``, ``mux2``
     - 1 each
     - ``07_00``, ``06_00``, ``04_00``, ``07_00``

``flow/fix_apply.tcl`` makes the connections. The spare flop's clock goes to the
leaf net under the staged descriptor registers' clock gate nearest to it
(``clknet_2_3__leaf_u_csr/staged_clk``, 2.6 um from its nearest sink), its
``SE`` to its chain neighbour's scan enable, and it joins chain 0 after
``u_csr/desc_point[1]``, ahead of the lockup latch. The last flop of chain 0
(``g_bank[4].u_bank/read_data[43]``) moves into chain 1, after
``u_seq/u_read_ctrl/step_first[0]``, the two chain 1 flops nearest to it, so
chains 0 and 1 hold 1,452 flops and chains 2 to 7 hold 1,451. One gate of the old
read-data logic, ``u_csr/_0660_`` (``AND3x1``), is left without load; its inputs
go to the nearest cluster's tie net and its output net is removed. 41 nets lost
or gained a pin.

Routing in metal alone
----------------------

The router rips up and moves the neighbours of what it routes, on any layer.
``flow/fix_route.py`` therefore holds every other net for the run: its wires are
detached, its shapes (read from the DEF, patches and vias included) stand in as
fixed special wiring, and its guides are set aside. The stored access points of
the release 1.2 route are dropped so that the router finds them again for every
cell. The 41 nets are then routed on M2 to M4, and every held net gets its wires
and guides back. The router does not check convex-corner spacing (20 nm on M2
and M3) against fixed special wiring, so ``flow/fix_mend.tcl`` runs it once more
over the whole layout from every wire in place; it rips up only where it finds a
violation.

.. list-table:: Nets and layers
   :header-rows: 1

   * - step
     - nets
     - router violations
     - layers changed (frozen check)
   * - held-net route, M2 to M4
     - 41 routed
     - 0 (the router's own count)
     - M1 to M4, V1 to V3; routing check: 12 corner-spacing faults on M2 and M3
   * - mend pass over the whole layout
     - 54 rerouted in all (``frozen`` figure)
     - 2 in its first iterations, then 0
     - M1 to M6, V1 to V5; routing check passes

Timing of the registers that the fix rewires, and of the whole block, with the
flow's extraction of each final database (``scripts/fix_paths.tcl``; sign-off's
own figures are in section Clean run):

.. list-table::
   :header-rows: 1

   * - endpoint
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``push_refused`` (spare flop)
     - SS / FF
     - (tied)
     - +715.1 / +918.8
     - (tied)
     - +95.3 / +42.2
   * - ``s_axi_rdata[2]``
     - SS / FF
     - +900.0 / +1028.4
     - +719.0 / +947.6
     - +54.6 / +17.7
     - +44.4 / +12.5
   * - ``s_axi_rdata[16]``
     - SS / FF
     - +899.4 / +1022.7
     - +774.2 / +980.5
     - +62.4 / +15.3
     - +93.1 / +31.2
   * - whole block
     - SS / FF
     - +68.2 / +278.7
     - +68.2 / +278.7
     - +14.8 / +8.1
     - +14.8 / +8.0

The new flop's hold is met (+42.2 ps at FF, from ``u_axi_reset/ctrl_reset``
through two spare gates) with no delay cell. Power at TT over the workload's load window, by the
project's idle-ratio run: 54.171 mW before and 54.170 mW after (standard cells
25.076 mW both, leakage 1.094 mW both; the used spares leaked before as well),
and the idle ratio stays 4.82%.

Testbench
---------

The lock no longer holds the bench, and the release 1.2 bench failed 6 of its
12 runs on the release 1.3 RTL, every failure a read of ``FLAGS`` after a
refused push (``register 02c reads 00000004``) or of ``CONFIG``
(``CONFIG reads 00010408``). Every case and check of release 1.2 stays. The
changed lines of ``tb/nashira_rtu_tb.sv`` (line numbers of the new file):

.. list-table::
   :header-rows: 1

   * - lines
     - change
     - reason
   * - 426-431, 502, 517, 520-521, 1530
     - the bench keeps its own expected value of ``push_refused``: cleared at the
       release of ``axi_rst_n`` and by an accepted ``FLAGS`` write with strobe 0
       and bit 2, set by a ``PUSH`` answered SLVERR; the B handshake's edge is
       kept for the read-order checks
     - the pushes that the old runs retry on a full queue are refused at times
       that follow the traffic, so bit 2 has no fixed expected value there
   * - 528-531 (``axi_read``)
     - a read can be presented in the first cycle after a reset, as
       ``axi_write`` already allowed
     - the access in the first cycle after each reset; no old run sets it
       before a read
   * - 649-652, 656, 661, 836, 838, 840, 848, 850, 852
     - expected ``FLAGS`` values take bit 2 from that record and nothing else
       changes (at 850 a write of ``FFFFFFFD`` now also clears bit 2)
     - ``FLAGS`` bit 2 is new
   * - 1088 (``test_regs``)
     - ``CONFIG`` [31:24] reads 0 and [23:16] reads 1, where [31:16] read 0
     - ``REVISION``
   * - 1265-1504
     - the refused-push checks (``test_refused``) and their helpers
     - new cases
   * - 1549-1556
     - the ``regs`` run resets both domains after its release 1.2 checks and
       goes on to ``test_refused``
     - the sign-off allows 12 bench runs, and release 1.2 had 12

``tests/gen_cases.py`` gains a builder for the new case, added last so that no
other case's random seed moves, and writes ``tests/cases/refused.*.hex`` (20
jobs, 377 rows in, 102 out). No release 1.2 case file changed: regenerated into
a scratch folder they equal ``tests/cases/``.

The refused-push checks: every cause of a refusal sets the flag (op 3,
``TRANSPOSE`` with stride 0 and 5, ``REDUCE`` with transpose and stride 6,
``ACCUMULATE`` with transpose and stride 7, zero rows for ``TRANSPOSE`` and
``REDUCE``, zero segment for ``ACCUMULATE``, and a full queue, also with the flag
already set); accepted pushes with unused fields out of range and an unmapped
write leave it; the clear with strobe 0 and bit 2, and writes that must not
clear (strobes without 0, bit 2 low, bits 0 and 1 only); a refusal and a clear
on back-to-back writes in both orders, with a ``FLAGS`` read at six offsets
judged against the accepting edges and the B handshake; a core reset alone,
mid-traffic and quiet, that leaves the flag, and an AXI reset alone that clears
it, each with an access in the first cycle after the reset ends; ``REVISION``
with the other ``CONFIG`` fields. The bench passes on the RTL and in gate
simulation of the synthesized and the fixed netlist (sign-off ``gatesim``, 24
of 24). The default mutant draw puts no mutant in the new logic; 13 faults
planted by hand in a scratch copy of ``rtu_csr`` (flag never set, set on any
push, set on unmapped writes, clear without strobe 0 or on bit 1, lost AXI
reset, ``REVISION`` 0 or 3, flag read at bit 3, set only for one kind of
refusal, and others) each made the ``regs`` run fail.

Clean run
---------

A fresh clone at commit 5d4939a, beside the locked limits, with ``build/`` a link
to a new empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` with the default
thread counts (8 and 8). The host also ran twelve DRC draws, three at a time, and
for part of the time the CI measurement. That one make built every stage:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - note
   * - synth
     - 133
     - release 1.3 RTL, 70,193 cells in the synthesis report
   * - base
     - 4,642
     - commit 9a9ee6c in ``build/base``: synth 145, floorplan 18, pdn 63, scan 24,
       gpl 598, place 69, cts 357, groute 511, route 1,722, eco 1,004, grid 3,
       final 128
   * - fix
     - 1,191
     - patch 13 gates and the flop, 41 nets held-routed with 0 violations, mend
       pass 0 violations
   * - final, views, image
     - 130, 495, 5
     - LEF and pin order equal to release 1.2's byte for byte
   * - sign-off command, own scripts
     - about 1,010 and 560
     - at 8 jobs

The whole rebuild took 8,168 s. The clean run's ``9_fix.odb``,
``7_final.odb``, DEF and netlist equal those of the development build made
before it from the same scripts.

::

   signoff 1.6d: nashira_rtu (block, asap7); logs in build/signoff/nashira_rtu
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  placement    4 of 4 items passed, 162 s
   PASS  grid         7 of 7 items passed, 187 s
   PASS  crossings    3 of 3 items passed, 194 s
   PASS  frozen       11 of 11 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 249 s
   PASS  electrical   13 of 13 items passed, 250 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  corners      11 of 11 items passed, 257 s
   PASS  macros       7 of 7 items passed, 292 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 576 s
   PASS  bench        16 of 16 items passed, 611 s
   PASS  rtl          7 of 7 items passed, 813 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  routing      6 of 6 items passed, 843 s
   PASS  gatesim      24 of 24 items passed, 873 s
   PASS  drc          3 of 3 items passed, 891 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 39687 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 961 s
           note: survivor 90 (control): rtl/rtu_drain.sv:111: 'advance & normalize_valid' stuck at 1, in the logic of u_accumulator.lanes[4].u_drain.u_upper_gate.enable
           note: survivor 100 (control): rtl/rtu_read_ctrl.sv:288: the value after 'if (load) begin' inverted, in the logic of u_seq.u_read_ctrl.group_last
   PASS  ir           2 of 2 items passed, 968 s
   PASS  exceptions   3 of 3 items passed, 1003 s
   PASS  clocks       16 of 16 items passed, 1003 s
   PASS  constrained  19 of 19 items passed, 1003 s
   PASS  sdc          21 of 21 items passed, 1004 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_transpose_tile_cycles=16 bench_reduce_tile_cycles=16 bench_accumulate_tile_cycles=32 bench_load_start_ns=149 bench_load_end_ns=1722 bench_idle_start_ns=1843 bench_idle_end_ns=2313 bench_cycles=1967 synth_cells=70185 die_area_um2=24367 core_area_um2=23024 cell_area_um2=10825 wire_length_um=4.6676e+05 power_mw=66.291 period_ns=1.176 setup_slack_ns=0.068894 hold_slack_ns=0.007954 timed_endpoints=49326 exceptions=10 excepted_endpoints=8 max_delays_ns=11.176
   SIGNOFF PASS nashira_rtu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

::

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

Every fault case was caught, the new ``drc_windows`` case among them. The
scripts' figures: starting utilization 53.61% (the base's ``4_scan.odb``), 57.35%
placed; chains of 1,451 and 1,452 flops, every flop in a chain, the shift
simulation passing through all eight; SLVT 5 of 73,988 cells; accumulator loop
+315.5 ps and stall path +413.3 ps at SS; idle ratio 4.82% (1.208 of 25.076 mW).
``record`` wrote the run's figures to ``runs/signoff.csv``. The frozen check with
every layer listed (a scratch copy of the configuration, not committed) names
what the fix changes: M1 (41 nets), M2 (47), M3 (49), M4 (37), M5 (2), M6 (1), V1
(41), V2 (42), V3 (37), V4 (2) and V5 (1); V0, M7 to M9 and V6 to V8 are
unchanged.

The views were read back by ``scripts/read_views.sh`` on the same database: no
optimistic figure at any port, and at most 0.4 ps of pessimism, at both
corners (``worst optimism slow: none``, ``worst optimism fast: none``).

Release check
-------------

With those figures committed to ``runs/signoff.csv`` and the missed mask aim in
``signoff/pending``, the clone moved to that commit (03289d8), whose stage inputs
are those of 5d4939a, and ran the release check on the same database:

::

   signoff run signoff/nashira_rtu.toml --release -j 8 --out build/signoff/release
   signoff 1.6d: nashira_rtu (block, asap7); logs in build/signoff/release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  placement    4 of 4 items passed, 160 s
   PASS  frozen       11 of 11 items passed, 193 s
   PASS  crossings    3 of 3 items passed, 274 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  parasitics   3 of 3 items passed, 295 s
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  corners      11 of 11 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 507 s
   PASS  bench        16 of 16 items passed, 737 s
   PASS  routing      6 of 6 items passed, 804 s
   PASS  macros       7 of 7 items passed, 804 s
   PASS  power        4 of 4 items passed, 832 s
   PASS  gatesim      24 of 24 items passed, 879 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  exceptions   3 of 3 items passed, 909 s
   PASS  constrained  19 of 19 items passed, 910 s
   PASS  clocks       16 of 16 items passed, 910 s
   PASS  rtl          7 of 7 items passed, 910 s
   PASS  sdc          21 of 21 items passed, 911 s
   PASS  mutants      2 of 2 items passed, 965 s
   PASS  ir           2 of 2 items passed, 972 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nashira_rtu: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC over the whole die
----------------------

The ``drc`` check runs the kit's deck on 51 of the die's 252 tiles (a 14 x 18
grid of 9.708 x 9.960 um from the die's lower left corner) and names neither
the tiles nor their places. ``scripts/drc_windows.py`` reads each
``windowN.gds`` of a draw and places it on the grid by the M2 to M4 wires that
span its tile plus the 0.6 um border that the check cuts around it; it fails on
a missing folder, a folder with no window, an unreadable window, a window with
no report and a window off the grid, each planted by ``tests/faults/drc_windows.sh``.

The draw follows the seed and the database: the same seed gives the same tiles
whatever the output folder or job count, and tiles are drawn about as often as
they hold logic cells, so the tiles of column 1, three quarters under banks 0 to
3, came up once to seven times in 123 draws of the release 1.2 layout. Each
draw's tiles are written before the deck starts, so a run stopped at that point
(about 80 s) shows them. From the draws of seeds 0 to 122 on the release 1.2
layout, thirteen seeds cover all 252 tiles, the fewest among those seeds with
the default draw (seed 0) included: 0, 14, 23, 31, 43, 54, 57, 60, 62, 65, 89, 93
and 103. Stopped runs of those seeds on the fixed layout drew all 252 tiles
again. The default draw ran in the sign-off of the clean run; the other twelve
ran in full, three at a time with ``-j 2`` each, on the development build's GDS,
whose database, DEF and netlist are those of the clean run byte for byte and
whose stream equals the clean run's once the date records are blanked.

.. list-table:: Draws of the drc check on the final GDS, each PASS
   :header-rows: 1

   * - seed
     - tiles new to the record
     - tiles so far
     - markers of stock rules, not judged
     - time (s)
   * - 0 (default)
     - 51
     - 51
     - 39,687 in 18 rules
     - in sign-off
   * - 14
     - 43
     - 94
     - 37,286 in 18 rules
     - 926
   * - 23
     - 32
     - 126
     - 40,216 in 19 rules
     - 927
   * - 31
     - 26
     - 152
     - 39,211 in 19 rules
     - 912
   * - 43
     - 23
     - 175
     - 38,727 in 19 rules
     - 842
   * - 54
     - 19
     - 194
     - 41,494 in 19 rules
     - 822
   * - 57
     - 14
     - 208
     - 41,243 in 19 rules
     - 854
   * - 60
     - 14
     - 222
     - 38,534 in 19 rules
     - 868
   * - 62
     - 11
     - 233
     - 39,746 in 19 rules
     - 819
   * - 65
     - 9
     - 242
     - 41,527 in 19 rules
     - 830
   * - 89
     - 4
     - 246
     - 39,104 in 19 rules
     - 856
   * - 93
     - 4
     - 250
     - 42,038 in 19 rules
     - 802
   * - 103
     - 2
     - 252
     - 37,097 in 19 rules
     - 861

``scripts/drc_windows.py`` on the thirteen folders: "covered 252 of 252 windows".
The list of tiles of each draw is in ``build/drc13/windows.txt`` of the run
(not committed); the table gives how many each draw added. The markers of the
rules that stock blocks break too, which the check does not judge, vary with
the tiles drawn (18 or 19 such rules).

Failed attempts
---------------

- The stage first routed like the release 1.2 ECO stage: incremental global
  route and a detailed route of the whole layout with the changed nets' wires
  destroyed (4 threads). Its first iteration took 12 minutes over the whole die
  and left 150 violations, and it was stopped in the second.
- The held-net route stopped on the held nets' own guides above M4 (DRT-0155),
  so their guides are set aside. It then routed the 41 nets with 0 violations
  and crashed while writing access points back (signal 11 in
  ``io::Writer::updateDbAccessPoints``, from ``dbITerm::setAccessPoint``); the
  stored access points of the release 1.2 route beside new ones cause it, and
  they are now dropped before the route. With ``-no_pin_access`` instead, the
  router stopped on the spare flop's output, which had no stored access point
  (DRT-0218), and a run of ``pin_access`` first made the route slow (stopped).
- The first complete route failed the frozen check on M5 and V4 (23 changes):
  22 unread input ports without wires were not held and got stubs, and the
  moved flop took over the head of chain 1, so the long ``scan_in[1]`` link,
  which ran on M5, was routed again. Every other net is now held, wired or not,
  and the moved flop goes between its nearest neighbours.
- The next route passed the frozen check with M5 to M9 and V4 to V8 held, 42
  nets rerouted, but the routing check found 12 convex-corner spacing faults on
  M2 and M3 between new and held wires.
- The mend pass in the same session as the held route kept that route's layer
  range and stopped on the held nets' guides (DRT-0155); it runs in a session of
  its own. On M2 to M7 it mended every fault and moved two patch nets,
  ``u_csr/_0217_`` and ``u_csr/_0228_``, through M5 and M6.
- Held M2 and M3 shapes lengthened by 9 nm at both ends gave 33 corner-spacing
  faults instead of 12 (dropped). A mend pass on M2 to M4 with the signal guides
  above M4 dropped stopped on ``axi_clk`` (DRT-0415, a routed net without
  guides in range).
- A first clean run at 8a47676 was stopped in its base route when the own checks
  of the development build failed: ``scripts/check_floorplan.tcl`` skipped every
  spare flop by name, so its chain walk stopped at the used one, and the
  ``idle_ratio_free_flops`` fault case was missed because the power tool's VCD
  reader took the identifier after a real value (``r0.588 #&-``) for a time stamp
  (``stoll``) and stopped. Both scripts were fixed at 5d4939a, and the clean run
  was started again from an empty folder.

Not checked
-----------

- A refusal and a clear at one edge cannot reach the target, which accepts one
  write an edge; the bench applies them on back-to-back writes.
- A ``FLAGS`` read between edges 1 and 5 of a core reset, and a push already
  held in the write channel when the core reset is asserted, are not in the
  bench.
- A second mutant draw (``--seed 2``) left four survivors in release 1.2 logic
  (``done_count`` bit 10, ``port_reset`` of ``rtu_reset`` stuck at 0, a bank's
  reset of ``read_request``, ``path_wait`` of the read control); they got no
  new test in this release.
- The sign-off power over the workload's idle window (14.26 mW at release 1.2)
  was not run again; the idle ratio by the project's script was (4.82%).
- The window places come from the wires of each window's GDS, since the check
  does not name them; a sparse window shifted by less than its empty border
  could pass the script's off-grid test.
- The base's database files differ in bytes from the released ones in the clean
  run while its DEF and netlist are equal; the cause was not traced.
