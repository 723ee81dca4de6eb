.. ===========================================================================
.. full_03.rst    Review-case RTL through GDS and full sign-off
.. ===========================================================================

=======================
Run full_03
=======================

1 Set-up
========

full_03 is the first full pass of the RTL that carries the six findings of
the second plan review (commits bf97ce3 and 8032d5e), with the clock-stage
changes of commit e191f56 and the whole-pin trunk guides of the commit
after it. It ran from synthesis to GDS in ``build/`` of the main checkout on
4 and 6 threads, and was then judged by the full sign-off run
(``signoff run signoff/ussch.toml --record -j 8``) and the project's own
checks (``make check-trunk check-clock check-utilization scan-flush
test-own-checks``, ``scripts/fourstate.py``).

2 Flow
======

Placement gave +0.03 ns of setup at the slow corner. After the tree, the
macro skew step of ``flow/post_cts.tcl`` removed 39 delay buffers that
served SRAM clock pins alone, and post-tree setup went from -0.50 to
+0.01 ns::

    post_cts: u_flow_engine.state_a_memory.u_macro input minus output slack 0.386 ns
    post_cts: u_req_intake.request_memory.u_macro input minus output slack 1.373 ns
    post_cts: 39 macro delay buffers removed
    worst slack max 0.01

Global routing had no overflow (27.4% of the derated resources used).
Detailed routing ended with 0 violations after one antenna round (168
diodes in all). The flow's final report, both corners in one session,
gave setup +0.138 ns, hold -0.054 ns, 49 transition and 2 capacitance
misses.

3 Sign-off
==========

The sign-off run took about 80 minutes on 8 jobs, most of it in DRC
(4,413 s). It passed 26 checks, among them setup at every mode and corner, hold at the
slow and typical corners, structure, crossings (with the timestamp valid
bit declared as a synchronizer), equivalence, the bench on the RTL and on
the routed netlist, coverage, mutants, power, IR drop, routing, DRC and
LVS::

    slack setup/func/slow_1p08V_125C | 0.072891 ns (at least 0), u_flow_engine.qos_memory.u_macro/A_DOUT[20] to u_flow_engine.qos_memory.rdata[20]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C | -0.01266 ns (at least 0), u_cfg_port.payload_low[30]$_DFFE_PP_/Q to u_flow_engine.qos_memory.u_macro/A_DIN[30]; 2 of 12167 endpoints miss
    ir drop/VDD | 0.049417 % (at most 3), 0.593 mV
    drc deck | ran 862 KLayout rules
    mutants all | 90 % (at least 85), 27 of 30 caught
    SIGNOFF FAIL ussch (not signed off): 26 passed; failed: slack, record; open: clocks, electrical

The two failures were the fast-corner hold miss, which had no pending row,
and three stale pending rows of full_01 (setup and hold at the slow corner,
and the record), which the tool asks to remove. The rows are updated, and
``runs/signoff.csv`` now holds the 15 figures of this run. Open items:

* transition: 95 pins up to 1.372 ns, on placement buffers with long
  wires and on the enables of the packer's clock gates;
* capacitance: five SRAM outputs up to 78.9 fF against 64 fF (state B
  macro A_DOUT[14]);
* clock-pin slew at the typical corner: 245 ps on 3 of 5,887 pins against
  the tool's 150 ps.

Nothing repairs transition, capacitance or hold after routing yet. With
the pending rows updated, a second run of the slack, clocks, electrical and
record checks alone (``--only``) gave OPEN for the first three and PASS for
the record.

4 Own checks
============

The scan shift simulation now holds ``scan_mode`` high and opens two
capture windows with no clock edge, and it passed with chains of 735 and
736 registers. Utilization passed at 53.83% (limit 52% +/- 2). The
four-state run and the damaged inputs of the own checks passed.

The trunk check failed on 194 segments (961 um on Metal2 and Metal3, 1.3%
of the trunk's 74,000 um). The longest are Metal3 runs of 12 to 39 um
between two leaf-buffer pins on one row, where the router left the guides,
and links to antenna diodes that the global router placed on trunk nets.

The clock check failed on skew::

    check_clock:   latest    2.584 ns at u_packer.g_slot[2].entry[66]$_DFF_P_/CLK
    check_clock:   earliest  1.310 ns at u_req_intake.request_memory.u_macro/A_CLK
    check_clock:   macros    1.310 to  2.277 ns
    check_clock:   insertion delay 2.584 ns (limit 2.7), skew 1.274 ns (limit 0.6)

The registers alone span 2.106 to 2.584 ns (0.478 ns). The macro skew step
kept removing delay buffers while a macro's input slack exceeded its
output slack, so the request FIFO and the capacity table, whose outputs
already had 1.9 and 1.8 ns to spare, moved up to 0.8 ns ahead of the
earliest register. The step must also stop once a macro's output slack is
sufficient and keep every macro within the skew window of the registers.

5 Comparison
============

The figures below compare the three full passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_01
     - full_02
     - full_03
   * - Setup, slow (ns)
     - -0.357
     - -0.61 (flow)
     - +0.073
   * - Hold, slow / fast (ns)
     - -0.067 / met
     - -0.17 (flow)
     - met / -0.013
   * - Transition misses (pins, worst ns)
     - 47, 1.206
     - 35 (flow)
     - 95, 1.372
   * - Capacitance misses (pins, worst fF)
     - 4, 76.1
     - 2 (flow)
     - 5, 78.9
   * - Fanout over 8
     - 1 (32)
     - 0
     - 0
   * - Clock-pin slew at typical (ps, pins)
     - 198, 1
     - not run
     - 245, 3
   * - Trunk segments off Metal4/5
     - 331
     - 100
     - 194
   * - Skew, own check (ns)
     - 0.466
     - not run
     - 1.274
   * - Utilization, final
     - 54.85%
     - not run
     - 53.83%
