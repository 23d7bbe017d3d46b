// Memory polynomial predistorter

module awg_predistorter #(
  parameter int PD_MEMORY_DEPTH = 3
) (
  input  logic         clk,
  input  logic [15:0]  sample_in,
  input  logic [161:0] kernel_in,
  input  logic [1:0]   history_zero_in,
  output logic [15:0]  sample_out
);

  localparam int SQUARE_TREE = 0;
  localparam int CUBE_TREE = 1;
  localparam int PRODUCT_TREE = 2;
  localparam int SUM_TREE = 11;
  localparam int TREE_COUNT = 12;
  localparam int TREE_ROWS = 19;
  localparam int TREE_WIDTH = 37;
  localparam int SIDE_STAGES = 4;
  localparam int LINE_STAGES = 16 * (PD_MEMORY_DEPTH - 1);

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

  // Build the rows of an 18-bit signed multiplicand times a 16-bit multiplier
  // Each row has its sign bit inverted, and the last row adds the constant that undoes it. A signed
  // multiplier subtracts its top row as the complement plus one.
  function automatic rows_t product_rows(logic [17:0] multiplicand, logic [15:0] multiplier, logic multiplier_signed);
    rows_t rows;
    row_t correction;
    rows = '0;
    correction = '0;
    for (int i = 0; i < 16; i++) begin
      if (multiplier_signed && i == 15) begin
        rows[i][i +: 17] = ~(multiplicand[16:0] & {17{multiplier[i]}});
        rows[i][i + 17] = multiplicand[17] & multiplier[i];
        correction = correction + (row_t'(1) << i) - (row_t'(1) << (i + 17));
      end else begin
        rows[i][i +: 17] = multiplicand[16:0] & {17{multiplier[i]}};
        rows[i][i + 17] = ~(multiplicand[17] & multiplier[i]);
        correction = correction - (row_t'(1) << (i + 17));
      end
    end
    rows[16] = correction;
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

  // Kernels and history flags carried to the products
  logic [SIDE_STAGES-1:0][163:0] side;
  logic [161:0] kernel_p4;
  logic [1:0] history_zero_p4;

  always_ff @(posedge clk) begin
    side <= {side[SIDE_STAGES-2:0], history_zero_in, kernel_in};
  end

  assign kernel_p4 = side[SIDE_STAGES-1][161:0];
  assign history_zero_p4 = side[SIDE_STAGES-1][163:162];

  // Stage 1: square tree
  logic [30:0] square_sum_p1;
  logic [30:0] square_carry_p1;
  logic [15:0] sample_p1;

  assign tree_rows[SQUARE_TREE] = product_rows(18'(signed'(sample_in)), sample_in, 1'b1);

  always_ff @(posedge clk) begin
    square_sum_p1 <= tree_sum[SQUARE_TREE][30:0];
    square_carry_p1 <= tree_carry[SQUARE_TREE][30:0];
    sample_p1 <= sample_in;
  end

  // Stage 2: x2 = (u * u) >>> 15
  logic [30:0] square_total_p1;
  logic [15:0] x2_p2;
  logic [15:0] sample_p2;

  assign square_total_p1 = square_sum_p1 + square_carry_p1;

  always_ff @(posedge clk) begin
    x2_p2 <= square_total_p1[30:15];
    sample_p2 <= sample_p1;
  end

  // Stage 3: cube tree
  logic [30:0] cube_sum_p3;
  logic [30:0] cube_carry_p3;
  logic [15:0] x2_p3;
  logic [15:0] sample_p3;

  assign tree_rows[CUBE_TREE] = product_rows(18'(signed'(sample_p2)), x2_p2, 1'b0);

  always_ff @(posedge clk) begin
    cube_sum_p3 <= tree_sum[CUBE_TREE][30:0];
    cube_carry_p3 <= tree_carry[CUBE_TREE][30:0];
    x2_p3 <= x2_p2;
    sample_p3 <= sample_p2;
  end

  // Stage 4: x3 = (x2 * u) >>> 15
  logic [30:0] cube_total_p3;
  logic [15:0] x1_p4;
  logic [15:0] x2_p4;
  logic [15:0] x3_p4;

  assign cube_total_p3 = cube_sum_p3 + cube_carry_p3;

  always_ff @(posedge clk) begin
    x1_p4 <= sample_p3;
    x2_p4 <= x2_p3;
    x3_p4 <= cube_total_p3[30:15];
  end

  // Delay the basis terms by one round per lag
  // As in the interpolator, each stage is one slot, so the lines rely on the clock running in every slot.
  logic [LINE_STAGES-1:0][47:0] basis_line;
  logic [PD_MEMORY_DEPTH-1:0][47:0] lag_basis;

  always_ff @(posedge clk) begin
    basis_line <= {basis_line[LINE_STAGES-2:0], x3_p4, x2_p4, x1_p4};
  end

  assign lag_basis[0] = {x3_p4, x2_p4, x1_p4};

  for (genvar lag = 1; lag < PD_MEMORY_DEPTH; lag++) begin : g_lag
    assign lag_basis[lag] = history_zero_p4[lag - 1] ? '0 : basis_line[16 * lag - 1];
  end

  // Stage 5: kernel product trees
  rows_t sum_rows;

  for (genvar product = 0; product < 9; product++) begin : g_product
    localparam int ORDER = product / 3 + 1;
    localparam int LAG = product % 3;
    localparam int SLOT = (ORDER - 1) * PD_MEMORY_DEPTH + LAG;
    if (LAG < PD_MEMORY_DEPTH) begin : g_used
      logic [15:0] basis;
      row_t sum_p5;
      row_t carry_p5;

      assign basis = lag_basis[LAG][16 * (ORDER - 1) +: 16];
      assign tree_rows[PRODUCT_TREE + product] = product_rows(kernel_p4[18 * product +: 18], basis, ORDER != 2);

      always_ff @(posedge clk) begin
        sum_p5 <= tree_sum[PRODUCT_TREE + product];
        carry_p5 <= tree_carry[PRODUCT_TREE + product];
      end

      assign sum_rows[2 * SLOT] = sum_p5;
      assign sum_rows[2 * SLOT + 1] = carry_p5;
    end else begin : g_unused
      assign tree_rows[PRODUCT_TREE + product] = '0;
    end
  end

  // Stage 6: product sum tree with the rounding input at half an output LSB
  // The tie net enters the tree as a row of its own. Tied high it rounds half up, and z has room for the
  // rounded sum, so the saturation needs no change.
  logic round_bit;
  row_t total_sum_p6;
  row_t total_carry_p6;

  awg_round_tie u_round_tie (
    .round_bit(round_bit)
  );

  assign sum_rows[6 * PD_MEMORY_DEPTH] = row_t'(round_bit) << 15;

  for (genvar row = 6 * PD_MEMORY_DEPTH + 1; row < TREE_ROWS; row++) begin : g_empty
    assign sum_rows[row] = '0;
  end

  assign tree_rows[SUM_TREE] = sum_rows;

  always_ff @(posedge clk) begin
    total_sum_p6 <= tree_sum[SUM_TREE];
    total_carry_p6 <= tree_carry[SUM_TREE];
  end

  // Stage 7: carry out of the dropped half
  logic [16:0] low_total_p6;
  logic low_carry_p7;
  logic [20:0] high_sum_p7;
  logic [20:0] high_carry_p7;

  assign low_total_p6 = {1'b0, total_sum_p6[15:0]} + {1'b0, total_carry_p6[15:0]};

  always_ff @(posedge clk) begin
    low_carry_p7 <= low_total_p6[16];
    high_sum_p7 <= total_sum_p6[36:16];
    high_carry_p7 <= total_carry_p6[36:16];
  end

  // Stage 8: z = S >>> 16
  logic [20:0] z_p8;

  always_ff @(posedge clk) begin
    z_p8 <= high_sum_p7 + high_carry_p7 + 21'(low_carry_p7);
  end

  // Stage 9: saturation
  logic overflow;

  assign overflow = (z_p8[20:15] != {6{z_p8[20]}});

  always_ff @(posedge clk) begin
    sample_out <= overflow ? {z_p8[20], {15{~z_p8[20]}}} : z_p8[15:0];
  end

endmodule
