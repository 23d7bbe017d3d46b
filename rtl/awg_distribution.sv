// Partition distribution

module awg_distribution (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fire_start,
  input  logic [2:0]        fire_set,
  input  logic [11:0]       fire_last,
  input  logic              load_valid,
  input  logic [2:0]        load_partition,
  input  logic              load_write,
  input  logic [13:0]       load_addr,
  input  logic [31:0]       load_wdata,
  input  logic [3:0]        load_wstrb,
  input  logic [127:0]      channel_enable,
  output logic              load_done,
  output logic [31:0]       load_rdata,
  output logic [7:0]        partition_rst_n,
  output logic [7:0]        partition_fire_start,
  output logic [7:0][2:0]   partition_fire_set,
  output logic [7:0][11:0]  partition_fire_last,
  output logic [7:0]        partition_load_valid,
  output logic [7:0]        partition_load_write,
  output logic [7:0][13:0]  partition_load_addr,
  output logic [7:0][31:0]  partition_load_wdata,
  output logic [7:0][3:0]   partition_load_wstrb,
  output logic [7:0][15:0]  partition_ctrl_enable,
  input  logic [7:0]        partition_load_done,
  input  logic [7:0][31:0]  partition_load_rdata
);

  // Register stage 1 for all partitions
  logic         reset_s1;
  logic         fire_start_s1;
  logic [2:0]   fire_set_s1;
  logic [11:0]  fire_last_s1;
  logic [7:0]   load_valid_s1;
  logic         load_write_s1;
  logic [13:0]  load_addr_s1;
  logic [31:0]  load_wdata_s1;
  logic [3:0]   load_wstrb_s1;
  logic [127:0] channel_enable_s1;

  always_ff @(posedge clk) begin
    reset_s1 <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_start_s1 <= 1'b0;
      load_valid_s1 <= 8'd0;
    end else begin
      fire_start_s1 <= fire_start;
      load_valid_s1 <= load_valid ? (8'd1 << load_partition) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    fire_set_s1 <= fire_set;
    fire_last_s1 <= fire_last;
    load_write_s1 <= load_write;
    load_addr_s1 <= load_addr;
    load_wdata_s1 <= load_wdata;
    load_wstrb_s1 <= load_wstrb;
    channel_enable_s1 <= channel_enable;
  end

  // Register stage 2 beside each partition
  for (genvar partition = 0; partition < 8; partition++) begin : g_partition
    always_ff @(posedge clk) begin
      partition_rst_n[partition] <= reset_s1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        partition_fire_start[partition] <= 1'b0;
        partition_load_valid[partition] <= 1'b0;
      end else begin
        partition_fire_start[partition] <= fire_start_s1;
        partition_load_valid[partition] <= load_valid_s1[partition];
      end
    end

    always_ff @(posedge clk) begin
      partition_fire_set[partition] <= fire_set_s1;
      partition_fire_last[partition] <= fire_last_s1;
      partition_load_write[partition] <= load_write_s1;
      partition_load_addr[partition] <= load_addr_s1;
      partition_load_wdata[partition] <= load_wdata_s1;
      partition_load_wstrb[partition] <= load_wstrb_s1;
      partition_ctrl_enable[partition] <= channel_enable_s1[16 * partition +: 16];
    end
  end

  // Register the answers beside each partition
  logic [7:0]       done_s1;
  logic [7:0][31:0] rdata_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_s1 <= 8'd0;
    end else begin
      done_s1 <= partition_load_done;
    end
  end

  always_ff @(posedge clk) begin
    rdata_s1 <= partition_load_rdata;
  end

  // Merge the answers
  // Only the addressed partition drives nonzero read data, so an OR merges them.
  logic [31:0] rdata_merged;

  always_comb begin
    rdata_merged = 32'd0;
    for (int partition = 0; partition < 8; partition++) begin
      rdata_merged = rdata_merged | rdata_s1[partition];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
    end else begin
      load_done <= |done_s1;
    end
  end

  always_ff @(posedge clk) begin
    load_rdata <= rdata_merged;
  end

endmodule
