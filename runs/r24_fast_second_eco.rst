Run r24: a second ECO on the 100 MHz grade
==========================================

Run r23 failed setup at ss by 0.101 ns on the AHB write-data inputs
(``ahb_hwdata`` to ``u_ahb.write_data``, 13 ends). Hold repair had put a
``dlygate4sd3_1`` (1.176 ns at ss) on those inputs, and the second skew
pass, which moves clocks after the ECO, had no repair after it. The layout
tool read the worst setup path at -0.011 ns, so sign-off read about 0.09 ns
below it.

Two changes followed (commits fe8ca3a and 3df597e):

* The ECO stage runs a second time, on the result of the second skew pass
  (``13_eco``), and the diode stage follows it (``14_diodes``).
* The grade's ECO aims setup repair at +0.10 ns instead of 0, for the
  difference of sign-off's extraction.

Layout 19, built with these in a trial folder, read:

====================================== ================= =================
figure                                 layout 18 (r23)   layout 19 (r24)
====================================== ================= =================
setup at ss, layout tool               -0.011 ns         +0.019 ns
setup at ss, sign-off                  -0.101 ns         -0.059 ns
failing ends at sign-off               13 (write data)   8 (AHB decode)
hold at ff, layout tool                +0.031 ns         +0.043 ns
core skew, own check, ss / tt / ff     0.548 / 0.328 /   0.548 / 0.328 /
                                       0.201 ns          0.201 ns
channel port flops, own check, ss      0.159 ns          0.160 ns
====================================== ================= =================

::

    fail setup/func/ss_100C_1v60: -0.058907 ns (at least 0), ahb_hsize[1] to
    u_ahb.ahb_hreadyout$_DFF_PN1_/D; 8 of 25687 endpoints miss, by 0.245 ns in all
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  clocks       16 of 16 items passed

The second ECO started from -0.028 ns, added two clock buffers before AHB
interface flops and ended at +0.019 ns, short of its +0.10 ns aim. The
write-data inputs no longer fail; the AHB decode into ``ahb_hreadyout`` is
again the worst path, where the interface flops' clock buffers come in
steps of about 0.23 ns and the last step did not fit the room of their
launched paths.

A full sign-off of layout 19 followed, with ``--record``
(``runs/r24_signoff_fast.txt``): ``SIGNOFF OPEN quagga_lsc_fast (not
signed off): 28 passed; open: drc, slack``. Both open checks stand in
``signoff/pending``: setup at ss -0.059 ns (above), and 52 ``ct.1_b``
markers at the same places as r23's 54. Hold at ff +0.046 ns,
utilization 47.273%, IR 0.62%, power 106.9 mW and mutants 26 of 30 and
17 of 20 (the same seven survivors) are as in r23.

Every own check passed on layout 19: pins, floorplan (utilization 47.3%),
chains (1,623 to 1,626), spares (every flop within 465.3 um of a
cluster), skew, spare flop clock slew (114.4 ps), scan shift and
four-state reset; the port comparison and the reset assertion depend on
the RTL alone, which did not change since r23. CI passed 7 steps on
commit 3df597e in 891 s with the full sign-off running beside it.
