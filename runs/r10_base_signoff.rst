r10 base revision, whole sign-off
=================================

The base revision was run whole again on the layout of commit 86f5d52
(unchanged since r06), with the pending row for ``record`` removed, so that
the record check compared the figures with ``runs/signoff.csv`` from r09.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  crossings    7 of 7 items passed, 143 s
    PASS  placement    4 of 4 items passed, 260 s
    PASS  rtl          6 of 6 items passed, 298 s
    PASS  antenna      1 of 1 items passed, 323 s
    PASS  bench        11 of 11 items passed, 338 s
    PASS  grid         7 of 7 items passed, 347 s
    PASS  parasitics   3 of 3 items passed, 360 s
    PASS  corners      12 of 12 items passed, 380 s
    PASS  electrical   19 of 19 items passed, 380 s
    PASS  slack        48 of 48 items passed, 387 s
    PASS  coverage     3 of 3 items passed, 405 s
    PASS  macros       11 of 11 items passed, 479 s
    PASS  exceptions   3 of 3 items passed, 496 s
    PASS  constrained  19 of 19 items passed, 496 s
    PASS  clocks       16 of 16 items passed, 496 s
    PASS  sdc          21 of 21 items passed, 497 s
    PASS  gatesim      14 of 14 items passed, 499 s
    PASS  power        4 of 4 items passed, 536 s
    PASS  routing      5 of 5 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 636 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  lvs          11 of 11 items passed, 900 s
    PASS  drc          3 of 3 items passed, 1606 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS quagga_lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

With r09's strip run, both revisions have passed the whole sign-off.
