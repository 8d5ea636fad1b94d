// flat fields around match_loop, so that the C++ harness never depends on struct layouts
module match_harness
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 odd_cycle,
  input  logic [15:0]          lane_epochs,
  input  logic [TIME_W-1:0]    now,

  input  logic                 match_valid,
  input  logic [3:0]           op_kind,
  input  logic                 op_replay,
  input  logic [2:0]           op_lane,
  input  logic [4:0]           op_context,
  input  logic                 op_place,
  input  logic [13:0]          op_bucket_1,
  input  logic [13:0]          op_bucket_2,
  input  logic [11:0]          op_fp,
  input  logic [1:0]           op_epoch,
  input  logic [6:0]           op_tag,
  input  logic                 op_side,
  input  logic [3:0]           op_flags,
  input  logic [31:0]          op_key_low,
  input  logic [47:0]          image_1,
  input  logic [47:0]          image_2,

  input  logic [3:0]           maint_kind,
  input  logic [5:0]           maint_pending,
  input  logic [1:0]           maint_generation,
  input  logic [31:0]          maint_key_low,
  input  logic [1:0]           maint_pair,
  input  logic                 maint_permit,
  input  logic                 maint_opener,
  input  logic [1:0]           maint_position,
  input  logic [1:0]           maint_position_2,
  input  logic [7:0]           maint_excluded,
  input  logic [4:0]           maint_flight,
  input  logic [4:0]           maint_flight_2,
  input  logic [1:0]           maint_release,

  output logic                 context_free,
  output logic [4:0]           context_next,
  input  logic                 context_take,
  input  logic [4:0]           context_take_number,
  input  logic [4:0]           replay_context,
  output logic [13:0]          replay_bucket_1,
  output logic [11:0]          replay_fp,
  output logic                 flight_room,
  output logic                 flights_over_half,

  output logic                 filter_write_valid,
  output logic [15:0]          filter_write_slot,
  output logic [11:0]          filter_write_fp,

  output logic                 read_push,
  output logic [15:0]          read_slot,
  output logic [3:0]           read_words,
  output logic [1:0]           read_kind,
  output logic [4:0]           read_context,
  output logic [4:0]           read_flight,
  output logic [2:0]           read_candidate,
  output logic                 read_answered,
  input  logic [5:0]           tag_write_pointer,
  output logic                 write_push,
  output logic [15:0]          write_slot,
  output logic [3:0]           write_words,
  output logic [35:0]          write_word_3,
  output logic [31:0]          write_key_low,
  output logic [4:0]           write_entry,
  output logic                 job_push,
  output logic [1:0]           job_kind,
  output logic [4:0]           job_context,
  output logic [4:0]           job_flight,
  output logic [2:0]           job_candidate,
  output logic                 job_answered,
  output logic [5:0]           job_tag_mark,
  output logic                 event_push,
  output logic [2:0]           event_kind,
  output logic [2:0]           event_lane,
  output logic [6:0]           event_tag,
  output logic [1:0]           event_epoch,
  output logic                 event_side,
  output logic [31:0]          event_key_low,
  output logic [15:0]          event_slot,
  output logic [5:0]           event_pending,
  output logic [4:0]           event_flight,
  output logic                 replay_push,
  output logic [1:0]           replay_kind,
  output logic [4:0]           replay_number,
  output logic                 maint_result_valid,
  output logic [2:0]           maint_code,
  output logic [4:0]           maint_result_flight,
  output logic [4:0]           maint_result_flight_2,
  output logic [15:0]          place_decided,
  output logic [15:0]          place_release,
  output logic [7:0]           unest_up,
  output logic [7:0]           unest_down,

  input  logic                 flight_rw_valid,
  input  logic [4:0]           rw_entry,
  input  logic                 rw_lock_write,
  input  logic [2:0]           rw_lock,
  input  logic                 rw_image_write,
  input  logic                 rw_word_3_write,
  input  logic [35:0]          rw_word_3,
  input  logic                 rw_hold_write,
  input  logic                 rw_hold,
  input  logic [2:0]           rw_hold_lane,
  input  logic [6:0]           rw_hold_tag,
  input  logic [1:0]           rw_hold_epoch,
  input  logic [2:0]           rw_hold_next_state,
  input  logic                 rw_hold_remove,
  input  logic                 rw_users_down,
  input  logic                 rw_writes_up,
  input  logic                 rw_destination_write,
  input  logic [4:0]           rw_destination,
  input  logic                 rw_destination_writes_up,
  input  logic                 key_write_valid,
  input  logic [4:0]           key_write_entry,
  input  logic [31:0]          key_write_low,
  input  logic [1:0]           key_write_pair,
  input  logic                 context_rw_valid,
  input  logic [4:0]           context_rw_number,
  input  logic [1:0]           context_rw_stage,
  input  logic                 context_rw_exclude,
  input  logic [2:0]           context_rw_candidate,
  input  logic                 context_rw_answered,
  input  logic [15:0]          place_decided_record,
  input  logic [4:0]           flight_read_entry,
  output logic                 fl_valid,
  output logic [15:0]          fl_slot,
  output logic [2:0]           fl_lock,
  output logic                 fl_image_known,
  output logic [4:0]           fl_key_entry,
  output logic [35:0]          fl_word_3,
  output logic [1:0]           fl_writes,
  output logic [4:0]           fl_users,
  output logic                 fl_hold,
  output logic [5:0]           fl_pending,
  output logic                 fl_moved,
  input  logic [4:0]           context_status_entry,
  output logic [1:0]           ctx_stage,
  output logic                 ctx_ended,
  output logic                 ctx_good,
  output logic                 ctx_answered,
  input  logic [4:0]           key_read_entry,
  output logic [31:0]          key_read_low,
  input  logic                 write_moved_valid,
  input  logic [4:0]           write_moved_entry,

  output logic [16:0]          flows_in_use,
  output logic [12:0]          events,
  output logic                 order_valid,
  output logic [2:0]           order_kind,
  output logic                 order_miss,
  output logic                 m2_wrote,
  output logic                 idle
);

  pipe_op_t           op;
  maintenance_entry_t maint;
  context_hash_t      hash;
  sram_cmd_t          read_cmd, write_cmd;
  pipe_read_tag_t     read_tag;
  compare_job_t       job;
  event_entry_t       event_entry;
  replay_entry_t      replay;
  maint_result_t      result;
  count_delta_t [PORTS-1:0] unest_delta;
  flight_rw_t         rw;
  flight_key_write_t  key_write;
  context_rw_t        context_write;
  flight_entry_t      flight;
  context_status_t    status;
  flow_key_t          key_read;
  engine_events_t     event_strobes;
  order_t             observed;
  logic [BUCKET_W-1:0] write_bucket;
  logic [1:0]          write_position;

  always_comb begin
    op                   = '0;
    op.kind              = pipe_op_kind_t'(op_kind);
    op.replay            = op_replay;
    op.lane              = op_lane;
    op.context_number    = op_context;
    op.place             = op_place;
    op.bucket_1          = op_bucket_1;
    op.bucket_2          = op_bucket_2;
    op.fp                = op_fp;
    op.request.lookup    = op_kind != 4'(PO_END);
    op.request.epoch     = op_epoch;
    op.request.tag       = op_tag;
    op.request.side      = op_side;
    op.request.tcp_flags = op_flags;
    op.request.key       = flow_key_t'({86'd0, op_key_low});

    maint                = '0;
    maint.kind           = maintenance_kind_t'(maint_kind);
    maint.pending        = maint_pending;
    maint.generation     = maint_generation;
    maint.key            = flow_key_t'({86'd0, maint_key_low});
    maint.key.pair       = maint_pair;
    maint.state.permit   = maint_permit;
    maint.state.opener   = maint_opener;
    maint.state.tcp_state = ST_NEW;
    maint.bucket_1       = op_bucket_1;
    maint.bucket_2       = op_bucket_2;
    maint.fp             = op_fp;
    maint.position       = maint_position;
    maint.position_2     = maint_position_2;
    maint.excluded       = maint_excluded;
    maint.flight         = maint_flight;
    maint.flight_2       = maint_flight_2;
    maint.release_entry  = maint_release;

    rw                        = '0;
    rw.entry                  = rw_entry;
    rw.lock_write             = rw_lock_write;
    rw.lock                   = flight_lock_t'(rw_lock);
    rw.image_write            = rw_image_write;
    rw.word_3_write           = rw_word_3_write;
    rw.word_3                 = rw_word_3;
    rw.hold_write             = rw_hold_write;
    rw.hold                   = rw_hold;
    rw.hold_lane              = rw_hold_lane;
    rw.hold_tag               = rw_hold_tag;
    rw.hold_epoch             = rw_hold_epoch;
    rw.hold_next_state        = rw_hold_next_state;
    rw.hold_remove            = rw_hold_remove;
    rw.users_down             = rw_users_down;
    rw.writes_up              = rw_writes_up;
    rw.destination_write      = rw_destination_write;
    rw.destination            = rw_destination;
    rw.destination_writes_up  = rw_destination_writes_up;

    key_write                 = '0;
    key_write.entry           = key_write_entry;
    key_write.key             = flow_key_t'({86'd0, key_write_low});
    key_write.key.pair        = key_write_pair;

    context_write                = '0;
    context_write.context_number = context_rw_number;
    context_write.stage          = context_stage_t'(context_rw_stage);
    context_write.exclude        = context_rw_exclude;
    context_write.candidate      = context_rw_candidate;
    context_write.answered       = context_rw_answered;
  end

  match_loop dut (
    .clk, .rst, .clear, .running(1'b1), .odd_cycle, .lane_epoch(lane_epochs), .now,
    .match_valid, .match_op(op), .match_image_1(image_1), .match_image_2(image_2), .maint_entry(maint),
    .context_free, .context_next, .context_take, .context_take_number, .replay_context, .replay_hash(hash),
    .flight_room, .flights_over_half,
    .filter_write_valid, .filter_write_bucket(write_bucket), .filter_write_position(write_position),
    .filter_write_fp,
    .read_push, .read_cmd, .read_tag, .tag_write_pointer, .write_push, .write_cmd, .write_entry,
    .job_push, .job, .event_push, .event_entry, .replay_push, .replay,
    .maint_result_valid, .maint_result(result), .place_decided, .place_release, .unest_delta,
    .flight_rw_valid, .flight_rw(rw), .flight_key_write_valid(key_write_valid), .flight_key_write(key_write),
    .context_rw_valid, .context_rw(context_write), .place_decided_record,
    .flight_read_entry, .flight_read(flight), .context_status_entry, .context_status(status), .m2_wrote,
    .key_read_entry, .key_read_data(key_read), .write_moved_valid, .write_moved_entry,
    .flows_in_use, .events(event_strobes), .order_valid, .order(observed), .idle
  );

  assign replay_bucket_1   = hash.bucket_1;
  assign replay_fp         = hash.fp;
  assign filter_write_slot = {write_bucket, write_position};
  assign read_slot         = read_cmd.slot;
  assign read_words        = read_cmd.words;
  assign read_kind         = read_tag.kind;
  assign read_context      = read_tag.context_number;
  assign read_flight       = read_tag.flight;
  assign read_candidate    = read_tag.candidate;
  assign read_answered     = read_tag.answered;
  assign write_slot        = write_cmd.slot;
  assign write_words       = write_cmd.words;
  assign write_word_3      = write_cmd.data[143:108];
  assign write_key_low     = write_cmd.data[31:0];
  assign job_kind          = job.kind;
  assign job_context       = job.context_number;
  assign job_flight        = job.flight;
  assign job_candidate     = job.candidate;
  assign job_answered      = job.answered;
  assign job_tag_mark      = job.tag_mark;
  assign event_kind        = event_entry.kind;
  assign event_lane        = event_entry.lane;
  assign event_tag         = event_entry.tag;
  assign event_epoch       = event_entry.epoch;
  assign event_side        = event_entry.side;
  assign event_key_low     = event_entry.key[31:0];
  assign event_slot        = event_entry.slot;
  assign event_pending     = event_entry.pending;
  assign event_flight      = event_entry.flight;
  assign replay_kind       = replay.kind;
  assign replay_number     = replay.context_number;
  assign maint_code        = result.code;
  assign maint_result_flight   = result.flight;
  assign maint_result_flight_2 = result.flight_2;
  assign fl_valid          = flight.valid;
  assign fl_slot           = flight.slot;
  assign fl_lock           = flight.lock;
  assign fl_image_known    = flight.image_known;
  assign fl_key_entry      = flight.key_entry;
  assign fl_word_3         = flight.word_3;
  assign fl_writes         = flight.writes;
  assign fl_users          = flight.users;
  assign fl_hold           = flight.hold;
  assign fl_pending        = flight.pending;
  assign fl_moved          = flight.moved;
  assign ctx_stage         = status.stage;
  assign ctx_ended         = status.ended;
  assign ctx_good          = status.good;
  assign ctx_answered      = status.answered;
  assign key_read_low      = key_read[31:0];
  assign events            = event_strobes;
  assign order_kind        = observed.kind;
  assign order_miss        = observed.miss;

  always_comb
    for (int l = 0; l < PORTS; l++) begin
      unest_up[l]   = unest_delta[l].up;
      unest_down[l] = unest_delta[l].down;
    end

endmodule
