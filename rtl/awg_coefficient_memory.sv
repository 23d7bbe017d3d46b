// Coefficient memory

module awg_coefficient_memory (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         lane_read,
  input  logic         lane_bank,
  input  logic [5:0]   lane_address,
  input  logic         select_bank,
  output logic [184:0] lane_word,
  input  logic         host_request,
  input  logic         host_write,
  input  logic [9:0]   host_address,
  input  logic [31:0]  host_wdata,
  input  logic [3:0]   host_wstrb,
  output logic         host_done,
  output logic [31:0]  host_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    CAPTURE,
    WRITE
  } state_t;

  state_t state;

  logic       host_bank;
  logic [5:0] host_word;
  logic [2:0] host_lane;

  assign host_bank = host_address[3];
  assign host_word = host_address[9:4];
  assign host_lane = host_address[2:0];

  // Grant the host a bank that the lane leaves free
  logic [1:0] lane_uses;
  logic       host_free;
  logic       read_grant;
  logic       write_grant;

  assign lane_uses[0] = lane_read && !lane_bank;
  assign lane_uses[1] = lane_read && lane_bank;
  assign host_free = !lane_uses[host_bank];
  assign read_grant = ((state == IDLE && host_request) || state == READ) && host_free;
  assign write_grant = (state == WRITE) && host_free;

  // Drive the banks
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][5:0]   bank_address;
  logic [1:0][255:0] bank_rdata;
  logic [255:0]      merge_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_ce[bank] = lane_uses[bank] || ((read_grant || write_grant) && host_bank == bank);
    assign bank_we[bank] = write_grant && host_bank == bank;
    assign bank_address[bank] = lane_uses[bank] ? lane_address : host_word;

    awg_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_address[bank]),
      .wdata (merge_word),
      .rdata (bank_rdata[bank])
    );
  end

  // Select the bank of the slot
  always_ff @(posedge gated_clk) begin
    lane_word <= select_bank ? bank_rdata[1][184:0] : bank_rdata[0][184:0];
  end

  // Sequence the host read-modify-write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (host_request) begin
            state <= read_grant ? CAPTURE : READ;
          end
        end
        READ: begin
          if (read_grant) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= host_write ? WRITE : IDLE;
        end
        default: begin
          if (write_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Merge the host bytes into the word read back
  logic [255:0] host_read_word;
  logic [255:0] merged_word;

  assign host_read_word = host_bank ? bank_rdata[1] : bank_rdata[0];

  for (genvar lane = 0; lane < 8; lane++) begin : g_merge_lane
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_merge_byte
      localparam int BIT = 32 * lane + 8 * byte_index;
      assign merged_word[BIT +: 8] = (host_lane == lane && host_wstrb[byte_index]) ? host_wdata[8 * byte_index +: 8] : host_read_word[BIT +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      merge_word <= merged_word;
    end
  end

  // Answer the host access
  logic read_reply;

  assign read_reply = (state == CAPTURE) && !host_write;
  assign host_done = read_reply || write_grant;
  assign host_rdata = read_reply ? host_read_word[32 * host_lane +: 32] : 32'd0;

endmodule
