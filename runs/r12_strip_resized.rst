r12 strip ECO on the resized base
=================================

The base revision on the 5410.98 x 1204.96 um die (run r11) was kept as it
was, and the strip ECO was run on it. Three faults came up, one after the
other, and each got a stage or a step of the ECO. The figures below are from
the flow at THREADS=8, from the project's skew check, and from
``signoff run --only`` on the strip revision (slack, electrical, clocks,
placement, frozen, routing, antenna).

Reset tree
----------

The first strip layout missed setup by 0.946 ns at ss, from the core reset
synchronizer to ``u_ahb.ahb_hreadyout``::

    u_core_reset_sync.sync$_DFF_PN0_/Q   6.150
    load_slew34417/X ... (44 buffers)   16.778   x 5361 to 2780 um and back
    _22620_/X (o22a_1)                  17.704
    slack (VIOLATED)                    -0.946

The reset tree of the base layout had been repaired again after the cut,
and slew repair chained its buffers west along y = 544 um, south and back
east before it reached the AHB slave 300 um from the driver. In the base
layout the near-branch buffer of r11 had also moved: it stood at x 2340 um,
3 mm from the driver, at the end of a chain. The base still met setup
(+0.487 ns in the flow, +0.625 ns at sign-off), but only because its chain
happened to serve the AHB slave early enough.

The fix is one procedure for both revisions. It takes every buffer off the
synchronized reset, gives the loads within 1.5 mm of the driver a buffer of
their own beside it, and leaves the rest to slew repair. In the strip ECO
the branch buffer is kept by dont_touch. A trial that kept it in the base as
well cost 0.45 ns of setup and 0.14 ns of skew there (flow figures, +0.040
against +0.487 ns and 0.580 against 0.443 ns), so the base keeps the free
buffer and its layout stays that of r11.

================================ ========= ======== ==========
strip layout                     setup ss  hold ff  skew ss
                                 flow      flow     flow
================================ ========= ======== ==========
base reset tree repaired again   -0.946    +0.088   0.616
reset tree planned anew          +0.625    +0.050   0.507
================================ ========= ======== ==========

Clock skew
----------

The flow read 0.507 ns of core skew, but the project's check, which
extracts with OpenROAD and the kit's max rules, read 0.628 ns at ss, and
0.635 ns on the parasitics that sign-off extracted. Flop by flop, the two
extractions differed by -0.146 to +0.137 ns. The latest flops were one
shadow-plane group (``g_colour[1].g_half[0].g_segment[6]``, 5.683 ns), the
earliest the east channel port flops and a few AHB registers (5.048 ns).

A new stage after fill reads every flop's latency with OpenROAD, as the
check does, and gives the flops more than 0.55 ns ahead of the latest a
clock buffer on their own leaf net: 119 flops on 18 leaf nets. The first
version used ``clkbuf_2`` for every such buffer. Skew came down to
0.548 ns, but sign-off's clocks check failed::

    fail slew/func/tt_025C_1v80: 353.29 ps (at most 150),
      u_output.g_colour[0].g_half[1].g_segment[8].plane[6]$_DFF_P_/CLK; 113 of 13322 pins over

A ``clkbuf_2`` under 13 spread flops was too weak, and it delayed them by
0.5 ns. Each buffer now takes the size of its leaf net's driver (clkbuf_4
to clkbuf_16), and the clocks check passes.

================================ ======================= ==========
strip layout                     skew ss / tt / ff       port flops
                                 (own check, ns)         ss (ns)
================================ ======================= ==========
before the skew stage            0.628 / 0.373 / 0.247   0.275
clkbuf_2 buffers                 0.548 / 0.356 / 0.239   0.195
buffers sized as the leaf driver 0.547 / 0.355 / 0.238   0.197
================================ ======================= ==========

Antenna
-------

With the skew stage in, sign-off's antenna check failed one net::

    fail nets: 1 nets break an antenna rule: net28923 on met3 at
    u_gain_blue.u_macro/csb1 (ratio 655.07, at most 400.00)

The router's own check read the same net with a side-area limit of 2778,
since it counted the driver's diffusion, which only a higher metal joins,
and passed it. A last stage writes the DEF, runs OpenROAD's antenna check,
puts a diode beside each pin that it names and routes those nets again. It
added one diode, and the check then read no violation.

Result
------

The strip revision with the three stages passed slack, electrical, clocks,
frozen, routing and antenna in ``signoff run --only`` (setup +0.574 ns,
hold +0.044 ns), the skew check (0.547 ns), the scan shift through every
chain, the pin comparison, and the new utilization check at 47.7% against
48%. The whole sign-off of both revisions follows in run r13, from a clean
checkout.
