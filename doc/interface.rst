Quagga-LSC interface
====================

This document gives what is seen at the ports and in the registers of
Quagga-LSC, fully enough to verify the block from. Behaviour behind the ports
(display timing, bank swap, input processing, resets) is in the specification
(Quagga-LSC specification).

Ports
-----

Every output is driven straight from a flop. The pixel inputs and the wide AHB
buses go straight into a flop.

============================ ===== ========== ====== ================================================
port                         dir   clock      edge   function
============================ ===== ========== ====== ================================================
``core_clk``                 in    -          east   core and AHB clock (HCLK), 80 MHz (100 in the fast grade)
``core_rst_n``               in    async      east   core reset, active low (HRESETn)
``link_clk``                 in    -          west   pixel link clock, at most 50 MHz
``link_rst_n``               in    async      west   link reset, active low
``pix_data[47:0]``           in    link_clk   west   pixel: red 47:32, green 31:16, blue 15:0
``pix_valid``                in    link_clk   west   pixel valid
``pix_sof``                  in    link_clk   west   first pixel of a frame
``pix_sol``                  in    link_clk   west   first pixel of a line
``pix_ready``                out   link_clk   west   pixel ready
``ahb_hsel``                 in    core_clk   east   AHB-Lite slave select
``ahb_haddr[15:0]``          in    core_clk   east   address
``ahb_htrans[1:0]``          in    core_clk   east   transfer type
``ahb_hwrite``               in    core_clk   east   write
``ahb_hsize[2:0]``           in    core_clk   east   transfer size
``ahb_hready``               in    core_clk   east   bus ready
``ahb_hwdata[31:0]``         in    core_clk   east   write data
``ahb_hrdata[31:0]``         out   core_clk   east   read data
``ahb_hreadyout``            out   core_clk   east   transfer done
``ahb_hresp``                out   core_clk   east   0 OKAY, 1 ERROR
``chan_en[191:0]``           out   core_clk   south  channel enables, ``chan_en[3*c + k]`` column c, colour k
``chan_pre``                 out   core_clk   south  column precharge strobe
``row_sel[15:0]``            out   core_clk   north  row selects
``row_dis``                  out   core_clk   north  row discharge strobe
``scan_en``                  in    both       west   scan shift enable, low in use
``scan_mode``                in    -          west   scan test mode, low in use
``scan_in[7:0]``             in    both       west   scan chain inputs
``scan_out[7:0]``            out   both       west   scan chain outputs
============================ ===== ========== ====== ================================================

The AHB-Lite signals HBURST, HPROT and HMASTLOCK are not ports; the slave
behaves the same for every burst type, protection and lock.

AHB-Lite slave
--------------

Transfers
~~~~~~~~~

The slave samples an address phase on a rising edge at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY,
and cycles without ``ahb_hsel``, get a zero-wait OKAY. ``ahb_hreadyout`` is high
and ``ahb_hresp`` low during reset and whenever no data phase is pending.

Only word transfers are supported: ``ahb_hsize`` must be 2 and
``ahb_haddr[1:0]`` must be 0. Any other size or alignment, and any address
outside the map below, gets the two-cycle ERROR response (``ahb_hresp`` high
with ``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout``
high) and changes nothing.

========================================= ===========================================
data phase                                wait states
========================================= ===========================================
any write                                 0
read of a register                        1
read of a channel mask register           4
(release 1.1)
read of a table or gain entry             6
read whose address phase is the data      one more than above
phase of a write
transfer sampled while the core is still  two more when sampled on the first
in reset (first cycles after release)     edge after the release, one more on the
                                          second, then as above
ERROR                                     1 (two-cycle response)
========================================= ===========================================

A read always returns the value left by every earlier write, including a write
whose data phase is the read's address phase. Writes take effect in order.
Reserved bits read as 0 and ignore writes. Writes to read-only registers are
ignored and get OKAY. Note that bit 1 of CTRL is reserved only in the
revisions of releases 1.0 to 1.2 (see Address map).

Address map
~~~~~~~~~~~

======================= ============ ==== ===============================================
address                 name         type contents
======================= ============ ==== ===============================================
0x0000                  CTRL         rw   bit 0 INPUT_EN, reset 0; bit 1 PRE_OFF,
                                          reset 0 (release 1.3 only)
0x0004                  STATUS       ro   bit 0 FRONT_VALID, bit 1 FRAME_WAITING,
                                          bit 2 FRONT_BANK (reset 0), bits 13:8
                                          SUBFRAME
0x0008                  FRAME_COUNT  ro   bits 15:0 frames swapped in since core reset,
                                          wrapping
0x000C                  DROP_COUNT   ro   bits 15:0 frames dropped since core reset,
                                          wrapping
0x0010 - 0x003C         CHAN_MASK0   rw   register i at 0x0010 + 4i, bits 15:0,
                        to                bit j masks ``chan_en[16i + j]``, reset 0
                        CHAN_MASK11       (release 1.1 only)
0x0800 - 0x087C         LUT_RED      rw   entry i at 0x0800 + 4i, bits 15:0, reset i
0x0880 - 0x08FC         LUT_GREEN    rw   as LUT_RED
0x0900 - 0x097C         LUT_BLUE     rw   as LUT_RED
0x1000 - 0x1FFC         GAIN_RED     rw   LED n = 64 * row + column at 0x1000 + 4n,
                                          bits 7:0, not reset
0x2000 - 0x2FFC         GAIN_GREEN   rw   as GAIN_RED
0x3000 - 0x3FFC         GAIN_BLUE    rw   as GAIN_RED
======================= ============ ==== ===============================================

Every other address is unmapped.

* INPUT_EN holds ``pix_ready`` low while it is 0. Clearing it in the middle of a
  frame pauses that frame, which goes on when it is set again.
* PRE_OFF set holds ``chan_pre`` low for whole pulses, from the pulse that
  the specification gives for the cycle in which the write lands
  (Quagga-LSC specification, Precharge switch). A read returns the
  register, not the copy that is shown.
* Bit 1 of CTRL is reserved in the revisions of releases 1.0 to 1.2, where
  the reserved bits of CTRL are 31:1. In release 1.3 it is no longer
  reserved, and the reserved bits are 31:2. Firmware must write bit 1 as
  intended, because a write of all ones to CTRL, which the older revisions
  take as INPUT_EN set, switches precharge off in release 1.3.
* FRONT_VALID is set by the first swap after core reset. FRAME_WAITING is high
  while a complete frame waits in the back bank. SUBFRAME is the subframe
  counter s.
* A read of STATUS, FRAME_COUNT or DROP_COUNT returns the values of the first
  cycle of its data phase (the second for a read directly after a write).
  FRONT_VALID, FRONT_BANK and FRAME_COUNT change, and FRAME_WAITING clears, at
  the end of cycle 1148 of row 14's slot when a frame is swapped in, a slot
  before the ports show it. SUBFRAME changes at cycle 1148 of row 15's slot,
  four cycles before the ports begin the next subframe.
* CHAN_MASK\ i bit j set holds ``chan_en[16i + j]`` low for whole row slots.
  A write takes effect from the next slot if its data phase ends on the edge
  that begins cycle 1148 of a slot or earlier, and from the slot after that if
  it ends on cycle 1149, 1150 or 1151 (Quagga-LSC specification, Channel
  mask). Every register takes a write on the same edge. A read returns the
  writable register, not the copy that is shown. In release 1.0 the addresses
  are unmapped.
* FRAME_COUNT counts swaps. DROP_COUNT counts frames that were started with
  ``pix_sof`` and dropped (a misplaced ``pix_sol``, a ``pix_sof`` before the
  frame was received, or a link reset).

Requests that meet
~~~~~~~~~~~~~~~~~~

The cycles in which a pixel reads its gain and table entry, and in which an
AHB write reaches them, are given in the specification (Quagga-LSC
specification, Shared resources).

====================================================== ===========================================
case                                                   outcome
====================================================== ===========================================
AHB write of a gain entry and a pixel read of the      the pixel read gets the new value
same entry in the cycle in which the write lands
AHB write of a table entry and a pixel lookup of the   the lookup gets the old value, later
same entry in the same cycle                           lookups the new one
AHB read of a gain entry and a pixel read of the       both get the stored value
same entry
AHB read directly after a write to the same address    the new value, with one more wait state
Gain write followed at once by a gain read             the read sees the write (in order)
Frame completed after cycle 1148 of row 14's slot      shown one subframe later
CHAN_MASK write whose data phase ends on the edge that the channels are masked or released from the
begins cycle 1148 of a slot                            next slot
CHAN_MASK write whose data phase ends on the edge that the channels are masked or released from the
begins cycle 1149, 1150 or 1151 of a slot              slot after the next
CHAN_MASK writes to several registers whose data       each takes effect from the slot that its own
phases end in consecutive cycles around cycle 1148     edge gives, whatever the register
CHAN_MASK write followed by a core reset, at any        every CHAN_MASK register reads 0 after the
distance                                               reset and every channel is unmasked
CHAN_MASK write sampled in the first cycles after      held with wait states and performed once the
core reset, while the core is still in reset           core has left reset
PRE_OFF write that lands while a ``chan_pre`` pulse    the pulse runs whole, and the new value acts
runs (release 1.3)                                     from the next slot's pulse
CTRL write followed by a core reset, at any distance   PRE_OFF reads 0 after the reset, and row 0's
(release 1.3)                                          pulse runs unless PRE_OFF is set again in time
Frame completed before cycle 1148 of row 14's slot     shown from the next subframe
====================================================== ===========================================

Pixel port
----------

See the specification for framing. ``pix_ready`` is registered. It falls while
the FIFO still has room for every pixel already in flight, so the source may
keep ``pix_valid`` high and rely on ``pix_ready`` alone. A pixel is taken on a
rising ``link_clk`` edge with ``pix_valid`` and ``pix_ready`` high.

Scan ports
----------

``scan_in[i]`` feeds chain i and ``scan_out[i]`` is its last flop. Chain 0 is
clocked by ``link_clk`` and chains 1 to 7 by ``core_clk``. Before the chains
are stitched in the layout, ``scan_out`` is tied low.
