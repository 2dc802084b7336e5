module noc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  noc_sync u_sync (
    .clk(clk),
    .rst_n(rst_in_n),
    .data_in(1'b1),
    .data_out(released)
  );

  // scan drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
