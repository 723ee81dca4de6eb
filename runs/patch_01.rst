.. ===========================================================================
.. patch_01.rst    Patch stage on the ECO output of run full_05
.. ===========================================================================

=======================
Run patch_01
=======================

1 Set-up
========

patch_01 is run full_05 with the new patch stage (``make patch``, commits
459bd84 and 440578c) between the ECO stage and the final stage. Every stage
up to the ECO stage kept its content key, so the stage read full_05's ECO
output (``5_4_eco.odb``, byte for byte the database that full_05 signed
off) and ``make`` ran the patch stage, the final stage and the views on 8
threads in ``build/`` of the main checkout. The sign-off run and the own
checks are in section 4.

2 Why a patch stage
===================

full_05 missed setup at the slow corner by 0.100 ns on two packer
endpoints and kept one net at an antenna ratio of 200.81 against 200
(``runs/full_05.rst``, sections 4 and 6). A sizing stage after the ECO
stage met setup there, but its detailed route of four nets took 790 s,
reran the router's passes over the whole block, moved clock trunk wires and
broke hold at both corners (-0.114 ns slow, -0.064 ns fast).

Reading the router's database interface (its reader and its write-back)
gave the cause and the way round it:

- A net marked special is read as fixed special wiring: the router neither
  routes it nor rips it up, and keeps its shapes as obstacles.
- The write-back destroys the stored wire of every net that it does not
  route itself, unless that wire is of type FIXED.
- A special shape of type NONE is extended by half a width at both ends.

The patch stage therefore copies every other routed net's wire as special
shapes of type COREWIRE (taken as drawn), detaches the net's own wire and
marks the net special; after the route it deletes the copies, clears the
special mark and attaches the wire again. ``scripts/check_held.tcl``
then compares every signal net's wire, shape by shape, between the
stage's input and output.

3 Patch stage
=============

3.1 Trial p05
-------------

The stage was brought up on a copy of the ECO output (variant p05). What
each attempt showed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Attempt
     - Result
   * - Held nets special, wires attached, guides kept
     - stopped with DRT-0218 (guide not connected to design) on the
       held nets' guides; their guides are now deleted
   * - Shapes copied as type NONE
     - 16 violations in the first pass, 2 Metal2 spacing markers that
       stayed through 20 passes between routed and held nets; the held
       shapes were half a width too long at both ends
   * - Shapes as COREWIRE, pin access in the same session
     - the router kept the design that it had read for pin access, so
       every net was routed as a signal net (510 markers in the first pass,
       3.5 m of wire); stopped
   * - Pin access in a first session, route in a second
     - 5 nets routed in 30 s, 0 violations, setup +0.166 ns at slow;
       the in-session wire comparison then compared SWIG pointers and
       flagged every net, so it became ``scripts/check_held.tcl``
       (PASS on p05: 47,179 held nets unchanged)

3.2 Run on the main database
----------------------------

Flow figures (slow and fast corners loaded together, extracted
capacitance 12% above and below nominal, flow constraints), from
``5_5_patch_edit.log``, ``5_5_patch.log`` and ``5_5_patch_held.log``::

    patch before slow setup WNS  -0.100 ns  TNS   -0.199 ns
    patch before slow hold  WNS   0.168 ns  TNS    0.000 ns
    patch before fast hold  WNS   0.028 ns  TNS    0.000 ns
    patch: 1 gate pins over their antenna ratio: {{u_packer.g_slot\[2\].entry\[65\]} _45390_/B1}
    patch: diode patch_diode_0 on u_packer.g_slot\[2\].entry\[65\] beside _45390_/B1
    patch: 2 cells resized: _38173_ place17534
    patch: 5 nets to route: _09806_ net17533 net17777 u_packer.arrival_value\[32\] u_packer.g_slot\[2\].entry\[65\]
    Took 230 seconds: pin_access
    patch: 47179 nets held, 311961 wire shapes and 331618 vias copied
    Took 38 seconds: detailed_route -no_pin_access ...
    patch: 0 detailed route violations
    patch: 0 gate pins over their antenna ratio after the patch:
    patch after  slow setup WNS   0.166 ns  TNS    0.000 ns
    patch after  slow hold  WNS   0.168 ns  TNS    0.000 ns
    patch after  fast hold  WNS   0.028 ns  TNS    0.000 ns
    check_held: PASS, 47179 held nets kept their wires, 5 nets routed

The resizer took ``_38173_`` from ``inv_2`` to ``inv_4`` and
``place17534`` from ``buf_2`` to ``buf_4``, in place. The diode went to
the site beside ``_45390_``. The stage took 365 s for the edit session
and 174 s for the route session; the final stage and the views followed.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - full_05 ECO output
     - patch_01
   * - Setup, slow
     - -0.100 ns, 3 endpoints
     - +0.166 ns
   * - Hold, slow / fast
     - +0.168 / +0.028 ns
     - +0.168 / +0.028 ns
   * - Gate pins over their antenna ratio
     - 1
     - 0
   * - Nets routed
     - (ECO stage: 348 nets and 365 trunk nets)
     - 5; 47,179 held unchanged
   * - Detailed route time
     - 790 s for 4 nets (sizing trial)
     - 38 s for 5 nets

4 Sign-off
==========

``make signoff`` (commit 50076ee, with the views written again from this
database and the setup and antenna rows taken off ``signoff/pending``) ran
the own checks and then the sign-off tool with ``--record -j 8`` on the
final database; a release run (``--release -j 6``) ran beside it. The
recording run reported (notes left out)::

    PASS  antenna      1 of 1 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 251 s
    PASS  electrical   19 of 19 items passed, 252 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 848 s
    PASS  power        4 of 4 items passed, 856 s
    PASS  clocks       16 of 16 items passed, 916 s
    PASS  routing      6 of 6 items passed, 1157 s
    PASS  ir           2 of 2 items passed, 1634 s
    PASS  lvs          14 of 14 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 5129 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ussch: 30 passed; not applicable: frozen, levels, faults, record

The other 19 checks (lock, rebuilt, design, size, bench, structure,
placement, grid, crossings, equiv, coverage, corners, macros, exceptions,
constrained, sdc, mutants, rtl, goals) passed as well. ``make signoff``
itself exits 1, because the own trunk check fails (below).

Sign-off's figures, against full_05:

.. list-table::
   :header-rows: 1

   * - Figure
     - full_05
     - patch_01
   * - Setup, slow / typical / fast (ns)
     - -0.0997 / +1.896 / +2.615
     - +0.166 / +1.896 / +2.615
   * - Worst setup path at slow
     - ``u_packer.u_capacity.rdata[49]`` to ``g_slot[8].entry[66]``
     - the same path
   * - Hold, slow / typical / fast (ns)
     - +0.168 / +0.126 / +0.050
     - +0.168 / +0.126 / +0.050
   * - Antenna
     - 1 net at 200.81
     - none over its ratio
   * - Clock-pin slew; clock skew at slow
     - 50 ps; not quoted
     - 50 ps; 0.479 ns
   * - Power, typical workload
     - 72.11 mW
     - 72.11 mW
   * - IR drop, VDD
     - 0.072%
     - 0.072% (0.868 mV)
   * - Placed cells, utilization
     - 49,090, 52.83%
     - 49,091, 52.83%
   * - DRC, LVS, routing
     - clean
     - clean

Own checks in the same ``make signoff``: the clock check passes
(insertion 2.183 ns, skew 0.491 ns, the same as full_05, as every clock
wire was held), utilization 52.83%, scan flush (8 chains of 735 to 736),
the four-state run and the checks' damaged cases (7 of 7, among them
``held_clock_wire_rerouted.tcl``) pass. The trunk check fails on 508 of
7,503 segments, as in full_05. ``make read-views`` at slow, typical and
fast: 0 abstract faults, 0 figures missing, 0 beyond 0.010 ns;
``make integration-figures`` gave full_05's figures.

The release run beside it passed the same 30 checks (DRC in 2,057 s) and
failed ``record`` alone, since it compared its setup slack (+0.1663 ns)
with full_05's recorded -0.0997 ns; the recording run wrote patch_01's
figures to ``runs/signoff.csv`` after it. The release run that followed is
in ``runs/release_1.1.rst``.

5 Trunk reroute with the other wires held (trial t06)
=====================================================

A fourth attempt at the trunk rule (``signoff/pending``, check_trunk) reused
the held route on the patch_01 database, with a scratch script that is not
part of the flow: the 365 trunk nets lost their wires and were routed
globally again, their guides were lifted by ``flow/trunk_guides.tcl``
(894 lower guides lifted, 18,451 pin guides), pin access ran (280 s), and a
second session held every other net and ran the detailed router. It never
routed:

- with the routing layers limited to Metal4 and Metal5, the router refused
  ``-bottom_routing_layer`` (DRT-0509), and with ``set_routing_layers
  -signal Metal4-Metal5`` it stopped on every trunk net with DRT-0218
  (guide not connected to design), since the pin guides below Metal4 fall
  outside the routing layers;
- with the layers left as in the flow, it stopped with DRT-0218 on the
  trunk nets as well, with and without the guides drawn again in the route
  session.

The trunk nets' guides as read back from the database do not reach their
pins in the router's eyes; why was not found. The trunk check stays at 508
segments.
