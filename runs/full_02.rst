.. ===========================================================================
.. full_02.rst    Frozen RTL through GDS with the first tree fixes
.. ===========================================================================

=======================
Run full_02
=======================

1 Purpose and set-up
====================

full_02 took the frozen RTL of commit 699ef94 (flow of commit ac206f8) to
GDS on 8 threads, with two changes to the clock stage that later landed in
commit e191f56: tree buffers above the fanout limit of 8 are split after the
tree is built, and the trunk's route guides below Metal4 are cut to the
GCells of its pins before detailed routing (first form of
``flow/trunk_guides.tcl``). The sign-off tool was not run on it. The figures
below are the flow's own final report (both corners in one session) and
``scripts/check_trunk.py``.

2 Results
=========

Global routing ended without overflow and detailed routing with 0
violations after one antenna round (1 diode). The split removed the
32-load root under the through bus's stage-one gate that failed the fanout
check in full_01, together with nine 16-load roots of packer slot gates::

    post_cts: clkbuf_0_u_thru_pipe.stage_one_clock fanout 32 split into 4 buffers
    post_cts: 10 clock buffers split to the fanout limit of 8

The trunk check still failed, on fewer and shorter segments::

    check_trunk: 325 trunk nets, 2691 segments
    check_trunk:   Metal2    FAIL             53.3 um
    check_trunk:   Metal3    FAIL            330.4 um
    check_trunk: FAIL, 100 segments off Metal4 and Metal5 or under twice the minimum width

92 of the 100 are on the last level of the register tree, and the longest
(35.7 um on Metal3) starts at a leaf buffer pin that straddles two GCells.
The global router gives such a pin lower guides in one GCell only, so the
router left the guides to reach it. The guides are now drawn around each
pin whole for the next run.

Setup missed by 0.61 ns, on the read capture of the state memories::

    Startpoint: u_flow_engine.state_b_memory.u_macro
    Endpoint:   u_flow_engine.state_b_memory.rd_data[13]$_DFF_P_/D
    worst slack max -0.61

The tree builder had put each SRAM clock pin behind up to eleven delay
buffers, 0.9 ns after the registers, while the macros' clock-to-output is
7.4 ns at the slow corner with the grade's derates. Their inputs kept more
than 1.1 ns. ``flow/post_cts.tcl`` now removes delay buffers that serve
macro clock pins alone until each macro's input and output slacks are
about even: on the current RTL, post-tree setup went from -0.50 to
+0.01 ns (39 buffers removed).

.. list-table::
   :header-rows: 1

   * - Figure
     - full_01
     - full_02
   * - Setup, flow report (ns)
     - -0.357 (sign-off)
     - -0.61
   * - Hold, flow report (ns)
     - -0.067 (sign-off)
     - -0.17
   * - Transition misses (flow report)
     - 47 (sign-off)
     - 35
   * - Fanout over 8 on the tree
     - 1 (32 loads)
     - 0
   * - Trunk segments off Metal4/5
     - 331 (1,297 um)
     - 100 (384 um)
   * - Standard cells, area
     - 43,351, 0.738 mm2
     - 44,259, 0.749 mm2

3 Not checked
=============

No sign-off run, no own checks other than the trunk check, no views. The
transition, capacitance and hold misses after routing are left to the ECO
stage on the routed database.
