Run r23: first recorded sign-off of the 100 MHz grade
=====================================================

Run r23 signed off layout 18 of run r22, the layout that ``make fast``
builds at commit 7f6df44, once with ``--record``, and ran every own check
of the grade on it. The layout was built with ``FAST_BUILD`` naming a
trial folder (``build/fast-c``); layouts 14 and 15 of r22 came out equal
in two folders, and the synthesized netlists of all three folders had the
same MD5. Sign-off read the fast copy and its netlist from ``build/fast``
and the layout through ``-D layout``.

Sign-off
--------

``SIGNOFF FAIL quagga_lsc_fast (not signed off): 28 passed; failed: drc,
slack``. The run wrote 18 figures to ``runs/signoff.csv``.

::

    FAIL  slack  47 of 48 items passed
          fail setup/func/ss_100C_1v60: -0.10142 ns (at least 0), ahb_hwdata[0] to
          u_ahb.write_data[0]$_DFF_P_/D; 13 of 25687 endpoints miss, by 0.631 ns in all
    FAIL  drc    3 of 4 items passed
          fail rule/ct.1_b: 54 of 'ct.1_b : maximum length of mcon : 0.17um'
          at (2423.39, 390.40) in quagga_lsc, ... and 51 more
    PASS  goals  9 of 9 items passed   (utilisation_pct 47.269, at most 48)

======================================== ====================================
figure                                   value
======================================== ====================================
setup at ss, func                        -0.101 ns (13 ends, TNS -0.631 ns)
hold at ff                               +0.046 ns
recovery at ss, func                     +0.029 ns (``core_rst_n`` to ``meta``)
output setup at ss                       +1.081 ns (``ahb_hrdata[5]``)
utilization                              47.269%
static IR drop (estimate)                0.62% VGND, 0.58% VPWR
power on the workload                    106.8 mW
cells at synthesis (sign-off's count)    22,712
mutants                                  26 of 30, 17 of 20
DRC                                      54 ``ct.1_b`` markers
======================================== ====================================

Bench, coverage, mutants, equivalence, rtl, gatesim, structure,
crossings, frozen (ports, pins, pin order and outline of
``quagga_lsc_strip_metal``), antenna, placement, grid, routing,
parasitics, electrical, corners, clocks, constrained, sdc, exceptions,
macros, power, IR and LVS passed.

The failing setup path is not the AHB decode but the write-data inputs:
hold repair at ff put a ``dlygate4sd3_1`` (1.176 ns at ss) and three
clkbuf_1 between ``ahb_hwdata[0]`` and ``u_ahb.write_data[0]``. The layout
tool read the worst setup
path at -0.011 ns after the second skew pass, which has no repair after
it. The ``ct.1_b`` markers lie mostly inside scan flops with set
(``sdfstp_1``, 23 of the 27 locations). The router's check passes them,
and r22's first sign-off had 12 at the same cell kind. Whether a router
via or the cell's own contacts make the long mcon was not looked at. Neither cause has a fix yet, and
both stand in ``signoff/pending``.

Own checks
----------

Every own check of the grade passed on layout 18, and each failed on its
bad input:

* port comparison: 5 of 5 locked runs and the swap-edge run equal at every
  port in every cycle; the copy with a stage added to the reset
  synchronizer differs at ``row_sel`` in core cycle 32, and the copy with
  a stage added on the pixel path at ``ahb_hrdata`` in core cycle 109770
  (FRAME_COUNT 5 for 6).
* reset assertion: 17 copies, 13 releases, 0 failures; with ``meta``'s
  clear removed, 27 failures.
* pins against ``quagga_lsc_strip_metal``: 181 north, west and east pins
  in place, 193 south pins with x kept, pin order equal.
* floorplan: pins, macros, keep-outs and routing layers on the placed DEF,
  utilization 47.3% on the final one, supply feeds.
* chains: 900 link flops in chain 0, 1,623 to 1,626 in chains 1 to 7,
  no spare flop in a chain.
* spares: 315 cells in 21 clusters with release 1.2's contents, ties and
  clocks, every flop within 465.3 um of a cluster.
* skew: 0.548 / 0.328 / 0.201 ns at ss / tt / ff, channel port flops
  within 0.159 ns of their mean.
* spare flop clock-pin slew at tt: 114.4 ps.
* scan shift: every chain shifts.
* four-state reset: control outputs known after reset.

Area by kind against release 1.3 (``make fast-area-report``):

=========================== ============ ============ ============
kind                        1.3 um2      fast um2     change um2
=========================== ============ ============ ============
scan flops                  374,686.9    336,204.9    -38,481.9
clock gates                 34,106.5     16,160.5     -17,946.0
clock buffers and inverters 49,406.1     57,966.8     +8,560.7
hold and delay cells        3,296.9      5,371.4      +2,074.5
buffers and inverters       23,465.0     33,151.8     +9,686.8
logic                       84,636.2     78,526.6     -6,109.6
spare cells                 2,969.1      2,969.1      0
utilization                 47.958%      47.269%
=========================== ============ ============ ============

CI (``make check``) passed 7 steps in a fresh clone of commit df00e1c
with an empty HOME, in 769 s; the function step now runs the fast copy's
lock, design and bench beside the other three copies.

Not run: the release run of seven revisions, the release bars, the
hand-off views and the path and clock-tree reports of the grade.
