Proofs of five surviving mutants
================================

Five mutants survive the mutants check of the frozen design in three draws, the
default seed and seeds 2 and 4. A bench test cannot be written for a mutant that no
input sequence can show at the ports, so each was put to a sequential
equivalence proof instead. ``scripts/mutant_proofs.py`` makes the mutated copy
of the block from ``rtl/`` by exact text substitution (it stops if a text is
not found exactly once), builds a miter of the original and the copy with
shared inputs, and runs SymbiYosys in prove mode. Tools: Yosys 0.69 with its
built-in SystemVerilog reader, SBY 0.68, ABC as built with Yosys, Yices 2.7.0.
Times are wall-clock seconds on one thread.

The mutants
-----------

.. list-table::
   :header-rows: 1

   * - draw
     - mutation
     - block of the proof
   * - default seed, 90
     - ``rtl/rtu_drain.sv`` line 111: ``advance & normalize_valid`` stuck at 1
       in the upper gate enable of ``lanes[4]``
     - ``rtu_accumulator``
   * - seed 4, 107
     - the same line: ``advance`` stuck at 1 in ``lanes[0]``
     - ``rtu_accumulator``
   * - default seed, 101
     - ``rtl/rtu_read_ctrl.sv`` line 288: the whole next value of
       ``group_last`` inverted
     - ``rtu_read_ctrl``
   * - seed 4, 0
     - ``rtl/rtu_transpose_buffer.sv`` line 160: ``odd_pending`` stuck at 1
       as the condition that loads ``rs_first``
     - ``rtu_transpose_buffer``

The model
---------

- Each clock gate is modelled as a load enable, ``enable | scan_en``, on the
  flops behind it, and ``scan_en`` is held low. Flops and their gates thus
  load exactly when the integrated clock gate would pass an edge in
  functional mode.
- Every flop of the copy starts from the value of its twin in the original,
  and that common value is arbitrary. ``reset`` is high in the first cycle
  and free afterwards, so resets in mid-traffic are covered.
- Every input of the block is free. Outputs are compared in every cycle,
  except where the table below names a valid output that qualifies them.
- The proofs of the two drain mutants assume the accumulator's own assertion
  ``row_spacing`` (no row while the upper half of the previous one is
  pending).
- The SRAM macros are outside all three blocks.

Results
-------

``abc pdr`` runs after ABC's signal correspondence (``&scorr``), which proves
and merges the flops that the mutation cannot reach. The ``group_last`` proof
uses k-induction with two kinds of strengthening assertion, proven with the
rest: every other flop equals its twin, and in a tile job the copy's
``group_last`` is the original's inverted after an even number of steps of
the group. The step parity is ``half`` when ``final_part`` is 0 and
``part[0]`` otherwise.

.. list-table::
   :header-rows: 1

   * - proof
     - compared
     - engine
     - result
     - time (s)
   * - ``read_group_last``
     - every output in every cycle
     - smtbmc yices, induction length 4
     - PASS
     - 16
   * - ``transpose_rs_first``
     - ``rs_first`` while ``rs_valid``, the rest always
     - abc pdr
     - PASS
     - 3
   * - ``drain_lane4``
     - ``out_row`` while ``out_valid``, the rest always
     - abc pdr
     - PASS
     - 24
   * - ``drain_lane0``
     - ``out_row`` while ``out_valid``, the rest always
     - abc pdr
     - PASS
     - 36

The read controller mutant is proven at the block's ports with no
assumption beyond the model above. Without the strengthening assertions, ``abc pdr`` and
``&scorr`` with ``abc pdr`` each stopped undecided at their 1,200 s limit.

The other three are visible at their block's ports and the runs that show it
fail as expected:

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - counterexample
   * - ``transpose_rs_first_strict``
     - FAIL, 2 cycles
     - the reset cycle loads ``odd_first`` into the copy's ``rs_first``
       while ``rs_valid`` is low
   * - ``drain_lane4_strict``, ``drain_lane0_strict``
     - FAIL, 2 cycles
     - the copy's upper column loads during a stall while ``out_valid`` is
       low
   * - ``drain_lane4_unspaced``, ``drain_lane0_unspaced``
     - FAIL, 9 cycles
     - two rows enter in adjacent cycles, and a stall while the first is
       shown lets the copy load the second's upper column under
       ``out_valid``

The two drain mutants therefore rest on two conditions outside the
accumulator. The egress masks ``accum_row`` with ``accum_valid`` before its
output select, and ``in_valid`` must keep the row spacing that the assertion
states. For the transpose mutant, the add tree and the accumulator must read
``rs_first`` only with ``rs_valid``. The add tree's tag moves along with its
valid bit, and the accumulator and the pack stage load their first flags
under ``in_valid``. These were checked by reading the RTL, not proven.

Each block also has a deliberately visible mutation that the script must
fail: ``transpose_visible`` (``rs_first`` from ``in_first[1]``, FAIL after 3
cycles), ``drain_visible`` (the upper column also loads with the lower
half and in stalls, FAIL after 9), and ``read_visible`` (only the value loaded at a job's start
is inverted, FAIL after 19 cycles, a length that varies between runs because
PDR's counterexamples are not the shortest). The whole run of 12 proofs at
commit 7c42fac took 505 s and ended with ``PASS mutant_proofs``.

Seed 2, mutant 100
------------------

The mutant sits at ``rtl/rtu_bank.sv`` line 57: ``reset`` stuck at 0 as the
condition of ``if (reset) begin``, in the logic of ``read_request`` of
``g_bank[6]`` only. The copy's ``read_request`` thus loads ``read_enable``
under ``advance`` in a reset too, while ``read_done`` and
``macro_write_enable`` keep their reset. Proof ``bank_read_request`` compares
``read_data``, the bank's one output, in every cycle.

- The block is ``rtu_bank`` with its macro as RTL: ``rtu_sram_128x64`` and
  the macro's behavioural model, whose 128 words of 64 bits become flops
  before flattening. Every word starts from the value of its twin, like the
  other flops. The macro's clock gates become load enables like the rest, so
  ``macro_clk`` is taken as ``clk``, which it is in ``nashira_rtu``.
- The bank's assertion ``write_read_apart`` is dropped, not assumed. The
  model reads the old word when an address is written and read at one edge,
  the same in both copies.
- One assumption on the inputs: in the last cycle of a reset (``reset``
  high, low in the next cycle) ``advance`` is high and ``read_enable`` is
  low. The copy's ``read_request`` then leaves the reset at 0 like the
  original's. A read that the copy issues earlier in the reset only reloads
  the macro output. ``read_done`` is held at 0 through the reset, and after
  it rises only at an edge that also reads the macro, so the stray data is
  never captured.

The assumption is proven one level up, in ``bank_reset_end``: the core reset
sequence ``rtu_reset``, ``rtu_egress`` and ``rtu_read_ctrl`` wired as in
``nashira_rtu``, every other input of theirs free, with the same clock gate
model. It asserts that in the last cycle of ``core_ctrl_reset``, ``advance``
bits 1 and 2 are high and no bit of ``bank_read_enable`` is set, for every
bank. ``rst_n`` is sampled once a cycle, is low in the first four cycles so
that the synchronizer starts from a reset rather than from an arbitrary
pulse, and is never sampled low in one cycle alone. That last condition is
within the Nashira-RTU interface (section Resets), which asks for three
cycles.

.. list-table::
   :header-rows: 1

   * - proof
     - engine
     - result
     - time (s)
   * - ``bank_read_request``
     - abc pdr
     - PASS, frame 5
     - 52
   * - ``bank_read_request_strict``, without the assumption
     - abc pdr
     - FAIL, 4 cycles: a one-cycle reset issues a read, the copy's
       ``read_request`` survives it and the copy captures that read
     - 54
   * - ``bank_visible``, ``read_done`` also ignores reset
     - abc pdr
     - FAIL, 3 cycles: the copy captures in the cycle after a reset
     - 57
   * - ``bank_reset_end``
     - abc pdr
     - PASS, frame 11
     - 3
   * - ``bank_reset_end_pulse``, ``rst_n`` low in one cycle allowed
     - abc pdr
     - FAIL, 12 to 16 cycles between runs: the pulse gives a one-cycle
       ``core_ctrl_reset`` in which the read of a step taken before it is
       still issued
     - 4

So the mutant cannot be seen at the bank's output after a reset that the
interface allows. After a reset pulse shorter than that, the bank's
``read_data`` can differ; whether that difference reaches the ports was not
examined, and the interface allows such a pulse to reset only part of the
state. The proofs start, like the others, in a cycle of reset with any state
equal in both copies. The cycles before the first reset, when the
synchronizer holds an arbitrary value, are outside all of them. The whole run
of 17 proofs took 720 s and ended with ``PASS mutant_proofs``.
