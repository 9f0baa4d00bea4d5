// Pixel input stage from the link port to the corner-turn.
module quagga_input
  import quagga_pkg::*;
(
  input  logic                    link_clk,
  input  logic                    link_sreset,
  input  logic                    link_core_sreset,
  input  logic [47:0]             pix_data,
  input  logic                    pix_valid,
  input  logic                    pix_sof,
  input  logic                    pix_sol,
  output logic                    pix_ready,

  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    input_enable,
  input  logic                    lut_wr_valid,
  input  logic [1:0]              lut_wr_colour,
  input  logic [4:0]              lut_wr_index,
  input  logic [15:0]             lut_wr_data,
  input  logic [1:0]              lut_rd_colour,
  input  logic [4:0]              lut_rd_index,
  output logic [15:0]             lut_rd_data,
  input  logic [2:0]              gain0_csb,
  input  logic                    gain0_web,
  input  logic [9:0]              gain0_addr,
  input  logic [7:0]              gain0_din,
  output logic                    gain1_csb,
  output logic [9:0]              gain1_addr,
  input  logic [COLOURS-1:0][7:0] gain1_dout,
  input  logic                    frame_swapped,
  input  logic                    px_space,
  output logic                    px_valid,
  output logic [3:0]              px_row,
  output logic [5:0]              px_col,
  output logic [47:0]             px_value,
  output logic                    px_last,
  output logic                    px_abort,
  output logic [15:0]             drop_count
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int STAGES = 6;
  localparam int LUT_ENTRIES = 32;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // LINK PORT
  logic        input_enable_link;
  logic        link_reset;
  logic        link_idle_reset;
  logic        core_idle_reset;
  logic        in_valid;
  logic [47:0] in_data;
  logic        in_sof;
  logic        in_sol;
  logic        restart_mark;

  quagga_sync #(.WIDTH(1)) u_input_enable_sync (
    .clk (link_clk),
    .d   (input_enable),
    .q   (input_enable_link)
  );

  // A reset in the link domain clears pix_ready on its first edge, and the
  // logic behind the port only from the edge after pix_ready is low, so every
  // pixel that the port takes enters the FIFO and none is taken into logic
  // held in reset.
  assign link_reset = link_sreset || link_core_sreset;
  assign link_idle_reset = link_reset && !pix_ready;
  assign core_idle_reset = link_core_sreset && !pix_ready;

  always_ff @(posedge link_clk) begin
    in_data <= pix_data;
    in_sof <= pix_sof;
    in_sol <= pix_sol;
  end

  // pix_ready is low while either reset holds, so the input register empties
  // without a reset of its own.
  always_ff @(posedge link_clk) begin
    in_valid <= pix_valid && pix_ready;
  end

  // The first entry written after a reset carries the restart mark, so the
  // core drops its frame in progress in order with the earlier pixels.
  always_ff @(posedge link_clk) begin
    if (link_idle_reset) begin
      restart_mark <= 1'b1;
    end else if (in_valid) begin
      restart_mark <= 1'b0;
    end
  end

  // FIFO WRITE SIDE
  logic [FIFO_WIDTH-1:0]   fifo_entry [FIFO_DEPTH];
  logic                    write_enable;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_link;
  logic [POINTER_BITS-1:0] read_pointer_link;
  logic [POINTER_BITS-1:0] fifo_level;

  assign write_enable = in_valid && !core_idle_reset;

  always_ff @(posedge link_clk) begin
    if (write_enable) begin
      fifo_entry[write_pointer[POINTER_BITS-2:0]] <= {restart_mark, in_sof, in_sol, in_data};
    end
  end

  assign write_count = write_pointer + POINTER_BITS'(write_enable);

  always_ff @(posedge link_clk) begin
    if (core_idle_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_count;
      write_gray <= to_gray(write_count);
    end
  end

  quagga_sync #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk (link_clk),
    .d   (read_gray),
    .q   (read_gray_link)
  );

  always_ff @(posedge link_clk) begin
    if (core_idle_reset) begin
      read_pointer_link <= '0;
    end else begin
      read_pointer_link <= from_gray(read_gray_link);
    end
  end

  // READY
  // Ready leaves room for the pixel in the input register and for one more
  // taken at the next edge.
  assign fifo_level = write_count - read_pointer_link;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= input_enable_link && (fifo_level <= POINTER_BITS'(FIFO_DEPTH - 2));
    end
  end

  // FIFO READ SIDE
  logic [POINTER_BITS-1:0] write_gray_core;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic [FIFO_WIDTH-1:0]   head;
  logic                    fifo_empty;
  logic                    hold;
  logic                    pop;

  quagga_sync #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign fifo_empty = read_gray == write_gray_core;
  assign pop = !fifo_empty && !hold && px_space;
  assign head = fifo_entry[read_pointer[POINTER_BITS-2:0]];
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // FRAME POSITION
  logic       head_restart;
  logic       head_sof;
  logic       head_sol;
  logic       in_frame;
  logic [9:0] next_position;
  logic       sol_mismatch;
  logic       accept;
  logic       drop;
  logic       last;

  assign head_restart = head[50];
  assign head_sof = head[49];
  assign head_sol = head[48];
  assign sol_mismatch = head_sol != (next_position[5:0] == 6'd0);
  assign drop = pop && in_frame && (head_restart || head_sof || sol_mismatch);
  assign accept = pop && (head_sof || (in_frame && !head_restart && !sol_mismatch));
  assign last = accept && !head_sof && (next_position == 10'(COLUMNS * ROWS - 1));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      next_position <= '0;
      hold <= 1'b0;
    end else begin
      if (pop) begin
        in_frame <= accept && !last;
      end
      if (accept) begin
        next_position <= head_sof ? 10'd1 : next_position + 10'd1;
      end
      if (last) begin
        hold <= 1'b1;
      end else if (frame_swapped) begin
        hold <= 1'b0;
      end
    end
  end

  // PIPELINE CONTROL
  logic [STAGES:1]      stage_valid;
  logic [STAGES:1]      stage_abort;
  logic [STAGES:1]      stage_last;
  logic [STAGES:2][9:0] stage_position;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_abort <= '0;
      stage_last <= '0;
      px_valid <= 1'b0;
      px_abort <= 1'b0;
      px_last <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], accept};
      stage_abort <= {stage_abort[STAGES-1:1], drop};
      stage_last <= {stage_last[STAGES-1:1], last};
      px_valid <= stage_valid[STAGES];
      px_abort <= stage_abort[STAGES];
      px_last <= stage_last[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    stage_position <= {stage_position[STAGES-1:2], gain1_addr};
    px_row <= stage_position[STAGES][9:6];
    px_col <= stage_position[STAGES][5:0];
  end

  // DROP COUNT
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drop_count <= '0;
    end else if (stage_abort[1]) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // GAIN READ
  logic [47:0] pixel_read;
  logic [47:0] pixel_wait;
  logic [47:0] pixel_gain;
  logic [47:0] pixel_multiply;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gain1_csb <= 1'b1;
    end else begin
      gain1_csb <= !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      gain1_addr <= head_sof ? 10'd0 : next_position;
      pixel_read <= head[47:0];
    end
  end

  always_ff @(posedge clk) begin
    pixel_wait <= pixel_read;
    pixel_gain <= pixel_wait;
    pixel_multiply <= pixel_gain;
  end

  // GAIN WRITE FORWARDING
  // A port-0 write and a port-1 read of one address in the same cycle race
  // inside the macro, so the written value replaces the read data.
  logic [COLOURS-1:0] forward_hit;
  logic [COLOURS-1:0] forward_hit_late;
  logic [7:0]         forward_data;
  logic [7:0]         forward_data_late;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      forward_hit <= '0;
      forward_hit_late <= '0;
    end else begin
      for (int c = 0; c < COLOURS; c++) begin
        forward_hit[c] <= !gain0_csb[c] && !gain0_web && !gain1_csb && (gain0_addr == gain1_addr);
      end
      forward_hit_late <= forward_hit;
    end
  end

  always_ff @(posedge clk) begin
    forward_data <= gain0_din;
    forward_data_late <= forward_data;
  end

  // GAIN MULTIPLY
  // The selected gain is registered before the multiply, since the gain
  // select and a 16 x 4 product with its sum do not fit one slow-corner cycle.
  logic [COLOURS-1:0][7:0]  gain;
  logic [COLOURS-1:0][19:0] product_low;
  logic [COLOURS-1:0][19:0] product_high;
  logic [COLOURS-1:0][15:0] scaled;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLOURS; c++) begin
      gain[c] <= forward_hit_late[c] ? forward_data_late : gain1_dout[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLOURS; c++) begin
      product_low[c] <= 20'(pixel_multiply[47 - 16 * c -: 16]) * 20'(gain[c][3:0]) + 20'(pixel_multiply[47 - 16 * c -: 16]);
      product_high[c] <= 20'(pixel_multiply[47 - 16 * c -: 16]) * 20'(gain[c][7:4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLOURS; c++) begin
      scaled[c] <= 16'((24'(product_low[c]) + {product_high[c], 4'd0}) >> 8);
    end
  end

  // LOW-GRAY TABLE
  // Reset also opens the entry gates, so the identity values load on the
  // running clock where a simulation starts in reset and reset_n never falls.
  logic [COLOURS-1:0][LUT_ENTRIES-1:0][15:0] table_value;

  for (genvar c = 0; c < COLOURS; c++) begin : g_colour
    for (genvar i = 0; i < LUT_ENTRIES; i++) begin : g_entry
      logic        entry_enable;
      logic        entry_clk;
      logic [15:0] entry;

      assign entry_enable = !reset_n || (lut_wr_valid && (lut_wr_colour == 2'(c)) && (lut_wr_index == 5'(i)));

      quagga_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge reset_n) begin
        if (!reset_n) begin
          entry <= 16'(i);
        end else begin
          entry <= lut_wr_data;
        end
      end

      assign table_value[c][i] = entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLOURS; c++) begin
      if (scaled[c] < 16'(LUT_ENTRIES)) begin
        px_value[47 - 16 * c -: 16] <= table_value[c][scaled[c][4:0]];
      end else begin
        px_value[47 - 16 * c -: 16] <= scaled[c];
      end
    end
  end

  // TABLE READ
  always_ff @(posedge clk) begin
    case (lut_rd_colour)
      2'd0: lut_rd_data <= table_value[0][lut_rd_index];
      2'd1: lut_rd_data <= table_value[1][lut_rd_index];
      2'd2: lut_rd_data <= table_value[2][lut_rd_index];
      default: lut_rd_data <= '0;
    endcase
  end

endmodule
