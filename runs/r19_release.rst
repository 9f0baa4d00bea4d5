r19 release run of release 1.2
==============================

Run r19 is the release run of commit 25da956, which is release 1.2 (commit
f3514f6, run r18) with its records and the spare flops' clock-pin slew check
added (``make spare-clock-slew``). It ran in a fresh clone with an empty
build folder. No other sign-off ran beside ``make signoff``; CI ran in
another clone beside its last sign-off, and the release run and the views
started while the spare revision's own checks were still running::

    make signoff SIGNOFF_FLAGS=--record THREADS=8
    signoff run signoff/quagga_lsc_strip_spare.toml --release -j 7 --out build/signoff-release/quagga_lsc_strip_spare
    make handoff THREADS=4

Build
-----

``make signoff`` synthesized the RTL, built the base revision, the strip
revision, the patched copy, both mask revisions and the spare revision.
Every final DEF came out identical to r18's (the same MD5 on all five), so
every figure of the layouts equals r18's. ``spare-signoff`` compared the
spare revision's final layout with the committed base-layer manifest before
anything else ran on it::

    490131 components in runs/quagga_lsc_strip_spare_manifest.txt.gz, 490131 in build/spare/final/quagga_lsc.def
    added 0
    removed 0
    moved 0
    master changed 0
    PASS manifest: every component as listed

The same check failed on the copy with one released cell moved by a site
(``moved 1``), as it must. This is the third build of the spare layout from
the same scripts with the same result (DR-21, DR-22).

Sign-off
--------

``make signoff`` ran the five sign-offs two at a time with every own check,
and exited 0 after 2 h 22 min. The most memory in use on the machine was
37.0 GB of 47 GB, with two sign-offs running::

    SIGNOFF PASS quagga_lsc_mask: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip_mask: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip_spare: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` with the same figures as r18, so the
file did not change. One ``make signoff`` from a clean checkout thus gave
``SIGNOFF PASS`` on all five configurations, with every own check passed.

Figures from the five ``report.json`` files:

=================================== ========= ========= ========= ========== ===========
figure                              base      strip     base with strip with strip with
                                                        mask      mask       spares
=================================== ========= ========= ========= ========== ===========
setup at ss (ns)                    +0.625    +0.574    +0.050    +0.026     +0.073
hold at ff (ns)                     +0.040    +0.044    +0.010    +0.020     +0.019
clock slew at tt (ps)               124.9     119.5     144.7     139.1      135.5
utilization (%)                     45.965    47.700    46.285    47.964     47.958
power (mW)                          85.7      85.9      88.0      88.0       88.4
static IR drop (%, estimate)        0.49      0.50      0.50      0.51       0.51
=================================== ========= ========= ========= ========== ===========

Release bars
------------

The release run of the spare revision took 39 minutes on the same build,
the only sign-off running, and passed every release bar with nothing open
and no check left out::

    SIGNOFF PASS quagga_lsc_strip_spare: 31 passed; not applicable: rebuilt, levels, faults

``record`` found all 18 figures within 2% of ``runs/signoff.csv``, and
``goals`` held the utilization at 47.958% of at most 48%, the die area at
6,303,575 um2 of at most 6,328,000, and the bench figures at 1,152, 18,432
and 1,024 cycles. Every check's line of that run is in
``r19_signoff_spare_release.txt``. The four surviving mutants are those of earlier releases
(``runs/mutants.rst``).

Own checks of the spare revision
--------------------------------

Each check also ran on its bad input and failed there, as it must.

==================================== ======== =====================================================
check                                verdict  figure
==================================== ======== =====================================================
base-layer manifest                  pass     490,131 components as listed
chains (routed DEF)                  pass     1,780 / 1,775 / 1,774 / 1,869 / 1,866 / 1,895 / 1,891,
                                              42 spare flops in no chain
spare report                         pass     21 clusters of 15 cells, ties, clocks, 12 output groups,
                                              largest flop distance 414.6 um
area                                 pass     47.958% of the core, sizing recovered 4,197.8 of the
                                              1,595.6 um2 needed, no released cell moved
four-state reset (final netlist)     pass     no control output unknown after reset
spare flop clock-pin slew at tt      pass     139.0 ps at ``spare_06_flop0`` over 42 flops, limit
                                              150 ps; bad case at a 100 ps limit failed
pins                                 pass     374 pins as the strip revision with the mask
floorplan                            pass     utilization and supply feeds
skew, ss / tt / ff                   pass     0.551 / 0.325 / 0.207 ns over 12,888 flops with the
                                              spare flops
scan shift                           pass     8 chains, 0 bits wrong
==================================== ======== =====================================================

The clock-pin slew check also reads, without judging them: 155.4 ps at the
spare gates' clock pins (``spare_14_gate``), 135.5 ps at the released flops
(13,750 pins, ``u_frame_buffer.rd_valid``, the same figure, pin and count as
sign-off's clock slew), and 337.6 ps at the released clock gates' clock pins.
Sign-off's rule judges register clock pins only; the gates' pins are held
to Liberty's 1.5 ns by its electrical check, which passed.

Views
-----

``make handoff`` wrote the views of all five revisions in 2.5 minutes, and
the views check passed on each and failed on each bad-input copy. Each
corner's timing model is written in a session with only that corner
loaded; the spare revision's ``chan_en[0]`` clock-to-output is 6.886 ns in
the slow model and 2.400 ns in the fast one. The path and clock tree reports
were not run again, since the layouts equal r18's: ``r18_paths_spare.txt``
and ``r18_tree_spare.txt`` stand for this run too.

CI
--

``.ci/run`` (``make check``, 8 steps) passed on commit 0c212f7, which adds
only documents to 25da956, in 834 s in a fresh clone with an empty home.
