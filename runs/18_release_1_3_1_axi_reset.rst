Release 1.3.1 run: AXI response valids mended in metal, revision 1 fails sign-off
=================================================================================

Revision 1 now also resets ``s_axi_bvalid``, ``s_axi_rvalid``, their responses
and the held write halves with the AXI readies (design review R131-1). Until
commit bf0f903 they were cleared by the late control reset at edge 5 of an
AXI reset, so a response held when an AXI reset of three ``axi_clk`` cycles
began was still offered at the first edge after the release, and a master
reset with the block took a B and an R handshake for requests that the reset
had dropped. The mend is one line of ``eco/rev1/rtl.patch`` (``ctrl_reset`` to
``port_reset`` on the response and holding flops of ``rtu_csr``), made in metal
alone on the release 1.2 layout by the same fix stage as the register-map
change. The frozen design, release 1.2, is kept unchanged as the base of the
change and keeps the fault. Host: 15 cores, 47 GiB, the same kind as runs/17.
Times are wall-clock seconds.

Tests before the mend
---------------------

Revision 1's ``axi_reset`` run (``eco/rev1/bench.patch``) gained
``held_response_reset``: a write to ``DESC_ROWS`` and a read of ``DESC_CTRL``
are answered with both readies of the master low, an AXI reset is held for
three and then four cycles, the master raises ``s_axi_bready`` and
``s_axi_rready`` at the release, and its next write and reads come in the
first cycle after the release or eight cycles later. The bench fails if a
valid is high after edge 3 of the reset, and a watcher on ``axi_clk`` fails
every B or R handshake beyond the writes and reads accepted since the
release. ``signoff run signoff/nashira_rtu_rev1.toml --only bench`` on a copy
with revision 1's RTL patch of release 1.3 (no mend) and the new bench::

   FAIL  bench        15 of 16 items passed, 231 s
         fail run/test=axi_reset,cases=cases: BENCH FAIL, after: ERROR at 2849448 ns,
         core cycle 2423: response valid high after edge 3 of an AXI reset

with, in the same run, "write response 1 taken after an AXI reset with 0
addresses and 0 data accepted" and "read response 1 taken after an AXI reset
with 0 reads accepted" (8 errors). With the mend, the same command passed 16
of 16 items in 244 s.

``scripts/sim_reset_x.sh`` now holds both resets for three ``axi_clk`` cycles
and checks every control output from the release on (400 core cycles). On
the frozen RTL: "checked 400 cycles, 12 unknown control outputs"
(``s_axi_bvalid``, ``s_axi_bresp`` and ``s_axi_rresp`` at four samples up to
edge 5 after the release). On revision 1 with the mend: "checked 400 cycles,
0 unknown control outputs". The check's fault case (``out_valid`` without its
reset) is still caught on revision 1's RTL. The frozen design's miss stands
in ``signoff/pending`` as ``own:reset_x:nashira_rtu``, and
``scripts/listed.sh`` judges the own checks against that file: a listed miss
is open, a listed check that passes fails, an unlisted miss fails and a
missing pending file fails. Each of the four was run once by hand (a listed
miss gave OPEN, the listed key on a passing result and an unlisted miss gave
FAIL, a pending file that is not there gave FAIL).

Clean run
---------

The tree of commit bf0f903 was exported with ``git archive`` into a folder
with no ``.git``, the locked limits were copied in with ``rsync``, and
``build/`` was made a link to a new empty folder. There ``make signoff
SIGNOFF_ARGS=--record`` (8 threads) built the frozen design, then revision 1
on its final database, ran ``signoff run`` on both configurations side by
side and then the own scripts with their fault cases on both databases.
A CI measurement (section CI) shared the host from revision 1's fix stage on.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - runs/17
   * - frozen design: synthesis, floorplan, grid, scan
     - 286, 28, 90, 38
     - 304, 39, 127, 53
   * - global placement, detailed placement
     - 858, 123
     - 1,028, 158
   * - clock tree, global route, detailed route
     - 591, 931, 3,700
     - 732, 1,071, 4,563
   * - routed ECO, chip grid, final
     - 2,530, 4, 230
     - 2,314, 5, 215
   * - revision 1: synthesis, fix, final
     - 277, 3,063, 241
     - 241, 2,380, 187
   * - ``signoff run``, both configurations side by side, to the end of
       ``make signoff``
     - about 2,060 (the whole command: 16,029)
     - 1,701 and 1,692
   * - own scripts, both databases side by side
     - not run
     - 1,300

Checksums
---------

First 16 hex digits of SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - this run
     - runs/17 (release 1.3's for the change)
   * - frozen ``7_cts.odb``, ``8_route.odb``
     - c63f6b02a011958f, 5dba2bc9f0ffc68f
     - equal
   * - frozen ``7_final.odb``, ``7_final.def``, ``7_final.v``
     - 162dc1c50daf7b20, 4accdf0a8464e65a, 114b8531f2c15daf
     - equal (release 1.2)
   * - change ``9_fix.odb``
     - 45fe9fa6f1cd0c6a
     - 068ed15a83b6afeb
   * - change ``7_final.odb``, ``7_final.def``, ``7_final.v``
     - 1d32e9a6503cf67e, f1c3e09db13046a6, d26d681d15c6251c
     - dae5e3375df05a89, 39ef281267d1f98a, 536dfeee17d8f067
   * - change GDS, dates blanked (``scripts/gds_digest.py``)
     - ad6039420a59b52d
     - 80db2cd0a924cb74

The frozen design is release 1.2 byte for byte again. The change differs from
release 1.3, as it must: the fix stage's log lists the registers that it
found changed against the base (``aw_held``, ``w_held``, ``s_axi_bvalid``,
``s_axi_rvalid``, ``s_axi_bresp[1]``, ``s_axi_rresp[1]``, read data bits 2 and
16, and ``push_refused`` as new), mapped onto 32 spare gates (14 ``inv``, 8
``nand2``, 4 ``oai21``, 3 ``aoi21``, 2 ``nor2``, 1 ``oai22``) and the spare
flop of ``spare_04_00`` in 14 clusters, ``spare_02_00`` to ``spare_08_01``,
with 7 gates of the new netlist kept and 23 nets taken from the base. No gate
of the old logic was freed. 79 nets were routed again against release 1.2
(54 for release 1.3). The held-net route left faults on M3 and M4 (8
spacing, 1 minimum area, 1 short on M4 in its first passes), and the pass over
the whole layout ended with "0 router violations after the whole layout was
checked". The release 1.3 netlist and DEF were not rebuilt in this run, so the
comparison with release 1.3 is by checksum and by the fix stage's log, not by
a line-by-line difference.

Sign-off
--------

``signoff run`` on each configuration (8 jobs each, side by side) gave::

   SIGNOFF PASS nashira_rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL nashira_rtu_rev1 (not signed off): 24 passed; failed: routing, lvs, parasitics,
   slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

The failures of revision 1, as the command printed them::

   fail slew/func/SS: 9 pins over; worst spare_03_00_nand2/A 0.33 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_araddr[3]
   fail SS: 1 of 74656 loaded nets have no or partial parasitics (unrouted or open?): s_axi_araddr[3]
   fail hold/func/FF: -0.010516 ns (at least 0), s_axi_araddr[3] to u_csr/s_axi_rdata[2]$_SDFF_PN0_/D
   fail opens: 1 of 74684 nets open: s_axi_araddr[3] (port s_axi_araddr[3] on M5 at
   98.940 0.072 um does not reach spare_07_00_nand2/B)

(the slew item also in mode ``shift``, the parasitics item at TT and FF, the
hold item at TT, -3.5 ps, and in mode ``shift``, and the open in ``routing``
too). Two causes in the fix stage, read in its patch file and the slew
report:

- ``eco/rev1/patch.py`` maps an input of the new logic that is a port onto the
  port net itself (``connect spare_07_00_nand2 B s_axi_araddr[3]``), not onto
  the net behind the port's input buffer, so the patch gate meets the port
  with no buffer, the held-net route does not join it to the pin, and the path
  from the port misses hold.
- The patch takes ``u_csr/_0528_`` (driven by ``u_csr/_1039_``) for the
  inputs A of six spare ``nand2`` gates in six clusters, and that net's slew
  then reaches 0.326 to 0.330 ns on its pins, against 0.32 ns at SS.

Everything else passed on revision 1: ``frozen`` 11 of 11 (no cell added,
removed, moved or resized; ports, base layers, pins, pin order, outline, M7
to M9 and V6 to V8 unchanged), ``bench`` 16 of 16, ``gatesim`` 24 of 24,
``equiv`` 6 of 6, ``drc`` on its draw of 51 windows, setup at SS +68.3 ps,
``goals`` 5 of 5, coverage 100% of lines and 99.33% of branches (295 of 297),
mutants 30 of 30 and 18 of 20 (survivors 90 and 100, as in runs/17). The
frozen design gave the figures of runs/17 (setup +68.3 ps, hold +8.07 ps,
99.32% of branches, the same mutants). ``--record`` wrote revision 1's
figures of the failing layout into the export's ``runs/signoff.csv``; they
were not committed, and the frozen design's rows came out equal.

Own scripts
-----------

``make signoff`` stops after ``signoff run`` when a configuration fails, so
the own scripts did not run in this export (exit 2). Their reset check ran by
hand on the RTL (section Tests before the mend).

Release check
-------------

Not run: revision 1 does not pass ``signoff run``, so no release check was
started and no tag was made. Release 1.3 (096ce8f) stays the signed-off
release.

CI
--

A first measurement in a fresh clone at ``/var/cache/nashira-rtu/ci/clone``,
with HOME on an empty folder and the environment emptied (``env -i``) but for
``PATH``, ``PYENV_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, stopped in ABC's
technology mapping and was still there after about 90 minutes (no
``1_synth`` after ``synth: running``). The Makefile set ``TMPDIR`` to the
clone's ``build/nashira_rtu/tmp``, 51 characters, and ``TERM`` was unset: the
case in which ABC is known on this machine kind to stop on its input. Commit
73a397c sets ``TMPDIR`` to a ``mktemp`` folder under ``/tmp`` for synthesis
alone. A second measurement from a fresh clone of 73a397c at the same path
passed synthesis in 383 s, and its ``1_synth.v`` equals the clean run's
(SHA-256 68bf553ad395349b for both), so the change does not alter the
netlist. It passed ("ci: 11 passed, 1 open, 0 failed", the open item being the frozen design's listed reset-check miss) in 1,762 s, its first 18 minutes beside the clean run's two sign-off runs, with global placement 940 s; the aim of 1,200 s is not shown by it, and no measurement on a quiet host was made.

Not checked
-----------

- The new ``axi_reset`` test was aimed at the fault, not at mutants of the
  changed lines; the mutant draws of runs/17 were not run again beyond the
  default draw of this run.
- The release 1.3 change was not rebuilt beside the new one, so no
  line-by-line difference of netlist or DEF against release 1.3 was made.
- The own scripts on either database of this run, the views of revision 1
  read back, and DRC beyond the one draw on revision 1's new GDS.
