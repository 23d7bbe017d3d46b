// Jinghu-AWG top

module awg_top (
  input  logic         clk,
  input  logic         s_axi_aclk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         scan_en,
  input  logic [82:0]  scan_in,
  output logic [82:0]  scan_out,
  input  logic         trig_strobe,
  input  logic [2:0]   trig_set,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [19:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [19:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic [127:0] tx_data,
  output logic [31:0]  tx_tag,
  output logic [7:0]   tx_frame,
  output logic [7:0]   tx_valid
);

  // Tie off the top scan outputs until the chains are stitched
  assign scan_out[82:80] = 3'd0;

  // Register the core reset at the pin
  logic rst_core;

  always_ff @(posedge clk) begin
    rst_core <= rst_n;
  end

  // Take the host bus
  logic        request_enable;
  logic        request_toggle;
  logic        request_write;
  logic [19:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        ack_toggle;
  logic [31:0] response_data;
  logic [1:0]  response_code;
  logic        core_ready;
  logic        core_busy;

  awg_axi_slave u_axi_slave (
    .s_axi_aclk      (s_axi_aclk),
    .s_axi_aresetn   (s_axi_aresetn),
    .rst_n           (rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request_enable  (request_enable),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .ack_toggle      (ack_toggle),
    .response_data   (response_data),
    .response_code   (response_code),
    .core_ready      (core_ready),
    .core_busy       (core_busy)
  );

  // Decode registers and forward memory accesses
  logic         load_valid;
  logic [2:0]   load_partition;
  logic         load_write;
  logic [13:0]  load_addr;
  logic [31:0]  load_wdata;
  logic [3:0]   load_wstrb;
  logic         load_done;
  logic [31:0]  load_rdata;
  logic [11:0]  fire_last_setting;
  logic [127:0] channel_enable;
  logic         busy;
  logic [15:0]  fire_count;

  awg_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_core),
    .request_enable  (request_enable),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .ack_toggle      (ack_toggle),
    .response_data   (response_data),
    .response_code   (response_code),
    .core_ready      (core_ready),
    .core_busy       (core_busy),
    .load_valid      (load_valid),
    .load_partition  (load_partition),
    .load_write      (load_write),
    .load_addr       (load_addr),
    .load_wdata      (load_wdata),
    .load_wstrb      (load_wstrb),
    .load_done       (load_done),
    .load_rdata      (load_rdata),
    .fire_last       (fire_last_setting),
    .channel_enable  (channel_enable),
    .playing         (busy),
    .fire_count      (fire_count)
  );

  // Sequence the firings
  logic        fire_start;
  logic [2:0]  fire_set;
  logic [11:0] fire_last;

  awg_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_core),
    .trig_strobe       (trig_strobe),
    .trig_set          (trig_set),
    .fire_last_setting (fire_last_setting),
    .fire_start        (fire_start),
    .fire_set          (fire_set),
    .fire_last         (fire_last),
    .busy              (busy),
    .fire_count        (fire_count)
  );

  // Distribute to the partitions
  logic [7:0]       partition_rst_n;
  logic [7:0]       partition_fire_start;
  logic [7:0][2:0]  partition_fire_set;
  logic [7:0][11:0] partition_fire_last;
  logic [7:0]       partition_load_valid;
  logic [7:0]       partition_load_write;
  logic [7:0][13:0] partition_load_addr;
  logic [7:0][31:0] partition_load_wdata;
  logic [7:0][3:0]  partition_load_wstrb;
  logic [7:0][15:0] partition_ctrl_enable;
  logic [7:0]       partition_load_done;
  logic [7:0][31:0] partition_load_rdata;

  awg_distribution u_distribution (
    .clk                   (clk),
    .rst_n                 (rst_core),
    .fire_start            (fire_start),
    .fire_set              (fire_set),
    .fire_last             (fire_last),
    .load_valid            (load_valid),
    .load_partition        (load_partition),
    .load_write            (load_write),
    .load_addr             (load_addr),
    .load_wdata            (load_wdata),
    .load_wstrb            (load_wstrb),
    .channel_enable        (channel_enable),
    .load_done             (load_done),
    .load_rdata            (load_rdata),
    .partition_rst_n       (partition_rst_n),
    .partition_fire_start  (partition_fire_start),
    .partition_fire_set    (partition_fire_set),
    .partition_fire_last   (partition_fire_last),
    .partition_load_valid  (partition_load_valid),
    .partition_load_write  (partition_load_write),
    .partition_load_addr   (partition_load_addr),
    .partition_load_wdata  (partition_load_wdata),
    .partition_load_wstrb  (partition_load_wstrb),
    .partition_ctrl_enable (partition_ctrl_enable),
    .partition_load_done   (partition_load_done),
    .partition_load_rdata  (partition_load_rdata)
  );

  // Instantiate the partitions
  logic [7:0][15:0] smp_data;
  logic [7:0][3:0]  smp_tag;
  logic [7:0]       smp_frame;
  logic [7:0]       smp_valid;

  awg_partition u_partition_0 (
    .clk         (clk),
    .rst_n       (partition_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:0]),
    .scan_out    (scan_out[9:0]),
    .load_valid  (partition_load_valid[0]),
    .load_write  (partition_load_write[0]),
    .load_addr   (partition_load_addr[0]),
    .load_wdata  (partition_load_wdata[0]),
    .load_wstrb  (partition_load_wstrb[0]),
    .load_done   (partition_load_done[0]),
    .load_rdata  (partition_load_rdata[0]),
    .ctrl_enable (partition_ctrl_enable[0]),
    .fire_start  (partition_fire_start[0]),
    .fire_set    (partition_fire_set[0]),
    .fire_last   (partition_fire_last[0]),
    .smp_data    (smp_data[0]),
    .smp_tag     (smp_tag[0]),
    .smp_frame   (smp_frame[0]),
    .smp_valid   (smp_valid[0])
  );

  awg_partition u_partition_1 (
    .clk         (clk),
    .rst_n       (partition_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:10]),
    .scan_out    (scan_out[19:10]),
    .load_valid  (partition_load_valid[1]),
    .load_write  (partition_load_write[1]),
    .load_addr   (partition_load_addr[1]),
    .load_wdata  (partition_load_wdata[1]),
    .load_wstrb  (partition_load_wstrb[1]),
    .load_done   (partition_load_done[1]),
    .load_rdata  (partition_load_rdata[1]),
    .ctrl_enable (partition_ctrl_enable[1]),
    .fire_start  (partition_fire_start[1]),
    .fire_set    (partition_fire_set[1]),
    .fire_last   (partition_fire_last[1]),
    .smp_data    (smp_data[1]),
    .smp_tag     (smp_tag[1]),
    .smp_frame   (smp_frame[1]),
    .smp_valid   (smp_valid[1])
  );

  awg_partition u_partition_2 (
    .clk         (clk),
    .rst_n       (partition_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:20]),
    .scan_out    (scan_out[29:20]),
    .load_valid  (partition_load_valid[2]),
    .load_write  (partition_load_write[2]),
    .load_addr   (partition_load_addr[2]),
    .load_wdata  (partition_load_wdata[2]),
    .load_wstrb  (partition_load_wstrb[2]),
    .load_done   (partition_load_done[2]),
    .load_rdata  (partition_load_rdata[2]),
    .ctrl_enable (partition_ctrl_enable[2]),
    .fire_start  (partition_fire_start[2]),
    .fire_set    (partition_fire_set[2]),
    .fire_last   (partition_fire_last[2]),
    .smp_data    (smp_data[2]),
    .smp_tag     (smp_tag[2]),
    .smp_frame   (smp_frame[2]),
    .smp_valid   (smp_valid[2])
  );

  awg_partition u_partition_3 (
    .clk         (clk),
    .rst_n       (partition_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:30]),
    .scan_out    (scan_out[39:30]),
    .load_valid  (partition_load_valid[3]),
    .load_write  (partition_load_write[3]),
    .load_addr   (partition_load_addr[3]),
    .load_wdata  (partition_load_wdata[3]),
    .load_wstrb  (partition_load_wstrb[3]),
    .load_done   (partition_load_done[3]),
    .load_rdata  (partition_load_rdata[3]),
    .ctrl_enable (partition_ctrl_enable[3]),
    .fire_start  (partition_fire_start[3]),
    .fire_set    (partition_fire_set[3]),
    .fire_last   (partition_fire_last[3]),
    .smp_data    (smp_data[3]),
    .smp_tag     (smp_tag[3]),
    .smp_frame   (smp_frame[3]),
    .smp_valid   (smp_valid[3])
  );

  awg_partition u_partition_4 (
    .clk         (clk),
    .rst_n       (partition_rst_n[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[49:40]),
    .scan_out    (scan_out[49:40]),
    .load_valid  (partition_load_valid[4]),
    .load_write  (partition_load_write[4]),
    .load_addr   (partition_load_addr[4]),
    .load_wdata  (partition_load_wdata[4]),
    .load_wstrb  (partition_load_wstrb[4]),
    .load_done   (partition_load_done[4]),
    .load_rdata  (partition_load_rdata[4]),
    .ctrl_enable (partition_ctrl_enable[4]),
    .fire_start  (partition_fire_start[4]),
    .fire_set    (partition_fire_set[4]),
    .fire_last   (partition_fire_last[4]),
    .smp_data    (smp_data[4]),
    .smp_tag     (smp_tag[4]),
    .smp_frame   (smp_frame[4]),
    .smp_valid   (smp_valid[4])
  );

  awg_partition u_partition_5 (
    .clk         (clk),
    .rst_n       (partition_rst_n[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[59:50]),
    .scan_out    (scan_out[59:50]),
    .load_valid  (partition_load_valid[5]),
    .load_write  (partition_load_write[5]),
    .load_addr   (partition_load_addr[5]),
    .load_wdata  (partition_load_wdata[5]),
    .load_wstrb  (partition_load_wstrb[5]),
    .load_done   (partition_load_done[5]),
    .load_rdata  (partition_load_rdata[5]),
    .ctrl_enable (partition_ctrl_enable[5]),
    .fire_start  (partition_fire_start[5]),
    .fire_set    (partition_fire_set[5]),
    .fire_last   (partition_fire_last[5]),
    .smp_data    (smp_data[5]),
    .smp_tag     (smp_tag[5]),
    .smp_frame   (smp_frame[5]),
    .smp_valid   (smp_valid[5])
  );

  awg_partition u_partition_6 (
    .clk         (clk),
    .rst_n       (partition_rst_n[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[69:60]),
    .scan_out    (scan_out[69:60]),
    .load_valid  (partition_load_valid[6]),
    .load_write  (partition_load_write[6]),
    .load_addr   (partition_load_addr[6]),
    .load_wdata  (partition_load_wdata[6]),
    .load_wstrb  (partition_load_wstrb[6]),
    .load_done   (partition_load_done[6]),
    .load_rdata  (partition_load_rdata[6]),
    .ctrl_enable (partition_ctrl_enable[6]),
    .fire_start  (partition_fire_start[6]),
    .fire_set    (partition_fire_set[6]),
    .fire_last   (partition_fire_last[6]),
    .smp_data    (smp_data[6]),
    .smp_tag     (smp_tag[6]),
    .smp_frame   (smp_frame[6]),
    .smp_valid   (smp_valid[6])
  );

  awg_partition u_partition_7 (
    .clk         (clk),
    .rst_n       (partition_rst_n[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[79:70]),
    .scan_out    (scan_out[79:70]),
    .load_valid  (partition_load_valid[7]),
    .load_write  (partition_load_write[7]),
    .load_addr   (partition_load_addr[7]),
    .load_wdata  (partition_load_wdata[7]),
    .load_wstrb  (partition_load_wstrb[7]),
    .load_done   (partition_load_done[7]),
    .load_rdata  (partition_load_rdata[7]),
    .ctrl_enable (partition_ctrl_enable[7]),
    .fire_start  (partition_fire_start[7]),
    .fire_set    (partition_fire_set[7]),
    .fire_last   (partition_fire_last[7]),
    .smp_data    (smp_data[7]),
    .smp_tag     (smp_tag[7]),
    .smp_frame   (smp_frame[7]),
    .smp_valid   (smp_valid[7])
  );

  // Register the streams at the pins
  awg_output_stage u_output_stage (
    .clk       (clk),
    .rst_n     (rst_core),
    .smp_data  (smp_data),
    .smp_tag   (smp_tag),
    .smp_frame (smp_frame),
    .smp_valid (smp_valid),
    .tx_data   (tx_data),
    .tx_tag    (tx_tag),
    .tx_frame  (tx_frame),
    .tx_valid  (tx_valid)
  );

endmodule
