module match_stage
  import ngh_pkg::*;
  import engine_pkg::*;
#(
  parameter int CONTEXTS = 16,
  parameter int INFLIGHT = 16,
  parameter int PENDING  = 64,
  parameter int ATTACH   = 64
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             clear,
  input  logic                             stopping,
  input  logic                             front_idle,
  output logic                             idle,

  /* verilator lint_off UNUSEDSIGNAL */
  input  engine_cfg_t                      cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TIME_W-1:0]                now,
  input  logic [PORTS-1:0][EPOCH_W-1:0]    lane_epoch,
  input  logic [PORTS-1:0]                 epoch_change,

  output logic [PORTS-1:0]                 allow_lookup,
  output logic [PORTS-1:0]                 allow_end,
  output logic                             allow_internal,
  output logic [ENTRY_W-1:0]               context_next,
  input  logic                             grant_lookup,
  input  logic [LANE_W-1:0]                grant_lane,
  input  logic [PORTS-1:0]                 place_next,

  input  logic                             match_valid,
  input  op_t                              match_op,
  input  logic [4*FP_W-1:0]                image_1,
  input  logic [4*FP_W-1:0]                image_2,

  output logic                             replay_valid,
  output op_t                              replay_op,
  input  logic                             replay_take,

  output logic                             maintenance_valid,
  output op_t                              maintenance_op,
  input  logic                             maintenance_take,

  input  logic                             age_valid,
  input  logic [SLOT_W-1:0]                age_slot,
  input  logic [FP_W-1:0]                  age_fp,
  output logic                             age_take,

  output logic                             search_start,
  output logic [BUCKET_W-1:0]              search_i1,
  output logic [BUCKET_W-1:0]              search_i2,
  input  logic                             search_done,
  input  logic                             search_found,
  input  logic [1:0]                       search_depth,
  input  logic [2:0][SLOT_W-1:0]           search_move_src,
  input  logic [2:0][SLOT_W-1:0]           search_move_dst,
  input  logic [2:0][FP_W-1:0]             search_move_fp,

  output logic                             filter_write_valid,
  output logic [BUCKET_W-1:0]              filter_write_bucket,
  output logic [1:0]                       filter_write_position,
  output logic [FP_W-1:0]                  filter_write_fp,

  output logic      [1:0]                  sram_valid,
  output sram_cmd_t [1:0]                  sram_cmd,
  output read_tag_t [1:0]                  sram_tag,
  input  logic      [1:0]                  sram_ready,
  input  logic                             response_valid,
  input  read_tag_t                        response_tag,
  input  logic [143:0]                     response_record,

  output logic                             place_write_valid,
  output logic                             place_write_place,
  output lane_verdict_t                    place_verdict,
  output logic [PORTS-1:0][1:0]            place_release,
  output logic                             place_hold,
  output logic                             walk_valid,
  output lane_verdict_t                    walk_verdict,
  input  logic                             walk_ready,

  output logic                             create_valid,
  output logic [5:0]                       create_id,
  output logic [LANE_W-1:0]                create_port,
  output classify_req_t                    create_request,
  input  logic                             classified_valid,
  input  logic [5:0]                       classified_id,
  input  classify_resp_t                   classified,

  output logic                             export_valid,
  output export_t                          export_data,
  input  logic                             export_full,

  output engine_events_t                   events,
  output logic [16:0]                      flows
);

  localparam int CW = $clog2(CONTEXTS);
  localparam int FW = $clog2(INFLIGHT);
  localparam int PW = $clog2(PENDING);
  localparam int AW = $clog2(ATTACH);

  typedef enum logic [2:0] {LOCK_NONE, LOCK_READ, LOCK_MOVE, LOCK_DELETE, LOCK_INSERT, LOCK_HOLD} lock_t;
  typedef enum logic [1:0] {CTX_FREE, CTX_PIPE, CTX_READ, CTX_ROUND} ctx_stage_t;

  // fields that are written at one place and read at a few indices are kept in distributed RAM
  flow_key_t           ctx_key [CONTEXTS];
  flow_key_t           pv_key  [PENDING];

  // the fields of a pending entry that only the maintenance sequence reads, in block RAM. The
  // read address is the entry chosen for an insert in the cycle it is chosen, so the fields are
  // valid from the first cycle of the insert.
  typedef struct packed {
    flow_key_t           key;
    logic [BUCKET_W-1:0] i1;
    logic [BUCKET_W-1:0] i2;
    logic [FP_W-1:0]     fp;
    logic [LANE_W-1:0]   port;
    logic                side;
  } pending_fields_t;

  (* ram_style = "block" *) pending_fields_t pv_fields [PENDING];
  pending_fields_t     mt_fields;
  logic [AW-1:0]       pv_head [PENDING];
  logic [AW-1:0]       pv_tail [PENDING];

  // record images in two banks, one per write port, and the bank that holds the newer image
  logic [143:0]        image_bank_0 [INFLIGHT];
  logic [143:0]        image_bank_1 [INFLIGHT];
  logic [INFLIGHT-1:0] image_in_1;

  function automatic flow_record_t image_of(logic [$clog2(INFLIGHT)-1:0] e);
    return flow_record_t'(image_in_1[e] ? image_bank_1[e] : image_bank_0[e]);
  endfunction

  // lookup contexts, from grant until the lookup is decided and its update done

  ctx_stage_t [CONTEXTS-1:0] ctx_stage;
  logic [CONTEXTS-1:0]   ctx_answered, ctx_dead, ctx_event, ctx_ended, ctx_good, ctx_refreshed;
  logic [CONTEXTS-1:0][LANE_W-1:0] ctx_lane;
  logic [CONTEXTS-1:0][TAG_W-1:0] ctx_tag;
  logic [CONTEXTS-1:0][EPOCH_W-1:0] ctx_epoch;
  logic [CONTEXTS-1:0]    ctx_side;
  logic [CONTEXTS-1:0][3:0] ctx_flags;
  logic [CONTEXTS-1:0][7:0] ctx_icmp;
  logic [CONTEXTS-1:0][BUCKET_W-1:0] ctx_bucket_1;
  logic [CONTEXTS-1:0][BUCKET_W-1:0] ctx_bucket_2;
  logic [CONTEXTS-1:0][FP_W-1:0] ctx_fp;
  logic [CONTEXTS-1:0][7:0] ctx_excluded;
  logic [CONTEXTS-1:0][SLOT_W-1:0] ctx_target;

  // lane order: the verdict place a lookup holds until it is decided, whether its frame is an RST,
  // and the contexts of its lane that were granted before it
  logic [CONTEXTS-1:0]   ctx_placed, ctx_place, ctx_reset;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] ctx_before;
  logic [CONTEXTS-1:0]   undecided, reset_open, event_open;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      undecided[c]  = ctx_placed[c] && !ctx_dead[c];
      reset_open[c] = ctx_stage[c] != CTX_FREE && !ctx_dead[c] && ctx_reset[c] && (ctx_placed[c] || ctx_event[c]);
      event_open[c] = ctx_stage[c] != CTX_FREE && !ctx_dead[c] && ctx_event[c];
    end
  end

  function automatic logic older_undecided(logic [CW-1:0] c);
    return (ctx_before[c] & undecided) != '0;
  endfunction

  // an older RST of the lane that may still delete this flow, one of the same bucket_1 and
  // fingerprint, because an RST behind a long FIN hold would otherwise stall every flow of the lane
  function automatic logic older_reset(logic [CW-1:0] c, logic [BUCKET_W-1:0] bucket, logic [FP_W-1:0] fp);
    logic [CONTEXTS-1:0] same_flow;
    for (int o = 0; o < CONTEXTS; o++) same_flow[o] = ctx_bucket_1[o] == bucket && ctx_fp[o] == fp;
    return (ctx_before[c] & reset_open & same_flow) != '0;
  endfunction

  // an older lookup of the lane is undecided or its state change still goes round
  function automatic logic older_change(logic [CW-1:0] c);
    return (ctx_before[c] & (undecided | event_open)) != '0;
  endfunction

  // A lookup that meets a slot whose record is still being read waits for that read to return and
  // keeps the slot's entry, with its image, until its next pass. Going round at once instead, and
  // reading the record again, filled the grants under a fingerprint shared by busy flows.
  logic [CONTEXTS-1:0]   ctx_parked, ctx_woken, ctx_user;
  logic [CONTEXTS-1:0][FW-1:0] ctx_wait;

  // the lookup decided at the last edge, read by the testbenches
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  decided;
  logic [CW-1:0]         decided_context;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  ctx_available;

  always_comb begin
    context_next  = '0;
    ctx_available = 1'b0;
    for (int c = CONTEXTS - 1; c >= 0; c--) if (ctx_stage[c] == CTX_FREE) begin
      context_next  = ENTRY_W'(c);
      ctx_available = 1'b1;
    end
  end

  // in-flight table, every slot being read, written, moved, deleted, inserted or held

  logic [INFLIGHT-1:0]   fl_valid, fl_image_valid;
  logic [INFLIGHT-1:0][SLOT_W-1:0] fl_slot;
  logic [INFLIGHT-1:0][2:0] fl_lock;
  logic [INFLIGHT-1:0][1:0] fl_issued;
  logic [INFLIGHT-1:0][1:0] fl_done;
  logic [INFLIGHT-1:0][LANE_W-1:0] fl_hold_lane;
  logic [INFLIGHT-1:0][TAG_W-1:0] fl_hold_tag;
  logic [INFLIGHT-1:0][EPOCH_W-1:0] fl_hold_epoch;
  logic [INFLIGHT-1:0]    fl_hold_side;
  logic [INFLIGHT-1:0][3:0] fl_hold_flags;
  logic [INFLIGHT-1:0]    fl_reset;
  logic [INFLIGHT-1:0][4:0] fl_users;

  // a slot held by a frame of the lane, or locked for the delete of that frame's RST
  function automatic logic own_hold(logic [FW-1:0] e, logic [LANE_W-1:0] lane, logic [EPOCH_W-1:0] epoch);
    return (fl_lock[e] == LOCK_HOLD || (fl_lock[e] == LOCK_DELETE && fl_reset[e])) &&
           fl_hold_lane[e] == lane && fl_hold_epoch[e] == epoch;
  endfunction

  logic [INFLIGHT-1:0][1:0] fl_writes;
  logic [FW-1:0]         fl_next, fl_next_2;
  logic                  fl_room_2;
  logic [FW:0]           fl_used, fl_held;

  // The grant room leaves out the entries that only parked lookups keep, because those lookups
  // need a replay grant to let them go, and a full table would otherwise stop every grant.
  always_comb begin
    fl_next   = '0;
    fl_next_2 = '0;
    fl_room_2 = 1'b0;
    fl_used   = '0;
    fl_held   = '0;
    for (int e = 0; e < INFLIGHT; e++) fl_writes[e] = fl_issued[e] - fl_done[e];
    for (int e = INFLIGHT - 1; e >= 0; e--) if (!fl_valid[e]) begin
      fl_next_2 = fl_next;
      fl_next   = FW'(e);
    end
    for (int e = 0; e < INFLIGHT; e++) begin
      fl_used += (FW + 1)'(fl_valid[e]);
      fl_held += (FW + 1)'(fl_valid[e] && !(fl_lock[e] == LOCK_NONE && fl_writes[e] == '0 && fl_users[e] != '0));
    end
    fl_room_2 = fl_used <= (FW + 1)'(INFLIGHT - 2);
  end

  // pending-new-flow table, with the frames attached to each entry in a list

  logic [PENDING-1:0]    pv_valid, pv_classified, pv_permit, pv_reserved, pv_replace;
  logic [PENDING-1:0][BUCKET_W-1:0] pv_i1;
  logic [PENDING-1:0][FP_W-1:0] pv_fp;
  logic [LANE_W-1:0]     pv_port [PENDING];
  logic [RULE_W-1:0]     pv_rule [PENDING];

  typedef struct packed {
    logic [AW:0] open;
    logic [AW:0] good;
  } frames_t;

  frames_t               pv_frames [PENDING];

  // An entry's attachments stay valid until the release walk reaches them, and by then the entry may
  // have been taken again. An attachment keeps the generation of its entry, and an end status or a
  // removal changes the counts only while the generation is the same.
  logic [PENDING-1:0][1:0] pv_generation;
  logic [PENDING-1:0]    pv_any_good, pv_settled;
  logic [PORTS-1:0][7:0] port_pending;

  logic [PW-1:0]         pv_next;
  logic                  pv_room;

  always_comb begin
    pv_next = '0;
    pv_room = 1'b0;
    for (int p = PENDING - 1; p >= 0; p--) if (!pv_valid[p]) begin
      pv_next = PW'(p);
      pv_room = 1'b1;
    end
  end

  logic [ATTACH-1:0]     at_valid, at_removed, at_ended, at_good;
  logic [ATTACH-1:0][LANE_W-1:0] at_lane;
  logic [ATTACH-1:0][TAG_W-1:0] at_tag;
  logic [ATTACH-1:0][EPOCH_W-1:0] at_epoch;

  // the frame of each attachment again, for the walks and the end status, which read one
  // attachment each; the flip-flop copy above is searched by the end status
  typedef struct packed {
    logic [LANE_W-1:0]  lane;
    logic [TAG_W-1:0]   tag;
    logic [EPOCH_W-1:0] epoch;
    logic [PW-1:0]      pending;
    logic [1:0]         generation;
  } frame_t;

  frame_t          at_frame [ATTACH];
  logic [AW-1:0]   at_next  [ATTACH];

  logic [AW-1:0]         at_free;
  logic                  at_room;

  always_comb begin
    at_free = '0;
    for (int a = ATTACH - 1; a >= 0; a--) if (!at_valid[a]) at_free = AW'(a);
    at_room = !(&at_valid);
  end

  logic [PORTS-1:0][15:0] unest;

  // queues

  typedef struct packed {
    sram_cmd_t     cmd;
    logic [FW-1:0] entry;
  } write_t;

  typedef struct packed {
    sram_cmd_t cmd;
    read_tag_t tag;
  } read_t;

  typedef enum logic [2:0] {
    STEP_VISIBLE, STEP_SET_DST, STEP_CLEAR_SRC, STEP_DELETE_AGE, STEP_DELETE_RST, STEP_MOVE
  } step_kind_t;

  typedef struct packed {
    step_kind_t        kind;
    logic [SLOT_W-1:0] slot;
    logic [FP_W-1:0]   fp;
    logic [FW-1:0]     entry;
    logic [FW-1:0]     entry_2;
    logic [PW-1:0]     pending;
  } step_t;

  typedef struct packed {
    logic [AW-1:0] head;
    logic [AW-1:0] tail;
    logic [2:0]    code;
  } release_t;

  write_t       write_queue [8];
  write_t       write_head_item;
  read_t [3:0]  read_queue;
  // the release queue in eight columns of distributed RAM by the low bits of the place. The writes
  // of a cycle are registered and land a cycle later, so the head is taken from the registers while
  // its write is still pending.
  logic [7:0]           column_we;
  logic [7:0][2:0]      column_row;
  release_t [7:0]       column_item;
  release_t [7:0]       column_head;
  release_t             release_head_item;
  step_t [7:0]  step_queue;
  read_tag_t [7:0] return_tag;
  logic [143:0] return_record [8];
  logic [CONTEXTS-1:0][CW-1:0] replay_queue;

  logic [3:0] write_head, write_tail;
  logic [2:0] read_head, read_tail;
  logic [6:0] release_head, release_tail;
  logic [3:0] step_head, step_tail;
  logic [3:0] return_head, return_tail;
  logic [CW:0] replay_head, replay_tail;

  for (genvar column = 0; column < 8; column++) begin : release_column
    release_t items [8];

    always_ff @(posedge clk) if (column_we[column]) items[column_row[column]] <= column_item[column];

    assign column_head[column] = items[release_head[5:3]];
  end

  always_comb begin
    logic [2:0] column;
    column = release_head[2:0];
    if (column_we[column] && column_row[column] == release_head[5:3]) release_head_item = column_item[column];
    else                                                              release_head_item = column_head[column];
  end

  logic [3:0] write_used, step_used, return_used;
  logic [2:0] read_used;
  logic [6:0] release_used;

  assign write_used   = write_tail - write_head;
  assign read_used    = read_tail - read_head;
  assign release_used = release_tail - release_head;
  assign step_used    = step_tail - step_head;
  assign return_used  = return_tail - return_head;

  // grants; the verdict places of a lane and its end statuses are gated in flow_engine. Room in the
  // pending and attachment tables is left to the miss, because a gate on it would stop every lane
  // whenever the ports' shares fill the tables.

  logic [PORTS-1:0][2:0] port_zone;

  assign port_zone = cfg.port_zone;
  logic             room, queue_room;
  logic             walking_epoch;

  // An end status takes no in-flight entry, so it needs only the queues. It ends the holds that fill
  // the table, and with the table's room on it as well the lanes' holds could stop every grant.
  assign queue_room = write_used <= 4'd3 && read_used <= 3'd1 && step_used <= 4'd3 && release_used <= 7'd48 &&
                      return_used <= 4'd4;
  assign room       = queue_room && fl_held <= (FW + 1)'(INFLIGHT - 4);

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      allow_lookup[lane] = ctx_available && !stopping && !walking_epoch && room;
      allow_end[lane]    = !stopping && !walking_epoch && queue_room;
    end
  end

  assign allow_internal = !stopping && room;

  // candidates of both buckets in read order, primary positions 0 to 3, then alternate 0 to 3

  op_t                    op;
  logic [CW-1:0]          ctx;
  logic [7:0][SLOT_W-1:0] cand_slot;
  logic [7:0][FP_W-1:0]   cand_fp;
  logic [7:0]             cand_busy;
  logic [7:0][FW-1:0]     cand_entry;
  logic [7:0]             cand_match;
  logic                   old_epoch;

  assign op        = match_op;
  assign ctx       = op.entry[CW-1:0];
  assign old_epoch = (op.kind == OP_LOOKUP || op.kind == OP_END) && !op.replay &&
                     op.request.epoch != lane_epoch[op.lane];

  logic [7:0] excluded_row;
  assign excluded_row = ctx_excluded[ctx];

  // a slot has at most one in-flight entry, so the entry numbers of the hits are ORed
  logic [INFLIGHT-1:0] in_bucket_1, in_bucket_2;
  logic [INFLIGHT-1:0][1:0] in_position;

  // whole slots are read into a variable first, because Icarus rejects a select of a selected element
  always_comb begin
    for (int e = 0; e < INFLIGHT; e++) begin
      logic [SLOT_W-1:0] slot;
      slot           = fl_slot[e];
      in_bucket_1[e] = fl_valid[e] && slot[SLOT_W-1:2] == op.bucket_1;
      in_bucket_2[e] = fl_valid[e] && slot[SLOT_W-1:2] == op.bucket_2;
      in_position[e] = slot[1:0];
    end
    for (int c = 0; c < 8; c++) begin
      cand_slot[c]  = {c < 4 ? op.bucket_1 : op.bucket_2, 2'(c % 4)};
      cand_fp[c]    = c < 4 ? image_1[FP_W*(c % 4) +: FP_W] : image_2[FP_W*(c % 4) +: FP_W];
      cand_busy[c]  = 1'b0;
      cand_entry[c] = '0;
      for (int e = 0; e < INFLIGHT; e++)
        if ((c < 4 ? in_bucket_1[e] : in_bucket_2[e]) && in_position[e] == 2'(c % 4)) begin
          cand_busy[c]  = 1'b1;
          cand_entry[c] = cand_entry[c] | FW'(e);
        end
      cand_match[c] = cand_fp[c] == op.fp && !(op.replay && excluded_row[c]);
    end
  end

  logic       found;
  logic [2:0] pick;

  always_comb begin
    found = 1'b0;
    pick  = '0;
    for (int c = 7; c >= 0; c--) if (cand_match[c]) begin
      found = 1'b1;
      pick  = 3'(c);
    end
  end

  logic [FW-1:0] pick_entry;
  flow_record_t  pick_image;
  assign pick_entry = cand_entry[pick];


  // the pending table is searched by primary bucket and fingerprint for the match stage, or for the
  // lookup whose record has just returned; another key with the same bucket and fingerprint waits
  logic              cam_from_return;
  logic [BUCKET_W-1:0] cam_bucket;
  logic [FP_W-1:0]   cam_fp;
  flow_key_t         cam_key;
  logic              pend_hit;
  logic [PW-1:0]     pend_index;
  logic              pend_same;

  always_comb begin
    pend_hit   = 1'b0;
    pend_index = '0;
    for (int p = 0; p < PENDING; p++)
      if (pv_valid[p] && pv_i1[p] == cam_bucket && pv_fp[p] == cam_fp) begin
        pend_hit   = 1'b1;
        pend_index = pend_index | PW'(p);
      end
  end

  assign pend_same = pv_key[pend_index] == cam_key;

  // insert: the clear slot of the bucket with more clear slots, primary on a tie, never a busy slot
  logic [2:0] free_1, free_2;
  logic [1:0] first_1, first_2;
  logic       clear_busy;

  always_comb begin
    free_1     = '0;
    free_2     = '0;
    first_1    = '0;
    first_2    = '0;
    clear_busy = 1'b0;
    for (int p = 3; p >= 0; p--) begin
      if (cand_fp[p] == '0 && !cand_busy[p]) begin
        free_1  = free_1 + 3'd1;
        first_1 = 2'(p);
      end
      if (cand_fp[4+p] == '0 && !cand_busy[4+p]) begin
        free_2  = free_2 + 3'd1;
        first_2 = 2'(p);
      end
      if ((cand_fp[p] == '0 && cand_busy[p]) || (cand_fp[4+p] == '0 && cand_busy[4+p])) clear_busy = 1'b1;
    end
  end

  // an end status finds its frame's hold, its waiting state change or its attachment

  logic          end_hold, end_wait, end_attach;
  logic [FW-1:0] end_hold_entry;
  logic [CW-1:0] end_ctx;
  logic [AW-1:0] end_attachment;

  always_comb begin
    end_hold       = 1'b0;
    end_hold_entry = '0;
    end_wait       = 1'b0;
    end_ctx        = '0;
    end_attach     = 1'b0;
    end_attachment = '0;
    for (int e = 0; e < INFLIGHT; e++)
      if (fl_valid[e] && fl_lock[e] == LOCK_HOLD && fl_hold_lane[e] == op.lane &&
          fl_hold_tag[e] == op.request.tag && fl_hold_epoch[e] == op.request.epoch) begin
        end_hold       = 1'b1;
        end_hold_entry = end_hold_entry | FW'(e);
      end
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_stage[c] != CTX_FREE && ctx_event[c] && !ctx_dead[c] && !ctx_ended[c] && ctx_lane[c] == op.lane &&
          ctx_tag[c] == op.request.tag && ctx_epoch[c] == op.request.epoch) begin
        end_wait = 1'b1;
        end_ctx  = end_ctx | CW'(c);
      end
    for (int a = 0; a < ATTACH; a++)
      if (at_valid[a] && !at_removed[a] && !at_ended[a] && at_lane[a] == op.lane && at_tag[a] == op.request.tag &&
          at_epoch[a] == op.request.epoch) begin
        end_attach     = 1'b1;
        end_attachment = end_attachment | AW'(a);
      end
  end

  // a lookup reads the image of its candidate and an end status that of its hold, through one port
  logic [FW-1:0] match_image_entry;
  flow_record_t  match_image;
  assign match_image_entry = op.kind == OP_END ? end_hold_entry : pick_entry;
  assign match_image       = image_of(match_image_entry);
  assign pick_image        = match_image;

  // records that come back from the SRAM, handled in cycles without a match

  read_tag_t     ret_tag;
  flow_record_t  ret_record;
  logic          ret_valid;
  logic [CW-1:0] ret_ctx;
  logic [FW-1:0] ret_entry, ret_entry_2;

  assign ret_tag     = return_tag[return_head[2:0]];
  assign ret_record  = flow_record_t'(return_record[return_head[2:0]]);
  assign ret_valid   = return_used != '0 && !match_valid;
  assign ret_ctx     = ret_tag.entry[CW-1:0];
  assign ret_entry   = ret_tag.entry[FW+CW-1:CW];
  assign ret_entry_2 = ret_tag.entry[FW-1:0];

  assign cam_from_return = ret_valid;
  assign cam_bucket      = cam_from_return ? ctx_bucket_1[ret_ctx] : op.bucket_1;
  assign cam_fp          = cam_from_return ? ctx_fp[ret_ctx] : op.fp;
  assign cam_key         = cam_from_return ? ctx_key[ret_ctx] : op.request.key;

  // maintenance: one insert, move or age check at a time

  typedef enum logic [3:0] {
    MT_IDLE, MT_INSERT, MT_INSERT_WAIT, MT_SEARCH, MT_SEARCH_WAIT, MT_MOVE, MT_MOVE_WAIT, MT_AGE_WAIT
  } mt_state_t;

  mt_state_t              mt_state;
  logic [PW-1:0]          mt_pending;
  logic [1:0]             mt_move, mt_depth;
  logic [2:0][SLOT_W-1:0] mt_src, mt_dst;
  logic [2:0][FP_W-1:0]   mt_fp;
  logic [7:0]             mt_excluded;
  logic [SLOT_W-1:0]      move_source, move_destination;

  assign move_source      = mt_src[mt_move];
  assign move_destination = mt_dst[mt_move];

  // a permitted reclassification resolves its key again: the first slot with its fingerprint that has
  // not been read in vain, and it waits while any such slot is busy
  logic       replace_found, replace_busy;
  logic [2:0] replace_pick;

  always_comb begin
    replace_found = 1'b0;
    replace_busy  = 1'b0;
    replace_pick  = '0;
    for (int c = 7; c >= 0; c--)
      if (cand_fp[c] == op.fp && !mt_excluded[c]) begin
        replace_found = 1'b1;
        replace_pick  = 3'(c);
        if (cand_busy[c]) replace_busy = 1'b1;
      end
  end

  logic          ins_found;
  logic [PW-1:0] ins_index;

  always_comb begin
    ins_found = 1'b0;
    ins_index = '0;
    for (int p = PENDING - 1; p >= 0; p--)
      if (pv_valid[p] && pv_classified[p] && !pv_reserved[p] && pv_any_good[p]) begin
        ins_found = 1'b1;
        ins_index = PW'(p);
      end
  end

  // age_take is kept out of this block, because a block that reads the arbiter's take and drives its
  // request makes Icarus re-run both without end on the passing values of the default assignments
  always_comb begin
    maintenance_valid = 1'b0;
    maintenance_op    = '0;
    if (mt_state == MT_INSERT) begin
      maintenance_valid          = 1'b1;
      maintenance_op.kind        = OP_INSERT;
      maintenance_op.entry       = ENTRY_W'(mt_pending);
      maintenance_op.bucket_1    = mt_fields.i1;
      maintenance_op.bucket_2    = mt_fields.i2;
      maintenance_op.fp          = mt_fields.fp;
    end else if (mt_state == MT_MOVE) begin
      maintenance_valid          = 1'b1;
      maintenance_op.kind        = OP_MOVE;
      maintenance_op.bucket_1    = move_source[SLOT_W-1:2];
      maintenance_op.position    = move_source[1:0];
      maintenance_op.bucket_2    = move_destination[SLOT_W-1:2];
      maintenance_op.position_2  = move_destination[1:0];
      maintenance_op.fp          = mt_fp[mt_move];
    end else if (mt_state == MT_IDLE && !ins_found && age_valid && !stopping) begin
      maintenance_valid          = 1'b1;
      maintenance_op.kind        = OP_AGE;
      maintenance_op.bucket_1    = age_slot[SLOT_W-1:2];
      maintenance_op.bucket_2    = age_slot[SLOT_W-1:2];
      maintenance_op.position    = age_slot[1:0];
      maintenance_op.fp          = age_fp;
    end
  end

  assign age_take = mt_state == MT_IDLE && !ins_found && age_valid && !stopping && maintenance_take;

  assign search_i1 = mt_fields.i1;
  assign search_i2 = mt_fields.i2;

  // replay queue head, rebuilt from its context

  logic [CW-1:0] replay_ctx;
  assign replay_ctx = replay_queue[replay_head[CW-1:0]];

  always_comb begin
    replay_valid                = replay_head != replay_tail && !stopping;
    replay_op                   = '0;
    replay_op.kind              = OP_LOOKUP;
    replay_op.lane              = ctx_lane[replay_ctx];
    replay_op.replay            = 1'b1;
    replay_op.entry             = ENTRY_W'(replay_ctx);
    replay_op.bucket_1          = ctx_bucket_1[replay_ctx];
    replay_op.bucket_2          = ctx_bucket_2[replay_ctx];
    replay_op.fp                = ctx_fp[replay_ctx];
    replay_op.request.lookup    = 1'b1;
    replay_op.request.epoch     = ctx_epoch[replay_ctx];
    replay_op.request.tag       = ctx_tag[replay_ctx];
    replay_op.request.side      = ctx_side[replay_ctx];
    replay_op.request.tcp_flags = ctx_flags[replay_ctx];
    replay_op.request.icmp_type = ctx_icmp[replay_ctx];
    replay_op.request.key       = ctx_key[replay_ctx];
  end

  // queue heads to the SRAM port

  assign sram_valid[0] = write_used != '0;
  assign write_head_item = write_queue[write_head[2:0]];
  assign sram_cmd[0]      = write_head_item.cmd;
  assign sram_tag[0]   = '0;
  assign sram_valid[1] = read_used != '0;
  assign sram_cmd[1]   = read_queue[read_head[1:0]].cmd;
  assign sram_tag[1]   = read_queue[read_head[1:0]].tag;

  // release walk, one attached frame a cycle, and the takeover walk over the contexts and then on the
  // walk's verdict source over the attachments

  logic          walk_active;
  logic [AW-1:0] walk_at, walk_tail;
  logic [2:0]    walk_code;
  logic          walk_emit;

  typedef enum logic [1:0] {TK_IDLE, TK_CONTEXTS, TK_ATTACH, TK_DONE} takeover_t;

  /* verilator lint_off UNUSEDSIGNAL */
  frame_t walked;
  /* verilator lint_on UNUSEDSIGNAL */

  takeover_t          tk_state;
  logic [6:0]         tk_index;
  logic               tk_emit;
  logic [LANE_W-1:0]  tk_lane;
  logic [TAG_W-1:0]   tk_tag;
  logic [EPOCH_W-1:0] tk_epoch;

  assign walked = at_frame[tk_state == TK_ATTACH ? tk_index[AW-1:0] : walk_at];

  always_comb begin
    tk_emit  = 1'b0;
    tk_lane  = '0;
    tk_tag   = '0;
    tk_epoch = '0;
    if (tk_state == TK_ATTACH) begin
      tk_emit  = at_valid[tk_index[AW-1:0]] && !at_removed[tk_index[AW-1:0]];
      tk_lane  = walked.lane;
      tk_tag   = walked.tag;
      tk_epoch = walked.epoch;
    end
  end

  assign walk_emit        = walk_active && !at_removed[walk_at];

  // Hold the verdict places back while released frames are answered. A hit of a flow just inserted
  // must not reach its lane ahead of the V_FWD_NEW of the older frames, or the lane would judge it
  // against the latency limit, or send it first.
  assign place_hold = tk_state == TK_IDLE && (walk_active || release_used != '0);
  assign walk_valid = tk_emit || walk_emit;

  always_comb begin
    walk_verdict = '0;
    if (tk_state != TK_IDLE) begin
      walk_verdict.lane          = tk_lane;
      walk_verdict.verdict.tag   = tk_tag;
      walk_verdict.verdict.epoch = tk_epoch;
      walk_verdict.verdict.code  = V_DROP_RST;
    end else begin
      walk_verdict.lane          = walked.lane;
      walk_verdict.verdict.tag   = walked.tag;
      walk_verdict.verdict.epoch = walked.epoch;
      walk_verdict.verdict.code  = walk_code;
    end
  end

  assign idle = tk_state == TK_DONE;

  // epoch walk over the attachments
  logic [PORTS-1:0] epoch_lanes;
  logic [AW:0]      epoch_index;
  assign walking_epoch = epoch_lanes != '0;

  // filter write steps, one a cycle; the write goes to port B in the same cycle as its table changes
  step_t step;
  logic              step_second;
  step_kind_t        step_kind;
  logic [SLOT_W-1:0] step_slot, step_other;

  assign step                  = step_queue[step_head[2:0]];
  always_comb begin
    if (step.kind != STEP_MOVE) step_kind = step.kind;
    else if (step_second)       step_kind = STEP_CLEAR_SRC;
    else                        step_kind = STEP_SET_DST;
  end

  assign step_slot             = step_second ? fl_slot[step.entry_2] : step.slot;
  assign step_other            = step_second ? step.slot : fl_slot[step.entry_2];
  assign filter_write_valid    = step_used != '0;
  assign filter_write_bucket   = step_slot[SLOT_W-1:2];
  assign filter_write_position = step_slot[1:0];
  assign filter_write_fp       = step_second ? '0 : step.fp;

  // the lookup being decided: from the match input in its first pass, else from its context
  typedef struct packed {
    logic [LANE_W-1:0]   lane;
    logic [TAG_W-1:0]    tag;
    logic [EPOCH_W-1:0]  epoch;
    logic                side;
    logic [3:0]          flags;
    logic [7:0]          icmp;
    flow_key_t           key;
    logic [BUCKET_W-1:0] bucket_1;
    logic [BUCKET_W-1:0] bucket_2;
    logic [FP_W-1:0]     fp;
    logic                answered;
    logic                refreshed;
    logic                ended;
    logic                good;
  } who_t;

  function automatic who_t from_context(logic [CW-1:0] c);
    who_t who;
    who.lane      = ctx_lane[c];
    who.tag       = ctx_tag[c];
    who.epoch     = ctx_epoch[c];
    who.side      = ctx_side[c];
    who.flags     = ctx_flags[c];
    who.icmp      = ctx_icmp[c];
    who.key       = ctx_key[c];
    who.bucket_1  = ctx_bucket_1[c];
    who.bucket_2  = ctx_bucket_2[c];
    who.fp        = ctx_fp[c];
    who.answered  = ctx_answered[c];
    who.refreshed = ctx_refreshed[c];
    who.ended     = ctx_ended[c];
    who.good      = ctx_good[c];
    return who;
  endfunction

  who_t match_who;

  // a replay carries its context's fields through the pipeline, so only the progress comes from the
  // context
  always_comb begin
    match_who.lane      = op.lane;
    match_who.tag       = op.request.tag;
    match_who.epoch     = op.request.epoch;
    match_who.side      = op.request.side;
    match_who.flags     = op.request.tcp_flags;
    match_who.icmp      = op.request.icmp_type;
    match_who.key       = op.request.key;
    match_who.bucket_1  = op.bucket_1;
    match_who.bucket_2  = op.bucket_2;
    match_who.fp        = op.fp;
    match_who.answered  = op.replay && ctx_answered[ctx];
    match_who.refreshed = op.replay && ctx_refreshed[ctx];
    match_who.ended     = op.replay && ctx_ended[ctx];
    match_who.good      = op.replay && ctx_good[ctx];
  end

  // blocking working copies, so that several pushes can land in one cycle
  logic [3:0]  write_tail_w, step_tail_w;
  logic [2:0]  read_tail_w;
  logic [6:0]  release_tail_w;
  logic [CW:0] replay_tail_w;
  logic [3:0]  cap_events, reset_events, cap_backlog, reset_backlog;
  logic [AW-1:0] at_free_w;

  // every table is written through these ports, applied once after the SRAM records, so that
  // only the written value and not the whole table passes through the decision tree
  logic              new_entry, new_replace;
  logic [BUCKET_W-1:0] new_i1, new_i2;
  logic [FP_W-1:0]   new_fp;
  logic [LANE_W-1:0] new_port;
  logic              new_side;
  logic [7:0]        new_icmp;
  flow_key_t         new_key;
  logic              insert_commit;
  logic              attach_we, attach_fresh;
  logic [AW-1:0]     attach_index;
  logic [PW-1:0]     attach_entry;
  logic [LANE_W-1:0] attach_lane;
  logic [TAG_W-1:0]  attach_tag;
  logic [EPOCH_W-1:0] attach_epoch;
  logic              end_mark, end_count, end_good;
  logic              removal_we, removal_good, removal_bad;
  logic [PW-1:0]     removal_entry;
  logic [2:0]        abandon_we;
  logic [2:0][PW-1:0] abandon_entry;
  logic [2:0]        abandon_ready;
  logic [PW-1:0]     end_entry;
  logic [1:0]        image_we, image_set_valid;
  logic [1:0][FW-1:0] image_entry;
  logic [1:0][143:0] image_data;
  logic [1:0]        write_push;
  logic [2:0]        write_index;
  write_t            write_item;
  logic [3:0]        unest_we, unest_up;
  logic [3:0][2:0]   unest_index;
  logic [1:0]        place_push;
  logic              place_we, place_release_we, place_decision;
  logic [CW-1:0]     place_context;
  lane_verdict_t     place_item;
  logic              reset_we;
  logic [FW-1:0]     reset_entry;
  logic              park_we, wake_we, user_pass;
  logic [CW-1:0]     wake_context;
  logic [CONTEXTS-1:0] woken_now;
  logic [1:0]        read_push;
  logic [1:0]        read_index;
  read_t             read_item;
  logic [1:0]        step_push;
  step_t             step_item;
  logic [1:0]        replay_push;
  logic [CW-1:0]     replay_index;
  logic [CW-1:0]     replay_item;
  logic [2:0]        release_push;
  logic [4:0][PW-1:0] release_pending;
  logic [4:0][2:0]   release_code;
  release_t [4:0]    release_item;
  logic [1:0]        alloc_we, alloc_image_valid;
  logic [1:0][SLOT_W-1:0] alloc_slot;
  logic [1:0][2:0]   alloc_lock;
  logic              lock_we;
  logic [FW-1:0]     lock_entry;
  logic [2:0]        lock_value;
  logic              hold_we;
  logic [FW-1:0]     hold_entry;
  logic [LANE_W-1:0] hold_lane;
  logic [TAG_W-1:0]  hold_tag;
  logic [EPOCH_W-1:0] hold_epoch;
  logic              hold_side;
  logic [3:0]        hold_flags;

  // the lookup decided this cycle, by the match or by its returned record
  logic              decide_go, miss_go, miss_replace;
  logic [CW-1:0]     decide_context, miss_context;
  who_t              decide_who, miss_who;
  logic [FW-1:0]     decide_entry;
  logic [SLOT_W-1:0] decide_slot;
  flow_record_t      decide_record;
  lock_t             decide_lock;
  logic [1:0]        decide_writes;

  // the one context a cycle that the match stage or a returned record works on
  logic              context_used, context_clash;
  logic [CW-1:0]     context_index;
  logic              context_stage_we, context_answer, context_event, context_refresh, context_target_we;
  logic              context_exclude, context_end, context_good;
  ctx_stage_t        context_stage;
  logic [SLOT_W-1:0] context_target;
  logic [2:0]        context_excluded;
  logic [CONTEXTS-1:0][7:0] exclusion_ended;

  task automatic context_of(logic [CW-1:0] c);
    if (context_used && context_index != c) context_clash = 1'b1;
    context_used  = 1'b1;
    context_index = c;
  endtask

  task automatic set_stage(logic [CW-1:0] c, ctx_stage_t stage);
    context_of(c);
    context_stage_we = 1'b1;
    context_stage    = stage;
  endtask

  task automatic set_target(logic [CW-1:0] c, logic [SLOT_W-1:0] slot);
    context_of(c);
    context_target_we = 1'b1;
    context_target    = slot;
  endtask

  task automatic exclude(logic [CW-1:0] c, logic [2:0] k);
    context_of(c);
    context_exclude  = 1'b1;
    context_excluded = k;
  endtask

  task automatic set_lock(logic [FW-1:0] e, lock_t lock);
    lock_we    = 1'b1;
    lock_entry = e;
    lock_value = lock;
  endtask

  task automatic allocate(logic port, logic [SLOT_W-1:0] slot, lock_t lock, logic image_valid);
    alloc_we[port]          = 1'b1;
    alloc_slot[port]        = slot;
    alloc_lock[port]        = lock;
    alloc_image_valid[port] = image_valid;
  endtask

  // counts take every change of a cycle
  task automatic unest_change(int port, logic [2:0] index, logic up);
    unest_we[port]    = 1'b1;
    unest_index[port] = index;
    unest_up[port]    = up;
  endtask

  task automatic image_write(logic port, logic [FW-1:0] entry, logic [143:0] data, logic set_valid);
    image_we[port]        = 1'b1;
    image_set_valid[port] = set_valid;
    image_entry[port]     = entry;
    image_data[port]      = data;
  endtask

  // a lookup's verdict goes into its verdict place, and a lookup whose verdict comes later, or never,
  // gives its place up
  task automatic place_answer(logic [CW-1:0] c, logic [LANE_W-1:0] lane, logic [TAG_W-1:0] tag,
                               logic [EPOCH_W-1:0] epoch, logic [2:0] code, logic decision);
    place_push         = place_push + 2'd1;
    place_we           = 1'b1;
    place_context      = c;
    place_decision     = decision;
    place_item.lane    = lane;
    place_item.verdict = '{tag, epoch, code};
    if (code == V_DROP_CAP) cap_events = cap_events + 1'b1;
  endtask

  task automatic place_free(logic [CW-1:0] c, logic decision);
    place_push       = place_push + 2'd1;
    place_release_we = 1'b1;
    place_context    = c;
    place_decision   = decision;
  endtask

  task automatic push_write(sram_cmd_t cmd, logic [FW-1:0] entry);
    write_t item;
    item.cmd   = cmd;
    item.entry = entry;
    write_push  = write_push + 2'd1;
    write_index = write_tail_w[2:0];
    write_item  = item;
    write_tail_w = write_tail_w + 1'b1;
  endtask

  task automatic push_read(logic [SLOT_W-1:0] slot, read_kind_t kind, logic [7:0] entry);
    read_t item;
    item.cmd.write = 1'b0;
    item.cmd.words = 4'b1111;
    item.cmd.slot  = slot;
    item.cmd.data  = '0;
    item.tag.kind  = kind;
    item.tag.entry = entry;
    item.tag.slot  = slot;
    read_push   = read_push + 2'd1;
    read_index  = read_tail_w[1:0];
    read_item   = item;
    read_tail_w = read_tail_w + 1'b1;
  endtask

  task automatic push_step(step_kind_t kind, logic [SLOT_W-1:0] slot, logic [FP_W-1:0] fp, logic [FW-1:0] entry,
                           logic [FW-1:0] entry_2, logic [PW-1:0] pending);
    step_t item;
    item.kind    = kind;
    item.slot    = slot;
    item.fp      = fp;
    item.entry   = entry;
    item.entry_2 = entry_2;
    item.pending = pending;
    step_item   = item;
    step_push   = step_push + 2'd1;
    step_tail_w = step_tail_w + 1'b1;
  endtask

  task automatic go_round(logic [CW-1:0] c);
    replay_push   = replay_push + 2'd1;
    replay_index  = replay_tail_w[CW-1:0];
    replay_item   = c;
    replay_tail_w = replay_tail_w + 1'b1;
    set_stage(c, CTX_ROUND);
  endtask

  task automatic release_entry(logic [PW-1:0] p, logic [2:0] code);
    release_pending[release_push] = p;
    release_code[release_push]    = code;
    release_push   = release_push + 3'd1;
    release_tail_w = release_tail_w + 1'b1;
  endtask

  task automatic attach_frame(logic [PW-1:0] p, logic fresh, logic [LANE_W-1:0] lane, logic [TAG_W-1:0] tag,
                              logic [EPOCH_W-1:0] epoch);
    attach_we    = 1'b1;
    attach_fresh = fresh;
    attach_index = at_free_w;
    attach_entry = p;
    attach_lane  = lane;
    attach_tag   = tag;
    attach_epoch = epoch;
  endtask

  // a miss: no state for a TCP frame that is not a plain SYN, attach, cap, or a new pending entry
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic miss(logic [CW-1:0] c, logic replace, who_t who);
  /* verilator lint_on UNUSEDSIGNAL */
    logic done;
    done = 1'b1;
    if (who.key.protocol == 8'd6 && ((who.flags & TCP_SYN) == '0 || (who.flags & (TCP_ACK | TCP_RST)) != '0)) begin
      place_answer(c, who.lane, who.tag, who.epoch, V_DROP_NOSTATE, 1'b1);
    end else if (pend_hit && !pend_same) begin
      done = 1'b0;
      go_round(c);
    end else if (pend_hit && at_room) begin
      attach_frame(pend_index, 1'b0, who.lane, who.tag, who.epoch);
      place_free(c, 1'b1);
    end else if (pend_hit || port_pending[who.lane] >= cfg.pending_share || !pv_room || !at_room) begin
      place_answer(c, who.lane, who.tag, who.epoch, V_DROP_CAP, 1'b1);
    end else begin
      new_entry   = 1'b1;
      new_replace = replace;
      new_i1      = who.bucket_1;
      new_i2      = who.bucket_2;
      new_fp      = who.fp;
      new_port    = who.lane;
      new_side    = who.side;
      new_icmp    = who.icmp;
      new_key     = who.key;
      attach_frame(pv_next, 1'b1, who.lane, who.tag, who.epoch);
      place_free(c, 1'b1);
    end
    if (done) set_stage(c, CTX_FREE);
  endtask

  // a lookup that has found its record: verdict, then its update as far as the slot allows it
  task automatic decide(logic [CW-1:0] c, who_t who, logic [FW-1:0] e, logic [SLOT_W-1:0] slot,
                        flow_record_t record, lock_t lock, logic [1:0] writes);
    state_event_t change;
    flow_record_t updated;
    logic         write_it, finish, hold;
    updated  = record;
    write_it = 1'b0;
    finish   = 1'b1;
    hold     = 1'b0;
    change   = state_event(record.state, who.key.protocol, who.side, who.flags);

    if (!record.state.permit && who.side != record.state.opener && !who.answered) begin
      // a deny record seen from the other side is judged afresh as a miss, which waits for the lane's
      // older lookup, because the miss takes no verdict place
      if (older_undecided(c)) begin
        go_round(c);
      end else begin
        events.hit <= 1'b1;
        miss_go      = 1'b1;
        miss_context = c;
        miss_replace = 1'b1;
        miss_who     = who;
      end
    end else begin
      if (!who.answered) begin
        events.hit <= 1'b1;
        place_answer(c, who.lane, who.tag, who.epoch, record.state.permit ? V_FWD_HIT : V_DROP_DENY, 1'b1);
        context_of(c);
        context_answer = 1'b1;
      end
      if (lock == LOCK_MOVE || lock == LOCK_DELETE || lock == LOCK_INSERT || lock == LOCK_READ ||
          writes == 2'd2 || (lock == LOCK_HOLD && who.refreshed)) begin
        finish = 1'b0;
        if (record.state.permit && change.change) begin
          context_of(c);
          context_event = 1'b1;
        end
        set_target(c, slot);
        go_round(c);
      end else begin
        if (!who.refreshed) begin
          updated.state.last_seen = now;
          write_it = 1'b1;
          context_of(c);
          context_refresh = 1'b1;
        end
        // A lookup neither takes a hold nor changes the state while an older lookup of its lane is
        // undecided, or the older one could meet the hold and go round for ever, nor while an older
        // state change of the lane goes round, which would then come second.
        if (record.state.permit && change.change) begin
          if (lock == LOCK_HOLD || older_change(c)) begin
            finish = 1'b0;
            context_of(c);
            context_event = 1'b1;
            set_target(c, slot);
            go_round(c);
          end else if (who.ended && who.good) begin
            if (change.remove) begin
              set_lock(e, LOCK_DELETE);
              push_step(STEP_DELETE_RST, slot, '0, e, e, '0);
              hold_we     = 1'b1;
              hold_entry  = e;
              hold_lane   = who.lane;
              hold_tag    = who.tag;
              hold_epoch  = who.epoch;
              hold_side   = who.side;
              hold_flags  = who.flags;
              reset_we    = 1'b1;
              reset_entry = e;
            end else begin
              if (unestablished(record.state) && change.next_state != ST_NEW)
                unest_change(0, {record.key.pair, record.state.opener}, 1'b0);
              updated.state.tcp_state = change.next_state;
              write_it = 1'b1;
            end
          end else if (!who.ended) begin
            hold = 1'b1;
          end
        end
        if (write_it) begin
          image_write(1'b0, e, updated, 1'b1);
          push_write(state_write(slot, updated), e);
        end
        if (hold) begin
          set_lock(e, LOCK_HOLD);
          hold_we    = 1'b1;
          hold_entry = e;
          hold_lane  = who.lane;
          hold_tag   = who.tag;
          hold_epoch = who.epoch;
          hold_side  = who.side;
          hold_flags = who.flags;
        end
      end
      if (finish) set_stage(c, CTX_FREE);
    end
  endtask

  // the holder's end status: a good end writes the new state or deletes the flow
  task automatic resolve_hold(logic [FW-1:0] e, logic good);
    flow_record_t record;
    state_event_t change;
    record = match_image;
    change = state_event(record.state, record.key.protocol, fl_hold_side[e], fl_hold_flags[e]);
    set_lock(e, LOCK_NONE);
    if (good && change.remove) begin
      set_lock(e, LOCK_DELETE);
      push_step(STEP_DELETE_RST, fl_slot[e], '0, e, e, '0);
      reset_we    = 1'b1;
      reset_entry = e;
    end else if (good && change.change) begin
      if (unestablished(record.state) && change.next_state != ST_NEW)
        unest_change(0, {record.key.pair, record.state.opener}, 1'b0);
      record.state.tcp_state = change.next_state;
      image_write(1'b0, e, record, 1'b0);
      push_write(state_write(fl_slot[e], record), e);
    end
  endtask

  // an entry with its classification known and nothing left that can end good is abandoned
  task automatic abandon_check(int site, logic [PW-1:0] p);
    abandon_we[site]    = 1'b1;
    abandon_entry[site] = p;
  endtask

  // a filter write ends exclusions of its slot, cancels waits on a deleted slot, and moves waits with
  // a moved record
  task automatic filter_written(logic [SLOT_W-1:0] slot, step_kind_t kind, logic [SLOT_W-1:0] other);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_stage[c] != CTX_FREE) begin
        logic [7:0] row;
        logic       hit_1, hit_2;
        hit_1 = ctx_bucket_1[c] == slot[SLOT_W-1:2];
        hit_2 = ctx_bucket_2[c] == slot[SLOT_W-1:2];
        row   = '0;
        row[{1'b0, slot[1:0]}] = hit_1;
        row[{1'b1, slot[1:0]}] = hit_2;
        exclusion_ended[c] = row;
        if (ctx_event[c] && ctx_target[c] == slot) begin
          if (kind == STEP_DELETE_AGE || kind == STEP_DELETE_RST) ctx_dead[c] <= 1'b1;
          if (kind == STEP_CLEAR_SRC) ctx_target[c] <= other;
        end
      end
    end
  endtask

  logic          mt_load;
  logic [PW-1:0] mt_read;
  assign mt_load = mt_state == MT_IDLE && !stopping && ins_found && !walking_epoch;
  assign mt_read = mt_load ? ins_index : mt_pending;

  always_ff @(posedge clk) mt_fields <= pv_fields[mt_read];

  // a lane lookup's own fields, kept by its context from the first pass, and the lane already from
  // the grant for the lane order. They are kept while stopping too, because a lookup granted just
  // before the stop reaches here undecided and the takeover walk answers it from these fields.
  always_ff @(posedge clk) begin
    if (grant_lookup) ctx_lane[context_next[CW-1:0]] <= grant_lane;
    if (!rst && !clear && match_valid && op.kind == OP_LOOKUP && !op.replay) begin
      ctx_reset[ctx]    <= op.request.key.protocol == 8'd6 && (op.request.tcp_flags & TCP_RST) != '0;
      ctx_lane[ctx]     <= op.lane;
      ctx_tag[ctx]      <= op.request.tag;
      ctx_epoch[ctx]    <= op.request.epoch;
      ctx_side[ctx]     <= op.request.side;
      ctx_flags[ctx]    <= op.request.tcp_flags;
      ctx_icmp[ctx]     <= op.request.icmp_type;
      ctx_bucket_1[ctx] <= op.bucket_1;
      ctx_bucket_2[ctx] <= op.bucket_2;
      ctx_fp[ctx]       <= op.fp;
      ctx_key[ctx]      <= op.request.key;
    end
  end

  // main sequence

  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int c = 0; c < CONTEXTS; c++) ctx_stage[c] <= CTX_FREE;
      ctx_dead <= '0;
      ctx_placed <= '0;
      ctx_before <= '0;
      ctx_parked <= '0;
      ctx_woken <= '0;
      ctx_user <= '0;
      fl_users <= '0;
      place_write_valid <= 1'b0;
      place_release <= '0;
      decided <= 1'b0;
      fl_valid <= '0;
      fl_issued <= '0;
      fl_done <= '0;
      pv_valid <= '0;
      at_valid <= '0;
      port_pending <= '0;
      unest <= '0;
      write_head <= '0; write_tail <= '0;
      read_head <= '0; read_tail <= '0;
      release_head <= '0; release_tail <= '0;
      column_we <= '0;
      step_head <= '0; step_tail <= '0;
      step_second <= 1'b0;
      return_head <= '0; return_tail <= '0;
      replay_head <= '0; replay_tail <= '0;
      mt_state <= MT_IDLE;
      walk_active <= 1'b0;
      tk_state <= TK_IDLE;
      tk_index <= '0;
      epoch_lanes <= '0;
      epoch_index <= '0;
      pv_generation <= '0;
      cap_backlog <= '0;
      reset_backlog <= '0;
      flows <= '0;
      events <= '0;
      export_valid <= 1'b0;
      create_valid <= 1'b0;
      search_start <= 1'b0;
    end else begin
      write_tail_w   = write_tail;
      read_tail_w    = read_tail;
      release_tail_w = release_tail;
      step_tail_w    = step_tail;
      replay_tail_w  = replay_tail;
      at_free_w      = at_free;
      cap_events     = '0;
      reset_events   = '0;
      new_entry      = 1'b0;
      new_replace    = 1'b0;
      new_icmp       = '0;
      insert_commit  = 1'b0;
      new_i1         = '0;
      new_i2         = '0;
      new_fp         = '0;
      new_port       = '0;
      new_side       = 1'b0;
      new_key        = '0;
      attach_we      = 1'b0;
      attach_fresh   = 1'b0;
      attach_index   = '0;
      attach_entry   = '0;
      attach_lane    = '0;
      attach_tag     = '0;
      attach_epoch   = '0;
      end_mark       = 1'b0;
      end_count      = 1'b0;
      removal_we     = 1'b0;
      removal_good   = 1'b0;
      removal_bad    = 1'b0;
      removal_entry  = '0;
      abandon_we     = '0;
      abandon_entry  = '0;
      end_good       = 1'b0;
      end_entry      = '0;
      image_we       = '0;
      image_set_valid = '0;
      image_entry    = '0;
      image_data     = '0;
      write_push     = '0;
      write_index    = '0;
      write_item     = '0;
      unest_we       = '0;
      unest_up       = '0;
      unest_index    = '0;
      place_push       = '0;
      place_we         = 1'b0;
      place_release_we = 1'b0;
      place_decision   = 1'b0;
      place_context    = '0;
      place_item       = '0;
      reset_we         = 1'b0;
      reset_entry      = '0;
      park_we          = 1'b0;
      user_pass        = match_valid && !stopping && op.kind == OP_LOOKUP && op.replay && ctx_user[ctx];
      wake_we          = 1'b0;
      wake_context     = '0;
      woken_now        = '0;
      read_push      = '0;
      read_index     = '0;
      read_item      = '0;
      step_push      = '0;
      step_item      = '0;
      replay_push    = '0;
      replay_index   = '0;
      replay_item    = '0;
      release_push    = '0;
      release_pending = '0;
      release_code    = '0;
      alloc_we          = '0;
      alloc_image_valid = '0;
      alloc_slot        = '0;
      alloc_lock        = '0;
      lock_we    = 1'b0;
      lock_entry = '0;
      lock_value = LOCK_NONE;
      hold_we    = 1'b0;
      hold_entry = '0;
      hold_lane  = '0;
      hold_tag   = '0;
      hold_epoch = '0;
      hold_side  = 1'b0;
      hold_flags = '0;
      decide_go      = 1'b0;
      decide_context = '0;
      decide_who     = '0;
      decide_entry   = '0;
      decide_slot    = '0;
      decide_record  = '0;
      decide_lock    = LOCK_NONE;
      decide_writes  = '0;
      miss_go        = 1'b0;
      miss_context   = '0;
      miss_replace   = 1'b0;
      miss_who       = '0;
      exclusion_ended   = '0;
      context_used      = 1'b0;
      context_clash     = 1'b0;
      context_index     = '0;
      context_stage_we  = 1'b0;
      context_stage     = CTX_FREE;
      context_answer    = 1'b0;
      context_event     = 1'b0;
      context_refresh   = 1'b0;
      context_target_we = 1'b0;
      context_target    = '0;
      context_exclude   = 1'b0;
      context_excluded  = '0;
      context_end       = 1'b0;
      context_good      = 1'b0;

      events             <= '0;
      export_valid       <= 1'b0;
      create_valid       <= 1'b0;
      search_start       <= 1'b0;

      // entries with no lock and no queued write leave the table
      for (int e = 0; e < INFLIGHT; e++)
        if (fl_valid[e] && fl_lock[e] == LOCK_NONE && fl_writes[e] == '0 && fl_users[e] == '0) begin
          fl_valid[e]       <= 1'b0;
          fl_image_valid[e] <= 1'b0;
        end

      // a granted lane lookup takes a context and a verdict place of its lane
      if (grant_lookup) begin
        ctx_stage[context_next[CW-1:0]]     <= CTX_PIPE;
        ctx_answered[context_next[CW-1:0]]  <= 1'b0;
        ctx_dead[context_next[CW-1:0]]      <= 1'b0;
        ctx_event[context_next[CW-1:0]]     <= 1'b0;
        ctx_ended[context_next[CW-1:0]]     <= 1'b0;
        ctx_good[context_next[CW-1:0]]      <= 1'b0;
        ctx_refreshed[context_next[CW-1:0]] <= 1'b0;
        ctx_placed[context_next[CW-1:0]]    <= 1'b1;
        ctx_place[context_next[CW-1:0]]     <= place_next[grant_lane];
      end

      // queue pops; a write counts as performed once the SRAM port has it, since the port and the
      // controller keep every later read behind it
      if (sram_valid[0] && sram_ready[0]) begin
        write_head <= write_head + 1'b1;
        fl_done[write_head_item.entry] <= fl_done[write_head_item.entry] + 2'd1;
      end
      if (sram_valid[1] && sram_ready[1]) read_head <= read_head + 1'b1;
      if (replay_take) replay_head <= replay_head + 1'b1;
      if (response_valid) begin
        return_tag[return_tail[2:0]]    <= response_tag;
        return_record[return_tail[2:0]] <= response_record;
        return_tail <= return_tail + 1'b1;
      end

      // classifier answers; a denied reclassification leaves the record alone and answers at once
      if (classified_valid && pv_valid[classified_id[PW-1:0]]) begin
        logic [PW-1:0] p;
        p = classified_id[PW-1:0];
        pv_classified[p] <= 1'b1;
        pv_permit[p]     <= classified.permit;
        pv_rule[p]       <= classified.rule;
        if (pv_replace[p] && !classified.permit) release_entry(p, V_DROP_DENY);
        else abandon_check(0, p);
      end

      // match stage
      if (match_valid && !stopping) begin
        case (op.kind)
          OP_LOOKUP: begin
            if (!op.replay) events.lookup <= 1'b1;

            if (old_epoch || (op.replay && ctx_dead[ctx])) begin
              set_stage(ctx, CTX_FREE);
              if (ctx_placed[ctx]) place_free(ctx, 1'b0);
            end else if (!match_who.answered && older_reset(ctx, op.bucket_1, op.fp)) begin
              go_round(ctx);
            end else if (!found) begin
              if (op.replay && ctx_answered[ctx]) begin
                set_stage(ctx, CTX_FREE);
              end else if (older_undecided(ctx)) begin
                go_round(ctx);
              end else begin
                events.miss <= 1'b1;
                miss_go      = 1'b1;
                miss_context = ctx;
                miss_replace = 1'b0;
                miss_who     = match_who;
              end
            end else if (cand_busy[pick]) begin
              // an older frame of the lane holds the slot, and its end status may still change the flow
              if (!match_who.answered && own_hold(pick_entry, op.lane, op.request.epoch)) begin
                go_round(ctx);
              end else if (!fl_image_valid[pick_entry] && fl_lock[pick_entry] != LOCK_NONE) begin
                set_stage(ctx, CTX_READ);
                park_we = 1'b1;
              end else if (!fl_image_valid[pick_entry]) begin
                go_round(ctx);
              end else if (pick_image.key != op.request.key) begin
                exclude(ctx, pick);
                events.false_positive <= 1'b1;
                go_round(ctx);
              end else begin
                decide_go      = 1'b1;
                decide_context = ctx;
                decide_who     = match_who;
                decide_entry   = pick_entry;
                decide_slot    = cand_slot[pick];
                decide_record  = pick_image;
                decide_lock    = lock_t'(fl_lock[pick_entry]);
                decide_writes  = fl_writes[pick_entry];
              end
            end else if (fl_used < (FW + 1)'(INFLIGHT)) begin
              allocate(1'b0, cand_slot[pick], LOCK_READ, 1'b0);
              set_stage(ctx, CTX_READ);
              set_target(ctx, cand_slot[pick]);
              push_read(cand_slot[pick], READ_LOOKUP, {FW'(fl_next), CW'(ctx)});
            end else begin
              go_round(ctx);
            end
          end

          OP_END: if (!old_epoch) begin
            if (end_hold) resolve_hold(end_hold_entry, op.request.side);
            if (end_wait) begin
              context_of(end_ctx);
              context_end  = 1'b1;
              context_good = op.request.side;
            end
            if (end_attach) begin
              logic [PW-1:0] p;
              /* verilator lint_off UNUSEDSIGNAL */
              frame_t        frame;
              /* verilator lint_on UNUSEDSIGNAL */
              frame    = at_frame[end_attachment];
              p        = frame.pending;
              end_mark = 1'b1;
              end_good = op.request.side;
              if (pv_valid[p] && pv_generation[p] == frame.generation) begin
                end_count = 1'b1;
                end_entry = p;
                if (!op.request.side) abandon_check(1, p);
              end
            end
          end

          OP_INSERT: begin
            if (pv_replace[mt_pending] && replace_busy) begin
              mt_state <= MT_INSERT;
            end else if (pv_replace[mt_pending] && replace_found) begin
              allocate(1'b0, cand_slot[replace_pick], LOCK_INSERT, 1'b0);
              push_read(cand_slot[replace_pick], READ_REPLACE, {FW'(fl_next), 1'b0, replace_pick});
            end else if (free_1 != '0 || free_2 != '0) begin
              logic [SLOT_W-1:0] slot;
              flow_record_t      record;
              slot                   = free_2 > free_1 ? {op.bucket_2, first_2} : {op.bucket_1, first_1};
              record.key             = mt_fields.key;
              record.state.last_seen = now;
              record.state.opener    = mt_fields.side;
              record.state.tcp_state = ST_NEW;
              record.state.rule      = pv_rule[mt_pending];
              record.state.permit    = pv_permit[mt_pending];
              allocate(1'b0, slot, LOCK_INSERT, 1'b1);
              image_write(1'b0, fl_next, record, 1'b1);
              push_write(record_write(slot, record), fl_next);
              push_step(STEP_VISIBLE, slot, op.fp, fl_next, fl_next, mt_pending);
              insert_commit = 1'b1;
              mt_state <= MT_IDLE;
            end else if (clear_busy) begin
              mt_state <= MT_INSERT;
            end else begin
              mt_state <= MT_SEARCH;
            end
          end

          OP_MOVE: begin
            if (cand_busy[{1'b0, op.position}] || cand_busy[{1'b1, op.position_2}] || !fl_room_2) begin
              mt_state <= MT_MOVE;
            end else if (cand_fp[{1'b0, op.position}] == op.fp && cand_fp[{1'b1, op.position_2}] == '0) begin
              allocate(1'b0, cand_slot[{1'b0, op.position}], LOCK_MOVE, 1'b0);
              allocate(1'b1, cand_slot[{1'b1, op.position_2}], LOCK_MOVE, 1'b0);
              push_read(cand_slot[{1'b0, op.position}], READ_MOVE, {FW'(fl_next), FW'(fl_next_2)});
            end else begin
              mt_state <= MT_SEARCH;
            end
          end

          OP_AGE: begin
            if (cand_busy[{1'b0, op.position}] || cand_fp[{1'b0, op.position}] != op.fp || fl_used == (FW + 1)'(INFLIGHT)) begin
              mt_state <= MT_IDLE;
            end else begin
              allocate(1'b0, cand_slot[{1'b0, op.position}], LOCK_DELETE, 1'b0);
              push_read(cand_slot[{1'b0, op.position}], READ_AGE, {FW'(fl_next), FW'(fl_next)});
            end
          end

          default: ;
        endcase
      end

      // SRAM records; every in-flight entry without an image has its read outstanding, so the lookups
      // parked on it are woken by its record
      if (ret_valid) begin
        return_head <= return_head + 1'b1;
        for (int c = 0; c < CONTEXTS; c++)
          if (ctx_parked[c] && (ctx_wait[c] == ret_entry || (ret_tag.kind == READ_MOVE && ctx_wait[c] == ret_entry_2)))
            woken_now[c] = 1'b1;
        if (!stopping) begin
          case (ret_tag.kind)
            // the record is the slot's image whoever it belongs to, because nothing writes a slot
            // while it is read, and the lookups parked on the slot are decided from it
            READ_LOOKUP: begin
              set_lock(ret_entry, LOCK_NONE);
              image_write(1'b0, ret_entry, ret_record, 1'b1);
              if (ctx_dead[ret_ctx]) begin
                set_stage(ret_ctx, CTX_FREE);
                if (ctx_placed[ret_ctx]) place_free(ret_ctx, 1'b0);
              end else if (ret_record.key == ctx_key[ret_ctx]) begin
                decide_go      = 1'b1;
                decide_context = ret_ctx;
                decide_who     = from_context(ret_ctx);
                decide_entry   = ret_entry;
                decide_slot    = ret_tag.slot;
                decide_record  = ret_record;
                decide_lock    = LOCK_NONE;
                decide_writes  = 2'd0;
              end else begin
                exclude(ret_ctx, {ret_tag.slot[SLOT_W-1:2] != ctx_bucket_1[ret_ctx], ret_tag.slot[1:0]});
                events.false_positive <= 1'b1;
                go_round(ret_ctx);
              end
            end

            READ_MOVE: begin
              image_write(1'b0, ret_entry, ret_record, 1'b1);
              image_write(1'b1, ret_entry_2, ret_record, 1'b1);
              push_write(record_write(fl_slot[ret_entry_2], ret_record), ret_entry_2);
              push_step(STEP_MOVE, fl_slot[ret_entry_2], mt_fp[mt_move], ret_entry_2, ret_entry, '0);
              if (mt_move + 2'd1 == mt_depth) mt_state <= MT_INSERT;
              else begin
                mt_move  <= mt_move + 2'd1;
                mt_state <= MT_MOVE;
              end
            end

            READ_REPLACE: begin
              if (ret_record.key == mt_fields.key) begin
                flow_record_t updated;
                updated                  = ret_record;
                updated.state.permit     = 1'b1;
                updated.state.rule       = pv_rule[mt_pending];
                updated.state.opener     = mt_fields.side;
                updated.state.tcp_state  = ST_NEW;
                updated.state.last_seen  = now;
                if (unestablished(ret_record.state))
                  unest_change(1, {ret_record.key.pair, ret_record.state.opener}, 1'b0);
                unest_change(2, mt_fields.port, 1'b1);
                image_write(1'b0, ret_entry, updated, 1'b1);
                set_lock(ret_entry, LOCK_NONE);
                push_write(state_write(ret_tag.slot, updated), ret_entry);
                release_entry(mt_pending, V_FWD_NEW);
                mt_state <= MT_IDLE;
              end else begin
                set_lock(ret_entry, LOCK_NONE);
                mt_excluded[ret_tag.entry[2:0]] <= 1'b1;
                mt_state <= MT_INSERT;
              end
            end

            READ_AGE: begin
              image_write(1'b0, ret_entry, ret_record, 1'b1);
              if (expired(ret_record)) push_step(STEP_DELETE_AGE, fl_slot[ret_entry], '0, ret_entry, ret_entry, '0);
              else                     set_lock(ret_entry, LOCK_NONE);
              mt_state <= MT_IDLE;
            end

            default: ;
          endcase
        end
      end

      // one decision a cycle, for the match or for a returned record, and then its miss if it has one
      if (decide_go) decide(decide_context, decide_who, decide_entry, decide_slot, decide_record, decide_lock,
                            decide_writes);
      if (miss_go) miss(miss_context, miss_replace, miss_who);

      // one woken lookup a cycle goes round, in a cycle in which no decision sends one
      if (replay_push == '0) begin
        for (int c = CONTEXTS - 1; c >= 0; c--)
          if (ctx_woken[c]) begin
            wake_we      = 1'b1;
            wake_context = CW'(c);
          end
        if (wake_we) begin
          replay_push   = 2'd1;
          replay_index  = replay_tail_w[CW-1:0];
          replay_item   = wake_context;
          replay_tail_w = replay_tail_w + 1'b1;
        end
      end

      // port writes, ahead of the later sections, which may overwrite them
      for (int c = 0; c < CONTEXTS; c++) if (context_index == CW'(c)) begin
        if (context_stage_we)  ctx_stage[c]     <= context_stage;
        if (context_answer)    ctx_answered[c]  <= 1'b1;
        if (context_event)     ctx_event[c]     <= 1'b1;
        if (context_refresh)   ctx_refreshed[c] <= 1'b1;
        if (context_target_we) ctx_target[c]    <= context_target;
        if (context_end) begin
          ctx_ended[c] <= 1'b1;
          ctx_good[c]  <= context_good;
        end
      end
      if (read_push != '0)    read_queue[read_index]       <= read_item;
      if (replay_push != '0)  replay_queue[replay_index]   <= replay_item;
      if (wake_we) ctx_stage[wake_context] <= CTX_ROUND;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (park_we && ctx == CW'(c)) begin
          ctx_parked[c] <= 1'b1;
          ctx_user[c]   <= 1'b1;
          ctx_wait[c]   <= pick_entry;
        end else if (woken_now[c]) begin
          ctx_parked[c] <= 1'b0;
        end else if (user_pass && ctx == CW'(c)) begin
          ctx_user[c]   <= 1'b0;
        end
        if (woken_now[c])                       ctx_woken[c] <= 1'b1;
        else if (wake_we && wake_context == CW'(c)) ctx_woken[c] <= 1'b0;
      end
      for (int e = 0; e < INFLIGHT; e++)
        fl_users[e] <= fl_users[e] + 5'(park_we && pick_entry == FW'(e)) - 5'(user_pass && ctx_wait[ctx] == FW'(e));
      if (step_push != '0) step_queue[step_tail[2:0]] <= step_item;

      for (int k = 0; k < 2; k++)
        if (alloc_we[k]) begin
          logic [FW-1:0] e;
          e = k == 0 ? fl_next : fl_next_2;
          fl_valid[e]       <= 1'b1;
          fl_slot[e]        <= alloc_slot[k];
          fl_lock[e]        <= alloc_lock[k];
          fl_done[e]        <= fl_issued[e];
          fl_image_valid[e] <= alloc_image_valid[k];
          fl_reset[e]       <= 1'b0;
        end
      if (reset_we) fl_reset[reset_entry] <= 1'b1;
      if (lock_we) fl_lock[lock_entry] <= lock_value;
      // A decision can hold or delete a slot in the cycle its idle entry leaves the table, and the
      // entry stays with the image the decision was taken from.
      if (hold_we) begin
        fl_valid[hold_entry]       <= 1'b1;
        fl_image_valid[hold_entry] <= 1'b1;
        fl_hold_lane[hold_entry]   <= hold_lane;
        fl_hold_tag[hold_entry]    <= hold_tag;
        fl_hold_epoch[hold_entry]  <= hold_epoch;
        fl_hold_side[hold_entry]   <= hold_side;
        fl_hold_flags[hold_entry]  <= hold_flags;
      end
      if (write_push != '0) begin
        fl_issued[write_item.entry] <= fl_issued[write_item.entry] + 2'd1;
        fl_valid[write_item.entry]  <= 1'b1;
      end

      if (insert_commit) begin
        pv_reserved[mt_pending] <= 1'b1;
        pv_replace[mt_pending]  <= 1'b0;
      end
      if (new_entry) begin
        pv_valid[pv_next]      <= 1'b1;
        pv_fields[pv_next]     <= '{new_key, new_i1, new_i2, new_fp, new_port, new_side};
        pv_generation[pv_next] <= pv_generation[pv_next] + 2'd1;
        pv_classified[pv_next] <= 1'b0;
        pv_reserved[pv_next]   <= 1'b0;
        pv_replace[pv_next]    <= new_replace;
        create_valid   <= 1'b1;
        create_id      <= 6'(pv_next);
        create_port    <= new_port;
        create_request <= classify_request(new_key, new_side, new_icmp, port_zone[new_port],
                                           port_zone[new_port ^ 3'd1]);
        pv_i1[pv_next]   <= new_i1;
        pv_fp[pv_next]   <= new_fp;
        pv_port[pv_next] <= new_port;
        pv_key[pv_next]  <= new_key;
      end
      if (attach_we) begin
        at_valid[attach_index]   <= 1'b1;
        at_removed[attach_index] <= 1'b0;
        at_ended[attach_index]   <= 1'b0;
        at_good[attach_index]    <= 1'b0;
        at_frame[attach_index]   <= '{attach_lane, attach_tag, attach_epoch, attach_entry,
                                      attach_fresh ? pv_generation[attach_entry] + 2'd1
                                                   : pv_generation[attach_entry]};
        at_lane[attach_index]    <= attach_lane;
        at_tag[attach_index]     <= attach_tag;
        at_epoch[attach_index]   <= attach_epoch;
        if (attach_fresh) pv_head[attach_entry] <= attach_index;
        else              at_next[pv_tail[attach_entry]] <= attach_index;
        pv_tail[attach_entry] <= attach_index;
      end
      if (end_mark) begin
        at_ended[end_attachment] <= 1'b1;
        at_good[end_attachment]  <= end_good;
      end
      if (image_we[0]) image_bank_0[image_entry[0]] <= image_data[0];
      if (image_we[1]) image_bank_1[image_entry[1]] <= image_data[1];
      for (int e = 0; e < INFLIGHT; e++)
        if (image_we[1] && image_entry[1] == FW'(e))      image_in_1[e] <= 1'b1;
        else if (image_we[0] && image_entry[0] == FW'(e)) image_in_1[e] <= 1'b0;
      for (int k = 0; k < 2; k++)
        if (image_we[k] && image_set_valid[k]) fl_image_valid[image_entry[k]] <= 1'b1;
      if (write_push != '0) write_queue[write_index] <= write_item;
`ifndef SYNTHESIS
      assert (write_push <= 2'd1) else $error("two SRAM writes queued in one cycle");
      assert (step_push <= 2'd1) else $error("two filter steps queued in one cycle");
      assert (read_push <= 2'd1 && replay_push <= 2'd1)
        else $error("two pushes to one queue in one cycle");
      assert (!context_clash) else $error("two lookup contexts changed by one decision");
      assert (!attach_we || !at_valid[attach_index]) else $error("attachment %0d taken while in use", attach_index);
`endif

      // filter writes
      if (step_used != '0) begin
        if (step.kind != STEP_MOVE || step_second) step_head <= step_head + 1'b1;
        step_second <= step.kind == STEP_MOVE && !step_second;
        mt_excluded <= '0;
        filter_written(step_slot, step_kind, step_other);
        case (step_kind)
          // the pending entry is freed in the cycle its fingerprint is written
          STEP_VISIBLE: begin
            fl_lock[step.entry] <= LOCK_NONE;
            release_entry(step.pending, pv_permit[step.pending] ? V_FWD_NEW : V_DROP_DENY);
            flows <= flows + 1'b1;
            events.insert <= 1'b1;
            unest_change(3, pv_port[step.pending], 1'b1);
          end
          STEP_CLEAR_SRC: begin
            fl_lock[step.entry]   <= LOCK_NONE;
            fl_lock[step.entry_2] <= LOCK_NONE;
            events.move <= 1'b1;
          end
          STEP_DELETE_AGE, STEP_DELETE_RST: begin
            flow_record_t record;
            record = image_of(step.entry);
            fl_lock[step.entry] <= LOCK_NONE;
            flows <= flows - 1'b1;
            if (unestablished(record.state))
              unest_change(3, {record.key.pair, record.state.opener}, 1'b0);
            if (step.kind == STEP_DELETE_AGE) events.delete_age <= 1'b1;
            else                              events.delete_rst <= 1'b1;
            if (export_full) begin
              events.export_lost <= 1'b1;
            end else begin
              export_valid       <= 1'b1;
              export_data.reason <= step.kind == STEP_DELETE_AGE ? EXP_AGED : EXP_RST;
              export_data.record <= record;
            end
          end
          default: ;
        endcase
      end

      // exclusions: cleared at the grant, set by the decision, ended by the filter write
      for (int c = 0; c < CONTEXTS; c++) begin
        logic [7:0] row;
        row = ctx_excluded[c];
        if (grant_lookup && context_next[CW-1:0] == CW'(c)) row = '0;
        if (context_exclude && context_index == CW'(c)) row[context_excluded] = 1'b1;
        ctx_excluded[c] <= row & ~exclusion_ended[c];
      end

      // release walk
      if (walk_active) begin
        if (!walk_emit || walk_ready) begin
          at_valid[walk_at] <= 1'b0;
          if (walk_emit && walk_code == V_DROP_CAP) cap_events = cap_events + 1'b1;
          walk_at <= at_next[walk_at];
          if (walk_at == walk_tail) walk_active <= 1'b0;
        end
      end else if (release_used != '0 && tk_state == TK_IDLE) begin
        release_head <= release_head + 1'b1;
        walk_active  <= 1'b1;
        walk_at      <= release_head_item.head;
        walk_tail    <= release_head_item.tail;
        walk_code    <= release_head_item.code;
      end

      // maintenance sequencer
      case (mt_state)
        MT_IDLE: begin
          if (mt_load) begin
            mt_pending <= ins_index;
            mt_excluded <= '0;
            if (unest[pv_port[ins_index]] >= cfg.unest_cap) release_entry(ins_index, V_DROP_CAP);
            else                                             mt_state <= MT_INSERT;
          end else if (maintenance_take) begin
            mt_state <= MT_AGE_WAIT;
          end
        end
        MT_INSERT: if (maintenance_take) mt_state <= MT_INSERT_WAIT;
        MT_SEARCH: begin
          search_start <= 1'b1;
          mt_state     <= MT_SEARCH_WAIT;
        end
        MT_SEARCH_WAIT: if (search_done) begin
          mt_depth <= search_depth;
          mt_src   <= search_move_src;
          mt_dst   <= search_move_dst;
          mt_fp    <= search_move_fp;
          mt_move  <= '0;
          if (!search_found) begin
            // no path: the frames take the classifier's verdict and the failure is counted
            release_entry(mt_pending, pv_permit[mt_pending] ? V_FWD_NEW : V_DROP_DENY);
            events.insert_fail <= 1'b1;
            mt_state <= MT_IDLE;
          end else begin
            if (search_depth == '0) mt_state <= MT_INSERT;
            else                    mt_state <= MT_MOVE;
          end
        end
        MT_MOVE: if (maintenance_take) mt_state <= MT_MOVE_WAIT;
        default: ;
      endcase

      // epoch changes: holds released, waits and undecided lookups dropped, attachments removed by a walk
      for (int lane = 0; lane < PORTS; lane++) begin
        if (epoch_change[lane]) begin
          for (int c = 0; c < CONTEXTS; c++)
            if (ctx_stage[c] != CTX_FREE && ctx_stage[c] != CTX_PIPE && ctx_lane[c] == LANE_W'(lane))
              ctx_dead[c] <= 1'b1;
        end
      end
      for (int e = 0; e < INFLIGHT; e++)
        if (fl_valid[e] && fl_lock[e] == LOCK_HOLD && epoch_change[fl_hold_lane[e]]) fl_lock[e] <= LOCK_NONE;
      // Between walks the index keeps turning without holding grants back, and removes an old
      // epoch's attachment that a walk missed, because its lane joined the walk after passing it.
      if (!(attach_we || end_count)) begin
        logic [AW-1:0] a;
        logic [PW-1:0] p;
        /* verilator lint_off UNUSEDSIGNAL */
        frame_t        frame;
        /* verilator lint_on UNUSEDSIGNAL */
        a     = epoch_index[AW-1:0];
        frame = at_frame[a];
        p     = frame.pending;
        if (at_valid[a] && !at_removed[a] && frame.epoch != lane_epoch[frame.lane] && pv_valid[p] &&
            pv_generation[p] == frame.generation) begin
          at_removed[a] <= 1'b1;
          removal_we    = 1'b1;
          removal_entry = p;
          removal_good  = at_ended[a] && at_good[a];
          removal_bad   = at_ended[a] && !at_good[a];
          abandon_check(2, p);
        end
        epoch_index <= epoch_index + 1'b1;
        if (epoch_index == (AW + 1)'(ATTACH - 1)) epoch_index <= '0;
      end
      if (!walking_epoch) begin
        epoch_lanes <= epoch_change;
        if (epoch_change != '0) epoch_index <= '0;
      end else if (!(attach_we || end_count) && epoch_index == (AW + 1)'(ATTACH - 1)) begin
        epoch_lanes <= epoch_change;
      end else begin
        epoch_lanes <= epoch_lanes | epoch_change;
      end

      // takeover walk
      case (tk_state)
        TK_IDLE: if (stopping && front_idle && !walk_active) begin
          tk_state <= TK_CONTEXTS;
          tk_index <= '0;
        end
        // an undecided lookup is answered through its place, which keeps the lane's verdicts in order
        TK_CONTEXTS: begin
          logic [CW-1:0] c;
          c = tk_index[CW-1:0];
          if (ctx_stage[c] != CTX_FREE && ctx_placed[c]) begin
            if (ctx_dead[c]) begin
              place_free(c, 1'b0);
            end else begin
              place_answer(c, ctx_lane[c], ctx_tag[c], ctx_epoch[c], V_DROP_RST, 1'b0);
              reset_events = reset_events + 1'b1;
            end
          end
          tk_index <= tk_index + 1'b1;
          if (tk_index == 7'(CONTEXTS - 1)) begin
            tk_state <= TK_ATTACH;
            tk_index <= '0;
          end
        end
        TK_ATTACH: if (!tk_emit || walk_ready) begin
          if (tk_emit) reset_events = reset_events + 1'b1;
          tk_index <= tk_index + 1'b1;
          if (tk_index == 7'(ATTACH - 1)) tk_state <= TK_DONE;
        end
        default: ;
      endcase

      for (int q = 0; q < PORTS; q++) begin
        logic [2:0] ups, downs;
        ups   = '0;
        downs = '0;
        for (int k = 0; k < 4; k++)
          if (unest_we[k] && unest_index[k] == 3'(q)) begin
            if (unest_up[k]) ups = ups + 1'b1;
            else             downs = downs + 1'b1;
          end
        unest[q] <= unest[q] + 16'(ups) - 16'(downs);
      end

      // open and good frames of the pending entries, one entry a cycle: an attachment, an end status
      // or a removal by the epoch walk, which waits for the other two. An entry is abandoned when its
      // classification is known and nothing attached can still end good.
      begin
        logic [PW-1:0] w;
        frames_t       frames;
        logic          frames_we, settled_w;
        frames_we = attach_we || end_count || removal_we;
        w         = attach_we ? attach_entry : end_count ? end_entry : removal_entry;
        frames    = pv_frames[w];
        if (attach_we) begin
          frames.open = attach_fresh ? (AW + 1)'(1) : frames.open + 1'b1;
          if (attach_fresh) frames.good = '0;
        end
        if (end_count) begin
          frames.open = frames.open - 1'b1;
          if (end_good) frames.good = frames.good + 1'b1;
        end
        if (removal_we) begin
          if (removal_good)      frames.good = frames.good - 1'b1;
          else if (!removal_bad) frames.open = frames.open - 1'b1;
        end
        settled_w = frames.good == '0 && frames.open == '0;
        if (frames_we) begin
          pv_frames[w]   <= frames;
          pv_any_good[w] <= frames.good != '0;
          pv_settled[w]  <= settled_w;
        end
`ifndef SYNTHESIS
        assert (!(removal_we && (attach_we || end_count))) else $error("two frame count changes in one cycle");
`endif
        for (int site = 0; site < 3; site++) begin
          logic [PW-1:0] x;
          logic          settled, classified_now;
          x = abandon_entry[site];
          if (frames_we && x == w) settled = settled_w;
          else                     settled = pv_settled[x];
          classified_now = pv_classified[x] || (classified_valid && classified_id[PW-1:0] == x);
          abandon_ready[site] = classified_now && !pv_reserved[x] && settled && !(mt_state != MT_IDLE && mt_pending == x);
        end
      end
      for (int site = 0; site < 3; site++)
        if (abandon_we[site] && abandon_ready[site]) begin
          logic taken;
          taken = 1'b0;
          for (int k = 0; k < 5; k++)
            if (3'(k) < release_push && release_pending[k] == abandon_entry[site]) taken = 1'b1;
          if (!taken) release_entry(abandon_entry[site], V_DROP_ABANDON);
        end

      // released entries, in the order of the sections above. The pushes of a cycle fall on
      // consecutive places, so each of the eight columns of the queue takes at most one of them.
      for (int k = 0; k < 5; k++) begin
        release_t item;
        item.head = pv_head[release_pending[k]];
        // a frame attached in the release cycle is the new tail
        if (attach_we && !attach_fresh && attach_entry == release_pending[k]) item.tail = attach_index;
        else                                                                  item.tail = pv_tail[release_pending[k]];
        item.code = release_code[k];
        release_item[k] = item;
        if (3'(k) < release_push) pv_valid[release_pending[k]] <= 1'b0;
      end
      for (int column = 0; column < 8; column++) begin
        logic [2:0] k;
        k = 3'(column) - release_tail[2:0];
        column_we[column]   <= k < release_push;
        column_row[column]  <= release_tail[5:3] + 3'(3'(column) < release_tail[2:0]);
        column_item[column] <= release_item[k < 3'd5 ? k : 3'd0];
      end
      for (int q = 0; q < PORTS; q++) begin
        logic [7:0] count;
        count = port_pending[q];
        if (new_entry && new_port == LANE_W'(q)) count = count + 1'b1;
        for (int k = 0; k < 5; k++)
          if (3'(k) < release_push && pv_port[release_pending[k]] == LANE_W'(q)) count = count - 1'b1;
        port_pending[q] <= count;
      end

      write_tail   <= write_tail_w;
      read_tail    <= read_tail_w;
      release_tail <= release_tail_w;
      step_tail    <= step_tail_w;
      replay_tail  <= replay_tail_w;

      // verdict places, at most one change a cycle, and the lane order of the contexts
      place_write_valid <= place_we;
      place_write_place <= ctx_place[place_context];
      place_verdict     <= place_item;
      place_release     <= place_release_we ? (2 * PORTS)'(1) << {ctx_lane[place_context], ctx_place[place_context]}
                                                : '0;
      if (place_we || place_release_we) ctx_placed[place_context] <= 1'b0;
      decided         <= place_decision;
      decided_context <= place_context;
      for (int n = 0; n < CONTEXTS; n++) begin
        logic [CONTEXTS-1:0] row;
        row = ctx_before[n];
        if (grant_lookup && context_next[CW-1:0] == CW'(n))
          for (int k = 0; k < CONTEXTS; k++) row[k] = ctx_stage[k] != CTX_FREE && ctx_lane[k] == grant_lane;
        if (context_stage_we && context_stage == CTX_FREE) row[context_index] = 1'b0;
        ctx_before[n] <= row;
      end
`ifndef SYNTHESIS
      assert (place_push <= 2'd1) else $error("two verdict place changes in one cycle");
`endif

      // strobes that can come twice in a cycle are counted through a small backlog
      cap_backlog       <= cap_backlog + cap_events - 4'(cap_backlog != '0);
      reset_backlog     <= reset_backlog + reset_events - 4'(reset_backlog != '0);
      events.cap_drop   <= cap_backlog != '0;
      events.reset_drop <= reset_backlog != '0;
    end
  end
  /* verilator lint_on BLKSEQ */

  function automatic sram_cmd_t state_write(logic [SLOT_W-1:0] slot, flow_record_t record);
    sram_cmd_t cmd;
    cmd.write = 1'b1;
    cmd.words = 4'b1000;
    cmd.slot  = slot;
    cmd.data  = record;
    return cmd;
  endfunction

  function automatic sram_cmd_t record_write(logic [SLOT_W-1:0] slot, flow_record_t record);
    sram_cmd_t cmd;
    cmd.write = 1'b1;
    cmd.words = 4'b1111;
    cmd.slot  = slot;
    cmd.data  = record;
    return cmd;
  endfunction

  function automatic logic expired(flow_record_t record);
    logic [TIME_W-1:0] timeout, age;
    if (unestablished(record.state))               timeout = cfg.timeout_unest;
    else if (record.key.protocol != 8'd6)          timeout = cfg.timeout_est;
    else if (record.state.tcp_state == ST_CLOSING) timeout = cfg.timeout_closing;
    else                                           timeout = cfg.timeout_tcp;
    age = now - record.state.last_seen;
    return age >= timeout;
  endfunction

`ifndef SYNTHESIS
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [SLOT_W-1:0] queued_slot(logic [2:0] place);
    write_t item;
    item = write_queue[place];
    return item.cmd.slot;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // no SRAM read leaves while a write of its slot is still queued here
  always_ff @(posedge clk) begin
    if (!rst && !clear && sram_valid[1] && sram_ready[1])
      for (int k = 0; k < 8; k++)
        if (4'(k) < write_used)
          assert (queued_slot(3'(write_head + 4'(k))) != sram_cmd[1].slot)
            else $error("SRAM read of slot %h behind a queued write", sram_cmd[1].slot);
  end

  // a hold never outlives the epoch of its frame
  always_ff @(posedge clk) begin
    if (!rst && !clear)
      for (int e = 0; e < INFLIGHT; e++)
        if (fl_valid[e] && fl_lock[e] == LOCK_HOLD && !epoch_change[fl_hold_lane[e]])
          assert (fl_hold_epoch[e] == lane_epoch[fl_hold_lane[e]])
            else $error("hold of slot %h kept for an old epoch of lane %0d", fl_slot[e], fl_hold_lane[e]);
  end

  // a held slot, or one locked for an RST's delete, keeps its image, since lookups that met it
  // without one would park for a read that never comes
  always_ff @(posedge clk) begin
    if (!rst && !clear)
      for (int e = 0; e < INFLIGHT; e++)
        if (fl_valid[e] && (fl_lock[e] == LOCK_HOLD || (fl_lock[e] == LOCK_DELETE && fl_reset[e])))
          assert (fl_image_valid[e]) else $error("slot %h held or deleted without its image", fl_slot[e]);
  end

  // a pending entry is freed in the cycle its fingerprint becomes visible, not before
  always_ff @(posedge clk) begin
    if (!rst && !clear && step_used != '0 && step.kind == STEP_VISIBLE)
      assert (pv_valid[step.pending])
        else $error("pending entry %0d freed before its fingerprint is visible", step.pending);
  end

  // the searches that OR the numbers of their hits find at most one
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      int pending_hits, hold_hits, wait_hits, attach_hits;
      pending_hits = 0;
      hold_hits    = 0;
      wait_hits    = 0;
      attach_hits  = 0;
      for (int p = 0; p < PENDING; p++)
        if (pv_valid[p] && pv_i1[p] == cam_bucket && pv_fp[p] == cam_fp) pending_hits++;
      for (int e = 0; e < INFLIGHT; e++)
        if (fl_valid[e] && fl_lock[e] == LOCK_HOLD && fl_hold_lane[e] == op.lane &&
            fl_hold_tag[e] == op.request.tag && fl_hold_epoch[e] == op.request.epoch) hold_hits++;
      for (int c = 0; c < CONTEXTS; c++)
        if (ctx_stage[c] != CTX_FREE && ctx_event[c] && !ctx_dead[c] && !ctx_ended[c] && ctx_lane[c] == op.lane &&
            ctx_tag[c] == op.request.tag && ctx_epoch[c] == op.request.epoch) wait_hits++;
      for (int a = 0; a < ATTACH; a++)
        if (at_valid[a] && !at_removed[a] && !at_ended[a] && at_lane[a] == op.lane && at_tag[a] == op.request.tag &&
            at_epoch[a] == op.request.epoch) attach_hits++;
      assert (pending_hits <= 1) else $error("%0d pending entries with one bucket and fingerprint", pending_hits);
      if (match_valid && op.kind == OP_END)
        assert (hold_hits <= 1 && wait_hits <= 1 && attach_hits <= 1)
          else $error("end status of lane %0d tag %0d found %0d holds, %0d waits, %0d attachments", op.lane,
                      op.request.tag, hold_hits, wait_hits, attach_hits);
    end
  end

  // two in-flight entries never name one slot
  always_ff @(posedge clk) begin
    if (!rst && !clear)
      for (int e = 0; e < INFLIGHT; e++)
        for (int f = e + 1; f < INFLIGHT; f++)
          assert (!(fl_valid[e] && fl_valid[f] && fl_slot[e] == fl_slot[f]))
            else $error("slot %h in the in-flight table twice", fl_slot[e]);
  end
`endif

endmodule
