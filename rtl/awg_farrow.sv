// Farrow interpolator

module awg_farrow (
  input  logic         clk,
  input  logic [15:0]  sample_in,
  input  logic [11:0]  frac_in,
  input  logic [2:0]   tap_zero_in,
  input  logic [161:0] kernel_in,
  output logic [15:0]  sample_out,
  output logic [161:0] kernel_out,
  output logic [1:0]   history_zero_out
);

  localparam int TREE_COUNT = 4;
  localparam int TREE_ROWS = 14;
  localparam int TREE_WIDTH = 37;
  localparam int SIDE_STAGES = 9;

  typedef logic [TREE_WIDTH-1:0] row_t;
  typedef logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows_t;

  // Count the rows left after some levels of 3:2 compression
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int TREE_LEVELS = tree_levels(TREE_ROWS);

  // Build the rows of multiplicand * fraction + addend * 4096
  // Each signed row has its sign bit inverted, and the last row adds the constant that undoes it.
  function automatic rows_t horner_rows(logic [19:0] multiplicand, logic [11:0] fraction, logic [19:0] addend);
    rows_t rows;
    row_t correction;
    rows = '0;
    correction = '0;
    for (int i = 0; i < 12; i++) begin
      rows[i][i +: 19] = multiplicand[18:0] & {19{fraction[i]}};
      rows[i][i + 19] = ~(multiplicand[19] & fraction[i]);
      correction = correction - (row_t'(1) << (i + 19));
    end
    rows[12][12 +: 19] = addend[18:0];
    rows[12][31] = ~addend[19];
    correction = correction - (row_t'(1) << 31);
    rows[13] = correction;
    return rows;
  endfunction

  // Build the rows of t0 * 174763 + 2^19
  function automatic rows_t scale_rows(logic [18:0] value);
    rows_t rows;
    row_t correction;
    int shift;
    rows = '0;
    correction = row_t'(1) << 19;
    for (int i = 0; i < 10; i++) begin
      shift = (i == 0) ? 0 : 2 * i - 1;
      rows[i][shift +: 18] = value[17:0];
      rows[i][shift + 18] = ~value[18];
      correction = correction - (row_t'(1) << (shift + 18));
    end
    rows[10] = correction;
    return rows;
  endfunction

  // Carry-save trees
  rows_t tree_rows [TREE_COUNT];
  row_t tree_sum [TREE_COUNT];
  row_t tree_carry [TREE_COUNT];

  for (genvar tree = 0; tree < TREE_COUNT; tree++) begin : g_tree
    for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(TREE_ROWS, level);
      row_t node [COUNT];
      if (level == 0) begin : g_input
        for (genvar row = 0; row < COUNT; row++) begin : g_row
          assign node[row] = tree_rows[tree][row];
        end
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(TREE_ROWS, level - 1);
        localparam int ADDERS = PREVIOUS / 3;
        for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
          row_t x;
          row_t y;
          row_t z;
          row_t majority;
          assign x = g_level[level - 1].node[3 * adder];
          assign y = g_level[level - 1].node[3 * adder + 1];
          assign z = g_level[level - 1].node[3 * adder + 2];
          assign majority = (x & y) | (x & z) | (y & z);
          assign node[2 * adder] = x ^ y ^ z;
          assign node[2 * adder + 1] = {majority[TREE_WIDTH-2:0], 1'b0};
        end
        for (genvar row = 0; row < PREVIOUS - 3 * ADDERS; row++) begin : g_pass
          assign node[2 * ADDERS + row] = g_level[level - 1].node[3 * ADDERS + row];
        end
      end
    end
    assign tree_sum[tree] = g_level[TREE_LEVELS].node[0];
    assign tree_carry[tree] = g_level[TREE_LEVELS].node[1];
  end

  // Sideband carried beside the arithmetic
  logic [SIDE_STAGES-1:0][163:0] side;

  always_ff @(posedge clk) begin
    side <= {side[SIDE_STAGES-2:0], tap_zero_in[1:0], kernel_in};
  end

  assign kernel_out = side[SIDE_STAGES-1][161:0];
  assign history_zero_out = side[SIDE_STAGES-1][163:162];

  // Delay the newest tap by one round per tap age
  // Each stage is one slot, so the taps are right only while the clock runs in every slot of a firing.
  logic [47:0][15:0] history;

  always_ff @(posedge clk) begin
    history <= {history[46:0], sample_in};
  end

  // Zero the taps fetched before the firing
  logic signed [19:0] tap_a;
  logic signed [19:0] tap_b;
  logic signed [19:0] tap_c;
  logic signed [19:0] tap_d;

  assign tap_a = 20'(signed'(sample_in));
  assign tap_b = tap_zero_in[0] ? '0 : 20'(signed'(history[15]));
  assign tap_c = tap_zero_in[1] ? '0 : 20'(signed'(history[31]));
  assign tap_d = tap_zero_in[2] ? '0 : 20'(signed'(history[47]));

  // Stage 1: polynomial coefficients
  // Store the cubic coefficient in 19 bits and 3b in 18 bits, the widths of their ranges. The t0 step
  // doubles 3b into 6b.
  logic signed [19:0] cubic_next;
  logic signed [19:0] triple_next;
  logic signed [18:0] cubic_s1;
  logic signed [19:0] quadratic_s1;
  logic signed [19:0] linear_s1;
  logic signed [17:0] triple_s1;
  logic [4:0][11:0] fraction;

  assign cubic_next = tap_d - tap_a + (tap_b <<< 1) + tap_b - (tap_c <<< 1) - tap_c;
  assign triple_next = (tap_b <<< 1) + tap_b;

  always_ff @(posedge clk) begin
    cubic_s1 <= cubic_next[18:0];
    quadratic_s1 <= (tap_a <<< 1) + tap_a - (tap_b <<< 2) - (tap_b <<< 1) + (tap_c <<< 1) + tap_c;
    linear_s1 <= (tap_c <<< 2) + (tap_c <<< 1) - (tap_a <<< 1) - (tap_b <<< 1) - tap_b - tap_d;
    triple_s1 <= triple_next[17:0];
    fraction <= {fraction[3:0], frac_in};
  end

  // Stage 2: t2 tree
  logic [31:0] sum_s2;
  logic [31:0] carry_s2;
  logic [19:0] linear_s2;
  logic [17:0] triple_s2;

  assign tree_rows[0] = horner_rows(20'(cubic_s1), fraction[0], quadratic_s1);

  always_ff @(posedge clk) begin
    sum_s2 <= tree_sum[0][31:0];
    carry_s2 <= tree_carry[0][31:0];
    linear_s2 <= linear_s1;
    triple_s2 <= triple_s1;
  end

  // Stage 3: t2 carry-propagate add
  logic [31:0] total_s2;
  logic [19:0] t2_s3;
  logic [19:0] linear_s3;
  logic [17:0] triple_s3;

  assign total_s2 = sum_s2 + carry_s2;

  always_ff @(posedge clk) begin
    t2_s3 <= total_s2[31:12];
    linear_s3 <= linear_s2;
    triple_s3 <= triple_s2;
  end

  // Stage 4: t1 tree
  logic [31:0] sum_s4;
  logic [31:0] carry_s4;
  logic [17:0] triple_s4;

  assign tree_rows[1] = horner_rows(t2_s3, fraction[2], linear_s3);

  always_ff @(posedge clk) begin
    sum_s4 <= tree_sum[1][31:0];
    carry_s4 <= tree_carry[1][31:0];
    triple_s4 <= triple_s3;
  end

  // Stage 5: t1 carry-propagate add
  logic [31:0] total_s4;
  logic [19:0] t1_s5;
  logic [17:0] triple_s5;

  assign total_s4 = sum_s4 + carry_s4;

  always_ff @(posedge clk) begin
    t1_s5 <= total_s4[31:12];
    triple_s5 <= triple_s4;
  end

  // Stage 6: t0 tree
  logic [31:0] sum_s6;
  logic [31:0] carry_s6;

  assign tree_rows[2] = horner_rows(t1_s5, fraction[4], {triple_s5[17], triple_s5, 1'b0});

  always_ff @(posedge clk) begin
    sum_s6 <= tree_sum[2][31:0];
    carry_s6 <= tree_carry[2][31:0];
  end

  // Stage 7: t0 carry-propagate add
  logic [31:0] total_s6;
  logic [18:0] t0_s7;

  assign total_s6 = sum_s6 + carry_s6;

  always_ff @(posedge clk) begin
    t0_s7 <= total_s6[30:12];
  end

  // Stage 8: division by six as a product tree
  row_t sum_s8;
  row_t carry_s8;

  assign tree_rows[3] = scale_rows(t0_s7);

  always_ff @(posedge clk) begin
    sum_s8 <= tree_sum[3];
    carry_s8 <= tree_carry[3];
  end

  // Stage 9: carry-propagate add and saturation
  // The gain reaches 1.25 at F = 2048, so y needs 17 bits before it is saturated.
  row_t total_s8;
  logic [16:0] scaled;

  assign total_s8 = sum_s8 + carry_s8;
  assign scaled = total_s8[36:20];

  always_ff @(posedge clk) begin
    sample_out <= (scaled[16] != scaled[15]) ? {scaled[16], {15{~scaled[16]}}} : scaled[15:0];
  end

endmodule
