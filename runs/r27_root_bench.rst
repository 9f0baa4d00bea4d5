r27 bench on the repaired link-reset rule, release run
======================================================

The bench at the project root discarded every pixel taken from the second
link edge of a link reset and dropped the frame in progress at that edge,
the rule before the mend of release 1.5. Commit a6e11c8 brings it to the
repaired rule (Quagga-LSC specification, Resets): every pixel taken while
``pix_ready`` is still high enters the FIFO in order, and the frame in
progress is dropped after the third link edge. The delivered copy's bench
already carried this change as three hunks of ``eco/link/link.patch``,
which now come from the bench itself and were taken out of the patch.

Copies and netlist
------------------

We built the source folders of the four patched copies before and after
the change and compared them with ``diff -r``. The delivered copy
(``build/link/src``) and the fast copy (``build/fast/src``) are identical.
The mask copy and the 1.3 copy differ only in the bench lines above. The
delivered copy synthesized again to the same netlist (MD5 e361fbeb).

Function checks
---------------

On the changed tree, in the development build:

========================================== =====================================================
check                                      result
========================================== =====================================================
``make check-function`` (``quagga_lsc``)   lock, design, bench (11 items), coverage (100% lines,
                                           99.4% branches), mutants 29 of 30 and 17 of 20, with
                                           the survivors 2, 94, 97 and 104 of ``runs/mutants.rst``
``make check-mask-function``               lock, design, bench (8 items) passed
``resets`` run, seeds 1 to 30              BENCH PASS in every run
``resets`` run on the unmended input stage BENCH FAIL with seeds 1, 2 and 4, on ``pix_ready_held``
========================================== =====================================================

The last row used a copy of ``rtl/`` edited by
``tests/cases/link_reset_unmended.sed``, run outside make::

    BENCH FAIL pix_ready_held at core cycle 37429: pixel 18 taken while a frame waits for the swap

The seed sweep and the unmended run are not part of any make target.

Release run
-----------

``make signoff THREADS=8`` ran in a fresh clone of a6e11c8 with an empty
build folder, beside CI in another clone for its first ten minutes. The
release tree's final DEF (MD5 a54d7698), the mended revision's final DEF
(173bbe56) and the delivered copy's netlist came out as in r26. The
sign-off compared its figures with r25's record::

    PASS  mutants      2 of 2 items passed, 1762 s
    PASS  drc          3 of 3 items passed, 1896 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS quagga_lsc_strip_metal: 31 passed; not applicable: rebuilt, levels, faults

(``runs/r27_signoff_link.txt``). Setup at ss +0.073 ns, hold at ff
+0.019 ns, utilization 47.958%, 0 cells changed, 11 nets rerouted, DRC 0,
IR drop 0.51% (estimate). Every own check of the revision passed with
r25's figures (core skew 0.551, 0.325 and 0.208 ns at ss, tt and ff,
channel port flops within 0.201 ns of their mean, spare flop clock-pin
slew 139.0 ps), and the link-edge case check passed on the delivered copy
and failed on the unmended one. ``make signoff`` exited 0 after 59 minutes
(3,565 s) with a peak of 10.4 GB in one process.

CI (``make check``, 7 steps) passed on a6e11c8 in 596 s in a fresh clone
with an empty HOME.
