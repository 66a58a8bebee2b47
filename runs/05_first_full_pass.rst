First full pass: ECO, chip grid, GDS and sign-off
=================================================

This record covers the routed block of runs/03 taken through the ECO stage,
the final database, GDS and hand-off views, and the whole sign-off with the
project's own scripts. Flow stages ran at 12 threads (ECO) and 8 threads
(final, views). Timing figures are in ps unless marked ns.

ECO on the routed database
--------------------------

Commit 799d933. The stage extracts the routed database (one set of
extraction rules serves both corners), reads the SPEF at each corner and
repairs what is left. It found one miss, hold at FF, and mended it:

::

   eco: 1 slack misses, 0 slew and 0 capacitance misses
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: 100 cells moved or added, 623 cells beside them
   eco: 994 nets rerouted

The first attempt stopped about two minutes into detailed routing:

::

   eco: attempt 1 stopped on a pin without access point: u_accumulator/lanes\[0\].u_drain/out_lower\[18\]$_DFF_P_/SE

A comparison of the routed and the repaired database showed that neither
this flop nor any cell within 2 um of it in its row and the rows beside it
had moved, so the hypothesis of runs/03 (a neighbour shifted by the
repair's detailed placement) was wrong; why the router finds no access point
on this pin after the repair was not found. The stage now runs the repair
through ``flow/eco.sh``, which writes down every pin that stops the router
and runs the repair again with that pin's net rerouted as well (and, if one
pin stopped it twice, every signal net). The second attempt, with the scan
enable net of that flop rerouted, converged:

::

   [INFO DRT-0199]   Number of violations = 1066.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   slow setup wns 76.6 ps tns 0.0 ps
   slow hold wns 15.2 ps tns 0.0 ps
   fast setup wns 283.0 ps tns 0.0 ps
   fast hold wns 8.0 ps tns 0.0 ps
   eco: done on attempt 2

The stage took 2,184 s with both attempts and the extraction.

Chip grid after routing
-----------------------

The first sign-off IR run (commit 0a9fc2e, grid of runs/02) read

::

   fail drop/VDD: 8.6104 % (at most 3), 60.3 mV at g_bank[0].u_bank/u_sram/u_macro (16.33, 23.424)
   fail drop/VSS: 7.1556 % (at most 3), 50.1 mV at g_bank[0].u_bank/u_sram/u_macro (16.33, 23.04)

The solver's current file showed the cause: each M9 strap under a bump
carried up to 14.7 mA for about 10 um before it reached an M8 strap of its
rail, since the M8 straps (25 um pair pitch) ran between the bump rows, and
a 1.6 um M9 strap at 0.4 ohm a square is 0.25 ohm per um. That alone is about
37 mV. The drop fell steadily from west to east because the west holds the
bank band. The runs/04 estimate (1.5%, 2.8% in the bank band) had scaled the
drop from a grid fed along whole straps and missed this.

Signals stop at M7, so M8 and M9 can be redrawn on the routed block without
touching a signal wire. ``flow/top_grid.tcl`` (stage ``grid``, commit
2d37403) removes the M8 and M9 straps and their vias and draws 1.6 um
straps with a VDD and VSS pair every 5 um on M9 and every 10 um on M8, placed
so that three M9 straps of each rail lie under every pad and an M8 strap of
the rail runs through the pad's centre. The vias are the power-grid stage's
own M7-M8 and M8-M9 arrays at every crossing of one net:

::

   top grid: removed 333 M8 and M9 shapes and vias
   top grid: VDD 26 M9 and 18 M8 straps, 756 via arrays
   top grid: VSS 26 M9 and 17 M8 straps, 697 via arrays

Three pitches were compared first with a scratch solver run outside the
project (same layer resistances, sign-off's per-instance power, point
sources under the pads). It read about half of sign-off's drop on the old
grid (3.93% against 8.61%, most likely because its total power came out at
38.5 mW against 76.3), so only the ranking was used: M9 5 um / M8 10 um
0.89%, M9 5 um / M8 5.6 um 0.81%, M9 8.3 um / M8 10 um 1.16%, old grid 3.93%.
The first kept nearly all of the gain with half the M8 straps of the second.

Sign-off then read (commit db19434, after the feed points were limited to
straps inside the core):

::

   PASS  ir           2 of 2 items passed, 949 s
   drop/VDD: 1.4274 % (at most 3), 9.99 mV at g_bank[6].u_bank/u_sram/u_macro (48.676, 111.984)
   drop/VSS: 2.3979 % (at most 3), 16.8 mV at g_bank[0].u_bank/u_sram/u_macro (16.33, 23.04)

The worst VSS point is the south-west corner, 27 um from the nearest VSS
bump row. Both figures rest on the register files taken as 1.5 mW each and
on their Liberty power, so they are estimates.

Final database
--------------

The final stage (222 s) wrote the database, DEF, netlist, GDS and SPEF of
both corners:

::

   slow setup wns 75.8 ps tns 0.0 ps
   slow hold wns 15.1 ps tns 0.0 ps
   fast setup wns 282.2 ps tns 0.0 ps
   fast hold wns 7.6 ps tns 0.0 ps
   clk slow latency mean 346.3 min 289.1 max 385.1 spread 96.0 ps, 11483 registers
   axi_clk slow latency mean 394.9 min 389.3 max 451.9 spread 62.6 ps, 124 registers
   worst register clock slew 50.2 ps
   cells 81417, slvt 568 (0.7%)
   Design area 13578 um^2 59% utilization.

The register files are clocked 62 to 81 ps ahead of their write registers at
SS and 37 to 50 ps at FF. The views stage first stopped after the FF timing
view on ``invoked "return" outside of a proc`` (fixed in 0a9fc2e) and then
wrote both timing views, the abstract, netlist, SPEF, SDCs and pin order.

Sign-off by groups
------------------

The groups ran side by side with their own output folders on the final
database of 2d37403 (layout, decks, timing, logic) and db19434 (ir). Every
check that they hold passed:

::

   PASS  lvs          7 of 7 items passed, 235 s
   PASS  drc          3 of 3 items passed, 909 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  macros       7 of 7 items passed, 116 s
   PASS  routing      6 of 6 items passed, 717 s
   PASS  power        4 of 4 items passed, 828 s
   N/A   antenna      the kit has no antenna rules
   PASS  parasitics   3 of 3 items passed, 453 s
   PASS  electrical   13 of 13 items passed, 454 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  corners      11 of 11 items passed, 456 s
   PASS  exceptions   3 of 3 items passed, 2040 s
   PASS  clocks       16 of 16 items passed, 2041 s
   PASS  constrained  19 of 19 items passed, 2041 s
   PASS  sdc          21 of 21 items passed, 2042 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  crossings    3 of 3 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  rtl          7 of 7 items passed, 312 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        16 of 16 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 565 s
   PASS  mutants      2 of 2 items passed, 714 s

Timing items, both modes:

::

   setup/func/SS | 0.075258 ns (at least 0), in_valid to u_ingress/g_group[5].u_head_gate/u_icg/ENA
   hold/func/SS | 0.015057 ns, u_accumulator/lanes[4].u_lane/acc_other[6]$_DFF_P_/QN to u_accumulator/lanes[4].u_lane/addend[28]$_DFF_P_/SI
   setup/func/FF | 0.28231 ns, out_ready to u_egress/g_group[5].u_out_gate/u_icg/ENA
   hold/func/FF | 0.007637 ns, u_status/done_count[21]$_SDFF_PP0_/QN to u_csr/s_axi_rdata[21]$_SDFF_PN0_/D
   setup/shift/SS | 4.6648 ns, scan_lockup/Q to u_ingress/g_group[0].tail_group[1]$_DFF_P_/SI
   port_skew/func/SS/clk | 0.043923 ns (at most 0.0588); 0 of 1573 port registers over
   port_skew/func/SS/axi_clk | 0.005666 ns (at most 0.1176); 0 of 118 port registers over
   slew/func/TT | 40.258 ps (at most 60), u_ingress/count[0]$_SDFF_PP0_/CLK; 0 of 11607 pins over

What the checks left out, in their own notes: the DRC deck ran on 51 of the
die's 252 windows, and 39,419 markers in 19 rules that stock blocks break
too were not judged; ASAP7 has no LVS deck, so LVS traced the GDS's metal
and vias to the cells' pins and extracted no device; the register files
have no layout and were taken as their LEF pins; equivalence and the RTL
comparison hold only with ``scan_en`` = 0 and do not compare the scan
outputs; two compare points of the RTL comparison
(``u_add_tree.carry_stage3[0]`` and ``[1]``) rest on 20,000 random cycles
instead of a proof; power activity comes from a zero-delay run, so glitch
power is left out; paths that touch the register files use their typical
view only, so those slacks are estimates.

Two further draws of the DRC windows on the final database, ``signoff run
--only drc --seed 2`` and ``--seed 3`` (commit ee04111, same GDS), passed as
well, each on 51 windows (806 s and 761 s at 4 cores); how far their windows
overlap the first draw's was not measured.

The first IR run and the first structure check failed (see above and the
list of allowed structures in the sign-off configuration). The goals and
record checks cannot pass in a partial run: the goals need the bench's
figures, and the record needs runs/signoff.csv, which the whole run writes.

Whole run
---------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on commit 4984512 found
every stage up to date and ran every group in one run (1,326 s at 12 cores),
then the project's own scripts:

::

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_transpose_tile_cycles=16 bench_reduce_tile_cycles=16 ... cell_area_um2=11198 wire_length_um=4.7242e+05 power_mw=76.296 period_ns=1.176 setup_slack_ns=0.075258 hold_slack_ns=0.007637 timed_endpoints=49262 exceptions=10 excepted_endpoints=8 max_delays_ns=11.176
   SIGNOFF PASS nashira_rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that the groups ran passed again with the same figures; the
whole run adds the goals (16 and 16 cycles per tile) and writes
runs/signoff.csv, which later runs are compared with. The pending list holds
only the project's own row for the placed cell count.

Summary of this pass: stage reached, sign-off; WNS +75.3 ps at SS, TNS 0;
worst hold +7.6 ps at FF; global-route overflow 0 (runs/03); router
violations 0 and the DRC deck clean on its windows; cell area 11,198 um2
(13,578 um2 with the register files and taps), 59.0% of the core.

Own scripts
-----------

``scripts/own_checks.sh`` on the final database of 2d37403, with the
extracted SPEF:

::

   PASS check_floorplan
   PASS check_slvt          slvt 568 of 80664 standard cells, 0.70% (limit 25%)
   PASS report_paths        accumulator loop +305.0 ps, stall path +467.5 ps, clock gate enables +469.0 ps
   PASS channel_crossing    nets crossing 655, vertical tracks 2614, use 25.1%
   PASS sim_reset_x         checked 404 cycles, 0 unknown control outputs
   PASS scan_shift          8 chains on the final netlist
   PASS idle_ratio          standard-cell power: load 26.457 mW, idle 1.441 mW; idle ratio 5.44% (limit 15%)
   FAIL run_faults: not caught: idle_ratio

The idle ratio is measured on the final netlist with its extracted SPEF (at
SS; the kit has one set of extraction rules) and the TT Liberty.

``scripts/run_faults.sh`` plants a fault for each own script and expects the
script to fail on it for the fault's own reason. The floorplan, path, reset,
scan shift and SLVT cases were caught. The idle-ratio case, which ties every
clock-gate enable high, was missed: the bench no longer passes on that
netlist (``out_data changed while out_valid was low``), because the clock
gates are the registers' only load enables, so the script stops with
``FAIL idle_ratio: workload does not pass on the netlist`` before it computes
a ratio. The script does fail on that input, but not for the reason that the
case asks for, so the case stays in and is listed as a miss. Two further
plants were tried and did not make a bad input: every cell swapped to SLVT
(idle ratio 5.10%, since leakage is a small part of idle power at TT) and
2,000 free-running flops on the core clock (9.09%). With 20,000 such flops
(``tests/faults/idle_ratio_free_flops.sh``, on the placed database) the
script fails for the right reason:

::

   standard-cell power: load 37.552 mW, idle 18.021 mW
   FAIL idle_ratio: idle ratio 47.99% is above 15%
   CAUGHT idle_ratio_free_flops

``scripts/run_faults.sh`` on its own after the new case was added (commit
ee04111):

::

   CAUGHT floorplan
   MISSED idle_ratio
   CAUGHT idle_ratio_free_flops
   CAUGHT paths
   CAUGHT reset_x
   CAUGHT scan_shift
   CAUGHT slvt
   FAIL run_faults: not caught: idle_ratio

Repeatability
-------------

After a comment in ``flow/top_grid.tcl`` changed (commit 6363ab7),
the grid, final, views and image stages ran again from the ECO database at 8
threads. The new 7_final.def is byte for byte the one written with the
database that sign-off judged, and the layout picture equals doc/layout.png.
The database and GDS themselves were not compared.

