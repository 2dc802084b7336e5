module noc_reorder #(
  parameter int PORT = 0,
  parameter int SLOTS = noc_pkg::ROB_SLOTS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       rd_alloc_valid,
  output logic                       rd_alloc_ready,
  output logic [4:0]                 rd_alloc_slot,
  input  logic [5:0]                 rd_alloc_id,
  input  logic [1:0]                 rd_alloc_len,
  input  logic                       rd_alloc_last,
  output logic                       rd_slot_done_valid,
  output logic [4:0]                 rd_slot_done_slot,
  input  logic                       wr_alloc_valid,
  output logic                       wr_alloc_ready,
  output logic [4:0]                 wr_alloc_tag,
  input  logic [5:0]                 wr_alloc_id,
  input  logic                       wr_alloc_last,
  output logic                       wr_tag_done_valid,
  output logic [4:0]                 wr_tag_done_tag,
  input  logic [1:0]                 rdata_valid,
  output logic [1:0]                 rdata_ready,
  input  noc_pkg::rdata_flit_t [1:0] rdata_flit,
  input  logic [1:0]                 bresp_valid,
  output logic [1:0]                 bresp_ready,
  input  noc_pkg::bresp_flit_t [1:0] bresp_flit,
  output logic                       r_valid,
  input  logic                       r_ready,
  output logic [5:0]                 r_id,
  output logic [127:0]               r_data,
  output logic [1:0]                 r_resp,
  output logic                       r_last,
  output logic                       b_valid,
  input  logic                       b_ready,
  output logic [5:0]                 b_id,
  output logic [1:0]                 b_resp,
  output logic                       idle
);

  import noc_pkg::*;

  localparam int WIDE = 32;
  localparam int R_SPARE = 3;
  localparam int R_LIMIT = R_SPARE + 1;
  localparam int B_SPARE = 2;
  localparam int B_LIMIT = B_SPARE + 1;

  function automatic logic [WIDE-1:0] any_below(input logic [WIDE-1:0] vector);
    logic [WIDE-1:0] below;
    below = vector << 1;
    for (int step = 1; step < WIDE; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  function automatic logic [WIDE-1:0] lowest(input logic [WIDE-1:0] vector);
    return vector & ~any_below(vector);
  endfunction

  function automatic logic [4:0] encode(input logic [WIDE-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < WIDE; i++) begin
      index = index | ({5{onehot[i]}} & 5'(i));
    end
    return index;
  endfunction

  // read slot state
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_head;
  logic [SLOTS-1:0] slot_tail;
  logic [SLOTS-1:0] slot_claimed;
  logic [SLOTS-1:0] slot_ready;
  logic [3:0]       slot_written [SLOTS];
  logic [5:0]       slot_id [SLOTS];
  logic [1:0]       slot_len [SLOTS];
  logic             slot_last [SLOTS];
  logic [4:0]       slot_pred [SLOTS];
  logic [3:0][1:0]  slot_resp [SLOTS];

  // read slot allocation
  logic [SLOTS-1:0] alloc_onehot;
  logic             alloc_fire;
  logic [SLOTS-1:0] slot_kept;
  logic [WIDE-1:0]  open_if_idle;
  logic [WIDE-1:0]  open_if_taken;
  logic [WIDE-1:0]  first_if_idle;
  logic [WIDE-1:0]  first_if_taken;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] match_live;
  logic [WIDE-1:0]  match_wide;
  logic             new_slot_valid;
  logic [SLOTS-1:0] new_slot_onehot;
  logic [SLOTS-1:0] new_slot_mask;
  logic [5:0]       new_slot_id;
  logic [1:0]       new_slot_len;
  logic             new_slot_last;
  logic             free_valid;
  logic [4:0]       free_slot;
  logic [SLOTS-1:0] free_onehot;

  assign alloc_fire = rd_alloc_valid && rd_alloc_ready;
  assign slot_kept = slot_busy & ~free_onehot;

  // both candidates are ready before rd_alloc_valid settles
  always_comb begin
    open_if_idle = '0;
    open_if_idle[SLOTS-1:0] = ~slot_kept;
    open_if_taken = '0;
    open_if_taken[SLOTS-1:0] = ~slot_kept & ~alloc_onehot;
    first_if_idle = lowest(open_if_idle);
    first_if_taken = lowest(open_if_taken);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      alloc_onehot <= SLOTS'(1);
      rd_alloc_slot <= '0;
      rd_alloc_ready <= 1'b1;
    end else begin
      slot_busy <= slot_kept | (alloc_fire ? alloc_onehot : '0);
      if (rd_alloc_valid) begin
        alloc_onehot <= first_if_taken[SLOTS-1:0];
        rd_alloc_slot <= encode(first_if_taken);
        rd_alloc_ready <= |open_if_taken;
      end else begin
        alloc_onehot <= first_if_idle[SLOTS-1:0];
        rd_alloc_slot <= encode(first_if_idle);
        rd_alloc_ready <= |open_if_idle;
      end
    end
  end

  // The slot tables are written one cycle after the allocation, from this copy, which keeps the port's lane choice
  // off their enables. The busy bit and the next offer are still updated in the allocation cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_slot_valid <= 1'b0;
    end else begin
      new_slot_valid <= alloc_fire;
    end
  end

  always_ff @(posedge clk) begin
    new_slot_onehot <= alloc_onehot;
    new_slot_id <= rd_alloc_id;
    new_slot_len <= rd_alloc_len;
    new_slot_last <= rd_alloc_last;
  end

  assign new_slot_mask = new_slot_valid ? new_slot_onehot : '0;

  // youngest slot of the same id, where the tables already hold every older allocation
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_match[s] = slot_busy[s] && slot_tail[s] && !new_slot_onehot[s] && slot_id[s] == new_slot_id;
    end
    match_live = slot_match & ~free_onehot;
    match_wide = '0;
    match_wide[SLOTS-1:0] = slot_match;
  end

  // response lane inputs
  // Each lane is registered after its skid, since the beats come over long wires from the egresses and the slot
  // lookups below fill a cycle of their own.
  rdata_flit_t [1:0] lane_skid_flit;
  logic [1:0]        lane_skid_valid;
  logic [1:0]        lane_skid_ready;
  rdata_flit_t [1:0] lane_flit;
  logic [1:0]        lane_valid;
  logic [1:0]        lane_grant;
  logic              lane_turn;

  for (genvar lane = 0; lane < 2; lane++) begin : rdata_lane
    noc_skid #(
      .WIDTH (RDATA_W)
    ) skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (rdata_valid[lane]),
      .in_ready  (rdata_ready[lane]),
      .in_data   (rdata_flit[lane]),
      .out_valid (lane_skid_valid[lane]),
      .out_ready (lane_skid_ready[lane]),
      .out_data  (lane_skid_flit[lane])
    );

    noc_pipe #(
      .WIDTH (RDATA_W)
    ) register (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_skid_valid[lane]),
      .in_ready  (lane_skid_ready[lane]),
      .in_data   (lane_skid_flit[lane]),
      .out_valid (lane_valid[lane]),
      .out_ready (lane_grant[lane]),
      .out_data  (lane_flit[lane])
    );
  end

  // lane merge
  rdata_flit_t      arrive;
  logic             arrive_valid;
  logic [1:0]       arrive_beat;
  logic             arrive_end;
  logic [3:0]       arrive_written;
  logic [SLOTS-1:0] arrive_onehot;
  logic [1:0]       slot_beat [SLOTS];
  logic [SLOTS-1:0] slot_end;
  logic [3:0]       lane_written [2];
  logic [1:0]       lane_beat [2];
  logic [1:0]       lane_end;

  assign lane_grant[0] = lane_valid[0] && (!lane_valid[1] || !lane_turn);
  assign lane_grant[1] = lane_valid[1] && (!lane_valid[0] || lane_turn);
  assign arrive_valid = |lane_valid;
  assign arrive = lane_grant[1] ? lane_flit[1] : lane_flit[0];

  // Beats of a slot arrive in order, so the count of written beats is the beat number. It is found for every
  // slot before the lanes pick theirs.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_beat[s][1] = slot_written[s][1];
      slot_beat[s][0] = (slot_written[s][0] && !slot_written[s][1]) || (slot_written[s][2] && !slot_written[s][3]);
      slot_end[s] = slot_beat[s] == slot_len[s];
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_written[lane] = slot_written[lane_flit[lane].slot];
      lane_beat[lane] = slot_beat[lane_flit[lane].slot];
      lane_end[lane] = slot_end[lane_flit[lane].slot];
    end
  end

  assign arrive_beat = lane_grant[1] ? lane_beat[1] : lane_beat[0];
  assign arrive_end = lane_grant[1] ? lane_end[1] : lane_end[0];
  assign arrive_written = lane_grant[1] ? lane_written[1] : lane_written[0];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      arrive_onehot[s] = arrive_valid && arrive.slot == 5'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_turn <= 1'b0;
    end else if (arrive_valid) begin
      lane_turn <= lane_grant[0];
    end
  end

  // sram write registers
  logic         write_enable;
  logic [6:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      rd_slot_done_valid <= 1'b0;
    end else begin
      write_enable <= arrive_valid;
      rd_slot_done_valid <= arrive_valid && arrive_end;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      write_addr <= {arrive.slot, arrive_beat};
      write_data <= arrive.data;
      rd_slot_done_slot <= arrive.slot;
    end
  end

  // release of slots
  logic             current_valid;
  logic [4:0]       current_slot;
  logic [SLOTS-1:0] current_onehot;
  logic [1:0]       current_beat;
  logic [1:0]       current_len;
  logic [3:0]       current_written;
  logic             current_ready;
  logic [2:0]       out_count;
  logic             room;
  logic             issue_current;
  logic             finishing;
  logic             start;
  logic [SLOTS-1:0] start_above;
  logic [WIDE-1:0]  start_masked;
  logic [WIDE-1:0]  start_all;
  logic [WIDE-1:0]  above_masked;
  logic [WIDE-1:0]  above_all;
  logic [WIDE-1:0]  first_masked;
  logic [WIDE-1:0]  first_all;
  logic             start_wrap;
  logic [SLOTS-1:0] start_grant;
  logic [4:0]       start_slot;
  logic [1:0]       start_len;
  logic [1:0]       len_masked;
  logic [1:0]       len_all;
  logic             issue;
  logic             issue_last;
  logic [4:0]       issue_slot;
  logic [1:0]       issue_beat;
  logic [SLOTS-1:0] head_now;
  logic [SLOTS-1:0] follows;
  logic [SLOTS-1:0] ready_next;

  // the beat number is applied after the slot select, as it comes from a register with many loads
  always_comb begin
    current_written = '0;
    for (int s = 0; s < SLOTS; s++) begin
      current_written = current_written | ({4{current_onehot[s]}} & slot_written[s]);
    end
  end

  // at most four beats are counted from the read registers to the r output, which holds four
  assign current_ready = current_written[current_beat];
  assign room = out_count < 3'(R_LIMIT);
  assign issue_current = current_valid && current_ready && room;
  assign finishing = issue_current && current_beat == current_len;
  assign start = !current_valid && |slot_ready && room;

  // round robin from the slot above the last start, with both halves encoded in parallel for timing
  always_comb begin
    start_masked = '0;
    start_masked[SLOTS-1:0] = slot_ready & start_above;
    start_all = '0;
    start_all[SLOTS-1:0] = slot_ready;
    above_masked = any_below(start_masked);
    above_all = any_below(start_all);
    first_masked = start_masked & ~above_masked;
    first_all = start_all & ~above_all;
    start_wrap = !(|start_masked);
    start_grant = start_wrap ? first_all[SLOTS-1:0] : first_masked[SLOTS-1:0];
    start_slot = start_wrap ? encode(first_all) : encode(first_masked);
    len_masked = '0;
    len_all = '0;
    for (int s = 0; s < SLOTS; s++) begin
      len_masked = len_masked | ({2{first_masked[s]}} & slot_len[s]);
      len_all = len_all | ({2{first_all[s]}} & slot_len[s]);
    end
    start_len = start_wrap ? len_all : len_masked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_above <= '0;
    end else if (start) begin
      start_above <= start_wrap ? above_all[SLOTS-1:0] : above_masked[SLOTS-1:0];
    end
  end

  assign issue = issue_current || start;
  assign issue_last = current_valid ? current_beat == current_len : start_len == 2'd0;
  assign issue_slot = current_valid ? current_slot : start_slot;
  assign issue_beat = current_valid ? current_beat : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (finishing) begin
        current_valid <= 1'b0;
      end else if (start && start_len != 2'd0) begin
        current_valid <= 1'b1;
      end
      // a slot is freed one cycle after its last read launches, which keeps the allocation search off the issue path
      free_valid <= issue && issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_current) begin
      current_beat <= current_beat + 2'd1;
    end else if (start) begin
      current_slot <= start_slot;
      current_onehot <= start_grant;
      current_beat <= 2'd1;
      current_len <= start_len;
    end
  end

  // the slot freed is always the one last started, so the current registers name it
  assign free_onehot = free_valid ? current_onehot : '0;
  assign free_slot = current_slot;

  // the successor of the finishing slot may start in the next cycle
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_now[s] = slot_head[s] || (free_valid && slot_busy[s] && slot_pred[s] == free_slot);
      follows[s] = current_valid && !slot_head[s] && slot_pred[s] == current_slot;
      ready_next[s] = slot_kept[s] && !new_slot_mask[s]
                      && !(slot_claimed[s] || (start && start_grant[s]))
                      && (slot_written[s][0] || arrive_onehot[s])
                      && (head_now[s] || (follows[s] && finishing));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_claimed <= '0;
      slot_ready <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_written[s] <= '0;
      end
    end else begin
      slot_ready <= ready_next;
      for (int s = 0; s < SLOTS; s++) begin
        if (new_slot_mask[s]) begin
          slot_head[s] <= !(|match_live);
          slot_tail[s] <= 1'b1;
          slot_claimed[s] <= 1'b0;
          slot_written[s] <= '0;
        end else begin
          if (new_slot_valid && slot_match[s]) begin
            slot_tail[s] <= 1'b0;
          end
          if (head_now[s]) begin
            slot_head[s] <= 1'b1;
          end
          if (start && start_grant[s]) begin
            slot_claimed[s] <= 1'b1;
          end
          if (arrive_onehot[s]) begin
            slot_written[s] <= {slot_written[s][2:0], 1'b1};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (new_slot_mask[s]) begin
        slot_id[s] <= new_slot_id;
        slot_len[s] <= new_slot_len;
        slot_last[s] <= new_slot_last;
        slot_pred[s] <= encode(match_wide);
      end
      // later beats overwrite their own entries, so every unwritten entry can take this response
      for (int beat = 0; beat < 4; beat++) begin
        if (arrive_onehot[s] && !slot_written[s][beat]) begin
          slot_resp[s][beat] <= arrive.resp;
        end
      end
    end
  end

  // sram read registers
  logic         read_enable;
  logic [6:0]   read_addr;
  logic [4:0]   read_slot;
  logic [1:0]   read_beat;
  logic         fetch_valid;
  logic [5:0]   fetch_id;
  logic [1:0]   fetch_resp;
  logic         fetch_last;
  logic [127:0] fetch_data;

  assign read_slot = read_addr[6:2];
  assign read_beat = read_addr[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr <= {issue_slot, issue_beat};
    end
  end

  noc_sram_128x64 low_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (fetch_data[63:0]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0])
  );

  noc_sram_128x64 high_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (fetch_data[127:64]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64])
  );

  // beat attributes, fetched while the array is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      fetch_id <= slot_id[read_slot];
      fetch_resp <= slot_resp[read_slot][read_beat];
      fetch_last <= slot_last[read_slot] && read_beat == slot_len[read_slot];
    end
  end

  // r output register and spare entries
  logic [127:0] spare_data [R_SPARE];
  logic [5:0]   spare_id [R_SPARE];
  logic [1:0]   spare_resp [R_SPARE];
  logic         spare_last [R_SPARE];
  logic [1:0]   spare_count;
  logic [1:0]   spare_first;
  logic [1:0]   spare_next;
  logic         spare_any;
  logic         spare_push;
  logic         head_open;
  logic         r_pop;

  assign head_open = !r_valid || r_ready;
  assign spare_any = spare_count != 2'd0;
  assign spare_push = fetch_valid && (spare_any || !head_open);
  assign r_pop = r_valid && r_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      spare_count <= '0;
      spare_first <= '0;
      spare_next <= '0;
      out_count <= '0;
    end else begin
      if (head_open) begin
        r_valid <= spare_any || fetch_valid;
      end
      if (head_open && spare_any) begin
        spare_first <= spare_first == 2'(R_SPARE - 1) ? 2'd0 : spare_first + 2'd1;
      end
      if (spare_push) begin
        spare_next <= spare_next == 2'(R_SPARE - 1) ? 2'd0 : spare_next + 2'd1;
      end
      spare_count <= spare_count + {1'b0, spare_push} - {1'b0, head_open && spare_any};
      if (issue && !r_pop) begin
        out_count <= out_count + 3'd1;
      end else if (!issue && r_pop) begin
        out_count <= out_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_open && spare_any) begin
      r_data <= spare_data[spare_first];
      r_id <= spare_id[spare_first];
      r_resp <= spare_resp[spare_first];
      r_last <= spare_last[spare_first];
    end else if (head_open && fetch_valid) begin
      r_data <= fetch_data;
      r_id <= fetch_id;
      r_resp <= fetch_resp;
      r_last <= fetch_last;
    end
    if (spare_push) begin
      spare_data[spare_next] <= fetch_data;
      spare_id[spare_next] <= fetch_id;
      spare_resp[spare_next] <= fetch_resp;
      spare_last[spare_next] <= fetch_last;
    end
  end

  // write tag state
  logic [TAGS-1:0] tag_busy;
  logic [TAGS-1:0] tag_head;
  logic [TAGS-1:0] tag_tail;
  logic [TAGS-1:0] tag_claimed;
  logic [TAGS-1:0] tag_done;
  logic [5:0]      tag_id [TAGS];
  logic            tag_last [TAGS];
  logic [4:0]      tag_pred [TAGS];
  logic [1:0]      tag_resp [TAGS];
  logic [1:0]      tag_carry [TAGS];

  // write tag allocation
  logic [TAGS-1:0] tag_alloc_onehot;
  logic            tag_alloc_fire;
  logic [TAGS-1:0] tag_kept;
  logic [TAGS-1:0] tag_first_if_idle;
  logic [TAGS-1:0] tag_first_if_taken;
  logic [TAGS-1:0] tag_match;
  logic [TAGS-1:0] tag_match_live;
  logic            new_tag_valid;
  logic [TAGS-1:0] new_tag_onehot;
  logic [TAGS-1:0] new_tag_mask;
  logic [5:0]      new_tag_id;
  logic            new_tag_last;
  logic            release_valid;
  logic [4:0]      release_tag;
  logic [TAGS-1:0] release_onehot;

  assign tag_alloc_fire = wr_alloc_valid && wr_alloc_ready;
  assign tag_kept = tag_busy & ~release_onehot;
  assign tag_first_if_idle = lowest(~tag_kept);
  assign tag_first_if_taken = lowest(~tag_kept & ~tag_alloc_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= '0;
      tag_alloc_onehot <= TAGS'(1);
      wr_alloc_tag <= '0;
      wr_alloc_ready <= 1'b1;
    end else begin
      tag_busy <= tag_kept | (tag_alloc_fire ? tag_alloc_onehot : '0);
      if (wr_alloc_valid) begin
        tag_alloc_onehot <= tag_first_if_taken;
        wr_alloc_tag <= encode(tag_first_if_taken);
        wr_alloc_ready <= |(~tag_kept & ~tag_alloc_onehot);
      end else begin
        tag_alloc_onehot <= tag_first_if_idle;
        wr_alloc_tag <= encode(tag_first_if_idle);
        wr_alloc_ready <= |(~tag_kept);
      end
    end
  end

  // tag tables written one cycle late, as for the read slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_tag_valid <= 1'b0;
    end else begin
      new_tag_valid <= tag_alloc_fire;
    end
  end

  always_ff @(posedge clk) begin
    new_tag_onehot <= tag_alloc_onehot;
    new_tag_id <= wr_alloc_id;
    new_tag_last <= wr_alloc_last;
  end

  assign new_tag_mask = new_tag_valid ? new_tag_onehot : '0;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_match[t] = tag_busy[t] && tag_tail[t] && !new_tag_onehot[t] && tag_id[t] == new_tag_id;
    end
    tag_match_live = tag_match & ~release_onehot;
  end

  // b lane inputs, registered as the r lanes are
  bresp_flit_t [1:0] bresp_skid_flit;
  logic [1:0]        bresp_skid_valid;
  logic [1:0]        bresp_skid_ready;
  bresp_flit_t [1:0] bresp_lane_flit;
  logic [1:0]        bresp_lane_valid;
  logic [1:0]        bresp_lane_grant;
  logic              bresp_lane_turn;

  for (genvar lane = 0; lane < 2; lane++) begin : bresp_lane
    noc_skid #(
      .WIDTH (BRESP_W)
    ) skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (bresp_valid[lane]),
      .in_ready  (bresp_ready[lane]),
      .in_data   (bresp_flit[lane]),
      .out_valid (bresp_skid_valid[lane]),
      .out_ready (bresp_skid_ready[lane]),
      .out_data  (bresp_skid_flit[lane])
    );

    noc_pipe #(
      .WIDTH (BRESP_W)
    ) register (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (bresp_skid_valid[lane]),
      .in_ready  (bresp_skid_ready[lane]),
      .in_data   (bresp_skid_flit[lane]),
      .out_valid (bresp_lane_valid[lane]),
      .out_ready (bresp_lane_grant[lane]),
      .out_data  (bresp_lane_flit[lane])
    );
  end

  // b lane merge
  bresp_flit_t     done_flit;
  logic            done_valid;
  logic [TAGS-1:0] done_onehot;

  assign bresp_lane_grant[0] = bresp_lane_valid[0] && (!bresp_lane_valid[1] || !bresp_lane_turn);
  assign bresp_lane_grant[1] = bresp_lane_valid[1] && (!bresp_lane_valid[0] || bresp_lane_turn);
  assign done_valid = |bresp_lane_valid;
  assign done_flit = bresp_lane_grant[1] ? bresp_lane_flit[1] : bresp_lane_flit[0];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      done_onehot[t] = done_valid && done_flit.tag == 5'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bresp_lane_turn <= 1'b0;
      wr_tag_done_valid <= 1'b0;
    end else begin
      if (done_valid) begin
        bresp_lane_turn <= bresp_lane_grant[0];
      end
      wr_tag_done_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      wr_tag_done_tag <= done_flit.tag;
    end
  end

  // release of tags, one per cycle in id order
  // A tag whose predecessor is released becomes head on that edge and is a candidate from the next cycle on. This
  // keeps the compare with the released tag out of the pick, at one idle cycle between tags of one id.
  logic [1:0]      b_count;
  logic            b_room;
  logic [TAGS-1:0] tag_follows;
  logic [TAGS-1:0] tag_candidate;
  logic [TAGS-1:0] tag_above;
  logic [TAGS-1:0] tag_masked;
  logic [TAGS-1:0] above_tag_masked;
  logic [TAGS-1:0] above_tag_all;
  logic [TAGS-1:0] first_tag_masked;
  logic [TAGS-1:0] first_tag_all;
  logic            tag_wrap;
  logic [TAGS-1:0] tag_grant;
  logic [1:0]      tag_total [TAGS];
  logic [1:0]      release_resp;
  logic            release_last;
  logic [5:0]      release_id;
  logic            b_push;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_follows[t] = release_valid && tag_busy[t] && !tag_head[t] && tag_pred[t] == release_tag;
      tag_candidate[t] = tag_busy[t] && tag_done[t] && !tag_claimed[t] && tag_head[t]
                         && (tag_last[t] ? b_room : !tag_tail[t]);
    end
  end

  always_comb begin
    tag_masked = tag_candidate & tag_above;
    above_tag_masked = any_below(tag_masked);
    above_tag_all = any_below(tag_candidate);
    first_tag_masked = tag_masked & ~above_tag_masked;
    first_tag_all = tag_candidate & ~above_tag_all;
    tag_wrap = !(|tag_masked);
    tag_grant = tag_wrap ? first_tag_all : first_tag_masked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_above <= '0;
      release_valid <= 1'b0;
      release_onehot <= '0;
    end else begin
      if (|tag_candidate) begin
        tag_above <= tag_wrap ? above_tag_all : above_tag_masked;
      end
      release_valid <= |tag_candidate;
      release_onehot <= tag_grant;
    end
  end

  always_ff @(posedge clk) begin
    release_tag <= tag_wrap ? encode(first_tag_all) : encode(first_tag_masked);
  end

  // a burst answers with the largest response of its sub-requests
  always_comb begin
    release_resp = '0;
    release_last = 1'b0;
    release_id = '0;
    for (int t = 0; t < TAGS; t++) begin
      tag_total[t] = tag_resp[t] > tag_carry[t] ? tag_resp[t] : tag_carry[t];
      release_resp = release_resp | ({2{release_onehot[t]}} & tag_total[t]);
      release_last = release_last | (release_onehot[t] && tag_last[t]);
      release_id = release_id | ({6{release_onehot[t]}} & tag_id[t]);
    end
  end
  assign b_push = release_valid && release_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_claimed <= '0;
      tag_done <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (new_tag_mask[t]) begin
          tag_head[t] <= !(|tag_match_live);
          tag_tail[t] <= 1'b1;
          tag_claimed[t] <= 1'b0;
          tag_done[t] <= 1'b0;
        end else begin
          if (new_tag_valid && tag_match[t]) begin
            tag_tail[t] <= 1'b0;
          end
          if (tag_follows[t]) begin
            tag_head[t] <= 1'b1;
          end
          if (tag_grant[t]) begin
            tag_claimed[t] <= 1'b1;
          end
          if (done_onehot[t]) begin
            tag_done[t] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (new_tag_mask[t]) begin
        tag_id[t] <= new_tag_id;
        tag_last[t] <= new_tag_last;
        tag_pred[t] <= encode(tag_match);
        tag_carry[t] <= 2'd0;
      end else if (tag_follows[t] && !release_last) begin
        tag_carry[t] <= release_resp;
      end
      if (done_onehot[t]) begin
        tag_resp[t] <= done_flit.resp;
      end
    end
  end

  // b output register and spare entries
  logic [5:0] b_spare_id [B_SPARE];
  logic [1:0] b_spare_resp [B_SPARE];
  logic [1:0] b_spare_count;
  logic       b_spare_first;
  logic       b_spare_next;
  logic       b_spare_any;
  logic       b_spare_push;
  logic       b_open;
  logic [1:0] b_count_pushed;
  logic [1:0] b_count_next;

  assign b_open = !b_valid || b_ready;
  assign b_spare_any = b_spare_count != 2'd0;
  assign b_spare_push = b_push && (b_spare_any || !b_open);
  assign b_count_pushed = b_count + {1'b0, b_push};
  assign b_count_next = b_valid && b_ready ? b_count_pushed - 2'd1 : b_count_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_spare_count <= '0;
      b_spare_first <= 1'b0;
      b_spare_next <= 1'b0;
      b_count <= '0;
      b_room <= 1'b1;
    end else begin
      if (b_open) begin
        b_valid <= b_spare_any || b_push;
      end
      if (b_open && b_spare_any) begin
        b_spare_first <= !b_spare_first;
      end
      if (b_spare_push) begin
        b_spare_next <= !b_spare_next;
      end
      b_spare_count <= b_spare_count + {1'b0, b_spare_push} - {1'b0, b_open && b_spare_any};
      b_count <= b_count_next;
      // room for one more b, registered from the next count and release to keep the count off the pick
      b_room <= {1'b0, b_count_next} + {2'b0, |tag_candidate} < 3'(B_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (b_open && b_spare_any) begin
      b_id <= b_spare_id[b_spare_first];
      b_resp <= b_spare_resp[b_spare_first];
    end else if (b_open && b_push) begin
      b_id <= release_id;
      b_resp <= release_resp;
    end
    if (b_spare_push) begin
      b_spare_id[b_spare_next] <= release_id;
      b_spare_resp[b_spare_next] <= release_resp;
    end
  end

  assign idle = !(|slot_busy) && !(|tag_busy) && out_count == 3'd0 && b_count == 2'd0;

  // checks on the downstream responses
  always @(posedge clk) begin
    if (rst_n && arrive_valid) begin
      assert (slot_busy[arrive.slot] && !new_slot_mask[arrive.slot] && !arrive_written[slot_len[arrive.slot]]);
    end
    if (rst_n && done_valid) begin
      assert (tag_busy[done_flit.tag] && !new_tag_mask[done_flit.tag] && !tag_done[done_flit.tag]);
    end
    // A tag written for a new burst still holds the claim of its last release, so the pick needs no mask for it.
    if (rst_n) begin
      assert ((tag_candidate & new_tag_mask) == '0);
    end
  end

endmodule
