r03 placement
=============

The first placements of the full design (flow at commit 0772aa0) decided
three floorplan measures. Figures are at ss with ideal clocks and placement
parasitics.

- The core reset synchronizer landed 3.6 mm from the ``core_rst_n`` pin, and
  recovery at the AHB interface flops failed by 0.43 ns, since the same reset
  net also runs to the link-domain synchronizer at the west end. The
  synchronizer is now held 20 um from the pin during global placement, and
  recovery passes by +1.43 ns.
- With no guidance, the placer gathered the whole output stage around the
  read bus in the middle of the die, far from the channel pins. Twelve
  placement regions, 120 um high in the south band, one under each group of
  16 channel pins, now hold the group's plane registers, select register and
  port flops.
- Synthesis with a 10% late derate, in place of 5%, took the placed slack
  on core_clk from +0.46 ns to +1.08 ns on an earlier netlist, for about 72
  more cells.

The final placement of this run:

======================== =====================
figure                   value
======================== =====================
setup slack core_clk     +1.216 ns
setup slack link_clk     +5.145 ns
recovery (core_rst_n)    +1.430 ns
crossing bounds          +5.685 ns
hold at ff, ideal clocks -0.075 ns
utilization              47.8%
trial global route       0 overflow after 1 track
tightest area            118% at the gain blue SRAM and the channel
                         under frame-buffer red bank 1
======================== =====================

The worst core_clk path now runs from ``u_input.gain[5]`` through the
multiplier's adder tree to ``u_input.product_high[17]``. Equivalence of the
placed netlist with the RTL was proved with scan outputs removed and
``scan_en`` held low. The hold figure is before the clock tree and its
repair.
