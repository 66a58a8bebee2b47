Clock tree for release 1.1: gated register-file clocks, dummy loads, early ingress
==================================================================================

This record covers the clock-tree trials of release 1.1. Each trial ran the
clock-tree stage (``flow/cts.tcl`` with the change named below) at 4 threads on
one placement: ``6_place.odb`` of the release 1.1 clean run, built at commit
0f01020 (RTL with gated register-file clocks, scan stitched gate by gate,
global placement without the routability mode). Host: 15 cores (AMD EPYC),
47 GiB. Trials ran three at a time. The trial scripts were edits of the stage
script in a scratch folder and are not committed; the committed stage (commit
78548e5) is trial F with the ingress change of trial D. Figures are the
stage's own report (placement parasitics, clock wires as M5) and
``scripts/cell_breakdown.tcl`` on each trial's ``7_cts.odb``. Slack and latency
are in ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - A
     - B
     - C
     - D
     - E
     - F
   * - macro clock gates clocked from
     - gate's tap, 1 stage up, gate drives pin
     - as A
     - as A
     - 2 stages up, with a BUFx12f at each pin
     - as D
     - as D
   * - dummy loads
     - yes
     - no
     - no
     - no
     - no
     - no
   * - ingress gates
     - as built
     - as built
     - 1 stage up
     - 1 stage up
     - 2 stages up
     - as built
   * - dummy loads / tree buffers
     - 1,092 / 1,698
     - 0 / 1,699
     - 0 / 1,699
     - 0 / 1,699
     - 0 / 1,699
     - 0 / 1,699
   * - hold buffers
     - 4,921
     - 4,688
     - 4,168
     - 2,568
     - 2,252
     - 3,150
   * - of them stream inputs / register to register
     - 2,208 / 2,429
     - 2,162 / 2,259
     - 1,512 / 2,374
     - 1,848 / 444
     - 1,309 / 639
     - 2,442 / 441
   * - of them scan links (alone and shared) / AXI inputs
     - 175 / 109
     - 168 / 99
     - 183 / 99
     - 167 / 109
     - 195 / 109
     - 158 / 109
   * - placed standard cells
     - 77,913
     - 76,588
     - 76,068
     - 74,485
     - 74,170
     - 75,067
   * - macro clock lead over write registers, SS
     - -33 to -12
     - -34 to -16
     - -33 to -16
     - +95 to +147
     - 
     - +92 to +135
   * - macro clock lead, FF
     - -4 to +13
     - -4 to +9
     - -4 to +10
     - +57 to +90
     - 
     - +51 to +80
   * - worst register clock slew
     - 232.7
     - 232.7
     - 232.8
     - 52.8
     - 52.8
     - 52.8
   * - clk latency mean / spread, SS
     - 385.8 / 98.8
     - 383.8 / 109.0
     - 384.6 / 115.9
     - 401.0 / 114.5
     - 404.2 / 133.6
     - 399.9 / 106.5
   * - ingress registers' latency, SS: mean (min, max)
     - 
     - 
     - 
     - 376.6 (371.3, 389.4)
     - 341.9 (320.2, 360.1)
     - 399.8 (393.7, 418.9)
   * - ingress registers' latency, FF: mean (min, max)
     - 
     - 
     - 
     - 226.3 (219.4, 233.3)
     - 214.7 (203.9, 222.0)
     - 236.4 (232.8, 243.5)
   * - setup / hold, SS
     - +9.5 / +13.0
     - +10.0 / +13.5
     - +9.0 / +11.5
     - +18.8 / +9.1
     - +17.7 / +11.2
     - +27.5 / +20.1
   * - setup / hold, FF
     - +229.4 / +8.4
     - +230.0 / +8.6
     - +228.9 / +8.9
     - +238.0 / +9.5
     - +244.8 / +8.7
     - +242.1 / +9.6
   * - stage time (s)
     - 528
     - 501
     - 496
     - 496
     - 504
     - 497

Register-file clocks
--------------------

In trials A to C each macro's new clock gate drove its 25 fF clock pin itself,
from the tap one stage above the write registers' gate that release 1.0 used for
its macro clock buffer. An ICGx1 takes about 147 ps at SS into that load (its
report_dcalc arc, against about 20 ps into one buffer input), so the macro clock
came 12 to 34 ps after its write registers at SS instead of 62 to 82 ps before
them as in release 1.0 (runs/03), and the pins' slew reached 233 ps against the
60 ps limit. Hold repair then put about 1,800 more buffers on the macros' inputs
(register to register: 2,259 in B, 441 in F). That is the case of review finding
R11-1. Trials D to F put a BUFx12f beside each macro clock pin, so that the gate
drives one buffer input, and clock the gates two stages above the write
registers' gate: the lead is back above the 50 ps hold plus uncertainty at every
bank and both corners, and the slew is 52.8 ps.

Dummy loads
-----------

The tree builder adds dummy loads to even out the load of the leaf nets, so that
buffers at one level of the tree switch alike and their branches arrive
together. Trial A (with them) and trial B (without) differ only in that. Without
them the builder inserted 44 delay buffers to balance the same leaves; the clock
latency spread at SS rose from 98.8 to 109.0 ps, the axi_clk mean moved closer to
clk's, and hold buffers fell by 233. ``scripts/idle_ratio.sh`` on the two
clock-tree databases (placement parasitics, so the figures are relative):

.. list-table::
   :header-rows: 1

   * - figure
     - A, dummy loads
     - B, none
   * - standard-cell power, full load (mW)
     - 25.590
     - 25.039
   * - standard-cell power, idle (mW)
     - 1.062
     - 1.048
   * - register files at idle, by their model (mW, estimate)
     - 1.031
     - 1.031
   * - idle ratio
     - 4.15%
     - 4.19%

The dummy loads cost 0.55 mW at full load and 0.014 mW at idle, where most of
the tree stands behind closed gates. The register files at idle draw their
leakage alone (1.03 mW) once their clocks are gated, against 37.6 mW in release
1.0. The committed stage builds the tree without dummy loads.

Stream input registers
----------------------

Trial F shows the ingress registers on average at the mean arrival at SS (the
latest 19 ps after it) and 5 ps after it at FF, and 2,442 hold buffers on the
stream inputs. Clocking the 16 ingress gates one stage higher (D) moved the
registers about 23 ps earlier at SS and 10 ps at FF and removed 594 of those
buffers; two stages (E) moved them 58 ps at SS but only 22 ps at FF, which puts
them up to 84 ps before the mean at SS, outside the port-register window of
58.8 ps. The tree's stages are about twice as slow at SS as at FF, so an early
tap that is within the window at SS buys only about half as much hold at FF,
where the input hold binds. The committed stage clocks the ingress gates one
stage higher. The stream-input hold buffers that remain (about 1,850 at this
stage) are the input paths' hold at FF against a register clocked close to the
mean, with a minimum input delay of 0 and 8 ps of uncertainty.

Not run
-------

Each trial ran once, at 4 threads. The release run then built the tree at 8
threads with the committed script (trial F with D's ingress change) on the same
placement, and its ``7_cts.odb`` equals trial D's byte for byte (md5
5ae563c6ab881eb6212ee0e2f64a7efa), so on this host the stage repeats across runs
and thread counts. Across hosts it does not (runs/08, correction). A
per-register tap (moving each ingress register group to the tap that puts it
nearest a target lead at both corners) and later output registers were not
tried.
