Global placement without the routability mode
=============================================

In release 1.0 global placement took 811 to 1,000 s, and each of its four
routability passes ended in ``GPL-0089 ... could not reach target`` and was
reverted (runs/08). The stage was run again on the release 1.0 scan database
(commit ae6e84c inputs) with the scripts of that commit, once with the release
setting and once with ``-routability_driven`` left out, side by side at 4
threads on the shared host (15 cores, 48 GB, Intel Xeon 2.0 GHz). The release
setting wrote a ``5_gpl.odb`` equal byte for byte to the release run's, so the
two runs differ in the routability mode alone. The detailed placement stage
then ran on the new global placement. Times are wall-clock seconds and timing
figures are in ps.

Cause
-----

The routability mode starts once the density overflow falls below 0.3. It
then compares a congestion figure of the RUDY estimate, the mean of its 0.5%
and 1% most congested tiles, with a target of 1.01 (the tool's defaults). The
first pass found 1.0122, just above the target:

::

   [INFO GPL-0041] Total routing overflow: 13.2146
   [INFO GPL-0042] Number of overflowed tiles: 285 (0.38%)
   [INFO GPL-0043] Average top 0.5% routing congestion: 1.0327
   [INFO GPL-0044] Average top 1.0% routing congestion: 0.9916
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0122
   [INFO GPL-0051] Inflated area:                   0.186 um^2 (+0.00%)

Each pass inflates the standard cells in the tiles above the threshold and
places again from the snapshot at iteration 269. The four passes inflated
0.186 to 0.456 um2 of 12,704 um2 of cells, so the placement did not change,
the next three passes measured 1.0169 to 1.0176, and the mode went back to the
first. The rerun of the release setting printed every inflated tile (debug
group ``updateInflationRatio``). Every one of them, 256 in the first pass and
251 to 717 in the others, lies over a register file, and 238 of the first 256
lie over the four middle banks (1, 2, 5 and 6). The estimate there comes from
the macros and from the nets that span the bank stack, and no standard cell
sits under a macro, so the inflation has nothing to grow. A lower target
changes nothing, and a target above 1.0122 only ends the mode at its first
check.

The global route of the place stage, which holds back 30% of every layer,
routed the release placement with no overflow at 25.3% usage, the busiest
layer M3 at 50.5%. The estimate's hot spots are therefore not a routing
problem, and the mode is left out:

::

   global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

Result
------

The placement without the mode reaches the same global route. Setup slack
after repair is 15 ps better, and hold (ideal clocks, repaired after the clock
tree) is the same within 1.2 ps:

::

   [INFO GPL-1001] Global placement finished at iteration 427
   Total          3017555        765498           25.37%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 565555 um
   slow setup 100.3 ps
   fast hold -13.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - without routability mode
   * - global placement iterations
     - 772
     - 427
   * - routability passes
     - 4, all reverted
     - none
   * - placement HPWL at the end of global placement
     - 356,063 um
     - 357,330 um
   * - setup, slow, after global placement
     - -8.8
     - +38.9
   * - placed cells after detailed placement
     - 69,299
     - 69,300
   * - HPWL after detailed placement and mirroring
     - 385,592 um
     - 386,473 um
   * - setup, slow / fast
     - +85.4 / +334.7
     - +100.3 / +341.4
   * - hold, slow / fast, ideal clocks
     - +18.8 / -12.5
     - +18.9 / -13.7
   * - hold TNS
     - -3,830.7
     - -3,568.0
   * - stall path, worst slack
     - +599.7
     - +660.8
   * - global-route overflow
     - 0
     - 0
   * - global-route usage, total / M3
     - 25.34% / 50.54%
     - 25.37% / 50.48%
   * - global-route wire length
     - 564,822 um
     - 565,555 um

Neither run wrote a congestion report, since the global route found no
congested tile. The accumulator query of ``6_place_paths.rpt`` (+1,046.5 and
+1,043.8) only reaches scan links between ``acc_value`` flops, so it does not
measure the accumulator loop at this stage.

Time
----

.. list-table::
   :header-rows: 1

   * - part of the global placement stage
     - release 1.0
     - without routability mode
   * - whole stage
     - 912
     - 873
   * - initial placement and Nesterov to the first timing-driven pass
     - 50
     - 51
   * - first timing-driven pass (repair and rebuffering)
     - 617
     - 644
   * - Nesterov between the timing-driven passes, routability passes included
     - 57
     - 10
   * - second timing-driven pass
     - 117
     - 104
   * - loading, final iterations, scan chains, writing and report
     - 71
     - 64

The two runs shared the host with other jobs (load average 5 to 15), so their
totals differ by the noise of the first timing-driven pass as much as by the
mode. A second run without the mode, also at 4 threads, wrote the same
``5_gpl.odb`` (md5 ``e27f859a440fcb9dfa2dbee6440be2a5``) in 770 s, with 554 s
in the first timing-driven pass. Leaving the mode out saves about 47 s, 5% of
the stage. The stage's time goes to the first timing-driven pass at overflow
0.634. Its rebuffering takes 415 to 480 s, removes 4,545 buffers and inserts
1,014, which takes the cell area down by 3.1%. The second pass at overflow
0.19 rebuffers in 30 to 40 s, removing 1,050 buffers and inserting about
1,700. Both passes report the same worst slack of -940 ps. The detailed
placement stage took 427 s at 4 threads, of which global routing took 4 min
44 s (4 min 34 s in the release run at 8 threads).

Not checked
-----------

The stages after detailed placement (clock tree, routing, the ECO and
sign-off) were not run on the new placement, so its effect on routed timing,
hold buffers and power is not known. The CI time in a fresh clone was not
measured again. The settings of the timing-driven mode were not changed, and
the target density of 0.62 still gives way to the tool's uniform density of
0.66 (``GPL-0302``), as in the release run.
