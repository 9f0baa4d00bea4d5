r07 strip revision
==================

We made the strip revision with ``make strip`` from the final database of
r06 (its DEF has SHA-256 ``86225320c452...``). The die now starts at
y = 40 um in the base frame and the core at the row at y = 51.68 um, so 15
rows, 3,008 taps and the lowest met5 strap of each net are gone. The 193
south pins moved north by 40 um at their own x. The twelve output-stage
regions moved north with them, and 11,109 cells south of the gain SRAMs
were moved north in order and legalized, the farthest by 21 um. The tree
was built again, setup and hold were repaired at both corners, and the
block was routed on met1 to met4 with no router or antenna violation. The
whole ECO takes about two minutes.

Clock tree
----------

The first layout met every sign-off check that we ran, but its core skew
failed our own check at the slow corner::

    FAIL ss: core_clk skew 0.763 ns over 12422 flops, limit 0.600
    pass ss: channel port flops within 0.411 ns of the mean 6.409, window 0.500

Sign-off read 0.788 ns, with setup +0.102 ns and hold +0.015 ns. The tree
spread its flops by 0.43 ns on the placement estimates and by 0.80 ns on
the global routes. The late flops were the shadow planes behind their
clock gates, whose branches each span half the south edge, and the early
ones the select and port flops of group 8. The layout tool evens the routed
tree out by a skew that counts the clock-gate pins, and stopped at 0.56 ns
by its own extraction, which OpenROAD reads as 0.76 ns.

We tried the tree in these ways, each routed to the end and read in
OpenROAD at ss (0.1% to 99.9% in brackets):

================================================  ==============  =========
tree                                              core skew (ns)  setup (ns)
================================================  ==============  =========
base options, evened on the routes                0.763 (0.656)   +0.11
base tree kept and evened out                     1.051 (0.935)   +0.62
built for skew alone                              0.727 (0.708)   +0.49
base hold buffers taken out before the tree       0.630 (0.572)   +0.43
skew alone, evened on global routes, 4 rounds     0.619 (0.594)   +0.55
skew alone, evened on global routes, 8 rounds     0.591 (0.575)   +0.59
================================================  ==============  =========

The last one stands: ``tools/strip_hooks.tcl`` builds the tree for skew
alone and evens it out on the global routes before repair. Its mean
latency at ss is 5.59 ns against 6.42 ns for the first tree, which gives
the reset path from the east pin to the link-domain synchronizer its
slack back. The same run on four
threads gave the same layout.

Results
-------

``signoff run signoff/quagga_lsc_strip.toml --only
lock,frozen,placement,slack,clocks,electrical,routing``::

    PASS  lock, placement, electrical, slack, frozen, clocks, routing
    figures: setup_slack_ns=0.58097 hold_slack_ns=0.089752

===========================  ==============  ==============
figure                       base (r06)      strip (r07)
===========================  ==============  ==============
setup, ss (ns)               +0.610          +0.581
hold, ff (ns)                +0.044          +0.090
core skew, sign-off (ns)     0.537           0.589
port flops from mean (ns)    0.245           0.331
clock slew, typical (ps)     123             129
placed cells                 32,967          38,245
cell area (mm2)              0.524           0.546
utilization                  48.1%           50.1%
===========================  ==============  ==============

- The pin comparison passed: 181 north, west and east pins in place, 193
  south pins moved by exactly 40 um with their x, and the order of every
  edge kept. It fails, as it must, on the copy in which an east pin and the
  x of a south pin are moved.
- The final netlist was proved equal to the base final netlist, register by
  register, with the scan chains in and ``scan_en`` free.
- Our skew check passed at every corner: 0.591, 0.357 and 0.234 ns at ss, tt
  and ff, with the channel port flops within 0.320 ns of their mean.
- Every scan chain shifts through the final netlist.
- The frozen check kept ports, logic and pin order. Against the base, 5,516
  cells were added, 265 removed and 1,445 resized.

Open
----

- The core skew meets its limit by 9 ps at ss.
- The rebuilt tree needed 4,524 hold buffers on top of the base's 2,907, so
  the strip revision is at 50.1% against 48.1%. Our floorplan check, with
  its 50% limit, was not run on it.
- The other sign-off checks (function, logic, crossings, grid, antenna,
  power, IR, DRC, LVS, SDC and the rest) were not run on the strip
  revision yet, and the GDS was not checked.
- SRAM paths rest on typical-only views with a 10% derate, so their slack
  is an estimate.
