Nashira-RTU specification
=========================

Nashira-RTU is the reduction-and-transpose unit of the compute grid, built as one
flat ASAP7 hard macro (top module ``nashira_rtu``) and closed at 850 MHz at SS
(0.63 V, 100 C). Rows of 16 binary32 lanes arrive on a 512-bit valid/ready stream
at the west edge. Each row is written into eight 128x64 register-file macros and
read back either as it was or as transposed 16x16 tiles. The read rows are then
sent out unchanged, summed across their lanes by a fused adder tree, or summed down
the stream by per-lane accumulators, and the results leave on an identical stream
at the east edge. A sequencer runs job descriptors that are written over a 32-bit
AXI4-Lite target on the south edge.

Both streams move one row per cycle, so a tile at stride 1 or 3 transposes or
reduces in 16 cycles once the pipeline is full. The die carries 256 of these units
and most of them sit idle in a mapped graph, so leakage and the power drawn with the
clock running and no traffic are design targets of their own.

The ports, the stream protocol and the register map are specified in the
Nashira-RTU interface document. This document gives the function, the arithmetic,
the clocking and the physical plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - Group
     - Ports
     - Edge
   * - Ingress
     - ``in_valid``, ``in_ready``, ``in_data[511:0]``
     - west
   * - Egress
     - ``out_valid``, ``out_ready``, ``out_data[511:0]``
     - east
   * - AXI4-Lite target
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
       (12-bit address, 32-bit data)
     - south
   * - Clocks and resets
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - south
   * - Scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south

Lane *k* of a row occupies bits 32k+31 to 32k, and lane pair *p* is lanes 2p and
2p+1 (bits 64p+63 to 64p). The parameter ``ACC_LANES`` sets the number of
accumulator lanes and is 8. Each lane serves two columns of the read stream, for
the reason given in section Floorplan.

Data path
---------

Every row passes through the banks, whatever the job. The units are listed in the
order in which a row meets them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``rtu_ingress``
     - Two-entry skid buffer with a registered ``in_ready``.
   * - Write network
     - ``rtu_butterfly``
     - Rotates lane pair *p* of row *n* to bank (p + n) mod 8, one register stage.
   * - Banks
     - ``rtu_bank`` (8), ``rtu_sram_128x64``
     - Address, enable and data registers around each ``fakeregfile_128x64``
       macro. Write in one stage, read in two.
   * - Read network
     - ``rtu_butterfly``
     - Returns a row read to lane order, or a block read to row order.
   * - Transpose buffer
     - ``rtu_transpose_buffer``
     - Collects two block reads into two 16-lane rows and forms the read stream.
   * - Adder tree
     - ``rtu_add_tree`` and its leaf modules
     - Fused 16-input binary32 sum of one row per cycle in six pipeline stages.
   * - Packer
     - ``rtu_pack``
     - Packs 16 tree sums into one output row.
   * - Accumulators and drain
     - ``rtu_accumulator``, ``rtu_accum_lane``, ``rtu_drain``
     - Eight lanes, each serving columns k and k + 8. Each lane converts its
       input to 48-bit fixed point, adds it in a single-cycle saturating loop and
       converts the sum back to binary32 at the close of a segment.
   * - Egress
     - ``rtu_egress``
     - Output select, output register and one skid register, replicated stall
       flops.
   * - Sequencer
     - ``rtu_seq``
     - Four-entry job queue and the running job, row, tile and group counters,
       bank addresses, the bank-conflict schedule, the pacing of ``ACCUMULATE``
       reads, row release.
   * - Status
     - ``rtu_status``
     - Core side of the register crossing, the sticky flags ``nan_seen`` and
       ``acc_saturated``, ``DONE`` and the count of pending jobs.
   * - AXI target
     - ``rtu_csr``
     - Registers on ``axi_clk``, descriptor staging, the push and the sticky flag
       ``push_refused``.
   * - Wrappers
     - ``rtu_clock_gate``, ``rtu_sync``, ``rtu_reset``
     - Clock gate around ``ICGx1_ASAP7_75t_L``, two-flop synchronizer, per-domain
       reset sequence.

Write side
~~~~~~~~~~

The ingress skid hands one row per cycle to the write network, which rotates the
eight lane pairs so that lane pair *p* of row *n* goes to bank (p + n) mod 8. All
eight banks are then written at address n mod 128 in the same cycle. Row numbers
*n* count every row accepted since the last core reset, starting from 0, so a job
can begin at any row.

Banks
~~~~~

Each bank is one ``fakeregfile_128x64`` macro whose write clock ``wclk`` and read
clock ``rclk`` each come from a clock gate on ``clk``. The write clock gate is
enabled by the registered write enable that drives ``wen_in``, and the read clock
gate by the read enable that drives ``ren_in``, so a macro clock pin sees an edge
only in a cycle in which its port works. The read address, read enable and write
registers sit next to the macro's pins, and the macro output is itself a pipeline
stage. A bank read is started only in a cycle in which the read side advances,
because a read done while the pipeline is held would replace data that has not yet
moved on. The macro keeps ``rdata_out`` when no read is done. Banks with no access in
a cycle keep ``ren_in`` and ``wen_in`` low and both macro clocks stopped.

A row is read only after its macro write has happened, and it is overwritten only
after it has been released, so a read and a write of one address never fall in the
same cycle.

Butterflies
~~~~~~~~~~~

Both networks are butterflies of 2x2 switches over eight positions of 64 bits, with
three stages at distances 1, 2 and 4. Each switch is set by destination tag, from the
tag bit of whichever of its inputs is valid. The read network has its stages in the
order 1, 2, 4 counted from the bank side. In that order it passes every map from
bank *b* to slot (a*b + c) mod 8 with *a* odd, which includes the row read and the
block reads at odd strides, and the partial maps of the even strides. This was
checked by enumerating every map, base and stride. The order 4, 2, 1 fails
some block reads and must not be used. The write network carries only rotations,
which pass in any stage order.

Transpose buffer
~~~~~~~~~~~~~~~~

The read network delivers a block read in row order, so the transpose buffer only
regroups. Each slot is written through its own select, which lets the partial blocks
of an even stride land in their slots without extra cycles. For lane pair *p*, the
two block reads of one tile (halves h = 0 and 1) hold rows 0 to 15 of lanes 2p and
2p+1. The buffer emits them as two read-stream rows, first the row of lane 2p and
then the row of lane 2p+1. The second row follows one cycle after the first, or two
cycles after it in an ``ACCUMULATE`` job. A row read passes the buffer unchanged.
Each read-stream row carries the tags that later stages need: its result path,
whether it is the first or the closing row of a packed row or segment, whether it is
the job's last row, and the job's binary point.

Adder tree, packer, accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The adder tree sums the 16 lanes of a read-stream row in six pipeline stages at one
row per cycle, and its sum leaves six cycles after the row enters. The packer places
sum *j* of a group of 16 in lane *j* of an output row.

There are eight accumulator lanes. Lane *k* (0 to 7) serves columns *k* and k + 8
and has one accumulator register for each column, but one converter, one loop adder
and one drain. A read-stream row therefore takes two advancing cycles in the
accumulators, columns 0 to 7 in the first and columns 8 to 15 in the second, and
the sequencer keeps successive ``ACCUMULATE`` rows at least two cycles apart. The
register that marks the second cycle of a row (``upper_pending``) is copied once for
each lane (``select_upper``), because a single flop driving the 256 column selects
of both lane groups set the worst setup path of release 1.1. Each
lane converts its input to 48-bit fixed point one stage ahead of the loop. The loop
itself is a single cycle that either loads the addend (first row of a segment) or
adds it to the accumulator of the same column with saturation. At the close of a
segment the drain takes the absolute value with an incrementer, normalizes it and
rounds it to binary32, columns 0 to 7 first and 8 to 15 one cycle later. The output
row of a segment leaves the accumulators six cycles after its closing row arrives.

Egress
~~~~~~

The output select takes the result of the running path and passes it to the
egress, which holds an output register and one skid register. The egress is
described under flow control below.

Sequencer and AXI target
~~~~~~~~~~~~~~~~~~~~~~~~

Up to four pushed jobs wait in the queue. The sequencer holds its running job
outside the queue and takes the next one from the head as soon as it has started
every read of the running job. For the running job it starts row reads or block
reads as their rows become complete in the banks, follows the bank-conflict
schedule, tags the read stream, and releases rows when their last read has been
done. In an ``ACCUMULATE`` job it issues row reads only every other read cycle, and
a small counter of advancing cycles keeps the block pair of one lane pair at least
four cycles after the previous pair's. Blocks of two or four cycles (S = 2 and 4)
keep that spacing by themselves. The AXI target holds the staged descriptor on
``axi_clk`` and passes pushes and flag clears to the core as toggles. Status comes
back as levels. The AXI target also keeps the sticky flag ``push_refused``, which
every refused push sets, beside the staged descriptor (section Revisions).

Bank mapping and block reads
----------------------------

Row *n*, lane pair *p* is stored in bank (p + n) mod 8 at address n mod 128. A row
read reads all eight banks at address n mod 128 in one cycle.

A block read serves one lane pair of half a tile. For a tile whose first row is
r0, with stride *S*, half *h* and lane pair *p*, it reads rows r0 + (8h + i)S for
i = 0 to 7. Row r0 + (8h + i)S sits in bank (p + r0 + iS) mod 8. With *S* odd the
eight banks are distinct and the block takes one cycle. With *S* even some banks
hold two or four of the eight rows, and the block takes as many cycles as its
busiest bank has rows to deliver.

.. list-table:: Block reads by stride
   :header-rows: 1

   * - Stride S
     - Rows read per cycle
     - Cycles per block read
     - Cycles per tile (16 block reads)
     - Cycles per tile, ``ACCUMULATE``
     - Input rows per cycle, sustained
   * - 1
     - 8
     - 1
     - 16
     - 32
     - 1 (1/2 for ``ACCUMULATE``)
   * - 2
     - 4 (i = 0 to 3, then 4 to 7)
     - 2
     - 32
     - 32
     - 1/2
   * - 3
     - 8
     - 1
     - 16
     - 32
     - 1 (1/2 for ``ACCUMULATE``)
   * - 4
     - 2 (i in {0,1}, {2,3}, {4,5}, {6,7})
     - 4
     - 64
     - 64
     - 1/4

An ``ACCUMULATE`` job needs two cycles for each read-stream row, so its tile takes
at least 32 cycles, and its row reads take two cycles a row. ``TRANSPOSE`` and
``REDUCE`` keep one read-stream row per cycle.

The stride is limited to 1 to 4. At these strides two groups of 16S rows fit in the
128 rows, so one group can be read while the next is written. At S = 3 a group of
48 rows is written in 48 cycles and its three tiles are read in 48 cycles, and the
32 rows left over absorb the pipeline latency. Where the table gives fewer than one
input row per cycle, the read side sets the rate, and the writer is held by the
store occupancy rule below.

Rows of a tile that lie beyond the job's last row are not read, because those
addresses may already hold the next job's rows. Their slots are forced to +0 (all
bits zero), and the schedule keeps the cycles that those reads would have taken.

Jobs
----

A job is described by the fields below. Their encodings are given in the
Nashira-RTU interface document (section Register map).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Range
     - Meaning
   * - op
     - 0, 1, 2
     - ``TRANSPOSE`` (0), ``REDUCE`` (1, sum across lanes), ``ACCUMULATE`` (2, sum
       down the stream)
   * - transpose
     - 0 or 1
     - For ``REDUCE`` and ``ACCUMULATE``, read tiles instead of rows.
       ``TRANSPOSE`` always reads tiles.
   * - rows R
     - 1 to 65535
     - Input rows consumed by the job
   * - stride S
     - 1 to 4
     - Row stride of a tile read, unused for row reads
   * - segment G
     - 1 to 65535
     - Read-stream rows per output row of ``ACCUMULATE``
   * - binary point P
     - -64 to 63
     - Accumulator binary point of ``ACCUMULATE``

Each job consumes the next R rows of the input stream, x(0) to x(R-1), in order.
Rows are accepted into the store whether or not a job is queued.

Read stream
~~~~~~~~~~~

The read stream is the sequence of rows that the result path sees.

A row read job (``REDUCE`` or ``ACCUMULATE`` with transpose 0) has the read stream
x(0), x(1), ..., x(R-1), so its length is N = R.

A tile read job (``TRANSPOSE``, or transpose 1) divides its rows into groups of 16S.
Group *g* holds S interleaved tiles, and tile *t* (0 to S-1) of group *g* holds the
rows x(16Sg + t + jS) for j = 0 to 15. Row *c* (0 to 15) of the tile's read stream
has, in lane *j*, lane *c* of x(16Sg + t + jS), and a row index of R or more reads
as +0. Tiles are read in order of *g*, then *t*. The last group holds only the tiles
that contain at least one of the job's rows, which is min(S, R - 16Sg) tiles. The
number of tiles T and the read-stream length N are therefore::

   T = S * floor(R / 16S) + min(S, R mod 16S)
   N = 16 * T

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Op
     - Output
     - Output rows
   * - ``TRANSPOSE``
     - The read stream itself, bits unchanged.
     - N = 16T
   * - ``REDUCE``
     - Lane *j* of output row *m* is the tree sum of read-stream row 16m + j. The
       last output row closes at the job's last read-stream row, and its missing
       lanes are +0.
     - ceil(N / 16)
   * - ``ACCUMULATE``
     - One output row per segment of G read-stream rows. Lane *k* is the drained
       sum of lane *k* over the segment. The last segment closes at the job's last
       read-stream row.
     - ceil(N / G)

A few row counts worked through these rules are shown below (G = 20 for
``ACCUMULATE``).

.. list-table:: Output rows for some row counts
   :header-rows: 1

   * - R
     - T at S = 1
     - T at S = 3
     - ``TRANSPOSE`` S = 1
     - ``TRANSPOSE`` S = 3
     - ``REDUCE`` row reads
     - ``REDUCE`` tile reads, S = 3
     - ``ACCUMULATE`` row reads
     - ``ACCUMULATE`` tile reads, S = 3
   * - 15
     - 1
     - 3
     - 16
     - 48
     - 1
     - 3
     - 1
     - 3
   * - 16
     - 1
     - 3
     - 16
     - 48
     - 1
     - 3
     - 1
     - 3
   * - 17
     - 2
     - 3
     - 32
     - 48
     - 2
     - 3
     - 1
     - 3
   * - 47
     - 3
     - 3
     - 48
     - 48
     - 3
     - 3
     - 3
     - 3
   * - 48
     - 3
     - 3
     - 48
     - 48
     - 3
     - 3
     - 3
     - 3
   * - 49
     - 4
     - 4
     - 64
     - 64
     - 4
     - 4
     - 3
     - 4

Job order
~~~~~~~~~

Jobs run in the order in which they were pushed, and their outputs leave in that
order. A job completes at the edge at which its last output row is transferred on
the egress port, which the egress sees from the live ``out_ready``. ``DONE`` counts
completed jobs, and ``DONE`` and the busy status both change at that edge.

The result path of a job is its op together with its read mode, so ``REDUCE`` on
rows and ``REDUCE`` on tiles are different paths. The three result paths reach the
output select with different latencies. When a job's path differs from the previous
job's, its first read waits until every earlier read has passed the output select.
Jobs with the same path follow each other without waiting for the earlier reads.
The sequencer takes one cycle to take the next job from the queue, so with that
job's rows already stored its first tile leaves at most one tile time and one cycle
after the last tile of the job before.
Rows of the next job are written into the store while the sequencer waits.

Throughput
~~~~~~~~~~

With both neighbors always ready, a tile leaves in 16 cycles at S = 1 and S = 3, and
a ``REDUCE`` on rows packs 16 input rows into one output row every 16 cycles. The
sustained workload run reports both figures as ``transpose_tile_cycles`` and
``reduce_tile_cycles``, and each must be at most 16. An ``ACCUMULATE`` job on rows
takes 32 cycles for 16 input rows, because each of the eight accumulator lanes serves
two columns and needs two cycles for every row. The workload run reports this figure,
over segments of 16 rows, as ``accumulate_tile_cycles``, and it must be at most 32.

Arithmetic
----------

The results match the reference model bit for bit. ``TRANSPOSE`` moves bits
unchanged, including signed zeros, subnormals and NaN payloads. The rules below
apply to ``REDUCE`` and ``ACCUMULATE``.

Input decode
~~~~~~~~~~~~

An input lane has sign *s*, exponent field *e* (8 bits) and fraction *f* (23 bits).

.. list-table::
   :header-rows: 1

   * - Exponent field
     - Class
     - Treatment
   * - 0
     - zero
     - Zero. A subnormal is flushed and its sign is ignored.
   * - 1 to 254
     - normal
     - Significand m = 2^23 + f, a 24-bit integer.
   * - 255
     - special
     - NaN or infinity. Sets the ``nan_seen`` event.

Adder tree
~~~~~~~~~~

If any of the 16 inputs is special the sum is the canonical NaN 0x7FC00000. If all
of them are zero the sum is +0 (0x00000000).

Otherwise the tree takes Emax, the largest exponent field of the 16 inputs. Each
nonzero input contributes the magnitude a = (m << 4) >> (Emax - e), which keeps a
28-bit window under the largest exponent and truncates the magnitude toward zero.
A shift of 28 or more gives 0. The term is -a for a negative input and +a otherwise,
so truncation acts on the magnitude before the sign is applied. The 16 terms are
added exactly in two's complement into the sum Q, which fits in 33 bits and stands
for the value Q * 2^(Emax - 154).

The sum is rounded once.

* If Q = 0 the result is +0, whatever the signs of the inputs.
* Otherwise let L (0 to 31) be the position of the leading one of the magnitude of
  Q. The magnitude is rounded to 24 significant bits, to nearest with ties to even.
  A carry out of the rounding gives the significand 2^23 and raises L by 1.
* The biased exponent is E = L + Emax - 27.
* If E is 255 or more the result is infinity with the sign of Q (0x7F800000 or
  0xFF800000), and no flag is set.
* If E is 0 or less the result is +0.
* Otherwise the result has the sign of Q, exponent E and the fraction of the rounded
  significand.

Accumulators
~~~~~~~~~~~~

Each lane converts its input to the fixed-point value trunc(x * 2^P), truncated
toward zero, as a 48-bit two's complement number.

* A special input sets the lane's NaN bit for the segment and the ``nan_seen``
  event, and its addend is 0.
* A zero input has the addend 0.
* Otherwise the shift is k = e - 150 + P. The magnitude is M = m << k for k of 0 or
  more, m >> -k for negative k, and 0 when -k is 24 or more. A magnitude above
  2^47 - 1 is clamped to 2^47 - 1 and sets the ``acc_saturated`` event. The addend
  is -M for a negative input and +M otherwise.

On the first read-stream row of a segment the lane loads the addend, and its NaN bit
takes the row's special state. On every other row it adds the addend and saturates
the sum to the range -2^47 to 2^47 - 1, and a clamp sets the ``acc_saturated``
event. The NaN bit is then the OR of its old value and the row's special state.

Drain
~~~~~

At the close of a segment each lane is converted from the value after the closing
row.

* If the lane's NaN bit is set the result is 0x7FC00000.
* If the value is 0 the result is +0.
* Otherwise the magnitude of the value (at most 2^47) has its leading one at L.
  It is rounded to 24 significant bits, to nearest with ties to even, and a carry
  raises L by 1. The biased exponent is E = L - P + 127, since the value stands for
  acc * 2^-P, and the result takes the sign of the value.

With P in -64 to 63 the exponent stays between 64 and 239, so the drain never
overflows or underflows.

Flags
~~~~~

``nan_seen`` and ``acc_saturated`` are sticky core-domain flags and are set by the
events above on the job's own rows. Rows that read as +0 cause no event, and
``TRANSPOSE`` sets no flag. A flag that is set and cleared in the same core cycle stays set. The events of
a job reach the flags before its last output row is transferred.

Flow control
------------

Ingress and store
~~~~~~~~~~~~~~~~~

``in_ready`` is a flop, high when the ingress skid will hold at most one row after
the current edge. The writer takes a row from the skid every cycle unless the store
is full. The store occupancy is the number of rows taken by the writer less the
number released, and the writer is held while it is 128 or more. A row read releases
its row, and a tile read releases its whole group of 16S rows after the group's last
block read. When the writer is held the skid fills and ``in_ready`` falls, so rows
are never overwritten before they have been read. The egress back-pressure never
holds the writer directly.

Egress and stall
~~~~~~~~~~~~~~~~

The output register loads when ``out_ready`` is high or ``out_valid`` is low. When
the output register holds its row, a row arriving from the output select goes into
the skid register. The live ``out_ready`` drives only the enables of these two
registers (1,026 flops in groups of about 64, so about 16 clock gates at the east
edge) and the occupancy count.

The egress occupancy counts the rows in both registers. The stall flops, replicated
by region, take the value "occupancy after this edge is 2". While the stall is high
the whole read side holds: the sequencer's read state, the bank read registers, the
read network, the transpose buffer, the tree, the packer, the accumulators, the
drain and the output select. Because the stall is computed from the occupancy that
the edge leaves behind, the read side never delivers a row to a full egress, and the
skid register takes the row that arrives while the output register is waiting. An
empty egress never stalls, so a consumer may wait for ``out_valid`` before it raises
``out_ready``.

The job queue's write side, the toggle receivers, the sticky flags, ``DONE`` and the
pending-job count are never held by the stall.

Clock gating
~~~~~~~~~~~~

Every register group of about 64 flops has its own ``rtu_clock_gate``. The enable of
a data group is "advance and the incoming data is valid". The enable of a control
group has the domain's reset ORed in, so gated control flops are reset at the same
edge as every other control flop whatever the stall. The synthesized 8-lane design
has about 11,600 flops and 239 clock gates, 16 of them on the register files' write
and read clocks. With no job, only the clock tree above
the gates, the sequencer, the AXI target and leakage draw power. The clock tree is
built without dummy loads: the tree builder would hang about 1,090 inverters on the
leaf nets to even out their load so that sibling buffers switch alike, and those
switch in every cycle. Without them it balances the leaves with about 44 delay
buffers. The idle
standard-cell power, with the clock running and no traffic, must be at most 15% of
sustained full load at TT. The workload run has a marked idle window for that
measurement.

Flops and the clock tree use LVT cells, and logic off the critical paths uses RVT to
save leakage. SLVT comes only from timing repair on critical paths and is limited to
25% of the cells.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` runs at 850 MHz (1176 ps) and ``axi_clk`` at 425 MHz (2352 ps). Both come
from one source, and every rising edge of ``axi_clk`` coincides with a rising edge of
``clk``. There is no asynchronous clock. Every crossing between the domains is
therefore an ordinary timed path of one core period with no exception, and no
synchronizer is used on data. The ``axi_clk`` tree is balanced to the insertion
delay of the ``clk`` tree so that the crossings meet hold without delay cells.

Reset sequence
~~~~~~~~~~~~~~

Each reset port is an asynchronous, active-low input. In its own domain,
``rtu_sync`` samples it through two plain flops and gives ``reset_sync``. Two more
flops give a copy delayed by one cycle and ``reset_late``, which is ``reset_sync``
delayed by two cycles. The port flops (``in_ready`` and ``out_valid`` in the core
domain; in the AXI domain the AXI readies, ``s_axi_bvalid`` and ``s_axi_rvalid``
with their responses, and the held address and write data) are reset while
``reset_sync`` or either delayed copy is asserted. All other control state is reset synchronously by
``reset_late``, and datapath registers have no reset. The port reset includes the
one-cycle copy so that a ``reset_sync`` pulse of a single cycle cannot reopen the
ports while ``reset_late`` is still clearing the state behind them. A port
therefore stops accepting two edges before the logic behind it is reset, and
accepts again only from the edge after that logic has resumed.

.. list-table:: Reset sequence, counted in rising edges of the domain's clock
   :header-rows: 1

   * - Edge
     - Reset asserted (first sampled at edge 1)
     - Reset released (first sampled at edge 1)
   * - 2
     - ``reset_sync`` rises
     - ``reset_sync`` falls
   * - 3
     - port flops go low, last edge at which a port can accept a transfer
     -
   * - 4
     - ``reset_late`` rises
     - ``reset_late`` falls
   * - 5
     - control state is reset
     - control state runs, port flops rise
   * - 6
     -
     - earliest transfer at a port

A reset must stay asserted for at least three cycles of its domain's clock to be
sure of a full reset. A shorter pulse may be missed by the synchronizer or may reset
only part of the state. At power-up both resets are asserted together.

A transfer accepted at a port up to edge 3, before the port closes, is complete at
the port, but the reset that follows may discard its effect. A row taken at the
ingress is lost with the stored rows, and a staged AXI write is cleared by an AXI
reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset discards the queued and running jobs, the stored rows, the results in
flight, ``nan_seen``, ``acc_saturated``, ``DONE`` and the pending-job count. Row
numbering starts again from 0. While the core domain is in reset, ``in_ready`` and
``out_valid`` are low, and the AXI target accepts no write but still answers reads,
with ``STATUS`` showing the core in reset. The staged descriptor registers and
``push_refused`` are kept.

AXI reset alone
~~~~~~~~~~~~~~~

An AXI reset takes the AXI readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` low after
edge 3 and keeps them low while it lasts, so any held address or write data and any
pending response are dropped there, without a response. It clears the staged
descriptor, ``push_refused`` and the AXI side of both toggles from edge 5. Jobs already queued run to completion and their rows keep
flowing, and ``nan_seen``, ``acc_saturated`` and ``DONE`` keep their values.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Signals
     - Scheme
   * - AXI to core
     - push toggle with the staged descriptor, clear toggle with its two-bit mask
     - toggle, with the fields read by the core when it acts on the toggle
   * - Core to AXI
     - queue level, received push toggle, busy, ``DONE``, ``nan_seen`` and
       ``acc_saturated``, core in reset
     - levels

A toggle flips at the ``axi_clk`` edge at which the write that causes it is
accepted, that is, the edge at which the later of the AW and W handshakes completes.
The core receiver copies the toggle every cycle and acts when the toggle differs from
its copy and the receiver is not muted. The receiver is muted while the core port
reset is asserted, and while the AXI ``reset_late`` is asserted and for one
``axi_clk`` cycle after it falls. An AXI reset clears its toggles one edge after
``reset_late`` rises, so the extra muted cycle covers that change even for the
shortest reset. An AXI write accepted at the edge at which the readies are being
reset is not muted, because ``reset_late`` rises two cycles later. A reset of either
domain alone therefore never creates a push or a clear, and never loses a push that
was accepted while the core was out of reset.

No single-cycle pulse crosses, since ``axi_clk`` sees only every second core edge.
The core acts on a toggle within two core cycles, and the next AXI write can be
accepted only after the write response, so the descriptor fields are stable when
the core reads them.

Scan
----

Full scan uses eight chains of equal length, about 1,450 flops each. Every flop
except the synchronizer flops of ``rtu_sync`` is replaced by an SDFH cell. These
cells output through QN, so the shifted data is inverted at every flop of a chain,
and the shift simulation accounts for that. The 121 AXI-domain flops (122 in
release 1.3) fill the start of one chain, which continues into core-domain flops
through a ``DLLx1`` lockup latch. Chains are stitched after global placement, clock gate by clock gate. The
flops of one gate follow each other along a short path, and the gates follow each
other along a serpentine of their centres. A shift link then joins flops of two
different gated subtrees only where one gate's flops end (about 225 links), and the
other links see the small skew inside one subtree and need no hold buffer.
``scan_en`` drives the SE pin of every clock gate, so all gates are open during
shift. In the ``shift`` mode both clocks run at 100 MHz, and a full load of the
chains takes about 15 us.

Floorplan
---------

Size
~~~~

The plan estimated about 45,000 synthesized cells. Trial synthesis at 16
accumulator lanes gave about 95,900 cells, twice that, so ``ACC_LANES`` was set to
8, the fewest that are accepted. The planned size is corrected to what
the 8-lane design needs: about 70,000 synthesized cells and about 80,000 placed
cells once scan, the clock trees and hold repair are in. The first estimate was
low because every pipeline stage carries 512-bit registers, there are two
butterflies, and the 16-input adder tree takes one row per cycle. Nothing is added or removed to reach a size.

.. list-table:: Synthesized cells by unit, 8 accumulator lanes
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Area (um2)
   * - Ingress
     - 2,718
     - 430.0
   * - Write butterfly
     - 5,127
     - 592.2
   * - Banks and their capture registers
     - 2,576
     - 418.0
   * - Register files
     - 8
     - 2,247.2
   * - Read butterfly
     - 5,793
     - 652.8
   * - Transpose buffer
     - 5,924
     - 933.7
   * - Adder tree and packer
     - 15,151
     - 1,899.4
   * - Accumulator lanes, staging and control
     - 13,356
     - 1,619.6
   * - Drains
     - 11,056
     - 1,359.2
   * - Egress
     - 3,412
     - 549.7
   * - Sequencer, read and write control
     - 4,054
     - 531.9
   * - AXI target, registers and status
     - 930
     - 118.0
   * - Reset synchronizers and top level
     - 44
     - 5.6
   * - Total
     - 70,149
     - 11,357.2

Areas are cell footprints, so the register files count at their LEF outline
(280.9 um2 each) rather than their Liberty area (275.2 um2). The flow adds
about 12,000 cells after placement, most of them hold buffers on scan chain
links between clock-gate subtrees and on the stream inputs, and the clock
trees.

.. list-table:: Size after synthesis, 8 accumulator lanes
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Value
     - Basis
   * - Cells, macros included
     - about 70,100
     - trial synthesis
   * - Area of cells and macros
     - 11,312 um2
     - trial synthesis
   * - Of which the eight macros
     - 2,202 um2
     - Liberty area, 8 x 275.2 um2
   * - Standard cells, every flop counted as its scan twin
     - 9,956 um2
     - floorplan stage
   * - Macro outlines
     - 2,247 um2
     - 8 x 8.36 x 33.6 um

The floorplan stage computes the outline from the synthesized netlist, so the
outline follows the synthesized area with scan flops and is frozen at RTL freeze.
The core area is the standard-cell area, with every flop counted as its SDFH twin,
plus the macro outlines, divided by the starting utilization of 0.53. The core
height is the square root of 1.3 times that area, but at least the bank stack with
its halos (4 x (33.6 + 2 x 1.08) = 143.0 um), and is rounded up to a multiple of
2.16 um. The width is the core area divided by the height, rounded to the 0.054 um
site. The stage stops if height over width falls outside 1 to 1.5, and the rounding
makes the built ratio about 1.32 to 1.33.

.. list-table:: Core outline built by the floorplan stage
   :header-rows: 1
   :widths: 30 25 25 20

   * - Netlist
     - Core area
     - Core, width x height
     - Height / width
   * - 16 lanes (trial)
     - about 28,500 um2
     - about 147 x 194 um
     - 1.32
   * - 8 lanes
     - 23,024 um2
     - 131.6 x 175.0 um
     - 1.33

Regions
~~~~~~~

From west to east the core is divided as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Region
     - Width
     - Contents
   * - West strip
     - about 10 um
     - port buffers and the ingress skid
   * - West bank column
     - 8.4 um
     - banks 0 to 3, mirrored so that their pins face east
   * - Bank channel
     - about 24 um
     - write network, bank registers, read capture, read network, transpose buffer
   * - East bank column
     - 8.4 um
     - banks 4 to 7 in their own orientation, pins facing west
   * - East region
     - about 81 um
     - adder tree in the middle, accumulator lanes as horizontal stripes in lane
       order, drain, egress along the east edge, sequencer next to the channel, AXI
       target along the south edge

Bank *b* sits at level *b* of the west column and bank b+4 at the same level of the
east column, counted from the south. The macros' pins all lie on one edge on M4, and
M1 to M4 are blocked over the macros. Butterfly position *p* is placed next to bank
*p*, so partners at distance 4 face each other across the channel and partners at
distance 1 sit at neighboring levels. Only the distance-2 stage crosses the middle
of the stack, with 512 wires for each network.

Channel width
~~~~~~~~~~~~~

The channel width is set by the wires that cross the middle of the bank stack, not
by cell area. The two distance-2 stages, the transpose buffer's regrouping and the
bank addresses give about 1,150 crossing wires. The vertical tracks on that cut are
counted below. Over the macros only M5 and M7 are free.

.. list-table:: Vertical tracks across the middle of the bank stack
   :header-rows: 1

   * - Channel width
     - Channel tracks (M3 36 nm, M5 48 nm, M7 64 nm)
     - Tracks over both columns (M5, M7)
     - Total
     - Share used by 1,150 wires
   * - 18 um
     - 1,156
     - 609
     - 1,765
     - 65%
   * - 20 um
     - 1,284
     - 609
     - 1,893
     - 61%
   * - 24 um
     - 1,541
     - 609
     - 2,150
     - 53%

The power straps on M5 and M7 and the channel's own local wiring also use these
tracks, so 24 um is chosen to keep the crossing near half of the cut. The channel
holds about 2,700 flops and their muxes, about 1,400 um2 on 4,200 um2, so its cell
density stays low. The width is confirmed by the global-route congestion of the first
placed run.

Pins
~~~~

Both stream buses are ordered with lane 0 at the south, on the same tracks on the
west and east edges, so that a bus runs straight from one unit to the next. The
handshake pins of each stream sit at the south end of their edge, below lane 0,
with the valid pin first. The plan put them between lanes 7 and 8 to halve the
longest wire from ``out_ready`` to the egress clock gates. The floorplan stage
places them at the south end, and the stall path still closes with more than
400 ps of setup slack at SS, so they stay there. AXI,
clocks, resets and scan are on the south edge, in the order given in the Nashira-RTU
integration notes (section Pins). Signals use M1 to M7, clocks are routed on M4 to
M7 with a wider rule, and M8 and M9 carry the chip's power grid.

Spare cells
~~~~~~~~~~~

A fix after tape-out must be made in metal alone, so clusters of spare cells are
placed on a grid of 14.58 x 15.12 um over the whole core. A cluster that would fall
on a macro column or its 3 um halo moves sideways to the nearer free side, into the
west strip or the bank channel. The 99 clusters hold 1,386 cells, about 1.8% of
the placed cells, and no standard cell of any unit lies more than about 15 um from
a cluster. Each cluster holds the cells below, all RVT, and
one ``TIELOx1_ASAP7_75t_R`` that holds every spare input low. The gates are
``dont_touch``. The flop is left free, because the tree builder stops on a
``dont_touch`` flop, and its clock pin is tied low with its other inputs, so that it
stays off the clock tree and draws no clock power.

.. list-table:: Spare cells in each cluster
   :header-rows: 1
   :widths: 25 35 40

   * - Kind
     - Cell
     - Typical use
   * - ``inv``, ``inv_strong``
     - ``INVx2``, ``INVx4``
     - inversion, polarity fixes
   * - ``buf``, ``buf_strong``
     - ``BUFx2``, ``BUFx4``
     - buffering, hold delay
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - gating a term
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - small and-or terms
   * - ``xor2``
     - ``XOR2x1``
     - parity and compare fixes
   * - ``mux2``
     - ``AO22x1``
     - a 2-to-1 select with ``inv``, since the kit has no multiplexer cell
   * - ``flop``
     - ``SDFHx1``
     - a missing register stage
   * - ``tie``
     - ``TIELOx1``
     - holds the cluster's inputs

A fix that uses a spare gate disconnects its inputs from the tie net and wires it
in. A fix that uses the spare flop must also move its ``CLK`` from the tie net to
the nearest leaf net of the ``clk`` tree, tie ``SE`` low or join it to ``scan_en``,
and then check the hold of its ``D`` input and the load of that leaf net. The spare
flops are in no scan chain, except the one that release 1.3 uses (section
Revisions). The hand-off views list every spare cell with its location.

Power grid and IR drop
----------------------

The grid uses the M1 and M2 cell rails, an M5 and M6 mesh with a strap pair over
every macro reaching its M4 supply stripes, M7 straps, and M8 and M9 straps at the
pitch of the chip grid: 1.6 um straps, a VDD and VSS pair every 5 um on M9 (vertical)
and every 10 um on M8 (horizontal). The block's supply pins are its M9 straps. Three
straps of each rail lie under every bump pad of that rail, and an M8 strap of the rail
passes through the centre of each of its pads.

Static IR drop is computed at the workload's power at TT (0.7 V), where the 3% limit
per rail is 21 mV. The limit holds with each register file taken as 1.5 mW. Sign-off
adds these 1.5 mW to the power that the register files' typical model already gives
each macro, rather than replacing it, so the drop is computed at about 5.15 mW per
register file in release 1.2 and 6.2 mW in release 1.0 (section Power figures). The analysis draws more current in the bank
band than the limit assumes, and the computed drop is on the conservative side. The
rails are fed at the chip's bumps, assumed 50 um apart for each rail with 16 um pads,
as points on the M9 straps under each pad. Modelling them as whole straps would hide
the drop along M9 between bumps.

.. list-table:: IR-drop estimate of the plan
   :header-rows: 1
   :widths: 45 25 30

   * - Item
     - Value
     - Basis
   * - Block power at full load, TT
     - about 38 mW
     - about 2 W/mm2 over the estimated core of 0.0188 mm2
   * - SRAM power
     - 12 mW
     - 8 x 1.5 mW
   * - Power density in the bank band
     - about 3 W/mm2
     - SRAMs and channel flops over the band of about 41 x 157 um
   * - Grid design density in the bank band
     - 3.5 W/mm2
     - margin over the estimate
   * - Bumps per rail over the block
     - at least 6
     - 2 x 3 at any offset of the 50 um bump grid
   * - Current per bump in the bank band
     - about 12.5 mA
     - 50 x 50 um at 3.5 W/mm2, 0.7 V
   * - Allowed resistance, bump to farthest rail
     - about 1.7 ohm
     - 21 mV / 12.5 mA

A grid sized for the block's average density would read about 5% in the bank band,
so the grid is denser there, with added M7 and M8 straps. The figures above were
made on the estimated outline. The drop is estimated again from the synthesized
power on the built outline before the floorplan is frozen, and it is judged at
sign-off on the routed block.

Power figures
~~~~~~~~~~~~~

Power is computed at TT (0.7 V) on the final netlist with its extracted parasitics,
from the activity of the sustained workload run. The figures in use contain
different parts of the block.

.. list-table:: Contents of the power figures
   :header-rows: 1
   :widths: 22 53 25

   * - Figure
     - Contains
     - Workload window
   * - Sign-off power
     - Standard cells, the register files by their typical model, and 1.5 mW added
       for each register file
     - Full load
   * - Static IR drop
     - The sign-off power, placed instance by instance, so each register file draws
       its model's power plus 1.5 mW
     - Full load
   * - Idle ratio
     - Standard cells only
     - Idle over full load

The parts of the sign-off power are read from its figures as follows. The standard
cells are the sum of ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw``. The sum of ``internal_power_mw``, ``switching_power_mw``
and ``leakage_power_mw`` covers the standard cells and the register files by their
model, so ``power_mw`` less that sum is the added share. ``macro_power_mw`` holds the
register files by their model plus the added share.

.. list-table:: Sign-off power at TT (estimate)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Release 1.1, full load
     - Release 1.1, idle
     - Release 1.2, full load
     - Release 1.2, idle
   * - Standard cells
     - 25.46 mW
     - 1.26 mW
     - 25.09 mW
     - 1.23 mW
   * - Register files by their typical model, eight macros
     - 29.19 mW
     - 1.03 mW
     - 29.20 mW
     - 1.03 mW
   * - Added share, 8 x 1.5 mW
     - 12.00 mW
     - 12.00 mW
     - 12.00 mW
     - 12.00 mW
   * - Sign-off power
     - 66.65 mW
     - 14.30 mW
     - 66.29 mW
     - 14.26 mW
   * - Each register file in the IR-drop analysis
     - 5.15 mW
     - 
     - 5.15 mW
     - 

The idle columns are the sign-off ``power`` check run alone over the workload's idle
window (Nashira-RTU run records, release 1.1 and release 1.2 runs). Release 1.0 drew
76.44 mW at full load, 37.78 mW of it in the register files by their model.

Every figure that includes the register files is an estimate, because their model
is typical-only and its tables are flat. By that model each register file drew
about 4.7 mW in release 1.0, nearly all of it at its two clock pins, which toggled
in every cycle with or without traffic. With the clocks gated from release 1.1 each
draws about 3.6 mW at full load and its leakage (0.13 mW) at idle. Static drop is linear in the currents, so the drop computed
with 5.2 mW per register file (6.2 mW in release 1.0) is at least the drop with the
1.5 mW of the limit.

Timing budgets
--------------

Constraints are given in ps and fF, one SDC for each mode, arranged by clock and
interface. Port delays count from the mean clock arrival at the port registers.
Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_L``, and every output
drives 10 fF. Uncertainty is 35 ps for setup and 8 ps for hold, and derates are 5%.
Hold is met at SS and at FF. Minimum port delays are 0.

.. list-table:: Functional budgets at SS
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Derivation
     - Left inside the block
   * - Register to register, ``clk``
     - 1176 - 35 uncertainty - about 100 clock-to-output and setup, less 5% derate
     - about 990 ps
   * - Stream inputs to their flops
     - 1176 - 590 input delay - 35 - about 25 early clock of the ingress registers
     - about 525 ps
   * - Live ``out_ready`` to egress clock-gate enables
     - 1176 - 590 - 35 - about 50 gate setup - about 120 early clock of the gates
     - about 380 ps
   * - Live ``in_valid`` to ingress clock-gate enables
     - about 380 - about 25 early clock of the ingress registers
     - about 355 ps
   * - Stream outputs from their flops
     - 1176 - 530 output delay - 35
     - 611 ps
   * - AXI inputs and outputs
     - 2352 - 940 - 35
     - 1,377 ps
   * - Crossings between ``clk`` and ``axi_clk``
     - one core period, 1176 - 35
     - 1,141 ps
   * - Accumulator loop
     - about 450 ps estimated for the 48-bit add, first-row load and saturation
     - about 540 ps margin
   * - Stall flops to clock-gate enables
     - about 990 - 120 early clock of the gates
     - about 870 ps

The accumulator loop and the stall path are reported as separate figures at
sign-off. The ``fakeregfile_128x64`` model needs 50 ps of hold and 50 ps of setup at
each input and gives its output 218 ps after the clock. Rather than pad about 600
macro inputs with delay cells, each macro's write clock gate is clocked from the
tree two stages above the clock gate of the bank's write registers, and a buffer
beside each macro clock pin drives its 25 fF. The write clock then leads the write
registers by about 90 to 150 ps at SS and 55 to 90 ps at FF (clock-tree stage at
placement), which covers 50 ps of hold plus 8 ps of uncertainty less the registers'
minimum clock-to-output. The lead costs the write paths as much setup, against
about 1,000 ps left on those short paths. The read clock gate is clocked one stage
lower. Its 64 read-data outputs are captured by registers behind the bank's own
gate, and a read clock that leads them by two stages needs hold delay on every
read-data bit, while only the 8 read inputs need the lead. The SRAM model is typical-only and has
the same figures at every corner, so every macro figure here is an estimate.

Stream input registers early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum input delay is 0 from the mean clock arrival, so an ingress register
clocked after the mean needs hold delay on its input. The 16 clock gates of the
ingress head and tail registers are therefore clocked one stage of the tree higher
than the tree builder puts them. That moves the 1,024 registers by about 25 ps at SS
and 10 ps at FF, to before the mean and inside the port-register window of 5% of the
period (58.8 ps). It costs setup on the same paths one for one: with an input delay of
590 ps counted from the mean arrival and the register clocked about 25 ps before it,
the path from the port to the register keeps 1176 - 590 - 35 - 25, about 525 ps, and
the live ``in_valid`` to the ingress gate enables about 355 ps (table above). The
output registers stay where the tree puts them, about 10 to 15 ps before the
mean, so the output paths keep at least their 611 ps. Clocking the ingress gates two stages higher would put the
registers about 60 ps before the mean at SS, outside the window.

Repair margins and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is repaired at the clock-tree stage to 40 ps and at the global-route stage to
35 ps above the 35 ps uncertainty, and the ECO stage on the extracted routed block
repairs to 62 ps whenever setup at SS is below 60 ps. The two earlier stages
estimate setup about 30 ps below the extracted figure, because they take the wires
from placement or the global route (release 1.1: 6.7 ps at global route, 37.1 ps
after extraction), so their margins aim at 60 ps at sign-off. Hold is repaired to
10 ps above the 8 ps uncertainty at the clock-tree and global-route stages and to
8 ps at the ECO stage. The margins come from timing the release 1.1 stage databases
endpoint by endpoint against sign-off at FF (runs/13). Over the 11,693 endpoints
with less than 20 ps of hold slack at sign-off, the global-route estimate is at most
8.4 ps optimistic on register-to-register paths, register-file inputs and AXI ports,
and 4.6 ps at the 99th percentile, so 10 ps covers them. The 27 endpoints that it
leaves, 23 crossings between ``clk`` and ``axi_clk``, two stream handshakes and two
scan links, are up to 30 ps optimistic and are caught by the ECO stage on extracted
parasitics. The clock-tree estimate has a 99th percentile of 7 to 9 ps, inside the
margin, but a tail of up to 47 ps on one bank's register-file inputs and 25 ps on
the crossings, so the tree stage
is a first pass whose misses the two later stages repair, and a larger margin there
would add delay that extraction does not need.

Hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` in RVT, which
the platform's exclusion of ``*xp*`` cells otherwise bars. They are freed for the
hold repair alone and barred again at once, so that setup repair and resizing never
pick them. The clock-tree stage's hold repair then placed 1,332 ``HB4xp67`` where
release 1.1 placed 2,568 buffers (runs/13). Most of them sit on the stream inputs,
whose minimum input delay is 0 from the mean clock arrival.

Resets carry a ``set_max_delay`` of one core period to the first synchronizer flop,
with hold not checked, because the input is asynchronous and is synchronized in its
domain. There is no multicycle path. In the ``shift`` mode both clocks have a 10 ns
period and every port has 4.0 ns of it.

Revisions
---------

The revision of the block is read in ``CONFIG`` [23:16] (``REVISION``). Releases
1.3 and 1.3.1 are revision 1, a change of release 1.2 made in metal alone on the
release 1.2 layout. Release 1.2 does not list these bits and reads 0 there, so it counts as
revision 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 46

   * - Release
     - ``CONFIG`` [23:16]
     - Layout
     - Register map
   * - 1.2
     - 0
     - its own
     - ``FLAGS`` holds ``nan_seen`` and ``acc_saturated``
   * - 1.3
     - 1
     - release 1.2, changed in metal alone
     - ``FLAGS`` [2] ``push_refused`` and ``CONFIG`` [23:16] ``REVISION`` added
   * - 1.3.1
     - 1
     - release 1.2, changed in metal alone
     - as release 1.3; ``s_axi_bvalid`` and ``s_axi_rvalid`` low after edge 3 of an
       AXI reset (section Reset sequence)

The chip's driver posts pushes through a bridge that merges write responses, so it
cannot see the SLVERR of each push. It reads ``FLAGS`` once for each batch of pushes
instead, and ``push_refused`` tells it whether any push of the batch was refused,
whatever the cause. The flag lives in the AXI domain, so an AXI reset clears it, a
core reset leaves it, and it needs no crossing. Bits 0 and 1 of ``FLAGS`` keep their
meaning and their domain. The Nashira-RTU interface document (sections Flags and
Concurrent requests) gives the rules for setting, clearing and reading the flag.

The flag is one flop in ``rtu_csr``, clocked by ``axi_clk`` behind the clock gate of
the staged descriptor registers, so it can change only at an edge that accepts a
write or during the AXI reset. ``REVISION`` is a constant. The change is made with
the spare cells of the release 1.2 layout (section Spare cells). The flop is a spare
``SDFHx1`` whose clock pin moves from the tie net to the gated clock of the staged
descriptor registers. It is joined into scan chain 0 next to the staged descriptor
flops, ahead of the lockup latch, and one flop moves from the end of chain 0 into
chain 1, between the two chain 1 flops nearest to it, which keeps every chain within
one flop of the others. The changed nets are routed again on M2 to M4 while every
other net is held as it is, and a last router pass over the whole layout mends the
spacing that the held wiring hid from the router. The base layers, M7 and the chip
grid on M8 and M9, with their vias, stay as in release 1.2.

The repository keeps the frozen design, release 1.2, as its sources: ``rtl/``,
``tb/``, ``tests/cases/``, ``constraints/`` and the flow through ``make final``
build its database in ``build/nashira_rtu``, and ``signoff/nashira_rtu.toml`` is
its sign-off configuration. Revision 1 is kept in ``eco/rev1/`` as an ECO on that
database: patches of the RTL, the reference model, the testbench and its cases,
which ``make`` applies to a copy in ``build/rev1/src``, and the scripts that
patch the new netlist onto the spares, route the changed nets and mend them. Its
final database, GDS and hand-off views are written to ``build/rev1/nashira_rtu``,
and ``signoff/nashira_rtu_rev1.toml`` signs it off with the same limits, a
``[frozen]`` table that starts from the frozen design's final database, and its
own goals. Revision 1 as kept on main, with the AXI reset mend, is release 1.3.1.
Release 1.3, without the mend, is built in the same form by the patches and
scripts of commit e4c7207.

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Risk
     - Plan
   * - Accumulator loop in 8 lanes under the SLVT cap
     - Hand-written parallel-prefix adder, addend aligned and negated a stage
       earlier, slack reported separately.
   * - Stall reaching thousands of flops
     - Stall registered from the egress occupancy, replicated by region and driving
       the enables of about 220 clock gates rather than flop enables.
   * - Two 512-bit buses through the butterflies
     - Positions placed so that one stage crosses the middle of the stack, channel
       sized from the crossing count and checked by global-route congestion.
   * - SRAM input hold
     - Macro clocks taken early from the tree.
   * - Idle power dominated by the clock tree
     - Gates placed high in the tree, few ungated flops, idle ratio measured on the
       workload's idle window.
   * - Size
     - ``ACC_LANES`` set to 8 after trial synthesis, and the planned size corrected
       to about 70,000 synthesized and 80,000 placed cells (section Size).
   * - Static IR drop in the bank band
     - Denser grid there, bump pads as point sources, estimate before the floorplan
       is frozen.
