// Scrambled-PWM scan controller of a 1/16-scan LED driver, top level.
module quagga_lsc
  import quagga_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,

  input  logic [47:0]  pix_data,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_sol,
  output logic         pix_ready,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic [191:0] chan_en,
  output logic         chan_pre,
  output logic [15:0]  row_sel,
  output logic         row_dis,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_reset_n;
  logic link_rst_n_sync;
  logic core_rst_n_link_sync;
  logic link_sreset;
  logic link_core_sreset;

  quagga_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  quagga_sync #(.WIDTH(1)) u_link_reset_sync (
    .clk (link_clk),
    .d   (link_rst_n),
    .q   (link_rst_n_sync)
  );

  quagga_sync #(.WIDTH(1)) u_core_reset_link_sync (
    .clk (link_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_link_sync)
  );

  assign link_sreset = !link_rst_n_sync;
  assign link_core_sreset = !core_rst_n_link_sync;

  // CONTROL AND STATUS
  logic        input_enable;
  logic        lut_wr_valid;
  logic [1:0]  lut_wr_colour;
  logic [4:0]  lut_wr_index;
  logic [15:0] lut_wr_data;
  logic [1:0]  lut_rd_colour;
  logic [4:0]  lut_rd_index;
  logic [15:0] lut_rd_data;
  logic        front_valid;
  logic        frame_waiting;
  logic        front_bank;
  logic [5:0]  subframe;
  logic [15:0] frame_count;
  logic [15:0] drop_count;
  logic        frame_swapped;

  // GAIN SRAM PORTS
  logic [2:0]  gain0_csb;
  logic        gain0_web;
  logic [9:0]  gain0_addr;
  logic [7:0]  gain0_din;
  logic [COLOURS-1:0][7:0] gain0_dout;
  logic        gain1_csb;
  logic [9:0]  gain1_addr;
  logic [COLOURS-1:0][7:0] gain1_dout;

  // CORNER-TURN WRITES
  logic        ct_wr_valid;
  logic [8:0]  ct_wr_addr;
  logic [COLOURS-1:0][31:0] ct_wr_data;
  logic        ct_wr_last;

  // PIXEL PORT AND INPUT STAGE
  logic        px_valid;
  logic [3:0]  px_row;
  logic [5:0]  px_col;
  logic [47:0] px_value;
  logic        px_last;
  logic        px_abort;
  logic        px_space;

  quagga_input u_input (
    .link_clk         (link_clk),
    .link_sreset      (link_sreset),
    .link_core_sreset (link_core_sreset),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_sof          (pix_sof),
    .pix_sol          (pix_sol),
    .pix_ready        (pix_ready),
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .input_enable     (input_enable),
    .lut_wr_valid     (lut_wr_valid),
    .lut_wr_colour    (lut_wr_colour),
    .lut_wr_index     (lut_wr_index),
    .lut_wr_data      (lut_wr_data),
    .lut_rd_colour    (lut_rd_colour),
    .lut_rd_index     (lut_rd_index),
    .lut_rd_data      (lut_rd_data),
    .gain0_csb        (gain0_csb),
    .gain0_web        (gain0_web),
    .gain0_addr       (gain0_addr),
    .gain0_din        (gain0_din),
    .gain1_csb        (gain1_csb),
    .gain1_addr       (gain1_addr),
    .gain1_dout       (gain1_dout),
    .frame_swapped    (frame_swapped),
    .px_space         (px_space),
    .px_valid         (px_valid),
    .px_row           (px_row),
    .px_col           (px_col),
    .px_value         (px_value),
    .px_last          (px_last),
    .px_abort         (px_abort),
    .drop_count       (drop_count)
  );

  quagga_corner_turn u_corner_turn (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .px_valid    (px_valid),
    .px_row      (px_row),
    .px_col      (px_col),
    .px_value    (px_value),
    .px_last     (px_last),
    .px_abort    (px_abort),
    .px_space    (px_space),
    .ct_wr_valid (ct_wr_valid),
    .ct_wr_addr  (ct_wr_addr),
    .ct_wr_data  (ct_wr_data),
    .ct_wr_last  (ct_wr_last)
  );

  // GAIN SRAMS
  quagga_sram_1024x8 u_gain_red (
    .clk0  (core_clk),
    .csb0  (gain0_csb[0]),
    .web0  (gain0_web),
    .addr0 (gain0_addr),
    .din0  (gain0_din),
    .dout0 (gain0_dout[0]),
    .clk1  (core_clk),
    .csb1  (gain1_csb),
    .addr1 (gain1_addr),
    .dout1 (gain1_dout[0])
  );

  quagga_sram_1024x8 u_gain_green (
    .clk0  (core_clk),
    .csb0  (gain0_csb[1]),
    .web0  (gain0_web),
    .addr0 (gain0_addr),
    .din0  (gain0_din),
    .dout0 (gain0_dout[1]),
    .clk1  (core_clk),
    .csb1  (gain1_csb),
    .addr1 (gain1_addr),
    .dout1 (gain1_dout[1])
  );

  quagga_sram_1024x8 u_gain_blue (
    .clk0  (core_clk),
    .csb0  (gain0_csb[2]),
    .web0  (gain0_web),
    .addr0 (gain0_addr),
    .din0  (gain0_din),
    .dout0 (gain0_dout[2]),
    .clk1  (core_clk),
    .csb1  (gain1_csb),
    .addr1 (gain1_addr),
    .dout1 (gain1_dout[2])
  );

  // AHB SLAVE
  quagga_ahb u_ahb (
    .clk           (core_clk),
    .bus_rst_n     (core_rst_n),
    .reset_n       (core_reset_n),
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
    .input_enable  (input_enable),
    .lut_wr_valid  (lut_wr_valid),
    .lut_wr_colour (lut_wr_colour),
    .lut_wr_index  (lut_wr_index),
    .lut_wr_data   (lut_wr_data),
    .lut_rd_colour (lut_rd_colour),
    .lut_rd_index  (lut_rd_index),
    .lut_rd_data   (lut_rd_data),
    .gain0_csb     (gain0_csb),
    .gain0_web     (gain0_web),
    .gain0_addr    (gain0_addr),
    .gain0_din     (gain0_din),
    .gain0_dout    (gain0_dout),
    .front_valid   (front_valid),
    .frame_waiting (frame_waiting),
    .front_bank    (front_bank),
    .subframe      (subframe),
    .frame_count   (frame_count),
    .drop_count    (drop_count)
  );

  // DISPLAY SIDE
  logic        frame_written;
  logic        pf_valid;
  logic [8:0]  pf_addr;
  logic [4:0]  pf_tag;
  logic        rd_valid;
  logic [4:0]  rd_tag;
  logic [COLOURS-1:0][31:0] rd_data;
  logic [10:0] seg_select;
  logic        active_load;
  logic [15:0] row_sel_next;
  logic        row_dis_next;
  logic        chan_pre_next;

  quagga_frame_buffer u_frame_buffer (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .front_bank    (front_bank),
    .ct_wr_valid   (ct_wr_valid),
    .ct_wr_addr    (ct_wr_addr),
    .ct_wr_data    (ct_wr_data),
    .ct_wr_last    (ct_wr_last),
    .frame_written (frame_written),
    .pf_valid      (pf_valid),
    .pf_addr       (pf_addr),
    .pf_tag        (pf_tag),
    .rd_valid      (rd_valid),
    .rd_tag        (rd_tag),
    .rd_data       (rd_data)
  );

  quagga_scheduler u_scheduler (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .frame_written (frame_written),
    .frame_swapped (frame_swapped),
    .front_valid   (front_valid),
    .frame_waiting (frame_waiting),
    .front_bank    (front_bank),
    .subframe      (subframe),
    .frame_count   (frame_count),
    .pf_valid      (pf_valid),
    .pf_addr       (pf_addr),
    .pf_tag        (pf_tag),
    .seg_select    (seg_select),
    .active_load   (active_load),
    .row_sel_next  (row_sel_next),
    .row_dis_next  (row_dis_next),
    .chan_pre_next (chan_pre_next)
  );

  quagga_output u_output (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_tag        (rd_tag),
    .rd_data       (rd_data),
    .seg_select    (seg_select),
    .active_load   (active_load),
    .chan_pre_next (chan_pre_next),
    .chan_en       (chan_en),
    .chan_pre      (chan_pre)
  );

  quagga_row u_row (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .row_sel_next (row_sel_next),
    .row_dis_next (row_dis_next),
    .row_sel      (row_sel),
    .row_dis      (row_dis)
  );

  // SCAN
  // The chains are stitched in the layout; until then the outputs are held low.
  assign scan_out = '0;

endmodule
