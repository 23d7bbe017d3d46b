// AXI4-Lite slave

module awg_axi_slave (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [19:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [19:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        request_enable,
  output logic        request_toggle,
  output logic        request_write,
  output logic [19:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] response_data,
  input  logic [1:0]  response_code,
  input  logic        core_ready,
  input  logic        core_busy
);

  localparam logic [1:0] SLVERR = 2'b10;

  // Register the AXI reset
  logic aresetn_q;

  always_ff @(posedge s_axi_aclk) begin
    aresetn_q <= s_axi_aresetn;
  end

  // Detect the handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_take = s_axi_bvalid && s_axi_bready;
  assign r_take = s_axi_rvalid && s_axi_rready;

  // Hold each channel until its response is taken
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [19:2] aw_address;
  logic [19:2] ar_address;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  assign aw_full_next = (aw_full && !b_take) || aw_take;
  assign w_full_next = (w_full && !b_take) || w_take;
  assign ar_full_next = (ar_full && !r_take) || ar_take;

  always_ff @(posedge s_axi_aclk) begin
    if (!aresetn_q) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (aw_take) begin
      aw_address <= s_axi_awaddr[19:2];
    end
    if (w_take) begin
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_address <= s_axi_araddr[19:2];
    end
  end

  // Link to the core side once it is out of reset and idle
  // The core side acts only while the link is up, so the toggle can be aligned to its acknowledge.
  logic link_start;
  logic link_lost;
  logic link_next;

  assign link_start = !request_enable && core_ready && !core_busy;
  assign link_lost = request_enable && !core_ready;
  assign link_next = core_ready && (request_enable || !core_busy);

  // Pass one access at a time, a complete write ahead of a read
  logic in_flight;
  logic write_cut;
  logic read_cut;
  logic write_held;
  logic read_held;
  logic forward_write;
  logic forward_read;
  logic answered;
  logic write_cut_answer;
  logic read_cut_answer;

  assign write_held = aw_full && w_full && !s_axi_bvalid && !(in_flight && request_write);
  assign read_held = ar_full && !s_axi_rvalid && !(in_flight && !request_write);
  assign forward_write = request_enable && core_ready && !in_flight && write_held && !write_cut;
  assign forward_read = request_enable && core_ready && !in_flight && read_held && !read_cut && !forward_write;
  assign answered = in_flight && request_enable && core_ready && (ack_toggle == request_toggle);
  assign write_cut_answer = write_cut && write_held;
  assign read_cut_answer = read_cut && read_held;

  always_ff @(posedge s_axi_aclk) begin
    if (!aresetn_q) begin
      request_enable <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 18'd0;
      in_flight <= 1'b0;
    end else begin
      request_enable <= link_next;
      if (link_start) begin
        request_toggle <= ack_toggle;
      end else if (forward_write || forward_read) begin
        request_toggle <= !request_toggle;
      end
      if (forward_write || forward_read) begin
        request_write <= forward_write;
        request_address <= forward_write ? aw_address : ar_address;
        in_flight <= 1'b1;
      end else if (answered || link_lost) begin
        in_flight <= 1'b0;
      end
    end
  end

  // Mark the accepted accesses that a core reset cuts off
  // Every one of them ends with SLVERR, also one that the core side never saw.
  always_ff @(posedge s_axi_aclk) begin
    if (!aresetn_q) begin
      write_cut <= 1'b0;
      read_cut <= 1'b0;
    end else if (link_lost) begin
      write_cut <= !s_axi_bvalid && !write_cut_answer && (aw_full_next || w_full_next) && !(in_flight && request_write);
      read_cut <= !s_axi_rvalid && !read_cut_answer && ar_full_next && !(in_flight && !request_write);
    end else begin
      if (write_cut_answer) begin
        write_cut <= 1'b0;
      end
      if (read_cut_answer) begin
        read_cut <= 1'b0;
      end
    end
  end

  // Answer the write
  always_ff @(posedge s_axi_aclk) begin
    if (!aresetn_q) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else if (answered && request_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= response_code;
    end else if ((link_lost && in_flight && request_write) || write_cut_answer) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= SLVERR;
    end else if (b_take) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Answer the read
  always_ff @(posedge s_axi_aclk) begin
    if (!aresetn_q) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= 2'b00;
    end else if (answered && !request_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= response_data;
      s_axi_rresp <= response_code;
    end else if ((link_lost && in_flight && !request_write) || read_cut_answer) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= SLVERR;
    end else if (r_take) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // Drive the ready flags
  // core_ready falls only at the clk edge after the one that samples rst_n low, so the readies
  // also clear at every edge that samples the core reset pin low.
  always_ff @(posedge s_axi_aclk) begin
    if (!aresetn_q || !rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= link_next && !aw_full_next;
      s_axi_wready <= link_next && !w_full_next;
      s_axi_arready <= link_next && !ar_full_next;
    end
  end

endmodule
