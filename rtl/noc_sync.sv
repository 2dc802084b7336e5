module noc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The second stage holds the inverted value. The kit's flops with an asynchronous reset have only a QN output,
  // so this maps to two flops wired QN to D with no inverter between them or after them.
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      second_stage_n <= ~RESET_VALUE;
    end else begin
      first_stage <= data_in;
      second_stage_n <= ~first_stage;
    end
  end

  assign data_out = ~second_stage_n;

endmodule
