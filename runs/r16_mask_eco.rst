r16 channel mask ECO
====================

Release 1.1 adds the channel mask (Quagga-LSC specification, Channel mask)
as a functional ECO on each revision's released final database. The same
scripts under ``eco/mask/`` build ``quagga_lsc_mask`` from the base
revision and ``quagga_lsc_strip_mask`` from the strip revision. The figures
below come from the build of run r16 (commit 90d1fb2), the release run of
release 1.1, unless a line names another run.

The stages
----------

=========== ======================================================================
stage       what it does
=========== ======================================================================
1_patch     Synthesis of the patched RTL gives 381 changed registers (every
            register of the AHB slave and the 192 channel port flops) and 440
            new ones (428 flops, 12 clock gates). Their fan-in cones are copied
            into the released database: 1,937 gates and 2,377 nets. The old
            cones lose their readers and are swept. New cells are placed in the
            channel group fences and the AHB slave's area with every released
            cell locked, the new flops are swapped to scan flops and stitched
            into the core chains by location.
2_repair    Each mask gate, and a copy of each group's active-plane gate for the
            16 active copies of the mask, is hung beside the active gate on the
            same clock net, with that gate's buffer levels copied below it and
            delay buffers until the estimated insertion delay is 0.15 ns ahead
            of the active plane. The new data nets are buffered and failing
            paths repaired, with released cells held. Where utilization would
            pass 47.98%, released data cells off the paths within 1 ns of
            failing are sized down in place.
3_route     Incremental global and detailed routing of the changed nets.
4_skew      Clock latencies read with the kit's extraction, and a buffer of
            its own for each flop more than 0.55 ns ahead of the latest.
5_hold      Setup, hold and electrical repair on extracted parasitics, the
            ECO's own nets to a 25% margin, and a second pass for nets that the
            new routes took over a limit.
6_fill      Fill, supply connection and extraction; then the final views.
=========== ======================================================================

What changed in the layout
--------------------------

Counts from the sign-off's frozen check and the ECO's area report
(``make mask-area-base``, ``make mask-area-strip``):

=========================== ==================== ====================
item                        base                 strip
=========================== ==================== ====================
cells added                 3,353                3,270
released cells removed      1,731                1,738
released cells resized      0                    1,224 (sized down)
released cells moved        0                    0
nets rerouted               10,021               12,776
=========================== ==================== ====================

Added cell area by kind (um2). The budget is the 18,475 um2 that the strip
revision had left under 48% at release 1.0 (DR-15).

=========================== ==================== ====================
kind                        base                 strip
=========================== ==================== ====================
flops (428)                 12,854.8             12,942.4
gates (1,937)               13,922.1             14,207.4
clock gates (24)            540.5                540.5
repeaters                   5,162.5 (863)        5,126.2 (747)
hold buffers                3.8 (1)              3.8 (1)
clock buffers               724.4 (100)          1,051.0 (133)
antenna diodes              2.5 (1)              17.5 (7)
removed                     -12,788.5            -13,115.1
released cells sized down   0                    -4,528.1
net                         20,422.1             16,245.6 (88%)
utilization                 46.3%                47.96%
=========================== ==================== ====================

The new function alone (flops, gates and clock gates less the removed
cones) is about 14,500 um2, close to the plan's estimate of 15,000 um2.
Repeaters on the die-wide write, enable and read-back nets add about
5,100 um2, so the strip revision would reach 48.01% without the sizing of
released cells, which recovers 4,528 um2.

Clock, skew and hold
--------------------

The mask gates and the gate copies each clock 16 flops through copied
buffer levels (``clock_mask_*``, ``clock_copy_*``), so no released leaf net
gains a load. Latencies at ss from the kit's extraction, own skew check and
sign-off:

=========================================== ==================== ====================
figure                                      base                 strip
=========================================== ==================== ====================
skew at ss before the leaf-buffer step      0.543 ns             0.571 ns
flops given a leaf buffer                   0                    54 on 15 leaf nets
own skew check at ss, tt, ff (ns)           0.547, 0.321, 0.206  0.564, 0.348, 0.223
router setup / hold before the hold step    +0.052 / +0.007 ns   +0.053 / +0.014 ns
router setup / hold after the hold step     +0.035 / +0.029 ns   +0.039 / +0.029 ns
sign-off setup at ss                        +0.050 ns            +0.026 ns
sign-off hold at ff                         +0.010 ns            +0.020 ns
sign-off clock slew at tt (limit 150 ps)    144.7 ps             139.1 ps
=========================================== ==================== ====================

Release 1.0 had +0.625 / +0.574 ns of setup and +0.040 / +0.044 ns of
hold. Both margins are now smaller.

Worst paths touched by the change
---------------------------------

- Setup at ss, both revisions: ``ahb_haddr[12]`` to
  ``u_ahb.ahb_hreadyout``, through the AHB slave's decode, which the
  patched netlist gives as about twelve levels where release 1.0 had three.
  It has +0.050 ns (base) and +0.026 ns (strip).
- Hold at ff, base: ``u_input.lut_rd_data[2]`` to ``u_ahb.table_data[2]``
  (+0.010 ns), a register of the AHB slave whose cone the patch copied.
- Hold at ff, strip: ``u_output.g_colour[1].g_half[1].g_segment[1].plane[19]``
  to ``u_output.g_group[9].planes[111]`` (+0.020 ns), a released path in a
  group whose clock gate gained a copy.

How the ECO came about
----------------------

Three rounds led to the committed flow. Each was judged on both revisions
with the sign-off's equiv, frozen, slack, clocks and electrical checks and
the project's own skew check.

1. The first round hung each mask gate on the nearest clock-tree net with
   an early enough arrival. These were mid-level nets up to 300 um away
   (for example ``clknet_8_36_0_core_clk``, which otherwise drives one
   level-9 buffer), and the added wire slowed whole released branches: one
   shadow-plane branch came 0.54 ns later. The strip revision's skew read
   0.803 ns before the leaf-buffer step, which then added 1,084 clock
   buffers (14,747 um2) and took utilization to 48.2%. Clock slew at tt
   was 227 ps (base) and 230 ps (strip) against 150 ps.
2. The second round hung each mask gate beside its group's active-plane
   gate, on the same clock net, with that gate's buffer levels copied below
   it. Skew before the leaf-buffer step fell to 0.555 ns in the strip
   revision and one leaf buffer was left. Released data cells were sized
   down in place, which took the strip revision from 48.006% to 47.95%.
   Clock slew at tt still missed (159 ps base, 171 ps strip), on the leaves
   of the active gates where two active copies had joined about 12
   released flops each.
3. The third round gives the active copies a copy of their group's active
   gate, hung and buffered like the mask gates, so that no released leaf
   gains a load (clock slew 141.5 and 139.1 ps). Sign-off then found one
   new data pin in each revision just over the 1.5 ns slew limit at ss,
   which the router's extraction had read under it, and after that repair,
   four pins of a released net whose new route had a detour. The hold stage
   now repairs the ECO's own nets to a 25% margin and buffers any net that
   the routed wires take over a limit.

Not run or open
---------------

- The strip revision's utilization rests on 1,224 released cells sized down
  in place. The step is undone when setup is short after it, and in the
  third round it was undone in one build in three. A small change to the
  flow can then take the strip revision back over 48%.
- The hold margins at ff are thin: +0.010 ns (base) and +0.020 ns (strip).
- The delay buffers of the new clock trees are sized on estimated
  parasitics. Some gate copies sit 0.1 to 0.2 ns off their active plane,
  inside the skew window.
