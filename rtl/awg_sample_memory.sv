// Sample memory

module awg_sample_memory (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         lane_valid,
  input  logic [2:0]   lane_sram,
  input  logic [7:0]   lane_word,
  input  logic [2:0]   select_sram,
  input  logic [2:0]   select_lane,
  input  logic         select_in_range,
  output logic [15:0]  sample,
  input  logic         host_request,
  input  logic         host_write,
  input  logic [12:0]  host_address,
  input  logic [31:0]  host_wdata,
  input  logic [3:0]   host_wstrb,
  output logic         host_done,
  output logic [31:0]  host_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WRITE,
    REPLY
  } state_t;

  state_t state;

  logic [2:0] host_sram;
  logic [7:0] host_word;
  logic [1:0] host_lane;

  assign host_sram = host_address[12:10];
  assign host_word = host_address[9:2];
  assign host_lane = host_address[1:0];

  // Decode the SRAM that the lane reads at the next edge and the one after
  logic [7:0] lane_next;
  logic [7:0] lane_reads;

  for (genvar sram = 0; sram < 8; sram++) begin : g_lane_decode
    assign lane_next[sram] = lane_valid && lane_sram == sram;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_reads <= 8'd0;
    end else begin
      lane_reads <= lane_next;
    end
  end

  // Grant the host read only where the write behind it also finds the SRAM free
  // The merge takes the read word straight from the SRAM, so the write must follow in the next cycle.
  logic host_free;
  logic read_grant;
  logic write_now;

  assign host_free = !lane_reads[host_sram] && !(host_write && lane_next[host_sram]);
  assign read_grant = ((state == IDLE && host_request) || state == READ) && host_free;
  assign write_now = (state == WRITE);

  // Place the byte enables in the 128-bit word
  logic [3:0][3:0] byte_write;

  for (genvar lane = 0; lane < 4; lane++) begin : g_byte_write
    assign byte_write[lane] = (host_lane == lane) ? host_wstrb : 4'd0;
  end

  // Drive each SRAM and merge its write word
  logic [7:0][127:0] sram_rdata;

  for (genvar sram = 0; sram < 8; sram++) begin : g_sram
    logic         host_here;
    logic         ce;
    logic         we;
    logic [7:0]   address;
    logic [127:0] wdata;

    assign host_here = (host_sram == sram);
    assign ce = lane_reads[sram] || (host_here && (read_grant || write_now));
    assign we = host_here && write_now;
    assign address = lane_reads[sram] ? lane_word : host_word;

    for (genvar lane = 0; lane < 4; lane++) begin : g_merge_lane
      for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_merge_byte
        localparam int BIT = 32 * lane + 8 * byte_index;
        assign wdata[BIT +: 8] = byte_write[lane][byte_index] ? host_wdata[8 * byte_index +: 8] : sram_rdata[sram][BIT +: 8];
      end
    end

    awg_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (wdata),
      .rdata (sram_rdata[sram])
    );
  end

  // Sequence the host access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, READ: begin
          if (read_grant) begin
            state <= host_write ? WRITE : REPLY;
          end else if (host_request) begin
            state <= READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Answer the host access
  logic [7:0][31:0] host_lane_word;

  for (genvar sram = 0; sram < 8; sram++) begin : g_host_lane
    assign host_lane_word[sram] = sram_rdata[sram][32 * host_lane +: 32];
  end

  assign host_done = (state == WRITE) || (state == REPLY);
  assign host_rdata = (state == REPLY) ? host_lane_word[host_sram] : 32'd0;

  // Select the lane, zero outside the waveform
  logic [7:0][15:0] lane_sample;

  for (genvar sram = 0; sram < 8; sram++) begin : g_lane_sample
    assign lane_sample[sram] = sram_rdata[sram][16 * select_lane +: 16];
  end

  always_ff @(posedge gated_clk) begin
    sample <= select_in_range ? lane_sample[select_sram] : 16'd0;
  end

endmodule
