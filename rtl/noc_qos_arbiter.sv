module noc_qos_arbiter #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   group_limit,
  input  logic [N-1:0] write,
  input  logic [N-1:0] enter,
  input  logic [N-1:0] waiting,
  input  logic         read_open,
  input  logic         write_open,
  input  logic [N-1:0] aged,
  input  logic [N-1:0] high,
  input  logic [N-1:0] mid,
  output logic [N-1:0] grant
);

  localparam int PAIRS = N * (N - 1) / 2;

  function automatic int pair_index(int lower, int upper);
    return lower * (2 * N - lower - 1) / 2 + upper - lower - 1;
  endfunction

  logic [PAIRS-1:0] lower_first;
  logic             write_turn;
  logic [3:0]       run_length;
  logic             under_limit;
  logic [1:0]       rank [N];
  logic [N-1:0]     prefer;
  logic [N-1:0]     ahead [N];
  logic [N-1:0]     read_ahead;
  logic [N-1:0]     write_ahead;
  logic             granted;
  logic             grant_write;
  logic             switch_turn;

  // age matrix, one bit per pair of entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_first <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        for (int j = i + 1; j < N; j++) begin
          if (enter[j]) begin
            lower_first[pair_index(i, j)] <= 1'b1;
          end else if (enter[i]) begin
            lower_first[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // rank and direction preference of each entry
  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (aged[i]) begin
        rank[i] = 2'd3;
      end else if (high[i]) begin
        rank[i] = 2'd2;
      end else if (mid[i]) begin
        rank[i] = 2'd1;
      end else begin
        rank[i] = 2'd0;
      end
      prefer[i] = !aged[i] && under_limit && write[i] == write_turn;
    end
  end

  // The rule is applied as one precedence per pair of entries: rank, then the
  // preferred direction, then age. It comes from registers only, and the open
  // flags of the two outputs, which arrive late, are applied last.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      ahead[i][i] = 1'b1;
      for (int j = i + 1; j < N; j++) begin
        if (rank[i] != rank[j]) begin
          ahead[i][j] = rank[i] > rank[j];
        end else if (prefer[i] != prefer[j]) begin
          ahead[i][j] = prefer[i];
        end else begin
          ahead[i][j] = lower_first[pair_index(i, j)];
        end
        ahead[j][i] = !ahead[i][j];
      end
    end
  end

  // grant
  always_comb begin
    for (int i = 0; i < N; i++) begin
      read_ahead[i] = |(waiting & ~write & ~ahead[i]);
      write_ahead[i] = |(waiting & write & ~ahead[i]);
      grant[i] = waiting[i] && (write[i] ? write_open : read_open)
              && !(read_ahead[i] && read_open) && !(write_ahead[i] && write_open);
    end
  end

  // direction run, with the limit check registered to keep it off the grant path
  assign granted = |(waiting & ~write) && read_open || |(waiting & write) && write_open;
  assign grant_write = |(grant & write);
  assign switch_turn = grant_write != write_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
      run_length <= '0;
      under_limit <= 1'b0;
    end else if (granted) begin
      write_turn <= grant_write;
      if (switch_turn) begin
        run_length <= 4'd1;
        under_limit <= group_limit > 4'd1;
      end else begin
        run_length <= run_length == 4'hf ? run_length : run_length + 4'd1;
        under_limit <= run_length != 4'hf && run_length + 4'd1 < group_limit;
      end
    end else begin
      under_limit <= run_length < group_limit;
    end
  end

endmodule
