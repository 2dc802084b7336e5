module noc_egress
  import noc_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          qos_high,
  input  logic [3:0]          qos_mid,
  input  logic [7:0]          age_limit,
  input  logic [3:0]          group_limit,
  input  logic [2:0]          hdr_valid,
  output logic [2:0]          hdr_ready,
  input  header_flit_t [2:0]  hdr_flit,
  input  logic [2:0]          data_valid,
  output logic [2:0]          data_ready,
  input  data_flit_t [2:0]    data_flit,
  output logic [3:0]          rdata_valid,
  input  logic [3:0]          rdata_ready,
  output rdata_flit_t [3:0]   rdata_flit,
  output logic [3:0]          bresp_valid,
  input  logic [3:0]          bresp_ready,
  output bresp_flit_t [3:0]   bresp_flit,
  output credit_t [3:0]       credit,
  output logic                aw_valid,
  input  logic                aw_ready,
  output logic [6:0]          aw_id,
  output logic [39:0]         aw_addr,
  output logic [1:0]          aw_len,
  output logic [3:0]          aw_qos,
  output logic                w_valid,
  input  logic                w_ready,
  output logic [127:0]        w_data,
  output logic [15:0]         w_strb,
  output logic                w_last,
  input  logic                b_valid,
  output logic                b_ready,
  input  logic [6:0]          b_id,
  input  logic [1:0]          b_resp,
  output logic                ar_valid,
  input  logic                ar_ready,
  output logic [6:0]          ar_id,
  output logic [39:0]         ar_addr,
  output logic [1:0]          ar_len,
  output logic [3:0]          ar_qos,
  input  logic                r_valid,
  output logic                r_ready,
  input  logic [6:0]          r_id,
  input  logic [127:0]        r_data,
  input  logic [1:0]          r_resp,
  input  logic                r_last,
  output logic                idle
);

  localparam int ENTRIES = QUEUE_ENTRIES;
  localparam int HALF = ENTRIES / 2;
  localparam int WSLOTS = PORTS * WSLOTS_PER_PORT;
  localparam int SLOT_W = $clog2(WSLOTS);
  localparam int BEATS = 1 << BEAT_W;

  // request lanes: 0 = the outer row's port, 1 = the own row's port, 2 = the cross link from the other half
  localparam int OUTER = CHANNEL == 0 ? 0 : 3;
  localparam int OWN = CHANNEL + 1;
  localparam logic [3:0] OTHER_HALF = CHANNEL == 0 ? 4'b1100 : 4'b0011;

  function automatic int lane_of(int port);
    return port == OUTER ? 0 : port == OWN ? 1 : 2;
  endfunction

  // beats between the read decision and the W skid, and response lane depth
  localparam int BEAT_CREDITS = 4;
  localparam int LANE_DEPTH = 4;

  typedef struct packed {
    logic [MID_W-1:0]  id;
    logic [LINE_W-1:0] line;
    logic [BEAT_W-1:0] beat;
    logic [MLEN_W-1:0] len;
    logic [QOS_W-1:0]  qos;
  } request_t;

  typedef struct packed {
    logic [1:0]         port;
    logic [WSLOT_W-1:0] wslot;
    logic [BEAT_W-1:0]  beat;
    logic [MLEN_W-1:0]  len;
  } write_order_t;

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [STRB_W-1:0] strb;
    logic              last;
  } write_beat_t;

  typedef struct packed {
    logic [MID_W-1:0]  id;
    logic [1:0]        resp;
    logic              last;
    logic [DATA_W-1:0] data;
  } read_beat_t;

  typedef struct packed {
    logic [MID_W-1:0] id;
    logic [1:0]       resp;
  } write_response_t;

  // settings, copied every cycle from the registers across the die
  logic [3:0] qos_high_local;
  logic [3:0] qos_mid_local;
  logic [7:0] age_limit_local;
  logic [7:0] age_limit_early;
  logic [3:0] group_limit_local;

  always_ff @(posedge clk) begin
    qos_high_local <= qos_high;
    qos_mid_local <= qos_mid;
    age_limit_local <= age_limit;
    age_limit_early <= age_limit == '0 ? '0 : age_limit - 8'd1;
    group_limit_local <= group_limit;
  end

  // Every header holds a reserved place, so each header lane is drained unconditionally and its ready stays
  // high after reset. The lanes arrive over long wires and are registered first.
  logic [2:0]         header_valid;
  header_flit_t [2:0] header;

  for (genvar lane = 0; lane < 3; lane++) begin : g_header_lane
    noc_pipe #(
      .WIDTH(HEADER_W)
    ) header_input (
      .clk,
      .rst_n,
      .in_valid(hdr_valid[lane]),
      .in_ready(hdr_ready[lane]),
      .in_data(hdr_flit[lane]),
      .out_valid(header_valid[lane]),
      .out_ready(1'b1),
      .out_data(header[lane])
    );
  end

  // queue entry {write, port, k}
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] queued;
  logic [ENTRIES-1:0] enter;
  logic [ENTRIES-1:0] grant;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] aged;
  logic [ENTRIES-1:0] high;
  logic [ENTRIES-1:0] mid;
  logic [2:0]         header_pair [3];
  logic [2:0]         header_second;

  logic [7:0]         entry_age [ENTRIES];
  logic [TAG_W-1:0]   entry_tag [ENTRIES];
  logic [WSLOT_W-1:0] entry_wslot [ENTRIES];
  logic [LINE_W-1:0]  entry_line [ENTRIES];
  logic [BEAT_W-1:0]  entry_beat [ENTRIES];
  logic [MLEN_W-1:0]  entry_len [ENTRIES];
  logic [QOS_W-1:0]   entry_qos [ENTRIES];

  // The lanes serve different ports, so their entries never coincide and all three can enter in one cycle.
  always_comb begin
    enter = '0;
    for (int lane = 0; lane < 3; lane++) begin
      header_pair[lane] = {header[lane].write, header[lane].port};
      header_second[lane] = occupied[{header_pair[lane], 1'b0}];
      if (header_valid[lane]) begin
        enter[{header_pair[lane], header_second[lane]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      queued <= '0;
    end else begin
      occupied <= (occupied & ~release_entry) | enter;
      queued <= (queued & ~grant) | enter;
    end
  end

  // class of the incoming headers
  logic [2:0] header_high;
  logic [2:0] header_mid;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      header_high[lane] = header[lane].qos >= qos_high_local;
      header_mid[lane] = header[lane].qos < qos_high_local && header[lane].qos >= qos_mid_local;
    end
  end

  // Age and class are refreshed every cycle so register writes take effect. A counting entry is compared with
  // the limit less one, which keeps the increment off the compare.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam int LANE = lane_of((i / 2) % PORTS);

    logic       age_counts;
    logic [7:0] age_step;

    assign age_counts = queued[i] && entry_age[i] != 8'hff;
    assign age_step = age_counts ? entry_age[i] + 8'd1 : entry_age[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_age[i] <= '0;
        aged[i] <= 1'b0;
        high[i] <= 1'b0;
        mid[i] <= 1'b0;
      end else if (enter[i]) begin
        entry_age[i] <= '0;
        aged[i] <= age_limit_local == '0;
        high[i] <= header_high[LANE];
        mid[i] <= header_mid[LANE];
      end else begin
        entry_age[i] <= age_step;
        aged[i] <= age_counts ? entry_age[i] >= age_limit_early : entry_age[i] >= age_limit_local;
        high[i] <= entry_qos[i] >= qos_high_local;
        mid[i] <= entry_qos[i] < qos_high_local && entry_qos[i] >= qos_mid_local;
      end
    end

    always_ff @(posedge clk) begin
      if (enter[i]) begin
        entry_tag[i] <= header[LANE].tag;
        entry_wslot[i] <= header[LANE].wslot;
        entry_line[i] <= header[LANE].line;
        entry_beat[i] <= header[LANE].beat;
        entry_len[i] <= header[LANE].len;
        entry_qos[i] <= header[LANE].qos;
      end
    end
  end

  // arbitration
  logic read_open;
  logic write_open;

  noc_qos_arbiter #(
    .N(ENTRIES)
  ) arbiter (
    .clk,
    .rst_n,
    .group_limit(group_limit_local),
    .write({{HALF{1'b1}}, {HALF{1'b0}}}),
    .enter,
    .waiting(queued),
    .read_open,
    .write_open,
    .aged,
    .high,
    .mid,
    .grant
  );

  // The grant is registered and the entry is read one cycle later, to keep the
  // arbiter and the 8-way entry select in separate cycles. The entry stays occupied
  // until its request has moved on, so the port cannot refill it while it waits.
  logic            ar_pick_valid;
  logic            aw_pick_valid;
  logic [HALF-1:0] ar_pick;
  logic [HALF-1:0] aw_pick;
  logic            ar_skid_ready;
  logic            aw_skid_ready;
  logic            ar_handoff;
  logic            aw_handoff;

  assign read_open = !ar_pick_valid || ar_skid_ready;
  assign write_open = !aw_pick_valid || aw_skid_ready;
  assign ar_handoff = ar_pick_valid && ar_skid_ready;
  assign aw_handoff = aw_pick_valid && aw_skid_ready;
  assign release_entry = {aw_pick & {HALF{aw_handoff}}, ar_pick & {HALF{ar_handoff}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_pick_valid <= 1'b0;
      ar_pick <= '0;
      aw_pick_valid <= 1'b0;
      aw_pick <= '0;
    end else begin
      if (read_open) begin
        ar_pick_valid <= |grant[HALF-1:0];
        ar_pick <= grant[HALF-1:0];
      end
      if (write_open) begin
        aw_pick_valid <= |grant[ENTRIES-1:HALF];
        aw_pick <= grant[ENTRIES-1:HALF];
      end
    end
  end

  // entry select
  request_t     ar_request;
  request_t     aw_request;
  write_order_t aw_order;

  always_comb begin
    ar_request = '0;
    aw_request = '0;
    aw_order = '0;
    for (int k = 0; k < HALF; k++) begin
      if (ar_pick[k]) begin
        ar_request.id = ar_request.id | {2'(k / 2), entry_tag[k]};
        ar_request.line = ar_request.line | entry_line[k];
        ar_request.beat = ar_request.beat | entry_beat[k];
        ar_request.len = ar_request.len | entry_len[k];
        ar_request.qos = ar_request.qos | entry_qos[k];
      end
      if (aw_pick[k]) begin
        aw_request.id = aw_request.id | {2'(k / 2), entry_tag[HALF + k]};
        aw_request.line = aw_request.line | entry_line[HALF + k];
        aw_request.beat = aw_request.beat | entry_beat[HALF + k];
        aw_request.len = aw_request.len | entry_len[HALF + k];
        aw_request.qos = aw_request.qos | entry_qos[HALF + k];
        aw_order.wslot = aw_order.wslot | entry_wslot[HALF + k];
      end
    end
    aw_order.port = aw_request.id[MID_W-1:MID_W-2];
    aw_order.beat = aw_request.beat;
    aw_order.len = aw_request.len;
  end

  // AR output
  logic     ar_stage_valid;
  logic     ar_stage_ready;
  request_t ar_stage;
  request_t ar_out;

  noc_skid #(
    .WIDTH($bits(request_t))
  ) ar_skid (
    .clk,
    .rst_n,
    .in_valid(ar_pick_valid),
    .in_ready(ar_skid_ready),
    .in_data(ar_request),
    .out_valid(ar_stage_valid),
    .out_ready(ar_stage_ready),
    .out_data(ar_stage)
  );

  noc_pipe #(
    .WIDTH($bits(request_t))
  ) ar_pipe (
    .clk,
    .rst_n,
    .in_valid(ar_stage_valid),
    .in_ready(ar_stage_ready),
    .in_data(ar_stage),
    .out_valid(ar_valid),
    .out_ready(ar_ready),
    .out_data(ar_out)
  );

  assign ar_id = ar_out.id;
  assign ar_addr = {ar_out.line, ar_out.beat, 4'b0};
  assign ar_len = ar_out.len;
  assign ar_qos = ar_out.qos;

  // AW output
  logic     aw_stage_valid;
  logic     aw_stage_ready;
  request_t aw_stage;
  request_t aw_out;

  noc_skid #(
    .WIDTH($bits(request_t))
  ) aw_skid (
    .clk,
    .rst_n,
    .in_valid(aw_pick_valid),
    .in_ready(aw_skid_ready),
    .in_data(aw_request),
    .out_valid(aw_stage_valid),
    .out_ready(aw_stage_ready),
    .out_data(aw_stage)
  );

  noc_pipe #(
    .WIDTH($bits(request_t))
  ) aw_pipe (
    .clk,
    .rst_n,
    .in_valid(aw_stage_valid),
    .in_ready(aw_stage_ready),
    .in_data(aw_stage),
    .out_valid(aw_valid),
    .out_ready(aw_ready),
    .out_data(aw_out)
  );

  assign aw_id = aw_out.id;
  assign aw_addr = {aw_out.line, aw_out.beat, 4'b0};
  assign aw_len = aw_out.len;
  assign aw_qos = aw_out.qos;

  // W order, one entry per AW in AW order
  // A skid between the queue and the head register keeps the queue's pop off the W sequencer's decision.
  logic         order_ready;
  logic         order_valid;
  logic         order_taken;
  write_order_t order_next;
  logic         order_skid_valid;
  logic         order_skid_ready;
  write_order_t order_skid;
  logic         head_valid;
  logic         head_done;
  write_order_t head;

  noc_fifo #(
    .WIDTH($bits(write_order_t)),
    .DEPTH(WSLOTS)
  ) write_order (
    .clk,
    .rst_n,
    .in_valid(aw_handoff),
    .in_ready(order_ready),
    .in_data(aw_order),
    .out_valid(order_valid),
    .out_ready(order_taken),
    .out_data(order_next)
  );

  noc_skid #(
    .WIDTH($bits(write_order_t))
  ) write_order_skid (
    .clk,
    .rst_n,
    .in_valid(order_valid),
    .in_ready(order_taken),
    .in_data(order_next),
    .out_valid(order_skid_valid),
    .out_ready(order_skid_ready),
    .out_data(order_skid)
  );

  noc_pipe #(
    .WIDTH($bits(write_order_t))
  ) write_head (
    .clk,
    .rst_n,
    .in_valid(order_skid_valid),
    .in_ready(order_skid_ready),
    .in_data(order_skid),
    .out_valid(head_valid),
    .out_ready(head_done),
    .out_data(head)
  );

  // write data lanes, registered behind their skids
  logic [2:0]       data_skid_valid;
  logic [2:0]       data_skid_ready;
  data_flit_t [2:0] data_skid;
  logic [2:0]       data_lane_valid;
  logic [2:0]       data_lane_ready;
  data_flit_t [2:0] data_lane;

  for (genvar lane = 0; lane < 3; lane++) begin : g_data_lane
    noc_skid #(
      .WIDTH(DATA_FLIT_W)
    ) data_skid_buffer (
      .clk,
      .rst_n,
      .in_valid(data_valid[lane]),
      .in_ready(data_ready[lane]),
      .in_data(data_flit[lane]),
      .out_valid(data_skid_valid[lane]),
      .out_ready(data_skid_ready[lane]),
      .out_data(data_skid[lane])
    );

    noc_pipe #(
      .WIDTH(DATA_FLIT_W)
    ) data_input (
      .clk,
      .rst_n,
      .in_valid(data_skid_valid[lane]),
      .in_ready(data_skid_ready[lane]),
      .in_data(data_skid[lane]),
      .out_valid(data_lane_valid[lane]),
      .out_ready(data_lane_ready[lane]),
      .out_data(data_lane[lane])
    );
  end

  // merge of the data lanes, round robin over the four source ports
  logic [PORTS-1:0]  data_request;
  logic [PORTS-1:0]  data_grant;
  logic              data_in_valid;
  data_flit_t        data_in;
  logic [SLOT_W-1:0] data_slot;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      data_request[p] = data_lane_valid[lane_of(p)] && (lane_of(p) != 2 || data_lane[2].port == 2'(p));
    end
  end

  noc_rr_arbiter #(
    .N(PORTS)
  ) data_arbiter (
    .clk,
    .rst_n,
    .request(data_request),
    .advance(1'b1),
    .grant(data_grant)
  );

  assign data_in_valid = |data_request;
  assign data_in = data_grant[OUTER] ? data_lane[0] : data_grant[OWN] ? data_lane[1] : data_lane[2];
  assign data_lane_ready = {|(data_grant & OTHER_HALF), data_grant[OWN], data_grant[OUTER]};

  assign data_slot = {data_in.port, data_in.wslot};

  logic                     sram_write_enable;
  logic [SLOT_W+BEAT_W-1:0] sram_write_addr;
  logic [DATA_W-1:0]        sram_write_data;
  logic [STRB_W-1:0]        sram_write_strb;
  logic [SLOT_W-1:0]        write_slot;
  logic [BEAT_W-1:0]        write_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_write_enable <= 1'b0;
    end else begin
      sram_write_enable <= data_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_in_valid) begin
      sram_write_addr <= {data_slot, data_in.beat};
      sram_write_data <= data_in.data;
      sram_write_strb <= data_in.strb;
    end
  end

  assign {write_slot, write_beat} = sram_write_addr;

  // W sequencer
  logic [BEATS-1:0]         arrived [WSLOTS];
  logic [SLOT_W-1:0]        read_slot;
  logic [BEAT_W-1:0]        offset;
  logic [BEAT_W-1:0]        read_beat;
  logic                     head_last;
  logic                     issue;
  logic [2:0]               beats_in_flight;
  logic                     beat_taken;
  logic                     sram_read_enable;
  logic [SLOT_W+BEAT_W-1:0] sram_read_addr;
  logic                     sram_read_last;
  logic                     sram_out_valid;
  logic                     sram_out_last;
  logic [63:0]              sram_low;
  logic [63:0]              sram_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              sram_strobe;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     beat_valid;
  write_beat_t              beat_word;

  assign read_slot = {head.port, head.wslot};
  assign read_beat = head.beat + offset;
  assign head_last = offset == head.len;
  assign issue = head_valid && arrived[read_slot][read_beat]
              && (beats_in_flight != 3'(BEAT_CREDITS) || beat_taken);
  assign head_done = issue && head_last;

  // The arrived bit is set from the write registers on the edge that writes the beat, which keeps the data merge
  // off its decode. A read of the beat is issued a cycle later at the earliest, so it falls after the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < WSLOTS; s++) begin
        arrived[s] <= '0;
      end
    end else begin
      for (int s = 0; s < WSLOTS; s++) begin
        for (int b = 0; b < BEATS; b++) begin
          if (sram_write_enable && write_slot == SLOT_W'(s) && write_beat == BEAT_W'(b)) begin
            arrived[s][b] <= 1'b1;
          end else if (head_done && read_slot == SLOT_W'(s)) begin
            arrived[s][b] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      beats_in_flight <= '0;
      sram_read_enable <= 1'b0;
      sram_out_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (issue) begin
        offset <= head_last ? '0 : offset + 1'b1;
      end
      beats_in_flight <= beats_in_flight + 3'(issue) - 3'(beat_taken);
      sram_read_enable <= issue;
      sram_out_valid <= sram_read_enable;
      beat_valid <= sram_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sram_read_addr <= {read_slot, read_beat};
      sram_read_last <= head_last;
    end
  end

  // SRAM read data goes straight into the beat register
  always_ff @(posedge clk) begin
    sram_out_last <= sram_read_last;
    beat_word.data <= {sram_high, sram_low};
    beat_word.strb <= sram_strobe[STRB_W-1:0];
    beat_word.last <= sram_out_last;
  end

  noc_sram_128x64 data_low (
    .clk,
    .scan_en,
    .read_enable(sram_read_enable),
    .read_addr(sram_read_addr),
    .read_data(sram_low),
    .write_enable(sram_write_enable),
    .write_addr(sram_write_addr),
    .write_data(sram_write_data[63:0])
  );

  noc_sram_128x64 data_high (
    .clk,
    .scan_en,
    .read_enable(sram_read_enable),
    .read_addr(sram_read_addr),
    .read_data(sram_high),
    .write_enable(sram_write_enable),
    .write_addr(sram_write_addr),
    .write_data(sram_write_data[127:64])
  );

  noc_sram_128x64 strobe (
    .clk,
    .scan_en,
    .read_enable(sram_read_enable),
    .read_addr(sram_read_addr),
    .read_data(sram_strobe),
    .write_enable(sram_write_enable),
    .write_addr(sram_write_addr),
    .write_data({{(64 - STRB_W){1'b0}}, sram_write_strb})
  );

  // W output, the beat register bypasses the FIFO when it is empty
  logic        beat_fifo_valid;
  logic        beat_fifo_ready;
  write_beat_t beat_fifo_word;
  logic        w_skid_ready;
  logic        w_stage_valid;
  logic        w_stage_ready;
  write_beat_t w_stage;
  write_beat_t w_out;

  assign beat_taken = w_skid_ready && (beat_fifo_valid || beat_valid);

  noc_fifo #(
    .WIDTH($bits(write_beat_t)),
    .DEPTH(BEAT_CREDITS)
  ) beat_fifo (
    .clk,
    .rst_n,
    .in_valid(beat_valid && (beat_fifo_valid || !w_skid_ready)),
    .in_ready(beat_fifo_ready),
    .in_data(beat_word),
    .out_valid(beat_fifo_valid),
    .out_ready(w_skid_ready),
    .out_data(beat_fifo_word)
  );

  noc_skid #(
    .WIDTH($bits(write_beat_t))
  ) w_skid (
    .clk,
    .rst_n,
    .in_valid(beat_fifo_valid || beat_valid),
    .in_ready(w_skid_ready),
    .in_data(beat_fifo_valid ? beat_fifo_word : beat_word),
    .out_valid(w_stage_valid),
    .out_ready(w_stage_ready),
    .out_data(w_stage)
  );

  noc_pipe #(
    .WIDTH($bits(write_beat_t))
  ) w_pipe (
    .clk,
    .rst_n,
    .in_valid(w_stage_valid),
    .in_ready(w_stage_ready),
    .in_data(w_stage),
    .out_valid(w_valid),
    .out_ready(w_ready),
    .out_data(w_out)
  );

  assign w_data = w_out.data;
  assign w_strb = w_out.strb;
  assign w_last = w_out.last;

  // credit return
  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= '0;
      end else begin
        credit[p].read_entry_free <= ar_handoff && ar_request.id[MID_W-1:MID_W-2] == 2'(p);
        credit[p].write_entry_free <= aw_handoff && aw_order.port == 2'(p);
        credit[p].wslot_free <= head_done && head.port == 2'(p);
        if (head_done) begin
          credit[p].wslot <= head.wslot;
        end
      end
    end
  end

  // R input register
  logic       r_stage_valid;
  logic       r_stage_ready;
  read_beat_t r_stage;
  logic       r_head_valid;
  logic       r_head_ready;
  read_beat_t r_head;
  logic [1:0] r_lane;

  noc_skid #(
    .WIDTH($bits(read_beat_t))
  ) r_skid (
    .clk,
    .rst_n,
    .in_valid(r_valid),
    .in_ready(r_ready),
    .in_data({r_id, r_resp, r_last, r_data}),
    .out_valid(r_stage_valid),
    .out_ready(r_stage_ready),
    .out_data(r_stage)
  );

  noc_pipe #(
    .WIDTH($bits(read_beat_t))
  ) r_input (
    .clk,
    .rst_n,
    .in_valid(r_stage_valid),
    .in_ready(r_stage_ready),
    .in_data(r_stage),
    .out_valid(r_head_valid),
    .out_ready(r_head_ready),
    .out_data(r_head)
  );

  // R lanes, each FIFO is bypassed when empty
  logic [PORTS-1:0]        r_lane_open;
  logic [PORTS-1:0]        r_take;
  logic [PORTS-1:0]        r_fifo_valid;
  logic [PORTS-1:0]        r_lane_ready;
  rdata_flit_t             r_flit;
  rdata_flit_t [PORTS-1:0] r_fifo_flit;

  assign r_lane = r_head.id[MID_W-1:MID_W-2];
  assign r_head_ready = r_lane_open[r_lane];
  assign r_flit = {r_head.id[TAG_W-1:0], r_head.resp, r_head.last, r_head.data};

  for (genvar p = 0; p < PORTS; p++) begin : g_r_lane
    assign r_take[p] = r_head_valid && r_lane == 2'(p) && r_lane_open[p];

    noc_fifo #(
      .WIDTH(RDATA_W),
      .DEPTH(LANE_DEPTH)
    ) r_fifo (
      .clk,
      .rst_n,
      .in_valid(r_take[p] && (r_fifo_valid[p] || !r_lane_ready[p])),
      .in_ready(r_lane_open[p]),
      .in_data(r_flit),
      .out_valid(r_fifo_valid[p]),
      .out_ready(r_lane_ready[p]),
      .out_data(r_fifo_flit[p])
    );

    noc_pipe #(
      .WIDTH(RDATA_W)
    ) r_out (
      .clk,
      .rst_n,
      .in_valid(r_fifo_valid[p] || r_take[p]),
      .in_ready(r_lane_ready[p]),
      .in_data(r_fifo_valid[p] ? r_fifo_flit[p] : r_flit),
      .out_valid(rdata_valid[p]),
      .out_ready(rdata_ready[p]),
      .out_data(rdata_flit[p])
    );
  end

  // B input register
  logic            b_stage_valid;
  logic            b_stage_ready;
  write_response_t b_stage;
  logic            b_head_valid;
  logic            b_head_ready;
  write_response_t b_head;
  logic [1:0]      b_lane;

  noc_skid #(
    .WIDTH($bits(write_response_t))
  ) b_skid (
    .clk,
    .rst_n,
    .in_valid(b_valid),
    .in_ready(b_ready),
    .in_data({b_id, b_resp}),
    .out_valid(b_stage_valid),
    .out_ready(b_stage_ready),
    .out_data(b_stage)
  );

  noc_pipe #(
    .WIDTH($bits(write_response_t))
  ) b_input (
    .clk,
    .rst_n,
    .in_valid(b_stage_valid),
    .in_ready(b_stage_ready),
    .in_data(b_stage),
    .out_valid(b_head_valid),
    .out_ready(b_head_ready),
    .out_data(b_head)
  );

  // B lanes
  logic [PORTS-1:0]        b_lane_open;
  logic [PORTS-1:0]        b_take;
  logic [PORTS-1:0]        b_fifo_valid;
  logic [PORTS-1:0]        b_lane_ready;
  bresp_flit_t             b_flit;
  bresp_flit_t [PORTS-1:0] b_fifo_flit;

  assign b_lane = b_head.id[MID_W-1:MID_W-2];
  assign b_head_ready = b_lane_open[b_lane];
  assign b_flit = {b_head.id[TAG_W-1:0], b_head.resp};

  for (genvar p = 0; p < PORTS; p++) begin : g_b_lane
    assign b_take[p] = b_head_valid && b_lane == 2'(p) && b_lane_open[p];

    noc_fifo #(
      .WIDTH(BRESP_W),
      .DEPTH(LANE_DEPTH)
    ) b_fifo (
      .clk,
      .rst_n,
      .in_valid(b_take[p] && (b_fifo_valid[p] || !b_lane_ready[p])),
      .in_ready(b_lane_open[p]),
      .in_data(b_flit),
      .out_valid(b_fifo_valid[p]),
      .out_ready(b_lane_ready[p]),
      .out_data(b_fifo_flit[p])
    );

    noc_pipe #(
      .WIDTH(BRESP_W)
    ) b_out (
      .clk,
      .rst_n,
      .in_valid(b_fifo_valid[p] || b_take[p]),
      .in_ready(b_lane_ready[p]),
      .in_data(b_fifo_valid[p] ? b_fifo_flit[p] : b_flit),
      .out_valid(bresp_valid[p]),
      .out_ready(bresp_ready[p]),
      .out_data(bresp_flit[p])
    );
  end

  // idle
  logic any_arrived;

  always_comb begin
    any_arrived = 1'b0;
    for (int s = 0; s < WSLOTS; s++) begin
      any_arrived = any_arrived || |arrived[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(|header_valid || |occupied
             || ar_pick_valid || !ar_skid_ready || ar_valid
             || aw_pick_valid || !aw_skid_ready || aw_valid
             || order_skid_valid || head_valid
             || |data_lane_valid || data_ready != '1 || sram_write_enable || any_arrived
             || beats_in_flight != '0 || !w_skid_ready || w_valid
             || !r_ready || r_head_valid || |r_fifo_valid || |rdata_valid
             || !b_ready || b_head_valid || |b_fifo_valid || |bresp_valid);
    end
  end

  // credit checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 3; lane++) begin
        assert (!header_valid[lane] || !occupied[{header_pair[lane], 1'b0}]
                || !occupied[{header_pair[lane], 1'b1}]);
      end
      assert (!aw_handoff || order_ready);
      assert (!beat_valid || !(beat_fifo_valid || !w_skid_ready) || beat_fifo_ready);
      assert (!sram_write_enable || !arrived[write_slot][write_beat]);
      assert (!sram_write_enable || !head_done || write_slot != read_slot);
    end
  end

  // Each lane carries the ports it is wired for, or its flits would land in another port's entries.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 3; lane++) begin
        for (int p = 0; p < PORTS; p++) begin
          assert (!(header_valid[lane] && header[lane].port == 2'(p)) || lane_of(p) == lane);
          assert (!(data_lane_valid[lane] && data_lane[lane].port == 2'(p)) || lane_of(p) == lane);
        end
      end
    end
  end

endmodule
