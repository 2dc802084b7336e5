module noc_slice
  import noc_pkg::*;
(
  input  logic          noc_clk,
  input  logic          apb_clk,
  input  logic          noc_rst_n,
  input  logic          apb_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]   scan_out,

  // west port 0
  input  logic          s0_awvalid,
  output logic          s0_awready,
  input  logic [5:0]    s0_awid,
  input  logic [39:0]   s0_awaddr,
  input  logic [3:0]    s0_awlen,
  input  logic [3:0]    s0_awqos,
  input  logic          s0_wvalid,
  output logic          s0_wready,
  input  logic [127:0]  s0_wdata,
  input  logic [15:0]   s0_wstrb,
  input  logic          s0_wlast,
  output logic          s0_bvalid,
  input  logic          s0_bready,
  output logic [5:0]    s0_bid,
  output logic [1:0]    s0_bresp,
  input  logic          s0_arvalid,
  output logic          s0_arready,
  input  logic [5:0]    s0_arid,
  input  logic [39:0]   s0_araddr,
  input  logic [3:0]    s0_arlen,
  input  logic [3:0]    s0_arqos,
  output logic          s0_rvalid,
  input  logic          s0_rready,
  output logic [5:0]    s0_rid,
  output logic [127:0]  s0_rdata,
  output logic [1:0]    s0_rresp,
  output logic          s0_rlast,

  // west port 1
  input  logic          s1_awvalid,
  output logic          s1_awready,
  input  logic [5:0]    s1_awid,
  input  logic [39:0]   s1_awaddr,
  input  logic [3:0]    s1_awlen,
  input  logic [3:0]    s1_awqos,
  input  logic          s1_wvalid,
  output logic          s1_wready,
  input  logic [127:0]  s1_wdata,
  input  logic [15:0]   s1_wstrb,
  input  logic          s1_wlast,
  output logic          s1_bvalid,
  input  logic          s1_bready,
  output logic [5:0]    s1_bid,
  output logic [1:0]    s1_bresp,
  input  logic          s1_arvalid,
  output logic          s1_arready,
  input  logic [5:0]    s1_arid,
  input  logic [39:0]   s1_araddr,
  input  logic [3:0]    s1_arlen,
  input  logic [3:0]    s1_arqos,
  output logic          s1_rvalid,
  input  logic          s1_rready,
  output logic [5:0]    s1_rid,
  output logic [127:0]  s1_rdata,
  output logic [1:0]    s1_rresp,
  output logic          s1_rlast,

  // west port 2
  input  logic          s2_awvalid,
  output logic          s2_awready,
  input  logic [5:0]    s2_awid,
  input  logic [39:0]   s2_awaddr,
  input  logic [3:0]    s2_awlen,
  input  logic [3:0]    s2_awqos,
  input  logic          s2_wvalid,
  output logic          s2_wready,
  input  logic [127:0]  s2_wdata,
  input  logic [15:0]   s2_wstrb,
  input  logic          s2_wlast,
  output logic          s2_bvalid,
  input  logic          s2_bready,
  output logic [5:0]    s2_bid,
  output logic [1:0]    s2_bresp,
  input  logic          s2_arvalid,
  output logic          s2_arready,
  input  logic [5:0]    s2_arid,
  input  logic [39:0]   s2_araddr,
  input  logic [3:0]    s2_arlen,
  input  logic [3:0]    s2_arqos,
  output logic          s2_rvalid,
  input  logic          s2_rready,
  output logic [5:0]    s2_rid,
  output logic [127:0]  s2_rdata,
  output logic [1:0]    s2_rresp,
  output logic          s2_rlast,

  // west port 3
  input  logic          s3_awvalid,
  output logic          s3_awready,
  input  logic [5:0]    s3_awid,
  input  logic [39:0]   s3_awaddr,
  input  logic [3:0]    s3_awlen,
  input  logic [3:0]    s3_awqos,
  input  logic          s3_wvalid,
  output logic          s3_wready,
  input  logic [127:0]  s3_wdata,
  input  logic [15:0]   s3_wstrb,
  input  logic          s3_wlast,
  output logic          s3_bvalid,
  input  logic          s3_bready,
  output logic [5:0]    s3_bid,
  output logic [1:0]    s3_bresp,
  input  logic          s3_arvalid,
  output logic          s3_arready,
  input  logic [5:0]    s3_arid,
  input  logic [39:0]   s3_araddr,
  input  logic [3:0]    s3_arlen,
  input  logic [3:0]    s3_arqos,
  output logic          s3_rvalid,
  input  logic          s3_rready,
  output logic [5:0]    s3_rid,
  output logic [127:0]  s3_rdata,
  output logic [1:0]    s3_rresp,
  output logic          s3_rlast,

  // east port 0
  output logic          m0_awvalid,
  input  logic          m0_awready,
  output logic [6:0]    m0_awid,
  output logic [39:0]   m0_awaddr,
  output logic [1:0]    m0_awlen,
  output logic [3:0]    m0_awqos,
  output logic          m0_wvalid,
  input  logic          m0_wready,
  output logic [127:0]  m0_wdata,
  output logic [15:0]   m0_wstrb,
  output logic          m0_wlast,
  input  logic          m0_bvalid,
  output logic          m0_bready,
  input  logic [6:0]    m0_bid,
  input  logic [1:0]    m0_bresp,
  output logic          m0_arvalid,
  input  logic          m0_arready,
  output logic [6:0]    m0_arid,
  output logic [39:0]   m0_araddr,
  output logic [1:0]    m0_arlen,
  output logic [3:0]    m0_arqos,
  input  logic          m0_rvalid,
  output logic          m0_rready,
  input  logic [6:0]    m0_rid,
  input  logic [127:0]  m0_rdata,
  input  logic [1:0]    m0_rresp,
  input  logic          m0_rlast,

  // east port 1
  output logic          m1_awvalid,
  input  logic          m1_awready,
  output logic [6:0]    m1_awid,
  output logic [39:0]   m1_awaddr,
  output logic [1:0]    m1_awlen,
  output logic [3:0]    m1_awqos,
  output logic          m1_wvalid,
  input  logic          m1_wready,
  output logic [127:0]  m1_wdata,
  output logic [15:0]   m1_wstrb,
  output logic          m1_wlast,
  input  logic          m1_bvalid,
  output logic          m1_bready,
  input  logic [6:0]    m1_bid,
  input  logic [1:0]    m1_bresp,
  output logic          m1_arvalid,
  input  logic          m1_arready,
  output logic [6:0]    m1_arid,
  output logic [39:0]   m1_araddr,
  output logic [1:0]    m1_arlen,
  output logic [3:0]    m1_arqos,
  input  logic          m1_rvalid,
  output logic          m1_rready,
  input  logic [6:0]    m1_rid,
  input  logic [127:0]  m1_rdata,
  input  logic [1:0]    m1_rresp,
  input  logic          m1_rlast,

  // register interface
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  assign scan_out = '0;

  // resets
  logic noc_rst_sync_n;
  logic apb_rst_sync_n;

  noc_reset_sync u_noc_reset (
    .clk(noc_clk),
    .rst_in_n(noc_rst_n),
    .test_mode,
    .rst_out_n(noc_rst_sync_n)
  );

  noc_reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_in_n(apb_rst_n),
    .test_mode,
    .rst_out_n(apb_rst_sync_n)
  );

  // A second synchronizer in front of each unit keeps the reset net local, since one tree across the die was the
  // slowest path at placement. They all release on the same edge.
  logic [3:0] port_rst_n;
  logic [3:0] reorder_rst_n;
  logic [3:0] switch_rst_n;
  logic [1:0] egress_rst_n;
  logic [3:0] west_gate_n;
  logic [1:0] east_gate_n;

  for (genvar row = 0; row < 4; row++) begin : g_row_reset

    noc_reset_sync u_port_reset (
      .clk(noc_clk),
      .rst_in_n(noc_rst_sync_n),
      .test_mode,
      .rst_out_n(port_rst_n[row])
    );

    noc_reset_sync u_reorder_reset (
      .clk(noc_clk),
      .rst_in_n(noc_rst_sync_n),
      .test_mode,
      .rst_out_n(reorder_rst_n[row])
    );

    noc_reset_sync u_switch_reset (
      .clk(noc_clk),
      .rst_in_n(noc_rst_sync_n),
      .test_mode,
      .rst_out_n(switch_rst_n[row])
    );

    // The pin gates of each row and channel get their own reset synchronizer, so each gate input is a flop with a
    // few loads beside its pins. Plain synchronizer flops would be merged by synthesis into one for all the pins.
    noc_gate_sync u_west_gate (
      .clk(noc_clk),
      .rst_pin_n(noc_rst_n),
      .rst_sync_n(noc_rst_sync_n),
      .test_mode,
      .gate_n(west_gate_n[row])
    );

  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_egress_reset

    noc_reset_sync u_egress_reset (
      .clk(noc_clk),
      .rst_in_n(noc_rst_sync_n),
      .test_mode,
      .rst_out_n(egress_rst_n[channel])
    );

    noc_gate_sync u_east_gate (
      .clk(noc_clk),
      .rst_pin_n(noc_rst_n),
      .rst_sync_n(noc_rst_sync_n),
      .test_mode,
      .gate_n(east_gate_n[channel])
    );

  end

  // registers
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        bridge_pready;
  logic        idle;
  logic [3:0]  granule;
  logic [3:0]  qos_high;
  logic [3:0]  qos_mid;
  logic [7:0]  age_limit;
  logic [3:0]  group_limit;

  noc_apb_bridge u_apb_bridge (
    .apb_clk,
    .apb_rst_n(apb_rst_sync_n),
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready(bridge_pready),
    .apb_pslverr,
    .noc_clk,
    .noc_rst_n(noc_rst_sync_n),
    .access_valid,
    .access_write,
    .access_addr,
    .access_wdata,
    .response_valid,
    .response_rdata,
    .response_error
  );

  assign apb_pready = bridge_pready & apb_rst_sync_n;

  noc_regs u_regs (
    .clk(noc_clk),
    .rst_n(noc_rst_sync_n),
    .access_valid,
    .access_write,
    .access_addr,
    .access_wdata,
    .response_valid,
    .response_rdata,
    .response_error,
    .idle,
    .granule,
    .qos_high,
    .qos_mid,
    .age_limit,
    .group_limit
  );

  // Every valid and ready pin is gated by its row's or channel's gate synchronizer, which the reset pin clears
  // without a clock edge, so no transfer completes on the edges between a reset pin falling and the unit flops
  // clearing.

  // west pins, index = port
  logic [3:0]          s_awvalid;
  logic [3:0]          s_awready;
  logic [3:0][5:0]     s_awid;
  logic [3:0][39:0]    s_awaddr;
  logic [3:0][3:0]     s_awlen;
  logic [3:0][3:0]     s_awqos;
  logic [3:0]          s_wvalid;
  logic [3:0]          s_wready;
  logic [3:0][127:0]   s_wdata;
  logic [3:0][15:0]    s_wstrb;
  logic [3:0]          s_wlast;
  logic [3:0]          s_bvalid;
  logic [3:0]          s_bready;
  logic [3:0][5:0]     s_bid;
  logic [3:0][1:0]     s_bresp;
  logic [3:0]          s_arvalid;
  logic [3:0]          s_arready;
  logic [3:0][5:0]     s_arid;
  logic [3:0][39:0]    s_araddr;
  logic [3:0][3:0]     s_arlen;
  logic [3:0][3:0]     s_arqos;
  logic [3:0]          s_rvalid;
  logic [3:0]          s_rready;
  logic [3:0][5:0]     s_rid;
  logic [3:0][127:0]   s_rdata;
  logic [3:0][1:0]     s_rresp;
  logic [3:0]          s_rlast;

  assign s_awvalid = {s3_awvalid, s2_awvalid, s1_awvalid, s0_awvalid};
  assign {s3_awready, s2_awready, s1_awready, s0_awready} = s_awready & west_gate_n;
  assign s_awid = {s3_awid, s2_awid, s1_awid, s0_awid};
  assign s_awaddr = {s3_awaddr, s2_awaddr, s1_awaddr, s0_awaddr};
  assign s_awlen = {s3_awlen, s2_awlen, s1_awlen, s0_awlen};
  assign s_awqos = {s3_awqos, s2_awqos, s1_awqos, s0_awqos};
  assign s_wvalid = {s3_wvalid, s2_wvalid, s1_wvalid, s0_wvalid};
  assign {s3_wready, s2_wready, s1_wready, s0_wready} = s_wready & west_gate_n;
  assign s_wdata = {s3_wdata, s2_wdata, s1_wdata, s0_wdata};
  assign s_wstrb = {s3_wstrb, s2_wstrb, s1_wstrb, s0_wstrb};
  assign s_wlast = {s3_wlast, s2_wlast, s1_wlast, s0_wlast};
  assign {s3_bvalid, s2_bvalid, s1_bvalid, s0_bvalid} = s_bvalid & west_gate_n;
  assign s_bready = {s3_bready, s2_bready, s1_bready, s0_bready};
  assign {s3_bid, s2_bid, s1_bid, s0_bid} = s_bid;
  assign {s3_bresp, s2_bresp, s1_bresp, s0_bresp} = s_bresp;
  assign s_arvalid = {s3_arvalid, s2_arvalid, s1_arvalid, s0_arvalid};
  assign {s3_arready, s2_arready, s1_arready, s0_arready} = s_arready & west_gate_n;
  assign s_arid = {s3_arid, s2_arid, s1_arid, s0_arid};
  assign s_araddr = {s3_araddr, s2_araddr, s1_araddr, s0_araddr};
  assign s_arlen = {s3_arlen, s2_arlen, s1_arlen, s0_arlen};
  assign s_arqos = {s3_arqos, s2_arqos, s1_arqos, s0_arqos};
  assign {s3_rvalid, s2_rvalid, s1_rvalid, s0_rvalid} = s_rvalid & west_gate_n;
  assign s_rready = {s3_rready, s2_rready, s1_rready, s0_rready};
  assign {s3_rid, s2_rid, s1_rid, s0_rid} = s_rid;
  assign {s3_rdata, s2_rdata, s1_rdata, s0_rdata} = s_rdata;
  assign {s3_rresp, s2_rresp, s1_rresp, s0_rresp} = s_rresp;
  assign {s3_rlast, s2_rlast, s1_rlast, s0_rlast} = s_rlast;

  // east pins, index = channel
  logic [1:0]          m_awvalid;
  logic [1:0]          m_awready;
  logic [1:0][6:0]     m_awid;
  logic [1:0][39:0]    m_awaddr;
  logic [1:0][1:0]     m_awlen;
  logic [1:0][3:0]     m_awqos;
  logic [1:0]          m_wvalid;
  logic [1:0]          m_wready;
  logic [1:0][127:0]   m_wdata;
  logic [1:0][15:0]    m_wstrb;
  logic [1:0]          m_wlast;
  logic [1:0]          m_bvalid;
  logic [1:0]          m_bready;
  logic [1:0][6:0]     m_bid;
  logic [1:0][1:0]     m_bresp;
  logic [1:0]          m_arvalid;
  logic [1:0]          m_arready;
  logic [1:0][6:0]     m_arid;
  logic [1:0][39:0]    m_araddr;
  logic [1:0][1:0]     m_arlen;
  logic [1:0][3:0]     m_arqos;
  logic [1:0]          m_rvalid;
  logic [1:0]          m_rready;
  logic [1:0][6:0]     m_rid;
  logic [1:0][127:0]   m_rdata;
  logic [1:0][1:0]     m_rresp;
  logic [1:0]          m_rlast;

  assign {m1_awvalid, m0_awvalid} = m_awvalid & east_gate_n;
  assign m_awready = {m1_awready, m0_awready};
  assign {m1_awid, m0_awid} = m_awid;
  assign {m1_awaddr, m0_awaddr} = m_awaddr;
  assign {m1_awlen, m0_awlen} = m_awlen;
  assign {m1_awqos, m0_awqos} = m_awqos;
  assign {m1_wvalid, m0_wvalid} = m_wvalid & east_gate_n;
  assign m_wready = {m1_wready, m0_wready};
  assign {m1_wdata, m0_wdata} = m_wdata;
  assign {m1_wstrb, m0_wstrb} = m_wstrb;
  assign {m1_wlast, m0_wlast} = m_wlast;
  assign m_bvalid = {m1_bvalid, m0_bvalid};
  assign {m1_bready, m0_bready} = m_bready & east_gate_n;
  assign m_bid = {m1_bid, m0_bid};
  assign m_bresp = {m1_bresp, m0_bresp};
  assign {m1_arvalid, m0_arvalid} = m_arvalid & east_gate_n;
  assign m_arready = {m1_arready, m0_arready};
  assign {m1_arid, m0_arid} = m_arid;
  assign {m1_araddr, m0_araddr} = m_araddr;
  assign {m1_arlen, m0_arlen} = m_arlen;
  assign {m1_arqos, m0_arqos} = m_arqos;
  assign m_rvalid = {m1_rvalid, m0_rvalid};
  assign {m1_rready, m0_rready} = m_rready & east_gate_n;
  assign m_rid = {m1_rid, m0_rid};
  assign m_rdata = {m1_rdata, m0_rdata};
  assign m_rresp = {m1_rresp, m0_rresp};
  assign m_rlast = {m1_rlast, m0_rlast};

  // port rows
  logic [3:0]                rd_alloc_valid;
  logic [3:0]                rd_alloc_ready;
  logic [3:0][4:0]           rd_alloc_slot;
  logic [3:0][5:0]           rd_alloc_id;
  logic [3:0][1:0]           rd_alloc_len;
  logic [3:0]                rd_alloc_last;
  logic [3:0]                rd_slot_done_valid;
  logic [3:0][4:0]           rd_slot_done_slot;
  logic [3:0]                wr_alloc_valid;
  logic [3:0]                wr_alloc_ready;
  logic [3:0][4:0]           wr_alloc_tag;
  logic [3:0][5:0]           wr_alloc_id;
  logic [3:0]                wr_alloc_last;
  logic [3:0]                wr_tag_done_valid;
  logic [3:0][4:0]           wr_tag_done_tag;
  logic [3:0][1:0]           port_hdr_valid;
  logic [3:0][1:0]           port_hdr_ready;
  header_flit_t [3:0][1:0]   port_hdr_flit;
  logic [3:0][1:0]           port_data_valid;
  logic [3:0][1:0]           port_data_ready;
  data_flit_t [3:0][1:0]     port_data_flit;
  credit_t [3:0][1:0]        port_credit;
  logic [3:0][1:0]           reorder_rdata_valid;
  logic [3:0][1:0]           reorder_rdata_ready;
  rdata_flit_t [3:0][1:0]    reorder_rdata_flit;
  logic [3:0][1:0]           reorder_bresp_valid;
  logic [3:0][1:0]           reorder_bresp_ready;
  bresp_flit_t [3:0][1:0]    reorder_bresp_flit;
  logic [3:0]                port_idle;
  logic [3:0]                reorder_idle;

  // links between an outer and a middle row, index = half, channel
  logic [1:0][1:0]           link_hdr_valid;
  logic [1:0][1:0]           link_hdr_ready;
  header_flit_t [1:0][1:0]   link_hdr_flit;
  logic [1:0][1:0]           link_data_valid;
  logic [1:0][1:0]           link_data_ready;
  data_flit_t [1:0][1:0]     link_data_flit;
  logic [1:0][1:0]           link_rdata_valid;
  logic [1:0][1:0]           link_rdata_ready;
  rdata_flit_t [1:0][1:0]    link_rdata_flit;
  logic [1:0][1:0]           link_bresp_valid;
  logic [1:0][1:0]           link_bresp_ready;
  bresp_flit_t [1:0][1:0]    link_bresp_flit;
  credit_t [1:0][1:0]        link_credit;

  // link between the middle rows, index = sending half, then port[0] for responses and credits
  logic [1:0]                cross_hdr_valid;
  logic [1:0]                cross_hdr_ready;
  header_flit_t [1:0]        cross_hdr_flit;
  logic [1:0]                cross_data_valid;
  logic [1:0]                cross_data_ready;
  data_flit_t [1:0]          cross_data_flit;
  logic [1:0][1:0]           cross_rdata_valid;
  logic [1:0][1:0]           cross_rdata_ready;
  rdata_flit_t [1:0][1:0]    cross_rdata_flit;
  logic [1:0][1:0]           cross_bresp_valid;
  logic [1:0][1:0]           cross_bresp_ready;
  bresp_flit_t [1:0][1:0]    cross_bresp_flit;
  credit_t [1:0][1:0]        cross_credit;

  // egresses, request index = lane, response index = port
  logic [1:0][2:0]           egress_hdr_valid;
  logic [1:0][2:0]           egress_hdr_ready;
  header_flit_t [1:0][2:0]   egress_hdr_flit;
  logic [1:0][2:0]           egress_data_valid;
  logic [1:0][2:0]           egress_data_ready;
  data_flit_t [1:0][2:0]     egress_data_flit;
  logic [1:0][3:0]           egress_rdata_valid;
  logic [1:0][3:0]           egress_rdata_ready;
  rdata_flit_t [1:0][3:0]    egress_rdata_flit;
  logic [1:0][3:0]           egress_bresp_valid;
  logic [1:0][3:0]           egress_bresp_ready;
  bresp_flit_t [1:0][3:0]    egress_bresp_flit;
  credit_t [1:0][3:0]        egress_credit;
  logic [1:0]                egress_idle;

  for (genvar row = 0; row < 4; row++) begin : g_row

    noc_port #(.PORT(row)) u_port (
      .clk(noc_clk),
      .rst_n(port_rst_n[row]),
      .granule,
      .aw_valid(s_awvalid[row]),
      .aw_ready(s_awready[row]),
      .aw_id(s_awid[row]),
      .aw_addr(s_awaddr[row]),
      .aw_len(s_awlen[row]),
      .aw_qos(s_awqos[row]),
      .w_valid(s_wvalid[row]),
      .w_ready(s_wready[row]),
      .w_data(s_wdata[row]),
      .w_strb(s_wstrb[row]),
      .w_last(s_wlast[row]),
      .ar_valid(s_arvalid[row]),
      .ar_ready(s_arready[row]),
      .ar_id(s_arid[row]),
      .ar_addr(s_araddr[row]),
      .ar_len(s_arlen[row]),
      .ar_qos(s_arqos[row]),
      .rd_alloc_valid(rd_alloc_valid[row]),
      .rd_alloc_ready(rd_alloc_ready[row]),
      .rd_alloc_slot(rd_alloc_slot[row]),
      .rd_alloc_id(rd_alloc_id[row]),
      .rd_alloc_len(rd_alloc_len[row]),
      .rd_alloc_last(rd_alloc_last[row]),
      .rd_slot_done_valid(rd_slot_done_valid[row]),
      .rd_slot_done_slot(rd_slot_done_slot[row]),
      .wr_alloc_valid(wr_alloc_valid[row]),
      .wr_alloc_ready(wr_alloc_ready[row]),
      .wr_alloc_tag(wr_alloc_tag[row]),
      .wr_alloc_id(wr_alloc_id[row]),
      .wr_alloc_last(wr_alloc_last[row]),
      .wr_tag_done_valid(wr_tag_done_valid[row]),
      .wr_tag_done_tag(wr_tag_done_tag[row]),
      .hdr_valid(port_hdr_valid[row]),
      .hdr_ready(port_hdr_ready[row]),
      .hdr_flit(port_hdr_flit[row]),
      .data_valid(port_data_valid[row]),
      .data_ready(port_data_ready[row]),
      .data_flit(port_data_flit[row]),
      .credit(port_credit[row]),
      .idle(port_idle[row])
    );

    noc_reorder #(.PORT(row)) u_reorder (
      .clk(noc_clk),
      .rst_n(reorder_rst_n[row]),
      .scan_en,
      .rd_alloc_valid(rd_alloc_valid[row]),
      .rd_alloc_ready(rd_alloc_ready[row]),
      .rd_alloc_slot(rd_alloc_slot[row]),
      .rd_alloc_id(rd_alloc_id[row]),
      .rd_alloc_len(rd_alloc_len[row]),
      .rd_alloc_last(rd_alloc_last[row]),
      .rd_slot_done_valid(rd_slot_done_valid[row]),
      .rd_slot_done_slot(rd_slot_done_slot[row]),
      .wr_alloc_valid(wr_alloc_valid[row]),
      .wr_alloc_ready(wr_alloc_ready[row]),
      .wr_alloc_tag(wr_alloc_tag[row]),
      .wr_alloc_id(wr_alloc_id[row]),
      .wr_alloc_last(wr_alloc_last[row]),
      .wr_tag_done_valid(wr_tag_done_valid[row]),
      .wr_tag_done_tag(wr_tag_done_tag[row]),
      .rdata_valid(reorder_rdata_valid[row]),
      .rdata_ready(reorder_rdata_ready[row]),
      .rdata_flit(reorder_rdata_flit[row]),
      .bresp_valid(reorder_bresp_valid[row]),
      .bresp_ready(reorder_bresp_ready[row]),
      .bresp_flit(reorder_bresp_flit[row]),
      .r_valid(s_rvalid[row]),
      .r_ready(s_rready[row]),
      .r_id(s_rid[row]),
      .r_data(s_rdata[row]),
      .r_resp(s_rresp[row]),
      .r_last(s_rlast[row]),
      .b_valid(s_bvalid[row]),
      .b_ready(s_bready[row]),
      .b_id(s_bid[row]),
      .b_resp(s_bresp[row]),
      .idle(reorder_idle[row])
    );

    // The outer rows (0 and 3) reach the egresses only through their middle row, and the middle rows (1 and 2)
    // hold the egresses and the link across the middle. Ports of the other kind of row are tied off.
    /* verilator lint_off PINCONNECTEMPTY */
    if (row == 0 || row == 3) begin : g_outer

      noc_switch #(.ROW(row)) u_switch (
        .clk(noc_clk),
        .rst_n(switch_rst_n[row]),
        .port_hdr_valid(port_hdr_valid[row]),
        .port_hdr_ready(port_hdr_ready[row]),
        .port_hdr_flit(port_hdr_flit[row]),
        .port_data_valid(port_data_valid[row]),
        .port_data_ready(port_data_ready[row]),
        .port_data_flit(port_data_flit[row]),
        .port_credit(port_credit[row]),
        .reorder_rdata_valid(reorder_rdata_valid[row]),
        .reorder_rdata_ready(reorder_rdata_ready[row]),
        .reorder_rdata_flit(reorder_rdata_flit[row]),
        .reorder_bresp_valid(reorder_bresp_valid[row]),
        .reorder_bresp_ready(reorder_bresp_ready[row]),
        .reorder_bresp_flit(reorder_bresp_flit[row]),
        .egress_hdr_valid(),
        .egress_hdr_ready('0),
        .egress_hdr_flit(),
        .egress_data_valid(),
        .egress_data_ready('0),
        .egress_data_flit(),
        .egress_rdata_valid('0),
        .egress_rdata_ready(),
        .egress_rdata_flit('0),
        .egress_bresp_valid('0),
        .egress_bresp_ready(),
        .egress_bresp_flit('0),
        .egress_credit('0),
        .middle_hdr_valid(link_hdr_valid[row / 2]),
        .middle_hdr_ready(link_hdr_ready[row / 2]),
        .middle_hdr_flit(link_hdr_flit[row / 2]),
        .middle_data_valid(link_data_valid[row / 2]),
        .middle_data_ready(link_data_ready[row / 2]),
        .middle_data_flit(link_data_flit[row / 2]),
        .middle_rdata_valid(link_rdata_valid[row / 2]),
        .middle_rdata_ready(link_rdata_ready[row / 2]),
        .middle_rdata_flit(link_rdata_flit[row / 2]),
        .middle_bresp_valid(link_bresp_valid[row / 2]),
        .middle_bresp_ready(link_bresp_ready[row / 2]),
        .middle_bresp_flit(link_bresp_flit[row / 2]),
        .middle_credit(link_credit[row / 2]),
        .outer_hdr_valid('0),
        .outer_hdr_ready(),
        .outer_hdr_flit('0),
        .outer_data_valid('0),
        .outer_data_ready(),
        .outer_data_flit('0),
        .outer_rdata_valid(),
        .outer_rdata_ready('0),
        .outer_rdata_flit(),
        .outer_bresp_valid(),
        .outer_bresp_ready('0),
        .outer_bresp_flit(),
        .outer_credit(),
        .cross_out_hdr_valid(),
        .cross_out_hdr_ready(1'b0),
        .cross_out_hdr_flit(),
        .cross_out_data_valid(),
        .cross_out_data_ready(1'b0),
        .cross_out_data_flit(),
        .cross_out_rdata_valid(),
        .cross_out_rdata_ready('0),
        .cross_out_rdata_flit(),
        .cross_out_bresp_valid(),
        .cross_out_bresp_ready('0),
        .cross_out_bresp_flit(),
        .cross_out_credit(),
        .cross_in_hdr_valid(1'b0),
        .cross_in_hdr_ready(),
        .cross_in_hdr_flit('0),
        .cross_in_data_valid(1'b0),
        .cross_in_data_ready(),
        .cross_in_data_flit('0),
        .cross_in_rdata_valid('0),
        .cross_in_rdata_ready(),
        .cross_in_rdata_flit('0),
        .cross_in_bresp_valid('0),
        .cross_in_bresp_ready(),
        .cross_in_bresp_flit('0),
        .cross_in_credit('0)
      );

    end else begin : g_middle

      localparam int HALF = row - 1;

      noc_switch #(.ROW(row)) u_switch (
        .clk(noc_clk),
        .rst_n(switch_rst_n[row]),
        .port_hdr_valid(port_hdr_valid[row]),
        .port_hdr_ready(port_hdr_ready[row]),
        .port_hdr_flit(port_hdr_flit[row]),
        .port_data_valid(port_data_valid[row]),
        .port_data_ready(port_data_ready[row]),
        .port_data_flit(port_data_flit[row]),
        .port_credit(port_credit[row]),
        .reorder_rdata_valid(reorder_rdata_valid[row]),
        .reorder_rdata_ready(reorder_rdata_ready[row]),
        .reorder_rdata_flit(reorder_rdata_flit[row]),
        .reorder_bresp_valid(reorder_bresp_valid[row]),
        .reorder_bresp_ready(reorder_bresp_ready[row]),
        .reorder_bresp_flit(reorder_bresp_flit[row]),
        .egress_hdr_valid(egress_hdr_valid[HALF]),
        .egress_hdr_ready(egress_hdr_ready[HALF]),
        .egress_hdr_flit(egress_hdr_flit[HALF]),
        .egress_data_valid(egress_data_valid[HALF]),
        .egress_data_ready(egress_data_ready[HALF]),
        .egress_data_flit(egress_data_flit[HALF]),
        .egress_rdata_valid(egress_rdata_valid[HALF]),
        .egress_rdata_ready(egress_rdata_ready[HALF]),
        .egress_rdata_flit(egress_rdata_flit[HALF]),
        .egress_bresp_valid(egress_bresp_valid[HALF]),
        .egress_bresp_ready(egress_bresp_ready[HALF]),
        .egress_bresp_flit(egress_bresp_flit[HALF]),
        .egress_credit(egress_credit[HALF]),
        .middle_hdr_valid(),
        .middle_hdr_ready('0),
        .middle_hdr_flit(),
        .middle_data_valid(),
        .middle_data_ready('0),
        .middle_data_flit(),
        .middle_rdata_valid('0),
        .middle_rdata_ready(),
        .middle_rdata_flit('0),
        .middle_bresp_valid('0),
        .middle_bresp_ready(),
        .middle_bresp_flit('0),
        .middle_credit('0),
        .outer_hdr_valid(link_hdr_valid[HALF]),
        .outer_hdr_ready(link_hdr_ready[HALF]),
        .outer_hdr_flit(link_hdr_flit[HALF]),
        .outer_data_valid(link_data_valid[HALF]),
        .outer_data_ready(link_data_ready[HALF]),
        .outer_data_flit(link_data_flit[HALF]),
        .outer_rdata_valid(link_rdata_valid[HALF]),
        .outer_rdata_ready(link_rdata_ready[HALF]),
        .outer_rdata_flit(link_rdata_flit[HALF]),
        .outer_bresp_valid(link_bresp_valid[HALF]),
        .outer_bresp_ready(link_bresp_ready[HALF]),
        .outer_bresp_flit(link_bresp_flit[HALF]),
        .outer_credit(link_credit[HALF]),
        .cross_out_hdr_valid(cross_hdr_valid[HALF]),
        .cross_out_hdr_ready(cross_hdr_ready[HALF]),
        .cross_out_hdr_flit(cross_hdr_flit[HALF]),
        .cross_out_data_valid(cross_data_valid[HALF]),
        .cross_out_data_ready(cross_data_ready[HALF]),
        .cross_out_data_flit(cross_data_flit[HALF]),
        .cross_out_rdata_valid(cross_rdata_valid[HALF]),
        .cross_out_rdata_ready(cross_rdata_ready[HALF]),
        .cross_out_rdata_flit(cross_rdata_flit[HALF]),
        .cross_out_bresp_valid(cross_bresp_valid[HALF]),
        .cross_out_bresp_ready(cross_bresp_ready[HALF]),
        .cross_out_bresp_flit(cross_bresp_flit[HALF]),
        .cross_out_credit(cross_credit[HALF]),
        .cross_in_hdr_valid(cross_hdr_valid[1 - HALF]),
        .cross_in_hdr_ready(cross_hdr_ready[1 - HALF]),
        .cross_in_hdr_flit(cross_hdr_flit[1 - HALF]),
        .cross_in_data_valid(cross_data_valid[1 - HALF]),
        .cross_in_data_ready(cross_data_ready[1 - HALF]),
        .cross_in_data_flit(cross_data_flit[1 - HALF]),
        .cross_in_rdata_valid(cross_rdata_valid[1 - HALF]),
        .cross_in_rdata_ready(cross_rdata_ready[1 - HALF]),
        .cross_in_rdata_flit(cross_rdata_flit[1 - HALF]),
        .cross_in_bresp_valid(cross_bresp_valid[1 - HALF]),
        .cross_in_bresp_ready(cross_bresp_ready[1 - HALF]),
        .cross_in_bresp_flit(cross_bresp_flit[1 - HALF]),
        .cross_in_credit(cross_credit[1 - HALF])
      );

    end
    /* verilator lint_on PINCONNECTEMPTY */

  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_egress

    noc_egress #(.CHANNEL(channel)) u_egress (
      .clk(noc_clk),
      .rst_n(egress_rst_n[channel]),
      .scan_en,
      .qos_high,
      .qos_mid,
      .age_limit,
      .group_limit,
      .hdr_valid(egress_hdr_valid[channel]),
      .hdr_ready(egress_hdr_ready[channel]),
      .hdr_flit(egress_hdr_flit[channel]),
      .data_valid(egress_data_valid[channel]),
      .data_ready(egress_data_ready[channel]),
      .data_flit(egress_data_flit[channel]),
      .rdata_valid(egress_rdata_valid[channel]),
      .rdata_ready(egress_rdata_ready[channel]),
      .rdata_flit(egress_rdata_flit[channel]),
      .bresp_valid(egress_bresp_valid[channel]),
      .bresp_ready(egress_bresp_ready[channel]),
      .bresp_flit(egress_bresp_flit[channel]),
      .credit(egress_credit[channel]),
      .aw_valid(m_awvalid[channel]),
      .aw_ready(m_awready[channel]),
      .aw_id(m_awid[channel]),
      .aw_addr(m_awaddr[channel]),
      .aw_len(m_awlen[channel]),
      .aw_qos(m_awqos[channel]),
      .w_valid(m_wvalid[channel]),
      .w_ready(m_wready[channel]),
      .w_data(m_wdata[channel]),
      .w_strb(m_wstrb[channel]),
      .w_last(m_wlast[channel]),
      .b_valid(m_bvalid[channel]),
      .b_ready(m_bready[channel]),
      .b_id(m_bid[channel]),
      .b_resp(m_bresp[channel]),
      .ar_valid(m_arvalid[channel]),
      .ar_ready(m_arready[channel]),
      .ar_id(m_arid[channel]),
      .ar_addr(m_araddr[channel]),
      .ar_len(m_arlen[channel]),
      .ar_qos(m_arqos[channel]),
      .r_valid(m_rvalid[channel]),
      .r_ready(m_rready[channel]),
      .r_id(m_rid[channel]),
      .r_data(m_rdata[channel]),
      .r_resp(m_rresp[channel]),
      .r_last(m_rlast[channel]),
      .idle(egress_idle[channel])
    );

  end

  // idle is registered because the units lie across the whole die from the registers
  always_ff @(posedge noc_clk) begin
    if (!noc_rst_sync_n) begin
      idle <= 1'b1;
    end else begin
      idle <= &{port_idle, reorder_idle, egress_idle};
    end
  end

endmodule
