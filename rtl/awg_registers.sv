// Register file and host bridge, core side

module awg_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request_enable,
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [19:2]  request_address,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_wstrb,
  output logic         ack_toggle,
  output logic [31:0]  response_data,
  output logic [1:0]   response_code,
  output logic         core_ready,
  output logic         core_busy,
  output logic         load_valid,
  output logic [2:0]   load_partition,
  output logic         load_write,
  output logic [13:0]  load_addr,
  output logic [31:0]  load_wdata,
  output logic [3:0]   load_wstrb,
  input  logic         load_done,
  input  logic [31:0]  load_rdata,
  output logic [11:0]  fire_last,
  output logic [127:0] channel_enable,
  input  logic         playing,
  input  logic [15:0]  fire_count
);

  localparam logic [31:0] ID_VALUE = 32'h4A48_4157;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  // Act once on each new request toggle
  logic seen;
  logic act;
  logic waiting;

  assign act = request_enable && (request_toggle != seen);
  assign waiting = (seen != ack_toggle);
  assign core_busy = waiting;

  // Decode the address map
  logic sample_region;
  logic coefficient_region;
  logic register_window;
  logic [2:0] register_index;

  assign sample_region = !request_address[19] && !request_address[15];
  assign coefficient_region = !request_address[19] && request_address[15:12] == 4'b1000;
  assign register_window = (request_address[19:8] == 12'h800) && (request_address[7:5] == 3'd0);
  assign register_index = request_address[4:2];

  // Pass memory accesses to the partitions
  assign load_valid = act && (sample_region || coefficient_region);
  assign load_partition = request_address[18:16];
  assign load_write = request_write;
  assign load_addr = sample_region ? {1'b0, request_address[14:2]} : {4'b1000, request_address[11:2]};
  assign load_wdata = request_wdata;
  assign load_wstrb = request_wstrb;

  // Read the registers
  logic [31:0] register_value;

  always_comb begin
    case (register_index)
      3'd0: register_value = ID_VALUE;
      3'd1: register_value = {31'd0, playing};
      3'd2: register_value = {20'd0, fire_last};
      3'd3: register_value = {16'd0, fire_count};
      default: register_value = channel_enable[32 * register_index[1:0] +: 32];
    endcase
  end

  // Write the registers byte by byte
  logic write_register;

  assign write_register = act && register_window && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_last <= 12'h3FF;
    end else if (write_register && register_index == 3'd2) begin
      if (request_wstrb[0]) begin
        fire_last[7:0] <= request_wdata[7:0];
      end
      if (request_wstrb[1]) begin
        fire_last[11:8] <= request_wdata[11:8];
      end
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_channel_enable
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          channel_enable[32 * word + 8 * byte_index +: 8] <= 8'hFF;
        end else if (write_register && register_index == 3'(4 + word) && request_wstrb[byte_index]) begin
          channel_enable[32 * word + 8 * byte_index +: 8] <= request_wdata[8 * byte_index +: 8];
        end
      end
    end
  end

  // Hold the response until the next request
  // A load answer is taken only while an access waits, so a late answer from before a reset is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      seen <= 1'b0;
      ack_toggle <= 1'b0;
      response_data <= 32'd0;
      response_code <= OKAY;
    end else begin
      core_ready <= 1'b1;
      if (act) begin
        seen <= request_toggle;
      end
      if (act && !load_valid) begin
        ack_toggle <= request_toggle;
        response_data <= (register_window && !request_write) ? register_value : 32'd0;
        response_code <= register_window ? OKAY : DECERR;
      end else if (waiting && load_done) begin
        ack_toggle <= seen;
        response_data <= load_rdata;
        response_code <= OKAY;
      end
    end
  end

endmodule
