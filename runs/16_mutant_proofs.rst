Proofs of four surviving mutants
================================

Four mutants survive the mutants check of the frozen design in two draws, the
default seed and seed 4. A bench test cannot be written for a mutant that no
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
