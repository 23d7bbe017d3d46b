// Lane control

module awg_lane_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fire_start,
  input  logic [2:0]  fire_set,
  input  logic [11:0] fire_last,
  output logic        coefficient_read,
  output logic        coefficient_bank,
  output logic [5:0]  coefficient_address,
  output logic [11:0] round,
  output logic [2:0]  first_round,
  output logic        stage1_bank,
  output logic        stage2_valid,
  output logic [3:0]  stage2_slot,
  output logic [2:0]  stage4_sram,
  output logic        output_valid,
  output logic [3:0]  output_slot,
  output logic        clock_enable
);

  // Stage 1 is the slot register, and stage 23 feeds the partition output register.
  localparam int LAST_STAGE = 23;

  logic        active;
  logic [3:0]  slot;
  logic [2:0]  set;
  logic [11:0] last;
  logic        last_round;

  // Compute the next slot and round
  logic        active_next;
  logic [3:0]  slot_next;
  logic [11:0] round_next;
  logic [2:0]  set_next;
  logic [11:0] last_next;
  logic        round_end;

  assign round_end = (slot == 4'd15);

  always_comb begin
    active_next = active;
    slot_next = slot;
    round_next = round;
    set_next = set;
    last_next = last;
    if (fire_start) begin
      active_next = 1'b1;
      slot_next = 4'd0;
      round_next = 12'd0;
      set_next = fire_set;
      last_next = fire_last;
    end else if (active) begin
      active_next = !(round_end && last_round);
      slot_next = slot + 4'd1;
      if (round_end) begin
        round_next = round + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 4'd0;
      round <= 12'd0;
      set <= 3'd0;
      last <= 12'd0;
      last_round <= 1'b0;
    end else begin
      active <= active_next;
      slot <= slot_next;
      round <= round_next;
      set <= set_next;
      last <= last_next;
      last_round <= (round_next == last_next);
    end
  end

  // Address the coefficient SRAMs from the next state
  // The SRAM input latch is the first register of the coefficient read, so the read of a slot shares
  // its edge with the slot register.
  assign coefficient_read = active_next;
  assign coefficient_bank = slot_next[0];
  assign coefficient_address = {set_next, slot_next[3:1]};

  // Mark the rounds whose older taps lie before the firing
  assign first_round[0] = (round == 12'd0);
  assign first_round[1] = (round < 12'd2);
  assign first_round[2] = (round < 12'd3);

  // Delay valid and slot to the output
  logic [LAST_STAGE:2]      valid_delay;
  logic [LAST_STAGE:2][3:0] slot_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      slot_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LAST_STAGE-1:2], active};
      slot_delay <= {slot_delay[LAST_STAGE-1:2], slot};
    end
  end

  assign stage1_bank = slot[0];
  assign stage2_valid = valid_delay[2];
  assign stage2_slot = slot_delay[2];
  assign stage4_sram = slot_delay[4][3:1];
  assign output_valid = valid_delay[LAST_STAGE];
  assign output_slot = slot_delay[LAST_STAGE];

  // Run the datapath clock while a sample is in flight
  // Stage 23 is left out because the partition output register runs on the free clock.
  assign clock_enable = !rst_n || fire_start || active || (|valid_delay[LAST_STAGE-1:2]);

endmodule
