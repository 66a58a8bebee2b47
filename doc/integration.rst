Nashira-RTU integration notes
=============================

Nashira-RTU is delivered as one flat ASAP7 hard macro, ``nashira_rtu``, and the die
carries 256 instances of it in the compute grid. The floorplan stage on the current
netlist gives an outline of 135.9 x 179.3 um (core 131.6 x 175.0 um). The outline is
frozen at RTL freeze, and the LEF gives the final figure. Each instance takes rows
from its west neighbor and sends results to its east neighbor, one fabric hop away
on each side. These notes give what the chip has to provide and what it can assume.
The function, the port behavior and the derivation of the figures are in the
Nashira-RTU specification and the Nashira-RTU interface document.

Clocks
------

``clk`` (850 MHz) and ``axi_clk`` (425 MHz) enter on their own pins. ``axi_clk`` must
be made at the clock source by dividing the same clock by two, phase aligned, so that
every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. The block
has no synchronizer on data between the two domains and times every crossing as an
ordinary path of one core period. Inside the block the ``axi_clk`` tree is balanced
to the insertion delay of the ``clk`` tree, and the Liberty models give the insertion
delay of both clock pins. Any skew between the two clocks at the block's pins adds
directly to the crossings and must be covered by the chip's timing.

In scan shift both clocks run at 100 MHz from the same source.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active
low and may be asserted at any time, without reference to a clock. Each is
synchronized inside the block, so the chip needs no reset synchronizer of its own. A
reset must be held for at least three cycles of its clock to be sure of a full
reset, since a shorter pulse may be missed by the synchronizer or reset only part of
the state. Both resets are asserted together at power-up. Either reset may be
asserted alone in mid-traffic. What each does alone is specified in the Nashira-RTU
specification (section Clocks and resets). In short, a core reset discards jobs,
stored rows and results, while an AXI reset clears the staged descriptor and lets
queued jobs finish.

Pins
----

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

Every signal input expects a driver no weaker than ``BUFx2_ASAP7_75t_L``, and every
output is timed into 10 fF. The port budgets are those of the specification (section
Timing budgets), counted from the mean arrival of the block's clock at its port
registers.

Power
-----

The block's supply pins are its VDD and VSS straps on M9: 1.6 um wide, with a VDD
and VSS pair every 5 um (VDD at x = 16.66 + 5k um, VSS 2.5 um east of each). M8
carries 1.6 um straps with a pair every 10 um (VDD at y = 25 + 10k um, VSS 5 um
north of each). Three M9 straps of each rail lie under every 16 um pad of that rail,
and an M8 strap of the rail runs through the pad's centre. The block contains the
chip's M8 and M9 grid over its own area, and the chip connects to those straps.
Signals stay on M1 to M7.

Static IR drop is judged with the following assumption about the bumps, which
the chip's bump map must match or improve on.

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
   * - SRAM power
     - 1.5 mW per macro

The block takes 3% per rail (21 mV) for the drop from the bump to the cell rails,
including the M8 and M9 straps over its area. The drop in the bumps, the package and
anything above the bump belongs to the chip and adds to it, so the chip must budget
that share on top of the block's. The bank band is the densest part of the block, at
about 3 W/mm2 against about 2 W/mm2 for the whole, and its grid is designed for
3.5 W/mm2.

Scan
----

The block has eight scan chains of equal length, from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high at 100 MHz. ``scan_en`` also opens
every clock gate. Chain lengths are given with the hand-off views. The chain flops
are SDFH cells, which invert through QN, so a chain with an odd number of flops
returns its input inverted. One chain crosses from the AXI domain into the core
domain through a lockup latch inside the block, so the chip needs no lockup latch
between the chains. The reset synchronizer flops are not in any chain.

Hand-off views
--------------

The Makefile builds every view from the final database of a clean checkout. None of
them is committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Layout of the routed block with its macros.
   * - LEF
     - Abstract with the outline, pins, M9 supply straps and obstructions.
   * - Liberty, SS
     - Timing model at 0.63 V, 100 C, for both clocks and every port.
   * - Liberty, FF
     - Timing model at the fast corner, for hold at the chip level.
   * - Netlist
     - Verilog netlist of the final block, with scan stitched.
   * - SPEF
     - Parasitics extracted from the routed block.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes.
   * - Pin order
     - Each pin's edge, layer and position.

SRAM model
----------

The ``fakeregfile_128x64`` macro comes with a typical-only timing model (0.7 V, 25 C)
whose tables are flat. The same figures are used at every corner, and the macro's
power is taken as 1.5 mW. Every timing and power figure that involves the macros,
including the macro arcs inside the block's SS and FF Liberty models, is therefore an
estimate and must be treated as such at the chip level.
