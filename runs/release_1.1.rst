.. ===========================================================================
.. release_1.1.rst    Release 1.1 of the ussch block
.. ===========================================================================

=============
Release 1.1
=============

1 Database
==========

Release 1.1 is the commit tagged ``v1.1``. Its database is the final
database of run patch_01 (``runs/patch_01.rst``): run full_05's database
through its ECO stage, then the patch stage of commit 440578c (two cells
sized up, one antenna diode, five nets routed with every other wire held)
and the final stage. The views in ``views/`` were written from it by
``make views update-views`` (commit 50076ee). It is signed off.

2 Release run
=============

``signoff run signoff/ussch.toml --release -j 8`` ran on the database
after the recording run of ``make signoff`` had written patch_01's
figures to ``runs/signoff.csv`` (commit 4820644); with ``--release`` an
open item fails. It printed (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        16 of 16 items passed, 34 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  crossings    5 of 5 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  electrical   19 of 19 items passed, 220 s
    PASS  parasitics   3 of 3 items passed, 221 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  corners      12 of 12 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 437 s
    PASS  constrained  19 of 19 items passed, 437 s
    PASS  exceptions   3 of 3 items passed, 437 s
    PASS  sdc          23 of 23 items passed, 439 s
    PASS  gatesim      24 of 24 items passed, 810 s
    PASS  power        4 of 4 items passed, 1085 s
    PASS  macros       23 of 23 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1247 s
    PASS  routing      6 of 6 items passed, 1317 s
    PASS  rtl          6 of 6 items passed, 1484 s
    PASS  ir           2 of 2 items passed, 1543 s
    PASS  lvs          14 of 14 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 1891 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ussch: 31 passed; not applicable: frozen, levels, faults

An earlier release run on the same database, started beside the recording
run, passed the same checks and failed ``record`` alone: it compared its
setup slack (+0.1663 ns) with full_05's figure (-0.0997 ns), which
``runs/signoff.csv`` still held.

3 Own checks and what is open
=============================

The own checks of ``make signoff`` on this database are in
``runs/patch_01.rst``, section 4: clock, utilization, scan flush,
four-state and the damaged cases pass; the trunk check fails on 508 of
7,503 segments (2,733 um on Metal2 and Metal3 beyond pin access). That
miss stands in ``signoff/pending`` with its cause and four attempts.

The stages up to the ECO stage come from run full_05, which ran them on 10
threads; ``make`` from a clean checkout runs them on 8 (``NUM_CORES``), and
the router's results repeat only at a fixed thread count, so a rebuild
from a clean checkout has not been shown to give this database. That run
(about four hours of flow and one and a half of sign-off on 8 threads) was
not made.
