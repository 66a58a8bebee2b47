Runs
====

One row for each run that decided something. Slack is the worst figure at the
named corner, in ps. Placement-stage timing uses ideal clocks and estimated
parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS slow (ps)
     - TNS slow (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, 16 lanes
     - 50974e7
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,194
     - 01_trial_synthesis
   * - first placement, 16 lanes
     - 5025b8c
     - placement
     - +73.1
     - 0
     - -13.1 (fast)
     - 0
     - not run
     - 15,380
     - 02_first_placement
   * - placement, 8 lanes
     - 34683e8
     - place stopped at GRT-0080
     - 
     - 
     - 
     - 
     - 
     - 
     - 02_first_placement
   * - placement, 8 lanes
     - 709ce13
     - placement
     - +85.4
     - 0
     - -12.5 (fast)
     - 0
     - not run
     - 12,202
     - 02_first_placement
   * - clock tree, 8 lanes
     - d774368
     - clock tree
     - +12.3
     - 0
     - +0.3 (fast)
     - 
     - 
     - 
     - 03_clock_tree_and_route
   * - global route, 8 lanes
     - d774368
     - global route
     - +33.2
     - 0
     - +10.0 (fast)
     - 0
     - 
     - 
     - 03_clock_tree_and_route
   * - detailed route, first
     - d774368
     - stopped at the filler step after zero violations
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 03_clock_tree_and_route
   * - detailed route
     - 053896f
     - detailed route
     - +58.1 (estimated)
     - 0
     - +10.0 (fast, estimated)
     - 0
     - 0
     - 
     - 03_clock_tree_and_route
   * - ECO on the routed database
     - 053896f
     - stopped at DRT-1231 in the ECO's detailed route
     - 
     - 
     - -6.9 (fast, extracted), 38 endpoints
     - 
     - 
     - 
     - 03_clock_tree_and_route
   * - ECO on the routed database, second attempt
     - 799d933
     - ECO: 13 hold buffers, 994 nets rerouted
     - +76.6
     - 0
     - +8.0 (fast, extracted)
     - 
     - 0
     - 
     - 05_first_full_pass
   * - first sign-off IR run
     - 0a9fc2e
     - final database; sign-off IR 8.6% (VDD) and 7.2% (VSS) on the grid of the power-grid stage
     - 
     - 
     - 
     - 
     - 
     - 
     - 05_first_full_pass
   * - final database with the chip grid redrawn
     - 2d37403
     - GDS, views, sign-off by groups
     - +75.3 (sign-off)
     - 0
     - +7.6 (fast, sign-off)
     - 0
     - 0
     - 13,578
     - 05_first_full_pass
   * - whole sign-off run
     - 4984512
     - sign-off and own scripts
     - +75.3 (sign-off)
     - 0
     - +7.6 (fast, sign-off)
     - 0
     - 0
     - 13,578
     - 05_first_full_pass
   * - release run, clean rebuild
     - 6a14187 (flow), bb79605 (sign-off)
     - sign-off and own scripts
     - +77.6 (sign-off)
     - 0
     - +7.3 (fast, sign-off)
     - 0
     - 0
     - 13,578
     - 08_release_run
   * - global placement without the routability mode
     - a5c67ee
     - placement and its global route
     - +100.3
     - 0
     - -13.7 (fast, ideal clocks)
     - 0
     - not run
     - 
     - 09_global_placement
   * - clock-tree trials of release 1.1 (six, 4 threads)
     - 78548e5 (trial F with D's ingress change)
     - clock tree
     - +18.8
     - 0
     - +9.1 (slow)
     - 
     - not run
     - 13,077
     - 10_clock_tree
   * - ECO with the tile-edge rule, trial
     - not committed
     - ECO on the release 1.1 routed database
     - +37.1
     - 0
     - +8.0 (fast, extracted)
     - 
     - 0
     - 
     - 11_eco_pin_access
   * - release 1.1 run, clean rebuild
     - 0f01020 (to place), 78548e5 (from the tree on), fc521e5 (release check)
     - sign-off, own scripts and release check
     - +36.8 (sign-off)
     - 0
     - +7.2 (fast, sign-off)
     - 0
     - 0
     - 13,081
     - 12_release_1_1
   * - release 1.0 rebuilt to global route, select path timed
     - ae6e84c
     - global route
     - +33.2
     - 0
     - 
     - 
     - not run
     - 
     - 13_release_1_2
   * - release 1.2 trial, delay cells, spares, select copies, margins
     - 0928013
     - sign-off checks and own scripts
     - +68.3 (sign-off)
     - 0
     - +8.1 (fast, sign-off)
     - 0
     - 0
     - 13,205
     - 13_release_1_2
   * - release 1.2 run, clean rebuild at one commit
     - 4a79df3 (af393da release check)
     - sign-off, own scripts and release check
     - +68.3 (sign-off)
     - 0
     - +8.1 (fast, sign-off)
     - 0
     - 0
     - 13,205
     - 13_release_1_2
   * - release 1.3 fix on the release 1.2 database, first complete route
     - trial, before 114db62
     - fix routed, frozen and routing checks
     - +68.2
     - 0
     - +8.0 (fast)
     - 
     - frozen: 23 changes on M5 and V4
     - 13,205
     - 14_release_1_3
   * - release 1.3 fix, every other net held
     - trial, before 114db62
     - fix routed, frozen and routing checks
     - +68.2
     - 0
     - +8.0 (fast)
     - 
     - routing: 12 corner-spacing faults
     - 13,205
     - 14_release_1_3
   * - release 1.3 fix with the mend pass
     - trial, before 8a47676
     - fix routed, frozen and routing checks
     - 
     - 
     - 
     - 
     - routing 0; frozen: M5, M6, V4, V5 changed on two nets
     - 13,205
     - 14_release_1_3
   * - release 1.3 run, clean rebuild at one commit
     - 5d4939a (release check at the record commit)
     - sign-off, own scripts, release check and 13 DRC draws
     - +68.9 (sign-off)
     - 0
     - +8.0 (fast, sign-off)
     - 
     - 0
     - 13,205
     - 14_release_1_3
   * - frozen design and revision 1 ECO, working build
     - fd3ccd0
     - sign-off of both configurations, own scripts, CI
     - +68.3 frozen, +68.9 change (sign-off)
     - 0
     - +8.1 frozen, +8.0 change (fast, sign-off)
     - 
     - 0
     - 13,205
     - 15_rev1_eco_form
   * - proofs of five surviving mutants
     - b42e131
     - 5 of 5 proven, 4 of them under stated conditions at the block's ports
     - 
     - 
     - 
     - 
     - 
     - 
     - 16_mutant_proofs
   * - release 1.3.1 run, clean rebuild from an export
     - e4c7207 (release check at the same commit)
     - sign-off of both configurations, own scripts, release check
     - +68.3 frozen, +68.9 change (sign-off)
     - 0
     - +8.1 frozen, +8.0 change (fast, sign-off)
     - 
     - 0 (13 DRC draws of runs/14, GDS equal)
     - 13,205
     - 17_release_1_3_1
   * - AXI response valids mended in revision 1, clean rebuild from an export
     - bf0f903
     - sign-off of both configurations: frozen PASS, revision 1 FAIL
     - +68.3 frozen, +68.3 change (sign-off)
     - 0
     - +8.1 frozen, -10.5 change (fast, sign-off, from the port ``s_axi_araddr[3]``)
     - 
     - 0 on the draw of 51 windows; 1 net open (``s_axi_araddr[3]``)
     - 13,205 (no cell changed)
     - 18_release_1_3_1_axi_reset
   * - revision 1 with the AXI reset mend: fix stage corrected, sign-off of both configurations
     - 6933c40
     - sign-off of both configurations: both PASS
     - +68.3 frozen, +68.25 change (sign-off)
     - 0
     - +8.1 frozen, +8.0 change (fast, sign-off)
     - 
     - 0: all 252 windows in 14 draws of the drc check
     - 13,205 (no cell changed)
     - 19_rev1_axi_reset_signoff
   * - release 1.3.1 run, clean rebuild of both designs from an export
     - 5ff059d (release check at the same commit)
     - sign-off of both configurations: both PASS; own scripts; release check of revision 1
     - +68.3 frozen, +68.25 change (sign-off)
     - 0
     - +8.1 frozen, +8.0 change (fast, sign-off)
     - 
     - 0: GDS equal to runs/19's, whose 14 draws covered all 252 windows
     - 13,205 (no cell changed)
     - 20_release_1_3_1
