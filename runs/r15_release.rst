r15 release run of release 1.0
==============================

Run r15 is the release run of commit 6b1c102. It ran in a fresh clone with
an empty build folder, in this order::

    make signoff SIGNOFF_FLAGS=--record THREADS=8
    make handoff
    make report-paths report-clock-tree
    signoff run signoff/quagga_lsc.toml --release -j 7 --out build/signoff-release/quagga_lsc
    signoff run signoff/quagga_lsc_strip.toml --release -j 7 --out build/signoff-release/quagga_lsc_strip

The last two ran side by side on the build that the first left.

Sign-off
--------

``make signoff`` took 77 minutes and exited 0. It synthesized the RTL,
built the base revision to GDS, ran its sign-off and own checks, then built
the strip revision as an ECO on the base database and ran its sign-off and
own checks. The sign-off command ended::

    SIGNOFF PASS quagga_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. The
file came out identical to the one of r14, and so did both layout
pictures: the flow rebuilt the same layouts, since no flow file changed
after r14 and the thread count was the same.

Release bars
------------

The two release runs took 41 minutes side by side, and both passed every
release bar, with nothing open and no check left out::

    SIGNOFF PASS quagga_lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quagga_lsc_strip: 31 passed; not applicable: rebuilt, levels, faults

Beside the checks of the sign-off run they judge the ``record`` check, which
found every figure within 2% of the ``runs/signoff.csv`` that the first
command wrote, and the goals, with the outline ceilings:

=================== =============================== ===================
goal                base                            strip
=================== =============================== ===================
``die_area_um2``    6,520,014 (at most 6,546,000)   6,303,575 (at most
                                                    6,328,000)
``utilisation_pct`` not a goal                      47.7 (at most 48)
bench figures       1,152, 18,432, 1,024            1,152, 18,432, 1,024
=================== =============================== ===================

The seven bench runs took 30.8 s (base) and 32.4 s (strip) together in
these runs.

Own checks
----------

Each check also ran on its bad input under ``tests/cases`` and failed
there, as it must.

==================================== ======== =====================================================
check                                verdict  figure
==================================== ======== =====================================================
floorplan (base placement)           pass     pins, macros, keep-outs, layers, utilization 44.8%
                                              of the core after placement, 8 chains
skew, base, ss / tt / ff             pass     0.537 / 0.279 / 0.176 ns, limit 0.6 ns
channel port flops, base, ss         pass     within 0.152 ns of the mean, window 0.5 ns
scan shift, base                     pass     8 chains (900 and 1,774 to 1,775 flops), 0 bits
                                              wrong
four-state reset                     pass     no control output unknown after reset
strip pins                           pass     181 pins in place, 193 south pins moved by 40 um
                                              with x kept
strip equivalence                    pass     equivalent to the frozen netlist, with copies of
                                              clock gates taken to power up alike
skew, strip, ss / tt / ff            pass     0.547 / 0.355 / 0.238 ns
channel port flops, strip, ss        pass     within 0.197 ns of the mean
scan shift, strip                    pass     8 chains, 0 bits wrong
strip utilization                    pass     47.7% of the core, limit 48%
==================================== ======== =====================================================

Figures
-------

============================== ================ ================
figure                         base             strip
============================== ================ ================
setup at ss (sign-off)         +0.625 ns        +0.574 ns
hold at ff (sign-off)          +0.040 ns        +0.044 ns
core skew at ss (sign-off)     0.547 ns         0.552 ns
port spread, func, ss          0.171 ns         0.251 ns
IR drop (estimate)             0.49%            0.50%
utilization                    45.96%           47.70%
die area                       6,520,014 um2    6,303,575 um2
placed cells                   34,485           36,414
mutants caught                 29 of 30,        29 of 30,
                               17 of 20         17 of 20
power on the workload          85.7 mW          85.9 mW
============================== ================ ================

The mutants check drew the same 50 mutants as r14. Mutants 25 and 28 are
now caught by the bench's throughput check. Mutants 2, 94, 97 and 104
survive, and the surviving mutants record shows from the code that no port
can tell them from the design.

Views and reports
-----------------

``make handoff`` wrote the twelve views of each revision in 39 s, and its
views check passed on both (all 374 ports in every Liberty model and in the
abstract). ``make report-paths report-clock-tree`` took 3.5 minutes. Its
tables agree with the sign-off command's reports on every path that both
list, and came out identical to those made from r14's files. They are in
``r15_paths.rst`` and ``r15_clock_tree.rst``, with the full tables beside
them.

Not run or skipped
------------------

- CI (``make check``) ran on commit 6b1c102 in a fresh clone with an empty
  HOME: 6 passed, 0 failed, in 700 s. It is not part of the release run.
- The typical corner's paths, setup at ff and hold at ss were not
  reported, and nor was the clock tree in shift mode.
- Every SRAM-path and IR figure rests on the SRAMs' typical-only views and
  is an estimate.
- The seven bench runs took 39.0 s together in the base sign-off (figure
  ``rtl_simulation_s``), against 26.3 s in r14, while CI ran on the same
  machine. The bench's own limit is 40 s. In a sign-off run of the design
  and bench alone, on four cores, the same runs took 28.6 s.
