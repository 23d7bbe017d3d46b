// Partition testbench

module awg_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOAD_BOUND = 16;
  localparam int TAIL_EDGES = 32;
  localparam int MESSAGE_LIMIT = 30;

  // Clock
  real period_ns = 0.709;
  realtime high_time;
  realtime low_time;
  logic clk = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    high_time = high_ps * 1ps;
    low_time = (period_ps - high_ps) * 1ps;
    if (high_time <= 0 || low_time <= 0)
      finish_fail($sformatf("period %0.4f ns cannot be simulated at this time precision", period_ns));
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // Design under test
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  logic load_valid = 1'b0;
  logic load_write = 1'b0;
  logic [13:0] load_addr = '0;
  logic [31:0] load_wdata = '0;
  logic [3:0] load_wstrb = '0;
  logic load_done;
  logic [31:0] load_rdata;
  logic [15:0] ctrl_enable = 16'hFFFF;
  logic fire_start = 1'b0;
  logic [2:0] fire_set = '0;
  logic [11:0] fire_last = '0;
  logic [15:0] smp_data;
  logic [3:0] smp_tag;
  logic smp_frame;
  logic smp_valid;

  awg_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .load_valid(load_valid),
    .load_write(load_write),
    .load_addr(load_addr),
    .load_wdata(load_wdata),
    .load_wstrb(load_wstrb),
    .load_done(load_done),
    .load_rdata(load_rdata),
    .ctrl_enable(ctrl_enable),
    .fire_start(fire_start),
    .fire_set(fire_set),
    .fire_last(fire_last),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .smp_frame(smp_frame),
    .smp_valid(smp_valid)
  );

  // Edge counter, edge k is the k-th rising edge
  int unsigned edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // Run state
  string test_name = "";
  string case_folder = "tests/cases";
  string revision = "A0";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int errors = 0;
  int unsigned watchdog_limit = 200000;
  bit judging = 1'b0;
  int unsigned judge_from = 0;
  int edge_offset = 0;

  // Expected stream
  int unsigned stream_edge[$];
  logic [21:0] stream_word[$];
  bit stream_care[$];
  int stream_index = 0;
  int unsigned checked_edges = 0;
  int unsigned checked_samples = 0;

  // Load master state
  bit access_outstanding = 1'b0;
  bit done_seen = 1'b0;
  logic [31:0] done_data = '0;
  int unsigned issue_edge = 0;
  int unsigned done_edge = 0;
  int unsigned kill_edge = 0;
  int gap_low = 0;
  int gap_high = 0;
  int unsigned accesses = 0;
  int unsigned cut_accesses = 0;
  int max_latency = 0;
  int min_latency = 1000;
  bit cut_completed = 1'b0;

  // Channel rate measurement
  bit measure = 1'b0;
  bit rate_window = 1'b0;
  int unsigned rate_count[16];
  int unsigned first_valid_edge = 0;
  int unsigned last_valid_edge = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void report_error(string text);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR edge %0d: %s", case_edge(), text);
    if (errors == MESSAGE_LIMIT)
      $display("ERROR further messages suppressed");
  endfunction

  task automatic finish_fail(string text);
    $display("%s", text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endtask

  // Clock period as simulated
  realtime first_rise = 0;
  always @(posedge clk) begin
    if (edge_count == 1)
      first_rise = $realtime;
    if (edge_count == 2) begin
      real measured_ns;
      measured_ns = ($realtime - first_rise) / 1ns;
      if (measured_ns < period_ns * 0.99 || measured_ns > period_ns * 1.01)
        finish_fail($sformatf("clock period is %0.4f ns, wanted %0.4f ns", measured_ns, period_ns));
      $display("clock period %0.3f ns", measured_ns);
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (edge_count > watchdog_limit)
      finish_fail($sformatf("watchdog: no end after %0d cycles", watchdog_limit));
  end

  // Output checks, once per cycle after the rising edge
  function automatic string stream_text(logic [21:0] word);
    return $sformatf("valid %b frame %b tag %h data %h", word[21], word[20], word[19:16], word[15:0]);
  endfunction

  task automatic check_outputs();
    logic [21:0] expected;
    logic [21:0] got;
    bit care;
    if (edge_count == kill_edge && access_outstanding) begin
      access_outstanding = 1'b0;
    end
    if (!judging || edge_count < judge_from)
      return;
    checked_edges++;

    expected = '0;
    care = 1'b1;
    while (stream_index < stream_edge.size() && stream_edge[stream_index] < case_edge()) begin
      report_error($sformatf("expected sample for edge %0d was never compared", stream_edge[stream_index]));
      stream_index++;
    end
    if (stream_index < stream_edge.size() && stream_edge[stream_index] == case_edge()) begin
      expected = stream_word[stream_index];
      care = stream_care[stream_index];
      stream_index++;
      checked_samples++;
    end
    got = {smp_valid, smp_frame, smp_tag, smp_data};
    if (!care) begin
      expected[15:0] = '0;
      got[15:0] = (^got[15:0] === 1'bx) ? 16'hxxxx : 16'h0000;
    end
    if (got !== expected)
      report_error($sformatf("stream: expected %s, got %s", stream_text(expected), stream_text(got)));

    if (measure && smp_valid === 1'b1 && !$isunknown(smp_tag)) begin
      rate_count[smp_tag]++;
      if (first_valid_edge == 0)
        first_valid_edge = edge_count;
      last_valid_edge = edge_count;
    end

    if (load_done === 1'b1) begin
      if (!access_outstanding) begin
        report_error("load_done without an access in flight");
      end
      else begin
        access_outstanding = 1'b0;
        done_seen = 1'b1;
        done_data = load_rdata;
        done_edge = edge_count;
      end
    end
    else if (load_done !== 1'b0) begin
      report_error($sformatf("load_done is %b", load_done));
    end
    else if (load_rdata !== 32'h0) begin
      report_error($sformatf("load_rdata %h without load_done", load_rdata));
    end
  endtask

  // Advance one cycle: inputs set after this return are sampled by the next rising edge
  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
    fire_start = 1'b0;
    fire_set = 3'(next_random());
    fire_last = 12'(next_random());
    load_valid = 1'b0;
    load_write = 1'(next_random());
    load_addr = 14'(next_random());
    load_wdata = next_random();
    load_wstrb = 4'(next_random());
  endtask

  function automatic int unsigned drive_edge();
    return edge_count + 1;
  endfunction

  function automatic int unsigned case_edge();
    return int'(edge_count) + edge_offset;
  endfunction

  // Host accesses
  task automatic issue_access(bit write, logic [13:0] address, logic [31:0] data, logic [3:0] strobe);
    load_valid = 1'b1;
    load_write = write;
    load_addr = address;
    if (write) begin
      load_wdata = data;
      load_wstrb = strobe;
    end
    access_outstanding = 1'b1;
    done_seen = 1'b0;
    issue_edge = drive_edge();
    accesses++;
  endtask

  task automatic host_access(bit write, logic [13:0] address, logic [31:0] data, logic [3:0] strobe,
                             output logic [31:0] read_data);
    int latency;
    repeat (random_range(gap_low, gap_high)) next_cycle();
    issue_access(write, address, data, strobe);
    next_cycle();
    while (!done_seen && edge_count < issue_edge + LOAD_BOUND)
      next_cycle();
    if (!done_seen) begin
      report_error($sformatf("no load_done within %0d cycles for %s of %h issued at edge %0d",
                             LOAD_BOUND, write ? "write" : "read", address, issue_edge));
      access_outstanding = 1'b0;
      read_data = 'x;
      return;
    end
    latency = int'(done_edge - issue_edge);
    if (latency > max_latency)
      max_latency = latency;
    if (latency < min_latency)
      min_latency = latency;
    read_data = done_data;
  endtask

  // Resets
  task automatic start_reset(int unsigned first_low);
    kill_edge = first_low + 1;
    if (!judging) begin
      judging = 1'b1;
      judge_from = first_low + 1;
    end
  endtask

  task automatic apply_reset(int length);
    start_reset(drive_edge());
    rst_n = 1'b0;
    repeat (length) next_cycle();
    rst_n = 1'b1;
    next_cycle();
  endtask

  task automatic cut_access(bit write, logic [13:0] address, logic [31:0] data, logic [3:0] strobe,
                            int offset, int length);
    issue_access(write, address, data, strobe);
    cut_accesses++;
    repeat (offset) next_cycle();
    apply_reset(length);
    cut_completed = done_seen;
  endtask

  // Case files
  task automatic read_stream(string path);
    int handle;
    string line;
    int unsigned edge_number;
    int valid;
    int frame;
    int tag;
    int data;
    int care;
    int count;
    handle = $fopen(path, "r");
    if (handle == 0)
      finish_fail($sformatf("cannot open %s", path));
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#")
        continue;
      if ($sscanf(line, "%d %d %d %h %h %d %d", edge_number, valid, frame, tag, data, care, count) != 7)
        finish_fail($sformatf("%s: cannot read line '%s'", path, line));
      for (int step = 0; step < count; step++) begin
        stream_edge.push_back(edge_number + step);
        stream_word.push_back({1'(valid), (step == 0) ? 1'(frame) : 1'((tag + step) % 16 == 0),
                               4'(tag + step), 16'(data)});
        stream_care.push_back(care != 0);
      end
    end
    $fclose(handle);
  endtask

  task automatic read_program(string path, ref string lines[$]);
    int handle;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      finish_fail($sformatf("cannot open %s", path));
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#")
        continue;
      lines.push_back(line);
    end
    $fclose(handle);
  endtask

  // Program commands
  task automatic run_command(string line);
    string command;
    string fields;
    int unsigned first;
    int unsigned second;
    int unsigned third;
    int unsigned fourth;
    int unsigned fifth;
    int unsigned sixth;
    int count;
    logic [31:0] read_data;
    command = line.substr(0, 0);
    fields = (line.len() > 2) ? line.substr(2, line.len() - 1) : "";
    case (command)
      "L", "A", "B", "N", "S", "Q": count = $sscanf(fields, "%d", first) - 1;
      "G", "F": count = $sscanf(fields, "%d %d", first, second) - 2;
      "C": count = $sscanf(fields, "%h", first) - 1;
      "R": count = $sscanf(fields, "%h %h", first, second) - 2;
      "W", "V": count = $sscanf(fields, "%h %h %h", first, second, third) - 3;
      "X": count = $sscanf(fields, "%h %h %h %h %d %d", first, second, third, fourth, fifth, sixth) - 6;
      default: count = 0;
    endcase
    if (count != 0)
      finish_fail($sformatf("cannot read case command '%s'", line));
    case (command)
      "L": watchdog_limit = first;
      "Q": begin
        measure = first != 0;
        rate_window = 1'b1;
      end
      "B": begin
        if (stream_index < stream_edge.size() && stream_edge[stream_index] < first)
          report_error($sformatf("rebase to edge %0d with samples expected at %0d", first, stream_edge[stream_index]));
        if (drive_edge() + edge_offset > first)
          report_error($sformatf("rebase to edge %0d from later edge %0d", first, drive_edge() + edge_offset));
        edge_offset = int'(first) - int'(drive_edge());
      end
      "M": $display("[edge %0d] %s", drive_edge() + edge_offset, fields.substr(0, fields.len() - 2));
      "G": begin
        gap_low = int'(first);
        gap_high = int'(second);
      end
      "A": begin
        if (drive_edge() + edge_offset > first)
          report_error($sformatf("schedule overrun: next drive at case edge %0d, case wants %0d",
                                 drive_edge() + edge_offset, first));
        while (drive_edge() + edge_offset < first)
          next_cycle();
      end
      "N": repeat (first) next_cycle();
      "S": begin
        $display("[edge %0d] reset for %0d cycles", drive_edge() + edge_offset, first);
        apply_reset(int'(first));
      end
      "C": ctrl_enable = 16'(first);
      "F": begin
        fire_start = 1'b1;
        fire_set = 3'(first);
        fire_last = 12'(second);
        $display("[edge %0d] fire set %0d last %0d enables %h", drive_edge() + edge_offset, first, second,
                 ctrl_enable);
      end
      "W": begin
        host_access(1'b1, 14'(first), second, 4'(third), read_data);
        if (accesses % 500 == 0)
          $display("[edge %0d] %0d host accesses", drive_edge() + edge_offset, accesses);
      end
      "R": begin
        host_access(1'b0, 14'(first), 32'h0, 4'h0, read_data);
        if (read_data !== second)
          report_error($sformatf("read %h: expected %h, got %h", first, second, read_data));
      end
      "X": begin
        $display("[edge %0d] %s %h cut by a reset %0d cycles later", drive_edge() + edge_offset,
                 fourth != 0 ? "write" : "read", first, fifth);
        cut_access(fourth != 0, 14'(first), second, 4'(third), int'(fifth), int'(sixth));
      end
      "V": begin
        host_access(1'b0, 14'(first), 32'h0, 4'h0, read_data);
        if (cut_completed && read_data !== third)
          report_error($sformatf("read %h after a completed write: expected %h, got %h", first, third, read_data));
        else if (read_data !== second && read_data !== third)
          report_error($sformatf("read %h after a cut write: expected %h or %h, got %h",
                                 first, second, third, read_data));
      end
      default: finish_fail($sformatf("unknown case command '%s'", line));
    endcase
  endtask

  // Channel rate
  task automatic report_rate();
    real span_ns;
    real rate;
    real lowest;
    lowest = 1.0e9;
    span_ns = real'(last_valid_edge - first_valid_edge + 1) * period_ns;
    for (int channel = 0; channel < 16; channel++) begin
      rate = real'(rate_count[channel]) * 1000.0 / span_ns;
      if (rate < lowest)
        lowest = rate;
    end
    if (first_valid_edge == 0)
      lowest = 0.0;
    $display("FIGURE channel_rate_msps %0.3f", lowest);
    $display("FIGURE workload_start_ns %0.3f", real'(first_valid_edge) * period_ns);
    $display("FIGURE workload_end_ns %0.3f", real'(last_valid_edge + 1) * period_ns);
  endtask

  // Main sequence
  initial begin
    string commands[$];
    string suffix;
    int unsigned last_edge;
    if (!$value$plusargs("test=%s", test_name))
      finish_fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("revision=%s", revision));
    if (revision != "A0" && revision != "A1")
      finish_fail($sformatf("unknown revision '%s'", revision));
    random_state = (seed == 0) ? 32'h1234_5678 : seed * 32'h9E37_79B9;
    void'(next_random());
    suffix = (revision == "A1") ? "_a1" : "";
    $display("partition test %s, seed %0d, revision %s, period %0.3f ns", test_name, seed, revision, period_ns);

    read_program($sformatf("%s/partition_%s.prog", case_folder, test_name), commands);
    read_stream($sformatf("%s/partition_%s%s.stream", case_folder, test_name, suffix));
    $display("%0d commands, %0d expected samples", commands.size(), stream_edge.size());

    foreach (commands[index])
      run_command(commands[index]);

    last_edge = (stream_edge.size() > 0) ? stream_edge[stream_edge.size() - 1] : 0;
    while (case_edge() < last_edge + TAIL_EDGES)
      next_cycle();
    if (!judging)
      report_error("the case never applied a reset, so no output was judged");
    if (stream_index != stream_edge.size())
      report_error($sformatf("%0d expected samples were never compared", stream_edge.size() - stream_index));

    $display("checked %0d edges, %0d samples, %0d host accesses (%0d cut by reset), load latency %0d to %0d",
             checked_edges, checked_samples, accesses, cut_accesses, min_latency, max_latency);
    $display("FIGURE cycles %0d", edge_count);
    if (rate_window)
      report_rate();
    if (errors != 0)
      finish_fail($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
