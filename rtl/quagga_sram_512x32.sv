// Frame-buffer SRAM of 512 words by 32 bits, using port 0 of the macro.
module quagga_sram_512x32 (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  // port 1 tied off
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
