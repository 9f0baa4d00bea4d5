r15 worst paths
===============

Quagga-LSC runs its core at 80 MHz and its pixel link at 50 MHz, with a
half-cycle read from the frame-buffer SRAMs and a channel bus that runs the
length of the south edge. This record gives the worst paths of both
revisions as signed off in the release run r15 (commit 6b1c102). The
figures come from r15's final layouts, timed by OpenROAD with the sign-off
command's own extraction of each corner and the project's constraints,
with propagated clocks and recovery checks. ``make report-paths`` made them
with ``scripts/report_paths.tcl`` (one session for each revision, mode and
corner) and ``scripts/report_paths.py`` (the tables). The full tables, with
the five worst paths of every group and their split, are committed beside
this record as ``r15_paths_base.txt`` and ``r15_paths_strip.txt``. r15
rebuilt the same layouts as r14 from the same flow, and the tables came out
identical to those that the same scripts made from r14's files.

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95. Each path's delay is
split into:

- skew, the capture clock latency less the launch clock latency, where a
  port's latency is that of the reference register of its budget,
- cell and wire delay of the data path (the driving cell at an input port
  counts as cell delay),
- ext, the port's input or output delay,
- check, the library setup or hold time with the clock uncertainty, less
  the reconvergence pessimism.

For setup, slack = budget + skew - cell - wire - ext - check, and the
summary stops if the parts of a path are more than 2 ps off its slack.
Figures on a path that starts or ends at an SRAM pin rest on the SRAMs'
typical-only views, derated by 10%, and are estimates. Register names below
leave out their synthesis suffix (``$_DFF_P_`` and the like).

Agreement with sign-off
-----------------------

Every path that also stands in the sign-off command's ``setup.rpt`` or
``hold.rpt`` (five worst of each path group) has exactly its slack at the
reports' four digits, in both revisions:

======================== ================= =================
sign-off report           paths in common   difference (ns)
======================== ================= =================
func, ss, setup           18 of 20          0.0000
shift, ss, setup          4 of 20           0.0000
func, ff, hold            5 of 15           0.0000
shift, ff, hold           5 of 15           0.0000
======================== ================= =================

The summary fails when a common path differs by more than 0.5 ps.

Worst path of each group
------------------------

========================== ========= ========= ====================================================
group                      base      strip     limiting path (base, then strip where it differs)
========================== ========= ========= ====================================================
core_rst_n recovery        +0.625    +0.675    ``core_rst_n`` to ``u_ahb.ahb_hrdata[15]``
AHB port                   +0.739    +0.574    ``ahb_hready`` to ``u_ahb.address[11]``
core_clk, reg to reg       +1.252    +1.156    ``u_core_reset_sync.sync`` to a copy of the clock
                                               gate ``u_input.g_colour[0].g_entry[22]``; strip
                                               ``u_input.pixel_multiply[33]`` to
                                               ``u_input.product_high[18]``
crossings (max_delay)      +1.894    +1.581    ``core_rst_n`` to ``u_core_reset_link_sync.meta``
scan ports                 +3.201    +2.904    ``u_ahb.gain0_csb[2]`` to ``scan_out[4]``
row port                   +5.119    +4.916    ``u_row.row_sel[9]`` to ``row_sel[9]``
channel port               +5.327    +5.257    ``u_output.chan_en[80]`` to ``chan_en[80]``
pixel port                 +8.495    +8.483    ``u_input.pix_ready`` to ``pix_ready``; strip
                                               ``pix_data[20]`` to ``u_input.in_data[20]``
link_clk, reg to reg       +10.839   +10.939   ``u_core_reset_link_sync.q`` to
                                               ``u_input.fifo_entry[11][7]``
shift mode, setup          +6.244    +6.389    ``core_rst_n`` to ``u_frame_buffer.sram_csb[2]``
                                               (recovery)
hold, func and shift       +0.040    +0.044    ``u_input.lut_rd_data[2]`` to
                                               ``u_ahb.table_data[2]``; strip
                                               ``u_output.g_colour[1].g_half[1].g_segment[1].plane[19]``
                                               to ``u_output.g_group[9].planes[111]``
========================== ========= ========= ====================================================

The split of the base revision's worst paths, in ns:

===================== ======== ======== ======== ======== ======= ======= =======
group                 slack    budget   skew     cell     wire    ext     check
===================== ======== ======== ======== ======== ======= ======= =======
core_rst_n recovery   0.625    12.500   -0.544   4.400    0.115   6.800   0.016
AHB port              0.739    12.500   -0.389   3.443    0.109   6.800   1.020
core_clk, reg to reg  1.252    12.500   -1.038   9.329    0.268   0.000   0.614
crossings             1.894    20.000   -5.342   5.139    0.301   6.800   0.524
scan ports            3.201    12.500   0.179    2.723    0.131   6.250   0.375
row port              5.119    12.500   -0.138   1.863    0.005   5.000   0.375
channel port          5.327    12.500   -0.019   2.366    0.013   4.400   0.375
hold, func            0.040    0.000    0.259    0.197    0.000   0.000   -0.102
===================== ======== ======== ======== ======== ======= ======= =======

Notes on these paths:

- The tightest setup paths are at the east edge, where the AHB budget of
  6.8 ns leaves 5.7 ns for the block. ``core_rst_n`` clears the AHB
  interface flops directly and reaches them through 4.4 ns of hold and
  load buffers. In the strip revision the ``ahb_hready`` input leads, with
  0.26 ns more negative skew than in the base.
- The base revision's worst core_clk path runs from the reset synchronizer
  at the east edge (x 5367 um) to the enables of the input stage's table
  clock gates 3.6 mm west, through 32 cells, most of them buffers
  (9.3 ns). The
  synchronizer's clock arrives 1.04 ns after the gates'. The strip
  revision's worst is the gain multiplier in the input stage, with 10.4 ns
  of logic.
- The crossing from ``core_rst_n`` into the link domain is bounded by one
  link period with ``-ignore_clock_latency``. The input delay of
  ``core_rst_n`` is still counted from its reference register, so the
  launch side carries that register's 5.34 ns latency, and the capture
  side none. The bound is met with 1.9 ns to spare, but it is tighter
  than intended by that latency.
- In the clock domains, the clock gate enables count as register ends,
  since sign-off puts them in the core_clk group.
- Hold in shift mode is the same as in functional mode, to the path. The
  shift constraints hold ``scan_en`` high, which does not switch off the
  D-pin checks of the scan flops, so the same functional pairs lead.

Frame-buffer read
-----------------

The frame-buffer SRAMs drive ``dout0`` after the falling edge of
``clk0``. Each capture register sits at its macro and loads in the cycle
after a read. The word then passes the read bus register
(``u_frame_buffer.rd_data``) and the output stage's bus register
(``u_output.bus_data``) to the channel plane registers along the south
edge. Each of the four legs was timed on its own:

=========================================== ========= ========= ========= =========
leg                                         setup ss  setup ss  hold ff   hold ff
                                            base      strip     base      strip
=========================================== ========= ========= ========= =========
SRAM ``dout0`` to capture flops (estimate)  +3.767    +3.761    +6.362    +6.368
capture flops to ``rd_data``                +9.384    +9.588    +0.128    +0.174
``rd_data`` to ``bus_data``                 +9.749    +9.464    +0.108    +0.116
``bus_data`` to channel plane registers     +4.412    +3.687    +0.265    +0.131
=========================================== ========= ========= ========= =========

The first leg has half a period (6.25 ns) from the falling launch edge. Its
worst path (``u_fb_bank0_red`` to ``capture_data[27]``) spends 0.44 ns in
the SRAM's clock-to-output, 1.19 ns in two load buffers and the enable gate,
and has a check of 0.70 ns. Its hold is checked from the falling edge against the
rising edge before it, so hold is no concern there. The last leg is the
long one. Its worst path in the base revision runs from ``bus_data[68]``
under the frame-buffer row (x 4162 um, y 710 um) to a plane register in the
south band at x 442 um, 3.7 mm west, with 6.2 ns of cell delay and 0.70 ns
of wire. In the strip revision it takes 7.1 and 0.40 ns over 3.4 mm.

Not measured
------------

- Paths at the typical corner, and setup at ff or hold at ss.
- The recovery paths from the reset synchronizer to the core's flops. They
  are in the sign-off reports' asynchronous group only when they are among
  its five worst, which they were not in r15.
- ``link_rst_n``, which has a max_delay bound from an unclocked port and so
  belongs to neither the crossings nor a port group.
- Every SRAM figure rests on the typical-only views.
