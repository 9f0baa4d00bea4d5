r20 metal-only ECO of release 1.3
=================================

Run r20 built the precharge switch of release 1.3 (CTRL bit 1,
``PRE_OFF``) in the development build, from the released final database of
``quagga_lsc_strip_spare`` (run r19's layout, every final DEF with r19's
MD5). It covers commits a7318fc to 7fcdb38 and the bench added to the 1.3
patch. What ran::

    make metal-synth metal metal-early
    signoff run signoff/quagga_lsc_strip_metal.toml --only <all but bench, coverage, mutants, gatesim> --out build/signoff-metal-dev
    make metal-checks
    signoff run signoff/quagga_lsc_strip_metal.toml --only equiv,structure,frozen,antenna,electrical,slack,clocks,corners,parasitics,routing --out build/signoff-metal-dev2
    signoff run signoff/quagga_lsc_strip_metal.toml --only lock,design,bench / --only coverage,mutants (separate clone, bench commit 1c6816e)

The change in metal
-------------------

The connection list (``eco/metal/connections.txt``) has 28 rows on eight
spare cells and four released pins:

* Cluster 11, beside the AHB slave. The spare gate takes the control-register
  write strobe ``u_ahb.control_write`` as its enable, so ``spare_11_flop0``
  loads with INPUT_EN. Its data is ``net24033``, the buffer of
  ``write_data[1]`` nearest the cluster (291 um), its reset the CTRL
  register's core reset ``net33814``, and its output is the new net
  ``u_ahb.pre_off``.
* Read-back. ``spare_11_nand0`` combines ``net36584`` (register read done)
  with ``net36125`` (CTRL address decode), and ``spare_11_mux`` gives
  ``PRE_OFF`` while CTRL is read and the old read-data term
  ``mask_eco_01097`` otherwise. The mux output moves the D pin of
  ``u_ahb.ahb_hrdata[1]``.
* Cluster 12, beside the ``chan_pre`` port flop. ``spare_12_inv0`` inverts
  ``chan_pre_next`` into the enable of the spare gate, so ``spare_12_flop0``
  (the shown copy, output ``u_output.pre_shown``) loads ``PRE_OFF`` in
  every cycle outside the pulse. Its reset is the port flop's own
  ``net33819``.
* ``spare_12_mux`` passes ``chan_pre_next`` while the shown copy is clear
  and its tied-low input while it is set, and its output moves the D pin of
  ``u_output.chan_pre``.
* Scan. ``spare_11_flop0`` joins chain 4 after
  ``u_frame_buffer.sram_din[81]`` (7 um away), ``spare_12_flop0`` joins
  chain 5 after ``u_output.g_colour[1].g_half[1].g_segment[1].plane[0]``
  (11 um), and the scan inputs of the flops after them move onto the spare
  outputs. Both flops take the scan enable net of their cluster's gate.

Eight spare cells are used and 307 remain, 11 in each of the two clusters
(spare report, ``make metal-report``). The second flop of each enabled gate
now takes clock edges with its data tied low. The core chains are 1,780,
1,775, 1,774, 1,870, 1,867, 1,895 and 1,891 flops (1.068, chain 0 900).

The stages apply the list after the start was held to the base-layer
manifest (490,131 components, no difference), check every pin's old net,
clear a spare cell's ``dont_touch`` only while its pins move, and write the
new chain list. 22 nets changed: 6 new, and 16 released nets whose wires
were removed for routing.

Pre-route trial
---------------

``make metal-early`` ran equivalence, structure, crossings and the frozen
check on the connected database before routing::

    PASS  structure    7 of 7 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  crossings    7 of 7 items passed, 81 s
    PASS  frozen       6 of 6 items passed, 163 s

Equivalence paired 13,752 registers (13,750 and the two 1.3 registers,
matched to the spare flops by function) with the synthesized 1.3 copy. The
frozen check found 0 changes of the clock tree with no exception listed: the
spare flops were sinks of their gates' outputs from release 1.2 on. A
trial configuration that listed the four flops on the enabled gates as
exceptions failed::

    FAIL  frozen       6 of 7 items passed, 147 s
            fail listed: 4 frozen.except names that match no change: spare_11_flop0, spare_11_flop1, spare_12_flop0, spare_12_flop1

so the configuration lists none, and its comment says why.

What failed on the way
----------------------

* The timing stage first read the worst slack with a function that
  returns seconds, printed 0.000 ns and stopped on its own margin. It now
  parses ``report_worst_slack``.
* The first sign-off (``signoff-metal-dev``) failed electrical on the
  first choice of gating cell, a NOR2 driving the 220 um wire back to the
  port flop::

      fail slew/func/ss_100C_1v60: 2 pins over; worst spare_12_nor0/Y 1.726 ns (at most 1.479), u_output.chan_pre$_DFF_PP0_/D 1.726 ns (at most 1.5)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_12_nor0/Y 59.59 fF (at most 50.36)

  The stage's own report had shown the same three pins. The cluster's
  ``mux2_1`` computes the same function and can drive 108 fF, so it took
  the row, and the timing stage now stops on any slew, capacitance or
  fanout violation. ``signoff-metal-dev2`` then passed electrical, 19 of
  19 items.
* The router moved wires of nets outside the list. Routing the 22 nets
  left 19 spacing and short markers in its first pass, against released
  wires near the new routes, and its repair moved the wires of 73 more
  nets, 26 of them clock nets (the frozen check counts 94 nets rerouted).
  Three attempts to hold them failed: every other net marked
  ``dont_touch`` (73 moved again), the other nets' routes read from a DEF
  as FIXED (18 still took metal patches, and the route had no global
  guides), and removing the wires only of nets that lost a pin (73). The
  plan asks that only touched nets be routed again, so this stays open.
  Every sign-off check passes on the result, the core skew is unchanged
  and the clock-pin slew at tt stays 135.5 ps.

Results
-------

Sign-off figures of ``signoff-metal-dev2`` against release 1.2 (r19):

=================================== ============= =============
figure                              r19 spare     r20 metal
=================================== ============= =============
setup at ss (ns)                    +0.0728       +0.0727
hold at ff (ns)                     +0.0191       +0.0191
core skew, own check, ss/tt/ff (ns) 0.551 / 0.325 0.551 / 0.325
                                    / 0.207       / 0.208
clock-pin slew at tt (ps)           135.5         135.5
wire length (um)                    4,145,350     4,147,645
cells added, removed, resized,      -             0, 0, 0, 0
moved
=================================== ============= =============

The worst paths through the change, from the sign-off parasitics read in
OpenROAD (end format, slack in ns)::

    ss  ahb_hrdata[1] (output)                                        1.427
    ss  u_ahb.ahb_hrdata[1]$_DFFE_PN0P_/D                             1.655
    ss  spare_11_flop0/D                                              7.484
    ss  u_output.chan_pre$_DFF_PP0_/D                                 8.474
    ff  u_output.g_group[6].planes[12]$_DFF_P_/SCD                    0.170
    ff  spare_12_flop0/SCD                                            0.233
    ff  chan_pre (output)                                             0.373
    ff  spare_12_flop0/D                                              0.374

Every own check of the revision passed on its input and failed on its bad
input (``make metal-checks``): the connection list (a list with the row of
``spare_12_mux`` X left out fails), manifest, chains, spare report, pins,
floorplan (48.0%), skew, spare clock-pin slew (139.0 ps), scan shift of all
eight chains and four-state reset. The bench of the 1.3 copy passed in its
five runs, coverage passed, and the mutants passed with the survivors of
release 1.2 (2, 94, 97 and 105) and none in the new logic. DRC and LVS
passed in ``signoff-metal-dev`` on the layout with the NOR2; the full
sign-off of the final list is the release run's.
