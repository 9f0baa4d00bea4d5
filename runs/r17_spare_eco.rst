r17 spare-cell ECO
==================

Release 1.2 adds 21 spare-cell clusters to the strip revision with the mask
as a base-layer ECO on its released final database (Quagga-LSC
specification, Spare cells). The scripts under ``eco/spare/`` build
``quagga_lsc_strip_spare`` in ``build/spare``. The figures below come from
the build of commit f3514f6 in the development checkout (run r17) unless a
line names another run. Run r18, the release run, rebuilt the same layout
from a clean checkout and matched the base-layer manifest written from r17.

The stages
----------

=========== ======================================================================
stage       what it does
=========== ======================================================================
1_spare     Three moves of flop runs between neighbouring core chains. The 315
            spare cells of ``eco/spare/clusters.txt`` placed at their clusters,
            inputs tied, each gate's test enable on the nearest released gate's
            ``scan_en`` net. Each gate hung on a free clock net through a
            ``clkbuf_4`` tap buffer and delay buffers chosen by trial on
            placement estimates. Legalization with every released cell locked.
2_repair    Area recovery: released data cells with 1 ns of setup slack step
            down one drive in place, in batches, and the cells that come
            within 0.3 ns of failing setup, under 0.03 ns of hold or within a
            quarter of their net's slew or load limit go back.
3_route     Release 1.1's incremental detailed route and antenna repair.
4_skew      Release 1.1's latency read with the kit's extraction, with the
            spare gates' enables let go, and a buffer for each flop more than
            0.55 ns ahead of the latest.
5_hold      Release 1.1's hold and electrical repair, spares held, then a slew
            pass: OpenROAD reads the slews with the kit's max rules and via
            resistances, and nets within 3% of the limit get buffers.
6_fill      Release 1.1's fill, final views, GDS and picture.
=========== ======================================================================

What changed in the layout
--------------------------

From the ECO's area report (``make spare-area``) and the stage logs:

================================= =========================================
item                              r17
================================= =========================================
spare cells                       315 (21 clusters of 15), 2,969.1 um2
spare clock buffers               59 (21 tap buffers, 38 delay), 316.6 um2
repair, hold and slew buffers     85 ``buf``, 456.7 um2
leaf buffers (4_skew)             5 ``clkbuf``, 51.3 um2
antenna diodes                    15, 37.5 um2
released cells removed            0
released cells resized in place   1,949, -4,197.8 um2
released cells moved              0
scan inputs rewired               12 (3 moves, 6 exchanges)
nets with wires destroyed         47 (1_spare), 4,359 (resized cells),
                                  4 (4_skew), 161, 6 and 4 (5_hold)
utilization                       47.964% at the start, 47.958% at the end
================================= =========================================

Sizing had to recover 1,595.6 um2 (spares, their buffers and the other
added cells, less the 2,235.6 um2 left under 48% at the start). It aimed at
47.93% before the routing repairs, 5,361 um2, and took 4,197.8 um2. Two
batches tried all 3,872 candidates, 1,923 went back on the guards and 1,949
stayed. The step is short of its own aim by 1,163 um2 because no candidate
was left, and the revision still ends 0.042 points under 48%.

Chains
------

Chains 1 to 7 lie in bands from north to south. The fewest neighbouring
bands around the longest chain that reach a ratio of 1.07 once evened out
are chains 4 to 7, and three moves even them out:

=========== ======= ======= ======= ======= ======= ======= =======
chain       1       2       3       4       5       6       7
=========== ======= ======= ======= ======= ======= ======= =======
release 1.1 1,780   1,775   1,774   1,778   1,800   2,160   1,783
r17         1,780   1,775   1,774   1,869   1,866   1,895   1,891
=========== ======= ======= ======= ======= ======= ======= =======

The longest is 1.068 times the shortest (1.218 before). Chain 0 keeps its
900 link-domain flops. Every move joins its runs at flops that share a leaf
net, and adds 97 to 229 um of scan wire. ``make spare-chains`` passed on the
routed DEF (spare flops counted apart: 42, in no chain), and ``make
spare-scan`` shifted 64 bits through every chain with no error.

Clock taps and skew
-------------------

The median flop latency at ss is 5.387 ns for ``core_clk`` and 1.587 ns for
``link_clk`` (release 1.1's parasitics). Clusters 00 and 03 among the
link-domain flops tap the link tree. Taps lie 34 to 418 um from their
cluster (cluster 20 at the east edge has no free net nearer), and 0 to 4
delay buffers follow.

============================================ ========= ========= =========
core skew (kit's extraction)                 ss        tt        ff
============================================ ========= ========= =========
release 1.1, own check (r16)                 0.564     0.348     0.223
r17 after routing, before the leaf buffers   0.552     -         -
r17 final, own check (``make spare-skew``)   0.551     0.325     0.207
============================================ ========= ========= =========

After routing the spare flops lay between 5.238 and 5.706 ns, inside the
released window of 5.227 to 5.779 ns. Two earlier builds without the rule
that keeps taps off the nets above the latest flops moved those flops from
5.779 to 5.812 ns (skew 0.576 ns), and one with the spare flops aimed 0.1 ns
ahead of the median put two of them 0.55 ns ahead of the latest, where the
leaf-buffer step could not buffer them while they were held. The spare
cells are therefore held only in the sessions that repair.

Setup and hold
--------------

The router's extraction, stage by stage (ns):

=========== ========= ========
stage       setup ss  hold ff
=========== ========= ========
2_repair    +0.063    +0.011
5_hold in   +0.066    +0.030
final       +0.054    +0.032
=========== ========= ========

A read of the final DEF in OpenROAD at tt with the nominal rules, with the
spare gates' enables let go, gave a worst clock slew of 66.7 ps at the spare
flops (``spare_06_flop0``) and 56.9 ps at the spare gates, against 150 ps.
The script of that read was not kept. The check that later took its place,
``make spare-clock-slew`` (``eco/spare/clock_slew.tcl``), read 139.0 ps at
the same flop and 155.4 ps at the spare gates (``spare_14_gate``) on the
development build of f3514f6, and its read of the released flops, 135.5 ps
over 13,750 pins at ``u_frame_buffer.rd_valid``, equals sign-off's clock
slew figure, pin and count. The 66.7 ps read is therefore withdrawn. The
spare flops pass the 150 ps limit with 11 ps to spare; sign-off's rule
judges register clock pins, so the gates' 155.4 ps is a read, as are the
released clock gates' (337.6 ps at the worst).

Trials
------

- Logic checks on the placed spares before routing (``make spare-early``,
  an earlier build of the same stage): equivalence 6 of 6, structure 7 of 7
  and crossings 7 of 7 passed, so clocked spare registers and their gates
  raise nothing in the logic checks. Clocks failed on port skew at ss
  (0.697 ns against 0.5 ns, ``u_ahb.write_data[8]``): the clock nets that
  the taps joined had lost their wires until routing, and the check passed
  on the routed layout.
- The second sign-off (commit 1733faf) passed DRC and failed the slew
  limit at one pin: ``u_output.g_colour[1].g_half[0].g_segment[7].u_gate.u_cell/GATE``
  at 1.532 ns against 1.5 ns at ss. Its net runs 800 um from a released
  ``clkbuf_16``, and the router had rerouted it beside the ECO's routes. The
  router's extraction saw no violation there, and OpenROAD with the kit's
  max rules read 1.370 ns until the via resistances were set, after which it
  read 1.532 ns as sign-off does. The slew pass at the end of 5_hold now
  buffers that net and one more at 1.471 ns.
- The first full sign-off of this revision failed DRC on three npc.2
  markers, each at an ``and2_0`` that sizing had made of an ``and2_1``
  beside ``o21ai_0``, ``nor2_1`` and ``fa_1`` cells. Sizing now skips the
  cells that the flow pads for npc.2, and takes only narrower cells. The
  same run's other checks passed, with setup +0.072 ns and hold +0.020 ns.
- The first build without restoring the placement point moved 955 resized
  cells whose orientation mirrors them, since a swap keeps their right edge,
  and the hold stage then buffered 1,083 nets of resized cells to its 25%
  margin, which took the revision to 48.016%. Both were fixed in the
  sizing step.
