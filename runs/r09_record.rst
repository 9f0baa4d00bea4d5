r09 recorded whole runs
=======================

Both revisions were run whole with ``--record`` on the layouts of commit
4dcaf56: the base revision as in r06, and the strip revision with the
npc.2 pair of r08 mended by the strip ECO. Each took about 35 minutes, and
both wrote their main figures to ``runs/signoff.csv``.

Strip revision
--------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  crossings    7 of 7 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 341 s
    PASS  frozen       3 of 3 items passed, 352 s
    PASS  rtl          6 of 6 items passed, 354 s
    PASS  placement    4 of 4 items passed, 363 s
    PASS  grid         7 of 7 items passed, 392 s
    PASS  bench        11 of 11 items passed, 412 s
    PASS  parasitics   3 of 3 items passed, 512 s
    PASS  electrical   19 of 19 items passed, 519 s
    PASS  corners      12 of 12 items passed, 519 s
    PASS  slack        48 of 48 items passed, 525 s
    PASS  coverage     3 of 3 items passed, 526 s
    PASS  macros       11 of 11 items passed, 617 s
    PASS  routing      5 of 5 items passed, 656 s
    PASS  exceptions   3 of 3 items passed, 670 s
    PASS  constrained  19 of 19 items passed, 670 s
    PASS  clocks       16 of 16 items passed, 670 s
    PASS  sdc          21 of 21 items passed, 671 s
    PASS  gatesim      14 of 14 items passed, 749 s
    PASS  power        4 of 4 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 884 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  lvs          11 of 11 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 2052 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quagga_lsc_strip: 30 passed; not applicable: rebuilt, levels, faults, record

The strip revision is signed off: DRC found no marker on the mended GDS,
and every other check passed again.

Base revision
-------------

::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row quagga_lsc:record: remove the row
    SIGNOFF FAIL quagga_lsc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the base revision passed, DRC and LVS on the merged GDS
included. The only failure was our own pending row for ``record``, which
must go once nothing fails under it; it was removed, and the whole run
without it (r10) judges the record against the file.
