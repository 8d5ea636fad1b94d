module match_loop
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 running,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 odd_cycle,
  input  logic      [PORTS-1:0][EPOCH_W-1:0]   lane_epoch,
  input  logic                 [TIME_W-1:0]    now,

  // M1
  input  logic                                 match_valid,
  input  pipe_op_t                             match_op,
  input  logic                 [4*FP_W-1:0]    match_image_1,
  input  logic                 [4*FP_W-1:0]    match_image_2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  maintenance_entry_t                   maint_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // contexts
  output logic                                 context_free,
  output logic                 [CONTEXT_W-1:0] context_next,
  input  logic                                 context_take,
  input  logic                 [CONTEXT_W-1:0] context_take_number,
  input  logic                 [CONTEXT_W-1:0] replay_context,
  output context_hash_t                        replay_hash,
  output logic                                 flight_room,
  output logic                                 flights_over_half,

  // port B, M3 and g+11
  output logic                                 filter_write_valid,
  output logic                 [BUCKET_W-1:0]  filter_write_bucket,
  output logic                 [1:0]           filter_write_position,
  output logic                 [FP_W-1:0]      filter_write_fp,

  // M3 pushes
  output logic                                 read_push,
  output sram_cmd_t                            read_cmd,
  output pipe_read_tag_t                       read_tag,
  input  logic                 [TAG_MARK_W-1:0] tag_write_pointer,
  output logic                                 write_push,
  output sram_cmd_t                            write_cmd,
  output logic                 [FLIGHT_INDEX_W-1:0] write_entry,
  output logic                                 job_push,
  output compare_job_t                         job,
  output logic                                 event_push,
  output event_entry_t                         event_entry,
  output logic                                 replay_push,
  output replay_entry_t                        replay,
  output logic                                 maint_result_valid,
  output maint_result_t                        maint_result,
  output logic                 [PORTS-1:0][1:0] place_decided,
  output logic                 [PORTS-1:0][1:0] place_release,
  output count_delta_t         [PORTS-1:0]     unest_delta,

  // record path
  input  logic                                 flight_rw_valid,
  input  flight_rw_t                           flight_rw,
  input  logic                                 flight_key_write_valid,
  input  flight_key_write_t                    flight_key_write,
  input  logic                                 context_rw_valid,
  input  context_rw_t                          context_rw,
  input  logic                 [PORTS-1:0][1:0] place_decided_record,
  input  logic                 [FLIGHT_INDEX_W-1:0] flight_read_entry,
  output flight_entry_t                        flight_read,
  input  logic                 [CONTEXT_W-1:0] context_status_entry,
  output context_status_t                      context_status,
  output context_hash_t                        context_hash,
  output logic                                 m2_wrote,
  input  logic                 [FLIGHT_INDEX_W-1:0] key_read_entry,
  output flow_key_t                            key_read_data,
  input  logic                                 write_moved_valid,
  input  logic                 [FLIGHT_INDEX_W-1:0] write_moved_entry,

  output logic                 [16:0]          flows_in_use,
  output engine_events_t                       events,
  output logic                                 order_valid,
  output order_t                               order,
  output logic                                 idle
);

  localparam int FLIGHTS  = 1 << FLIGHT_INDEX_W;
  localparam int CONTEXTS = 1 << CONTEXT_W;
  localparam int FW       = FLIGHT_INDEX_W;
  localparam int CW       = CONTEXT_W;

  // in-flight table

  logic [FLIGHTS-1:0]                 fl_valid;
  logic [FLIGHTS-1:0][BUCKET_W-1:0]   fl_bucket;
  logic [FLIGHTS-1:0][3:0]            fl_position;
  flight_lock_t [FLIGHTS-1:0]         fl_lock;
  logic [FLIGHTS-1:0]                 fl_image_known;
  logic [FLIGHTS-1:0]                 fl_moved;
  logic [FLIGHTS-1:0][1:0]            fl_writes;
  logic [FLIGHTS-1:0][4:0]            fl_users;
  logic [FLIGHTS-1:0]                 fl_hold;
  logic [FLIGHTS-1:0][LANE_W-1:0]     fl_hold_lane;
  logic [FLIGHTS-1:0][TAG_W-1:0]      fl_hold_tag;
  logic [FLIGHTS-1:0][EPOCH_W-1:0]    fl_hold_epoch;

  // Fields that are read at one entry at a time live in distributed RAM, one copy per read address,
  // and the slot and holder frame also in the flip-flops that M1 searches. Every RAM takes one write
  // a cycle: M2's in even cycles, RW's in odd ones, and a move's destination one cycle late.
  typedef struct packed {
    logic [PENDING_W-1:0] pending;
    logic [GEN_W-1:0]     generation;
    logic [RELEASE_W-1:0] release_entry;
  } flight_owner_t;

  typedef struct packed {
    logic [LANE_W-1:0]  lane;
    logic [TAG_W-1:0]   tag;
    logic [EPOCH_W-1:0] epoch;
  } flight_holder_t;

  typedef struct packed {
    logic [2:0] next_state;
    logic       remove;
  } flight_change_t;

  (* ram_style = "distributed" *) logic [SLOT_W-1:0] flight_slot [FLIGHTS];
  (* ram_style = "distributed" *) logic [SLOT_W-1:0] flight_slot_rw [FLIGHTS];
  (* ram_style = "distributed" *) logic [1:0]        flight_pair [FLIGHTS];
  (* ram_style = "distributed" *) logic [1:0]        flight_pair_rw [FLIGHTS];
  (* ram_style = "distributed" *) flight_owner_t     flight_owner [FLIGHTS];
  (* ram_style = "distributed" *) logic [35:0]       flight_word_3 [FLIGHTS];
  (* ram_style = "distributed" *) flight_holder_t    flight_holder [FLIGHTS];
  (* ram_style = "distributed" *) flight_change_t    flight_change [FLIGHTS];

  // R0 never reads an entry whose key is written in the same cycle, so no bypass is built
  (* ram_style = "block", no_rw_check *) flow_key_t flight_key [FLIGHTS];

  // contexts

  context_stage_t [CONTEXTS-1:0]      ctx_stage;
  logic [CONTEXTS-1:0][LANE_W-1:0]    ctx_lane;
  logic [CONTEXTS-1:0][TAG_W-1:0]     ctx_tag;
  logic [CONTEXTS-1:0][EPOCH_W-1:0]   ctx_epoch;
  logic [CONTEXTS-1:0]                ctx_ended, ctx_good, ctx_answered, ctx_dead, ctx_target_valid;
  logic [CONTEXTS-1:0][7:0]           ctx_excluded;
  logic [CONTEXTS-1:0][CANDIDATE_W-1:0] ctx_target;
  logic [CONTEXTS-1:0][BUCKET_W-1:0]  ctx_bucket_1, ctx_bucket_2;

  // the replay head reads its hash from a copy in distributed RAM, which saves a 40-bit 32:1 mux
  (* ram_style = "distributed" *) context_hash_t ctx_hash [CONTEXTS];

  // the candidate and entry of a context's last read or compare job, read by its commit at one index
  typedef struct packed {
    logic [CANDIDATE_W-1:0] candidate;
    logic [FW-1:0]          flight;
  } context_job_t;

  (* ram_style = "distributed" *) context_job_t ctx_job [CONTEXTS];

  // lane order: which places hold an undecided lookup, and which of two is the older
  logic [PORTS-1:0][1:0]              lane_undecided;
  logic [PORTS-1:0]                   lane_older;

  // context allocation and replay head

  // The free contexts are registered without the one taken in the cycle, then their lowest and
  // highest, and the output takes the highest when the front takes the lowest in that cycle or the
  // one before. A context becomes busy only by a take, and the front takes at most one in two
  // cycles, so two free ones cover every take; a context freed meanwhile is offered a few cycles
  // later.
  logic [CONTEXTS-1:0] contexts_idle;
  logic [CW-1:0]       context_lowest, context_highest, context_last;
  logic                contexts_free, contexts_two, context_take_last;

  always_ff @(posedge clk)
    for (int c = 0; c < CONTEXTS; c++)
      contexts_idle[c] <= ctx_stage[c] == CS_FREE && !(context_take && context_take_number == CW'(c));

  always_ff @(posedge clk) begin
    logic [CONTEXTS-1:0] free, lowest, highest;
    free = contexts_idle;
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [CONTEXTS-1:0] below, above;
      below      = (CONTEXTS'(1) << c) - CONTEXTS'(1);
      above      = ~((CONTEXTS'(2) << c) - CONTEXTS'(1));
      lowest[c]  = free[c] && (free & below) == '0;
      highest[c] = free[c] && (free & above) == '0;
    end
    context_lowest  <= encode_context(lowest);
    context_highest <= encode_context(highest);
    contexts_free   <= free != '0;
    contexts_two    <= (free & ~lowest) != '0;
  end

  always_ff @(posedge clk) begin
    context_take_last <= context_take && !rst;
    context_last      <= context_take_number;
    if ((context_take && context_take_number == context_lowest) ||
        (context_take_last && context_last == context_lowest)) begin
      context_next <= context_highest;
      context_free <= contexts_two;
    end else begin
      context_next <= context_lowest;
      context_free <= contexts_free;
    end
  end

  // M2's stage, candidate, entry and target writes of its context are applied in the odd cycle
  // after, as the table's are. No operation of that context is in M1 then, and context_status
  // takes the stage from the late register.
  logic                   late_stage_write, late_wait;
  logic [CW-1:0]          late_context;
  context_stage_t         late_stage;
  logic [CANDIDATE_W-1:0] late_candidate;
  logic [FW-1:0]          late_flight;

  assign replay_hash  = ctx_hash[replay_context];
  assign context_hash = ctx_hash[context_status_entry];

  always_comb begin
    context_status.stage    = context_stage_t'(late_stage_write && late_context == context_status_entry
                                               ? late_stage : ctx_stage[context_status_entry]);
    context_status.ended    = ctx_ended[context_status_entry];
    context_status.good     = ctx_good[context_status_entry];
    context_status.answered = ctx_answered[context_status_entry];
    context_status.dead     = ctx_dead[context_status_entry];
  end

  // M2's counter and hold writes of entries already in the table are registered and applied in
  // the odd cycle after, so that the decision drives a few registers rather than every entry. M1
  // and flight_read in that cycle see a hold that is about to be released as released.
  logic               late_users, late_writes;
  logic [FW-1:0]      late_users_entry, late_hold_entry;
  logic [FLIGHTS-1:0] late_hold_clear, held;

  always_comb
    for (int e = 0; e < FLIGHTS; e++) held[e] = fl_hold[e] && !late_hold_clear[e];

  // An entry that M2 takes becomes valid at the end of the odd cycle after, from registered
  // terms, and M1, the free search and flight_read in that cycle count it through in_use.
  logic               late_take_entry, late_take_move;
  logic [FLIGHTS-1:0] late_free_first, late_free_second, late_allocate, in_use;
  logic [SLOT_W-1:0]  late_take_slot;
  logic [FW-1:0]      late_new_flight;

  always_comb
    for (int e = 0; e < FLIGHTS; e++) begin
      late_allocate[e] = (late_take_entry && late_free_first[e]) || (late_take_move && late_free_second[e]);
      in_use[e]        = fl_valid[e] || late_allocate[e];
    end

  // word 3 of a move's destination waits in a register for an even cycle without an M2 write,
  // and every read of word 3 takes it from there until it is written
  logic          late_word_3_valid;
  logic [FW-1:0] late_word_3_entry;
  logic [35:0]   late_word_3;

  function automatic logic [35:0] read_word_3(logic [FW-1:0] entry);
    return late_word_3_valid && late_word_3_entry == entry ? late_word_3 : flight_word_3[entry];
  endfunction

  // entry read for R2 and the key RAM read of R0

  always_comb begin
    flight_holder_t holder;
    flight_change_t change;
    flight_owner_t  owner;
    holder = flight_holder[flight_read_entry];
    change = flight_change[flight_read_entry];
    owner  = flight_owner[flight_read_entry];
    flight_read.valid           = in_use[flight_read_entry];
    flight_read.slot            = flight_slot[flight_read_entry];
    flight_read.lock            = flight_lock_t'(fl_lock[flight_read_entry]);
    flight_read.image_known     = fl_image_known[flight_read_entry];
    flight_read.moved           = fl_moved[flight_read_entry];
    flight_read.key_entry       = flight_read_entry;
    flight_read.word_3          = read_word_3(flight_read_entry);
    flight_read.writes          = fl_writes[flight_read_entry] +
                                  2'(late_writes && late_hold_entry == flight_read_entry);
    flight_read.users           = fl_users[flight_read_entry] +
                                  5'(late_users && late_users_entry == flight_read_entry);
    flight_read.hold            = held[flight_read_entry];
    flight_read.hold_lane       = holder.lane;
    flight_read.hold_tag        = holder.tag;
    flight_read.hold_epoch      = holder.epoch;
    flight_read.hold_next_state = change.next_state;
    flight_read.hold_remove     = change.remove;
    flight_read.pending         = owner.pending;
    flight_read.generation      = owner.generation;
    flight_read.release_entry   = owner.release_entry;
  end

  always_ff @(posedge clk) key_read_data <= flight_key[key_read_entry];

  // free entries and room

  logic [FLIGHTS-1:0] free_first, free_second;
  logic               free_two;
  logic [FW:0]        flights_used;

  // the lowest and the highest free entry, each a prefix AND; they differ whenever two are free,
  // which the grant rule keeps
  always_comb begin
    for (int e = 0; e < FLIGHTS; e++) begin
      logic [FLIGHTS-1:0] below, above;
      below          = (FLIGHTS'(1) << e) - FLIGHTS'(1);
      above          = ~((FLIGHTS'(2) << e) - FLIGHTS'(1));
      free_first[e]  = !in_use[e] && (in_use & below) == below;
      free_second[e] = !in_use[e] && (in_use & above) == above;
    end
    free_two = free_first != free_second && free_second != '0;
  end

  // The entries in use are counted in two registered steps. The count is exact in even cycles,
  // when the front takes flight_room, because entries become valid only at the end of odd cycles
  // and leave only at the end of even ones. flights_over_half may lag by a cycle.
  logic [3:0][3:0] flights_part;

  always_ff @(posedge clk)
    for (int g = 0; g < 4; g++) begin
      logic [3:0] count;
      count = '0;
      for (int e = 8 * g; e < 8 * g + 8; e++) count += 4'(in_use[e]);
      flights_part[g] <= count;
    end

  always_comb begin
    flights_used = '0;
    for (int g = 0; g < 4; g++) flights_used += (FW + 1)'(flights_part[g]);
  end

  always_ff @(posedge clk) begin
    flight_room       <= flights_used <= (FW + 1)'(FLIGHTS - PIPE_PUSHES - 1);
    flights_over_half <= flights_used > (FW + 1)'(FLIGHTS / 2);
  end

  // each index bit an OR of the entries that have it
  function automatic logic [FW-1:0] encode_flight(logic [FLIGHTS-1:0] onehot);
    logic [FW-1:0] index;
    for (int b = 0; b < FW; b++) begin
      logic [FLIGHTS-1:0] have;
      for (int e = 0; e < FLIGHTS; e++) have[e] = ((e >> b) & 1) != 0;
      index[b] = (onehot & have) != '0;
    end
    return index;
  endfunction

  function automatic logic [CW-1:0] encode_context(logic [CONTEXTS-1:0] onehot);
    logic [CW-1:0] index;
    index = '0;
    for (int c = 0; c < CONTEXTS; c++) if (onehot[c]) index |= CW'(c);
    return index;
  endfunction

  // port B writes of the operation in M3, registered at the end of its M2

  logic                m3_write_valid;
  logic [BUCKET_W-1:0] m3_write_bucket;
  logic [1:0]          m3_write_position;
  logic [FP_W-1:0]     m3_write_fp;
  logic                m3_second_valid;
  logic [BUCKET_W-1:0] m3_second_bucket;
  logic [1:0]          m3_second_position;
  logic                port_b_valid, port_b_delete, port_b_source;
  logic [BUCKET_W-1:0] port_b_bucket;
  logic [1:0]          port_b_position;
  logic [FP_W-1:0]     port_b_fp;
  logic [SLOT_W-1:0]   port_b_destination;

  // port B is driven from one register, the first write in M3 and the second in the cycle after
  assign filter_write_valid    = port_b_valid;
  assign filter_write_bucket   = port_b_bucket;
  assign filter_write_position = port_b_position;
  assign filter_write_fp       = port_b_fp;

  // M1: candidates, write merge, exclusions

  pipe_op_t op;
  assign op = match_op;

  logic [7:0]                     m1_usable, m1_clear, m1_busy, m1_written;
  logic [FLIGHTS-1:0]             m1_in_1, m1_in_2;
  logic [7:0][FLIGHTS-1:0]        m1_hit;
  logic [7:0][FW-1:0]             m1_flight;
  logic [7:0]                     m1_own_hold;
  logic [FLIGHTS-1:0]             m1_own_held;
  logic [7:0]                     m1_excluded;

  // the image compares run beside the compares of the two writes, and the youngest write selects;
  // the second write is always a clear, and fp is never zero
  always_comb begin
    logic first_equal, first_clear;
    // a maintenance operation carries no context, so only lookups and the replace see exclusions
    m1_excluded = op.kind == PO_REPLACE ? maint_entry.excluded :
                  op.kind == PO_LOOKUP || op.kind == PO_UPDATE ? ctx_excluded[op.context_number] : '0;
    first_equal = m3_write_fp == op.fp;
    first_clear = m3_write_fp == '0;
    for (int k = 0; k < 8; k++) begin
      logic [BUCKET_W-1:0] bucket;
      logic [FP_W-1:0]     fingerprint;
      logic                first_hit, second_hit;
      bucket      = k < 4 ? op.bucket_1 : op.bucket_2;
      fingerprint = k < 4 ? match_image_1[FP_W*k +: FP_W] : match_image_2[FP_W*(k-4) +: FP_W];
      first_hit   = m3_write_valid && m3_write_bucket == bucket && m3_write_position == 2'(k);
      second_hit  = m3_second_valid && m3_second_bucket == bucket && m3_second_position == 2'(k);
      m1_written[k] = first_hit || second_hit;
      m1_clear[k]   = second_hit || (first_hit ? first_clear : fingerprint == '0);
      m1_usable[k]  = !second_hit && (first_hit ? first_equal : fingerprint == op.fp) &&
                      !(m1_excluded[k] && !m1_written[k]);
    end
  end

  // M1: in-flight search by bucket, one entry at most per slot. The entry that the M2 before took
  // gets its slot flip-flops only at the end of this cycle, so it is found here from the registered
  // slot. A move's destination gets them in the cycle after, and no operation can need it before,
  // because only a maintenance operation would, and the move holds the maintenance register.

  logic       pending_in_1, pending_in_2;
  logic [7:0] pending_hit;

  (* keep *) logic [6:0] pending_pairs_1, pending_pairs_2;

  always_comb
    for (int j = 0; j < 7; j++) begin
      pending_pairs_1[j] = late_take_slot[2 + 2*j +: 2] == op.bucket_1[2*j +: 2];
      pending_pairs_2[j] = late_take_slot[2 + 2*j +: 2] == op.bucket_2[2*j +: 2];
    end

  always_comb begin
    pending_in_1 = late_take_entry && pending_pairs_1 == '1;
    pending_in_2 = late_take_entry && pending_pairs_2 == '1;
    for (int k = 0; k < 8; k++)
      pending_hit[k] = (k < 4 ? pending_in_1 : pending_in_2) && late_take_slot[1:0] == 2'(k);
  end

  // The holder compares are kept in parts too, and the lane alone as well, because two more
  // searches use it. The end status search takes the whole frame in pairs, so that its match is
  // three LUTs deep.
  (* keep *) logic [FLIGHTS-1:0]      m1_lane_equal, m1_hold_match;
  (* keep *) logic [FLIGHTS-1:0][5:0] m1_frame_pairs;

  always_comb
    for (int e = 0; e < FLIGHTS; e++) begin
      logic [11:0] holder, frame;
      holder           = {fl_hold_lane[e], fl_hold_tag[e], fl_hold_epoch[e]};
      frame            = {op.lane, op.request.tag, op.request.epoch};
      m1_lane_equal[e] = fl_hold_lane[e] == op.lane;
      for (int j = 0; j < 6; j++) m1_frame_pairs[e][j] = holder[2*j +: 2] == frame[2*j +: 2];
    end

  // Each bucket compare is built from kept two-bit compares and two kept halves. Without them
  // synthesis maps the compares as chains of up to five LUTs, and this search is the unit's longest
  // path.
  (* keep *) logic [FLIGHTS-1:0][6:0] m1_pairs_1, m1_pairs_2;
  (* keep *) logic [FLIGHTS-1:0][1:0] m1_halves_1, m1_halves_2;

  always_comb
    for (int e = 0; e < FLIGHTS; e++) begin
      for (int j = 0; j < 7; j++) begin
        m1_pairs_1[e][j] = fl_bucket[e][2*j +: 2] == op.bucket_1[2*j +: 2];
        m1_pairs_2[e][j] = fl_bucket[e][2*j +: 2] == op.bucket_2[2*j +: 2];
      end
      m1_halves_1[e] = {fl_valid[e] && m1_pairs_1[e][6:4] == 3'b111, m1_pairs_1[e][3:0] == 4'b1111};
      m1_halves_2[e] = {fl_valid[e] && m1_pairs_2[e][6:4] == 3'b111, m1_pairs_2[e][3:0] == 4'b1111};
    end

  always_comb begin
    for (int e = 0; e < FLIGHTS; e++) begin
      m1_in_1[e] = m1_halves_1[e] == 2'b11;
      m1_in_2[e] = m1_halves_2[e] == 2'b11;
    end
    for (int e = 0; e < FLIGHTS; e++) m1_own_held[e] = held[e] && m1_lane_equal[e];
    for (int k = 0; k < 8; k++) begin
      logic [FLIGHTS-1:0] hits;
      for (int e = 0; e < FLIGHTS; e++) begin
        logic [3:0] position;
        position = fl_position[e];
        hits[e]  = (k < 4 ? m1_in_1[e] : m1_in_2[e]) && position[k % 4];
      end
      m1_hit[k]      = hits;
      m1_busy[k]     = pending_hit[k] || m1_hit[k] != '0;
      m1_flight[k]   = (pending_hit[k] ? late_new_flight : '0) | encode_flight(m1_hit[k]);
      m1_own_hold[k] = (m1_hit[k] & m1_own_held) != '0;
    end
  end

  // M1: end status searches, epoch holds and the named mask

  logic [FLIGHTS-1:0]  m1_epoch_holds, m1_named;
  logic                m1_hold_any;
  logic [FW-1:0]       m1_hold_flight;
  logic [CONTEXTS-1:0] m1_frame_match;

  always_comb begin
    for (int e = 0; e < FLIGHTS; e++) begin
      m1_hold_match[e]  = fl_valid[e] && held[e] && m1_frame_pairs[e] == '1;
      m1_epoch_holds[e] = fl_valid[e] && held[e] && m1_lane_equal[e] && fl_hold_epoch[e] != lane_epoch[op.lane];
      m1_named[e]       = m1_in_1[e] || m1_in_2[e] || m1_hold_match[e] || m1_epoch_holds[e];
    end
    m1_hold_any        = m1_hold_match != '0;
    m1_hold_flight     = encode_flight(m1_hold_match);
    for (int c = 0; c < CONTEXTS; c++)
      m1_frame_match[c] = ctx_stage[c] != CS_FREE && ctx_lane[c] == op.lane && ctx_tag[c] == op.request.tag &&
                          ctx_epoch[c] == op.request.epoch;
  end

  // M1: first usable candidate, and the lane order. RW may decide the older lookup in this cycle,
  // which M1 does not see; the newer one then goes round once more, which is safe.

  logic [7:0] m1_first;
  logic       m1_older_undecided;
  logic [3:0] m1_source, m1_destination;

  // the maintenance register holds still while its operation is in flight, so its positions are
  // compared with the entries' slots directly rather than selecting among the candidates
  logic m1_source_busy, m1_destination_busy;

  assign m1_source      = 4'b0001 << maint_entry.position;
  assign m1_destination = 4'b0001 << maint_entry.position_2;

  always_comb begin
    m1_source_busy      = pending_in_1 && late_take_slot[1:0] == maint_entry.position;
    m1_destination_busy = pending_in_2 && late_take_slot[1:0] == maint_entry.position_2;
    for (int e = 0; e < FLIGHTS; e++) begin
      m1_source_busy      |= m1_in_1[e] && (fl_position[e] & m1_source) != '0;
      m1_destination_busy |= m1_in_2[e] && (fl_position[e] & m1_destination) != '0;
    end
  end

  always_comb begin
    logic [7:0] earlier;
    logic [1:0] lane_places;
    earlier     = '0;
    lane_places = lane_undecided[op.lane];
    for (int k = 0; k < 8; k++) begin
      m1_first[k] = m1_usable[k] && earlier == '0;
      earlier[k]  = m1_usable[k];
    end
    m1_older_undecided = lane_places[!op.place] && lane_older[op.lane] == !op.place;
  end

  // M1: a lane lookup goes round behind the lane's older RST while that RST is undecided (rst_wait,
  // by place) or, for a lookup of the RST's bucket_1 and fp, while its delete is not yet applied or
  // dropped (rst_open). rst_behind spares the lookup that was already older than a decided RST,
  // whose delete waits for it.

  logic [PORTS-1:0][1:0]       rst_wait;
  logic [PORTS-1:0]            rst_open, rst_decided, rst_behind, rst_place, rst_waiting, rst_check;
  logic [PORTS-1:0][TAG_W-1:0] rst_tag;
  logic [PORTS-1:0][CW-1:0]    rst_context;
  logic                        rst_left;
  logic                        m1_rst_block, m1_rst_end;

  // bucket_1 and fp of each lane's RST, read at the lane of M1's operation
  (* ram_style = "distributed" *) logic [BUCKET_W+FP_W-1:0] rst_flow_id [PORTS];

  always_comb begin
    logic       spared, rst_flow;
    logic [1:0] waits;
    waits        = rst_wait[op.lane];
    spared       = rst_behind[op.lane] && op.place != rst_place[op.lane];
    rst_flow     = {op.bucket_1, op.fp} == rst_flow_id[op.lane];
    m1_rst_block = op.kind == PO_LOOKUP &&
                   ((m1_older_undecided && waits[!op.place]) ||
                    (rst_open[op.lane] && rst_decided[op.lane] && !spared && rst_flow));
    m1_rst_end   = op.kind == PO_END && rst_open[op.lane] && op.request.tag == rst_tag[op.lane];
  end

  // a copy of the even cycles of odd_cycle, which drives only this unit's table
  logic m2_cycle;
  always_ff @(posedge clk) m2_cycle <= odd_cycle;

  // M1 to M2 registers, with the operation kind decoded

  logic                        m2_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  pipe_op_t                    m2_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        m2_source_kept, m2_destination_clear, m2_source_busy, m2_destination_busy;
  logic [7:0]                  m2_clear, m2_busy, m2_own_hold, m2_first;
  logic                        m2_any_usable, m2_older_undecided, m2_rst_block, m2_rst_end;
  logic [7:0][FW-1:0]          m2_flight;
  logic [FW-1:0]               m2_commit_flight;
  logic [FLIGHTS-1:0]          m2_epoch_holds, m2_named;
  logic                        m2_hold_any;
  logic [FW-1:0]               m2_hold_flight;
  logic [FLIGHTS-1:0]          m2_free_first, m2_free_second;
  logic                        m2_free_any;
  logic [CONTEXTS-1:0]         m2_frame_match;
  logic                        m2_destination_writes_zero;
  logic [CANDIDATE_W-1:0]      m2_commit_candidate;
  logic [3:0]                  m2_source, m2_destination;
  logic                        m2_lookup, m2_update, m2_first_pass, m2_lookup_dropped, m2_delete_commit, m2_end;
  logic                        m2_epoch, m2_insert, m2_replace, m2_move, m2_move_commit, m2_age, m2_age_commit;

  always_ff @(posedge clk) begin
    m2_valid <= match_valid && odd_cycle && !rst && !clear;
    m2_op    <= op;
    m2_source_kept       <= (m1_source & m1_usable[3:0]) != '0;
    m2_destination_clear <= (m1_destination & m1_clear[7:4]) != '0;
    m2_source_busy       <= m1_source_busy;
    m2_destination_busy  <= m1_destination_busy;
    m2_first       <= m1_first;
    m2_any_usable  <= m1_usable != '0;
    m2_older_undecided <= m1_older_undecided;
    m2_rst_block   <= m1_rst_block;
    m2_rst_end     <= m1_rst_end;
    m2_clear       <= m1_clear;
    m2_busy        <= m1_busy;
    m2_own_hold    <= m1_own_hold;
    m2_flight      <= m1_flight;
    m2_commit_flight <= op.kind == PO_AGE_COMMIT ? maint_entry.flight : ctx_job[op.context_number].flight;
    m2_hold_any        <= m1_hold_any;
    m2_hold_flight     <= m1_hold_flight;
    m2_epoch_holds <= m1_epoch_holds;
    m2_named       <= match_valid ? m1_named : '0;
    m2_free_first  <= free_first;
    m2_free_second <= free_second;
    m2_free_any    <= free_first != '0;
    m2_frame_match <= m1_frame_match;
    m2_commit_candidate <= op.kind == PO_AGE_COMMIT ? {1'b0, maint_entry.position} :
                                                      ctx_job[op.context_number].candidate;
    m2_destination_writes_zero <= fl_writes[maint_entry.flight_2] == '0 &&
                                  !(late_writes && late_hold_entry == maint_entry.flight_2);
    m2_source      <= m1_source;
    m2_destination <= m1_destination;
    m2_lookup         <= op.kind == PO_LOOKUP || op.kind == PO_UPDATE;
    m2_update         <= op.kind == PO_UPDATE;
    m2_first_pass     <= op.kind == PO_LOOKUP && !op.replay;
    m2_lookup_dropped <= (op.kind == PO_LOOKUP || op.kind == PO_UPDATE) &&
                         (op.request.epoch != lane_epoch[op.lane] || (op.kind == PO_UPDATE && ctx_dead[op.context_number]));
    m2_delete_commit  <= op.kind == PO_DELETE_COMMIT;
    m2_end            <= op.kind == PO_END && op.request.epoch == lane_epoch[op.lane];
    m2_epoch          <= op.kind == PO_EPOCH;
    m2_insert         <= op.kind == PO_INSERT;
    m2_replace        <= op.kind == PO_REPLACE;
    m2_move           <= op.kind == PO_MOVE;
    m2_move_commit    <= op.kind == PO_MOVE_COMMIT;
    m2_age            <= op.kind == PO_AGE;
    m2_age_commit     <= op.kind == PO_AGE_COMMIT;
  end

  // RW write of the odd cycle before, for the end status. The hold that RW takes is compared with
  // the frame of the operation in M1 in that same cycle, so that M2 starts from the result.

  logic                rw_hold_frame, rw_hold_remove;
  logic [35:0]         rw_word_3;
  logic [2:0]          rw_hold_next_state;
  logic [FW-1:0]       rw_entry;

  always_ff @(posedge clk) begin
    rw_hold_frame <= flight_rw_valid && flight_rw.hold_write && flight_rw.hold && !rst && !clear &&
                     flight_rw.hold_lane == op.lane && flight_rw.hold_tag == op.request.tag &&
                     flight_rw.hold_epoch == op.request.epoch;
    rw_entry      <= flight_rw.entry;
    rw_hold_next_state <= flight_rw.hold_next_state;
    rw_word_3          <= flight_rw.word_3;
    rw_hold_remove     <= flight_rw.hold_remove;
  end

  // M2: first usable candidate, picked in M1, and its entry. The own-lane hold is M1's; a hold that
  // RW takes in the cycle between is not forwarded here, because RW sends such a compare job round
  // itself.

  logic [7:0]             first;
  logic                   any_usable, picked_busy, picked_own_hold;
  logic [FW-1:0]          picked_flight;
  logic [CANDIDATE_W-1:0] picked_candidate;

  always_comb begin
    first            = m2_first;
    any_usable       = m2_any_usable;
    picked_busy      = (first & m2_busy) != '0;
    picked_own_hold  = (first & m2_own_hold) != '0;
    picked_flight    = '0;
    picked_candidate = '0;
    for (int k = 0; k < 8; k++)
      if (first[k]) begin
        picked_flight    = picked_flight | m2_flight[k];
        picked_candidate = picked_candidate | CANDIDATE_W'(k);
      end
  end

  logic older_undecided;
  assign older_undecided = m2_older_undecided;

  // M2: insert position, the lowest clear position without an entry in the bucket with more of them,
  // the primary bucket on a tie

  logic [7:0]             insert_free;
  logic                   insert_found, insert_busy_only;
  logic [CANDIDATE_W-1:0] insert_candidate;

  always_comb begin
    logic [2:0] count_1, count_2;
    logic [1:0] lowest_1, lowest_2;
    logic       use_2;
    insert_free = m2_clear & ~m2_busy;
    count_1  = '0;
    count_2  = '0;
    lowest_1 = '0;
    lowest_2 = '0;
    for (int k = 0; k < 4; k++) begin
      count_1 += 3'(insert_free[k]);
      count_2 += 3'(insert_free[k + 4]);
    end
    for (int k = 3; k >= 0; k--) begin
      if (insert_free[k]) lowest_1 = 2'(k);
      if (insert_free[k + 4]) lowest_2 = 2'(k);
    end
    use_2            = count_2 > count_1;
    insert_found     = insert_free != '0;
    insert_busy_only = !insert_found && m2_clear != '0;
    insert_candidate = use_2 ? {1'b1, lowest_2} : {1'b0, lowest_1};
  end

  function automatic logic [SLOT_W-1:0] candidate_slot(logic [BUCKET_W-1:0] bucket_1, logic [BUCKET_W-1:0] bucket_2,
                                                       logic [CANDIDATE_W-1:0] k);
    return {k[2] ? bucket_2 : bucket_1, k[1:0]};
  endfunction

  // M2: end status, hold found by M1 or taken by RW in the cycle between. RW takes a hold only on
  // an entry without one, so a hold that M1 found is never rewritten by it.

  logic                hold_found, wait_found;
  logic [FW-1:0]       hold_entry;
  logic [CONTEXTS-1:0] wait_match;

  always_comb begin
    hold_found    = rw_hold_frame || m2_hold_any;
    hold_entry    = rw_hold_frame ? rw_entry : m2_hold_flight;
    for (int c = 0; c < CONTEXTS; c++)
      wait_match[c] = m2_frame_match[c] && ctx_stage[c] != CS_FREE && ctx_answered[c] && !ctx_ended[c];
    wait_found = wait_match != '0;
  end

  // M2: the decision, one flag per row

  logic m2_active;
  // the decision terms and the per-entry enables are kept as nets, so that synthesis builds the
  // enables of every entry from them and does not chain one entry's enable logic through another's
  (* keep *) logic do_drop, do_miss, do_round, take_job, take_read;
  (* keep *) logic do_retry, do_search, do_abandon, take_insert, take_replace, take_move, take_age;
  (* keep *) logic move_commit, clear_commit, end_status, epoch_op, take_entry;
  logic lookup_decided_m2;
  logic move_source_kept, move_destination_clear, move_busy, age_kept, age_busy;

  // M1 is always odd, so an operation in M2 is always in an even cycle
  assign m2_active = m2_valid;

  always_comb begin
    logic lookup_live, lookup_go, insert_like;
    lookup_live  = m2_active && m2_lookup && !m2_lookup_dropped;
    lookup_go    = lookup_live && !m2_rst_block;
    do_drop      = m2_active && m2_lookup && (m2_lookup_dropped || (m2_update && !any_usable));
    do_miss      = lookup_go && !m2_update && !any_usable && !older_undecided;
    do_round     = lookup_live && (m2_rst_block || (any_usable ? picked_own_hold : !m2_update && older_undecided));
    take_job     = lookup_go && any_usable && !picked_own_hold && picked_busy;
    take_read    = lookup_go && any_usable && !picked_own_hold && !picked_busy;

    move_source_kept       = m2_source_kept;
    move_destination_clear = m2_destination_clear;
    move_busy              = m2_source_busy || m2_destination_busy;
    age_kept               = m2_source_kept;
    age_busy               = m2_source_busy;

    insert_like  = m2_active && (m2_insert || (m2_replace && !any_usable));
    take_insert  = insert_like && insert_found;
    take_replace = m2_active && m2_replace && any_usable && !picked_busy;
    take_move    = m2_active && m2_move && move_source_kept && move_destination_clear && !move_busy;
    take_age     = m2_active && m2_age && age_kept && !age_busy;
    do_search    = insert_like && !insert_found && !insert_busy_only;
    do_retry     = (insert_like && insert_busy_only) || (m2_active && m2_replace && any_usable && picked_busy) ||
                   (m2_active && m2_move && move_source_kept && move_destination_clear && move_busy) ||
                   (m2_active && m2_move_commit && !m2_destination_writes_zero);
    do_abandon   = m2_active && ((m2_move && !(move_source_kept && move_destination_clear)) ||
                                 (m2_age && !(age_kept && !age_busy)));
    move_commit  = m2_active && m2_move_commit && m2_destination_writes_zero;
    clear_commit = m2_active && (m2_delete_commit || m2_age_commit);
    end_status   = m2_active && m2_end;
    epoch_op     = m2_active && m2_epoch;
    take_entry   = take_read || take_replace || take_age || take_insert || take_move;
    lookup_decided_m2 = m2_active && m2_lookup && !m2_update && (m2_lookup_dropped || do_miss);
  end

  // M2: slots the decision acts on

  logic [SLOT_W-1:0]      take_slot, commit_slot, destination_slot;
  logic [1:0]             source_position;
  logic [CANDIDATE_W-1:0] take_candidate;
  logic [FW-1:0]          commit_flight;
  logic                   commit_unest;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]            commit_word_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]             commit_pair;
  logic [LANE_W-1:0]      commit_port;
  logic [FW-1:0]          new_flight, new_flight_2;

  always_comb begin
    logic [1:0] destination_position;
    source_position      = '0;
    destination_position = '0;
    for (int k = 0; k < 4; k++) begin
      if (m2_source[k]) source_position |= 2'(k);
      if (m2_destination[k]) destination_position |= 2'(k);
    end
    destination_slot = {m2_op.bucket_2, destination_position};
    take_candidate   = m2_insert || (m2_replace && !any_usable) ? insert_candidate :
                       m2_move || m2_age ? {1'b0, source_position} : picked_candidate;
    take_slot        = candidate_slot(m2_op.bucket_1, m2_op.bucket_2, take_candidate);
    commit_slot      = candidate_slot(m2_op.bucket_1, m2_op.bucket_2, m2_commit_candidate);
    commit_flight    = m2_commit_flight;
    commit_word_3    = read_word_3(m2_commit_flight);
    commit_pair      = flight_pair[m2_commit_flight];
    commit_unest     = unestablished(flow_state_t'(commit_word_3[35:10]));
    commit_port      = {commit_pair, commit_word_3[24]};
    new_flight       = encode_flight(m2_free_first);
    new_flight_2     = encode_flight(m2_free_second);
  end

  // M2: end status of a hold, word 3 and slot of the held entry as the table holds them now

  logic [35:0]       hold_word_3, hold_word_3_next;
  logic [SLOT_W-1:0] hold_slot;
  logic [LANE_W-1:0] hold_port;
  logic              hold_delete, hold_write_state, hold_unest_down;

  // A hold is taken only for a state change or a delete, and the state of a held slot does not
  // change until the hold ends, so a good end always writes or deletes.
  always_comb begin
    flow_state_t    state;
    flight_change_t holder_change;
    logic [2:0]     next_state;
    logic           good, remove;
    holder_change    = flight_change[m2_hold_flight];
    hold_word_3      = rw_hold_frame ? rw_word_3 : read_word_3(m2_hold_flight);
    hold_slot        = rw_hold_frame ? flight_slot_rw[rw_entry] : flight_slot[m2_hold_flight];
    hold_port        = {rw_hold_frame ? flight_pair_rw[rw_entry] : flight_pair[m2_hold_flight], hold_word_3[24]};
    next_state       = rw_hold_frame ? rw_hold_next_state : holder_change.next_state;
    remove           = rw_hold_frame ? rw_hold_remove : holder_change.remove;
    good             = m2_op.request.side;
    state            = flow_state_t'(hold_word_3[35:10]);
    hold_delete      = hold_found && good && remove;
    hold_write_state = hold_found && good && !remove;
    hold_unest_down  = remove ? unestablished(state) : unestablished(state) && next_state != ST_NEW;
    hold_word_3_next = hold_word_3;
    hold_word_3_next[23:21] = remove ? hold_word_3[23:21] : next_state;
  end

  // M2: the record of an insert

  flow_record_t insert_record;

  always_comb begin
    insert_record.key             = maint_entry.key;
    insert_record.state           = maint_entry.state;
    insert_record.state.last_seen = now;
  end

  // A move's destination gets its own copy of the key and pair in the even cycle after RW, so that
  // its source may leave first. No M2 can write a key then, because the move holds the maintenance
  // register, and the record path still holds RW's key.
  logic          key_copy;
  logic [FW-1:0] key_copy_entry;

  always_ff @(posedge clk) begin
    key_copy       <= flight_key_write_valid && flight_rw_valid && flight_rw.destination_write && !rst && !clear;
    key_copy_entry <= flight_rw.destination;
  end

  // The slot and owner of an entry that M2 takes are written in the odd cycle after, and a move's
  // destination in the even cycle after that, which no M2 writes, so the slot flip-flops and RAM
  // copies take one bus a cycle and the insert position drives no entry directly.
  logic               destination_late, destination_write;
  logic [FW-1:0]      destination_late_entry, destination_entry;
  logic [FLIGHTS-1:0] destination_onehot;
  logic [SLOT_W-1:0]  destination_late_slot, destination_write_slot, slot_bus;
  flight_owner_t      new_owner, late_owner, destination_owner;

  assign new_owner = '{maint_entry.pending, maint_entry.generation, maint_entry.release_entry};
  assign slot_bus  = destination_write ? destination_write_slot : late_take_slot;

  always_ff @(posedge clk) begin
    destination_late       <= take_move && !rst && !clear;
    destination_write      <= destination_late && !rst && !clear;
    destination_late_entry <= new_flight_2;
    destination_entry      <= destination_late_entry;
    destination_onehot     <= late_free_second;
    destination_late_slot  <= destination_slot;
    destination_write_slot <= destination_late_slot;
    late_owner             <= new_owner;
    destination_owner      <= late_owner;
  end

  // pair of the key for the unestablished counts, from an insert, RW or the key copy
  logic          pair_insert;
  logic [FW-1:0] pair_entry;
  logic [1:0]    pair_data;

  always_comb begin
    pair_insert = m2_active && m2_free_any && (m2_insert || m2_replace);
    pair_entry  = pair_insert ? new_flight : flight_key_write_valid ? flight_key_write.entry : key_copy_entry;
    pair_data   = pair_insert ? maint_entry.key.pair : flight_key_write.key.pair;
  end

  always_ff @(posedge clk)
    if (pair_insert || flight_key_write_valid || key_copy) begin
      flight_pair[pair_entry]    <= pair_data;
      flight_pair_rw[pair_entry] <= pair_data;
    end

  // table write buses: RW in odd cycles and M2 in even ones never meet, so each field has one
  // data source a cycle and a write enable per entry. Every M2 writes the fields of a new entry into
  // the first free entry (and a move's destination into the second) whatever it decides, because
  // a free entry is read nowhere. The decision reaches the entries only through the late registers.

  (* keep *) logic [FLIGHTS-1:0] leave, allocate, spare, spare_2, lock_we, hold_clear;
  (* keep *) logic [FLIGHTS-1:0] users_up, users_down, writes_up, writes_late, writes_down;
  logic [FLIGHTS-1:0] rw_entry_hit, rw_destination_hit, move_destination;
  flight_lock_t       lock_bus, allocate_lock;
  logic               image_bus;

  always_comb begin
    allocate_lock = flight_lock_t'(m2_lookup ? FL_READ : m2_replace && any_usable ? FL_REPLACE : m2_age ? FL_AGE :
                                   m2_insert || m2_replace ? FL_INSERT : FL_MOVE);
    lock_bus      = flight_lock_t'(!m2_cycle ? flight_rw.lock
                                   : m2_delete_commit || m2_age_commit || m2_move_commit ? FL_NONE : allocate_lock);
    image_bus     = !m2_cycle || m2_insert || (m2_replace && !any_usable);
    for (int e = 0; e < FLIGHTS; e++) begin
      rw_entry_hit[e]       = flight_rw_valid && flight_rw.entry == FW'(e);
      rw_destination_hit[e] = flight_rw_valid && flight_rw.destination_write && flight_rw.destination == FW'(e);
      move_destination[e]   = move_commit && maint_entry.flight_2 == FW'(e);
      spare[e]      = m2_active && m2_free_first[e];
      spare_2[e]    = m2_active && m2_move && m2_free_second[e];
      allocate[e]   = late_allocate[e];
      lock_we[e]    = (rw_entry_hit[e] && flight_rw.lock_write) ||
                      (clear_commit && m2_commit_flight == FW'(e)) ||
                      (move_commit && maint_entry.flight == FW'(e)) || move_destination[e];
      hold_clear[e] = late_hold_clear[e];
      users_up[e]   = late_users && late_users_entry == FW'(e);
      users_down[e] = rw_entry_hit[e] && flight_rw.users_down;
      writes_up[e]  = (rw_entry_hit[e] && flight_rw.writes_up) ||
                      (flight_rw_valid && flight_rw.destination_writes_up && flight_rw.destination == FW'(e));
      writes_late[e] = late_writes && late_hold_entry == FW'(e);
      writes_down[e] = write_moved_valid && write_moved_entry == FW'(e);

      // an entry leaves at the end of an even cycle, idle at its start and not named by this cycle's M2
      leave[e] = m2_cycle && fl_valid[e] && fl_lock[e] == FL_NONE && !fl_hold[e] && fl_writes[e] == '0 &&
                 fl_users[e] == '0 && !m2_named[e];
    end
  end

  // RW of the record path would read its entry and context again to see whether the M2 of its R2
  // cycle wrote them. The match loop registers that instead, which keeps its 32-way read out of RW.
  // The entry of RW is always valid, so the fields M2 writes into a free entry never concern it.
  // The writes are compared by entry number, the hold releases from M2's own terms because the
  // table takes them one cycle later. The three parts are kept, so that hold_found, which comes
  // from the end status search, enters at the last LUT.
  (* keep *) logic wrote_other, wrote_hold, wrote_wait;

  always_comb begin
    wrote_other = (clear_commit && commit_flight == flight_read_entry) ||
                  (move_commit && (maint_entry.flight == flight_read_entry || maint_entry.flight_2 == flight_read_entry)) ||
                  (epoch_op && m2_epoch_holds[flight_read_entry]);
    wrote_hold  = hold_entry == flight_read_entry;
    wrote_wait  = wait_match[context_status_entry];
  end

  always_ff @(posedge clk)
    m2_wrote <= m2_cycle && (wrote_other || (end_status && (hold_found ? wrote_hold : wrote_wait)));

  always_ff @(posedge clk) begin
    for (int e = 0; e < FLIGHTS; e++) begin
      // the position is kept one-hot, so that a hit of M1 is a two-input term
      if ((late_take_entry && late_free_first[e]) || (destination_write && destination_onehot[e])) begin
        fl_bucket[e]   <= slot_bus[SLOT_W-1:2];
        fl_position[e] <= 4'b0001 << slot_bus[1:0];
      end
      if (rw_entry_hit[e] && flight_rw.hold_write) begin
        fl_hold_lane[e]  <= flight_rw.hold_lane;
        fl_hold_tag[e]   <= flight_rw.hold_tag;
        fl_hold_epoch[e] <= flight_rw.hold_epoch;
      end
    end

    // only valid is reset, because every other field is set when its entry is taken
    for (int e = 0; e < FLIGHTS; e++) begin
      if (spare[e] || spare_2[e] || lock_we[e]) fl_lock[e] <= lock_bus;

      if (spare[e] || spare_2[e] || (rw_entry_hit[e] && flight_rw.image_write) || rw_destination_hit[e])
        fl_image_known[e] <= image_bus;

      // The source entry of a move keeps the mark until it leaves, so that a compare job made before
      // the commit is not applied to the cleared slot.
      if (spare[e] || spare_2[e]) fl_moved[e] <= 1'b0;
      else if (move_commit && maint_entry.flight == FW'(e)) fl_moved[e] <= 1'b1;

      // RW takes a hold only after M2 released the one before, so its write wins over the late clear
      if (spare[e] || spare_2[e]) fl_hold[e] <= 1'b0;
      else if (rw_entry_hit[e] && flight_rw.hold_write) fl_hold[e] <= flight_rw.hold;
      else if (hold_clear[e]) fl_hold[e] <= 1'b0;

      if (spare[e] || spare_2[e]) fl_users[e] <= '0;
      else if (users_up[e] && !users_down[e]) fl_users[e] <= fl_users[e] + 5'd1;
      else if (!users_up[e] && users_down[e]) fl_users[e] <= fl_users[e] - 5'd1;

      // queued writes, up from RW and late from M2, down as sram_queues moves them
      if (spare[e] || spare_2[e]) fl_writes[e] <= 2'(spare[e] && (m2_insert || (m2_replace && !any_usable)));
      else fl_writes[e] <= fl_writes[e] + 2'(writes_up[e]) + 2'(writes_late[e]) - 2'(writes_down[e]);

      if (rst || clear) fl_valid[e] <= 1'b0;
      else if (allocate[e]) fl_valid[e] <= 1'b1;
      else if (leave[e]) fl_valid[e] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    late_stage_write <= !rst && !clear &&
                        (do_drop || do_miss || (clear_commit && m2_delete_commit) || do_round || take_job || take_read);
    late_wait        <= take_job || take_read;
    late_stage       <= context_stage_t'(take_job || take_read ? CS_WAIT : do_round ? CS_ROUND : CS_FREE);
    late_context     <= m2_op.context_number;
    late_candidate   <= picked_candidate;
    late_flight      <= take_read ? new_flight : picked_flight;
    late_take_entry  <= !rst && !clear && take_entry;
    late_take_slot   <= take_slot;
    late_new_flight  <= new_flight;
    late_take_move   <= !rst && !clear && take_move;
    late_free_first  <= m2_free_first;
    late_free_second <= m2_free_second;
    late_users       <= !rst && !clear && (take_job || (end_status && hold_delete));
    late_writes      <= !rst && !clear && end_status && hold_write_state;
    late_users_entry <= m2_end ? hold_entry : picked_flight;
    late_hold_entry  <= hold_entry;
    for (int e = 0; e < FLIGHTS; e++)
      late_hold_clear[e] <= !rst && !clear && ((end_status && hold_found && hold_entry == FW'(e)) ||
                                              (epoch_op && m2_epoch_holds[e]));
  end

  // RAM copies of the entry fields, written as the slot flip-flops are
  always_ff @(posedge clk)
    if (late_take_entry) begin
      flight_slot[late_new_flight]    <= late_take_slot;
      flight_slot_rw[late_new_flight] <= late_take_slot;
      flight_owner[late_new_flight]   <= late_owner;
    end else if (destination_write) begin
      flight_slot[destination_entry]    <= destination_write_slot;
      flight_slot_rw[destination_entry] <= destination_write_slot;
      flight_owner[destination_entry]   <= destination_owner;
    end

  always_ff @(posedge clk)
    if (flight_rw_valid && flight_rw.hold_write) begin
      flight_holder[flight_rw.entry] <= '{flight_rw.hold_lane, flight_rw.hold_tag, flight_rw.hold_epoch};
      flight_change[flight_rw.entry] <= '{flight_rw.hold_next_state, flight_rw.hold_remove};
    end

  // Word 3 is written by an end status or a new insert in M2 and by RW. RW's write of a move's
  // destination comes in the same cycle as its source's, so it waits in the late register and goes
  // in at the first cycle without another write. A newer write of the same entry discards it.
  logic          word_3_hold, word_3_insert, word_3_rw, word_3_write;
  logic [FW-1:0] word_3_entry;
  logic [35:0]   word_3_data;

  always_comb begin
    // a good end writes word 3 back for a delete too, unchanged, so that the write enable does not
    // wait for the held entry's remove bit
    word_3_hold   = end_status && hold_found && m2_op.request.side;
    word_3_insert = m2_active && m2_free_any && (m2_insert || m2_replace);
    word_3_rw     = flight_rw_valid && flight_rw.word_3_write;
    word_3_write  = word_3_hold || word_3_insert || word_3_rw;
    word_3_entry  = word_3_hold ? hold_entry : word_3_insert ? new_flight : flight_rw.entry;
    word_3_data   = word_3_hold ? hold_word_3_next : word_3_insert ? insert_record[143:108] : flight_rw.word_3;
  end

  always_ff @(posedge clk)
    if (word_3_write) flight_word_3[word_3_entry] <= word_3_data;
    else if (late_word_3_valid) flight_word_3[late_word_3_entry] <= late_word_3;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      late_word_3_valid <= 1'b0;
    end else if (flight_rw_valid && flight_rw.destination_write && flight_rw.word_3_write) begin
      late_word_3_valid <= 1'b1;
      late_word_3_entry <= flight_rw.destination;
      late_word_3       <= flight_rw.word_3;
    end else if (!word_3_write || word_3_entry == late_word_3_entry) begin
      late_word_3_valid <= 1'b0;
    end
  end

  // One key write a cycle, M2 in even cycles and RW in odd ones, and the key copy of a move's
  // destination.
  always_ff @(posedge clk)
    if (m2_active && (m2_insert || m2_replace)) flight_key[new_flight] <= maint_entry.key;
    else if (flight_key_write_valid) flight_key[flight_key_write.entry] <= flight_key_write.key;
    else if (key_copy) flight_key[key_copy_entry] <= flight_key_write.key;

  // contexts

  logic [SLOT_W-1:0]   port_b_slot;

  assign port_b_slot = {port_b_bucket, port_b_position};

  logic [CW-1:0] act_context;
  assign act_context = m2_op.context_number;

  // the bucket compares of the port B write, shared by the exclusion clear and RW's exclusion, and
  // kept in parts as M1's are
  (* keep *) logic [CONTEXTS-1:0][6:0] port_b_pairs_1, port_b_pairs_2;
  (* keep *) logic [CONTEXTS-1:0][1:0] port_b_halves_1, port_b_halves_2;
  logic [CONTEXTS-1:0]                 port_b_in_1, port_b_in_2;

  always_comb
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int j = 0; j < 7; j++) begin
        port_b_pairs_1[c][j] = ctx_bucket_1[c][2*j +: 2] == port_b_slot[2 + 2*j +: 2];
        port_b_pairs_2[c][j] = ctx_bucket_2[c][2*j +: 2] == port_b_slot[2 + 2*j +: 2];
      end
      port_b_halves_1[c] = {port_b_pairs_1[c][6:4] == 3'b111, port_b_pairs_1[c][3:0] == 4'b1111};
      port_b_halves_2[c] = {port_b_pairs_2[c][6:4] == 3'b111, port_b_pairs_2[c][3:0] == 4'b1111};
      port_b_in_1[c]     = port_b_halves_1[c] == 2'b11;
      port_b_in_2[c]     = port_b_halves_2[c] == 2'b11;
    end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int c = 0; c < CONTEXTS; c++) ctx_stage[c] <= CS_FREE;
      lane_undecided <= '0;
      lane_older     <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        logic [7:0]             excluded;
        logic [CANDIDATE_W-1:0] target;
        excluded = ctx_excluded[c];
        target   = ctx_target[c];

        // M2 of the cycle before
        if (late_stage_write && late_context == CW'(c)) begin
          ctx_stage[c] <= late_stage;
          if (late_wait) begin
            ctx_target[c]       <= late_candidate;
            ctx_target_valid[c] <= 1'b1;
            ctx_dead[c]         <= 1'b0;
          end
        end

        // A port B write ends exclusions of its slot and cancels or moves a waiting change. The
        // target is kept as a candidate, because a move takes the flow to its other bucket.
        if (port_b_valid) begin
          if (port_b_in_1[c]) excluded[{1'b0, port_b_slot[1:0]}] = 1'b0;
          if (port_b_in_2[c]) excluded[{1'b1, port_b_slot[1:0]}] = 1'b0;
          if (ctx_target_valid[c] && target[1:0] == port_b_slot[1:0] &&
              (target[2] ? port_b_in_2[c] : port_b_in_1[c])) begin
            if (port_b_delete) ctx_dead[c] <= 1'b1;
            if (port_b_source) ctx_target[c] <= {!target[2], port_b_destination[1:0]};
          end
        end

        // RW in odd cycles; a port B write of the same cycle wins over the exclusion
        if (context_rw_valid && context_rw.context_number == CW'(c)) begin
          ctx_stage[c] <= context_rw.stage;
          if (context_rw.answered) ctx_answered[c] <= 1'b1;
          if (context_rw.exclude &&
              !(port_b_valid && port_b_slot[1:0] == context_rw.candidate[1:0] &&
                (context_rw.candidate[2] ? port_b_in_2[c] : port_b_in_1[c])))
            excluded[context_rw.candidate] = 1'b1;
        end

        // taken by the front in F1
        if (context_take && context_take_number == CW'(c)) begin
          ctx_stage[c]        <= CS_PIPE;
          ctx_answered[c]     <= 1'b0;
          ctx_ended[c]        <= 1'b0;
          ctx_good[c]         <= 1'b0;
          ctx_dead[c]         <= 1'b0;
          ctx_target_valid[c] <= 1'b0;
          excluded             = '0;
        end

        // the exclusions of a context are gathered in a row and written once, because Icarus cannot
        // write one bit of a row chosen by a loop variable
        ctx_excluded[c] <= excluded;
      end

      // M2
      if (m2_active && m2_first_pass) begin
        ctx_lane[act_context]  <= m2_op.lane;
        ctx_tag[act_context]   <= m2_op.request.tag;
        ctx_epoch[act_context] <= m2_op.request.epoch;
        ctx_bucket_1[act_context] <= m2_op.bucket_1;
        ctx_bucket_2[act_context] <= m2_op.bucket_2;
      end
      if (end_status && !hold_found)
        for (int c = 0; c < CONTEXTS; c++)
          if (wait_match[c]) begin
            ctx_ended[c] <= 1'b1;
            ctx_good[c]  <= m2_op.request.side;
          end

      // lane order, gathered in a copy of the flags and written once
      begin
        logic [PORTS-1:0][1:0] undecided;
        logic [1:0]            places, decided, m2_places;
        undecided = lane_undecided;
        for (int l = 0; l < PORTS; l++) begin
          places  = undecided[l];
          decided = place_decided_record[l];
          for (int p = 0; p < 2; p++)
            if (decided[p]) begin
              places[p]     = 1'b0;
              lane_older[l] <= !1'(p);
            end
          undecided[l] = places;
        end
        if (m2_active && m2_lookup && !m2_update) begin
          places    = undecided[m2_op.lane];
          m2_places = lane_undecided[m2_op.lane];
          if (lookup_decided_m2) begin
            places[m2_op.place]    = 1'b0;
            lane_older[m2_op.lane] <= !m2_op.place;
          end else if (m2_first_pass) begin
            places[m2_op.place] = 1'b1;
            if (!m2_places[!m2_op.place]) lane_older[m2_op.lane] <= m2_op.place;
          end
          undecided[m2_op.lane] = places;
        end
        lane_undecided <= undecided;
      end
    end
  end

  // rst_open: an RST lookup that passes M2 owns the flag. Once RW decides it, the flag stays only
  // if its hold or its update is left, and then until its end status finds the hold or nothing, or
  // its waiting update leaves the context. The end status is applied a cycle late, off the M2 path.

  logic              rst_end, rst_end_waits;
  logic [LANE_W-1:0] rst_end_lane;

  // An RST lookup that M2 sends to a read or a compare job takes the flag in the odd cycle after, so
  // that the decision drives one register rather than the enables of every lane's fields. The M1 of
  // that cycle cannot tell: the flag is still undecided then, and the RST's own end status is not
  // granted before its lookup is decided.
  logic                rst_capture, rst_capture_place;
  logic [LANE_W-1:0]   rst_capture_lane;
  logic [TAG_W-1:0]    rst_capture_tag;
  logic [CW-1:0]       rst_capture_context;
  logic [BUCKET_W-1:0] rst_capture_bucket;
  logic [FP_W-1:0]     rst_capture_fp;

  always_ff @(posedge clk) begin
    rst_capture         <= !rst && !clear && m2_active && m2_lookup && !m2_update &&
                           (m2_op.request.tcp_flags & TCP_RST) != '0 && (take_read || take_job) &&
                           !rst_open[m2_op.lane];
    rst_capture_lane    <= m2_op.lane;
    rst_capture_place   <= m2_op.place;
    rst_capture_tag     <= m2_op.request.tag;
    rst_capture_context <= act_context;
    rst_capture_bucket  <= m2_op.bucket_1;
    rst_capture_fp      <= m2_op.fp;
  end

  always_ff @(posedge clk) begin
    rst_left      <= (context_rw_valid && context_rw.stage == CS_ROUND) ||
                     (flight_rw_valid && flight_rw.hold_write && flight_rw.hold);
    rst_end       <= end_status && m2_rst_end && !rst && !clear;
    rst_end_waits <= !hold_found && wait_found;
    rst_end_lane  <= m2_op.lane;
    if (rst || clear) begin
      rst_wait    <= '0;
      rst_open    <= '0;
      rst_check   <= '0;
      rst_waiting <= '0;
    end else begin
      logic [PORTS-1:0][1:0] waits;
      logic [1:0]            places, decided, lane_waits;
      waits = rst_wait;
      rst_check <= '0;
      for (int l = 0; l < PORTS; l++) begin
        places     = lane_undecided[l];
        decided    = place_decided_record[l];
        lane_waits = waits[l];
        if (rst_behind[l] && !places[!rst_place[l]]) rst_behind[l] <= 1'b0;
        if (rst_waiting[l] && ctx_stage[rst_context[l]] == CS_FREE) begin
          rst_open[l]    <= 1'b0;
          rst_waiting[l] <= 1'b0;
        end
        if (rst_check[l] && !rst_left) rst_open[l] <= 1'b0;

        // decided by RW
        for (int p = 0; p < 2; p++)
          if (decided[p]) begin
            lane_waits[p] = 1'b0;
            if (rst_open[l] && !rst_decided[l] && rst_place[l] == 1'(p)) begin
              rst_decided[l] <= 1'b1;
              rst_behind[l]  <= places[!1'(p)] && lane_older[l] == !1'(p);
              rst_check[l]   <= 1'b1;
            end
          end
        waits[l] = lane_waits;
      end

      // M2 of a lane lookup with RST
      if (m2_active && m2_lookup && !m2_update && (m2_op.request.tcp_flags & TCP_RST) != '0) begin
        lane_waits = waits[m2_op.lane];
        if (lookup_decided_m2) begin
          lane_waits[m2_op.place] = 1'b0;
          if (rst_place[m2_op.lane] == m2_op.place && !rst_decided[m2_op.lane]) rst_open[m2_op.lane] <= 1'b0;
        end else begin
          if (m2_first_pass) lane_waits[m2_op.place] = 1'b1;
        end
        waits[m2_op.lane] = lane_waits;
      end
      rst_wait <= waits;

      if (rst_capture) begin
        rst_open[rst_capture_lane]    <= 1'b1;
        rst_place[rst_capture_lane]   <= rst_capture_place;
        rst_decided[rst_capture_lane] <= 1'b0;
        rst_behind[rst_capture_lane]  <= 1'b0;
        rst_waiting[rst_capture_lane] <= 1'b0;
        rst_tag[rst_capture_lane]     <= rst_capture_tag;
        rst_context[rst_capture_lane] <= rst_capture_context;
      end

      // end status of the RST frame, M2 of the cycle before
      if (rst_end) begin
        if (rst_end_waits) rst_waiting[rst_end_lane] <= 1'b1;
        else               rst_open[rst_end_lane]    <= 1'b0;
      end
      if (epoch_op) rst_open[m2_op.lane] <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (m2_active && m2_first_pass) ctx_hash[act_context] <= '{m2_op.bucket_1, m2_op.bucket_2, m2_op.fp};

  always_ff @(posedge clk)
    if (!rst && !clear && late_stage_write && late_wait) ctx_job[late_context] <= '{late_candidate, late_flight};

  always_ff @(posedge clk)
    if (!rst && !clear && rst_capture) rst_flow_id[rst_capture_lane] <= {rst_capture_bucket, rst_capture_fp};

  // the first port B write: the insert or the move destination set, or a slot cleared
  logic [BUCKET_W-1:0] m3_write_bucket_next;
  logic [1:0]          m3_write_position_next;
  logic [FP_W-1:0]     m3_write_fp_next;
  logic                m3_write_delete_next;

  always_comb begin
    m3_write_bucket_next   = m2_end ? hold_slot[SLOT_W-1:2] : clear_commit ? commit_slot[SLOT_W-1:2] :
                             m2_move_commit ? m2_op.bucket_2 : take_slot[SLOT_W-1:2];
    m3_write_position_next = m2_end ? hold_slot[1:0] : clear_commit ? commit_slot[1:0] :
                             m2_move_commit ? destination_slot[1:0] : take_slot[1:0];
    m3_write_fp_next       = m2_insert || m2_replace || m2_move_commit ? m2_op.fp : '0;
    m3_write_delete_next   = !(m2_insert || m2_replace || m2_move_commit);
  end

  // M3 registers, loaded at the end of M2; a job takes the read tag pointer of its push

  compare_job_t job_held;

  always_comb begin
    job          = job_held;
    job.tag_mark = tag_write_pointer;
  end

  always_ff @(posedge clk) begin
    sram_cmd_t     read, write;
    pipe_read_tag_t tag;
    compare_job_t  compare;
    event_entry_t  event_out;
    replay_entry_t replay_out;
    maint_result_t result;
    order_t        observed;

    read               = '0;
    read.slot          = take_slot;
    read.words         = 4'b1111;
    tag                = '0;
    tag.kind           = read_kind_t'(take_replace ? READ_REPLACE : m2_move ? READ_MOVE : m2_age ? READ_AGE : READ_LOOKUP);
    tag.context_number = act_context;
    tag.flight         = new_flight;
    tag.candidate      = take_candidate;
    tag.answered       = m2_update;

    write              = '0;
    write.write        = 1'b1;
    write.slot         = m2_end ? hold_slot : take_slot;
    write.words        = m2_end ? 4'b1000 : 4'b1111;
    write.data         = m2_end ? {hold_word_3_next, 108'd0} : insert_record;

    compare                = '0;
    compare.kind           = job_kind_t'(m2_end ? JOB_EXPORT : JOB_LOOKUP);
    compare.context_number = act_context;
    compare.flight         = m2_end ? hold_entry : picked_flight;
    compare.key_entry      = m2_end ? hold_entry : picked_flight;
    compare.candidate      = picked_candidate;
    compare.answered       = m2_update;

    event_out               = '0;
    event_out.lane          = m2_op.lane;
    event_out.tag           = m2_op.request.tag;
    event_out.epoch         = m2_epoch ? lane_epoch[m2_op.lane] : m2_op.request.epoch;
    event_out.place         = m2_op.place;
    event_out.side          = m2_op.request.side;
    event_out.tcp_flags     = m2_op.request.tcp_flags;
    event_out.icmp_type     = m2_op.request.icmp_type;
    event_out.key           = m2_lookup ? m2_op.request.key : maint_entry.key;
    event_out.bucket_1      = m2_op.bucket_1;
    event_out.bucket_2      = m2_op.bucket_2;
    event_out.fp            = m2_op.fp;
    event_out.slot          = take_slot;
    event_out.pending       = maint_entry.pending;
    event_out.generation    = maint_entry.generation;
    event_out.flight        = new_flight;
    event_out.release_entry = maint_entry.release_entry;
    event_out.kind          = event_kind_t'(m2_lookup ? EV_MISS : m2_epoch ? EV_EPOCH : m2_end ? EV_END : EV_VISIBLE);

    replay_out                = '0;
    replay_out.kind           = replay_kind_t'(m2_update ? REPLAY_UPDATE : REPLAY_LOOKUP);
    replay_out.context_number = act_context;

    result          = '0;
    result.flight   = take_entry ? new_flight : maint_entry.flight;
    result.flight_2 = take_move ? new_flight_2 : maint_entry.flight_2;
    result.code     = maint_code_t'(do_retry ? MR_RETRY : do_search ? MR_SEARCH : do_abandon ? MR_ABANDON :
                                    take_replace || take_move || take_age ? MR_COMMIT_PENDING : MR_DONE);

    observed            = '0;
    observed.lane       = m2_op.lane;
    observed.tag        = m2_op.request.tag;
    observed.epoch      = m2_op.request.epoch;
    observed.slot       = m2_end ? hold_slot : clear_commit ? commit_slot : take_slot;
    observed.pending    = maint_entry.pending;
    observed.generation = maint_entry.generation;
    observed.good       = m2_op.request.side;
    observed.miss       = m2_lookup;
    observed.code       = V_DROP_NOSTATE;
    observed.kind       = order_kind_t'(m2_lookup ? ORDER_LOOKUP : m2_end ? ORDER_END : m2_epoch ? ORDER_EPOCH :
                                        take_insert ? ORDER_VISIBLE : ORDER_COMMIT);

    read_cmd     <= read;
    read_tag     <= tag;
    write_cmd    <= write;
    write_entry  <= m2_end ? hold_entry : new_flight;
    job_held     <= compare;
    event_entry  <= event_out;
    replay       <= replay_out;
    maint_result <= result;
    order        <= observed;

    m3_write_bucket   <= m3_write_bucket_next;
    m3_write_position <= m3_write_position_next;
    m3_write_fp       <= m3_write_fp_next;
    m3_second_bucket   <= m2_op.bucket_1;
    m3_second_position <= source_position;

    if (rst || clear || !m2_active) begin
      read_push          <= 1'b0;
      write_push         <= 1'b0;
      job_push           <= 1'b0;
      event_push         <= 1'b0;
      replay_push        <= 1'b0;
      maint_result_valid <= 1'b0;
      m3_write_valid     <= 1'b0;
      m3_second_valid    <= 1'b0;
      order_valid        <= 1'b0;
    end else begin
      read_push          <= take_read || take_replace || take_move || take_age;
      write_push         <= take_insert || (end_status && hold_write_state);
      job_push           <= take_job || (end_status && hold_delete);
      event_push         <= do_miss || take_insert || epoch_op || (end_status && !hold_found && !wait_found);
      replay_push        <= do_round;
      maint_result_valid <= m2_insert || m2_replace || m2_move || m2_move_commit || m2_age || m2_age_commit;
      m3_write_valid     <= take_insert || move_commit || clear_commit || (end_status && hold_delete);
      m3_second_valid    <= move_commit;
      order_valid        <= do_miss || end_status || epoch_op || take_insert || move_commit || clear_commit;
    end
  end

  // the move's source clear in g+11, which carries waiting changes to the destination

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      port_b_valid       <= m2_active && !rst && !clear &&
                            (take_insert || move_commit || clear_commit || (end_status && hold_delete));
      port_b_bucket      <= m3_write_bucket_next;
      port_b_position    <= m3_write_position_next;
      port_b_fp          <= m3_write_fp_next;
      port_b_delete      <= m3_write_delete_next;
      port_b_source      <= 1'b0;
    end else begin
      port_b_valid       <= m3_second_valid && !rst && !clear;
      port_b_bucket      <= m3_second_bucket;
      port_b_position    <= m3_second_position;
      port_b_fp          <= '0;
      port_b_delete      <= 1'b0;
      port_b_source      <= 1'b1;
      port_b_destination <= {m3_write_bucket, m3_write_position};
    end
  end

  // places, counts and events, registered with the M3 pushes

  logic [16:0] flows;

  always_ff @(posedge clk) begin
    place_decided <= '0;
    place_release <= '0;
    unest_delta   <= '0;
    events        <= '0;
    if (rst || clear) begin
      flows <= '0;
    end else if (m2_active) begin
      logic [PORTS-1:0] unest_up, unest_down;
      unest_up   = '0;
      unest_down = '0;
      if (lookup_decided_m2) begin
        place_decided[m2_op.lane] <= 2'b01 << m2_op.place;
        place_release[m2_op.lane] <= 2'b01 << m2_op.place;
      end
      if (take_insert) begin
        unest_up[{maint_entry.key.pair, maint_entry.state.opener}] = 1'b1;
        flows <= flows + 17'd1;
      end
      if (clear_commit && commit_unest) unest_down[commit_port] = 1'b1;
      if (end_status && hold_found && m2_op.request.side && hold_unest_down) unest_down[hold_port] = 1'b1;
      for (int q = 0; q < PORTS; q++) unest_delta[q] <= {unest_up[q], unest_down[q]};
      if (clear_commit || (end_status && hold_delete)) flows <= flows - 17'd1;
      events.lookup     <= m2_first_pass;
      events.miss       <= do_miss;
      events.insert     <= take_insert;
      events.move       <= move_commit;
      events.delete_age <= clear_commit && m2_age_commit;
      events.delete_rst <= (clear_commit && m2_delete_commit) || (end_status && hold_delete);
    end
  end

  assign flows_in_use = flows;

`ifndef SYNTHESIS
  // the end status takes word 3 of a hold that RW takes in the cycle before from RW's own write
  always_ff @(posedge clk)
    if (!rst && !clear && flight_rw_valid && flight_rw.hold_write && flight_rw.hold)
      assert (flight_rw.word_3_write) else $error("hold of entry %0d taken without word 3", flight_rw.entry);

  logic m2_free_two;
  always_ff @(posedge clk) m2_free_two <= free_two;

  // the front takes contexts in even cycles only
  always_ff @(posedge clk)
    if (!rst && context_take) assert (!context_take_last) else $error("contexts taken in two cycles in a row");

  // a destination's late word 3 is written before the next move's RW
  always_ff @(posedge clk)
    if (!rst && !clear && flight_rw_valid && flight_rw.destination_write && flight_rw.word_3_write)
      assert (!late_word_3_valid) else $error("late word 3 of entry %0d not yet written", late_word_3_entry);

  // an entry that M2 acts on is still in the table, and every allocation finds a free entry
  always_ff @(posedge clk)
    if (!rst && !clear) begin
      if (take_job) assert (fl_valid[picked_flight]) else $error("compare job on free entry %0d", picked_flight);
      if (clear_commit) assert (fl_valid[commit_flight]) else $error("commit on free entry %0d", commit_flight);
      if (take_read || take_replace || take_age || take_insert)
        assert (m2_free_first != '0) else $error("no free in-flight entry");
      if (take_move) assert (m2_free_two) else $error("no two free in-flight entries for a move");
    end

  // a waiting change moves with its flow into the context's other bucket
  always_ff @(posedge clk)
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [CANDIDATE_W-1:0] target;
      target = ctx_target[c];
      if (!rst && !clear && port_b_valid && port_b_source && ctx_target_valid[c] &&
          target[1:0] == port_b_slot[1:0] && (target[2] ? port_b_in_2[c] : port_b_in_1[c]))
        assert (port_b_destination[SLOT_W-1:2] == (target[2] ? ctx_bucket_1[c] : ctx_bucket_2[c]))
          else $error("context %0d: move destination outside its buckets", c);
    end

  // the key copy of a move's destination finds the key port free and RW's key unchanged
  flow_key_t copy_check;
  always_ff @(posedge clk) begin
    copy_check <= flight_key_write.key;
    if (!rst && !clear && key_copy) begin
      assert (!(m2_active && (m2_insert || m2_replace)) && !flight_key_write_valid)
        else $error("key copy of entry %0d meets another key write", key_copy_entry);
      assert (flight_key_write.key == copy_check) else $error("key of entry %0d changed before its copy", key_copy_entry);
    end
  end

  // the RST's own end status never reaches M1 in the cycle in which its lookup takes the flag
  always_ff @(posedge clk)
    if (!rst && !clear && rst_capture && match_valid && odd_cycle && op.kind == PO_END)
      assert (!(op.lane == rst_capture_lane && op.request.tag == rst_capture_tag))
        else $error("end status of lane %0d meets the capture of its RST", op.lane);

  // no operation in the M1 after a move needs its destination's slot
  always_ff @(posedge clk)
    if (!rst && !clear && destination_late && match_valid && odd_cycle)
      assert (op.kind == PO_LOOKUP || op.kind == PO_UPDATE || op.kind == PO_END || op.kind == PO_EPOCH
              || op.kind == PO_DELETE_COMMIT)
        else $error("maintenance operation in M1 while a move destination is written");

  // two in-flight entries never name one slot, checked in the odd cycles, when every valid entry has its slot
  always_ff @(posedge clk)
    if (!rst && !clear && odd_cycle)
      for (int e = 0; e < FLIGHTS; e++)
        for (int f = e + 1; f < FLIGHTS; f++)
          assert (!(fl_valid[e] && fl_valid[f] && fl_bucket[e] == fl_bucket[f] && fl_position[e] == fl_position[f]))
            else $error("slot %h:%b in the in-flight table twice", fl_bucket[e], fl_position[e]);
`endif

  assign idle = !match_valid && !m2_valid && !m3_write_valid && !m3_second_valid && !port_b_valid;

endmodule
