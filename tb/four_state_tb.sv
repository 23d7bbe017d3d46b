// Four-state reset testbench

package four_state_pkg;

  localparam int X_SHOWN = 3;

  typedef struct {
    string name;
    bit    data;
    int    first_known;
    int    x_edges;
    logic [127:0] last;
  } output_record;

  output_record records [$];
  int edge_count = 0;
  bit checking = 1'b0;

  // Record one output at a sampling point
  // An output counts as known from the first sample at which it has no X or Z bit. Once the
  // check window is open, every sample with an X or Z bit is an error.
  function automatic void observe(int index, string name, bit data, logic [127:0] value);
    bit known;
    if (index >= records.size())
      records.push_back('{name: name, data: data, first_known: -1, x_edges: 0, last: 'x});
    known = !$isunknown(value);
    records[index].last = value;
    if (known && records[index].first_known < 0)
      records[index].first_known = edge_count;
    if (!known && checking) begin
      if (records[index].x_edges < X_SHOWN)
        $display("four-state: edge %0d: %s output %s is %0h", edge_count, data ? "data" : "control",
                 name, value);
      records[index].x_edges++;
    end
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // Print the table of outputs and return the number that failed
  function automatic int report();
    int failed = 0;
    $display("four-state: %s%s%s%s%s", padded("output", 16), padded("kind", 9), padded("known from", 12),
             padded("X samples", 11), "last value");
    foreach (records[index]) begin
      string known_from;
      known_from = records[index].first_known < 0 ? "never" : $sformatf("edge %0d", records[index].first_known);
      $display("four-state: %s%s%s%s%0h", padded(records[index].name, 16),
               padded(records[index].data ? "data" : "control", 9), padded(known_from, 12),
               padded($sformatf("%0d", records[index].x_edges), 11), records[index].last);
      if (records[index].x_edges > 0 || records[index].first_known < 0)
        failed++;
    end
    return failed;
  endfunction

endpackage

// Clocks and the system reset
// clk runs at 709 ps and s_axi_aclk rises at every second rising edge of clk. Both resets are
// low for exactly 8 clk edges, which are 4 s_axi_aclk edges, and rise together.
module four_state_stimulus #(
  parameter int RESET_EDGES = 8,
  parameter int IDLE_CYCLES = 400
) (
  output logic clk,
  output logic s_axi_aclk,
  output logic rst_n,
  output logic s_axi_aresetn,
  output logic done
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLOCK_LOW = 355ps;
  localparam realtime CLOCK_HIGH = 354ps;
  localparam int REPORT_EVERY = 100;

  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    done = 1'b0;
    $display("four-state: reset low for %0d clk edges, then %0d idle cycles", RESET_EDGES, IDLE_CYCLES);
    for (int cycle = 1; cycle <= RESET_EDGES + IDLE_CYCLES; cycle++) begin
      #(CLOCK_LOW);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      four_state_pkg::edge_count = cycle;
      if (cycle == RESET_EDGES)
        four_state_pkg::checking = 1'b1;
      #(CLOCK_HIGH);
      clk = 1'b0;

      // Release both resets behind the last reset edge
      if (cycle == RESET_EDGES) begin
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        $display("four-state: reset released after edge %0d, outputs checked from its sample on", cycle);
      end
      if (cycle % REPORT_EVERY == 0)
        $display("four-state: edge %0d of %0d", cycle, RESET_EDGES + IDLE_CYCLES);
    end
    done = 1'b1;
  end

  // Give the verdict once the idle period is over
  always @(posedge done) begin
    int failed;
    #1ns;
    failed = four_state_pkg::report();
    if (four_state_pkg::records.size() == 0) begin
      $display("four-state: FAIL no output was sampled");
      $error("four-state outputs not sampled");
    end else if (failed > 0) begin
      $display("four-state: FAIL %0d outputs not known from edge %0d on", failed, RESET_EDGES);
      $error("four-state outputs unknown");
    end else begin
      $display("four-state: PASS %0d outputs known from edge %0d to edge %0d", four_state_pkg::records.size(),
               RESET_EDGES, RESET_EDGES + IDLE_CYCLES);
    end
    $finish;
  end

endmodule

// Partition harness
module four_state_partition_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        s_axi_aclk;
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        done;
  logic        load_done;
  logic [31:0] load_rdata;
  logic [15:0] smp_data;
  logic [3:0]  smp_tag;
  logic        smp_frame;
  logic        smp_valid;

  four_state_stimulus stimulus (.*);

  // Hold every other input at a constant
  awg_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (),
    .load_valid  (1'b0),
    .load_write  (1'b0),
    .load_addr   (14'd0),
    .load_wdata  (32'd0),
    .load_wstrb  (4'd0),
    .load_done   (load_done),
    .load_rdata  (load_rdata),
    .ctrl_enable (16'hFFFF),
    .fire_start  (1'b0),
    .fire_set    (3'd0),
    .fire_last   (12'd0),
    .smp_data    (smp_data),
    .smp_tag     (smp_tag),
    .smp_frame   (smp_frame),
    .smp_valid   (smp_valid)
  );

  // Sample the outputs in the middle of each cycle
  always @(negedge clk) begin
    four_state_pkg::observe(0, "load_done", 1'b0, load_done);
    four_state_pkg::observe(1, "smp_valid", 1'b0, smp_valid);
    four_state_pkg::observe(2, "smp_frame", 1'b0, smp_frame);
    four_state_pkg::observe(3, "smp_tag", 1'b0, smp_tag);
    four_state_pkg::observe(4, "load_rdata", 1'b1, load_rdata);
    four_state_pkg::observe(5, "smp_data", 1'b1, smp_data);
  end
endmodule

// Top harness
module four_state_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         s_axi_aclk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         done;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [127:0] tx_data;
  logic [31:0]  tx_tag;
  logic [7:0]   tx_frame;
  logic [7:0]   tx_valid;

  four_state_stimulus stimulus (.*);

  // Hold every other input at a constant, with the host idle
  awg_top dut (
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (1'b0),
    .scan_in       (83'd0),
    .scan_out      (),
    .trig_strobe   (1'b0),
    .trig_set      (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (20'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (20'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tx_data       (tx_data),
    .tx_tag        (tx_tag),
    .tx_frame      (tx_frame),
    .tx_valid      (tx_valid)
  );

  // Sample the outputs in the middle of each clk cycle
  always @(negedge clk) begin
    four_state_pkg::observe(0, "s_axi_awready", 1'b0, s_axi_awready);
    four_state_pkg::observe(1, "s_axi_wready", 1'b0, s_axi_wready);
    four_state_pkg::observe(2, "s_axi_bvalid", 1'b0, s_axi_bvalid);
    four_state_pkg::observe(3, "s_axi_bresp", 1'b0, s_axi_bresp);
    four_state_pkg::observe(4, "s_axi_arready", 1'b0, s_axi_arready);
    four_state_pkg::observe(5, "s_axi_rvalid", 1'b0, s_axi_rvalid);
    four_state_pkg::observe(6, "s_axi_rresp", 1'b0, s_axi_rresp);
    four_state_pkg::observe(7, "tx_valid", 1'b0, tx_valid);
    four_state_pkg::observe(8, "tx_frame", 1'b0, tx_frame);
    four_state_pkg::observe(9, "tx_tag", 1'b0, tx_tag);
    four_state_pkg::observe(10, "s_axi_rdata", 1'b1, s_axi_rdata);
    four_state_pkg::observe(11, "tx_data", 1'b1, tx_data);
  end
endmodule
