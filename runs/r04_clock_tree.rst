r04 clock tree
==============

The first trees of the full design decided the leaf slew, the repair of
the tree and one flow-only exception. Figures are at ss_100C_1v60 on max
RC and ff_n40C_1v95 on min RC, with the kit's calibre rules for the
estimates. Skew is the spread of the flop latencies of core_clk, each taken
midway between its early and late arrival, as the port budgets take it.

Scan enable
-----------

The flow times the functional mode with ``scan_en`` free, so that the shift
paths get hold repair. After the first tree the setup check from
``scan_en`` to the test enable of the output-stage clock gates failed by up
to 1.23 ns: the gates sit near the root and see the clock about 2.1 ns
before the flops, while ``scan_en`` arrives half a period after the mean.
Functional mode holds ``scan_en`` low and the shift mode times it at 25 MHz,
so the flow now leaves its setup paths out and keeps its hold paths
(``read_constraints`` in ``flow/setup.tcl``). The sign-off SDC is unchanged.
``scan_en`` reaches its 13,592 loads through 546 buffers in 15 levels, with
at most 60 loads on a net.

Skew
----

The tree builder's skew bound made no difference: 0.3 and 0.6 ns gave the
same tree. The leaf slew did. A slew aim of 180 ps at ss is also what keeps
the clock pins under 150 ps at typical. The latest flops were all shadow
planes behind the output-stage clock gates, whose branches run along the
whole south edge. Evening out the built tree without regard to the data
paths took 0.05 ns off.

============================================ ========== ========== ===========
tree (placement estimates)                   skew ss    skew ff    latency ss
============================================ ========== ========== ===========
leaf slew 250 ps, skew bound 0.3 or 0.6 ns   0.531      0.191      4.79
leaf slew 250 ps, built without timing       0.581      0.199      4.75
leaf slew 180 ps                             0.464      0.189      5.28
leaf slew 150 ps                             0.505      0.180      6.03
leaf slew 180 ps, clusters of 20             0.476      0.173      4.99
leaf slew 180 ps, cluster span 60 um         0.681      0.221      5.43
leaf slew 180 ps, evened out (kept)          0.436      0.153      4.83
============================================ ========== ========== ===========

Routed and extracted, the same branches came out later again and the
spread at ss grew to 0.581 ns, too close to the 0.6 ns limit. The routed
tree is now evened out once more right after detailed routing, rerouted
and extracted, which gave 0.490 ns, with hold at ff falling from +0.072 to
+0.053 ns.

After repair
------------

================================ =========== ===========
figure                           6_clock     7_repair
================================ =========== ===========
setup ss                         -0.294 ns   +0.132 ns
hold ff                          -0.761 ns   +0.099 ns
skew ss / ff                     0.430 ns    0.425 / 0.164 ns
channel port flops from mean ss  0.170 ns    0.178 ns
buffers added                                316 (slew, load), 653 hold
================================ =========== ===========

The typical corner is not timed in the flow. The own skew check measures
it on the final layout (r05).
