r05 routing to GDS
==================

The block now runs from the placed database through the clock tree, global
and detailed routing, fill and the ECO stage to the final DEF, netlist and
GDS in about two minutes on eight threads. Every stage reports setup at
ss_100C_1v60 on max RC and hold at ff_n40C_1v95 on min RC. From fill on,
the parasitics are extracted with the kit's calibre rules of each corner.

============= ========= ======== ======== =================================
stage         setup ss  hold ff  skew ss  notes
============= ========= ======== ======== =================================
6_clock       -0.294    -0.761   0.430    placement estimates
7_repair      +0.132    +0.099   0.425    653 hold buffers
8_groute      +0.581    +0.100   0.543    2,254 more hold buffers, 0 overflow
11_fill       +0.690    +0.072   0.581    extracted, tree not yet evened out
final         +0.605    +0.053   0.490    extracted, routed tree evened out
============= ========= ======== ======== =================================

All figures are in ns. Paths into and out of the SRAMs rest on their
typical-only views with a 10% derate, so those figures are estimates.

Routing
-------

- Global routing on met1 to met4 ended with no overflow. The tightest
  gcells (117% of what detailed routing can fill) lie at the north-east
  corner of the blue gain SRAM, and 0.9% of the die is above 100%.
- Antenna repair with a 30% margin after global routing left no violation,
  and the routed check found none either.
- Detailed routing ended with no violation.
- Design area is 2.90 mm2, 48% of the core.

Hold at global routing took 2,254 buffers on top of the 653 placed after
the tree. The estimate of the clock nets on global routes raised the skew
from 0.43 to 0.54 ns, and the 0.1 ns hold margin then padded many shift
paths between neighbouring flops. Sign-off hold is +0.044 ns, so the margin
was not cut.

ECO stage
---------

On an earlier layout the extracted timing showed one slew violation, at
``u_frame_buffer.u_fb_bank1_green.u_macro/din0[31]`` (1.58 ns against the
SDC's 1.5 ns), and the ECO stage ran. Its hold repair with the full 0.1 ns
margin added 1,510 buffers for a layout that met hold, and legalization
then stopped on tie cells that stood next to other cells. The tie-cell
padding is now set in every stage that places cells, and the ECO repairs
only what fails, with a hold margin of 0.03 ns. On the present layout the
ECO finds nothing to mend and copies the routed database unchanged.

Its repair path was tried once in a copy of the build, with hold repair
forced and a margin of 0.08 ns. It added 1,153 hold buffers for the 37
endpoints under that margin, rerouted 2,215 nets in 18 s with no router
violation or antenna fault, and moved hold at ff from +0.053 to +0.081 ns
and setup at ss from +0.605 to +0.596 ns. That result was not kept, and
the patched layout did not go through sign-off.

Sign-off timing
---------------

``signoff run signoff/quagga_lsc.toml --only slack,electrical,clocks,parasitics,corners``
on the final DEF::

    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  corners      12 of 12 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 131 s
    PASS  slack        48 of 48 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 227 s
    figures: period_ns=12.5 setup_slack_ns=0.60991 hold_slack_ns=0.04431

=================== ======== =========
figure              flow     sign-off
=================== ======== =========
setup ss            +0.605   +0.610
hold ff             +0.053   +0.044
core skew ss        0.490    0.537
port skew           0.204    0.245
clock slew tt                123 ps
=================== ======== =========

Own checks
----------

``make check-skew`` extracts the final DEF at each corner and holds the
spread of the core_clk flops to 0.6 ns and the 192 channel port flops to
0.5 ns around the mean::

    pass ss: core_clk skew 0.528 ns over 12422 flops, limit 0.600
    pass ss: channel port flops within 0.236 ns of the mean 5.248, window 0.500
    pass tt: core_clk skew 0.331 ns over 12422 flops, limit 0.600
    pass tt: channel port flops within 0.127 ns of the mean 2.908, window 0.500
    pass ff: core_clk skew 0.220 ns over 12422 flops, limit 0.600
    pass ff: channel port flops within 0.089 ns of the mean 1.898, window 0.500

With the limit set to 0 (``tests/cases/clock_skew_limit_zero.tcl``) it
fails, as it must.

``make check-scan`` shifts a pattern through all eight chains of the final
netlist at 25 MHz in a four-state simulation from an unknown start. Every
chain returned its 64 checked bits after exactly its length (900 flops in
chain 0, 1,773 to 1,776 in chains 1 to 7). With one scan input of chain 3
tied low (``tests/cases/scan_chain_cut.sed``), chain 3 returned 33 of 64
bits wrong and the check failed.
