Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second round of cases was read
against the plan later. Each fault that could be shown is listed here with the
fix that the specification now carries and the test or run that covers it.
Bench runs are named by their plusargs (for example ``test=ahb``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A NONSEQ read in cycle 1 with pure flop ports: the response flops load
       before the slave has seen the address, so the read returns stale data or
       every IDLE gets a wait state.
     - serious
     - A few gates of decode from ``hsel``, ``hready``, ``htrans``, ``hwrite``,
       ``hsize`` and the address range feed the response flops. Reads take wait
       states, IDLE and BUSY get a zero-wait OKAY, ``hreadyout`` is high in
       reset, errors use the two-cycle response.
     - AHB-Lite protocol checker on every run; ``test=ahb`` (every register,
       table and gain window after writes, IDLE and BUSY, unmapped addresses,
       every size).
   * - DR-2
     - HRESETn released at edge E0 and a NONSEQ write sampled at E1: the
       synchronized reset frees the slave at E3, so the write is dropped.
     - serious
     - The slave's interface flops take ``core_rst_n`` directly and hold a
       transfer with wait states until the rest of the core has left reset.
     - ``test=resets``: a write and read-back in the first cycle after
       ``core_rst_n`` rises, at the minimum reset length, alone and with
       ``link_rst_n``. Recovery and removal of ``core_rst_n`` timed at
       sign-off.
   * - DR-3
     - Active registers loaded at the boundary edge: the port flops show one
       cycle of the previous row, or ``chan_en`` changes one cycle after
       ``row_sel``.
     - serious
     - The active registers take their shadows in the last blanking cycle
       while the select is "none", and ``row_sel`` and ``chan_en`` change on the
       same edge.
     - Per-channel, per-slot on-time check with an image whose vertically
       adjacent pixels differ in every plane, on every run. The same runs
       compare ``row_sel`` and every ``chan_en`` with the model in every cycle
       and fail on a channel enabled while no row is selected, so an enable
       that changes one cycle after the row select fails.
   * - DR-4
     - After reset with no frame received, the prefetch reads unwritten SRAM
       words and X or noise reaches ``chan_en``; pixels taken before the gains
       are loaded are scaled by unknown gains.
     - serious
     - A front-valid flag, set at the first swap, holds every channel enable
       low and stops the prefetch. INPUT_EN, cleared by reset, holds
       ``pix_ready`` low until firmware sets it.
     - ``test=startup`` (no pixels for two subframes, ``chan_en`` low), and the
       four-state simulation in which no control output is unknown after reset.
   * - DR-5
     - Back-to-back frames: frame F+1 drains into the back bank while F still
       waits for the swap, and a torn frame is shown.
     - serious
     - Once the last pixel of a frame leaves the FIFO, the input stage pops
       nothing until that frame has been swapped in.
     - ``test=workload`` sends frames back to back at one pixel per link cycle
       and checks every displayed subframe against a whole frame, in order.
   * - DR-6
     - A registered ``pix_ready`` that falls only when the FIFO is full lets two
       more pixels in, so the FIFO would need 17 or 18 entries.
     - serious
     - ``pix_ready`` loads ``(w - r) <= 14``, leaving room for the pixel in the
       input register and the one taken at the next edge.
     - ``test=stall`` holds the core side (a frame waiting for the swap) with
       ``pix_valid`` high and checks every displayed frame whole, so a lost or
       overwritten pixel fails. The planned assertion inside the FIFO was not
       written, because the bench does not reach inside the design.
   * - DR-7
     - ``link_rst_n`` falls just before a ``core_clk`` edge while the core reads
       the last pixels of a frame; running core flops sample a FIFO that changes
       asynchronously.
     - minor
     - Changed from the plan: a link reset never touches the FIFO pointers. It
       is synchronized into the link domain and clears only the input register
       and ``pix_ready``; the next entry written carries a restart mark, and the
       core drops the frame in progress when it reads that mark, in order. No
       core flop sees an asynchronous change, and no pointer jumps.
     - ``test=resets``: ``link_rst_n`` asserted at many phases of a pixel
       transfer, display unchanged, the dropped frame never shown.
   * - DR-8
     - The gain SRAMs clock both ports, so the tree has 12 SRAM clock pins;
       port-0 pins sit on each macro's west edge and the frame buffers' tied
       port-1 pins on the top edge.
     - minor
     - Stated in the plan and the floorplan: gaps on the west edges, rows above
       the frame-buffer row.
     - Clock-tree record of run r15, which gives the insertion delay at the 12
       SRAM clock pins; the floorplan check in CI.
   * - DR-9
     - The east end of the frame-buffer row left a sliver under 14 um that gets
       no taps.
     - minor
     - The row is flush with the east core edge; east pins sit below it.
     - Floorplan check in CI (pin sides and ranges) and the tap rule of
       ``signoff run --early``.
   * - DR-10
     - 2.8 mm2 over 5.2 x 1.15 mm is 46.8%, not 48%.
     - minor
     - Strip core 5.2 x 1.122 mm, base core 5.2 x 1.162 mm; "about 40%" is out
       of reach because the core would be about 240 um high against 416 um
       macros. At RTL freeze the netlist had grown to three slices, and the
       outline was sized again from the measured areas: strip core 5390.74 x
       1142.40 um, base core 5390.74 x 1183.20 um.
     - Utilization against 48% in the floorplan check on the base revision's
       placement and on the routed strip revision (``make strip-floorplan``,
       47.7% in run r14).
   * - DR-11
     - The link domain has about 900 flops against about 1,500 in each core
       chain, so the eight chains cannot all be balanced.
     - minor
     - Core chains balanced among themselves, chain 0 shorter.
     - Scan shift simulation through every chain; scan target check in CI.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - The ``core_clk`` tree from the east edge to the die centre and on to
       both ends takes most of the 5.3 ns left to an AHB output, so the outputs
       miss once the clock is propagated.
     - serious
     - Port budgets count from the mean clock arrival at the registers, as the
       sign-off limits state, so insertion delay common to the AHB flops and the
       rest of the core cancels. What remains is the AHB flops' offset from the
       mean, which the tree must keep within the port-register window.
     - Sign-off timing of the ``ahb_`` outputs and the port-register spread.
       In run r14 the worst ``ahb_`` output (``ahb_hrdata[11]``) had 1.959 ns
       of setup slack at ss in the base revision and 1.816 ns in the strip
       revision. The core-domain port registers spread 0.171 ns (base) and
       0.251 ns (strip) around their mean at ss, against the 0.5 ns window.
       Run r15 repeats both figures.
   * - DR-13
     - A core reset alone clears ``pix_ready`` asynchronously, so its fall can
       land in the setup window of a running receiver.
     - serious
     - Core reset reaches the link domain only through a two-flop synchronizer
       and acts there as a synchronous reset, so ``pix_ready`` falls on a
       ``link_clk`` edge; the link side of the FIFO is cleared on that edge.
     - An assertion on every run that ``pix_ready`` changes only just after a
       rising ``link_clk`` edge, exercised by the core resets of
       ``test=resets``.
   * - DR-14
     - A register read straight after a zero-wait write to the same address
       returns the old value, because the register changes at the edge at which
       the read data flop loads.
     - serious
     - A read whose address phase is the data phase of a write takes one more
       wait state, so it reads after the write has landed.
     - ``test=ahb``: back-to-back write and read of a register, a table entry
       and a gain entry with no idle cycle between them.

Release 1.1 review
------------------

The channel mask of release 1.1 was reviewed from its plan before the change
was made, in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The first size estimate priced every new flop as a plain scan flop,
       left out a hold multiplexer on each bit of the writable register and
       staged a 36-bit write bus and a return path three times along the
       edge. Recounted, the change takes 19,500 to 21,200 um2 against the
       18,475 um2 that the strip revision has left under 48%.
     - serious
     - Registers are 16 bits wide, one for each output group. The writable
       register loads through 12 new clock gates, the write reaches every
       group after one stage, and reads share the 16-bit return path of the
       gain reads. Area is recovered by sizing inside the ECO where needed.
     - The ECO's report of added cell area by kind (``make mask-area-strip``)
       and the utilization goal of ``quagga_lsc_strip_mask`` (at most 48%),
       in the sign-off and in the own check ``make mask-strip-floorplan``.
   * - DR-16
     - New flops on the group clock gates use up the skew and hold margins:
       a gate copy slows by 13 to 46 ps for each added flop, which takes the
       strip revision past the 0.6 ns skew limit and turns a +0.044 ns hold
       path negative.
     - serious
     - After ECO routing both revisions run the latency read and leaf-buffer
       step and a hold repair, before fill and extraction.
     - The own skew check at ss, tt and ff on both mask revisions
       (``make mask-base-skew`` and ``make mask-strip-skew``), the
       sign-off hold check at ff, and the buffers of these steps in the area
       report.
   * - DR-17
     - The port flop was written with the writable mask, so a write landing
       in the display window cut the on-time of the slot in progress.
     - minor
     - The port flop takes the active copy, which loads only in the last
       blanking cycle.
     - The chan_en check of every cycle and the on-time check of every slot
       under the active mask, with a mask write landing in every cycle of two
       slots and random writes through the long run
       (``test=startup,mask,framing,stall,collision``).
   * - DR-18
     - With the write bus staged along the edge, CHAN_MASK5 landed one edge
       before an active load and CHAN_MASK0 two edges after it, so two writes
       issued together took effect in different slots.
     - minor
     - Every group's register takes a write on the same edge, two edges after
       the data phase, and the specification gives the last cycle that
       reaches the next slot.
     - The mask sweeps of the long run: bursts of twelve back-to-back writes
       land every register in every cycle from 1144 to cycle 1 of the next
       slot, and each write is checked against the slot that the
       specification gives.
   * - DR-19
     - 32-bit mask registers did not fit the released AHB paths: a write of
       0xFFFF0000 would be lost and read back as zero.
     - minor
     - The registers are 16 bits wide with bits 31:16 reserved, like every
       other register, and the AHB port group is untouched.
     - ``test=ahb``: every mask register written and read back twice with all
       32 write-data bits random, bits 31:16 read as 0 with 4 wait states,
       and a read straight after a write with 5.

Release 1.2 review
------------------

The spare cells of release 1.2 were reviewed from their plan before the ECO
was written. The cases were taken from the metal-only change that the
spares must allow once the base layers are fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - A later change uses a spare flop in an output group and wires its
       clock pin to the nearest leaf, a copy of the group's clock gate on one
       of the latest branches. At ss each added flop slows an ``sdlclkp_1``
       copy by about 46 ps against the 36 ps of skew left (0.564 of 0.6 ns),
       and at ff the +0.020 ns hold path into group 9 turns negative. With
       the base layers fixed, no buffer or delay cell can be added.
     - serious
     - Each cluster has its own clock gate with the enable tied low. A
       ``clkbuf_4`` taps a clock net with no gate above it and not above
       the latest core flops, and delay buffers at the cluster aim the spare
       flops 0.05 ns ahead of the median flop latency at ss. The leaf-buffer
       step after routing may buffer a spare gate's flops like any others.
       Clusters among link-domain flops tap the ``link_clk`` tree instead.
       The skew check and the ECO's latency read let the spare gates'
       enables go in their own sessions and time the spare flops as they
       will run once used. Each cluster also holds a delay cell and an
       antenna diode for repairs in metal.
     - ``make spare-skew`` at ss, tt and ff with the spare flops among the
       registers, ``make spare-clock-slew`` (sign-off's clock-pin slew rule
       at tt on the spare flops, with their gates let go), and the sign-off
       hold check at ff of
       ``quagga_lsc_strip_spare`` on the released paths whose branches the
       taps load. The spare flops have no data paths, so a hold path into a
       used spare is left to the sign-off of the change that uses it.
       ``make spare-early`` runs equivalence, structure, crossings and
       clocks on the placed spares before routing. Equivalence (6 of 6),
       structure (7 of 7) and crossings (7 of 7) passed there. Clocks failed
       on port skew only, because the clock nets that the taps joined had
       lost their wires until routing (record of run r17).
   * - DR-21
     - 32 clusters of 128 um2 take the revision from 47.964% to 48.03%
       before any recovery. Release 1.1's sizing step is undone whole when
       setup comes out short, which happened in one build in three, and
       cutting spares is ruled out, so such a build misses the utilization
       goal with no way back.
     - serious
     - 21 clusters placed by reach, with every flop within 480 um of one,
       at 141.4 um2 a cluster without clock buffers. Area recovery aims at
       47.93% before the routing repairs. Released data cells with at least
       1.0 ns of setup slack at ss step down one drive in place, in a fixed
       order (most slack first, ties by name) and in batches of 1.2 times
       what is still missing. After each batch only the resized cells that
       come within 0.3 ns of failing setup, fall under 0.03 ns of hold or
       leave less than a quarter of their net's slew or load limit go back,
       and the next batch makes up what they gave. The fixed order gives the
       same result in every build. A resized cell keeps its placement point.
     - ``make spare-area``, which states what the spares and their buffers
       take, what sizing had to recover and what it recovered. The 48%
       utilization goal of ``quagga_lsc_strip_spare`` in the sign-off and
       in ``make spare-floorplan``. ``make spare-manifest`` on a second build
       from a clean checkout, which must match the base-layer manifest of
       the first cell for cell.
   * - DR-22
     - ``make signoff`` rebuilds every revision, so the frozen start of a
       later metal-only change would be the layout of this release that the
       same run has just built. A shared setting or a tool update that
       changes one sizing choice rebuilds it with other base layers, the
       ``base_layers`` check still passes against that copy, and the record
       check (main figures within 2%) does not see the difference.
     - serious
     - The release run of 1.2 writes a base-layer manifest of
       ``quagga_lsc_strip_spare`` into the run records: every instance, fill
       and taps included, with its master, place and orientation, sorted by
       name. Every later build compares its rebuilt final layout with the
       manifest and stops on any difference. ``make spare-signoff`` runs
       nothing else when they differ.
     - ``make spare-manifest``, which also runs on a copy of the final
       layout with one released cell moved and must fail there.
   * - DR-23
     - The chain rule of the floorplan check takes every scan flop as one
       that must be in a chain, so the spare flops would fail it. It runs
       only on the placed layout, so release 1.1's spread of 1,774 to 2,160
       flops went unchecked.
     - minor
     - Spare flops are counted apart, and the chain rule runs on the routed
       final layout of the new revision, with the chain list held to the
       routed nets through buffers and hold cells.
     - ``make spare-chains`` on ``quagga_lsc_strip_spare``, within 10%. It
       must fail on a copy with a spare flop stitched into chain 1 and on a
       chain list with a fifth of chain 1 moved to chain 2.
   * - DR-24
     - A full restitch rewires about 12,850 scan nets on a routed database
       with thin margins, while within 10% needs only the longest chain at
       no more than 1.1 times the shortest.
     - minor
     - Only the fewest neighbouring bands around the longest chain that
       reach 1.07 once evened out are evened out. A run of flops moves
       between neighbouring chains by exchanging the scan inputs of two
       pairs of successors at flops that share a leaf net, shortest runs
       first. On release 1.1's layout this takes 3 moves and rewires 12 scan
       inputs, and chains 1 to 7 go from 1,774 to 2,160 flops to 1,774 to
       1,895 (1.068).
     - ``make spare-scan``, a shift through every chain on the final
       netlist, and the count of rewired scan inputs in the ECO record of
       run r17.
   * - DR-25
     - "No worse than release 1.1" to the picosecond can fail on rerouting
       alone.
     - minor
     - The margins are release 1.1's figures less 10 ps: setup at ss at
       least +0.016 ns, hold at ff at least +0.010 ns and core skew at ss at
       most 0.574 ns.
     - The sign-off slack figures of ``quagga_lsc_strip_spare`` and the core
       skew at ss from ``make spare-skew``, read against these margins.

Release 1.3 review
------------------

The precharge switch of release 1.3 was reviewed from its plan before the
change was made, in the same way. The last column gives the tests and
runs that cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - Core reset clears ``PRE_OFF`` and its shown copy, and row 0's slot
       begins six cycles after ``core_rst_n`` rises, with its pulse in
       cycles 1096 to 1143. The shown copy first loaded on the slot-end
       strobe at cycle 1151, so a board that precharges its columns itself
       got 48 cycles of ``chan_pre`` after power-up and after every
       HRESETn, however early firmware wrote CTRL.
     - serious
     - The shown copy loads in every cycle outside the pulse, with the
       inverse of ``chan_pre_next`` as its gate's enable. A pulse takes
       the value that the bit had when it began and runs whole or not at
       all. The specification gives the latest landing cycle that stops a
       slot's own pulse.
     - The bench run ``+test=precharge`` of the 1.3 copy, which sets
       ``PRE_OFF`` in the first cycle that the slave accepts after core
       reset and expects no pulse in row 0's slot, then sweeps write
       landings across the cycles around the pulse's start and end,
       setting and clearing the bit. Every run checks each pulse whole
       (run r20).
   * - DR-27
     - The interface of releases 1.0 to 1.2 lets reserved bits ignore
       writes, and the bench writes CTRL with 31 random bits beside
       INPUT_EN while it checks ``chan_pre`` in every cycle. Under release
       1.3 about half the seeds set ``PRE_OFF`` and fail from the next
       pulse, and firmware that writes all ones into CTRL switches
       precharge off on boards that need it.
     - serious
     - The interface and integration notes state that bit 1 is no longer
       reserved in release 1.3 and must be written as intended. The
       reserved bits of CTRL become 31:2. The bench writes bit 1 on
       purpose, and the model follows the shown copy.
     - The 1.3 bench's CTRL writes, in every run, with bits 31:2 random
       and bit 1 chosen, and its read-back check of bits 31:2 as zero
       (run r20).
   * - DR-28
     - A list of spare pins onto released nets cannot express the change.
       The gating term moves the port flop's data input off
       ``chan_pre_next`` onto a new net driven by a spare NOR, a spare flop
       that joins a chain moves the next flop's scan input, and
       ``PRE_OFF`` reaches the shown copy on a net between two spare pins.
       With the NOR's output on ``chan_pre_next`` the structure check
       fails on a net with two drivers. Sign-off's functional session also
       times no spare flop while its gate's enable is tied low, so the
       flops on the two enabled gates become new clock sinks.
     - minor
     - The connection list gives instance, pin, old net, new net and reason
       for each pin. Released pins may move, and new nets are named. The
       script that applies the list checks that the netlist difference
       from the start equals it. The frozen check runs in the pre-route
       trial, and the newly clocked spare flops were to be its only
       clock-tree exception. The trial found the clock tree unchanged,
       since the spare flops were sinks of their gates from release 1.2
       on, and the check refuses exception names that match no change, so
       the exception list is empty (run r20).
     - ``make metal-list-check``, which fails on a list with one row left
       out. ``make metal-early``, the pre-route trial of equivalence,
       structure, crossings and the frozen check (run r20).
   * - DR-29
     - ``quagga_lsc_strip_spare`` takes its design and ``files.synth``
       from release 1.1's patched copy in the build folder. The 1.3 patch
       applied there made the RTL, bench and equivalence checks of the
       spare revision in the same ``make signoff`` compare the 1.2 layout
       with the RTL of 1.3.
     - minor
     - The 1.3 patch is applied to a copy in a folder of its own and
       synthesized there. Release 1.1's copy stays as it is.
     - ``make metal-synth``, which applies the patch to a copy in
       ``build/metal/src`` and synthesizes it there. ``make signoff`` with
       all six configurations passing in one run, releases 1.0 to 1.2 with
       the same final DEFs as release 1.2's run.

Release 1.4 review
------------------

The plan of the 100 MHz grade was reviewed in the same way. A cover that
names no run has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - The timing estimates came from release 1.0's base revision, but the
       grade is built in the strip outline with release 1.3's function.
       There the worst core path is the gain multiply (``u_input.gain[11]``
       to ``u_input.product_low[39]``, 10.8 ns of cells, +0.670 ns at
       12.5 ns in r21), about -1.8 ns at 10 ns. The output bus to the plane
       registers has +1.556 ns (9.4 ns of cells), about -0.9 ns, where the
       plan gave +1.9 ns and no fix.
     - serious
     - The timing table is rebuilt from r21. The multiply is spread over
       the pixel path's existing stages with its latency kept. The output
       bus regains its drive or takes one more register, which moves no
       port because the bus has a whole slot for 22 reads.
     - Placed timing of the trial at 10 ns at ss, listed by these path
       groups (run r22). The port comparison of DR-34 (run r23).
   * - DR-31
     - ``ahb_haddr[12]`` to ``u_ahb.ahb_hreadyout`` has 4.25 ns of cells and
       8 ps of wire in r21 (+0.073 ns). At 10 ns about 1.9 ns remain after
       the 6.8 ns budget, setup, uncertainty and the 0.66 ns by which
       east-edge flops are clocked before the mean arrival, so the path is
       about -2.4 ns. The decode cannot move behind a register without
       changing the wait states and ERROR cycles.
     - serious
     - A flat one-hot region and size decode of a few levels with the
       inputs buffered per load group. The interface flops are fenced at
       the east edge and clocked near the mean arrival within the skew
       limit. A trial synthesis and placement of the slave at 10 ns comes
       before the floorplan is fixed.
     - The trial's AHB port paths (run r22), then sign-off's AHB port
       budget on ``quagga_lsc_fast``, which r23 missed by 0.101 ns on a
       write-data input.
   * - DR-32
     - Both flops of the reset synchronizer clear on ``core_rst_n``, so a
       second-stage copy in the input stage or output group 0, about
       5.4 mm from the pin, is a recovery path from a port with a 6.8 ns
       input delay. ``core_rst_n`` took 6.4 ns to reach the west-end link
       synchronizer in r21, so such copies fail recovery by about 3 ns.
     - serious
     - Every copy keeps its asynchronous clear on ``core_rst_n``, and the
       copies' recovery has two cycles, since the first stage is still low
       at the first edge after release and a copy released late still
       rises on the second edge. Removal stays checked.
     - The testbench assertion on the copies in the bench's resets run
       (``make fast-reset-assertion``), sign-off's recovery and removal
       checks, and the reset runs with the port comparison (run r23).
   * - DR-33
     - Release 1.3 uses 47.958% of the strip core, 2,587 um2 under 48%, and
       reached it by sizing down 1,224 and then 1,949 released cells on
       paths with at least 1 ns of slack at 12.5 ns. At 10 ns those paths
       need their drive back, the 21 spare clusters take 3,286 um2 with
       their clock buffers, and the multiply, AHB and reset fixes add more.
     - serious
     - The area budget is given in figures, and a trial placement at
       10 ns gives the utilization before the floorplan is fixed. Over 48%,
       the fast copy sets ``CT_SLICES`` to 2, the requirement's planned
       depth, which frees about 1,536 scan flops.
     - The area report by kind against release 1.3, the utilization goal,
       and the port comparison for the slice change (runs r22 and r23:
       48.093% with three slices, 47.269% with two).
   * - DR-34
     - One more pipeline stage in the multiply delays frame completion by
       a cycle. A frame that completes at the swap decision (cycle 1148
       of row 14) is then shown a subframe later than in
       ``quagga_lsc_strip_metal``, and FRAME_COUNT and STATUS differ, but
       the locked bench still passes, since it accepts both outcomes within
       64 cycles of the decision and up to 8 extra wait states after reset
       release.
     - serious
     - A check of our own runs every run of the locked bench on the 1.3
       copy and on the fast copy, both at 10 ns and 20 ns, and compares
       every output port in every cycle. The first difference fails it.
     - ``make fast-compare``, which also runs a fast copy with one added
       pipeline stage on the pixel path and one with a stage added to the
       reset synchronizer, and must fail on both (run r23).
   * - DR-35
     - The minimum core reset is 10 link cycles (200 ns), which the
       specification also gives as 16 core cycles, only 160 ns at
       100 MHz. The refresh and frame figures are those of 80 MHz.
     - minor
     - The fast grade's specification, interface and integration notes
       give 20 core cycles, 100 MHz, 5.43 kHz, 84.8 Hz and 5 mW per SRAM.
     - The bench's reset runs with resets of that length, and the
       documents' figures with their run.
   * - DR-36
     - The functional SDC has a 12.5 ns period, and sign-off passes the
       design description's period to every bench run.
     - minor
     - A functional SDC with ``core_clk`` at 10 ns sources the common
       constraints, and the fast design description gives 10 ns.
     - Sign-off's constraint checks and the bench runs on
       ``quagga_lsc_fast`` (run r23).
   * - DR-37
     - Release run r21 peaked at 46.6 of 47 GB with two sign-offs, so a
       seventh sign-off needs a fourth round.
     - minor
     - The plan expects about 4 to 4.5 hours with at most two sign-offs at
       once.
     - The release run's record gives its time and memory peak.
