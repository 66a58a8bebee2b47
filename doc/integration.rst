Nashira-RTU integration notes
=============================

Nashira-RTU is delivered as one flat ASAP7 hard macro, ``nashira_rtu``, and the die
carries 256 instances of it in the compute grid. The outline is 135.9 x 179.3 um
(core 131.6 x 175.0 um), frozen at RTL freeze. Each instance takes rows from its
west neighbor and sends results to its east neighbor, one fabric hop away on each
side. These notes give what the chip has to provide and what it can assume. The
function, the port behavior and the derivation of the figures are in the
Nashira-RTU specification and the Nashira-RTU interface document. Figures come from
the release run named in section Release figures.

Clocks
------

``clk`` (850 MHz) and ``axi_clk`` (425 MHz) enter on their own pins. ``axi_clk`` must
be made at the clock source by dividing the same clock by two, phase aligned, so that
every rising edge of ``axi_clk`` coincides with a rising edge of ``clk`` at the
block's pins. The block has no synchronizer on data between the two domains and
times every crossing as an ordinary path of one core period.

The chip's clock tree must balance the insertion delays below. Each figure is the
mean of the early and late arrival at the clock pins, counted from the clock's edge
at the block's pin with a ``BUFx2_ASAP7_75t_L`` driver, with the extracted
parasitics of the final database and one corner loaded at a time. The register
files are clocked through their own clock gates from taps of the ``clk`` tree ahead
of their write registers, the write clock two stages above the write registers'
gate and the read clock one stage above.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1

   * - Clock pins
     - SS mean
     - SS min
     - SS max
     - FF mean
     - FF min
     - FF max
   * - ``clk``, 11,490 registers
     - 346.8
     - 294.3
     - 398.5
     - 202.9
     - 175.5
     - 236.8
   * - ``axi_clk``, 124 registers
     - 395.6
     - 388.6
     - 398.2
     - 230.5
     - 226.1
     - 232.2
   * - Register files, ``wclk`` (8, estimate)
     - 241.4
     - 209.3
     - 285.0
     - 140.6
     - 120.0
     - 171.6
   * - Register files, ``rclk`` (8, estimate)
     - 292.1
     - 264.7
     - 322.2
     - 170.6
     - 153.2
     - 187.0

The ``axi_clk`` tree ends about 49 ps later than the ``clk`` tree at SS and
28 ps later at FF. The crossings meet hold with that difference. Beyond the
8 ps of hold uncertainty in the constraints, ``axi_clk`` may arrive at the block's pin
at most 10.9 ps after ``clk`` and at most 34.5 ps before it at FF (38.2
and 73.6 ps at SS), which are the hold slacks of the crossings in each
direction (release 1.3.1, read back from the views by ``scripts/read_views.sh``).
At FF the first is set at ``u_csr/s_axi_rdata[11]`` and the second at the scan
input of ``u_seq/u_read_ctrl/ahead_job_left[13]``. Release 1.3 allowed 13.5 ps
after ``clk`` and 27.3 ps before it at FF.

In scan shift both clocks run at 100 MHz from the same source.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active
low and may be asserted at any time, without reference to a clock. Each is
synchronized inside the block, so the chip needs no reset synchronizer of its own. A
reset must be held for at least three cycles of its clock to be sure of a full
reset. Both resets are asserted together at power-up. Either may be asserted alone
in mid-traffic, and what the ports do then is given in the Nashira-RTU interface
(section Resets).

.. list-table:: One reset alone, seen at the ports
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Ports of its own domain
     - Ports of the other domain
   * - ``rst_n``
     - ``in_ready`` and ``out_valid`` low after the third ``clk`` edge, and
       ``in_ready`` high again after the fifth edge after release. Queued and
       running jobs, stored rows, results not yet sent, ``nan_seen``,
       ``acc_saturated`` and ``DONE`` are discarded.
     - The AXI target answers reads and holds ``s_axi_awready`` and
       ``s_axi_wready`` low until the core is out of reset. The staged descriptor
       and ``push_refused`` are kept.
   * - ``axi_rst_n``
     - Every AXI ready, ``s_axi_bvalid`` and ``s_axi_rvalid`` low after the third
       ``axi_clk`` edge, and the readies high again after the fifth edge after
       release. The staged descriptor, ``push_refused``, a held
       address or data and an untaken response are dropped.
     - Rows keep moving on both streams, and queued jobs run to completion.

No port accepts a transfer while the logic behind it is in reset.

Pins and port timing
--------------------

Ingress is on the west edge and egress on the east edge. Both stream buses are ordered
with lane 0 at the south, on the same tracks on both edges, so that one instance's
egress lines up with the next instance's ingress. The handshake pins of each stream
sit at the south end of their edge, below lane 0. Everything else is on the south
edge. The stream pins are on M4 at a pitch of 0.336 um, and the south pins on M5.
The pin-order file gives each pin's edge, layer and position, and the views stage
checks it against the LEF.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins, in order
   * - West
     - from the south: ``in_valid``, ``in_ready``, ``in_data`` bits 0 to 511
       (lanes 0 to 15)
   * - East
     - from the south: ``out_valid``, ``out_ready``, ``out_data`` bits 0 to 511
       (lanes 0 to 15)
   * - South
     - from west to east: ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``, ``rst_n``, ``clk``, ``axi_clk``,
       ``axi_rst_n``, then the AXI write address, write data, write response, read
       address and read data channels
   * - North
     - none

Every output comes straight from a flop. Every input ends at a flop within the
cycle, and ``in_valid`` and ``out_ready`` also drive the ingress and egress clock-gate
enables. The budgets below are the specification's, counted from the mean arrival
of the block's clock at its port registers. Every signal input expects a driver no
weaker than ``BUFx2_ASAP7_75t_L``, and every output is timed into 10 fF. Minimum
delays are 0.

Every port register is clocked within 5% of the period (58.8 ps) of the mean
``clk`` arrival: in release 1.2 within 52.6 ps at SS, 36.7 ps at TT and 27.4 ps
at FF, the farthest being the stream input register
``u_ingress/g_group[6].head_group[44]``, early at every corner. The stream input
registers are clocked one tree stage early, up to 52.6 ps before the mean at SS and
27.4 ps at FF, to meet input hold with the minimum input delay of 0; that stage is
taken from the input paths' setup (Nashira-RTU specification, section Stream input
registers early).

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in_*``, ``out_*`` (data and handshakes)
     - ``clk``
     - 590 ps
     - 530 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 940 ps
     - 940 ps
   * - ``scan_*``
     - ``clk``
     - 590 ps
     - 530 ps

In mode ``shift`` every port has 4.0 ns of the 10 ns period.

Hand-off constraints and timing models
--------------------------------------

The hand-off SDC files, one for ``func`` and one for ``shift``, hold the block's own
constraints as the final database resolves them. The project's constraints find the
register nearest the mean clock arrival each time they are read, with a helper of
the sign-off tool. The views stage reads them on the final database with the
extracted parasitics of both corners and the tree built, and writes them out again,
so each port delay names its reference register and both clocks are propagated.
The files read no other file and apply to the final netlist with its SPEF. In
``shift`` OpenSTA passes no edge through a clock gate whose test enable is held
high, so it reports the registers behind the gates as unconstrained. The sign-off
timing of the block times them.

The Liberty models ``nashira_rtu_ss.lib`` and ``nashira_rtu_ff.lib`` stand for the
block in chip timing in mode ``func``. Each is made in a session of its own corner,
on the final database with that corner's extracted parasitics. OpenSTA's
``write_timing_model`` gives the arcs and the load dependence of their tables. Every
arc is then moved so that the model, used in place of the block with the ``func``
hand-off constraints and the same clock arrival at the clock pins, gives the
block's own figure at that port with 0.3 ps to spare on the pessimistic side. The
block's figures are taken for each port, clock and data edge, with the block's
derates, its propagated clock trees, a ``BUFx2_ASAP7_75t_L`` driver at every input
and 10 fF on every output, as in the port budgets above. Each model contains the
following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - Inputs
     - Setup and hold against the capturing clock for every signal and scan input,
       rising and falling data separately. The resets have setup only, because
       their hold is not checked.
   * - Outputs
     - A longest and a separate shortest clock-to-output arc for every output,
       each a table over the output load.
   * - Variation
     - The block's own derates (5% on cells and nets, 10% on the register files)
       on every path inside the block.
   * - Clock pins
     - The earliest and the latest arrival at any register, latch or register-file
       clock pin of each clock, as min and max clock tree path (table below).

.. list-table:: Clock tree path in the models, rising edge (ps)
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk``
     - 244.9
     - 428.8
     - 141.9
     - 254.4
   * - ``axi_clk``
     - 365.3
     - 423.7
     - 213.1
     - 246.5

These span the clock pins of every register and latch and count the block's
derates, so they are wider than the register figures of section Clocks, which give
the mean of the early and late arrival. The register files' clock pins are not among
them: their ``wclk`` and ``rclk`` arrive earlier (section Clocks), and their timing
is inside the models' arcs. The figures are those of the release 1.2 views, as read
back by ``scripts/read_views.sh``.

The two clock-to-output arcs of an output are both stated for ``scan_en`` low. They
differ in their ``sdf_cond`` only, because OpenSTA merges timing groups that agree
in pins, type and condition. The timing tool must take the shorter arc for early
paths and the longer one for late paths, as OpenSTA does.

The chip supplies the rest on its own side of the pins: the clock uncertainty, its
own on-chip variation on its cells, nets and clock tree up to the block's clock
pins, the driver of each input and the load of each output. The models already
carry the block's derates, so the chip's derate must be kept off their arcs, for
example with ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the
model's library cell. A derate applied to a model as well makes its
clock-to-output arcs more pessimistic by that share (about 30 ps at SS for 5%),
never optimistic. The setup
and hold arcs are timing checks and take no cell-delay derate. The figures are
exact at the hand-off driver and load. Under another load the clock-to-output arcs
follow the slope of ``write_timing_model``'s tables. The setup and hold values do
not depend on the input's slew, so every input must be driven at least as strongly
as by ``BUFx2_ASAP7_75t_L`` (section Pins and port timing).

The models cover ``func`` only. They are made with ``scan_en`` held low and have no
arc from ``scan_en``. Scan shift is closed at the chip on the netlist with both SPEF
files and ``nashira_rtu_shift.sdc``. At 100 MHz every port has 4.0 ns of the 10 ns
period, so setup has a wide margin, but hold does not depend on the period and must
be met there as in ``func``.

``scripts/read_views.sh`` times the block flat and a one-instance top on each model
with the ``func`` hand-off constraints, and compares them port by port. It fails
when a model is optimistic by more than 1 ps at any port in either corner, or when a
figure is found on one side only, and it lists every port's difference in its
output folder, the most optimistic first. Rising and falling data are compared
separately. On the release 1.2 database the models are between 0.2 and
0.4 ps on the pessimistic side of the block at every port, check and data edge,
at both corners.

Power
-----

The block's supply pins are 26 VDD and 26 VSS straps on M9, 1.6 um wide, running from
y = 2.151 to 177.129 um, with VDD at x = 6.66 + 5k um and VSS at x = 4.16 + 5k um
(k = 0 to 25). M8 carries 1.6 um straps with a pair every 10 um. Three M9 straps of
each rail lie under every 16 um pad of that rail, and an M8 strap of the rail runs
through the pad's centre. The block contains the chip's M8 and M9 grid over its own
area, and the chip connects to those straps. Signals stay on M1 to M7.

Static IR drop is judged with the following assumption about the bumps, which the
chip's bump map must match or improve on.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Assumption
   * - Bump pitch
     - 50 um for each rail
   * - Pad size
     - 16 um
   * - Bump positions (block origin)
     - VDD at x = 16.66 + 50i, y = 25 + 50j; VSS at x = 29.16 + 50i, y = 50 + 50j (um)
   * - Feed points
     - three points, 6 um apart, on each of the three M9 straps of the rail under each pad
   * - Supply and corner
     - 0.7 V at TT, at the power of the sustained workload
   * - Register-file power
     - The typical model's power plus 1.5 mW per macro, 5.15 mW per macro in
       release 1.2 (5.15 mW in release 1.1)

The specification's 3% per rail (21 mV) is the block's share, from the bump to the
cell rails, including the M8 and M9 straps over its area. The drop in the bumps, the
package and the chip's grid above the bumps is the chip's share and adds to the
block's, so the chip must keep its own budget on top of the 3%. The bank band is the
densest part of the block, and its grid is designed for 3.5 W/mm2.

The block's power at the sustained workload, as signed off, is the sum of the
standard cells, the register files by their typical model, and the specification's
1.5 mW for each register file. Sign-off adds the 1.5 mW to the model's figure
instead of replacing it. The static IR drop is computed at that same power, so each
register file draws about 5.2 mW in the analysis, more than the specification's
1.5 mW, and the drop is on the conservative side. The static drop at that power is
1.20% (8.4 mV) on VDD and 2.04% (14.2 mV) on VSS (estimate). The idle ratio covers the standard
cells only. Every figure that includes the register files rests on their
typical-only model and is an estimate (section Register-file model). How the parts
are read from the sign-off figures is given in the Nashira-RTU specification,
section Power figures.

.. list-table:: Power at TT (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Release 1.2
     - Release 1.3.1
   * - Standard cells at full load
     - 25.09 mW
     - 25.09 mW
   * - Register files by their typical model at full load, eight macros
     - 29.20 mW
     - 29.20 mW
   * - Added share, 8 x 1.5 mW
     - 12.00 mW
     - 12.00 mW
   * - Block power at full load, as signed off
     - 66.29 mW
     - 66.29 mW
   * - Each register file in the IR-drop analysis
     - 5.15 mW
     - 5.15 mW
   * - Standard cells at idle
     - 1.21 mW
     - 1.21 mW
   * - Register files by their typical model at idle, eight macros
     - 1.03 mW
     - 1.03 mW
   * - Spare cells, leakage at idle
     - 0.0002 mW
     - 0.0002 mW

The full-load figures are those of sign-off. The idle figures come from the
project's idle-power script on the same database, with the clock running and no
traffic (Nashira-RTU run records, release 1.3.1 run; for release 1.2, its release run). In release 1.0 the register
files drew nearly as much at idle as at full load, because their model puts almost
all of its power on the two clock pins, which toggled in every cycle. From release
1.1 each bank's ``wclk`` and ``rclk`` come from clock gates enabled only in cycles
with a write or a read of that bank, so at idle the register files draw their
leakage alone.

Scan
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted with
``scan_en`` high at 100 MHz. ``scan_en`` also opens every clock gate. Chains 0 and 1
hold 1,452 flops and chains 2 to 7 hold 1,451. Chain 0 starts with the 122 AXI-domain
flops and continues into the core domain through one lockup latch
(``DLLx1_ASAP7_75t_L``, clocked by ``axi_clk`` and open while it is low), so the chip
needs no lockup latch between the chains. The chain flops are SDFH cells, which
invert through QN, so chains 2 to 7, with an odd count, return their input
inverted, and chains 0 and 1 return it as it went in. The reset synchronizer flops
and the unused spare flops are in no chain. Release 1.2 had 121 AXI-domain flops,
1,451 flops in chain 1, and chain 1 inverted (section Revision 1.3).

The chains see no register file: each macro is a black box to scan. A stuck-at
fault on the enable or the output of the 16 clock gates in front of the macros'
``wclk`` and ``rclk`` pins therefore reaches no scan flop at capture, and scan
does not test these 16 gates. A memory test at the chip that writes and reads
every bank would see such a fault; the block provides none.

Register-file model
-------------------

The ``fakeregfile_128x64`` macro comes with a typical-only timing model (0.7 V, 25 C)
whose tables are flat. The same figures are used at every corner. Its power tables
give about 3.65 mW per macro at the workload in release 1.2 (4.7 mW in release
1.0, with ungated clocks), to which sign-off adds the
specification's 1.5 mW (section Power). Every timing and power figure that involves
the macros, including the macro arcs inside the block's SS and FF Liberty models, the
power and the IR drop, is therefore an estimate and must be treated as such at the
chip level.

Hand-off views
--------------

``make rev1-views`` builds every view of revision 1 from its final database, in a
clean checkout, into ``build/rev1/nashira_rtu/views``. ``make views`` builds the
same views of the frozen design, release 1.2, into ``build/nashira_rtu/views``.
None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - ``nashira_rtu.gds``
     - Layout of the routed block. The register files are empty cells of their name.
   * - ``nashira_rtu.lef``
     - Abstract with the outline, pins, M9 supply straps and obstructions.
   * - ``nashira_rtu_ss.lib``
     - Timing model at 0.63 V, 100 C, for both clocks and every port.
   * - ``nashira_rtu_ff.lib``
     - Timing model at the fast corner, for hold at the chip level.
   * - ``nashira_rtu.v``
     - Verilog netlist of the final block, with scan stitched.
   * - ``nashira_rtu_slow.spef``, ``nashira_rtu_fast.spef``
     - Parasitics extracted from the routed block at each corner.
   * - ``nashira_rtu_func.sdc``, ``nashira_rtu_shift.sdc``
     - Stand-alone constraints of each mode (section Hand-off constraints and timing
       models).
   * - ``nashira_rtu.pins``
     - Each pin's edge, layer and centre, south to north or west to east along each
       edge, and the supply straps as ``top``.
   * - ``nashira_rtu.spares``
     - Each spare cell's name, kind, cell, location, orientation and whether it is
       ``dont_touch`` (section Spare cells).

``scripts/read_views.sh`` reads the views back as an integrator would and compares
the models with the block's own timing.

Spare cells
-----------

The block was laid out with 1,386 spare cells in 99 clusters on a grid of about 15 um over the
whole core, so that a logic fix after tape-out can be made in metal alone (the
Nashira-RTU specification, section Spare cells, gives the mix of each cluster). The
spares are RVT. Every spare input is tied low by the cluster's ``TIELOx1``, and the
spare outputs are unconnected. The gates and tie cells are ``dont_touch``, the flops
are not, and a spare flop's clock pin is tied low, so no spare is on a clock tree.
``nashira_rtu.spares`` lists each spare cell that is still free with its kind, cell,
location and orientation, and the gates that a fix left without load, which are
tied like spares (kind ``freed``). A fix that uses a spare flop must move its clock
pin to a leaf net of its clock's tree and check hold there, and the block's views
must then be written again. Release 1.3.1 uses 34 spares and frees none, so its
list holds 1,352 (section Revision 1.3).

Revision 1.3
------------

Release 1.3 changes the AXI4-Lite target's register map in metal alone, on the
release 1.2 layout. ``FLAGS`` bit 2, ``push_refused``, is a sticky flag in the AXI
domain that every push answered with SLVERR sets and that a write of 1 with byte
strobe 0 clears, and ``CONFIG`` [23:16], ``REVISION``, reads 1 (the Nashira-RTU
interface, sections Register map and Flags). Release 1.2 reads 0 in ``CONFIG``
[23:16], so software tells the two apart by reading ``CONFIG`` once after reset
and taking bits [23:16] as the revision. A driver that posts pushes through a
bridge that merges write responses reads ``FLAGS`` after the batch's merged
response and clears bit 2 by writing 4 to ``FLAGS`` with byte strobe 0 set. The flag
does not tell which push was refused, and each later job of the batch takes the rows
meant for the refused one, so a batch holds no more pushes than the queue places free
before it (4 less the ``STATUS`` queue level).

Release 1.3.1 has the register map of release 1.3 and also resets
``s_axi_bvalid``, ``s_axi_rvalid``, their responses and the held address and write
data with the AXI readies, so that they are low after edge 3 of an AXI reset
(section Resets); releases 1.2 and 1.3 clear them at edge 5. ``REVISION`` reads 1 in
releases 1.3 and 1.3.1, so software cannot tell them apart by the registers. This
section describes release 1.3.1, and the table below gives release 1.3's spares
beside it.

The cells, their places, the fill, the pins, the outline and the ports are those of
release 1.2, and so are the base layers, M7, the chip grid on M8 and M9 and the vias
V6 to V8. The fix changes M1 to M6 and the vias V1 to V5, as the sign-off check of
frozen layers shows. The block's LEF and pin order are those of release 1.2 byte for
byte.

The fix uses 34 spare cells in 14 clusters, from ``spare_02_00`` to
``spare_08_01``. The spare flop of ``spare_04_00`` holds ``push_refused``. Its clock
pin is on the gated ``axi_clk`` leaf of the staged descriptor registers, and it sits
in scan chain 0 after ``u_csr/desc_point[1]``. The gates form its next state, the new
terms of read data bits 2 and 16, and the port reset of the response and holding
flops: the strong buffer of ``spare_05_01`` carries the inverted AXI port reset to the
six gates that hold those flops low.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Used in release 1.3
     - Used in release 1.3.1
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 1
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 4
     - 14
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 8
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 3
     - 2
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 3
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 4
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 1
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0
   * - ``buf_strong``
     - ``BUFx4_ASAP7_75t_R``
     - 0
     - 1
   * - all
     -
     - 14, in clusters ``spare_03_00``, ``spare_04_00``, ``spare_06_00`` and
       ``spare_07_00``
     - 34, in 14 clusters from ``spare_02_00`` to ``spare_08_01``

No gate of the old logic is freed, so ``nashira_rtu.spares`` lists 1,352 spares, in
every cluster. Release 1.3 left one gate of the old read-data logic
(``u_csr/_0660_``, ``AND3x1_ASAP7_75t_R``) without load, tied it to its cluster's tie
net and listed it as ``freed``, beside 1,372 spares.

Revision 1 is kept as an ECO on the frozen design. The repository's sources build
release 1.2 (``make final``), and ``eco/rev1/`` holds the change as patches and
scripts that ``make rev1-views`` applies to a copy and runs on the frozen final
database. A checkout or an export of the release commit builds both, with no
history. Release 1.3.1's final database and GDS differ from release 1.3's in the
fix's spare cells and wires alone: the cells and their places, the pins, the LEF, M7
to M9 and V6 to V8 are those of release 1.2 in both. The patches and scripts of
commit e4c7207 build release 1.3 in the same form.

What sign-off leaves out
------------------------

The block passes the project's sign-off, whose checks state what they leave out:

- The DRC deck runs on a sample of the die's windows, not on all of them, and does
  not judge the rules that stock ASAP7 blocks break too.
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and
  extracts no device. The register files have no layout and are taken as their LEF
  pins.
- Equivalence with the synthesized netlist and the comparison with the RTL hold with
  ``scan_en`` low only.
- Power activity comes from a zero-delay simulation, so glitch power is left out.

Release figures
---------------

The figures below, and those above where no other release is named, come from the
release 1.3.1 run: the release 1.2 layout and the fix on it rebuilt from an export of
one commit into an empty build folder, and signed off with SIGNOFF PASS (Nashira-RTU
run records, release 1.3.1 run).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Idle standard-cell power over full load, TT
     - 4.82%
   * - Worst setup slack of the accumulator loop, SS
     - +314.6 ps
   * - Worst setup slack of the stall path, SS
     - +413.1 ps
   * - SLVT share of the cells
     - 0.01% (5 of 73,988)
   * - Static IR drop, VDD and VSS (estimate)
     - 1.20% (8.4 mV) and 2.04% (14.2 mV)
   * - Placed standard cells, against about 80,000 planned
     - 74,832, 1,386 of them laid out as spares, 34 of those in use
   * - Hold buffers
     - 1,609, all of them release 1.2's cells
