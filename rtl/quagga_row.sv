// Row select and row discharge port flops at the north edge.
module quagga_row (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] row_sel_next,
  input  logic        row_dis_next,
  output logic [15:0] row_sel,
  output logic        row_dis
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_sel <= '0;
      row_dis <= 1'b0;
    end else begin
      row_sel <= row_sel_next;
      row_dis <= row_dis_next;
    end
  end

endmodule
