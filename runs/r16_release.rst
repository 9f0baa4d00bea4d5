r16 release run of release 1.1
==============================

Run r16 is the release run of commit 90d1fb2. It ran in a fresh clone with
an empty build folder, in this order::

    make signoff SIGNOFF_FLAGS=--record THREADS=8
    signoff run signoff/quagga_lsc_mask.toml --release -j 7 --out build/signoff-release/quagga_lsc_mask
    signoff run signoff/quagga_lsc_strip_mask.toml --release -j 7 --out build/signoff-release/quagga_lsc_strip_mask
    make handoff THREADS=8

The two release runs ran side by side on the build that the first command
left.

Sign-off
--------

``make signoff`` took 87 minutes and exited 0. It synthesized the
RTL, built the base revision to GDS, the strip revision as an ECO on the
base database, synthesized the patched copy of release 1.1 and built both
mask revisions as ECOs on the two final databases. It then ran the four
sign-offs with their own checks, two at a time, and the four-state check
of the patched copy. The sign-off command ended::

    SIGNOFF PASS quagga_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_mask: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip_mask: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. The
base and strip revisions came out identical to r15's (the same final DEF
files), and so did their figures in ``runs/signoff.csv``.

Release bars
------------

The two release runs took 35 minutes side by side, and both passed every
release bar, with nothing open and no check left out::

    SIGNOFF PASS quagga_lsc_mask: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS quagga_lsc_strip_mask: 31 passed; not applicable: rebuilt, levels, faults

Beside the checks of the sign-off run they judge the ``record`` check, which
found all 18 figures of each within 2% of the ``runs/signoff.csv`` that the
first command wrote, and the goals:

=================== =============================== ===================
goal                base with mask                  strip with mask
=================== =============================== ===================
``die_area_um2``    6,520,014 (at most 6,546,000)   6,303,575 (at most
                                                    6,328,000)
``utilisation_pct`` not a goal                      47.964 (at most 48)
bench figures       1,152, 18,432, 1,024            1,152, 18,432, 1,024
=================== =============================== ===================

Views
-----

``make handoff`` wrote the twelve views of each of the four revisions in
1.6 minutes and exited 0. Its views check passed on all four (all 374
ports in every Liberty model and in the abstract), and failed on each
revision's copy of the slow model with one pin removed, as it must. The
release 1.0 views came out as in r15, since the layouts are the same.

Own checks
----------

Each check also ran on its bad input under ``tests/cases`` and failed
there, as it must.

==================================== ======== =====================================================
check                                verdict  figure
==================================== ======== =====================================================
floorplan, base (placement)          pass     as in r15
skew, base, ss / tt / ff             pass     0.537 / 0.279 / 0.176 ns
scan shift, base                     pass     8 chains, 0 bits wrong
four-state reset                     pass     no control output unknown after reset
strip pins, equivalence, skew, scan, pass     as in r15 (skew 0.547 / 0.355 / 0.238 ns)
utilization
pins, base with mask                 pass     374 pins, outline and pin order as base
utilization, base with mask          pass     46.3% of the core
skew, base with mask, ss / tt / ff   pass     0.547 / 0.321 / 0.206 ns, limit 0.6 ns
channel port flops, base with mask   pass     within 0.193 ns of the mean at ss
scan shift, base with mask           pass     8 chains (900, 1,774 to 2,035 flops), 0 bits wrong
pins, strip with mask                pass     374 pins, outline and pin order as strip
utilization, strip with mask         pass     48.0% of the core (47.964% at sign-off)
skew, strip with mask, ss / tt / ff  pass     0.564 / 0.348 / 0.223 ns
channel port flops, strip with mask  pass     within 0.206 ns of the mean at ss
scan shift, strip with mask          pass     8 chains (900, 1,774 to 2,160 flops), 0 bits wrong
four-state reset, patched copy       pass     no control output unknown for three subframes,
                                              a frame shown from the first swap
==================================== ======== =====================================================

Figures
-------

See the targets table of the README, whose figures all come from this run,
and the ECO record ``r16_mask_eco.rst``.

The bench of release 1.1 has four runs, which took 22.5 s together in the
base mask revision's sign-off, with the base revision's sign-off running
beside it (its seven runs took 24.8 s there). The mutants check drew 50
mutants from the patched RTL and caught 29 of 30 and 17 of 20, with the
same four survivors as release 1.0 (``mutants.rst``). In the strip mask
revision's sign-off, with the strip revision's beside it, the four runs took
27.7 s and the mutants check gave the same counts.

Not run or skipped
------------------

- ``make report-paths`` and ``make report-clock-tree`` cover the base and
  strip revisions only, and were not run in r16.
- CI (``make check``) ran on commit 28fbeb6 in a fresh clone with an empty
  HOME, beside this run: 7 passed, 0 failed, 842 s.
