r11 outline for 48%, base revision
==================================

The RTL is frozen, so we sized the outline once more for the 48% that the
strip revision must reach, and took the base revision through the flow on
it in a side build. While it ran, the outline of r06 to r10 stood, with the
strip revision at 50.1%.

Sizing
------

r06 measured 48.05% on the 5220.08 x 1183.20 um die (cells 0.524 mm2,
macros 2.317 mm2, taps about 1% of the core), and the strip revision on
that die came out at 50.1%, with 0.022 mm2 of repair cells more than the
base. For 48% in the strip revision at 4.5:1 the die becomes about
5411 x 1205 um, with 435 rows in the base core and 420 in the strip core.
The frame-buffer row, the gain row and every pin were placed again by the
same rules, with the pin order file and the supply feeds written by small
generators from the flow settings.

What it found
-------------

- On the wider die the path from the core reset synchronizer to the AHB
  slave missed setup at ss by 0.27 ns. The synchronized reset has 2,190
  loads, most of them in the input stage 3.5 mm west, and slew repair
  chained its buffers along one Steiner tree that reached the AHB slave,
  0.5 mm from the synchronizer, last. Giving the loads near the driver a
  buffer of their own before slew repair cleared it (+0.92 ns).
- Core-domain skew then became the binding target. The late flops are the
  shadow planes: each of the 66 shadow clock gates drives 32 flops spread
  over half the south band. Trees on layouts one buffer apart came out up
  to 0.1 ns apart, and the project's own skew check read 0.04 to 0.11 ns
  above the flow's own extraction.

================================================ ========= ======== ========= ==========
layout                                           setup ss  hold ff  skew ss   skew ss,
                                                 flow      flow     flow      own check
================================================ ========= ======== ========= ==========
5392.58 wide, 432 rows, flow as r06              -0.272    +0.047   0.477     0.569
same, reset branch buffers                       +0.920    +0.029   0.571     0.685
same, reset branch, clock gate copies            +1.001    +0.052   0.408     0.450
5410.98 wide, 435 rows, reset branch, copies     +0.182    +0.081   0.534     0.613
same, double-spaced clock above the registers    +0.511    +0.054   0.596     0.580
================================================ ========= ======== ========= ==========

All figures are in ns. Copying the clock gates near their flops took the
shadow planes' spread down by about 0.2 ns; the copies passed the
equivalence, RTL, structure and crossing checks in the side build.

Outcome
-------

With buffers of their own for the 60 reset loads within 1.5 mm of the
driver, copies of the clock gates near their flops and double spacing on
every clock level, the base revision on the 5410.98 x 1204.96 um die
passed the whole sign-off in the side build (SIGNOFF PASS, 29 checks) and
our floorplan, skew and scan checks. Setup was +0.625 ns at ss, hold
+0.040 ns at ff, core skew 0.537 / 0.279 / 0.176 ns at ss / tt / ff
(own check), IR drop 0.49% (estimate), base utilization 45.96%, and the
strip revision is estimated at 47.9%.

Next
----

The strip ECO had not been run on this base, so the side build was kept
apart until it was (run r12). Both landed together: the base outline and
flow in commit 3cd7a86, the strip ECO in b922e8a.
