// Corner-turn from pixels to bit-plane words of the frame buffer.
module quagga_corner_turn
  import quagga_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     px_valid,
  input  logic [3:0]               px_row,
  input  logic [5:0]               px_col,
  input  logic [47:0]              px_value,
  input  logic                     px_last,
  input  logic                     px_abort,
  output logic                     px_space,
  output logic                     ct_wr_valid,
  output logic [8:0]               ct_wr_addr,
  output logic [COLOURS-1:0][31:0] ct_wr_data,
  output logic                     ct_wr_last
);

  localparam int SLICE_PIXELS = 32;
  localparam int INPUT_LATENCY = 7;  // input pop to slice load, in cycles
  localparam int WINDOW = INPUT_LATENCY + 1;
  localparam int RESERVED_BITS = $clog2(WINDOW + 1);
  localparam bit SPILL = CT_SLICES > 1;

  function automatic logic [CT_SLICES-1:0] rotate(input logic [CT_SLICES-1:0] select);
    return (select << 1) | (select >> (CT_SLICES - 1));
  endfunction

  // SLICE STATE
  logic [CT_SLICES-1:0]      fill_select;
  logic [CT_SLICES-1:0]      drain_select;
  logic [CT_SLICES-1:0]      full;
  logic [4:0]                fill_count;
  logic [3:0]                plane;
  logic                      fill_end;
  logic                      drain_full;
  logic                      drain_end;
  logic [CT_SLICES-1:0][3:0] slice_row;
  logic [CT_SLICES-1:0]      slice_half;
  logic [CT_SLICES-1:0]      slice_last;

  assign fill_end = px_valid && (px_col[4:0] == 5'(SLICE_PIXELS - 1));
  assign drain_full = |(full & drain_select);
  assign drain_end = drain_full && (plane == 4'(PLANES - 1));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_select <= CT_SLICES'(1);
      drain_select <= CT_SLICES'(1);
      full <= '0;
      fill_count <= '0;
      plane <= '0;
    end else begin
      if (fill_end) begin
        fill_select <= rotate(fill_select);
      end
      if (drain_end) begin
        drain_select <= rotate(drain_select);
      end
      full <= (full & ~(drain_end ? drain_select : '0)) | (fill_end ? fill_select : '0);
      if (px_valid) begin
        fill_count <= px_col[4:0] + 5'd1;
      end else if (px_abort) begin
        fill_count <= '0;
      end
      if (drain_full) begin
        plane <= plane + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < CT_SLICES; s++) begin
      if (fill_end && fill_select[s]) begin
        slice_row[s] <= px_row;
        slice_half[s] <= px_col[5];
        slice_last[s] <= px_last;
      end
    end
  end

  // PIXEL STORE
  logic [CT_SLICES-1:0][SLICE_PIXELS-1:0][47:0] pixel;

  for (genvar s = 0; s < CT_SLICES; s++) begin : g_slice
    for (genvar i = 0; i < SLICE_PIXELS; i++) begin : g_position
      logic        load;
      logic        position_clk;
      logic [47:0] value;

      assign load = px_valid && fill_select[s] && (px_col[4:0] == 5'(i));

      quagga_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (position_clk)
      );

      always_ff @(posedge position_clk) begin
        value <= px_value;
      end

      assign pixel[s][i] = value;
    end
  end

  // SPACE
  // Each cycle of the last WINDOW with px_space high may have popped a pixel
  // that has not arrived yet, so that many positions are held in reserve.
  logic [WINDOW-1:0]        space_history;
  logic [RESERVED_BITS-1:0] reserved;
  logic                     fill_full;
  logic                     next_full;
  logic                     space_next;

  assign fill_full = |(full & fill_select);
  assign next_full = |(full & rotate(fill_select));
  assign space_next = !fill_full && ((SPILL && !next_full) || (6'(fill_count) + 6'(reserved) < 6'(SLICE_PIXELS)));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      space_history <= '0;
      reserved <= '0;
    end else begin
      space_history <= {space_history[WINDOW-2:0], space_next};
      reserved <= reserved - RESERVED_BITS'(space_history[WINDOW-1]) + RESERVED_BITS'(space_next);
    end
  end

  assign px_space = space_history[0];

  // DRAIN
  logic [COLOURS-1:0][31:0] word;
  logic [3:0]               drain_row;
  logic                     drain_half;
  logic                     drain_last;

  always_comb begin
    word = '0;
    drain_row = '0;
    drain_half = 1'b0;
    drain_last = 1'b0;
    for (int s = 0; s < CT_SLICES; s++) begin
      for (int c = 0; c < COLOURS; c++) begin
        for (int i = 0; i < SLICE_PIXELS; i++) begin
          word[c][i] = word[c][i] | (drain_select[s] && pixel[s][i][16 * (COLOURS - 1 - c) + 32'(plane)]);
        end
      end
      drain_row = drain_row | (drain_select[s] ? slice_row[s] : 4'd0);
      drain_half = drain_half | (drain_select[s] && slice_half[s]);
      drain_last = drain_last | (drain_select[s] && slice_last[s]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ct_wr_valid <= 1'b0;
      ct_wr_last <= 1'b0;
    end else begin
      ct_wr_valid <= drain_full;
      ct_wr_last <= drain_end && drain_last;
    end
  end

  always_ff @(posedge clk) begin
    ct_wr_addr <= {drain_row, plane, drain_half};
    ct_wr_data <= word;
  end

endmodule
