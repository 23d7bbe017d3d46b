// Sample address generator

module awg_address_generator (
  input  logic         clk,
  input  logic [11:0]  round,
  input  logic [2:0]   first_round,
  input  logic         channel_low,
  input  logic [184:0] coefficient,
  output logic [7:0]   sample_word,
  output logic [2:0]   sample_lane,
  output logic         sample_in_range,
  output logic [161:0] kernel,
  output logic [11:0]  fraction,
  output logic [2:0]   tap_zero
);

  // Delay the round to the bank select stage
  logic [11:0] round_s2;
  logic [2:0]  first_s2;

  always_ff @(posedge clk) begin
    round_s2 <= round;
    first_s2 <= first_round;
  end

  // Compute the newest tap index m = n - D
  logic [10:0]  delay;
  logic [12:0]  index;
  logic [2:0]   lane_s3;
  logic         in_range_s3;
  logic [161:0] kernel_s3;
  logic [11:0]  fraction_s3;
  logic [2:0]   first_s3;

  assign delay = coefficient[184:174];
  assign index = {1'b0, round_s2} - {2'b00, delay};

  always_ff @(posedge clk) begin
    sample_word <= {channel_low, index[9:3]};
    lane_s3 <= index[2:0];
    in_range_s3 <= (index[12:10] == 3'd0);
    kernel_s3 <= coefficient[161:0];
    fraction_s3 <= coefficient[173:162];
    first_s3 <= first_s2;
  end

  // Carry the lane and kernels beside the sample read
  logic [161:0] kernel_s4;
  logic [11:0]  fraction_s4;
  logic [2:0]   first_s4;

  always_ff @(posedge clk) begin
    sample_lane <= lane_s3;
    sample_in_range <= in_range_s3;
    kernel_s4 <= kernel_s3;
    fraction_s4 <= fraction_s3;
    first_s4 <= first_s3;
  end

  // Carry the kernels beside the lane select
  always_ff @(posedge clk) begin
    kernel <= kernel_s4;
    fraction <= fraction_s4;
    tap_zero <= first_s4;
  end

endmodule
