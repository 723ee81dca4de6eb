.. ===========================================================================
.. full_04.rst    Closure pass on the fixed outline, with post-route ECO
.. ===========================================================================

=======================
Run full_04
=======================

1 Set-up
========

full_04 is the first pass on the outline fixed at RTL freeze (core
2,264.64 x 1,413.72 um, die 3,313,020 um2). It ran in ``build/`` of the main
checkout on 6 to 10 threads, from synthesis to GDS, with the flow of commit
225b5d6 and the lifted trunk guides of commit ff7866e. The tree step was run
five times on the same placement before the routed pass, and those trials
are kept below because they decided the flow. The sign-off run and the own
checks are described in section 5.

2 Placement
===========

The 249 read-capture registers were moved in front of their SRAM outputs
after global placement, and repair aimed 25% inside the slew and
capacitance limits. Placement gave +0.15 ns of setup at the slow corner,
and utilization was 49.09% at global placement. No SRAM output missed its
capacitance limit at any later stage (78.9 fF on five outputs in full_03).

3 Clock tree
============

The tree trials were judged after the post-tree repair, with placement
parasitics. Arrivals are late rising arrivals at the slow corner with the
aging derate only, as the own clock check takes them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Register arrivals (ns)
     - QoS read output slack (ns)
     - WNS after repair (ns)
   * - cts
     - stock leaves (60 um), SRAM delay buffers removed by slack
     - 2.338 to 3.112
     - -0.254
     - -0.06
   * - ctsb
     - 40 um leaves, balanced levels
     - 2.427 to 3.056
     - -0.258
     - -0.07
   * - cts3
     - as ctsb, with leaf balance and SRAM pins moved up their chain
     - 2.830 to 3.275 (flow derates)
     - -0.366
     - -0.64
   * - cts5
     - SRAM pins on the register tree at the capture leaf
     - 2.798 to 3.245 (flow derates)
     - +0.231
     - 0.00

The SRAM tree that the tree builder draws from the port shares no clock
path with the registers below the port. With the grade's derates on both
whole trees, the read capture loses about 0.5 ns, which no placement of the
SRAM pins inside the 0.6 ns skew window could win back::

    clk_core (in)                       0.353   launch, SRAM tree
    delaybuf_28_clk_core/X              2.919
    u_flow_engine.qos_memory.u_macro/A_CLK  3.645
    clkbuf_regs_0_clk_core/X            9.241   capture, register tree
    u_flow_engine.qos_memory.rdata[28]$_DFF_P_/CLK  11.139
    clock reconvergence pessimism       0.000
    slack (VIOLATED)                   -0.656

In the kept flow the SRAM clock pins are taken off before the tree and hung
afterwards on the input net of the leaf that clocks most of their capture
registers. The read path then shares the tree down to that leaf.

4 Routing and ECO
=================

Global routing had no overflow (27.9% of the derated resources). Detailed
routing ended with 0 violations after two antenna rounds. The ECO stage
(``make eco``) then read the routed database with extracted parasitics
(slow and fast corners loaded together, flow constraints)::

    eco before slow slew          21 pins  worst   1.136 ns  u_packer.g_slot[7].u_gate.u_cell/GATE
    eco before slow capacitance    0 pins
    eco before slow setup        WNS  -0.035 ns  TNS   -0.059 ns
    eco before fast hold         WNS  -0.071 ns  TNS   -0.285 ns

It repaired slew and capacitance on the extracted parasitics with a 20%
margin, repaired setup only because it missed, and repaired hold with a
0.03 ns margin. The incremental route of the changed nets moved others, so
a second round repaired the hold misses that the first one left::

    eco round1 slow setup        WNS   0.065 ns  TNS    0.000 ns
    eco round1 fast hold         WNS  -0.088 ns  TNS   -0.588 ns
    eco after  slow slew           0 pins
    eco after  slow setup        WNS   0.064 ns  TNS    0.000 ns
    eco after  slow hold         WNS   0.104 ns  TNS    0.000 ns
    eco after  fast hold         WNS   0.030 ns  TNS    0.000 ns
    eco: 136 cells added, 62 resized, 0 removed
    eco: done in 3078 s

Setup did not degrade, unlike the ECO trial on full_01 (-0.357 to -1.164
ns). That trial's databases are no longer on hand, so its cause could not
be read from its paths. The stage now repairs setup only where the routed
design misses it.

The transition misses are the enables of the packer's clock gates. Each
gate is placed among its 68 registers, 100 to 280 um from the logic that
drives its enable (a ``nor2_1``, or a buffer that repair added), and the
enable is routed on the lower layers.

5 Sign-off
==========

The sign-off run was split so that it could finish in the session. All
checks except DRC and ``rebuilt`` ran in one run with ``--record -j 6``,
DRC in a run of its own, and ``rebuilt`` in a third once the views were
written. At the time of writing the main run had reported::

    PASS  structure    7 of 7 items passed, 35 s
    PASS  crossings    5 of 5 items passed, 143 s
    FAIL  parasitics   0 of 3 items passed, 262 s
            fail slow_1p08V_125C: 110 of 47642 loaded nets have no or partial parasitics (unrouted or open?): delaynet_5_clk_core, clknet_0_clk_ts, ...
    FAIL  electrical   19 of 20 items passed, 263 s
            fail pending/*: nothing fails under the pending row ussch:electrical:*: remove the row
    FAIL  slack        36 of 38 items passed, 265 s
            fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...
    OPEN  clocks       14 of 16 items passed, 682 s
            fail slew/func/typ_1p20V_25C: 269.13 ps (at most 150), u_packer.g_target[2].target[15]$_DFFE_PP_/CLK; 2 of 5887 pins over
    PASS  sdc          23 of 23 items passed, 832 s
    PASS  rebuilt      4 of 4 items passed, 1 s

It also passed lock, design, size, bench, equiv, coverage, antenna, grid,
corners, placement, exceptions, constrained, power, macros, gatesim,
mutants, rtl and IR. Worst slack in the sign-off
timing was +0.064 ns (setup, slow) and +0.039 ns (hold, fast), with hold
+0.104 ns at slow. The electrical and fast-hold rows of full_03 are removed
from ``signoff/pending``, since nothing fails under them.

The routing check then found the cause of the parasitics failure::

    FAIL  routing      4 of 8 items passed, 1071 s
            fail opens: 110 of 47807 signal nets open: clk_core (clkbuf_regs_0_clk_core/A on Metal1 at 1149.890 757.685 um does not reach port clk_core), ...
            fail rules/Min_Area/Metal4: 76 in .../routing/violations.txt: clk_core at 1284.480 746.340 um, ...
            fail rules/Min_Area/Metal5: 132 in .../routing/violations.txt: clknet_0_clk_core_regs at 1263.840 756.840 um, ...

All 110 open nets are clock nets (107 ``clknet``, 2 ``delaynet`` and the
``clk_core`` port net). The routed database before the ECO stage
(``5_3_fillcell.odb``) extracts with no net split into separate RC
networks, and the ECO's output (``5_route.odb``) with the same 110, so the
ECO stage left them open. Its way of copying and restoring each net's
wiring around extraction was tried alone on the routed database and split
no net, which leaves its incremental global and detailed route of the
trunk nets, without the trunk guides, as the cause. The layout of full_04
is therefore not usable as it stands, and its slack, clock and electrical
figures rest on those open nets. The checks passed by the same run are
mutants, gatesim, rtl, macros, power (76.69 mW on the workload, against
65.07 mW in full_03) and IR. LVS found the same 110 nets open::

    FAIL  lvs          13 of 14 items passed, 1506 s
            fail opens: 110 opens: clknet_8_255_0_clk_core_regs is in 2 pieces, the smallest with clkbuf_leaf_577_clk_core_regs/A (1990.80, 1094.31), ...
    SIGNOFF FAIL ussch (not signed off): 22 passed; failed: routing, lvs, parasitics, slack, electrical; open: clocks; not applicable: frozen, levels, faults, record; not run: drc, rebuilt

The slack and electrical failures are the stale pending rows named above.
``runs/signoff.csv`` holds the 15 figures of this run. DRC, in its own run
on the same GDS, failed on the stubs of the open nets::

    FAIL  drc          3 of 6 items passed, 3947 s
            fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (1596.48, 870.45) in ussch
            fail rule/M4.d: 76 of 'Min. Metal4 area (µm²) = 0.144' at (1231.20, 1222.20) in ussch, ...
            fail rule/M5.d: 132 of 'Min. Metal5 area (µm²) = 0.144' at (1723.68, 1081.92) in ussch, ...

The own checks on the final database gave::

    check_clock:   insertion delay 2.698 ns (limit 2.7), skew 0.543 ns (limit 0.6)
    check_clock: PASS
    check_placed: utilization 53.34% (cells and macros over the core) against 52% +/- 2 points
    scan_flush: PASS, 8 chains of 735 to 736 registers shift in 6_final.odb
    check_trunk: FAIL, 959 segments off Metal4 and Metal5 or under twice the minimum width

The views were written from the final database of the ECO output, before
the trunk reroute and so with the 110 open clock nets (``make views``),
copied to ``views/`` and read back at the slow corner (``make
read-views``)::

    read_views: 0 abstract faults, 0 figures missing, 0 beyond 0.010 ns

The typical and fast models were not read back in this run.

6 Trunk reroute after the ECO
=============================

To close the opens, every trunk net of the ECO output was routed again on
the trunk guides (global route of the cleared nets, ``trunk_guides.tcl``,
detailed route), as trial e05 on the same database, and the final stage
was run on the result. This step is now the end of ``flow/eco.tcl``; in
full_04 it ran as a separate script with the same commands::

    trunk_reroute: 557 trunk nets cleared
    trunk_guides: 1584 lower guides lifted to Metal4 and Metal5, 21307 pin guides
    trunk_reroute: 0 violations

The e05 database extracts with no split net. A sign-off run of the
routing, LVS, parasitics, slack, clocks and electrical checks on it
(``--only``) gave::

    PASS  electrical   19 of 19 items passed, 124 s
    PASS  slack        36 of 36 items passed, 129 s
    OPEN  clocks       14 of 16 items passed, 396 s
            fail slew/func/typ_1p20V_25C: 269.95 ps (at most 150), u_packer.g_target[2].target[15]$_DFFE_PP_/CLK; 2 of 5887 pins over
    FAIL  routing      6 of 7 items passed, 779 s
            fail pending/*: nothing fails under the pending row ussch:routing:*: remove the row

    FAIL  lvs          14 of 15 items passed, 1147 s
            fail pending/opens: nothing fails under the pending row ussch:lvs:opens: remove the row
    SIGNOFF FAIL ussch (not signed off): 2 passed; failed: routing, lvs, parasitics; open: clocks; ...

The routing, LVS and parasitics failures are only the pending rows of the
opens, which no longer fail there: e05 is LVS clean and has no open net.
DRC ran later on the e05 GDS in a run of its own (``--only drc -j 4``)
and found no marker; it failed only on the pending row of full_04's
markers::

    FAIL  drc          3 of 4 items passed, 4640 s
            fail pending/*: nothing fails under the pending row ussch:drc:*: remove the row
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
            note: density was not checked

Worst slack was +0.042 ns (setup, slow), +0.122 ns (hold, slow) and
+0.059 ns (hold, fast). With the trunk whole, the own clock check fails on
insertion delay::

    check_clock:   latest    2.883 ns at u_packer.g_slot[14].entry[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1, driven by sg13g2_buf_16)
    check_clock:   macros    2.391 to  2.554 ns
    check_clock:   insertion delay 2.883 ns (limit 2.7), skew 0.503 ns (limit 0.6)

The 2.698 ns of the ECO output was measured with 110 clock nets open, and
is not a valid figure. The trunk check on e05 found 658 of 7,841 segments
off the rule, 10.5 mm of them on the 10 nets without the trunk rule.

7 Trunk
=======

The trunk check on the routed database before the ECO stage found 554 of
6,930 segments off the rule, and 959 of 6,947 on the final database, since
the ECO's incremental route rerouted trunk nets without the trunk guides. 173 of them (10,538 um) lie on 10 nets that carry no trunk rule at
all: the clock-pin slew step of the tree script gave a register hung on a
branch buffer a leaf buffer of its own after the trunk rule had been
assigned, so these nets became trunk nets at minimum width on the signal
layers. The rule is now assigned after every tree edit; a tree run with
that order (trial b05, not routed) left no trunk net without the rule. The
other 381 segments (2,463 um) are Metal2 and Metal3 runs between nearby
trunk pins, where the router left the lifted guides.

8 Comparison
============

The figures below compare full_03 with full_04 after the trunk reroute
(e05), from sign-off or from the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_03
     - full_04 (e05)
   * - Setup, slow (ns)
     - +0.073
     - +0.042
   * - Hold, slow / fast (ns)
     - +0.001 / -0.013
     - +0.122 / +0.059
   * - Transition misses (pins)
     - 95, up to 1.372 ns
     - 0
   * - Capacitance misses (pins)
     - 5, up to 78.9 fF
     - 0
   * - Clock-pin slew at typical (ps, pins)
     - 245, 3
     - 270, 2
   * - Insertion / skew, own check (ns)
     - 2.584 / 1.274
     - 2.883 / 0.503
   * - Trunk segments off the rule
     - 194
     - 658
   * - Open nets (routing check)
     - 0
     - 110 after the ECO stage, 0 after the trunk reroute
   * - Utilization, final
     - 53.83%
     - 53.34%
