.. ===========================================================================
.. release_1.0.rst    Release 1.0 of the ussch block
.. ===========================================================================

=============
Release 1.0
=============

1 Database
==========

Release 1.0 is the commit tagged ``v1.0``. Its database is the final
database of run full_05 (``runs/full_05.rst``), built by the flow of
commit eb84cd6: the placement of full_04, the clock tree with branch
buffers every 300 um, routing, the ECO stage with the trunk reroute, and
the final stage. The views in ``views/`` were written from it by ``make
views update-views``. It is not signed off.

2 Release run
=============

``signoff run signoff/ussch.toml --release`` ran on the database while
``make signoff`` made its recording run of the same database; the release
run printed (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    FAIL  antenna      0 of 1 items passed, 142 s
            fail nets: 1 nets break an antenna rule: u_packer.g_slot[2].entry[65] on Metal2 at _45390_/B1 (ratio 200.81, at most 200.00)
    FAIL  slack        35 of 36 items passed, 311 s
            fail setup/func/slow_1p08V_125C: -0.099732 ns (at least 0), u_packer.u_capacity.rdata[49]$_DFF_P_/Q to u_packer.g_slot[8].entry[66]$_DFF_P_/D; 2 of 12172 endpoints miss, by 0.1987 ns in all [open: ...]
    PASS  drc          3 of 3 items passed, 1985 s
    PASS  routing      6 of 6 items passed, 1234 s
    PASS  lvs          14 of 14 items passed, 2485 s
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 72.11, recorded as 76.694 (within 1.53)
    SIGNOFF FAIL ussch (not signed off): 28 passed; failed: antenna, slack, record; not applicable: frozen, levels, faults

With ``--release`` a pending row does not turn a failure into an open
item, so the setup miss counts as failed. The record failure compares the
power with the figure that ``runs/signoff.csv`` held from run full_04 when
the release run started; the recording run of ``make signoff`` wrote
full_05's figures there. The 28 passed checks are lock, rebuilt, design,
size, structure, bench, placement, crossings, equiv, coverage, grid,
parasitics, electrical, corners, macros, exceptions, constrained, clocks,
sdc, gatesim, power, mutants, routing, drc, rtl, ir, lvs and goals.

3 Own checks
============

``make signoff`` ran the own checks before the sign-off tool::

    check_trunk: 365 trunk nets, 7503 segments, listed in build/flow/reports/ihp-sg13g2/ussch/base/clock_trunk.tsv
    check_trunk:   Metal2    FAIL            385.9 um
    check_trunk:   Metal2    pin access     1338.2 um
    check_trunk:   Metal3    FAIL           2347.2 um
    check_trunk:   Metal3    pin access     1097.1 um
    check_trunk:   Metal4    ok            61772.8 um
    check_trunk:   Metal5    ok            63047.0 um
    check_trunk: FAIL, 508 segments off Metal4 and Metal5 or under twice the minimum width
    scan_flush: PASS, 8 chains of 735 to 736 registers shift in 6_final.odb
    check_clock:   insertion delay 2.183 ns (limit 2.7), skew 0.491 ns (limit 0.6)
    check_clock: PASS
    check_placed: utilization 52.83% (cells and macros over the core) against 52% +/- 2 points
    fourstate: PASS
    test_own_checks: FAIL clock_leaf_delayed.tcl exit 1, 'driven by sg13g2_dlygate4sd3_1' not seen
    test_own_checks: FAIL, 1 of 5 cases

The clock case failed only on its expected text: the check failed the
damaged database on skew (0.713 ns) where the case expected the insertion
limit. The case now expects the skew failure, a second case delays the
first two tree levels to fail the insertion limit, and ``make
test-own-checks OWN_CASES=clock`` passes both. The other kinds were not run
again.

The trunk listing begins (``build/flow/reports/ihp-sg13g2/ussch/base/clock_trunk.tsv``,
tab-separated, here with spaces)::

    net       layer   x0_um     y0_um    x1_um     y1_um    length_um  width_um  status
    clk_core  Metal5  1004.460  431.560  1004.860  432.380  0.820      0.400     ok
    clk_core  Metal5  856.120   431.980  1004.860  432.380  148.740    0.400     ok
    clk_core  Metal2  1172.540  432.500  1173.220  432.700  0.680      0.200     pin access
    clk_core  Metal2  1172.540  427.040  1172.740  431.020  3.980      0.200     FAIL
    clk_core  Metal4  1172.440  426.940  1172.840  429.440  2.500      0.400     ok
    clk_core  Metal3  1159.600  428.720  1160.260  428.920  0.660      0.200     FAIL

4 Views read back
=================

``make read-views`` at each corner (models from this database)::

    slow: read_views: 0 abstract faults, 0 figures missing, 0 beyond 0.010 ns
    typ:  read_views: 0 abstract faults, 0 figures missing, 0 beyond 0.010 ns
    fast: read_views: 0 abstract faults, 0 figures missing, 0 beyond 0.010 ns

The largest setup and hold difference between model and block was
0.000 ns and the largest clock-to-output difference 0.001 ns at every
corner. The models' early clock-to-output lies above the block's by 0.160
to 0.528 ns (slow), 0.067 to 0.243 ns (typical) and 0.046 to 0.179 ns
(fast); the integration notes state this.

5 Open items
============

Each stands in ``signoff/pending`` with its figure and cause:

* setup at the slow corner, -0.100 ns on two packer endpoints;
* one net at an antenna ratio of 200.81 on Metal2 against 200;
* the trunk rule, 508 segments on Metal2 and Metal3 beyond pin access.
