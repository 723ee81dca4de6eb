.. ===========================================================================
.. full_11.rst    Layout of 6ec777e under the strict antenna deck
.. ===========================================================================

===========
Run full_11
===========

1 Set-up
========

full_11 is ``make gds`` from a clean clone of commit 6ec777e (the layout
signed off as run full_10), with ``build`` linked to an empty folder, on
the 10 threads that the Makefile pins. After it, the strict antenna check
of commit 76e3c20 (``scripts/check_antenna.py``, 4 threads) ran on its
``6_final.gds`` with its ``6_final.odb``. Synthesis to the clock tree ran
from 05:06 to 05:18 UTC. From global routing on, the run shared the
machine with run full_12 at a lower priority and reached GDS at 06:25.

2 Repeatability
===============

The patch stage's figures equal full_10's to the picosecond
(``runs/full_10.rst``, section 3)::

    patch before slow setup WNS  -0.003 ns  TNS   -0.003 ns
    patch after  slow setup WNS   0.080 ns  TNS    0.000 ns
    patch after  slow hold  WNS   0.076 ns  TNS    0.000 ns
    patch after  fast hold  WNS   0.030 ns  TNS    0.000 ns

The ECO stage's antenna rounds ended at 0 nets over their ratio, and the
patch stage left no gate pin over its ratio, by ``check_antennas``.

3 Strict antenna deck
=====================

The deck counts a diode or a driver only from the metal that joins it, and
reads the GDS flat, with the metal and gates inside the SRAM macros. It
took 11 minutes. Its summary lines::

    check_antenna: FAIL Ant.b_Metal3 275.6 against 200 at (1090.74, 677.56)
                   u_active_lists.pointer_memory.u_macro (a gate inside the macro)
    check_antenna: FAIL Ant.b_Metal3 246.3 against 200 at (389.20, 1277.99)
                   u_flow_engine.qos_memory.u_macro (a gate inside the macro)
    check_antenna: FAIL Ant.b_Metal3 228.6 against 200 at (391.73, 99.58)
                   u_req_intake.request_memory.u_macro (a gate inside the macro)
    check_antenna: 50 markers on 10 gates: 6 fail, 4 stand (metal ratio up to 220)
    check_antenna: FAIL, 6 gates

Each failing figure is carried by two gate shapes 1.6 um apart, so the six
failing gates lie behind three SRAM inputs, one in each of the pointer,
QoS and request memories. Four more gate shapes, two in the pointer memory
at 201.3 and two in the QoS memory at 200.8, stand within 1.1 times the
limit. No gate outside a macro broke the rule. Each of the ten is first
over the limit at Metal3, so no diffusion joins its net through Metal1 to
Metal3.

The sign-off tool's antenna check, which judges ``check_antennas`` on the
routed wires with the SRAMs' abstracts, passed this layout in run full_10.
Run full_12 puts diodes at the SRAM pins.
