// Testbench that sweeps a frame's completion across the bank-swap decision.
module quagga_swap_edge_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import quagga_model::*;

  // SWEEP
  localparam int SWEEP_FIRST = -5;           // last pixel's take cycle, from the nominal one
  localparam int SWEEP_LAST = 4;
  localparam int SWEEP_POINTS = SWEEP_LAST - SWEEP_FIRST + 1;
  localparam int NOMINAL_LEAD = 30;          // release 1.3 at 10 ns writes the last word in the decision's cycle
  localparam int DECISION_CYCLE = 1148;      // of row 14's slot
  localparam int DECISION_ROW = 14;
  localparam int COMPLETE_MAX_CYCLES = 64;   // last pixel taken to frame written
  localparam int SCAN_START_CYCLES = 6;      // core reset release to row 0's first cycle
  localparam int STATUS_ROW = 15;            // status read after every decision
  localparam int STATUS_CYCLE = 300;
  localparam int LINK_PHASE_PERCENT = 30;    // link edge of the last pixel, into the core cycle
  localparam logic [8:0] LAST_WORD = 9'h1FF; // row 15, plane 15, half 1

  // DUT PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         link_clk = 0;
  logic         link_rst_n = 0;
  logic [47:0]  pix_data = '0;
  logic         pix_valid = 0;
  logic         pix_sof = 0;
  logic         pix_sol = 0;
  logic         pix_ready;
  logic         ahb_hsel = 0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [191:0] chan_en;
  logic         chan_pre;
  logic [15:0]  row_sel;
  logic         row_dis;
  logic [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  quagga_lsc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_sol       (pix_sol),
    .pix_ready     (pix_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .chan_en       (chan_en),
    .chan_pre      (chan_pre),
    .row_sel       (row_sel),
    .row_dis       (row_dis),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // RUN OPTIONS
  real core_period_ns;
  real link_period_ns = 20.0;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 12.5;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // CLOCKS
  // Before each last pixel the link clock is held low until the edge that
  // takes the pixel, so that the pixel can land in any core cycle at the same
  // phase. A longer low phase is harmless to the link-side flops.
  realtime link_hold_until = 0;

  initial begin
    #1ps;
    forever #(core_period_ns * 0.5ns) core_clk = ~core_clk;
  end

  initial begin
    #(link_period_ns * 0.37ns);
    forever begin
      link_clk = 1;
      #(link_period_ns * 0.5ns);
      link_clk = 0;
      #(link_period_ns * 0.5ns);
      if (link_hold_until > $realtime)
        #(link_hold_until - $realtime);
    end
  end

  // PORT CYCLES
  // Port cycle t is the cycle of row 0's first slot cycle plus t, counted
  // from the edge that begins it. Every monitor samples at the falling edge.
  longint core_edges = 0;
  realtime last_edge_time = 0;
  longint release_edge = -1;
  longint scan_start_edge = -1;
  realtime scan_start_time = 0;
  longint port_cycle = -1;

  always @(posedge core_clk) begin
    core_edges++;
    last_edge_time = $realtime;
  end

  function automatic longint decision_cycle(int subframe);
    return longint'(subframe) * SUBFRAME_CYCLES + DECISION_ROW * SLOT_CYCLES + DECISION_CYCLE;
  endfunction

  function automatic longint slot_point(int subframe, int row, int cycle);
    return longint'(subframe) * SUBFRAME_CYCLES + row * SLOT_CYCLES + cycle;
  endfunction

  function automatic string where(longint cycle);
    return $sformatf("subframe %0d row %0d cycle %0d", cycle / SUBFRAME_CYCLES, (cycle / SLOT_CYCLES) % ROWS,
                     cycle % SLOT_CYCLES);
  endfunction

  function automatic longint cycle_now();
    return (scan_start_edge < 0) ? -1 : core_edges - scan_start_edge;
  endfunction

  task automatic wait_port(longint cycle);
    while (cycle_now() < cycle)
      @(negedge core_clk);
  endtask

  // SHARED STATE
  quagga_registers registers = new();
  quagga_frame frames [$];
  quagga_frame shown = null;
  quagga_frame next_shown = null;
  longint written [$];            // by frame, the port cycle of its last word's write
  int swaps = 0;
  int waiting = -1;               // frame complete and not yet swapped in
  bit front_bank_known = 0;
  bit front_bank_first = 0;
  longint chan_checks = 0;

  // per sweep point
  int point_offset [SWEEP_POINTS];
  longint point_take [SWEEP_POINTS];
    int point_subframe [SWEEP_POINTS];    // subframe of the decision it is aimed at
  int point_swapped_at [SWEEP_POINTS];  // subframe of the decision that swapped it in

  // DISPLAY MONITOR
  int cycle_plane [SLOT_CYCLES];  // H plane of a cycle, -1 in blanking and the L segment

  initial
    for (int cycle = 0; cycle < SLOT_CYCLES; cycle++)
      cycle_plane[cycle] = (cycle < DISPLAY_CYCLES - 1) ? segment_plane(cycle, 1) : -1;

  always @(negedge core_clk) begin
    int cycle;
    int row;
    int subframe;
    int plane;
    logic [191:0] expected;

    if (core_rst_n !== 1'b1) begin
      // nothing to check
    end else if (scan_start_edge < 0) begin
      if (row_sel === 16'h0001) begin
        scan_start_edge = core_edges;
        scan_start_time = last_edge_time;
        if (scan_start_edge - release_edge != SCAN_START_CYCLES)
          bench_failure("scan_start", core_edges, $sformatf("row 0 selected %0d cycles after core reset release",
                                                              scan_start_edge - release_edge));
      end else if (core_edges - release_edge > 4 * SCAN_START_CYCLES) begin
        bench_failure("scan_start", core_edges, "row 0 not selected after core reset release");
        finish_run();
      end
    end

    if (scan_start_edge >= 0) begin
      port_cycle = core_edges - scan_start_edge;
      cycle = port_cycle % SLOT_CYCLES;
      row = (port_cycle / SLOT_CYCLES) % ROWS;
      subframe = (port_cycle / SUBFRAME_CYCLES) % SUBFRAMES;

      if (cycle == 0 && row == 0)
        shown = next_shown;

      if (row_sel !== expected_row_sel(row, cycle) || row_dis !== expected_row_dis(cycle)
          || chan_pre !== expected_chan_pre(cycle, 0))
        bench_failure("row_outputs", core_edges, $sformatf("%s: row_sel %04h row_dis %b chan_pre %b", where(port_cycle),
                                                          row_sel, row_dis, chan_pre));

      plane = (cycle == DISPLAY_CYCLES - 1) ? low_plane(subframe) : cycle_plane[cycle];
      expected = (shown == null || plane < 0) ? '0 : shown.plane_word[row][plane];
      if (chan_en !== expected)
        bench_failure("chan_en", core_edges, $sformatf("%s: chan_en differs from %s", where(port_cycle),
                                                      (shown == null) ? "no frame" : $sformatf("frame %0d", shown.id)));
      chan_checks++;

      // frame written
      // A frame is complete once the last plane word of its last pixel is in
      // the back bank, so the write is watched at the macros.
      if (frame_word_written()) begin
        if (written.size() >= frames.size())
          bench_failure("frame_written", core_edges, "last word written with no frame sent");
        else if (waiting >= 0)
          bench_failure("frame_written", core_edges, $sformatf("frame %0d complete while frame %0d waits",
                                                               written.size(), waiting));
        waiting = written.size();
        written.push_back(port_cycle);
      end
    end
  end

  function automatic bit frame_word_written();
    return (dut.u_frame_buffer.u_fb_bank0_red.u_macro.csb0_reg === 1'b0
            && dut.u_frame_buffer.u_fb_bank0_red.u_macro.web0_reg === 1'b0
            && dut.u_frame_buffer.u_fb_bank0_red.u_macro.addr0_reg === LAST_WORD)
        || (dut.u_frame_buffer.u_fb_bank1_red.u_macro.csb0_reg === 1'b0
            && dut.u_frame_buffer.u_fb_bank1_red.u_macro.web0_reg === 1'b0
            && dut.u_frame_buffer.u_fb_bank1_red.u_macro.addr0_reg === LAST_WORD);
  endfunction

  // AHB MASTER
  // One transfer at a time, driven at the falling edge.
  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge core_clk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge core_clk);
    ahb_hsel = 1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge core_clk);
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    if (write)
      ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1)
      @(negedge core_clk);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      bench_failure("ahb", core_edges, $sformatf("%s of %04h not OKAY", write ? "write" : "read", address));
    if (write)
      registers.write(address, wdata);
    @(posedge core_clk);
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, address, data, unused);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    ahb_transfer(0, address, '0, data);
  endtask

  // PIXEL SOURCE
  task automatic present(logic [47:0] data, bit sof, bit sol);
    @(negedge link_clk);
    pix_data = data;
    pix_sof = sof;
    pix_sol = sol;
    pix_valid = 1;
    while (pix_ready !== 1'b1)
      @(negedge link_clk);
    @(posedge link_clk);
  endtask

  task automatic idle_link();
    @(negedge link_clk);
    pix_valid = 0;
    pix_sof = 0;
    pix_sol = 0;
  endtask

  function automatic quagga_frame new_frame();
    quagga_frame frame;
    frame = new(frames.size());
    for (int led = 0; led < LEDS; led++)
      frame.set_data(led, {$urandom, $urandom});
    frame.store(registers);
    frames.push_back(frame);
    return frame;
  endfunction

  task automatic send_frame(quagga_frame frame, int count);
    for (int led = 0; led < count; led++)
      present(frame.data(led), led == 0, led % COLUMNS == 0);
    idle_link();
  endtask

  // The link edge that takes the last pixel is placed a fixed part of a core
  // cycle after the edge that begins port cycle take.
  task automatic send_last_pixel(quagga_frame frame, longint take, output longint taken);
    realtime take_time;
    take_time = scan_start_time + (real'(take) + LINK_PHASE_PERCENT / 100.0) * core_period_ns * 1ns;
    wait_port(take - 20);
    link_hold_until = take_time;
    #(take_time - $realtime - link_period_ns * 0.25ns);
    if (pix_ready !== 1'b1)
      bench_failure("pix_ready", core_edges, $sformatf("pix_ready low before the last pixel of frame %0d", frame.id));
    pix_data = frame.data(LEDS - 1);
    pix_sof = 0;
    pix_sol = 0;
    pix_valid = 1;
    @(posedge link_clk);
    taken = cycle_now();
    if ($realtime - take_time > 1ps || take_time - $realtime > 1ps || pix_ready !== 1'b1)
      bench_failure("last_pixel", core_edges, $sformatf("last pixel of frame %0d not taken at %0.3f ns", frame.id, take_time));
    idle_link();
  endtask

  task automatic sweep_point(int point, int subframe, quagga_frame frame);
    longint taken;
    point_offset[point] = SWEEP_FIRST + point;
    point_subframe[point] = subframe;
    send_frame(frame, LEDS - 1);
    send_last_pixel(frame, decision_cycle(subframe) - NOMINAL_LEAD + point_offset[point], taken);
    point_take[point] = taken;
  endtask

  // STATUS
  // Read after every decision. A frame that waits must be swapped in there,
  // and a frame of the sweep may be swapped in at its own decision or wait.
  task automatic check_status(int subframe);
    logic [31:0] status;
    logic [31:0] count;
    longint decision;
    int expected_low;
    int expected_high;

    // A frame written in the decision's own cycle may take either outcome,
    // because the rule names only frames written before or after it.
    ahb_read(ADDRESS_FRAME_COUNT, count);
    ahb_read(ADDRESS_STATUS, status);
    decision = decision_cycle(subframe);
    expected_low = swaps + ((waiting >= 0 && written[waiting] < decision) ? 1 : 0);
    expected_high = swaps + ((waiting >= 0 && written[waiting] <= decision) ? 1 : 0);
    if (count[15:0] < 16'(expected_low) || count[15:0] > 16'(expected_high)) begin
      bench_failure("frame_count", core_edges, $sformatf("subframe %0d: FRAME_COUNT %0d, expected %0d to %0d", subframe,
                                                         count[15:0], expected_low, expected_high));
      count[15:0] = 16'(swaps);
    end
    if (count[15:0] != 16'(swaps)) begin
      swaps++;
      next_shown = frames[waiting];
      if (waiting > 0)
        point_swapped_at[waiting - 1] = subframe;
      waiting = -1;
    end

    if (status[13:8] !== 6'(subframe) || status[0] !== (swaps > 0) || status[1] !== (waiting >= 0))
      bench_failure("status", core_edges, $sformatf("subframe %0d: STATUS %08h with %0d swaps and %s", subframe, status,
                                                     swaps, (waiting >= 0) ? "a frame waiting" : "no frame waiting"));
    if (swaps > 0 && !front_bank_known) begin
      front_bank_known = 1;
      front_bank_first = status[2];
    end
    if (swaps > 0 && status[2] !== (front_bank_first ^ 1'((swaps - 1) % 2)))
      bench_failure("status", core_edges, $sformatf("subframe %0d: FRONT_BANK did not follow %0d swaps", subframe, swaps));
  endtask

  // RESULTS
  // every point, then the sweep as a whole
  function automatic void check_sweep();
    int first_late;
    longint lead;

    first_late = -1;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      int subframe;
      longint decision;
      bit in_time;
      subframe = point_subframe[point];
      decision = decision_cycle(subframe);
      in_time = point_swapped_at[point] == subframe;
      $display("SWAP EDGE point %0d: last pixel in %s (%0d ahead of the decision), written in %s, %s", point_offset[point],
               where(point_take[point]), decision - point_take[point], where(written[point + 1]),
               in_time ? "swapped in at its decision"
               : (point_swapped_at[point] == subframe + 1) ? "swapped in one subframe later" : "never swapped in");
      if (point_swapped_at[point] != subframe && point_swapped_at[point] != subframe + 1)
        bench_failure("sweep", decision, $sformatf("frame of point %0d swapped in at subframe %0d", point_offset[point],
                                                   point_swapped_at[point]));
      if (point_take[point] >= decision && in_time)
        bench_failure("sweep", decision, $sformatf("frame of point %0d swapped in before its last pixel was taken",
                                                   point_offset[point]));
      if (point_take[point] + COMPLETE_MAX_CYCLES <= decision && !in_time)
        bench_failure("sweep", decision, $sformatf("frame of point %0d taken %0d cycles ahead and not swapped in",
                                                   point_offset[point], decision - point_take[point]));
      if (point_take[point] - decision != SWEEP_FIRST + point - NOMINAL_LEAD)
        bench_failure("sweep", decision, $sformatf("last pixel of point %0d off its cycle", point_offset[point]));
      if (!in_time && first_late < 0)
        first_late = point;
      if (in_time && first_late >= 0)
        bench_failure("sweep", decision, $sformatf("point %0d swapped in at its decision after point %0d was not",
                                                   point_offset[point], point_offset[first_late]));
    end

    if (first_late <= 0)
      bench_failure("sweep", 0, "no point of the sweep was swapped in at its decision");
    else begin
      lead = decision_cycle(point_subframe[first_late - 1]) - point_take[first_late - 1];
      $display("SWAP EDGE latest last pixel swapped in at its decision: %0d cycles ahead, written %0d cycles ahead",
               lead, decision_cycle(point_subframe[first_late - 1]) - written[first_late]);
    end
    if (first_late < 0)
      bench_failure("sweep", 0, "every point of the sweep was swapped in at its decision");
  endfunction

  function automatic void finish_run();
    $display("checked %0d cycles of chan_en, %0d frames, %0d swaps", chan_checks, frames.size(), swaps);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endfunction

  // RUN
  initial begin
    quagga_frame first;
    quagga_frame next;
    int subframe;
    int point;

    foreach (point_swapped_at[point])
      point_swapped_at[point] = -1;
    void'($urandom(seed));

    // resets
    repeat (20) @(posedge core_clk);
    link_rst_n = 1;
    @(posedge core_clk);
    #(core_period_ns * 0.08ns);
    core_rst_n = 1;
    release_edge = core_edges;

    // gains and INPUT_EN
    for (int colour = 0; colour < COLOURS; colour++)
      for (int led = 0; led < LEDS; led++)
        ahb_write(ADDRESS_GAIN + 16'(4096 * colour + 4 * led), 32'd255);
    ahb_write(ADDRESS_CTRL, 32'd1);

    // first frame, shown from subframe 1
    first = new_frame();
    fork
      send_frame(first, LEDS);
    join_none

    // sweep
    // A point's frame is sent once every earlier frame is shown, and aimed at
    // the next decision.
    subframe = 0;
    point = 0;
    while (point < SWEEP_POINTS || swaps < frames.size()) begin
      wait_port(slot_point(subframe, STATUS_ROW, STATUS_CYCLE));
      check_status(subframe);
      subframe++;
      if (point < SWEEP_POINTS && swaps == frames.size()) begin
        next = new_frame();
        fork
          automatic int this_point = point;
          automatic int this_subframe = subframe;
          automatic quagga_frame frame = next;
          sweep_point(this_point, this_subframe, frame);
        join_none
        point++;
      end
      if (subframe > SUBFRAMES) begin
        bench_failure("sweep", core_edges, "no progress in 64 subframes");
        finish_run();
      end
    end
    wait_port(slot_point(subframe, 1, 0));
    if (written.size() != frames.size())
      bench_failure("frame_written", core_edges, $sformatf("%0d of %0d frames written", written.size(), frames.size()));
    if (shown == null || shown.id != frames.size() - 1)
      bench_failure("sweep", core_edges, "the last frame of the sweep is not shown");
    check_sweep();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1ps;
    #(real'(2 * SWEEP_POINTS + 4) * SUBFRAME_CYCLES * core_period_ns * 1ns);
    bench_failure("watchdog", core_edges, "the sweep did not finish");
    finish_run();
  end

endmodule
