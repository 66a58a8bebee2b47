Revision 1 with the AXI reset mend: fix stage corrected, both configurations signed off
======================================================================================

The run of runs/18 made revision 1, with the AXI response valids on the port
reset (design review R131-1), in metal alone on the release 1.2 layout, and it
failed sign-off in ``routing``, ``lvs``, ``parasitics``, ``slack`` and
``electrical``. This run corrects the two causes in the fix stage, makes the
fix again on the same frozen final database and signs off both
configurations. Host: 15 cores, 47 GiB, the same kind as runs/17 and runs/18.
Times are wall-clock seconds at 8 threads unless a row says otherwise.

The build folder is a copy of the export build of runs/18 (commit bf0f903),
used by a checkout of main. Every frozen stage and revision 1's synthesis
reported "inputs unchanged" by the hashes of their inputs, so the frozen
design is the one of runs/18, byte for byte release 1.2's, and only
revision 1's fix, final, views and image stages ran again. This is no clean
run from an export: no stage before the fix was rebuilt here.

Causes and change
-----------------

Commit 6933c40 changes ``eco/rev1/patch.py`` alone:

- Input ports are no longer candidates when the patch looks for a base net
  with the function that it needs. The fix of runs/18 tied
  ``spare_07_00_nand2/B`` to the port net ``s_axi_araddr[3]`` itself, which
  met the port with no buffer and which the held-net route left open from the
  pin. The patch now reads ``u_csr/_0214_``, the net behind that port's input
  buffer, which has the same function.
- A base net that would take more than three patch inputs drives them
  through the nearest free strong spare buffer (``BUFx4``). In runs/18 the
  six new ``nand2`` inputs on ``u_csr/_0528_``, the inverted AXI port reset
  from an ``INVx1``, took its slew to 0.326 to 0.330 ns against 0.32 ns at SS.
  Now ``u_csr/_0528_`` drives ``spare_05_01_buf_strong``, and the buffer
  drives the six inputs.

Nothing else changed: the registers found changed, the proved cut (7 gates of
the new netlist kept, 23 nets taken from the base, the cut with 3 gates of
base nets failing its proof as in runs/18) and the gate map are the same.

Fix
---

``make rev1-final`` on the frozen final database: fix stage 3,097 s, final
282 s; ``make rev1-views rev1-image`` 802 s and 7 s. From the fix stage's log:

- 34 spare cells used in 14 clusters, ``spare_02_00`` to ``spare_08_01``: the
  flop of ``spare_04_00`` (``push_refused``, on the gated ``axi_clk`` leaf of
  the staged descriptor registers, 2.6 um from its nearest sink, in scan chain
  0 after ``u_csr/desc_point[1]``), 14 ``inv``, 8 ``nand2``, 4 ``oai21``, 3
  ``aoi21``, 2 ``nor2``, 1 ``oai22`` and 1 ``buf_strong``; no gate freed.
- 80 nets routed again with every other net held ("eco route: 0 router
  violations, 0 changed nets without wires"), and "0 router violations after
  the whole layout was checked" after the mend pass. The ``frozen`` check
  counts 102 nets rerouted against release 1.2, the mend pass's included.

``scripts/fix_paths.tcl`` on the final database with its extracted
parasitics: the worst hold of the rewired registers at the fast corner is
+13.2 ps (``s_axi_rdata[16]``), and ``s_axi_rdata[2]``, which missed by
10.5 ps in runs/18 through the open port net, has +25.7 ps; the worst setup of
the rewired registers at the slow corner is +628.3 ps; the whole block
+68.2 ps setup at slow and +8.0 ps hold at fast.

First 16 hex digits of SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - this run
     - runs/18
   * - frozen ``7_final.odb``, ``7_final.def``, ``7_final.v``
     - 162dc1c50daf7b20, 4accdf0a8464e65a, 114b8531f2c15daf
     - equal (release 1.2)
   * - change ``9_fix.odb``
     - 6513632743aebb9c
     - 45fe9fa6f1cd0c6a
   * - change ``7_final.odb``, ``7_final.def``, ``7_final.v``
     - 1411a6d96cc2b5d1, 8c00982dacef35f7, 818cdca25693f061
     - 1d32e9a6503cf67e, f1c3e09db13046a6, d26d681d15c6251c
   * - change GDS, dates blanked (``scripts/gds_digest.py``)
     - 5549a41e8324aa36
     - ad6039420a59b52d
   * - LEF and pin order (``views/nashira_rtu.lef``, ``.pins``)
     - 27c389e6477217b2, 4c92214e4e122035
     - equal to the frozen design's, written in this run from the release
       1.2 database by ``make views`` (1,046 s at 4 threads, beside the DRC
       draws)

Layers changed against release 1.2, from a copy of revision 1's configuration
with every layer listed under ``[frozen]`` (``signoff run ... --only frozen``,
its own ``--out``; a probe, not a check): M1 78 changes, M2 89, M3 95, M4 68,
M5 4, M6 2, V1 78, V2 82, V3 67, V4 4, V5 2; M7 to M9 and V6 to V8 unchanged.
So the fix changes six metal and five via masks, as release 1.3's did, and the
row ``aim:masks`` of ``signoff/pending`` stays true as it stands. The changes
on M5 and M6 are on ``delaynet_27_clk``, ``u_csr/net2289`` and
``clknet_0_u_seq.u_job_queue.g_entry[3].entry_clk``, moved by the mend pass.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on this build at 6933c40 ran
``signoff run`` on both configurations side by side (8 jobs each, about
2,050 s) and then the own scripts on both databases side by side (about
900 s); it ended with exit 0::

   SIGNOFF PASS nashira_rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nashira_rtu_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision 1's figures, from its report:

.. list-table::
   :header-rows: 1

   * - item
     - this run
     - release 1.3 (runs/14)
   * - setup slack, ``func``, SS / TT / FF
     - +68.25 / +205.4 / +279.2 ps
     - +68.9 / +205.5 / +279.3 ps
   * - hold slack, ``func``, SS / TT / FF
     - +14.8 / +13.1 / +8.0 ps
     - +14.8 / +13.1 / +8.0 ps
   * - scan shift setup, SS
     - +4.69 ns
     - +4.70 ns
   * - worst slew, SS
     - 0.300 ns (limit 0.32), ``u_ingress/_3172_/B``
     - 
   * - ``frozen``
     - 11 of 11: 0 cells added, removed, resized or moved; ports, base
       layers, pins, pin order, outline, M7 to M9 and V6 to V8 unchanged
     - the same, 54 nets rerouted
   * - bench, gate simulation, equivalence
     - 16 of 16, 24 of 24, 6 of 6
     - 
   * - coverage, mutants
     - 100% lines, 99.33% branches; 30 of 30, 18 of 20 (survivors 90, 100)
     - 100%, 99.3%; 30 of 30, 18 of 20
   * - clock slew TT, port skew SS (``clk``, ``axi_clk``)
     - 45.5 ps; 52.6 ps, 7.0 ps
     - 45.2 ps; 52.6 ps, 6.9 ps
   * - power at the workload, TT (estimate)
     - 66.29 mW
     - 66.29 mW
   * - static IR drop VDD, VSS (estimate)
     - 1.20%, 2.04%
     - 1.20%, 2.04%
   * - ``drc`` on its draw of 51 windows
     - PASS (39,584 markers in 18 stock rules, not judged)
     - PASS
   * - goals
     - 5 of 5, setup +68.25 ps against at least +60
     - 5 of 5

``--record`` renewed revision 1's rows of ``runs/signoff.csv`` (setup slack,
power, synthesized cells, wire length), committed at c27bcab; the frozen
design's rows came out equal.

Own scripts, with their fault cases:

- revision 1: "own checks on nashira_rtu_rev1: 8 passed, 0 open, 0 failed":
  floorplan and chains (lengths 1,451 to 1,452, one lockup latch in chain 0),
  SLVT 0.01% (5 of 73,988), paths (accumulator loop +314.6 ps, stall path
  +413.1 ps, design +77.2 ps with the script's own parasitics), channel
  crossings 24.0% of the tracks, four-state reset check "checked 400 cycles,
  0 unknown control outputs", scan shift on the final netlist (eight chains,
  1,708 cycles), idle ratio 4.82% (1.208 of 25.078 mW), and nine fault cases
  caught.
- frozen design: "own checks on nashira_rtu: 7 passed, 1 open, 0 failed", the
  open item the listed reset-check miss (``own:reset_x:nashira_rtu``).

``scripts/read_views.sh`` on revision 1's views (864 s) read them back as an
integrator would and passed: no optimism at any port at either corner, the
worst pessimism 0.4 ps (``out_data[109]`` clock-to-output at slow,
``out_data[275]`` at fast).

DRC over the whole die
----------------------

The new GDS differs from release 1.3's, so the thirteen draws of runs/14 do not
stand for it. The twelve seeds that, with the default draw, covered all 252
tiles of release 1.2 and 1.3 were run again on revision 1's final GDS, each with
``signoff run signoff/nashira_rtu_rev1.toml --only drc --seed N -j 2`` and its
own ``--out``, four at a time (the first four beside the frozen views and the
view read-back). Each passed:

.. list-table:: Draws of the drc check on revision 1's final GDS, each PASS
   :header-rows: 1

   * - seed
     - tiles new to the record
     - tiles so far
     - markers of stock rules, not judged
     - time (s)
   * - 0 (default, in sign-off)
     - 51
     - 51
     - 39,584 in 18
     - in sign-off
   * - 14
     - 43
     - 94
     - 37,287 in 18
     - 1,822
   * - 23
     - 32
     - 126
     - 40,216 in 19
     - 1,845
   * - 31
     - 26
     - 152
     - 39,209 in 19
     - 1,786
   * - 43
     - 23
     - 175
     - 38,728 in 19
     - 1,817
   * - 54
     - 19
     - 194
     - 41,493 in 19
     - 1,895
   * - 57
     - 13
     - 207
     - 41,243 in 19
     - 1,989
   * - 60
     - 14
     - 221
     - 38,533 in 19
     - 1,992
   * - 62
     - 11
     - 232
     - 39,745 in 19
     - 1,928
   * - 65
     - 9
     - 241
     - 41,527 in 19
     - 2,004
   * - 89
     - 4
     - 245
     - 39,102 in 19
     - 2,071
   * - 93
     - 4
     - 249
     - 42,038 in 19
     - 1,950
   * - 103
     - 2
     - 251
     - 37,098 in 19
     - 2,056
   * - 165 (alone, ``-j 8``)
     - 1
     - 252
     - 41,708 in 18
     - 634

``scripts/drc_windows.py`` on the first thirteen folders: "covered 251 of 252
windows", "not covered, column,row: 1,15". The draw follows the database, and
on this one none of the thirteen seeds drew tile 1,15 (column 1, under banks 0
to 3). Stopped runs of seeds 104 to 196 (a shell loop of the run, not committed:
each run stopped once its 51 windows were written, then
``scripts/drc_windows.py --drawn`` on its folder) found tile 1,15 in the draws
of seeds 165 and 195 alone. Seed 165 then ran in full, alone, and passed. On
the fourteen folders: "covered 252 of 252 windows", "PASS drc_windows". So
every tile of revision 1's GDS passed the deck in at least one draw, with the
stock-rule markers left unjudged as in every draw.

Not done
--------

- No clean run from an export of a commit, no ``--release`` check of either
  configuration, no tag: revision 1's layout is signed off but not released.
- The mutant draws ``--seed 2`` to ``4`` were not run again on revision 1;
  the default draw ran in sign-off, with the survivors of runs/17.
- CI: from a fresh clone of 8a05e09 at ``/var/cache/nashira-rtu/ci/clone``,
  HOME on an empty folder and the environment emptied but for ``PATH``,
  ``PYENV_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, with nothing else running
  on the host, ``.ci/run`` passed ("ci: 11 passed, 1 open, 0 failed", the
  open item the frozen design's listed reset-check miss) in 1,608 s; its
  longest step, revision 1's bench with coverage and mutants, ended at
  1,599 s. The aim of 1,200 s is missed on a quiet host.
