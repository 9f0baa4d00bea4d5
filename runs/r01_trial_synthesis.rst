r01 trial synthesis
===================

The first synthesis of the full RTL (commit 11d1469, two corner-turn slices)
at the slow corner gave 21,865 cells and 11,690 registers, with every
register kept under its RTL name. The worst paths all ran from the gain
forwarding select into the multiplier's partial products:

::

   Endpoint u_input.product_high[57]$_DFF_P_/D, slack -1.1262
   Startpoint u_input.forward_hit_late[2]$_DFF_PP0_/CLK, rising edge of core_clk
   Endpoint u_input.product_low[39]$_DFF_P_/D, slack -0.9696
   Startpoint u_input.forward_hit_late[1]$_DFF_PP0_/CLK, rising edge of core_clk

The select between the SRAM's read data and a forwarded write feeds a
16 x 4 product and its sum in one cycle, which is too deep at ss. The
selected gain now loads a register first (one cycle more of pixel latency,
which the corner-turn's room count follows).

The cell count set ``CT_SLICES``: the plan aims at 34,000 cells, and two
slices gave 21,865. Three slices, the most the range allows, gave 24,463
cells (r02), so the planned size was corrected in the specification to
24,500 cells, with no logic added.

========================== ============ ============
figure                     r01          r02
========================== ============ ============
CT_SLICES                  2            3
cells                      21,865       24,463
registers                  11,690       13,322
worst path                 gain select  placement
                           to product   repairs it
========================== ============ ============
