ECO pin access: the DRT-1231 stop of release 1.0
=================================================

In release 1.0 the ECO stage's detailed route stopped in every run on one pin,
``u_accumulator/lanes[0].u_drain/out_lower[18]$_DFF_P_/SE``, with DRT-1231 (a pin
without access point), on a net that the repair had not touched. ``flow/eco.sh``
then ran the repair again with that pin's net rerouted, and it converged (runs/05,
runs/08, and the clean run at ae6e84c). Before the first attempt ``flow/eco.tcl``
already destroys the wires of every cell beside a moved one, which is why that
stage reroutes about 1,000 nets for about 100 changed cells.

Cause, as far as it was read
----------------------------

An incremental detailed route keeps every wire that is not destroyed and works in
tiles of seven gcells from the origin in its first pass, the same tiles as the
block's own first pass, so kept wires already end on those tile edges. Where such
a cut lies on a pin shape that crosses a tile edge, the tile beyond the edge claims
the pin, and the router stops with DRT-1231 when none of the pin's access points
lies in that tile. That is a reading of the router's behaviour, not a
measurement: it was not checked against the release 1.0 pin, whose routed
database no longer exists on this host and was not rebuilt (about four hours), so
the stop was not reproduced with it.

Release 1.1
-----------

The release 1.1 layout (runs/12) is a different placement. Its ECO stage, with the
committed scripts, routed on the first attempt with no DRT-1231:

::

   eco: 2 slack misses, 0 slew and 0 capacitance misses
   eco: 113 cells moved or added, 707 cells beside them
   eco: 1148 nets rerouted
   eco: done on attempt 1

A trial version of ``flow/eco.tcl`` replaces the neighbour rule by the cause above:
it decodes each kept net's wire, finds the wire ends that lie on a tile edge inside
a pin shape that crosses the edge, and reroutes only those nets with the touched
ones. On the release 1.1 routed database, at 6 threads beside the release run, it
found six such pins, all on register-file pins, and routed on the first attempt
with 198 nets rerouted instead of 1,148, to the same slack (SS setup +37.1 ps,
hold +17.5 ps; FF setup +264.5 ps, hold +8.0 ps at the stage's report) and 0
router violations, in 1,725 s:

::

   eco: wire cut at a tile edge on g_bank\[0\].u_bank/u_sram/u_macro/rdata_out[10]
   eco: wire cut at a tile edge on g_bank\[2\].u_bank/u_sram/u_macro/rdata_out[60]
   eco: wire cut at a tile edge on g_bank\[3\].u_bank/u_sram/u_macro/wmask_in[52]
   eco: wire cut at a tile edge on g_bank\[4\].u_bank/u_sram/u_macro/rdata_out[10]
   eco: wire cut at a tile edge on g_bank\[6\].u_bank/u_sram/u_macro/rdata_out[60]
   eco: wire cut at a tile edge on g_bank\[7\].u_bank/u_sram/u_macro/wmask_in[52]
   eco: 198 nets rerouted
   eco: done on attempt 1

The trial is not committed for release 1.1: the release run's ECO had started with
the committed stage, the pin that stopped release 1.0 does not occur in this
layout, and a case that stops the old rule and passes the new one has not been
run. So the release 1.0 stop is not shown fixed at its cause in this release; it
did not recur, and the retry in ``flow/eco.sh`` stays as the fallback.

Host: 15 cores (AMD EPYC), 47 GiB.
