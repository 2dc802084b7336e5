module noc_slice_tb;
  import noc_tb_pkg::*;

  // clocks and resets
  logic noc_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic noc_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  real  noc_half_ns = 0.4715;
  real  period_ns = 0.943;
  bit   noc_clk_run = 1'b1;
  event noc_tick;

  // noc_tick keeps the clock's phase while it is held low
  always #(noc_half_ns) begin
    noc_clk = noc_clk_run ? ~noc_clk : 1'b0;
    -> noc_tick;
  end
  always #5 apb_clk = ~apb_clk;

  // pins
  wire [3:0] s_awvalid;
  wire [3:0] s_awready;
  wire [3:0][5:0] s_awid;
  wire [3:0][39:0] s_awaddr;
  wire [3:0][3:0] s_awlen;
  wire [3:0][3:0] s_awqos;
  wire [3:0] s_wvalid;
  wire [3:0] s_wready;
  wire [3:0][127:0] s_wdata;
  wire [3:0][15:0] s_wstrb;
  wire [3:0] s_wlast;
  wire [3:0] s_bvalid;
  wire [3:0] s_bready;
  wire [3:0][5:0] s_bid;
  wire [3:0][1:0] s_bresp;
  wire [3:0] s_arvalid;
  wire [3:0] s_arready;
  wire [3:0][5:0] s_arid;
  wire [3:0][39:0] s_araddr;
  wire [3:0][3:0] s_arlen;
  wire [3:0][3:0] s_arqos;
  wire [3:0] s_rvalid;
  wire [3:0] s_rready;
  wire [3:0][5:0] s_rid;
  wire [3:0][127:0] s_rdata;
  wire [3:0][1:0] s_rresp;
  wire [3:0] s_rlast;
  wire [1:0] m_awvalid;
  wire [1:0] m_awready;
  wire [1:0][6:0] m_awid;
  wire [1:0][39:0] m_awaddr;
  wire [1:0][1:0] m_awlen;
  wire [1:0][3:0] m_awqos;
  wire [1:0] m_wvalid;
  wire [1:0] m_wready;
  wire [1:0][127:0] m_wdata;
  wire [1:0][15:0] m_wstrb;
  wire [1:0] m_wlast;
  wire [1:0] m_bvalid;
  wire [1:0] m_bready;
  wire [1:0][6:0] m_bid;
  wire [1:0][1:0] m_bresp;
  wire [1:0] m_arvalid;
  wire [1:0] m_arready;
  wire [1:0][6:0] m_arid;
  wire [1:0][39:0] m_araddr;
  wire [1:0][1:0] m_arlen;
  wire [1:0][3:0] m_arqos;
  wire [1:0] m_rvalid;
  wire [1:0] m_rready;
  wire [1:0][6:0] m_rid;
  wire [1:0][127:0] m_rdata;
  wire [1:0][1:0] m_rresp;
  wire [1:0] m_rlast;
  wire        apb_psel;
  wire        apb_penable;
  wire        apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [16:0] scan_out;

  logic test_mode = 1'b0;
  bit model_enable = 0;
  bit gate_check_enable = 0;

  noc_slice dut (
    .noc_clk(noc_clk),
    .apb_clk(apb_clk),
    .noc_rst_n(noc_rst_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(fakeregfile_pins::scan_en),
    .test_mode(test_mode),
    .scan_in(17'b0),
    .scan_out(scan_out),
    .s0_awvalid(s_awvalid[0]),
    .s0_awready(s_awready[0]),
    .s0_awid(s_awid[0]),
    .s0_awaddr(s_awaddr[0]),
    .s0_awlen(s_awlen[0]),
    .s0_awqos(s_awqos[0]),
    .s0_wvalid(s_wvalid[0]),
    .s0_wready(s_wready[0]),
    .s0_wdata(s_wdata[0]),
    .s0_wstrb(s_wstrb[0]),
    .s0_wlast(s_wlast[0]),
    .s0_bvalid(s_bvalid[0]),
    .s0_bready(s_bready[0]),
    .s0_bid(s_bid[0]),
    .s0_bresp(s_bresp[0]),
    .s0_arvalid(s_arvalid[0]),
    .s0_arready(s_arready[0]),
    .s0_arid(s_arid[0]),
    .s0_araddr(s_araddr[0]),
    .s0_arlen(s_arlen[0]),
    .s0_arqos(s_arqos[0]),
    .s0_rvalid(s_rvalid[0]),
    .s0_rready(s_rready[0]),
    .s0_rid(s_rid[0]),
    .s0_rdata(s_rdata[0]),
    .s0_rresp(s_rresp[0]),
    .s0_rlast(s_rlast[0]),
    .s1_awvalid(s_awvalid[1]),
    .s1_awready(s_awready[1]),
    .s1_awid(s_awid[1]),
    .s1_awaddr(s_awaddr[1]),
    .s1_awlen(s_awlen[1]),
    .s1_awqos(s_awqos[1]),
    .s1_wvalid(s_wvalid[1]),
    .s1_wready(s_wready[1]),
    .s1_wdata(s_wdata[1]),
    .s1_wstrb(s_wstrb[1]),
    .s1_wlast(s_wlast[1]),
    .s1_bvalid(s_bvalid[1]),
    .s1_bready(s_bready[1]),
    .s1_bid(s_bid[1]),
    .s1_bresp(s_bresp[1]),
    .s1_arvalid(s_arvalid[1]),
    .s1_arready(s_arready[1]),
    .s1_arid(s_arid[1]),
    .s1_araddr(s_araddr[1]),
    .s1_arlen(s_arlen[1]),
    .s1_arqos(s_arqos[1]),
    .s1_rvalid(s_rvalid[1]),
    .s1_rready(s_rready[1]),
    .s1_rid(s_rid[1]),
    .s1_rdata(s_rdata[1]),
    .s1_rresp(s_rresp[1]),
    .s1_rlast(s_rlast[1]),
    .s2_awvalid(s_awvalid[2]),
    .s2_awready(s_awready[2]),
    .s2_awid(s_awid[2]),
    .s2_awaddr(s_awaddr[2]),
    .s2_awlen(s_awlen[2]),
    .s2_awqos(s_awqos[2]),
    .s2_wvalid(s_wvalid[2]),
    .s2_wready(s_wready[2]),
    .s2_wdata(s_wdata[2]),
    .s2_wstrb(s_wstrb[2]),
    .s2_wlast(s_wlast[2]),
    .s2_bvalid(s_bvalid[2]),
    .s2_bready(s_bready[2]),
    .s2_bid(s_bid[2]),
    .s2_bresp(s_bresp[2]),
    .s2_arvalid(s_arvalid[2]),
    .s2_arready(s_arready[2]),
    .s2_arid(s_arid[2]),
    .s2_araddr(s_araddr[2]),
    .s2_arlen(s_arlen[2]),
    .s2_arqos(s_arqos[2]),
    .s2_rvalid(s_rvalid[2]),
    .s2_rready(s_rready[2]),
    .s2_rid(s_rid[2]),
    .s2_rdata(s_rdata[2]),
    .s2_rresp(s_rresp[2]),
    .s2_rlast(s_rlast[2]),
    .s3_awvalid(s_awvalid[3]),
    .s3_awready(s_awready[3]),
    .s3_awid(s_awid[3]),
    .s3_awaddr(s_awaddr[3]),
    .s3_awlen(s_awlen[3]),
    .s3_awqos(s_awqos[3]),
    .s3_wvalid(s_wvalid[3]),
    .s3_wready(s_wready[3]),
    .s3_wdata(s_wdata[3]),
    .s3_wstrb(s_wstrb[3]),
    .s3_wlast(s_wlast[3]),
    .s3_bvalid(s_bvalid[3]),
    .s3_bready(s_bready[3]),
    .s3_bid(s_bid[3]),
    .s3_bresp(s_bresp[3]),
    .s3_arvalid(s_arvalid[3]),
    .s3_arready(s_arready[3]),
    .s3_arid(s_arid[3]),
    .s3_araddr(s_araddr[3]),
    .s3_arlen(s_arlen[3]),
    .s3_arqos(s_arqos[3]),
    .s3_rvalid(s_rvalid[3]),
    .s3_rready(s_rready[3]),
    .s3_rid(s_rid[3]),
    .s3_rdata(s_rdata[3]),
    .s3_rresp(s_rresp[3]),
    .s3_rlast(s_rlast[3]),
    .m0_awvalid(m_awvalid[0]),
    .m0_awready(m_awready[0]),
    .m0_awid(m_awid[0]),
    .m0_awaddr(m_awaddr[0]),
    .m0_awlen(m_awlen[0]),
    .m0_awqos(m_awqos[0]),
    .m0_wvalid(m_wvalid[0]),
    .m0_wready(m_wready[0]),
    .m0_wdata(m_wdata[0]),
    .m0_wstrb(m_wstrb[0]),
    .m0_wlast(m_wlast[0]),
    .m0_bvalid(m_bvalid[0]),
    .m0_bready(m_bready[0]),
    .m0_bid(m_bid[0]),
    .m0_bresp(m_bresp[0]),
    .m0_arvalid(m_arvalid[0]),
    .m0_arready(m_arready[0]),
    .m0_arid(m_arid[0]),
    .m0_araddr(m_araddr[0]),
    .m0_arlen(m_arlen[0]),
    .m0_arqos(m_arqos[0]),
    .m0_rvalid(m_rvalid[0]),
    .m0_rready(m_rready[0]),
    .m0_rid(m_rid[0]),
    .m0_rdata(m_rdata[0]),
    .m0_rresp(m_rresp[0]),
    .m0_rlast(m_rlast[0]),
    .m1_awvalid(m_awvalid[1]),
    .m1_awready(m_awready[1]),
    .m1_awid(m_awid[1]),
    .m1_awaddr(m_awaddr[1]),
    .m1_awlen(m_awlen[1]),
    .m1_awqos(m_awqos[1]),
    .m1_wvalid(m_wvalid[1]),
    .m1_wready(m_wready[1]),
    .m1_wdata(m_wdata[1]),
    .m1_wstrb(m_wstrb[1]),
    .m1_wlast(m_wlast[1]),
    .m1_bvalid(m_bvalid[1]),
    .m1_bready(m_bready[1]),
    .m1_bid(m_bid[1]),
    .m1_bresp(m_bresp[1]),
    .m1_arvalid(m_arvalid[1]),
    .m1_arready(m_arready[1]),
    .m1_arid(m_arid[1]),
    .m1_araddr(m_araddr[1]),
    .m1_arlen(m_arlen[1]),
    .m1_arqos(m_arqos[1]),
    .m1_rvalid(m_rvalid[1]),
    .m1_rready(m_rready[1]),
    .m1_rid(m_rid[1]),
    .m1_rdata(m_rdata[1]),
    .m1_rresp(m_rresp[1]),
    .m1_rlast(m_rlast[1]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // west masters
  for (genvar port = 0; port < 4; port++) begin : west
    noc_tb_master #(.PORT(port)) master (
      .clk(noc_clk),
      .rst_n(noc_rst_n),
      .awvalid(s_awvalid[port]),
      .awready(s_awready[port]),
      .awid(s_awid[port]),
      .awaddr(s_awaddr[port]),
      .awlen(s_awlen[port]),
      .awqos(s_awqos[port]),
      .wvalid(s_wvalid[port]),
      .wready(s_wready[port]),
      .wdata(s_wdata[port]),
      .wstrb(s_wstrb[port]),
      .wlast(s_wlast[port]),
      .bvalid(s_bvalid[port]),
      .bready(s_bready[port]),
      .bid(s_bid[port]),
      .bresp(s_bresp[port]),
      .arvalid(s_arvalid[port]),
      .arready(s_arready[port]),
      .arid(s_arid[port]),
      .araddr(s_araddr[port]),
      .arlen(s_arlen[port]),
      .arqos(s_arqos[port]),
      .rvalid(s_rvalid[port]),
      .rready(s_rready[port]),
      .rid(s_rid[port]),
      .rdata(s_rdata[port]),
      .rresp(s_rresp[port]),
      .rlast(s_rlast[port])
    );
  end

  // east controllers
  for (genvar channel = 0; channel < 2; channel++) begin : east
    noc_tb_controller #(.CHANNEL(channel)) controller (
      .clk(noc_clk),
      .rst_n(noc_rst_n),
      .awvalid(m_awvalid[channel]),
      .awready(m_awready[channel]),
      .awid(m_awid[channel]),
      .awaddr(m_awaddr[channel]),
      .awlen(m_awlen[channel]),
      .awqos(m_awqos[channel]),
      .wvalid(m_wvalid[channel]),
      .wready(m_wready[channel]),
      .wdata(m_wdata[channel]),
      .wstrb(m_wstrb[channel]),
      .wlast(m_wlast[channel]),
      .bvalid(m_bvalid[channel]),
      .bready(m_bready[channel]),
      .bid(m_bid[channel]),
      .bresp(m_bresp[channel]),
      .arvalid(m_arvalid[channel]),
      .arready(m_arready[channel]),
      .arid(m_arid[channel]),
      .araddr(m_araddr[channel]),
      .arlen(m_arlen[channel]),
      .arqos(m_arqos[channel]),
      .rvalid(m_rvalid[channel]),
      .rready(m_rready[channel]),
      .rid(m_rid[channel]),
      .rdata(m_rdata[channel]),
      .rresp(m_rresp[channel]),
      .rlast(m_rlast[channel])
    );
  end

  noc_tb_apb apb (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  noc_ref_model model (
    .clk(noc_clk),
    .apb_clk(apb_clk),
    .rst_n(noc_rst_n),
    .enable(model_enable),
    .s_awvalid(s_awvalid),
    .s_awready(s_awready),
    .s_awid(s_awid),
    .s_awaddr(s_awaddr),
    .s_awlen(s_awlen),
    .s_awqos(s_awqos),
    .s_wvalid(s_wvalid),
    .s_wready(s_wready),
    .s_wdata(s_wdata),
    .s_wstrb(s_wstrb),
    .s_bvalid(s_bvalid),
    .s_bready(s_bready),
    .s_bid(s_bid),
    .s_bresp(s_bresp),
    .s_arvalid(s_arvalid),
    .s_arready(s_arready),
    .s_arid(s_arid),
    .s_araddr(s_araddr),
    .s_arlen(s_arlen),
    .s_arqos(s_arqos),
    .s_rvalid(s_rvalid),
    .s_rready(s_rready),
    .s_rid(s_rid),
    .s_rdata(s_rdata),
    .s_rresp(s_rresp),
    .s_rlast(s_rlast),
    .m_awvalid(m_awvalid),
    .m_awready(m_awready),
    .m_awid(m_awid),
    .m_awaddr(m_awaddr),
    .m_awlen(m_awlen),
    .m_awqos(m_awqos),
    .m_wvalid(m_wvalid),
    .m_wready(m_wready),
    .m_wdata(m_wdata),
    .m_wstrb(m_wstrb),
    .m_wlast(m_wlast),
    .m_bvalid(m_bvalid),
    .m_bready(m_bready),
    .m_bid(m_bid),
    .m_bresp(m_bresp),
    .m_arvalid(m_arvalid),
    .m_arready(m_arready),
    .m_arid(m_arid),
    .m_araddr(m_araddr),
    .m_arlen(m_arlen),
    .m_arqos(m_arqos),
    .m_rvalid(m_rvalid),
    .m_rready(m_rready),
    .m_rid(m_rid),
    .m_rdata(m_rdata),
    .m_rresp(m_rresp),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // handshake rules on every output channel
  wire monitor_enable = model_enable && noc_rst_n;
  for (genvar port = 0; port < 4; port++) begin : west_check
    noc_tb_monitor #(.SIDE("s"), .NAME("b"), .INDEX(port), .WIDTH(8)) b_channel (
      .clk(noc_clk), .enable(monitor_enable), .valid(s_bvalid[port]), .ready(s_bready[port]),
      .payload({s_bid[port], s_bresp[port]}));
    noc_tb_monitor #(.SIDE("s"), .NAME("r"), .INDEX(port), .WIDTH(137)) r_channel (
      .clk(noc_clk), .enable(monitor_enable), .valid(s_rvalid[port]), .ready(s_rready[port]),
      .payload({s_rid[port], s_rdata[port], s_rresp[port], s_rlast[port]}));
  end
  for (genvar channel = 0; channel < 2; channel++) begin : east_check
    noc_tb_monitor #(.SIDE("m"), .NAME("aw"), .INDEX(channel), .WIDTH(53)) aw_channel (
      .clk(noc_clk), .enable(monitor_enable), .valid(m_awvalid[channel]), .ready(m_awready[channel]),
      .payload({m_awid[channel], m_awaddr[channel], m_awlen[channel], m_awqos[channel]}));
    noc_tb_monitor #(.SIDE("m"), .NAME("w"), .INDEX(channel), .WIDTH(145)) w_channel (
      .clk(noc_clk), .enable(monitor_enable), .valid(m_wvalid[channel]), .ready(m_wready[channel]),
      .payload({m_wdata[channel], m_wstrb[channel], m_wlast[channel]}));
    noc_tb_monitor #(.SIDE("m"), .NAME("ar"), .INDEX(channel), .WIDTH(53)) ar_channel (
      .clk(noc_clk), .enable(monitor_enable), .valid(m_arvalid[channel]), .ready(m_arready[channel]),
      .payload({m_arid[channel], m_araddr[channel], m_arlen[channel], m_arqos[channel]}));
  end

  // cycle count, watchdog and west beat counters
  int now = 0;
  int watchdog_limit = 100000;
  int west_read_beats = 0;
  int west_write_beats = 0;
  logic [3:0] s_rvalid_seen = '0;
  logic [3:0] s_bvalid_seen = '0;
  logic [1:0] m_arvalid_seen = '0;
  logic [1:0] m_awvalid_seen = '0;
  int ar_handshake [4];
  int aw_handshake [4];
  int r_rise [4];
  int b_rise [4];
  int ar_rise [2];
  int aw_rise [2];
  int r_handshake [2];
  int b_handshake [2];
  int b_refused [2];
  bit bid_log_enable = 0;
  logic [5:0] bid_log [4][$];
  int shift_east_read_beats [4] = '{default: 0};
  int shift_west_write_beats [4] = '{default: 0};
  bit round_trip_track = 0;
  int round_trip_longest = 0;
  int round_trip_count = 0;
  longint round_trip_total = 0;
  int line_taken [longint];
  logic [39:0] read_burst_addr [4][64][$];
  logic [3:0] read_burst_len [4][64][$];
  int read_burst_beat [4][64] = '{default: '{default: 0}};

  initial begin
    for (int port = 0; port < 4; port++) begin
      ar_handshake[port] = 0;
      aw_handshake[port] = 0;
      r_rise[port] = 0;
      b_rise[port] = 0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      ar_rise[channel] = 0;
      aw_rise[channel] = 0;
      r_handshake[channel] = 0;
      b_handshake[channel] = 0;
      b_refused[channel] = 0;
    end
  end

  // an event seen at edge n rose after edge n - 1
  always @(posedge noc_clk) begin
    now++;
    cycle = now;
    if (now > watchdog_limit) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_limit));
      $finish;
    end
    for (int port = 0; port < 4; port++) begin
      if (s_rvalid[port] && s_rready[port])
        west_read_beats++;
      if (s_wvalid[port] && s_wready[port])
        west_write_beats++;
      if (s_arvalid[port] && s_arready[port])
        ar_handshake[port] = now;
      if (s_awvalid[port] && s_awready[port])
        aw_handshake[port] = now;
      if (s_rvalid[port] && !s_rvalid_seen[port])
        r_rise[port] = now - 1;
      if (s_bvalid[port] && !s_bvalid_seen[port])
        b_rise[port] = now - 1;
      if (bid_log_enable && s_bvalid[port] && s_bready[port])
        bid_log[port].push_back(s_bid[port]);
      if (fakeregfile_pins::scan_en && s_wvalid[port] && s_wready[port])
        shift_west_write_beats[port]++;
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (m_arvalid[channel] && !m_arvalid_seen[channel])
        ar_rise[channel] = now - 1;
      if (m_awvalid[channel] && !m_awvalid_seen[channel])
        aw_rise[channel] = now - 1;
      if (m_rvalid[channel] && m_rready[channel])
        r_handshake[channel] = now;
      if (m_bvalid[channel] && m_bready[channel])
        b_handshake[channel] = now;
      if (m_bvalid[channel] && !m_bready[channel])
        b_refused[channel]++;
      if (fakeregfile_pins::scan_en && m_rvalid[channel] && m_rready[channel])
        shift_east_read_beats[m_rid[channel][6:5]]++;
    end
    if (round_trip_track)
      track_round_trip();
    s_rvalid_seen <= s_rvalid;
    s_bvalid_seen <= s_bvalid;
    m_arvalid_seen <= m_arvalid;
    m_awvalid_seen <= m_awvalid;
  end

  // Each read sub-request is followed from its AR at the east pins, keyed by port and line, to its last beat at the
  // west pins, where the beats of one ID come in AR order. Its slot was allocated six edges ahead of the AR
  // handshake at the earliest and freed two edges before the west handshake of its last beat.
  function automatic void track_round_trip();
    logic [5:0] id;
    logic [35:0] beat_address;
    int beat;
    int held;
    for (int channel = 0; channel < 2; channel++)
      if (m_arvalid[channel] && m_arready[channel])
        line_taken[{m_arid[channel][6:5], m_araddr[channel][39:6]}] = now;
    for (int port = 0; port < 4; port++) begin
      if (s_arvalid[port] && s_arready[port]) begin
        read_burst_addr[port][s_arid[port]].push_back(s_araddr[port]);
        read_burst_len[port][s_arid[port]].push_back(s_arlen[port]);
      end
      if (s_rvalid[port] && s_rready[port]) begin
        id = s_rid[port];
        if (read_burst_addr[port][id].size() == 0) begin
          fail($sformatf("s%0d R of id %h with no read of that ID tracked", port, id));
          continue;
        end
        beat = read_burst_beat[port][id];
        beat_address = read_burst_addr[port][id][0][39:4] + 36'(beat);
        if (round_trip_enable && (beat_address[1:0] == 2'd3 || beat == int'(read_burst_len[port][id][0]))) begin
          held = now - line_taken[{2'(port), beat_address[35:2]}] + 4;
          round_trip_count++;
          round_trip_total += held;
          round_trip_longest = (held > round_trip_longest) ? held : round_trip_longest;
        end
        if (beat == int'(read_burst_len[port][id][0])) begin
          void'(read_burst_addr[port][id].pop_front());
          void'(read_burst_len[port][id].pop_front());
          read_burst_beat[port][id] = 0;
        end else begin
          read_burst_beat[port][id] = beat + 1;
        end
      end
    end
  endfunction

  // nothing offered or accepted while the slice is in reset
  function automatic logic [29:0] gated_outputs();
    return {s_awready, s_wready, s_arready, s_bvalid, s_rvalid, m_awvalid, m_wvalid, m_arvalid, m_bready, m_rready};
  endfunction

  function automatic void check_gated(string moment);
    logic [29:0] outputs;
    outputs = gated_outputs();
    if (outputs != '0)
      fail($sformatf("%s: ready or valid high (awready %b wready %b arready %b bvalid %b rvalid %b, east %b)", moment,
                     s_awready, s_wready, s_arready, s_bvalid, s_rvalid, outputs[9:0]));
  endfunction

  always @(negedge noc_rst_n) begin
    if (gate_check_enable) begin
      #0.001;
      check_gated("1 ps after noc_rst_n fell");
    end
  end

  always @(posedge noc_clk) begin
    if (gate_check_enable && !noc_rst_n)
      check_gated("noc_rst_n low at an edge");
  end

  always @(posedge apb_clk) begin
    if (gate_check_enable && !apb_rst_n && apb_pready)
      fail("apb_pready high while apb_rst_n is low");
  end

  // masters
  function automatic void push_read(int port, logic [5:0] id, logic [39:0] addr, logic [3:0] len, logic [3:0] qos);
    read_requests[port].push_back('{id, addr, len, qos, 1'b0});
  endfunction

  function automatic void push_write(int port, logic [5:0] id, logic [39:0] addr, logic [3:0] len, logic [3:0] qos,
                                     bit random_strobes);
    write_requests[port].push_back('{id, addr, len, qos, random_strobes});
  endfunction

  function automatic void set_master(int port, int rready_percent, int bready_percent, int ar_gap, int aw_gap, int w_gap,
                                     bit w_ahead);
    master_setting[port] = '{rready_percent, bready_percent, ar_gap, aw_gap, w_gap, 1'b0, w_ahead, 1'b0, 1'b0};
  endfunction

  // controllers
  function automatic void set_controller(int channel, int read_min, int read_max, int write_min, int write_max,
                                         int ready_percent, int gap_percent, bit interleave);
    controller_setting[channel].read_latency_min = read_min;
    controller_setting[channel].read_latency_max = read_max;
    controller_setting[channel].write_latency_min = write_min;
    controller_setting[channel].write_latency_max = write_max;
    controller_setting[channel].arready_percent = ready_percent;
    controller_setting[channel].awready_percent = ready_percent;
    controller_setting[channel].wready_percent = ready_percent;
    controller_setting[channel].r_gap_percent = gap_percent;
    controller_setting[channel].b_gap_percent = gap_percent;
    controller_setting[channel].interleave = interleave;
  endfunction

  function automatic void set_errors(int channel, int read_slverr, int read_decerr, int write_slverr, int write_decerr);
    controller_setting[channel].read_slverr_percent = read_slverr;
    controller_setting[channel].read_decerr_percent = read_decerr;
    controller_setting[channel].write_slverr_percent = write_slverr;
    controller_setting[channel].write_decerr_percent = write_decerr;
  endfunction

  function automatic void set_hold(int channel, bit hold_ar, bit hold_aw, bit hold_w, bit aw_waits_for_w);
    controller_setting[channel].hold_ar = hold_ar;
    controller_setting[channel].hold_aw = hold_aw;
    controller_setting[channel].hold_w = hold_w;
    controller_setting[channel].aw_waits_for_w = aw_waits_for_w;
  endfunction

  function automatic logic [127:0] controller_memory(int channel, logic [35:0] beat_address);
    if (channel == 0)
      return east[0].controller.read_memory(beat_address);
    return east[1].controller.read_memory(beat_address);
  endfunction

  function automatic int pending_read_beats(int port);
    return east[0].controller.pending_read_beats(port) + east[1].controller.pending_read_beats(port);
  endfunction

  function automatic void pause_write(int port, bit pause);
    master_setting[port].w_pause = pause;
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge noc_clk);
  endtask

  function automatic bit all_done();
    for (int port = 0; port < 4; port++)
      if (read_requests[port].size() != 0 || write_requests[port].size() != 0 || master_count[port].busy)
        return 1'b0;
    return model.idle();
  endfunction

  task automatic drain(string what, int limit);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge noc_clk);
      waited++;
    end
    if (!all_done()) begin
      fail($sformatf("%s: traffic did not complete in %0d cycles (reads %0d writes %0d outstanding)", what, limit,
                     model.outstanding_reads, model.outstanding_writes));
      $finish;
    end
    model.quiet_check_request = 1'b1;
    wait_cycles(4);
  endtask

  task automatic check_memory();
    model.memory_check_request = 1'b1;
    wait_cycles(2);
  endtask

  // registers
  localparam logic [11:0] GRANULE = 12'h000;
  localparam logic [11:0] QOS_HIGH = 12'h004;
  localparam logic [11:0] QOS_MID = 12'h008;
  localparam logic [11:0] AGE_LIMIT = 12'h00c;
  localparam logic [11:0] GROUP_LIMIT = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;

  logic [31:0] register_value [6];

  function automatic void expect_reset_values();
    register_value = '{32'd6, 32'd12, 32'd4, 32'd64, 32'd8, 32'd1};
  endfunction

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
    int waited;
    apb.start(write, address, data);
    waited = 0;
    while (!apb.done && !apb.aborted && waited < 200) begin
      @(posedge apb_clk);
      waited++;
    end
    if (!apb.done) begin
      fail($sformatf("APB %s of %h did not complete", write ? "write" : "read", address));
      $finish;
    end
    read_data = apb.read_data;
    error = apb.error;
    @(posedge apb_clk);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, address, data, ignored, error);
    if (error != expect_error)
      fail($sformatf("APB write %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
    if (!error && address[11:2] < 10'd5)
      register_value[address[11:2]] = data;
  endtask

  task automatic apb_read(logic [11:0] address, logic [31:0] expected, bit expect_error);
    logic [31:0] value;
    bit error;
    apb_access(1'b0, address, 32'h0, value, error);
    if (error != expect_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
    if (value != expected && !expect_error)
      fail($sformatf("APB read of %h: %h, expected %h", address, value, expected));
  endtask

  localparam logic [31:0] FIELD_MASK [6] = '{32'hf, 32'hf, 32'hf, 32'hff, 32'hf, 32'h1};

  task automatic check_registers();
    for (int index = 0; index < 5; index++)
      apb_read(12'(index * 4), register_value[index] & FIELD_MASK[index], 1'b0);
  endtask

  task automatic expect_idle_status(bit expected);
    apb_read(STATUS, 32'(expected), 1'b0);
  endtask

  // reset sequences, releasing between edges
  task automatic power_on();
    // Assertions stay off until the resets have reached every unit. From a power-up state a unit can come out of
    // reset for the first noc_clk edge, because its synchronizer saw no falling edge.
    $assertoff;
    #0.1;
    noc_rst_n = 1'b0;
    apb_rst_n = 1'b0;

    // both resets low and no clock edge since they fell
    #0.1;
    check_gated("100 ps after both resets fell");
    if (apb_pready)
      fail("apb_pready high 100 ps after both resets fell");
    repeat (4) @(posedge apb_clk);
    $asserton;
    gate_check_enable = 1'b1;
    #2.3;
    apb_rst_n = 1'b1;
    @(posedge noc_clk);
    #(noc_half_ns * 0.6);
    noc_rst_n = 1'b1;
    model_enable = 1'b1;
    repeat (8) @(posedge apb_clk);
    expect_reset_values();
  endtask

  task automatic noc_reset_assert();
    @(posedge noc_clk);
    #(noc_half_ns * 0.6);
    noc_rst_n = 1'b0;
  endtask

  // falls mid-cycle once a valid pin is high, and every gated pin must be low before the next edge
  task automatic noc_reset_under_traffic(string what);
    logic [29:0] pins;
    logic [11:0] valids;
    int waited;
    waited = 0;
    do begin
      @(posedge noc_clk);
      #(noc_half_ns * 0.6);
      valids = {s_bvalid, s_rvalid, m_awvalid, m_wvalid, m_arvalid};
      waited++;
    end while (valids == '0 && waited < 200);
    pins = gated_outputs();
    if (valids == '0)
      fail($sformatf("%s: no valid pin high when noc_rst_n falls", what));
    noc_rst_n = 1'b0;
    #0.001;
    check_gated($sformatf("%s, 1 ps after noc_rst_n fell with pins %b", what, pins));
    #(noc_half_ns * 1.2);
    check_gated($sformatf("%s, just before the next noc_clk edge", what));
  endtask

  task automatic noc_reset_release();
    @(posedge noc_clk);
    #(noc_half_ns * 0.6);
    noc_rst_n = 1'b1;
  endtask

  // addresses
  function automatic logic [39:0] page_base(int index, int seed);
    logic [39:0] base;
    base = {8'(index * 37 + seed * 11 + 1), 20'($urandom), 12'h0};
    return base;
  endfunction

  // moves the line to the wanted channel by flipping its lowest hashed bit
  function automatic logic [39:0] on_channel(logic [39:0] addr, int channel);
    int granule;
    granule = model.granule;
    if (int'(channel_of(addr, granule)) != channel)
      addr[granule] = ~addr[granule];
    return addr;
  endfunction

  logic [39:0] pages [8] = '{default: '0};

  function automatic void new_pages(int seed);
    for (int index = 0; index < 8; index++)
      pages[index] = page_base(index, seed);
  endfunction

  function automatic logic [39:0] random_address(int page_count, int line_count);
    return random_beat(pages[$urandom_range(page_count - 1, 0)], line_count);
  endfunction

  task automatic random_traffic(int bursts, int read_percent, int page_count, int line_count, int max_len);
    // loops that queue requests stay rolled, which keeps the test process small enough to compile quickly
    /* verilator unroll_disable */
    for (int count = 0; count < bursts; count++) begin
      for (int port = 0; port < 4; port++) begin
        if ($urandom_range(99, 0) < read_percent)
          push_read(port, random_id(), random_address(page_count, line_count), 4'($urandom_range(max_len, 0)),
                    4'($urandom));
        else
          push_write(port, random_id(), random_address(page_count, line_count), 4'($urandom_range(max_len, 0)),
                     4'($urandom), $urandom_range(1, 0));
      end
    end
  endtask

  function automatic void quiet_setup();
    for (int port = 0; port < 4; port++)
      set_master(port, 100, 100, 0, 0, 0, 1'b0);
    for (int channel = 0; channel < 2; channel++) begin
      set_controller(channel, 0, 0, 0, 0, 100, 0, 1'b0);
      set_errors(channel, 0, 0, 0, 0);
      set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b0);
    end
  endfunction

  task automatic finish_test(string what);
    drain(what, 20000);
    check_memory();
    expect_idle_status(1'b1);
  endtask

  // four ports reading, then writing, then both, evenly over both channels
  localparam int WORKLOAD_BURSTS = 224;
  localparam int WORKLOAD_WINDOW = 6000;

  task automatic test_workload();
    int start_read;
    int start_write;
    int beats;
    string names [3];
    names = '{"read_beats_per_kcycle", "write_beats_per_kcycle", "mixed_beats_per_kcycle"};
    quiet_setup();
    round_trip_track = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      // The read phase takes the controller latency up to where the longest round trip is just under 128 cycles.
      for (int channel = 0; channel < 2; channel++)
        set_controller(channel, (phase == 0) ? 90 : 60, (phase == 0) ? 111 : 80, 40, 60, 100, 0, 1'b0);
      /* verilator unroll_disable */
      for (int count = 0; count < WORKLOAD_BURSTS; count++) begin
        for (int port = 0; port < 4; port++) begin
          logic [39:0] addr;
          addr = {4'(port + 1), 4'(phase), 20'h0, 12'h0} + 40'(count * 256);
          if (phase != 1)
            push_read(port, 6'(count % 16), addr, 4'd15, 4'd0);
          if (phase != 0)
            push_write(port, 6'(count % 16), addr ^ 40'h80_0000, 4'd15, 4'd0, 0);
        end
      end
      wait_cycles(400);
      start_read = west_read_beats;
      start_write = west_write_beats;
      memory_round_trip_longest = 0;
      round_trip_longest = 0;
      round_trip_count = 0;
      round_trip_total = 0;
      round_trip_enable = 1'b1;
      wait_cycles(WORKLOAD_WINDOW);
      round_trip_enable = 1'b0;
      for (int port = 0; port < 4; port++)
        if (!master_count[port].busy)
          fail($sformatf("%s: port %0d ran out of requests inside the measured window", names[phase], port));
      beats = (phase == 1) ? 0 : west_read_beats - start_read;
      beats += (phase == 0) ? 0 : west_write_beats - start_write;
      $display("FIGURE %s %0d", names[phase], beats * 1000 / WORKLOAD_WINDOW);

      // Every read slot stays busy, so a slot is held 96 x 4 / 2 = 192 cycles on average (Little's law) at any
      // controller latency. The round trip held under 128 is the one the memory presents, without the wait at the
      // R output and behind earlier slots of an ID.
      if (phase != 1)
        $display("%s: round trip of the memory %0d cycles at most, slot held %0d on average and %0d at most (%0d reads)",
                 names[phase], memory_round_trip_longest,
                 (round_trip_count > 0) ? int'(round_trip_total / round_trip_count) : 0, round_trip_longest,
                 round_trip_count);
      if (phase == 0) begin
        $display("FIGURE read_round_trip_cycles %0d", memory_round_trip_longest);
        if (memory_round_trip_longest < 120 || memory_round_trip_longest >= 128)
          fail($sformatf("read phase: longest round trip %0d cycles, not just under 128", memory_round_trip_longest));
      end
      drain(names[phase], 6000);
    end
    round_trip_track = 1'b0;

    // one port reading alone
    /* verilator unroll_disable */
    for (int count = 0; count < 80; count++)
      push_read(0, 6'(count % 16), {4'd9, 24'h0, 12'h0} + 40'(count * 256), 4'd15, 4'd0);
    wait_cycles(200);
    start_read = west_read_beats;
    wait_cycles(1000);
    beats = west_read_beats - start_read;
    $display("FIGURE single_port_read_beats_per_kcycle %0d", beats);
    drain("single port", 4000);
    check_memory();
    expect_idle_status(1'b1);
  endtask

  // one transfer at a time on an idle slice
  task automatic test_latency();
    int pairs [8][2];
    int request_far;
    int response_far;
    int bresp_far;
    int request_near;
    int response_near;
    int bresp_near;
    int read_request;
    int write_request;
    int read_response;
    int write_response;
    int baseline;
    int waited;
    pairs = '{'{0, 1}, '{3, 0}, '{0, 0}, '{3, 1}, '{1, 0}, '{1, 1}, '{2, 0}, '{2, 1}};
    request_far = 0;
    response_far = 0;
    bresp_far = 0;
    request_near = 0;
    response_near = 0;
    bresp_near = 0;
    quiet_setup();
    /* verilator unroll_disable */
    for (int pair = 0; pair < 8; pair++) begin
      int port;
      int channel;
      logic [39:0] addr;
      port = pairs[pair][0];
      channel = pairs[pair][1];
      addr = on_channel(40'h00_0000_2000 + 40'(pair * 256), channel);

      baseline = master_count[port].r_last_count;
      push_read(port, 6'd1, addr, 4'd0, 4'd0);
      waited = 0;
      while (master_count[port].r_last_count == baseline && waited < 200) begin
        @(posedge noc_clk);
        waited++;
      end
      drain("latency read", 200);
      read_request = ar_rise[channel] - ar_handshake[port];
      read_response = r_rise[port] - r_handshake[channel];

      baseline = master_count[port].b_count;
      push_write(port, 6'd2, addr, 4'd0, 4'd0, 0);
      waited = 0;
      while (master_count[port].b_count == baseline && waited < 200) begin
        @(posedge noc_clk);
        waited++;
      end
      drain("latency write", 200);
      write_request = aw_rise[channel] - aw_handshake[port];
      write_response = b_rise[port] - b_handshake[channel];

      $display("latency port %0d channel %0d: AR %0d AW %0d R %0d B %0d", port, channel, read_request, write_request,
               read_response, write_response);
      if (read_request <= 0 || write_request <= 0 || read_response <= 0 || write_response <= 0)
        fail("latency measurement out of order");
      if (pair < 2) begin
        request_far = (read_request > request_far) ? read_request : request_far;
        request_far = (write_request > request_far) ? write_request : request_far;
        response_far = (read_response > response_far) ? read_response : response_far;
        bresp_far = (write_response > bresp_far) ? write_response : bresp_far;
      end else begin
        request_near = (read_request > request_near) ? read_request : request_near;
        request_near = (write_request > request_near) ? write_request : request_near;
        response_near = (read_response > response_near) ? read_response : response_near;
        bresp_near = (write_response > bresp_near) ? write_response : bresp_near;
      end
    end
    $display("FIGURE request_latency_cycles %0d", request_far);
    $display("FIGURE response_latency_cycles %0d", response_far);
    $display("FIGURE write_response_latency_cycles %0d", bresp_far);
    $display("FIGURE request_latency_near_cycles %0d", request_near);
    $display("FIGURE response_latency_near_cycles %0d", response_near);
    finish_test("latency");
  endtask

  // per-ID order under out-of-order returns and backpressure
  task automatic test_order(int seed);
    quiet_setup();
    new_pages(seed);
    for (int channel = 0; channel < 2; channel++)
      set_controller(channel, 0, 60, 0, 60, 80, 10, 1'b1);
    for (int port = 0; port < 4; port++)
      set_master(port, 60, 60, 20, 20, 20, port == 3);
    random_traffic(100, 50, 4, 8, 15);
    drain("order", 20000);

    // long and uneven latency, so that every slot and tag is in use and few IDs wait on each other
    for (int channel = 0; channel < 2; channel++)
      set_controller(channel, 40, 250, 40, 250, 100, 0, 1'b0);
    for (int port = 0; port < 4; port++)
      set_master(port, 100, 100, 0, 0, 0, 1'b0);
    /* verilator unroll_disable */
    for (int count = 0; count < 48; count++) begin
      for (int port = 0; port < 4; port++) begin
        push_read(port, 6'($urandom_range(2, 0)), random_address(6, 8), 4'($urandom_range(15, 0)), 4'($urandom));
        push_write(port, 6'($urandom_range(2, 0)), random_address(6, 8), 4'($urandom_range(3, 0)), 4'($urandom), 1'b1);
      end
    end
    drain("long latency", 20000);

    // single beats alternating over both channels with short latency, so that responses meet at the ports
    for (int channel = 0; channel < 2; channel++)
      set_controller(channel, 0, 3, 0, 3, 100, 0, 1'b1);
    for (int port = 0; port < 4; port++)
      set_master(port, 90, 90, 0, 0, 0, 1'b0);
    /* verilator unroll_disable */
    for (int count = 0; count < 40; count++) begin
      for (int port = 0; port < 4; port++) begin
        push_read(port, 6'(count % 8), on_channel(pages[port] + 40'(count * 64), count % 2), 4'd0, 4'd0);
        push_write(port, 6'(count % 8), on_channel(pages[port + 4] + 40'(count * 64), count % 2), 4'd0, 4'd0, 1'b1);
      end
    end
    finish_test("order");
  endtask

  task automatic test_sameline(int seed);
    logic [39:0] line;
    logic [127:0] old_data [4];
    logic [127:0] new_data [4];
    logic [127:0] first_read [4];
    logic [127:0] second_read [4];
    int channel;
    int baseline;
    int waited;
    int start_cycle;
    int end_cycle;
    int rate;
    quiet_setup();
    new_pages(seed);

    // overlapping writes of each port to two lines of its own and two shared ones
    for (int channel_index = 0; channel_index < 2; channel_index++)
      set_controller(channel_index, 0, 60, 0, 60, 100, 0, 1'b0);
    for (int port = 0; port < 4; port++)
      set_master(port, 80, 70, 10, 10, 10, 1'b0);
    /* verilator unroll_disable */
    for (int count = 0; count < 48; count++) begin
      for (int port = 0; port < 4; port++) begin
        logic [39:0] addr;
        addr = ((count % 4 == 3) ? pages[7] : pages[port]) | 40'($urandom_range(7, 0) * 16);
        if (count % 6 == 5)
          push_read(port, 6'($urandom_range(3, 0)), addr, 4'($urandom_range(7, 0)), 4'd0);
        else
          push_write(port, 6'($urandom_range(3, 0)), addr, 4'($urandom_range(7, 0)), 4'($urandom), 1'b1);
      end
    end
    drain("overlapping writes", 10000);
    check_memory();

    // back-to-back unaligned bursts of one ID, each ending in the line the next begins
    for (int port = 0; port < 4; port++)
      set_master(port, 100, 100, 0, 0, 0, 1'b0);
    for (int channel_index = 0; channel_index < 2; channel_index++)
      set_controller(channel_index, 0, 0, 10, 20, 100, 0, 1'b0);
    baseline = master_count[1].w_count;
    /* verilator unroll_disable */
    for (int count = 0; count < 24; count++)
      push_write(1, 6'd3, pages[1] + 40'h10 + 40'(count * 256), 4'd15, 4'd0, 0);
    start_cycle = 0;
    end_cycle = 0;
    waited = 0;
    while (end_cycle == 0 && waited < 4000) begin
      @(posedge noc_clk);
      waited++;
      if (start_cycle == 0 && master_count[1].w_count - baseline >= 48)
        start_cycle = now;
      if (master_count[1].w_count - baseline >= 336)
        end_cycle = now;
    end
    rate = (end_cycle > start_cycle) ? 288 * 1000 / (end_cycle - start_cycle) : 0;
    $display("FIGURE unaligned_write_beats_per_kcycle %0d", rate);
    if (rate < 900)
      fail($sformatf("unaligned write stream of one port runs at %0d beats per kcycle", rate));
    drain("unaligned writes", 4000);
    check_memory();

    // read after read of one ID and line, with a write of another port in between
    for (int channel_index = 0; channel_index < 2; channel_index++)
      set_controller(channel_index, 0, 120, 0, 10, 100, 0, 1'b0);
    master_setting[0].r_log_enable = 1'b1;
    /* verilator unroll_disable */
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      line = pages[2] + 40'(repeat_index * 192);
      channel = int'(channel_of(line, model.granule));
      for (int beat = 0; beat < 4; beat++)
        old_data[beat] = controller_memory(channel, line[39:4] + 36'(beat));
      read_log[0].delete();
      push_read(0, 6'd9, line, 4'd3, 4'd0);
      wait_cycles(8);
      baseline = master_count[2].b_count;
      push_write(2, 6'd1, line, 4'd3, 4'd0, 0);
      waited = 0;
      while (master_count[2].b_count == baseline && waited < 1000) begin
        @(posedge noc_clk);
        waited++;
      end
      for (int beat = 0; beat < 4; beat++)
        new_data[beat] = controller_memory(channel, line[39:4] + 36'(beat));
      push_read(0, 6'd9, line, 4'd3, 4'd0);
      drain("read after read", 2000);
      if (read_log[0].size() != 8) begin
        fail($sformatf("read after read: %0d beats logged", read_log[0].size()));
        continue;
      end
      for (int beat = 0; beat < 4; beat++) begin
        first_read[beat] = read_log[0][beat];
        second_read[beat] = read_log[0][beat + 4];
        if (first_read[beat] != old_data[beat] && first_read[beat] != new_data[beat])
          fail($sformatf("read after read: first read beat %0d is neither the old nor the new data", beat));
        if (second_read[beat] != new_data[beat])
          fail($sformatf("read after read: second read beat %0d of %h is older than the write ahead of it", beat, line));
      end
    end
    master_setting[0].r_log_enable = 1'b0;
    finish_test("sameline");
  endtask

  // slots, tags, write slots and queue entries used up, then recovered
  task automatic test_exhaust(int seed);
    int waited;
    bit more_pairs;
    quiet_setup();
    new_pages(seed);

    // read slots of port 0
    set_controller(0, 400, 400, 0, 0, 100, 0, 1'b0);
    /* verilator unroll_disable */
    for (int count = 0; count < 40; count++)
      push_read(0, 6'(count % 4), on_channel(pages[0] + 40'(count * 128), 0), 4'd3, 4'd0);
    /* verilator unroll_disable */
    for (int count = 0; count < 8; count++)
      push_read(1, 6'd5, on_channel(pages[1] + 40'(count * 128), 1), 4'd3, 4'd0);
    waited = 0;
    while (master_count[1].r_last_count < 8 && waited < 300) begin
      @(posedge noc_clk);
      waited++;
    end
    if (master_count[1].r_last_count < 8)
      fail("reads of port 1 on channel 1 stalled behind port 0 out of read slots");
    drain("read slots", 3000);
    $display("FIGURE read_slots_in_use_max %0d", model.downstream_reads_max[0]);
    if (model.downstream_reads_max[0] < 24 || model.downstream_reads_max[0] > 32)
      fail($sformatf("port 0 had %0d reads outstanding downstream", model.downstream_reads_max[0]));
    if (master_count[0].ar_stall_cycles == 0)
      fail("port 0 never refused a read address");

    // write tags of port 0
    set_controller(0, 0, 0, 400, 400, 100, 0, 1'b0);
    /* verilator unroll_disable */
    for (int count = 0; count < 40; count++)
      push_write(0, 6'(count % 4), on_channel(pages[2] + 40'(count * 128), 0), 4'd0, 4'd0, 0);
    drain("write tags", 3000);
    $display("FIGURE write_tags_in_use_max %0d", model.downstream_writes_max[0]);
    if (model.downstream_writes_max[0] != 32)
      fail($sformatf("port 0 had %0d writes outstanding downstream, not 32", model.downstream_writes_max[0]));

    // write slots of port 0 on channel 0 while that channel takes no data
    set_controller(0, 0, 0, 0, 0, 100, 0, 1'b0);
    set_hold(0, 1'b0, 1'b0, 1'b1, 1'b0);
    /* verilator unroll_disable */
    for (int count = 0; count < 12; count++)
      push_write(0, 6'd1, on_channel(pages[3] + 40'(count * 128), 0), 4'd3, 4'd0, 0);
    /* verilator unroll_disable */
    for (int count = 0; count < 4; count++)
      push_write(1, 6'd2, on_channel(pages[4] + 40'(count * 128), 1), 4'd3, 4'd0, 0);
    waited = 0;
    while (master_count[1].b_count < 4 && waited < 300) begin
      @(posedge noc_clk);
      waited++;
    end
    if (master_count[1].b_count < 4)
      fail("writes of port 1 on channel 1 stalled behind channel 0 taking no data");
    wait_cycles(100);
    $display("FIGURE write_slots_waiting_max %0d", model.waiting_data_max[0][0]);
    if (model.waiting_data_max[0][0] > 9)
      fail($sformatf("port 0 had %0d writes waiting for data on channel 0", model.waiting_data_max[0][0]));
    set_hold(0, 1'b0, 1'b0, 1'b0, 1'b0);
    drain("write slots", 3000);

    // queue entries on channel 0 while it takes no read address
    set_hold(0, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int port = 0; port < 2; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 8; count++)
        push_read(port, 6'(count), on_channel(pages[5] + 40'(port * 1024 + count * 128), 0), 4'd3, 4'd0);
    end
    for (int port = 2; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 8; count++) begin
        push_read(port, 6'(count), on_channel(pages[6] + 40'(port * 1024 + count * 128), 1), 4'd3, 4'd0);
        push_write(port, 6'(count), on_channel(pages[7] + 40'(port * 1024 + count * 128), 1), 4'd3, 4'd0, 0);
      end
    end
    waited = 0;
    while ((master_count[2].r_last_count < 8 || master_count[3].r_last_count < 8 || master_count[2].b_count < 8 ||
            master_count[3].b_count < 8) && waited < 400) begin
      @(posedge noc_clk);
      waited++;
    end
    if (waited >= 400)
      fail("channel 1 traffic stalled while channel 0 takes no read address");
    expect_idle_status(1'b0);
    set_hold(0, 1'b0, 1'b0, 1'b0, 1'b0);
    drain("queue entries", 3000);

    // tags and slots of every number, and full response lanes
    /* verilator unroll_disable */
    for (int port = 0; port < 4; port++)
      response_burst(port, port);
    /* verilator unroll_disable */
    for (int tag = 0; tag < 32; tag++)
      tag_round(tag);
    /* verilator unroll_disable */
    for (int slot = 0; slot < 24; slot++)
      read_round(slot);
    /* verilator unroll_disable */
    for (int slot = 0; slot < 23; slot++)
      slot_round(slot);
    /* verilator unroll_disable */
    for (int tag = 0; tag < 32; tag++)
      tag_free_round(tag);
    /* verilator unroll_disable */
    more_pairs = 1'b1;
    for (int round = 0; round < 200 && more_pairs; round++)
      tag_pair_round(round, more_pairs);
    /* verilator unroll_disable */
    for (int tag = 2; tag < 32; tag++)
      tag_claim_round(tag);
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++)
      b_hold_round(round);

    // all recovered
    set_controller(0, 0, 30, 0, 30, 100, 0, 1'b0);
    random_traffic(10, 50, 4, 8, 15);
    finish_test("exhaust");
  endtask

  // until each port has exactly the expected count outstanding at the controllers
  task automatic wait_downstream(string what, bit write, int expected [4]);
    int waited;
    bit reached;
    waited = 0;
    reached = 1'b0;
    while (!reached && waited < 1000) begin
      @(posedge noc_clk);
      waited++;
      reached = 1'b1;
      for (int port = 0; port < 4; port++) begin
        if (write && (model.downstream_writes[port] != expected[port] || model.waiting_data[port][0] != 0 ||
                      model.waiting_data[port][1] != 0))
          reached = 1'b0;
        if (!write && model.downstream_reads[port] != expected[port])
          reached = 1'b0;
      end
    end
    if (!reached) begin
      fail($sformatf("%s: requests did not reach the controllers (ports hold %0d %0d %0d %0d)", what,
                     write ? model.downstream_writes[0] : model.downstream_reads[0],
                     write ? model.downstream_writes[1] : model.downstream_reads[1],
                     write ? model.downstream_writes[2] : model.downstream_reads[2],
                     write ? model.downstream_writes[3] : model.downstream_reads[3]));
      $finish;
    end
  endtask

  // The B of all 32 tags of one port are released on both channels in one cycle. Both response lanes of the port
  // then back up, because it takes one B per cycle, and the port must serve the two lanes in turn.
  task automatic response_burst(int port, int round);
    int expected [4];
    int baseline;
    int waited;
    int refused;
    int remaining [2];
    int run;
    int longest;
    int previous;
    int channel;
    for (int index = 0; index < 4; index++)
      expected[index] = 0;
    expected[port] = 32;
    for (int index = 0; index < 2; index++)
      controller_setting[index].hold_b = 1'b1;
    bid_log[port].delete();
    bid_log_enable = 1'b1;
    baseline = master_count[port].b_count;

    // IDs 0..15 go to channel 0 and 32..47 to channel 1
    /* verilator unroll_disable */
    for (int count = 0; count < 32; count++)
      push_write(port, 6'((count % 2) * 32 + count / 2),
                 on_channel(pages[port] + 40'(round * 8192 + count * 128), count % 2), 4'd0, 4'd0, 0);
    wait_downstream("response burst", 1'b1, expected);
    refused = b_refused[0] + b_refused[1];
    for (int index = 0; index < 2; index++)
      controller_setting[index].hold_b = 1'b0;
    waited = 0;
    while (master_count[port].b_count - baseline < 32 && waited < 1000) begin
      @(posedge noc_clk);
      waited++;
    end
    bid_log_enable = 1'b0;
    refused = b_refused[0] + b_refused[1] - refused;

    // longest run of one channel while the other still had responses waiting
    remaining = '{16, 16};
    run = 0;
    longest = 0;
    previous = -1;
    for (int index = 0; index < bid_log[port].size(); index++) begin
      channel = int'(bid_log[port][index][5]);
      run = (channel == previous) ? run + 1 : 1;
      previous = channel;
      if (remaining[1 - channel] > 0 && run > longest)
        longest = run;
      remaining[channel]--;
    end
    $display("response burst of port %0d: %0d B, controllers held off for %0d cycles, longest run of one channel %0d",
             port, bid_log[port].size(), refused, longest);
    if (bid_log[port].size() != 32)
      fail($sformatf("response burst of port %0d: %0d B of 32", port, bid_log[port].size()));
    else if (longest > 4)
      fail($sformatf("response burst of port %0d: %0d B of one channel in a row while the other channel waited", port,
                     longest));
    drain("response burst", 2000);
  endtask

  // same-beat write behind the write that holds a given tag
  task automatic tag_round(int tag);
    int expected [4];
    logic [39:0] line;
    for (int index = 0; index < 4; index++)
      expected[index] = (tag < 31) ? tag + 2 : 32;
    for (int channel = 0; channel < 2; channel++) begin
      controller_setting[channel].hold_b = 1'b1;
      controller_setting[channel].return_order = RETURN_OLDEST;
    end
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < tag; count++)
        push_write(port, 6'(count % 8), on_channel(pages[port] + 40'(tag * 4096 + count * 128), count % 2), 4'd0,
                   4'd0, 0);

      // One write of another line goes between the two. The second is then checked against the same-line table
      // and not against the sub-request just ahead of it.
      line = on_channel(pages[port + 4] + 40'(tag * 256), tag % 2);
      push_write(port, 6'd9, line, 4'd0, 4'd0, 0);
      push_write(port, 6'd10, line + 40'h40, 4'd0, 4'd0, 0);
      push_write(port, 6'd11, line, 4'd0, 4'd0, 0);
    end
    wait_downstream("tag round", 1'b1, expected);
    wait_cycles(20);
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel].hold_b = 1'b0;
    drain("tag round", 2000);
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel].return_order = RETURN_RANDOM;
  endtask

  // same-beat read of one ID behind the read that holds a given slot
  task automatic read_round(int slot);
    int expected [4];
    logic [39:0] line;
    for (int index = 0; index < 4; index++)
      expected[index] = (slot < 23) ? slot + 2 : 24;
    for (int channel = 0; channel < 2; channel++) begin
      controller_setting[channel].hold_r = 1'b1;
      controller_setting[channel].return_order = RETURN_OLDEST;
    end
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < slot; count++)
        push_read(port, 6'(8 + count), on_channel(pages[port] + 40'(slot * 4096 + count * 128), count % 2), 4'd0,
                  4'd0);
      line = on_channel(pages[port + 4] + 40'(slot * 256), slot % 2);
      push_read(port, 6'd1, line, 4'd0, 4'd0);
      push_read(port, 6'd2, line + 40'h40, 4'd0, 4'd0);
      push_read(port, 6'd1, line, 4'd0, 4'd0);
    end
    wait_downstream("read round", 1'b0, expected);
    wait_cycles(20);
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel].hold_r = 1'b0;
    drain("read round", 2000);
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel].return_order = RETURN_RANDOM;
  endtask

  // Every port fills its 24 read slots and the data returns newest first. The slot given leads ID 1, whose second
  // read takes the last slot, so each slot number in turn waits for a later one to return.
  task automatic slot_round(int slot);
    int expected [4];
    int first;
    int second;
    logic [5:0] id;
    int channel;
    for (int index = 0; index < 4; index++)
      expected[index] = 24;
    first = ((slot + 7) % 23 < (slot + 15) % 23) ? (slot + 7) % 23 : (slot + 15) % 23;
    second = ((slot + 7) % 23 < (slot + 15) % 23) ? (slot + 15) % 23 : (slot + 7) % 23;
    for (int index = 0; index < 2; index++) begin
      controller_setting[index].hold_r = 1'b1;
      controller_setting[index].return_order = RETURN_NEWEST;
    end
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 24; count++) begin
        id = (count == slot || count == 23) ? 6'd1 : (count == first || count == second) ? 6'd2 : 6'(8 + count);
        channel = (count == 23) ? slot % 2 : (count == second) ? first % 2 : count % 2;
        push_read(port, id, on_channel(pages[port] + 40'(slot * 4096 + count * 128), channel), 4'd0, 4'd0);
      end
    end
    wait_downstream("slot round", 1'b0, expected);
    for (int index = 0; index < 2; index++)
      controller_setting[index].hold_r = 1'b0;
    drain("slot round", 2000);
    for (int index = 0; index < 2; index++)
      controller_setting[index].return_order = RETURN_RANDOM;
  endtask

  // until every port has seen the given number of B since its baseline
  task automatic wait_b_count(string what, int baseline [4], int gained, int limit);
    int waited;
    bit reached;
    waited = 0;
    reached = 1'b0;
    while (!reached && waited < limit) begin
      @(posedge noc_clk);
      waited++;
      reached = 1'b1;
      for (int port = 0; port < 4; port++)
        if (master_count[port].b_count - baseline[port] < gained)
          reached = 1'b0;
    end
    if (!reached)
      fail($sformatf("%s: ports have %0d %0d %0d %0d B of %0d", what, master_count[0].b_count - baseline[0],
                     master_count[1].b_count - baseline[1], master_count[2].b_count - baseline[2],
                     master_count[3].b_count - baseline[3], gained));
  endtask

  // Every tag but the given one waits for a B held on channel 0, so the next write can only take that tag. The tag
  // is then taken again by a write whose B is held, and a later write of the same ID must wait for it.
  task automatic tag_free_round(int tag);
    int expected [4];
    int baseline [4];
    logic [39:0] base;
    for (int port = 0; port < 4; port++) begin
      expected[port] = 32;
      baseline[port] = master_count[port].b_count;
    end
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel].hold_b = 1'b1;
    for (int port = 0; port < 4; port++) begin
      base = pages[port] + 40'(tag * 8192);
      /* verilator unroll_disable */
      for (int count = 0; count < 32; count++)
        push_write(port, (count == tag) ? 6'd40 : 6'(count), on_channel(base + 40'(count * 128), int'(count == tag)),
                   4'd0, 4'd0, 0);
    end
    wait_downstream("free tag", 1'b1, expected);

    // the only free tag
    controller_setting[1].hold_b = 1'b0;
    wait_b_count("free tag", baseline, 1, 400);
    for (int port = 0; port < 4; port++)
      push_write(port, 6'd41, on_channel(pages[port] + 40'(tag * 8192 + 4096), 1), 4'd0, 4'd0, 0);
    wait_b_count($sformatf("write on tag %0d, the only free one", tag), baseline, 2, 400);

    // same-ID successor of that tag
    controller_setting[1].hold_b = 1'b1;
    for (int port = 0; port < 4; port++)
      push_write(port, 6'd40, on_channel(pages[port] + 40'(tag * 8192 + 4224), 1), 4'd0, 4'd0, 0);
    wait_downstream("free tag", 1'b1, expected);
    controller_setting[0].hold_b = 1'b0;
    wait_b_count("free tag", baseline, 33, 400);
    for (int port = 0; port < 4; port++)
      push_write(port, 6'd40, on_channel(pages[port] + 40'(tag * 8192 + 4352), 0), 4'd0, 4'd0, 0);
    wait_cycles(80);
    for (int port = 0; port < 4; port++)
      if (master_count[port].b_count - baseline[port] != 33)
        fail($sformatf("port %0d: B of a write returned ahead of the one on tag %0d, its same-ID predecessor", port,
                       tag));
    controller_setting[1].hold_b = 1'b0;
    drain("free tag", 2000);
  endtask

  // same-ID pairs of write tags, by earlier and later tag, not yet tried
  bit pair_tried [32][32];

  function automatic bit one_bit_apart(int first, int second);
    logic [4:0] difference;
    difference = 5'(first) ^ 5'(second);
    return difference != 0 && (difference & (difference - 5'd1)) == 0;
  endfunction

  // A pair is only added when no tag of another pair is one bit away from its earlier tag, and the other way round.
  // A successor that took a wrong predecessor then follows a filler, which returns early, or a free tag.
  function automatic int choose_tag_pairs(ref int earlier [8], ref int later [8]);
    int count;
    bit used [32];
    bit clash;
    count = 0;
    for (int tag = 0; tag < 32; tag++)
      used[tag] = 1'b0;
    for (int second = 1; second < 32 && count < 8; second++) begin
      for (int first = 0; first < second && count < 8; first++) begin
        if (pair_tried[first][second] || used[first] || used[second])
          continue;
        clash = 1'b0;
        for (int index = 0; index < count; index++)
          if (one_bit_apart(earlier[index], first) || one_bit_apart(earlier[index], second) ||
              one_bit_apart(first, later[index]))
            clash = 1'b1;
        if (clash)
          continue;
        earlier[count] = first;
        later[count] = second;
        used[first] = 1'b1;
        used[second] = 1'b1;
        pair_tried[first][second] = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  // Each pair shares an ID, the earlier tag's B held on channel 1 and the later one's returning on channel 0 with
  // every filler. The later tag must not release its B until the earlier one has.
  task automatic tag_pair_round(int round, output bit more);
    int earlier [8];
    int later [8];
    int count;
    int top;
    int fillers;
    int pair;
    int expected [4];
    int baseline [4];
    count = choose_tag_pairs(earlier, later);
    more = count > 0;
    if (count == 0)
      return;
    top = 0;
    for (int index = 0; index < count; index++)
      top = (later[index] > top) ? later[index] : top;
    fillers = top + 1 - 2 * count;
    for (int port = 0; port < 4; port++) begin
      expected[port] = top + 1;
      baseline[port] = master_count[port].b_count;
    end
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel].hold_b = 1'b1;
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int tag = 0; tag <= top; tag++) begin
        pair = -1;
        for (int index = 0; index < count; index++)
          if (earlier[index] == tag || later[index] == tag)
            pair = index;
        push_write(port, (pair < 0) ? 6'(tag) : 6'(48 + pair),
                   on_channel(pages[port] + 40'(round * 8192 + tag * 128), int'(pair >= 0 && earlier[pair] == tag)),
                   4'd0, 4'd0, 0);
      end
    end
    wait_downstream("tag pairs", 1'b1, expected);
    controller_setting[0].hold_b = 1'b0;
    wait_b_count("tag pairs", baseline, fillers, 400);
    wait_cycles(40);
    for (int port = 0; port < 4; port++)
      if (master_count[port].b_count - baseline[port] != fillers)
        fail($sformatf("tag pairs, round %0d: port %0d released a B ahead of its same-ID predecessor", round, port));
    controller_setting[1].hold_b = 1'b0;
    drain("tag pairs", 2000);
  endtask

  // A write waits on a same-beat write of tag 0 while the lowest free tag is the given one, and then leaves on a
  // lower tag. A third write to that beat must not wait for the given tag.
  task automatic tag_claim_round(int tag);
    int expected [4];
    int baseline [4];
    logic [39:0] line;
    for (int port = 0; port < 4; port++) begin
      expected[port] = tag;
      baseline[port] = master_count[port].b_count;
    end
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel].hold_b = 1'b1;
    for (int port = 0; port < 4; port++) begin
      line = on_channel(pages[port + 4] + 40'(tag * 8192 + 4096), 1);
      push_write(port, 6'd42, line, 4'd0, 4'd0, 0);
      /* verilator unroll_disable */
      for (int count = 1; count < tag; count++)
        push_write(port, 6'(count), on_channel(pages[port + 4] + 40'(tag * 8192 + count * 128), 0), 4'd0, 4'd0, 0);
      push_write(port, 6'd43, line, 4'd0, 4'd0, 0);
    end
    wait_downstream("claimed tag", 1'b1, expected);
    wait_cycles(20);
    controller_setting[0].hold_b = 1'b0;
    wait_b_count("claimed tag", baseline, tag - 1, 400);
    controller_setting[1].hold_b = 1'b0;
    wait_b_count("claimed tag", baseline, tag + 1, 400);
    for (int port = 0; port < 4; port++)
      push_write(port, 6'd44, on_channel(pages[port + 4] + 40'(tag * 8192 + 4096), 1), 4'd0, 4'd0, 0);
    wait_b_count($sformatf("write held after tag %0d was offered and not taken", tag), baseline, tag + 2, 400);
    drain("claimed tag", 2000);
  endtask

  // Every port's B are released while its master refuses them, so they back up into the reorder unit's spares.
  task automatic b_hold_round(int round);
    int expected [4];
    int baseline [4];
    for (int port = 0; port < 4; port++) begin
      expected[port] = 12;
      baseline[port] = master_count[port].b_count;
      master_setting[port].bready_percent = 0;
    end
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel].hold_b = 1'b1;
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 12; count++)
        push_write(port, 6'(16 + count), on_channel(pages[port] + 40'(round * 8192 + count * 128), count % 2), 4'd0,
                   4'd0, 0);
    end
    wait_downstream("B held at the master", 1'b1, expected);
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel].hold_b = 1'b0;
    wait_cycles(60);
    for (int port = 0; port < 4; port++)
      master_setting[port].bready_percent = (port == round % 4) ? 100 : 30;
    wait_b_count("B held at the master", baseline, 12, 600);
    for (int port = 0; port < 4; port++)
      master_setting[port].bready_percent = 100;
    drain("B held at the master", 2000);
  endtask

  // error responses from the controllers
  task automatic test_errors(int seed);
    int read_errors;
    int write_errors;
    quiet_setup();
    new_pages(seed);
    for (int channel = 0; channel < 2; channel++) begin
      set_controller(channel, 0, 40, 0, 40, 90, 5, 1'b1);
      set_errors(channel, 10, 10, 15, 10);
    end
    for (int port = 0; port < 4; port++)
      set_master(port, 80, 80, 10, 10, 10, 1'b0);
    random_traffic(80, 50, 4, 8, 15);
    finish_test("errors");
    read_errors = 0;
    write_errors = 0;
    for (int code = 2; code < 4; code++) begin
      if (model.west_rresp[code] == 0 || model.west_bresp[code] == 0)
        fail($sformatf("no west response with code %0d seen", code));
      read_errors += model.west_rresp[code];
      write_errors += model.west_bresp[code];
    end
    $display("error beats %0d, error bursts %0d", read_errors, write_errors);
  endtask

  // controllers that take an address only with its data, and masters that stall data
  task automatic test_wstall(int seed);
    logic [39:0] line;
    logic [39:0] page;
    int baseline;
    int waited;
    quiet_setup();
    new_pages(seed);
    for (int channel = 0; channel < 2; channel++) begin
      set_controller(channel, 0, 20, 0, 20, 100, 0, 1'b0);
      set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b1);
    end

    // a write stalled inside a sub-request while others fill the queue with writes
    line = on_channel(pages[0], 0);
    push_write(1, 6'd1, line, 4'd15, 4'd0, 0);
    waited = 0;
    while (master_count[1].w_count < 2 && waited < 200) begin
      @(posedge noc_clk);
      waited++;
    end
    pause_write(1, 1'b1);
    for (int port = 2; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 12; count++)
        push_write(port, 6'(count % 4), on_channel(pages[port] + 40'(count * 128), 0), 4'($urandom_range(3, 0)), 4'd0, 0);
    end
    wait_cycles(60);
    baseline = master_count[0].r_last_count;
    push_read(0, 6'd2, on_channel(pages[4], 0), 4'd3, 4'd0);
    waited = 0;
    while (master_count[0].r_last_count == baseline && waited < 400) begin
      @(posedge noc_clk);
      waited++;
    end
    if (master_count[0].r_last_count == baseline)
      fail("read of port 0 stuck behind a write whose data stalled");
    pause_write(1, 1'b0);
    drain("stalled write", 4000);
    check_memory();

    // copy master whose write data follows a read
    apb_write(GRANULE, 32'd12, 1'b0);
    page = on_channel(pages[5], 0);
    pause_write(0, 1'b1);
    push_write(0, 6'd4, page, 4'd15, 4'd0, 0);
    push_write(0, 6'd4, page + 40'h100, 4'd15, 4'd0, 0);
    wait_cycles(30);
    baseline = master_count[0].r_last_count;
    push_read(0, 6'd5, page + 40'h400, 4'd15, 4'd0);
    waited = 0;
    while (master_count[0].r_last_count == baseline && waited < 600) begin
      @(posedge noc_clk);
      waited++;
    end
    if (master_count[0].r_last_count == baseline)
      fail("copy master: read stuck behind writes waiting for their data");
    pause_write(0, 1'b0);
    drain("copy master", 4000);
    check_memory();
    apb_write(GRANULE, 32'd6, 1'b0);
    finish_test("wstall");
  endtask

  // class order of the reads of one channel after the release
  function automatic void check_class_order(string what, int channel, logic [3:0] qos_high, logic [3:0] qos_mid,
                                            int expected_first_port);
    int previous;
    int current;
    bit started;
    bit younger_seen [3];
    string sequence_text;
    younger_seen = '{1'b0, 1'b0, 1'b0};
    previous = 3;
    started = 1'b0;
    sequence_text = "";
    for (int index = 0; index < model.log_cycle.size(); index++) begin
      if (model.log_channel[index] != channel || model.log_write[index])
        continue;
      current = class_of(model.log_qos[index], qos_high, qos_mid);
      sequence_text = {sequence_text, $sformatf(" p%0d/c%0d", model.log_port[index], current)};
      if (model.log_port[index] != 3 && !started) begin
        started = 1'b1;
        if (model.log_port[index] != expected_first_port)
          fail($sformatf("%s: port %0d granted first, expected port %0d", what, model.log_port[index],
                         expected_first_port));
      end
      if (started && current > previous)
        fail($sformatf("%s: class %0d granted after class %0d", what, current, previous));
      if (model.log_port[index] == 3 && younger_seen[current])
        fail($sformatf("%s: an older read of class %0d granted after a younger one", what, current));
      if (model.log_port[index] != 3)
        younger_seen[current] = 1'b1;
      if (started)
        previous = current;
    end
    $display("%s:%s", what, sequence_text);
  endfunction

  function automatic void clear_log();
    model.log_cycle.delete();
    model.log_channel.delete();
    model.log_port.delete();
    model.log_write.delete();
    model.log_qos.delete();
    model.log_addr.delete();
  endfunction

  // reads of three classes queued behind a stalled channel
  task automatic class_round(string what, int channel, logic [3:0] qos_high, logic [3:0] qos_mid, logic [3:0] qos [3],
                             int expected_first_port, int round);
    apb_write(QOS_HIGH, 32'(qos_high), 1'b0);
    apb_write(QOS_MID, 32'(qos_mid), 1'b0);
    set_hold(channel, 1'b1, 1'b0, 1'b0, 1'b0);
    clear_log();
    model.log_enable = 1'b1;
    /* verilator unroll_disable */
    for (int count = 0; count < 4; count++)
      push_read(3, 6'd1, on_channel(pages[3] + 40'(round * 4096 + count * 128), channel), 4'd0, 4'd0);
    wait_cycles(40);
    for (int port = 0; port < 3; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 2; count++)
        push_read(port, 6'd2, on_channel(pages[port] + 40'(round * 4096 + count * 128), channel), 4'd0, qos[port]);
    end
    wait_cycles(60);
    set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b0);
    drain(what, 2000);
    model.log_enable = 1'b0;
    check_class_order(what, channel, qos_high, qos_mid, expected_first_port);
  endtask

  // two reads of one port queued well before two of another
  task automatic age_round(string what, int channel, int age_limit, int older_port, logic [3:0] older_qos,
                           int younger_port, logic [3:0] younger_qos, int expected_first_port, int round);
    apb_write(AGE_LIMIT, 32'(age_limit), 1'b0);
    set_hold(channel, 1'b1, 1'b0, 1'b0, 1'b0);
    clear_log();
    model.log_enable = 1'b1;
    /* verilator unroll_disable */
    for (int count = 0; count < 4; count++)
      push_read(3, 6'd1, on_channel(pages[3] + 40'(round * 4096 + count * 128), channel), 4'd0, 4'd0);
    wait_cycles(40);
    /* verilator unroll_disable */
    for (int count = 0; count < 2; count++)
      push_read(older_port, 6'd2, on_channel(pages[older_port] + 40'(round * 4096 + count * 128), channel), 4'd0,
                older_qos);
    wait_cycles(30);
    /* verilator unroll_disable */
    for (int count = 0; count < 2; count++)
      push_read(younger_port, 6'd2, on_channel(pages[younger_port] + 40'(round * 4096 + 2048 + count * 128), channel),
                4'd0, younger_qos);
    wait_cycles(60);
    set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b0);
    drain(what, 2000);
    model.log_enable = 1'b0;
    for (int index = 0; index < model.log_cycle.size(); index++) begin
      if (model.log_port[index] == older_port || model.log_port[index] == younger_port) begin
        if (model.log_port[index] != expected_first_port)
          fail($sformatf("%s: port %0d granted first, expected port %0d", what, model.log_port[index],
                         expected_first_port));
        break;
      end
    end
  endtask

  // reads and writes of one class queued on one channel, then granted as a mixed stream
  task automatic group_round(int channel, int limit, int round);
    string pattern;
    int run;
    int shortest;
    int longest;
    bit previous;
    int first;
    int last;
    int final_grant;
    apb_write(GROUP_LIMIT, 32'(limit), 1'b0);
    set_hold(channel, 1'b1, 1'b1, 1'b0, 1'b0);
    clear_log();
    model.log_enable = 1'b1;
    /* verilator unroll_disable */
    for (int count = 0; count < 16; count++) begin
      for (int port = 0; port < 4; port++) begin
        push_read(port, 6'd1, on_channel(pages[port] + 40'(round * 8192) + 40'(count * 128), channel), 4'd0, 4'd8);
        push_write(port, 6'd1, on_channel(pages[port] + 40'(round * 8192 + 4096) + 40'(count * 128), channel), 4'd0, 4'd8,
                   0);
      end
    end
    wait_cycles(60);
    set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b0);
    drain("grouping", 4000);
    model.log_enable = 1'b0;
    pattern = "";
    for (int index = 0; index < model.log_cycle.size(); index++)
      pattern = {pattern, model.log_write[index] ? "W" : "R"};
    $display("grouping limit %0d: %s", limit, pattern);

    // Runs inside the stream, away from its start and end. The end is brought forward to the last grant of the first
    // port to run out of either direction, because the queue then refills more slowly than it is granted.
    first = 16;
    last = model.log_cycle.size() - 16;
    for (int port = 0; port < 4; port++) begin
      for (int direction = 0; direction < 2; direction++) begin
        final_grant = 0;
        for (int index = 0; index < model.log_cycle.size(); index++)
          if (model.log_port[index] == port && int'(model.log_write[index]) == direction)
            final_grant = index;
        last = (final_grant < last) ? final_grant : last;
      end
    end
    shortest = 1000;
    longest = 0;
    run = 0;
    previous = model.log_write[first];
    for (int index = first; index < last; index++) begin
      if (model.log_write[index] == previous) begin
        run++;
      end else begin
        if (index - run > first) begin
          shortest = (run < shortest) ? run : shortest;
          longest = (run > longest) ? run : longest;
        end
        previous = model.log_write[index];
        run = 1;
      end
    end
    $display("grouping limit %0d: runs %0d to %0d", limit, shortest, longest);
    if (longest == 0)
      fail($sformatf("grouping limit %0d: no run of one direction ended inside the stream", limit));
    if (shortest < limit)
      fail($sformatf("grouping limit %0d: a run of only %0d grants of one direction", limit, shortest));

    // With a limit above the 8 entries of one direction, those queued when a run starts are all granted before it
    // reaches the limit, and every later one entered behind the other direction's oldest. The run then ends there.
    if (limit > 8 && longest > limit)
      fail($sformatf("grouping limit %0d: a run of %0d grants of one direction while the other waited", limit,
                     longest));
  endtask

  // A read run passes the limit while the AW output is held, then both outputs are held for some idle cycles. Idle
  // cycles do not end a run, so once both outputs open, the writes queued before every read must go first, for
  // exactly the limit. The grant register and the two outputs still hold up to five granted entries, three of one
  // direction at most, and these may reach the pins first.
  task automatic long_run_round(int channel, int limit, int round);
    int waited;
    int release_index;
    int reads_ahead;
    int write_run;
    int run;
    string pattern;
    apb_write(GROUP_LIMIT, 32'(limit), 1'b0);
    set_hold(channel, 1'b0, 1'b1, 1'b0, 1'b0);
    clear_log();
    model.log_enable = 1'b1;

    // writes first, then a long queue of reads
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 6; count++)
        push_write(port, 6'd1, on_channel(pages[port] + 40'(round * 8192 + 4096 + count * 128), channel), 4'd0, 4'd8,
                   0);
    end
    wait_cycles(40);
    for (int port = 0; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 8; count++)
        push_read(port, 6'd1, on_channel(pages[port] + 40'(round * 8192 + count * 128), channel), 4'd0, 4'd8);
    end
    waited = 0;
    while (model.log_cycle.size() < limit + 2 && waited < 400) begin
      @(posedge noc_clk);
      waited++;
    end

    // idle cycles inside the run, then both outputs open at once
    set_hold(channel, 1'b1, 1'b1, 1'b0, 1'b0);
    wait_cycles(20);
    release_index = model.log_cycle.size();
    set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b0);
    drain("long run", 4000);
    model.log_enable = 1'b0;

    // reads that reach the pins before the first write run of the limit's length
    pattern = "";
    reads_ahead = 0;
    write_run = 0;
    run = 0;
    for (int index = 0; index < model.log_cycle.size(); index++) begin
      pattern = {pattern, (index == release_index) ? "|" : "", model.log_write[index] ? "W" : "R"};
      if (index < release_index || write_run > 0)
        continue;
      if (model.log_write[index]) begin
        run++;
      end else if (run >= limit) begin
        write_run = run;
      end else begin
        reads_ahead++;
        run = 0;
      end
    end
    if (write_run == 0 && run >= limit)
      write_run = run;
    $display("long run, limit %0d on channel %0d: %s", limit, channel, pattern);
    $display("long run, limit %0d on channel %0d: %0d reads before %0d writes after the release", limit, channel,
             reads_ahead, write_run);
    if (release_index < limit + 2)
      fail($sformatf("long run on channel %0d: only %0d reads granted before the idle cycles", channel, release_index));
    if (write_run == 0)
      fail($sformatf("long run on channel %0d: no run of %0d writes after the release", channel, limit));
    else if (reads_ahead > 3)
      fail($sformatf("long run on channel %0d: %0d reads after the release went ahead of older writes, limit %0d",
                     channel, reads_ahead, limit));
    else if (write_run > limit + 5 - reads_ahead)
      fail($sformatf("long run on channel %0d: a run of %0d writes, limit %0d", channel, write_run, limit));
  endtask

  // a class 0 write overtaken by class 2 writes of its own port, whose slots are reused meanwhile
  task automatic overtake_round(int channel, int round);
    logic [39:0] write_a;
    int passed;
    bit found;
    apb_write(AGE_LIMIT, 32'd255, 1'b0);
    set_hold(channel, 1'b0, 1'b1, 1'b0, 1'b0);
    controller_setting[channel].awready_percent = 35;
    clear_log();
    model.log_enable = 1'b1;
    for (int port = 1; port < 4; port++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 30; count++)
        push_write(port, 6'd3, on_channel(pages[port] + 40'(round * 8192 + count * 128), channel), 4'd3, 4'd15, 0);
    end
    wait_cycles(40);
    write_a = on_channel(pages[0] + 40'(round * 8192), channel);
    push_write(0, 6'd1, write_a, 4'd3, 4'd0, 0);
    /* verilator unroll_disable */
    for (int count = 1; count <= 12; count++)
      push_write(0, 6'd2, on_channel(pages[0] + 40'(round * 8192 + count * 128), channel), 4'd3, 4'd15, 0);
    wait_cycles(20);
    set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b0);
    drain("class 0 write overtaken", 6000);
    controller_setting[channel].awready_percent = 100;
    model.log_enable = 1'b0;
    passed = 0;
    found = 1'b0;
    for (int index = 0; index < model.log_cycle.size(); index++) begin
      if (model.log_port[index] != 0 || !model.log_write[index])
        continue;
      if (model.log_addr[index] == write_a) begin
        found = 1'b1;
        break;
      end
      passed++;
    end
    $display("FIGURE writes_passing_class0_write_channel%0d %0d", channel, passed);
    if (!found)
      fail("class 0 write of port 0 never left");
    else if (passed < 8)
      fail($sformatf("only %0d class 2 writes of port 0 passed its class 0 write on channel %0d, so no write slot was reused",
                     passed, channel));
    check_memory();
  endtask

  // One class in both directions and a group limit of 1 leave age alone to order the queue. Once the channel is
  // released, the queue must empty at about one request per cycle.
  task automatic mixed_round(int channel, int round);
    int release_cycle;
    int last_cycle;
    apb_write(GROUP_LIMIT, 32'd1, 1'b0);
    apb_write(AGE_LIMIT, 32'd255, 1'b0);
    set_hold(channel, 1'b1, 1'b1, 1'b0, 1'b0);
    clear_log();
    model.log_enable = 1'b1;

    // both outputs filled first, then the queue from oldest to youngest
    /* verilator unroll_disable */
    for (int count = 0; count < 4; count++) begin
      push_read(1, 6'd1, on_channel(pages[1] + 40'(round * 8192 + count * 128), channel), 4'd0, 4'd8);
      push_write(2, 6'd1, on_channel(pages[2] + 40'(round * 8192 + 4096 + count * 128), channel), 4'd0, 4'd8, 0);
    end
    wait_cycles(30);
    /* verilator unroll_disable */
    for (int count = 0; count < 2; count++) begin
      push_read(3, 6'd2, on_channel(pages[3] + 40'(round * 8192 + count * 128), channel), 4'd0, 4'd8);
      push_write(3, 6'd2, on_channel(pages[3] + 40'(round * 8192 + 4096 + count * 128), channel), 4'd0, 4'd8, 0);
    end
    wait_cycles(20);
    /* verilator unroll_disable */
    for (int count = 0; count < 2; count++) begin
      push_read(2, 6'd2, on_channel(pages[2] + 40'(round * 8192 + 1024 + count * 128), channel), 4'd0, 4'd8);
      push_write(1, 6'd2, on_channel(pages[1] + 40'(round * 8192 + 5120 + count * 128), channel), 4'd0, 4'd8, 0);
    end
    wait_cycles(20);
    /* verilator unroll_disable */
    for (int count = 0; count < 2; count++) begin
      push_read(0, 6'd2, on_channel(pages[0] + 40'(round * 8192 + count * 128), channel), 4'd0, 4'd8);
      push_write(0, 6'd2, on_channel(pages[0] + 40'(round * 8192 + 4096 + count * 128), channel), 4'd0, 4'd8, 0);
    end
    wait_cycles(20);
    set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b0);
    release_cycle = now;
    drain("one class in both directions", 2000);
    model.log_enable = 1'b0;
    last_cycle = release_cycle;
    for (int index = 0; index < model.log_cycle.size(); index++)
      last_cycle = (model.log_cycle[index] > last_cycle) ? model.log_cycle[index] : last_cycle;
    $display("one class in both directions on channel %0d: %0d requests, the last %0d cycles after the release",
             channel, model.log_cycle.size(), last_cycle - release_cycle);
    if (model.log_cycle.size() != 20)
      fail($sformatf("one class in both directions on channel %0d: %0d requests logged, not 20", channel,
                     model.log_cycle.size()));
    if (last_cycle - release_cycle > 60)
      fail($sformatf("one class in both directions on channel %0d: the last request left %0d cycles after the release",
                     channel, last_cycle - release_cycle));
  endtask

  // A read and a write of class 2 queue next to each other in age while both outputs are held full, and a group
  // limit of 1 leaves age alone to order them. A class 0 request of the same port and direction takes the first
  // entry where the second is wanted. Both outputs reopen in one cycle, and the older must reach the pins first.
  task automatic age_pair_round(int channel, int read_port, int read_entry, int write_port, int write_entry,
                                bit write_first, int parity, int round);
    logic [39:0] base [4];
    logic [39:0] read_addr;
    logic [39:0] write_addr;
    int filler;
    int read_cycle;
    int write_cycle;
    string what;
    for (int port = 0; port < 4; port++)
      base[port] = pages[port] + 40'(round * 2048);
    filler = 0;
    while (filler == read_port || filler == write_port)
      filler++;
    set_hold(channel, 1'b1, 1'b1, 1'b0, 1'b0);

    // grant register and both outputs filled
    /* verilator unroll_disable */
    for (int count = 0; count < 3; count++) begin
      push_read(filler, 6'd1, on_channel(base[filler] + 40'(count * 128), channel), 4'd0, 4'd0);
      push_write(filler, 6'd1, on_channel(base[filler] + 40'(1024 + count * 128), channel), 4'd0, 4'd0, 0);
    end
    wait_cycles(24);

    // first entries taken at class 0
    if (read_entry == 1)
      push_read(read_port, 6'd1, on_channel(base[read_port] + 40'(512), channel), 4'd0, 4'd0);
    if (write_entry == 1)
      push_write(write_port, 6'd1, on_channel(base[write_port] + 40'(1536), channel), 4'd0, 4'd0, 0);
    wait_cycles(12);

    // the pair, older first
    read_addr = on_channel(base[read_port] + 40'(640), channel);
    write_addr = on_channel(base[write_port] + 40'(1664), channel);
    if (write_first)
      push_write(write_port, 6'd2, write_addr, 4'd0, 4'd15, 0);
    else
      push_read(read_port, 6'd2, read_addr, 4'd0, 4'd15);
    wait_cycles(12);
    if (write_first)
      push_read(read_port, 6'd2, read_addr, 4'd0, 4'd15);
    else
      push_write(write_port, 6'd2, write_addr, 4'd0, 4'd15, 0);
    wait_cycles(20 + parity);

    clear_log();
    model.log_enable = 1'b1;
    set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b0);
    drain("age pair", 1000);
    model.log_enable = 1'b0;
    read_cycle = 0;
    write_cycle = 0;
    for (int index = 0; index < model.log_cycle.size(); index++) begin
      if (!model.log_write[index] && model.log_port[index] == read_port && model.log_addr[index] == read_addr)
        read_cycle = model.log_cycle[index];
      if (model.log_write[index] && model.log_port[index] == write_port && model.log_addr[index] == write_addr)
        write_cycle = model.log_cycle[index];
    end
    what = $sformatf("age pair on channel %0d, %s, release parity %0d", channel,
                     write_first ? $sformatf("write of port %0d entry %0d then read of port %0d entry %0d", write_port,
                                             write_entry, read_port, read_entry)
                                 : $sformatf("read of port %0d entry %0d then write of port %0d entry %0d", read_port,
                                             read_entry, write_port, write_entry),
                     parity);
    if (read_cycle == 0 || write_cycle == 0)
      fail($sformatf("%s: the pair was not logged at the pins (read %0d, write %0d)", what, read_cycle, write_cycle));
    else if ((write_cycle < read_cycle) != write_first)
      fail($sformatf("%s: the younger reached the pins first (read at %0d, write at %0d)", what, read_cycle,
                     write_cycle));
  endtask

  task automatic age_pairs(int channel, int first_round);
    int round;
    round = first_round;
    /* verilator unroll_disable */
    for (int read_port = 0; read_port < 4; read_port++) begin
      for (int read_entry = 0; read_entry < 2; read_entry++) begin
        for (int write_port = 0; write_port < 4; write_port++) begin
          for (int write_entry = 0; write_entry < 2; write_entry++) begin
            for (int order = 0; order < 2; order++) begin
              for (int parity = 0; parity < 2; parity++) begin
                age_pair_round(channel, read_port, read_entry, write_port, write_entry, order == 1, parity, round);
                round++;
              end
            end
          end
        end
      end
    end
  endtask

  // header lane of a port at an egress: the outer row, the own row, or the cross link
  function automatic int lane_at(int port, int channel);
    if (port == ((channel == 0) ? 0 : 3))
      return 0;
    return (port == channel + 1) ? 1 : 2;
  endfunction

  // request latency of the read of one port to the given address, from the request log
  function automatic int logged_latency(int port, logic [39:0] addr);
    for (int index = 0; index < model.log_cycle.size(); index++)
      if (!model.log_write[index] && model.log_port[index] == port && model.log_addr[index] == addr)
        return model.log_cycle[index] - 1 - ar_handshake[port];
    return -1;
  endfunction

  task automatic lone_read(int channel, int port, int round, output int latency);
    logic [39:0] addr;
    addr = on_channel(pages[port] + 40'(round * 8192 + 6144), channel);
    clear_log();
    model.log_enable = 1'b1;
    push_read(port, 6'd3, addr, 4'd0, 4'd0);
    drain("lone read", 400);
    model.log_enable = 1'b0;
    latency = logged_latency(port, addr);
  endtask

  // Requests of a lower class, from the ports of the other two lanes, are granted one per cycle when a read of a
  // higher class reaches the queue. It must win in its first cycle there, so it keeps the latency of a lone read.
  task automatic class_entry_round(int channel, int port, logic [3:0] qos_new, logic [3:0] qos_waiting, int delay,
                                   int round, int idle_latency);
    logic [39:0] addr;
    int latency;
    set_hold(channel, 1'b1, 1'b1, 1'b0, 1'b0);
    for (int other = 0; other < 4; other++) begin
      if (lane_at(other, channel) == lane_at(port, channel))
        continue;
      /* verilator unroll_disable */
      for (int count = 0; count < 4; count++) begin
        push_read(other, 6'd1, on_channel(pages[other] + 40'(round * 8192 + count * 128), channel), 4'd0, qos_waiting);
        push_write(other, 6'd1, on_channel(pages[other] + 40'(round * 8192 + 4096 + count * 128), channel), 4'd0,
                   qos_waiting, 0);
      end
    end
    wait_cycles(40);
    clear_log();
    model.log_enable = 1'b1;
    set_hold(channel, 1'b0, 1'b0, 1'b0, 1'b0);
    wait_cycles(delay);
    addr = on_channel(pages[port] + 40'(round * 8192 + 6144), channel);
    push_read(port, 6'd3, addr, 4'd0, qos_new);
    drain("class at entry", 1000);
    model.log_enable = 1'b0;
    latency = logged_latency(port, addr);
    if (latency != idle_latency)
      fail($sformatf("class at entry, channel %0d port %0d qos %0d over qos %0d, %0d cycles after the release: latency %0d, %0d when idle",
                     channel, port, qos_new, qos_waiting, delay, latency, idle_latency));
  endtask

  task automatic test_qos(int seed);
    quiet_setup();
    new_pages(seed);
    overtake_round(0, 0);
    overtake_round(1, 1);

    // classes, with reset and with other thresholds
    apb_write(AGE_LIMIT, 32'd255, 1'b0);
    class_round("classes", 0, 4'd12, 4'd4, '{4'd3, 4'd4, 4'd12}, 2, 1);
    class_round("classes, other thresholds", 1, 4'd8, 4'd2, '{4'd3, 4'd9, 4'd1}, 1, 2);
    class_round("classes on channel 1", 1, 4'd12, 4'd4, '{4'd12, 4'd0, 4'd5}, 0, 3);
    apb_write(QOS_HIGH, 32'd12, 1'b0);
    apb_write(QOS_MID, 32'd4, 1'b0);

    // aging
    age_round("aged entries oldest first", 0, 16, 0, 4'd0, 1, 4'd15, 0, 4);
    age_round("class ahead of age", 0, 255, 0, 4'd0, 1, 4'd15, 1, 5);
    age_round("aged entries oldest first on channel 1", 1, 40, 0, 4'd0, 1, 4'd15, 0, 6);
    age_round("oldest first within a class", 0, 255, 2, 4'd5, 0, 4'd5, 2, 10);
    age_round("oldest first within a class on channel 1", 1, 255, 2, 4'd13, 1, 4'd14, 2, 11);

    // read and write grouping
    group_round(0, 2, 7);
    group_round(1, 4, 8);
    group_round(0, 6, 9);
    group_round(1, 12, 14);
    group_round(0, 10, 15);
    long_run_round(1, 12, 16);
    long_run_round(0, 9, 17);
    mixed_round(0, 12);
    mixed_round(1, 13);

    // age order, reads against writes
    apb_write(GROUP_LIMIT, 32'd1, 1'b0);
    apb_write(AGE_LIMIT, 32'd255, 1'b0);
    age_pairs(0, 200);
    age_pairs(1, 460);

    // class of a request in its first cycle in the queue
    apb_write(AGE_LIMIT, 32'd255, 1'b0);
    apb_write(GROUP_LIMIT, 32'd8, 1'b0);
    /* verilator unroll_disable */
    for (int channel = 0; channel < 2; channel++) begin
      for (int port = 0; port < 4; port++) begin
        int idle_latency;
        lone_read(channel, port, 20, idle_latency);
        for (int delay = 0; delay < 5; delay++) begin
          class_entry_round(channel, port, 4'd8, 4'd3, delay, 21 + delay, idle_latency);
          class_entry_round(channel, port, 4'd13, 4'd5, delay, 26 + delay, idle_latency);
        end
      end
    end
    apb_write(GROUP_LIMIT, 32'd8, 1'b0);
    finish_test("qos");
  endtask

  // two synchronizer stages from the pin, two more at each unit, then the first edge with ready high
  localparam int RESET_ACCEPT_EDGE = 5;
  localparam int LATENCY_LIMIT = 8;
  localparam int APB_ACCESS_CYCLES = 5;
  localparam int APB_CUT_EDGES = 4;

  // every gated pin low after each edge before the one that opens them, and every ready high after it
  task automatic check_release(string what, int open_edge);
    logic [13:0] readies;
    for (int edge_index = 1; edge_index <= open_edge; edge_index++) begin
      @(posedge noc_clk);
      #(noc_half_ns * 0.2);
      readies = {s_awready, s_wready, s_arready, m_bready, m_rready};
      if (edge_index < open_edge)
        check_gated($sformatf("%s, after noc_clk edge %0d from the rise of noc_rst_n", what, edge_index));
      else if (readies != '1)
        fail($sformatf("%s: ready pins %b after noc_clk edge %0d from the rise of noc_rst_n, expected all high", what,
                       readies, edge_index));
    end
  endtask

  // Releases noc_rst_n and presents a read and a write from the first edge after the rise. Their masters insert no
  // gap, so the edge of each handshake is fixed by the slice alone.
  task automatic first_transfer(string what, int accept_edge, int read_port, int read_channel, int write_port,
                                int write_channel, output int accepted);
    master_setting_t read_setting;
    master_setting_t write_setting;
    int release_edge;
    int read_baseline;
    int write_baseline;
    int read_edge;
    int write_edge;
    int latency [4];
    string names [4];
    int waited;
    names = '{"AR request", "R response", "AW request", "B response"};
    read_setting = master_setting[read_port];
    write_setting = master_setting[write_port];
    read_baseline = master_count[read_port].r_last_count;
    write_baseline = master_count[write_port].b_count;
    noc_reset_release();
    release_edge = now;
    master_setting[read_port].ar_gap_percent = 0;
    master_setting[write_port].aw_gap_percent = 0;
    master_setting[write_port].w_gap_percent = 0;
    push_read(read_port, 6'd1, on_channel(pages[read_port], read_channel), 4'd0, 4'd0);
    push_write(write_port, 6'd1, on_channel(pages[write_port], write_channel), 4'd0, 4'd0, 0);
    check_release(what, accept_edge - 1);

    // nothing else is in flight, so each stage is measured without contention
    waited = 0;
    while ((master_count[read_port].r_last_count == read_baseline ||
            master_count[write_port].b_count == write_baseline) && waited < 300) begin
      @(posedge noc_clk);
      waited++;
    end
    master_setting[read_port] = read_setting;
    master_setting[write_port] = write_setting;
    if (waited >= 300) begin
      fail($sformatf("%s: first read or write after release did not complete in 300 cycles", what));
      accepted = 0;
      return;
    end
    read_edge = ar_handshake[read_port] - release_edge;
    write_edge = aw_handshake[write_port] - release_edge;
    accepted = (read_edge > write_edge) ? read_edge : write_edge;
    latency = '{ar_rise[read_channel] - ar_handshake[read_port], r_rise[read_port] - r_handshake[read_channel],
                aw_rise[write_channel] - aw_handshake[write_port], b_rise[write_port] - b_handshake[write_channel]};
    $display("%s: AR taken at edge %0d and AW at edge %0d after release, latency AR %0d R %0d AW %0d B %0d", what,
             read_edge, write_edge, latency[0], latency[1], latency[2], latency[3]);
    if (read_edge != accept_edge || write_edge != accept_edge)
      fail($sformatf("%s: the first AR was taken at edge %0d and AW at edge %0d after release, not %0d", what,
                     read_edge, write_edge, accept_edge));
    for (int index = 0; index < 4; index++)
      if (latency[index] <= 0 || latency[index] > LATENCY_LIMIT)
        fail($sformatf("%s: %s latency of the first transfer %0d cycles, limit %0d", what, names[index],
                       latency[index], LATENCY_LIMIT));
  endtask

  localparam int SRAM_COUNT = 14;
  localparam int SHIFT_CYCLES = 64;
  localparam int SHIFT_PENDING_BEATS = 16;

  // SRAMs that have had both enables high since the counts were cleared
  function automatic int sram_pins_count();
    int count;
    count = 0;
    for (int index = 0; index < fakeregfile_pins::instances; index++)
      if (fakeregfile_pins::read_enables[index] > 0 && fakeregfile_pins::write_enables[index] > 0)
        count++;
    return count;
  endfunction

  function automatic bit sram_pins_used();
    return fakeregfile_pins::instances == SRAM_COUNT && sram_pins_count() == SRAM_COUNT;
  endfunction

  function automatic bit reads_pending(int beats);
    for (int port = 0; port < 4; port++)
      if (pending_read_beats(port) < beats)
        return 1'b0;
    return 1'b1;
  endfunction

  // Shift is entered with read data parked in the reorder units (west R slowed) and write data in the egresses (east W
  // slowed) while beats still arrive on both sides, and no SRAM enable may be high at an edge in shift. The slice's
  // state after shift is not defined, so its outputs go unchecked from the first shift edge until both resets.
  task automatic shift_round();
    int read_enables;
    int write_enables;
    int waited;
    bit reported [fakeregfile_pins::LIMIT];
    quiet_setup();
    for (int channel = 0; channel < 2; channel++) begin
      set_controller(channel, 20, 60, 20, 60, 100, 0, 1'b0);
      controller_setting[channel].wready_percent = 30;
    end
    for (int port = 0; port < 4; port++) begin
      set_master(port, 25, 100, 0, 0, 0, 1'b0);
      shift_east_read_beats[port] = 0;
      shift_west_write_beats[port] = 0;
    end
    fakeregfile_pins::clear();
    /* verilator unroll_disable */
    for (int count = 0; count < 8; count++) begin
      for (int port = 0; port < 4; port++) begin
        push_read(port, 6'(count % 4), random_address(4, 8), 4'd15, 4'($urandom));
        push_write(port, 6'(count % 4), random_address(4, 8), 4'd15, 4'($urandom), $urandom_range(1, 0));
      end
    end

    // shift starts once every SRAM has been read and written and every port has read beats still to come
    waited = 0;
    while (!(sram_pins_used() && reads_pending(SHIFT_PENDING_BEATS)) && waited < 2000) begin
      @(posedge noc_clk);
      waited++;
    end
    read_enables = 0;
    write_enables = 0;
    for (int index = 0; index < fakeregfile_pins::instances; index++) begin
      read_enables += fakeregfile_pins::read_enables[index];
      write_enables += fakeregfile_pins::write_enables[index];
      reported[index] = 1'b0;
    end
    if (!sram_pins_used() || !reads_pending(SHIFT_PENDING_BEATS))
      fail($sformatf("shift round: after %0d cycles %0d of %0d SRAMs read and written, read beats due %0d %0d %0d %0d",
                     waited, sram_pins_count(), fakeregfile_pins::instances, pending_read_beats(0),
                     pending_read_beats(1), pending_read_beats(2), pending_read_beats(3)));

    // scan_en and test_mode together, checked at every edge
    @(posedge noc_clk);
    #(noc_half_ns * 0.6);
    model_enable = 1'b0;
    fakeregfile_pins::scan_en = 1'b1;
    test_mode = 1'b1;
    for (int edge_index = 1; edge_index <= SHIFT_CYCLES; edge_index++) begin
      @(posedge noc_clk);
      #(noc_half_ns * 0.6);
      for (int index = 0; index < fakeregfile_pins::instances; index++) begin
        if (!reported[index] &&
            fakeregfile_pins::shift_read_enables[index] + fakeregfile_pins::shift_write_enables[index] != 0) begin
          reported[index] = 1'b1;
          fail($sformatf("%s: SRAM enable high with scan_en high at shift edge %0d (read %0d, write %0d)",
                         fakeregfile_pins::names[index], edge_index, fakeregfile_pins::shift_read_enables[index],
                         fakeregfile_pins::shift_write_enables[index]));
        end
      end
    end
    fakeregfile_pins::scan_en = 1'b0;
    test_mode = 1'b0;
    $display("shift: %0d SRAMs read and written, %0d read and %0d write enables in %0d cycles before shift",
             sram_pins_count(), read_enables, write_enables, waited);
    $display("shift: %0d edges with scan_en high, east R beats by port %0d %0d %0d %0d, west W beats %0d %0d %0d %0d",
             SHIFT_CYCLES, shift_east_read_beats[0], shift_east_read_beats[1], shift_east_read_beats[2],
             shift_east_read_beats[3], shift_west_write_beats[0], shift_west_write_beats[1],
             shift_west_write_beats[2], shift_west_write_beats[3]);

    // both domains from reset, as at power-on
    power_on();
  endtask

  // noc_rst_n alone in mid-traffic, shift in mid-traffic, then apb_rst_n alone in mid-access
  task automatic test_reset(int seed);
    int accepted;
    logic [31:0] value;
    bit error;
    int waited;
    quiet_setup();
    new_pages(seed);
    for (int channel = 0; channel < 2; channel++)
      set_controller(channel, 0, 40, 0, 40, 90, 5, 1'b0);
    for (int port = 0; port < 4; port++)
      set_master(port, 90, 90, 5, 5, 5, 1'b0);

    apb_write(GRANULE, 32'd8, 1'b0);
    apb_write(QOS_HIGH, 32'd10, 1'b0);
    apb_write(QOS_MID, 32'd3, 1'b0);
    apb_write(AGE_LIMIT, 32'd100, 1'b0);
    apb_write(GROUP_LIMIT, 32'd5, 1'b0);
    random_traffic(30, 50, 4, 8, 15);
    wait_cycles(300);
    if (model.idle())
      fail("reset test: no traffic in flight when the reset falls");

    // noc_rst_n falling mid-cycle under traffic
    noc_reset_under_traffic("reset under traffic");
    wait_cycles(4);
    apb_write(QOS_HIGH, 32'd5, 1'b1);
    wait_cycles(4);
    first_transfer("after noc_rst_n", RESET_ACCEPT_EDGE, 0, 0, 1, 1, accepted);
    $display("FIGURE reset_first_accept_edge %0d", accepted);
    drain("first transfer after reset", 500);
    repeat (6) @(posedge apb_clk);
    expect_reset_values();
    check_registers();
    expect_idle_status(1'b1);

    // in test mode the pin itself resets the slice, so the first transfer goes at the first edge it is offered
    noc_reset_assert();
    test_mode = 1'b1;
    wait_cycles(4);
    first_transfer("test mode", 2, 2, 1, 3, 0, accepted);
    test_mode = 1'b0;
    drain("first transfer in test mode", 500);
    random_traffic(20, 50, 4, 8, 15);
    drain("traffic after noc reset", 8000);
    check_memory();

    shift_round();
    for (int channel = 0; channel < 2; channel++)
      set_controller(channel, 0, 40, 0, 40, 90, 5, 1'b0);
    for (int port = 0; port < 4; port++)
      set_master(port, 90, 90, 5, 5, 5, 1'b0);

    // apb_rst_n mid-access, traffic running
    apb_write(QOS_HIGH, 32'd9, 1'b0);
    apb_write(QOS_MID, 32'd5, 1'b0);
    apb_write(AGE_LIMIT, 32'd77, 1'b0);
    apb_write(GROUP_LIMIT, 32'd3, 1'b0);
    random_traffic(30, 50, 4, 8, 15);
    wait_cycles(100);
    apb.start(1'b1, QOS_MID, 32'd7);
    @(posedge apb_clk);
    @(posedge apb_clk);
    #3;
    if (!(apb_psel && apb_penable))
      fail("reset test: APB access not in its access phase");
    apb_rst_n = 1'b0;
    #0.001;
    if (apb_pready)
      fail("apb_pready high 1 ps after apb_rst_n fell");
    repeat (3) @(posedge apb_clk);
    #3;
    apb_rst_n = 1'b1;
    apb.start(1'b0, QOS_HIGH, 32'd0);
    waited = 0;
    while (!apb.done && waited < 40) begin
      @(posedge apb_clk);
      waited++;
    end
    if (!apb.done || apb.error || apb.read_data != 32'd9)
      fail($sformatf("first APB access after apb_rst_n: done %0d pslverr %0d data %h", apb.done, apb.error,
                     apb.read_data));
    $display("FIGURE apb_first_access_cycles %0d", apb.wait_cycles);
    if (apb.done && apb.wait_cycles > APB_ACCESS_CYCLES)
      fail($sformatf("first APB access after apb_rst_n took %0d access cycles, not at most %0d", apb.wait_cycles,
                     APB_ACCESS_CYCLES));
    @(posedge apb_clk);
    apb_access(1'b0, QOS_MID, 32'd0, value, error);
    if (error || (value != 32'd5 && value != 32'd7))
      fail($sformatf("QOS_MID after a write cut by apb_rst_n: %h pslverr %0d", value, error));
    register_value[2] = value;
    check_registers();
    drain("traffic across apb reset", 8000);
    finish_test("reset");
  endtask

  // An access to AGE_LIMIT is cut by noc_rst_n 1 to 3 ns after the edge that samples its setup phase or its first
  // access cycle, and noc_clk is held low from the fall, so that only the apb_clk side can end it.
  task automatic apb_cut_round(bit write, bit after_access_edge, bit clock_in_reset, int round);
    logic [31:0] data;
    string what;
    int waited;
    data = 32'(8'h90 + round);
    what = write ? "APB write" : "APB read";
    what = {what, " of AGE_LIMIT cut by noc_rst_n after its ", after_access_edge ? "first access" : "setup"};
    what = {what, " edge, noc_clk restarted ", clock_in_reset ? "in reset" : "at release"};
    apb.start(write, AGE_LIMIT, data);
    waited = 0;
    do begin
      @(posedge apb_clk);
      #0.001;
      waited++;
    end while (!(apb_psel && apb_penable) && waited < 4);
    if (after_access_edge)
      @(posedge apb_clk);

    // the fall is kept half a phase away from any noc_clk edge
    #(real'($urandom_range(2200, 1000)) / 1000.0);
    @(noc_tick);
    #(noc_half_ns * 0.5);
    if (apb.done || apb_pready)
      fail($sformatf("%s: answered before noc_rst_n fell", what));
    noc_clk_run = 1'b0;
    noc_rst_n = 1'b0;

    waited = 0;
    while (!apb.done && waited < APB_CUT_EDGES) begin
      @(posedge apb_clk);
      #0.001;
      waited++;
    end
    if (!apb.done)
      fail($sformatf("%s: no apb_pready within %0d apb_clk edges with noc_clk held", what, APB_CUT_EDGES));
    else if (!apb.error)
      fail($sformatf("%s: ended without PSLVERR", what));
    repeat (2) @(posedge apb_clk);

    if (clock_in_reset) begin
      noc_clk_run = 1'b1;
      repeat (3) @(posedge apb_clk);
      noc_reset_release();
      check_release(what, RESET_ACCEPT_EDGE - 1);
    end else begin
      @(noc_tick);
      #(noc_half_ns * 0.5);
      noc_rst_n = 1'b1;
      noc_clk_run = 1'b1;
      check_release(what, RESET_ACCEPT_EDGE - 1);
    end

    // an access that never ended is let go before the next one starts
    waited = 0;
    while (!apb.done && waited < 40) begin
      @(posedge apb_clk);
      waited++;
    end
    if (!apb.done) begin
      fail($sformatf("%s: never ended", what));
      $finish;
    end

    // no effect, and later accesses pair with their own answers once the window has passed
    repeat (6) @(posedge apb_clk);
    expect_reset_values();
    check_registers();
    apb_write(AGE_LIMIT, ~data, 1'b0);
    apb_write(QOS_MID, 32'(round % 16), 1'b0);
    check_registers();
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit error;
    quiet_setup();

    // reset values, then every field
    check_registers();
    expect_idle_status(1'b1);
    for (int index = 1; index < 4; index++) begin
      apb_write(12'(index * 4), 32'hffff_ffff, 1'b0);
      check_registers();
      apb_write(12'(index * 4), 32'h0, 1'b0);
      check_registers();
      apb_write(12'(index * 4), 32'ha5a5_a5a5, 1'b0);
      check_registers();
      apb_write(12'(index * 4), 32'h5a5a_5a5a, 1'b0);
      check_registers();
    end
    apb_write(12'h007, 32'h3, 1'b0);
    apb_read(12'h006, 32'h3, 1'b0);
    for (int granule = 6; granule <= 12; granule++) begin
      apb_write(GRANULE, 32'(granule), 1'b0);
      check_registers();
    end
    for (int bad = 0; bad < 16; bad++) begin
      if (bad >= 6 && bad <= 12)
        continue;
      apb_write(GRANULE, 32'(bad), 1'b1);
    end
    check_registers();
    apb_write(GROUP_LIMIT, 32'd0, 1'b1);
    check_registers();
    apb_write(GROUP_LIMIT, 32'd1, 1'b0);
    apb_write(GROUP_LIMIT, 32'd15, 1'b0);
    check_registers();
    apb_write(STATUS, 32'hffff_ffff, 1'b1);
    apb_write(STATUS, 32'h0, 1'b1);
    expect_idle_status(1'b1);

    // regulator window and unmapped addresses
    for (int address = 12'h040; address <= 12'h07c; address += 4) begin
      apb_write(12'(address), 32'hffff_ffff, 1'b0);
      apb_read(12'(address), 32'h0, 1'b0);
    end
    for (int index = 0; index < 6; index++) begin
      logic [11:0] unmapped [6];
      unmapped = '{12'h018, 12'h01c, 12'h03c, 12'h080, 12'h400, 12'hffc};
      apb_access(1'b0, unmapped[index], 32'h0, value, error);
      if (!error || value != 32'h0)
        fail($sformatf("read of unmapped %h: %h pslverr %0d", unmapped[index], value, error));
      apb_write(unmapped[index], 32'hffff_ffff, 1'b1);
    end
    check_registers();

    // granule write while busy
    for (int channel = 0; channel < 2; channel++)
      set_controller(channel, 300, 300, 0, 0, 100, 0, 1'b0);
    apb_write(GRANULE, 32'd6, 1'b0);
    /* verilator unroll_disable */
    for (int count = 0; count < 4; count++)
      push_read(0, 6'd1, 40'h00_0000_4000 + 40'(count * 64), 4'd3, 4'd0);
    wait_cycles(30);
    expect_idle_status(1'b0);
    apb_write(GRANULE, 32'd9, 1'b1);
    check_registers();
    drain("reads under a granule write", 2000);
    expect_idle_status(1'b1);
    apb_write(GRANULE, 32'd9, 1'b0);
    check_registers();

    // accesses during and just after a noc_clk reset
    apb_write(QOS_HIGH, 32'd7, 1'b0);
    noc_reset_assert();
    apb_write(QOS_HIGH, 32'd5, 1'b1);
    apb_access(1'b0, QOS_MID, 32'h0, value, error);
    if (!error)
      fail("read during noc_rst_n without pslverr");
    noc_reset_release();
    @(posedge apb_clk);
    apb_write(QOS_MID, 32'd9, 1'b1);
    repeat (8) @(posedge apb_clk);
    expect_reset_values();
    check_registers();
    expect_idle_status(1'b1);

    // accesses cut by noc_rst_n with noc_clk stopped
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++)
      apb_cut_round(round[0], round[1], round[2], round);
    expect_idle_status(1'b1);
  endtask

  task automatic test_random(int seed);
    new_pages(seed);
    for (int phase = 0; phase < 4; phase++) begin
      int granule;
      granule = $urandom_range(12, 6);
      apb_write(GRANULE, 32'(granule), 1'b0);
      apb_write(QOS_HIGH, 32'($urandom_range(15, 8)), 1'b0);
      apb_write(QOS_MID, 32'($urandom_range(7, 1)), 1'b0);
      apb_write(AGE_LIMIT, 32'($urandom_range(255, 8)), 1'b0);
      apb_write(GROUP_LIMIT, 32'($urandom_range(15, 1)), 1'b0);
      for (int channel = 0; channel < 2; channel++) begin
        int low;
        low = $urandom_range(40, 0);
        set_controller(channel, low, low + $urandom_range(80, 0), low, low + $urandom_range(80, 0),
                       $urandom_range(100, 50), $urandom_range(20, 0), $urandom_range(1, 0));
        set_hold(channel, 1'b0, 1'b0, 1'b0, $urandom_range(99, 0) < 25);
        if (phase % 2 == 1)
          set_errors(channel, 3, 3, 3, 3);
        else
          set_errors(channel, 0, 0, 0, 0);
      end
      for (int port = 0; port < 4; port++)
        set_master(port, $urandom_range(100, 40), $urandom_range(100, 40), $urandom_range(30, 0),
                   $urandom_range(30, 0), $urandom_range(30, 0), $urandom_range(1, 0));

      // the slice counts beats itself, so WLAST and RLAST may lie
      master_setting[phase].wlast_noise = 1'b1;
      controller_setting[phase % 2].rlast_noise = 1'b1;
      $display("random phase %0d: granule %0d", phase, granule);
      random_traffic(30, 50, 3 + phase, 8, 15);
      drain("random", 20000);
      check_memory();
      expect_idle_status(1'b1);
    end
    finish_test("random");
  endtask

  // run selection
  initial begin
    string test;
    int seed;
    if ($value$plusargs("period_ns=%f", period_ns))
      noc_half_ns = period_ns / 2.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    register_value = '{32'd6, 32'd12, 32'd4, 32'd64, 32'd8, 32'd1};
    default_settings();
    power_on();
    case (test)
      "workload": begin
        watchdog_limit = 40000;
        test_workload();
      end
      "latency": begin
        watchdog_limit = 10000;
        test_latency();
      end
      "order": begin
        watchdog_limit = 30000;
        test_order(seed);
      end
      "sameline": begin
        watchdog_limit = 30000;
        test_sameline(seed);
      end
      "exhaust": begin
        watchdog_limit = 100000;
        test_exhaust(seed);
      end
      "errors": begin
        watchdog_limit = 30000;
        test_errors(seed);
      end
      "wstall": begin
        watchdog_limit = 30000;
        test_wstall(seed);
      end
      "qos": begin
        watchdog_limit = 100000;
        test_qos(seed);
      end
      "reset": begin
        watchdog_limit = 40000;
        test_reset(seed);
      end
      "apb": begin
        watchdog_limit = 60000;
        test_apb();
      end
      "random": begin
        watchdog_limit = 80000;
        test_random(seed);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(10);
    $display("cycles %0d, read beats checked %0d, write beats checked %0d", now, model.read_beats_checked,
             model.write_beats_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
