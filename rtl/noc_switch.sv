module noc_switch
  import noc_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // own port and reorder unit, index = channel
  input  logic [1:0]         port_hdr_valid,
  output logic [1:0]         port_hdr_ready,
  input  header_flit_t [1:0] port_hdr_flit,
  input  logic [1:0]         port_data_valid,
  output logic [1:0]         port_data_ready,
  input  data_flit_t [1:0]   port_data_flit,
  output credit_t [1:0]      port_credit,
  output logic [1:0]         reorder_rdata_valid,
  input  logic [1:0]         reorder_rdata_ready,
  output rdata_flit_t [1:0]  reorder_rdata_flit,
  output logic [1:0]         reorder_bresp_valid,
  input  logic [1:0]         reorder_bresp_ready,
  output bresp_flit_t [1:0]  reorder_bresp_flit,

  // egress of this row (rows 1 and 2), request lane 0 = outer port, 1 = own port, 2 = cross link,
  // response index = port
  output logic [2:0]         egress_hdr_valid,
  input  logic [2:0]         egress_hdr_ready,
  output header_flit_t [2:0] egress_hdr_flit,
  output logic [2:0]         egress_data_valid,
  input  logic [2:0]         egress_data_ready,
  output data_flit_t [2:0]   egress_data_flit,
  input  logic [3:0]         egress_rdata_valid,
  output logic [3:0]         egress_rdata_ready,
  input  rdata_flit_t [3:0]  egress_rdata_flit,
  input  logic [3:0]         egress_bresp_valid,
  output logic [3:0]         egress_bresp_ready,
  input  bresp_flit_t [3:0]  egress_bresp_flit,
  input  credit_t [3:0]      egress_credit,

  // link to the middle row (rows 0 and 3), index = channel
  output logic [1:0]         middle_hdr_valid,
  input  logic [1:0]         middle_hdr_ready,
  output header_flit_t [1:0] middle_hdr_flit,
  output logic [1:0]         middle_data_valid,
  input  logic [1:0]         middle_data_ready,
  output data_flit_t [1:0]   middle_data_flit,
  input  logic [1:0]         middle_rdata_valid,
  output logic [1:0]         middle_rdata_ready,
  input  rdata_flit_t [1:0]  middle_rdata_flit,
  input  logic [1:0]         middle_bresp_valid,
  output logic [1:0]         middle_bresp_ready,
  input  bresp_flit_t [1:0]  middle_bresp_flit,
  input  credit_t [1:0]      middle_credit,

  // link to the outer row (rows 1 and 2), index = channel
  input  logic [1:0]         outer_hdr_valid,
  output logic [1:0]         outer_hdr_ready,
  input  header_flit_t [1:0] outer_hdr_flit,
  input  logic [1:0]         outer_data_valid,
  output logic [1:0]         outer_data_ready,
  input  data_flit_t [1:0]   outer_data_flit,
  output logic [1:0]         outer_rdata_valid,
  input  logic [1:0]         outer_rdata_ready,
  output rdata_flit_t [1:0]  outer_rdata_flit,
  output logic [1:0]         outer_bresp_valid,
  input  logic [1:0]         outer_bresp_ready,
  output bresp_flit_t [1:0]  outer_bresp_flit,
  output credit_t [1:0]      outer_credit,

  // link to the other middle row (rows 1 and 2), response and credit index = port[0]
  output logic               cross_out_hdr_valid,
  input  logic               cross_out_hdr_ready,
  output header_flit_t       cross_out_hdr_flit,
  output logic               cross_out_data_valid,
  input  logic               cross_out_data_ready,
  output data_flit_t         cross_out_data_flit,
  output logic [1:0]         cross_out_rdata_valid,
  input  logic [1:0]         cross_out_rdata_ready,
  output rdata_flit_t [1:0]  cross_out_rdata_flit,
  output logic [1:0]         cross_out_bresp_valid,
  input  logic [1:0]         cross_out_bresp_ready,
  output bresp_flit_t [1:0]  cross_out_bresp_flit,
  output credit_t [1:0]      cross_out_credit,
  input  logic               cross_in_hdr_valid,
  output logic               cross_in_hdr_ready,
  input  header_flit_t       cross_in_hdr_flit,
  input  logic               cross_in_data_valid,
  output logic               cross_in_data_ready,
  input  data_flit_t         cross_in_data_flit,
  input  logic [1:0]         cross_in_rdata_valid,
  output logic [1:0]         cross_in_rdata_ready,
  input  rdata_flit_t [1:0]  cross_in_rdata_flit,
  input  logic [1:0]         cross_in_bresp_valid,
  output logic [1:0]         cross_in_bresp_ready,
  input  bresp_flit_t [1:0]  cross_in_bresp_flit,
  input  credit_t [1:0]      cross_in_credit
);

  if (ROW == 0 || ROW == 3) begin : g_outer_row

    // Lanes leave this row from the port's own output registers and arrive from the middle row's registers, and
    // their receiving skids sit in the middle switch and the reorder unit, so every lane here is a plain wire.
    assign middle_hdr_valid = port_hdr_valid;
    assign middle_hdr_flit = port_hdr_flit;
    assign port_hdr_ready = middle_hdr_ready;
    assign middle_data_valid = port_data_valid;
    assign middle_data_flit = port_data_flit;
    assign port_data_ready = middle_data_ready;

    assign reorder_rdata_valid = middle_rdata_valid;
    assign reorder_rdata_flit = middle_rdata_flit;
    assign middle_rdata_ready = reorder_rdata_ready;
    assign reorder_bresp_valid = middle_bresp_valid;
    assign reorder_bresp_flit = middle_bresp_flit;
    assign middle_bresp_ready = reorder_bresp_ready;

    assign port_credit = middle_credit;

    // no egress, outer or cross link in this row
    assign {egress_hdr_valid, egress_hdr_flit, egress_data_valid, egress_data_flit} = '0;
    assign {egress_rdata_ready, egress_bresp_ready} = '0;
    assign {outer_hdr_ready, outer_data_ready} = '0;
    assign {outer_rdata_valid, outer_rdata_flit, outer_bresp_valid, outer_bresp_flit, outer_credit} = '0;
    assign {cross_out_hdr_valid, cross_out_hdr_flit, cross_out_data_valid, cross_out_data_flit} = '0;
    assign {cross_out_rdata_valid, cross_out_rdata_flit, cross_out_bresp_valid, cross_out_bresp_flit} = '0;
    assign cross_out_credit = '0;
    assign {cross_in_hdr_ready, cross_in_data_ready, cross_in_rdata_ready, cross_in_bresp_ready} = '0;

    // ports of the middle rows
    logic unused_inputs;
    assign unused_inputs = ^{clk, rst_n, egress_hdr_ready, egress_data_ready, egress_rdata_valid, egress_rdata_flit,
                             egress_bresp_valid, egress_bresp_flit, egress_credit,
                             outer_hdr_valid, outer_hdr_flit, outer_data_valid, outer_data_flit,
                             outer_rdata_ready, outer_bresp_ready,
                             cross_out_hdr_ready, cross_out_data_ready, cross_out_rdata_ready, cross_out_bresp_ready,
                             cross_in_hdr_valid, cross_in_hdr_flit, cross_in_data_valid, cross_in_data_flit,
                             cross_in_rdata_valid, cross_in_rdata_flit, cross_in_bresp_valid, cross_in_bresp_flit,
                             cross_in_credit};

  end else begin : g_middle_row

    localparam int NEAR = ROW == 1 ? 0 : 1;
    localparam int FAR = 1 - NEAR;
    localparam int OUTER = ROW == 1 ? 0 : 3;
    localparam logic [3:0] OTHER_HALF = ROW == 1 ? 4'b1100 : 4'b0011;

    // The lanes toward this row's channel go straight on to the egress, which registers them itself. A merge
    // here would put its grant and the wire on to the egress in one cycle.
    assign egress_hdr_valid = {cross_in_hdr_valid, port_hdr_valid[NEAR], outer_hdr_valid[NEAR]};
    assign egress_hdr_flit = {cross_in_hdr_flit, port_hdr_flit[NEAR], outer_hdr_flit[NEAR]};
    assign {cross_in_hdr_ready, port_hdr_ready[NEAR], outer_hdr_ready[NEAR]} = egress_hdr_ready;
    assign egress_data_valid = {cross_in_data_valid, port_data_valid[NEAR], outer_data_valid[NEAR]};
    assign egress_data_flit = {cross_in_data_flit, port_data_flit[NEAR], outer_data_flit[NEAR]};
    assign {cross_in_data_ready, port_data_ready[NEAR], outer_data_ready[NEAR]} = egress_data_ready;

    // input skids toward the far channel
    logic         from_own_hdr_valid, from_own_hdr_ready, from_own_data_valid, from_own_data_ready;
    header_flit_t from_own_hdr;
    data_flit_t   from_own_data;
    logic         from_outer_hdr_valid, from_outer_hdr_ready, from_outer_data_valid, from_outer_data_ready;
    header_flit_t from_outer_hdr;
    data_flit_t   from_outer_data;

    noc_skid #(.WIDTH(HEADER_W)) u_own_hdr (
      .clk, .rst_n,
      .in_valid(port_hdr_valid[FAR]), .in_ready(port_hdr_ready[FAR]), .in_data(port_hdr_flit[FAR]),
      .out_valid(from_own_hdr_valid), .out_ready(from_own_hdr_ready), .out_data(from_own_hdr)
    );
    noc_skid #(.WIDTH(DATA_FLIT_W)) u_own_data (
      .clk, .rst_n,
      .in_valid(port_data_valid[FAR]), .in_ready(port_data_ready[FAR]), .in_data(port_data_flit[FAR]),
      .out_valid(from_own_data_valid), .out_ready(from_own_data_ready), .out_data(from_own_data)
    );
    noc_skid #(.WIDTH(HEADER_W)) u_outer_hdr (
      .clk, .rst_n,
      .in_valid(outer_hdr_valid[FAR]), .in_ready(outer_hdr_ready[FAR]), .in_data(outer_hdr_flit[FAR]),
      .out_valid(from_outer_hdr_valid), .out_ready(from_outer_hdr_ready), .out_data(from_outer_hdr)
    );
    noc_skid #(.WIDTH(DATA_FLIT_W)) u_outer_data (
      .clk, .rst_n,
      .in_valid(outer_data_valid[FAR]), .in_ready(outer_data_ready[FAR]), .in_data(outer_data_flit[FAR]),
      .out_valid(from_outer_data_valid), .out_ready(from_outer_data_ready), .out_data(from_outer_data)
    );

    // merge toward the far channel, index 0 = outer port, 1 = own port
    logic [1:0]   far_hdr_grant, far_data_grant;
    logic         far_hdr_valid, far_hdr_ready, far_data_valid, far_data_ready;
    header_flit_t far_hdr;
    data_flit_t   far_data;

    noc_rr_arbiter #(.N(2)) u_far_hdr_arbiter (
      .clk, .rst_n,
      .request({from_own_hdr_valid, from_outer_hdr_valid}),
      .advance(far_hdr_ready),
      .grant(far_hdr_grant)
    );
    assign far_hdr_valid = from_own_hdr_valid || from_outer_hdr_valid;
    assign far_hdr = far_hdr_grant[1] ? from_own_hdr : from_outer_hdr;
    assign from_outer_hdr_ready = far_hdr_grant[0] && far_hdr_ready;
    assign from_own_hdr_ready = far_hdr_grant[1] && far_hdr_ready;

    noc_rr_arbiter #(.N(2)) u_far_data_arbiter (
      .clk, .rst_n,
      .request({from_own_data_valid, from_outer_data_valid}),
      .advance(far_data_ready),
      .grant(far_data_grant)
    );
    assign far_data_valid = from_own_data_valid || from_outer_data_valid;
    assign far_data = far_data_grant[1] ? from_own_data : from_outer_data;
    assign from_outer_data_ready = far_data_grant[0] && far_data_ready;
    assign from_own_data_ready = far_data_grant[1] && far_data_ready;

    noc_pipe #(.WIDTH(HEADER_W)) u_far_hdr (
      .clk, .rst_n,
      .in_valid(far_hdr_valid), .in_ready(far_hdr_ready), .in_data(far_hdr),
      .out_valid(cross_out_hdr_valid), .out_ready(cross_out_hdr_ready), .out_data(cross_out_hdr_flit)
    );
    noc_pipe #(.WIDTH(DATA_FLIT_W)) u_far_data (
      .clk, .rst_n,
      .in_valid(far_data_valid), .in_ready(far_data_ready), .in_data(far_data),
      .out_valid(cross_out_data_valid), .out_ready(cross_out_data_ready), .out_data(cross_out_data_flit)
    );

    // responses from this row's egress
    assign reorder_rdata_valid[NEAR] = egress_rdata_valid[ROW];
    assign reorder_rdata_flit[NEAR] = egress_rdata_flit[ROW];
    assign egress_rdata_ready[ROW] = reorder_rdata_ready[NEAR];
    assign reorder_bresp_valid[NEAR] = egress_bresp_valid[ROW];
    assign reorder_bresp_flit[NEAR] = egress_bresp_flit[ROW];
    assign egress_bresp_ready[ROW] = reorder_bresp_ready[NEAR];

    assign outer_rdata_valid[NEAR] = egress_rdata_valid[OUTER];
    assign outer_rdata_flit[NEAR] = egress_rdata_flit[OUTER];
    assign egress_rdata_ready[OUTER] = outer_rdata_ready[NEAR];
    assign outer_bresp_valid[NEAR] = egress_bresp_valid[OUTER];
    assign outer_bresp_flit[NEAR] = egress_bresp_flit[OUTER];
    assign egress_bresp_ready[OUTER] = outer_bresp_ready[NEAR];

    for (genvar p = 0; p < 4; p++) begin : g_cross_response
      if (OTHER_HALF[p]) begin : g_other_half
        assign cross_out_rdata_valid[p % 2] = egress_rdata_valid[p];
        assign cross_out_rdata_flit[p % 2] = egress_rdata_flit[p];
        assign egress_rdata_ready[p] = cross_out_rdata_ready[p % 2];
        assign cross_out_bresp_valid[p % 2] = egress_bresp_valid[p];
        assign cross_out_bresp_flit[p % 2] = egress_bresp_flit[p];
        assign egress_bresp_ready[p] = cross_out_bresp_ready[p % 2];
        assign cross_out_credit[p % 2] = egress_credit[p];
      end
    end

    // responses from the other egress
    assign reorder_rdata_valid[FAR] = cross_in_rdata_valid[ROW % 2];
    assign reorder_rdata_flit[FAR] = cross_in_rdata_flit[ROW % 2];
    assign cross_in_rdata_ready[ROW % 2] = reorder_rdata_ready[FAR];
    assign reorder_bresp_valid[FAR] = cross_in_bresp_valid[ROW % 2];
    assign reorder_bresp_flit[FAR] = cross_in_bresp_flit[ROW % 2];
    assign cross_in_bresp_ready[ROW % 2] = reorder_bresp_ready[FAR];

    logic        pass_rdata_valid, pass_rdata_ready, pass_bresp_valid, pass_bresp_ready;
    rdata_flit_t pass_rdata;
    bresp_flit_t pass_bresp;

    noc_skid #(.WIDTH(RDATA_W)) u_pass_rdata_skid (
      .clk, .rst_n,
      .in_valid(cross_in_rdata_valid[OUTER % 2]), .in_ready(cross_in_rdata_ready[OUTER % 2]),
      .in_data(cross_in_rdata_flit[OUTER % 2]),
      .out_valid(pass_rdata_valid), .out_ready(pass_rdata_ready), .out_data(pass_rdata)
    );
    noc_pipe #(.WIDTH(RDATA_W)) u_pass_rdata_pipe (
      .clk, .rst_n,
      .in_valid(pass_rdata_valid), .in_ready(pass_rdata_ready), .in_data(pass_rdata),
      .out_valid(outer_rdata_valid[FAR]), .out_ready(outer_rdata_ready[FAR]), .out_data(outer_rdata_flit[FAR])
    );
    noc_skid #(.WIDTH(BRESP_W)) u_pass_bresp_skid (
      .clk, .rst_n,
      .in_valid(cross_in_bresp_valid[OUTER % 2]), .in_ready(cross_in_bresp_ready[OUTER % 2]),
      .in_data(cross_in_bresp_flit[OUTER % 2]),
      .out_valid(pass_bresp_valid), .out_ready(pass_bresp_ready), .out_data(pass_bresp)
    );
    noc_pipe #(.WIDTH(BRESP_W)) u_pass_bresp_pipe (
      .clk, .rst_n,
      .in_valid(pass_bresp_valid), .in_ready(pass_bresp_ready), .in_data(pass_bresp),
      .out_valid(outer_bresp_valid[FAR]), .out_ready(outer_bresp_ready[FAR]), .out_data(outer_bresp_flit[FAR])
    );

    // credits, registered again on the way to the outer row
    credit_t pass_credit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_credit <= '0;
      end else begin
        pass_credit <= cross_in_credit[OUTER % 2];
      end
    end

    assign port_credit[NEAR] = egress_credit[ROW];
    assign port_credit[FAR] = cross_in_credit[ROW % 2];
    assign outer_credit[NEAR] = egress_credit[OUTER];
    assign outer_credit[FAR] = pass_credit;

    // no link to the middle row from here
    assign {middle_hdr_valid, middle_hdr_flit, middle_data_valid, middle_data_flit} = '0;
    assign {middle_rdata_ready, middle_bresp_ready} = '0;

    // ports of the outer rows
    logic unused_inputs;
    assign unused_inputs = ^{middle_hdr_ready, middle_data_ready, middle_rdata_valid, middle_rdata_flit,
                             middle_bresp_valid, middle_bresp_flit, middle_credit};

  end

endmodule
