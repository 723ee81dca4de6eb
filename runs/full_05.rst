.. ===========================================================================
.. full_05.rst    Closure pass with the shallower clock tree
.. ===========================================================================

=======================
Run full_05
=======================

1 Set-up
========

full_05 starts from the placement of full_04 (the placement stages' inputs
are unchanged, so their content keys held) and runs the tree, routing, the
ECO stage and the final stage with the flow of commits b94fe01 (tree) and
951d052 (ECO stage), on 10 threads in ``build/`` of the main checkout. The
ECO stage now ends with the trunk reroute of trial e05 of full_04. The
sign-off run and the own checks are in section 5.

2 Clock tree
============

Trial e05 of full_04 missed the insertion delay limit (2.883 ns against
2.7) with the trunk whole. Tracing the latest register's clock path on that
database at the slow corner with the aging derate showed 17 ``buf_16``
stages of about 0.12 ns each from the root: the H-tree levels, each broken
into three or four buffers by the tree builder's 120 um buffer distance,
and ten delay buffers that balance the gated packer branches against the
register tree. On a core of 2,264.64 x 1,413.72 um the wire itself costs
little on Metal4 and Metal5; the buffers cost the delay. The earliest
register was 2.380 ns from the root.

The same trace found the cause of the clock-pin slew miss at the typical
corner: ``u_packer.g_target[2].target[15]`` hung directly on a level-8
branch net (``clknet_8_147_0_clk_core_regs``), 360 um from its
``buf_16``, beside three leaf buffers. Its slew was 0.299 ns at the slow
corner and 0.275 ns at the typical one, so a wire-made slew barely falls
with the corner. On the tree of full_05's placement, 645 register clock
pins share a net with clock buffers, 29 of them more than 60 um from the
driver and up to 604 um.

The tree step was tried on the placement of full_04 with two buffer
distances. Arrivals are the flow's own (slow corner, grade derates,
placement parasitics), after the post-tree steps:

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffer distance
     - Delay buffers
     - Register arrivals (ns)
     - Leaf balance buffers
     - Slack after repair, setup / hold (ns)
   * - b05 (full_04 flow)
     - 120 um
     - 13
     - 2.797 to 3.245
     - 28
     - 0.00 / +0.05
   * - t2
     - 300 um
     - 11
     - 1.998 to 2.441
     - 93
     - +0.03 / +0.05
   * - full_05
     - 300 um, far registers buffered
     - 11
     - 1.995 to 2.441
     - 72
     - +0.05 / +0.05

A third trial at 200 um was stopped during its hold repair once t2 had
given its figures; its register arrivals at the first balance round were
2.123 to 2.755 ns. full_05 takes 300 um, and each register that shares a
net with clock buffers or gates and lies more than 60 um from the driver
gets a ``buf_8`` of its own beside it (42 such registers in full_05). The
ECO stage holds register clock pins to 0.16 ns of slew at the slow corner
on the extracted parasitics; tried on the e05 database it found 5 nets,
all of them registers hung on branch nets.

3 Routing
=========

Global routing had no overflow (27.80% of the derated resources; Metal2
47.16%, Metal3 45.92%, Metal4 16.20%, Metal5 16.44%). After the global
router's repair, setup at the slow corner read -0.165 ns on global-route
parasitics. Detailed routing reached 0 violations in 1,708 s, and the
antenna rounds left one net over its ratio.

The ECO stage was first started with the antenna rounds of commit
951d052, which repeat up to five times. The net over its ratio
(``u_packer.g_slot[2].entry[65]``, 200.94 against 200 on Metal2 at
``_45390_/B1``) already carried five diodes from the routing stage, and the
rounds added none that helped, each costing a detailed route of about ten
minutes. That ECO run was stopped in its third round, and the rounds now
stop once a round leaves as many nets over their ratio as before it
(commit 4676121). The stage then ran again from the routed database.

4 ECO stage
===========

The ECO stage read the routed database with extracted parasitics (slow
and fast corners loaded together, flow constraints)::

    eco before slow slew          18 pins  worst   0.948 ns  _57746_/A0
    eco before slow setup        WNS   0.084 ns  TNS    0.000 ns
    eco before slow hold         WNS  -0.010 ns  TNS   -0.010 ns
    eco before fast hold         WNS  -0.070 ns  TNS   -0.246 ns
    eco: 0 leaf nets with clock pins over 0.16 ns, 0 drivers upsized, 0 buffers added

No register clock pin was over 0.16 ns at the slow corner, so the new
clock-pin step had nothing to do. The first round repaired slew and hold
and routed 230 nets; the router moved untouched nets with them, and setup
and hold both moved::

    eco round1 slow setup        WNS  -0.025 ns  TNS   -0.045 ns
    eco round1 slow hold         WNS  -0.116 ns  TNS   -0.255 ns
    eco round1 fast hold         WNS  -0.078 ns  TNS   -0.551 ns

The second round repairs hold and slew only, and routed 118 nets. The trunk
reroute that ends the stage then routed all 365 trunk nets again on the
trunk guides, with no violation, and moved the clock arrivals once more::

    eco: 135 cells added, 52 resized, 0 removed
    eco: trunk reroute of 365 nets, 0 detailed route violations
    eco after  slow slew           0 pins
    eco after  slow setup        WNS  -0.100 ns  TNS   -0.199 ns
    eco after  slow hold         WNS   0.168 ns  TNS    0.000 ns
    eco after  fast hold         WNS   0.028 ns  TNS    0.000 ns
    eco: done in 4951 s

Setup at the slow corner is missed on three packer endpoints. The worst
path, read in a session of its own at the slow corner with the grade's
derates on the final database and its nominal SPEF (-0.015 ns there, since
the flow's figure takes the capacitance 12% up), runs from
``u_packer.u_capacity.rdata[49]`` through the capacity comparison and a
fan-out tree of ``buf_2`` and ``buf_1`` cells to
``u_packer.g_slot[8].entry[66]``. Its launch register sits below a branch
buffer that drives 16 pins, eight of them antenna diodes, and arrives at
2.092 ns, while the capture register's gated branch arrives at 1.512 ns.

5 Sizing trial after the ECO stage
==================================

A stage after the ECO stage that only sizes cells up on the failing paths
and routes the nets of the resized cells was tried on this database
(commit 7496985, taken out again in commit eb84cd6)::

    eco_setup before slow setup WNS  -0.100 ns  TNS   -0.199 ns
    eco_setup: 2 cells resized: _38173_ place17534
    eco_setup: 4 nets to route
    eco_setup: 0 detailed route violations
    eco_setup after  slow setup WNS   0.044 ns  TNS    0.000 ns
    eco_setup after  slow hold  WNS  -0.114 ns  TNS   -0.224 ns
    eco_setup after  fast hold  WNS  -0.064 ns  TNS   -0.477 ns

The detailed route of four nets took 790 s and moved the clock trunk, as
the ECO stage's rounds did, and hold broke at both corners. The ECO
stage's output stays the release database, with the setup miss listed in
``signoff/pending``. Setup misses come from three attempts now: the ECO
stage's setup repair runs only before its routes, the trunk reroute
follows them, and the sizing stage's own route moves the trunk again. What
would close it is an incremental route that leaves the trunk nets' wires
alone; the flow has none, since every detailed route it runs also moves
trunk wires near the nets it routes. No router setting was tried for this.

6 Sign-off
==========

``make signoff`` ran the own checks and then the sign-off tool with
``--record -j 8`` on the final database; ``signoff run --release -j 5`` ran
beside it on the same database (``runs/release_1.0.rst`` has its lines).
The recording run reported (notes left out; the other 22 checks passed)::

    FAIL  antenna      0 of 1 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 236 s
    OPEN  slack        35 of 36 items passed, 242 s
    PASS  clocks       16 of 16 items passed, 618 s
    PASS  power        4 of 4 items passed, 959 s
    PASS  routing      6 of 6 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1695 s
    PASS  lvs          14 of 14 items passed, 2056 s
    PASS  drc          3 of 3 items passed, 4860 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ussch (not signed off): 28 passed; failed: antenna; open: slack; not applicable: frozen, levels, faults, record

Sign-off's figures on this database: setup -0.0997 ns at the slow corner
(2 of 12,172 endpoints), +1.896 ns typical, +2.615 ns fast; hold +0.168,
+0.126 and +0.050 ns at slow, typical and fast; clock-pin slew 50 ps at
worst; power 72.11 mW on the workload (76.69 mW in full_04); IR drop
0.072% on VDD and 0.068% on VSS; 49,090 placed cells, utilization 52.83%.
The clock-pin slew miss of full_04 (270 ps) is gone, as are the opens and
DRC markers. The antenna net is the one that the routing stage's rounds
left (section 3); sign-off reads its ratio as 200.81.

The own checks are in the release record: the clock check passes
(insertion 2.183 ns, skew 0.491 ns; 2.883 ns and 0.503 ns on trial e05 of
full_04), utilization, scan flush and the four-state run pass, and the
trunk check finds 508 segments on Metal2 and Metal3 beyond pin access
(658 on e05, of which 173 were on nets without the trunk rule; none is
now under twice the minimum width).
