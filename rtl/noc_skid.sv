module noc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             held;
  logic [WIDTH-1:0] held_data;

  // pass through when empty, ready comes from a flop
  assign out_valid = held | in_valid;
  assign out_data = held ? held_data : in_data;
  assign in_ready = ~held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (held) begin
      if (out_ready) begin
        held <= 1'b0;
      end
    end else if (in_valid && !out_ready) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!held && in_valid && !out_ready) begin
      held_data <= in_data;
    end
  end

endmodule
