module noc_tb_monitor
  import noc_tb_pkg::*;
#(
  parameter string SIDE = "s",
  parameter int INDEX = 0,
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  bit               waiting = 0;
  logic [WIDTH-1:0] held = '0;
  int               transfers = 0;

  // a valid offered and not taken stays, with its payload
  always @(posedge clk) begin
    if (!enable) begin
      waiting = 1'b0;
    end else begin
      if (waiting && !valid)
        fail($sformatf("%s%0d_%s valid withdrawn before ready", SIDE, INDEX, NAME));
      else if (waiting && payload != held)
        fail($sformatf("%s%0d_%s payload changed while waiting for ready", SIDE, INDEX, NAME));
      if (valid && ready)
        transfers++;
      waiting = valid && !ready;
      held = payload;
    end
  end

endmodule
