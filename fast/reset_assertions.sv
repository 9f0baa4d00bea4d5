module quagga_reset_assertions #(
  parameter int COPIES = 1
) (
  input logic              clk,
  input logic              rst_n,
  input logic              meta,
  input logic [COPIES-1:0] sync
);

  timeunit 1ns;
  timeprecision 1ps;

  string scope = $sformatf("%m");
  int edges = -1;     // clk edges since rst_n rose, -1 until the first release
  int releases = 0;
  int failures = 0;

  function automatic void failure(string text);
    failures++;
    $error("RESET ASSERTION FAIL %s at %0.3f ns: %s (meta %b, copies %b)", scope, $realtime, text, meta, sync);
  endfunction

  always @(negedge rst_n)
    edges = -1;

  always @(posedge rst_n) begin
    edges = 0;
    releases++;
  end

  // RELEASE
  // The copies' recovery from rst_n is given two cycles in the layout, which
  // is safe only while meta is still low at the first edge after the release.
  // A copy whose clear comes out late must then take 0 at that edge and 1 at
  // the next. The values below are read before the edge's own updates.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && edges >= 0) begin
      if (edges == 0 && meta !== 1'b0)
        failure("meta is not low at the first edge after the release");
      if (edges == 0 && sync !== '0)
        failure("a copy is not cleared at the first edge after the release");
      if (edges == 1 && sync !== '0)
        failure("a copy rose at the first edge after the release");
      if (edges >= 2 && sync !== '1)
        failure("a copy is not high from the second edge after the release");
      if (sync !== '0 && sync !== '1)
        failure("the copies differ");
      edges++;
    end
  end

  final
    $display("RESET ASSERTION %s: %0d copies, %0d releases, %0d failures", scope, COPIES, releases, failures);

endmodule

bind quagga_reset_sync quagga_reset_assertions #(.COPIES($bits(sync))) u_reset_assertions (
  .clk   (clk),
  .rst_n (rst_n),
  .meta  (meta),
  .sync  (sync)
);
