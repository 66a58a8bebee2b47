Nashira-RTU design review
=========================

Before design work the plan was checked by working concrete cases through it step by
step, from the requirements and the plan alone. Each row below is a fault shown by
such a case, with the fix made to the plan, which is now the Nashira-RTU
specification, and the run that must show the fix. Rows DR-1 to DR-16 come from the
first pass, rows R2-1 to R2-4 from a second pass over the fixed plan, and R-17 was
found when the job rules were written out in full. R-18 was found at trial
synthesis. Rows R11-1 to R11-4 come from the review of the change that gates the
register files' clocks (release 1.1), held on the requirements and the changed part
of the plan alone; the cases that it worked through and found sound are listed
after the table. Rows R13-1 to R13-5 cover the register-map change of release 1.3
(specification, section Revisions), made in metal alone on the release 1.2 layout.
Row R131-1 is a fault of the AXI reset found after release 1.3 and mended in
release 1.3.1, in metal on the same layout.
``REVISION`` is a constant and needs
no row of its own, and test=regs reads it. Bench runs are named by
their test argument, and flow items by the check or the record in ``runs/`` that
covers them. A bench result of "passes" means that the run passes in the bench check
of sign-off on the 8-lane RTL, where all 12 runs pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - With ``out_ready`` used only through a flop, a row offered with ``out_ready``
       low in one cycle and high in the next is dropped and the following row is
       sent twice, because a transfer is decided in one cycle.
     - serious
     - The live ``out_ready`` enables the egress output and skid registers. Only the
       stall uses a registered signal.
     - test=backpressure, sign-off timing of ``out_ready``
     - Passes in test=backpressure, on RTL and on the synthesized and final
       netlists. Sign-off timing of the final database meets setup and hold
       at every corner, so every ``out_ready`` path meets too; the worst setup
       path at FF runs from ``out_ready`` to an egress clock-gate enable
       (+282.3 ps), and the worst at SS from ``in_valid`` to an ingress
       clock-gate enable (+75.3 ps) (``runs/05_first_full_pass.rst``).
   * - DR-2
     - A stall with three reads in flight lets the macro, clocked above the stall
       gates, read again and overwrite the previous read's output. One row is lost
       and one repeated at every back-pressure event.
     - serious
     - A bank read is made only when the read side advances. The macro model keeps
       its output when no read is done.
     - test=backpressure on RTL and in gate simulation
     - Passes on RTL and in gate simulation of the synthesized and final
       netlists, from three random starts and from all ones
       (``runs/05_first_full_pass.rst``).
   * - DR-3
     - At S = 3, r0 = 0, p = 0 the banks hold rows 0, 9, 18, 3, 12, 21, 6, 15 in bank
       order, which no rotation puts into row order.
     - serious
     - Both networks are butterflies with destination-tag switches, the read network
       in stage order 1, 2, 4 from the bank side.
     - test=strides
     - Passes.
   * - DR-4
     - At stride 7 with address n mod 128, rows of the next group wait for tiles still
       being read, giving 0.57 rows per cycle with no bank conflict. Strides 5, 6 and 8
       fail the same way.
     - serious
     - Stride limited to 1 to 4, where two groups fit in the store.
     - test=workload (tile cycles at S = 3), test=strides (stall cycles at S = 2
       and 4)
     - Passes. test=strides measures 16, 32, 16 and 64 cycles per tile at S = 1
       to 4, and test=workload 16 at S = 3.
   * - DR-5
     - R = 20 at S = 1 leaves tile 1 incomplete, so the job never ends or takes the
       next job's rows. R = 32 at S = 3 and a partial segment fail the same way.
     - serious
     - A job closes its last tile, packed row and segment at its last row. Missing
       rows read as +0, and the output count is defined for every row count.
     - test=strides (R = 16Sk - 1, 16Sk, 16Sk + 1), test=random
     - Passes.
   * - DR-6
     - ``ACCUMULATE`` of 16 rows followed by ``REDUCE`` of 1 row brings both results
       to the output select in one cycle or out of order.
     - serious
     - A job on a different result path starts its reads only after every earlier
       read has passed the output select.
     - test=back_to_back
     - Passes.
   * - DR-7
     - With back-pressure for 1,000 cycles while two jobs are pushed, a held toggle
       receiver sees no change, both jobs are lost, and the next push takes the wrong
       staged fields.
     - serious
     - The stall holds only the read side. The queue's write side, the toggle
       receivers, the flags and the counters keep running.
     - test=long_stall
     - Passes.
   * - DR-8
     - A core reset alone after one job resets the receiver's copy while the AXI
       toggle stays 1, so the job runs again. An AXI reset alone after an odd number
       of pushes queues an all-zero job or clears the flags.
     - serious
     - During either reset each receiver loads its copy from the sender and acts on
       nothing.
     - test=core_reset, test=axi_reset (after odd and even numbers of pushes and
       clears)
     - Passes.
   * - DR-9
     - ``rst_n`` pulsed in mid-traffic with ``out_ready`` held low keeps every gate
       closed, so gated control flops miss their synchronous reset and the old job
       resumes.
     - serious
     - The synchronized reset is ORed into every clock-gate enable.
     - test=core_reset with ``out_ready`` held low, RTL and gate simulation
     - Passes on RTL and in gate simulation of the synthesized and final
       netlists (``runs/05_first_full_pass.rst``).
   * - DR-10
     - A 24 um channel with log rotators needs about 2,700 wires across the middle of
       the bank stack against about 2,150 vertical tracks. Widening the channel breaks
       the utilization or the height.
     - serious
     - Butterfly positions sit next to their banks so that only the distance-2 stage
       crosses, about 1,150 wires in all. The channel is sized from that count.
     - global-route congestion, record of the first placed run in ``runs/``
     - Global routing of the 8-lane placement leaves no overflow on any layer, with
       M3 at 51% and M5 at 19% of capacity (``runs/02_first_placement.rst``). On the
       routed database 655 nets cross the middle of the stack against 2,614
       vertical tracks, 25% (``runs/03_clock_tree_and_route.rst``); the final
       database routes with no open, short or rule violation
       (``runs/05_first_full_pass.rst``).
   * - DR-11
     - Bumps as points 50 um apart give about 2.7% at 1.6 W/mm2. The bank band at
       about 3 W/mm2 gives about 5%, over the 3% limit.
     - serious
     - Grid designed for 3.5 W/mm2 in the bank band, sources under 16 um pads on the
       M9 straps, drop estimated from synthesized power before the floorplan is
       frozen.
     - IR-drop estimate record in ``runs/``, sign-off ``ir`` at the first full run
     - The estimate (about 1.5%, 2.8% in the bank band, ``runs/04_power_estimates.rst``)
       was wrong: the first sign-off ``ir`` run read 8.6% on VDD and 7.2% on VSS,
       because each bump fed a single M9 strap that ran about 10 um to the
       nearest M8 strap of its rail. With M9 pairs every 5 um (three straps
       under each pad) and M8 pairs every 10 um through the pad centres,
       sign-off reads 1.43% on VDD and 2.40% on VSS, worst in the bank band; an
       estimate, since the register files' power is the specification's 1.5 mW
       (``runs/05_first_full_pass.rst``).
   * - DR-12
     - A row offered in the cycle in which the core reset reaches the logic is
       accepted at the edge that clears the skid. A push in the crossing window gets
       OKAY into a core in reset.
     - minor
     - Port flops are reset from the synchronized reset ORed with its delayed
       copies, the rest of the control state from the later copy. Ports close two edges
       before the logic is reset and open only once it runs.
     - test=core_reset, test=axi_reset (access at and just after each reset)
     - Passes.
   * - DR-13
     - 150 gates of 64 flops cover 9,600 of about 12,000 flops, and the 3,000 ungated
       flops put the idle power at 12 to 16% of full load.
     - minor
     - About 200 gates, counted from the stage list.
     - idle-ratio script on the idle window of test=workload
     - The 8-lane RTL has 223 clock gates. The idle ratio on the clock-tree netlist
       is 4.9% with estimated parasitics (``runs/04_power_estimates.rst``), and
       5.44% on the final netlist with its extracted parasitics
       (``runs/05_first_full_pass.rst``).
   * - DR-14
     - With a ``clk`` tree of about 300 ps and an ``axi_clk`` tree of about 100 ps at
       SS, every AXI-to-core bit needs about 95 ps of hold delay at FF.
     - minor
     - The ``axi_clk`` tree is balanced to the insertion delay of the ``clk`` tree.
     - sign-off hold at FF
     - After the clock tree the mean ``axi_clk`` latency is within 17 ps of
       ``clk`` at SS and 12 ps at FF, and hold at FF is met with estimated
       parasitics (``runs/03_clock_tree_and_route.rst``). On the final database
       sign-off gives mean arrivals of 346.3 ps (``clk``) and 394.9 ps
       (``axi_clk``) at SS and 203.6 and 230.1 ps at FF, so ``axi_clk`` ends
       49 ps late at SS and 27 ps at FF, more than after the tree; hold is
       met in both modes at every corner, worst +7.6 ps at FF
       (``runs/05_first_full_pass.rst``).
   * - DR-15
     - Seven core chains of about 1,800 flops and one AXI chain of about 250 make the
       shift 12% longer than balanced chains.
     - minor
     - Eight equal chains. One runs from the AXI flops into core flops through a
       ``DLLx1`` lockup latch.
     - scan shift simulation through every chain
     - Eight chains of 1,450 or 1,451 flops with one lockup latch pass
       ``scripts/check_floorplan.tcl``, and ``scripts/scan_shift.sh`` shifts a
       pattern through all eight on the clock-tree netlist and on the final
       netlist without a wrong bit (``runs/05_first_full_pass.rst``).
   * - DR-16
     - ``ACC_LANES`` set from the synthesized count misses the target, which counts
       placed cells, about 10% more.
     - minor
     - The synthesized count is aimed at about 45,000.
     - cell count, record of the first placed run in ``runs/``
     - The target is corrected to about 80,000 placed cells at eight lanes
       (specification, section Size). The block has 69,299 placed cells after
       placement and about 81,400 in the final database (see R-18).
   * - R2-1
     - With no job queued, or with reads slower than writes, the writer kept writing
       into a full store and overwrote rows not yet read.
     - serious
     - A store occupancy count holds the writer at 128 rows, and ``in_ready`` falls
       behind it.
     - test=overrun, test=long_stall
     - Passes.
   * - R2-2
     - A consumer that raises ``out_ready`` only after it sees ``out_valid`` hung the
       block, because the stall came from the registered ``out_ready``, which was low
       with the egress empty.
     - serious
     - The stall is taken from the registered egress occupancy, and an empty egress
       never stalls.
     - test=backpressure (consumer that waits for ``out_valid``)
     - Passes.
   * - R2-3
     - An AXI reset alone lost a push accepted at the edge at which the ready flops
       were reset. With a two-cycle reset after an odd number of pushes, the clearing
       toggle made a false push.
     - serious
     - A toggle flips at the acceptance edge, and the receivers are muted by the AXI
       ``reset_late`` extended by one ``axi_clk`` cycle.
     - test=axi_reset (two-cycle resets, push at the reset edge, odd and even counts)
     - Passes.
   * - R2-4
     - A row-read job right after a tile-read job of the same op collided with it at
       the transpose buffer output.
     - serious
     - The read mode counts as part of the result path, so the sequencer waits.
     - test=back_to_back
     - Passes.
   * - R-17
     - The plan's ``TRANSPOSE`` output count of 16 rows for every 16S input rows
       contradicts one row in and one row out per cycle and the 16-cycle tile at
       S = 3.
     - serious
     - A group of 16S rows holds S interleaved tiles, so ``TRANSPOSE`` sends one row
       for every input row.
     - test=strides, test=workload (``transpose_tile_cycles`` at S = 3)
     - Passes.
   * - R-18
     - The plan estimated about 45,000 synthesized cells. Trial synthesis at 16
       accumulator lanes gave about 95,900, twice the planned size.
     - serious
     - ``ACC_LANES`` = 8, each lane serving two columns, and ``ACCUMULATE`` reads
       paced to two cycles a row. This gives about 70,100 cells, still about 1.5
       times the estimate. The rest is not reduced, because it comes from 512-bit
       registers at every pipeline stage, two butterflies and a 16-input adder tree
       at one row per cycle, which the throughput needs.
     - synthesis cell count, test=arith, test=back_to_back and test=random
       (``ACCUMULATE`` results with paced reads), placed count in the record of the
       placement run in ``runs/``
     - 70,149 cells after synthesis at 8 lanes, and the planned size corrected to
       about 70,000 synthesized and 80,000 placed cells. Cells by unit and the
       cells that the flow adds are counted by ``scripts/cell_breakdown.tcl``.
   * - R11-1
     - With a clock gate between the tree and each macro clock pin, the macro's
       50 ps input hold against the write registers is met only if the gate's
       clock still leads the write registers' clock by the hold time and the
       derate. Nothing in the plan showed that lead with the gate's own delay in it.
     - minor
     - The clock tree stage clocks both macro gates of a bank one tree stage above
       the clock gate of the bank's write registers, and the stage report gives
       the lead of each macro clock over its write registers at both corners.
     - the macro lead lines of the clock-tree stage report, sign-off ``slack``
       (hold at every corner)
     - The case was real: with the gate driving the pin itself the macro clock
       came 12 to 34 ps after its write registers at SS
       (``runs/10_clock_tree.rst``, trials A to C). With a buffer at each pin and
       the gates two stages up, the lead is +95 to +147 ps at SS and +57 to +90 ps
       at FF at the clock-tree stage, and sign-off hold is met at every corner in
       both modes (``runs/12_release_1_1.rst``).
   * - R11-2
     - ``wclk`` and ``rclk`` now come from two gates that can skew against each
       other. A write and a read of one address at one edge would then read old
       or new data by the skew.
     - minor
     - The plan already rules that case out (specification, section Banks): a row
       is read only after its write and written only after its release. Each bank
       now asserts it.
     - assertion ``write_read_apart`` in ``rtu_bank``, in all 12 bench runs; a copy
       of the bank that reads the address being written fails it in every run
     - Passes in all 12 runs on the RTL.
   * - R11-3
     - A stuck-at fault on a macro clock gate's enable or output cannot be seen at
       a scan capture, because the register file is a black box to the scan chains.
     - minor
     - None in this release. The 16 gates are listed as untested by scan.
     - list of untested faults in the integration notes, section Scan
     - Open: no scan test reaches these 16 gates.
   * - R11-4
     - The plan counted the register files' clock saving in the idle power ratio,
       which takes standard cells only, and left out that 16 gate clock pins now
       switch at idle where 8 buffers did.
     - minor
     - The power figures say what each contains (specification, section Power
       figures): the register-file saving is macro power, by the typical model, and
       the idle ratio stays a standard-cell figure.
     - sign-off ``power`` figure lines, ``scripts/idle_ratio.sh``
     - The register files draw 29.19 mW by their model at full load and 1.03 mW at
       idle; the standard cells 1.23 mW at idle, an idle ratio of 4.83%
       (``runs/12_release_1_1.rst``).
   * - R13-1
     - Kept with ``nan_seen`` and ``acc_saturated`` in the core domain,
       ``push_refused`` would be cleared by a core reset between a refused push and
       the driver's read of ``FLAGS``, and the driver would take the whole batch as
       accepted.
     - minor
     - The flag is a flop of the AXI target on ``axi_clk``, set at the edge that
       accepts the refused push. The AXI reset clears it and a core reset leaves
       it. Bits 0 and 1 keep their core domain.
     - test=regs (each refusal cause, core reset leaves the flag, AXI reset
       clears it), model tests of ``Registers``
     - Passes on the RTL and in gate simulation of the fixed netlist (``runs/14_release_1_3.rst``).
   * - R13-2
     - A refused push and a write of 1 to ``FLAGS`` bit 2 at one edge. If the
       clear won, the refusal would be lost.
     - minor
     - None needed at the port, because the target accepts at most one write per
       edge and the two cannot meet. The logic still gives the refusal priority,
       as the core does for a flag event against a clear.
     - test=regs (a refused push and a clear on back-to-back writes, in both
       orders), model test of ``push_refused_next``
     - Passes on the RTL and in gate simulation of the fixed netlist (``runs/14_release_1_3.rst``).
   * - R13-3
     - A core reset while ``push_refused`` is set, with a push held in the write
       channel. A read of ``FLAGS`` during the reset returns bits 0 and 1 from a
       core in reset, cleared at its edge 5, beside bit 2 from the AXI domain.
     - minor
     - None in the logic. The flag's clock gate opens only for an accepted write
       or the AXI reset, and no write is accepted while the core is in reset, so
       the flag holds and the held push is checked only when it is accepted
       afterwards. The Nashira-RTU interface (section Flags) states what a
       ``FLAGS`` read returns during and after a core reset.
     - test=regs (core reset with the flag set), test=core_reset (access in
       the first cycle after the reset)
     - Passes on the RTL and in gate simulation of the fixed netlist (``runs/14_release_1_3.rst``).
   * - R13-4
     - A ``FLAGS`` read whose AR handshake completes at the edge that accepts a
       refused push returns bit 2 clear, because read data is taken from the
       values just before the AR edge. A driver that reads before the push's B
       handshake can miss the refusal.
     - minor
     - The Nashira-RTU interface (section Flags) states the order against the B
       handshake. Every read whose AR handshake completes at a later edge than
       that handshake returns bit 2 set. As built,
       every read after the accepting edge returns it set, and a read at or
       before that edge returns the value before. A driver that reads ``FLAGS``
       after the batch's merged write response therefore sees every refusal of
       the batch.
     - test=regs (reads at the edges around the accepting edge and the B
       handshake)
     - Passes on the RTL and in gate simulation of the fixed netlist (``runs/14_release_1_3.rst``).
   * - R13-5
     - The new flop is a spare ``SDFHx1`` of the release 1.2 layout, which is in
       no chain and has its clock tied low. Left out of the chains it could be
       neither loaded nor observed by scan. Joined at the end of chain 0 it would
       follow core flops with no lockup latch, and that chain would hold 1,453
       flops against 1,451.
     - minor
     - The flop is joined into chain 0 by metal next to the staged descriptor
       flops, in the ``axi_clk`` part ahead of the lockup latch, and one flop
       moves from the end of chain 0 into chain 1, between the two chain 1 flops
       nearest to it, so every chain keeps 1,451 or 1,452 flops. Chain 1 then has
       an even count and returns its input uninverted, which the shift simulation
       takes from its trace of the chain.
     - scan shift simulation on the final netlist (``scripts/scan_shift.sh``)
     - The shift simulation passes through all eight chains on the fixed netlist, chains 0 and 1 of 1,452 flops (``runs/14_release_1_3.rst``).
   * - R131-1
     - A write and a read answered but not taken when an AXI reset of three
       ``axi_clk`` cycles begins. Cleared with the control state at edge 5,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high through edge 4, the first
       edge after the release, so a master reset with the target and holding its
       readies high takes a B and an R handshake for requests that the reset
       dropped, and a master that requests in the first cycle after the release
       takes the stale response as its own. With both resets held for three
       cycles at power-up, both valids are unknown after the first edge after
       the release.
     - serious
     - The response valids, their responses and the held address and write data
       are port flops, reset while the port reset is asserted, so they are low
       after edge 3 with the readies. The staged descriptor and the toggles stay
       on the control reset, so a write accepted at edge 3 is still performed and
       only its response is dropped, as the Nashira-RTU interface (section
       Resets) states. Revision 1 carries the mend; the frozen design keeps the
       fault.
     - test=axi_reset (both responses held across AXI resets of three and four
       cycles, the next requests in the first cycle after the release and eight
       cycles later, each B and R handshake counted against the requests
       accepted since the release), the four-state reset check at three cycles
       (``scripts/sim_reset_x.sh``)
     - On the revision 1 RTL, test=axi_reset passes with the mend and fails
       without it (response valid high after edge 3, and a B and an R
       handshake with no request accepted since the release). The four-state
       reset check finds no unknown output on revision 1, and 12 unknown
       samples on the frozen design, which keeps the fault (listed in
       ``signoff/pending``). Release 1.3.1, revision 1 with the mend made in
       metal alone on the release 1.2 layout, passes sign-off, bench and gate
       simulation included, and the release check (run record of the release
       1.3.1 run).

Cases that the review of the register-file clock gates worked through and found
sound: a stall in the cycle before, at and after a read; back-to-back jobs; writes
during a long stall; a reset of the core domain alone and of the AXI domain alone;
scan shift and capture (``scan_en`` opens every gate); the gate enable's setup at the
gate's early clock (at least +387 ps for a read gate and about +900 ps for a write
gate at placement); the enable's hold at the gate's latch; no glitch on a gated
clock; and shift hold.
