r18 release run of release 1.2
==============================

Run r18 is the release run of commit f3514f6. It ran in a fresh clone with
an empty build folder::

    make signoff SIGNOFF_FLAGS=--record THREADS=8
    make base-signoff SIGNOFF_FLAGS=--record THREADS=8
    make mask-base-signoff SIGNOFF_FLAGS=--record THREADS=8
    signoff run signoff/quagga_lsc_strip_spare.toml --release -j 7 --out build/signoff-release/quagga_lsc_strip_spare
    make handoff THREADS=4
    make report-paths REPORT_REVISIONS=spare
    make report-clock-tree REPORT_REVISIONS=spare

Build
-----

``make signoff`` synthesized the RTL, built the base revision, the strip
revision, the patched copy and both mask revisions, and then the spare
revision, in 18 minutes. Every released revision came out identical to
r16's (the same final DEF files). The spare revision's final DEF equals the
one built from the same commit in the development checkout (run r17), and
``spare-signoff`` compared it with the committed base-layer manifest before
anything else ran::

    490131 components in runs/quagga_lsc_strip_spare_manifest.txt.gz, 490131 in build/spare/final/quagga_lsc.def
    PASS manifest: every component as listed

The same check failed on the copy with one released cell moved by a site,
as it must. Two builds from clean checkouts thus gave the same spare layout
(DR-21, DR-22).

Sign-off
--------

``make signoff`` ran the sign-offs two at a time, and exited 2 after 130
minutes. While it ran, a release run of the spare revision on the
development build ran beside it, and the three sign-offs ran out of memory:
the kernel killed the sign-off of ``quagga_lsc_mask`` and one OpenROAD
session of the routing check of ``quagga_lsc``, which then ended in an
error. Neither was a finding of the layout. Both were run again alone on the
same build, with their own checks::

    SIGNOFF PASS quagga_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip_mask: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_mask: 30 passed; not applicable: rebuilt, levels, faults, record

The lines of ``quagga_lsc`` and ``quagga_lsc_mask`` are from the reruns
(42 and 48 minutes, own checks passed: skew 0.537 and 0.547 ns at ss, every
chain shifts), the other three from ``make signoff``. So one ``make signoff`` did not
give ``SIGNOFF PASS`` on all five configurations by itself; three passed
in it and two in the reruns on its build, whose own checks passed too.

Release bars
------------

The release run of the spare revision took 39 minutes on the same build,
alone beside the rerun of ``mask-base-signoff``, and passed every release
bar with nothing open and no check left out::

    SIGNOFF PASS quagga_lsc_strip_spare: 31 passed; not applicable: rebuilt, levels, faults

``record`` found all 18 figures within 2% of the ``runs/signoff.csv`` that
``make signoff`` wrote, and ``goals`` held the utilization at 47.958% of at
most 48%, the die area at 6,303,575 um2 of at most 6,328,000, and the bench
figures at 1,152, 18,432 and 1,024 cycles.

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
                                              1,595.6 um2 needed
four-state reset (final netlist)     pass     no control output unknown after reset
pins                                 pass     374 pins as the strip revision with the mask
floorplan                            pass     utilization and supply feeds
skew, ss / tt / ff                   pass     0.551 / 0.325 / 0.207 ns with 38 spare flops
scan shift                           pass     8 chains, 0 bits wrong
==================================== ======== =====================================================

Views and reports
-----------------

``make handoff`` wrote the views of all five revisions in 160 seconds, and
the views check passed on each and failed on each bad-input copy. The path
and clock tree reports of the spare revision are ``r18_paths_spare.txt``
and ``r18_tree_spare.txt``. The clock tree report needed two changes after
this run's commit: its sessions let the spare gates' enables go, and its
agreement with sign-off leaves out the spare flops. With them it found all
13,750 other registers' latencies equal to sign-off's at every corner. The
spare flops lie from 5.249 to 5.713 ns at ss, inside the core's 5.239 to
5.795 ns.
