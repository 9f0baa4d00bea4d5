r15 clock tree
==============

Quagga-LSC has two clock trees. ``core_clk`` enters at the east edge and
reaches 12,422 registers and the twelve SRAM clock pins in use (``clk0`` of
all nine macros and ``clk1`` of the three gain SRAMs), most of them through
the clock gates of the shadow planes, the active registers, the corner-turn
slices and the table entries. ``link_clk`` enters at the west edge and
reaches the 900 registers of the pixel port, the FIFO's write side and
its synchronizers. This record gives both trees as signed off in the
release run r15 (commit 6b1c102), in both revisions. The figures come from
r15's final layouts, timed by OpenROAD with the sign-off command's own
extraction of each corner and the functional constraints.
``make report-clock-tree`` made them with ``scripts/report_clock_tree.tcl``
(one session for each revision and corner) and
``scripts/report_clock_tree.py`` (the tables). The full tables are
committed beside this record as ``r15_tree_base.txt`` and
``r15_tree_strip.txt``. r15 rebuilt the same layouts as r14, and the
tables came out identical to those made from r14's files.

A latency is the arrival of the rising edge at a clock pin, midway between
its early and late arrival, counted from the ideal edge at the port. It
includes the driving cell that the constraints put on the clock ports
(0.25, 0.15 and 0.10 ns on ``core_clk`` at ss, tt and ff). Every register
latency agrees with the one that the sign-off session lists for the same
register, to 0.1 ps, at all three corners and in both revisions. The own
skew check extracts with the kit's rules on its own, and its skew at ss
came out 0.010 ns lower in the base revision (0.537 against 0.547 ns here,
in the same run).

The tree as built
-----------------

The base flow builds ``core_clk`` after placement (``flow/clock_tree.tcl``
with the layout hooks). The steps, and the reason for each:

- The twelve SRAM clock pins are taken onto the tree with the registers, and
  the step stops if any of them is left on the port's net, so that the
  SRAMs are balanced with the flops that read and write them.
- The root is a ``clkbuf_16``, and the tree uses ``clkbuf_4``, ``clkbuf_8``
  and ``clkbuf_16`` on met3 and met4 with double spacing on every level
  above the registers. With the rule on the upper levels alone, the long
  branches along the south band picked up a third more coupling at sign-off
  than in the flow's extraction.
- The builder is held to a skew aim of 0.3 ns and a slew aim of 0.18 ns at
  ss, and copies clock gates next to their flops. Each of the 66
  shadow-plane gates drives 32 flops spread over half the south band, and
  without copies those flops alone spread over 0.72 ns.
- The tree is evened out once after it is built and once more on the routed
  wires, with the max RC rules, because the gated branches along the south
  edge come out late.

In r15 the base root buffer stands at x 4662.56, y 405.28 um, about
0.75 mm west of the east pins, and the ``link_clk`` root at x 488.98,
y 900.32 um beside the pixel port.

The strip ECO removes the base tree after moving the south band north and
builds it again with the same settings (``eco/strip/clock.tcl``). Its root
stands at x 4810.68, y 323.68 um. After routing, the skew stage reads the
latencies with OpenROAD, since the router's own extraction read single
branches up to 0.14 ns off sign-off's. In r15 it read 0.628 ns of skew and
gave 119 flops on 18 leaf nets, those more than 0.55 ns ahead of the
latest, a clock buffer each sized like their leaf driver. That is why the
strip tree has more ``clkbuf_4`` and is about 0.25 ns later than the base
tree.

Insertion delay
---------------

========================= ============== ======================= =======================
sinks                     corner         base min / mean / max   strip min / mean / max
========================= ============== ======================= =======================
core_clk registers        ss_100C_1v60   4.820 / 5.088 / 5.367   5.132 / 5.344 / 5.683
core_clk registers        tt_025C_1v80   2.701 / 2.841 / 2.989   2.832 / 2.973 / 3.189
core_clk registers        ff_n40C_1v95   1.783 / 1.877 / 1.966   1.857 / 1.952 / 2.097
SRAM clock pins (12)      ss_100C_1v60   5.051 / 5.122 / 5.214   5.256 / 5.410 / 5.500
SRAM clock pins (12)      tt_025C_1v80   2.823 / 2.869 / 2.905   2.942 / 3.032 / 3.116
SRAM clock pins (12)      ff_n40C_1v95   1.858 / 1.895 / 1.920   1.931 / 1.991 / 2.057
link_clk registers        ss_100C_1v60   1.450 / 1.466 / 1.486   1.582 / 1.603 / 1.616
link_clk registers        tt_025C_1v80   0.820 / 0.831 / 0.847   0.891 / 0.904 / 0.915
link_clk registers        ff_n40C_1v95   0.555 / 0.563 / 0.573   0.597 / 0.608 / 0.618
========================= ============== ======================= =======================

The SRAM clock pins load the tree by the SRAMs' typical-only views, so
their latencies are estimates. They lie inside the registers' spread at
every corner, on average 0.03 ns (base) and 0.07 ns (strip) later than the
registers at ss.
The core-domain skew is 0.547, 0.287 and 0.183 ns in the base revision and
0.552, 0.357 and 0.240 ns in the strip revision, under the 0.6 ns limit.
The latest core_clk registers are channel plane registers behind the
output-stage clock gates, as in r04 clock tree, and so are the earliest. The strip
revision's tree, rebuilt by the ECO, sits about 0.25 ns later at ss.

Tree
----

Levels count every buffer and clock gate from the port to a register. No
inverter is on either tree.

======================================= ============ ============
figure                                  base         strip
======================================= ============ ============
core_clk levels, min to max             9 to 13      10 to 14
core_clk buffers                        1,400        1,612
core_clk clock gates                    270          270
copies of clock gates near their flops  1,158        1,281
link_clk levels                         3            4
link_clk buffers                        72           77
======================================= ============ ============

============================ ========== ==========
cell (core_clk)              base       strip
============================ ========== ==========
``clkbuf_16``                356        277
``clkbuf_8``                 780        795
``clkbuf_4``                 264        540
``sdlclkp_4``, gates/copies  103 / 542  181 / 999
``sdlclkp_2``, gates/copies  99 / 511   6 / 16
``sdlclkp_1``, gates/copies  68 / 105   83 / 266
============================ ========== ==========

``link_clk`` uses 7 ``clkbuf_16`` and 65 ``clkbuf_8`` in the base
revision, and 8, 65 and 4 ``clkbuf_4`` in the strip revision.

Skew by region
--------------

The regions are taken by instance name prefix, after the floorplan of the
specification (Quagga-LSC specification, Floorplan): the output stage for
the south band, ``u_frame_buffer`` for the frame-buffer row, ``u_input``
and the gain SRAM capture registers for the gain row and input stage, and
``u_ahb`` for the AHB slave. We chose names over coordinates because these
units do not keep to their areas. The output stage's bus registers sit
under the frame-buffer row, and the AHB slave keeps its gain and table
request registers beside the gain row, from x 1060 um, far from its
interface flops at the east edge. The x and y columns give each region's
extent in the base revision.

======================================= ========= ============ =========== ======= ======= ======= =======
region                                  registers x (um)       y (um)      base ss base ff strip   strip
link_clk registers                                                                         ss      ff
======================================= ========= ============ =========== ======= ======= ======= =======
south band (output stage, port flops)   4,691     260-5282     11-745      0.547   0.183   0.552   0.240
frame-buffer row                        485       1840-4485    258-1180    0.382   0.117   0.402   0.123
gain row and input stage                2,188     815-2609     209-996     0.388   0.155   0.412   0.162
AHB slave                               189       1060-5389    226-734     0.325   0.116   0.411   0.176
corner-turn                             4,763     2056-2675    275-748     0.228   0.104   0.426   0.156
scheduler, row, reset synchronizers     106       923-5369     147-1191    0.219   0.058   0.435   0.135
all core_clk registers                  12,422    260-5389     11-1191     0.547   0.183   0.552   0.240
======================================= ========= ============ =========== ======= ======= ======= =======

Hand-off models
---------------

Each hand-off model carries the ``core_clk`` latency as a pair of tables
over the clock's input slew, an early ``min_clock_tree_path`` and a late
``max_clock_tree_path``. We read them at the port slew of our session and
compare their middle with the measured mean latency less the driving cell,
since the models were written without driving cells at the clock ports.

=============== ====== ======= ======= ======== ========== ============ ===========
revision,       port   model   model   model    measured   difference   tolerance
corner          slew   early   late    middle   mean
=============== ====== ======= ======= ======== ========== ============ ===========
base, ss        0.326  4.530   4.974   4.752    4.835      +0.083       0.222
base, tt        0.198  2.474   2.721   2.597    2.691      +0.094       0.123
base, ff        0.142  1.619   1.784   1.701    1.772      +0.070       0.082
strip, ss       0.308  4.895   5.359   5.127    5.106      -0.021       0.232
strip, tt       0.195  2.654   2.923   2.789    2.826      +0.038       0.134
strip, ff       0.140  1.732   1.905   1.818    1.849      +0.030       0.087
=============== ====== ======= ======= ======== ========== ============ ===========

The models agree with the measured mean at every corner. The tolerance is
half the model's early-to-late window, so the mean must lie inside that
window. The window spans about 4.7% either side of its middle, close to
the constraints' 5% early and late derates, and a chip-level timer takes
its early figure for hold and its late figure for setup. A mean inside it
is covered by both. A mean outside it would leave the latency from which
the block's port budgets count outside what the chip times. The base
revision comes closest at ff (0.070 of 0.082 ns).

The models are written from the flow's own extraction, not the sign-off
command's. On the base revision at ss the flow's SPEF gives a mean of
4.726 ns by the same measure, 0.026 ns under the model's middle, so most
of the base revision's +0.083 ns is the difference between the two
extractions.

The models also carry clock-to-output and setup figures related to
``core_clk``. At ss, at the port slew above, clock-to-output into the
constraints' loads (0.020 pF on channel and row ports, 0.010 pF else) and
setup at an ideal data edge are:

================== ========================= =========================
figure             base (early to late)      strip (early to late)
================== ========================= =========================
``chan_en``        5.917 to 6.838 ns         6.228 to 7.265 ns
``row_sel``        6.117 to 6.569 ns         6.710 to 7.149 ns
``ahb_hrdata``     5.915 to 7.906 ns         6.148 to 8.537 ns
setup, ``ahb_*``   -3.047 to -0.492 ns       -3.544 to -0.801 ns
setup, core_rst_n  -0.379 ns                 -0.810 ns
================== ========================= =========================

The setup figures are negative because the block's clock latency, about
4.8 ns at ss, is longer than the input paths into its registers. The
typical and fast corners are in the full tables.

Not measured
------------

- The shift mode. It runs the same tree at 25 MHz.
- The ``clk1`` pins of the six frame-buffer SRAMs, which are tied off and
  have no clock.
- The models' hold figures, and their clock-to-output and setup figures at
  other slews and loads.
