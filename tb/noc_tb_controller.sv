module noc_tb_controller
  import noc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [6:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [1:0]   awlen,
  input  logic [3:0]   awqos,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [6:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [6:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [1:0]   arlen,
  input  logic [3:0]   arqos,

  output logic         rvalid,
  input  logic         rready,
  output logic [6:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int POOL = 192;

  logic [127:0] memory [longint];

  // outstanding reads
  bit          read_live [POOL];
  logic [6:0]  read_id [POOL];
  logic [35:0] read_beat_address [POOL];
  int          read_beats [POOL];
  int          read_sent [POOL];
  int          read_due [POOL];
  int          read_taken [POOL];
  int          read_first [POOL];
  int          read_stalled [POOL];
  int          read_serial [POOL];
  int          read_queue [128][$];
  int          read_count = 0;
  int          read_current = -1;

  // accepted writes waiting for data, in address order
  logic [6:0]  write_id [$];
  logic [35:0] write_beat_address [$];
  int          write_beats [$];
  int          write_received = 0;
  logic [127:0] early_data [$];
  logic [15:0]  early_strb [$];

  // writes waiting for their response
  bit          bresp_live [POOL];
  logic [6:0]  bresp_id [POOL];
  int          bresp_due [POOL];
  int          bresp_serial [POOL];
  int          bresp_queue [128][$];
  int          bresp_count = 0;

  controller_setting_t setting;
  int now = 0;
  int serial = 0;

  initial begin
    setting = '{default: 0};
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    for (int index = 0; index < POOL; index++) begin
      read_live[index] = 1'b0;
      read_id[index] = '0;
      read_beat_address[index] = '0;
      read_beats[index] = 0;
      read_sent[index] = 0;
      read_due[index] = 0;
      read_taken[index] = 0;
      read_first[index] = 0;
      read_stalled[index] = 0;
      read_serial[index] = 0;
      bresp_live[index] = 1'b0;
      bresp_id[index] = '0;
      bresp_due[index] = 0;
      bresp_serial[index] = 0;
    end
  end

  function automatic bit chance(int percent);
    return ($urandom_range(99, 0) < percent);
  endfunction

  function automatic int latency(int low, int high);
    return (high > low) ? int'($urandom_range(high, low)) : low;
  endfunction

  function automatic logic [1:0] response(int slverr_percent, int decerr_percent);
    int draw;
    draw = $urandom_range(99, 0);
    if (draw < slverr_percent)
      return 2'b10;
    if (draw < slverr_percent + decerr_percent)
      return 2'b11;
    return 2'b00;
  endfunction

  function automatic logic [127:0] read_memory(logic [35:0] beat_address);
    if (memory.exists(longint'(beat_address)))
      return memory[longint'(beat_address)];
    return fill_pattern(beat_address, CHANNEL);
  endfunction

  // read beats accepted for a west port and not yet sent
  function automatic int pending_read_beats(int port);
    int beats;
    beats = 0;
    for (int entry = 0; entry < POOL; entry++)
      if (read_live[entry] && int'(read_id[entry][6:5]) == port)
        beats += read_beats[entry] - read_sent[entry];
    return beats;
  endfunction

  // The slot is allocated six edges ahead of the AR handshake at the earliest, and freed six edges after the R
  // handshake of its last beat when no earlier slot of its ID holds it. The cycles that a due entry waited at the R
  // output are left out, because the slice's own spare slots queue them there and not the memory.
  function automatic void note_round_trip(int entry);
    int round_trip;
    round_trip = now - read_taken[entry] + 12 - (read_first[entry] - read_due[entry] - 1) - read_stalled[entry];
    if (round_trip > memory_round_trip_longest)
      memory_round_trip_longest = round_trip;
  endfunction

  function automatic void write_memory(logic [35:0] beat_address, logic [127:0] data, logic [15:0] strb);
    logic [127:0] old;
    old = read_memory(beat_address);
    for (int byte_index = 0; byte_index < 16; byte_index++)
      if (strb[byte_index])
        old[byte_index*8 +: 8] = data[byte_index*8 +: 8];
    memory[longint'(beat_address)] = old;
  endfunction

  function automatic void reset_state();
    for (int index = 0; index < POOL; index++) begin
      read_live[index] = 1'b0;
      bresp_live[index] = 1'b0;
    end
    for (int id = 0; id < 128; id++) begin
      read_queue[id].delete();
      bresp_queue[id].delete();
    end
    read_count = 0;
    bresp_count = 0;
    read_current = -1;
    write_id.delete();
    write_beat_address.delete();
    write_beats.delete();
    write_received = 0;
    early_data.delete();
    early_strb.delete();
  endfunction

  function automatic int free_entry(ref bit live [POOL]);
    for (int index = 0; index < POOL; index++)
      if (!live[index])
        return index;
    return -1;
  endfunction

  // candidates and their serial numbers side by side
  function automatic int choose(int candidates[$], int serials[$]);
    int best;
    if (candidates.size() == 0)
      return -1;
    if (setting.return_order == RETURN_RANDOM)
      return candidates[$urandom_range(candidates.size() - 1, 0)];
    best = 0;
    for (int index = 1; index < candidates.size(); index++)
      if ((setting.return_order == RETURN_OLDEST) ? serials[index] < serials[best] : serials[index] > serials[best])
        best = index;
    return candidates[best];
  endfunction

  function automatic int pick_read();
    int candidates[$];
    int serials[$];
    int entry;
    for (int id = 0; id < 128; id++) begin
      if (read_queue[id].size() > 0) begin
        entry = read_queue[id][0];
        if (read_due[entry] <= now) begin
          candidates.push_back(entry);
          serials.push_back(read_serial[entry]);
        end
      end
    end
    return choose(candidates, serials);
  endfunction

  function automatic int pick_bresp();
    int candidates[$];
    int serials[$];
    int entry;
    for (int id = 0; id < 128; id++) begin
      if (bresp_queue[id].size() > 0) begin
        entry = bresp_queue[id][0];
        if (bresp_due[entry] <= now) begin
          candidates.push_back(entry);
          serials.push_back(bresp_serial[entry]);
        end
      end
    end
    return choose(candidates, serials);
  endfunction

  function automatic void take_write_beat(logic [127:0] data, logic [15:0] strb);
    int entry;
    write_memory(write_beat_address[0] + 36'(write_received), data, strb);
    write_received++;
    if (write_received == write_beats[0]) begin
      entry = free_entry(bresp_live);
      if (entry < 0) begin
        fail($sformatf("controller %0d response pool full", CHANNEL));
      end else begin
        bresp_live[entry] = 1'b1;
        bresp_id[entry] = write_id[0];
        bresp_due[entry] = now + latency(setting.write_latency_min, setting.write_latency_max);
        bresp_serial[entry] = serial++;
        bresp_queue[write_id[0]].push_back(entry);
        bresp_count++;
      end
      void'(write_id.pop_front());
      void'(write_beat_address.pop_front());
      void'(write_beats.pop_front());
      write_received = 0;
    end
  endfunction

  always @(posedge clk) begin
    int entry;
    now++;
    setting = controller_setting[CHANNEL];
    if (!rst_n) begin
      reset_state();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
    end else begin

      // read address
      if (arvalid && arready) begin
        entry = free_entry(read_live);
        read_live[entry] = 1'b1;
        read_id[entry] = arid;
        read_beat_address[entry] = araddr[39:4];
        read_beats[entry] = int'(arlen) + 1;
        read_sent[entry] = 0;
        read_due[entry] = now + latency(setting.read_latency_min, setting.read_latency_max);
        read_taken[entry] = now;
        read_stalled[entry] = 0;
        read_serial[entry] = serial++;
        read_queue[arid].push_back(entry);
        read_count++;
      end

      // read data
      if (rvalid && !rready && read_current >= 0)
        read_stalled[read_current]++;
      if (rvalid && rready) begin
        if (read_sent[read_current] == 0)
          read_first[read_current] = now;
        read_sent[read_current]++;
        if (read_sent[read_current] == read_beats[read_current]) begin
          if (round_trip_enable)
            note_round_trip(read_current);
          read_live[read_current] = 1'b0;
          void'(read_queue[read_id[read_current]].pop_front());
          read_count--;
          read_current = -1;
        end
      end
      if (!(rvalid && !rready)) begin
        if (setting.interleave || read_current < 0)
          read_current = (read_count > 0 && !setting.hold_r && !chance(setting.r_gap_percent)) ? pick_read() : -1;
        if (read_current >= 0 && !chance(setting.r_gap_percent)) begin
          rvalid <= 1'b1;
          rid <= read_id[read_current];
          rdata <= read_memory(read_beat_address[read_current] + 36'(read_sent[read_current]));
          rresp <= response(setting.read_slverr_percent, setting.read_decerr_percent);
          rlast <= setting.rlast_noise ? 1'($urandom) : (read_sent[read_current] + 1 == read_beats[read_current]);
        end else begin
          rvalid <= 1'b0;
          if (setting.interleave)
            read_current = -1;
        end
      end

      // write address and data, paired in order
      if (awvalid && awready) begin
        write_id.push_back(awid);
        write_beat_address.push_back(awaddr[39:4]);
        write_beats.push_back(int'(awlen) + 1);
        while (early_data.size() > 0 && write_id.size() > 0) begin
          take_write_beat(early_data.pop_front(), early_strb.pop_front());
        end
      end
      if (wvalid && wready) begin
        if (write_id.size() > 0) begin
          take_write_beat(wdata, wstrb);
        end else begin
          early_data.push_back(wdata);
          early_strb.push_back(wstrb);
        end
      end

      // write response
      if (!(bvalid && !bready)) begin
        entry = (bresp_count > 0 && !setting.hold_b && !chance(setting.b_gap_percent)) ? pick_bresp() : -1;
        if (entry >= 0) begin
          bvalid <= 1'b1;
          bid <= bresp_id[entry];
          bresp <= response(setting.write_slverr_percent, setting.write_decerr_percent);
          bresp_live[entry] = 1'b0;
          void'(bresp_queue[bresp_id[entry]].pop_front());
          bresp_count--;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // readies for the next cycle
      arready <= !setting.hold_ar && read_count < POOL - 8 && chance(setting.arready_percent);
      if (setting.aw_waits_for_w) begin
        // address taken only with its data in view, and one write at a time
        awready <= !setting.hold_aw && wvalid && !(wvalid && wready) && write_id.size() == 0 && !(awvalid && awready);
        wready <= !setting.hold_w && write_id.size() > 0 && chance(setting.wready_percent);
      end else begin
        awready <= !setting.hold_aw && write_id.size() < 16 && chance(setting.awready_percent);
        wready <= !setting.hold_w && early_data.size() < 16 && chance(setting.wready_percent);
      end
    end
  end

endmodule
