module engine_front
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             clear,
  input  logic                             running,
  input  logic                             odd_cycle,
  input  logic  [PORTS-1:0][EPOCH_W-1:0]   lane_epoch,

  // lane heads, a lookup and an end status per lane
  input  logic           [PORTS-1:0]       request_valid,
  input  lane_request_t  [PORTS-1:0]       request,
  output logic           [PORTS-1:0]       request_take,
  input  logic           [PORTS-1:0]       end_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_request_t  [PORTS-1:0]       end_request,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           [PORTS-1:0]       end_take,
  input  logic           [PORTS-1:0]       epoch_change,

  // maintenance register
  input  logic                             maint_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  maintenance_entry_t               maint_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             maint_take,

  // replay queue pushes, M3 in odd cycles and R0+4 in even ones
  input  logic                             replay_push_match,
  input  replay_entry_t                    replay_match,
  input  logic                             replay_push_record,
  input  replay_entry_t                    replay_record,

  // grant terms
  input  logic                             context_free,
  input  logic           [CONTEXT_W-1:0]   context_next,
  output logic                             context_take,
  output logic           [CONTEXT_W-1:0]   context_take_number,
  output logic           [CONTEXT_W-1:0]   replay_context,
  input  context_hash_t                    replay_hash,
  input  logic           [PORTS-1:0]       place_free,
  input  logic           [PORTS-1:0]       place_next,
  output logic                             place_take,
  output logic           [LANE_W-1:0]      place_take_lane,
  output logic           [TAG_W-1:0]       place_take_tag,
  output logic           [EPOCH_W-1:0]     place_take_epoch,
  output logic                             place_flow_valid,
  output logic           [LANE_W-1:0]      place_flow_lane,
  output logic                             place_flow_place,
  output logic           [BUCKET_W-1:0]    place_flow_bucket,
  output logic           [FP_W-1:0]        place_flow_fp,
  input  logic           [PORTS-1:0]       end_ready,
  input  logic                             release_free,
  output logic                             release_take,
  input  logic                             read_room,
  input  logic                             tag_room,
  input  logic                             compare_room,
  input  logic                             flight_room,

  // flow_hash
  output logic                             hash_start,
  output flow_key_t                        hash_key,
  input  logic           [BUCKET_W-1:0]    hash_i1,
  input  logic           [BUCKET_W-1:0]    hash_i2,
  input  logic           [FP_W-1:0]        hash_fp,

  // filter port A, shared with the path search and the age sweep
  output logic                             filter_read_valid,
  output logic           [BUCKET_W-1:0]    filter_read_bucket,
  input  logic                             filter_result_valid,
  input  logic           [4*FP_W-1:0]      filter_result,
  input  logic                             search_read_request,
  input  logic           [BUCKET_W-1:0]    search_read_bucket,
  output logic                             search_read_grant,
  output logic                             search_read_valid,
  input  logic                             sweep_read_request,
  input  logic           [BUCKET_W-1:0]    sweep_read_bucket,
  output logic                             sweep_read_grant,
  output logic                             sweep_read_valid,

  // port B, merged into the bucket_1 image at g+7
  input  logic                             filter_write_valid,
  input  logic           [BUCKET_W-1:0]    filter_write_bucket,
  input  logic           [1:0]             filter_write_position,
  input  logic           [FP_W-1:0]        filter_write_fp,

  // context RAMs, read by the record path in even cycles
  input  logic           [CONTEXT_W-1:0]   context_read_entry,
  output flow_key_t                        context_key_data,
  output context_fields_t                  context_fields,

  // M1
  output logic                             match_valid,
  output pipe_op_t                         match_op,
  output logic           [4*FP_W-1:0]      match_image_1,
  output logic           [4*FP_W-1:0]      match_image_2,

  output logic                             idle
);

  // sources 0 to 7 are the lanes, 8 the maintenance register and 9 the replay queue, served round
  // robin; an epoch operation is picked ahead of them
  localparam int SOURCES     = PORTS + 2;
  localparam int MAINTENANCE = PORTS;
  localparam int REPLAY      = PORTS + 1;
  localparam int REPLAYS     = 1 << CONTEXT_W;

  // replay queue, the head kept in a register

  replay_entry_t        replay_store [REPLAYS];
  replay_entry_t        replay_head, replay_item;
  logic [CONTEXT_W:0]   replay_read, replay_write;
  logic                 replay_valid, replay_push, replay_pop, replay_store_empty, replay_head_free, replay_bypass;

  assign replay_push        = replay_push_match || replay_push_record;
  assign replay_item        = replay_push_match ? replay_match : replay_record;
  assign replay_store_empty = replay_read == replay_write;
  assign replay_head_free   = !replay_valid || replay_pop;
  assign replay_bypass      = replay_push && replay_head_free && replay_store_empty;
  assign replay_context     = replay_head.context_number;

  always_ff @(posedge clk) begin
    if (replay_push && !replay_bypass) replay_store[replay_write[CONTEXT_W-1:0]] <= replay_item;
    if (replay_head_free) replay_head <= replay_store_empty ? replay_item : replay_store[replay_read[CONTEXT_W-1:0]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      replay_valid <= 1'b0;
      replay_read  <= '0;
      replay_write <= '0;
    end else if (clear) begin
      replay_valid <= 1'b0;
      replay_read  <= '0;
      replay_write <= '0;
    end else begin
      if (replay_head_free) replay_valid <= !replay_store_empty || replay_push;
      if (replay_head_free && !replay_store_empty) replay_read <= replay_read + 1'b1;
      if (replay_push && !replay_bypass) replay_write <= replay_write + 1'b1;
    end
  end

  // epoch operations, one per change of a lane's epoch

  logic [PORTS-1:0] epoch_pending, epoch_first;

  always_comb
    for (int lane = 0; lane < PORTS; lane++)
      epoch_first[lane] = epoch_pending[lane] && (epoch_pending & PORTS'((1 << lane) - 1)) == '0;

  // F0: requests from registered terms, pick in an odd cycle

  logic [SOURCES-1:0] requests, mask, later, first_later, first_any, pick;
  logic [PORTS-1:0]   end_offer, lookup_offer;
  logic               room, insert_kind, pick_cycle, pick_open, epoch_grant, grant;

  assign room        = read_room && tag_room && compare_room && flight_room;
  assign insert_kind = maint_entry.kind == MAINT_INSERT || maint_entry.kind == MAINT_REPLACE;
  assign pick_cycle  = odd_cycle && running;

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      end_offer[lane]    = end_valid[lane] && end_ready[lane];
      lookup_offer[lane] = request_valid[lane] && place_free[lane] && context_free;
      requests[lane]     = end_offer[lane] || lookup_offer[lane];
    end
    requests[MAINTENANCE] = maint_valid && (!insert_kind || release_free);
    requests[REPLAY]      = replay_valid;
  end

  assign later = requests & mask;

  // each source looks at the sources below it directly, not through a chain
  always_comb
    for (int source = 0; source < SOURCES; source++) begin
      first_later[source] = later[source] && (later & SOURCES'((1 << source) - 1)) == '0;
      first_any[source]   = requests[source] && (requests & SOURCES'((1 << source) - 1)) == '0;
    end

  assign pick        = later != '0 ? first_later : first_any;
  assign epoch_grant = pick_cycle && epoch_pending != '0;
  assign pick_open   = pick_cycle && epoch_pending == '0 && room;
  assign grant       = pick_open && requests != '0;

  logic [SOURCES-1:0]   winner;
  logic [PORTS-1:0]     epoch_winner, winner_end;
  logic                 winner_valid, winner_any;
  logic [CONTEXT_W-1:0] context_held;
  context_hash_t        replay_hash_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      winner       <= '0;
      winner_end   <= '0;
      epoch_winner <= '0;
      winner_valid <= 1'b0;
      winner_any   <= 1'b0;
    end else if (clear) begin
      winner       <= '0;
      winner_end   <= '0;
      epoch_winner <= '0;
      winner_valid <= 1'b0;
      winner_any   <= 1'b0;
    end else begin
      // pick is zero while no source requests, so the winner leaves out the test of requests. A lane
      // whose end status and lookup both qualify sends the end status, which is the older.
      winner       <= pick_open ? pick : '0;
      winner_end   <= pick_open ? pick[PORTS-1:0] & end_offer : '0;
      epoch_winner <= epoch_grant ? epoch_first : '0;
      winner_valid <= grant || epoch_grant;
      winner_any   <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_cycle) begin
      context_held     <= context_next;
      replay_hash_held <= replay_hash;
    end
  end

  // F1: take the winner's head, move the mask

  logic [SOURCES-1:0] mask_next;
  logic [PORTS-1:0]   lookup_winner;
  logic               lookup_taken;

  always_comb
    for (int source = 0; source < SOURCES; source++)
      mask_next[source] = (winner & SOURCES'((1 << source) - 1)) != '0;

  assign lookup_winner = winner[PORTS-1:0] & ~winner_end;
  assign request_take  = lookup_winner;
  assign end_take      = winner_end;
  assign maint_take    = winner[MAINTENANCE];
  assign replay_pop    = winner[REPLAY];
  assign release_take  = winner[MAINTENANCE] && insert_kind;
  assign lookup_taken  = lookup_winner != '0;

  assign context_take        = lookup_taken;
  assign context_take_number = context_held;
  assign place_take          = lookup_taken;

  always_comb begin
    place_take_lane  = '0;
    place_take_tag   = '0;
    place_take_epoch = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      place_take_lane  |= LANE_W'(lane) & {LANE_W{lookup_winner[lane]}};
      place_take_tag   |= request[lane].tag & {TAG_W{lookup_winner[lane]}};
      place_take_epoch |= request[lane].epoch & {EPOCH_W{lookup_winner[lane]}};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mask          <= '1;
      epoch_pending <= '0;
    end else if (clear) begin
      mask          <= '1;
      epoch_pending <= '0;
    end else begin
      if (winner_any) mask <= mask_next;
      epoch_pending <= (epoch_pending & ~epoch_winner) | epoch_change;
    end
  end

  // selection by an and-or under the registered winner

  pipe_op_t next_op;

  always_comb begin
    pipe_op_t lane_op, maint_op, replay_op, epoch_op;

    maint_op          = '0;
    maint_op.kind     = pipe_op_kind_t'(4'(maint_entry.kind) + 4'(PO_INSERT));
    maint_op.bucket_1 = maint_entry.bucket_1;
    maint_op.bucket_2 = maint_entry.bucket_2;
    maint_op.fp       = maint_entry.fp;
    maint_op.request.key = maint_entry.key;

    replay_op                   = '0;
    replay_op.kind              = pipe_op_kind_t'(4'(replay_head.kind));
    replay_op.replay            = 1'b1;
    replay_op.lane              = context_fields.lane;
    replay_op.context_number    = replay_head.context_number;
    replay_op.place             = context_fields.place;
    replay_op.bucket_1          = replay_hash_held.bucket_1;
    replay_op.bucket_2          = replay_hash_held.bucket_2;
    replay_op.fp                = replay_hash_held.fp;
    replay_op.request.lookup    = 1'b1;
    replay_op.request.epoch     = context_fields.epoch;
    replay_op.request.tag       = context_fields.tag;
    replay_op.request.side      = context_fields.side;
    replay_op.request.tcp_flags = context_fields.tcp_flags;
    replay_op.request.icmp_type = context_fields.icmp_type;
    replay_op.request.key       = context_key_data;

    next_op = pipe_op_t'((maint_op & {$bits(pipe_op_t){winner[MAINTENANCE]}})
                       | (replay_op & {$bits(pipe_op_t){winner[REPLAY]}}));
    for (int lane = 0; lane < PORTS; lane++) begin
      lane_op                = '0;
      lane_op.kind           = PO_LOOKUP;
      lane_op.lane           = LANE_W'(lane);
      lane_op.context_number = context_held;
      // verdict_places takes the place named by place_next in F1, which may differ from F0's when a
      // place frees in the pick cycle
      lane_op.place          = place_next[lane];
      lane_op.request        = request[lane];
      next_op                = pipe_op_t'(next_op | (lane_op & {$bits(pipe_op_t){lookup_winner[lane]}}));

      // an end status carries only its frame and whether it ended good
      lane_op                = '0;
      lane_op.kind           = PO_END;
      lane_op.lane           = LANE_W'(lane);
      lane_op.request.epoch  = end_request[lane].epoch;
      lane_op.request.tag    = end_request[lane].tag;
      lane_op.request.side   = end_request[lane].side;
      next_op                = pipe_op_t'(next_op | (lane_op & {$bits(pipe_op_t){winner_end[lane]}}));

      epoch_op               = '0;
      epoch_op.kind          = PO_EPOCH;
      epoch_op.lane          = LANE_W'(lane);
      epoch_op.request.epoch = lane_epoch[lane];
      next_op                = pipe_op_t'(next_op | (epoch_op & {$bits(pipe_op_t){epoch_winner[lane]}}));
    end
  end

  // issue register at g+2 and the carry to M1

  localparam int CARRY = 6;    // g+2 to g+7

  logic     [CARRY-1:0] carry_valid;
  pipe_op_t [CARRY-1:0] carry_op;
  logic                 hashed_5, op_read_1, op_read_2;
  pipe_op_t             op_5;

  function automatic logic reads_filter(pipe_op_kind_t kind);
    return kind != PO_END && kind != PO_EPOCH;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      carry_valid <= '0;
      match_valid <= 1'b0;
    end else if (clear) begin
      carry_valid <= '0;
      match_valid <= 1'b0;
    end else begin
      carry_valid <= {carry_valid[CARRY-2:0], winner_valid};
      match_valid <= carry_valid[CARRY-1];
    end
  end

  // The port A select terms of g+5 and g+6 are decoded from carry_op[2] a cycle ahead, so that the
  // address of the 48 filter blocks comes from registers through the select alone. A lane lookup
  // takes its buckets and fp from the hash at g+5.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      op_read_1 <= 1'b0;
      op_read_2 <= 1'b0;
    end else if (clear) begin
      op_read_1 <= 1'b0;
      op_read_2 <= 1'b0;
    end else begin
      op_read_1 <= carry_valid[2] && reads_filter(carry_op[2].kind);
      op_read_2 <= op_read_1;
    end
  end

  always_ff @(posedge clk) hashed_5 <= carry_op[2].kind == PO_LOOKUP && !carry_op[2].replay;

  always_comb begin
    op_5 = carry_op[3];
    if (hashed_5) begin
      op_5.bucket_1 = hash_i1;
      op_5.bucket_2 = hash_i2;
      op_5.fp       = hash_fp;
    end
  end

  // flow of a lane lookup's place, registered at g+6
  always_ff @(posedge clk or posedge rst) begin
    if (rst) place_flow_valid <= 1'b0;
    else     place_flow_valid <= carry_valid[3] && hashed_5 && !clear;
  end

  always_ff @(posedge clk) begin
    place_flow_lane   <= carry_op[3].lane;
    place_flow_place  <= carry_op[3].place;
    place_flow_bucket <= hash_i1;
    place_flow_fp     <= hash_fp;
  end

  always_ff @(posedge clk) begin
    carry_op[0] <= next_op;
    carry_op[1] <= carry_op[0];
    carry_op[2] <= carry_op[1];
    carry_op[3] <= carry_op[2];
    carry_op[4] <= op_5;
    carry_op[5] <= carry_op[4];
    match_op    <= carry_op[5];
  end

  assign hash_start = carry_valid[0] && carry_op[0].kind == PO_LOOKUP && !carry_op[0].replay;
  assign hash_key   = carry_op[0].request.key;

  // context RAMs, written at g+2 (odd), read for the replay head in odd cycles and for the record
  // path in even ones

  (* ram_style = "block" *) flow_key_t       context_keys [REPLAYS];
  (* ram_style = "block" *) context_fields_t context_words [REPLAYS];
  context_fields_t                           fields_in;
  logic [CONTEXT_W-1:0]                      context_address;

  assign fields_in = '{carry_op[0].lane, carry_op[0].request.tag, carry_op[0].request.epoch,
                       carry_op[0].request.side, carry_op[0].request.tcp_flags,
                       carry_op[0].request.icmp_type, carry_op[0].place};
  assign context_address = odd_cycle ? replay_context : context_read_entry;

  always_ff @(posedge clk) begin
    if (hash_start) begin
      context_keys[carry_op[0].context_number]  <= carry_op[0].request.key;
      context_words[carry_op[0].context_number] <= fields_in;
    end
    context_key_data <= context_keys[context_address];
    context_fields   <= context_words[context_address];
  end

  // port A: bucket_1 at g+5 and bucket_2 at g+6, the cycles between shared by search and sweep

  typedef enum logic [1:0] {OWNER_NONE, OWNER_OP, OWNER_SEARCH, OWNER_SWEEP} owner_t;

  logic   port_idle, idle_turn;
  owner_t owner_now, owner_1, owner_2;

  assign port_idle = running && !op_read_1 && !op_read_2;

  always_comb begin
    search_read_grant = 1'b0;
    sweep_read_grant  = 1'b0;
    if (port_idle) begin
      if (search_read_request && (!sweep_read_request || idle_turn)) search_read_grant = 1'b1;
      else if (sweep_read_request)                                 sweep_read_grant  = 1'b1;
    end
  end

  always_comb begin
    filter_read_valid  = 1'b1;
    filter_read_bucket = op_5.bucket_1;
    owner_now          = OWNER_OP;
    if (op_read_2) begin
      filter_read_bucket = carry_op[4].bucket_2;
    end else if (search_read_grant) begin
      filter_read_bucket = search_read_bucket;
      owner_now          = OWNER_SEARCH;
    end else if (sweep_read_grant) begin
      filter_read_bucket = sweep_read_bucket;
      owner_now          = OWNER_SWEEP;
    end else if (!op_read_1) begin
      filter_read_valid  = 1'b0;
      owner_now          = OWNER_NONE;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      owner_1   <= OWNER_NONE;
      owner_2   <= OWNER_NONE;
      idle_turn <= 1'b0;
    end else if (clear) begin
      owner_1   <= OWNER_NONE;
      owner_2   <= OWNER_NONE;
    end else begin
      owner_1 <= owner_now;
      owner_2 <= owner_1;
      if (search_read_grant)     idle_turn <= 1'b0;
      else if (sweep_read_grant) idle_turn <= 1'b1;
    end
  end

  assign search_read_valid = filter_result_valid && owner_2 == OWNER_SEARCH;
  assign sweep_read_valid  = filter_result_valid && owner_2 == OWNER_SWEEP;

  // the bucket_1 read has seen the port B writes of its cycle and the next, the write of g+7 is
  // merged here
  always_ff @(posedge clk) begin
    match_image_1 <= filter_result;
    for (int position = 0; position < 4; position++)
      if (filter_write_valid && filter_write_bucket == carry_op[5].bucket_1
          && filter_write_position == 2'(position))
        match_image_1[FP_W*position +: FP_W] <= filter_write_fp;
  end

  assign match_image_2 = filter_result;

  assign idle = !winner_valid && carry_valid == '0 && !match_valid;

endmodule
