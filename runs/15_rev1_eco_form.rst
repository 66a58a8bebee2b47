Revision 1 as an ECO on the frozen design: working build
========================================================

Main now holds the frozen design, release 1.2, as its sources, and revision 1
(``FLAGS`` bit 2 ``push_refused``, ``CONFIG`` [23:16] ``REVISION`` = 1) as an
ECO in ``eco/rev1/`` with its own sign-off configuration. This record covers a
working build of both designs at commit fd3ccd0 and what is still missing for
release 1.3.1. Host: 15 cores (AMD EPYC), 47 GiB, the same kind as release
1.3's. Times are wall-clock seconds.

The frozen design on main
-------------------------

``rtl/``, ``tb/``, ``tests/cases/``, ``constraints/``, ``model/`` and the flow
stages through ``final`` are those of commit 9a9ee6c (release 1.2) again.
``make final`` builds the frozen design in ``build/nashira_rtu`` from these
files alone, with no git command. ``signoff/nashira_rtu.toml`` is the block's
configuration of release 1.2 again, without ``[frozen]``.

Files on main that differ from 9a9ee6c, outside ``runs/``, ``doc/`` and the
README (``git diff --stat 9a9ee6c``):

.. list-table::
   :header-rows: 1

   * - file
     - why
   * - ``eco/rev1/*``
     - the change: patches, make steps and fix stages (section The ECO)
   * - ``Makefile``
     - ``RTL_DIR`` for synthesis of the copy, ``final`` from the fix stage
       when the change is built, the rev1 targets, and ``make signoff`` on
       both configurations
   * - ``flow/final.tcl``
     - ``FINAL_FROM`` names the database that the final stage loads; unset, it
       is ``9_grid.odb`` as before
   * - ``flow/spare_list.tcl``
     - the spare list leaves out spares in use and lists a gate that a fix
       freed; on the frozen database it lists the same 1,386 cells
   * - ``scripts/check_floorplan.tcl``
     - a spare flop that a fix has wired up must be in a chain
   * - ``scripts/own_checks.sh``, ``idle_ratio.sh``, ``sim_reset_x.sh``,
       ``tests/faults/reset_x.sh``, ``scripts/ci.sh``
     - the own checks and CI take the build folder and sources of either
       design
   * - ``scripts/fix_paths.tcl``, ``scripts/drc_windows.py``,
       ``scripts/gds_digest.py``, ``tests/faults/drc_windows.sh``,
       ``tests/faults/gds_digest.sh``
     - release 1.3's fix paths and DRC window record, and the dated-blanked
       GDS digest with its fault case
   * - ``signoff/nashira_rtu_rev1.toml``, ``signoff/nashira_rtu_rev1.limits.toml``
     - the change's configuration and its locked limits
   * - ``signoff/pending``
     - the row ``aim:masks`` of release 1.3, unchanged

The ECO
-------

``eco/rev1/`` holds the change:

.. list-table::
   :header-rows: 1

   * - file
     - role
   * - ``rtl.patch``
     - ``rtu_csr.sv``: ``push_refused`` and ``REVISION``
   * - ``model.patch``
     - the reference model's register-level change and its tests
   * - ``bench.patch``
     - the testbench change of release 1.3 on top of the frozen bench, and a
       ``+cases=`` argument that points the bench at the copy's cases
   * - ``cases.patch``
     - ``tests/gen_cases.py`` and the ``refused`` case it writes
   * - ``rev1.mk``, ``design_json.py``
     - the make steps and the change's ``build/rev1/design.json``
   * - ``netlists.tcl``, ``patch.py``, ``apply.tcl``, ``route.py``, ``mend.tcl``
     - the fix stages of release 1.3, moved from ``flow/`` with their method
       unchanged: patch found by simulation, cut and SAT proof, spare mapping,
       held-net route on M2 to M4, mend pass over the whole layout

``make rev1-sources`` copies ``rtl/``, ``tb/``, ``tests/`` and ``model/`` to
``build/rev1/src`` and applies the four patches there. ``make rev1-synth`` to
``rev1-image`` run the frozen flow's synthesis, final and view stages and the
ECO stages in a make of their own on ``build/rev1/nashira_rtu``, with the frozen
build as the base. ``signoff/nashira_rtu_rev1.toml`` includes the locked
``signoff/nashira_rtu_rev1.limits.toml``, names the patched netlist, database and
GDS and the copy's ``design.json``, keeps the ``[frozen]`` table of release 1.3
with ``start`` on the frozen final database of the same checkout, and adds the
goal of at least 60 ps of setup slack at SS.

Working build at fd3ccd0
------------------------

In a checkout of fd3ccd0 with ``build/`` on a new empty folder, ``make
rev1-final rev1-views rev1-image views image`` (8 threads) built the frozen
design in 4,204 s (synthesis 120, global placement 487, detailed route 1,577,
routed ECO 977) and the change in 1,203 s more (synthesis 120, fix 1,083).
Checksums (first 16 hex digits of SHA-256) against runs/14:

.. list-table::
   :header-rows: 1

   * - file
     - this build
     - runs/14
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

Because the change's GDS equals release 1.3's with dates blanked, the thirteen
DRC draws of runs/14 cover it as well. On that build, ``signoff run`` on each
configuration (4 jobs each, side by side) gave::

   SIGNOFF PASS nashira_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nashira_rtu_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup slack at SS of +68.3 ps (frozen) and +68.9 ps (change), hold at FF
of +8.07 and +7.95 ps, and 70,171 and 70,185 synthesized cells, as in runs/14.
``record`` passed on both against ``runs/signoff.csv``. ``scripts/own_checks.sh``
on both databases gave "own checks: 8 passed, 0 failed" each, fault cases
included. ``make ci`` in a fresh clone, with the environment emptied but for
the tools' paths, took 868 s ("ci: 11 passed, 0 failed") while the two
sign-off runs shared the host.

Mutant draws
------------

Draws of the frozen configuration (``--only mutants``, 2 jobs each) at fd3ccd0,
each passing the command's bars:

.. list-table::
   :header-rows: 1

   * - draw
     - survivors
   * - default
     - 90 ``rtu_drain.sv:111`` upper gate enable with ``advance &
       normalize_valid`` stuck at 1; 101 ``rtu_read_ctrl.sv:288`` input of
       ``group_last`` inverted
   * - ``--seed 2``
     - 12 ``rtu_status.sv:110`` ``done_count`` bit 10; 97 ``rtu_reset.sv:30``
       ``port_reset`` stuck at 0; 100 ``rtu_bank.sv:57`` reset of
       ``read_request`` lost; 101 ``rtu_read_ctrl.sv:243`` ``load_key !=
       last_key`` stuck at 1 in ``path_wait``
   * - ``--seed 3``
     - 19 ``rtu_accumulator.sv:104`` ``special_lower`` stuck at 0; 29
       ``rtu_read_ctrl.sv:287`` ``group_rows`` bit 1 stuck at 0
   * - ``--seed 4``
     - 0 ``rtu_transpose_buffer.sv:160`` ``odd_pending`` stuck at 1; 102
       ``rtu_read_ctrl.sv:143`` ``available_rows != 0`` inverted in
       ``load_ready``; 107 ``rtu_drain.sv:111`` ``advance`` stuck at 1 in the
       upper gate enable

None has a new test or a proof yet. Notes from reading the RTL, none of them
tried on a mutant: 102 should show when a row job is loaded before its rows
arrive; 29 leaves two rows unreleased after a tile job whose last group has
bit 1 of its row count set, so the store should fill early; 101 of
``--seed 2`` changes only the gap between jobs on one path, which needs a
stated handover time to test; 90 and 107 load ``out_upper`` only while the
drain is stalled, so they may not reach a port.

Still missing for release 1.3.1
-------------------------------

- Tests for the survivors above, or proofs, and the two core-reset cases
  (a ``FLAGS`` read between edges 1 and 5, a push held in the write channel at
  reset), with the interface document completed where it is silent.
- The one clean run from a ``git archive`` export with ``--record``, the
  ``--release`` runs on both configurations, and the tag ``v1.3.1``.

Failed attempts
---------------

The ``[power]`` workload of the change's configuration first named its bench
run by name, and ``power`` and ``ir`` failed to find it; the plusargs form
(commit 6f58a96) passed. Two reset tests were drafted outside main (a ``FLAGS``
read at each of edges 1 to 12 of a core reset, and a push held behind a pending
write response through a core reset). Both passed on the frozen RTL, but as two
new bench runs they took the bench to 14 runs against the command's limit of 12,
and ``design`` failed. They were not folded into an existing run, run on
revision 1 or on the mutants, and are not on main. A third draft, an
accumulation whose only infinity is in a row's lower half, failed on mutant 19
of ``--seed 3`` ("register 02c reads 00000000, expected 00000001") and passed on
the frozen RTL in a hand-built Verilator run. It too is a new bench run, over the
limit, and was not run through the command or on revision 1, so it is not on
main either.
