Quagga-LSC specification
========================

Quagga-LSC is the display logic of a 1/16-scan LED driver for one 64 x 16 RGB
tile. It takes a pixel stream from the receiver on the link clock, scales each
LED by its gain, corrects low gray levels, turns pixels into bit-plane words
and stores a frame in one of two SRAM banks. The other bank is read row by row
into per-channel registers, and a subframe scheduler drives 192 channel enables
south to the constant-current sinks and 16 row selects north to the row
switches with scrambled PWM. The block is flat, in sky130hd, with nine SRAM
macros, and runs its core at 80 MHz.

Ports and registers are specified in the interface document (Quagga-LSC
interface). This document gives the behaviour, the structure and the derived
figures.

Display
-------

Gray value
~~~~~~~~~~

Every LED has a 16-bit gray value G = 64H + L, with H = G[15:6] and
L = G[5:0]. We call bit j of G plane j. The value stored in the frame buffer is
the received value after gain and low-gray correction (see Input stage).

Row slot
~~~~~~~~

A row slot lasts 1,152 core cycles, numbered 0 to 1151. Cycles 0 to 1023 form
the display window and cycles 1024 to 1151 the blanking interval. All figures
below describe the value that a port shows during a cycle.

A subframe is 16 slots, one for each row in order 0 to 15 (18,432 cycles). The
subframe counter s runs from 0 to 63 and wraps. A frame is shown in 64
subframes (1,179,648 cycles, 67.8 Hz at 80 MHz). The slot, row and subframe
counters run freely from the end of core reset and are never restarted by a
bank swap.

Segments
~~~~~~~~

The display window is cut into eleven segments, in this fixed order:

======= ========= ======== ==============
segment cycles    length   plane shown
======= ========= ======== ==============
H9      0-511     512      15
H8      512-767   256      14
H7      768-895   128      13
H6      896-959   64       12
H5      960-991   32       11
H4      992-1007  16       10
H3      1008-1015 8        9
H2      1016-1019 4        8
H1      1020-1021 2        7
H0      1022      1        6
L       1023      1        k(s), or none
======= ========= ======== ==============

The L segment of subframe s shows plane k(s) = 5 - ctz(s), where ctz is the
number of trailing zero bits of s. Subframe 0 shows no plane in its L segment.
Bit k of L therefore appears in 2^k of the 64 subframes, in bit-reversed order
(bit 5 in every odd subframe, bit 0 only in subframe 32).

Outputs
~~~~~~~

During a cycle c of the slot of row r in subframe s:

* ``row_sel[r]`` is high for c in 0 to 1023; every other bit of ``row_sel`` is
  low, and all bits are low during blanking.
* ``chan_en[3*col + k]`` (colour k: 0 red, 1 green, 2 blue) is the bit of the
  shown plane of the LED at row r, column col, in the frame in the front bank,
  for c in 0 to 1023. It is low during blanking, in the L segment of subframe 0,
  and everywhere while no frame has been swapped in since core reset.
* ``row_dis`` is high for c in 1028 to 1091 (64 cycles) and low otherwise.
* ``chan_pre`` is high for c in 1096 to 1143 (48 cycles) and low otherwise.
  In release 1.3 this holds while ``PRE_OFF`` is clear (see Precharge
  switch).

So each LED is on for exactly H + L[k(s)] cycles in subframe s, and for G cycles
over a frame, counted from the subframe in which the frame is swapped in. At
every slot boundary the row selects and the channel enables change on the same
clock edge, because every output is driven from a port flop and both are
computed for the same cycle.

The channel and row outputs run whether or not a frame has been received: the
row scan, ``row_dis`` and ``chan_pre`` follow the counters from the end of core
reset, and ``chan_en`` stays low until the first swap. The first cycle of row
0's slot comes six ``core_clk`` cycles after the release of ``core_rst_n``: two
for the reset synchronizer and four for the output pipeline. Every output is low
until then.

Channel mask
~~~~~~~~~~~~

Release 1.1 adds a mask for each channel, so that firmware can switch off a
channel whose LEDs are open or shorted without rewriting frames. Twelve
registers, ``CHAN_MASK0`` to ``CHAN_MASK11``, each cover one group of 16
channels: bit j of ``CHAN_MASK``\ i covers ``chan_en[16i + j]``. Release 1.0
has no mask, and with every bit clear release 1.1 behaves exactly as release
1.0.

Each channel has two mask bits, the writable one that the AHB slave reads and
writes, and an active copy. The active copy is loaded in the last blanking
cycle of every slot (cycle 1151), on the same edge as the active plane
registers, from the writable bit. The port flop takes the OR of the selected
active planes and the inverse of the active mask bit, so:

* a channel whose active mask bit is set has ``chan_en`` low for the whole
  slot;
* an unmasked channel shows exactly what release 1.0 would show, and is on for
  exactly H + L[k(s)] cycles in subframe s;
* ``chan_pre``, ``row_sel`` and ``row_dis`` do not depend on the mask.

A write reaches the writable bits of every group on the same edge, two
``core_clk`` edges after the edge that ends its data phase, whatever the
register. A write whose data phase ends on the rising edge that begins cycle c
of a slot therefore takes effect from the next slot when c is at most 1148,
and from the slot after that when c is 1149, 1150 or 1151. In other words, a
mask shows from the first slot whose cycle 0 begins at least four edges after
the write. A write that lands in the display window never changes the slot in
progress.

Core reset clears the writable bits. The active copy has no reset. It is
loaded at the end of every slot, including the slots before the first swap,
in which the front-valid rule holds every enable low. The link reset touches
neither copy.

Precharge switch
~~~~~~~~~~~~~~~~

Release 1.3 adds a switch for the precharge strobe, for boards whose sink
bank precharges its columns itself. It is built in metal from the spare
cells (see Spare cells) and gives the revision ``quagga_lsc_strip_metal``.
Bit 1 of CTRL, ``PRE_OFF``, holds ``chan_pre`` low while it is set. With
``PRE_OFF`` clear every port behaves as in release 1.2, cycle for cycle.
The revisions of releases 1.0 to 1.2 have no switch, and bit 1 of CTRL is
reserved there.

The switch acts on whole pulses. The scheduler drives an internal strobe,
``chan_pre_next``, which is high one cycle ahead of ``chan_pre``. A shown
copy of ``PRE_OFF`` beside the ``chan_pre`` port flop has the inverse of
``chan_pre_next`` as its load enable, so it loads in every cycle outside
the pulse. The port flop takes the AND of ``chan_pre_next`` and the
inverse of the shown copy. A pulse therefore takes the value that the bit
had when it began, and runs its 48 cycles or not at all. A read of CTRL
returns the register, not the shown copy.

A write to CTRL whose data phase ends on the rising edge E that begins
cycle c of a slot goes through these steps:

* The register loads at edge E+1, and reads back the new value from then
  on.
* The shown copy loads at E+2, unless ``chan_pre_next`` was high in the
  cycle before E+2. It then loads at the edge that ends the pulse (the
  edge that begins cycle 1144).
* ``chan_pre`` rises at the edge that begins cycle 1096, from
  ``chan_pre_next`` in cycle 1095, so the shown copy must have loaded by
  the edge that begins cycle 1095. This needs E+3 to be at most the edge
  that begins cycle 1096.

The write therefore takes effect on that slot's pulse (cycles 1096 to
1143) when c is at most 1093, and from the next slot's pulse when c is
1094 to 1151. This holds in both directions, for setting and for clearing
the bit. A write never cuts a pulse short or starts one part way.

Core reset clears the register and its shown copy, so the rule above holds
for the first pulse after reset too. The link reset touches neither.

Frame buffer and bank swap
--------------------------

Two banks each hold one frame in three 512 x 32 SRAMs, one for each colour. A
word holds one plane of 32 columns of one row of one colour, at address
{row[3:0], plane[3:0], half}, where half 0 holds columns 0 to 31 and bit i of
the word is column 32 * half + i.

The input writes only the back bank and the display reads only the front bank.
A frame is complete when the last plane word of its last pixel has been
written. FRAME_WAITING is then set, one ``link_clk`` cycle plus 28 to 29
``core_clk`` cycles after its last pixel is taken, unless the input is held by a
waiting frame. The swap decision is taken at cycle 1148 of the slot of row 14, which
is cycle 0 of the slot of row 15 for the scheduler's counter, since that counter
runs four cycles ahead of the ports. When a complete frame waits in the back
bank then, the banks exchange roles and the frame is shown from subframe s + 1
on. A frame completed after that point waits for the next subframe. The first swap after core reset sets the front-valid flag,
which releases ``chan_en``.

Once the last pixel of a frame has left the clock-crossing FIFO, the input
stage takes nothing more from the FIFO until that frame has been swapped in, so
a following frame never overwrites a frame that waits for the swap. Pixels then
wait in the FIFO, and ``pix_ready`` falls when it fills. The input stage takes
the next pixel from the FIFO in cycle 1150 of row 14's slot, and ``pix_ready``
can rise again at the fourth or fifth rising ``link_clk`` edge after the end of
that cycle.

Prefetch
~~~~~~~~

During the slot of row r, the scheduler reads the eleven planes that the slot of
row r + 1 (mod 16) will show: planes 15 to 6 and plane k of the subframe of that
slot (plane 0 when it shows none), both halves, 22 reads in each colour SRAM of
the front bank. The reads start eight cycles after the swap decision point,
so that the prefetch in slot 15 reads the bank that subframe s + 1 will show.
Each word is captured at the SRAM, carried along the south band on a registered
bus with its plane and half tag, and written into the shadow registers of the 32
channels that it covers. In cycle 1151 every active register holds the shadow
of the next row, so that the port flops show the new row at the boundary edge.
While the front-valid flag is low the prefetch does not run.

The segment advance and the slot-boundary load are computed three cycles ahead
in the scheduler and pipelined as one-hot plane selects to a register in each
group of 16 channels. The last stage of the channel path is that local select
register, an 11:1 select and the port flop.

Input stage
-----------

Pixels
~~~~~~

A pixel is transferred on a rising edge of ``link_clk`` at which ``pix_valid``
and ``pix_ready`` are both high. The source may change or withdraw a pixel that
has not been taken. ``pix_sof`` marks the first pixel of a frame and
``pix_sol`` the first pixel of each line. Pixels arrive in raster order, 64 to a
line, 16 lines to a frame.

The core keeps a frame position. A pixel with ``pix_sof`` starts a new frame at
row 0, column 0, and drops a frame in progress. Every other pixel takes the next
position, and must carry ``pix_sol`` exactly when it is the first of a line.
The ``pix_sol`` of a pixel with ``pix_sof`` is ignored. A frame with a missing or misplaced ``pix_sol``, or one cut short by
``pix_sof``, is dropped: it is counted in DROP_COUNT, is never swapped in, and
pixels up to the next ``pix_sof`` are discarded. Pixels before the first
``pix_sof`` after a reset are discarded and not counted. A frame is received
when its 1,024th pixel has been taken. Pixels after the 1,024th, up to the next
``pix_sof``, are discarded and not counted.

Gain and low-gray table
~~~~~~~~~~~~~~~~~~~~~~~

Each colour of each LED has an 8-bit gain g in a 1024 x 8 SRAM at index
64 * row + column. The received 16-bit value P becomes

    P' = floor(P * (g + 1) / 256)

so that g = 255 passes P unchanged. Then, per colour, a 32-entry table of 16-bit
values replaces small values: the stored value is T[P'] when P' < 32, and P'
otherwise. After core reset every table holds T[i] = i. The gain SRAMs are not
cleared by reset and must be loaded by firmware before it sets INPUT_EN.

Shared resources
~~~~~~~~~~~~~~~~

* A gain SRAM is read by the pixel path on its port 1 and read and written over
  AHB on its port 0. When the pixel path reads an entry in the cycle in which
  the AHB write lands in the SRAM, the pixel path gets the new value.
* A table entry that the pixel path reads in the cycle in which an AHB write
  changes it gives the old value; from the next cycle on, the new one.
* A pixel leaves the FIFO one ``link_clk`` cycle plus two to three ``core_clk``
  cycles after it is taken, or after the swap while a frame waits. It reads its
  gain one ``core_clk`` cycle later and its table entry six cycles later. A
  table write changes its entry in the first ``core_clk`` cycle after its data
  phase ends, and a gain write lands in the SRAM at the third rising
  ``core_clk`` edge after its data phase ends, where port 0 samples it.
* Which pixels of a frame in flight see a gain or table update therefore depends
  on the timing of the FIFO. A frame is sure to be clean when gains and tables
  are changed after the last frame is complete (FRAME_WAITING set) and before
  the next frame's first pixel is taken, or while INPUT_EN is low and every
  pixel taken before it fell has been processed.

Clock-crossing FIFO and pix_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pixels cross from ``link_clk`` to ``core_clk`` in a 16-entry FIFO with Gray
pointers, each entry 51 bits (48 data bits, ``pix_sof``, ``pix_sol`` and a
restart mark). All pixel inputs are captured in flops at the port, so a pixel
reaches the FIFO one link cycle after its transfer.

``pix_ready`` is a flop. It is high in a cycle only when the FIFO, as the link
side sees it, has room for the pixel that may be taken at the next edge and for
the one still in the input register. With the write count w (including a write
at this edge) and the synchronized read count r, the flop loads
``INPUT_EN and (w - r) <= 14``. ``pix_ready`` is also low while INPUT_EN (seen
through a two-flop synchronizer) is low, during either reset, and while core
reset propagates into the link domain. ``pix_ready`` follows a change of
INPUT_EN at the third or fourth rising ``link_clk`` edge after CTRL loads, one
``core_clk`` edge after the write's data phase ends.

Throughput
~~~~~~~~~~

The core takes one pixel a core cycle from the FIFO, which is faster than the
50 MHz link. The corner-turn fills a slice of 32 pixels in at least 51 core
cycles at the full link rate and drains it in 16, so with two slices the input
never waits for a drain. With one slice the input would stall about 10 of every
42 link cycles. A frame that starts while no frame waits for a swap is taken in
1,024 link cycles at one pixel a cycle (bench figure ``frame_input_cycles``).

Corner-turn
~~~~~~~~~~~

For each colour, ``CT_SLICES`` slices of 32 pixels x 16 bits (in flops) turn
pixels into plane words. A slice fills with one half line (columns 0 to 31 or 32
to 63) and then drains its 16 plane words, one a cycle, into the back bank at
{row, plane, half}, while the next slice fills. A frame that is dropped stops
its drains at the next slice boundary.

Clocks and resets
-----------------

Clocks
~~~~~~

``core_clk`` (80 MHz) runs the core, the AHB slave and the display. It is the
AHB fabric's HCLK. ``link_clk`` (50 MHz) is asynchronous to it and runs the
pixel port, the write side of the FIFO and its synchronizers. In scan shift both
run at 25 MHz. Clock gates (with ``scan_en`` as test enable) switch the shadow
planes (one for each colour, half and plane: 66), the active registers (one for
each group of 16 channels: 12), the corner-turn slices (one for each slice and
pixel position) and the table entries.

Resets
~~~~~~

Both resets are active low and asynchronous at the port. Both clocks must run
while a reset is asserted. Outside a reset ``link_clk`` may stop between pixels.

``core_rst_n`` is the fabric's HRESETn, released just after a rising
``core_clk`` edge. It clears the AHB slave's interface flops directly, so that a
transfer in the first cycle after release is captured, and the rest of the core
through a two-flop reset synchronizer (asynchronous assertion). The slave holds
a transfer that arrives while the rest of the core is still in reset with wait
states until it has left reset. In the link domain, core reset is taken through
a two-flop synchronizer and acts as a synchronous reset, so ``pix_ready`` falls
on a ``link_clk`` edge and never asynchronously into a running receiver. The
link side of the FIFO is cleared from the next edge, once ``pix_ready`` is low,
and its pointers are idle before the core side leaves reset.

``link_rst_n`` is the link's reset, shared with the receiver. It is taken into
the link domain through a two-flop synchronizer and acts as a synchronous reset
of the pixel port. The input register and the restart mark follow from the
next edge, once ``pix_ready`` is low, so no pixel is taken into logic held in
reset. It never resets the FIFO pointers, so the core side sees no pointer
jump. After it ends, the first pixel written
into the FIFO carries the restart mark, and the core drops the frame in progress
when it reads that mark, in order with the pixels before it.

======================= ==================================================================
reset                   effect
======================= ==================================================================
``core_rst_n`` alone    Display stops, all outputs low. Control registers cleared
                        (INPUT_EN 0, and in a revision with the precharge switch
                        ``PRE_OFF`` 0 with its shown copy), tables set to identity, FIFO
                        emptied, frame in progress and a frame waiting for a swap dropped,
                        front-valid cleared. ``pix_ready`` falls within three ``link_clk``
                        cycles. After release, the slot, row and subframe counters start
                        from slot 0 of row 0, subframe 0. Gain SRAM contents are kept.
``link_rst_n`` alone    ``pix_ready`` falls within three ``link_clk`` cycles, and every
                        pixel taken before it falls enters the FIFO. The frame in progress
                        when the reset takes effect is dropped. A frame whose last pixel entered
                        the FIFO before then is kept and swapped in as usual. The display
                        runs on from the front bank.
both                    As core reset.
======================= ==================================================================

Minimum reset lengths:

* ``core_rst_n`` low for at least 10 ``link_clk`` cycles (200 ns, 16
  ``core_clk`` cycles): four link cycles for the synchronizer, ``pix_ready`` and
  the synchronous clear of the link side, two for the Gray pointers to settle in
  the core's synchronizer, with margin.
* ``link_rst_n`` low for at least 4 ``link_clk`` cycles (80 ns), so that its
  two-flop synchronizer sees it.

Scan
~~~~

Full scan with eight chains: chain 0 holds the link domain and chains 1 to 7 the
core domain, balanced by length and stitched by location after global
placement. ``scan_mode`` high bypasses the core reset synchronizer, so that
``core_rst_n`` reaches the core's flops directly. ``scan_en`` high shifts and
opens every clock gate. In functional use both are held low.

Floorplan
---------

The outline is about 4.5:1, with the long edges north and south, and sized for
48% utilization in the strip revision. The frame-buffer SRAMs stand in one row
under the north core edge and the gain SRAMs in a second row in the west third.
The output stage runs along the whole south edge under its pins, the AHB slave
sits at the east edge and the input stage in the north-west, beside the pixel
pins. The derivation of the outline, the macro places and the pin ranges is in
the Outline, Macros and Pins sections of the integration notes (Quagga-LSC
integration notes).

Size
----

The plan put the block at about 34,000 standard cells, with ``CT_SLICES``
chosen within its range at the first synthesis to come nearest that figure.
One slice fails the input throughput, and each further slice adds about 2,300
cells. With two slices the flat synthesis gave 21,865 cells (run r01) and
with three 24,463 (run r02), so ``CT_SLICES`` is 3 and the planned size is
corrected to 24,500 cells at synthesis. No logic is added to reach the
earlier figure.

The RTL was frozen at commit 9657ffa, with these counts. On the base
revision of run r11, with copies of clock gates near their flops, the
placed standard cells took 0.548 mm2 and the macros 2.317 mm2
(Quagga-LSC integration notes, Outline). Sized from those areas for 48% in the strip revision, the base
die is 5410.98 x 1204.96 um (435 rows) and the strip revision's die is
5410.98 x 1164.96 um from y = 40 um (420 rows).

The counts below come from the flat synthesis at the slow corner with every
register kept under its RTL name (commit 9657ffa, run r02). Flat synthesis does not
keep a unit's gates apart, so the cell column gives each unit's own trial
synthesis, as an estimate.

==================== ========== ==============================
unit                 registers  cells (unit synthesis)
==================== ========== ==============================
corner-turn          4,763      7,661
output stage         4,691      5,685
input stage          3,030      8,306
frame buffer         485        772
AHB slave            189        304
scheduler            87         291
gain SRAM capture    54         -
row stage            17         -
reset synchronizers  6          -
total (flat)         13,322     24,463
==================== ========== ==============================

Release 1.1 adds 428 registers and 12 clock gates for the channel mask. Its
patched netlist has 13,750 registers and 25,661 cells at synthesis (run
r16).

Spare cells
-----------

Release 1.2 adds spare cells to the strip revision with the mask, which
gives ``quagga_lsc_strip_spare``. They let a change made after the base
layers are fixed be built in metal and via layers alone. The function of
this revision is that of release 1.1. No spare cell drives a load in it,
and its layout is proved equivalent to release 1.1's patched netlist.

Clusters
~~~~~~~~

The spares stand in 21 clusters, numbered 00 to 20 from west to east. Each
of the 12 output groups has a cluster among its flops. The others sit at the
input stage, the corner-turn and the AHB slave, and in the channels beside
the input stage, under the frame-buffer row and at the east edge. No flop of
the design may lie more than 500 um from its nearest cluster (428 um on
release 1.1's layout, from which the places were chosen).

Every cluster holds the cells below, named ``spare_<NN>_<cell>`` with the
cluster's number NN. A cluster takes 141.4 um2 without its clock buffers.
Every repair step of the layout flow holds the cluster cells (dont_touch),
so no repair sizes, buffers or removes them.

============== ================= ======= =========================================
cell           master            count   inputs
============== ================= ======= =========================================
gate           ``sdlclkp_1``     1       ``GATE`` low, ``SCE`` on ``scan_en``,
                                         ``CLK`` from the cluster's clock buffers
flop0, flop1   ``sdfrtp_1``      2       ``CLK`` on the gate's output, ``D``,
                                         ``SCD`` and ``SCE`` low, ``RESET_B`` high
inv0, inv1     ``inv_2``         2       low
nand0, nand1   ``nand2_1``       2       low
nor0, nor1     ``nor2_1``        2       low
mux            ``mux2_1``        1       low
aoi            ``a21oi_1``       1       low
oai            ``o21ai_1``       1       low
delay          ``dlygate4sd3_1`` 1       low
diode          ``diode_2``       1       low
tie            ``conb_1``        1       drives ``spare_<NN>_low`` and
                                         ``spare_<NN>_high``
============== ================= ======= =========================================

Every tied input is on the cluster's own tie nets, ``spare_<NN>_low`` and
``spare_<NN>_high``. The gate's output net is ``spare_<NN>_gclk``. Every
output but the tie cell's and the gate's is left open.

Spare clocks
~~~~~~~~~~~~

Each cluster's gate is clocked from a ``clkbuf_4`` (``spare_<NN>_clock0``)
that taps a clock net with no clock gate above it. The tap is the latest
point near the cluster whose arrival, with the expected delay of the spare
branch, does not pass the median flop latency. Nets above the latest core
flops are not tapped. Delay buffers (``clkbuf_1`` or ``clkbuf_2``,
``spare_<NN>_clock1`` on) follow at the cluster as needed, and the
leaf-buffer step after routing may add a clock buffer between a gate and its
flops. The spare flops are thus balanced against the median flop latency of
their clock at ss and sit inside the skew window, so that a change that uses
one needs no clock buffer. The tap buffer keeps the run to the cluster off
the released net.

Most clusters tap the ``core_clk`` tree. A cluster whose 40 nearest flops
are mostly on ``link_clk`` taps the ``link_clk`` tree instead, which two
clusters in the north-west do, and its flops then belong to the link
domain.

The gate's test enable is on the ``scan_en`` net of the nearest released
clock gate. In functional use an unused gate's enable and ``scan_en`` are
low, so its spare flops' clock is stopped, and timing sees no clock there.
In scan shift the gate opens and the unused spare flops load their tied-low
data. The skew check lets the gates' enables go in its own session and
times the spare flops as they will run once used.

Unused spare flops are in no scan chain, and the chain check counts them
apart. They have no data paths and no reset, and their state reaches
nothing because their outputs are open.

Using a spare
~~~~~~~~~~~~~

A change that uses spares leaves every cell with its master, place and
orientation, and changes only metal and via layers:

* A logic cell is brought into use by cutting its inputs off ``spare_<NN>_low``,
  connecting them to the new nets, and connecting its output.
* A flop is clocked by driving the gate's ``GATE`` input, from
  ``spare_<NN>_high`` for a free-running clock or from an enable net. Its
  data, scan and reset inputs are connected in metal as the change needs.
  The flop may stay out of the chains with ``SCE`` low, or be stitched into
  one through ``SCD`` and ``SCE``. An unused flop beside a used one shares
  its gate and loads 0 on every clock.
* A hold repair puts the delay cell in series with the failing path.
* An antenna repair moves the diode off ``spare_<NN>_low`` onto the net
  that breaks the rule.

Spares used in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the first change built from the spares (see Precharge
switch). It takes eight cells of two clusters:

========== ============================ ==========================================
cluster    cells                        function
========== ============================ ==========================================
11         ``gate``, ``flop0``          ``PRE_OFF``, loaded with INPUT_EN on a CTRL
                                        write (enable ``u_ahb.control_write``)
11         ``nand0``, ``mux``           bit 1 of the read data, ``PRE_OFF`` on a
                                        read of CTRL
12         ``inv0``, ``gate``,          the shown copy, loaded while
           ``flop0``                    ``chan_pre_next`` is low
12         ``mux``                      the data of the ``chan_pre`` port flop,
                                        ``chan_pre_next`` and not the shown copy
========== ============================ ==========================================

The used flops take the core reset of the registers beside them and join
the nearest scan chain in metal (``spare_11_flop0`` in chain 4,
``spare_12_flop0`` in chain 5). Their gates' test enables stay on
``scan_en``. The second flop of each enabled gate now takes clock edges
and loads its tied-low data. The connection list is
``eco/metal/connections.txt``, and 307 spare cells remain.

100 MHz grade
-------------

Release 1.4 adds a speed grade, ``quagga_lsc_fast``, that runs ``core_clk``
at 100 MHz. It implements release 1.3's function again in the strip
outline, with base layers of its own, and is a drop-in for
``quagga_lsc_strip_metal``: ports, pin places, pin order, outline, met5
straps and supply feeds are the same. Every output port behaves as in
release 1.3 cycle for cycle, so the display timing in cycles, the AHB wait
states and ERROR cycles, the landing cycles of register writes, the frame
completion and the bank swap, and the exit from core reset are as specified
above. ``link_clk`` stays at 50 MHz, and the input still takes one pixel per
link cycle.

================================= ===================== =====================
figure                            80 MHz                100 MHz grade
================================= ===================== =====================
``core_clk``                      80 MHz (12.5 ns)      100 MHz (10 ns)
row slot (1,152 cycles)           14.4 us               11.52 us
subframe, refresh                 230.4 us, 4.34 kHz    184.3 us, 5.43 kHz
frame (1,179,648 cycles)          67.8 Hz               84.8 Hz
minimum core reset                200 ns (16 cycles)    200 ns (20 cycles)
SRAM power in the IR analysis     4 mW each             5 mW each
``CT_SLICES``                     3                     2
================================= ===================== =====================

The minimum core reset stays 10 ``link_clk`` cycles, which is 20
``core_clk`` cycles at 100 MHz. Each SRAM is taken at 5 mW in the IR-drop
analysis, the 80 MHz figure at the same energy per access.

Inside, the grade differs where 10 ns left a path short:

* The AHB slave's address-phase decode compares each address region and
  the size once, and every address-phase and response flop takes one
  AND-OR of those terms. The slave's interface flops are fenced at the east
  edge beside the AHB pins.
* The gain multiply forms three times the pixel in the pixel path's stage
  before the gain arrives, takes the gain two bits at a time into
  carry-save rows in the product stage with the low bits added there, and
  adds the rest in the scaled stage. ``px_value`` changes on the same cycle
  as in release 1.3.
* The core reset synchronizer keeps its first stage beside the
  ``core_rst_n`` pin and has 17 copies of its second stage, one for each
  output group of 16 channels, the output bus and precharge, the scheduler
  and row stage, the input stage with the corner-turn, the frame buffers and
  the AHB register file. Every copy clears on ``core_rst_n`` and takes the
  first stage's output, so every region leaves reset on the same edge, two
  cycles after release, as before.
* The FIFO head's frame flags are read through a one-hot copy of the read
  pointer, and the swap point of the scheduler is registered a cycle ahead.
* The corner-turn has two slices per colour, the planned depth. At 100 MHz
  a slice of 32 pixels fills in 64 core cycles and drains in 16, so two
  slices keep one pixel per link cycle. The third slice of release 1.0 was
  kept to come near the planned size, and at 100 MHz its area was needed:
  with three slices the first routed layout used 48.09% of the core
  against the 48% target.

The grade's netlist has 22,721 cells with 12,273 registers at synthesis
(commit 7f6df44, run r23). With three slices it had 25,307 and 13,818, and
release 1.3's RTL synthesized at 10 ns has 25,403 and 13,752.
