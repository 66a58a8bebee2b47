Hand-off views read back as an integrator would
================================================

The hand-off views were written again from the final database of the first
full pass (runs/05, ``build/nashira_rtu/7_final.odb`` with its extracted SPEF
at both corners) and read back without the repository's build: the constraints
alone on the netlist, the abstract and both timing models in a one-instance
top. The work ran in ``build/viewwork``, which links to that database, its
netlist, SPEF and GDS, with the calls of the views stage run one by one
(``flow/views.tcl`` at slow and fast, ``flow/views_sdc.tcl`` for ``func`` and
``shift``, the GDS copy and ``scripts/check_pin_order.tcl``). Every session
ran on one thread, two side by side. Times are in ps.

Hand-off constraints
--------------------

The views stage copied ``constraints/*.sdc`` into the views. Those files
source the sign-off command's helper for ``at_mean_arrival``, which the chip
team does not have. ``flow/views_sdc.tcl`` now reads the final database with
the SPEF of both corners, reads each mode's constraints with the tree built,
and writes them out with ``write_sdc``, one mode a session. Each port delay
then names its reference register, and both clocks are propagated. With both
corners loaded, each reference is the register nearest the mean arrival at
both corners, and it lies within 0.6 ps of the mean at each:

::

   reference slow u_csr/desc_rows[1]$_SDFFE_PP0P_/CLK: 395.0 ps, 0.6 ps from the mean of axi_clk
   reference slow u_pack/out_row[234]$_SDFFCE_PN0P_/CLK: 346.2 ps, -0.1 ps from the mean of clk
   reference fast u_csr/desc_rows[1]$_SDFFE_PP0P_/CLK: 230.1 ps, 0.0 ps from the mean of axi_clk
   reference fast u_pack/out_row[234]$_SDFFCE_PN0P_/CLK: 203.7 ps, 0.0 ps from the mean of clk

``write_sdc`` merges the cell and net derates into one ``set_timing_derate``
without a type, which OpenSTA applies to cell and net delays and not to
checks, as the project's constraints do. The driver and load stay in the
hand-off constraints, since they are the specification's.

``scripts/read_views.sh`` searches each file for ``source``, ``read_sdc`` and
the helper's commands, then reads it alone on the final netlist with the
Liberty and fails on any warning or error while reading:

::

   sdc func: read alone on the netlist, nothing unmatched, clocks 2, propagated 2, no unconstrained endpoint
   sdc shift: read alone on the netlist, nothing unmatched, clocks 2, propagated 2, 21939 unconstrained endpoints

In ``shift`` every clock gate has its test enable at 1, and OpenSTA passes no
clock edge through such a gate, so the registers behind the gates read as
unconstrained. Sign-off times them. The project's own ``shift`` constraints
give the same worst slacks in OpenSTA on the final database at SS (5489.2
setup, 34.9 hold) as the hand-off file. With the hand-off ``func`` file, the
final database gives the final report's slacks at both corners, one corner a
session:

::

   block slow worst slack max 75.8
   block slow worst slack min 15.1
   block fast worst slack max 282.2
   block fast worst slack min 7.6

The check was seen to fail on four bad inputs: the project's ``func`` file in
place of the hand-off file, a reference register renamed, one port of a
``set_load`` renamed, and the FF model removed.

::

   1:source /opt/signoff/sdc.tcl
   29:set core_edge [at_mean_arrival clk]
   46:set axi_edge [at_mean_arrival axi_clk]
   FAIL read_views: build/viewwork/faults/views_sourced/nashira_rtu_func.sdc names something outside itself

   [WARNING STA-0363] pin 'u_pack/out_row[999]$_SDFFCE_PN0P_/CLK' not found.
   [ERROR STA-0130] pin  not found.
   FAIL read_views: func constraints were not read, see build/viewwork/faults/out_unmatched/sdc_func.log

   [WARNING STA-0366] port 'in_readiness' not found.
   FAIL read_views: func constraints left something unmatched, see build/viewwork/faults/out_port/sdc_func.log

   FAIL read_views: build/viewwork/faults/views_missing/nashira_rtu_ff.lib is missing

Timing models against the block
-------------------------------

``scripts/read_views.sh`` times the final database with the hand-off ``func``
constraints at each corner, one corner a session, then a top that instantiates
``nashira_rtu`` once with its ports straight through, on the LEF and both
models. The top's constraints are the hand-off file with the reference pins
and the register files' derate taken out, so the budgets count from the clock
pin. For each port it takes setup and hold against the clock edge at the
block's clock pin, and the longest and shortest clock to output. Both sides
keep the BUFx2 driver, the 10 fF load and the 5% derates of the constraints.

The first comparison, on the models of runs/05, had every clock to output 14
to 43 ps late. The views stage wrote the models from the constraints with
``set_driving_cell`` removed but ``set_load`` kept, and ``write_timing_model``
adds the load table on top of an arrival that already holds the 10 fF, so
the load was counted twice. At SS, interpolated at 10 fF, ``out_valid`` reads
553.8 in the old model and 519.2 in the new one, against 520.3 in the block's
own timing without driver or derates. ``flow/views.tcl`` now drops ``set_load`` as well. The
setup and hold arcs of the two models are identical to the old ones.

.. list-table:: Clock to output, model minus block at the worst port of each group
   :header-rows: 1

   * - group
     - figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - stream out
     - longest
     - +28.3
     - -9.6
     - +16.8
     - +0.5
   * - stream out
     - shortest
     - +36.7
     - +10.1
     - +23.2
     - +10.1
   * - AXI out
     - longest
     - +32.8
     - -3.4
     - +13.8
     - -1.9
   * - AXI out
     - shortest
     - +39.7
     - +12.9
     - +18.8
     - +5.7
   * - scan out
     - longest
     - +24.8
     - -9.4
     - +15.1
     - +0.6
   * - scan out
     - shortest
     - +38.2
     - +11.5
     - +23.7
     - +10.6

The comparison with the new models, worst port of each group (the last
column gives the range of model minus block over single ports):

.. list-table:: Port figures, block against model
   :header-rows: 1

   * - group
     - figure
     - SS block
     - SS model
     - FF block
     - FF model
     - model minus block, ports
   * - stream in (514)
     - setup
     - 103.7
     - 81.0
     - 50.7
     - 34.7
     - -24.7 to -15.6
   * - stream in
     - hold
     - 284.4
     - 252.2
     - 167.0
     - 156.2
     - -33.6 to -9.6
   * - AXI in (43)
     - setup
     - 108.4
     - 66.3
     - 31.5
     - 8.4
     - -42.2 to -11.7
   * - AXI in
     - hold
     - 324.4
     - 300.2
     - 197.3
     - 183.5
     - -27.3 to -13.8
   * - scan in (8)
     - setup
     - 1008.5
     - 980.1
     - 1059.5
     - 1043.9
     - -28.4 to -13.7
   * - scan in
     - hold
     - 288.5
     - 264.1
     - 171.3
     - 158.6
     - -31.0 to -8.5
   * - resets (2)
     - setup
     - -275.1
     - -283.0
     - -161.8
     - -173.4
     - -22.1 to -7.9
   * - stream out (514)
     - clock to output, longest
     - 632.9
     - 623.3
     - 332.6
     - 333.1
     - -16.0 to +0.7
   * - stream out
     - clock to output, shortest
     - 400.2
     - 410.3
     - 229.8
     - 239.9
     - +2.4 to +12.6
   * - AXI out (39)
     - clock to output, longest
     - 644.1
     - 640.7
     - 347.4
     - 345.5
     - -3.5 to -1.8
   * - AXI out
     - clock to output, shortest
     - 488.4
     - 501.3
     - 275.7
     - 281.4
     - +4.2 to +13.6
   * - scan out (8)
     - clock to output, longest
     - 765.5
     - 756.1
     - 428.0
     - 428.6
     - -9.5 to +0.7
   * - scan out
     - clock to output, shortest
     - 539.2
     - 550.7
     - 300.2
     - 310.8
     - +9.7 to +14.7

Three differences remain, all in the direction that hides a miss at the chip:

- The models carry no on-chip variation inside the block.
  ``write_timing_model`` sets the derates aside while it measures, and the
  chip's derates act on the models' clock-to-output arcs as cell delays but
  not on their setup and hold checks. With the derates at 1.0 on both sides
  (SS, a few ports, the same setup and hold arcs), the inputs agree to within
  3.3 ps in setup and 11.8 ps in hold:

  .. list-table::
     :header-rows: 1

     * - port
       - setup, derated
       - setup, no derate
       - hold, derated
       - hold, no derate
     * - ``in_valid``
       - -22.7
       - +2.7
       - -33.6
       - -11.8
     * - ``in_data[0]``
       - -20.3
       - +3.1
       - -26.1
       - -4.6
     * - ``s_axi_awvalid``
       - -38.3
       - -1.7
       - -24.3
       - +0.4
     * - ``s_axi_araddr[3]``
       - -36.5
       - -1.4
       - -27.3
       - -0.1
     * - ``scan_in[0]``
       - -28.4
       - -1.0
       - -27.8
       - 0.0

- The models are measured with an ideal edge at their pins. Behind the BUFx2
  of the constraints the block's first clock buffer takes 42.7 ps at SS, and
  22.5 ps with an ideal edge, so the models' clock insertion is about 20 ps
  short at SS. The driver itself takes 41.8 ps into the model's 16.6 fF clock
  pin, against 36.1 to 55.3 ps into the routed net. This leaves the longest
  clock to output up to 16 ps early at SS and within 2 ps at FF.
- ``write_timing_model`` keeps only the longest path to each output, so the
  shortest clock to output is 2.4 to 14.7 ps late in the models.

At the chip, the models therefore need margin on paths that cross the block's
ports: 43 ps of setup and 34 ps of hold on the inputs at SS (24 and 16 at FF),
16 ps on the longest and 15 ps on the shortest clock to output. Flat timing
with the netlist, both SPEFs and the hand-off constraints times these paths as
the block's own timing does.

The block's report for ``in_valid`` at SS, then the top's for the same port:

::

     59.0   59.0 ^ clk (in)
      0.6  371.5 ^ u_pack/out_row[234]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    590.0  961.5 ^ input external delay
      3.1  964.6 ^ in_valid (in)
     23.8 1263.7 ^ u_ingress/g_group[5].u_head_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
      0.8 1430.3 ^ u_ingress/g_group[5].u_head_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
    -35.0 1395.3   clock uncertainty
    -55.8 1339.5   library setup time
             75.8   slack (MET)

    590.0  590.0 ^ input external delay
      3.0  593.0 ^ in_valid (in)
     41.8 1217.8   clock network delay (propagated)
    -35.0 1182.8   clock uncertainty
   -119.8 1063.0   library setup time
            470.0   slack (MET)

The setup figure is the data path from the external delay, plus the check,
less the capture clock's arrival: 302.2 + 55.8 - 254.3 = 103.7 for the block
and 3.0 + 119.8 - 41.8 = 81.0 for the model. The top's slack is larger by the
reference register's arrival, since its budget counts from the clock pin.

Pin order
---------

The pin order of runs/05 gave each shape the edge nearest its centre, so the
52 M9 supply straps were listed on the west and east edges among the stream
pins. ``flow/views.tcl`` now gives an edge only to a shape that touches it and
lists the straps as ``top``, west to east. ``scripts/check_pin_order.tcl``
reads the LEF's pin shapes and requires each to appear once in the pin order
file with its edge, layer and centre, each row to be in the LEF, and the rows
of each edge to run south to north or west to east. It runs at the end of the
views stage.

::

   pin order: 1155 signal pins and 52 supply shapes match the LEF
   PASS pin_order

It fails on the file of runs/05 and on a copy with two pins swapped:

::

   FAIL pin_order: 154 differences between build/nashira_rtu/views/nashira_rtu.pins and build/nashira_rtu/views/nashira_rtu.lef

   missing or moved: west M4 0.072 4.956 in_data[3]
   missing or moved: west M4 0.072 5.292 in_data[4]
   not in the LEF: west M4 0.072 4.956 in_data[4]
   not in the LEF: west M4 0.072 5.292 in_data[3]
   FAIL pin_order: 4 differences between build/viewwork/faults/swapped.pins and build/viewwork/views/nashira_rtu.lef

The west and east edges carry ``in_valid``, ``in_ready`` (``out_valid``,
``out_ready``) at their south end, at y = 3.276 and 3.612 um, then lanes 0 to
15. The integration notes place the handshakes between lanes 7 and 8, which
the floorplan stage does not do.

Figures for the integration notes
---------------------------------

Insertion delays come from ``scripts/read_views.sh`` on the final database of
runs/05 (``build/nashira_rtu/7_final.odb``) with its SPEF, one corner a
session. Each clock pin's arrival is taken midway between its early and late
arrival, and counts from the clock's edge at the port, so it includes the
driver of the constraints and the port's wire (36.1 to 55.3 ps on ``clk`` at
SS, 14.4 to 32.9 at FF, under 2 ps on ``axi_clk``, whose pin drives one
buffer). The ``clk`` figures equal the final report's. The final report's
``axi_clk`` figures also count the lockup latch (124 pins, at most 451.9 at
SS).

.. list-table::
   :header-rows: 1

   * - clock pins
     - SS mean
     - SS min
     - SS max
     - FF mean
     - FF min
     - FF max
   * - ``clk``, 11,483 registers
     - 346.3
     - 289.1
     - 385.1
     - 203.6
     - 170.6
     - 223.2
   * - ``axi_clk``, 123 registers
     - 394.5
     - 389.3
     - 397.0
     - 230.1
     - 226.4
     - 232.1
   * - register files, ``wclk`` (8)
     - 285.7
     - 274.1
     - 305.4
     - 168.3
     - 158.3
     - 175.5
   * - register files, ``rclk`` (8)
     - 285.9
     - 274.2
     - 305.5
     - 168.5
     - 158.4
     - 175.6

The models give the clock pins these insertion delays (rise, ideal edge, no
derate): ``clk`` 219.1 to 340.4 at SS and 137.1 to 208.1 at FF, ``axi_clk``
379.3 to 398.2 at SS and 222.3 to 232.5 at FF.

Both clocks are defined with their rising edge at time 0, so each rising edge
of ``axi_clk`` must meet every second rising edge of ``clk`` at the block's
pins. The crossings bound the skew between the two pins, beyond the 8 ps of
hold uncertainty already in the constraints:

::

   crossing fast clk to axi_clk hold slack 7.6 ps at u_csr/s_axi_rdata[21]$_SDFF_PN0_/D
   crossing fast axi_clk to clk hold slack 38.8 ps at u_status/push_seen$_DFF_P_/D
   crossing slow clk to axi_clk hold slack 37.5 ps at u_csr/s_axi_rdata[21]$_SDFF_PN0_/D
   crossing slow axi_clk to clk hold slack 75.8 ps at u_status/push_seen$_DFF_P_/D

``axi_clk`` may therefore reach its pin at most 7.6 ps after ``clk`` and at
most 38.8 ps before it (FF). The setup slacks of the crossings (347.0 and
567.2 at SS) do not bind.

Scan, from ``scripts/scan_shift.sh`` on the same database
(``build/viewwork/7_final.odb``, a link to it): chains 0 and 1 hold 1,451
flops, chains 2 to 7 hold 1,450, and the shift simulation passes through every
chain. Chain 0 starts with the AXI-domain flops and continues into the core domain
at ``u_ingress/g_group[0].tail_group[1]`` through ``scan_lockup``, a
``DLLx1_ASAP7_75t_L`` clocked by ``axi_clk`` (behind its clock gate) and open
while that clock is low. Chains with an odd count
(0 and 1) return their input inverted.

Power pins, from the LEF of the views: 26 VDD and 26 VSS straps on M9, 1.6 um
wide, from y = 2.151 to 177.129 um, VDD at x = 6.66 + 5k um and VSS at
x = 4.16 + 5k um (k = 0 to 25). No other supply pin is in the LEF.

What was not run
----------------

``make views`` itself was not run, because ``build/viewwork`` holds no stamps
of the earlier stages; its calls were run by hand in the same order. The
netlist and SPEF in ``build/viewwork/views`` are links to the runs/05 files,
because the views stage copies what the build folder holds and that folder
holds links. Only the ``func`` mode was compared against the models, as the
models are written from it. The removal of the derates by
``write_timing_model`` is inferred from the no-derate comparison above, not
read in its source. The models were not tried in a chip-level run, and no
sign-off check ran. Figures that involve the register files rest on their
typical-only model and are estimates.

On the release database
-----------------------

The views stage of the release run (runs/08) wrote the views with these
scripts, and its pin-order check passed (``pin order: 1155 signal pins and 52
supply shapes match the LEF``). ``scripts/read_views.sh`` then read them back
on the release database (553 s):

::

   sdc func: read alone on the netlist, nothing unmatched, clocks 2, propagated 2, no unconstrained endpoint
   sdc shift: read alone on the netlist, nothing unmatched, clocks 2, propagated 2, 21939 unconstrained endpoints
   block slow worst slack max 77.6
   block slow worst slack min 23.0
   block fast worst slack max 283.4
   block fast worst slack min 7.3
   insertion slow clk registers: mean 346.9 min 289.9 max 385.4 ps, 11483 pins
   insertion slow axi_clk registers: mean 394.6 min 389.3 max 397.0 ps, 123 pins
   insertion fast clk registers: mean 203.9 min 171.2 max 223.2 ps, 11483 pins
   insertion fast axi_clk registers: mean 230.1 min 226.5 max 231.9 ps, 123 pins
   crossing fast clk to axi_clk hold slack 7.3 ps at u_csr/s_axi_rdata[21]$_SDFF_PN0_/D
   crossing fast axi_clk to clk hold slack 40.1 ps at u_status/push_seen$_DFF_P_/D
   group      corner figure                   block     model model-block        ports, range
   axi in     slow   setup                    111.8      69.4     -42.4    43, -42.4 to -21.0
   stream in  slow   hold                     283.0     251.0     -32.0   514, -33.5 to -25.6
   stream out slow   clock_to_output_max      632.6     623.3      -9.3   514, -15.9 to  -9.2
   scan       slow   clock_to_output_min      537.5     549.2      11.7     8,  10.2 to  14.6
   axi in     fast   setup                     34.4      11.2     -23.2    43, -23.3 to -11.8
   stream in  fast   hold                     167.4     157.5      -9.9   514, -12.5 to  -9.6
   PASS read_views

The differences between model and block stay within those found above, and
the integration notes take their figures from this run.
