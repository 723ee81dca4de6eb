.. ===========================================================================
.. full_12.rst    SRAM diodes and patch-stage antenna buffers, first layout
.. ===========================================================================

===========
Run full_12
===========

1 Set-up
========

full_12 starts from run full_11's build folder after the clock tree
(``4_cts.odb`` and every stage before it, unchanged) and runs global
routing to GDS on 10 threads with the SRAM diodes of commit e208998. Its
patch stage ran twice on the same retrunk output: first with the patch
stage of 6ec777e, then with the antenna buffers of commit 83e4350, after
which the final stage, the views, the strict antenna check of commit
76e3c20 and the sign-off tool (``-j 10``, no ``--record``) ran on the
result. Global routing started at 05:19 UTC and the second patch stage
ended at 06:28.

2 SRAM diodes
=============

The pre-route step placed and legalised the new cells::

    route_setup: 1442 diodes at trunk loads
    route_setup: 1982 diodes at SRAM inputs, 251 at gates that SRAM outputs drive
    max displacement           33.1 u

Global routing ended with no overflow. Its wirelength rose from
4,353,084 um (full_11) to 4,373,301 um, and the signal step of the route
stage took 566 s against 428 s, with no violation in either. The ECO
stage's antenna rounds ended with one net over its ratio, which the patch
stage's diode mended.

3 Patch stage
=============

In the first patch stage, ``net18479`` was a net that the retrunk stage
named, so it was routed again around the trunk with a diode beside each of
its three gate pins. The route joined the diode at the D pin of
``u_packer.g_slot[13].entry[11]`` on Metal3, and the pin came out at 244
against 200 on Metal2 by ``check_antennas``. The stage has no second
route, so the layout would have failed the sign-off tool's antenna check.
The strict antenna deck found the same pin and nothing else::

    check_antenna: FAIL Ant.b_Metal2 244.9 against 200 at (2219.69, 750.50)
                   u_packer.g_slot\[13\].entry\[11\]$_DFF_P_
    check_antenna: 12 markers on 2 gates: 2 fail, 0 stand (metal ratio up to 220)

No marker lay inside a macro or on an SRAM net. In the second patch stage
each protected pin gets an ``sg13g2_buf_8`` beside its cell and the diode
beside the buffer::

    patch before slow setup WNS  -0.096 ns  TNS   -0.320 ns
    patch: 3 cells resized: _44423_ place17708 place21914
    patch: 4 antenna buffers added
    patch: 30 nets to route
    patch: 0 detailed route violations
    patch: 0 gate pins over their antenna ratio after the patch
    patch after  slow setup WNS   0.015 ns  TNS    0.000 ns
    patch after  slow hold  WNS   0.083 ns  TNS    0.000 ns
    patch after  fast hold  WNS   0.034 ns  TNS    0.000 ns

``check_held`` passed on the 47,000 held nets. The slow setup margin is
thinner than full_11's (+0.080 ns). The worst path runs from
``u_flow_engine.init_done`` through three of the ECO stage's hold delay
cells to ``A_ADDR[0]`` of the state B memory.

4 Checks on the second layout
=============================

The strict antenna deck (``make check-antenna``, 4 threads) found no
marker::

    check_antenna: 0 markers on 0 gates: 0 fail, 0 stand (metal ratio up to 220)
    check_antenna: PASS

The sign-off tool (``signoff run signoff/ussch.toml -j 10``, views from
``make views update-views`` on this layout, ``signoff/pending`` holding
the antenna row) gave **SIGNOFF PASS** with 31 checks passed (not
applicable: frozen, levels, faults). DRC took 2,160 s. Its antenna check
noted that nothing failed under the pending row. Figures from its
``report.json`` are given below against run full_10.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - full_10
     - full_12
   * - Setup slow / typical / fast (ns)
     - +0.080 / +1.939 / +2.699
     - +0.015 / +1.932 / +2.696
   * - Hold slow / typical / fast (ns)
     - +0.076 / +0.049 / +0.036
     - +0.083 / +0.052 / +0.034
   * - Placed cells, utilization
     - 48,977, 52.77%
     - 51,218, 53.15%
   * - Clock skew, port skew (ns)
     - 0.521, 0.141
     - 0.530, 0.139
   * - Power (mW), IR drop
     - 71.21, 0.069%
     - 71.23, 0.069%

The own checks other than the antenna deck did not run on this layout.
``make integration-figures`` and ``make read-views`` at the three corners
ran on it for the integration notes (read-views: 0 faults, 0 missing,
0 beyond 10 ps at every corner).
