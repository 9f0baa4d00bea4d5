r21 release run of release 1.3
==============================

Run r21 is the release run of commit 49f357e, which holds the metal-only
change of release 1.3 with the 1.3 bench. It ran in a fresh clone with an
empty build folder, with no other sign-off beside ``make signoff``. The
release bars, the views, the reports and CI (in another clone) ran after
it::

    make signoff SIGNOFF_FLAGS=--record THREADS=8
    signoff run signoff/quagga_lsc_strip_metal.toml --release -j 7 --out build/signoff-release/quagga_lsc_strip_metal
    make handoff THREADS=4
    make report-paths report-clock-tree REPORT_REVISIONS="spare metal"

Build
-----

``make signoff`` synthesized the RTL, built the base and strip revisions,
the patched copy of release 1.1, both mask revisions and the spare
revision, and then the 1.3 copy, its synthesis and the metal-only revision.
The five older final DEFs came out identical to r19's (MD5 367d29f2,
e70619f2, f0f07d2a, d1980a96 and 1b6aabce), and the metal revision's equal
to r20's (a54d7698). The first stage of the metal ECO held the rebuilt
spare revision to the committed base-layer manifest::

    490131 components in runs/quagga_lsc_strip_spare_manifest.txt.gz, 490131 in build/spare/final/quagga_lsc.def
    added 0
    removed 0
    moved 0
    master changed 0
    PASS manifest: every component as listed

Sign-off
--------

``make signoff`` ran the six sign-offs two at a time with every own check,
and exited 0 after 3 h 01 min::

    SIGNOFF PASS quagga_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_mask: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip_mask: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip_metal: 30 passed; not applicable: rebuilt, levels, faults, record

No own check failed, and each failed on its bad input. Those of the metal
revision::

    pass connection list
    PASS manifest: every component as listed
    PASS scan.chains: 0:900, 1:1780, 2:1775, 3:1774, 4:1870, 5:1867, 6:1895, 7:1891
    PASS scan.spares: 40 spare flops, in no chain; 2 joined
    PASS used: 24 pins of 8 spare cells on the nets of the connection list
    PASS utilization: 48.0% of the core
    pass ss: core_clk skew 0.551 ns over 12888 flops, limit 0.600
    pass ss: channel port flops within 0.201 ns of the mean 5.448, window 0.500
    pass tt: spare flop clock-pin slew 139.0 ps over 42 flops, limit 150.0 ps, worst at spare_06_flop0/CLK
    scan: every chain shifts
    XSTATE PASS: control outputs known for three subframes after reset, a frame shown from the first swap

``--record`` added the 17 figures of ``quagga_lsc_strip_metal`` to
``runs/signoff.csv`` and left the other rows as they were. The metal
configuration's sign-off measured the latest CTRL landing that stops a
pulse at cycle 1093 (``bench_pre_off_landing_last``), as the specification
gives, and caught 29 of 30 mutants (17 of 20 in control logic), with the
four survivors of release 1.2.

The machine's memory peaked at 46.6 GB of 47 GB, while the strip and the
strip-with-mask sign-offs ran side by side; no process was killed. Two
sign-offs at once is the limit of this machine.

Figures of the metal revision against the spare revision (r19), from
``report.json``:

=================================== ============= =============
figure                              r19 spare     r21 metal
=================================== ============= =============
setup at ss (ns)                    +0.0728       +0.0727
hold at ff (ns)                     +0.0191       +0.0191
clock skew, sign-off (ns)           -             0.556
clock-pin slew at tt (ps)           135.5         135.5
utilization (%)                     47.958        47.958
cells added, removed, resized,      -             0, 0, 0, 0
moved
nets rerouted (frozen check)        -             94
power on the workload (mW)          88.37         88.39
static IR drop (estimate, %)        0.51          0.51
=================================== ============= =============

Release bars
------------

``signoff run --release`` on ``quagga_lsc_strip_metal``, from the same
build after ``make signoff``, gave ``SIGNOFF PASS`` with 31 checks and
nothing open, in 49 min. Its frozen check kept ports, pins, pin order,
outline, base layers and clock tree with 0 changes and no exception,
``record`` matched all 19 recorded figures, and the goals passed 7 of 7,
utilization 47.958% of at most 48% among them. One line per check is in
``runs/r21_signoff_metal_release.txt``::

    PASS  frozen       6 of 6 items passed, 337 s
    PASS  equiv        6 of 6 items passed, 580 s
    PASS  drc          3 of 3 items passed, 2954 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS quagga_lsc_strip_metal: 31 passed; not applicable: rebuilt, levels, faults

Views and reports
-----------------

``make handoff`` wrote the views of all six revisions in 3 min 22 s, and
the views check passed on each. For the metal revision the slow model's
``chan_en[0]`` clock-to-output is 6.887 ns and the fast one's 2.400 ns.
``make report-paths report-clock-tree`` wrote the tables of the spare and
metal revisions; the metal revision's are ``runs/r21_paths_metal.txt`` and
``runs/r21_tree_metal.txt``. They differ from the spare revision's on 24
lines. The largest difference is 17 ps of slack on the ``core_rst_n``
paths, whose reset nets took the reset pins of the two used flops; the
rest differ by at most 6 ps.

CI
--

CI (``.ci/run``, ``make check``, nine steps with the 1.3 copy's lock,
design and bench) passed on commit ab0ca39, which differs from 49f357e
in records and documents only, in a fresh clone with an empty home. It
took 1,615 s while the release bars, the views and the reports ran beside
it, and 1,382 s in a second run with only the end of the release bars
beside it, both over the 20-minute aim. The 1.3 bench adds about 310 s.
Commit 9585999 therefore runs the function checks of release 1.0, release
1.1's copy and the 1.3 copy side by side as one step, and CI then passed
in 723 s (7 steps, ``7 passed, 0 failed``) in a fresh clone with an empty
home. The change touches only CI's step list, not the build or sign-off.

Not checked
-----------

The router moved the wires of 73 nets outside the connection list (r20);
this run repeats that layout exactly, and no own check holds the rerouted
nets to the list.
