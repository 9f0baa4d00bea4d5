Quagga-LSC integration notes
============================

Quagga-LSC is delivered as a flat hard block in sky130hd, with signal and
clock routing on met1 to met4 and its supply pins on met5. These notes give
the outline, the pin placement, the clocks, the power grid and the views that
chip integration receives. Figures come from run r15, the release run of
release 1.0 (commit 6b1c102), unless another run is named.

Outline
-------

The outline is about 4.5:1 with the long edges north and south. The core is
sized for the strip revision, which cedes a 40 um strip along the south edge
and keeps the base coordinate frame, so its die starts at y = 40 um.

======================= ========================== ==========================
item                    base revision              strip revision
======================= ========================== ==========================
die (um)                0, 0 to 5410.98, 1204.96   0, 40 to 5410.98, 1204.96
core (um)               10.12, 10.88 to            10.12, 51.68 to
                        5400.86, 1194.08           5400.86, 1194.08
rows                    435                        420
core area (mm2)         6.378                      6.158
taps                    53,285                     50,165
utilization             46.0%                      47.7%
======================= ========================== ==========================

The site is 0.46 x 2.72 um and the core margins are 10.12 um in x and
10.88 um in y, whole sites and rows. Rows stay on the base grid, so the
strip core starts 15 rows (40.8 um) above the base core.

Utilization is taken as standard cells with taps, plus SRAMs, over the
core, on the routed layout. We sized the strip core from the areas that
sign-off measured on the base revision (run r11):

- The nine SRAMs take 2.317 mm2.
- The base revision's cells take 0.548 mm2. This includes 1,158 copies of
  clock gates that the tree builder places near their flops (about
  0.025 mm2).
- The strip ECO adds hold and repair cells. On the earlier 5220 um outline
  it added 0.022 mm2 to the base's 0.524 mm2, and we allowed the same.
- Taps take about 1% of the core.

These give 2.950 mm2 in the strip revision, which is 47.9% of a strip core
of 6.158 mm2. At 4.5:1 that is 420 rows of 11,719 sites (5390.74 x
1142.40 um), and the base core adds 15 rows. The base die is 5410.98 x
1204.96 um (4.49:1). One row more or less moves the strip figure by about
0.1 point. The routed strip revision came out at 47.7%.

The requirement's "about 40%" before the strip cannot hold together with
48% after it. With the same placed area, a 40 um strip lowers utilization
from 48% to 40% only if the strip core is 200 um high (0.48 H = 0.40 (H +
40)), far below the 416 um frame-buffer SRAMs. The base revision therefore
sits near 46%, which is what the strip revision's 48% leaves.

Macros
------

Every SRAM stands in R0. The SRAM top edges lie 0.8 um above a multiple of
6.9 um, where the router reaches their top pins cleanly, and 60 um channels
separate neighbours.

====================== ===================================== =============================
macros                 place (lower-left x, y in um)         reason
====================== ===================================== =============================
frame buffers, one row x 960.94, 1704.30, 2447.66 (red bank  under the north core edge,
(red bank 0, red bank  0 to green bank 0), 3231.04, 3974.40,  port-0 pins facing the south
1, green, blue)        4717.76; y 757.26                     band; colour pairs share their
                                                             bank select; flush with the
                                                             east core edge
gain SRAMs             x 50.14, 565.80, 1081.46; y 244.34    west third, port-1 pins facing
                                                             the input stage in the
                                                             north-west corner
====================== ===================================== =============================

The frame-buffer tops lie at 1173.80 um, the highest grid line that leaves a
tapped row piece above them: 20.28 um of rows carry the tied port-1 inputs
of those macros. The gain tops lie at 690.80 um, the highest grid line at
least 60 um below the frame-buffer row, which leaves 66.46 um. The 100 um
gap in the middle of the frame-buffer row (x 3130.76 to 3231.04) carries the
row pins and the row port flops. Soft blockages keep logic out of the
channels between SRAMs and of the west channel beside the gain row.

The SRAM LEF views carry no antenna figures, so the router and the
antenna check would take a wire into an SRAM input as harmless. The flow
reads copies of the views in which every input pin has a gate area of
0.06 um2. That is just below one transistor of the kit's minimum size
(0.42 x 0.15 um, 0.063 um2), the least gate that any input can present. The
macros' own input stage is larger. In the kit's SRAM netlist each address
and data input drives the D input of an input flop
(``sky130_fd_bd_sram__openram_dff``), whose first gates are 1 um and 3 um
wide at 0.15 um length, or 0.60 um2. The smallest input of a sky130hd cell
has 0.126 um2. The antenna ratio that the flow computes at an SRAM pin is
therefore about ten times the true one, so it errs on the strict side.

Pins
----

The pin order file ``flow/quagga_lsc.pins`` is the team's pin order file for
chip integration. It gives each port's edge, layer and position, and the
floorplan script places pins from it. ``flow/pin_order.py`` writes it from
the floorplan settings, and the floorplan check fails when the two differ.

The file is plain text, one port a line, in four columns separated by
blanks: the edge (``south``, ``north``, ``west`` or ``east``), the layer
(``met2`` or ``met3``), the position of the pin's centre along its edge in
um, and the port name with its bit in brackets. The position is x on the
south and north edges and y on the west and east edges, in the base
revision's frame. Lines that begin with ``#`` are comments. Ports are
listed west to east on the south and north edges and north to south on
the others. Both revisions use the same file, because the strip revision
keeps every position: its south pins sit on its own die edge at the same x.

================================= ======= ================================ ============
pins                              edge    range (um)                       pitch (um)
================================= ======= ================================ ============
``chan_en[191:0]``, ``chan_pre``  south   x 24.15 to 5386.83, index order  about 27.93
``row_sel[15:0]``, ``row_dis``    north   x 3143.87 to 3217.47             4.6
``pix_*``, ``link_*``             west    y 710.94 to 1174.02              about 8.7
``scan_*``                        west    y 234.94 to 670.82               about 25.6
``ahb_*``, ``core_*``             east    y 234.94 to 737.46               about 5.5
================================= ======= ================================ ============

The south edge has one slot per pin over the core width, with ``chan_pre``
between ``chan_en[95]`` and ``chan_en[96]``. The row pins are centred in the
middle gap of the frame-buffer row. Every other range keeps 20 um from what
bounds it: the northern 85% line, the gain row's top, the frame-buffer row's
bottom (east) and the core top (west). Pins lie on the nearest met2 or met3
track.

West and east pins lie above y = 214.74 um, which is the northern 85% of the
strip revision's edge (40 + 0.15 x 1164.96 um), and so of the base edge too.
In the strip revision the north, west and east pins keep their exact
coordinates and the south pins move north by 40 um with unchanged x.

Clocks and resets
-----------------

``core_clk`` enters at the east edge and ``link_clk`` at the west edge. Port
budgets count from the mean clock arrival at the block's registers, so
integration balances the chip's clock to that mean. The block's own skew
target is 0.6 ns in the core domain at every corner.

The insertion delay below counts from the clock port, with the driving
cell of the constraints taken off (a ``clkbuf_8`` on each clock port, about
0.25, 0.15 and 0.10 ns at ss, tt and ff on ``core_clk``). It is the arrival of the
rising edge at the registers' clock pins, midway between early and late,
on the layouts of run r15 with the sign-off command's extraction.

============ ======== ========================= =========================
clock        corner   base min / mean / max     strip min / mean / max
============ ======== ========================= =========================
``core_clk`` ss       4.567 / 4.835 / 5.114     4.894 / 5.106 / 5.445
``core_clk`` tt       2.551 / 2.691 / 2.839     2.685 / 2.826 / 3.042
``core_clk`` ff       1.678 / 1.772 / 1.861     1.753 / 1.848 / 1.993
``link_clk`` ss       1.256 / 1.272 / 1.292     1.437 / 1.458 / 1.471
``link_clk`` tt       0.701 / 0.712 / 0.728     0.805 / 0.818 / 0.829
``link_clk`` ff       0.472 / 0.480 / 0.490     0.537 / 0.548 / 0.558
============ ======== ========================= =========================

The 12 SRAM clock pins (``clk0`` of all nine macros, ``clk1`` of the gain
SRAMs) lie inside the registers' spread at every corner. Their figures rest
on the SRAMs' typical-only views and are estimates. The hand-off timing
models carry the ``core_clk`` latency as early and late clock tree path
tables, and the measured mean lies inside their window at every corner in
both revisions.

The ``core_clk`` tree is rooted at a ``clkbuf_16`` about 0.75 mm west of
the east pin (0.6 mm in the strip revision) and built from ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` on met3 and met4,
with double spacing on every level above the registers. The tree builder
is held to a skew aim of 0.3 ns and copies clock gates next to their flops,
because each shadow-plane gate drives 32 flops spread along half the south
edge and such a branch is otherwise balanced only coarsely. The tree is
evened out once after it is built and once more on the routed wires, since
the long branches along the south band come out late. The strip revision
builds the tree again on its moved cells, and gives the flops that arrive
more than 0.55 ns ahead of the latest a clock buffer of their own (119
flops on 18 leaf nets in run r15). ``link_clk`` has a
small tree of its own at the west edge. The clock tree record of run r15
gives depth, cells and skew by region.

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

The drop analysis assumes that the chip feeds every met5 strap at both of
its ends, at x = 1.60 um on the west edge and x = 5409.38 um on the east
edge, half a strap width in from the die edge. The strap centres lie at
y = 17.68 + 40.8 n um for VGND and y = 24.08 + 40.8 n um for VPWR, with n
from 0 to 28 in the base revision (29 straps of each net). The strip
revision loses the lowest strap of each net with its strip and keeps 28 of
each at the same y, from n = 1. ``signoff/power_sources.py`` writes these
points into the sign-off configurations from the grid settings. A chip that
feeds fewer straps, or only one end, must repeat the drop analysis.

Strip revision
--------------

The strip revision is an ECO on the base database, and the netlist is
frozen apart from buffering, sizing and hold repair. Chip integration sees
these differences:

- The die and the core start 40 um higher (y = 40 um), and 15 rows fewer
  fit. Every other coordinate is the base revision's.
- The south pins move north by 40 um with their x kept. North, west and
  east pins keep their exact coordinates.
- The SRAMs keep their places and orientation. The output stage and the
  other cells of the south band move north with the core edge.
- The clock tree is built again on the moved cells, and its insertion
  delay differs from the base tree's (Clocks and resets).
- The ECO adds buffers, hold cells, clock buffers on the earliest flops,
  and antenna diodes, so the strip netlist has more cells than the base
  netlist. Both are proved equivalent to the frozen netlist.
- The met5 grid loses its lowest strap of each net (Power).

Release 1.1
-----------

Release 1.1 adds the channel mask (Quagga-LSC specification, Channel mask) as
a functional ECO on each revision's released final layout, which gives the
two mask revisions ``quagga_lsc_mask`` (from the base revision) and
``quagga_lsc_strip_mask`` (from the strip revision). Chip integration sees
these differences against release 1.0:

- Twelve registers, ``CHAN_MASK0`` to ``CHAN_MASK11`` at 0x0010 to 0x003C,
  answer where release 1.0 gave an ERROR response (Quagga-LSC interface).
  Firmware that relied on that response must change. A read of a mask
  register takes 4 wait states.
- Ports, pins, pin order, outline and the supply grid are those of the parent
  revision, and the pin order file is the same.
- The released cells keep their places. The old next-state logic of the AHB
  slave's registers and of the channel port flops is replaced by the patched
  netlist's, and the new flops, clock gates and gates are placed in the free
  sites of the output band and the AHB slave's area.
- The new flops hang on 12 new mask clock gates and on 12 copies of the
  group clock gates, each beside its group's gate on the same clock net,
  with buffer levels of their own. No released leaf net gains a load, but
  the routes of the changed nets and the few leaf buffers of the ECO move
  the mean arrival, so the timing views of each mask revision must be used
  with its own layout. The sign-off's mean ``core_clk`` arrival at the
  registers, driving cell included, is in the table below.
- The scan chains gain the 428 new flops, stitched in by location, so their
  lengths differ from release 1.0's. Each mask revision's build writes its
  chain list (``build/mask/<revision>/scan_chains.txt``).
- ``make handoff`` writes the views of the mask revisions into
  ``build/flow/handoff/mask_base`` and ``build/flow/handoff/mask_strip``,
  with the same names as the release 1.0 views (Views).

========================= ======================== ========================
``core_clk`` mean arrival base / with mask (ns)    strip / with mask (ns)
========================= ======================== ========================
ss                        5.088 / 5.213            5.344 / 5.435
tt                        2.841 / 2.912            2.973 / 3.031
ff                        1.877 / 1.921            1.952 / 1.987
========================= ======================== ========================

These figures come from the sign-off runs of r15 (release 1.0) and r16
(release 1.1). ``link_clk`` moves by less than 0.01 ns.

Release 1.2
-----------

The chip's floorplan took the strip, so the strip revision with the mask
is the block that goes into the chip. Release 1.2 adds spare cells to it
(Quagga-LSC specification, Spare cells) as a base-layer ECO on its released
final layout, which gives ``quagga_lsc_strip_spare``. From release 1.2 on
only this revision is carried forward. The other three revisions stay as
released and are still rebuilt, unchanged.

Chip integration sees these differences against the strip revision with
the mask:

- Ports, pins, pin order, outline, the supply grid and the points at which
  the chip feeds it are the strip revision's, unchanged, and the pin order
  file is the same. The function and the registers are those of release
  1.1.
- The released cells keep their places. Some are sized down in place to
  make room for the spares, and the sign-off lists any released cell that
  the ECO removes.
- 21 clusters of spare cells are added. The cluster list
  ``eco/spare/clusters.txt`` gives each cluster's number, its place in um
  before legalization and the logic near it, west to east.
- Each cluster's clock gate hangs on a released clock net through a tap
  buffer of its own. The taps load released branches, so the timing views
  of this revision must be used with its own layout.
- Runs of flops move between neighbouring core chains, so that chains 1 to
  7 hold 1,774 to 1,895 flops (1,774 to 2,160 in release 1.1) and the longest
  is 1.068 times the shortest. Chain 0 keeps its 900 link-domain flops. The
  spare flops are in no chain. The build writes the chain list
  (``build/spare/scan_chains.txt``).
- ``make handoff`` writes this revision's views into
  ``build/flow/handoff/spare``, with the same names as the other sets
  (Views).

The release run of 1.2 writes a base-layer manifest of
``quagga_lsc_strip_spare`` into ``runs/``
(``quagga_lsc_strip_spare_manifest.txt.gz``, compressed with no date). It
lists every instance, fill
and taps included, with its master, place and orientation, sorted by name,
and so records what the base masks of the chip hold. Every later build of
the revision compares its rebuilt layout with the manifest before anything
starts from it, and stops on any difference. A metal-only change is proved
against that layout. The scripts and settings that build releases 1.0 to
1.2 stay as they are from then on.

Integration must keep the base layers as the manifest records them:

- The spare cells and their clock buffers stay in the block. Their tie nets
  (``spare_<NN>_low`` and ``spare_<NN>_high``) and open outputs must stay as
  they are, because a later change in metal relies on them. Checks at the
  chip's top that report unloaded outputs will list the spare cells, whose
  outputs are open by design.
- No chip-level step may resize, buffer, remove or move cells inside the
  block.
- Only views from a build that matches the manifest may be used. A rebuild
  that differs from it is a different set of base layers.

Release 1.3
-----------

Release 1.3 adds a switch that turns the column precharge strobe off
(Quagga-LSC specification, Precharge switch). The block delivered is
``quagga_lsc_strip_metal``, a metal-only change of
``quagga_lsc_strip_spare`` built from its spare cells. No cell is added,
removed, resized or moved, fill and taps included, and only metal and via
layers change. Before the change starts from it, the build compares the
rebuilt spare revision with the base-layer manifest of release 1.2 and
stops on any difference.

Chip integration sees these differences against release 1.2:

- The base layers, ports, pins, pin order, outline, supply grid and clock
  tree are those of ``quagga_lsc_strip_spare``, and the pin order file is
  the same. The rules above on the base layers hold for this revision too.
- CTRL gains bit 1, ``PRE_OFF`` (Quagga-LSC interface, Address map).
- Two spare flops and a few spare gates are brought into use. The clock
  gates of the two flops now have their enables driven, so these flops
  take clock edges where release 1.2 had none. The spares that the change
  leaves unused keep their tie nets and open outputs.
- The two used flops join the nearest core chains in metal, so the chains
  hold two flops more than in release 1.2.
- The 22 nets that the change touches are routed again, and the router
  also moved the wires of 73 neighbouring nets, 26 of them clock nets,
  while it cleared the markers of the new routes. Cells and base layers
  are unchanged, but the timing views of this revision must be used with
  its own layout.

Firmware must treat bit 1 of CTRL as a live bit on this revision. Boards
whose sink bank precharges its columns itself set it. Every other board
must keep it 0, and firmware must not write ones into bit 1 as a reserved
bit (for example 0xFFFF_FFFF into CTRL), which releases 1.0 to 1.2 allowed.

Core reset clears ``PRE_OFF``, so ``chan_pre`` pulses after reset until
firmware sets it. Row 0's slot begins six ``core_clk`` cycles after
``core_rst_n`` is released. A write to CTRL whose data phase ends by the
edge that begins cycle 1093 of that slot stops its pulse, the first one
after reset. Later writes act from the slot that the specification gives.

Release 1.4
-----------

Release 1.4 adds the 100 MHz grade, ``quagga_lsc_fast`` (Quagga-LSC
specification, 100 MHz grade). It is a new layout of release 1.3's
function in the strip outline, with base layers of its own, and a drop-in
for ``quagga_lsc_strip_metal``: ports, pin shapes, pin order, outline, met5
straps and supply feeds are the same, so the chip can take either grade in
the same place. The grade's sign-off configuration holds its ports, pins,
pin order and outline to the metal-only revision's final layout.

Chip integration sees these differences:

- ``core_clk`` runs at 100 MHz, and the AHB fabric with it. The port
  budgets are those of the 80 MHz revisions (AHB 6.8 ns in and out,
  channel outputs 4.4 ns, row outputs 5.0 ns), now in a 10 ns cycle.
- The minimum core reset is 20 ``core_clk`` cycles (200 ns).
- Each SRAM is taken at 5 mW in the IR-drop analysis.
- The clock tree is new, and so are its insertion delay and the timing
  models. The AHB interface flops sit in a fence at the east edge beside
  the AHB pins, and some of them take a clock buffer of their own so that
  they are clocked nearer the mean arrival from which the AHB budgets
  count.
- The core reset synchronizer has a copy of its second stage in each
  region. Their recovery from ``core_rst_n`` is timed over two cycles, and
  the chip's reset must meet the AHB input budget at the pin as before.
- The spare clusters are placed before the clock tree, with release 1.2's
  contents, at places chosen for this layout (``fast/clusters.txt``).
- The grade's layouts so far were built before the link reset mend of
  release 1.5. Its RTL copy carries the mend.

Release 1.5
-----------

Release 1.5 mends the pixel port's handling of a link reset (Quagga-LSC
specification, Resets). ``pix_ready`` still falls within three ``link_clk``
cycles of ``link_rst_n`` falling, and every pixel taken before it falls now
enters the FIFO, so a frame completed by such a pixel is shown. The block
delivered is ``quagga_lsc_strip_metal`` again, now a metal-only change of
release 1.3's layout built from four more spare cells of the input-stage
cluster. The build rebuilds release 1.3's layout from its release commit
and compares it with that release's DEF and base-layer manifest before the
change starts.

Chip integration sees these differences against release 1.3:

- The base layers, ports, pins, pin order, outline, supply grid and clock
  tree are those of release 1.3, and the rules above on the base layers
  hold.
- Nine nets inside the block are routed again, and sign-off counts 11
  rerouted nets in all. The timing views of this revision must be used
  with its own layout.
- A receiver that kept ``pix_valid`` high into a link reset loses no
  pixel that the port took. Firmware and the receiver need no change.

Views
-----

``make handoff`` writes, for each revision, the views below into
``build/flow/handoff/base`` and ``build/flow/handoff/strip``, and for the
mask revisions of release 1.1 into ``build/flow/handoff/mask_base`` and
``build/flow/handoff/mask_strip``. Release 1.0 hands over both sets as
``make handoff`` wrote them from the build of run r15 (commit 6b1c102),
where the views check passed on both revisions. Release 1.1 hands over the
mask sets as ``make handoff`` wrote them from the build of run r16 (commit
90d1fb2), where the views check passed on both. Each revision has every
view in the table, twelve files, under
the same names.

======================================= =====================================================
view                                    contents
======================================= =====================================================
``quagga_lsc.gds``                      the merged layout, SRAMs included
``quagga_lsc.lef``                      abstract: signal pins on met2 and met3, VPWR and VGND
                                        on met5, every layer up to met4 obstructed
``quagga_lsc.v``                        final netlist, without fill and taps
``quagga_lsc_{ss,tt,ff}.spef``          parasitics of the max, nominal and min RC rules
``quagga_lsc_<corner>.lib``             timing models at ss_100C_1v60, tt_025C_1v80 and
                                        ff_n40C_1v95
``quagga_lsc_{func,shift}.sdc``         each mode's constraints as read on the final layout
``quagga_lsc.pins``                     the pin order file
======================================= =====================================================

Each timing model is written in a session that loads its own corner alone.
With the slow corner loaded as well, the fast model would take the slow
clock-to-output and hide hold misses at the chip's top. The models rest on
the SRAMs' typical-only views, so their SRAM paths are estimates. They leave
out exceptions that name ``-to`` or ``-through`` points, which adds
pessimistic checks of ``core_rst_n`` against ``link_clk``: these may be
ignored, since that reset enters the link domain through a synchronizer.

The constraints' exceptions and what the timing models keep of them:

====================================== ================================= ==========================
exception                              paths                             in the models
====================================== ================================= ==========================
max delay of one link period, no hold  from ``link_rst_n``               kept (``-from`` a port)
max delay and no hold to the first     Gray pointers, ``input_enable``,  left out, inside the
synchronizer stage                     ``core_rst_n`` into the link      block except for
                                       domain                            ``core_rst_n``
max delay and no hold from the FIFO    FIFO words read by the core       left out, inside the
words to ``core_clk``                                                    block
====================================== ================================= ==========================

Only the ``core_rst_n`` bound reaches a port, which is why the models carry
the pessimistic check named above. The bounds inside the block were met at
sign-off.
The strip revision's abstract has ``ORIGIN 0 -40`` and ``FOREIGN quagga_lsc
0 40``, so that its footprint starts at its own die edge while the GDS
keeps the base coordinates.
