module noc_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  // enables held low during shift, when their flops carry scan data
  logic read_gated;
  logic write_gated;

  assign read_gated = read_enable && !scan_en;
  assign write_gated = write_enable && !scan_en;

  fakeregfile_128x64 array (
    .rclk      (clk),
    .ren_in    (read_gated),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_gated),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // a read and a write of one word in one cycle give undefined read data
  always @(posedge clk) begin
    if (read_gated && write_gated) begin
      assert (read_addr != write_addr);
    end
  end

endmodule
