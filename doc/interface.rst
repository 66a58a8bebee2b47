Nashira-RTU interface
=====================

Nashira-RTU is seen from outside as two row streams, an AXI4-Lite target, two clocks
with their resets, and the scan ports. Rows enter on the west stream and results
leave on the east stream. The AXI4-Lite target stages a job descriptor, pushes it
into the job queue and reports status. What each job does with its rows is defined
in the Nashira-RTU specification (sections Jobs and Arithmetic). This document gives
what a testbench drives and checks at the ports and registers.

Ports
-----

Every port is synchronous to the clock named in the table except the resets, which
are asserted asynchronously. Handshake outputs (``in_ready``, ``out_valid``, the AXI
readies and valids) come from flops and never depend on an input in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1176 ps.
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 2352 ps. Every rising edge coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low.
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, active low.
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - A row is offered on ``in_data``.
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - High when the block can take a row at the next edge. From a flop.
   * - ``in_data``
     - in
     - 512
     - ``clk``
     - Input row, lane *k* in bits 32k+31 to 32k.
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - A result row is on ``out_data``. From a flop.
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - The consumer takes the row at the next edge.
   * - ``out_data``
     - out
     - 512
     - ``clk``
     - Result row, same lane order. From a flop.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Write address handshake.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - Write byte address. Bits 1 and 0 are ignored.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Write data handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Byte strobes, bit *i* for bits 8i+7 to 8i.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - Write response handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 0b00 OKAY or 0b10 SLVERR.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Read address handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - Read byte address. Bits 1 and 0 are ignored.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - Read data handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 0b00 OKAY or 0b10 SLVERR.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode.
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs, unused until the chains are stitched.
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs, driven low in the RTL.

AxPROT is not implemented and has no ports.

Streams
-------

A row moves on a stream at a rising edge of ``clk`` at which valid and ready are both
high. The block places no rule on how the sender drives ``in_valid``. Once the block
raises ``out_valid`` it keeps it high, with ``out_data`` unchanged, until the row has
been taken. While ``out_valid`` is low, ``out_data`` keeps its last value, except at
edge 3 of a core reset, at which it may change. It is undefined until the first row
after power-up has been sent.

With no back-pressure the block accepts one row per cycle. Outside a core reset,
``in_ready`` falls only when the row store is full, which happens when rows wait for
a job, when the consumer holds ``out_ready`` low, or where reads are slower than
writes. Reads are slower at strides 2 and 4 and in every ``ACCUMULATE`` job, which
reads a row every two cycles (the specification, section Bank mapping and block
reads, gives the cycles per tile). The consumer may wait for ``out_valid`` before it
raises ``out_ready``, and ``out_ready`` may change in every cycle.

Rows are taken by jobs in the order in which they arrived, each job taking the next
R rows. Result rows leave in job order, and within a job in the order defined by the
specification (section Jobs). The number of result rows of each job is given there
for every row count.

AXI4-Lite target
----------------

The target handles one write and one read at a time, and the two are independent.

Writes
~~~~~~

AW and W may arrive in either order or in the same cycle. Each is held until the
other has arrived, and the write is accepted at the edge at which the later of the
two handshakes completes. Its effect on the registers is made at that edge.
``s_axi_bvalid`` rises in the next cycle and stays high until ``s_axi_bready``. After
a handshake on AW or W, that channel's ready stays low until the write's response has
been taken, and rises at that edge outside a reset.

Reads
~~~~~

A read is accepted at the AR handshake. The data returned is the register's value
just before that edge. ``s_axi_rvalid`` rises in the next cycle with the data and
stays high until ``s_axi_rready``. ``s_axi_arready`` stays low until the response has
been taken, and rises at that edge outside a reset.

Responses
~~~~~~~~~

An access to an address outside the map completes with SLVERR, and a read of it
returns 0. A write to a read-only register is ignored and completes with OKAY. A
push that is refused completes with SLVERR and sets ``push_refused`` (section Flags).
Every other access completes with OKAY.

Register map
------------

Addresses are byte offsets. Bits not listed read as 0 and are ignored on write.
Writes honour ``s_axi_wstrb`` byte by byte, except at ``PUSH``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 20 44

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E525455
     - Constant.
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00010408
     - [7:0] ``ACC_LANES`` (8), [15:8] queue depth (4), [23:16] ``REVISION`` (1)
   * - 0x010
     - ``DESC_CTRL``
     - RW
     - 0 (AXI reset)
     - [1:0] op, [4] transpose, [10:8] stride
   * - 0x014
     - ``DESC_ROWS``
     - RW
     - 0 (AXI reset)
     - [15:0] rows
   * - 0x018
     - ``DESC_SEGMENT``
     - RW
     - 0 (AXI reset)
     - [15:0] segment
   * - 0x01C
     - ``DESC_POINT``
     - RW
     - 0 (AXI reset)
     - [6:0] binary point, two's complement
   * - 0x020
     - ``PUSH``
     - WO
     -
     - Any write pushes the staged descriptor, whatever the strobes. Reads return 0.
   * - 0x024
     - ``STATUS``
     - RO
     - 0 (core reset)
     - [0] busy, [6:4] queue level, [8] core in reset
   * - 0x028
     - ``DONE``
     - RO
     - 0 (core reset)
     - [31:0] completed jobs, wrapping
   * - 0x02C
     - ``FLAGS``
     - RW1C
     - 0 ([1:0] core reset, [2] AXI reset)
     - [0] ``nan_seen``, [1] ``acc_saturated``, [2] ``push_refused``

Offsets 0x008 and 0x00C, and every offset from 0x030 up, are outside the map.

``REVISION`` is 1 in releases 1.3 and 1.3.1. Release 1.2 has no such field and reads
0 in ``CONFIG`` [23:16], as in every bit that it does not list, so software can tell
it from the later releases by this field.

Descriptor
~~~~~~~~~~

The four ``DESC_`` registers hold the staged descriptor. They are kept across a core
reset and cleared by an AXI reset.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Encoding
   * - op
     - ``DESC_CTRL`` [1:0]
     - 0 ``TRANSPOSE``, 1 ``REDUCE``, 2 ``ACCUMULATE``, 3 invalid
   * - transpose
     - ``DESC_CTRL`` [4]
     - 1 reads tiles for ``REDUCE`` and ``ACCUMULATE``. Ignored for ``TRANSPOSE``,
       which always reads tiles.
   * - stride
     - ``DESC_CTRL`` [10:8]
     - 1 to 4 for a tile read. Ignored for a row read.
   * - rows
     - ``DESC_ROWS`` [15:0]
     - 1 to 65535
   * - segment
     - ``DESC_SEGMENT`` [15:0]
     - 1 to 65535 for ``ACCUMULATE``. Ignored otherwise.
   * - binary point
     - ``DESC_POINT`` [6:0]
     - -64 to 63 for ``ACCUMULATE`` (0x40 is -64, 0x3F is 63). Ignored otherwise.

Push
~~~~

A write to ``PUSH`` checks the staged descriptor and the queue at the edge at which
the write is accepted. It completes with SLVERR, queues nothing and sets
``push_refused`` when any of the following holds:

* the queue is full, that is, four jobs are waiting, counting a push that the core
  has not yet taken in,
* op is 3,
* the job reads tiles (op ``TRANSPOSE``, or transpose 1) and the stride is 0, 5, 6
  or 7,
* rows is 0,
* op is ``ACCUMULATE`` and segment is 0.

Otherwise it completes with OKAY and the job is queued. A refused push leaves the
staged descriptor unchanged, and so does an accepted one, so the same job can be
pushed again.

The running job is held by the sequencer outside the queue, and the sequencer takes
the head of the queue as soon as it is idle. After a core reset with no rows sent,
valid pushes 1 to 5 therefore complete with OKAY (one running job and four waiting)
and the sixth completes with SLVERR.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``STATUS`` busy
     - 1 while any accepted push has not completed. A job completes at the edge at
       which its last result row is transferred on the egress stream, and busy and
       ``DONE`` change at that edge.
   * - ``STATUS`` queue level
     - Jobs waiting in the queue, 0 to 4, not counting the running job. A job
       leaves the queue when the sequencer takes it as its running job, which it
       does as soon as it has started every read of the job before.
   * - ``STATUS`` core in reset
     - 1 during a core reset, at the edges given in section Resets.
   * - ``DONE``
     - Jobs completed since the last core reset, modulo 2^32.

``STATUS``, ``DONE`` and ``FLAGS`` bits 0 and 1 are kept in the core domain and read
through the crossing. A read whose AR handshake completes at a later edge than the
B handshake of a push or a flag clear already reflects that write.

Flags
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 36 28

   * - Bit
     - Name
     - Domain
     - Set by
     - Cleared by
   * - 0
     - ``nan_seen``
     - core
     - a NaN or infinity in a job's input, as the specification (section
       Arithmetic) defines
     - writing 1, core reset
   * - 1
     - ``acc_saturated``
     - core
     - an accumulator clamp, as the specification (section Arithmetic) defines
     - writing 1, core reset
   * - 2
     - ``push_refused``
     - AXI
     - every write to ``PUSH`` that completes with SLVERR, whatever the cause
     - writing 1, AXI reset

Every flag is sticky. A write to ``FLAGS`` with byte strobe 0 set clears each flag
written 1 and leaves each flag written 0. A write with strobe 0 low changes no
flag. A core reset clears bits 0 and 1 and leaves bit 2, and an AXI reset clears
bit 2 and leaves bits 0 and 1.

``push_refused`` is kept in the AXI target and does not cross. It is set at the edge
at which the refused ``PUSH`` write is accepted, the same edge after which
``s_axi_bvalid`` rises with SLVERR. A write to an address outside the map also
completes with SLVERR, but it is not a push and leaves the flag unchanged. A write
that clears bit 2 takes effect at the edge at which it is accepted.

Read data is taken at the AR handshake from the values just before that edge, so a
change of bit 2 is seen by the first read whose AR handshake completes after the
edge that accepts the refused push or the clear. Software should rely only on the
order against the B handshake. Every read whose AR handshake completes at a later edge than the B
handshake of a refused push returns bit 2 set, unless a clear has been accepted
since. The section Concurrent requests gives the order at each edge.

While the core domain is in reset no write is accepted, so ``push_refused`` is
neither set nor cleared. A ``FLAGS`` read during a core reset returns bits 0 and 1
as the core holds them, as in release 1.2. They keep their values until the core's
control state is reset at edge 5. A read whose AR handshake completes at edge 5 or
earlier therefore returns them as before the reset, and a read at edge 6 or later
returns 0. Bit 2 keeps its value through the core reset.

Resets
------

Each reset is counted in rising edges of its own clock, from the first edge at which
the reset port is sampled at its new level (edge 1).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Event
     - Core domain (``rst_n``, ``clk``)
     - AXI domain (``axi_rst_n``, ``axi_clk``)
   * - Reset asserted
     - ``in_ready`` and ``out_valid`` low after edge 3. A row can still move at
       edge 3. The core is reset from edge 5. ``s_axi_awready`` and
       ``s_axi_wready`` are low after the first ``axi_clk`` edge from edge 3 on
       (edge 3 or 4), and a write can still be accepted at that edge.
     - All AXI readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` low after edge 3. A
       handshake can still complete at edge 3. The AXI state is reset from edge 5.
   * - Reset released
     - ``in_ready`` high after edge 5. The earliest row moves at edge 6.
       ``s_axi_awready`` and ``s_axi_wready`` rise at the first ``axi_clk`` edge
       from edge 5 on (edge 5 or 6), so the earliest write is accepted at edge 7
       or 8.
     - AXI readies high after edge 5. The earliest handshake completes at edge 6.

A reset must stay asserted for at least three cycles of its clock to be sure of a
full reset. A shorter pulse may be missed by the synchronizer or may reset only part
of the state. Both resets are asserted together at power-up. ``STATUS`` bit 8 is set
at edge 2 after ``rst_n`` is asserted and cleared at edge 4 after it is released, so
it reads 1 from edge 3 after the assertion up to edge 4 after the release.

A transfer that completes at edge 3 or earlier is complete at the port, but the
reset that follows may discard its effect. A row taken at the ingress is lost with
the stored rows. An AXI reset clears a write to a ``DESC_`` register, and it clears
``push_refused`` even when a refusal at edge 3 has just set it.

A core reset alone discards the queued and running jobs, the stored rows, results
not yet transferred, ``nan_seen``, ``acc_saturated`` and ``DONE``. Row numbering
starts again from 0 with the first row accepted afterwards. During the core reset
the AXI target refuses writes by holding ``s_axi_awready`` and ``s_axi_wready`` low,
and it answers reads. The staged descriptor, ``push_refused``, an address or data
already taken for a write and a response not yet taken are kept.

An AXI reset alone drops any address or data held for a write and any response not
yet taken, without a response, at edge 3, and clears the staged descriptor and
``push_refused`` at edge 5. Queued jobs run to completion, rows keep moving on both streams, and
``nan_seen``, ``acc_saturated`` and ``DONE`` keep their values.

Neither reset alone creates a push or a clear, and an AXI reset never loses a push or
clear that was accepted.

Concurrent requests
-------------------

The table gives the outcome wherever two requests meet on one register, port or
resource, and says where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Push while four jobs are waiting
     - SLVERR, nothing queued.
   * - Push accepted shortly after another, before the core has taken the first in
     - The first counts as waiting, so the queue-full check is exact.
   * - Push or flag clear while the core domain is in reset
     - Not accepted. The write waits with its readies low and completes normally
       after the core's ports have opened. A waiting push is checked at the edge
       at which it is then accepted, and only a refusal there sets
       ``push_refused``. Reads are answered meanwhile.
   * - Core reset while ``push_refused`` is set
     - The flag stays set through the reset and after it, while ``FLAGS`` bits 0
       and 1 are cleared at edge 5.
   * - AXI reset while ``push_refused`` is set
     - The flag is cleared at edge 5 and reads 0 from the first read after the
       reset.
   * - Push or flag clear while the AXI domain is in reset
     - Not accepted. An address or data already held is dropped without a response.
   * - Push accepted before a core reset begins, up to the edge at which the write
       readies fall
     - Discarded by the core reset with every other queued job, although it
       completed with OKAY.
   * - Push or clear accepted at the edge at which an AXI reset takes the readies low
     - Performed. The job is queued, or the flags are cleared, exactly once. A
       refusal at that edge sets ``push_refused``, and the AXI reset clears it
       again at edge 5.
   * - Event of ``nan_seen`` or ``acc_saturated`` and a write-one-to-clear of that
       flag in the same core cycle
     - The flag stays set.
   * - Refused push and a write-one-to-clear of ``push_refused`` at one edge
     - Cannot happen, because the target accepts at most one write per edge. The
       logic gives the refusal priority, so the flag would stay set.
   * - Refused push, then a clear of ``push_refused`` on the next write
     - The flag is set by the push and cleared by the clear. The order of
       acceptance decides, and a clear followed by a refused push leaves it set.
   * - Read of ``FLAGS`` around a refused push
     - A read whose AR handshake completes at the edge that accepts the push, or
       earlier, returns bit 2 as before the push. A read whose AR handshake
       completes at any later edge returns bit 2 set, and so does every read after
       the push's B handshake.
   * - Refused push while ``push_refused`` is already set
     - The flag stays set. The push completes with SLVERR as usual.
   * - Read and write of one register at the same edge
     - The read returns the value before the write.
   * - Read of ``STATUS``, ``DONE`` or ``FLAGS`` bits 0 and 1 at the edge at which
       the core changes it
     - The value before the change.
   * - AW before W, W before AW, or both in one cycle
     - Same result. The order is free.
   * - A read and a write at the same time to different registers
     - Independent. The order is free.
   * - Second write while a write is in progress, second read while a read is in
       progress
     - Held off by the readies until the first response has been taken.
   * - Rows arriving with no job queued
     - Accepted and stored, up to 130 rows (128 in the store and 2 in the ingress
       buffer). ``in_ready`` then stays low until a job reads and releases rows.
   * - Row offered while ``in_ready`` is low
     - No transfer. The row stays with the sender.
   * - ``out_ready`` low while ``out_valid`` is high
     - The row is held on ``out_data`` until it is taken. Input continues while the
       store has room.
   * - Bank read and write of one address in one cycle
     - Cannot happen. A row is read only after its write, and it is overwritten
       only after it has been released.
   * - Row offered in the first cycle after ``rst_n`` is released
     - Held off by ``in_ready`` until edge 5. The first row accepted becomes row 0.
   * - Row on ``out_data`` not taken when a core reset begins
     - Lost. ``out_valid`` falls after edge 3.
   * - Row accepted on ``in_data`` at edge 3 of a core reset or earlier
     - Transferred, then discarded by the reset with the other stored rows.
   * - AXI access in the first cycle after ``axi_rst_n`` is released
     - Held off until edge 5, then handled normally. The staged registers and
       ``push_refused`` read 0.
   * - AXI write in the first cycle after ``rst_n`` is released
     - Held off until the write readies rise, at the first ``axi_clk`` edge after
       the core-in-reset level has fallen, then handled normally.
   * - AXI read in the first cycle after ``rst_n`` is released
     - Answered. ``DONE``, ``FLAGS`` bits 0 and 1, busy and queue level read 0.
       ``FLAGS`` bit 2 keeps the value that it had before the reset.
