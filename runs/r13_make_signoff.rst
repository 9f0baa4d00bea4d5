r13 and r14 make signoff from a clean checkout
==============================================

Each run is one command in a fresh clone with an empty build folder::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It synthesizes the RTL, builds the base revision to GDS, runs the base
sign-off and the project's checks (floorplan, skew, scan shift, four-state
reset), then builds the strip revision as an ECO on the base database and
runs its sign-off and checks (pins, equivalence, skew, scan shift,
utilization).

r13, commit bc52be7
-------------------

The command took 73 minutes and ended with exit status 2. Both sign-off
runs passed::

    SIGNOFF PASS quagga_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed but one. The strip revision's equivalence with the
frozen base netlist was left undecided::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers ...
    registers without partner (clock gates): candidate clone_2_u_corner_turn_g_slice_0__g_position_13__u_clock_gate_u_cell, ... and 119 more

Both layouts carry copies of clock gates that the tree builder placed near
their flops, and the strip revision's rebuilt tree made other copies than
the base tree. Sign-off's own frozen and equiv checks accept cloned gates.
The equivalence job now allows them too, and on r13's netlists it then
proved the strip revision equal to the base, register by register (exit
0). The strip sign-off also gained a utilization goal of 48% (r13 measured
47.70%).

========================================= ============ ============
figure (sign-off unless named)            base         strip
========================================= ============ ============
setup slack, ss                           +0.625 ns    +0.574 ns
hold slack, ff                            +0.040 ns    +0.044 ns
core skew ss / tt / ff (own check)        0.537 /      0.547 /
                                          0.279 /      0.355 /
                                          0.176 ns     0.238 ns
channel port flops from mean, ss (own)    0.152 ns     0.197 ns
IR drop (estimate)                        0.49%,       0.50%,
                                          8.9 mV       9.0 mV
utilization                               45.96%       47.70%
placed cells                              34,485       36,414
power on the workload                     85.7 mW      85.9 mW
DRC and router markers                    0, 0         0, 0
========================================= ============ ============

r14, commit 57c208c
-------------------

The same command took 65 minutes and ended with exit status 0. The layouts
and every figure in the table above came out as in r13, since the flow
repeats exactly at a fixed thread count. Sign-off::

    SIGNOFF PASS quagga_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS quagga_lsc_strip: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  goals        6 of 6 items passed, 0 s

The project's checks on the base revision::

    pass ss: core_clk skew 0.537 ns over 12422 flops, limit 0.600
    pass tt: core_clk skew 0.279 ns over 12422 flops, limit 0.600
    pass ff: core_clk skew 0.176 ns over 12422 flops, limit 0.600
    scan: every chain shifts
    PASS utilization: 44.8% of the core

and on the strip revision::

    PASS north_west_east_unmoved: 181 pins in place
    PASS south_moved_north: 193 pins moved by 40.0 um, x kept
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming cloned_gates: allow ...
    pass ss: core_clk skew 0.547 ns over 12422 flops, limit 0.600
    pass tt: core_clk skew 0.355 ns over 12422 flops, limit 0.600
    pass ff: core_clk skew 0.238 ns over 12422 flops, limit 0.600
    scan: every chain shifts
    PASS utilization: 47.7% of the core

In the same run the floorplan, skew, scan shift, pin comparison and strip
utilization checks each failed, as they must, on their bad inputs under
tests/cases, and the four-state reset check passed (``XSTATE PASS``, and
``XSTATE FAIL`` without reset). The strip equivalence check had no bad input
then. One was added after the run (commit 4ec3f34) and run on r14's build:
with one AND gate of a copy turned into an OR gate the checker fails and
names the gate (``suspect: _11838_``), while the proof of the real netlist
still passes. The base floorplan check reads the placed
DEF (44.8%), and the strip check the routed one. ``make handoff`` then wrote
both revisions' views from this build in 41 seconds, and their check
passed (every model and the abstract carry all 374 ports, chan_en[0]
clock-to-output 6.495 ns at ss and 2.259 ns at ff in the strip revision).

Nothing was skipped or waived. The SRAM paths and the IR drop rest on the
SRAMs' typical-only views and are estimates.
