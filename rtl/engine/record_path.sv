module record_path
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                                 clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                 rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                                 clear,
  input  logic                                 running,
  input  logic                                 odd_cycle,
  input  logic      [PORTS-1:0][EPOCH_W-1:0]   lane_epoch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  engine_cfg_t                          cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 [TIME_W-1:0]    now,

  // records and read tags
  input  logic                                 sram_resp_valid,
  input  logic                 [143:0]         sram_resp,
  output logic                                 sram_resp_ready,
  input  logic                                 tag_valid,
  input  pipe_read_tag_t                       tag,
  input  logic                 [TAG_MARK_W-1:0] tag_read_pointer,
  output logic                                 tag_take,

  // compare queue and close queue pushes
  input  logic                                 job_push,
  input  compare_job_t                         job,
  output logic                                 compare_room,
  input  logic                                 close_push,
  input  close_job_t                           close_job,

  // replace, move and age records take their key, state and entries from here
  /* verilator lint_off UNUSEDSIGNAL */
  input  maintenance_entry_t                   maint_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // key and context reads, addresses in R0, data in R1
  output logic                 [FLIGHT_INDEX_W-1:0] key_read_entry,
  input  flow_key_t                            key_read_data,
  output logic                 [CONTEXT_W-1:0] context_read_entry,
  input  flow_key_t                            context_key_data,
  input  context_fields_t                      context_fields,

  // entry and context flip-flops, addresses in R2 and RW, registered at the end of R2
  output logic                 [FLIGHT_INDEX_W-1:0] flight_read_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  flight_entry_t                        flight_read,
  output logic                 [CONTEXT_W-1:0] context_status_entry,
  input  context_status_t                      context_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  context_hash_t                        context_hash,
  input  logic                 [PORTS-1:0][1:0] place_older_undecided,
  input  logic                                 m2_wrote,

  // RW writes, R0+3
  output logic                                 flight_rw_valid,
  output flight_rw_t                           flight_rw,
  output logic                                 flight_key_write_valid,
  output flight_key_write_t                    flight_key_write,
  output logic                                 context_rw_valid,
  output context_rw_t                          context_rw,
  output logic                                 place_write_valid,
  output logic                                 place_write_place,
  output lane_verdict_t                        place_verdict,
  output logic                 [PORTS-1:0][1:0] place_release,
  output logic                 [PORTS-1:0][1:0] place_decided,
  output logic                                 handover_raise_valid,
  output logic                 [RELEASE_W-1:0] handover_raise_entry,
  input  logic                 [RELEASES-1:0][4:0] handover_count,

  // RW pushes, R0+4
  output logic                                 write_push,
  output sram_cmd_t                            write_cmd,
  output logic                 [FLIGHT_INDEX_W-1:0] write_entry,
  output logic                                 event_push,
  output event_entry_t                         event_entry,
  output logic                                 replay_push,
  output replay_entry_t                        replay,
  output logic                                 maint_commit_valid,
  output maint_commit_t                        maint_commit,
  output count_delta_t         [PORTS-1:0]     unest_delta,

  output logic                                 export_valid,
  output export_t                              export_data,
  input  logic                                 export_full,

  output engine_events_t                       events,
  output logic                                 order_valid,
  output order_t                               order,
  output logic                                 idle
);

  localparam int JOBS   = 16;
  localparam int CLOSES = 4;

  typedef enum logic [2:0] {
    IN_LOOKUP  = 3'd0,
    IN_AGE     = 3'd1,
    IN_MOVE    = 3'd2,
    IN_REPLACE = 3'd3,
    IN_JOB     = 3'd4,
    IN_EXPORT  = 3'd5,
    IN_CLOSE   = 3'd6
  } input_kind_t;

  // compare queue, pushed by M3 in odd cycles

  compare_job_t   job_queue [JOBS];
  logic [4:0]     job_head, job_tail, job_second;
  logic [4:0]     job_used;
  logic           job_valid;
  compare_job_t   job_first;

  assign job_used   = job_tail - job_head;
  assign job_second = job_head + 5'd1;

  // close queue, pushed by the walks in even cycles

  close_job_t     close_queue [CLOSES];
  logic [2:0]     close_head, close_tail;
  logic           close_valid;
  close_job_t     close_first;

  assign close_valid = close_head != close_tail;
  assign close_first = close_queue[close_head[1:0]];

  // R0: a close job first, then records and jobs in push order

  logic take_close, take_record, take_job, take_any, earlier_read;

  // The head's tag mark is compared with the read pointer in the odd cycle before a take. Neither
  // changes from there to the take, because tags are taken and jobs leave only in even cycles.
  always_ff @(posedge clk)
    earlier_read <= tag_read_pointer != (job_push && !job_valid ? job.tag_mark : job_first.tag_mark);

  assign take_close   = running && !odd_cycle && close_valid;
  assign take_record  = running && !odd_cycle && !close_valid && sram_resp_valid && tag_valid
                     && (!job_valid || earlier_read);
  assign take_job     = running && !odd_cycle && !close_valid && job_valid && !earlier_read;
  assign take_any     = take_close || take_record || take_job;

  assign sram_resp_ready    = take_record;
  assign tag_take           = take_record;
  assign key_read_entry     = take_record ? tag.flight : job_first.key_entry;
  assign context_read_entry = take_record ? tag.context_number : job_first.context_number;

  input_kind_t r0_kind;

  always_comb begin
    r0_kind = IN_CLOSE;
    if (take_record) begin
      case (tag.kind)
        READ_LOOKUP: r0_kind = IN_LOOKUP;
        READ_AGE:    r0_kind = IN_AGE;
        READ_MOVE:   r0_kind = IN_MOVE;
        default:     r0_kind = IN_REPLACE;
      endcase
    end else if (take_job) begin
      r0_kind = input_kind_t'(job_first.kind == JOB_EXPORT ? IN_EXPORT : IN_JOB);
    end
  end

  // R1 registers

  logic                      r1_valid;
  input_kind_t               r1_kind;
  logic [CONTEXT_W-1:0]      r1_context;
  logic [FLIGHT_INDEX_W-1:0] r1_flight;
  logic [CANDIDATE_W-1:0]    r1_candidate;
  logic                      r1_answered;
  logic [RELEASE_W-1:0]      r1_release;
  flow_record_t              r1_record;

  always_ff @(posedge clk) begin
    if (take_any) begin
      r1_kind <= r0_kind;
      if (take_close) begin
        r1_flight  <= close_first.flight;
        r1_release <= close_first.release_entry;
      end else if (take_record) begin
        r1_context   <= tag.context_number;
        r1_flight    <= tag.flight;
        r1_candidate <= tag.candidate;
        r1_answered  <= tag.answered;
        r1_record    <= flow_record_t'(sram_resp);
      end else begin
        r1_context   <= job_first.context_number;
        r1_flight    <= job_first.flight;
        r1_candidate <= job_first.candidate;
        r1_answered  <= job_first.answered;
      end
    end
  end

  // R1: key of the record or entry against the lookup's key, as nibble terms

  localparam int TERMS = (KEY_W + 3) / 4;

  logic                      r1_is_record;
  logic                      key_forward;
  flow_key_t                 key_entry_data, key_a, key_b;
  logic [4 * TERMS - 1:0]    nibbles_a, nibbles_b;
  logic [TERMS-1:0]          terms;

  // RW's key write of the cycle lands after this cycle's RAM read, so it is taken from RW instead.
  // The entry compare is made in R0 against the input then in R2, which is in RW one cycle later.
  logic                      rw_valid;
  input_kind_t               rw_kind;
  logic [FLIGHT_INDEX_W-1:0] rw_flight;
  flow_key_t                 rw_key;
  logic                      rw_is_record;
  logic                      r2_valid;
  logic                      r2_is_record;
  logic [FLIGHT_INDEX_W-1:0] r2_flight;

  always_ff @(posedge clk)
    key_forward <= r2_valid && r2_is_record && (take_record ? r2_flight == tag.flight : r2_flight == job_first.key_entry);

  assign r1_is_record   = r1_kind == IN_LOOKUP || r1_kind == IN_AGE || r1_kind == IN_MOVE || r1_kind == IN_REPLACE;
  assign key_entry_data = key_forward ? rw_key : key_read_data;
  assign key_a          = r1_is_record ? r1_record.key : key_entry_data;
  assign key_b          = r1_kind == IN_REPLACE ? maint_entry.key : context_key_data;

  // The key is zero-extended to whole nibbles, because a select past its top bit reads unknown bits
  // in a four-state simulator and the top term is then never known equal.
  assign nibbles_a = (4 * TERMS)'(key_a);
  assign nibbles_b = (4 * TERMS)'(key_b);

  always_comb
    for (int i = 0; i < TERMS; i++)
      terms[i] = nibbles_a[4 * i +: 4] == nibbles_b[4 * i +: 4];

  // R2 registers

  input_kind_t               r2_kind;
  logic [CONTEXT_W-1:0]      r2_context;
  logic [CANDIDATE_W-1:0]    r2_candidate;
  logic                      r2_answered;
  logic [RELEASE_W-1:0]      r2_release;
  logic [35:0]               r2_record_word_3;
  flow_key_t                 r2_key;
  logic                      r2_tcp;
  logic [TERMS-1:0]          r2_terms;
  context_fields_t           r2_fields;

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_kind          <= r1_kind;
      r2_context       <= r1_context;
      r2_flight        <= r1_flight;
      r2_candidate     <= r1_candidate;
      r2_answered      <= r1_answered;
      r2_release       <= r1_release;
      r2_record_word_3 <= r1_record[143:108];
      r2_key           <= key_a;
      r2_tcp           <= key_a.protocol == 8'd6;
      r2_terms         <= terms;
      r2_fields        <= context_fields;
    end
  end

  // entry and context addresses, held through R2 and RW
  always_ff @(posedge clk) begin
    if (r1_valid) begin
      flight_read_entry    <= r1_flight;
      context_status_entry <= r1_context;
    end
  end

  // The order rule samples place_older_undecided in R1. A sample taken a cycle early can only send a
  // lookup round once more, because an older lookup that is decided stays decided.
  logic [PORTS-1:0][1:0] older_sample;

  always_ff @(posedge clk) older_sample <= place_older_undecided;

  logic [1:0] older_lane;

  assign older_lane = older_sample[r2_fields.lane];

  // R2: compare completed, state event and expiry from word 3

  logic                      r2_lookup, r2_job;
  logic [35:0]               word_3;
  flow_state_t               state, record_state;
  state_event_t              change;
  logic                      key_equal, epoch_equal;
  logic [TIME_W-1:0]         timeout, age;
  logic                      expired;

  assign r2_is_record        = r2_kind == IN_LOOKUP || r2_kind == IN_AGE || r2_kind == IN_MOVE || r2_kind == IN_REPLACE;
  assign r2_job              = r2_kind == IN_JOB;
  assign r2_lookup           = r2_kind == IN_LOOKUP || r2_job;
  assign word_3              = r2_is_record ? r2_record_word_3 : flight_read.word_3;
  assign state               = flow_state_t'(word_3[35:10]);
  assign change              = state_event(state, r2_tcp ? 8'd6 : 8'd0, r2_fields.side, r2_fields.tcp_flags);
  assign key_equal           = &r2_terms;
  assign epoch_equal         = r2_fields.epoch == lane_epoch[r2_fields.lane];

  // only an age record uses the expiry, so it is taken from the record alone
  assign record_state = flow_state_t'(r2_record_word_3[35:10]);

  always_comb begin
    if (unestablished(record_state))                timeout = cfg.timeout_unest;
    else if (!r2_tcp)                               timeout = cfg.timeout_est;
    else if (record_state.tcp_state == ST_CLOSING)  timeout = cfg.timeout_closing;
    else                                            timeout = cfg.timeout_tcp;
    age     = now - record_state.last_seen;
    expired = age >= timeout;
  end

  // R2 terms of the RW rows

  logic live, deny_other_now, insert_now, own_hold_now, older_now, same_now, blocked_now, locked_now, gone_now;
  logic cleared_now;

  assign live           = r2_lookup && epoch_equal;
  assign deny_other_now = !state.permit && r2_fields.side != state.opener;
  assign insert_now     = r2_job && flight_read.lock == FL_INSERT;
  assign own_hold_now   = r2_job && flight_read.hold && flight_read.hold_lane == r2_fields.lane;
  assign older_now      = older_lane[r2_fields.place];
  assign same_now       = live && key_equal;
  assign blocked_now    = deny_other_now || insert_now;
  assign locked_now     = r2_job && (flight_read.lock != FL_NONE || flight_read.writes[1]);

  // A delete (dead) or a move commit (moved) can clear the slot of a job after the job was made, and
  // the entry then no longer holds the flow, so nothing is applied to it. An answered lookup sends its
  // whole update round, which M2 drops after a delete and applies at the destination after a move.
  assign cleared_now    = r2_job && (context_status.dead || flight_read.moved);

  // An undecided lookup that meets an age check or a delete, or whose slot has been cleared since its
  // job was made, goes round and is decided after the clear. Answering it here would let the commit
  // delete a flow that its hit had refreshed, or leave its state change on the source of a move.
  assign gone_now       = r2_job && !r2_answered && (flight_read.moved ||
                          (flight_read.lock == FL_AGE || flight_read.lock == FL_DELETE || context_status.dead));

  // RW registers

  logic [CONTEXT_W-1:0]      rw_context;
  logic [CANDIDATE_W-1:0]    rw_candidate;
  logic                      rw_answered, rw_hold_round, rw_hold_free, rw_end_good, rw_locked;
  logic [RELEASE_W-1:0]      rw_release;
  logic [35:0]               rw_word_3;
  state_event_t              rw_change;
  context_fields_t           rw_fields;
  context_hash_t             rw_hash;
  logic [SLOT_W-1:0]         rw_slot;
  logic [PENDING_W-1:0]      rw_pending;
  logic [GEN_W-1:0]          rw_generation;
  logic [RELEASE_W-1:0]      rw_flight_release;

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      rw_kind           <= r2_kind;
      rw_is_record      <= r2_is_record;
      rw_context        <= r2_context;
      rw_flight         <= r2_flight;
      rw_candidate      <= r2_candidate;
      rw_answered       <= r2_answered;
      rw_release        <= r2_release;
      rw_key            <= r2_key;
      rw_word_3         <= word_3;
      rw_change         <= change;
      rw_fields         <= r2_fields;
      rw_hash           <= context_hash;
      rw_locked         <= locked_now || cleared_now;
      rw_slot           <= flight_read.slot;
      // a newer lookup takes no hold and applies no state change while its lane's older lookup is
      // undecided, since the older one would meet that hold and go round for ever
      rw_hold_round     <= flight_read.hold || older_now;
      rw_pending        <= flight_read.pending;
      rw_generation     <= flight_read.generation;
      rw_flight_release <= flight_read.release_entry;
      rw_hold_free      <= !flight_read.hold && !older_now && !context_status.ended;
      rw_end_good       <= !flight_read.hold && !older_now && context_status.ended && context_status.good;
    end
  end

  // stage valids
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      rw_valid <= 1'b0;
    end else if (clear) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      rw_valid <= 1'b0;
    end else begin
      r1_valid <= take_any;
      r2_valid <= r1_valid;
      rw_valid <= r2_valid;
    end
  end

  // Every decision row is registered from R2 and used under rw_valid, so that a clear, which drops
  // rw_valid, stays out of the rows' own logic.
  typedef struct packed {
    logic lookup, drop_unanswered, differs, order_round, miss_replace, handover, own_round;
    logic answer, answer_free, verdict, hit;
    logic age_expired, age_live, move_copy, replace_same, replace_differs, export_job, close_done;
  } rows_t;

  rows_t row, rows;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      row <= '0;
    end else begin
      // lookup records and jobs
      row.lookup          <= r2_valid && r2_lookup;
      row.drop_unanswered <= r2_valid && r2_lookup && !epoch_equal && !r2_answered;
      row.differs         <= r2_valid && live && !key_equal;
      row.order_round     <= r2_valid && same_now && blocked_now && !r2_answered && older_now && !gone_now;
      row.miss_replace    <= r2_valid && same_now && deny_other_now && !r2_answered && !older_now && !gone_now;
      row.handover        <= r2_valid && same_now && insert_now && !deny_other_now && !r2_answered && !older_now &&
                             !gone_now;
      row.own_round       <= r2_valid && same_now && !r2_answered && (gone_now || (!blocked_now && own_hold_now));
      row.answer          <= r2_valid && same_now && !blocked_now && !(own_hold_now && !r2_answered) && !gone_now;
      row.answer_free     <= r2_valid && same_now && !blocked_now && !(own_hold_now && !r2_answered) && !locked_now &&
                             !cleared_now && !gone_now;
      row.verdict         <= r2_valid && same_now && !blocked_now && !own_hold_now && !r2_answered && !gone_now;
      row.hit             <= r2_valid && same_now && !r2_answered && !(blocked_now && older_now) &&
                             !(!blocked_now && own_hold_now) && !gone_now;

      // maintenance records, export and close jobs
      row.age_expired     <= r2_valid && r2_kind == IN_AGE && expired;
      row.age_live        <= r2_valid && r2_kind == IN_AGE && !expired;
      row.move_copy       <= r2_valid && r2_kind == IN_MOVE;
      row.replace_same    <= r2_valid && r2_kind == IN_REPLACE && key_equal;
      row.replace_differs <= r2_valid && r2_kind == IN_REPLACE && !key_equal;
      row.export_job      <= r2_valid && r2_kind == IN_EXPORT;
      row.close_done      <= r2_valid && r2_kind == IN_CLOSE && handover_count[r2_release] == '0;
    end
  end

  logic lookup, drop_unanswered, differs, order_round, miss_replace, handover, own_round;
  logic answer, answer_free, verdict, hit_row;
  logic age_expired, age_live, move_copy, replace_same, replace_differs, export_job, close_done;

  assign rows            = rw_valid ? row : '0;
  assign lookup          = rows.lookup;
  assign drop_unanswered = rows.drop_unanswered;
  assign differs         = rows.differs;
  assign order_round     = rows.order_round;
  assign miss_replace    = rows.miss_replace;
  assign handover        = rows.handover;
  assign own_round       = rows.own_round;
  assign answer          = rows.answer;
  assign answer_free     = rows.answer_free;
  assign verdict         = rows.verdict;
  assign hit_row         = rows.hit;
  assign age_expired     = rows.age_expired;
  assign age_live        = rows.age_live;
  assign move_copy       = rows.move_copy;
  assign replace_same    = rows.replace_same;
  assign replace_differs = rows.replace_differs;
  assign export_job      = rows.export_job;
  assign close_done      = rows.close_done;

  // RW: the M2 of the R2 cycle may have written the entry or the context after they were registered.
  // Its writes always change the hold, the lock or ended, and the match loop flags them in m2_wrote.
  logic        stale;
  flow_state_t old_state;

  assign stale = m2_wrote;

  // the update: refresh and state event, or round again as a whole
  logic refresh, rst_due, apply_due, event_hold, rst_apply, state_apply;
  logic update_round, write_state, is_job;

  assign is_job       = rw_kind == IN_JOB;
  assign rst_due      = rw_change.change && rw_change.remove && rw_end_good;
  assign apply_due    = rw_change.change && !rw_change.remove && rw_end_good;
  assign refresh      = answer_free && !stale;
  assign event_hold   = refresh && rw_change.change && rw_hold_free;
  assign rst_apply    = refresh && rst_due;
  assign state_apply  = refresh && apply_due;
  assign update_round = answer && (rw_locked || stale || (rw_change.change && rw_hold_round));
  assign write_state  = refresh && !rst_due;

  // word 3 as written back
  flow_state_t new_state, replace_state, written_state;
  logic [35:0] new_word_3, replace_word_3;

  assign old_state = flow_state_t'(rw_word_3[35:10]);

  always_comb begin
    new_state = old_state;
    new_state.last_seen = now;
    if (state_apply) new_state.tcp_state = rw_change.next_state;
    new_word_3 = {new_state, rw_word_3[9:0]};

    replace_state           = maint_entry.state;
    replace_state.tcp_state = ST_NEW;
    replace_state.last_seen = now;
    replace_word_3          = {replace_state, rw_word_3[9:0]};

    // the table's copy, with each field selected by its own late term
    written_state           = replace_same ? replace_state : old_state;
    written_state.last_seen = replace_same || write_state ? now : old_state.last_seen;
    if (state_apply) written_state.tcp_state = rw_change.next_state;
  end

  // in-flight entry and key writes
  always_comb begin
    flight_rw        = '0;
    flight_rw.entry  = rw_flight;
    flight_rw.lock   = FL_NONE;
    flight_rw.word_3 = {written_state, rw_word_3[9:0]};

    if (rw_is_record) begin
      flight_rw.image_write  = 1'b1;
      flight_rw.word_3_write = 1'b1;
    end
    if (rw_kind == IN_LOOKUP || age_live || replace_differs) flight_rw.lock_write = 1'b1;
    if (rst_apply || age_expired) begin
      flight_rw.lock_write = 1'b1;
      flight_rw.lock       = FL_DELETE;
    end
    if (replace_same) begin
      flight_rw.lock_write = 1'b1;
      flight_rw.lock       = FL_INSERT;
      flight_rw.writes_up  = 1'b1;
    end
    if (close_done) flight_rw.lock_write = 1'b1;
    if (write_state) begin
      flight_rw.word_3_write = 1'b1;
      flight_rw.writes_up    = 1'b1;
    end
    if (event_hold) begin
      flight_rw.hold_write      = 1'b1;
      flight_rw.hold            = 1'b1;
      flight_rw.hold_lane       = rw_fields.lane;
      flight_rw.hold_tag        = rw_fields.tag;
      flight_rw.hold_epoch      = rw_fields.epoch;
      flight_rw.hold_next_state = rw_change.next_state;
      flight_rw.hold_remove     = rw_change.remove;
    end
    flight_rw.users_down = is_job || rw_kind == IN_EXPORT;
    if (move_copy) begin
      flight_rw.destination_write     = 1'b1;
      flight_rw.destination           = maint_entry.flight_2;
      flight_rw.destination_writes_up = 1'b1;
    end
  end

  assign flight_rw_valid        = (rw_valid && rw_kind != IN_CLOSE) || close_done;
  assign flight_key_write_valid = rw_valid && rw_is_record;
  assign flight_key_write.entry = rw_flight;
  assign flight_key_write.key   = rw_key;

  // context, places and handover count
  logic                 go_round;
  replay_kind_t         round_kind;

  assign go_round   = differs || own_round || order_round || update_round || rst_apply;
  assign round_kind = replay_kind_t'(rst_apply ? REPLAY_DELETE : (rw_answered || verdict) && !own_round && !order_round
                                   ? REPLAY_UPDATE : REPLAY_LOOKUP);

  assign context_rw_valid          = lookup;
  assign context_rw.context_number = rw_context;
  assign context_rw.stage          = go_round ? CS_ROUND : CS_FREE;
  assign context_rw.exclude        = differs;
  assign context_rw.candidate      = rw_candidate;
  assign context_rw.answered       = rw_answered || verdict;

  logic [2:0] verdict_code;

  assign verdict_code                = old_state.permit ? V_FWD_HIT : V_DROP_DENY;
  assign place_write_valid           = verdict;
  assign place_write_place           = rw_fields.place;
  assign place_verdict.lane          = rw_fields.lane;
  assign place_verdict.verdict.tag   = rw_fields.tag;
  assign place_verdict.verdict.epoch = rw_fields.epoch;
  assign place_verdict.verdict.code  = verdict_code;

  always_comb begin
    place_release = '0;
    place_decided = '0;
    if (miss_replace || drop_unanswered) place_release[rw_fields.lane] = 2'b01 << rw_fields.place;
    if (verdict || miss_replace || handover || drop_unanswered)
      place_decided[rw_fields.lane] = 2'b01 << rw_fields.place;
  end

  assign handover_raise_valid = handover;
  assign handover_raise_entry = rw_flight_release;

  // pushes of R0+4

  logic           export_pending;
  export_t        export_record;
  logic           hit_seen, false_positive_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_push         <= 1'b0;
      event_push         <= 1'b0;
      replay_push        <= 1'b0;
      maint_commit_valid <= 1'b0;
      unest_delta        <= '0;
      export_pending     <= 1'b0;
      order_valid        <= 1'b0;
      hit_seen           <= 1'b0;
      false_positive_seen <= 1'b0;
    end else if (clear) begin
      write_push         <= 1'b0;
      event_push         <= 1'b0;
      replay_push        <= 1'b0;
      maint_commit_valid <= 1'b0;
      unest_delta        <= '0;
      export_pending     <= 1'b0;
      order_valid        <= 1'b0;
      hit_seen           <= 1'b0;
      false_positive_seen <= 1'b0;
    end else begin
      write_push         <= write_state || replace_same || move_copy;
      event_push         <= miss_replace || handover || replace_same || close_done;
      replay_push        <= go_round;
      maint_commit_valid <= age_expired || age_live || move_copy || replace_same || replace_differs;
      export_pending     <= age_expired || export_job || rst_apply;
      order_valid        <= verdict || miss_replace || handover || replace_same;
      hit_seen           <= hit_row;
      false_positive_seen <= differs;

      // the count changes are gathered in flag vectors, because Icarus cannot write a member of an
      // array element chosen by a signal
      begin
        logic [PORTS-1:0] unest_up, unest_down;
        unest_up   = '0;
        unest_down = '0;
        if (state_apply && unestablished(old_state) && rw_change.next_state != ST_NEW)
          unest_down[{rw_key.pair, old_state.opener}] = 1'b1;
        if (replace_same) begin
          if (unestablished(old_state)) unest_down[{rw_key.pair, old_state.opener}] = 1'b1;
          unest_up[{rw_key.pair, maint_entry.state.opener}] = 1'b1;
        end
        for (int q = 0; q < PORTS; q++) unest_delta[q] <= {unest_up[q], unest_down[q]};
      end
    end
  end

  // Only the fields that RW decides are registered for R0+4. The others are read from the RW registers,
  // which hold until the end of R0+4 because an input is taken only in every other cycle.
  logic [3:0]           write_words;
  logic [SLOT_W-1:0]    write_slot;
  logic [35:0]          write_word_3;
  event_kind_t          event_kind;
  logic                 event_replace;
  logic [PENDING_W-1:0] event_pending;
  logic [GEN_W-1:0]     event_generation;
  logic [RELEASE_W-1:0] event_release;
  logic                 export_aged;
  order_t               order_decided;

  always_ff @(posedge clk) begin
    write_words  <= move_copy ? 4'b1111 : 4'b1000;
    write_slot   <= move_copy ? {maint_entry.bucket_2, maint_entry.position_2} : rw_slot;
    write_word_3 <= replace_same ? replace_word_3 : move_copy ? rw_word_3 : new_word_3;
    write_entry  <= move_copy ? maint_entry.flight_2 : rw_flight;

    replay.kind           <= round_kind;
    replay.context_number <= rw_context;

    maint_commit.code     <= maint_commit_code_t'(age_expired || move_copy ? MC_COMMIT : replace_differs ? MC_RETRY : MC_DONE);
    maint_commit.excluded <= replace_differs ? 8'(1) << rw_candidate : '0;

    event_kind       <= EV_CLOSED;
    event_replace    <= 1'b0;
    event_pending    <= rw_pending;
    event_generation <= rw_generation;
    event_release    <= rw_flight_release;
    if (miss_replace) begin
      event_kind    <= EV_MISS;
      event_replace <= 1'b1;
    end else if (handover) begin
      event_kind <= EV_HANDOVER;
    end else if (replace_same) begin
      event_kind       <= EV_VISIBLE;
      event_replace    <= 1'b1;
      event_pending    <= maint_entry.pending;
      event_generation <= maint_entry.generation;
      event_release    <= maint_entry.release_entry;
    end else begin
      event_release <= rw_release;
    end

    export_aged <= age_expired;

    order_decided            <= '0;
    order_decided.kind       <= order_kind_t'(replace_same ? ORDER_VISIBLE : ORDER_LOOKUP);
    order_decided.record_path <= 1'b1;
    order_decided.miss       <= miss_replace;
    order_decided.replace    <= miss_replace || replace_same;
    order_decided.handover   <= handover;
    order_decided.code       <= verdict ? verdict_code : 3'd0;
    order_decided.pending    <= replace_same ? maint_entry.pending : rw_pending;
    order_decided.generation <= replace_same ? maint_entry.generation : rw_generation;
  end

  always_comb begin
    write_cmd       = '0;
    write_cmd.write = 1'b1;
    write_cmd.words = write_words;
    write_cmd.slot  = write_slot;
    write_cmd.data  = {write_word_3, rw_key[107:0]};

    event_entry               = '0;
    event_entry.kind          = event_kind;
    event_entry.replace       = event_replace;
    event_entry.lane          = rw_fields.lane;
    event_entry.tag           = rw_fields.tag;
    event_entry.epoch         = rw_fields.epoch;
    event_entry.place         = rw_fields.place;
    event_entry.side          = rw_fields.side;
    event_entry.tcp_flags     = rw_fields.tcp_flags;
    event_entry.icmp_type     = rw_fields.icmp_type;
    event_entry.key           = rw_key;
    event_entry.bucket_1      = rw_hash.bucket_1;
    event_entry.bucket_2      = rw_hash.bucket_2;
    event_entry.fp            = rw_hash.fp;
    event_entry.slot          = rw_slot;
    event_entry.flight        = rw_flight;
    event_entry.pending       = event_pending;
    event_entry.generation    = event_generation;
    event_entry.release_entry = event_release;

    export_record.reason = export_aged ? EXP_AGED : EXP_RST;
    export_record.record = {rw_word_3[35:10], rw_key};

    order       = order_decided;
    order.lane  = rw_fields.lane;
    order.tag   = rw_fields.tag;
    order.epoch = rw_fields.epoch;
    order.slot  = rw_slot;
  end

  // the export FIFO is never waited for, a full one loses the record
  assign export_valid = export_pending && !export_full;
  assign export_data  = export_record;

  always_comb begin
    events                = '0;
    events.hit            = hit_seen;
    events.false_positive = false_positive_seen;
    events.export_lost    = export_pending && export_full;
  end

  // queues

  // both room results are formed before the take is known, which keeps the take rule off the adder
  logic room_after_take, room_without_take;

  assign room_after_take   = job_used + 5'(job_push) <= 5'(JOBS - PIPE_PUSHES + 1);
  assign room_without_take = job_used + 5'(job_push) <= 5'(JOBS - PIPE_PUSHES);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      job_head     <= '0;
      job_tail     <= '0;
      job_valid    <= 1'b0;
      close_head   <= '0;
      close_tail   <= '0;
      compare_room <= 1'b0;
    end else if (clear) begin
      job_head     <= '0;
      job_tail     <= '0;
      job_valid    <= 1'b0;
      close_head   <= '0;
      close_tail   <= '0;
      compare_room <= 1'b1;
    end else begin
      if (job_push)   job_tail   <= job_tail + 1'b1;
      if (take_job)   job_head   <= job_second;
      if (job_push)      job_valid <= 1'b1;
      else if (take_job) job_valid <= job_used != 5'd1;
      if (close_push) close_tail <= close_tail + 1'b1;
      if (take_close) close_head <= close_head + 1'b1;
      compare_room <= take_job ? room_after_take : room_without_take;
    end
  end

  // the head job is kept in a register, loaded by a push into an empty queue or from the RAM at a take
  always_ff @(posedge clk) begin
    if (take_job)                    job_first <= job_queue[job_second[3:0]];
    else if (job_push && !job_valid) job_first <= job;
  end

  always_ff @(posedge clk) begin
    if (job_push)   job_queue[job_tail[3:0]]     <= job;
    if (close_push) close_queue[close_tail[1:0]] <= close_job;
  end

  assign idle = !r1_valid && !r2_valid && !rw_valid && !write_push && !event_push && !replay_push
             && !maint_commit_valid && !export_pending;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!job_push || job_used != 5'(JOBS)) else $error("compare queue overflow");
      assert (!close_push || close_tail - close_head != 3'(CLOSES)) else $error("close queue overflow");
      assert (!job_push || odd_cycle) else $error("compare job pushed in an even cycle");
      assert (!close_push || !odd_cycle) else $error("close job pushed in an odd cycle");
      assert (!rw_valid || odd_cycle) else $error("RW in an even cycle");
      assert (!take_record || tag.kind != READ_MOVE || maint_entry.kind == MAINT_MOVE)
        else $error("move record without a move in the maintenance register");
    end
  end
`endif

endmodule
