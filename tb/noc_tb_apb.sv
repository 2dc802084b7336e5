module noc_tb_apb (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  bit          request = 0;
  bit          request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;

  bit          done = 0;
  bit          aborted = 0;
  logic [31:0] read_data = '0;
  bit          error = 0;
  int          wait_cycles = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void start(bit write, logic [11:0] address, logic [31:0] data);
    request = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    done = 1'b0;
    aborted = 1'b0;
    wait_cycles = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (psel || request)
        aborted = 1'b1;
      request = 1'b0;
      psel <= 1'b0;
      penable <= 1'b0;
    end else if (psel && penable) begin
      wait_cycles++;
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        done = 1'b1;
        psel <= 1'b0;
        penable <= 1'b0;
      end
    end else if (psel) begin
      penable <= 1'b1;
    end else if (request) begin
      request = 1'b0;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= request_write;
      paddr <= request_address;
      pwdata <= request_data;
    end else begin
      // address and data are free between accesses, so they change to show that the slave samples them in time
      pwrite <= 1'($urandom);
      paddr <= 12'($urandom);
      pwdata <= $urandom;
    end
  end

endmodule
