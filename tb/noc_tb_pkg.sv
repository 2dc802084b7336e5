package noc_tb_pkg;

  typedef struct packed {
    logic [5:0]  id;
    logic [39:0] addr;
    logic [3:0]  len;
    logic [3:0]  qos;
    logic        random_strobes;
  } request_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
    int           burst;
  } wbeat_t;

  typedef struct {
    int rready_percent;
    int bready_percent;
    int ar_gap_percent;
    int aw_gap_percent;
    int w_gap_percent;
    bit w_pause;
    bit w_ahead;
    bit r_log_enable;
    bit wlast_noise;
  } master_setting_t;

  typedef struct {
    int r_count;
    int r_last_count;
    int w_count;
    int b_count;
    int ar_stall_cycles;
    bit busy;
  } master_count_t;

  typedef struct {
    int read_latency_min;
    int read_latency_max;
    int write_latency_min;
    int write_latency_max;
    int arready_percent;
    int awready_percent;
    int wready_percent;
    int r_gap_percent;
    int b_gap_percent;
    int read_slverr_percent;
    int read_decerr_percent;
    int write_slverr_percent;
    int write_decerr_percent;
    bit interleave;
    bit aw_waits_for_w;
    bit hold_ar;
    bit hold_aw;
    bit hold_w;
    bit rlast_noise;
    bit hold_r;
    bit hold_b;
    int return_order;
  } controller_setting_t;

  // order in which a controller picks among the responses that are due
  localparam int RETURN_RANDOM = 0;
  localparam int RETURN_OLDEST = 1;
  localparam int RETURN_NEWEST = 2;

  int errors = 0;
  int cycle = 0;

  // west master mailboxes by port
  request_t        read_requests [4][$];
  request_t        write_requests [4][$];
  master_setting_t master_setting [4];
  master_count_t   master_count [4];
  logic [127:0]    read_log [4][$];

  // east controller settings by channel
  controller_setting_t controller_setting [2];

  // longest read round trip that the controllers alone would give
  bit round_trip_enable = 0;
  int memory_round_trip_longest = 0;

  function automatic void default_settings();
    for (int port = 0; port < 4; port++) begin
      master_setting[port] = '{100, 100, 0, 0, 0, 1'b0, 1'b0, 1'b0, 1'b0};
      master_count[port] = '{0, 0, 0, 0, 0, 1'b0};
    end
    for (int channel = 0; channel < 2; channel++)
      controller_setting[channel] = '{0, 0, 0, 0, 100, 100, 100, 0, 0, 0, 0, 0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
                                      1'b0, 1'b0, RETURN_RANDOM};
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 12) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // helpers that read nothing but their arguments are kept out of line, so that the test process compiles quickly

  // channel of a sub-request
  function automatic logic channel_of(logic [39:0] addr, int granule);
    /* verilator no_inline_task */
    logic result;
    result = 1'b0;
    for (int bit_index = 6; bit_index < 40; bit_index++)
      if (bit_index >= granule)
        result ^= addr[bit_index];
    return result;
  endfunction

  function automatic int class_of(logic [3:0] qos, logic [3:0] qos_high, logic [3:0] qos_mid);
    /* verilator no_inline_task */
    if (qos >= qos_high)
      return 2;
    if (qos >= qos_mid)
      return 1;
    return 0;
  endfunction

  // one sub-request per 64-byte line touched
  function automatic int sub_count(logic [39:0] addr, logic [3:0] len);
    /* verilator no_inline_task */
    return (int'(addr[5:4]) + int'(len) + 4) / 4;
  endfunction

  function automatic int sub_first_beat(logic [39:0] addr, int sub);
    /* verilator no_inline_task */
    return (sub == 0) ? int'(addr[5:4]) : 0;
  endfunction

  function automatic int sub_beats(logic [39:0] addr, logic [3:0] len, int sub);
    /* verilator no_inline_task */
    int start;
    int remaining;
    start = int'(addr[5:4]);
    remaining = int'(len) + 1;
    if (sub == 0)
      return (4 - start < remaining) ? 4 - start : remaining;
    remaining -= 4 - start;
    remaining -= 4 * (sub - 1);
    return (remaining > 4) ? 4 : remaining;
  endfunction

  // burst beat index of the first beat of a sub-request
  function automatic int sub_offset(logic [39:0] addr, int sub);
    /* verilator no_inline_task */
    return (sub == 0) ? 0 : 4 - int'(addr[5:4]) + 4 * (sub - 1);
  endfunction

  function automatic logic [39:0] sub_address(logic [39:0] addr, int sub);
    /* verilator no_inline_task */
    logic [39:0] line;
    line = {addr[39:6], 6'b0} + 40'(sub * 64);
    return line | 40'(sub_first_beat(addr, sub) * 16);
  endfunction

  function automatic logic [127:0] random_data();
    /* verilator no_inline_task */
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // mostly a few IDs, so that order within an ID is exercised
  function automatic logic [5:0] random_id();
    /* verilator no_inline_task */
    return ($urandom_range(99, 0) < 70) ? 6'($urandom_range(3, 0)) : 6'($urandom_range(63, 0));
  endfunction

  function automatic logic [39:0] random_beat(logic [39:0] page, int line_count);
    /* verilator no_inline_task */
    return page | 40'($urandom_range(line_count - 1, 0) * 64) | 40'($urandom_range(63, 0));
  endfunction

  // contents of a beat never written
  function automatic logic [127:0] fill_pattern(logic [35:0] beat_address, int channel);
    /* verilator no_inline_task */
    logic [31:0] low;
    low = beat_address[31:0] * 32'h9e3779b1;
    return {low ^ 32'h5a5a_0000, ~low, beat_address[35:4], 28'(beat_address), 4'(channel)};
  endfunction

endpackage
