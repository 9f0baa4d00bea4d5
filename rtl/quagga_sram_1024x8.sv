// Gain SRAM of 1024 x 8 bits with read-data capture beside the macro.
module quagga_sram_1024x8 (
  input  logic       clk0,
  input  logic       csb0,
  input  logic       web0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);

  logic [7:0] macro_dout0;
  logic [7:0] macro_dout1;
  logic       read0;
  logic       read1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (1'b1),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // READ CAPTURE
  // The macro drives dout after the falling edge and X after every rising
  // edge, so the capture flops load only on the edge after a read.
  always_ff @(posedge clk0) begin
    read0 <= !csb0 && web0;
  end

  always_ff @(posedge clk0) begin
    if (read0) begin
      dout0 <= macro_dout0;
    end
  end

  always_ff @(posedge clk1) begin
    read1 <= !csb1;
  end

  always_ff @(posedge clk1) begin
    if (read1) begin
      dout1 <= macro_dout1;
    end
  end

endmodule
