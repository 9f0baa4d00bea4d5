Runs
====

Slack is at ss_100C_1v60 with 5% OCV (10% on the SRAMs) and 3% setup
uncertainty unless the row says otherwise; hold is at ff_n40C_1v95. Each run
that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01 trial synthesis, two slices
     - 11d1469
     - synthesis
     - -1.126 (ideal clocks, fan-out wires)
     - -16.83
     - not run
     - not run
     - not run
     - 21,865 cells
   * - r02 synthesis, three slices, gain register
     - 9657ffa
     - synthesis
     - -1.549 (ideal clocks, fan-out wires, 10% late derate)
     - -23.13
     - not run
     - not run
     - not run
     - 24,463 cells, 2.68 mm2
   * - r03 placement
     - 0772aa0
     - detailed placement, trial global route
     - +1.216 (ideal clocks, placement parasitics)
     - 0
     - -0.075 (before the clock tree)
     - 0 after 1 track
     - not run
     - 47.8% of the core, 2.86 mm2
   * - r04 clock tree and repair
     - 86f5d52
     - clock tree, setup and hold repair
     - +0.132 (placement estimates, max RC)
     - 0
     - +0.099 (min RC)
     - not run
     - not run
     - 48.3% of the core
   * - r05 routing to GDS
     - 86f5d52
     - GDS
     - +0.605 (extracted, calibre max), sign-off +0.610
     - 0
     - +0.053 (extracted, calibre min), sign-off +0.044
     - 0
     - 0 router markers
     - 2.90 mm2, 48% of the core
   * - r06 first whole sign-off
     - 86f5d52
     - sign-off: 28 checks passed, lvs (SRAM abstracts in the GDS) and record failed; lvs and drc passed on the mended GDS
     - +0.610 (sign-off, ss)
     - 0
     - +0.044 (sign-off, ff)
     - 0
     - 0 DRC, 0 router markers
     - 48.1% of the core, 32,967 placed cells
   * - r07 strip revision, ECO on r06
     - 33dd821
     - GDS; sign-off lock, frozen, placement, slack, clocks, electrical, routing passed
     - +0.581 (sign-off, ss)
     - 0
     - +0.090 (sign-off, ff)
     - 0
     - 0 router markers
     - 50.1% of the core, 38,245 placed cells
   * - r08 strip revision, whole sign-off
     - 33dd821
     - sign-off: 29 passed; drc (one npc.2 pair) and record failed
     - +0.581 (sign-off, ss)
     - 0
     - +0.090 (sign-off, ff)
     - 0
     - 2 npc.2 markers
     - 50.1% of the core
   * - r09 recorded whole runs, both revisions
     - 4dcaf56
     - sign-off: strip SIGNOFF PASS; base 29 passed, record failed on a stale pending row
     - +0.581 strip, +0.610 base
     - 0
     - +0.090 strip, +0.044 base
     - 0
     - 0 DRC markers on both
     - strip 50.1%, base 48.1%
   * - r10 base revision, whole sign-off
     - 10236b7
     - sign-off: SIGNOFF PASS
     - +0.610 (sign-off, ss)
     - 0
     - +0.044 (sign-off, ff)
     - 0
     - 0 DRC markers
     - 48.1% of the core
   * - r11 outline for 48%, base revision (side build)
     - 86f5d52 with a resized outline, landed as 3cd7a86
     - base sign-off: SIGNOFF PASS, 29 checks
     - +0.625 (sign-off, ss)
     - 0
     - +0.040 (sign-off, ff)
     - 0
     - 0 DRC markers
     - 45.96% of the core, strip estimate 47.9%
   * - r12 strip ECO on the resized base
     - b922e8a, bc52be7
     - GDS; sign-off slack, electrical, clocks, frozen, routing, antenna passed
     - +0.574 (sign-off, ss; -0.946 in the flow before the reset tree fix)
     - 0
     - +0.044 (sign-off, ff)
     - 0
     - 0 router markers
     - 47.7% of the core
   * - r13 single make signoff from a clean checkout
     - bc52be7
     - both revisions SIGNOFF PASS (29 and 30 checks); own strip equivalence undecided on copied clock gates
     - +0.625 base, +0.574 strip (sign-off, ss)
     - 0
     - +0.040 base, +0.044 strip (sign-off, ff)
     - 0
     - 0 DRC markers on both
     - base 45.96%, strip 47.70%
   * - r14 single make signoff from a clean checkout
     - 57c208c
     - both revisions SIGNOFF PASS (29 and 30 checks) and every own check passed; make signoff exit 0
     - +0.625 base, +0.574 strip (sign-off, ss)
     - 0
     - +0.040 base, +0.044 strip (sign-off, ff)
     - 0
     - 0 DRC markers on both
     - base 45.96%, strip 47.70%
   * - r14r release bars on r14's build, outline ceiling in the limits
     - cb66be0
     - both revisions SIGNOFF PASS under ``--release`` (30 and 31 checks), die area within its ceiling
     - +0.625 base, +0.574 strip (sign-off, ss)
     - 0
     - +0.040 base, +0.044 strip (sign-off, ff)
     - 0
     - 0 DRC markers on both
     - die 6,520,014 um2 base, 6,303,575 um2 strip
   * - r15 release run of release 1.0: make signoff, release bars, views, reports
     - 6b1c102
     - both revisions SIGNOFF PASS (29 and 30 checks), SIGNOFF PASS under ``--release`` too (30 and 31 checks); every own check passed; make signoff exit 0
     - +0.625 base, +0.574 strip (sign-off, ss)
     - 0
     - +0.040 base, +0.044 strip (sign-off, ff)
     - 0
     - 0 DRC markers on both
     - base 45.96%, strip 47.70%
   * - r16 release run of release 1.1: make signoff of all four revisions, release bars of the mask revisions, views
     - 90d1fb2
     - all four revisions SIGNOFF PASS (29, 30, 30 and 30 checks), every own check passed; make signoff exit 0 in 87 minutes; both mask revisions SIGNOFF PASS under ``--release`` (31 checks each); views check passed on all four
     - +0.625 base, +0.574 strip, +0.050 base with mask, +0.026 strip with mask (sign-off, ss)
     - 0
     - +0.040, +0.044, +0.010, +0.020 (sign-off, ff)
     - 0
     - 0 DRC markers on all four
     - base 45.96%, strip 47.70%, base with mask 46.28%, strip with mask 47.96%
   * - r17 spare-cell ECO of release 1.2, first sign-off (commit e983c80, sized and2_0)
     - e983c80
     - ``quagga_lsc_strip_spare`` signed off: 29 passed, DRC failed on 3 npc.2 markers at resized ``and2_0`` cells, record not written
     - +0.072 (sign-off, ss)
     - 0
     - +0.020 (sign-off, ff)
     - 0
     - 3 npc.2 markers
     - 47.960%
   * - r17 second sign-off (commit 1733faf, no and2_0)
     - 1733faf
     - 29 passed, DRC clean; electrical failed on one clock-gate enable pin at 1.532 ns (limit 1.5) at ss
     - +0.072 (sign-off, ss)
     - 0
     - +0.019 (sign-off, ff)
     - 0
     - 0 DRC markers
     - 47.958%
   * - r18 release run of release 1.2: make signoff of all five revisions, reruns of two, release bars of the spare revision, views, reports
     - f3514f6
     - spare layout equal to the committed base-layer manifest; ``quagga_lsc_strip``, ``quagga_lsc_strip_mask`` and ``quagga_lsc_strip_spare`` SIGNOFF PASS in make signoff (exit 2: the sign-offs of ``quagga_lsc`` and ``quagga_lsc_mask`` were killed for memory); both SIGNOFF PASS when rerun on the same build; ``quagga_lsc_strip_spare`` SIGNOFF PASS under ``--release`` (31 checks); every own check passed; views check passed on all five
     - +0.625, +0.574, +0.050, +0.026, +0.073 strip with spares (sign-off, ss)
     - 0
     - +0.040, +0.044, +0.010, +0.020, +0.019 (sign-off, ff)
     - 0
     - 0 DRC markers on all five
     - strip with spares 47.958%
   * - r19 release run of release 1.2: one make signoff of all five revisions, release bars of the spare revision, views
     - 25da956
     - every final DEF equal to r18's; spare layout equal to the committed base-layer manifest; make signoff exit 0 with SIGNOFF PASS on all five and every own check passed, spare flop clock-pin slew check included; ``quagga_lsc_strip_spare`` SIGNOFF PASS under ``--release`` (31 checks); views check passed on all five
     - +0.625, +0.574, +0.050, +0.026, +0.073 strip with spares (sign-off, ss)
     - 0
     - +0.040, +0.044, +0.010, +0.020, +0.019 (sign-off, ff)
     - 0
     - 0 DRC markers on all five
     - strip with spares 47.958%
   * - r20 metal-only ECO of release 1.3 in development: pre-route trial, two partial sign-offs, own checks
     - 7fcdb38
     - equivalence, structure, crossings and frozen passed before routing; first sign-off failed electrical (NOR2 at 59.6 fF, 1.73 ns), the mux passed it; every own check passed; router moved 73 nets outside the list
     - +0.073 (sign-off, ss)
     - 0
     - +0.019 (sign-off, ff)
     - 0
     - 0 DRC markers (first layout)
     - 47.958%
   * - r21 release run of release 1.3: one make signoff of all six revisions, release bars of the metal revision, views, reports
     - 49f357e
     - five older final DEFs equal to r19's; spare layout equal to the committed manifest; make signoff exit 0 with SIGNOFF PASS on all six and every own check passed; ``quagga_lsc_strip_metal`` SIGNOFF PASS under ``--release`` (31 checks); views check passed on all six
     - +0.625, +0.574, +0.050, +0.026, +0.073, +0.073 metal (sign-off, ss)
     - 0
     - +0.040, +0.044, +0.010, +0.020, +0.019, +0.019 (sign-off, ff)
     - 0
     - 0 DRC markers on all six
     - metal 47.958%
   * - r22 100 MHz grade: trial placement at 10 ns, 18 layouts of the fast copy, two sign-offs (layouts 2 and 14)
     - 5ee09b3 to 7f6df44
     - GDS; sign-off of layout 14 failed on one antenna net and the record row
     - trial -1.542 (release 1.3's RTL, placed), -0.147 (fast RTL, placed); layout 14 met at sign-off
     - layout 14: 0 at sign-off
     - layout 14: met at sign-off
     - 2 tracks at placement
     - 0 on layout 14; 12 ``ct.1_b`` on layout 2
     - 47.259% (layout 15), 48.093% with three slices (layout 2)
   * - r23 first recorded sign-off of the 100 MHz grade (layout 18 of r22), own checks, CI
     - 7f6df44
     - GDS; SIGNOFF FAIL on slack and DRC, 28 checks passed; every own check passed; CI 7 of 7 in 769 s (df00e1c)
     - -0.101 (sign-off, ss; 13 ends on ``ahb_hwdata`` inputs)
     - -0.631
     - +0.046 (sign-off, ff)
     - 0
     - 54 ``ct.1_b`` markers
     - 47.269%
   * - r24 second ECO on the 100 MHz grade (layout 19), recorded sign-off, own checks, CI
     - 3df597e
     - GDS; SIGNOFF OPEN, 28 checks passed, open slack and DRC; every own check passed; CI 7 of 7 in 891 s
     - -0.059 (sign-off, ss; 8 ends on the AHB decode), +0.019 (layout tool)
     - -0.245
     - +0.046 (sign-off, ff)
     - 0
     - 52 ``ct.1_b`` markers
     - 47.273%
   * - r25 link reset mend, metal-only on release 1.3, recorded sign-off, release bars, own checks, CI
     - d48fa31
     - GDS; SIGNOFF PASS, 30 checks passed; every own check passed; CI 7 of 7 in 510 s (372166e)
     - +0.073 (sign-off, ss), +0.054 (layout tool)
     - 0
     - +0.019 (sign-off, ff)
     - 0
     - 0
     - 47.958%, 0 cells changed, 11 nets rerouted
   * - r26 release run of release 1.5 in a fresh clone
     - 94c8612
     - GDS; SIGNOFF PASS, 31 checks passed (record included); every own check passed; release tree and mended DEFs identical to r21 and r25
     - +0.073 (sign-off, ss)
     - 0
     - +0.019 (sign-off, ff)
     - 0
     - 0
     - 47.958%
   * - r27 bench on the repaired link-reset rule; release run of release 1.5 in a fresh clone
     - a6e11c8
     - GDS; SIGNOFF PASS, 31 checks passed (record included); every own check passed; release tree and mended DEFs identical to r26
     - +0.073 (sign-off, ss)
     - 0
     - +0.019 (sign-off, ff)
     - 0
     - 0
     - 47.958%
   * - r28 frame checks for two mutants outside the sign-off draw; CI
     - e096a42
     - RTL simulation; no layout run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
