module noc_port
  import noc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          granule,

  input  logic                aw_valid,
  output logic                aw_ready,
  input  logic [5:0]          aw_id,
  input  logic [39:0]         aw_addr,
  input  logic [3:0]          aw_len,
  input  logic [3:0]          aw_qos,

  input  logic                w_valid,
  output logic                w_ready,
  input  logic [127:0]        w_data,
  input  logic [15:0]         w_strb,
  input  logic                w_last,

  input  logic                ar_valid,
  output logic                ar_ready,
  input  logic [5:0]          ar_id,
  input  logic [39:0]         ar_addr,
  input  logic [3:0]          ar_len,
  input  logic [3:0]          ar_qos,

  output logic                rd_alloc_valid,
  input  logic                rd_alloc_ready,
  input  logic [4:0]          rd_alloc_slot,
  output logic [5:0]          rd_alloc_id,
  output logic [1:0]          rd_alloc_len,
  output logic                rd_alloc_last,
  input  logic                rd_slot_done_valid,
  input  logic [4:0]          rd_slot_done_slot,

  output logic                wr_alloc_valid,
  input  logic                wr_alloc_ready,
  input  logic [4:0]          wr_alloc_tag,
  output logic [5:0]          wr_alloc_id,
  output logic                wr_alloc_last,
  input  logic                wr_tag_done_valid,
  input  logic [4:0]          wr_tag_done_tag,

  output logic [1:0]          hdr_valid,
  input  logic [1:0]          hdr_ready,
  output header_flit_t [1:0]  hdr_flit,
  output logic [1:0]          data_valid,
  input  logic [1:0]          data_ready,
  output data_flit_t [1:0]    data_flit,
  input  credit_t [1:0]       credit,
  output logic                idle
);

  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int COUNT_W = $clog2(QUEUE_CREDITS + 1);
  localparam int ENTRIES = TAGS;

  typedef struct packed {
    logic [ID_W-1:0]   id;
    logic [LINE_W-1:0] line;
    logic [BEAT_W-1:0] beat;
    logic [LEN_W-1:0]  len;
    logic [QOS_W-1:0]  qos;
  } burst_t;

  typedef struct packed {
    logic [ID_W-1:0]        id;
    logic [LINE_W-1:0]      line;
    logic [BEAT_W-1:0]      beat;
    logic [MLEN_W-1:0]      len;
    logic [3:0]             mask;
    logic [LINE_HASH_W-1:0] hash;
    logic                   channel;
    logic                   last;
    logic [QOS_W-1:0]       qos;
  } request_t;

  typedef struct packed {
    logic               channel;
    logic [WSLOT_W-1:0] wslot;
    logic [BEAT_W-1:0]  beat;
    logic [MLEN_W-1:0]  len;
  } write_record_t;

  typedef struct packed {
    logic [STRB_W-1:0] strb;
    logic [DATA_W-1:0] data;
  } write_beat_t;

  // line hash for the same-line checks
  function automatic logic [LINE_HASH_W-1:0] line_hash(input logic [LINE_W-1:0] line);
    return line[11:0] ^ line[23:12] ^ {2'b00, line[33:24]};
  endfunction

  function automatic logic overlap(input logic [LINE_HASH_W-1:0] hash_a, input logic [3:0] mask_a,
                                   input logic [LINE_HASH_W-1:0] hash_b, input logic [3:0] mask_b);
    return hash_a == hash_b && (mask_a & mask_b) != 4'b0000;
  endfunction

  // address bits [3:0] and wlast carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_aw_offset;
  logic [3:0] unused_ar_offset;
  logic       unused_w_last;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_aw_offset = aw_addr[3:0];
  assign unused_ar_offset = ar_addr[3:0];
  assign unused_w_last = w_last;

  // input registers
  burst_t      burst_in [2];
  burst_t      burst_skid [2];
  burst_t      burst [2];
  logic [1:0]  burst_skid_valid;
  logic [1:0]  burst_skid_ready;
  logic [1:0]  burst_valid;
  logic [1:0]  burst_pop;

  assign burst_in[READ] = '{id: ar_id, line: ar_addr[39:6], beat: ar_addr[5:4], len: ar_len, qos: ar_qos};
  assign burst_in[WRITE] = '{id: aw_id, line: aw_addr[39:6], beat: aw_addr[5:4], len: aw_len, qos: aw_qos};

  noc_skid #(.WIDTH($bits(burst_t))) ar_skid (
    .clk, .rst_n,
    .in_valid(ar_valid), .in_ready(ar_ready), .in_data(burst_in[READ]),
    .out_valid(burst_skid_valid[READ]), .out_ready(burst_skid_ready[READ]), .out_data(burst_skid[READ])
  );

  noc_pipe #(.WIDTH($bits(burst_t))) ar_input (
    .clk, .rst_n,
    .in_valid(burst_skid_valid[READ]), .in_ready(burst_skid_ready[READ]), .in_data(burst_skid[READ]),
    .out_valid(burst_valid[READ]), .out_ready(burst_pop[READ]), .out_data(burst[READ])
  );

  noc_skid #(.WIDTH($bits(burst_t))) aw_skid (
    .clk, .rst_n,
    .in_valid(aw_valid), .in_ready(aw_ready), .in_data(burst_in[WRITE]),
    .out_valid(burst_skid_valid[WRITE]), .out_ready(burst_skid_ready[WRITE]), .out_data(burst_skid[WRITE])
  );

  noc_pipe #(.WIDTH($bits(burst_t))) aw_input (
    .clk, .rst_n,
    .in_valid(burst_skid_valid[WRITE]), .in_ready(burst_skid_ready[WRITE]), .in_data(burst_skid[WRITE]),
    .out_valid(burst_valid[WRITE]), .out_ready(burst_pop[WRITE]), .out_data(burst[WRITE])
  );

  write_beat_t w_skid_beat;
  write_beat_t w_beat;
  logic        w_skid_valid;
  logic        w_skid_ready;
  logic        w_beat_valid;
  logic        w_send;

  noc_skid #(.WIDTH($bits(write_beat_t))) w_skid (
    .clk, .rst_n,
    .in_valid(w_valid), .in_ready(w_ready), .in_data({w_strb, w_data}),
    .out_valid(w_skid_valid), .out_ready(w_skid_ready), .out_data(w_skid_beat)
  );

  noc_pipe #(.WIDTH($bits(write_beat_t))) w_input (
    .clk, .rst_n,
    .in_valid(w_skid_valid), .in_ready(w_skid_ready), .in_data(w_skid_beat),
    .out_valid(w_beat_valid), .out_ready(w_send), .out_data(w_beat)
  );

  // burst splitter
  logic [LINE_W-1:0] hash_mask;
  logic [1:0]        first;
  logic [LEN_W-1:0]  left [2];
  logic [LINE_W-1:0] next_line [2];
  logic [BEAT_W-1:0] start [2];
  logic [BEAT_W-1:0] stop [2];
  logic [LEN_W-1:0]  remaining [2];
  logic [1:0]        crossing;
  request_t          split [2];
  logic [1:0]        take;
  logic [1:0]        hold_valid;

  // GRANULE copied here as a channel mask, safe a cycle late because it changes only while the slice is idle
  always_ff @(posedge clk) begin
    for (int j = 0; j < LINE_W; j++) begin
      hash_mask[j] <= j + 6 >= int'(granule);
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      start[d] = first[d] ? burst[d].beat : '0;
      remaining[d] = first[d] ? burst[d].len : left[d];
      crossing[d] = remaining[d][3:2] != 2'b00 || {1'b0, remaining[d][1:0]} + {1'b0, start[d]} > 3'd3;
      split[d].id = burst[d].id;
      split[d].qos = burst[d].qos;
      split[d].beat = start[d];
      split[d].len = crossing[d] ? ~start[d] : remaining[d][1:0];
      split[d].last = !crossing[d];
      stop[d] = start[d] + split[d].len;
      for (int b = 0; b < 4; b++) begin
        split[d].mask[b] = b >= int'(start[d]) && b <= int'(stop[d]);
      end
      split[d].line = first[d] ? burst[d].line : next_line[d];
      split[d].hash = first[d] ? line_hash(burst[d].line) : line_hash(next_line[d]);
      split[d].channel = ^(split[d].line & hash_mask);
      take[d] = burst_valid[d] && !hold_valid[d];
      burst_pop[d] = take[d] && split[d].last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '1;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (take[d]) begin
          first[d] <= split[d].last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (take[d]) begin
        left[d] <= remaining[d] + LEN_W'(start[d]) - LEN_W'(4);
        next_line[d] <= first[d] ? burst[d].line + 1'b1 : next_line[d] + 1'b1;
      end
    end
  end

  // same-line tables, one entry per read slot and per write tag
  // Entry data is written every cycle while the offered slot or tag is free. An allocation then only sets
  // the valid bit, which keeps the lane choice off the data enables.
  logic [1:0]             request_valid;
  request_t               request [2];
  logic [1:0]             go;
  logic [ENTRIES-1:0]     entry_valid [2];
  logic [ID_W-1:0]        entry_id [ENTRIES];
  logic [LINE_HASH_W-1:0] entry_hash [2][ENTRIES];
  logic [3:0]             entry_mask [2][ENTRIES];
  logic [1:0]             offer_valid;
  logic [TAG_W-1:0]       offer [2];
  logic [1:0]             done_valid;
  logic [TAG_W-1:0]       done_tag [2];
  logic [ENTRIES-1:0]     done [2];
  logic [ENTRIES-1:0]     claim [2];
  logic [ENTRIES-1:0]     hit [2];

  assign offer_valid = {wr_alloc_ready, rd_alloc_ready};
  assign offer[READ] = rd_alloc_slot;
  assign offer[WRITE] = wr_alloc_tag;
  assign done_valid = {wr_tag_done_valid, rd_slot_done_valid};
  assign done_tag[READ] = rd_slot_done_slot;
  assign done_tag[WRITE] = wr_tag_done_tag;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        hit[d][i] = entry_valid[d][i] && (d == WRITE || entry_id[i] == split[d].id) &&
                    overlap(entry_hash[d][i], entry_mask[d][i], split[d].hash, split[d].mask);
        done[d][i] = done_valid[d] && done_tag[d] == TAG_W'(i);
        claim[d][i] = go[d] && offer[d] == TAG_W'(i) && (d == WRITE || i < ROB_SLOTS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid[READ] <= '0;
      entry_valid[WRITE] <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        entry_valid[d] <= (entry_valid[d] & ~done[d]) | claim[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (offer_valid[d] && offer[d] == TAG_W'(i) && !entry_valid[d][i]) begin
          entry_hash[d][i] <= request[d].hash;
          entry_mask[d][i] <= request[d].mask;
          if (d == READ) begin
            entry_id[i] <= request[d].id;
          end
        end
      end
    end
  end

  // allocation stage
  // The hold register takes the next sub-request while the head waits. The splitter and the input registers
  // then never wait on the lane choice. Each sub-request carries the table entries it waits for, and follow
  // marks the slot or tag that the sub-request ahead of it claimed on the edge it moved up.
  logic [ENTRIES-1:0] conflict [2];
  logic [1:0]         follow;
  logic [TAG_W-1:0]   follow_tag [2];
  request_t           hold [2];
  logic [ENTRIES-1:0] hold_conflict [2];
  logic [1:0]         conflict_pending;
  logic [1:0]         load;
  logic [1:0]         follows_hold;
  logic [1:0]         follows_split;
  logic [1:0]         blocked;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      load[d] = !request_valid[d] || go[d];
      follows_hold[d] = (d == WRITE || request[d].id == hold[d].id) &&
                        overlap(request[d].hash, request[d].mask, hold[d].hash, hold[d].mask);
      follows_split[d] = (d == WRITE || request[d].id == split[d].id) &&
                         overlap(request[d].hash, request[d].mask, split[d].hash, split[d].mask);
      blocked[d] = conflict[d] != '0 || follow[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      hold_valid <= '0;
      follow <= '0;
      for (int d = 0; d < 2; d++) begin
        conflict[d] <= '0;
        hold_conflict[d] <= '0;
        conflict_pending[d] <= 1'b0;
      end
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (load[d]) begin
          request_valid[d] <= hold_valid[d] || burst_valid[d];
          hold_valid[d] <= 1'b0;
          conflict[d] <= (hold_valid[d] ? hold_conflict[d] : hit[d]) & ~done[d];
          conflict_pending[d] <= ((hold_valid[d] ? hold_conflict[d] : hit[d]) & ~done[d]) != '0;
          follow[d] <= go[d] && (hold_valid[d] ? follows_hold[d] : follows_split[d]);
        end else begin
          hold_valid[d] <= hold_valid[d] || burst_valid[d];
          conflict[d] <= conflict[d] & ~done[d];
          conflict_pending[d] <= (conflict[d] & ~done[d]) != '0;
          if (done_valid[d] && done_tag[d] == follow_tag[d]) begin
            follow[d] <= 1'b0;
          end
        end
        hold_conflict[d] <= (hold_valid[d] ? hold_conflict[d] : hit[d]) & ~done[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (load[d]) begin
        request[d] <= hold_valid[d] ? hold[d] : split[d];
        follow_tag[d] <= offer[d];
      end
      if (!hold_valid[d]) begin
        hold[d] <= split[d];
      end
    end
  end

  // egress credits
  logic [COUNT_W-1:0]         read_credits [2];
  logic [COUNT_W-1:0]         write_credits [2];
  logic [WSLOTS_PER_PORT-1:0] slot_free [2];
  logic [WSLOTS_PER_PORT-1:0] slot_pick [2];
  logic [WSLOT_W-1:0]         slot_number [2];
  logic [WSLOTS_PER_PORT-1:0] slot_return [2];
  logic [1:0]                 read_spend;
  logic [1:0]                 write_spend;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      slot_pick[c] = slot_free[c] & (~slot_free[c] + 1'b1);
      slot_number[c] = '0;
      for (int s = WSLOTS_PER_PORT - 1; s >= 0; s--) begin
        if (slot_free[c][s]) begin
          slot_number[c] = WSLOT_W'(s);
        end
      end
      slot_return[c] = credit[c].wslot_free ? WSLOTS_PER_PORT'(1) << credit[c].wslot : '0;
      read_spend[c] = go[READ] && request[READ].channel == c[0];
      write_spend[c] = go[WRITE] && request[WRITE].channel == c[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        read_credits[c] <= COUNT_W'(QUEUE_CREDITS);
        write_credits[c] <= COUNT_W'(QUEUE_CREDITS);
        slot_free[c] <= '1;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        read_credits[c] <= read_credits[c] + COUNT_W'(credit[c].read_entry_free) - COUNT_W'(read_spend[c]);
        write_credits[c] <= write_credits[c] + COUNT_W'(credit[c].write_entry_free) - COUNT_W'(write_spend[c]);
        slot_free[c] <= (slot_free[c] & ~(slot_pick[c] & {WSLOTS_PER_PORT{write_spend[c]}})) | slot_return[c];
      end
    end
  end

  // resource check
  // Whether the head sub-request holds its credits and waits for no earlier one is registered per lane, so only
  // the reorder unit's offer and a flag of pending same-line conflicts, kept in a flop beside the conflict vector,
  // are left in front of the lane choice. The next value is found for both outcomes of this cycle's choice and
  // picked by it at the end.
  logic [1:0]         entering_valid;
  logic [1:0]         entering_channel;
  logic [1:0]         entering_follows;
  logic [1:0]         waiting_clear;
  logic [1:0]         conflict_any;
  logic [1:0]         credit_kept [2];
  logic [1:0]         credit_spent [2];
  logic [1:0]         eligible_moved [2];
  logic [1:0]         eligible_stayed [2];
  logic [1:0]         eligible [2];
  logic [COUNT_W-1:0] read_left [2];
  logic [COUNT_W-1:0] write_left [2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      entering_valid[d] = hold_valid[d] || burst_valid[d];
      entering_channel[d] = hold_valid[d] ? hold[d].channel : split[d].channel;
      entering_follows[d] = hold_valid[d] ? follows_hold[d] : follows_split[d];
      waiting_clear[d] = !(follow[d] && !(done_valid[d] && done_tag[d] == follow_tag[d]));
      conflict_any[d] = conflict_pending[d];
    end
    for (int c = 0; c < 2; c++) begin
      read_left[c] = read_credits[c] + COUNT_W'(credit[c].read_entry_free);
      write_left[c] = write_credits[c] + COUNT_W'(credit[c].write_entry_free);
      credit_kept[READ][c] = read_left[c] != '0;
      credit_kept[WRITE][c] = write_left[c] != '0 && (slot_free[c] | slot_return[c]) != '0;
      if (request[READ].channel == c[0]) begin
        credit_spent[READ][c] = read_left[c] != COUNT_W'(1);
      end else begin
        credit_spent[READ][c] = credit_kept[READ][c];
      end
      if (request[WRITE].channel == c[0]) begin
        credit_spent[WRITE][c] = write_left[c] != COUNT_W'(1) &&
                                 ((slot_free[c] & ~slot_pick[c]) | slot_return[c]) != '0;
      end else begin
        credit_spent[WRITE][c] = credit_kept[WRITE][c];
      end
    end
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 2; c++) begin
        eligible_moved[d][c] = entering_valid[d] && entering_channel[d] == c[0] && !entering_follows[d] &&
                               credit_spent[d][c];
        if (request_valid[d]) begin
          eligible_stayed[d][c] = request[d].channel == c[0] && waiting_clear[d] && credit_kept[d][c];
        end else begin
          eligible_stayed[d][c] = entering_valid[d] && entering_channel[d] == c[0] && credit_kept[d][c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible[READ] <= '0;
      eligible[WRITE] <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        eligible[d] <= go[d] ? eligible_moved[d] : eligible_stayed[d];
      end
    end
  end

  assign rd_alloc_valid = go[READ];
  assign rd_alloc_id = request[READ].id;
  assign rd_alloc_len = request[READ].len;
  assign rd_alloc_last = request[READ].last;

  assign wr_alloc_valid = go[WRITE];
  assign wr_alloc_id = request[WRITE].id;
  assign wr_alloc_last = request[WRITE].last;

  // header lanes
  header_flit_t header [2];
  logic [1:0]   lane_request [2];
  logic [1:0]   lane_grant [2];
  logic [1:0]   lane_take [2];
  logic [1:0]   lane_ready;

  assign header[READ] = '{
    port: 2'(PORT), write: 1'b0, tag: rd_alloc_slot, wslot: '0, line: request[READ].line,
    beat: request[READ].beat, len: request[READ].len, qos: request[READ].qos
  };
  assign header[WRITE] = '{
    port: 2'(PORT), write: 1'b1, tag: wr_alloc_tag, wslot: slot_number[request[WRITE].channel],
    line: request[WRITE].line, beat: request[WRITE].beat, len: request[WRITE].len, qos: request[WRITE].qos
  };

  for (genvar c = 0; c < 2; c++) begin : lane
    assign lane_request[c][READ] = eligible[READ][c] && rd_alloc_ready && !conflict_any[READ];
    assign lane_request[c][WRITE] = eligible[WRITE][c] && wr_alloc_ready && !conflict_any[WRITE];

    noc_rr_arbiter #(.N(2)) arbiter (
      .clk, .rst_n,
      .request(lane_request[c]), .advance(lane_ready[c]), .grant(lane_grant[c])
    );

    assign lane_take[c] = lane_request[c] & lane_grant[c] & {2{lane_ready[c]}};

    noc_pipe #(.WIDTH(HEADER_W)) header_register (
      .clk, .rst_n,
      .in_valid((lane_request[c] & lane_grant[c]) != 2'b00), .in_ready(lane_ready[c]),
      .in_data(lane_grant[c][WRITE] ? header[WRITE] : header[READ]),
      .out_valid(hdr_valid[c]), .out_ready(hdr_ready[c]), .out_data(hdr_flit[c])
    );
  end

  assign go = lane_take[0] | lane_take[1];

  // write records in slot order
  // A record is queued one cycle after its allocation to keep the queue's write decode off the lane choice,
  // and passes the queue when it is empty. A record keeps its write slot until its last beat has left, which
  // bounds the records in flight by the 16 write slots.
  write_record_t record_new;
  write_record_t record_queued;
  write_record_t record;
  logic          record_new_valid;
  logic          record_push;
  logic          record_space;
  logic          record_queued_valid;
  logic          record_queued_ready;
  logic          record_head_ready;
  logic          record_valid;
  logic          record_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_new_valid <= 1'b0;
    end else begin
      record_new_valid <= go[WRITE];
    end
  end

  always_ff @(posedge clk) begin
    record_new <= '{
      channel: request[WRITE].channel, wslot: slot_number[request[WRITE].channel],
      beat: request[WRITE].beat, len: request[WRITE].len
    };
  end

  assign record_push = record_new_valid && (record_queued_valid || !record_head_ready);

  noc_fifo #(.WIDTH($bits(write_record_t)), .DEPTH(2 * WSLOTS_PER_PORT)) write_records (
    .clk, .rst_n,
    .in_valid(record_push), .in_ready(record_space),
    .in_data(record_new),
    .out_valid(record_queued_valid), .out_ready(record_queued_ready), .out_data(record_queued)
  );

  assign record_queued_ready = record_head_ready;

  noc_pipe #(.WIDTH($bits(write_record_t))) record_head (
    .clk, .rst_n,
    .in_valid(record_queued_valid || record_new_valid), .in_ready(record_head_ready),
    .in_data(record_queued_valid ? record_queued : record_new),
    .out_valid(record_valid), .out_ready(record_pop), .out_data(record)
  );

  // write data lanes
  logic [BEAT_W-1:0] beat_count;
  logic [1:0]        data_lane_ready;
  data_flit_t        data_out;

  assign w_send = w_beat_valid && record_valid && data_lane_ready[record.channel];
  assign record_pop = w_send && beat_count == record.len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (w_send) begin
      beat_count <= record_pop ? '0 : beat_count + 1'b1;
    end
  end

  assign data_out = '{
    port: 2'(PORT), wslot: record.wslot, beat: record.beat + beat_count, strb: w_beat.strb, data: w_beat.data
  };

  for (genvar c = 0; c < 2; c++) begin : data_lane
    noc_pipe #(.WIDTH(DATA_FLIT_W)) data_register (
      .clk, .rst_n,
      .in_valid(w_beat_valid && record_valid && record.channel == c[0]), .in_ready(data_lane_ready[c]),
      .in_data(data_out),
      .out_valid(data_valid[c]), .out_ready(data_ready[c]), .out_data(data_flit[c])
    );
  end

  // idle
  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int c = 0; c < 2; c++) begin
      credits_home &= read_credits[c] == COUNT_W'(QUEUE_CREDITS) && write_credits[c] == COUNT_W'(QUEUE_CREDITS) &&
                      slot_free[c] == '1;
    end
  end

  assign idle = ar_ready && aw_ready && w_ready && burst_valid == '0 && !w_beat_valid && request_valid == '0 &&
                !record_new_valid && !record_queued_valid && !record_valid && hdr_valid == '0 && data_valid == '0 &&
                credits_home;

  // consistency checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!record_push || record_space);
      assert (!hold_valid[READ] || request_valid[READ]);
      assert (!hold_valid[WRITE] || request_valid[WRITE]);
      assert (!go[READ] || !entry_valid[READ][rd_alloc_slot]);
      assert (!go[WRITE] || !entry_valid[WRITE][wr_alloc_tag]);
      assert (conflict_pending[READ] == (conflict[READ] != '0));
      assert (conflict_pending[WRITE] == (conflict[WRITE] != '0));
      for (int c = 0; c < 2; c++) begin
        assert ((eligible[READ][c] && !conflict_any[READ]) ==
                (request_valid[READ] && request[READ].channel == c[0] && read_credits[c] != '0 && !blocked[READ]));
        assert ((eligible[WRITE][c] && !conflict_any[WRITE]) ==
                (request_valid[WRITE] && request[WRITE].channel == c[0] && write_credits[c] != '0 &&
                 slot_free[c] != '0 && !blocked[WRITE]));
      end
      for (int c = 0; c < 2; c++) begin
        assert (!credit[c].read_entry_free || read_credits[c] != COUNT_W'(QUEUE_CREDITS) || read_spend[c]);
        assert (!credit[c].write_entry_free || write_credits[c] != COUNT_W'(QUEUE_CREDITS) || write_spend[c]);
        assert (!credit[c].wslot_free || !slot_free[c][credit[c].wslot]);
      end
    end
  end

endmodule
