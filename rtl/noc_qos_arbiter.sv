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
  logic             read_granted;
  logic             write_granted;
  logic             previous_turn;
  logic [3:0]       previous_run;
  logic             limit_after_read;
  logic             limit_after_write;
  logic             limit_idle;
  logic             write_turn;
  logic [3:0]       run_length;
  logic             favour_read;
  logic             favour_write;
  logic [1:0]       rank [N];
  logic [N-1:0]     prefer;
  logic [N-1:0]     ahead [N];
  logic [N-1:0]     read_ahead;
  logic [N-1:0]     write_ahead;
  logic             granted;
  logic             grant_write;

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
      prefer[i] = !aged[i] && (write[i] ? favour_write : favour_read);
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

  // direction run
  // The outcome of each cycle's grant is registered and folded into the run one cycle later, with the limit
  // check for every outcome prepared a cycle ahead. This keeps the run counter off the grant path.
  assign granted = |(waiting & ~write) && read_open || |(waiting & write) && write_open;
  assign grant_write = |(grant & write);

  always_comb begin
    write_turn = previous_turn;
    run_length = previous_run;
    if (read_granted || write_granted) begin
      write_turn = write_granted;
      if (write_granted != previous_turn) begin
        run_length = 4'd1;
      end else if (previous_run != 4'hf) begin
        run_length = previous_run + 4'd1;
      end
    end
    favour_read = read_granted ? limit_after_read : !write_granted && limit_idle && !previous_turn;
    favour_write = write_granted ? limit_after_write : !read_granted && limit_idle && previous_turn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_granted <= 1'b0;
      write_granted <= 1'b0;
      previous_turn <= 1'b0;
      previous_run <= '0;
      limit_after_read <= 1'b0;
      limit_after_write <= 1'b0;
      limit_idle <= 1'b0;
    end else begin
      read_granted <= granted && !grant_write;
      write_granted <= granted && grant_write;
      previous_turn <= write_turn;
      previous_run <= run_length;
      limit_after_read <= write_turn ? group_limit > 4'd1 : run_length != 4'hf && run_length + 4'd1 < group_limit;
      limit_after_write <= write_turn ? run_length != 4'hf && run_length + 4'd1 < group_limit : group_limit > 4'd1;
      limit_idle <= run_length < group_limit;
    end
  end

endmodule
