.. ===========================================================================
.. full_06.rst    make signoff from a clean checkout
.. ===========================================================================

=======================
Run full_06
=======================

1 Set-up
========

full_06 is ``make signoff`` from a clean clone of commit f49ae82, with
``build`` linked to an empty folder, on the 10 threads that the Makefile
now pins (``NUM_CORES``). That commit made the thread count part of every
stage's content key: the stages of patch_01 from the tree onward had run on
10 threads, its placement and patch stage on 8, and the Makefile had said
8, so the keys could not tell the counts apart. No stage's output was
carried over from another build.

The run made every stage from synthesis to GDS, the views, the own checks
and the sign-off tool with ``--record -j 10``. The flow took 3 h 38 min,
from 07:30 to 11:08 UTC; the own checks and the sign-off run took 1 h
23 min more, to 12:32 (5 h 1 min in all).

.. list-table::
   :header-rows: 1

   * - Stage (log)
     - Time
   * - Synthesis (``1_2_yosys``)
     - 37 s
   * - Floorplan (``2_1_floorplan``)
     - 20 s
   * - Global placement (``3_3_place_gp``)
     - 11 min 52 s
   * - Resizing, detailed placement (``3_4``, ``3_5``)
     - 2 min 11 s, 2 min 16 s
   * - Clock tree (``4_1_cts``)
     - 5 min 5 s
   * - Global route (``5_1_grt``)
     - 20 min 45 s
   * - Detailed route (``5_2_route``)
     - 1 h 18 min 36 s
   * - ECO stage (``5_4_eco``)
     - 4,666 s
   * - Patch stage (``5_5_patch_edit``, ``5_5_patch``)
     - about 7 min
   * - Final report, GDS merge
     - 4 min 45 s, 17 s

2 Reproduction
==============

Each stage's database was compared with the one of patch_01 in the main
checkout's build (``cmp``; the GDS with KLayout's ``LayoutDiff``):

.. list-table::
   :header-rows: 1

   * - Database
     - Against patch_01
   * - ``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_place.odb``
     - byte for byte the same (patch_01's placement ran on 8 threads)
   * - ``4_cts.odb``
     - byte for byte the same
   * - ``5_1_grt.odb``
     - 76 bytes longer; every instance, master, place, orientation, net
       and route guide the same, and every line of the stage's log the
       same but its times. What the 76 bytes hold was not found.
   * - ``5_2_route.odb``, ``5_3_fillcell.odb``
     - byte for byte the same
   * - ``5_4_eco.odb``, ``5_5_patch_edit.odb``, ``5_route.odb``
     - byte for byte the same
   * - ``6_final.odb``, ``6_final.v``
     - byte for byte the same
   * - ``6_final.spef``
     - the same but its ``*DATE`` line
   * - ``6_final.gds``
     - the same content (``LayoutDiff``); the bytes differ in the records'
       dates

Global placement gave the same database on 8 and on 10 threads, and took
11 min 52 s on 10 against 17 min 48 s on 8. It runs 15 routability
iterations that never reach the placer's congestion target (overflow about
198 throughout, 22% of the tiles), then reverts to the least congested
snapshot and, on a divergence, to the one with the least wire length
(GPL-0089, GPL-0998). That loop is a cost of every run and of CI; it was
left alone here, since changing it changes the database.

3 Flow figures
==============

The stages' own lines are those of patch_01 (``runs/patch_01.rst``,
section 3.2), line for line: the ECO stage ended with the trunk reroute of
365 nets and 0 detailed route violations, and the patch stage resized
``_38173_`` and ``place17534``, added ``patch_diode_0``, routed 5 nets with
0 violations and took slow setup from -0.100 to +0.166 ns; ``check_held``
passed with 47,179 held nets unchanged.

4 Sign-off
==========

The sign-off tool's lines from the same ``make signoff`` (notes left
out)::

    PASS  antenna      1 of 1 items passed, 108 s
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  clocks       16 of 16 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 570 s
    PASS  power        4 of 4 items passed, 709 s
    PASS  routing      6 of 6 items passed, 819 s
    PASS  ir           2 of 2 items passed, 1422 s
    PASS  lvs          14 of 14 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 4418 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ussch: 30 passed; not applicable: frozen, levels, faults, record

The other 19 checks (lock, rebuilt, design, size, bench, structure,
placement, grid, crossings, equiv, coverage, corners, macros, exceptions,
constrained, sdc, mutants, rtl, goals) passed as well; ``rebuilt`` found the
four committed views equal to the ones that this run built, within the
check's terms (Liberty figures within 1%). The 15 figures that
``--record`` wrote to ``runs/signoff.csv`` are the same as patch_01's.
From the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - full_06
   * - Setup, func, slow / typical / fast (ns)
     - +0.166 / +1.896 / +2.615
   * - Setup, shift, slow (ns)
     - +25.213
   * - Hold, slow / typical / fast (ns)
     - +0.168 / +0.126 / +0.050
   * - Clock-pin slew; clock skew; port skew
     - 50 ps; 0.479 ns; 0.273 ns
   * - Power, typical workload
     - 72.11 mW (clock 36.30 mW)
   * - IR drop
     - 0.072% (0.868 mV)
   * - Placed cells, utilization
     - 49,091, 52.83%
   * - Wire length, vias
     - 3,505,240 um, 331,708
   * - Router violations, DRC
     - 0, 0
   * - Coverage, lines / branches
     - 99.34% / 98.86%
   * - Mutants killed, main / control
     - 90% / 80%

5 Own checks
============

In the same ``make signoff``, before the sign-off tool:

- ``make check-clock``: PASS, insertion 2.183 ns (limit 2.7), skew 0.491 ns
  (limit 0.6), macros 1.700 to 1.843 ns.
- ``make check-utilization``: PASS, 52.83% against 52% +/- 2 points.
- ``make scan-flush``: PASS, 8 chains of 735 to 736 registers.
- ``make fourstate``: PASS, 800 samples of 17 control outputs, none X or Z.
- ``make test-own-checks``: PASS, all 7 damaged inputs fail their check.
- ``make check-trunk``: FAIL, 508 of 7,503 segments off Metal4 and Metal5,
  as in patch_01. It stands in ``signoff/pending`` after four attempts.

``make signoff`` therefore exits 1, on the trunk check alone.
