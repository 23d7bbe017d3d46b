// Output stage

module awg_output_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][15:0] smp_data,
  input  logic [7:0][3:0]  smp_tag,
  input  logic [7:0]       smp_frame,
  input  logic [7:0]       smp_valid,
  output logic [127:0]     tx_data,
  output logic [31:0]      tx_tag,
  output logic [7:0]       tx_frame,
  output logic [7:0]       tx_valid
);

  // Register each stream beside its pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= 128'd0;
      tx_tag <= 32'd0;
      tx_frame <= 8'd0;
      tx_valid <= 8'd0;
    end else begin
      tx_data <= smp_data;
      tx_tag <= smp_tag;
      tx_frame <= smp_frame;
      tx_valid <= smp_valid;
    end
  end

endmodule
