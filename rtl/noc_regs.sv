module noc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        response_valid,
  output logic [31:0] response_rdata,
  output logic        response_error,
  input  logic        idle,
  output logic [3:0]  granule,
  output logic [3:0]  qos_high,
  output logic [3:0]  qos_mid,
  output logic [7:0]  age_limit,
  output logic [3:0]  group_limit
);

  // word offsets
  localparam logic [11:2] GRANULE_OFFSET = 10'h000;
  localparam logic [11:2] QOS_HIGH_OFFSET = 10'h001;
  localparam logic [11:2] QOS_MID_OFFSET = 10'h002;
  localparam logic [11:2] AGE_LIMIT_OFFSET = 10'h003;
  localparam logic [11:2] GROUP_LIMIT_OFFSET = 10'h004;
  localparam logic [11:2] STATUS_OFFSET = 10'h005;

  logic        granule_hit;
  logic        qos_high_hit;
  logic        qos_mid_hit;
  logic        age_limit_hit;
  logic        group_limit_hit;
  logic        status_hit;
  logic        regulator_hit;
  logic        granule_legal;
  logic        group_limit_legal;
  logic        error;
  logic        write_enable;
  logic [31:0] read_value;

  // decode
  assign granule_hit = access_addr == GRANULE_OFFSET;
  assign qos_high_hit = access_addr == QOS_HIGH_OFFSET;
  assign qos_mid_hit = access_addr == QOS_MID_OFFSET;
  assign age_limit_hit = access_addr == AGE_LIMIT_OFFSET;
  assign group_limit_hit = access_addr == GROUP_LIMIT_OFFSET;
  assign status_hit = access_addr == STATUS_OFFSET;
  assign regulator_hit = access_addr[11:6] == 6'h01;

  // the channel map may change only while nothing is in flight
  assign granule_legal = idle && access_wdata[3:0] >= 4'd6 && access_wdata[3:0] <= 4'd12;
  assign group_limit_legal = access_wdata[3:0] != 4'd0;

  always_comb begin
    read_value = '0;
    error = 1'b0;
    if (granule_hit) begin
      read_value[3:0] = granule;
      error = access_write && !granule_legal;
    end else if (qos_high_hit) begin
      read_value[3:0] = qos_high;
    end else if (qos_mid_hit) begin
      read_value[3:0] = qos_mid;
    end else if (age_limit_hit) begin
      read_value[7:0] = age_limit;
    end else if (group_limit_hit) begin
      read_value[3:0] = group_limit;
      error = access_write && !group_limit_legal;
    end else if (status_hit) begin
      read_value[0] = idle;
      error = access_write;
    end else if (!regulator_hit) begin
      error = 1'b1;
    end
    if (access_write || error) begin
      read_value = '0;
    end
  end

  assign write_enable = access_valid && access_write && !error;

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granule <= 4'd6;
      qos_high <= 4'd12;
      qos_mid <= 4'd4;
      age_limit <= 8'd64;
      group_limit <= 4'd8;
    end else if (write_enable) begin
      if (granule_hit) begin
        granule <= access_wdata[3:0];
      end
      if (qos_high_hit) begin
        qos_high <= access_wdata[3:0];
      end
      if (qos_mid_hit) begin
        qos_mid <= access_wdata[3:0];
      end
      if (age_limit_hit) begin
        age_limit <= access_wdata[7:0];
      end
      if (group_limit_hit) begin
        group_limit <= access_wdata[3:0];
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_rdata <= read_value;
      response_error <= error;
    end
  end

endmodule
