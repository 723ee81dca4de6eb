.. ===========================================================================
.. full_07.rst    Clock trunk routed first, under obstructions
.. ===========================================================================

=======================
Run full_07
=======================

1 Set-up
========

full_07 is the fifth attempt at the trunk rule (``signoff/pending``,
check_trunk). In full_06 the trunk was routed with the signal nets on
guides lifted to Metal4 and Metal5, and 508 of its 7,503 segments
(2,733 um) lay on Metal2 and Metal3 beyond pin access, on 230 of the 365
trunk nets. The router takes a guide as a cost, so it still joined nearby
trunk pins by short Metal3 runs. full_07 makes the lower layers
unavailable to the trunk by routing obstructions instead.

The run was built by ``make`` in a clean clone of the repository, with
``build`` linked to the folder of full_06. Synthesis, floorplan, placement
and the clock tree were not run again, since their content keys were
unchanged (section 2 of ``runs/full_06.rst`` shows that they repeat byte
for byte). The clone was pulled forward as the flow was brought up:
global route and the route stage ran at commit 8a07984 (``make grt``,
``make route``), the ECO stage at commit 827d635, and the retrunk stage
onward at commit 388521d (``make signoff``). The later commits left the
inputs of the earlier stages unchanged, so the stage keys of the final
commit match every stage that the run reused.

2 Route order
=============

The route stage (``flow/route.tcl``) now runs three sessions after global
routing:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Work
   * - access
     - Pin access with every net a signal net, stored in the database.
       Repair and legalisation after the global router's own search moved
       and added cells.
   * - trunk
     - The 365 trunk nets alone. Every other net is held (special, guides
       saved), and routing obstructions cover Metal2 and Metal3 over the
       die except for a window around each trunk pin, 1.5 um beyond the
       pin and parted from every other window halfway between the pins.
       The router is limited to 20 passes. A spacing marker between one
       trunk net and the obstructions alone is accepted; any other stops
       the flow.
   * - signal
     - The signal nets around the held trunk, with the stored access
       points. ``scripts/check_held.tcl`` then shows that all 365 trunk
       nets kept their wires.

A new retrunk stage between the ECO and patch stages (``flow/retrunk.tcl``)
routes again, alone and under the same obstructions but with windows at
its own pins only, every trunk net that ``scripts/check_trunk.py`` fails on
the ECO output, with every other net held. A held net that leaves a
rerouted trunk net no room is named by the router's marker, and the patch
stage routes it again around the held trunk.

2.1 Trials on the global route
------------------------------

Each trial routed the trunk alone on the global route of this run's
inputs (variant r07) and was measured by the trunk check:

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Windows
     - Segments off the rule
     - Length (um)
     - Router markers
   * - none (full_06, trunk routed with the signals)
     - 508
     - 2,733
     - 0
   * - 1.5 um at every pin, overlapping windows joined
     - 120
     - 605.9
     - 0
   * - as above, groups wider than the check's margin narrowed to 0.5 um
     - 26
     - 89.7
     - 3, spacing to the obstructions
   * - as above, windows of different nets parted
     - 6
     - 35.8
     - 0
   * - every two windows parted (the flow)
     - 1
     - 6.0
     - 0

The misses of the second trial all had one form: a Metal3 run from a
load's diode to the load's input across the window of the buffer's output
pin between them, which belongs to another trunk net. The last miss is
``clknet_5_13_0_clk_core_regs``, which runs 6.0 um of Metal3 through the
window of the output pin of ``clkbuf_8_105_0_clk_core_regs`` (another
trunk net) beside its own load pin. Each window is open to every net. The
retrunk stage opens only the windows of the nets that it routes.

2.2 What stopped the flow on the way
------------------------------------

- The first trunk session searched pin access itself with the other nets
  held. It routed to 0 markers and then crashed in the router's write-back
  of access points (``dbITerm::setAccessPoint``). A trial that held the
  trunk through an ECO-style route on the routed database of full_06
  crashed in the same place. Nets are therefore held only in sessions
  that read stored access points (``-no_pin_access``), and the ECO stage
  routes with the trunk unheld.
- The first attempt of this run stopped in the signal step's first antenna
  round: the diodes that repair adds have no stored access point, and the
  router asserted in its pin access data. The signal step now has no
  antenna rounds; the ECO stage repairs antennas.

2.3 DRT-0218 of trial t06
-------------------------

The fourth attempt (trial t06 of patch_01) stopped with DRT-0218 on 275
trunk nets. It was repeated on the final database of full_06, which is
patch_01's. The patch stage had deleted the guides of every net that it
held, so only 5 of the 47,349 signal nets had guides there. Deleting a
net's wire does not mark it for the incremental global route, which
routes only nets whose pins changed or moved, and after it 0 of the 365
trunk nets had guides. ``flow/trunk_guides.tcl`` then drew only the guides
at each pin, which do not join the pins, and the router stopped with
DRT-0218 on 276 nets (t06's 275 among them). The same sequence on the ECO
output of full_06, whose nets all have guides, passed guide processing,
with and without pin access in the first session. Held nets now keep
their guides (``flow/hold.tcl``).

3 Flow figures
==============

The stages' times, on 10 threads (stages up to the clock tree were
reused, section 1):

.. list-table::
   :header-rows: 1

   * - Stage (log)
     - Time
   * - Global route (``5_1_grt``)
     - 1,110 s
   * - Route, access step (``5_2_access``)
     - 204 s
   * - Route, trunk step (``5_2_trunk``)
     - 266 s, 0 markers
   * - Route, signal step (``5_2_route``)
     - 1,162 s, 0 violations; ``check_held`` PASS on 365 trunk nets
   * - ECO stage (``5_4_eco``)
     - 4,168 s
   * - Retrunk stage, first attempt (commit f5f9655)
     - stopped after 20 passes on a Metal4 short between a rerouted trunk
       net and a held signal wire
   * - Retrunk stage (``5_4_retrunk_edit``, ``5_4_retrunk``)
     - 192 s, 345 s; 162 nets, 1 marker (that short), ``check_held``
       PASS on 47,024 held nets
   * - Patch stage (``5_5_patch_edit``, ``5_5_patch``)
     - 298 s, 153 s; 2 nets routed, 0 violations

The trunk check at each stage:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Database
     - Off Metal4/Metal5
     - Under twice the spacing
     - Nets failed
   * - ``6_final.odb`` of full_06
     - 508 (2,733 um)
     - 0 (nearest 0.425 / 0.420 um)
     - 230
   * - ``5_2_trunk.odb`` (trunk step)
     - 1 (6.0 um)
     - 0 (nearest 0.425 / 0.420 um)
     - 1
   * - ``5_3_fillcell.odb`` (signal step)
     - 1 (6.0 um)
     - 24 (nearest 0.216 / 0.275 um)
     - 18
   * - ``5_4_eco.odb`` (ECO stage)
     - 638 (5,558 um)
     - 3 (nearest 0.400 / 0.418 um)
     - 162
   * - ``5_4_trunk.odb`` (retrunk stage)
     - 0
     - 1 (the short, 0 um)
     - 1
   * - ``5_route.odb`` (patch stage)
     - 0
     - 0 (nearest 0.425 / 0.420 um)
     - 0

Two things undid most of the trunk step's result, and the retrunk stage
restored it:

- The signal nets were routed beside the held trunk at only the minimum
  spacing. A held net is special wiring to the router, which carries no
  non-default rule, so the trunk rule's double spacing was not applied to
  it (24 segments, nearest 0.216 um on Metal4).
- The ECO stage routes with the trunk as signal nets. Its incremental
  routes ripped up 162 trunk nets near their markers and routed them again
  on Metal2 and Metal3, since a guide is only a cost (638 segments, more
  than full_06's 508).

ECO stage figures (flow constraints, both corners, extracted capacitance
12% above and below nominal), from ``5_4_eco.log``::

    eco before slow setup        WNS   0.055 ns  TNS    0.000 ns
    eco before slow hold         WNS  -0.015 ns  TNS   -0.027 ns
    eco before fast hold         WNS  -0.069 ns  TNS   -0.249 ns
    eco round1 slow hold         WNS  -0.110 ns  TNS   -0.509 ns
    eco round1 fast hold         WNS  -0.120 ns  TNS   -1.657 ns
    eco: 150 cells added, 48 resized, 0 removed
    eco after  slow setup        WNS   0.104 ns  TNS    0.000 ns
    eco after  slow hold         WNS   0.111 ns  TNS    0.000 ns
    eco after  fast hold         WNS   0.025 ns  TNS    0.000 ns

The retrunk stage routed the 162 failing nets again under obstructions
with windows at their own pins only, and every other net held, so the
router applied the trunk rule's spacing against the held wires. One
short with the held net ``net19817`` was left; the patch stage routed that
net again around the held trunk, together with the net of its antenna
diode (``patch_diode_0``, the same pin as in patch_01). Patch stage
figures, from ``5_5_patch_edit.log`` and ``5_5_patch.log``::

    patch before slow setup WNS   0.009 ns  TNS    0.000 ns
    patch before slow hold  WNS   0.117 ns  TNS    0.000 ns
    patch before fast hold  WNS  -0.006 ns  TNS   -0.006 ns
    patch: 2 nets to route: net19817 u_packer.g_slot\[2\].entry\[65\]
    patch: 0 detailed route violations
    patch after  slow setup WNS   0.009 ns  TNS    0.000 ns
    patch after  fast hold  WNS  -0.006 ns  TNS   -0.006 ns

The retrunk stage moved clock arrivals after the ECO stage's last timing
repair: slow setup fell from +0.104 to +0.009 ns and fast hold from
+0.025 to -0.006 ns in the flow's own view (both corners in one session).
The patch stage sizes only for setup and does not repair hold.


4 Sign-off
==========

The sign-off tool's lines from the same ``make signoff`` (notes left
out), in the order printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  crossings    5 of 5 items passed, 152 s
    FAIL  parasitics   0 of 3 items passed, 156 s
            fail slow_1p08V_125C: 30 of 47186 loaded nets have no or partial
            parasitics (unrouted or open?): balancenet_5423999,
            balancenet_1123956, delaynet_4_clk_core,
            clknet_8_234_0_clk_core_regs, clknet_8_224_0_clk_core_regs and 25 more
    PASS  electrical   19 of 19 items passed, 158 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  corners      12 of 12 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  macros       23 of 23 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 373 s
    PASS  constrained  19 of 19 items passed, 374 s
    PASS  exceptions   3 of 3 items passed, 374 s
    PASS  sdc          23 of 23 items passed, 377 s
    PASS  power        4 of 4 items passed, 691 s
    PASS  gatesim      24 of 24 items passed, 695 s
    PASS  mutants      2 of 2 items passed, 1094 s
    FAIL  routing      4 of 8 items passed, 1185 s
            fail opens: 30 of 47351 signal nets open: clk_core
            (clkbuf_regs_0_clk_core/A on Metal1 at 1160.450 765.245 um does not
            reach port clk_core), balancenet_1123956 (clkbuf_8_65_0_clk_core_regs/A
            on Metal1 at 504.770 965.995 um does not reach balancebuf_1123957/X),
            ... and 25 more
            fail rules/Metal_Spacing/Metal4: 9
            fail rules/Min_Area/Metal4: 26
            fail rules/Min_Area/Metal5: 29
    PASS  ir           2 of 2 items passed, 1465 s
    PASS  rtl          6 of 6 items passed, 1488 s
    FAIL  lvs          13 of 14 items passed, 1832 s
            fail opens: 30 opens: balancenet_1123956 is in 2 pieces, the smallest
            with clkbuf_8_65_0_clk_core_regs/A (499.92, 965.79),
            clknet_8_165_0_clk_core_regs is in 2 pieces, ...,
            clknet_8_14_0_clk_core_regs is in 4 pieces, ... and 25 more
    (drc had not finished when this record was written; its result is not
    known)

The 30 open nets are the nets without full parasitics. The five that the
tool names are trunk nets, and so are the nets of all 64 rule markers
except two signal nets beside trunk wires. ``balancenet_1123956`` was
traced through the stages' databases: in ``5_3_fillcell.odb`` it had a
Metal5 segment from the via stack at its driver's output to the Metal4
drop at ``clkbuf_8_65_0_clk_core_regs/A``; in ``5_4_eco.odb`` that segment
is gone, its end vias stand alone (the two Metal5 minimum-area markers at
494.880 and 504.480 um), and the driver no longer reaches the load. The
ECO stage routes with the trunk as signal nets, and its incremental routes
read back the trunk wires that the route stage had held and attached again.
Why the router dropped the segment was not found, and the other 29 nets
were not traced. In full_06 the ECO stage ended by
routing every trunk net again from scratch, which would have hidden such
damage. The trunk check counts layers, widths and spacing and reads no
connectivity, so it passed on the cut wires.

Setup and hold passed, read from the timing tables of the run
(``timing/func/*/sta.tsv``, register paths): setup +0.009 / +1.935 /
+2.651 ns and hold +0.117 / +0.080 / +0.022 ns at slow / typical / fast.
With 30 clock nets open these figures do not stand for the layout.
``runs/signoff.csv`` was not taken from this run.


5 Own checks
============

In the same ``make signoff``, before the sign-off tool:

- ``make check-trunk``: PASS. 6,343 segments on 365 nets: none off Metal4
  and Metal5 beyond pin access (131.5 um of Metal2 and 624.6 um of Metal3
  pin access), and none under twice the minimum spacing to another net
  (nearest 0.425 um on Metal4 and 0.420 um on Metal5, against 0.420 um).
- ``make check-clock``: PASS, insertion 1.903 ns (limit 2.7), skew
  0.523 ns (limit 0.6), macros 1.380 to 1.496 ns.
- ``make check-utilization``: PASS, 52.83%.
- ``make scan-flush``: PASS, 8 chains of 735 to 736 registers.
- ``make fourstate``: PASS.
- ``make test-own-checks``: PASS, all 9 damaged inputs fail their check,
  among them the new ``trunk_spacing.tcl`` (a VSS strap 0.21 um from a
  trunk wire) and ``held_trunk_only.tcl`` (a trunk net drawn again, with
  only the trunk nets held).

The trunk check reads connectivity nowhere; it did not see the open nets
of section 4.

6 Open
======

- Sign-off fails on the open trunk nets (``signoff/pending``, rows
  parasitics and routing), so there is no release 1.2; release 1.1 stands.
  No release run, ``make read-views`` or integration figures were made from
  this database, and ``views/`` still holds release 1.1's views.
- The cut wires come from the ECO stage's incremental routes, which treat
  the trunk as signal nets. Two ways were not tried: keep the trunk wires
  as FIXED wiring through the ECO stage (the router reads a net with FIXED
  wiring as fixed and does not rip it up), or have the retrunk stage also
  route again every trunk net that is open.
- Signal nets routed beside the held trunk keep only the minimum spacing
  from it (24 segments here), because the router applies no non-default
  rule to held wires. The retrunk stage mended them in this run; a held
  copy widened by the extra spacing would keep them off in the first
  place. Not tried.
- The ECO stage's routes took 162 trunk nets back onto Metal2 and Metal3,
  and the retrunk stage moved clock arrivals after the last timing repair
  (slow setup +0.104 to +0.009 ns in the flow's view).
- DRC had not finished when this record was written. Two of its decks'
  partial reports then held 10 and 55 items, which were not read; the
  check stands in ``signoff/pending`` as not known.
