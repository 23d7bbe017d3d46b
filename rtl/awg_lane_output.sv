// Lane output register

module awg_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [3:0]  slot,
  input  logic [15:0] sample,
  input  logic [15:0] channel_enable,
  output logic [15:0] smp_data,
  output logic [3:0]  smp_tag,
  output logic        smp_frame,
  output logic        smp_valid
);

  // Register the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_data <= 16'd0;
      smp_tag <= 4'd0;
      smp_frame <= 1'b0;
      smp_valid <= 1'b0;
    end else begin
      smp_data <= (valid && channel_enable[slot]) ? sample : 16'd0;
      smp_tag <= valid ? slot : 4'd0;
      smp_frame <= valid && slot == 4'd0;
      smp_valid <= valid;
    end
  end

endmodule
