Release 1.1 run: clean rebuild and sign-off
===========================================

This record covers release 1.1: one rebuild of the whole block in a fresh clone
with ``build/`` a link to a new empty folder, the sign-off command with
``--record``, the project's own scripts, the release check and the views read
back. Host: 15 cores (AMD EPYC), 47 GiB. Times are wall-clock seconds and timing
figures are in ps unless marked otherwise.

Rebuild from an empty folder
----------------------------

The clone was made at commit 0f01020 and ran ``make place THREADS=8`` from an
empty folder. The clone then moved to commit 78548e5, whose only change to a
stage input is ``flow/cts.tcl``, and ran ``make signoff SIGNOFF_ARGS=--record``
with the default thread counts (8 and 8). That make found every stage up to
``place`` unchanged by the hash of its inputs and ran every later stage:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - note
   * - synth, floorplan, pdn, scan
     - 198, 24, 80, 35
     - 
   * - gpl, place
     - 670, 93
     - without the routability mode (runs/09)
   * - cts
     - 447
     - database equal byte for byte to trial D of runs/10
   * - groute
     - 670
     - no overflow, 213 hold buffers
   * - route
     - 2,346
     - 0 violations
   * - eco
     - 1,508
     - 2 slack misses, done on attempt 1, no DRT-1231 (runs/11)
   * - grid, final
     - 4, 144
     - 
   * - views, image
     - 294, 7
     - 
   * - sign-off command, own scripts
     - about 1,100 and 430
     - at 8 jobs

The whole rebuild from an empty folder took about 8,130 s: 1,100 s for the first
make and 7,031 s for ``make signoff``. Release 1.0's clean run took 14,712 s on
another host (runs/08, correction). The clock-tree stage repeated byte for byte
on this host (runs/10) but differs across hosts (runs/08, correction), and every
later stage follows it; no other stage was run twice in this release.

::

   SIGNOFF PASS nashira_rtu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS check_floorplan
   PASS check_slvt
   PASS report_paths
   PASS channel_crossing
   PASS sim_reset_x
   PASS scan_shift
   PASS idle_ratio
   PASS run_faults
   own checks: 8 passed, 0 failed

``lock`` is not applicable in that clone because the clone has no locked copy
beside it; the lock check passed in the working checkout and in the release
check below. ``record`` wrote 21 figures to ``runs/signoff.csv``. Every fault
case of ``scripts/run_faults.sh`` was caught.

Release check
-------------

With those figures committed to ``runs/signoff.csv`` and the missed aim listed
in ``signoff/pending`` (commit fc521e5), a second clone at that commit, whose
folder has the locked limits and bench beside it, was linked to the same build
folder and ran the release check on the same database:

::

   signoff run signoff/nashira_rtu.toml --release -j 8 --out build/signoff/release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=66.647 period_ns=1.176 setup_slack_ns=0.036761 hold_slack_ns=0.007173 ...
   SIGNOFF PASS nashira_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1,175 s.

Against release 1.0
-------------------

Release 1.0 figures are those of its release run (runs/08); its CI time is from
the README of release 1.0. Power figures are from sign-off's own figure lines
(``power`` check at TT over the workload's load window), split as the
specification, section Power figures, says; figures that include the register
files rest on their typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - placed standard cells (aim at most 75,000)
     - 81,404
     - 74,758
   * - cells from synthesis / added by the flow
     - 65,688 / 15,724
     - 65,704 / 9,062
   * - hold buffers (aim at most 2,000)
     - 8,399
     - 2,841
   * - of them scan links only / shared with a functional path
     - 4,630 / 654
     - 185 / 8
   * - of them stream inputs / AXI inputs / register to register
     - 2,477 / 104 / 534
     - 1,878 / 109 / 661
   * - clock-tree buffers / dummy loads
     - 1,700 / 1,089
     - 1,699 / 0
   * - register-file clock buffers / clock gates / axi_clk delay buffers
     - 8 / 223 / 10
     - 16 / 239 / 10
   * - standard-cell area, sign-off (um2)
     - 11,198.1
     - 10,701.5
   * - utilization, final database
     - 59.0%
     - 56.8%
   * - leakage, sign-off (mW)
     - not recorded
     - 1.10
   * - power at full load, TT: standard cells / register files by model / added / total (mW)
     - 26.66 / 37.78 / 12.00 / 76.44
     - 25.46 / 29.19 / 12.00 / 66.65
   * - power at idle, ``scripts/idle_ratio.sh``: standard cells (aim at most 1.44) / register files by model (aim at most 2) (mW)
     - 1.44 / 37.63
     - 1.23 / 1.03
   * - power at idle, sign-off's ``power`` over the idle window (1,843 to 2,313 ns): standard cells / register files by model / added / total (mW)
     - not run
     - 1.26 / 1.03 / 12.00 / 14.30
   * - idle ratio (standard cells)
     - 5.42%
     - 4.83%
   * - setup slack SS / TT / FF
     - +77.6 / +215.0 / +283.4
     - +36.8 / +185.7 / +261.4
   * - hold slack SS / TT / FF, both modes
     - +22.9 / +13.3 / +7.3
     - +18.0 / +13.6 / +7.2
   * - port-register window, ``clk``, SS / TT / FF (limit 58.8)
     - 43.1 at SS
     - 42.2 / 32.3 / 27.1
   * - clock slew at TT (limit 60)
     - 40.1
     - 42.9
   * - wire length (um)
     - 473,226
     - 466,826
   * - accumulator loop / stall path, SS
     - +304.6 / +472.3
     - +300.3 / +399.0
   * - IR drop VDD / VSS (estimate)
     - 1.43% / 2.40%
     - 1.20% / 2.09%
   * - CI from a fresh clone, empty HOME (aim at most 1,200 s)
     - 1,628 s
     - 1,097 s at a75c475 beside the clock-tree trials; 1,086 s at 01b1e0e alone

The idle sign-off figures come from the sign-off command's ``power`` check alone
on the same database, with a copy of the configuration whose ``[power]`` window
is the workload's idle window, made and run in the build folder:

::

   sed -e 's/^from_ns = "load_start_ns"/from_ns = "idle_start_ns"/' \
       -e 's/^to_ns = "load_end_ns"/to_ns = "idle_end_ns"/' \
       signoff/nashira_rtu.toml > build/nashira_rtu/idle_power/nashira_rtu.toml
   signoff run build/nashira_rtu/idle_power/nashira_rtu.toml --only power --out build/signoff/idle_power
   figures: power_mw=14.295
   (clock 1.164, sequential 0.066, combinational 0.034, internal 0.713,
    switching 0.472, leakage 1.111, macro 13.031 mW)

Sign-off adds its 1.5 mW per register file at idle too, so 12.00 of the 14.30 mW
idle figure is that share. Its standard-cell figure (1.26 mW) differs from the
idle-power script's (1.23 mW), which reads the slow-corner SPEF and its own
simulation of the same window.

The worst setup path at SS moved from ``in_valid`` to an ingress clock-gate
enable (release 1.0) to ``u_accumulator/upper_pending`` to a lane's
``addend[29]`` (+36.8 ps), a path that the release's changes do not touch; the
worst at TT is ``in_valid`` to an ingress gate enable (+185.7 ps), whose gate is
now clocked one stage early. The port-register window is set by an egress
output register 42.2 ps before the mean at SS, not by the ingress registers.

The register files at idle draw their leakage alone once their clocks are
gated (1.03 mW by the model, against 37.63 mW in release 1.0); at full load they
draw 29.19 mW, since each bank reads or writes in only part of the cycles. Each
register file carries 5.15 mW in the IR-drop analysis (29.19 / 8 + 1.5).

Aims
----

.. list-table::
   :header-rows: 1

   * - aim
     - release 1.1
     - result
   * - hold buffers at most 2,000
     - 2,841
     - missed; ``aim:hold_buffers`` in ``signoff/pending`` with its cause
   * - placed standard cells at most 75,000
     - 74,758
     - met
   * - register-file power at idle by the model at most 2 mW (estimate)
     - 1.03 mW
     - met
   * - idle standard-cell power at TT no higher than 1.44 mW
     - 1.23 mW
     - met
   * - CI at most 1,200 s
     - 1,097 s
     - met

Hold buffers that remain
------------------------

1,878 hold buffers delay the stream inputs. Their minimum input delay is 0 from
the mean clock arrival, and an input path from the west edge to an ingress
register is a port buffer and a short wire, about 15 ps at FF, against the
register's hold time, 8 ps of uncertainty and the repair's 10 ps margin. The
ingress gates are clocked one tree stage early, which is 10 ps at FF; a second
stage would put the registers outside the 58.8 ps window at SS (runs/10). 109
delay the AXI inputs.

``scripts/hold_paths.tcl`` reads the 840 hold buffers that no input port feeds
(the 661 between registers and the 179 that the breakdown counts on scan links),
by the cell in front of them and the pins that they reach through the flow's
buffers and through inverters:

::

       205  flop QN -> flop D
       194  register file rdata_out -> flop D
       171  flop QN -> flop SI
        96  flop QN -> logic
        69  flop QN -> register file wdata_in
        41  logic INVx1 -> flop D
        14  flop QN -> flop D, logic
         8  flop QN -> flop D, flop SI
         7  logic INVx2 -> flop D
         7  flop QN -> register file waddr_in
         7  logic INVx1 -> register file wdata_in
         7  flop QN -> logic, register file raddr_in
         6  logic INVx1 -> register file waddr_in
         5  logic INVx1 -> logic
         1  logic OA21x2 -> logic
         1  flop QN -> clock gate ENA, logic, register file wen_in
         1  logic INVx2 -> register file wen_in
       840  total

The largest single group after the stream inputs is the register files' read
data: 194 buffers between ``rdata_out`` and the capture registers, placed by the
hold repair of the clock-tree stage (136) and of the global-route stage (58), as
the same report on ``7_cts.odb`` and ``8_groute.odb`` shows. Those paths do not
seem to need them: with the two buffers on ``g_bank[0]``'s ``rdata_out[7]``, the
final database has +100.4 ps of hold at FF, and the clock-tree database, timed
again as the global-route stage times it (placement parasitics, ``scan_en``
free), +119.1 ps at FF and +76.4 ps at SS, each buffer being worth 12 to 25 ps.
The cause was found by a probe after the release run: the clock-tree stage
script with two timing reports put just before and after its hold repair (not
committed), on the same placement at 4 threads. Before the repair the stage
times ``g_bank[0]``'s ``rdata_out[7]`` to its capture register at -10.8 ps of hold
at SS: the read clock gate, two tree stages above the write registers' gate,
clocks the macro at 233.9 ps, while the capture registers, behind a delay buffer
and their own gate, are clocked at 449.4 ps, a lead of 215 ps against the
model's 196 ps read delay, which is flat at every corner. At FF the same path
has +70.4 ps. The stage's clock wires are estimated as M5 and put the SS tree
about 50 ps later than extraction does (mean latency 401.0 against 352.2 ps), so
at sign-off the lead is smaller and the buffers are no longer needed. Clocking
each read gate one stage lower than its write gate, which the specification
allows since no address is written and read at one edge, would remove most of
them; it was not tried in this release. The write side needs 97 buffers where a bank's lead is
short. About 270 run from flop to flop and about 100 into logic; 179 lie on
scan links alone, at the 222 links where a chain crosses between clock-gate
subtrees (global placement log).

Surviving mutants
-----------------

The mutants check passes with 30 of 30 and 18 of 20 caught. Two survive, both
as in release 1.0 (runs/08), where the second was numbered 100 in that run:

::

   note: survivor 90 (control): rtl/rtu_drain.sv:111: 'advance & normalize_valid' stuck at 1, in the logic of u_accumulator.lanes[4].u_drain.u_upper_gate.enable
   note: survivor 100 (control): rtl/rtu_read_ctrl.sv:288: the value after 'if (load) begin' inverted, in the logic of u_seq.u_read_ctrl.group_last

Their reasons are those of runs/08. Release 1.0's survivor 27 (a clock
inverted at a bank's ``wclk`` pin) is not among them: the class of 30 is caught in
full in this release.

Views
-----

``make views`` rebuilt every view from the final database, and
``scripts/read_views.sh`` read them back as an integrator would (344 s, PASS):
both SDC files read alone on the netlist with nothing unmatched, and the
models against the block at each corner:

::

   insertion slow clk registers: mean 352.2 min 293.6 max 404.2 ps, 11483 pins
   insertion slow clk register files wclk: mean 260.1 min 216.2 max 310.5 ps, 8 pins
   insertion fast clk registers: mean 208.2 min 172.3 max 251.0 ps, 11483 pins
   crossing fast clk to axi_clk hold slack 7.2 ps at u_csr/s_axi_rdata[29]$_SDFF_PN0_/D
   crossing fast axi_clk to clk hold slack 32.1 ps at u_seq/u_read_ctrl/ahead_job_left[13]$_DFFE_PP_/SI
   axi in     slow   setup                    221.4     173.8     -47.6    43, -47.6 to -20.6
   stream in  slow   hold                     300.8     268.1     -32.7   514, -33.2 to -25.7
   stream in  fast   hold                     176.2     166.3      -9.9   514, -12.0 to  -9.6
   PASS read_views

The integration notes take these figures. The models remain optimistic at the
ports, by up to 48 ps in AXI input setup at SS (42 ps in release 1.0).

Failed attempts
---------------

- Clock-tree trials A to C and E (runs/10): the new macro gates driving their
  pins directly left each macro clock 12 to 34 ps after its write registers and
  the pin slew at 233 ps; the ingress gates two stages early left the window at
  SS.
- The ECO trial with the tile-edge rule routed clean with 198 nets rerouted but
  is not committed (runs/11).

Not run
-------

A second clean run at the same thread count on this host was not made; the
clock-tree stage's repeat is shown in runs/10. The release 1.0 ECO stop was not
reproduced (runs/11).
