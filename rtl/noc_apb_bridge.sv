module noc_apb_bridge (
  input  logic        apb_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        apb_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        noc_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        noc_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic        request_phase;
  logic        waiting;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        served_phase;
  logic        served_phase_seen;
  logic        result_error;
  logic [31:0] result_rdata;
  logic        noc_running;
  logic [2:0]  noc_settle;
  logic        noc_ready;
  logic        apb_start;
  logic        launch;
  logic        reject;
  logic        complete;
  logic        fail;
  logic        fault;
  logic        noc_ready_seen;
  logic        dropping;
  logic        noticed;
  logic        drop_now;
  logic        drop;
  logic        request_phase_seen;
  logic        apb_running;
  logic        side_rst_n;
  logic        busy;
  logic        pending;
  logic        accept;
  logic        load_result;

  // An access toggles the request phase, and the noc_clk side answers by copying it into the served phase once the
  // result is held. Matching phases rather than levels keeps a reset of either side from pairing an answer with the
  // wrong request.

  // apb_clk side

  // noc_clk reset as seen in apb_clk
  noc_sync u_noc_running (
    .clk(apb_clk),
    .rst_n(noc_rst_n),
    .data_in(1'b1),
    .data_out(noc_running)
  );

  // accesses fail for three cycles after the noc_clk reset ends
  always_ff @(posedge apb_clk) begin
    if (!noc_running) begin
      noc_settle <= '0;
    end else begin
      noc_settle <= {noc_settle[1:0], 1'b1};
    end
  end

  assign noc_ready = noc_settle[2];

  noc_sync u_served_phase (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .data_in(served_phase),
    .data_out(served_phase_seen)
  );

  // access control
  assign apb_start = apb_psel && apb_penable && !apb_pready && !waiting;
  assign reject = apb_start && !noc_ready;
  assign launch = apb_start && noc_ready && served_phase_seen == request_phase;
  // A waiting access also ends, with PSLVERR, once this side sees a noc_clk reset, so that it needs no noc_clk edge.
  assign complete = waiting && (served_phase_seen == request_phase || !noc_ready);
  assign fail = reject || fault || !noc_ready || result_error;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_phase <= 1'b0;
      waiting <= 1'b0;
      fault <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= reject || complete;
      if (launch) begin
        request_phase <= !request_phase;
        waiting <= 1'b1;
      end else if (complete) begin
        waiting <= 1'b0;
      end
      if (launch) begin
        fault <= 1'b0;
      end else if (waiting && !noc_ready) begin
        fault <= 1'b1;
      end
      if (reject || complete) begin
        apb_pslverr <= fail;
      end
    end
  end

  // held until the next launch
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      held_write <= apb_pwrite;
      held_addr <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
    end
  end

  // read data
  always_ff @(posedge apb_clk) begin
    if (reject || complete) begin
      apb_prdata <= fail ? '0 : result_rdata;
    end
  end

  // noc_clk side

  // reset only from the apb_clk side, so that it follows the request phase through a noc_clk reset
  noc_sync u_request_phase (
    .clk(noc_clk),
    .rst_n(apb_rst_n),
    .data_in(request_phase),
    .data_out(request_phase_seen)
  );

  // apb_clk reset as seen in noc_clk
  noc_sync u_apb_running (
    .clk(noc_clk),
    .rst_n(apb_rst_n),
    .data_in(1'b1),
    .data_out(apb_running)
  );

  // apb_clk side recovery as seen in noc_clk
  noc_sync u_noc_ready (
    .clk(noc_clk),
    .rst_n(apb_rst_n),
    .data_in(noc_ready),
    .data_out(noc_ready_seen)
  );

  // After a noc_clk reset every request is dropped until the apb_clk side has shown that it saw the reset. This
  // covers a request that was launched just before the reset and reaches this side only after it.
  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      dropping <= 1'b1;
      noticed <= !noc_ready_seen;
    end else if (dropping) begin
      if (noticed && noc_ready_seen) begin
        dropping <= 1'b0;
        noticed <= 1'b0;
      end else if (!noc_ready_seen) begin
        noticed <= 1'b1;
      end
    end
  end

  assign side_rst_n = noc_rst_n && apb_running;
  assign drop_now = dropping && !(noticed && noc_ready_seen);
  assign pending = request_phase_seen != served_phase;
  assign accept = !busy && pending && !drop_now;
  assign drop = !busy && pending && drop_now;

  // a reset of either clock answers a pending request with an error
  always_ff @(posedge noc_clk) begin
    if (!side_rst_n) begin
      busy <= 1'b0;
      access_valid <= 1'b0;
      served_phase <= request_phase_seen;
    end else begin
      access_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (busy && response_valid) begin
        busy <= 1'b0;
      end
      if (drop || (busy && response_valid)) begin
        served_phase <= !served_phase;
      end
    end
  end

  // access to the register file
  always_ff @(posedge noc_clk) begin
    if (accept && side_rst_n) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // result, held until the next request
  assign load_result = side_rst_n ? drop || (busy && response_valid) : pending;

  always_ff @(posedge noc_clk) begin
    if (load_result) begin
      result_rdata <= side_rst_n && !drop ? response_rdata : '0;
      result_error <= !side_rst_n || drop || response_error;
    end
  end

endmodule
