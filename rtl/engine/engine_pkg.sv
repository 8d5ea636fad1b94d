package engine_pkg;
  import ngh_pkg::*;

  localparam int LANE_W    = 3;
  localparam int ENTRY_W = 6;

  // lane message after deserialization
  typedef struct packed {
    logic                      lookup;                      // 0 end status
    logic [EPOCH_W-1:0]        epoch;
    logic [TAG_W-1:0]          tag;
    logic                      side;                        // end status: 1 good
    logic [3:0]                tcp_flags;
    logic [7:0]                icmp_type;
    flow_key_t                 key;
  } lane_request_t;

  typedef enum logic [2:0] {
    OP_LOOKUP = 3'd0,
    OP_END    = 3'd1,
    OP_INSERT = 3'd2,
    OP_MOVE   = 3'd3,
    OP_DELETE = 3'd4,
    OP_AGE    = 3'd5
  } op_kind_t;

  // an operation as it travels from arbitration to the match stage; bucket_1 and bucket_2 are read
  // on port A in that order, and for a lane lookup they and fp come from the hash
  typedef struct packed {
    op_kind_t                  kind;
    logic [LANE_W-1:0]         lane;
    logic                      replay;
    logic [ENTRY_W-1:0]        entry;
    logic [1:0]                position;
    logic [1:0]                position_2;
    logic [BUCKET_W-1:0]       bucket_1;
    logic [BUCKET_W-1:0]       bucket_2;
    logic [FP_W-1:0]           fp;
    lane_request_t             request;
  } op_t;

  // owner of each SRAM read, returned with its record
  typedef enum logic [1:0] {
    READ_LOOKUP  = 2'd0,
    READ_AGE     = 2'd1,
    READ_MOVE    = 2'd2,
    READ_REPLACE = 2'd3
  } read_kind_t;

  typedef struct packed {
    read_kind_t                kind;
    logic [7:0]                entry;
    logic [SLOT_W-1:0]         slot;
  } read_tag_t;

  typedef struct packed {
    logic [LANE_W-1:0]         lane;
    verdict_t                  verdict;
  } lane_verdict_t;

  typedef struct packed {
    logic                      change;                      // the state differs or the flow is deleted
    logic                      remove;
    logic [2:0]                next_state;
  } state_event_t;

  // pipelined engine, used by flow_engine_pipe and its units only

  localparam int CONTEXT_W      = 5;    // 32 lookup contexts
  localparam int FLIGHT_INDEX_W = 5;    // 32 in-flight entries
  localparam int PENDING_W      = 6;    // 64 pending entries
  localparam int GEN_W          = 2;
  localparam int RELEASE_W      = 2;    // 4 release table entries
  localparam int RELEASES       = 4;
  localparam int NODE_W         = 7;    // 64 attachments and 16 handover nodes
  localparam int TAG_MARK_W     = 6;    // read tag write pointer with its wrap bit
  localparam int CANDIDATE_W    = 3;    // primary positions 0 to 3, then alternate 0 to 3
  localparam int PIPE_PUSHES    = 6;    // operations that may still push at a pick
  localparam int PIPE_VERDICT_SOURCES = PORTS + 3;

  typedef enum logic [2:0] {
    FL_NONE    = 3'd0,
    FL_READ    = 3'd1,
    FL_MOVE    = 3'd2,
    FL_AGE     = 3'd3,
    FL_DELETE  = 3'd4,
    FL_INSERT  = 3'd5,
    FL_REPLACE = 3'd6
  } flight_lock_t;

  // in-flight entry fields kept in flip-flops, the key is in block RAM
  typedef struct packed {
    logic                      valid;
    logic [SLOT_W-1:0]         slot;
    flight_lock_t              lock;
    logic                      image_known;
    logic                      moved;                       // a move commit has cleared the slot
    logic [FLIGHT_INDEX_W-1:0] key_entry;
    logic [35:0]               word_3;                      // record bits 143:108, flow_state_t above vlan[11:2]
    logic [1:0]                writes;
    logic [4:0]                users;
    logic                      hold;
    logic [LANE_W-1:0]         hold_lane;
    logic [TAG_W-1:0]          hold_tag;
    logic [EPOCH_W-1:0]        hold_epoch;
    logic [2:0]                hold_next_state;
    logic                      hold_remove;
    logic [PENDING_W-1:0]      pending;
    logic [GEN_W-1:0]          generation;
    logic [RELEASE_W-1:0]      release_entry;               // of an insert or replace
  } flight_entry_t;

  // M1 result per candidate, registered for M2
  typedef struct packed {
    logic                      usable;
    logic                      clear;
    logic                      busy;
    logic [FLIGHT_INDEX_W-1:0] flight;
    flight_lock_t              lock;
    logic                      hold;
    logic                      image_known;
    logic                      writes_full;
    logic                      own_lane_hold;               // held by a frame of the operation's own lane
  } candidate_t;

  // operations of the front, the replay kinds first
  typedef enum logic [3:0] {
    PO_LOOKUP        = 4'd0,
    PO_UPDATE        = 4'd1,    // answered lookup, only its update goes round
    PO_DELETE_COMMIT = 4'd2,    // RST applied in RW, the clear still to come
    PO_END           = 4'd3,
    PO_EPOCH         = 4'd4,
    PO_INSERT        = 4'd5,
    PO_REPLACE       = 4'd6,
    PO_MOVE          = 4'd7,
    PO_MOVE_COMMIT   = 4'd8,
    PO_AGE           = 4'd9,
    PO_AGE_COMMIT    = 4'd10
  } pipe_op_kind_t;

  // an operation from F1 to M3; maintenance operations take their other fields from the maintenance
  // register, which holds still until maint_result
  typedef struct packed {
    pipe_op_kind_t             kind;
    logic                      replay;                      // buckets and fp from the context, no hash
    logic [LANE_W-1:0]         lane;
    logic [CONTEXT_W-1:0]      context_number;
    logic                      place;
    logic [BUCKET_W-1:0]       bucket_1;
    logic [BUCKET_W-1:0]       bucket_2;
    logic [FP_W-1:0]           fp;
    lane_request_t             request;                     // key also for a replay, from the context key RAM
  } pipe_op_t;

  // context field RAM word, written by the front at g+2
  typedef struct packed {
    logic [LANE_W-1:0]         lane;
    logic [TAG_W-1:0]          tag;
    logic [EPOCH_W-1:0]        epoch;
    logic                      side;
    logic [3:0]                tcp_flags;
    logic [7:0]                icmp_type;
    logic                      place;
  } context_fields_t;

  // hash result kept per context in the match loop, read by the front for a replay head
  typedef struct packed {
    logic [BUCKET_W-1:0]       bucket_1;
    logic [BUCKET_W-1:0]       bucket_2;
    logic [FP_W-1:0]           fp;
  } context_hash_t;

  typedef enum logic [1:0] {
    CS_FREE  = 2'd0,
    CS_PIPE  = 2'd1,
    CS_WAIT  = 2'd2,    // waiting for a record or job
    CS_ROUND = 2'd3     // in the replay queue
  } context_stage_t;

  // context flip-flops that RW reads, registered in R2
  typedef struct packed {
    context_stage_t            stage;
    logic                      ended;
    logic                      good;
    logic                      answered;
    logic                      dead;                        // a delete has cleared the slot of its last job
  } context_status_t;

  // RW write of one in-flight entry, field groups with their own enables
  typedef struct packed {
    logic [FLIGHT_INDEX_W-1:0] entry;
    logic                      lock_write;
    flight_lock_t              lock;
    logic                      image_write;                 // image_known set with word_3
    logic                      word_3_write;
    logic [35:0]               word_3;
    logic                      hold_write;
    logic                      hold;
    logic [LANE_W-1:0]         hold_lane;
    logic [TAG_W-1:0]          hold_tag;
    logic [EPOCH_W-1:0]        hold_epoch;
    logic [2:0]                hold_next_state;
    logic                      hold_remove;
    logic                      users_down;                  // a compare job of the entry is done
    logic                      writes_up;                   // a write of the entry is queued at R0+4
    logic                      destination_write;           // move record: destination image known
    logic [FLIGHT_INDEX_W-1:0] destination;
    logic                      destination_writes_up;
  } flight_rw_t;

  // RW write of the in-flight key RAM (lookup record, image now known)
  typedef struct packed {
    logic [FLIGHT_INDEX_W-1:0] entry;
    flow_key_t                 key;
  } flight_key_write_t;

  // RW write of one context
  typedef struct packed {
    logic [CONTEXT_W-1:0]      context_number;
    context_stage_t            stage;
    logic                      exclude;
    logic [CANDIDATE_W-1:0]    candidate;
    logic                      answered;
  } context_rw_t;

  typedef enum logic [2:0] {
    EV_MISS     = 3'd0,
    EV_END      = 3'd1,
    EV_VISIBLE  = 3'd2,
    EV_HANDOVER = 3'd3,
    EV_CLOSED   = 3'd4,
    EV_EPOCH    = 3'd5
  } event_kind_t;

  // match loop and record path to the new-flow unit, in match order
  typedef struct packed {
    event_kind_t               kind;
    logic [LANE_W-1:0]         lane;
    logic [TAG_W-1:0]          tag;
    logic [EPOCH_W-1:0]        epoch;
    logic                      place;                       // EV_HANDOVER: place kept until the walk
    logic                      side;                        // EV_END: 1 good
    logic [3:0]                tcp_flags;
    logic [7:0]                icmp_type;
    flow_key_t                 key;
    logic [BUCKET_W-1:0]       bucket_1;
    logic [BUCKET_W-1:0]       bucket_2;
    logic [FP_W-1:0]           fp;
    logic [SLOT_W-1:0]         slot;
    logic                      replace;
    logic [PENDING_W-1:0]      pending;
    logic [GEN_W-1:0]          generation;
    logic [FLIGHT_INDEX_W-1:0] flight;                      // EV_VISIBLE, EV_CLOSED
    logic [RELEASE_W-1:0]      release_entry;               // EV_VISIBLE, EV_HANDOVER, EV_CLOSED
  } event_entry_t;

  typedef enum logic [3:0] {
    MAINT_INSERT      = 4'd0,
    MAINT_REPLACE     = 4'd1,
    MAINT_MOVE        = 4'd2,
    MAINT_MOVE_COMMIT = 4'd3,
    MAINT_AGE         = 4'd4,
    MAINT_AGE_COMMIT  = 4'd5
  } maintenance_kind_t;

  // the one maintenance operation, offered to the front until granted
  typedef struct packed {
    maintenance_kind_t         kind;
    logic [PENDING_W-1:0]      pending;
    logic [GEN_W-1:0]          generation;
    flow_key_t                 key;
    flow_state_t               state;
    logic [BUCKET_W-1:0]       bucket_1;
    logic [BUCKET_W-1:0]       bucket_2;
    logic [FP_W-1:0]           fp;
    logic [1:0]                position;
    logic [1:0]                position_2;
    logic [7:0]                excluded;
    logic [FLIGHT_INDEX_W-1:0] flight;
    logic [FLIGHT_INDEX_W-1:0] flight_2;
    logic [RELEASE_W-1:0]      release_entry;               // reserved at the pick of an insert or replace
  } maintenance_entry_t;

  typedef enum logic [2:0] {
    MR_RETRY          = 3'd0,    // offered again unchanged
    MR_COMMIT_PENDING = 3'd1,    // move or age check locked, commit from RW
    MR_DONE           = 3'd2,
    MR_ABANDON        = 3'd3,    // move source changed, path searched again; age check dropped
    MR_SEARCH         = 3'd4     // insert with both buckets full
  } maint_code_t;

  // M2 result for the maintenance register
  typedef struct packed {
    maint_code_t               code;
    logic [FLIGHT_INDEX_W-1:0] flight;                      // source or checked slot
    logic [FLIGHT_INDEX_W-1:0] flight_2;                    // move destination
  } maint_result_t;

  typedef enum logic [1:0] {
    MC_COMMIT = 2'd0,    // move copied or age expired, commit pass next
    MC_RETRY  = 2'd1,    // replace: key differed, candidate excluded
    MC_DONE   = 2'd2     // replace made visible, or age check live
  } maint_commit_code_t;

  // RW result for the maintenance register
  typedef struct packed {
    maint_commit_code_t        code;
    logic [7:0]                excluded;                    // MC_RETRY: candidate to exclude, one-hot
  } maint_commit_t;

  typedef enum logic [1:0] {
    REPLAY_LOOKUP = 2'd0,
    REPLAY_UPDATE = 2'd1,    // answered, only its update goes round
    REPLAY_DELETE = 2'd2     // RST applied in RW, the clear still to come
  } replay_kind_t;

  typedef struct packed {
    replay_kind_t         kind;
    logic [CONTEXT_W-1:0] context_number;
  } replay_entry_t;

  typedef enum logic [1:0] {
    JOB_LOOKUP = 2'd0,
    JOB_EXPORT = 2'd1
  } job_kind_t;

  // record path work that reads an in-flight key instead of an SRAM record
  typedef struct packed {
    job_kind_t                 kind;
    logic [CONTEXT_W-1:0]      context_number;
    logic [FLIGHT_INDEX_W-1:0] flight;
    logic [FLIGHT_INDEX_W-1:0] key_entry;                   // the entry's key_entry, read in R0
    logic [CANDIDATE_W-1:0]    candidate;
    logic                      answered;                    // verdict sent, only the update remains
    logic [TAG_MARK_W-1:0]     tag_mark;                    // read tag write pointer at the push
  } compare_job_t;

  // close queue, at most one job per release table entry
  typedef struct packed {
    logic [RELEASE_W-1:0]      release_entry;
    logic [FLIGHT_INDEX_W-1:0] flight;
  } close_job_t;

  typedef struct packed {
    read_kind_t                kind;
    logic [CONTEXT_W-1:0]      context_number;
    logic [FLIGHT_INDEX_W-1:0] flight;
    logic [CANDIDATE_W-1:0]    candidate;
    logic                      answered;
  } pipe_read_tag_t;

  // per-port count change, registered by its maker
  typedef struct packed {
    logic                      up;
    logic                      down;
  } count_delta_t;

  typedef struct packed {
    logic                      at_share;
    logic                      below_share;                 // one below the share
  } share_flags_t;

  // a released list, given in the cycle its tail is taken (two cycles after the release)
  typedef struct packed {
    logic [PENDING_W-1:0]      pending;
    logic [GEN_W-1:0]          generation;
    logic [NODE_W-1:0]         head;
    logic [NODE_W-1:0]         tail;
    logic [2:0]                code;                        // V_FWD_NEW, V_DROP_DENY, V_DROP_CAP, V_DROP_ABANDON
    logic                      visible;                     // into release_entry, else the list queue
    logic [RELEASE_W-1:0]      release_entry;
    logic [FLIGHT_INDEX_W-1:0] flight;
  } release_start_t;

  typedef struct packed {
    logic [RELEASE_W-1:0]      release_entry;
    logic [NODE_W-1:0]         node;                        // 64 to 79 are handover nodes
  } handover_append_t;

  // attachment or handover node as the walks read it
  typedef struct packed {
    logic                      valid;
    logic [LANE_W-1:0]         lane;
    logic [TAG_W-1:0]          tag;
    logic [EPOCH_W-1:0]        epoch;
    logic                      place;                       // handover nodes only
    logic                      ended;
    logic                      good;
    logic [PENDING_W-1:0]      pending;
    logic [GEN_W-1:0]          generation;
    logic [NODE_W-1:0]         successor;
  } attachment_t;

  typedef struct packed {
    logic [PENDING_W-1:0]      pending;
    logic [GEN_W-1:0]          generation;
  } insert_failed_t;

  // observed stream of decisions in match order, from M3 (odd cycles) and R0+4 (even cycles)
  typedef enum logic [2:0] {
    ORDER_LOOKUP  = 3'd0,    // decided, with its verdict, miss or handover
    ORDER_END     = 3'd1,    // end status applied
    ORDER_VISIBLE = 3'd2,    // insert or replace visible
    ORDER_COMMIT  = 3'd3,    // move or age commit
    ORDER_EPOCH   = 3'd4
  } order_kind_t;

  typedef struct packed {
    order_kind_t               kind;
    logic                      record_path;                 // decided in RW, else in M2
    logic                      miss;
    logic                      replace;
    logic                      handover;
    logic                      good;                        // ORDER_END
    logic [2:0]                code;                        // verdict of a decided lookup
    logic [LANE_W-1:0]         lane;
    logic [TAG_W-1:0]          tag;
    logic [EPOCH_W-1:0]        epoch;
    logic [SLOT_W-1:0]         slot;
    logic [PENDING_W-1:0]      pending;
    logic [GEN_W-1:0]          generation;
  } order_t;

  // room terms of a new-flow decision, from N2 in event order
  typedef struct packed {
    event_kind_t               kind;
    logic [LANE_W-1:0]         lane;
    logic [TAG_W-1:0]          tag;
    logic [EPOCH_W-1:0]        epoch;
    logic                      pending_room;
    logic                      attachment_room;
    logic                      share_room;
    logic                      bypass;                      // matched the entry created in the last N2
  } order_room_t;

  localparam logic [3:0] TCP_ACK = 4'b0001;
  localparam logic [3:0] TCP_SYN = 4'b0010;
  localparam logic [3:0] TCP_FIN = 4'b0100;
  localparam logic [3:0] TCP_RST = 4'b1000;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic state_event_t state_event(flow_state_t state, logic [7:0] protocol, logic side,
                                               logic [3:0] flags);
    state_event_t result;
    logic answerer;

    result.change     = 1'b0;
    result.remove     = 1'b0;
    result.next_state = state.tcp_state;
    answerer          = side != state.opener;
    if (state.permit) begin
      if (protocol != 8'd6) begin
        if (state.tcp_state == ST_NEW && answerer) result.next_state = ST_EST;
      end else if ((flags & TCP_RST) != '0) begin
        result.remove = 1'b1;
      end else begin
        case (state.tcp_state)
          ST_NEW:        if (answerer) result.next_state = ST_EST;
          ST_EST:        if ((flags & TCP_FIN) != '0) result.next_state = answerer ? ST_FIN_ANSWER : ST_FIN_OPENER;
          ST_FIN_OPENER: if ((flags & TCP_FIN) != '0 && answerer) result.next_state = ST_CLOSING;
          ST_FIN_ANSWER: if ((flags & TCP_FIN) != '0 && !answerer) result.next_state = ST_CLOSING;
          default: ;
        endcase
      end
      result.change = result.remove || result.next_state != state.tcp_state;
    end
    return result;
  endfunction

  function automatic logic unestablished(flow_state_t state);
    return !state.permit || state.tcp_state == ST_NEW;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic op_uses_filter(op_kind_t kind);
    return kind != OP_END;
  endfunction

  // the frame's own direction for the classifier, from the normalized key and the port side
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic classify_req_t classify_request(flow_key_t key, logic side, logic [7:0] icmp_type,
                                                     logic [ZONE_W-1:0] in_zone, logic [ZONE_W-1:0] out_zone);
    classify_req_t request;
    logic icmp;

    icmp = key.protocol == 8'd1;
    request.in_zone   = in_zone;
    request.out_zone  = out_zone;
    request.protocol  = key.protocol;
    request.src_addr  = side ? key.outside_addr : key.inside_addr;
    request.dst_addr  = side ? key.inside_addr : key.outside_addr;
    request.src_port  = icmp ? 16'd0 : side ? key.outside_port : key.inside_port;
    request.dst_port  = icmp ? 16'd0 : side ? key.inside_port : key.outside_port;
    request.icmp_type = icmp_type;
    return request;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
