r06 first whole sign-off
========================

We ran ``signoff run signoff/quagga_lsc.toml`` on the layout of r05, with
the supply fed at both ends of every met5 strap (58 points a net, under
``[power]`` in the configuration). It took 29 minutes. Every check passed
but two::

    FAIL  lvs          8 of 9 items passed, 924 s
            fail gds/macros: 2 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_8x1024_8
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for quagga_lsc: run once with --record, and commit it
    SIGNOFF FAIL quagga_lsc (not signed off): 28 passed; failed: lvs, record; not applicable: frozen, rebuilt, levels, faults

SRAM layouts
------------

The SRAM cells in our GDS held only their LEF abstracts: pin shapes and
labels, no devices. KLayout had taken every standard cell from the kit's
GDS but not the SRAMs, whose LEF macros, unlike the cells', have no FOREIGN
statement. ``flow/merge_gds.py`` now fills
each placed block that has no poly with its GDS cell and the tree below it,
and every layer of both SRAM cells then equals the kit's GDS. A second run
of the decks alone (``--only lvs,drc``) on the new GDS passed both::

    PASS  lvs          11 of 11 items passed, 842 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed, 1700 s
            note: density was not checked

The DRC of the first run (no markers either) had read the abstracts. The
final DEF did not change between the two runs, so the other checks of the
whole run stand. Density is not among our checks, and was not run.

Record
------

``runs/signoff.csv`` does not exist yet. It is written by a whole run with
``--record`` and then committed, which CI cannot do.

Figures
-------

==================== ================ ===========================================
figure               value            note
==================== ================ ===========================================
setup slack          +0.610 ns        ss_100C_1v60, recovery of ``core_rst_n``
hold slack           +0.044 ns        ff_n40C_1v95, output-stage shift path
core skew            0.537 ns         ss, over the flops
port skew            0.245 ns         window 0.5 ns
clock slew           123 ps           tt, limit 150 ps
IR drop              0.48% (8.6 mV)   estimate: typical-only SRAM views, 4 mW a
                                      macro; limit 3%
power                81.4 mW          estimate, 58.4 mW of it in the SRAMs
router markers       0
utilization          48.1%
placed cells         32,967           24,444 logic cells
wire                 3.41 m           met1 to met4 only
==================== ================ ===========================================

Slack on paths into and out of the SRAMs rests on their typical-only views
with a 10% derate, and is an estimate.
