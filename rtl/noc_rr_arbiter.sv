module noc_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [2*N-1:0] masked;
  logic [2*N-1:0] picked;

  // rotate so the requester after the last grant comes first
  always_comb begin
    for (int i = 0; i < N; i++) begin
      masked[i] = request[i] && |(last & ((N'(1) << i) - N'(1)));
      masked[i + N] = request[i];
    end
    picked = masked & (~masked + 1'b1);
    grant = picked[N-1:0] | picked[2*N-1:N];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (advance && |request) begin
      last <= grant;
    end
  end

endmodule
