.. ===========================================================================
.. full_13.rst    SRAM antenna diodes: make signoff from a clean checkout
.. ===========================================================================

===========
Run full_13
===========

1 Set-up
========

full_13 is ``make signoff`` from a clean clone of commit 83e4350, with
``build`` linked to an empty folder, on the 10 threads that the Makefile
pins. It lays out the SRAM diodes (commit e208998) and the patch stage's
antenna buffers (commit 83e4350) that run full_12 tried, and runs the new
strict antenna check (commit 76e3c20) beside the other own checks and the
sign-off tool. No stage's output was carried over from another build. The
flow ran from 06:30 to 07:44 UTC, partly beside the sign-off run of
full_12. Before the sign-off tool ran, the clone was brought forward to
commit 3ee0c21, which changes no stage input. It holds full_12's views
and the pending row of the antenna check.

.. list-table::
   :header-rows: 1

   * - Stage (log)
     - Time
   * - Synthesis (``1_2_yosys``)
     - 25 s
   * - Global placement (``3_3_place_gp``)
     - 7 min 14 s
   * - Resizing, detailed placement (``3_4``, ``3_5``)
     - 1 min 16 s, 1 min 15 s
   * - Clock tree (``4_1_cts``)
     - 2 min 9 s
   * - Global route with the SRAM diodes (``5_1_grt``)
     - 5 min 28 s
   * - Route: access, trunk, signal steps
     - 57 s, 76 s, 501 s
   * - ECO stage (``5_4_eco``)
     - 1,801 s
   * - Retrunk passes 1 to 3, edit and route steps
     - 66 + 116 s, 58 + 48 s, 66 + 44 s
   * - Patch stage (``5_5_patch_edit``, ``5_5_patch``)
     - 115 s, 85 s
   * - Final report, GDS merge
     - 2 min 26 s, 7 s

2 Repeatability
===============

Every database from the route stage's signal step (``5_3_fillcell.odb``)
to ``6_final.odb`` came out byte for byte the same as full_12's, and so did
``3_place.odb`` and ``4_cts.odb``. Only the global route's database
differs in its bytes, as in the earlier runs. The views that full_13 wrote
equal, byte for byte, those of full_12 that are kept in ``views/``. This
time the ECO stage's second detailed route repeated as well.

Commit e010592, after this run, rewords one comment in ``flow/patch.tcl``,
which changes the patch stage's key. The patch and final stages run again
on a copy of this run's build with that commit gave the same
``5_route.odb`` and ``6_final.odb`` byte for byte. The GDS differed only in
2,332 bytes at the structures' time stamps.

3 Flow figures
==============

The pre-route step, from ``5_1_grt.log``::

    route_setup: 1442 diodes at trunk loads
    route_setup: 1982 diodes at SRAM inputs, 251 at gates that SRAM outputs drive

Patch stage figures, from ``5_5_patch_edit.log`` and ``5_5_patch.log``::

    patch before slow setup WNS  -0.096 ns  TNS   -0.320 ns
    patch before fast hold  WNS   0.034 ns  TNS    0.000 ns
    patch: 1 gate pins over their antenna ratio: _48086_/B1
    patch: 3 cells resized: _44423_ place17708 place21914
    patch: 4 antenna buffers added
    patch: 30 nets to route
    patch: 0 detailed route violations
    patch: 0 gate pins over their antenna ratio after the patch
    patch after  slow setup WNS   0.015 ns  TNS    0.000 ns
    patch after  slow hold  WNS   0.083 ns  TNS    0.000 ns
    patch after  fast hold  WNS   0.034 ns  TNS    0.000 ns

Three of the four buffers sit ahead of the gate pins of ``net18479``,
which the retrunk stage named. The nets over the changed cells that the
patch stage routed again include two leaf clock nets of the packer's slot
13 clock gate.

4 Own checks
============

In the same ``make signoff``:

- ``make check-antenna``: PASS, 0 markers (4 threads, 07:45 to 07:55 UTC).
- ``make check-trunk``: PASS. 6,428 segments on 353 trunk nets, none off
  Metal4 and Metal5 beyond pin access, none under twice the minimum
  spacing to another net (nearest 0.425 um on Metal4 and 0.420 um on
  Metal5, against 0.420 um).
- ``make scan-flush``: PASS, 8 chains of 736 to 737 registers.
- ``make check-clock``: PASS, insertion 2.114 ns (limit 2.7), skew
  0.590 ns (limit 0.6).
- ``make check-utilization``: PASS, 53.15%.
- ``make fourstate``: PASS.
- ``make test-own-checks``: PASS, all 12 bad inputs fail their check, the
  two antenna cases among them.

5 Sign-off
==========

The sign-off tool's lines from the same ``make signoff`` (notes left
out), in the order printed; it ran from 07:50 to 08:18 UTC::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        16 of 16 items passed, 10 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  crossings    5 of 5 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   19 of 19 items passed, 87 s
    PASS  slack        36 of 36 items passed, 89 s
    PASS  corners      12 of 12 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  constrained  19 of 19 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 191 s
    PASS  exceptions   3 of 3 items passed, 201 s
    PASS  sdc          23 of 23 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  power        4 of 4 items passed, 360 s
    PASS  macros       23 of 23 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 419 s
    PASS  routing      6 of 6 items passed, 451 s
    PASS  rtl          6 of 6 items passed, 519 s
    PASS  ir           2 of 2 items passed, 550 s
    PASS  lvs          14 of 14 items passed, 632 s
    PASS  drc          3 of 3 items passed, 1682 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ussch: 30 passed; not applicable: frozen, levels, faults, record

Its antenna check printed the note that nothing fails under the pending
row ``ussch:antenna``. The figures are those of run full_12 to the last
digit: setup +0.015 / +1.932 / +2.696 ns and hold +0.083 / +0.052 /
+0.034 ns (slow / typical / fast), shift setup +25.512 ns, clock-pin slew
51 ps, clock skew 0.530 ns, port skew 0.139 ns, IR drop 0.057% (0.686 mV)
on VDD and 0.069% (0.829 mV) on VSS, power 71.23 mW, 51,218 placed cells.
DRC took 1,682 s. ``runs/signoff.csv`` holds the recorded figures.

6 Open
======

- The clock skew by the own check rose from 0.580 ns (full_10) to
  0.590 ns, 10 ps under the limit of 0.6 ns. The cause was not traced.
- Slow-corner setup is +0.015 ns, against +0.080 ns in full_10.
- The sign-off tool's antenna check stays open in ``signoff/pending``
  under its 'tool:' reason, with ``make check-antenna`` standing in.
- The ECO stage's incremental global route wrote one congestion report
  under an unreadable file name in the clone's top folder, in this run and
  in full_12, instead of ``congestion_eco.rpt``. It was left untracked and
  not traced further.
