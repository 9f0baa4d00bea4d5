// Reset synchronizer with asynchronous assertion and synchronous release.
module quagga_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // SCAN BYPASS
  // In scan mode the port reset drives the core directly, so the tester controls it.
  assign rst_n_out = scan_mode ? rst_n : sync;

endmodule
