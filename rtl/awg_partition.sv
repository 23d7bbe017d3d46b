// Sixteen-channel partition

module awg_partition #(
  parameter int PD_MEMORY_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic        load_valid,
  input  logic        load_write,
  input  logic [13:0] load_addr,
  input  logic [31:0] load_wdata,
  input  logic [3:0]  load_wstrb,
  output logic        load_done,
  output logic [31:0] load_rdata,
  input  logic [15:0] ctrl_enable,
  input  logic        fire_start,
  input  logic [2:0]  fire_set,
  input  logic [11:0] fire_last,
  output logic [15:0] smp_data,
  output logic [3:0]  smp_tag,
  output logic        smp_frame,
  output logic        smp_valid
);

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 10'd0;

  // Register the reset once for the whole partition
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Register the inputs at the boundary
  logic        fire_start_q;
  logic [2:0]  fire_set_q;
  logic [11:0] fire_last_q;
  logic [15:0] ctrl_enable_q;
  logic        load_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fire_start_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      fire_start_q <= fire_start;
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    fire_set_q <= fire_set;
    fire_last_q <= fire_last;
    ctrl_enable_q <= ctrl_enable;
  end

  // Hold the load request until the next one
  logic        load_write_q;
  logic [13:0] load_addr_q;
  logic [31:0] load_wdata_q;
  logic [3:0]  load_wstrb_q;

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_write_q <= load_write;
      load_addr_q <= load_addr;
      load_wdata_q <= load_wdata;
      load_wstrb_q <= load_wstrb;
    end
  end

  // Gate the datapath clock
  logic clock_enable;
  logic gated_clk;

  awg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Sequence the slots and rounds
  logic        coefficient_read;
  logic        coefficient_bank;
  logic [5:0]  coefficient_address;
  logic [11:0] round;
  logic [2:0]  first_round;
  logic        stage1_bank;
  logic        stage2_valid;
  logic [3:0]  stage2_slot;
  logic [2:0]  stage4_sram;
  logic        output_valid;
  logic [3:0]  output_slot;

  awg_lane_control u_lane_control (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .fire_start          (fire_start_q),
    .fire_set            (fire_set_q),
    .fire_last           (fire_last_q),
    .coefficient_read    (coefficient_read),
    .coefficient_bank    (coefficient_bank),
    .coefficient_address (coefficient_address),
    .round               (round),
    .first_round         (first_round),
    .stage1_bank         (stage1_bank),
    .stage2_valid        (stage2_valid),
    .stage2_slot         (stage2_slot),
    .stage4_sram         (stage4_sram),
    .output_valid        (output_valid),
    .output_slot         (output_slot),
    .clock_enable        (clock_enable)
  );

  // Read the coefficient words
  logic [184:0] coefficient_word;
  logic         coefficient_done;
  logic [31:0]  coefficient_rdata;

  awg_coefficient_memory u_coefficient_memory (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n_q),
    .lane_read    (coefficient_read),
    .lane_bank    (coefficient_bank),
    .lane_address (coefficient_address),
    .select_bank  (stage1_bank),
    .lane_word    (coefficient_word),
    .host_request (load_valid_q && load_addr_q[13]),
    .host_write   (load_write_q),
    .host_address (load_addr_q[9:0]),
    .host_wdata   (load_wdata_q),
    .host_wstrb   (load_wstrb_q),
    .host_done    (coefficient_done),
    .host_rdata   (coefficient_rdata)
  );

  // Map the tap index to the sample SRAMs
  logic [7:0]   sample_word;
  logic [2:0]   sample_lane;
  logic         sample_in_range;
  logic [161:0] kernel;
  logic [11:0]  fraction;
  logic [2:0]   tap_zero;

  awg_address_generator u_address_generator (
    .clk             (gated_clk),
    .round           (round),
    .first_round     (first_round),
    .channel_low     (stage2_slot[0]),
    .coefficient     (coefficient_word),
    .sample_word     (sample_word),
    .sample_lane     (sample_lane),
    .sample_in_range (sample_in_range),
    .kernel          (kernel),
    .fraction        (fraction),
    .tap_zero        (tap_zero)
  );

  // Read the newest tap
  logic [15:0] sample;
  logic        sample_done;
  logic [31:0] sample_rdata;

  awg_sample_memory u_sample_memory (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst_n           (rst_n_q),
    .lane_valid      (stage2_valid),
    .lane_sram       (stage2_slot[3:1]),
    .lane_word       (sample_word),
    .select_sram     (stage4_sram),
    .select_lane     (sample_lane),
    .select_in_range (sample_in_range),
    .sample          (sample),
    .host_request    (load_valid_q && !load_addr_q[13]),
    .host_write      (load_write_q),
    .host_address    (load_addr_q[12:0]),
    .host_wdata      (load_wdata_q),
    .host_wstrb      (load_wstrb_q),
    .host_done       (sample_done),
    .host_rdata      (sample_rdata)
  );

  // Interpolate the fractional delay
  logic [15:0]  interpolated;
  logic [161:0] farrow_kernel;
  logic [1:0]   history_zero;

  awg_farrow u_farrow (
    .clk              (gated_clk),
    .sample_in        (sample),
    .frac_in          (fraction),
    .tap_zero_in      (tap_zero),
    .kernel_in        (kernel),
    .sample_out       (interpolated),
    .kernel_out       (farrow_kernel),
    .history_zero_out (history_zero)
  );

  // Predistort the sample
  logic [15:0] predistorted;

  awg_predistorter #(
    .PD_MEMORY_DEPTH (PD_MEMORY_DEPTH)
  ) u_predistorter (
    .clk             (gated_clk),
    .sample_in       (interpolated),
    .kernel_in       (farrow_kernel),
    .history_zero_in (history_zero),
    .sample_out      (predistorted)
  );

  // Register the south stream
  awg_lane_output u_lane_output (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .valid          (output_valid),
    .slot           (output_slot),
    .sample         (predistorted),
    .channel_enable (ctrl_enable_q),
    .smp_data       (smp_data),
    .smp_tag        (smp_tag),
    .smp_frame      (smp_frame),
    .smp_valid      (smp_valid)
  );

  // Register the load response
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      load_done <= 1'b0;
    end else begin
      load_done <= coefficient_done || sample_done;
    end
  end

  // Clear the read data with the strobe, so that a read cut off by reset leaves nothing on the port
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      load_rdata <= 32'd0;
    end else begin
      load_rdata <= coefficient_rdata | sample_rdata;
    end
  end

endmodule
