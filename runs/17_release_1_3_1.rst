Release 1.3.1 run: revision 1 as an ECO, and tests for the surviving mutants
============================================================================

Release 1.3.1 holds the same silicon as release 1.3 in the repository's ECO
form: main keeps the frozen release 1.2 design, and revision 1 is the patches
and fix stages in ``eco/rev1/`` with its own sign-off configuration
(runs/15). This release adds bench tests for the surviving mutants and for two
core-reset cases, proofs for the mutants that no test can reach, and one clean
run of both designs from an export of commit e4c7207. Host: 15 cores (AMD EPYC),
47 GiB, the same kind as release 1.3's. Times are wall-clock seconds.

Clean run
---------

The tree of commit e4c7207 was exported with ``git archive`` into a folder with
no ``.git``, beside the locked limits (copied in with ``rsync``), and ``build/``
was made a link to a new empty folder. In that folder ``make signoff
SIGNOFF_ARGS=--record`` (8 threads) built the frozen design, then revision 1 on
its final database, ran ``signoff run`` on both configurations side by side and
then the own scripts with their fault cases on both databases.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - working build of runs/15
   * - frozen design: synthesis, floorplan, grid, scan
     - 304, 39, 127, 53
     - synthesis 120
   * - global placement, detailed placement
     - 1,028, 158
     - 487
   * - clock tree, global route, detailed route
     - 732, 1,071, 4,563
     - detailed route 1,577
   * - routed ECO, chip grid, final
     - 2,314, 5, 215
     - routed ECO 977
   * - revision 1: synthesis, fix, final
     - 241, 2,380, 187
     - synthesis 120, fix 1,083
   * - ``signoff run``, both configurations side by side
     - 1,701 and 1,692
     - 
   * - own scripts, both databases side by side
     - 1,300 (to the end of ``make signoff``)
     - 

Global placement and routing ran beside two CI measurements and six mutant
draws (sections CI and Mutant draws), which is why they took two to three
times as long as in runs/15.

Checksums against runs/14
-------------------------

First 16 hex digits of SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - this run
     - runs/14
   * - frozen ``7_cts.odb``, ``8_route.odb``
     - c63f6b02a011958f, 5dba2bc9f0ffc68f
     - equal (release 1.2)
   * - frozen ``7_final.odb``
     - 162dc1c50daf7b20
     - equal (release 1.2)
   * - frozen ``7_final.def``
     - 4accdf0a8464e65a
     - equal
   * - frozen ``7_final.v``
     - 114b8531f2c15daf
     - equal
   * - change ``9_fix.odb``
     - 068ed15a83b6afeb
     - equal
   * - change ``7_final.odb``
     - dae5e3375df05a89
     - equal
   * - change ``7_final.def``
     - 39ef281267d1f98a
     - equal
   * - change ``7_final.v``
     - 536dfeee17d8f067
     - equal
   * - change GDS, dates blanked (``scripts/gds_digest.py``)
     - 80db2cd0a924cb74
     - equal

Both designs are the released ones byte for byte, on this host, though every
stage took longer than in runs/15 while CI and mutant draws shared the host.
Because the change's GDS equals release 1.3's with its dates blanked, the
thirteen DRC draws of runs/14, which cover all 252 windows, stand for it, and
the ``drc`` check was not drawn again.

Sign-off
--------

``signoff run`` on each configuration (8 jobs each, side by side) gave::

   SIGNOFF PASS nashira_rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nashira_rtu_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a ``--record`` run, which writes the figures;
the 21 figures of each configuration came out equal to those already in
``runs/signoff.csv``, so the file did not change and e4c7207 is also the
commit that records them. ``frozen`` passed on the change (11 of 11: no cell
added, removed, moved or resized) and ``goals`` passed 5 of 5 on the change,
the setup aim of 60 ps among them.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design
     - revision 1
   * - setup slack at SS, ``func``
     - +68.3 ps
     - +68.9 ps
   * - hold slack at FF
     - +8.07 ps
     - +7.95 ps
   * - synthesized cells, placed cells
     - 70,171, 74,832
     - 70,185, 74,832
   * - power at the workload, TT (estimate)
     - 66.29 mW
     - 66.29 mW
   * - IR drop, worst rail (estimate)
     - 14.2 mV, 2.04%
     - 14.2 mV, 2.04%
   * - coverage, lines and branches
     - 100%, 99.32% (292 of 294)
     - 100%, 99.33% (295 of 297)
   * - mutants of the default draw, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The figures are those of runs/14 and runs/15. ``scripts/own_checks.sh`` then
ran on both databases, fault cases included: seven of eight passed on each. ``run_faults`` reported "not caught:
idle_ratio_free_flops" on both, because the Verilator build of that fault
case was stopped by the host running out of memory when the first release
check was started beside it (its log: "FAIL idle_ratio: verilator build
failed", and the kernel's "Out of memory: Killed process ... (verilator_bin)").
So ``make signoff`` ended with exit 2 after 17,088 s, and that case is not
shown to be caught by this run. It was run again on its own in the export
folder after ``make signoff``: on the frozen design's placement it gave "idle
ratio 47.71% (limit 15%)" and "CAUGHT idle_ratio_free_flops"; the run for
revision 1 (which plants the same fault in the same frozen placement, with the
patched sources) had not finished when this was written.

Release check
-------------

``signoff run --release`` on both configurations was started at e4c7207 in
the export folder, each with its own ``--out`` and 7 jobs, while the own
scripts still ran. The host ran out of memory and the kernel stopped both
commands (exit 137, "Out of memory: Killed process") after their first checks
had passed, and two Verilator builds with them. A second try with 5 jobs each
was started after the first, and its result is not recorded here.

Files on main that differ from 9a9ee6c
--------------------------------------

Outside ``runs/``, ``doc/`` and the README (``git diff --stat 9a9ee6c``), the
files of runs/15 (section The frozen design on main) and these:

.. list-table::
   :header-rows: 1

   * - file
     - why
   * - ``tb/nashira_rtu_tb.sv``
     - the new tests below, each inside an existing run
   * - ``tests/gen_cases.py``, ``tests/cases/arith_lower_special.*``,
       ``backpressure_late.*``, ``overrun_fill.*``
     - three new cases. Their builders have seeds of their own (2001 to
       2003), so every earlier case, and the revision 1 ``refused`` case that
       ``eco/rev1/cases.patch`` adds, is written byte for byte as before
   * - ``eco/rev1/bench.patch``
     - rebased on the new tests. The patched bench is the same as before but
       for the new tests, and its hunks apply without offsets
   * - ``scripts/mutant_proofs.py``
     - equivalence proofs of five surviving mutants (runs/16)
   * - ``formal/round_overflow*``
     - the proof that the drain's overflow test cannot fire (section Proofs)

``doc/interface.rst`` now gives the edges of a core reset at which ``FLAGS``
bits 0 and 1 change for a read, at which the write readies fall and rise, the
edges at which ``STATUS`` bit 8 reads 1, and that a write address, data or
response already held is kept through a core reset. ``doc/specification.rst``
(section Job order) said that jobs of the same path follow with no gap. The
frozen design takes one cycle more than a tile time at each such boundary,
the cycle in which the sequencer takes the next job, and the section now
says so. This is a correction of the document to the frozen design, not a
change of the design.

New tests
---------

.. list-table::
   :header-rows: 1

   * - run
     - test
     - mutant that it kills
   * - ``core_reset``
     - four long core resets with both core flags set, two jobs queued and a
       descriptor staged. ``FLAGS`` is read at edges 1 to 8 over the four
       (bits 1 and 0 as before the reset up to edge 5, 0 from edge 6), and
       ``STATUS`` bit 8 at edges 9 to 12 of the assertion and 1 to 8 after the
       release. A push is held in the write channel in four ways: accepted
       at the edge at which the readies fall and then another push waiting,
       waiting behind an untaken write response, or with its address taken
       before the readies fall. The held push must be accepted with OKAY at
       the first ``axi_clk`` edge from edge 7 on after the release, and its
       staged job runs on rows sent afterwards, with ``DONE`` 1.
     - ``--seed 2`` 97 (``port_reset`` stuck at 0)
   * - ``core_reset``
     - four core resets of the minimum three cycles: ``STATUS`` bit 8,
       ``in_ready`` and the write readies after each of edges 1 to 10; every
       core reset checks ``in_ready`` and ``out_valid`` low after edge 3
     - ``--seed 2`` 97
   * - ``arith``
     - ``arith_lower_special``: an accumulation whose only specials are an
       infinity in column 2 and a NaN in column 7
     - ``--seed 3`` 19 (``special_lower`` stuck at 0)
   * - ``overrun``
     - ``overrun_fill``: after a tile job whose last group holds two rows,
       exactly 130 rows are taken with no job queued
     - ``--seed 3`` 29 (``group_rows`` bit 1 stuck at 0)
   * - ``backpressure``
     - ``backpressure_late``: pairs of row jobs of one path, the second
       loaded before any of its rows is stored, rows at a quarter of the
       rate
     - ``--seed 4`` 102 (``load_ready``)
   * - ``regs``
     - one staged descriptor of a one-row ``REDUCE`` pushed 1,100 times,
       ``DONE`` checked at 556 and 1,106
     - ``--seed 2`` 12 (``done_count`` bit 10)
   * - ``strides``
     - a transpose job after one of the same path and stride starts no later
       than one tile time and one cycle after the last tile of the job before
     - ``--seed 2`` 101 (``path_wait``)

Proofs
------

Six survivors change nothing that the ports can see in a bench run. Each has a
proof with SymbiYosys (runs/16 for the tool versions, engines and times):

.. list-table::
   :header-rows: 1

   * - mutant
     - proof
     - conditions
   * - default 101, ``group_last`` inverted
     - ``rtu_read_ctrl``, every output in every cycle, k-induction of length 4
     - none beyond the model (clock gates as load enables, ``scan_en`` low)
   * - ``--seed 2`` 100, a bank's reset of ``read_request``
     - ``rtu_bank`` with its register file's model, ``read_data`` in every
       cycle, PDR
     - ``advance`` high and no read enabled in the last cycle of a reset,
       itself proven on the reset sequence, the egress and the read control
       for any ``rst_n`` that is never low for one cycle alone
   * - ``--seed 3`` 17, the drain's overflow test
     - ``rtu_drain``, both output halves in every cycle, k-induction
     - the exponent base as the accumulator gives it (111 to 238), itself
       proven on ``rtu_accumulator``
   * - ``--seed 4`` 0, ``odd_pending`` in ``rs_first``
     - ``rtu_transpose_buffer``, PDR
     - ``rs_first`` compared only while ``rs_valid``; that its users read it
       only then was read in the RTL, not proven
   * - default 90 and ``--seed 4`` 107, the drain's upper gate enable
     - ``rtu_accumulator``, PDR
     - ``out_row`` compared only while ``out_valid``, and the accumulator's
       assertion ``row_spacing`` assumed; that the egress masks the row with
       its valid and that the rows keep that spacing was read in the RTL, not
       proven (the assertion is checked in every bench run)

``python3 scripts/mutant_proofs.py`` ran 17 proofs in 720 s (each deliberately
visible mutation failing as expected) and ended with ``PASS mutant_proofs``;
``python3 formal/round_overflow.py`` ran its four in about 12 s. Neither runs in
CI or in ``make signoff``.

Mutant draws
------------

Draws of the frozen configuration (``--only mutants``) before the new tests,
at faa8c08 (the bench of runs/15), and after them, at e4c7207. The default
draw after is the one that ``make ci`` ran (section CI); the others were run
with their own ``--out``. Each draw meets the command's bars before and after.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before (all, control)
     - survivors before
     - caught after (all, control)
     - survivors after
   * - default
     - 30 of 30, 18 of 20
     - 90 drain upper gate enable; 101 ``group_last`` inverted
     - 30 of 30, 18 of 20
     - the same two (``group_last`` is numbered 100 in this draw)
   * - ``--seed 2``
     - 29 of 30, 17 of 20
     - 12 ``done_count`` bit 10; 97 ``port_reset``; 100 bank
       ``read_request`` reset; 101 ``path_wait``
     - 30 of 30, 19 of 20
     - 100
   * - ``--seed 3``
     - 27 of 30, 20 of 20
     - 17 drain overflow test; 19 ``special_lower``; 29 ``group_rows`` bit 1
     - 29 of 30, 20 of 20
     - 17
   * - ``--seed 4``
     - 29 of 30, 18 of 20
     - 0 ``odd_pending``; 102 ``load_ready``; 107 drain upper gate
       ``advance``
     - 29 of 30, 19 of 20
     - 0, 107

The same draws on the revision 1 configuration give the same survivors before
and after. Every survivor after has a proof (section Proofs), so
none is left with neither a test nor a proof, though three proofs rest on
conditions read in the RTL.

CI
--

``make ci`` was run twice in fresh clones of e4c7207, each with HOME on an
empty folder and the environment emptied (``env -i``) but for ``PATH``,
``PYENV_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``. Both passed ("ci: 11 passed,
0 failed"), but both shared the host with the clean run and took longer than
the aim of 1,200 s:

.. list-table::
   :header-rows: 1

   * - run
     - beside
     - flow through global placement
     - bench, coverage and mutants, both configurations
     - whole
   * - first
     - the clean run's global placement and clock tree (8 threads)
     - 1,556
     - 931
     - 1,756
   * - second
     - the clean run's detailed route (8 threads) and the last mutant draw
     - 1,688
     - 940
     - 1,913

The flow through global placement is the long pole. It took 826 s in the
measurement of release 1.3 and the whole of ``make ci`` 868 s at fd3ccd0, with
the same flow inputs, so the added bench tests cost little beside it. The
clean run's own global placement took 1,028 s beside the first measurement,
against 487 s in the working build of runs/15, so the host was shared about
evenly. A measurement on a quiet host was not made in this run.

Failed attempts
---------------

- A CI measurement with the environment emptied down to the system's
  ``PATH`` stopped at once: ``.ci/run`` found the system Python, which refuses
  ``pip install`` (``externally-managed-environment``). Run again with the
  tools' paths kept, as at fd3ccd0, it passed (section CI).
- The first tests for ``done_count`` and ``path_wait`` were tried on a copy
  of the RTL with the two mutations made by hand, because a hand build of the
  mutated bench outside the command took about 24 minutes to compile. The
  kills in the table above rest on the command's own draws at e4c7207
  (section Mutant draws).
- The ``strides`` bound first meant to hold the specification's "no gap"
  between jobs of one path. The frozen design gives 17, 33 and 65 cycles at
  strides 1 and 3, 2 and 4, one more than a tile time, with the next job's
  rows already stored. The bound was set to that, and the specification
  corrected to the design (section Files).
- A miter of the whole accumulator with only lane 6 changed, for ``--seed 3``
  17, needed the row spacing as an assumption and more invariants, and one
  base-case step took 18 minutes in Yices. It was dropped for the drain-level
  proof with a proven input range.
- runs/15 listed two survivors of ``--seed 3``. The draw at faa8c08, with the
  same bench, lists three: 17, the drain's overflow test in lane 6, was missed
  in that record.

Not checked
-----------

- The proofs' conditions that were read in the RTL and not proven (section
  Proofs). The cycles before the first reset are outside every proof.
- The new tests were run on revision 1 by the command's bench and gate
  simulation only; none of them was aimed at revision 1's own mutants.
