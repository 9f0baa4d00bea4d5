// Testbench that times FRAME_WAITING after the last pixel of each frame.
module quagga_completion_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import quagga_model::*;

  localparam int FRAMES = 12;
  localparam int SET_EDGE_FIRST = 28;        // core edges after the last pixel's link cycle
  localparam int SET_EDGE_LAST = 29;
  localparam int POLL_EDGES = 100;           // reads stop this many edges after the link cycle
  localparam int SCAN_START_MAX_CYCLES = 16;
  localparam int SEND_CYCLE = 100;           // of row 0's slot
  localparam int CHECK_ROW = 15;             // swap checked after row 14's decision
  localparam int CHECK_CYCLE = 300;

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
  real link_period_ns;
  real link_phase_ns;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 12.5;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    link_phase_ns = 20.0 * ($urandom_range(999) / 1000.0);
    link_period_ns = 20.0 * (1.0 + (real'($urandom_range(600)) - 300.0) * 1.0e-6);
  end

  // CLOCKS
  initial begin
    #1ps;
    forever #(core_period_ns * 0.5ns) core_clk = ~core_clk;
  end

  initial begin
    #1ps;
    #(link_phase_ns * 1ns);
    forever #(link_period_ns * 0.5ns) link_clk = ~link_clk;
  end

  // CORE EDGES
  // Edge e is the e-th rising edge of core_clk, and edge_time[e] its time.
  longint core_edges = 0;
  realtime edge_time [$];
  longint scan_start_edge = -1;

  initial
    edge_time.push_back(0);

  always @(posedge core_clk) begin
    core_edges++;
    edge_time.push_back($realtime);
  end

  // last edge at or before a time
  function automatic longint edge_at(realtime moment);
    longint found;
    found = core_edges;
    while (found > 0 && edge_time[found] > moment)
      found--;
    return found;
  endfunction

  function automatic longint port_cycle();
    return (scan_start_edge < 0) ? -1 : core_edges - scan_start_edge;
  endfunction

  function automatic longint slot_point(int subframe, int row, int cycle);
    return longint'(subframe) * SUBFRAME_CYCLES + row * SLOT_CYCLES + cycle;
  endfunction

  task automatic wait_port(longint cycle);
    while (port_cycle() < cycle)
      @(negedge core_clk);
  endtask

  // Port cycle 0 begins at the edge after which row 0 is first selected.
  always @(negedge core_clk)
    if (core_rst_n === 1'b1 && scan_start_edge < 0 && row_sel === 16'h0001)
      scan_start_edge = core_edges;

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
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, address, data, unused);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    ahb_transfer(0, address, '0, data);
  endtask

  // STATUS POLL
  // Reads of STATUS follow each other without a gap. A read returns the
  // value of the first cycle of its data phase, which begins at the edge
  // that samples its address, so each read gives FRAME_WAITING after that
  // edge.
  longint poll_edge [$];
  logic poll_waiting [$];

  task automatic poll_status(longint last_edge);
    longint address_edge;
    bit pending;

    poll_edge.delete();
    poll_waiting.delete();
    pending = 0;
    @(negedge core_clk);
    ahb_hsel = 1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 0;
    ahb_haddr = ADDRESS_STATUS;
    forever begin
      if (ahb_hreadyout === 1'b1) begin
        if (pending) begin
          if (ahb_hresp !== 1'b0)
            bench_failure("ahb", core_edges, "read of STATUS not OKAY");
          poll_edge.push_back(address_edge);
          poll_waiting.push_back(ahb_hrdata[1]);
        end
        if (core_edges + 1 >= last_edge) begin
          ahb_hsel = 0;
          ahb_htrans = HTRANS_IDLE;
          break;
        end
        pending = 1;
        address_edge = core_edges + 1;
      end
      @(negedge core_clk);
    end
  endtask

  // PIXEL SOURCE
  // A pixel is presented at a falling link edge and taken at the rising edge
  // after a falling edge at which pix_ready is high.
  task automatic present(logic [47:0] data, bit sof, bit sol, output realtime taken_at);
    pix_data = data;
    pix_sof = sof;
    pix_sol = sol;
    pix_valid = 1;
    while (pix_ready !== 1'b1)
      @(negedge link_clk);
    @(posedge link_clk);
    taken_at = $realtime;
    @(negedge link_clk);
  endtask

  task automatic send_frame(output realtime last_taken);
    @(negedge link_clk);
    for (int led = 0; led < FRAME_PIXELS; led++)
      present({$urandom, $urandom}, led == 0, led % COLUMNS == 0, last_taken);
    pix_valid = 0;
    pix_sof = 0;
    pix_sol = 0;
  endtask

  // COMPLETION
  // The specification sets FRAME_WAITING one link cycle plus 28 to 29 core
  // cycles after the last pixel is taken, while no frame waits. Reads after
  // fewer edges must show it low, and reads after more must show it high.
  int frames_swapped = 0;
  int set_edge_low = POLL_EDGES;
  int set_edge_high = 0;

  task automatic check_completion(int frame, realtime last_taken);
    realtime ready_time;
    longint ready_edge;
    int last_low;
    int first_high;
    int late;
    int early;
    bit unknown;

    ready_time = last_taken + link_period_ns * 1ns;
    ready_edge = edge_at(ready_time);
    last_low = -1;
    first_high = -1;
    late = -1;
    early = -1;
    unknown = 0;
    foreach (poll_edge[index]) begin
      int after;
      after = int'(poll_edge[index] - ready_edge);
      if (poll_waiting[index] === 1'b0 && after >= SET_EDGE_LAST && late < 0)
        late = after;
      if (poll_waiting[index] === 1'b1 && after < SET_EDGE_FIRST && early < 0)
        early = after;
      if (poll_waiting[index] !== 1'b0 && poll_waiting[index] !== 1'b1)
        unknown = 1;
      if (poll_waiting[index] === 1'b0 && first_high < 0)
        last_low = after;
      if (poll_waiting[index] === 1'b1 && first_high < 0)
        first_high = after;
    end
    if (late >= 0)
      bench_failure("completion", ready_edge + late, $sformatf("frame %0d: FRAME_WAITING low %0d edges after the last pixel's link cycle",
                                                               frame, late));
    if (early >= 0)
      bench_failure("completion", ready_edge + early, $sformatf("frame %0d: FRAME_WAITING high %0d edges after the last pixel's link cycle",
                                                                frame, early));
    if (unknown)
      bench_failure("completion", core_edges, $sformatf("frame %0d: FRAME_WAITING unknown", frame));
    if (last_low < 0 || first_high < 0)
      bench_failure("completion", core_edges, $sformatf("frame %0d: the reads did not see FRAME_WAITING rise", frame));
    else begin
      set_edge_low = (last_low + 1 < set_edge_low) ? last_low + 1 : set_edge_low;
      set_edge_high = (first_high > set_edge_high) ? first_high : set_edge_high;
    end
    $display("COMPLETION frame %0d: last pixel %0.3f ns after a core edge, FRAME_WAITING set at edge %0d to %0d after its link cycle",
             frame, last_taken - edge_time[edge_at(last_taken)], last_low + 1, first_high);
  endtask

  // After the decision the frame must be shown and no frame may wait.
  task automatic check_swap(int frame);
    logic [31:0] count;
    logic [31:0] status;
    ahb_read(ADDRESS_FRAME_COUNT, count);
    ahb_read(ADDRESS_STATUS, status);
    frames_swapped++;
    if (count[15:0] !== 16'(frames_swapped))
      bench_failure("swap", core_edges, $sformatf("frame %0d: FRAME_COUNT %0d, expected %0d", frame, count[15:0],
                                                  frames_swapped));
    if (status[1:0] !== 2'b01)
      bench_failure("swap", core_edges, $sformatf("frame %0d: STATUS %08h after its decision", frame, status));
  endtask

  function automatic void finish_run();
    $display("COMPLETION FRAME_WAITING set %0d to %0d edges after the last pixel's link cycle over %0d frames",
             set_edge_low, set_edge_high, FRAMES);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endfunction

  // RUN
  initial begin
    realtime last_taken;

    // resets
    #(300ns);
    link_rst_n = 1;
    @(posedge core_clk);
    #(core_period_ns * 0.08ns);
    core_rst_n = 1;
    repeat (SCAN_START_MAX_CYCLES) @(negedge core_clk);
    if (scan_start_edge < 0) begin
      bench_failure("scan_start", core_edges, "row 0 not selected after core reset");
      finish_run();
    end

    // gains and INPUT_EN
    for (int colour = 0; colour < COLOURS; colour++)
      for (int led = 0; led < LEDS; led++)
        ahb_write(ADDRESS_GAIN + 16'(4096 * colour + 4 * led), 32'($urandom_range(255)));
    ahb_write(ADDRESS_CTRL, 32'd1);

    // Each frame is sent early in a subframe, so that it completes far from
    // the decision, and its link phase is moved by a pause of up to four
    // link cycles.
    for (int frame = 0; frame < FRAMES; frame++) begin
      int subframe;
      subframe = int'(port_cycle() / SUBFRAME_CYCLES) + 1;
      wait_port(slot_point(subframe, 0, SEND_CYCLE));
      repeat ($urandom_range(4)) @(posedge link_clk);
      send_frame(last_taken);
      repeat ($urandom_range(1)) @(negedge core_clk);
      poll_status(edge_at(last_taken + link_period_ns * 1ns) + POLL_EDGES);
      check_completion(frame, last_taken);
      wait_port(slot_point(subframe, CHECK_ROW, CHECK_CYCLE));
      check_swap(frame);
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1ps;
    #(real'(FRAMES + 4) * SUBFRAME_CYCLES * core_period_ns * 1ns);
    bench_failure("watchdog", core_edges, "the frames were not all sent");
    finish_run();
  end

endmodule
