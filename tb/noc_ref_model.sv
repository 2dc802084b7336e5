module noc_ref_model
  import noc_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 apb_clk,
  input  logic                 rst_n,
  input  logic                 enable,

  input  logic [3:0]           s_awvalid,
  input  logic [3:0]           s_awready,
  input  logic [3:0][5:0]      s_awid,
  input  logic [3:0][39:0]     s_awaddr,
  input  logic [3:0][3:0]      s_awlen,
  input  logic [3:0][3:0]      s_awqos,
  input  logic [3:0]           s_wvalid,
  input  logic [3:0]           s_wready,
  input  logic [3:0][127:0]    s_wdata,
  input  logic [3:0][15:0]     s_wstrb,
  input  logic [3:0]           s_bvalid,
  input  logic [3:0]           s_bready,
  input  logic [3:0][5:0]      s_bid,
  input  logic [3:0][1:0]      s_bresp,
  input  logic [3:0]           s_arvalid,
  input  logic [3:0]           s_arready,
  input  logic [3:0][5:0]      s_arid,
  input  logic [3:0][39:0]     s_araddr,
  input  logic [3:0][3:0]      s_arlen,
  input  logic [3:0][3:0]      s_arqos,
  input  logic [3:0]           s_rvalid,
  input  logic [3:0]           s_rready,
  input  logic [3:0][5:0]      s_rid,
  input  logic [3:0][127:0]    s_rdata,
  input  logic [3:0][1:0]      s_rresp,
  input  logic [3:0]           s_rlast,

  input  logic [1:0]           m_awvalid,
  input  logic [1:0]           m_awready,
  input  logic [1:0][6:0]      m_awid,
  input  logic [1:0][39:0]     m_awaddr,
  input  logic [1:0][1:0]      m_awlen,
  input  logic [1:0][3:0]      m_awqos,
  input  logic [1:0]           m_wvalid,
  input  logic [1:0]           m_wready,
  input  logic [1:0][127:0]    m_wdata,
  input  logic [1:0][15:0]     m_wstrb,
  input  logic [1:0]           m_wlast,
  input  logic [1:0]           m_bvalid,
  input  logic [1:0]           m_bready,
  input  logic [1:0][6:0]      m_bid,
  input  logic [1:0][1:0]      m_bresp,
  input  logic [1:0]           m_arvalid,
  input  logic [1:0]           m_arready,
  input  logic [1:0][6:0]      m_arid,
  input  logic [1:0][39:0]     m_araddr,
  input  logic [1:0][1:0]      m_arlen,
  input  logic [1:0][3:0]      m_arqos,
  input  logic [1:0]           m_rvalid,
  input  logic [1:0]           m_rready,
  input  logic [1:0][6:0]      m_rid,
  input  logic [1:0][127:0]    m_rdata,
  input  logic [1:0][1:0]      m_rresp,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  input  logic                 apb_pready,
  input  logic                 apb_pslverr
);

  localparam int RING = 256;
  localparam int CHANNEL_RING = 512;

  int granule = 6;

  // read bursts of each port, by acceptance number modulo RING
  int           read_head [4];
  int           read_tail [4];
  bit           read_live [4][RING];
  logic [5:0]   read_id [4][RING];
  logic [39:0]  read_addr [4][RING];
  logic [3:0]   read_len [4][RING];
  logic [3:0]   read_qos [4][RING];
  int           read_subs [4][RING];
  bit           read_channel [4][RING][5];
  int           read_state [4][RING][5];
  int           read_returned [4][RING][5];
  logic [127:0] read_data [4][RING][16];
  logic [1:0]   read_resp [4][RING][16];
  int           read_delivered [4][RING];

  // write bursts of each port
  int           write_head [4];
  int           write_tail [4];
  int           write_data_next [4];
  bit           write_live [4][RING];
  logic [5:0]   write_id [4][RING];
  logic [39:0]  write_addr [4][RING];
  logic [3:0]   write_len [4][RING];
  logic [3:0]   write_qos [4][RING];
  int           write_subs [4][RING];
  bit           write_channel [4][RING][5];
  int           write_state [4][RING][5];
  int           write_sent [4][RING][5];
  logic [1:0]   write_resp [4][RING][5];
  logic [127:0] write_data [4][RING][16];
  logic [15:0]  write_strb [4][RING][16];
  int           write_received [4][RING];
  logic [127:0] early_west_data [4][$];
  logic [15:0]  early_west_strb [4][$];

  // downstream IDs in use
  bit           read_bound [2][128];
  int           read_bound_burst [2][128];
  int           read_bound_sub [2][128];
  bit           write_bound [2][128];
  int           write_bound_burst [2][128];
  int           write_bound_sub [2][128];

  // downstream write addresses in order, waiting for their data
  int           order_port [2][CHANNEL_RING];
  int           order_burst [2][CHANNEL_RING];
  int           order_sub [2][CHANNEL_RING];
  int           order_head [2];
  int           order_tail [2];
  logic [127:0] early_east_data [2][$];
  logic [15:0]  early_east_strb [2][$];
  logic         early_east_last [2][$];

  // R beats of one sub-request leave together
  bit           open_busy [4];
  int           open_burst [4];
  int           open_sub [4];
  int           open_remaining [4];

  // memory as written downstream, and each port's last write of every byte
  logic [127:0] mirror [longint];
  logic [127:0] last_write_data [longint];
  logic [15:0]  last_write_mask [longint];

  // statistics for directed tests
  int           outstanding_reads = 0;
  int           outstanding_writes = 0;
  int           downstream_reads [4];
  int           downstream_reads_max [4];
  int           downstream_writes [4];
  int           downstream_writes_max [4];
  int           waiting_data [4][2];
  int           waiting_data_max [4][2];
  int           west_rresp [4];
  int           west_bresp [4];
  int           read_beats_checked = 0;
  int           write_beats_checked = 0;

  // the test asks for these checks and they run here, which keeps the test process small enough to compile quickly
  bit           memory_check_request = 0;
  bit           quiet_check_request = 0;

  // downstream request log for ordering checks
  bit           log_enable = 0;
  int           log_cycle [$];
  int           log_channel [$];
  int           log_port [$];
  bit           log_write [$];
  logic [3:0]   log_qos [$];
  logic [39:0]  log_addr [$];

  initial begin
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < RING; index++) begin
        read_id[port][index] = '0;
        read_addr[port][index] = '0;
        read_len[port][index] = '0;
        read_qos[port][index] = '0;
        read_subs[port][index] = 0;
        read_delivered[port][index] = 0;
        write_id[port][index] = '0;
        write_addr[port][index] = '0;
        write_len[port][index] = '0;
        write_qos[port][index] = '0;
        write_subs[port][index] = 0;
        write_received[port][index] = 0;
        for (int sub = 0; sub < 5; sub++) begin
          read_channel[port][index][sub] = 1'b0;
          read_state[port][index][sub] = 0;
          read_returned[port][index][sub] = 0;
          write_channel[port][index][sub] = 1'b0;
          write_state[port][index][sub] = 0;
          write_sent[port][index][sub] = 0;
          write_resp[port][index][sub] = '0;
        end
        for (int beat = 0; beat < 16; beat++) begin
          read_data[port][index][beat] = '0;
          read_resp[port][index][beat] = '0;
          write_data[port][index][beat] = '0;
          write_strb[port][index][beat] = '0;
        end
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      for (int index = 0; index < CHANNEL_RING; index++) begin
        order_port[channel][index] = 0;
        order_burst[channel][index] = 0;
        order_sub[channel][index] = 0;
      end
    end
    clear_all();
  end

  function automatic void clear_all();
    for (int port = 0; port < 4; port++) begin
      read_head[port] = 0;
      read_tail[port] = 0;
      write_head[port] = 0;
      write_tail[port] = 0;
      write_data_next[port] = 0;
      early_west_data[port].delete();
      early_west_strb[port].delete();
      open_busy[port] = 1'b0;
      open_burst[port] = 0;
      open_sub[port] = 0;
      open_remaining[port] = 0;
      downstream_reads[port] = 0;
      downstream_reads_max[port] = 0;
      downstream_writes[port] = 0;
      downstream_writes_max[port] = 0;
      waiting_data[port][0] = 0;
      waiting_data[port][1] = 0;
      waiting_data_max[port][0] = 0;
      waiting_data_max[port][1] = 0;
      west_rresp[port] = 0;
      west_bresp[port] = 0;
      for (int index = 0; index < RING; index++) begin
        read_live[port][index] = 1'b0;
        write_live[port][index] = 1'b0;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      for (int id = 0; id < 128; id++) begin
        read_bound[channel][id] = 1'b0;
        write_bound[channel][id] = 1'b0;
        read_bound_burst[channel][id] = 0;
        read_bound_sub[channel][id] = 0;
        write_bound_burst[channel][id] = 0;
        write_bound_sub[channel][id] = 0;
      end
      order_head[channel] = 0;
      order_tail[channel] = 0;
      early_east_data[channel].delete();
      early_east_strb[channel].delete();
      early_east_last[channel].delete();
    end
    outstanding_reads = 0;
    outstanding_writes = 0;
    last_write_data.delete();
    last_write_mask.delete();
  endfunction

  function automatic longint port_key(int port, logic [35:0] beat_address);
    return (longint'(port) << 40) | longint'(beat_address);
  endfunction

  function automatic longint channel_key(int channel, logic [35:0] beat_address);
    return (longint'(channel) << 40) | longint'(beat_address);
  endfunction

  function automatic logic [3:0] beat_mask(int first, int beats);
    logic [3:0] mask;
    mask = '0;
    for (int beat = first; beat < first + beats; beat++)
      mask[beat] = 1'b1;
    return mask;
  endfunction

  function automatic int sub_of_beat(logic [39:0] addr, int beat);
    return (int'(addr[5:4]) + beat) / 4;
  endfunction

  function automatic bit idle();
    return outstanding_reads == 0 && outstanding_writes == 0;
  endfunction

  // west read address
  function automatic void west_read_address(int port);
    int slot;
    if (read_tail[port] - read_head[port] >= RING) begin
      fail($sformatf("bench: read ring of port %0d full", port));
      return;
    end
    slot = read_tail[port] % RING;
    read_live[port][slot] = 1'b1;
    read_id[port][slot] = s_arid[port];
    read_addr[port][slot] = s_araddr[port];
    read_len[port][slot] = s_arlen[port];
    read_qos[port][slot] = s_arqos[port];
    read_subs[port][slot] = sub_count(s_araddr[port], s_arlen[port]);
    read_delivered[port][slot] = 0;
    for (int sub = 0; sub < 5; sub++) begin
      read_channel[port][slot][sub] = channel_of(sub_address(s_araddr[port], sub), granule);
      read_state[port][slot][sub] = 0;
      read_returned[port][slot][sub] = 0;
    end
    read_tail[port]++;
    outstanding_reads++;
  endfunction

  // west write address and data
  function automatic void west_write_address(int port);
    int slot;
    if (write_tail[port] - write_head[port] >= RING) begin
      fail($sformatf("bench: write ring of port %0d full", port));
      return;
    end
    slot = write_tail[port] % RING;
    write_live[port][slot] = 1'b1;
    write_id[port][slot] = s_awid[port];
    write_addr[port][slot] = s_awaddr[port];
    write_len[port][slot] = s_awlen[port];
    write_qos[port][slot] = s_awqos[port];
    write_subs[port][slot] = sub_count(s_awaddr[port], s_awlen[port]);
    write_received[port][slot] = 0;
    for (int sub = 0; sub < 5; sub++) begin
      write_channel[port][slot][sub] = channel_of(sub_address(s_awaddr[port], sub), granule);
      write_state[port][slot][sub] = 0;
      write_sent[port][slot][sub] = 0;
      write_resp[port][slot][sub] = 2'b00;
    end
    write_tail[port]++;
    outstanding_writes++;
    while (early_west_data[port].size() > 0 && write_data_next[port] < write_tail[port])
      west_write_beat(port, early_west_data[port].pop_front(), early_west_strb[port].pop_front());
  endfunction

  function automatic void west_write_beat(int port, logic [127:0] data, logic [15:0] strb);
    int slot;
    int beat;
    logic [35:0] beat_address;
    longint key;
    if (write_data_next[port] >= write_tail[port]) begin
      early_west_data[port].push_back(data);
      early_west_strb[port].push_back(strb);
      return;
    end
    slot = write_data_next[port] % RING;
    beat = write_received[port][slot];
    write_data[port][slot][beat] = data;
    write_strb[port][slot][beat] = strb;
    beat_address = write_addr[port][slot][39:4] + 36'(beat);
    key = port_key(port, beat_address);
    if (!last_write_mask.exists(key)) begin
      last_write_mask[key] = '0;
      last_write_data[key] = '0;
    end
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (strb[byte_index]) begin
        last_write_data[key][byte_index*8 +: 8] = data[byte_index*8 +: 8];
        last_write_mask[key][byte_index] = 1'b1;
      end
    end
    write_received[port][slot]++;
    if (write_received[port][slot] == int'(write_len[port][slot]) + 1)
      write_data_next[port]++;
  endfunction

  // east read address
  function automatic void east_read_address(int channel);
    logic [6:0] id;
    int port;
    int found_burst;
    int found_sub;
    int slot;
    int first;
    int beats;
    logic [3:0] mask;
    id = m_arid[channel];
    port = int'(id[6:5]);
    found_burst = -1;
    found_sub = 0;
    if (m_araddr[channel][3:0] != 4'b0)
      fail($sformatf("m%0d_araddr %h has low bits set", channel, m_araddr[channel]));
    if (read_bound[channel][id])
      fail($sformatf("m%0d_arid %h reused while outstanding", channel, id));
    for (int number = read_head[port]; number < read_tail[port] && found_burst < 0; number++) begin
      slot = number % RING;
      if (read_live[port][slot]) begin
        for (int sub = 0; sub < read_subs[port][slot]; sub++) begin
          if (read_state[port][slot][sub] == 0 &&
              sub_address(read_addr[port][slot], sub) == m_araddr[channel] &&
              sub_beats(read_addr[port][slot], read_len[port][slot], sub) == int'(m_arlen[channel]) + 1 &&
              read_qos[port][slot] == m_arqos[channel]) begin
            found_burst = number;
            found_sub = sub;
            break;
          end
        end
      end
    end
    if (found_burst < 0) begin
      fail($sformatf("m%0d AR id %h addr %h len %0d qos %0d matches no waiting read of port %0d", channel, id,
                     m_araddr[channel], m_arlen[channel], m_arqos[channel], port));
      return;
    end
    slot = found_burst % RING;
    if (read_channel[port][slot][found_sub] != channel)
      fail($sformatf("read addr %h of port %0d sent to channel %0d, granule %0d", m_araddr[channel], port, channel, granule));

    // an earlier read of the same ID that shares a beat must have all its data back
    first = sub_first_beat(read_addr[port][slot], found_sub);
    beats = sub_beats(read_addr[port][slot], read_len[port][slot], found_sub);
    mask = beat_mask(first, beats);
    for (int number = read_head[port]; number <= found_burst; number++) begin
      int other;
      other = number % RING;
      if (!read_live[port][other] || read_id[port][other] != read_id[port][slot])
        continue;
      for (int sub = 0; sub < read_subs[port][other]; sub++) begin
        if (number == found_burst && sub >= found_sub)
          break;
        if (read_state[port][other][sub] != 2 &&
            sub_address(read_addr[port][other], sub) >> 6 == m_araddr[channel] >> 6 &&
            (beat_mask(sub_first_beat(read_addr[port][other], sub),
                       sub_beats(read_addr[port][other], read_len[port][other], sub)) & mask) != 0)
          fail($sformatf("read addr %h id %h of port %0d sent before an earlier read of that ID and beat returned",
                         m_araddr[channel], read_id[port][slot], port));
      end
    end

    read_state[port][slot][found_sub] = 1;
    read_bound[channel][id] = 1'b1;
    read_bound_burst[channel][id] = found_burst;
    read_bound_sub[channel][id] = found_sub;
    downstream_reads[port]++;
    if (downstream_reads[port] > downstream_reads_max[port])
      downstream_reads_max[port] = downstream_reads[port];
    if (log_enable) begin
      log_cycle.push_back(cycle);
      log_channel.push_back(channel);
      log_port.push_back(port);
      log_write.push_back(1'b0);
      log_qos.push_back(m_arqos[channel]);
      log_addr.push_back(m_araddr[channel]);
    end
  endfunction

  // east read data
  function automatic void east_read_data(int channel);
    logic [6:0] id;
    int port;
    int slot;
    int sub;
    int beat;
    id = m_rid[channel];
    port = int'(id[6:5]);
    if (!read_bound[channel][id]) begin
      fail($sformatf("bench: m%0d R for id %h with no read outstanding", channel, id));
      return;
    end
    slot = read_bound_burst[channel][id] % RING;
    sub = read_bound_sub[channel][id];
    beat = sub_offset(read_addr[port][slot], sub) + read_returned[port][slot][sub];
    read_data[port][slot][beat] = m_rdata[channel];
    read_resp[port][slot][beat] = m_rresp[channel];
    read_returned[port][slot][sub]++;
    if (read_returned[port][slot][sub] == sub_beats(read_addr[port][slot], read_len[port][slot], sub)) begin
      read_state[port][slot][sub] = 2;
      read_bound[channel][id] = 1'b0;
      downstream_reads[port]--;
    end
  endfunction

  // east write address
  function automatic void east_write_address(int channel);
    logic [6:0] id;
    int port;
    int found_burst;
    int found_sub;
    int slot;
    logic [3:0] mask;
    id = m_awid[channel];
    port = int'(id[6:5]);
    found_burst = -1;
    found_sub = 0;
    if (m_awaddr[channel][3:0] != 4'b0)
      fail($sformatf("m%0d_awaddr %h has low bits set", channel, m_awaddr[channel]));
    if (write_bound[channel][id])
      fail($sformatf("m%0d_awid %h reused while outstanding", channel, id));
    for (int number = write_head[port]; number < write_tail[port] && found_burst < 0; number++) begin
      slot = number % RING;
      if (write_live[port][slot]) begin
        for (int sub = 0; sub < write_subs[port][slot]; sub++) begin
          if (write_state[port][slot][sub] == 0 &&
              sub_address(write_addr[port][slot], sub) == m_awaddr[channel] &&
              sub_beats(write_addr[port][slot], write_len[port][slot], sub) == int'(m_awlen[channel]) + 1 &&
              write_qos[port][slot] == m_awqos[channel]) begin
            found_burst = number;
            found_sub = sub;
            break;
          end
        end
      end
    end
    if (found_burst < 0) begin
      fail($sformatf("m%0d AW id %h addr %h len %0d qos %0d matches no waiting write of port %0d", channel, id,
                     m_awaddr[channel], m_awlen[channel], m_awqos[channel], port));
      return;
    end
    slot = found_burst % RING;
    if (write_channel[port][slot][found_sub] != channel)
      fail($sformatf("write addr %h of port %0d sent to channel %0d, granule %0d", m_awaddr[channel], port, channel, granule));

    // an earlier write of the port that shares a beat must have its response back
    mask = beat_mask(sub_first_beat(write_addr[port][slot], found_sub),
                     sub_beats(write_addr[port][slot], write_len[port][slot], found_sub));
    for (int number = write_head[port]; number <= found_burst; number++) begin
      int other;
      other = number % RING;
      if (!write_live[port][other])
        continue;
      for (int sub = 0; sub < write_subs[port][other]; sub++) begin
        if (number == found_burst && sub >= found_sub)
          break;
        if (write_state[port][other][sub] != 2 &&
            sub_address(write_addr[port][other], sub) >> 6 == m_awaddr[channel] >> 6 &&
            (beat_mask(sub_first_beat(write_addr[port][other], sub),
                       sub_beats(write_addr[port][other], write_len[port][other], sub)) & mask) != 0)
          fail($sformatf("write addr %h of port %0d sent before an earlier write to that beat had its response",
                         m_awaddr[channel], port));
      end
    end

    write_state[port][slot][found_sub] = 1;
    write_bound[channel][id] = 1'b1;
    write_bound_burst[channel][id] = found_burst;
    write_bound_sub[channel][id] = found_sub;
    downstream_writes[port]++;
    if (downstream_writes[port] > downstream_writes_max[port])
      downstream_writes_max[port] = downstream_writes[port];
    waiting_data[port][channel]++;
    if (waiting_data[port][channel] > waiting_data_max[port][channel])
      waiting_data_max[port][channel] = waiting_data[port][channel];
    if (order_tail[channel] - order_head[channel] >= CHANNEL_RING) begin
      fail("bench: channel write order ring full");
      return;
    end
    order_port[channel][order_tail[channel] % CHANNEL_RING] = port;
    order_burst[channel][order_tail[channel] % CHANNEL_RING] = found_burst;
    order_sub[channel][order_tail[channel] % CHANNEL_RING] = found_sub;
    order_tail[channel]++;
    if (log_enable) begin
      log_cycle.push_back(cycle);
      log_channel.push_back(channel);
      log_port.push_back(port);
      log_write.push_back(1'b1);
      log_qos.push_back(m_awqos[channel]);
      log_addr.push_back(m_awaddr[channel]);
    end
    while (early_east_data[channel].size() > 0 && order_head[channel] < order_tail[channel])
      east_write_beat(channel, early_east_data[channel].pop_front(), early_east_strb[channel].pop_front(),
                      early_east_last[channel].pop_front());
  endfunction

  // east write data, in the order of the write addresses
  function automatic void east_write_beat(int channel, logic [127:0] data, logic [15:0] strb, logic last);
    int port;
    int slot;
    int sub;
    int index;
    int beat;
    int beats;
    logic [127:0] lanes;
    logic [35:0] beat_address;
    longint key;
    if (order_head[channel] == order_tail[channel]) begin
      early_east_data[channel].push_back(data);
      early_east_strb[channel].push_back(strb);
      early_east_last[channel].push_back(last);
      return;
    end
    port = order_port[channel][order_head[channel] % CHANNEL_RING];
    slot = order_burst[channel][order_head[channel] % CHANNEL_RING] % RING;
    sub = order_sub[channel][order_head[channel] % CHANNEL_RING];
    index = write_sent[port][slot][sub];
    beat = sub_offset(write_addr[port][slot], sub) + index;
    beats = sub_beats(write_addr[port][slot], write_len[port][slot], sub);
    for (int byte_index = 0; byte_index < 16; byte_index++)
      lanes[byte_index*8 +: 8] = {8{strb[byte_index]}};
    if (beat >= write_received[port][slot])
      fail($sformatf("m%0d W beat of port %0d addr %h sent before the master gave it", channel, port,
                     sub_address(write_addr[port][slot], sub)));
    else if (strb != write_strb[port][slot][beat] || (data & lanes) != (write_data[port][slot][beat] & lanes))
      fail($sformatf("m%0d W beat %0d of port %0d addr %h: data %h strb %h, expected %h strb %h", channel, index, port,
                     sub_address(write_addr[port][slot], sub), data, strb, write_data[port][slot][beat],
                     write_strb[port][slot][beat]));
    if (last != (index == beats - 1))
      fail($sformatf("m%0d_wlast %0d on beat %0d of %0d", channel, last, index, beats));
    write_beats_checked++;

    beat_address = write_addr[port][slot][39:4] + 36'(beat);
    key = channel_key(channel, beat_address);
    if (!mirror.exists(key))
      mirror[key] = fill_pattern(beat_address, channel);
    for (int byte_index = 0; byte_index < 16; byte_index++)
      if (strb[byte_index])
        mirror[key][byte_index*8 +: 8] = data[byte_index*8 +: 8];

    write_sent[port][slot][sub]++;
    if (write_sent[port][slot][sub] == beats) begin
      order_head[channel]++;
      waiting_data[port][channel]--;
    end
  endfunction

  // east write response
  function automatic void east_write_response(int channel);
    logic [6:0] id;
    int port;
    int slot;
    int sub;
    id = m_bid[channel];
    port = int'(id[6:5]);
    if (!write_bound[channel][id]) begin
      fail($sformatf("bench: m%0d B for id %h with no write outstanding", channel, id));
      return;
    end
    slot = write_bound_burst[channel][id] % RING;
    sub = write_bound_sub[channel][id];
    write_state[port][slot][sub] = 2;
    write_resp[port][slot][sub] = m_bresp[channel];
    write_bound[channel][id] = 1'b0;
    downstream_writes[port]--;
  endfunction

  // west read data
  function automatic void west_read_data(int port);
    int number;
    int slot;
    int beat;
    int sub;
    int position;
    number = -1;
    for (int candidate = read_head[port]; candidate < read_tail[port]; candidate++) begin
      if (read_live[port][candidate % RING] && read_id[port][candidate % RING] == s_rid[port]) begin
        number = candidate;
        break;
      end
    end
    if (number < 0) begin
      fail($sformatf("s%0d R with id %h and no read outstanding", port, s_rid[port]));
      return;
    end
    slot = number % RING;
    beat = read_delivered[port][slot];
    sub = sub_of_beat(read_addr[port][slot], beat);
    position = beat - sub_offset(read_addr[port][slot], sub);

    if (open_busy[port] && (open_burst[port] != number || open_sub[port] != sub))
      fail($sformatf("s%0d R id %h interleaved inside a sub-request of id %h", port, s_rid[port],
                     read_id[port][open_burst[port] % RING]));
    if (position == 0) begin
      open_busy[port] = 1'b1;
      open_burst[port] = number;
      open_sub[port] = sub;
      open_remaining[port] = sub_beats(read_addr[port][slot], read_len[port][slot], sub);
    end
    open_remaining[port]--;
    if (open_remaining[port] <= 0)
      open_busy[port] = 1'b0;

    if (position >= read_returned[port][slot][sub])
      fail($sformatf("s%0d R id %h beat %0d sent before its data came back", port, s_rid[port], beat));
    else if (s_rdata[port] != read_data[port][slot][beat] || s_rresp[port] != read_resp[port][slot][beat])
      fail($sformatf("s%0d R id %h addr %h beat %0d: data %h resp %0d, expected %h resp %0d", port, s_rid[port],
                     read_addr[port][slot], beat, s_rdata[port], s_rresp[port], read_data[port][slot][beat],
                     read_resp[port][slot][beat]));
    if (s_rlast[port] != (beat == int'(read_len[port][slot])))
      fail($sformatf("s%0d_rlast %0d on beat %0d of %0d", port, s_rlast[port], beat, int'(read_len[port][slot]) + 1));
    west_rresp[s_rresp[port]]++;
    read_beats_checked++;

    read_delivered[port][slot]++;
    if (read_delivered[port][slot] == int'(read_len[port][slot]) + 1) begin
      read_live[port][slot] = 1'b0;
      outstanding_reads--;
      while (read_head[port] < read_tail[port] && !read_live[port][read_head[port] % RING])
        read_head[port]++;
    end
  endfunction

  // west write response
  function automatic void west_write_response(int port);
    int number;
    int slot;
    logic [1:0] worst;
    number = -1;
    for (int candidate = write_head[port]; candidate < write_tail[port]; candidate++) begin
      if (write_live[port][candidate % RING] && write_id[port][candidate % RING] == s_bid[port]) begin
        number = candidate;
        break;
      end
    end
    if (number < 0) begin
      fail($sformatf("s%0d B with id %h and no write outstanding", port, s_bid[port]));
      return;
    end
    slot = number % RING;
    worst = 2'b00;
    for (int sub = 0; sub < write_subs[port][slot]; sub++) begin
      if (write_state[port][slot][sub] != 2)
        fail($sformatf("s%0d B id %h addr %h before the response of its sub-request %0d", port, s_bid[port],
                       write_addr[port][slot], sub));
      if (write_resp[port][slot][sub] > worst)
        worst = write_resp[port][slot][sub];
    end
    if (s_bresp[port] != worst)
      fail($sformatf("s%0d B id %h addr %h: resp %0d, expected %0d", port, s_bid[port], write_addr[port][slot],
                     s_bresp[port], worst));
    west_bresp[s_bresp[port]]++;
    write_live[port][slot] = 1'b0;
    outstanding_writes--;
    while (write_head[port] < write_tail[port] && !write_live[port][write_head[port] % RING] &&
           write_head[port] < write_data_next[port])
      write_head[port]++;
  endfunction

  // memory against the last write of every byte by some port
  function automatic void check_memory();
    longint key;
    longint other_key;
    int port;
    int channel;
    logic [35:0] beat_address;
    logic [127:0] value;
    bit matched;
    if (last_write_mask.first(key)) begin
      do begin
        port = int'(key >> 40);
        beat_address = 36'(key);
        channel = int'(channel_of({beat_address, 4'b0}, granule));
        if (!mirror.exists(channel_key(channel, beat_address))) begin
          fail($sformatf("beat %h written by port %0d never reached channel %0d", {beat_address, 4'b0}, port, channel));
        end else begin
          value = mirror[channel_key(channel, beat_address)];
          for (int byte_index = 0; byte_index < 16; byte_index++) begin
            if (!last_write_mask[key][byte_index])
              continue;
            matched = 1'b0;
            for (int writer = 0; writer < 4; writer++) begin
              other_key = port_key(writer, beat_address);
              if (last_write_mask.exists(other_key) && last_write_mask[other_key][byte_index] &&
                  last_write_data[other_key][byte_index*8 +: 8] == value[byte_index*8 +: 8])
                matched = 1'b1;
            end
            if (!matched)
              fail($sformatf("memory byte %h holds %h, the last write of no port", {beat_address, 4'b0} + 40'(byte_index),
                             value[byte_index*8 +: 8]));
          end
        end
      end while (last_write_mask.next(key));
    end
    last_write_data.delete();
    last_write_mask.delete();
  endfunction

  // nothing left in flight once both sides are idle
  function automatic void check_quiet();
    for (int channel = 0; channel < 2; channel++) begin
      for (int id = 0; id < 128; id++) begin
        if (read_bound[channel][id])
          fail($sformatf("m%0d read id %h still outstanding at idle", channel, id));
        if (write_bound[channel][id])
          fail($sformatf("m%0d write id %h still outstanding at idle", channel, id));
      end
      if (order_head[channel] != order_tail[channel] || early_east_data[channel].size() != 0)
        fail($sformatf("m%0d write data left over at idle", channel));
    end
    for (int port = 0; port < 4; port++)
      if (early_west_data[port].size() != 0)
        fail($sformatf("s%0d write data without address at idle", port));
  endfunction

  // sample every handshake at the edge
  always @(posedge clk) begin
    if (memory_check_request)
      check_memory();
    if (quiet_check_request)
      check_quiet();
    memory_check_request = 1'b0;
    quiet_check_request = 1'b0;
    if (!rst_n) begin
      clear_all();
      granule = 6;
    end else if (enable) begin
      for (int port = 0; port < 4; port++) begin
        if (s_arvalid[port] && s_arready[port])
          west_read_address(port);
        if (s_awvalid[port] && s_awready[port])
          west_write_address(port);
        if (s_wvalid[port] && s_wready[port])
          west_write_beat(port, s_wdata[port], s_wstrb[port]);
      end
      for (int channel = 0; channel < 2; channel++) begin
        if (m_arvalid[channel] && m_arready[channel])
          east_read_address(channel);
        if (m_awvalid[channel] && m_awready[channel])
          east_write_address(channel);
        if (m_wvalid[channel] && m_wready[channel])
          east_write_beat(channel, m_wdata[channel], m_wstrb[channel], m_wlast[channel]);
        if (m_rvalid[channel] && m_rready[channel])
          east_read_data(channel);
        if (m_bvalid[channel] && m_bready[channel])
          east_write_response(channel);
      end
      for (int port = 0; port < 4; port++) begin
        if (s_rvalid[port] && s_rready[port])
          west_read_data(port);
        if (s_bvalid[port] && s_bready[port])
          west_write_response(port);
      end
    end
  end

  // granule as last written through the APB
  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr[11:2] == 10'h0 && !apb_pslverr)
      granule = int'(apb_pwdata[3:0]);
  end

endmodule
