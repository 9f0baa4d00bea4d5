r08 strip revision, whole sign-off
==================================

We ran ``signoff run signoff/quagga_lsc_strip.toml`` on the layout of r07
(commit 33dd821). It took 33 minutes, and every check passed but two::

    FAIL  drc          3 of 4 items passed, 1948 s
            fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1403.08, 711.04) in quagga_lsc, (0.08, 1.60) in sky130_fd_sc_hd__and2_0
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for quagga_lsc_strip: run once with --record, and commit it
    SIGNOFF FAIL quagga_lsc_strip (not signed off): 29 passed; failed: drc, record; not applicable: rebuilt, levels, faults

Equivalence with the synthesized netlist, the RTL comparison, gate-level
simulation, crossings, IR drop, LVS and the frozen table all passed on the
strip layout.

Cause and fix
-------------

The marker lies at the west edge of the and2_0 ``_20179_``, which the
strip ECO's legalization had put against the o21ai_1 ``_20178_`` in a
flipped row (both at x 1401.16 and 1403.00, y 709.92). The base revision,
placed apart, had no such pair. The kit's note on npc.2 names conb_1
beside some cells; this pair shows that other abutments break it too.

The strip ECO stage now reads ``eco/strip/spacing.txt``, a list of cells
with the rule and place that each broke, and gives each listed cell a free
site on either side while every other cell stays locked. ``_20179_`` moved
one site east to x 1403.46, three nets were routed again with no router or
antenna violation, and the flow's slack stayed at +0.643 ns setup (ss) and
+0.102 ns hold (ff). The next whole run (r09) judges the mended GDS.
