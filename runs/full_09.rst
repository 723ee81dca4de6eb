.. ===========================================================================
.. full_09.rst    Held nets with their patch rectangles
.. ===========================================================================

=======================
Run full_09
=======================

1 Set-up
========

full_09 is ``make signoff`` from a clean clone of commit f45e913, with
``build`` linked to an empty folder, on 10 threads, started at 15:25 UTC.
That commit copies the router's patch rectangles of every held net into
its held special wiring (``flow/hold.tcl``), for the 8 spacing markers of
run full_08 (``runs/full_08.rst``, section 4). Stages up to the clock tree
gave the same databases as full_08 (global placement and resizing compared
by ``sha1sum``).

The retrunk stage stopped on a marker (section 2). The clone was brought
forward to commit 3023601, which changes only ``flow/retrunk.tcl``, and
``make signoff`` ran again in the same build: the stages up to the ECO
stage kept their databases, since their keys did not change, and the
retrunk stage onward ran again.

2 Flow
======

The signal step now held 8,570 rectangles of the 353 trunk nets beside
their wires and vias, and routed to 0 violations (440 s). ECO stage
figures (``5_4_eco.log``)::

    eco before slow setup        WNS  -0.351 ns  TNS   -0.885 ns
    eco before fast hold         WNS  -0.084 ns  TNS   -0.249 ns
    eco: 118 cells added, 56 resized, 0 removed
    eco after  slow setup        WNS  -0.303 ns  TNS   -0.966 ns
    eco after  slow hold         WNS   0.085 ns  TNS    0.000 ns
    eco after  fast hold         WNS   0.017 ns  TNS    0.000 ns

The trunk check failed the ECO output on 645 segments (1,191.8 um of
Metal2, 4,539.8 um of Metal3), and the first retrunk pass routed 175 nets
(148 failing, 27 changed by the ECO stage). With the held nets' patches
now in its way, it ended with five markers. Four named held signal nets
whose via-landing patches stood over trunk pins (``net22260`` and
``_10196_`` at the output of ``balancebuf_1224083``, ``net21989`` and
``_30227_`` beside ``clkbuf_leaf_6_clk_core/A``). The fifth was a Metal2
short between ``balancenet_1224082`` and the stage's own obstructions,
0.2 um beside its diode pin, and the stage accepted only spacing markers
against the obstructions, so it stopped. Commit 3023601 accepts that
short like a spacing marker.

At 3023601 the three passes ran to their ends:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Pass
     - Nets routed
     - Markers
   * - 1
     - 175
     - the five above; 4 held nets named for the patch stage
   * - 2
     - 3
     - 3 Metal5 shorts of ``clknet_5_23_0_clk_core_regs`` with held
       ``_15369_``, ``net24898`` and ``net22086``; ``delaynet_1_clk_core``
       against ``net21989`` and ``_30227_`` again
   * - 3
     - 2
     - the same five; 5 held nets named

The patch stage routed 35 nets (the named held nets, the hold cells' and
resized cell's nets and the signal nets over them) to 0 violations, with
``check_held`` PASS on 46,990 held nets, and ended at slow setup +0.080 ns
and fast hold +0.030 ns. It reported one gate pin over its antenna ratio
after its route, ``hold24112/A`` on ``net21989``.

3 Checks
========

- ``make check-trunk``: FAIL, 1 segment of 3.8 um on Metal5 under twice the
  minimum spacing (0.275 um to another net); no segment off Metal4 and
  Metal5 beyond pin access. The patch stage had routed the named signal
  nets around the held trunk, and held wiring carries no non-default rule,
  so the router kept them only at the minimum spacing.
- ``make check-clock`` PASS (insertion 2.102 ns, skew 0.580 ns),
  ``make check-utilization`` PASS (52.76%), ``make scan-flush`` PASS,
  ``make fourstate`` PASS, ``make test-own-checks`` PASS (10 of 10).
- Sign-off: ``routing`` PASS (6 of 6 items), which shows that the held
  patches removed full_08's spacing markers; ``antenna`` FAIL, ``net21989``
  on Metal4 at ``hold24112/A``, ratio 339.91 against 200; ``rebuilt``
  FAIL, the views of full_08 being committed (627 to 756 Liberty entries
  differ). ``drc`` PASS (3 of 3,
  1,963 s), ``lvs`` PASS, and every other check passed: ``SIGNOFF FAIL
  ussch (not signed off): 28 passed; failed: antenna, rebuilt``.

Commit 56abb16 mends both misses in the patch stage: the trunk is held
widened by its rule's extra spacing (0.21 um on Metal4 and Metal5), and
each cell with a gate pin on a net that the retrunk stage named gets an
antenna diode on that net before the route. Its patch stage alone, run on
this run's retrunk output on 10 threads, added 17 diodes, routed 45 nets
to 0 violations with 0 pins over their ratio, and the trunk check passed
(nearest other net 0.420 um on Metal4 and on Metal5); slow setup +0.080 ns
and fast hold +0.030 ns. Run full_10 (``runs/full_10.rst``) is
``make signoff`` from a clean clone of 56abb16.
