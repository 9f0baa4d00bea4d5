// Channel plane registers, plane select and channel port flops along the south edge.
module quagga_output
  import quagga_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     rd_valid,
  input  logic [4:0]               rd_tag,
  input  logic [COLOURS-1:0][31:0] rd_data,
  input  logic [SEGMENTS-1:0]      seg_select,
  input  logic                     active_load,
  input  logic                     chan_pre_next,
  output logic [CHANNELS-1:0]      chan_en,
  output logic                     chan_pre
);

  localparam int HALVES = 2;
  localparam int HALF_COLUMNS = COLUMNS / HALVES;

  // READ BUS
  logic [COLOURS-1:0][HALF_COLUMNS-1:0] bus_data;
  logic [HALVES-1:0][SEGMENTS-1:0]      shadow_enable;

  always_ff @(posedge clk) begin
    bus_data <= rd_data;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_enable <= '0;
    end else begin
      for (int half = 0; half < HALVES; half++) begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          shadow_enable[half][segment] <= rd_valid && (rd_tag == {4'(segment), 1'(half)});
        end
      end
    end
  end

  // SHADOW PLANES
  logic [CHANNELS-1:0][SEGMENTS-1:0] shadow;

  for (genvar colour = 0; colour < COLOURS; colour++) begin : g_colour
    for (genvar half = 0; half < HALVES; half++) begin : g_half
      for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
        logic                    plane_clk;
        logic [HALF_COLUMNS-1:0] plane;

        quagga_clock_gate u_gate (
          .clk         (clk),
          .enable      (shadow_enable[half][segment]),
          .test_enable (scan_en),
          .gclk        (plane_clk)
        );

        always_ff @(posedge plane_clk) begin
          plane <= bus_data[colour];
        end

        for (genvar index = 0; index < HALF_COLUMNS; index++) begin : g_channel
          assign shadow[COLOURS * (HALF_COLUMNS * half + index) + colour][segment] = plane[index];
        end
      end
    end
  end

  // PLANE SELECT DISTRIBUTION
  logic [SEGMENTS-1:0]             select_dist;
  logic                            load_dist;
  logic [GROUPS-1:0][SEGMENTS-1:0] group_select;
  logic [GROUPS-1:0]               group_load;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_dist <= '0;
      load_dist <= 1'b0;
      group_select <= '0;
      group_load <= '0;
    end else begin
      select_dist <= seg_select;
      load_dist <= active_load;
      for (int group = 0; group < GROUPS; group++) begin
        group_select[group] <= select_dist;
        group_load[group] <= load_dist;
      end
    end
  end

  // ACTIVE PLANES
  logic [CHANNELS-1:0][SEGMENTS-1:0] active;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                                    group_clk;
    logic [GROUP_CHANNELS-1:0][SEGMENTS-1:0] planes;

    quagga_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load[group]),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      planes <= shadow[GROUP_CHANNELS * group +: GROUP_CHANNELS];
    end

    assign active[GROUP_CHANNELS * group +: GROUP_CHANNELS] = planes;
  end

  // CHANNEL PORTS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      chan_en <= '0;
      chan_pre <= 1'b0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        chan_en[channel] <= |(group_select[channel / GROUP_CHANNELS] & active[channel]);
      end
      chan_pre <= chan_pre_next;
    end
  end

endmodule
