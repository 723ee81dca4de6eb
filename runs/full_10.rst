.. ===========================================================================
.. full_10.rst    Pass-2 mend and trunk net set: make signoff from a clean checkout
.. ===========================================================================

=======================
Run full_10
=======================

1 Set-up
========

full_10 is ``make signoff`` from a clean clone of commit 56abb16, with
``build`` linked to an empty folder, on the 10 threads that the Makefile
pins. It lays out the allocator's pass-2 mend (commit 8758390) and the
trunk net set of design specification 9 (commits 97b1e9b, 76743f4), with
the flow changes that runs full_08 and full_09 called for
(``runs/full_08.rst``, ``runs/full_09.rst``):

- held nets keep the router's patch rectangles (f45e913);
- a retrunk marker between a routed trunk net and the stage's own
  obstructions alone is accepted, short or spacing (3023601);
- the patch stage holds the trunk widened by its rule's extra spacing, and
  gives each gate pin of a net that the retrunk stage named an antenna
  diode before its route (56abb16).

No stage's output was carried over from another build. The flow ran from
16:55 to 18:03 UTC. Before the sign-off tool ran, the clone was brought
forward to commit a6c4a3e, which changes only ``views/`` (the views of the
patch-stage trial of 56abb16 on full_09's retrunk output), so that the
tool's ``rebuilt`` check compares them with the views of this run. No
stage input changed, and no stage ran again.

.. list-table::
   :header-rows: 1

   * - Stage (log)
     - Time
   * - Synthesis (``1_2_yosys``)
     - 27 s
   * - Global placement (``3_3_place_gp``)
     - 7 min 42 s
   * - Resizing, detailed placement (``3_4``, ``3_5``)
     - 1 min 29 s, 1 min 13 s
   * - Clock tree (``4_1_cts``)
     - 2 min 26 s
   * - Global route (``5_1_grt``)
     - 5 min 48 s
   * - Route: access, trunk, signal steps
     - 57 s, 80 s, 422 s
   * - ECO stage (``5_4_eco``)
     - 1,350 s
   * - Retrunk passes 1 to 3, edit and route steps
     - 55 + 110 s, 62 + 59 s, 56 + 63 s
   * - Patch stage (``5_5_patch_edit``, ``5_5_patch``)
     - 109 s, 78 s
   * - Final report, GDS merge
     - 2 min 48 s, 6 s

2 Repeatability
===============

Every database up to the route stage's signal step (``5_3_fillcell.odb``)
came out byte for byte the same as full_09's, except the global route's
database, whose bytes differ as in the earlier runs. The ECO stage's second
detailed route did not repeat: its first iteration left 333 violations
against full_09's 305, and both ended at 0. Its logged timing figures
are the same. From there on the databases differ slightly: the final
trunk holds 55,254.8 um of Metal4 against 55,252.0 um in the patch-stage
trial of 56abb16 on full_09's retrunk output, and the Liberty models
written from the two differ by at most 0.07 ps, under the sign-off tool's
tolerance for ``rebuilt``. The sign-off tool's verdict stands for this
run's database alone.

3 Flow figures
==============

The clock tree is full_08's (``runs/full_08.rst``, section 2): 353 trunk
nets, 31 of them with 27 register and 12 SRAM clock pins, 1,390 leaf
clock nets on the signal layers, register clock arrivals of 1.948 to
2.394 ns at the tree step. The route stage held 8,570 patch rectangles of
the trunk nets beside their wires in the signal step.

ECO stage figures, from ``5_4_eco.log``::

    eco before slow setup        WNS  -0.351 ns  TNS   -0.885 ns
    eco before slow hold         WNS   0.035 ns  TNS    0.000 ns
    eco before fast hold         WNS  -0.084 ns  TNS   -0.249 ns
    eco round1 slow setup        WNS  -0.303 ns  TNS   -0.941 ns
    eco round1 fast hold         WNS  -0.020 ns  TNS   -0.068 ns
    eco: 118 cells added, 56 resized, 0 removed
    eco after  slow setup        WNS  -0.303 ns  TNS   -0.966 ns
    eco after  slow hold         WNS   0.085 ns  TNS    0.000 ns
    eco after  fast hold         WNS   0.017 ns  TNS    0.000 ns

The slow setup misses after the ECO stage lie on SRAM address paths
through the global route's hold cells, whose clock the global route's
estimate of the trunk put late; the retrunk stage routes the trunk again,
and the patch stage read -0.003 ns at its start.

Trunk check and retrunk passes (``5_4_retrunk*_check.log``,
``5_4_retrunk*.log``):

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Database
     - Trunk check
     - Next
   * - ``5_4_eco.odb``
     - FAIL, 645 segments (1,189.5 um Metal2, 4,540.2 um Metal3)
     - pass 1: 148 failing nets and 27 that the ECO stage changed
   * - ``5_4_trunk1.odb``
     - FAIL, 4 segments off the layers, 1 under twice the spacing
     - pass 2: 3 nets
   * - ``5_4_trunk2.odb``
     - FAIL, 2 segments under twice the spacing
     - pass 3: 2 nets
   * - ``5_4_trunk.odb``
     - the same 2 segments: shorts with held signal nets
     - patch stage: the 5 held nets named
   * - ``6_final.odb``
     - PASS
     - –

Every pass ended with five markers, each between a routed trunk net and
either a held signal net whose via-landing patch stands over or beside a
trunk pin, or the stage's own obstructions (one Metal2 short of
``balancenet_1224082`` 0.2 um beside its diode pin, in pass 1). The named
signal nets (``_10196_``, ``_30227_``, ``net21989``, ``net22260`` from
pass 1; ``_15369_``, ``net22086``, ``net24898`` beside
``clknet_5_23_0_clk_core_regs`` on Metal5 from passes 2 and 3) went to the
patch stage. ``check_held`` passed in every pass (46,846, 47,018 and
47,019 held nets).

Patch stage figures, from ``5_5_patch_edit.log`` and ``5_5_patch.log``::

    patch before slow setup WNS  -0.003 ns  TNS   -0.003 ns
    patch before fast hold  WNS   0.021 ns  TNS    0.000 ns
    patch: 1 cells resized: _44496_
    patch: 4 hold cells added: hold25360 hold25359 hold25358 hold25357
    patch: 17 diodes on the nets named by the retrunk stage
    patch: 45 nets to route
    hold: 46980 nets held, ..., 82223 rectangles, ...,
          431 nets widened by their rule's spacing
    patch: 0 detailed route violations
    patch: 0 gate pins over their antenna ratio after the patch
    patch after  slow setup WNS   0.080 ns  TNS    0.000 ns
    patch after  slow hold  WNS   0.076 ns  TNS    0.000 ns
    patch after  fast hold  WNS   0.030 ns  TNS    0.000 ns

``check_held`` passed on the 46,980 held nets. The 431 widened nets are
the 353 trunk nets and 78 clock nets below the clock gates that carry the
tree builder's own non-default rules (``CTS_NDR_*``).

4 Own checks
============

In the same ``make signoff``, before the sign-off tool:

- ``make check-trunk``: PASS. 6,478 segments on 353 trunk nets: none off
  Metal4 and Metal5 beyond pin access (137.9 um of Metal2 and 705.0 um of
  Metal3 pin access), none under twice the minimum spacing to another net
  (nearest 0.420 um on Metal4 and on Metal5, against 0.420 um).
- ``make scan-flush``: PASS, 8 chains of 736 to 737 registers.
- ``make check-clock``: PASS, insertion 2.102 ns (limit 2.7), skew
  0.580 ns (limit 0.6), macros 1.522 to 1.747 ns.
- ``make check-utilization``: PASS, 52.77%.
- ``make fourstate``: PASS.
- ``make test-own-checks``: PASS, all 10 damaged inputs fail their check,
  ``trunk_branch_register.tcl`` among them (segments off Metal4 and
  Metal5).

5 Sign-off
==========

The sign-off tool's lines from the same ``make signoff`` (notes left
out), in the order printed; it ran from 18:10 to 18:41 UTC::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        16 of 16 items passed, 21 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  crossings    5 of 5 items passed, 74 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  slack        36 of 36 items passed, 85 s
    PASS  corners      12 of 12 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  clocks       16 of 16 items passed, 177 s
    PASS  constrained  19 of 19 items passed, 177 s
    PASS  exceptions   3 of 3 items passed, 178 s
    PASS  sdc          23 of 23 items passed, 180 s
    PASS  power        4 of 4 items passed, 244 s
    PASS  gatesim      24 of 24 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 414 s
    PASS  macros       23 of 23 items passed, 418 s
    PASS  routing      6 of 6 items passed, 514 s
    PASS  ir           2 of 2 items passed, 584 s
    PASS  rtl          6 of 6 items passed, 592 s
    PASS  lvs          14 of 14 items passed, 724 s
    PASS  drc          3 of 3 items passed, 1849 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ussch: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` found the four committed views equal to those of this run
within the check's terms. The 15 figures that ``--record`` wrote are in
``runs/signoff.csv``. From the run's ``report.json`` and timing tables:

.. list-table::
   :header-rows: 1

   * - Figure
     - full_10
   * - Setup, func, slow / typical / fast (ns)
     - +0.080 / +1.939 / +2.699
   * - Setup, shift, slow (ns)
     - +25.560
   * - Hold, slow / typical / fast (ns)
     - +0.076 / +0.049 / +0.036
   * - Clock-pin slew; clock skew; port skew
     - 48 ps; 0.521 ns; 0.141 ns
   * - Power, typical workload
     - 71.21 mW (clock 35.24 mW)
   * - IR drop, VDD / VSS
     - 0.057% (0.688 mV) / 0.069% (0.832 mV)
   * - Placed cells, utilization
     - 48,977, 52.77%
   * - Wire length, vias
     - 3,469,434 um, 332,060
   * - Router violations, DRC
     - 0, 0

The bench's sustained workload, with the mended allocator: the slowest MAP
of 240 grant IEs over 480 minislots completed in 494 cycles (limit 1,000),
at 513 grants per 1,000 cycles (limit 500). The mutant draw left the same
survivors as before the mend (``tb/README.rst``, section 4).

6 Views and integration figures
===============================

The committed views (``views/``) equal this run's views within the
``rebuilt`` check's terms (section 2). On this run's database,
``make read-views`` gave at each corner 0 abstract faults, 0 missing
figures and 0 differences beyond 10 ps, and ``make integration-figures``
the clock figures of the integration notes: mean ``clk_core`` register
arrival 1.837 ns at slow and 0.833 ns at fast, ``clk_ts`` 0.390 and
0.171 ns, and the scan chain's clock step 1.038 ns of hold at fast
(2.216 ns at slow) with 36.877 ns of setup in shift.

7 Open
======

- The ECO stage's detailed route does not repeat byte for byte at a fixed
  thread count (section 2), so a rebuild from a clean checkout gives a
  layout that differs slightly from this one; ``rebuilt`` passed between
  two such layouts, and the sign-off verdict is this database's.
- Clock skew is 0.580 ns by ``make check-clock``, 20 ps under its limit of
  0.6 ns (the sign-off tool's figure: 0.521 ns).
- The retrunk passes end with the same five markers each time: held signal
  nets over trunk pins, which only the patch stage moves. The patch stage
  routes them around the held trunk in one session; a marker left there
  would need another run of the stage.
- ``check_held`` compares a held net's path shapes, not its patch
  rectangles; the held wires are detached and attached again whole.
- The models' early clock-to-output lies up to 0.64 ns above the block's
  (integration notes, section 10).
- Unchanged: the mutant survivors and the listed miss ``flow_engine.sv:138``
  in ``tb/README.rst``.
