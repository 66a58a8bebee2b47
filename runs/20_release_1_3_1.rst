Release 1.3.1 run: clean rebuild of both designs from an export of 5ff059d
=========================================================================

Revision 1 with the AXI reset mend (design review R131-1) was signed off in
runs/19 on a build that reused the frozen design of runs/18. This run builds
both designs again from nothing and signs them off as the requirements'
release run asks. Host: 15 cores, 47 GiB, the same kind as runs/17 to
runs/19. Times are wall-clock seconds at 8 threads.

The tree of commit 5ff059d was exported with ``git archive`` into a folder
with no ``.git``, beside the locked limits, which were copied in with
``rsync``, and ``build/`` was made a link to a new empty folder. There one
``make signoff SIGNOFF_ARGS=--record`` built the frozen design and revision 1
to GDS, ran ``signoff run`` on both configurations side by side and then the
own scripts with their fault cases on both databases. It ended with exit 0
after 7,293 s. Nothing else ran on the host until it ended.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - runs/18 (runs/19 for revision 1's fix)
   * - frozen design: synthesis, floorplan, grid, scan
     - 126, 14, 52, 19
     - 286, 28, 90, 38
   * - global placement, detailed placement
     - 456, 62
     - 858, 123
   * - clock tree, global route, detailed route
     - 263, 387, 1,522
     - 591, 931, 3,700
   * - routed ECO, chip grid, final
     - 1,024, 2, 119
     - 2,530, 4, 230
   * - revision 1: synthesis, fix, final, views, image
     - 124, 1,161, 123, 466, 4
     - 277, 3,097, 282, 802, 7
   * - ``signoff run`` on both configurations side by side, then the own
       scripts on both databases side by side
     - 1,369 in all (the sign-off runs about 930)
     - about 2,050 and 900

The stages ran in about half the time of runs/18 and runs/19 on this host,
with the same results (next section).

Checksums
---------

First 16 hex digits of SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - this run
     - runs/19
   * - frozen ``7_cts.odb``, ``8_route.odb``
     - c63f6b02a011958f, 5dba2bc9f0ffc68f
     - equal (runs/18)
   * - frozen ``7_final.odb``, ``7_final.def``, ``7_final.v``
     - 162dc1c50daf7b20, 4accdf0a8464e65a, 114b8531f2c15daf
     - equal (release 1.2)
   * - change ``9_fix.odb``
     - 6513632743aebb9c
     - equal
   * - change ``7_final.odb``, ``7_final.def``, ``7_final.v``
     - 1411a6d96cc2b5d1, 8c00982dacef35f7, 818cdca25693f061
     - equal
   * - change GDS, dates blanked (``scripts/gds_digest.py``)
     - 5549a41e8324aa36
     - equal
   * - LEF and pin order (``views/nashira_rtu.lef``, ``.pins``)
     - 27c389e6477217b2, 4c92214e4e122035
     - equal (release 1.2's)
   * - layout picture (``reports/layout.png``)
     - equal to ``doc/layout.png`` byte for byte
     - 

The frozen design is release 1.2 byte for byte, and revision 1's databases,
netlist, DEF and GDS (dates blanked) are those of runs/19. So the 14 DRC
draws of runs/19, which covered all 252 windows of that GDS, stand for this
one, and no draw was run again. The fix stage's log says the same as in
runs/19: "34 spare cells used, 0 gates freed", "80 nets to route", "eco
route: 0 router violations, 0 changed nets without wires" and "0 router
violations after the whole layout was checked".

Sign-off
--------

::

   SIGNOFF PASS nashira_rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nashira_rtu_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote both configurations' figures to ``runs/signoff.csv``, and
the file came out equal to the one committed at 5ff059d (c27bcab), so no
figure moved.

Revision 1's figures, from its report:

.. list-table::
   :header-rows: 1

   * - item
     - this run
     - runs/19
   * - setup slack, ``func``, SS / TT / FF
     - +68.25 / +205.4 / +279.2 ps
     - equal
   * - hold slack, ``func``, SS / TT / FF
     - +14.8 / +13.1 / +8.0 ps
     - equal
   * - scan shift setup, SS
     - +4.69 ns
     - equal
   * - worst slew, SS
     - 0.300 ns (limit 0.32), ``u_ingress/_3172_/B``
     - equal
   * - ``frozen``
     - 11 of 11: 0 cells added, removed, resized or moved, 102 nets
       rerouted; ports, base layers, pins, pin order, outline, M7 to M9 and
       V6 to V8 unchanged
     - equal
   * - bench, gate simulation, equivalence
     - 16 of 16, 24 of 24, 6 of 6
     - equal
   * - coverage, mutants
     - 100% lines, 99.33% branches; 30 of 30, 18 of 20 (survivors 90 and
       101)
     - equal but the survivors' numbers (90 and 100)
   * - clock slew TT; port skew ``clk`` SS / TT / FF, ``axi_clk`` SS
     - 45.5 ps; 52.6 / 36.7 / 27.4 ps, 7.0 ps
     - 45.5 ps; 52.6 ps at SS, 7.0 ps
   * - power at the workload, TT (estimate)
     - 66.29 mW
     - equal
   * - static IR drop VDD, VSS (estimate)
     - 1.20%, 2.04%
     - equal
   * - ``drc`` on its draw of 51 windows
     - PASS (39,584 markers in 18 stock rules, not judged)
     - equal
   * - goals
     - 5 of 5, setup +68.25 ps against at least +60
     - equal

The two surviving control mutants are the mutations of runs/19 and of
runs/17 (``rtu_drain.sv`` line 111, ``advance & normalize_valid`` stuck at 1,
and ``rtu_read_ctrl.sv`` line 288, the value after ``if (load) begin``
inverted), whose proofs are in runs/16. The second is numbered 101 in this
draw, where the patched sources lie under the export's build folder, and 100
in runs/19; the draw's other verdicts were not compared mutant by mutant
with runs/19's.

Own scripts, with their fault cases:

- revision 1: "own checks on nashira_rtu_rev1: 8 passed, 0 open, 0 failed":
  starting utilization 53.61%, 57.35% placed; chains of 1,451 and 1,452
  flops, one lockup latch in chain 0; SLVT 0.01% (5 of 73,988); accumulator
  loop +314.6 ps and stall path +413.1 ps at SS; channel crossings 24.0% of
  the tracks; four-state reset check "checked 400 cycles, 0 unknown control
  outputs"; scan shift on the final netlist (eight chains, 1,708 cycles);
  idle ratio 4.82% (1.208 of 25.078 mW; register files 1.031 mW, spares
  0.0002 mW at idle); nine fault cases caught.
- frozen design: "own checks on nashira_rtu: 7 passed, 1 open, 0 failed", the
  open item the listed reset-check miss (``own:reset_x:nashira_rtu``).

Release check
-------------

With the run's figures already in ``runs/signoff.csv`` at 5ff059d, the
release check ran on the same build in the same export, with its own
``--out`` (883 s, beside the view read-back)::

   signoff run signoff/nashira_rtu_rev1.toml --release -j 8 --out build/signoff/release_rev1
   signoff 1.6d: nashira_rtu_rev1 (block, asap7); logs in .../signoff/release_rev1
   ...
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nashira_rtu_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of the sign-off run passed again, with ``record`` judged this
time: the figures lie within the bars of ``runs/signoff.csv``. The release
check was run on revision 1's configuration alone; the frozen design, whose
reset-check miss is listed, is release 1.2 and was not checked for release.

View read-back
--------------

``BUILD_DIR=build/rev1/nashira_rtu scripts/read_views.sh`` on revision 1's
views (400 s, beside the release check) passed: both SDCs read alone on the
netlist with nothing unmatched, no optimism at any port at either corner
("worst optimism slow: none", "worst optimism fast: none"), the worst
pessimism 0.4 ps (``out_data[109]`` clock-to-output at slow, ``out_data[275]``
at fast). The crossings' hold slacks that the integration notes give as the
allowed offset between the two clocks read 10.9 ps (``clk`` to ``axi_clk``, at
``u_csr/s_axi_rdata[11]``) and 34.5 ps (``axi_clk`` to ``clk``) at FF, and 38.2
and 73.6 ps at SS; release 1.3 read 13.5, 27.3, 42.5 and 73.9 ps (runs/14).

Not done
--------

- The mutant draws ``--seed 2`` to ``4`` were not run on revision 1 with the
  mend; the default draw ran in sign-off.
- No DRC draw ran on this GDS, which equals runs/19's with dates blanked.
- CI was not measured again in this run; its last measurement, 1,608 s from a
  fresh clone of 8a05e09 (runs/19), stands, over the 1,200 s aim.
