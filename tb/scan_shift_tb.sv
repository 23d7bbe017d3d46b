// Scan shift testbench

module scan_shift_check #(
  parameter int CHAINS = 10
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10ns;
  localparam int EXTRA_BITS = 64;
  localparam int REPORT_EVERY = 200;
  localparam int MISMATCHES_SHOWN = 4;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int longest = 0;
  int pattern_bits;
  int seed = 1;

  // Read the chain table
  // Each row is a chain index, its flop count and 1 where the chain inverts.
  task automatic read_chains();
    string path;
    int handle;
    int chain;
    int flops;
    int inverting;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan-shift: FAIL no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan-shift: FAIL cannot open %s", path);
    while ($fscanf(handle, "%d %d %d", chain, flops, inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || flops < 1)
        $fatal(1, "scan-shift: FAIL bad row %0d %0d %0d in %s", chain, flops, inverting, path);
      seen[chain] = 1'b1;
      length[chain] = flops;
      invert[chain] = inverting[0];
      longest = (flops > longest) ? flops : longest;
    end
    $fclose(handle);
    foreach (seen[chain])
      if (!seen[chain])
        $fatal(1, "scan-shift: FAIL chain %0d missing from %s", chain, path);
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    read_chains();
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    // Draw one pattern a chain, longer than the longest chain
    pattern_bits = longest + EXTRA_BITS;
    foreach (pattern[chain]) begin
      pattern[chain] = new[pattern_bits];
      foreach (pattern[chain, bit_index])
        pattern[chain][bit_index] = bit'($urandom_range(0, 1));
    end
    $display("scan-shift: %0d chains, longest %0d flops, %0d pattern bits, seed %0d, clock %0.1f ns",
             CHAINS, longest, pattern_bits, seed, PERIOD / 1ns);

    // Shift until the last pattern bit leaves the longest chain
    // The input changes and the outputs are sampled at the falling edge. After rising edge e the
    // last flop of a chain of length L holds pattern bit e - L.
    for (int edge_count = 0; edge_count < pattern_bits + longest; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (edge_count < pattern_bits) ? pattern[chain][edge_count] : 1'b0;
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = edge_count + 1 - length[chain];
        if (bit_index < 0 || bit_index >= pattern_bits)
          continue;
        expected = pattern[chain][bit_index] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < MISMATCHES_SHOWN)
            $display("scan-shift: chain %0d edge %0d bit %0d: scan_out %b, expected %b",
                     chain, edge_count + 1, bit_index, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
      if ((edge_count + 1) % REPORT_EVERY == 0)
        $display("scan-shift: edge %0d of %0d, %0d mismatches so far", edge_count + 1,
                 pattern_bits + longest, mismatches.sum());
    end

    // Report each failing chain and the verdict
    foreach (mismatches[chain])
      if (mismatches[chain] > 0)
        $display("scan-shift: chain %0d: %0d of %0d bits wrong (length %0d, %s)", chain,
                 mismatches[chain], pattern_bits, length[chain], invert[chain] ? "inverting" : "not inverting");
    if (mismatches.sum() > 0) begin
      $display("scan-shift: FAIL %0d bits wrong over %0d chains", mismatches.sum(), CHAINS);
      $error("scan shift mismatch");
    end else begin
      $display("scan-shift: PASS %0d chains, %0d bits through each, %0d bits compared",
               CHAINS, pattern_bits, CHAINS * pattern_bits);
    end
    $finish;
  end

endmodule

// Partition harness
module scan_shift_partition_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic       scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  scan_shift_check #(.CHAINS(10)) check (.*);

  // Hold every functional input low
  awg_partition dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .load_valid  (1'b0),
    .load_write  (1'b0),
    .load_addr   (14'd0),
    .load_wdata  (32'd0),
    .load_wstrb  (4'd0),
    .load_done   (),
    .load_rdata  (),
    .ctrl_enable (16'd0),
    .fire_start  (1'b0),
    .fire_set    (3'd0),
    .fire_last   (12'd0),
    .smp_data    (),
    .smp_tag     (),
    .smp_frame   (),
    .smp_valid   ()
  );
endmodule

// Top harness
module scan_shift_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        scan_en;
  logic [82:0] scan_in;
  logic [82:0] scan_out;

  scan_shift_check #(.CHAINS(83)) check (.*);

  // Shift both clock ports together and hold every functional input low
  awg_top dut (
    .clk           (clk),
    .s_axi_aclk    (clk),
    .rst_n         (1'b0),
    .s_axi_aresetn (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .trig_strobe   (1'b0),
    .trig_set      (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (20'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (20'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .tx_data       (),
    .tx_tag        (),
    .tx_frame      (),
    .tx_valid      ()
  );
endmodule
