module noc_tb_master
  import noc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         awvalid,
  input  logic         awready,
  output logic [5:0]   awid,
  output logic [39:0]  awaddr,
  output logic [3:0]   awlen,
  output logic [3:0]   awqos,

  output logic         wvalid,
  input  logic         wready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,

  input  logic         bvalid,
  output logic         bready,
  input  logic [5:0]   bid,
  input  logic [1:0]   bresp,

  output logic         arvalid,
  input  logic         arready,
  output logic [5:0]   arid,
  output logic [39:0]  araddr,
  output logic [3:0]   arlen,
  output logic [3:0]   arqos,

  input  logic         rvalid,
  output logic         rready,
  input  logic [5:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast
);

  request_t ar_queue[$];
  request_t aw_queue[$];
  wbeat_t   w_queue[$];
  int aw_pushed = 0;
  int aw_presented = 0;

  initial begin
    awvalid = 1'b0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awqos = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arqos = '0;
    rready = 1'b0;
  end

  function automatic bit chance(int percent);
    return ($urandom_range(99, 0) < percent);
  endfunction

  // write data is made when the address is taken from the mailbox
  function automatic void take_requests();
    request_t request;
    wbeat_t beat;
    while (read_requests[PORT].size() > 0)
      ar_queue.push_back(read_requests[PORT].pop_front());
    while (write_requests[PORT].size() > 0) begin
      request = write_requests[PORT].pop_front();
      aw_queue.push_back(request);
      for (int index = 0; index <= int'(request.len); index++) begin
        beat.data = random_data();
        beat.strb = request.random_strobes ? 16'($urandom) : 16'hffff;
        beat.last = (index == int'(request.len));
        beat.burst = aw_pushed;
        w_queue.push_back(beat);
      end
      aw_pushed++;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      read_requests[PORT].delete();
      write_requests[PORT].delete();
      ar_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      aw_pushed = 0;
      aw_presented = 0;
      master_count[PORT].busy = 1'b0;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      rready <= 1'b0;
      bready <= 1'b0;
    end else begin
      take_requests();

      // read address
      if (arvalid && !arready)
        master_count[PORT].ar_stall_cycles++;
      if (arvalid && arready)
        void'(ar_queue.pop_front());
      if ((arvalid && !arready) || (ar_queue.size() > 0 && !chance(master_setting[PORT].ar_gap_percent))) begin
        arvalid <= 1'b1;
        arid <= ar_queue[0].id;
        araddr <= ar_queue[0].addr;
        arlen <= ar_queue[0].len;
        arqos <= ar_queue[0].qos;
      end else begin
        arvalid <= 1'b0;
      end

      // write address
      if (awvalid && awready)
        void'(aw_queue.pop_front());
      if ((awvalid && !awready) || (aw_queue.size() > 0 && !chance(master_setting[PORT].aw_gap_percent))) begin
        if (!(awvalid && !awready))
          aw_presented++;
        awvalid <= 1'b1;
        awid <= aw_queue[0].id;
        awaddr <= aw_queue[0].addr;
        awlen <= aw_queue[0].len;
        awqos <= aw_queue[0].qos;
      end else begin
        awvalid <= 1'b0;
      end

      // write data, never ahead of its address unless allowed
      if (wvalid && wready) begin
        void'(w_queue.pop_front());
        master_count[PORT].w_count++;
      end
      if ((wvalid && !wready) ||
          (w_queue.size() > 0 && !master_setting[PORT].w_pause &&
           (master_setting[PORT].w_ahead || w_queue[0].burst < aw_presented) &&
           !chance(master_setting[PORT].w_gap_percent))) begin
        wvalid <= 1'b1;
        wdata <= w_queue[0].data;
        wstrb <= w_queue[0].strb;
        wlast <= master_setting[PORT].wlast_noise ? 1'($urandom) : w_queue[0].last;
      end else begin
        wvalid <= 1'b0;
      end

      // responses
      if (rvalid && rready) begin
        master_count[PORT].r_count++;
        if (rlast)
          master_count[PORT].r_last_count++;
        if (master_setting[PORT].r_log_enable)
          read_log[PORT].push_back(rdata);
      end
      if (bvalid && bready)
        master_count[PORT].b_count++;
      rready <= chance(master_setting[PORT].rready_percent);
      bready <= chance(master_setting[PORT].bready_percent);
      master_count[PORT].busy = ar_queue.size() > 0 || aw_queue.size() > 0 || w_queue.size() > 0;
    end
  end

endmodule
