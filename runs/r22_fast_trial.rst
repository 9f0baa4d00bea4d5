Run r22: trial and first layouts of the 100 MHz grade
======================================================

Run r22 covers release 1.4's work up to its first sign-off runs: the trial
synthesis and placement that the plan asks for before the floorplan is
fixed, the RTL patch, and a series of full layouts in the strip outline
with ``core_clk`` at 10 ns. Each layout ran the flow library's stages from
synthesis to GDS (about 10 minutes at eight threads). Timing figures are
the layout tool's at ss with OCV unless a line says sign-off.

Trial
-----

Release 1.3's RTL, synthesized at 10 ns in the fast copy, has 25,403 cells
and 13,752 registers, and the synthesis estimate missed 10 ns by 0.21 ns on
the ``ahb_hreadyout`` clock-to-output, a figure that counts no port
reference. Placed in the strip outline with the AHB fence (73 interface
flops found by tracing from the AHB ports), with ideal clocks:

======================================= ===================== =====================
path group at placement, ss             release 1.3's RTL     fast RTL (5ee09b3)
======================================= ===================== =====================
AHB address phase to response flops     -1.542 ns (8 ends)    -0.147 ns (2 ends)
gain multiply                           no failing end        no failing end
output bus to the plane registers       no failing end        no failing end
reset synchronizer to its loads         no failing end        no failing end
TNS                                     -6.024 ns             -0.228 ns
utilization (own check)                 46.7%                 47%
overflow after global routing           3 tracks              2 tracks
======================================= ===================== =====================

The worst trial path, ``ahb_haddr[8]`` to ``u_ahb.ahb_hreadyout``, had
2.62 ns of cells and 0.98 ns of wire on a net that ran 238 um for 40 um of
distance. The fast RTL flattens the decode, spreads the gain multiply over
the pixel path's stages, duplicates the reset synchronizer's second stage
into 17 region copies and registers the scheduler's swap point a cycle
ahead. Its bench runs and the port comparison against release 1.3 pass.

First layouts
-------------

================ ================================================ ========= ======== ===========
layout           change                                           setup     hold     flow skew
================ ================================================ ========= ======== ===========
1                base tree options                                -0.719    +0.046   0.672
2                link reset buffer at the pin, strip tree         -0.068    +0.043   0.633
3 to 5           skew stage after fill, reset trunks              -0.170    +0.035   0.539
7 and 9          tree repair with useful skew on the routes       -0.208    +0.023   0.513
10               ``CT_SLICES`` 2                                  -1.013    +0.023   0.511
11               synthesis margin on AHB inputs, clock buffers    -0.362    +0.028   0.588
                 before AHB flops whose inputs miss
12 and 13        AHB input buffers sized, buffers held under the  -0.299    +0.046   0.552
                 latest flop
14 and 15        synthesis margin 1.8 ns, high effort             +0.002    +0.058   0.554
16               first stage stitched ahead of a reset copy       -0.094    +0.043   0.450
17 and 18        second skew pass, AHB flops up to 0.2 ns after   -0.011    +0.031   0.626
                 the latest flop
================ ================================================ ========= ======== ===========

Layouts 6 and 8 were stopped at clock tree synthesis, once their reset
step was seen to change the placement for no gain. Layout 15 is layout 14
with the diode stage added, in the canonical build folder.

Layout 1 failed on ``core_rst_n`` to ``u_core_reset_link_sync.meta``
(-0.719 ns against its one-link-period bound): the link domain's
synchronizer, 5 mm west of the pin, hung on the reset tree that also
clears the region copies, through 28 buffers (7.4 ns). A buffer of its
own at the pin took a placement trial of the path from +0.05 to +3.2 ns.

Layout 2 went through a first sign-off. It failed four checks:

* slack: setup at ss -0.103 ns on ``ahb_haddr[14]`` to ``u_ahb.ahb_hresp``
  (9 ends), and recovery in shift mode -5.868 ns on ``core_rst_n`` to
  ``u_output.g_group[0].mask[13]`` (180 ends). In scan mode the port reset
  reaches every region through the copies' bypasses.
* goals: utilization 48.093% against 48%.
* drc: 12 ``ct.1_b`` markers (maximum mcon length) near x = 2087 um.
* record: no row yet.

Lock, design, bench, coverage, mutants (27 of 30 and 17 of 20), rtl,
equiv, frozen, gatesim, crossings, grid, placement, routing, antenna,
parasitics, electrical, corners, macros, exceptions, clocks, constrained,
sdc, power (109.5 mW) and IR passed.

The own skew check on layout 2 read 0.671 ns at ss (FAIL against 0.6),
0.374 ns at tt and 0.237 ns at ff, with the channel port flops within
0.287 ns of their mean. The latest flops were the shadow planes behind
their gates (5.46 ns), the earliest a few leaves near the root (4.79 ns).

Fixes that followed, each from a read of the paths:

* The strip revision's skew stage runs after fill: flops more than 0.55 ns
  ahead of the latest get a clock buffer of their own. It first stopped on
  spare flops, which are dont_touch; it now lifts that for the insertion.
* Reset trunks: each region copy's loads are taken in 400 um bins, and a
  bin more than 600 um from the copy gets a buffer of its own beside it.
  The AHB register file's copy had reached flops 3.1 mm west through
  8.5 ns of buffers (+0.039 ns). Shift-mode recovery then read +1.154 ns.
* Utilization over 48% sets ``CT_SLICES`` to 2, as the plan gives: 22,749
  cells and 12,273 registers at synthesis, 39,720 um2 less.
* The AHB interface flops, beside the tree's root, were clocked 0.3 to
  0.7 ns ahead of the port reference in every layout. Aiming them at the
  mean on the kit's extraction in the skew stage (layouts 5 to 7) moved
  them by 0.23 ns on the layout tool's reading, which sign-off follows,
  and the two readings disagreed on these flops by up to 0.5 ns, so the
  step was taken out again. A step of the ECO stage now puts clock buffers
  before each interface flop whose input misses, as many as its launched
  paths and hold allow.
* Synthesis times the AHB inputs 0.8 ns later than the functional SDC
  (``constraints/fast_synthesis.sdc``), since it sees no tree.

What failed on the way, besides the above: a bound module in the fast
bench (sign-off's design check refuses a bench that reaches inside the
design, so the reset assertion runs in its own check), and the reset
trunk step's first three forms, which found no bypass where synthesis
built it as an inverting mux or as two gates.

The clock tree builder gave trees of 13 to 20 levels (latency 4.6 to
6.3 ns at ss) for placements that differed only in a few reset buffers.
That spread is not understood, and it moves the port reference with it.

Second sign-off
---------------

Layout 14 went through a second sign-off (``signoff run`` with the layout
named by ``-D layout``). Slack passed at every corner and mode, with
setup, hold, recovery and removal met, and so did DRC, LVS, goals
(utilization 47.259% on the own report), IR, power, mutants (26 of 30 and
17 of 20) and coverage. It failed on two items:

* antenna: ``net33048`` into ``u_gain_red.u_macro/addr1[4]``, side-area
  ratio 1286.93 on met3 against 400, which the router's own check passed.
  The strip revision's diode stage now runs after the ECO, and put one
  diode on that net in layout 15.
* record: no row yet, since the run was not recorded.

The own skew check on layout 15 read 0.663 ns at ss, against 0.6: the
ECO's clock buffers had made AHB interface flops the latest of the tree on
the kit's extraction. The own chain check failed on the core reset
synchronizer's first stage, which no chain put ahead of one of its
seventeen second stages, and on the link synchronizer, whose second stage
it could not find behind a pair of inverters. Both were fixed in the
stitching and in the check, and a second skew pass was added after the
ECO (layouts 16 to 18).

Surviving mutants of the sign-off draw on the two-slice copy: 1
(``u_frame_buffer.sram_csb``), 2 (``u_output.bus_valid`` in
``shadow_enable``), 25 and 28 (``u_corner_turn.next_full``), 94
(``u_ahb.table_lookup`` never reset), 98 (``u_gain_red.read1`` as the load
condition of ``dout1``) and 106 (``u_input.accept`` as the load condition
of ``pixel_read``). Mutants 25 and 28 were caught in release 1.0 with three
slices by the bench's throughput check. None of the seven has a new test
yet.

