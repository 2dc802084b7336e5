module noc_scan_tb;
  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 512;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // functional inputs held at zero, outputs left open
  noc_gate_dut dut (
    .noc_clk(clk),
    .apb_clk(clk),
    .noc_rst_n(1'b1),
    .apb_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_awvalid('0), .s_awready(), .s_awid('0), .s_awaddr('0), .s_awlen('0), .s_awqos('0),
    .s_wvalid('0), .s_wready(), .s_wdata('0), .s_wstrb('0), .s_wlast('0),
    .s_bvalid(), .s_bready('0), .s_bid(), .s_bresp(),
    .s_arvalid('0), .s_arready(), .s_arid('0), .s_araddr('0), .s_arlen('0), .s_arqos('0),
    .s_rvalid(), .s_rready('0), .s_rid(), .s_rdata(), .s_rresp(), .s_rlast(),
    .m_awvalid(), .m_awready('0), .m_awid(), .m_awaddr(), .m_awlen(), .m_awqos(),
    .m_wvalid(), .m_wready('0), .m_wdata(), .m_wstrb(), .m_wlast(),
    .m_bvalid('0), .m_bready(), .m_bid('0), .m_bresp('0),
    .m_arvalid(), .m_arready('0), .m_arid(), .m_araddr(), .m_arlen(), .m_arqos(),
    .m_rvalid('0), .m_rready(), .m_rid('0), .m_rdata('0), .m_rresp('0), .m_rlast('0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),
    .apb_prdata(), .apb_pready(), .apb_pslverr()
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int unchained;
  bit history [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string path;
    int file;
    int index;
    int longest = 0;
    int cycles;
    bit failed = 1'b0;

    // chain lengths and polarity from the netlist trace
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=<file>");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, length[chain], inverted[chain]) != 3 || index != chain) begin
        $display("SCAN FAIL: bad line for chain %0d in %s", chain, path);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if ($fscanf(file, "%d", unchained) != 1) unchained = -1;
    $fclose(file);
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // one seed per chain, so a stream that arrives at the wrong port is caught
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h2545_f491;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // shift, comparing each output with its input delayed by the chain's length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ inverted[chain])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
        history[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("chain %2d  length %5d  inverted %0d  checked %5d  mismatches 0",
                 chain, length[chain], inverted[chain], checked[chain]);
      else
        $display("chain %2d  length %5d  inverted %0d  checked %5d  mismatches %5d  first at cycle %0d",
                 chain, length[chain], inverted[chain], checked[chain], mismatches[chain], first_mismatch[chain]);
      if (length[chain] == 0 || checked[chain] == 0 || mismatches[chain] != 0) failed = 1'b1;
    end
    if (unchained != 0) begin
      $display("%0d flops outside every chain", unchained);
      failed = 1'b1;
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end
endmodule
