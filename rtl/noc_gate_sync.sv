module noc_gate_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic rst_sync_n,
  input  logic test_mode,
  output logic gate_n
);

  // The flops are cleared straight from the reset pin, so the gate falls with the pin before any clock edge, and
  // their first stage samples the block's synchronized reset, so the gate opens at the fourth edge after the pin
  // rises, two after the units leave reset.
  logic released;

  noc_sync u_sync (
    .clk(clk),
    .rst_n(rst_pin_n),
    .data_in(rst_sync_n),
    .data_out(released)
  );

  // scan drives the gate straight from the pin
  assign gate_n = test_mode ? rst_pin_n : released;

endmodule
