.. ===========================================================================
.. index.rst    Flow runs of the ussch block
.. ===========================================================================

==========
Flow runs
==========

1 Runs
======

Each row is one flow run on the full RTL. Slack is taken at the slow corner
with the grade's derates in functional mode, hold at the slow and fast
corners, each in its own session (``make report``). Overflow is the global
router's, area is the placed cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 16 10 8 18

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `place_01 <place_01.rst>`_
     - detailed placement
     - -1.09
     - -63.75
     - -0.60 / -0.25
     - 0
     - not routed
     - 0.719
   * - `route_01 <route_01.rst>`_
     - global route, failed (GRT-0116)
     - -0.48 after the tree
     - not read
     - +0.05 (flow)
     - 67 cells
     - not routed
     - not read
   * - `full_01 <full_01.rst>`_
     - GDS and full sign-off
     - -0.357
     - -6.327
     - -0.067 / met
     - 0
     - 0 (router), DRC pass
     - 0.738
   * - `full_02 <full_02.rst>`_
     - GDS, flow report only
     - -0.61 (flow)
     - -23.23 (flow)
     - -0.17 (flow, both corners)
     - 0
     - 0 (router)
     - 0.749
   * - `full_03 <full_03.rst>`_
     - GDS and full sign-off
     - +0.073
     - 0
     - met / -0.013
     - 0
     - 0 (router), DRC pass
     - 0.787
   * - `full_04 <full_04.rst>`_
     - GDS, ECO stage, sign-off; 110 clock nets open
     - +0.064
     - 0
     - +0.104 / +0.039
     - 0
     - 0 (router), DRC 209 markers
     - 0.828
   * - `full_04 e05 <full_04.rst>`_
     - trunk reroute on the ECO output, GDS, sign-off in part
     - +0.042
     - 0
     - +0.122 / +0.059
     - 0
     - 0 (router), routing and DRC clean
     - 0.828
   * - `full_05 <full_05.rst>`_
     - GDS, ECO stage with trunk reroute, full sign-off; release 1.0
     - -0.100
     - -0.199
     - +0.168 / +0.050
     - 0
     - 0 (router), DRC and LVS clean
     - 0.811
   * - `patch_01 <patch_01.rst>`_
     - full_05 with the patch stage, GDS, full sign-off: SIGNOFF PASS;
       release 1.1
     - +0.166
     - 0
     - +0.168 / +0.050
     - 0
     - 0 (router), DRC and LVS clean
     - 0.811
   * - `full_06 <full_06.rst>`_
     - ``make signoff`` from a clean checkout: every database the same as
       patch_01's; SIGNOFF PASS
     - +0.166
     - 0
     - +0.168 / +0.050
     - 0
     - 0 (router), DRC and LVS clean
     - 0.811
   * - `full_07 <full_07.rst>`_
     - trunk routed first, retrunk stage; GDS, full sign-off: SIGNOFF
       FAIL on 30 open trunk nets; trunk check passes
     - +0.009
     - 0
     - +0.117 / +0.022
     - 0
     - 0 (router); 30 open nets and 64 markers in sign-off's routing
       check, LVS fails on the opens; DRC not finished
     - 0.811

   * - `full_08 <full_08.rst>`_
     - pass-2 mend and trunk net set, ``make signoff`` from a clean
       checkout; SIGNOFF FAIL on 8 spacing markers at held nets' patches
     - +0.089
     - 0
     - +0.076 / +0.036
     - 0
     - 0 (router); 8 spacing markers in sign-off's routing check, DRC 9
     - 0.809
   * - `full_09 <full_09.rst>`_
     - held nets with their patch rectangles; SIGNOFF FAIL on one antenna
       ratio; trunk check fails one Metal5 spacing segment
     - +0.080
     - 0
     - +0.076 / +0.036
     - 0
     - 0 (router), routing and DRC clean
     - 0.809
   * - `full_10 <full_10.rst>`_
     - pass-2 mend and trunk net set, ``make signoff`` from a clean
       checkout of 56abb16; SIGNOFF PASS, every own check passes
     - +0.080
     - 0
     - +0.076 / +0.036
     - 0
     - 0 (router), DRC and LVS clean
     - 0.809
   * - `full_11 <full_11.rst>`_
     - ``make gds`` of 6ec777e; the strict antenna deck finds three SRAM
       inputs at 228.6 to 275.6 against 200
     - +0.080 (flow)
     - 0
     - +0.076 / +0.030 (flow)
     - 0
     - 0 (router), DRC not run
     - 0.809
   * - `full_12 <full_12.rst>`_
     - SRAM diodes and patch-stage antenna buffers from full_11's clock
       tree; SIGNOFF PASS, no strict antenna marker
     - +0.015
     - 0
     - +0.083 / +0.034
     - 0
     - 0 (router), DRC and LVS clean
     - 0.821
   * - `full_13 <full_13.rst>`_
     - SRAM diodes and patch-stage antenna buffers, ``make signoff`` from
       a clean checkout of 83e4350; SIGNOFF PASS, every own check passes
     - +0.015
     - 0
     - +0.083 / +0.034
     - 0
     - 0 (router), DRC and LVS clean
     - 0.821


2 Pictures
==========

``runs/pictures`` holds pictures generated from the runs' databases. Each
``RUN_layout.png`` is drawn from that run's final GDS by
``scripts/layout_picture.py`` with the platform's layer colours::

    $PYTHON_EXE scripts/layout_picture.py \
        build/flow/results/ihp-sg13g2/ussch/base/6_final.gds \
        $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp runs/pictures/RUN_layout.png
