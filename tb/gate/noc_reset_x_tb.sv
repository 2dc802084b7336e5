module noc_reset_x_tb;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 6;
  localparam int CHECK_CYCLES = 100;

  logic noc_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // unrelated periods, so the two domains drift against each other
  always #5 noc_clk = ~noc_clk;
  always #11.5 apb_clk = ~apb_clk;

  logic [16:0] scan_out;
  logic [3:0] s_awready, s_wready, s_bvalid, s_arready, s_rvalid, s_rlast;
  logic [3:0][5:0] s_bid, s_rid;
  logic [3:0][1:0] s_bresp, s_rresp;
  logic [3:0][127:0] s_rdata;
  logic [1:0] m_awvalid, m_wvalid, m_wlast, m_bready, m_arvalid, m_rready;
  logic [1:0][6:0] m_awid, m_arid;
  logic [1:0][39:0] m_awaddr, m_araddr;
  logic [1:0][1:0] m_awlen, m_arlen;
  logic [1:0][3:0] m_awqos, m_arqos;
  logic [1:0][127:0] m_wdata;
  logic [1:0][15:0] m_wstrb;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr;

  // every input at a known value, valids and readies low
  noc_gate_dut dut (
    .noc_clk(noc_clk),
    .apb_clk(apb_clk),
    .noc_rst_n(noc_rst_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'b0),
    .scan_out(scan_out),
    .s_awvalid(4'b0), .s_awready(s_awready), .s_awid('0), .s_awaddr('0), .s_awlen('0), .s_awqos('0),
    .s_wvalid(4'b0), .s_wready(s_wready), .s_wdata('0), .s_wstrb('0), .s_wlast(4'b0),
    .s_bvalid(s_bvalid), .s_bready(4'b0), .s_bid(s_bid), .s_bresp(s_bresp),
    .s_arvalid(4'b0), .s_arready(s_arready), .s_arid('0), .s_araddr('0), .s_arlen('0), .s_arqos('0),
    .s_rvalid(s_rvalid), .s_rready(4'b0), .s_rid(s_rid), .s_rdata(s_rdata), .s_rresp(s_rresp), .s_rlast(s_rlast),
    .m_awvalid(m_awvalid), .m_awready(2'b0), .m_awid(m_awid), .m_awaddr(m_awaddr), .m_awlen(m_awlen),
    .m_awqos(m_awqos),
    .m_wvalid(m_wvalid), .m_wready(2'b0), .m_wdata(m_wdata), .m_wstrb(m_wstrb), .m_wlast(m_wlast),
    .m_bvalid(2'b0), .m_bready(m_bready), .m_bid('0), .m_bresp('0),
    .m_arvalid(m_arvalid), .m_arready(2'b0), .m_arid(m_arid), .m_araddr(m_araddr), .m_arlen(m_arlen),
    .m_arqos(m_arqos),
    .m_rvalid(2'b0), .m_rready(m_rready), .m_rid('0), .m_rdata('0), .m_rresp('0), .m_rlast(2'b0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'b0), .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  string unknown [$];
  int data_unknown = 0;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      foreach (unknown[index])
        if (unknown[index] == name) return;
      unknown.push_back(name);
      $display("%t %s is %b", $time, name, value);
    end
  endtask

  task automatic check_outputs;
    for (int port = 0; port < 4; port++) begin
      check($sformatf("s%0d_awready", port), s_awready[port]);
      check($sformatf("s%0d_wready", port), s_wready[port]);
      check($sformatf("s%0d_arready", port), s_arready[port]);
      check($sformatf("s%0d_bvalid", port), s_bvalid[port]);
      check($sformatf("s%0d_rvalid", port), s_rvalid[port]);
    end
    for (int channel = 0; channel < 2; channel++) begin
      check($sformatf("m%0d_awvalid", channel), m_awvalid[channel]);
      check($sformatf("m%0d_wvalid", channel), m_wvalid[channel]);
      check($sformatf("m%0d_arvalid", channel), m_arvalid[channel]);
      check($sformatf("m%0d_bready", channel), m_bready[channel]);
      check($sformatf("m%0d_rready", channel), m_rready[channel]);
    end
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);
  endtask

  initial begin
    // both resets held, then released off the clock edges
    repeat (RESET_CYCLES) @(posedge noc_clk);
    #2 noc_rst_n = 1'b1;
    #7 apb_rst_n = 1'b1;

    // through the synchronizers
    repeat (SETTLE_CYCLES) @(posedge apb_clk);

    repeat (CHECK_CYCLES) begin
      @(negedge noc_clk);
      check_outputs();
    end

    // Data registers have no reset, so unknown data outputs are counted but never fail the test.
    data_unknown = $countbits({s_bid, s_bresp, s_rid, s_rdata, s_rresp, s_rlast, m_awid, m_awaddr, m_awlen, m_awqos,
                               m_wdata, m_wstrb, m_wlast, m_arid, m_araddr, m_arlen, m_arqos, apb_prdata},
                              1'bx, 1'bz);
    $display("%0d data output bits unknown, not checked", data_unknown);

    if (unknown.size() == 0) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL: %0d control outputs unknown after reset", unknown.size());
      foreach (unknown[index]) $display("  %s", unknown[index]);
    end
    $finish;
  end
endmodule
