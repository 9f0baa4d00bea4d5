// Slot, row and subframe timing, bank swap and prefetch of the display.
module quagga_scheduler
  import quagga_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                frame_written,
  output logic                frame_swapped,
  output logic                front_valid,
  output logic                frame_waiting,
  output logic                front_bank,
  output logic [5:0]          subframe,
  output logic [15:0]         frame_count,
  output logic                pf_valid,
  output logic [8:0]          pf_addr,
  output logic [4:0]          pf_tag,
  output logic [SEGMENTS-1:0] seg_select,
  output logic                active_load,
  output logic [ROWS-1:0]     row_sel_next,
  output logic                row_dis_next,
  output logic                chan_pre_next
);

  // The cycle counter runs four cycles ahead of the channel ports, which is the
  // depth of the select path (seg_select, distribution, group and port flops).
  // Row and strobe outputs pass only two flops, so they decode the count two
  // cycles back.
  localparam int STROBE_LAG = 2;
  localparam int READS = 2 * SEGMENTS;

  // SLOT COUNTERS
  logic [10:0] cycle;
  logic [3:0]  row;
  logic        slot_end;

  assign slot_end = (cycle == 11'(SLOT_CYCLES - 1));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle <= '0;
      row <= '0;
      subframe <= '0;
    end else if (slot_end) begin
      cycle <= '0;
      row <= row + 4'd1;
      if (row == 4'(ROWS - 1)) begin
        subframe <= subframe + 6'd1;
      end
    end else begin
      cycle <= cycle + 11'd1;
    end
  end

  // BANK SWAP
  logic swap;

  assign swap = frame_waiting && (cycle == '0) && (row == 4'(SWAP_ROW));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      front_bank <= 1'b0;
      front_valid <= 1'b0;
      frame_waiting <= 1'b0;
      frame_swapped <= 1'b0;
      frame_count <= '0;
    end else begin
      frame_swapped <= swap;
      if (swap) begin
        front_bank <= !front_bank;
        front_valid <= 1'b1;
        frame_waiting <= 1'b0;
        frame_count <= frame_count + 16'd1;
      end else if (frame_written) begin
        frame_waiting <= 1'b1;
      end
    end
  end

  // The first slot after the first swap is the first whose planes were
  // prefetched, so the select stays at none until then.
  logic slot_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
    end else if (slot_end) begin
      slot_valid <= front_valid;
    end
  end

  // PREFETCH
  logic       prefetch_start;
  logic [3:0] prefetch_row;
  logic [5:0] prefetch_subframe;
  logic [3:0] low_plane;
  logic [4:0] read_next;  // {segment, half}
  logic [3:0] read_segment;
  logic [3:0] read_plane;

  assign prefetch_start = front_valid && (cycle == 11'(PREFETCH_FIRST - 1));
  assign prefetch_row = row + 4'd1;
  assign prefetch_subframe = (row == 4'(ROWS - 1)) ? subframe + 6'd1 : subframe;

  // Plane 5 - ctz(s), and plane 0 for subframe 0, where it is fetched but not shown
  always_comb begin
    low_plane = '0;
    for (int index = 5; index >= 0; index--) begin
      if (prefetch_subframe[index]) begin
        low_plane = 4'(5 - index);
      end
    end
  end

  // H segment i shows plane 15 - i, which is i inverted
  assign read_next = prefetch_start ? 5'd0 : pf_tag + 5'd1;
  assign read_segment = read_next[4:1];
  assign read_plane = (read_segment == 4'(SEGMENTS - 1)) ? low_plane : ~read_segment;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pf_valid <= 1'b0;
    end else begin
      pf_valid <= prefetch_start || (pf_valid && (pf_tag != 5'(READS - 1)));
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_start || pf_valid) begin
      pf_tag <= read_next;
      pf_addr <= {prefetch_row, read_plane, read_next[0]};
    end
  end

  // PLANE SELECT
  // Segment i of the display window starts where the count has i leading ones.
  logic [SEGMENTS-1:0] select_next;
  logic                showing;

  assign showing = slot_valid && (cycle < 11'(DISPLAY_CYCLES));

  always_comb begin
    logic ones;
    ones = showing;
    for (int index = 0; index < SEGMENTS - 1; index++) begin
      select_next[index] = ones && !cycle[SEGMENTS - 2 - index];
      ones = ones && cycle[SEGMENTS - 2 - index];
    end
    select_next[SEGMENTS - 1] = ones && (subframe != '0);
  end

  // PORT TIMING
  logic row_on;
  logic row_dis_on;
  logic chan_pre_on;

  assign row_on = (cycle >= 11'(STROBE_LAG)) && (cycle < 11'(DISPLAY_CYCLES + STROBE_LAG));
  assign row_dis_on = (cycle >= 11'(ROW_DIS_FIRST + STROBE_LAG)) && (cycle <= 11'(ROW_DIS_LAST + STROBE_LAG));
  assign chan_pre_on = (cycle >= 11'(CHAN_PRE_FIRST + STROBE_LAG)) && (cycle <= 11'(CHAN_PRE_LAST + STROBE_LAG));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seg_select <= '0;
      active_load <= 1'b0;
      row_sel_next <= '0;
      row_dis_next <= 1'b0;
      chan_pre_next <= 1'b0;
    end else begin
      seg_select <= select_next;
      active_load <= slot_end;
      row_sel_next <= row_on ? ROWS'(1) << row : '0;
      row_dis_next <= row_dis_on;
      chan_pre_next <= chan_pre_on;
    end
  end

endmodule
