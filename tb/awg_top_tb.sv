// Jinghu-AWG top-level testbench

module awg_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h4A484157;
  localparam logic [11:0] FIRE_LAST_RESET = 12'h3FF;
  localparam int TRIGGER_TO_PINS = 29;
  localparam int TRIGGER_TO_FRAME_END = 44;
  localparam int BUSY_AFTER_TRIGGER = 45;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 4;
  localparam int CASE_WORDS = 1 << 18;
  localparam int CASE_MAGIC = 32'h41574754;
  localparam int NULL_SET = 7;
  localparam int SCRATCH_SET = 6;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int AXI_TIMEOUT = 3000;

  // Ports
  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         trig_strobe = 1'b0;
  logic [2:0]   trig_set = 3'd0;
  logic         aw_valid = 1'b0;
  logic         w_valid = 1'b0;
  logic         ar_valid = 1'b0;
  logic         b_ready = 1'b0;
  logic         r_ready = 1'b0;
  logic [19:0]  s_axi_awaddr = '0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic [19:0]  s_axi_araddr = '0;
  wire          s_axi_awvalid = aw_valid & s_axi_aresetn;
  wire          s_axi_wvalid = w_valid & s_axi_aresetn;
  wire          s_axi_arvalid = ar_valid & s_axi_aresetn;
  wire          s_axi_bready = b_ready & s_axi_aresetn;
  wire          s_axi_rready = r_ready & s_axi_aresetn;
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
  logic [82:0]  scan_out;

  awg_top dut (
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (1'b0),
    .scan_in       (83'd0),
    .scan_out      (scan_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .trig_strobe   (trig_strobe),
    .trig_set      (trig_set),
    .tx_data       (tx_data),
    .tx_tag        (tx_tag),
    .tx_frame      (tx_frame),
    .tx_valid      (tx_valid)
  );

  // Run selection
  string  test_name = "";
  string  revision = "A0";
  bit     revision_a1 = 1'b0;
  int     seed = 1;
  real    period_ns = 0.709;
  longint watchdog_cycles = 200000;

  // Clocks
  // s_axi_aclk toggles on every rising edge of clk, so it rises on the even
  // edges and both clocks share the same time step at those edges.
  longint cycle = 0;
  realtime clk_high;
  realtime clk_low;

  initial begin : clock_generator
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    clk_high = (period_ps / 2) * 1ps;
    clk_low = (period_ps - period_ps / 2) * 1ps;
    forever begin
      #(clk_low);
      s_axi_aclk = ~s_axi_aclk;
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // Random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Errors and verdict
  int error_count = 0;
  string phase = "start";

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR edge %0d (%s): %s", cycle, phase, message);
    if (error_count == 40)
      $display("further errors are only counted");
  endfunction

  function automatic void start_phase(input string name);
    phase = name;
    $display("[edge %0d] %s: %s", cycle, test_name, name);
  endfunction

  // Core-side probes
  // The sign-off keeps its bench outside the design, because it also runs it on netlists and on
  // flattened RTL, where these names do not exist. The probes and the checks on them are
  // therefore built only with CORE_PROBES defined.
`ifdef CORE_PROBES
  localparam bit CORE_PROBES_ON = 1'b1;
  wire        probe_act = dut.u_registers.act;
  wire        probe_rst_n = dut.u_registers.rst_n;
  wire        probe_write = dut.u_registers.request_write;
  wire [19:2] probe_address = dut.u_registers.request_address;
  wire        probe_memory = dut.u_registers.load_valid;
  wire [2:0]  probe_partition = dut.u_registers.load_partition;
  wire        probe_register = dut.u_registers.register_window;
  wire [7:0]  probe_partition_load = dut.partition_load_valid;
`else
  localparam bit CORE_PROBES_ON = 1'b0;
  wire        probe_act = 1'b0;
  wire        probe_rst_n = 1'b0;
  wire        probe_write = 1'b0;
  wire [19:2] probe_address = '0;
  wire        probe_memory = 1'b0;
  wire [2:0]  probe_partition = '0;
  wire        probe_register = 1'b0;
  wire [7:0]  probe_partition_load = '0;
`endif

  // DR-5 assertion: one core-side action per host transfer
  // A write is a transfer from the edge that has taken both its address and its data, a read
  // from the edge that takes its address. The core side acts on it at the edge at which the
  // registers, out of reset, see a new request toggle. A transfer answered OKAY or DECERR must
  // have had exactly one action, of the kind its answer names. One answered SLVERR, or dropped
  // by an AXI reset, may have had none, because a reset can cut it off before or after the core
  // side saw it. A write of which a core reset finds only the address or only the data taken
  // must have none and be answered SLVERR. Every memory action must reach exactly one partition
  // as a load request two edges later, unless a core reset clears the distribution first.
  typedef struct {
    bit          address_taken;
    bit          data_taken;
    bit          open;
    logic [19:2] address;
    longint      accepted;
    int          actions;
    bit          mapped;
    bit          split;
  } transfer_t;

  transfer_t  dr5_write = '{default: '0};
  transfer_t  dr5_read = '{default: '0};
  bit         dr5_core_reset_seen = 1'b0;
  bit         dr5_axi_reset_seen = 1'b0;
  bit         dr5_armed = 1'b0;
  bit         slave_in_reset = 1'b0;
  int         dr5_transfers = 0;
  int         dr5_actions = 0;
  int         dr5_cut = 0;
  int         dr5_cut_unseen = 0;
  int         dr5_split = 0;
  int         dr5_loads = 0;
  logic [7:0] load_expect_s1 = '0;
  logic [7:0] load_expect_s2 = '0;

  function automatic string transfer_text(input transfer_t t, input bit write);
    return $sformatf("%s of %h accepted at edge %0d", write ? string'("write") : string'("read"), {t.address, 2'b00},
                     t.accepted);
  endfunction

  function automatic void dr5_act(inout transfer_t t, input bit write);
    dr5_actions++;
    if (!t.open) begin
      report_error($sformatf("DR-5 assertion: core-side %s of %h with no host transfer waiting for it",
                             write ? string'("write") : string'("read"), {probe_address, 2'b00}));
      return;
    end
    t.actions++;
    if (t.split)
      report_error($sformatf("DR-5 assertion: core-side action for the %s, which a core reset split",
                             transfer_text(t, write)));
    if (t.actions > 1)
      report_error($sformatf("DR-5 assertion: second core-side action for the %s", transfer_text(t, write)));
    if (probe_address !== t.address)
      report_error($sformatf("DR-5 assertion: core-side action on %h for the %s", {probe_address, 2'b00},
                             transfer_text(t, write)));
    t.mapped = probe_memory === 1'b1 || probe_register === 1'b1;
  endfunction

  function automatic void dr5_answer(inout transfer_t t, input bit write, input logic [1:0] resp);
    if (!t.open)
      return;
    if (t.split && resp !== SLVERR)
      report_error($sformatf("DR-5 assertion: %s, which a core reset split, answered %b", transfer_text(t, write),
                             resp));
    if (t.split)
      dr5_split++;
    if (resp === SLVERR) begin
      dr5_cut++;
      if (t.actions == 0)
        dr5_cut_unseen++;
    end else if (t.actions == 0) begin
      report_error($sformatf("DR-5 assertion: %s answered %b with no core-side action", transfer_text(t, write),
                             resp));
    end else if (t.mapped != (resp === OKAY)) begin
      report_error($sformatf("DR-5 assertion: %s answered %b, but the core side took it as %s", transfer_text(t, write),
                             resp, t.mapped ? string'("mapped") : string'("unmapped")));
    end
    t = '{default: '0};
  endfunction

  function automatic void dr5_drop(inout transfer_t t);
    if (t.open) begin
      dr5_cut++;
      if (t.actions == 0)
        dr5_cut_unseen++;
    end
    t = '{default: '0};
  endfunction

  function automatic void dr5_axi_edge();
    if (s_axi_bvalid === 1'b1 && s_axi_bready)
      dr5_answer(dr5_write, 1'b1, s_axi_bresp);
    if (s_axi_rvalid === 1'b1 && s_axi_rready)
      dr5_answer(dr5_read, 1'b0, s_axi_rresp);
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      if (dr5_write.address_taken)
        report_error("DR-5 assertion: a second write address was taken before the write was answered");
      dr5_write.address_taken = 1'b1;
      dr5_write.address = s_axi_awaddr[19:2];
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      if (dr5_write.data_taken)
        report_error("DR-5 assertion: second write data was taken before the write was answered");
      dr5_write.data_taken = 1'b1;
    end
    if (dr5_write.address_taken && dr5_write.data_taken && !dr5_write.open) begin
      dr5_write.open = 1'b1;
      dr5_write.accepted = cycle;
      dr5_transfers++;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      if (dr5_read.open)
        report_error("DR-5 assertion: a second read was taken before the first was answered");
      dr5_read = '{default: '0};
      dr5_read.open = 1'b1;
      dr5_read.address = s_axi_araddr[19:2];
      dr5_read.accepted = cycle;
      dr5_transfers++;
    end
    // The slave clears every register at an edge at which its registered reset is low.
    if (slave_in_reset) begin
      dr5_drop(dr5_write);
      dr5_drop(dr5_read);
      dr5_axi_reset_seen = 1'b1;
    end
    slave_in_reset = s_axi_aresetn !== 1'b1;
  endfunction

  always @(posedge clk) begin : dr5_monitor
    if (dr5_armed) begin
      if (probe_partition_load !== load_expect_s2)
        report_error($sformatf("DR-5 assertion: partition load requests %b, expected %b", probe_partition_load,
                               load_expect_s2));
      if (probe_act === 1'b1 && probe_rst_n === 1'b1) begin
        if (probe_write === 1'b1)
          dr5_act(dr5_write, 1'b1);
        else
          dr5_act(dr5_read, 1'b0);
      end
    end
    if (dr5_armed && probe_partition_load !== 8'd0)
      dr5_loads++;
    load_expect_s2 = probe_rst_n === 1'b1 ? load_expect_s1 : 8'd0;
    load_expect_s1 = probe_rst_n === 1'b1 && probe_memory === 1'b1 ? 8'd1 << probe_partition : 8'd0;
    if (!cycle[0] && CORE_PROBES_ON)
      dr5_axi_edge();
    if (probe_rst_n === 1'b0) begin
      dr5_core_reset_seen = 1'b1;
      if (dr5_write.address_taken != dr5_write.data_taken)
        dr5_write.split = 1'b1;
    end
    dr5_armed = CORE_PROBES_ON && dr5_core_reset_seen && dr5_axi_reset_seen;
  end

  function automatic void dr5_report();
    string still_open;
    if (!CORE_PROBES_ON) begin
      $display("DR-5: not checked, the bench was built without CORE_PROBES");
      return;
    end
    still_open = dr5_write.open || dr5_read.open ? string'(", one still open") : string'("");
    $display("DR-5: %0d host transfers, %0d core-side actions, %0d partition load requests", dr5_transfers,
             dr5_actions, dr5_loads);
    $display("DR-5: %0d transfers cut off by a reset, %0d of them before the core side saw them, %0d writes split%s",
             dr5_cut, dr5_cut_unseen, dr5_split, still_open);
  endfunction

  // Bad input of the DR-5 assertion
  // +inject=double_action forces the registers' request high for one cycle after the sixth
  // action, which gives that transfer a second action.
  localparam int INJECT_AFTER_ACTIONS = 6;

  initial begin : inject
    string name;
    if ($value$plusargs("inject=%s", name)) begin
      if (name != "double_action") begin
        report_error($sformatf("unknown +inject=%s", name));
      end else if (!CORE_PROBES_ON) begin
        report_error("+inject=double_action needs a bench built with CORE_PROBES");
      end else begin
        wait (dr5_actions == INJECT_AFTER_ACTIONS);
        @(negedge clk);
        $display("[edge %0d] inject: core-side request forced high for one cycle", cycle);
`ifdef CORE_PROBES
        force dut.u_registers.act = 1'b1;
        @(negedge clk);
        release dut.u_registers.act;
`endif
      end
    end
  end

  // Figures of the sustained workload
  bit     print_figures = 1'b0;
  longint latency_max = -1;
  longint latency_min = NEVER;
  real    rate_min_msps = 1.0e9;

  task automatic finish_bench();
    if (print_figures) begin
      $display("FIGURE channel_rate_msps %0.3f", rate_min_msps);
      $display("FIGURE trigger_latency_cycles %0d", latency_max);
      $display("FIGURE trigger_latency_spread_cycles %0d", latency_max - latency_min);
    end
    dr5_report();
    $display("%s: %0d edges, %0d errors", test_name, cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s found %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    repeat (watchdog_cycles) @(posedge clk);
    report_error($sformatf("watchdog expired after %0d edges", watchdog_cycles));
    finish_bench();
  end

  // Case files
  logic [31:0] case_words [CASE_WORDS];
  bit          case_loaded = 1'b0;
  int          case_load_count;
  int          case_load_base;
  int          case_directory;
  int          case_limit_base;
  int          case_enable_base;

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/top_", name, revision_a1 ? string'("_a1") : string'(""), ".hex"};
    case_words[0] = 32'd0;
    $readmemh(path, case_words);
    if (case_words[0] !== CASE_MAGIC) begin
      report_error($sformatf("case file %s is missing or has no header", path));
      finish_bench();
    end
    case_load_count = int'(case_words[1]);
    case_load_base = int'(case_words[2]);
    case_directory = int'(case_words[3]);
    case_limit_base = int'(case_words[4]);
    case_enable_base = int'(case_words[5]);
    case_loaded = 1'b1;
    $display("case %s: %0d host writes, %0d words", path, case_load_count, case_words[6]);
  endtask

  function automatic int case_limit(input int set);
    if (!case_loaded)
      return -1;
    return int'($signed(case_words[case_limit_base + set]));
  endfunction

  function automatic logic [127:0] case_enables();
    logic [127:0] mask;
    for (int r = 0; r < 4; r++)
      mask[32*r +: 32] = case_words[case_enable_base + r];
    return mask;
  endfunction

  // Expected sample of one channel in round n, before the enable
  function automatic bit case_sample(input int set, input int channel, input int n, output logic [15:0] value);
    int entry;
    int low;
    int high;
    value = 16'd0;
    if (!case_loaded)
      return 1'b0;
    entry = case_directory + 3 * (128 * set + channel);
    if (!case_words[entry][31] || n > case_limit(set))
      return 1'b0;
    low = int'(case_words[entry + 1]);
    high = int'(case_words[entry + 2]);
    if (n >= low && n <= high)
      value = case_words[int'(case_words[entry][30:0]) + n - low][15:0];
    return 1'b1;
  endfunction

  // Core reset and firing history
  typedef struct {
    longint       trigger;
    longint       launch;
    longint       kill;
    int           set;
    int           last_low;
    int           last_high;
    logic [127:0] enable;
    logic [127:0] enable_either;
    bit           check_data;
  } firing_t;

  firing_t firings [$];
  longint  reset_first [$];
  longint  reset_last [$];
  bit      core_low = 1'b0;
  bit      stream_on = 1'b0;
  longint  stream_from = NEVER;
  bit      firing_data_known = 1'b1;
  bit      measure_firings = 1'b0;
  int      open_length_firings = 0;

  // Register model
  logic [11:0] fire_last_value = FIRE_LAST_RESET;
  logic [11:0] fire_last_other = FIRE_LAST_RESET;
  bit          fire_last_ambiguous = 1'b0;
  logic [31:0] enable_value [4] = '{default: 32'hFFFF_FFFF};
  logic [31:0] enable_other [4] = '{default: 32'hFFFF_FFFF};
  bit          enable_ambiguous [4] = '{default: 1'b0};
  logic [11:0] fire_last_before_reset = FIRE_LAST_RESET;
  logic [31:0] enable_before_reset [4] = '{default: 32'hFFFF_FFFF};
  longint      register_reset_edge = -1;

  // A register write still open at a decision may or may not have landed.
  bit          fire_last_pending = 1'b0;
  logic [11:0] fire_last_pending_value = 12'd0;
  bit          enable_pending [4] = '{default: 1'b0};
  logic [31:0] enable_pending_value [4] = '{default: 32'd0};

  function automatic logic [127:0] enable_mask(output logic [127:0] either);
    logic [127:0] mask;
    for (int r = 0; r < 4; r++) begin
      mask[32*r +: 32] = enable_value[r];
      either[32*r +: 32] = enable_ambiguous[r] ? (enable_value[r] ^ enable_other[r]) : 32'd0;
      if (enable_pending[r])
        either[32*r +: 32] |= enable_value[r] ^ enable_pending_value[r];
    end
    return mask;
  endfunction

  function automatic void fire_last_range(output int low, output int high);
    low = int'(fire_last_value);
    high = low;
    if (fire_last_ambiguous) begin
      if (int'(fire_last_other) < low)
        low = int'(fire_last_other);
      if (int'(fire_last_other) > high)
        high = int'(fire_last_other);
    end
    if (fire_last_pending) begin
      if (int'(fire_last_pending_value) < low)
        low = int'(fire_last_pending_value);
      if (int'(fire_last_pending_value) > high)
        high = int'(fire_last_pending_value);
    end
  endfunction

  function automatic int newest_launched(input longint at_edge);
    for (int i = firings.size() - 1; i >= 0; i--)
      if (firings[i].launch <= at_edge)
        return i;
    return -1;
  endfunction

  function automatic int newest_decided(input longint at_edge);
    for (int i = firings.size() - 1; i >= 0; i--)
      if (firings[i].trigger + 1 <= at_edge)
        return i;
    return -1;
  endfunction

  // Values busy can hold after the given edge: bit 0 for low, bit 1 for high
  function automatic logic [1:0] busy_values(input longint at_edge);
    int i;
    longint clear_low;
    longint clear_high;
    i = newest_decided(at_edge);
    if (i < 0)
      return 2'b01;
    clear_low = firings[i].trigger + BUSY_AFTER_TRIGGER + 16 * firings[i].last_low;
    clear_high = firings[i].trigger + BUSY_AFTER_TRIGGER + 16 * firings[i].last_high;
    if (firings[i].kill < clear_low)
      clear_low = firings[i].kill;
    if (firings[i].kill < clear_high)
      clear_high = firings[i].kill;
    if (at_edge < clear_low)
      return 2'b10;
    if (at_edge >= clear_high)
      return 2'b01;
    return 2'b11;
  endfunction

  function automatic bit core_reset_inside(input longint first, input longint last);
    for (int i = reset_first.size() - 1; i >= 0; i--) begin
      if (reset_first[i] > first && reset_last[i] < last)
        return 1'b1;
      if (reset_last[i] < first)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_between(input longint first, input longint last);
    for (int i = reset_first.size() - 1; i >= 0; i--) begin
      if (reset_first[i] <= last && reset_last[i] >= first)
        return 1'b1;
      if (reset_last[i] < first)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  // FIRE_COUNT after the given edge
  function automatic logic [15:0] fire_count_at(input longint at_edge);
    longint cleared;
    int count;
    cleared = -1;
    for (int i = reset_first.size() - 1; i >= 0; i--) begin
      if (reset_first[i] <= at_edge - 1) begin
        cleared = (reset_last[i] < at_edge - 1) ? reset_last[i] : at_edge - 1;
        break;
      end
    end
    count = 0;
    for (int i = firings.size() - 1; i >= 0; i--) begin
      if (firings[i].trigger + 1 <= cleared)
        break;
      if (firings[i].trigger + 1 <= at_edge)
        count++;
    end
    return 16'(count);
  endfunction

  function automatic bit stream_busy_after(input longint at_edge);
    int i;
    i = newest_decided(at_edge);
    if (i < 0)
      return 1'b0;
    return busy_values(at_edge) != 2'b01;
  endfunction

  // Stream checker
  // The tx pins seen at edge e were launched at edge e - 1. A firing whose
  // trigger is sampled at edge T launches slot 0 of round 0 at T + 29 and is
  // cut by the next firing's launch or by the first edge after a core reset
  // is sampled.
  longint samples_checked = 0;
  longint data_checked = 0;
  longint data_nonzero = 0;

  function automatic void check_streams(input longint at_edge);
    int i;
    bit active;
    int slot;
    int round;
    logic        expect_valid;
    logic [3:0]  expect_tag;
    logic        expect_frame;
    logic [15:0] expect_data;
    logic [15:0] table_data;
    bit          data_either;
    bit          data_free;
    int channel;
    active = 1'b0;
    slot = 0;
    round = 0;
    i = newest_launched(at_edge);
    if (i >= 0 && at_edge < firings[i].kill) begin
      if (firings[i].last_low != firings[i].last_high
          && at_edge == firings[i].launch + 16 * (firings[i].last_low + 1)) begin
        if (tx_valid[0] === 1'b1)
          firings[i].last_low = firings[i].last_high;
        else
          firings[i].last_high = firings[i].last_low;
      end
      if (at_edge < firings[i].launch + 16 * (firings[i].last_high + 1)) begin
        active = 1'b1;
        slot = int'((at_edge - firings[i].launch) % 16);
        round = int'((at_edge - firings[i].launch) / 16);
      end
    end
    for (int p = 0; p < 8; p++) begin
      expect_valid = active;
      expect_tag = active ? 4'(slot) : 4'd0;
      expect_frame = active && slot == 0;
      expect_data = 16'd0;
      data_either = 1'b0;
      data_free = 1'b0;
      if (active) begin
        channel = 16 * p + slot;
        if (firings[i].enable[channel] || firings[i].enable_either[channel]) begin
          if (!firings[i].check_data) begin
            data_free = 1'b1;
          end else if (!case_sample(firings[i].set, channel, round, table_data)) begin
            report_error($sformatf("no expected data for set %0d channel %0d round %0d",
                                   firings[i].set, channel, round));
            data_free = 1'b1;
          end else begin
            expect_data = table_data;
            data_either = firings[i].enable_either[channel];
          end
        end
      end
      if (expect_valid) begin
        samples_checked++;
        if (!data_free)
          data_checked++;
        if (!data_free && expect_data != 16'd0)
          data_nonzero++;
      end
      if (tx_valid[p] !== expect_valid || tx_tag[4*p +: 4] !== expect_tag || tx_frame[p] !== expect_frame
          || (!data_free && tx_data[16*p +: 16] !== expect_data
              && !(data_either && tx_data[16*p +: 16] === 16'd0))) begin
        report_error($sformatf("stream %0d launched at edge %0d: got valid %b tag %0d frame %b data %h, expected valid %b tag %0d frame %b data %h%s (round %0d)",
                               p, at_edge, tx_valid[p], tx_tag[4*p +: 4], tx_frame[p], tx_data[16*p +: 16],
                               expect_valid, expect_tag, expect_frame, expect_data,
                               data_free ? string'(" (any data)") : string'(""), round));
      end
    end
  endfunction

  // Latency and rate measurement
  // Each measured firing starts from an idle stream. The latency is taken from
  // the pins: the first frame flag after the trigger, followed by tags 0 to 15.
  typedef struct {
    longint trigger;
    int     last;
    bit     open;
    longint first_valid [8];
    int     expected_tag [8];
    bit     latency_done [8];
    longint last_valid [8];
    int     count [128];
  } measure_t;

  measure_t measure;
  int measured_firings = 0;

  function automatic void measure_start(input longint trigger, input int last);
    measure.trigger = trigger;
    measure.last = last;
    measure.open = 1'b1;
    for (int p = 0; p < 8; p++) begin
      measure.first_valid[p] = -1;
      measure.expected_tag[p] = 0;
      measure.latency_done[p] = 1'b0;
      measure.last_valid[p] = -1;
    end
    for (int c = 0; c < 128; c++)
      measure.count[c] = 0;
  endfunction

  function automatic void measure_edge(input longint at_edge);
    longint latency;
    longint window;
    real rate;
    bit all_done;
    if (!measure.open || at_edge <= measure.trigger)
      return;
    all_done = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (tx_valid[p] === 1'b1) begin
        if (measure.first_valid[p] < 0 && tx_frame[p] === 1'b1 && tx_tag[4*p +: 4] === 4'd0)
          measure.first_valid[p] = at_edge;
        if (measure.first_valid[p] >= 0) begin
          measure.count[16 * p + int'(tx_tag[4*p +: 4])]++;
          measure.last_valid[p] = at_edge;
          if (!measure.latency_done[p]) begin
            if (int'(tx_tag[4*p +: 4]) != measure.expected_tag[p]) begin
              report_error($sformatf("stream %0d: first frame has tag %0d where %0d was due",
                                     p, tx_tag[4*p +: 4], measure.expected_tag[p]));
              measure.latency_done[p] = 1'b1;
            end else if (measure.expected_tag[p] == 15) begin
              latency = at_edge - measure.trigger;
              measure.latency_done[p] = 1'b1;
              if (latency > latency_max)
                latency_max = latency;
              if (latency < latency_min)
                latency_min = latency;
              if (latency != TRIGGER_TO_FRAME_END)
                report_error($sformatf("stream %0d: trigger to end of first frame took %0d edges", p, latency));
            end else begin
              measure.expected_tag[p]++;
            end
          end
        end
      end
      if (measure.first_valid[p] < 0 || tx_valid[p] === 1'b1)
        all_done = 1'b0;
    end
    if (all_done) begin
      measure.open = 1'b0;
      measured_firings++;
      for (int p = 0; p < 8; p++) begin
        window = measure.last_valid[p] - measure.first_valid[p] + 1;
        for (int c = 0; c < 16; c++) begin
          rate = measure.count[16 * p + c] * 1000.0 / (window * period_ns);
          if (rate < rate_min_msps)
            rate_min_msps = rate;
          if (measure.count[16 * p + c] != measure.last + 1)
            report_error($sformatf("channel %0d sent %0d samples in a firing of %0d rounds",
                                   16 * p + c, measure.count[16 * p + c], measure.last + 1));
        end
      end
    end
  endfunction

  // AXI protocol monitor state
  bit          axi_monitor_on = 1'b1;
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;
  bit          b_hold = 1'b0;
  bit          r_hold = 1'b0;
  logic [1:0]  b_hold_resp = 2'd0;
  logic [1:0]  r_hold_resp = 2'd0;
  logic [31:0] r_hold_data = 32'd0;
  logic [63:0] core_low_history = '0;
  logic [15:0] axi_low_history = '0;
  longint      axi_last_low_edge = 0;

  function automatic void check_axi_edge();
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    if (axi_low_history[1]) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        report_error($sformatf("AXI outputs not idle in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    if (s_axi_aresetn !== 1'b1) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      return;
    end
    if (axi_low_history[1])
      return;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      report_error("AXI handshake output is unknown");
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
      report_error("BRESP is unknown");
    // Unwritten memory reads back unknown in a four-state simulator, so the
    // read data is judged by the read checks, which know what was written.
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
      report_error("RRESP is unknown");
    aw_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
    w_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
    // core_ready is low from the edge after the one that samples rst_n low until the edge after
    // the one that samples it high, so no channel may be taken two edges after a low sample.
    if ((aw_handshake || w_handshake || ar_handshake) && core_low_history[1])
      report_error("AXI request accepted while the core reset is asserted");
    if (s_axi_bvalid === 1'b1 && !(aw_count > b_count && w_count > b_count))
      report_error("BVALID with no write waiting for it");
    if (s_axi_rvalid === 1'b1 && !(ar_count > r_count))
      report_error("RVALID with no read waiting for it");
    if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_resp))
      report_error("B channel changed before its handshake");
    if (r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_hold_resp || s_axi_rdata !== r_hold_data))
      report_error("R channel changed before its handshake");
    if (aw_handshake)
      aw_count++;
    if (w_handshake)
      w_count++;
    if (ar_handshake)
      ar_count++;
    if (s_axi_bvalid === 1'b1 && s_axi_bready)
      b_count++;
    if (s_axi_rvalid === 1'b1 && s_axi_rready)
      r_count++;
    b_hold = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_hold = s_axi_rvalid === 1'b1 && !s_axi_rready;
    b_hold_resp = s_axi_bresp;
    r_hold_resp = s_axi_rresp;
    r_hold_data = s_axi_rdata;
  endfunction

  // Trigger register
  // A0 takes every strobe. A1 takes one only when busy and the register
  // itself were both low after the edge before, in reset too, so a strobe
  // that a reset ignores can still hold off the next one. The gate test plans
  // its triggers with the model's verdict, which this rule must match.
  bit trigger_taken = 1'b0;
  bit trigger_verdict [longint];

  function automatic bit trigger_takes();
    logic [1:0] busy;
    if (trig_strobe !== 1'b1)
      return 1'b0;
    if (!revision_a1)
      return 1'b1;
    if (trigger_taken)
      return 1'b0;
    busy = busy_values(cycle - 1);
    if (busy == 2'b11)
      report_error("testbench: busy before this trigger can be either value, so its A1 verdict is open");
    return busy == 2'b01;
  endfunction

  // Edge monitor
  // One block handles every edge so that the stream, the AXI channels, the
  // reset and the trigger are judged in a fixed order.
  always @(posedge clk) begin
    firing_t f;
    logic [127:0] either;
    bit taken;
    bit accepted;
    if (stream_on && cycle - 1 >= stream_from)
      check_streams(cycle - 1);
    if (stream_on)
      measure_edge(cycle - 1);
    if (!cycle[0] && axi_monitor_on)
      check_axi_edge();
    taken = trigger_takes();
    if (trigger_verdict.exists(cycle)) begin
      accepted = taken && rst_n === 1'b1;
      if (accepted != trigger_verdict[cycle]) begin
        report_error($sformatf("testbench: its %s rule %s the trigger, the model %s it", revision,
                               accepted ? string'("accepts") : string'("ignores"),
                               trigger_verdict[cycle] ? string'("accepts") : string'("ignores")));
        taken = trigger_verdict[cycle] || (taken && rst_n !== 1'b1);
      end
      trigger_verdict.delete(cycle);
    end
    trigger_taken = taken;
    if (rst_n !== 1'b1) begin
      if (!core_low) begin
        core_low = 1'b1;
        reset_first.push_back(cycle);
        reset_last.push_back(cycle);
        for (int i = firings.size() - 1; i >= 0 && firings[i].kill > cycle + 1; i--)
          if (firings[i].kill > cycle + 1)
            firings[i].kill = cycle + 1;
        fire_last_before_reset = fire_last_value;
        for (int r = 0; r < 4; r++)
          enable_before_reset[r] = enable_value[r];
        register_reset_edge = cycle + 1;
        if (!stream_on) begin
          stream_on = 1'b1;
          stream_from = cycle + 1;
        end
      end
      reset_last[reset_last.size() - 1] = cycle;
      fire_last_value = FIRE_LAST_RESET;
      fire_last_ambiguous = 1'b0;
      for (int r = 0; r < 4; r++) begin
        enable_value[r] = 32'hFFFF_FFFF;
        enable_ambiguous[r] = 1'b0;
      end
    end else begin
      core_low = 1'b0;
      if (taken && stream_on) begin
        f.trigger = cycle;
        f.launch = cycle + TRIGGER_TO_PINS;
        f.kill = NEVER;
        f.set = int'(trig_set);
        fire_last_range(f.last_low, f.last_high);
        if (f.last_low != f.last_high)
          open_length_firings++;
        f.enable = enable_mask(either);
        f.enable_either = either;
        f.check_data = firing_data_known;
        if (measure_firings) begin
          if (measure.open)
            report_error("testbench fired while the previous firing was still measured");
          measure_start(cycle, f.last_low);
        end
        firings.push_back(f);
      end
    end
  end

  always @(posedge clk) begin
    core_low_history <= {core_low_history[62:0], rst_n !== 1'b1};
    if (!cycle[0]) begin
      axi_low_history <= {axi_low_history[14:0], s_axi_aresetn !== 1'b1};
      if (s_axi_aresetn !== 1'b1)
        axi_last_low_edge <= cycle;
    end
    cycle <= cycle + 1;
  end

  // AXI master
  typedef struct {
    logic [1:0]  resp;
    logic [31:0] data;
    bit          aborted;
    longint      first;
    longint      accept;
    longint      respond;
  } axi_result_t;

  int axi_delay_max = 3;
  bit write_channel_taken = 1'b0;
  bit read_channel_taken = 1'b0;

  function automatic int axi_delay(input bit fast);
    if (fast || axi_delay_max == 0 || chance(50))
      return 0;
    return random_range(1, axi_delay_max);
  endfunction

  // Extra AXI edges before WVALID, for writes that a reset splits
  int w_hold = 0;

  // Threads drive the DUT's inputs at the falling edge of clk. A thread that
  // wakes on a rising edge reads the values sampled there, but a write it
  // made at that edge could reach the DUT's flops of the same edge.
  task automatic axi_write(input logic [19:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit fast, output axi_result_t result);
    int aw_wait;
    int w_wait;
    int b_wait;
    longint aw_edge;
    longint w_edge;
    bit aborted;
    int waited;
    while (write_channel_taken)
      @(posedge s_axi_aclk);
    write_channel_taken = 1'b1;
    aw_wait = axi_delay(fast);
    w_wait = axi_delay(fast) + w_hold;
    b_wait = axi_delay(fast);
    aw_edge = -1;
    w_edge = -1;
    aborted = 1'b0;
    result.resp = 2'bxx;
    result.data = 32'd0;
    result.respond = -1;
    @(posedge s_axi_aclk);
    fork
      begin
        repeat (aw_wait) begin
          @(posedge s_axi_aclk);
          if (s_axi_aresetn !== 1'b1)
            aborted = 1'b1;
        end
        @(negedge clk);
        aw_valid = !aborted;
        s_axi_awaddr = address;
        while (!aborted) begin
          @(posedge s_axi_aclk);
          if (s_axi_aresetn !== 1'b1) begin
            aborted = 1'b1;
            break;
          end
          if (s_axi_awready === 1'b1) begin
            aw_edge = cycle;
            break;
          end
        end
        @(negedge clk);
        aw_valid = 1'b0;
      end
      begin
        repeat (w_wait) begin
          @(posedge s_axi_aclk);
          if (s_axi_aresetn !== 1'b1)
            aborted = 1'b1;
        end
        @(negedge clk);
        w_valid = !aborted;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        while (!aborted) begin
          @(posedge s_axi_aclk);
          if (s_axi_aresetn !== 1'b1) begin
            aborted = 1'b1;
            break;
          end
          if (s_axi_wready === 1'b1) begin
            w_edge = cycle;
            break;
          end
        end
        @(negedge clk);
        w_valid = 1'b0;
      end
    join
    result.accept = aw_edge > w_edge ? aw_edge : w_edge;
    result.first = (aw_edge < 0 || (w_edge >= 0 && w_edge < aw_edge)) ? w_edge : aw_edge;
    if (!aborted) begin
      b_ready = b_wait == 0;
      waited = 0;
      forever begin
        @(posedge s_axi_aclk);
        if (s_axi_aresetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (s_axi_bvalid === 1'b1 && result.respond < 0)
          result.respond = cycle;
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          result.resp = s_axi_bresp;
          break;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          report_error($sformatf("write to %h got no response", address));
          finish_bench();
        end
        if (waited >= b_wait) begin
          @(negedge clk);
          b_ready = 1'b1;
        end
      end
      @(negedge clk);
      b_ready = 1'b0;
    end
    result.aborted = aborted;
    write_channel_taken = 1'b0;
  endtask

  task automatic axi_read(input logic [19:0] address, input bit fast, output axi_result_t result);
    int ar_wait;
    int r_wait;
    longint ar_edge;
    bit aborted;
    int waited;
    while (read_channel_taken)
      @(posedge s_axi_aclk);
    read_channel_taken = 1'b1;
    ar_wait = axi_delay(fast);
    r_wait = axi_delay(fast);
    ar_edge = -1;
    aborted = 1'b0;
    result.resp = 2'bxx;
    result.data = 32'd0;
    result.respond = -1;
    @(posedge s_axi_aclk);
    repeat (ar_wait) begin
      @(posedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1)
        aborted = 1'b1;
    end
    @(negedge clk);
    ar_valid = !aborted;
    s_axi_araddr = address;
    while (!aborted) begin
      @(posedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_arready === 1'b1) begin
        ar_edge = cycle;
        break;
      end
    end
    @(negedge clk);
    ar_valid = 1'b0;
    result.accept = ar_edge;
    result.first = ar_edge;
    if (!aborted) begin
      r_ready = r_wait == 0;
      waited = 0;
      forever begin
        @(posedge s_axi_aclk);
        if (s_axi_aresetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (s_axi_rvalid === 1'b1 && result.respond < 0)
          result.respond = cycle;
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          result.resp = s_axi_rresp;
          result.data = s_axi_rdata;
          break;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          report_error($sformatf("read of %h got no response", address));
          finish_bench();
        end
        if (waited >= r_wait) begin
          @(negedge clk);
          r_ready = 1'b1;
        end
      end
      @(negedge clk);
      r_ready = 1'b0;
    end
    result.aborted = aborted;
    read_channel_taken = 1'b0;
  endtask

  // Address map
  typedef enum int {REGION_SAMPLE, REGION_COEFFICIENT, REGION_REGISTER, REGION_NONE} region_t;

  function automatic region_t region_of(input logic [19:0] address);
    if (!address[19]) begin
      if (!address[15])
        return REGION_SAMPLE;
      if (address[15:12] == 4'h8)
        return REGION_COEFFICIENT;
      return REGION_NONE;
    end
    if (address[18:8] == 11'd0 && address[7:5] == 3'd0)
      return REGION_REGISTER;
    return REGION_NONE;
  endfunction

  function automatic logic [19:0] sample_address(input int p, input int channel, input int index);
    return 20'((p << 16) | (channel << 11) | ((index >> 1) << 2));
  endfunction

  function automatic logic [19:0] coefficient_address(input int p, input int set, input int channel, input int j);
    return 20'((p << 16) | 32'h8000 | (set << 9) | (channel << 5) | (j << 2));
  endfunction

  function automatic logic [19:0] register_address(input int index);
    return 20'(32'h80000 + 4 * index);
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    return merged;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] known);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[8*b +: 8] = {8{known[b]}};
    return mask;
  endfunction

  // Memory model
  // A word whose last write was cut off holds one of two values until a read
  // tells which.
  typedef struct {
    logic [31:0] value;
    logic [3:0]  known;
    logic [31:0] other;
    logic [3:0]  other_known;
    bit          ambiguous;
  } word_t;

  word_t memory_model [int];

  function automatic word_t memory_word(input logic [19:0] address);
    word_t w;
    int key;
    key = int'(address[19:2]);
    if (memory_model.exists(key))
      return memory_model[key];
    w.value = 32'd0;
    w.known = 4'd0;
    w.other = 32'd0;
    w.other_known = 4'd0;
    w.ambiguous = 1'b0;
    return w;
  endfunction

  function automatic void memory_written(input logic [19:0] address, input logic [31:0] data,
                                         input logic [3:0] strobe, input bit certain);
    word_t w;
    w = memory_word(address);
    if (certain) begin
      w.value = merge_bytes(w.value, data, strobe);
      w.known |= strobe;
      if (w.ambiguous) begin
        w.other = merge_bytes(w.other, data, strobe);
        w.other_known |= strobe;
        if (strobe == 4'hF)
          w.ambiguous = 1'b0;
      end
    end else if (w.ambiguous) begin
      w.known = 4'd0;
      w.ambiguous = 1'b0;
    end else begin
      w.other = merge_bytes(w.value, data, strobe);
      w.other_known = w.known | strobe;
      w.ambiguous = 1'b1;
    end
    memory_model[int'(address[19:2])] = w;
  endfunction

  function automatic void memory_read(input logic [19:0] address, input logic [31:0] data);
    word_t w;
    logic [31:0] mask;
    logic [31:0] other_mask;
    w = memory_word(address);
    mask = byte_mask(w.known);
    other_mask = byte_mask(w.other_known);
    if ((data & mask) === (w.value & mask)) begin
      if (w.ambiguous) begin
        w.ambiguous = 1'b0;
        memory_model[int'(address[19:2])] = w;
      end
    end else if (w.ambiguous && (data & other_mask) === (w.other & other_mask)) begin
      w.value = w.other;
      w.known = w.other_known;
      w.ambiguous = 1'b0;
      memory_model[int'(address[19:2])] = w;
    end else begin
      report_error($sformatf("read of %h returned %h, expected %h (bytes %b)%s", address, data, w.value, w.known,
                             w.ambiguous ? $sformatf(" or %h", w.other) : string'("")));
    end
  endfunction

  // Register checks
  function automatic void register_written(input int index, input logic [31:0] data, input logic [3:0] strobe,
                                           input bit certain);
    logic [31:0] merged;
    if (index == 2) begin
      merged = merge_bytes({20'd0, fire_last_value}, data, strobe);
      if (certain) begin
        fire_last_value = merged[11:0];
        fire_last_ambiguous = 1'b0;
      end else begin
        fire_last_other = merged[11:0];
        fire_last_ambiguous = merged[11:0] != fire_last_value;
      end
    end else if (index >= 4) begin
      merged = merge_bytes(enable_value[index - 4], data, strobe);
      if (certain) begin
        enable_value[index - 4] = merged;
        enable_ambiguous[index - 4] = 1'b0;
      end else begin
        enable_other[index - 4] = merged;
        enable_ambiguous[index - 4] = merged != enable_value[index - 4];
      end
    end
  endfunction

  function automatic void register_read(input int index, input logic [31:0] data, input longint first,
                                        input longint last);
    logic [1:0] busy_seen;
    bit found;
    bit reset_inside;
    reset_inside = register_reset_edge >= first && register_reset_edge <= last;
    case (index)
      0: begin
        if (data !== ID_VALUE)
          report_error($sformatf("ID read %h", data));
      end
      1: begin
        busy_seen = 2'b00;
        for (longint e = first; e <= last; e++)
          busy_seen |= busy_values(e);
        if (data[31:1] !== 31'd0 || !busy_seen[int'(data[0])])
          report_error($sformatf("STATUS read %h over edges %0d..%0d, playing could be %s", data, first, last,
                                 busy_seen == 2'b11 ? string'("0 or 1") : busy_seen == 2'b10 ? string'("1") : string'("0")));
      end
      2: begin
        if (data[31:12] !== 20'd0
            || !(data[11:0] === fire_last_value
                 || (fire_last_ambiguous && data[11:0] === fire_last_other)
                 || (reset_inside && data[11:0] === fire_last_before_reset))) begin
          report_error($sformatf("FIRE_LAST read %h, expected %h%s", data, fire_last_value,
                                 fire_last_ambiguous ? $sformatf(" or %h", fire_last_other) : string'("")));
        end else if (fire_last_ambiguous && !reset_inside) begin
          fire_last_value = data[11:0];
          fire_last_ambiguous = 1'b0;
        end
      end
      3: begin
        found = 1'b0;
        for (longint e = first; e <= last; e++)
          if (data[15:0] === fire_count_at(e))
            found = 1'b1;
        if (data[31:16] !== 16'd0 || !found)
          report_error($sformatf("FIRE_COUNT read %h over edges %0d..%0d, expected %h to %h", data, first, last,
                                 fire_count_at(first), fire_count_at(last)));
      end
      default: begin
        if (!(data === enable_value[index - 4]
              || (enable_ambiguous[index - 4] && data === enable_other[index - 4])
              || (reset_inside && data === enable_before_reset[index - 4]))) begin
          report_error($sformatf("CHANNEL_ENABLE%0d read %h, expected %h%s", index - 4, data, enable_value[index - 4],
                                 enable_ambiguous[index - 4] ? $sformatf(" or %h", enable_other[index - 4]) : string'("")));
        end else if (enable_ambiguous[index - 4] && !reset_inside) begin
          enable_value[index - 4] = data;
          enable_ambiguous[index - 4] = 1'b0;
        end
      end
    endcase
  endfunction

  function automatic bit register_writable(input int index);
    return index == 2 || index >= 4;
  endfunction

  // Response rules
  // A core reset sampled from two edges before the first handshake of the
  // request up to its response may turn the response into SLVERR. A write
  // counts from its address or its data, whichever the slave took first.
  // Without such a reset the response is exact.
  function automatic bit response_ok(input logic [19:0] address, input bit write, input axi_result_t result,
                                     output bit overlap);
    logic [1:0] expected;
    expected = region_of(address) == REGION_NONE ? DECERR : OKAY;
    overlap = core_reset_between(result.first - 2, result.respond);
    // A write whose two halves a whole core reset separates was outstanding through it.
    if (write && result.first >= 0 && core_reset_inside(result.first, result.accept)) begin
      expected = SLVERR;
      overlap = 1'b0;
    end
    if (result.resp === expected || (overlap && result.resp === SLVERR))
      return 1'b1;
    report_error($sformatf("%s %h answered %b, expected %b%s (taken at edges %0d to %0d, answered at %0d, last core reset %0d to %0d)",
                           write ? string'("write to") : string'("read of"), address, result.resp, expected,
                           overlap ? string'(" or SLVERR") : string'(""), result.first, result.accept, result.respond,
                           reset_first.size() == 0 ? -1 : reset_first[reset_first.size() - 1],
                           reset_last.size() == 0 ? -1 : reset_last[reset_last.size() - 1]));
    return 1'b0;
  endfunction

  // Host accesses with their checks
  int host_writes = 0;
  int host_reads = 0;

  task automatic host_write(input logic [19:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input bit fast = 1'b0, output axi_result_t result);
    bit overlap;
    region_t region;
    int index;
    region = region_of(address);
    index = int'(address[4:2]);
    if (region == REGION_REGISTER && index == 2) begin
      fire_last_pending = 1'b1;
      fire_last_pending_value = merge_bytes({20'd0, fire_last_value}, data, strobe);
    end
    if (region == REGION_REGISTER && index >= 4) begin
      enable_pending[index - 4] = 1'b1;
      enable_pending_value[index - 4] = merge_bytes(enable_value[index - 4], data, strobe);
    end
    axi_write(address, data, strobe, fast, result);
    host_writes++;
    if (region == REGION_REGISTER && index == 2)
      fire_last_pending = 1'b0;
    if (region == REGION_REGISTER && index >= 4)
      enable_pending[index - 4] = 1'b0;
    if (result.aborted) begin
      if (region == REGION_SAMPLE || region == REGION_COEFFICIENT)
        memory_written(address, data, strobe, 1'b0);
      else if (region == REGION_REGISTER && register_writable(index))
        register_written(index, data, strobe, 1'b0);
      return;
    end
    void'(response_ok(address, 1'b1, result, overlap));
    case (region)
      REGION_SAMPLE, REGION_COEFFICIENT: memory_written(address, data, strobe, result.resp === OKAY);
      REGION_REGISTER: if (result.resp === OKAY) register_written(index, data, strobe, !overlap);
      default: ;
    endcase
  endtask

  task automatic host_read(input logic [19:0] address, input bit fast = 1'b0, output axi_result_t result);
    bit overlap;
    region_t region;
    region = region_of(address);
    axi_read(address, fast, result);
    host_reads++;
    if (result.aborted)
      return;
    if (!response_ok(address, 1'b0, result, overlap) || result.resp !== OKAY)
      return;
    case (region)
      REGION_SAMPLE, REGION_COEFFICIENT: memory_read(address, result.data);
      REGION_REGISTER: register_read(int'(address[4:2]), result.data, result.accept, result.respond);
      default: ;
    endcase
  endtask

  task automatic write_word(input logic [19:0] address, input logic [31:0] data, input bit fast = 1'b0);
    axi_result_t result;
    host_write(address, data, 4'hF, fast, result);
  endtask

  task automatic read_word(input logic [19:0] address, input bit fast = 1'b0);
    axi_result_t result;
    host_read(address, fast, result);
  endtask

  task automatic check_registers(input bit fast = 1'b0);
    for (int r = 0; r < 8; r++)
      read_word(register_address(r), fast);
  endtask

  // Writes and reads until a cut-off word is known again
  task automatic settle_word(input logic [19:0] address);
    word_t w;
    region_t region;
    region = region_of(address);
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (region == REGION_REGISTER) begin
        if (!(fire_last_ambiguous || enable_ambiguous[0] || enable_ambiguous[1] || enable_ambiguous[2]
              || enable_ambiguous[3]))
          return;
      end else begin
        w = memory_word(address);
        if (!w.ambiguous)
          return;
      end
      read_word(address, 1'b1);
    end
  endtask

  task automatic settle_registers();
    for (int r = 2; r < 8; r++)
      if (r != 3)
        settle_word(register_address(r));
  endtask

  // Case loading
  task automatic load_groups(input int groups, input bit fast = 1'b1);
    int count;
    logic [31:0] entry;
    count = 0;
    for (int i = 0; i < case_load_count; i++) begin
      entry = case_words[case_load_base + 2 * i];
      if (groups >> int'(entry[31:28]) & 1) begin
        write_word(entry[19:0], case_words[case_load_base + 2 * i + 1], fast);
        count++;
      end
    end
    $display("[edge %0d] loaded %0d words", cycle, count);
  endtask

  // Four-state simulators see an unwritten kernel times a zero tap as
  // unknown, so there the zero set loads its kernels as well.
  logic four_state_probe;

  function automatic bit four_state();
    return $isunknown(four_state_probe);
  endfunction

  task automatic load_null_set();
    load_groups(four_state() ? 32'h6 : 32'h2);
  endtask

  task automatic write_enables(input logic [127:0] mask, input bit fast = 1'b1);
    for (int r = 0; r < 4; r++)
      write_word(register_address(4 + r), mask[32*r +: 32], fast);
  endtask

  task automatic write_fire_last(input int last, input bit fast = 1'b1);
    write_word(register_address(2), 32'(last), fast);
  endtask

  // Resets
  // Assert a reset for the given number of sampling edges of its clock.
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int length);
    @(posedge s_axi_aclk);
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (length) @(posedge s_axi_aclk);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic power_up();
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_MIN) @(posedge s_axi_aclk);
        @(negedge clk);
        s_axi_aresetn = 1'b1;
      end
    join
  endtask

  // Trigger driver
  // Triggers are planned by the edge that samples the strobe. While the
  // strobe is low the set lines carry noise that must be ignored.
  int     trigger_plan [longint];
  bit     trigger_noise = 1'b1;

  always @(posedge clk) begin
    if (trigger_plan.exists(cycle + 1)) begin
      trig_strobe <= 1'b1;
      trig_set <= 3'(trigger_plan[cycle + 1]);
      trigger_plan.delete(cycle + 1);
    end else begin
      trig_strobe <= 1'b0;
      if (trigger_noise)
        trig_set <= 3'(random32());
    end
  end

  function automatic void plan_trigger(input longint at_edge, input int set);
    if (at_edge < cycle + 2)
      report_error($sformatf("testbench planned a trigger for edge %0d too late", at_edge));
    trigger_plan[at_edge] = set;
  endfunction

  // Fire at the given edge (or as soon as possible) and return one edge after
  // the strobe was sampled, once the decision is taken.
  task automatic fire_at(input longint at_edge, input int set, input int length = 1);
    if (at_edge < cycle + 2)
      at_edge = cycle + 2;
    for (int i = 0; i < length; i++)
      plan_trigger(at_edge + i, set);
    while (cycle < at_edge + length)
      @(posedge clk);
  endtask

  task automatic fire(input int set, input int length = 1);
    fire_at(cycle + 2, set, length);
  endtask

  task automatic wait_idle(input int extra = 0);
    while (trigger_plan.size() != 0 || stream_busy_after(cycle + 1)
           || (firings.size() != 0 && cycle < firings[firings.size() - 1].launch))
      @(posedge clk);
    repeat (extra) @(posedge clk);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Test: host load and readback
  task automatic test_host();
    logic [19:0] addresses [$];
    logic [19:0] address;
    logic [31:0] data;
    axi_result_t result;
    int p;
    start_phase("register reset values");
    power_up();
    check_registers(1'b1);
    check_registers(1'b0);

    start_phase("read-only registers");
    for (int i = 0; i < 12; i++) begin
      address = register_address(i % 3 == 0 ? 0 : i % 3 == 1 ? 1 : 3) | 20'(random_range(0, 3));
      host_write(address, random32(), 4'(random_range(1, 15)), 1'b0, result);
      read_word(address);
    end
    check_registers();

    start_phase("read-write registers");
    for (int i = 0; i < 30; i++) begin
      address = register_address(i % 5 == 0 ? 2 : random_range(4, 7)) | 20'(random_range(0, 3));
      host_write(address, random32(), chance(50) ? 4'hF : 4'(random_range(0, 15)), 1'b0, result);
      read_word((address & 20'hFFFFC) | 20'(random_range(0, 3)));
    end
    check_registers();

    start_phase("unmapped addresses");
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: address = 20'h80020 + 20'(4 * random_range(0, 55));
        1: address = 20'h80100 + 20'(4 * random_range(0, 130000));
        2: address = 20'((random_range(0, 7) << 16) | 32'h9000 | (4 * random_range(0, 7167)));
        default: address = 20'(32'h80000 + (random_range(1, 16383) << 5));
      endcase
      address |= 20'(random_range(0, 3));
      if (chance(50))
        host_write(address, random32(), 4'hF, 1'b0, result);
      else
        read_word(address);
    end
    check_registers();

    start_phase("sample words");
    for (int i = 0; i < 40; i++) begin
      address = sample_address(random_range(0, 7), random_range(0, 15), 2 * random_range(0, 511));
      addresses.push_back(address);
      write_word(address | 20'(random_range(0, 3)), random32());
    end
    for (int i = 0; i < 16; i++) begin
      address = addresses[random_range(0, addresses.size() - 1)];
      host_write(address, random32(), 4'(random_range(1, 14)), 1'b0, result);
    end
    addresses.shuffle();
    foreach (addresses[i])
      read_word(addresses[i] | 20'(random_range(0, 3)));

    start_phase("coefficient words");
    addresses.delete();
    for (int i = 0; i < 40; i++) begin
      address = coefficient_address(random_range(0, 7), random_range(0, 7), random_range(0, 15), i % 8);
      addresses.push_back(address);
      write_word(address | 20'(random_range(0, 3)), random32());
    end
    for (int i = 0; i < 16; i++) begin
      address = addresses[random_range(0, addresses.size() - 1)];
      host_write(address, random32(), 4'(random_range(1, 14)), 1'b0, result);
    end
    addresses.shuffle();
    foreach (addresses[i])
      read_word(addresses[i]);

    start_phase("neighbouring words");
    // Words that differ in one address bit each hold their own data.
    addresses.delete();
    p = random_range(0, 7);
    address = sample_address(p, random_range(0, 15), 2 * random_range(0, 511));
    addresses.push_back(address);
    for (int b = 2; b < 19; b++)
      if (b != 15)
        addresses.push_back(address ^ 20'(1 << b));
    address = coefficient_address(p, random_range(0, 7), random_range(0, 15), random_range(0, 7));
    addresses.push_back(address);
    for (int b = 2; b < 19; b++)
      if (b < 12 || b > 15)
        addresses.push_back(address ^ 20'(1 << b));
    foreach (addresses[i])
      write_word(addresses[i], random32(), 1'b1);
    foreach (addresses[i])
      read_word(addresses[i], 1'b1);

    start_phase("one word in every channel");
    // Use one index in all channels, so a channel that lands on its SRAM partner reads back the wrong word.
    addresses.delete();
    address = sample_address(0, 0, 2 * random_range(0, 511));
    for (int q = 0; q < 8; q++)
      for (int channel = 0; channel < 16; channel++)
        addresses.push_back(address | sample_address(q, channel, 0));
    foreach (addresses[i])
      write_word(addresses[i], random32(), 1'b1);
    foreach (addresses[i])
      read_word(addresses[i], 1'b1);

    start_phase("decode aliases");
    // Writes just outside the map must not land on the words they alias.
    addresses.delete();
    for (int i = 0; i < 6; i++) begin
      p = random_range(0, 7);
      address = sample_address(p, random_range(0, 15), 2 * random_range(0, 511));
      addresses.push_back(address);
      write_word(address, random32());
      address = coefficient_address(p, random_range(0, 7), random_range(0, 15), random_range(0, 7));
      addresses.push_back(address);
      write_word(address, random32());
    end
    foreach (addresses[i]) begin
      if (addresses[i][15])
        host_write(addresses[i] | 20'h1000, random32(), 4'hF, 1'b0, result);
      else
        host_write(addresses[i] | 20'h9000, random32(), 4'hF, 1'b0, result);
      host_write(20'h80100 | 20'(addresses[i][15:0]), random32(), 4'hF, 1'b0, result);
    end
    host_write(20'h80028, random32(), 4'hF, 1'b0, result);
    host_write(20'h80030, random32(), 4'hF, 1'b0, result);
    foreach (addresses[i])
      read_word(addresses[i]);
    check_registers();

    start_phase("reads and writes together");
    addresses.delete();
    for (int i = 0; i < 24; i++)
      addresses.push_back(chance(50) ? sample_address(random_range(0, 7), random_range(0, 15), 2 * random_range(0, 511))
                                     : coefficient_address(random_range(0, 7), random_range(0, 7), random_range(0, 15),
                                                           random_range(0, 7)));
    for (int i = 12; i < 24; i++)
      write_word(addresses[i], random32(), 1'b1);
    fork
      begin
        for (int i = 0; i < 40; i++)
          write_word(addresses[i % 12], random32());
      end
      begin
        for (int i = 0; i < 40; i++) begin
          if (i % 5 == 4)
            read_word(register_address(random_range(0, 7)));
          else
            read_word(addresses[12 + i % 12]);
        end
      end
    join
    foreach (addresses[i])
      read_word(addresses[i]);

    start_phase("write and read of one word at once");
    for (int i = 0; i < 8; i++) begin
      address = i % 2 == 0 ? sample_address(random_range(0, 7), random_range(0, 15), 2 * random_range(0, 511))
                           : coefficient_address(random_range(0, 7), random_range(0, 7), random_range(0, 15),
                                                 random_range(0, 7));
      if (i == 6)
        address = register_address(4 + random_range(0, 3));
      write_word(address, random32(), 1'b1);
      data = random32();
      collide(address, data);
    end
    check_registers();
  endtask

  // A write and a read of the same word presented in one cycle to an idle
  // slave: the write goes first, so the read returns the new value.
  task automatic collide(input logic [19:0] address, input logic [31:0] data);
    axi_result_t write_result;
    axi_result_t read_result;
    bit overlap;
    wait_edges(8);
    fork
      axi_write(address, data, 4'hF, 1'b1, write_result);
      axi_read(address, 1'b1, read_result);
    join
    host_writes++;
    host_reads++;
    void'(response_ok(address, 1'b1, write_result, overlap));
    void'(response_ok(address, 1'b0, read_result, overlap));
    if (write_result.accept != read_result.accept)
      report_error("the idle slave did not take AW, W and AR in one cycle");
    if (read_result.data !== data)
      report_error($sformatf("read beside a write of %h returned %h, the write must go first", address,
                             read_result.data));
    if (region_of(address) == REGION_REGISTER)
      register_written(int'(address[4:2]), data, 4'hF, 1'b1);
    else
      memory_written(address, data, 4'hF, 1'b1);
  endtask

  // Test: back-to-back reads of distinct data
  // Reads follow each other as fast as the slave takes them while a firing
  // occupies the lane, so core-side completions fall in both phases of the
  // AXI clock.
  task automatic read_stream(input logic [19:0] addresses [$], input int ready_percent);
    logic [19:0] pending [$];
    longint accepted [$];
    int issued;
    int answered;
    while (read_channel_taken)
      @(posedge s_axi_aclk);
    read_channel_taken = 1'b1;
    issued = 0;
    answered = 0;
    @(posedge s_axi_aclk);
    fork
      begin
        while (issued < addresses.size()) begin
          @(negedge clk);
          ar_valid = 1'b1;
          s_axi_araddr = addresses[issued];
          @(posedge s_axi_aclk);
          while (s_axi_arready !== 1'b1)
            @(posedge s_axi_aclk);
          pending.push_back(addresses[issued]);
          accepted.push_back(cycle);
          issued++;
          if (chance(30) || issued == addresses.size()) begin
            @(negedge clk);
            ar_valid = 1'b0;
            repeat (random_range(0, 3)) @(posedge s_axi_aclk);
          end
        end
      end
      begin
        int waited;
        waited = 0;
        while (answered < addresses.size()) begin
          @(negedge clk);
          r_ready = chance(ready_percent);
          @(posedge s_axi_aclk);
          waited++;
          if (waited > AXI_TIMEOUT) begin
            report_error("back-to-back reads stopped answering");
            finish_bench();
          end
          if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
            axi_result_t result;
            bit overlap;
            logic [19:0] address;
            waited = 0;
            if (pending.size() == 0) begin
              report_error("read data arrived before any read was accepted");
            end else begin
              address = pending.pop_front();
              result.resp = s_axi_rresp;
              result.data = s_axi_rdata;
              result.accept = accepted.pop_front();
              result.first = result.accept;
              result.respond = cycle;
              result.aborted = 1'b0;
              host_reads++;
              if (response_ok(address, 1'b0, result, overlap) && result.resp === OKAY) begin
                if (region_of(address) == REGION_REGISTER)
                  register_read(int'(address[4:2]), result.data, result.accept, result.respond);
                else
                  memory_read(address, result.data);
              end
            end
            answered++;
          end
        end
        @(negedge clk);
        r_ready = 1'b0;
      end
    join
    read_channel_taken = 1'b0;
  endtask

  task automatic test_reads();
    logic [19:0] addresses [$];
    logic [19:0] order [$];
    logic [19:0] address;
    start_phase("distinct words");
    power_up();
    write_enables(128'd0);
    for (int i = 0; i < 40; i++) begin
      case (i % 3)
        0: address = sample_address(i % 8, random_range(0, 15), 2 * random_range(0, 511));
        1: address = coefficient_address((i + 3) % 8, random_range(0, 7), random_range(0, 15), random_range(0, 7));
        default: address = sample_address(7 - i % 8, random_range(0, 15), 2 * random_range(0, 511));
      endcase
      addresses.push_back(address);
      write_word(address, 32'hA500_0000 | 32'(i << 8) | 32'(random_range(0, 255)), 1'b1);
    end
    write_fire_last(400);
    addresses.push_back(register_address(0));
    addresses.push_back(register_address(2));
    addresses.push_back(register_address(5));

    start_phase("reads back to back, idle lane");
    for (int pass = 0; pass < 2; pass++) begin
      order = addresses;
      order.shuffle();
      read_stream(order, pass == 0 ? 100 : 60);
    end

    start_phase("reads back to back, lane playing");
    fire(random_range(0, 7));
    wait_edges(40);
    for (int pass = 0; pass < 4; pass++) begin
      order = addresses;
      order.shuffle();
      read_stream(order, pass % 2 == 0 ? 100 : 50);
    end

    start_phase("single reads with random waits");
    axi_delay_max = 4;
    for (int i = 0; i < 50; i++)
      read_word(addresses[random_range(0, addresses.size() - 1)]);
    wait_idle();
    check_registers();
  endtask

  // Firing traffic
  // Scratch words are those that no checked firing reads: samples of channels
  // that the case never enables, the reserved coefficient words 6 and 7, and
  // the scratch coefficient set.
  logic [127:0] case_mask = '0;

  function automatic logic [19:0] scratch_address();
    int p;
    int channel;
    p = random_range(0, 7);
    case (random_range(0, 3))
      0: begin
        channel = random_range(0, 15);
        for (int attempt = 0; attempt < 16 && case_mask[16 * p + channel]; attempt++)
          channel = (channel + 1) % 16;
        if (!case_mask[16 * p + channel])
          return sample_address(p, channel, 2 * random_range(0, 511));
        return coefficient_address(p, SCRATCH_SET, random_range(0, 15), random_range(0, 7));
      end
      1: return coefficient_address(p, random_range(0, 7), random_range(0, 15), random_range(6, 7));
      2: return coefficient_address(p, SCRATCH_SET, random_range(0, 15), random_range(0, 7));
      default: return register_address(chance(50) ? 1 : 3);
    endcase
  endfunction

  bit traffic_stop = 1'b0;

  task automatic scratch_traffic(input int percent_writes);
    logic [19:0] address;
    axi_result_t result;
    while (!traffic_stop) begin
      address = scratch_address();
      if (address[19] || !chance(percent_writes))
        host_read(address, 1'b0, result);
      else
        host_write(address, random32(), chance(70) ? 4'hF : 4'(random_range(1, 14)), 1'b0, result);
    end
  endtask

  function automatic int usable_sets(output int sets [$]);
    sets.delete();
    for (int s = 0; s < 8; s++)
      if (s != NULL_SET && s != SCRATCH_SET && case_limit(s) >= 0)
        sets.push_back(s);
    return sets.size();
  endfunction

  task automatic random_firings(input int count, input int restart_percent, input bit vary_enables);
    int sets [$];
    int set;
    int last;
    logic [127:0] mask;
    void'(usable_sets(sets));
    for (int i = 0; i < count; i++) begin
      set = sets[random_range(0, sets.size() - 1)];
      last = chance(25) ? case_limit(set) : random_range(0, case_limit(set) < 12 ? case_limit(set) : 12);
      if (!chance(restart_percent) || firings.size() == 0) begin
        wait_idle(random_range(0, 12));
        if (vary_enables && chance(30)) begin
          mask = case_mask;
          for (int c = 0; c < 128; c++)
            if (chance(25))
              mask[c] = 1'b0;
          write_enables(mask, 1'b0);
        end
      end else begin
        wait_edges(random_range(1, 60));
      end
      if (int'(fire_last_value) != last || fire_last_ambiguous)
        write_fire_last(last, 1'b0);
      fire(set);
    end
    wait_idle();
  endtask

  // Test: firings with delays, fractions and kernels in every partition
  task automatic test_firing();
    int sets [$];
    load_case("firing");
    case_mask = case_enables();
    start_phase("load");
    power_up();
    load_groups(32'h1);
    write_enables(case_mask);
    void'(usable_sets(sets));

    start_phase("one full firing of each set");
    foreach (sets[i]) begin
      write_fire_last(case_limit(sets[i]));
      fire(sets[i]);
      wait_idle(4);
    end
    check_registers();

    start_phase("random firings with host traffic");
    traffic_stop = 1'b0;
    fork
      begin
        random_firings(40, 30, 1'b1);
        traffic_stop = 1'b1;
      end
      scratch_traffic(60);
    join
    check_registers();

    start_phase("reserved words of playing channels");
    write_fire_last(case_limit(sets[0]));
    write_enables(case_mask);
    fire(sets[0]);
    wait_edges(30);
    for (int i = 0; i < 20; i++)
      write_word(coefficient_address(random_range(0, 7), sets[0], random_range(0, 15), random_range(6, 7)), random32());
    wait_idle();
    check_registers();

    start_phase("resets during firings");
    for (int i = 0; i < 4; i++) begin
      write_fire_last(case_limit(sets[i % sets.size()]));
      fire(sets[i % sets.size()]);
      wait_edges(random_range(10, 200));
      if (i % 2 == 0) begin
        core_reset(CORE_RESET_MIN + i);
        write_enables(case_mask);
      end else begin
        axi_reset(AXI_RESET_MIN);
      end
      wait_idle();
      write_fire_last(random_range(0, case_limit(sets[0])));
      fire(sets[0]);
      wait_idle();
    end
    check_registers();
  endtask

  // Test: A0 restarts at every slot phase
  // The second trigger comes 16 * rounds + phase edges after the first, so
  // the old firing's frame is cut after phase samples.
  task automatic fire_pair(input int distance, input int first_set, input int second_set);
    longint first;
    first = cycle + 4;
    plan_trigger(first, first_set);
    fire_at(first + distance, second_set);
  endtask

  task automatic test_restart();
    int sets [$];
    load_case("restart");
    case_mask = case_enables();
    start_phase("load");
    power_up();
    load_groups(32'h1);
    write_enables(case_mask);
    void'(usable_sets(sets));

    start_phase("restart at each slot phase");
    for (int slot = 0; slot < 16; slot++) begin
      for (int rounds = 0; rounds < 3; rounds++) begin
        if (rounds == 0 && slot == 0)
          continue;
        wait_idle(random_range(0, 3));
        write_fire_last(rounds == 2 ? 2 : random_range(3, 6));
        fire_pair(16 * rounds + slot, sets[random_range(0, sets.size() - 1)], sets[random_range(0, sets.size() - 1)]);
        wait_idle();
      end
    end

    start_phase("strobe high for several cycles");
    for (int length = 2; length <= 5; length++) begin
      write_fire_last(random_range(1, 3));
      fire(sets[random_range(0, sets.size() - 1)], length);
      wait_idle(random_range(0, 2));
    end

    start_phase("restart around the end of a firing");
    for (int offset = -18; offset <= 2; offset++) begin
      write_fire_last(2);
      fire_pair(48 + offset, sets[0], sets[sets.size() - 1]);
      wait_idle();
    end
    check_registers();
  endtask

  // Test: trigger scenarios with the model's verdicts
  // Each scenario of the case file starts from an idle stream with its own
  // FIRE_LAST and plans its triggers, and perhaps a core reset, each trigger
  // with the model's verdict for this revision. The stream checker, a STATUS
  // read while the scenario plays and FIRE_COUNT after it show which triggers
  // the design took.
  int scenario_count = 0;
  int scenario_triggers = 0;
  int scenario_taken = 0;

  task automatic run_scenario(input string name, input int last, input int offsets [$], input int sets [$],
                              input bit verdicts [$], input int expected, input int reset_first, input int reset_length);
    longint first;
    int taken;
    taken = 0;
    foreach (verdicts[i])
      taken += verdicts[i];
    if (taken != expected)
      report_error($sformatf("case scenario %s gives %0d verdicts to take, its end line %0d", name, taken, expected));
    wait_idle(random_range(2, 5));
    if (int'(fire_last_value) != last || fire_last_ambiguous)
      write_fire_last(last);
    // Alternate the first trigger between the two phases of the AXI clock.
    first = cycle + 6;
    if (first[0] != scenario_count[0])
      first++;
    $display("[edge %0d] gate: %s, FIRE_LAST %0d, %0d triggers, %0d to take", first, name, last, offsets.size(),
             taken);
    foreach (offsets[i]) begin
      plan_trigger(first + offsets[i], sets[i]);
      trigger_verdict[first + offsets[i]] = verdicts[i];
    end
    if (reset_length > 0) begin
      // Sample rst_n low first at edge first + reset_first. The reset sets
      // FIRE_LAST to 1023, which the case has no data for, so the firings
      // after it are checked without their data.
      do
        @(posedge clk);
      while (cycle < first + reset_first - 1);
      @(negedge clk);
      rst_n = 1'b0;
      firing_data_known = 1'b0;
      repeat (reset_length) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
    while (cycle <= first + offsets[offsets.size() - 1])
      @(posedge clk);
    read_word(register_address(1), 1'b1);
    if (reset_length > 0) begin
      // End the long firing with another reset, and load the registers again.
      wait_edges(60);
      read_word(register_address(3), 1'b1);
      core_reset(CORE_RESET_MIN);
      firing_data_known = 1'b1;
      write_enables(case_mask);
    end
    wait_idle();
    read_word(register_address(3), 1'b1);
    scenario_count++;
    scenario_triggers += offsets.size();
    scenario_taken += taken;
  endtask

  task automatic test_gate();
    string path;
    int handle;
    string line;
    string name;
    int last;
    int fields [4];
    int offsets [$];
    int sets [$];
    bit verdicts [$];
    int reset_first;
    int reset_length;
    path = "tests/cases/top_gate.txt";
    load_case("restart");
    case_mask = case_enables();
    start_phase("load");
    power_up();
    load_groups(32'h1);
    write_enables(case_mask);

    start_phase($sformatf("trigger scenarios of %s, %s verdicts", path, revision));
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot open %s", path));
      finish_bench();
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#")
        continue;
      case (line.getc(0))
        "S": begin
          if ($sscanf(line, "S %s %d", name, last) != 2) begin
            report_error($sformatf("%s: cannot read '%s'", path, line));
            finish_bench();
          end
          offsets.delete();
          sets.delete();
          verdicts.delete();
          reset_first = 0;
          reset_length = 0;
        end
        "R": begin
          if ($sscanf(line, "R %d %d", reset_first, reset_length) != 2 || reset_first < 4 || reset_length < 1) begin
            report_error($sformatf("%s: cannot read '%s'", path, line));
            finish_bench();
          end
        end
        "T": begin
          if ($sscanf(line, "T %d %d %d %d", fields[0], fields[1], fields[2], fields[3]) != 4) begin
            report_error($sformatf("%s: cannot read '%s'", path, line));
            finish_bench();
          end
          offsets.push_back(fields[0]);
          sets.push_back(fields[1]);
          verdicts.push_back(revision_a1 ? fields[3] != 0 : fields[2] != 0);
        end
        "E": begin
          if ($sscanf(line, "E %d %d", fields[0], fields[1]) != 2 || offsets.size() == 0) begin
            report_error($sformatf("%s: cannot read '%s'", path, line));
            finish_bench();
          end
          run_scenario(name, last, offsets, sets, verdicts, revision_a1 ? fields[1] : fields[0], reset_first,
                       reset_length);
          offsets.delete();
        end
        default: begin
          report_error($sformatf("%s: cannot read '%s'", path, line));
          finish_bench();
        end
      endcase
    end
    $fclose(handle);
    if (offsets.size() != 0)
      report_error($sformatf("%s: scenario %s has no end line", path, name));
    if (scenario_count == 0)
      report_error($sformatf("%s holds no scenario", path));
    $display("gate: %0d scenarios, %0d triggers, %0d taken by the %s verdicts", scenario_count, scenario_triggers,
             scenario_taken, revision);
    check_registers();
  endtask

  // Test: STATUS.playing, FIRE_COUNT and FIRE_LAST capture
  // A register read samples its value at some edge between its acceptance
  // and its response. Sweeping the acceptance across a firing's set and clear
  // edges finds where each read first sees the change. With an idle slave
  // that point is the same for every read, so the clear must be found
  // exactly 44 + 16 * FIRE_LAST edges after the set.
  task automatic read_accepted_at(input longint at_edge, input int index, output logic [31:0] data,
                                  output longint accepted);
    axi_result_t result;
    while (cycle < at_edge - 4)
      @(posedge clk);
    host_read(register_address(index), 1'b1, result);
    data = result.data;
    accepted = result.accept;
  endtask

  task automatic edge_sweep(input int last, input int index, output int set_offset, output int clear_offset);
    logic [31:0] data;
    longint accepted;
    longint trigger;
    int before_set;
    int before_clear;
    set_offset = 99;
    clear_offset = 99;
    before_set = -99;
    before_clear = -99;
    for (int offset = -20; offset <= 4; offset++) begin
      logic [15:0] count_before;
      wait_idle(2);
      count_before = fire_count_at(cycle);
      trigger = cycle + 30;
      if ((trigger + offset) % 2 != 0)
        trigger++;
      plan_trigger(trigger, random_range(0, 7));
      read_accepted_at(trigger + offset, index, data, accepted);
      if (accepted != trigger + offset)
        report_error($sformatf("idle slave took the read at edge %0d, not %0d", accepted, trigger + offset));
      if (index == 1 ? data[0] === 1'b1 : data[15:0] === count_before + 16'd1)
        set_offset = offset < set_offset ? offset : set_offset;
      else
        before_set = offset;
      if (index == 1) begin
        read_accepted_at(trigger + BUSY_AFTER_TRIGGER - 1 + 16 * last + offset, index, data, accepted);
        if (data[0] === 1'b0)
          clear_offset = offset < clear_offset ? offset : clear_offset;
        else
          before_clear = offset;
      end
    end
    if (before_set > set_offset || (index == 1 && before_clear > clear_offset))
      report_error($sformatf("register %0d reads do not change at one offset: set %0d after %0d, clear %0d after %0d",
                             index, set_offset, before_set, clear_offset, before_clear));
  endtask

  task automatic test_status();
    int set_offset [3];
    int clear_offset [3];
    int count_offset;
    int unused;
    start_phase("busy set and clear edges");
    power_up();
    write_enables(128'd0);
    for (int last = 0; last < 3; last++) begin
      write_fire_last(last * 2);
      edge_sweep(last * 2, 1, set_offset[last], clear_offset[last]);
      $display("FIRE_LAST %0d: STATUS sees the set at read offset %0d, the clear at %0d", last * 2,
               set_offset[last], clear_offset[last]);
      if (set_offset[last] == 99 || clear_offset[last] != set_offset[last])
        report_error($sformatf("busy clear is not 44 + 16 * FIRE_LAST edges after its set (offsets %0d, %0d)",
                               set_offset[last], clear_offset[last]));
    end

    start_phase("FIRE_COUNT edge");
    write_fire_last(1);
    edge_sweep(1, 3, count_offset, unused);
    if (count_offset != set_offset[0])
      report_error($sformatf("FIRE_COUNT changes at read offset %0d, STATUS at %0d", count_offset, set_offset[0]));
    check_registers();

    start_phase("FIRE_LAST written during a firing");
    // The firing keeps the length captured at its decision and the next one
    // takes the new value. The stream and STATUS checks tell both apart.
    for (int i = 0; i < 6; i++) begin
      int second_last;
      second_last = (i % 2 == 0) ? 0 : 12 - i;
      write_fire_last(3 + i);
      fire(random_range(0, 7));
      wait_edges(30 + 8 * i);
      write_fire_last(second_last, 1'b0);
      while (stream_busy_after(cycle + 1)) begin
        read_word(register_address(1), 1'b1);
        read_word(register_address(2), 1'b1);
      end
      read_word(register_address(1), 1'b1);
      fire(random_range(0, 7));
      wait_idle();
    end

    start_phase("trigger around busy clear");
    for (int offset = -2; offset <= 2; offset++) begin
      longint first;
      write_fire_last(1);
      first = cycle + 4;
      plan_trigger(first, random_range(0, 7));
      fire_at(first + BUSY_AFTER_TRIGGER + 16 + offset, random_range(0, 7));
      while (stream_busy_after(cycle + 1))
        read_word(register_address(1), 1'b1);
      read_word(register_address(1), 1'b1);
    end
    check_registers();

    start_phase("FIRE_COUNT wraps");
    write_fire_last(0);
    fire(3, 65536 + 5);
    wait_idle();
    check_registers();
  endtask

  // Test: trigger to output latency at every phase
  task automatic test_latency();
    start_phase("phases");
    power_up();
    write_enables(128'd0);
    measure_firings = 1'b1;
    for (int i = 0; i < 34; i++) begin
      write_fire_last(i % 4);
      wait_idle(i % 17);
      fire(random_range(0, 7));
      wait_idle(1);
    end
    start_phase("with host traffic");
    traffic_stop = 1'b0;
    case_mask = '0;
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          wait_idle(random_range(1, 20));
          fire(random_range(0, 7));
        end
        wait_idle(1);
        traffic_stop = 1'b1;
      end
      scratch_traffic(50);
    join
    wait_edges(4);
    measure_firings = 1'b0;
    if (measured_firings < 46)
      report_error($sformatf("only %0d firings were measured", measured_firings));
    check_registers();
  endtask

  // Reset sweeps
  // An access starts to an idle slave and a reset is asserted at each edge
  // from before the request is accepted to after its response. In the first
  // cycle after the reset ends the strobe is sampled high and another
  // address is accessed. Every firing in these tests plays the zero set.
  typedef enum int {RESET_CORE, RESET_AXI, RESET_BOTH} reset_kind_t;

  function automatic logic [19:0] target_address(input int kind, input int salt);
    int p;
    p = (salt * 5 + 7) % 8;
    case (kind % 6)
      0: return sample_address(p, (salt * 3) % 16, 2 * ((salt * 37) % 512));
      1: return coefficient_address(p, (salt + 1) % 6, (salt * 7) % 16, salt % 8);
      2: return register_address(2);
      3: return register_address(4 + salt % 4);
      4: return sample_address(7 - p, (salt * 5) % 16, 2 * ((salt * 11) % 512));
      default: return register_address(salt % 2 == 0 ? 1 : 3);
    endcase
  endfunction

  // FIRE_LAST stays small so that the firings of the AXI reset test end soon.
  function automatic logic [31:0] sweep_data(input logic [19:0] address);
    if (address == register_address(2))
      return random32() & 32'hFFFF_F007;
    return random32();
  endfunction

  task automatic access_after_reset(input logic [19:0] address);
    axi_result_t result;
    if (address[19] || chance(50))
      host_read(address, 1'b1, result);
    else
      host_write(address, sweep_data(address), 4'hF, 1'b1, result);
    if (result.aborted || result.resp !== (region_of(address) == REGION_NONE ? DECERR : OKAY))
      report_error($sformatf("access to %h in the first cycle after the reset answered %b", address, result.resp));
  endtask

  // Trigger mode 1 samples the strobe at the first edge after the reset, mode
  // 2 also at the edge before it, mode 3 only at the edge before it.
  task automatic reset_at(input reset_kind_t kind, input logic [19:0] other, input int trigger_mode);
    longint release_edge;
    if (kind != RESET_CORE && cycle[0] == 1'b1)
      @(posedge clk);
    case (kind)
      RESET_CORE, RESET_BOTH: release_edge = cycle + 1 + CORE_RESET_MIN;
      default: release_edge = cycle + 2 * AXI_RESET_MIN + 2;
    endcase
    if (trigger_mode == 1 || trigger_mode == 2)
      plan_trigger(release_edge, NULL_SET);
    if (trigger_mode == 2 || trigger_mode == 3)
      plan_trigger(release_edge - 1, NULL_SET);
    fork
      if (kind != RESET_AXI) begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_MIN) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      if (kind != RESET_CORE) begin
        @(negedge clk);
        s_axi_aresetn = 1'b0;
        repeat (AXI_RESET_MIN) @(posedge s_axi_aclk);
        @(negedge clk);
        s_axi_aresetn = 1'b1;
      end
    join
    access_after_reset(other);
  endtask

  task automatic sweep_one(input reset_kind_t kind, input logic [19:0] target, input logic [19:0] other,
                           input bit write, input int offset);
    axi_result_t result;
    wait_edges(4);
    fork
      begin
        if (write)
          host_write(target, sweep_data(target), chance(70) ? 4'hF : 4'(random_range(1, 14)), 1'b1, result);
        else
          host_read(target, 1'b1, result);
      end
      begin
        // Count from the edge that presents the request.
        @(posedge s_axi_aclk);
        repeat (offset) @(posedge clk);
        reset_at(kind, other, kind == RESET_AXI ? (offset % 3 == 0 ? 1 : 0) : 1 + offset % 3);
      end
    join
    settle_word(target);
    settle_word(other);
    if (!target[19])
      read_word(target, 1'b1);
    read_word(register_address(1), 1'b1);
    read_word(register_address(2), 1'b1);
    read_word(register_address(3), 1'b1);
  endtask

  function automatic string reset_name(input reset_kind_t kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_AXI: return "AXI";
      default: return "core and AXI";
    endcase
  endfunction

  task automatic reset_sweep(input reset_kind_t kind);
    logic [19:0] target;
    logic [19:0] other;
    axi_result_t result;
    int span;
    for (int target_kind = 0; target_kind < 6; target_kind++) begin
      for (int write = 0; write < 2; write++) begin
        if (target_kind == 5 && write == 1)
          continue;
        target = target_address(target_kind, target_kind * 2 + write);
        other = target_address((target_kind + 3) % 6, target_kind + 11);
        if (!target[19])
          write_word(target, random32(), 1'b1);
        if (!other[19])
          write_word(other, random32(), 1'b1);
        // Measure the access from its request to its response.
        if (write)
          host_write(target, sweep_data(target), 4'hF, 1'b1, result);
        else
          host_read(target, 1'b1, result);
        span = int'(result.respond - result.accept) + 8;
        start_phase($sformatf("%s reset across a %s of %h, %0d offsets", reset_name(kind),
                              write ? string'("write") : string'("read"), target, span + 1));
        for (int offset = 0; offset <= span; offset++)
          sweep_one(kind, target, other, write == 1, offset);
      end
    end
  endtask

  task automatic reset_traffic(input reset_kind_t kind, input int resets);
    // Firings and host accesses keep running while resets of random length
    // arrive.
    logic [19:0] words [$];
    for (int i = 0; i < 16; i++)
      words.push_back(i % 2 == 0 ? sample_address(i % 8, i, 2 * (i * 29 % 512))
                                 : coefficient_address(i % 8, i % 6, 15 - i, i % 8));
    foreach (words[i])
      write_word(words[i], random32(), 1'b1);
    traffic_stop = 1'b0;
    fork
      begin
        for (int i = 0; i < resets; i++) begin
          wait_edges(random_range(20, 160));
          case (kind)
            RESET_CORE: core_reset(random_range(CORE_RESET_MIN, CORE_RESET_MIN + 6));
            RESET_AXI: axi_reset(random_range(AXI_RESET_MIN, AXI_RESET_MIN + 3));
            default: begin
              fork
                core_reset(random_range(CORE_RESET_MIN, CORE_RESET_MIN + 6));
                begin
                  wait_edges(random_range(0, 6));
                  axi_reset(random_range(AXI_RESET_MIN, AXI_RESET_MIN + 3));
                end
              join
            end
          endcase
        end
        wait_edges(60);
        traffic_stop = 1'b1;
      end
      begin
        axi_result_t result;
        logic [19:0] address;
        while (!traffic_stop) begin
          address = words[random_range(0, words.size() - 1)];
          if (chance(15)) begin
            host_read(register_address(random_range(0, 7)), 1'b0, result);
          end else begin
            if (chance(40))
              host_write(address, random32(), chance(80) ? 4'hF : 4'(random_range(1, 14)), 1'b0, result);
            else
              host_read(address, 1'b0, result);
            if (result.aborted || result.resp === SLVERR)
              settle_word(address);
          end
        end
      end
      begin
        while (!traffic_stop) begin
          wait_edges(random_range(10, 120));
          if (!traffic_stop)
            fire(NULL_SET);
        end
      end
    join
    foreach (words[i]) begin
      settle_word(words[i]);
      read_word(words[i], 1'b1);
    end
  endtask

  // Hold WVALID back until a core reset has come and gone after AWVALID.
  task automatic split_writes();
    logic [19:0] address;
    axi_result_t result;
    start_phase("writes split by a core reset");
    // The coefficient writes go to sets 0 to 6. The firing after this phase plays the null set,
    // whose output is known only while its coefficients are zero: a coefficient written into it
    // multiplies samples that no test wrote, which hold the SRAMs' power-up contents, and the
    // model takes memory that was never written as zero.
    for (int i = 0; i < 6; i++) begin
      address = i % 2 == 0 ? sample_address(random_range(0, 7), random_range(0, 15), 2 * random_range(0, 511))
                           : coefficient_address(random_range(0, 7), random_range(0, NULL_SET - 1), random_range(0, 15), i % 6);
      write_word(address, random32(), 1'b1);
      w_hold = 4 + i;
      fork
        host_write(address, random32(), 4'hF, 1'b1, result);
        begin
          @(posedge s_axi_aclk);
          repeat (2) @(posedge clk);
          core_reset(CORE_RESET_MIN + i);
        end
      join
      w_hold = 0;
      if (result.resp !== SLVERR)
        report_error($sformatf("write to %h split by a core reset answered %b", address, result.resp));
      settle_word(address);
      read_word(address, 1'b1);
    end
  endtask

  // Accesses offered as a core reset begins, at both phases of axi_clk
  // The slave takes a channel before the core side is in reset, and then answers SLVERR, or after
  // the reset, never in between.
  task automatic reset_entry();
    logic [19:0] address;
    axi_result_t result;
    start_phase("accesses offered as a core reset begins");
    for (int i = 0; i < 24; i++) begin
      address = target_address(i % 6, i + 40);
      if (!address[19])
        write_word(address, random32(), 1'b1);
      @(posedge s_axi_aclk);
      fork
        begin
          repeat (i % 2) @(posedge clk);
          core_reset(CORE_RESET_MIN);
        end
        begin
          repeat ((i / 2) % 3) @(posedge clk);
          if (address[19] || (i / 6) % 2 == 0)
            host_read(address, 1'b1, result);
          else
            host_write(address, sweep_data(address), 4'hF, 1'b1, result);
        end
      join
      settle_word(address);
      if (!address[19])
        read_word(address, 1'b1);
    end
  endtask

  task automatic test_reset(input reset_kind_t kind);
    load_case("null");
    start_phase("load");
    power_up();
    load_null_set();
    if (kind == RESET_AXI)
      write_fire_last(3);
    reset_sweep(kind);
    start_phase("resets in mid-traffic");
    if (kind == RESET_AXI)
      write_fire_last(6);
    reset_traffic(kind, 16);
    settle_registers();
    if (kind == RESET_CORE) begin
      split_writes();
      reset_entry();
    end
    write_fire_last(2);
    fire(NULL_SET);
    wait_idle();
    check_registers();
  endtask

  // Test: minimum resets from a random start state
  task automatic test_reset_start();
    logic [19:0] word;
    axi_result_t result;
    load_case("null");
    start_phase("power-up from a random state");
    // Memory is random here, so the first firing is checked for timing only.
    firing_data_known = 1'b0;
    word = sample_address(5, 9, 100);
    plan_trigger(CORE_RESET_MIN, NULL_SET);
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_MIN) @(posedge s_axi_aclk);
        @(negedge clk);
        s_axi_aresetn = 1'b1;
        host_write(word, 32'h5EED_0001, 4'hF, 1'b1, result);
      end
    join
    read_word(word, 1'b1);
    check_registers(1'b1);
    if (firings.size() != 1)
      report_error($sformatf("%0d firings after power-up, expected 1", firings.size()));
    load_null_set();
    firing_data_known = 1'b1;

    start_phase("minimum resets with a trigger and a write at release");
    for (int i = 0; i < 12; i++) begin
      word = sample_address(i % 8, (3 * i) % 16, 2 * i);
      write_word(word, random32(), 1'b1);
      @(posedge clk);
      plan_trigger(cycle + 1 + CORE_RESET_MIN, NULL_SET);
      if (i % 3 == 0)
        plan_trigger(cycle + CORE_RESET_MIN, NULL_SET);
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (CORE_RESET_MIN) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          if (i % 2 == 0) begin
            repeat (i % 4) @(posedge clk);
            axi_reset(AXI_RESET_MIN);
          end
        end
      join
      host_write(word ^ 20'h0004, 32'h5EED_0000 | 32'(i), 4'hF, 1'b1, result);
      if (result.resp !== OKAY)
        report_error("write in the first cycle after the reset failed");
      read_word(word ^ 20'h0004, 1'b1);
      read_word(word, 1'b1);
      check_registers(1'b1);
      wait_edges(30);
    end
    write_fire_last(4);
    fire(NULL_SET);
    wait_idle();
    check_registers();
  endtask

  // Test: sustained workload
  // Every partition plays long firings back to back, each started from an
  // idle stream at another phase of the AXI clock and of the previous round,
  // while the host polls the status and writes scratch words.
  task automatic test_workload();
    int sets [$];
    int order [$];
    int set;
    load_case("workload");
    case_mask = case_enables();
    start_phase("load");
    power_up();
    load_groups(32'h1);
    write_enables(case_mask);
    void'(usable_sets(sets));
    order = '{0, 3, 1, 3, 2, 3, 3, 2, 3, 3, 3};

    start_phase("long firings");
    measure_firings = 1'b1;
    traffic_stop = 1'b0;
    fork
      begin
        foreach (order[i]) begin
          set = sets[order[i] % sets.size()];
          wait_idle(i + random_range(0, 5));
          write_fire_last(case_limit(set));
          fire(set);
          wait_idle(1);
        end
        traffic_stop = 1'b1;
      end
      scratch_traffic(30);
    join
    wait_edges(4);
    measure_firings = 1'b0;
    print_figures = 1'b1;
    if (measured_firings != order.size())
      report_error($sformatf("%0d of %0d firings were measured", measured_firings, order.size()));
    check_registers();
  endtask

  // Main
  initial begin : main
    measure.open = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%s", revision));
    if (revision != "A0" && revision != "A1") begin
      report_error($sformatf("unknown revision '%s'", revision));
      finish_bench();
    end
    revision_a1 = revision == "A1";
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    if (random_state == 0)
      random_state = 32'h1;
    void'(random32());
    case (test_name)
      "host": watchdog_cycles = 80000;
      "reads": watchdog_cycles = 40000;
      "firing": watchdog_cycles = 200000;
      "restart": watchdog_cycles = 120000;
      "gate": watchdog_cycles = 120000;
      "status": watchdog_cycles = 160000;
      "latency": watchdog_cycles = 40000;
      "reset_core", "reset_axi", "reset_both": watchdog_cycles = 200000;
      "reset_start": watchdog_cycles = 60000;
      "workload": watchdog_cycles = 300000;
      default: watchdog_cycles = 1000;
    endcase
    $display("test %s, seed %0d, revision %s, clk %0.3f ns, s_axi_aclk %0.3f ns", test_name, seed, revision, period_ns,
             2.0 * period_ns);
    case (test_name)
      "host": test_host();
      "reads": test_reads();
      "firing": test_firing();
      "restart": test_restart();
      "gate": test_gate();
      "status": test_status();
      "latency": test_latency();
      "reset_core": test_reset(RESET_CORE);
      "reset_axi": test_reset(RESET_AXI);
      "reset_both": test_reset(RESET_BOTH);
      "reset_start": test_reset_start();
      "workload": test_workload();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    wait_edges(40);
    $display("%0d host writes, %0d host reads, %0d firings, %0d resets", host_writes, host_reads, firings.size(),
             reset_first.size());
    $display("%0d samples checked on the pins, %0d with their data, %0d of them nonzero", samples_checked,
             data_checked, data_nonzero);
    if (open_length_firings != 0)
      $display("%0d firings were decided while a FIRE_LAST write was open", open_length_firings);
    finish_bench();
  end
endmodule
