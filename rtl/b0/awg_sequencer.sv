// Firing sequencer

module awg_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trig_strobe,
  input  logic [2:0]  trig_set,
  input  logic [11:0] fire_last_setting,
  output logic        fire_start,
  output logic [2:0]  fire_set,
  output logic [11:0] fire_last,
  output logic        busy,
  output logic [15:0] fire_count
);

  // Register the trigger at the pins
  // They have no reset, so that a trigger sampled at the edge that ends the reset keeps its latency.
  // A trigger is taken only while busy is low and the register holds none, so one that arrives
  // while a firing plays, or in the cycle after an accepted one, is ignored (as in revision A1).
  logic       trig_q;
  logic [2:0] trig_set_q;

  always_ff @(posedge clk) begin
    trig_q <= trig_strobe & !busy & !trig_q;
    trig_set_q <= trig_set;
  end

  // Decide the firing
  logic accept;

  assign accept = trig_q;

  // Register the fire command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_start <= 1'b0;
    end else begin
      fire_start <= accept;
    end
  end

  always_ff @(posedge clk) begin
    fire_set <= trig_set_q;
    fire_last <= fire_last_setting;
  end

  // Hold busy until the last sample has left the pins
  // The count runs 16 * last + 43 cycles from the decision, the output latency plus the firing.
  logic [16:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remaining <= 17'd0;
    end else if (accept) begin
      busy <= 1'b1;
      remaining <= {fire_last_setting + 13'd2, 4'd11};
    end else if (busy) begin
      if (remaining == 17'd0) begin
        busy <= 1'b0;
      end else begin
        remaining <= remaining - 17'd1;
      end
    end
  end

  // Count the fire commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_count <= 16'd0;
    end else if (accept) begin
      fire_count <= fire_count + 16'd1;
    end
  end

endmodule
