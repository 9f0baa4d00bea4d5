// AHB-Lite slave for the control registers, low-gray tables and gain SRAMs.
module quagga_ahb
  import quagga_pkg::*;
(
  input  logic                    clk,
  input  logic                    bus_rst_n,
  input  logic                    reset_n,

  input  logic                    ahb_hsel,
  input  logic [15:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic                    ahb_hready,
  input  logic [31:0]             ahb_hwdata,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,

  output logic                    input_enable,
  output logic                    lut_wr_valid,
  output logic [1:0]              lut_wr_colour,
  output logic [4:0]              lut_wr_index,
  output logic [15:0]             lut_wr_data,
  output logic [1:0]              lut_rd_colour,
  output logic [4:0]              lut_rd_index,
  input  logic [15:0]             lut_rd_data,
  output logic [2:0]              gain0_csb,
  output logic                    gain0_web,
  output logic [9:0]              gain0_addr,
  output logic [7:0]              gain0_din,
  input  logic [COLOURS-1:0][7:0] gain0_dout,

  input  logic                    front_valid,
  input  logic                    frame_waiting,
  input  logic                    front_bank,
  input  logic [5:0]              subframe,
  input  logic [15:0]             frame_count,
  input  logic [15:0]             drop_count
);

  function automatic logic [2:0] chip_select(input logic [1:0] colour);
    case (colour)
      2'd1: return 3'b110;
      2'd2: return 3'b101;
      2'd3: return 3'b011;
      default: return 3'b111;
    endcase
  endfunction

  // ADDRESS DECODE
  logic sample;
  logic size_ok;
  logic hit_register;
  logic hit_table;
  logic hit_gain;
  logic decode_error;

  assign sample = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
  assign hit_register = ahb_haddr[15:4] == ADDR_CTRL[15:4];
  assign hit_table = (ahb_haddr[15:9] == ADDR_LUT_BASE[15:9]) && !(ahb_haddr[8] && ahb_haddr[7]);
  assign hit_gain = (ahb_haddr[15:14] == 2'd0) && (ahb_haddr[13:12] != 2'd0);
  assign decode_error = !(size_ok && (hit_register || hit_table || hit_gain));

  // ADDRESS PHASE
  logic [13:2] address;
  logic        write;
  logic        error;
  logic        table_access;
  logic        gain_access;

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      address <= '0;
      write <= 1'b0;
      error <= 1'b0;
      table_access <= 1'b0;
      gain_access <= 1'b0;
    end else if (sample) begin
      address <= ahb_haddr[13:2];
      write <= ahb_hwrite;
      error <= decode_error;
      table_access <= hit_table;
      gain_access <= hit_gain;
    end
  end

  // DATA PHASE
  // A transfer sampled while the core is still in reset is held with wait
  // states and started once reset_n is seen high.
  logic held;
  logic start;
  logic start_error;
  logic start_write;
  logic start_read;
  logic data_write;
  logic read_after_write;
  logic error_second;
  logic read_wait;
  logic read_issue;
  logic write_data_phase;
  logic register_done;
  logic remote_return;

  assign start = (sample || held) && reset_n;
  assign start_error = sample ? decode_error : error;
  assign start_write = sample ? ahb_hwrite : write;
  assign start_read = start && !start_error && !start_write;
  assign read_after_write = sample && data_write;
  assign register_done = read_issue && !gain_access && !table_access;

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      held <= 1'b0;
      data_write <= 1'b0;
      error_second <= 1'b0;
      read_wait <= 1'b0;
      read_issue <= 1'b0;
      write_data_phase <= 1'b0;
    end else begin
      held <= (sample || held) && !reset_n;
      if (ahb_hready) begin
        data_write <= sample && ahb_hwrite;
      end
      error_second <= start && start_error;
      read_wait <= start_read && read_after_write;
      read_issue <= (start_read && !read_after_write) || read_wait;
      write_data_phase <= start && !start_error && start_write;
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      if (sample || held) begin
        ahb_hreadyout <= reset_n && !start_error && start_write;
        ahb_hresp <= reset_n && start_error;
      end else begin
        if (error_second || register_done || remote_return) begin
          ahb_hreadyout <= 1'b1;
        end
        ahb_hresp <= error_second;
      end
    end
  end

  // READ DATA
  logic [31:0] register_data;
  logic [15:0] return_data;

  always_comb begin
    register_data = '0;
    case (address[3:2])
      ADDR_CTRL[3:2]: begin
        register_data[0] = input_enable;
      end
      ADDR_STATUS[3:2]: begin
        register_data[0] = front_valid;
        register_data[1] = frame_waiting;
        register_data[2] = front_bank;
        register_data[13:8] = subframe;
      end
      ADDR_FRAME_COUNT[3:2]: begin
        register_data[15:0] = frame_count;
      end
      default: begin
        register_data[15:0] = drop_count;
      end
    endcase
  end

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      ahb_hrdata <= '0;
    end else if (register_done) begin
      ahb_hrdata <= register_data;
    end else if (remote_return) begin
      ahb_hrdata <= {16'd0, return_data};
    end
  end

  // WRITES
  // The commit registers load on every edge and are used only in the cycle
  // after a write data phase ends.
  logic [13:2] write_address;
  logic [15:0] write_data;
  logic        control_write;
  logic        gain_write;

  always_ff @(posedge clk) begin
    write_address <= address;
    write_data <= ahb_hwdata[15:0];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lut_wr_valid <= 1'b0;
      gain_write <= 1'b0;
      control_write <= 1'b0;
    end else begin
      lut_wr_valid <= write_data_phase && table_access;
      gain_write <= write_data_phase && gain_access;
      control_write <= write_data_phase && !table_access && !gain_access && (address[3:2] == ADDR_CTRL[3:2]);
    end
  end

  assign lut_wr_colour = write_address[8:7];
  assign lut_wr_index = write_address[6:2];
  assign lut_wr_data = write_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_enable <= 1'b0;
    end else if (control_write) begin
      input_enable <= write_data[0];
    end
  end

  // GAIN PATH
  // Two stages carry a request west to the gain SRAMs and one brings the
  // read data back, which with the capture beside the macro gives
  // GAIN_READ_WAITS wait states. Requests leave in bus order.
  logic [2:0] request_csb;
  logic       request_web;
  logic [9:0] request_addr;
  logic [7:0] request_din;
  logic [2:0] access_read;
  logic [2:0] capture_read;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_csb <= 3'b111;
      request_web <= 1'b1;
    end else if (gain_write) begin
      request_csb <= chip_select(write_address[13:12]);
      request_web <= 1'b0;
    end else begin
      request_csb <= (read_issue && gain_access) ? chip_select(address[13:12]) : 3'b111;
      request_web <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= gain_write ? write_address[11:2] : address[11:2];
    request_din <= write_data[7:0];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gain0_csb <= 3'b111;
      gain0_web <= 1'b1;
    end else begin
      gain0_csb <= request_csb;
      gain0_web <= request_web;
    end
  end

  always_ff @(posedge clk) begin
    gain0_addr <= request_addr;
    gain0_din <= request_din;
  end

  // TABLE PATH
  // The tables sit in the input stage at the west end, so a table read takes
  // the same two stages west and two back as a gain read, and as many wait
  // states.
  logic       table_request;
  logic [1:0] table_request_colour;
  logic [4:0] table_request_index;
  logic       table_lookup;
  logic       table_captured;
  logic       table_return;
  logic [15:0] table_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_request <= 1'b0;
      table_lookup <= 1'b0;
      table_captured <= 1'b0;
      table_return <= 1'b0;
    end else begin
      table_request <= read_issue && table_access;
      table_lookup <= table_request;
      table_captured <= table_lookup;
      table_return <= table_captured;
    end
  end

  always_ff @(posedge clk) begin
    table_request_colour <= address[8:7];
    table_request_index <= address[6:2];
    lut_rd_colour <= table_request_colour;
    lut_rd_index <= table_request_index;
    table_data <= lut_rd_data;
  end

  // RETURN PATH
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_read <= '0;
      capture_read <= '0;
      remote_return <= 1'b0;
    end else begin
      access_read <= ~gain0_csb & {3{gain0_web}};
      capture_read <= access_read;
      remote_return <= (|capture_read) || table_return;
    end
  end

  always_ff @(posedge clk) begin
    if (table_return) begin
      return_data <= table_data;
    end else if (|capture_read) begin
      return_data <= {8'd0, (capture_read[0] ? gain0_dout[0] : 8'd0) | (capture_read[1] ? gain0_dout[1] : 8'd0) | (capture_read[2] ? gain0_dout[2] : 8'd0)};
    end
  end

endmodule
