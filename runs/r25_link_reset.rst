r25 link reset mend as a metal-only change
==========================================

Run r25 mends the loss of a pixel taken in the first link cycles of a link
reset (Quagga-LSC specification, Resets) in ``quagga_lsc_strip_metal``,
the block that goes into the chip. The RTL mend is in ``rtl/quagga_input.sv``
(commit a23eb6b), and every patched copy takes it from there. The layout
change is a metal-only ECO from the spare cells on release 1.3's final
database. What ran::

    make link-start link              # release tree of 49f357e, then the ECO
    make link-early                   # equivalence, structure, crossings, frozen on the connected database
    signoff run signoff/quagga_lsc_strip_metal.toml -j 7 --out build/signoff-link-r25a
    make link-checks THREADS=4
    make link-signoff SIGNOFF_FLAGS=--record THREADS=8
    make check-function check-fast-function
    .ci/run                           # fresh clone of 372166e, empty HOME
    signoff run signoff/quagga_lsc_strip_metal.toml --release -j 7 --out build/signoff-release/quagga_lsc_strip_metal
    make handoff THREADS=4
    make report-paths report-clock-tree

The recorded sign-off ran on the content of commit d48fa31: its one change,
the release tree's pinned thread count in ``eco/link/link.mk``, was not
committed yet while the run went.

The fault and the mend
----------------------

The input register, the restart mark and the FIFO write mask were cleared
by the synchronized link reset on the same edge as ``pix_ready``. So the
pixel taken on the second link edge of a link reset sat in the input
register when the reset arrived and was never written, and ``pix_ready``
was still high for the third edge, whose pixel went into a cleared
register. A frame ending on either edge was lost. The core reset in the
link domain had the same order.

The mend clears ``pix_ready`` as before and holds the logic behind the port
until the edge after ``pix_ready`` is low:

* the input register takes ``pix_valid and pix_ready`` with no reset of its
  own, since ``pix_ready`` is low through either reset;
* the restart mark is set by ``link_reset and not pix_ready``;
* the FIFO write is masked, and the write pointer, write Gray pointer and
  the link-side read pointer are cleared, by ``link_core_sreset and not
  pix_ready``, so a link reset alone no longer masks a write.

The bench of the delivered copy (``eco/link/link.patch``, on the 1.3 copy)
now hands every pixel taken in a link reset to the model's framer, drops the
frame in progress after the third edge, and adds a sixth run,
``+test=linkedge +seed=6``. It ends a frame on the second and on the third
link edge of a minimum link reset (and on the first, as a control), and
checks that ``pix_ready`` is low from the fourth edge to two edges after the
release, that FRAME_WAITING is set, that plane 15 of the next subframe shows
that frame against the image sent, and that FRAME_COUNT counts both swaps.
On the copy without the mend it fails::

    BENCH FAIL linkedge_waiting at core cycle 21329: frame ending at link edge 2 of the reset: FRAME_WAITING low before the next frame was sent
    BENCH FAIL linkedge_shown at core cycle 54180: frame ending at link edge 2 of the reset: plane 15 differs from it in 16 of 16 rows
    BENCH FAIL linkedge_count at core cycle 72616: frame ending at link edge 2 of the reset: FRAME_COUNT 2, expected 3

With the new model, the ``resets`` run of seed 4 also fails on the copy
without the mend (``pix_ready_held``), which the old model could not see.
The release 1.0 bench at the project root is unchanged and passes on the
mended RTL, with its old expectation, since none of its runs ends a frame in
the first link cycles of a reset.

The change in metal
-------------------

Release 1.3's final database is rebuilt in ``build/release`` from
``git archive 49f357e`` by that commit's own steps at 8 threads, and its DEF
must have r21's MD5 (``eco/link/release_def.md5``, a54d7698) and match the
base-layer manifest before the ECO starts. It did on the first rebuild.

The connection list (``eco/link/connections.txt``) has 16 rows on four spare
cells of cluster 03, which stands 30 to 120 um from the input stage, and
five released pins:

* ``spare_03_mux`` selects the tied-high input while ``pix_ready``
  (``net23585``) is high and ``_01178_`` (neither link-domain reset) while
  it is low. Its output takes over the reset term of the input register's
  AND3 and of the restart mark's OAI.
* ``spare_03_inv0`` and ``spare_03_inv1`` invert ``pix_ready`` and the
  synchronized core reset, and ``spare_03_nand0`` makes ``not
  (core reset and not pix_ready)``. Its output takes over the write mask's
  AND2, the inverter that clears the write and read pointers, and the AND2
  of read pointer bit 4.

Nine nets changed, four of them new. Twelve spare cells are in use after
the change (eight of release 1.3), and 303 remain. The layout tool read
setup +0.054 ns at ss and hold +0.032 ns at ff, as on release 1.3's
database. The early checks on the connected database passed
(``equiv``, ``structure``, ``crossings``, ``frozen``).

Sign-off
--------

The trial sign-off (r25a) ran on the delivered copy's RTL with release
1.3's bench, before the bench patch was in. It passed 30 checks and failed
``record`` alone::

    FAIL  record       18 of 19 items passed, 0 s
            fail synth_cells: 25141, recorded as 25663 (within 513)
    SIGNOFF FAIL quagga_lsc_strip_metal (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The reference netlist of equivalence is synthesized from the mended copy.
Synthesis restructured it well beyond the five changed statements (25,150
cells against 25,672 for the 1.3 copy with the same synthesis, 13,752
registers in both), so its cell count moved by 2.03%. The layout's cells
did not change: sign-off counts 0 added, removed, resized or moved, and 11
nets rerouted.

The recorded sign-off (r25) ran on the delivered copy with the bench patch:

::

    PASS  frozen       6 of 6 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  bench        10 of 10 items passed, 547 s
    PASS  mutants      2 of 2 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1506 s
    SIGNOFF PASS quagga_lsc_strip_metal: 30 passed; not applicable: rebuilt, levels, faults, record

``make link-signoff SIGNOFF_FLAGS=--record`` took 33 minutes with the
release tree already built, and wrote the configuration's figures to
``runs/signoff.csv``: the synthesis count, setup slack, power and wire
length changed there (``runs/r25_signoff_link.txt`` has every check's
line). The six bench runs took 31.5 s of simulation against 40 s.

========================================= ============= =============
figure (sign-off, report.json)            r21 release   r25 mend
                                          1.3
========================================= ============= =============
setup at ss (ns)                          +0.0728       +0.0728
hold at ff (ns)                           +0.0191       +0.0191
utilization                               47.958%       47.958%
cells added, removed, resized, moved      0, 0, 0, 0    0, 0, 0, 0
nets rerouted                             94            11
clock skew (ns)                           0.556         0.556
clock slew at tt (ps)                     135.5         135.5
power on the workload (mW)                88.4          88.4
static IR drop                            0.51%         0.51%
DRC markers                               0             0
mutants caught, all and control           29/30, 17/20  29/30, 17/20
bench runs                                5             6
========================================= ============= =============

Under the release bars, in a run of its own after the recorded one, the
same layout gave::

    PASS  frozen       6 of 6 items passed, 223 s
    PASS  drc          3 of 3 items passed, 1556 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS quagga_lsc_strip_metal: 31 passed; not applicable: rebuilt, levels, faults

(``runs/r25_signoff_link_release.txt``).

Own checks
----------

``make link-checks`` passed on the final views (r25a and r25 use the same
layout):

::

    pass connection list
    PASS manifest: every component as listed
    PASS scan.chains: 0:900, 1:1780, 2:1775, 3:1774, 4:1870, 5:1867, 6:1895, 7:1891
    PASS used: 35 pins of 12 spare cells on the nets of the connection list
    PASS south_moved_north: 193 pins moved by 0.0 um, x kept
    PASS utilization: 48.0% of the core
    pass ss: core_clk skew 0.551 ns over 12888 flops, limit 0.600
    pass ss: channel port flops within 0.201 ns of the mean 5.448, window 0.500
    pass tt: spare flop clock-pin slew 139.0 ps over 42 flops, limit 150.0 ps, worst at spare_06_flop0/CLK
    scan: every chain shifts
    XSTATE PASS: control outputs known for three subframes after reset, a frame shown from the first swap

A further check, ``make link-bench-case``, was added after r25 and run on
the same build: the ``linkedge`` run gives ``BENCH PASS`` on the delivered
copy and, on a copy whose input stage is put back to clearing on the same
edge as ``pix_ready`` (``tests/cases/link_reset_unmended.sed``)::

    BENCH FAIL linkedge_waiting at core cycle 21330: frame ending at link edge 2 of the reset: FRAME_WAITING low before the next frame was sent

Each check also failed on its bad input. The list check's case leaves out
the row of ``spare_03_nand0/Y`` (``tests/cases/link_row_left_out.sed``).
The four-state check failed once in r25a, because the bench patch was not
in yet and the delivered copy could not be made, and passed in r25.

The release 1.0 checks on the mended RTL (``make check-function``: lock,
design, bench, coverage, mutants) passed, with the locked bench of the
project root. The fast copy's lock, design and bench passed at 10 ns with
the ``linkedge`` run (``make check-fast-function``). CI passed 7 of 7 in a
fresh clone of 372166e with an empty HOME in 510 s, beside the sign-off.

Not done
--------

* The ``linkedge`` run covers one random phase per case and seed, a reset of
  exactly four link edges, and frames that end well before the swap
  decision. It does not combine the case with a core reset or with a
  waiting frame.
* A link reset seen on only two edges, below the specification's minimum,
  would set the restart mark without a drop in the model.
* The bench checks that ``pix_ready`` is high on the third edge of the
  reset, so a design that lowered it earlier, which the specification
  allows, would fail ``linkedge_setup``.
* The 100 MHz grade's copy carries the mend and passes its bench with the
  ``linkedge`` run at 10 ns (``make check-fast-function``). The port
  comparison with the delivered copy (``make fast-compare``, on commit
  e96d6c4) passed::

      port comparison: PASS, 6 of 6 runs equal at every output port, fast against 1.3, 20 s
      port comparison: PASS, 1 of 1 runs equal at every output port, fast against 1.3, 7 s

  and failed on both of its cases. The label ``1.3`` names the reference
  copy, now the delivered one. The grade's layout was not built again.

Reports
-------

``make handoff`` wrote the twelve views of the revision and the view check
passed on them (all 374 ports in each timing model and the abstract,
``chan_en[0]`` clock-to-output 6.887 ns at ss and 2.400 ns at ff) and
failed on its case. ``make report-paths report-clock-tree`` wrote
``runs/r25_paths_link.txt`` and ``runs/r25_tree_link.txt``. The paths match
release 1.3's (``runs/r21_paths_metal.txt``) but for the link domain's
FIFO-entry enables, which now pass the new NAND2 and lose 0.23 ns of their
9.5 ns of slack. The clock-tree report at first stopped on the spare flops,
which have no clock arrival behind their tied gates, until the revision was
given the spare clocks of the metal revision in ``reports.mk``.
