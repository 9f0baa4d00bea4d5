r16 path and clock tree reports of the mask revisions
=====================================================

Release 1.1 adds the channel mask to both revisions of Quagga-LSC as an
ECO on their released layouts, which gives the configurations
``quagga_lsc_mask`` and ``quagga_lsc_strip_mask``. Run r16 (release 1.1,
commit 90d1fb2) signed them off but did not report their paths and clock
trees, since ``make report-paths`` and ``make report-clock-tree`` covered
the base and strip revisions only. Both targets now cover every revision
by its hand-off name (``base``, ``strip``, ``mask_base``, ``mask_strip``
and ``spare``). We ran them on r16's build with
``REPORT_REVISIONS="mask_base mask_strip"``, so they read r16's final
layouts, the sign-off command's own extraction and timing reports, and the
hand-off models of ``make handoff``. The report scripts and constraints are
the same as at 90d1fb2. The paths took 2.6 minutes and the clock trees
1.6 minutes, three sessions of four threads side by side.

The tables are committed beside this record as ``r16_paths_mask_base.txt``,
``r16_paths_mask_strip.txt``, ``r16_tree_mask_base.txt`` and
``r16_tree_mask_strip.txt``. They are read as described in
``r15_paths.rst`` and ``r15_clock_tree.rst``. The same targets with
``REPORT_REVISIONS="base strip"`` on r16's build gave tables identical to
r15's committed ones, which shows that the change left the release 1.0
revisions' reports as they were.

Agreement with sign-off
-----------------------

Every path that also stands in the sign-off reports has exactly its slack
at four digits, in both revisions (18 of 20 paths in func setup, 4 of 20 in
shift setup, and 4 of 14 or 5 of 15 in each mode's hold). Every register
latency equals the sign-off session's at all three corners (13,750
registers in each revision).

Worst path of each group
------------------------

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95. The release 1.0 figures
are r15's, which r16 rebuilt unchanged.

========================== ======== ======== =========== ===========
group                      base     strip    base with   strip with
                                             mask        mask
========================== ======== ======== =========== ===========
AHB port                   +0.739   +0.574   +0.050      +0.026
core_rst_n recovery        +0.625   +0.675   +0.583      +0.576
core_clk, reg to reg       +1.252   +1.156   +1.221      +0.703
crossings (max_delay)      +1.894   +1.581   +1.721      +0.653
scan ports                 +3.201   +2.904   +2.969      +2.673
row port                   +5.119   +4.916   +5.131      +4.965
channel port               +5.327   +5.257   +5.280      +5.243
pixel port                 +8.495   +8.483   +8.495      +8.494
link_clk, reg to reg       +10.839  +10.939  +10.839     +9.530
shift mode, setup          +6.244   +6.389   +6.093      +5.911
hold, func and shift       +0.040   +0.044   +0.010      +0.021
========================== ======== ======== =========== ===========

Some lines from the tables::

    ahb_haddr[12]  u_ahb.ahb_hreadyout$_DFFE_PN1P_     0.050   12.500  -0.545   4.377   0.021  6.800  0.706   (base with mask)
    ahb_haddr[12]  u_ahb.ahb_hreadyout$_DFFE_PN1P_     0.026   12.500  -0.707   4.247   0.008  6.800  0.712   (strip with mask)
    u_input.pixel_multiply[34]$_DFF_P_  u_input.product_low[19]$_DFF_P_    0.703   12.500  -0.552  10.947 ...   (strip with mask)
    core_rst_n  u_core_reset_link_sync.meta$_DFF_P_     0.653   20.000  -5.707   6.108   0.299  6.800  0.433  max_delay

Notes on these paths:

- Both mask revisions are limited by the AHB slave's decode from
  ``ahb_haddr[12]`` to ``u_ahb.ahb_hreadyout``, with 4.2 to 4.4 ns of cell
  delay in the patched logic. The sign-off gave the same slacks.
- In the strip revision with the mask, the core_clk register paths are
  led by the gain multiplier (``u_input.pixel_multiply`` to
  ``u_input.product_low``, 10.9 ns of cells), 0.45 ns tighter than in the
  strip revision. The link domain and the reset crossing into it lost 1.4
  and 0.9 ns. To stay under 48%, the ECO sized 1,224 released cells down in
  place, and five of them are on the worst link_clk path. On the crossing,
  the last two load buffers of ``core_rst_n`` went from ``buf_16`` to
  ``buf_4`` and ``buf_6`` and now take 1.85 ns together.
- Hold in the base revision with the mask is met by 10 ps on
  ``u_input.lut_rd_data[2]`` to ``u_ahb.table_data[2]``, the same pair as
  in release 1.0. In the strip revision with the mask the sign-off gives
  0.0205 ns, which the tables round to +0.021 and the README to +0.020.
- The frame-buffer read legs are met with at least 3.3 ns of setup slack
  and 0.109 ns of hold slack. The long leg from ``bus_data`` to the plane
  registers has +4.194 (base with mask) and +3.309 ns (strip with mask),
  and the SRAM leg +3.799 and +3.384 ns (estimates).

Clock tree
----------

=================================== ======================= =======================
figure                              base with mask          strip with mask
=================================== ======================= =======================
core_clk registers, ss min/mean/max 4.923 / 5.213 / 5.474   5.219 / 5.435 / 5.788
core_clk registers, tt min/mean/max 2.733 / 2.912 / 3.058   2.884 / 3.031 / 3.244
core_clk registers, ff min/mean/max 1.801 / 1.921 / 2.010   1.891 / 1.987 / 2.123
core skew at ss / tt / ff           0.551 / 0.325 / 0.209   0.569 / 0.360 / 0.233
SRAM clock pins, ss min/mean/max    5.143 / 5.236 / 5.318   5.313 / 5.489 / 5.577
link_clk registers, ss min/max      1.450 / 1.486           1.574 / 1.606
core_clk registers                  12,850                  12,850
levels, min to max                  9 to 14                 10 to 15
buffers, clock gates, gate copies   1,500, 282, 1,170       1,745, 282, 1,293
=================================== ======================= =======================

Against release 1.0 (r15), the core skew at ss grew from 0.547 to 0.551 ns
(base) and from 0.552 to 0.569 ns (strip), under the 0.6 ns limit. The 428
mask flops are new sinks, and the core_clk tree has 12 more clock gates,
12 more gate copies and 100 and 133 more buffers (``clkbuf_1`` and
``clkbuf_2`` among them). The own skew check of r16 gave 0.547 and
0.564 ns at ss on its own extraction.

The hand-off models agree with the measured mean at every corner, but the
base revision with the mask is close to the edge of the model's window:

=============== ============ ============ ============
corner          base with    strip with   tolerance
                mask         mask         (base, strip)
=============== ============ ============ ============
ss_100C_1v60    +0.143       -0.000       0.295, 0.292
tt_025C_1v80    +0.147       +0.053       0.162, 0.160
ff_n40C_1v95    +0.103       +0.047       0.106, 0.100
=============== ============ ============ ============

At ff the measured mean lies 3 ps inside the window. As in release 1.0,
the models come from the flow's extraction and the measure from the
sign-off command's. We did not measure how much of the +0.103 ns lies
between the two extractions here.

Not run or unchecked
--------------------

- The spare revision has no layout yet. With it in ``REPORT_REVISIONS``
  (the default) both targets stop before the first session and list its
  missing files (final DEF, SRAM views under ``build/spare/views``, the
  sign-off SPEFs, timing reports and hand-off models).
- Paths at the typical corner, setup at ff, hold at ss and the clock tree
  in shift mode, as in r15. Every SRAM figure rests on the typical-only
  views and is an estimate.
