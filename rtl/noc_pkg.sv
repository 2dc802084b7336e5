package noc_pkg;

  // west ports
  localparam int PORTS = 4;
  localparam int CHANNELS = 2;
  localparam int ADDR_W = 40;
  localparam int ID_W = 6;
  localparam int DATA_W = 128;
  localparam int STRB_W = 16;
  localparam int LEN_W = 4;
  localparam int QOS_W = 4;

  // east ports
  localparam int MID_W = 7;
  localparam int MLEN_W = 2;

  // slots, tags and credits
  localparam int ROB_SLOTS = 24;
  localparam int TAGS = 32;
  localparam int TAG_W = 5;
  localparam int WSLOTS_PER_PORT = 8;
  localparam int WSLOT_W = 3;
  localparam int QUEUE_CREDITS = 2;
  localparam int QUEUE_ENTRIES = 2 * PORTS * QUEUE_CREDITS;
  localparam int BEAT_W = 2;

  // same-line checks
  localparam int LINE_HASH_W = 12;

  // line address: addr[39:6]
  localparam int LINE_W = ADDR_W - 6;

  typedef struct packed {
    logic [1:0] port;
    logic write;
    logic [TAG_W-1:0] tag;
    logic [WSLOT_W-1:0] wslot;
    logic [LINE_W-1:0] line;
    logic [BEAT_W-1:0] beat;
    logic [MLEN_W-1:0] len;
    logic [QOS_W-1:0] qos;
  } header_flit_t;

  typedef struct packed {
    logic [1:0] port;
    logic [WSLOT_W-1:0] wslot;
    logic [BEAT_W-1:0] beat;
    logic [STRB_W-1:0] strb;
    logic [DATA_W-1:0] data;
  } data_flit_t;

  typedef struct packed {
    logic [TAG_W-1:0] slot;
    logic [1:0] resp;
    logic last;
    logic [DATA_W-1:0] data;
  } rdata_flit_t;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [1:0] resp;
  } bresp_flit_t;

  typedef struct packed {
    logic wslot_free;
    logic [WSLOT_W-1:0] wslot;
    logic read_entry_free;
    logic write_entry_free;
  } credit_t;

  localparam int HEADER_W = $bits(header_flit_t);
  localparam int DATA_FLIT_W = $bits(data_flit_t);
  localparam int RDATA_W = $bits(rdata_flit_t);
  localparam int BRESP_W = $bits(bresp_flit_t);
  localparam int CREDIT_W = $bits(credit_t);

endpackage
