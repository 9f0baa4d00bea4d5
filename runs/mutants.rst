Surviving mutants
=================

The sign-off's mutants check draws 30 mutants from the whole RTL and 20 more
from its control logic, and counts one as caught when a bench run fails or
hangs. In the whole run r14 (commit 57c208c) six survived, the same six in the
base and the strip configuration, since both read the same RTL and bench. The
RTL is frozen, so every answer below is either a bench check or the reason why
no port can tell the mutant from the design.

We ran ``--only bench,mutants`` before and after the bench change. Both runs
drew the same mutants as r14, with the same numbers and the same text in the
change column of ``mutants.csv``.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 5 16 24 27 28

   * - mutant
     - place
     - change
     - why the bench missed it
     - now
   * - 2
     - ``quagga_frame_buffer.sv:56``
     - The chip select of ``u_fb_bank0_red`` is stuck low, so the macro reads
       at ``pf_addr`` in every cycle without a write.
     - No port can differ. An idle read only loads ``capture_data[0][0]``.
       ``rd_data`` samples that register on the edge after the capture of a
       real read, before the next idle read replaces it, and the output stage
       takes ``rd_data`` into a shadow plane only when ``rd_valid`` and the tag
       select it. A write keeps ``web`` low, so an idle read never meets one.
     - Survivor. Cannot be observed.
   * - 25
     - ``quagga_corner_turn.sv:120``
     - ``next_full`` stuck at 1. The slice being filled never spills into the
       next, so ``px_space`` falls once the filled positions and the pops of
       the last eight cycles reach 32, and the next slice opens only when the
       last pixel has arrived.
     - With a steady source the core still takes pixels faster than the link
       delivers them. The FIFO, as the link side sees it, held 12 entries at
       most and ``pix_ready`` never fell. Frames were complete 4 to 8 cycles
       later, which the swap check allows because the completion latency is
       not specified.
     - Caught by ``test=stall,seed=6``. The new ``input_throughput`` check
       fails when ``pix_ready`` is low while no frame waits for the swap,
       INPUT_EN is set and no reset is asserted. The stall run now ends with a
       frame that pauses for 0 to 15 link cycles before the last pixel of
       every half line. In the mutant the paused pixel is held back until the
       pops of the last eight cycles have arrived, the FIFO reaches 15
       entries and ``pix_ready`` falls.
   * - 28
     - ``quagga_corner_turn.sv:120``
     - Bit 1 of ``full & rotate(fill_select)`` is inverted. ``next_full`` is
       then 1 except while slice 0 fills with slice 1 full, which never
       happens with three slices, because a slice drains in 16 cycles and the
       next one takes at least 32 to fill.
     - As mutant 25, which it equals in every state the design reaches.
     - Caught by ``test=stall,seed=6``, as mutant 25.
   * - 94
     - ``quagga_ahb.sv:279``
     - ``table_lookup`` loses its reset. While the core is in reset it still
       loads ``table_request``, which the reset holds at 0.
     - ``table_lookup`` drives only ``table_captured``, which the same reset
       holds at 0. A difference would need a core reset without a single
       ``core_clk`` edge, so that a table read in flight could return after
       release. The minimum core reset of 10 link cycles (16 core cycles),
       with both clocks running, gives at least 15 edges, so
       ``table_lookup`` is 0 at release as in the design.
     - Survivor. Cannot be observed under the reset rules.
   * - 97
     - ``quagga_sram_1024x8.sv:53``
     - ``dout1`` of ``u_gain_red`` loads the macro output in every cycle
       instead of only after a read.
     - ``dout1`` feeds only ``gain[0]``, and from there the multiplier and
       ``px_value``, a fixed chain of stages beside the valid pipeline. A
       pixel accepted in cycle t is read at edge t+2 and captured at t+3,
       where ``read1`` is high in the design too, and the corner-turn loads its
       value only with ``px_valid`` at t+7. Every loaded value comes from a
       capture that the design also makes.
     - Survivor. Cannot be observed.
   * - 104
     - ``quagga_input.sv:282``
     - ``pixel_read`` loads the FIFO head in every cycle instead of only with
       ``accept``. ``gain1_addr`` keeps its own condition.
     - ``pixel_read`` to ``px_value`` is a free-running chain of seven
       stages, as long as ``accept`` to ``px_valid``. The corner-turn loads
       ``px_value`` only with ``px_valid``, so it sees ``pixel_read`` only in
       the cycle after an accept, when both designs hold the same head.
     - Survivor. Cannot be observed.

The check's own proofs, which start from zeros with the SRAM macros cut out,
showed none of the six equivalent within their limits. We also simulated
mutants 2, 94, 97 and 104 with a checksum of every output in every core and
link cycle. In all seven runs each gave the same checksum as the design
without a mutant.

The new check follows from the throughput and FIFO rules of the specification
(Quagga-LSC specification, sections Throughput and Clock-crossing FIFO and
pix_ready). The core takes a pixel every core cycle, faster than the link, and
the only specified reasons for the FIFO to fill are a frame waiting for the
swap, INPUT_EN and the resets. Before it, the only throughput check was the
``frame_input_cycles`` figure of the first frame in the workload run, sent
without pauses. The stall run of mutants 25 and 28 prints::

    BENCH FAIL input_throughput at core cycle 76255: pix_ready low while no frame waits for the swap
    BENCH FAIL input_throughput at core cycle 76370: pix_ready low while no frame waits for the swap

Counts
------

======= ===================================================== ========== ==========
commit  run                                                   all        control
======= ===================================================== ========== ==========
cb66be0 ``--only bench,mutants`` on ``quagga_lsc``, old bench  27 of 30   17 of 20
3f97e1b ``--only bench,mutants`` on ``quagga_lsc``, new bench  29 of 30   17 of 20
6b1c102 release run r15, ``quagga_lsc`` and                   29 of 30   17 of 20
        ``quagga_lsc_strip``
======= ===================================================== ========== ==========

The bars are 26 of 30 and 14 of 20. On 3f97e1b the run with ``--only
design,bench,coverage`` on ``quagga_lsc`` passed. Every run
ends with BENCH PASS, and the runs cover 100% of the lines (524 of 524) and
99.4% of the branches (169 of 170, all but the scan bypass of the reset
synchronizer). The seven runs took 33.4 s together against 31.0 s before.

Release 1.1
-----------

The sign-off of the mask revisions draws its mutants from the patched RTL.
In run r16 (commit 90d1fb2, ``quagga_lsc_mask``) it caught 29 of 30 and 17
of 20. The survivors are the four above, with the patch's line numbers:
2 (``quagga_frame_buffer.sv:56``), 94 (``quagga_ahb.sv:309``,
``table_lookup`` without its reset), 97 (``quagga_sram_1024x8.sv:53``) and
105 (``quagga_input.sv:282``, the pixel read of the FIFO head, which was
104 in release 1.0). None of them is in the mask logic.

Mutants outside the draw
------------------------

Two one-line mutants that the sign-off does not draw passed every CI step
at commit 453184d. ``make check-frame``, a CI step, now catches both. It
runs each of its checks on the RTL, where it must pass, and on a copy of
the RTL changed by the case under ``tests/cases``, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 24 20

   * - case
     - place
     - change
     - why the bench missed it
     - now
   * - ``corner_turn_drain_inverted.sed``
     - ``quagga_corner_turn.sv:59``
     - ``if (drain_end)`` becomes ``if (!(drain_end))``. The drain select
       moves to the next slice in every cycle but the last of a drain, so
       with three slices a full slice gives up a plane only every third
       cycle, and a frame completes about 30 cycles later.
     - Every sign-off run still passed, so the frames shown were whole. The
       bench accepts a frame as complete up to 64 cycles after its last
       pixel, both at the swap decision and for FRAME_WAITING, and the
       mutant sets FRAME_WAITING 58 to 62 core edges after the last pixel's
       link cycle.
     - Caught by the completion bench (``tests/quagga_completion_tb.sv``),
       which reads STATUS every second cycle after the last pixel of each
       of 12 frames and holds FRAME_WAITING to one link cycle plus 28 to 29
       core cycles (Quagga-LSC specification, Frame buffer and bank swap).
   * - ``scheduler_low_bit_last_subframe.sed``
     - ``quagga_scheduler.sv:148``
     - ``(subframe != '0)`` becomes ``(subframe != '1)``. The L segment is
       left out in subframe 63, which shows bit 5 of L, and shown in
       subframe 0, which shows none.
     - The scan starts in subframe 0 at core reset and no frame is shown
       before subframe 1. The longest sign-off run, ``test=startup`` with
       ``+subframes=33``, ends in subframe 33, so no run reached subframe 63
       or the wrap to subframe 0.
     - Caught by the whole-frame run, the bench's startup test with
       ``+test=startup +seed=8 +subframes=66``, which checks every channel
       past the wrap.

The two checks stand beside the sign-off's bench runs, not in their list,
because the released patch of release 1.1 edits that list and the sign-off
runs must stay under 40 seconds together. The whole-frame run took 24.7 s
alone in the sign-off's simulator, against 22.5 s for all seven sign-off
runs, and 10 s in the simulator of ``make check-frame``. The two checks also
pass on the delivered copy, whose corner-turn and scheduler are the RTL's.
The failing runs print::

    BENCH FAIL completion at core cycle 20233: frame 0: FRAME_WAITING low 29 edges after the last pixel's link cycle
    BENCH FAIL chan_en at core cycle 1162269: subframe 63 row 0 cycle 1023 plane 5: chan_en differs from frame 0 in channels 4 5 7 9

On the RTL the completion bench bounds each frame's set edge to two edges,
28 to 29 or 29 to 30, and every bound meets the specification's 28 or 29.
It passed with seeds 1 to 10, run outside make. The record is
``runs/r28_frame_checks.rst``.

Open items
----------

* Mutants 2, 94, 97 and 104 stay survivors. No check can catch them, since no
  port differs under the rules of the specification.
* The strip configuration was not run again. It reads the same RTL and bench
  and drew the same mutants in r14.
* Gate-level simulation of the new bench was run outside sign-off, on r14's
  netlists. Every run passed on the synthesis netlist from four starts. On
  the final netlist the stall run passed from four starts and the others but
  startup from one.
* With ``+test=resets +seed=15`` the resets run failed on DROP_COUNT (13
  against 12), also on the bench before the ``input_throughput`` check. A
  ``pix_sof`` taken one link edge after ``link_rst_n`` fell entered the FIFO
  and its frame was dropped by the restart mark and counted, but the bench's
  framing model ignored every pixel taken while ``link_rst_n`` was low. The
  design follows the specification (Quagga-LSC specification, sections Resets
  and Clock-crossing FIFO and pix_ready). The reset passes its two-flop
  synchronizer at the second link edge with ``link_rst_n`` low, so a pixel
  taken at the first edge enters the FIFO, and one taken at the second or
  third is discarded although ``pix_ready`` is still high. The model now
  frames the pixel of the first edge like any other and drops the frame in
  progress at the second edge. The reset checks on ``pix_ready`` are
  unchanged.
* We ran the resets test with seeds 1 to 30 outside sign-off. Before the
  change seeds 15 and 24 failed, seed 24 on ``input_throughput`` because the
  last pixel of a frame was taken at the first edge of a link reset and the
  model did not see that frame wait for the swap. After it all 30 passed. The
  seven sign-off runs end with BENCH PASS and took 28.6 s together against
  31.2 s before, in ``--only design,bench`` runs on ``quagga_lsc`` at commit
  6b1c102 and at its parent.
