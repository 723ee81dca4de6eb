.. ===========================================================================
.. full_08.rst    Pass-2 mend and trunk net set, laid out from a clean checkout
.. ===========================================================================

=======================
Run full_08
=======================

1 Set-up
========

full_08 lays out two changes together, from a clean checkout:

- the allocator's pass change (commit 8758390): pass 2 notes each
  priority's sub-list lengths only after every pass-1 visit has made its
  push, so a flow that the last pass-1 visits push again is visited in
  pass 2;
- the trunk net set (commits 97b1e9b, 76743f4): a clock net reached from a
  clock port through buffers and inverters is a trunk net when it drives a
  clock gate, or a buffer or inverter whose output drives a net, whatever
  register or SRAM clock pins it also carries. The flow's rule assignment
  and the trunk check use this one definition.

The flow changes that the first layout of this RTL called for came with
them: no trunk diode at an SRAM clock pin (c02b67f), hold delay cells in
the patch stage (b853e6d), three retrunk passes (98fb93c, 130ff7d), and
signal nets over the patch stage's changed cells routed again (6551d3e).

The run is ``make signoff`` from a clean clone of commit 6551d3e, with
``build`` linked to an empty folder, on the 10 threads that the Makefile
pins. No stage's output was carried over from another build. The flow
took 54 min, from 14:07 to 15:01 UTC, on a machine of 15 cores (AMD EPYC)
that ran the stages about twice as fast as the one of full_06 and full_07,
with a continuous integration trial on 5 cores beside it for the first
10 minutes.

.. list-table::
   :header-rows: 1

   * - Stage (log)
     - Time
   * - Synthesis (``1_2_yosys``)
     - 23 s
   * - Global placement (``3_3_place_gp``)
     - 6 min 34 s
   * - Resizing, detailed placement (``3_4``, ``3_5``)
     - 1 min 18 s, 1 min 8 s
   * - Clock tree (``4_1_cts``)
     - 2 min 5 s
   * - Global route (``5_1_grt``)
     - 4 min 57 s
   * - Route: access, trunk, signal steps (``5_2_access``, ``5_2_trunk``,
       ``5_2_route``)
     - 51 s, 72 s, 410 s
   * - ECO stage (``5_4_eco``)
     - 887 s
   * - Retrunk passes 1 to 3 (``5_4_retrunk*``), edit and route steps
     - 53 + 80 s, 60 + 39 s, 57 + 24 s
   * - Patch stage (``5_5_patch_edit``, ``5_5_patch``)
     - 120 s, 69 s
   * - Final report, GDS merge
     - 2 min 46 s, 7 s

2 Clock tree and trunk net set
==============================

The tree step (``4_1_cts.log``) gave 18 clock buffers split to the fanout
limit of 8, 38 registers on branch nets a buffer of their own, 24 leaf
balance buffers, and register clock arrivals of 1.948 to 2.394 ns at the
slow corner with global-route estimates. Each SRAM is clocked from the
input net of the leaf that clocks most of its capture registers, at
1.868 to 2.061 ns.

With the corrected net set the flow gives the trunk rule to 353 trunk nets
and leaves 1,390 leaf clock nets on the signal layers. 31 of the trunk
nets carry register or SRAM clock pins beside their buffer loads: 27
register and 12 SRAM clock pins, which the trunk rule now covers. The
tree builder's dummy loads, buffers whose output drives nothing, count
as loads. Counted as tree buffers they made 626 leaf nets trunk nets in
the first clock tree of this RTL (948 trunk nets), which is why the
definition names a buffer whose output drives a net. Global routing set
1,442 antenna diodes at trunk loads, none at the SRAM clock pins.

3 Flow figures
==============

Global route: no overflow, 27.46% of the routing resources used
(Metal2 46.84%, Metal3 45.72%, Metal4 15.20%, Metal5 16.47%). Its hold
repair (margin 0.05 ns) added 313 hold buffers, in two rounds. The worst
hold misses before it lay on SRAM inputs (``B_DIN``), whose clock pins
now lie on trunk nets.

The route stage routed the 353 trunk nets alone under the Metal2/Metal3
obstructions to 0 markers, then the signal nets around them to 0
violations; ``check_held`` passed on the 353 trunk nets.

ECO stage figures (flow constraints, both corners), from ``5_4_eco.log``::

    eco before slow setup        WNS  -0.402 ns  TNS   -0.932 ns
    eco before slow hold         WNS   0.034 ns  TNS    0.000 ns
    eco before fast hold         WNS  -0.084 ns  TNS   -0.256 ns
    eco round1 slow setup        WNS  -0.306 ns  TNS   -1.037 ns
    eco round1 fast hold         WNS  -0.020 ns  TNS   -0.077 ns
    eco: 112 cells added, 55 resized, 0 removed
    eco after  slow setup        WNS  -0.306 ns  TNS   -1.013 ns
    eco after  slow hold         WNS   0.085 ns  TNS    0.000 ns
    eco after  fast hold         WNS   0.018 ns  TNS    0.000 ns

The slow setup misses after the ECO stage ran through the global-route
stage's hold cells on SRAM address inputs (``state_b_memory`` ``A_ADDR``),
whose clock arrival the global route's estimate of the trunk wire had put
late. With the trunk wires routed again in the retrunk stage they were
gone: the patch stage read -0.005 ns of slow setup at its start.

The trunk check (``scripts/check_trunk.py``) at the retrunk passes, from
``5_4_retrunk*_check.log``, and on the final database from
``make check-trunk``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Database
     - Off Metal4/Metal5
     - Under twice the spacing
     - Nets routed next
   * - ``5_4_eco.odb`` (ECO stage)
     - 628 segments (1,095.3 um Metal2, 4,651.4 um Metal3)
     - 0 (nearest 0.425 / 0.420 um)
     - 182 (156 failing, 26 whose wire the ECO stage changed)
   * - ``5_4_trunk1.odb`` (pass 1)
     - 5 segments (4.8 um Metal2, 10.3 um Metal3)
     - 0
     - 2
   * - ``5_4_trunk2.odb`` (pass 2)
     - 0
     - 2 (25.2 um of Metal4, nearest 0.082 um)
     - 2
   * - ``5_4_trunk.odb`` (pass 3)
     - 0
     - 0
     - –
   * - ``6_final.odb``
     - 0
     - 0 (nearest 0.420 / 0.420 um)
     - –

Pass 1 routed the 182 nets to 0 violations with every other net held
(``check_held`` PASS on 46,838 held nets). Two nets,
``clknet_1_1_1_clk_core_regs`` and ``clknet_5_23_0_clk_core_regs``, ran
15 um on Metal2 and Metal3 through other nets' windows, far from their own
pins. Pass 2 routed them with the windows at their own pins alone and left
one Metal4 spacing marker between ``clknet_1_1_1_clk_core_regs`` and the
held trunk net ``clknet_8_154_0_clk_core_regs``; pass 3 routed both to 0
violations (``check_held`` PASS on 47,018 held nets in both passes).

Patch stage figures, from ``5_5_patch_edit.log`` and ``5_5_patch.log``::

    patch before slow setup WNS  -0.005 ns  TNS   -0.005 ns
    patch before slow hold  WNS   0.076 ns  TNS    0.000 ns
    patch before fast hold  WNS   0.017 ns  TNS    0.000 ns
    patch: 1 cells resized: _44496_
    patch: 4 hold cells added: hold25359 hold25358 hold25357 hold25356
    patch: 15 signal nets over the changed cells: ...
    patch: 27 nets to route
    patch: 0 detailed route violations
    patch after  slow setup WNS   0.089 ns  TNS    0.000 ns
    patch after  slow hold  WNS   0.076 ns  TNS    0.000 ns
    patch after  fast hold  WNS   0.032 ns  TNS    0.000 ns

``check_held`` passed on the 46,997 nets that the patch stage held.

3.1 What the first layouts of this RTL met
------------------------------------------

The flow changes of section 1 came from earlier builds of the same RTL
and net set on the way to this run; their databases are not kept:

- The tree builder's dummy loads, counted as buffers, gave 948 trunk nets
  and 4,410 trunk diodes (commit 76743f4).
- The retrunk stage's one pass left the two nets of section 3 on Metal2
  and Metal3, and the final database failed the trunk check on 5 segments
  (commits 98fb93c, 130ff7d).
- The patch stage, which then only sized cells up, came out at -0.007 ns
  of fast hold on the scan hop ``cfg_frame_len[0]`` to
  ``u_packer.contention_length[2]/SCD`` (commit b853e6d).
- The patch stage's hold cells then left 4 Metal2 shorts under held
  signal wires over their pins, and a second detailed route in the same
  session stopped with DRT-0053 (commit 6551d3e).

4 Sign-off
==========

The sign-off tool's lines from the same ``make signoff`` (notes left
out), in the order printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    FAIL  rebuilt      0 of 4 items passed, 1 s
            fail views/ussch.lef: differs from build/flow/views/base/ussch.lef
            fail views/ussch_slow.lib: 2865 entries differ from
            build/flow/views/base/ussch_slow.lib: ...
            (typical 2830, fast 2768 entries)
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        16 of 16 items passed, 17 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  crossings    5 of 5 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  electrical   19 of 19 items passed, 81 s
    PASS  slack        36 of 36 items passed, 83 s
    PASS  corners      12 of 12 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  clocks       16 of 16 items passed, 171 s
    PASS  constrained  19 of 19 items passed, 172 s
    PASS  exceptions   3 of 3 items passed, 174 s
    PASS  sdc          23 of 23 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 341 s
    PASS  macros       23 of 23 items passed, 352 s
    PASS  power        4 of 4 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 427 s
    FAIL  routing      5 of 7 items passed, 532 s
            fail rules/Metal_Spacing/Metal2: 2 ...: net17990 and net22301 at
            593.280 405.928 um, net19552 and net19699 at 1790.400 849.055 um
            fail rules/Metal_Spacing/Metal4: 6 ...: balancenet_1524085 and
            delaynet_4_clk_core at 2034.720 394.615 um,
            clknet_5_23_0_clk_core_regs and clknet_8_191_0_clk_core_regs at
            1783.490 905.755 um, clknet_8_12_0_clk_core_regs and
            u_flow_engine.entry_flow[1] at 722.400 761.275 um and 3 more
    PASS  ir           2 of 2 items passed, 605 s
    PASS  rtl          6 of 6 items passed, 613 s
    PASS  lvs          14 of 14 items passed, 750 s
    FAIL  drc          3 of 5 items passed, 1907 s
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch:
            0.21 um.' at (593.28, 405.93), (1790.40, 849.06)
            fail rule/M4.b: 7 of '5.17. M4.b: Min. Metal4 space or notch:
            0.21 um.' at (722.35, 761.27), (885.17, 353.03), (781.44, 928.43)
            and 4 more
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ussch (not signed off): 27 passed; failed: routing, drc,
    rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` failed because ``views/`` still held release 1.1's views; the
views of this run are committed after it (commit 8010469).

DRC's markers lie at the routing check's places, with one more Metal4
marker. The 8 spacing markers of the routing check each lie between a net that a held route placed
(the retrunk passes or the patch stage) and a metal patch of a net that
was held in that route. The router adds rectangles to a wire, the patches
at via landings that meet the minimum area and the full-width copies of
non-default-rule segments; the database's wire path iterator, with which
``flow/hold.tcl`` copied a held net's wire into special wiring, does not
return them. The router therefore did not see 82,302 rectangles on 31,225
nets while routing the nets that it was given. For example, the retrunk
stage's first pass drew ``clknet_8_12_0_clk_core_regs`` on Metal4 up to
y = 761.240 um at x = 722.4 um, 0.07 um below the Metal4 landing patch
(722.300 761.310 to 722.500 761.880 um) of ``u_flow_engine.entry_flow[1]``,
which was held; on Metal2 the patch stage drew ``net17990`` up to 0.07 um
from a patch of the held ``net22301``. ``check_held`` compares path
shapes too, so it could not see such patches either; the held wires are
detached and attached again whole, which keeps their patches.

Timing from the run's tables (``timing/func/*/sta.tsv``): setup +0.089 /
+1.945 / +2.698 ns and hold +0.076 / +0.049 / +0.036 ns at slow / typical
/ fast, in functional mode. ``runs/signoff.csv`` was not taken from this
run.

Beside the sign-off run, ``make read-views`` at each corner gave 0 abstract
faults, 0 missing figures and 0 differences beyond 10 ps, and
``make integration-figures`` the clock figures of the integration notes;
both were run on this database, whose clock tree and trunk the next run
leaves as they are only if its held routes do.

5 Own checks
============

In the same ``make signoff``, before the sign-off tool:

- ``make check-trunk``: PASS. 6,456 segments on 353 trunk nets: none off
  Metal4 and Metal5 beyond pin access (130.2 um of Metal2 and 699.9 um of
  Metal3 pin access), and none under twice the minimum spacing to another
  net (nearest 0.420 um on Metal4 and on Metal5, against 0.420 um).
- ``make scan-flush``: PASS, 8 chains of 736 to 737 registers.
- ``make check-clock``: PASS, insertion 2.107 ns (limit 2.7), skew
  0.580 ns (limit 0.6), over 5,868 ``clk_core`` clock pins, macros 1.527
  to 1.751 ns.
- ``make check-utilization``: PASS, 52.76%.
- ``make fourstate``: PASS.
- ``make test-own-checks``: PASS, all 10 damaged inputs fail their check,
  among them ``trunk_branch_register.tcl``: on this database the leaf net
  ``clknet_leaf_27_clk_core_regs`` (4 register clock pins, 52.4 um on the
  signal layers) made to drive a new buffer, which the trunk check fails
  on segments off Metal4 and Metal5.

6 Bench after the mend
======================

The sign-off tool's bench in the same run (12 runs, each ``BENCH PASS``)
gave the sustained workload's figures with the mended allocator: the
slowest MAP of 240 grant IEs over 480 minislots completed in 494 cycles
(limit 1,000), at 513 grants per 1,000 cycles (limit 500). The fairness
run ends with the single-flow case of the mend; on the allocator before
commit 8758390 that run fails at the case's MAP (the null IE at minislot 1
and no pass-2 grant) while the other 11 runs pass (commit faeed59).

7 Open
======

- Sign-off fails on the 8 spacing markers of section 4 (and on
  ``rebuilt``, for the views that were not yet committed). Commit f45e913
  copies the router's rectangles of every held net into its special
  wiring; run full_09 (``runs/full_09.rst``) is ``make signoff`` from a
  clean checkout with that change.
- ``check_held`` compares a held net's path shapes and not its
  rectangles; it would not see a changed patch. The held wires are
  detached and attached again whole, so no stage changes them.
- Clock skew is 0.580 ns by ``make check-clock``, 20 ps under its limit
  of 0.6 ns.
