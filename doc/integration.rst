Quagga-LSC integration notes
============================

Quagga-LSC is delivered as a flat hard block in sky130hd, with signal and
clock routing on met1 to met4 and its supply pins on met5. These notes give
the outline, the pin placement, the clocks, the power grid and the views that
chip integration receives. Figures come from the base revision of run r06
(commit 86f5d52) unless a run is named; the strip revision's are from run
r08.

Outline
-------

The outline is about 4.5:1 with the long edges north and south. The core is
sized for the strip revision, which cedes a 40 um strip along the south edge
and keeps the base coordinate frame, so its die starts at y = 40 um.

======================= ========================== ==========================
item                    base revision              strip revision
======================= ========================== ==========================
die (um)                0, 0 to 5220.08, 1183.20   0, 40 to 5220.08, 1183.20
core (um)               10.12, 10.88 to            10.12, 51.68 to
                        5209.96, 1172.32           5209.96, 1172.32
rows                    427                        412
utilization (routed)    48.1% (run r06)            50.1% (run r08)
======================= ========================== ==========================

The site is 0.46 x 2.72 um and the core margins are 10.12 um in x and
10.88 um in y, whole sites and rows. The requirement's "about 40%" before the
strip cannot hold together with 48% after it: with the same placed area, a
40 um strip lowers utilization from 48% to 40% only if the strip core is
200 um high (0.48 H = 0.40 (H + 40)), far below the 416 um frame-buffer
SRAMs. The base revision should sit near 46%, which is what the strip
revision's 48% leaves. The present outline was sized before the netlist grew to three
corner-turn slices, so the strip revision stands at 50.1%; the outline for
48% is an open item.

Macros
------

Every SRAM stands in R0. The SRAM top edges lie 0.8 um above a multiple of
6.9 um, where the router reaches their top pins cleanly, and 60 um channels
separate neighbours.

====================== ===================================== =============================
macros                 place (lower-left x, y in um)         reason
====================== ===================================== =============================
frame buffers, one row x 770.04, 1513.40, 2256.76 (red bank  under the north core edge,
(red bank 0, red bank  0 to green bank 0), 3040.14, 3783.50,  port-0 pins facing the south
1, green, blue)        4526.86; y 736.56                     band; colour pairs share their
                                                             bank select; flush with the
                                                             east core edge
gain SRAMs             x 50.14, 565.80, 1081.46; y 223.64    west third, port-1 pins facing
                                                             the input stage in the
                                                             north-west corner
====================== ===================================== =============================

The 100 um gap in the middle of the frame-buffer row (x 2939.86 to 3040.14)
carries the row pins and the row port flops. About 19 um of standard-cell
rows lie above the frame-buffer row for the tied port-1 inputs of those
macros. The gain row's top lies 66 um below the frame-buffer row. Soft
blockages keep logic out of the channels between SRAMs and of the west
channel beside the gain row.

Pins
----

The pin order file ``flow/quagga_lsc.pins`` is the team's pin order file for
chip integration. It gives each port's edge, layer and position, and the
floorplan script places pins from it.

================================= ======= ================================ ============
pins                              edge    range (um)                       pitch (um)
================================= ======= ================================ ============
``chan_en[191:0]``, ``chan_pre``  south   x 23.69 to 5196.39, index order  about 26.94
``row_sel[15:0]``, ``row_dis``    north   x 2952.97 to 3026.57             4.6
``pix_*``, ``link_*``             west    y 700 to 1160                    about 8.7
``scan_*``                        west    y 230 to 640                     about 24
``ahb_*``, ``core_*``             east    y 230.18 to 719.78               about 5.4
================================= ======= ================================ ============

West and east pins lie above y = 211.48 um, which is the northern 85% of the
strip revision's edge (40 + 0.15 x 1143.2 um), and so of the base edge too.
In the strip revision the north, west and east pins keep their exact
coordinates and the south pins move north by 40 um with unchanged x.

Clocks and resets
-----------------

``core_clk`` enters at the east edge and ``link_clk`` at the west edge. Port
budgets count from the mean clock arrival at the block's registers, so
integration balances the chip's clock to that mean. The block's own skew
target is 0.6 ns in the core domain at every corner.

``core_rst_n`` is the AHB fabric's HRESETn and must be released just after a
rising ``core_clk`` edge; its recovery and removal are timed against the AHB
input budget of 6.8 ns. ``link_rst_n`` is asynchronous. Both clocks must run
during either reset, for the minimum lengths that the specification gives.

Power
-----

The grid has met1 rails, met4 vertical straps (1.2 um wide, 27.2 um pitch)
and met5 horizontal straps (3.2 um wide, 40.8 um pitch), which run to the
west and east die edges. The met5 straps are the block's VPWR and VGND pins
and are fed by the chip at both ends. The SRAMs' vccd1 and vssd1 join the
same nets. The static drop limit is 3% of the supply per rail, with 4 mW per
SRAM. Drop figures rest on typical-only SRAM models and are estimates.

Views
-----

The hand-off holds, for each revision, the GDS, the LEF abstract, Liberty
timing models for the slow and fast corners, the final netlist, SPEF and
the SDC, built by ``make`` from a clean checkout.
