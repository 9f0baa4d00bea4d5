`ifndef PORT_TRACE_BENCH
`define PORT_TRACE_BENCH quagga_tb
`endif

module port_trace;
  timeunit 1ps;
  timeprecision 1ps;

  string path;
  int file;
  longint core_edges = 0;
  longint link_edges = 0;

  initial begin
    if (!$value$plusargs("port_trace=%s", path))
      path = "port_trace.txt";
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port trace: cannot open %s", path);
  end

  // SAMPLING
  // The values are written with $fstrobe, so they are read once the time
  // step of the edge has settled. Where edges of both clocks fall in one time
  // step, the order of their lines is not defined, and the comparison sorts
  // the lines of each time step.
  always @(posedge `PORT_TRACE_BENCH.core_clk) begin
    core_edges++;
    $fstrobe(file, "%s", port_lines("core"));
  end

  always @(posedge `PORT_TRACE_BENCH.link_clk) begin
    link_edges++;
    $fstrobe(file, "%s", port_lines("link"));
  end

  function string port_lines(string clock);
    string stamp;
    stamp = $sformatf("%0t %s", $time, clock);
    return {$sformatf("%s chan_en %h\n", stamp, `PORT_TRACE_BENCH.dut.chan_en),
            $sformatf("%s chan_pre %b\n", stamp, `PORT_TRACE_BENCH.dut.chan_pre),
            $sformatf("%s row_sel %h\n", stamp, `PORT_TRACE_BENCH.dut.row_sel),
            $sformatf("%s row_dis %b\n", stamp, `PORT_TRACE_BENCH.dut.row_dis),
            $sformatf("%s pix_ready %b\n", stamp, `PORT_TRACE_BENCH.dut.pix_ready),
            $sformatf("%s ahb_hreadyout %b\n", stamp, `PORT_TRACE_BENCH.dut.ahb_hreadyout),
            $sformatf("%s ahb_hresp %b\n", stamp, `PORT_TRACE_BENCH.dut.ahb_hresp),
            $sformatf("%s ahb_hrdata %h\n", stamp, `PORT_TRACE_BENCH.dut.ahb_hrdata),
            $sformatf("%s scan_out %h", stamp, `PORT_TRACE_BENCH.dut.scan_out)};
  endfunction

  // The last line tells a whole trace from one cut short.
  final begin
    $fdisplay(file, "%0t end %0d %0d", $time, core_edges, link_edges);
    $fclose(file);
  end

endmodule
