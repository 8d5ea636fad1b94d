package ngh_pkg;

  // sizes
  localparam int PORTS      = 8;
  localparam int PAIRS      = 4;
  localparam int KEY_W      = 118;
  localparam int BUCKET_W   = 14;
  localparam int BUCKETS    = 16384;
  localparam int FP_W       = 12;
  localparam int SLOT_W     = 16;   // {bucket, position}
  localparam int TAG_W      = 7;    // descriptor ring index
  localparam int RING_DEPTH = 128;
  localparam int EPOCH_W    = 2;
  localparam int RULE_W     = 10;   // bit 9 set means zone-pair default
  localparam int RULES      = 512;
  localparam int ZONE_W     = 3;
  localparam int TIME_W     = 11;   // last-seen, one-second ticks
  localparam int HASH_W     = 26;   // {fingerprint, bucket}
  localparam int NIBBLES    = 30;   // key nibbles hashed through tables

  // flow key, normalized by direction
  typedef struct packed {
    logic [11:0] vlan;           // [117:106], zero in release 1
    logic [15:0] outside_port;   // [105:90]
    logic [15:0] inside_port;    // [89:74]
    logic [31:0] outside_addr;   // [73:42]
    logic [31:0] inside_addr;    // [41:10]
    logic [7:0]  protocol;       // [9:2]
    logic [1:0]  pair;           // [1:0]
  } flow_key_t;

  // tcp_state values
  localparam logic [2:0] ST_NEW        = 3'd0;  // opened, no answer yet
  localparam logic [2:0] ST_EST        = 3'd1;  // answering side seen
  localparam logic [2:0] ST_FIN_OPENER = 3'd2;  // FIN from the opener
  localparam logic [2:0] ST_FIN_ANSWER = 3'd3;  // FIN from the answering side
  localparam logic [2:0] ST_CLOSING    = 3'd4;  // FIN from both sides

  // per-flow state, 26 bits
  typedef struct packed {
    logic [TIME_W-1:0] last_seen;   // [25:15]
    logic              opener;      // [14]  0 inside, 1 outside
    logic [2:0]        tcp_state;   // [13:11]
    logic [RULE_W-1:0] rule;        // [10:1]
    logic              permit;      // [0]
  } flow_state_t;

  // 144-bit record; word w of the slot is rec[36*w +: 36]
  // words 0 and 1 carry key bits only, words 2 and 3 the rest of the key and the state
  typedef struct packed {
    flow_state_t state;   // [143:118]
    flow_key_t   key;     // [117:0]
  } flow_record_t;

  // rx FIFO and store buffer word
  // data: kind 0, bytes[33:32] = valid bytes - 1, first byte of the word in [7:0]
  // status: kind 1, [19:16] status code, [15:0] frame length in bytes
  localparam logic [3:0] RX_GOOD    = 4'd0;
  localparam logic [3:0] RX_FCS     = 4'd1;
  localparam logic [3:0] RX_ERR     = 4'd2;  // RX_ER during the frame
  localparam logic [3:0] RX_RUNT    = 4'd3;  // under 64 bytes
  localparam logic [3:0] RX_GIANT   = 4'd4;  // cut at 1,522 bytes
  localparam logic [3:0] RX_ABORT   = 4'd5;  // receive reset or clock loss mid-frame
  localparam logic [3:0] RX_OVERRUN = 4'd6;  // receive FIFO full

  typedef struct packed {
    logic        kind;     // [35] 0 data, 1 status
    logic        spare;    // [34]
    logic [1:0]  bytes;    // [33:32]
    logic [31:0] data;     // [31:0]
  } rx_word_t;

  // lane to engine link, 32-bit flits, valid/ready
  localparam logic [1:0] MSG_LOOKUP = 2'd1;   // header flit and four key flits
  localparam logic [1:0] MSG_END    = 2'd2;   // header flit only

  typedef struct packed {
    logic [1:0]         kind;       // [31:30]
    logic [EPOCH_W-1:0] epoch;      // [29:28]
    logic [TAG_W-1:0]   tag;        // [27:21]
    logic               side;       // [20] lookup: 0 inside port, 1 outside. end: 1 good
    logic [3:0]         tcp_flags;  // [19:16] {RST, FIN, SYN, ACK}, zero unless TCP
    logic [7:0]         icmp_type;  // [15:8]  zero unless ICMP
    logic [7:0]         reserved;   // [7:0]
  } link_header_t;
  // key flits follow the header: key[31:0], key[63:32], key[95:64], {10'b0, key[117:96]}

  // engine to lane verdict, one word, no backpressure
  localparam logic [2:0] V_FWD_HIT   = 3'd0;  // established flow, permit
  localparam logic [2:0] V_FWD_NEW   = 3'd1;  // released by an insert, permit
  localparam logic [2:0] V_DROP_DENY = 3'd2;  // rule or default deny
  localparam logic [2:0] V_DROP_CAP  = 3'd3;  // new-flow share or unestablished cap full
  localparam logic [2:0] V_DROP_RST  = 3'd4;  // sram_clk reset takeover
  localparam logic [2:0] V_DROP_ABANDON = 3'd5;  // insert abandoned, every attached frame bad
  localparam logic [2:0] V_DROP_NOSTATE = 3'd6;  // TCP miss that is not a plain SYN

  typedef struct packed {
    logic [TAG_W-1:0]   tag;
    logic [EPOCH_W-1:0] epoch;
    logic [2:0]         code;
  } verdict_t;

  // engine to SRAM controller, in order, through an async FIFO
  typedef struct packed {
    logic              write;
    logic [3:0]        words;   // word mask within the slot
    logic [SLOT_W-1:0] slot;
    logic [143:0]      data;    // word w at [36*w +: 36]
  } sram_cmd_t;
  // reads return one 144-bit record each, in order, unselected words zero

  // engine to classifier
  typedef struct packed {
    logic [ZONE_W-1:0] in_zone;
    logic [ZONE_W-1:0] out_zone;
    logic [7:0]        protocol;
    logic [31:0]       src_addr;
    logic [31:0]       dst_addr;
    logic [15:0]       src_port;   // zero for ICMP
    logic [15:0]       dst_port;   // zero for ICMP
    logic [7:0]        icmp_type;
  } classify_req_t;

  typedef struct packed {
    logic              permit;
    logic [RULE_W-1:0] rule;
  } classify_resp_t;

  // register bus, core_clk; a request is held until ack, rdata valid with ack
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } reg_req_t;


  // lane configuration from the register file
  typedef struct packed {
    logic              enable;
    logic [ZONE_W-1:0] zone;
    logic              other_permit;    // other traffic of this port's zone
    logic [15:0]       latency_limit;   // core cycles
    logic [19:0]       hold_limit;      // core cycles
  } lane_cfg_t;

  // lane event strobes, counted in the statistics block
  typedef struct packed {
    logic        rx_frame;       // with rx_bytes
    logic        rx_fcs;
    logic        rx_err;
    logic        rx_runt;
    logic        rx_giant;
    logic        rx_overrun;
    logic        rx_malformed;   // ended good before the key was complete
    logic        tx_frame;       // with tx_bytes
    logic        tx_abort;       // bad end while sending, TX_ER
    logic        drop_deny;
    logic        drop_cap;
    logic        drop_latency;
    logic        drop_hold;
    logic        drop_buffer;    // ring or store buffer full
    logic        drop_reset;
    logic        drop_other;     // other traffic, zone default deny
    logic        drop_nostate;
    logic        drop_bad;       // ended bad before sending started
    logic        tx_underrun;    // cut short on the wire, transmit FIFO ran dry
    logic [10:0] rx_bytes;
    logic [10:0] tx_bytes;
  } lane_events_t;

  // engine configuration
  typedef struct packed {
    logic [63:0]        hash_seed;
    logic [63:0]        zone_pair_permit;   // bit in_zone*8 + out_zone
    logic [PORTS*ZONE_W-1:0] port_zone;
    logic [15:0]        unest_cap;          // per port
    logic [7:0]         pending_share;      // outstanding new flows per port
    logic [TIME_W-1:0]  timeout_unest;
    logic [TIME_W-1:0]  timeout_est;
    logic [TIME_W-1:0]  timeout_tcp;
    logic [TIME_W-1:0]  timeout_closing;
  } engine_cfg_t;

  // engine event strobes
  typedef struct packed {
    logic lookup;
    logic hit;
    logic miss;
    logic false_positive;   // record read whose key differed
    logic insert;
    logic insert_fail;
    logic move;
    logic delete_age;
    logic delete_rst;
    logic reset_drop;
    logic export_lost;
    logic cap_drop;
    logic pending_collide;  // pending table searched by (i1, fp), never raised by the one-cycle engine
  } engine_events_t;

  // flow export, engine to management
  localparam logic [1:0] EXP_AGED = 2'd0;
  localparam logic [1:0] EXP_RST  = 2'd1;
  typedef struct packed {
    logic [1:0]   reason;
    flow_record_t record;
  } export_t;

endpackage
