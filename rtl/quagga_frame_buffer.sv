// Two banks of frame-buffer SRAMs with their write, read and capture pipelines.
module quagga_frame_buffer
  import quagga_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     front_bank,
  input  logic                     ct_wr_valid,
  input  logic [8:0]               ct_wr_addr,
  input  logic [COLOURS-1:0][31:0] ct_wr_data,
  input  logic                     ct_wr_last,
  output logic                     frame_written,
  input  logic                     pf_valid,
  input  logic [8:0]               pf_addr,
  input  logic [4:0]               pf_tag,
  output logic                     rd_valid,
  output logic [4:0]               rd_tag,
  output logic [COLOURS-1:0][31:0] rd_data
);

  localparam int BANKS = 2;

  // BANK REQUESTS
  logic [BANKS-1:0] write_request;
  logic [BANKS-1:0] read_request;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_request[bank] = ct_wr_valid && (front_bank != 1'(bank));
      read_request[bank] = pf_valid && (front_bank == 1'(bank));
    end
  end

  // one request per bank
  always_comb begin
    bank_conflict: assert final ((|(write_request & read_request)) !== 1'b1);
  end

  // SRAM INPUTS
  logic [BANKS-1:0][COLOURS-1:0]       sram_csb;
  logic [BANKS-1:0][COLOURS-1:0]       sram_web;
  logic [BANKS-1:0][COLOURS-1:0][8:0]  sram_addr;
  logic [COLOURS-1:0][31:0]            sram_din;
  logic [BANKS-1:0][COLOURS-1:0][31:0] sram_dout;
  logic                                write_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_csb <= '1;
      sram_web <= '1;
      write_done <= 1'b0;
      frame_written <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int colour = 0; colour < COLOURS; colour++) begin
          sram_csb[bank][colour] <= !(write_request[bank] || read_request[bank]);
          sram_web[bank][colour] <= !write_request[bank];
        end
      end
      write_done <= ct_wr_last;
      frame_written <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int colour = 0; colour < COLOURS; colour++) begin
        sram_addr[bank][colour] <= write_request[bank] ? ct_wr_addr : pf_addr;
      end
    end
    sram_din <= ct_wr_data;
  end

  // SRAMS
  quagga_sram_512x32 u_fb_bank0_red (
    .clk  (clk),
    .csb  (sram_csb[0][0]),
    .web  (sram_web[0][0]),
    .addr (sram_addr[0][0]),
    .din  (sram_din[0]),
    .dout (sram_dout[0][0])
  );

  quagga_sram_512x32 u_fb_bank0_green (
    .clk  (clk),
    .csb  (sram_csb[0][1]),
    .web  (sram_web[0][1]),
    .addr (sram_addr[0][1]),
    .din  (sram_din[1]),
    .dout (sram_dout[0][1])
  );

  quagga_sram_512x32 u_fb_bank0_blue (
    .clk  (clk),
    .csb  (sram_csb[0][2]),
    .web  (sram_web[0][2]),
    .addr (sram_addr[0][2]),
    .din  (sram_din[2]),
    .dout (sram_dout[0][2])
  );

  quagga_sram_512x32 u_fb_bank1_red (
    .clk  (clk),
    .csb  (sram_csb[1][0]),
    .web  (sram_web[1][0]),
    .addr (sram_addr[1][0]),
    .din  (sram_din[0]),
    .dout (sram_dout[1][0])
  );

  quagga_sram_512x32 u_fb_bank1_green (
    .clk  (clk),
    .csb  (sram_csb[1][1]),
    .web  (sram_web[1][1]),
    .addr (sram_addr[1][1]),
    .din  (sram_din[1]),
    .dout (sram_dout[1][1])
  );

  quagga_sram_512x32 u_fb_bank1_blue (
    .clk  (clk),
    .csb  (sram_csb[1][2]),
    .web  (sram_web[1][2]),
    .addr (sram_addr[1][2]),
    .din  (sram_din[2]),
    .dout (sram_dout[1][2])
  );

  // READ TAG PIPELINE
  logic       request_valid;
  logic       access_valid;
  logic       capture_valid;
  logic [4:0] request_tag;
  logic [4:0] access_tag;
  logic [4:0] capture_tag;
  logic       request_bank;
  logic       access_bank;
  logic       capture_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      request_valid <= pf_valid;
      access_valid <= request_valid;
      capture_valid <= access_valid;
      rd_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_tag <= pf_tag;
    access_tag <= request_tag;
    capture_tag <= access_tag;
    rd_tag <= capture_tag;
    request_bank <= front_bank;
    access_bank <= request_bank;
    capture_bank <= access_bank;
  end

  // READ CAPTURE
  // Read data arrive after the falling edge and are unknown after a rising edge
  // without a read, so each capture register sits at its macro and loads only
  // in the cycle after a read.
  logic [BANKS-1:0][COLOURS-1:0]       capture_enable;
  logic [BANKS-1:0][COLOURS-1:0][31:0] capture_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_enable <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int colour = 0; colour < COLOURS; colour++) begin
          capture_enable[bank][colour] <= !sram_csb[bank][colour] && sram_web[bank][colour];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int colour = 0; colour < COLOURS; colour++) begin
        if (capture_enable[bank][colour]) begin
          capture_data[bank][colour] <= sram_dout[bank][colour];
        end
      end
    end
  end

  // READ BUS
  always_ff @(posedge clk) begin
    for (int colour = 0; colour < COLOURS; colour++) begin
      rd_data[colour] <= capture_bank ? capture_data[1][colour] : capture_data[0][colour];
    end
  end

endmodule
