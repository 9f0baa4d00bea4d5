r28 frame checks for two mutants outside the sign-off draw
==========================================================

At commit 453184d two one-line mutants passed every CI step, including the
sign-off's bench runs. Neither is in the sign-off's draw of 50 mutants.

============================ ============================================ =========================================
place                        change                                       effect at the ports
============================ ============================================ =========================================
``quagga_corner_turn.sv:59`` ``if (drain_end)`` to ``if (!(drain_end))``  frames complete about 30 cycles later
``quagga_scheduler.sv:148``  ``subframe != '0`` to ``subframe != '1``     no L segment in subframe 63, one in
                                                                          subframe 0
============================ ============================================ =========================================

Cause
-----

With the first mutant the drain select turns in every cycle but the last
of a drain, so each of the three slices gives up a plane only every third
cycle. The frames shown are whole, but the last word of a frame is written
about 30 cycles later. The bench allows 64 cycles from the last pixel to
completion, in its swap model and in its FRAME_WAITING check, and the
mutant stays inside that. The specification is tighter: FRAME_WAITING is
set one link cycle plus 28 to 29 core cycles after the last pixel is taken
(Quagga-LSC specification, Frame buffer and bank swap).

The second mutant only changes subframes 63 and 0. The scan starts in
subframe 0 at core reset and the first frame can be shown from subframe 1
at the earliest, so only a run past subframe 63 can see it. The longest
sign-off run, ``test=startup`` with ``+subframes=33``, ends in subframe 33.

Fix
---

``make check-frame``, a new CI step, runs two checks. No RTL changed.

* The completion bench (``tests/quagga_completion_tb.sv``) sends 12
  frames, each early in a subframe with a pause of 0 to 4 link cycles
  before it, reads STATUS in every second cycle from the last pixel on,
  and fails on a read that shows FRAME_WAITING low 29 or more core edges
  after the last pixel's link cycle, or high fewer than 28 edges after it.
  After each decision it also reads FRAME_COUNT and STATUS, which must show
  the frame swapped in and none waiting.
* The whole-frame run is the bench's startup test with ``+test=startup
  +seed=8 +subframes=66``, which checks every channel's on-time through the
  subframe counter's wrap from 63 to 0.

Both pass on the RTL and on the delivered copy (``build/link/src``), and
each fails on a copy of the RTL that its case under ``tests/cases``
changes: ``corner_turn_drain_inverted.sed`` and
``scheduler_low_bit_last_subframe.sed``, the two mutants. The bench's own
run list is unchanged. Release 1.1's patch edits that list, and the
whole-frame run alone took 24.7 s in the sign-off's simulator, where the
seven sign-off runs took 22.5 s together against a budget of 40 s.

Results
-------

``make check-frame`` in the development build, 47 s with the delivered
copy's source folder built:

=================================== ================ =====================================================
run                                 copy             result
=================================== ================ =====================================================
completion bench, ``+seed=1``       RTL              BENCH PASS, FRAME_WAITING set 28 to 30 edges after the
                                                     link cycle over 12 frames
completion bench, ``+seed=1``       delivered copy   BENCH PASS, 28 to 30 edges
whole-frame run                     RTL              BENCH PASS
whole-frame run                     delivered copy   BENCH PASS
completion bench, ``+seed=1``       drain case       BENCH FAIL, 12 failures, set 58 to 62 edges
whole-frame run                     L-segment case   BENCH FAIL, 1 failure, subframe 63
=================================== ================ =====================================================

Each read pair bounds a frame's set edge to two edges, 28 to 29 or 29 to
30, and every bound meets the specification's 28 or 29. The failing runs
print::

    BENCH FAIL completion at core cycle 20233: frame 0: FRAME_WAITING low 29 edges after the last pixel's link cycle
    BENCH FAIL chan_en at core cycle 1162269: subframe 63 row 0 cycle 1023 plane 5: chan_en differs from frame 0 in channels 4 5 7 9

Outside make, the completion bench passed on the RTL with seeds 1 to 10
(each 28 to 30 edges over 12 frames), and both case copies passed all seven
sign-off bench runs in the four-state simulator, as they did in CI at
453184d.

CI
--

``.ci/run`` passed 8 of 8 steps on commit e096a42 in 685 s, in a fresh
clone with an empty HOME, the frame checks included::

    CHECK four-state passed
    CHECK frame passed
    8 passed, 0 failed

A first run of the same commit, in a clone where the sign-off found no
locked files to compare, passed every step but the spare revision's lock
check (7 of 8, 660 s). That step runs the lock check alone, and with
nothing to compare the sign-off gives ``N/A lock`` and ``SIGNOFF FAIL ... a run that judges
nothing fails``. The other steps' lock checks are N/A there too, but those
runs judge other checks. The step is unchanged, and the README names this.

Not run
-------

* The two checks run on the RTL only, in the four-state simulator. Neither
  runs on a netlist or in the sign-off's simulator, and neither counts in
  the sign-off's coverage or mutants.
* ``make signoff`` was not run again, since no input of the release
  changed, and it does not run ``make check-frame``.
* The completion bench runs only at the nominal periods and with seed 1
  in CI.
