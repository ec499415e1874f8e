package nat_pkg;

  // descriptor from the parsers
  typedef struct packed {
    logic [2:0]  reserved;
    logic [15:0] length;
    logic [3:0]  wscale;
    logic [15:0] window;
    logic [31:0] ack;
    logic [31:0] seq;
    logic [7:0]  flags;
    logic        dir;
    logic [15:0] remote_port;
    logic [31:0] remote_addr;
    logic [15:0] nat_port;
    logic [31:0] nat_addr;
    logic [15:0] tag;
  } desc_t;

  localparam int DESC_BITS = 224;
  localparam int VERDICT_BITS = 160;
  localparam int TUPLE_BITS = 96;

  // tcp flag bits
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;
  localparam int FLAG_URG = 5;
  localparam int FLAG_ECE = 6;
  localparam int FLAG_CWR = 7;

  // direction
  localparam logic DIR_V6 = 1'b0;
  localparam logic DIR_V4 = 1'b1;

  // window scale 15 means the option was absent
  localparam logic [3:0] WSCALE_ABSENT = 4'd15;

  // verdict to the translator
  typedef struct packed {
    logic [15:0] reserved_high;
    logic [95:0] tuple;
    logic [1:0]  reserved_low;
    logic        handle_valid;
    logic [7:0]  handle_set;
    logic [1:0]  handle_way;
    logic [2:0]  handle_slice;
    logic [3:0]  state_after;
    logic [3:0]  state_before;
    logic [5:0]  reason;
    logic [1:0]  action;
    logic [15:0] tag;
  } verdict_t;

  // actions
  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam logic [1:0] ACTION_REJECT = 2'd2;
  localparam logic [1:0] ACTION_HELD = 2'd3;

  // reason codes
  localparam logic [5:0] REASON_SESSION = 6'd0;
  localparam logic [5:0] REASON_INSERTED = 6'd1;
  localparam logic [5:0] REASON_MISS = 6'd2;
  localparam logic [5:0] REASON_SET_FULL = 6'd3;
  localparam logic [5:0] REASON_WINDOW = 6'd4;
  localparam logic [5:0] REASON_PARKED = 6'd5;
  localparam logic [5:0] REASON_PENDING_FULL = 6'd6;
  localparam logic [5:0] REASON_SYN_TIMEOUT = 6'd7;

  // rfc 6146 tcp states
  localparam logic [3:0] STATE_CLOSED = 4'd0;
  localparam logic [3:0] STATE_V6_INIT = 4'd1;
  localparam logic [3:0] STATE_V4_INIT = 4'd2;
  localparam logic [3:0] STATE_ESTABLISHED = 4'd3;
  localparam logic [3:0] STATE_V4_FIN_RCV = 4'd4;
  localparam logic [3:0] STATE_V6_FIN_RCV = 4'd5;
  localparam logic [3:0] STATE_V6_V4_FIN_RCV = 4'd6;
  localparam logic [3:0] STATE_TRANS = 4'd7;

  // pass kinds
  localparam logic [1:0] PASS_NEW = 2'd0;
  localparam logic [1:0] PASS_SECOND = 2'd1;
  localparam logic [1:0] PASS_RETRY = 2'd2;

  // request from the crossbar to a slice
  typedef struct packed {
    logic [7:0] set;
    logic [3:0] slot;
    logic       hairpin;
    logic [1:0] pass;
    logic       port;
    desc_t      desc;
  } slice_req_t;

  localparam int SLICE_REQ_BITS = 240;

  // result kinds
  localparam logic [1:0] RESULT_VERDICT = 2'd0;
  localparam logic [1:0] RESULT_SECOND = 2'd1;
  localparam logic [1:0] RESULT_PARK = 2'd2;
  localparam logic [1:0] RESULT_RETRY = 2'd3;

  // result from a slice; payload holds a verdict or a descriptor
  typedef struct packed {
    logic [223:0] payload;
    logic [3:0]   slot;
    logic         port;
    logic [1:0]   kind;
  } slice_res_t;

  localparam int SLICE_RES_BITS = 231;

  // slice counters
  localparam int COUNTERS = 8;
  localparam logic [2:0] COUNT_LOOKUPS = 3'd0;
  localparam logic [2:0] COUNT_HITS = 3'd1;
  localparam logic [2:0] COUNT_INSERTS = 3'd2;
  localparam logic [2:0] COUNT_MISSES = 3'd3;
  localparam logic [2:0] COUNT_SET_FULL = 3'd4;
  localparam logic [2:0] COUNT_WINDOW = 3'd5;
  localparam logic [2:0] COUNT_PARKS = 3'd6;
  localparam logic [2:0] COUNT_AGED = 3'd7;

  // session key bank word
  typedef struct packed {
    logic [2:0]  spare;
    logic [3:0]  wscale_v4;
    logic [3:0]  wscale_v6;
    logic [15:0] last_seen;
    logic [3:0]  state;
    logic        valid;
    logic [95:0] tuple;
  } key_word_t;

  // one direction's sequence window
  typedef struct packed {
    logic [31:0] maxwin;
    logic [31:0] maxend;
    logic [31:0] end_seq;
  } window_t;

  function automatic logic [95:0] desc_tuple(desc_t d);
    return {d.remote_port, d.remote_addr, d.nat_port, d.nat_addr};
  endfunction

endpackage
