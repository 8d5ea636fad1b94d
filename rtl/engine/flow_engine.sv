module flow_engine
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                             clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                             rst,
  /* verilator lint_on SYNCASYNCNET */

  // lanes
  input  logic           [PORTS-1:0]       link_valid,
  input  logic           [PORTS-1:0][31:0] link_data,
  output logic           [PORTS-1:0]       link_ready,
  output logic           [PORTS-1:0]       verdict_valid,
  output verdict_t       [PORTS-1:0]       verdict,
  input  logic  [PORTS-1:0][EPOCH_W-1:0]   lane_epoch,

  // classifier
  output logic                             classify_valid,
  output classify_req_t                    classify_req,
  input  logic                             classify_ready,
  input  logic                             classify_resp_valid,
  input  classify_resp_t                   classify_resp,

  // management
  input  engine_cfg_t                      cfg,
  input  logic                             tick,
  input  logic           [TIME_W-1:0]      now,
  input  logic                             flush,
  output engine_events_t                   events,
  output logic                             export_valid,
  output export_t                          export_data,
  input  logic                             export_full,
  output logic                             filter_ready,
  output logic           [16:0]            flows_in_use,
  output logic                             sram_reset_active,

  // SRAM controller
  output logic                             sram_cmd_valid,
  output sram_cmd_t                        sram_cmd,
  input  logic                             sram_cmd_ready,
  input  logic                             sram_resp_valid,
  input  logic           [143:0]           sram_resp,
  output logic                             sram_resp_ready,
  output logic                             sram_flush,
  input  logic                             sram_ready,
  input  logic                             sram_lost
);

  // start, clear and takeover sequence

  typedef enum logic [1:0] {CTRL_START, CTRL_CLEAR, CTRL_RUN, CTRL_STOP} control_t;

  control_t control;
  logic     takeover;
  logic     clear_start;
  logic     filter_clear_ready, hash_ready;
  logic     protocol_idle;
  logic     front_idle;

  assign clear_start = control == CTRL_START;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      control  <= CTRL_START;
      takeover <= 1'b0;
    end else begin
      case (control)
        CTRL_START: control <= CTRL_CLEAR;

        // a flush during the clear starts it again with the new seed
        CTRL_CLEAR: begin
          if (flush)
            control <= CTRL_START;
          else if (filter_clear_ready && hash_ready && sram_ready && !sram_lost) begin
            control  <= CTRL_RUN;
            takeover <= 1'b0;
          end
        end

        CTRL_RUN: if (sram_lost || flush) begin
          control  <= CTRL_STOP;
          takeover <= sram_lost;
        end

        CTRL_STOP: begin
          if (sram_lost) takeover <= 1'b1;
          if (front_idle && protocol_idle) control <= CTRL_START;
        end
      endcase
    end
  end

  logic flush_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                       flush_seen <= 1'b0;
    else if (control == CTRL_RUN && flush)         flush_seen <= 1'b1;
    else if (control == CTRL_CLEAR && flush)       flush_seen <= 1'b1;
    else if (clear_start)                          flush_seen <= 1'b0;
  end

  // the SRAM FIFOs are reset at every takeover and flush, and again for an sram_clk reset that comes
  // while the filter is cleared
  assign sram_flush = (clear_start && (takeover || flush_seen)) || (control == CTRL_CLEAR && sram_lost);

  logic running;

  assign running           = control == CTRL_RUN;
  assign filter_ready      = running;
  assign sram_reset_active = takeover || (control != CTRL_RUN && sram_lost);

  // lane receive, lookups in the request head and end statuses in a queue of their own, so that a
  // lookup can pass the end status of an earlier frame whose lookup is undecided

  logic          [PORTS-1:0] request_valid, request_take, epoch_change;
  lane_request_t [PORTS-1:0] request;
  logic          [PORTS-1:0] end_valid, end_take;
  lane_request_t [PORTS-1:0] end_request;
  logic [PORTS-1:0][TAG_W-1:0] end_tag_next;

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
    link_rx #(.END_DEPTH(4)) receive (
      .clk, .rst, .enable(running),
      .lane_epoch(lane_epoch[lane]), .epoch_change(epoch_change[lane]),
      .link_valid(link_valid[lane]), .link_data(link_data[lane]), .link_ready(link_ready[lane]),
      .request_valid(request_valid[lane]), .request(request[lane]), .request_take(request_take[lane]),
      .end_valid(end_valid[lane]), .end_request(end_request[lane]), .end_tag_next(end_tag_next[lane]),
      .end_take(end_take[lane])
    );
  end

  // arbitration; a lane lookup needs a free verdict place, and an end status the decision of its own
  // lookup

  logic [PORTS-1:0] place_free, place_next, end_ready;
  logic [PORTS-1:0] allow_lookup, allow_end, lane_lookup_enable, lane_end_enable;
  logic internal_enable, protocol_internal_room;
  logic [ENTRY_W-1:0] context_next;
  logic grant_lookup;
  logic [LANE_W-1:0] grant_lane;
  logic maintenance_valid, maintenance_take;
  op_t  maintenance_op;
  logic replay_valid, replay_take;
  op_t  replay_op;
  logic issue_valid;
  op_t  issue_op;
  logic sram_room;

  assign lane_lookup_enable = {PORTS{running && sram_room}} & allow_lookup & place_free;
  assign lane_end_enable    = {PORTS{running && sram_room}} & allow_end & end_ready;
  assign internal_enable    = running && sram_room && protocol_internal_room;

  lane_arbiter arbiter (
    .clk, .rst, .allow_lookup(lane_lookup_enable), .allow_end(lane_end_enable), .internal_enable,
    .context_next, .grant_lookup, .grant_lane,
    .lane_valid(request_valid), .lane_request(request), .lane_take(request_take),
    .end_valid, .end_request, .end_take,
    .maintenance_valid, .maintenance_op, .maintenance_take,
    .replay_valid, .replay_op, .replay_take,
    .issue_valid, .issue_op
  );

  // hash, with the operation carried alongside

  logic [BUCKET_W-1:0] hash_i1, hash_i2;
  logic [FP_W-1:0]     hash_f;
  logic                hash_start;
  logic [2:0]          carry_valid;
  op_t  [2:0]          carry_op;
  logic                issue_place;
  logic [2:0]          carry_place;

  // kept out of the port list, because Icarus declares an implicit one-bit net for a package name
  // that is first seen in a port connection, and that net then hides the name in the whole module
  assign hash_start = issue_valid && issue_op.kind == OP_LOOKUP && !issue_op.replay;

  /* verilator lint_off PINCONNECTEMPTY */
  flow_hash #(.USER_W(1)) hash (
    .clk, .reset(rst), .seed(cfg.hash_seed), .fill(clear_start), .ready(hash_ready),
    .in_valid(hash_start),
    .in_key(issue_op.request.key), .in_user(1'b0),
    .out_valid(), .out_user(), .out_i1(hash_i1), .out_i2(hash_i2), .out_f(hash_f)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge rst) begin
    if (rst) carry_valid <= '0;
    else     carry_valid <= {carry_valid[1:0], issue_valid && !clear_start};
  end

  always_ff @(posedge clk) begin
    carry_op    <= {carry_op[1:0], issue_op};
    carry_place <= {carry_place[1:0], issue_place};
    if (grant_lookup) issue_place <= place_next[grant_lane];
  end

  // filter read of both buckets, bucket_1 in the first cycle and bucket_2 in the second

  logic read_1_valid, read_2_valid, image_1_valid, match_valid;
  op_t  read_1_op, read_2_op, image_1_op, match_op;
  logic [4*FP_W-1:0] image_1, match_image_1, match_image_2;

  always_comb begin
    read_1_valid = carry_valid[2];
    read_1_op    = carry_op[2];
    if (read_1_op.kind == OP_LOOKUP && !read_1_op.replay) begin
      read_1_op.bucket_1 = hash_i1;
      read_1_op.bucket_2 = hash_i2;
      read_1_op.fp       = hash_f;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_2_valid  <= 1'b0;
      image_1_valid <= 1'b0;
      match_valid   <= 1'b0;
    end else begin
      read_2_valid  <= read_1_valid && !clear_start;
      image_1_valid <= read_2_valid && !clear_start;
      match_valid   <= image_1_valid && !clear_start;
    end
  end

  always_ff @(posedge clk) begin
    read_2_op  <= read_1_op;
    image_1_op <= read_2_op;
    match_op   <= image_1_op;
  end

  // port A: operations first, idle cycles shared round robin by path search and the age sweep

  typedef enum logic [1:0] {OWNER_NONE, OWNER_OP, OWNER_SEARCH, OWNER_SWEEP} owner_t;

  logic                read_valid;
  logic [BUCKET_W-1:0] read_bucket;
  logic                result_valid;
  logic [4*FP_W-1:0]   result;
  owner_t              owner_now, owner_1, owner_2;
  logic                op_read_1, op_read_2, port_idle;
  logic                search_rd_req, search_rd_grant, search_rd_valid;
  logic [BUCKET_W-1:0] search_rd_bucket;
  logic                sweep_rd_req, sweep_rd_grant, sweep_rd_valid;
  logic [BUCKET_W-1:0] sweep_rd_bucket;
  logic                idle_turn;

  assign op_read_1 = read_1_valid && op_uses_filter(read_1_op.kind);
  assign op_read_2 = read_2_valid && op_uses_filter(read_2_op.kind);
  assign port_idle = running && !op_read_1 && !op_read_2;

  always_comb begin
    search_rd_grant = 1'b0;
    sweep_rd_grant  = 1'b0;
    if (port_idle) begin
      if (search_rd_req && (!sweep_rd_req || idle_turn)) search_rd_grant = 1'b1;
      else if (sweep_rd_req)                             sweep_rd_grant  = 1'b1;
    end
  end

  always_comb begin
    read_valid  = 1'b0;
    read_bucket = read_1_op.bucket_1;
    owner_now   = OWNER_NONE;
    if (op_read_1) begin
      read_valid  = 1'b1;
      read_bucket = read_1_op.bucket_1;
      owner_now   = OWNER_OP;
    end else if (op_read_2) begin
      read_valid  = 1'b1;
      read_bucket = read_2_op.bucket_2;
      owner_now   = OWNER_OP;
    end else if (search_rd_grant) begin
      read_valid  = 1'b1;
      read_bucket = search_rd_bucket;
      owner_now   = OWNER_SEARCH;
    end else if (sweep_rd_grant) begin
      read_valid  = 1'b1;
      read_bucket = sweep_rd_bucket;
      owner_now   = OWNER_SWEEP;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      owner_1   <= OWNER_NONE;
      owner_2   <= OWNER_NONE;
      idle_turn <= 1'b0;
    end else begin
      if (clear_start) begin
        owner_1 <= OWNER_NONE;
        owner_2 <= OWNER_NONE;
      end else begin
        owner_1 <= owner_now;
        owner_2 <= owner_1;
      end
      if (search_rd_grant)     idle_turn <= 1'b0;
      else if (sweep_rd_grant) idle_turn <= 1'b1;
    end
  end

  assign search_rd_valid = result_valid && owner_2 == OWNER_SEARCH;
  assign sweep_rd_valid  = result_valid && owner_2 == OWNER_SWEEP;

  // the bucket_1 read has seen the port B writes of its own cycle and the next. The write of the
  // cycle after that is merged here, so that the match stage sees every write made before it.
  logic                filter_write_valid;
  logic [BUCKET_W-1:0] filter_write_bucket;
  logic [1:0]          filter_write_position;
  logic [FP_W-1:0]     filter_write_fp;

  always_ff @(posedge clk) begin
    if (result_valid && owner_2 == OWNER_OP && image_1_valid) begin
      image_1 <= result;
      for (int p = 0; p < 4; p++)
        if (filter_write_valid && filter_write_bucket == image_1_op.bucket_1 && filter_write_position == 2'(p))
          image_1[FP_W*p +: FP_W] <= filter_write_fp;
    end
  end

  assign match_image_1 = image_1;
  assign match_image_2 = result;

  filter_array filter (
    .clk, .reset(rst), .clear(clear_start), .ready(filter_clear_ready),
    .read_valid, .read_bucket, .result_valid, .result,
    .write_valid(filter_write_valid), .write_bucket(filter_write_bucket),
    .write_position(filter_write_position), .write_fp(filter_write_fp)
  );

  // path search of an insert whose buckets are full

  logic                    search_start;
  logic [BUCKET_W-1:0]     search_i1, search_i2;
  logic                    search_done, search_found;
  logic [1:0]              search_depth;
  logic [2:0][SLOT_W-1:0]  search_move_src, search_move_dst;
  logic [2:0][FP_W-1:0]    search_move_fp;

  // a search in progress is dropped with the tables; the reset comes from a register, so that the
  // asynchronous reset of path_search never sees a glitch
  logic search_reset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) search_reset <= 1'b1;
    else     search_reset <= clear_start;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  path_search search (
    .clk, .rst(search_reset),
    .start(search_start), .start_i1(search_i1), .start_i2(search_i2),
    .rd_req(search_rd_req), .rd_bucket(search_rd_bucket), .rd_grant(search_rd_grant),
    .rd_valid(search_rd_valid), .rd_data(result),
    .busy(), .done(search_done), .found(search_found), .depth(search_depth),
    .move_src(search_move_src), .move_dst(search_move_dst), .move_fp(search_move_fp),
    .target_slot(), .reads()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // age sweep

  logic              age_valid, age_take;
  logic [SLOT_W-1:0] age_slot;
  logic [FP_W-1:0]   age_fp;

  /* verilator lint_off PINCONNECTEMPTY */
  age_sweep sweep (
    .clk, .rst, .abort(clear_start), .tick(tick && running),
    .rd_req(sweep_rd_req), .rd_bucket(sweep_rd_bucket), .rd_grant(sweep_rd_grant),
    .rd_valid(sweep_rd_valid), .rd_data(result),
    .check_valid(age_valid), .check_slot(age_slot), .check_fp(age_fp), .check_take(age_take),
    .busy()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SRAM commands and in-order responses

  localparam int SRAM_SOURCES = 2;

  logic      [SRAM_SOURCES-1:0] sram_request_valid, sram_request_ready;
  sram_cmd_t [SRAM_SOURCES-1:0] sram_request_cmd;
  read_tag_t [SRAM_SOURCES-1:0] sram_request_tag;
  logic                         response_valid;
  read_tag_t                    response_tag;
  logic [143:0]                 response_record;

  /* verilator lint_off PINCONNECTEMPTY */
  sram_port #(.SOURCES(SRAM_SOURCES)) sram (
    .clk, .rst, .clear(sram_flush),
    .request_valid(sram_request_valid), .request_cmd(sram_request_cmd),
    .request_tag(sram_request_tag), .request_ready(sram_request_ready),
    .room(sram_room), .idle(),
    .sram_cmd_valid, .sram_cmd, .sram_cmd_ready,
    .sram_resp_valid, .sram_resp, .sram_resp_ready,
    .response_valid, .response_tag, .response_record
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // verdicts: two places per lane, delivered oldest first within a flow, and the walks of the match
  // stage on the walk source

  logic                 place_write_valid, place_write_place, place_hold, places_idle;
  lane_verdict_t        place_verdict;
  logic [PORTS-1:0][1:0] place_release;
  logic                 walk_valid, walk_ready;
  lane_verdict_t        walk_verdict;
  logic                 place_flow_valid;

  logic          [PIPE_VERDICT_SOURCES-1:0] place_source_valid, place_source_ready;
  logic          [PIPE_VERDICT_SOURCES-1:0] verdict_source_valid, verdict_source_ready;
  lane_verdict_t [PIPE_VERDICT_SOURCES-1:0] verdict_source;

  assign place_flow_valid = read_1_valid && read_1_op.kind == OP_LOOKUP && !read_1_op.replay;

  /* verilator lint_off PINCONNECTEMPTY */
  verdict_places places (
    .clk, .rst, .clear(clear_start), .takeover_start(1'b0), .odd_cycle(1'b0), .lane_epoch,
    .place_free, .place_next, .place_take(grant_lookup), .place_take_lane(grant_lane),
    .place_take_tag(request[grant_lane].tag), .place_take_epoch(request[grant_lane].epoch),
    .place_flow_valid, .place_flow_lane(read_1_op.lane), .place_flow_place(carry_place[2]),
    .place_flow_bucket(read_1_op.bucket_1), .place_flow_fp(read_1_op.fp),
    .end_tag_next, .end_ready,
    .place_decided_match('0), .place_decided_record('0), .place_older_undecided(),
    .place_write_valid, .place_write_place, .place_verdict, .place_release_match(place_release),
    .place_release_record('0),
    .flow_verdict_valid(1'b0), .flow_verdict('0), .flow_verdict_ready(),
    .walk_verdict_valid(walk_valid), .walk_verdict, .walk_verdict_place(1'b0), .walk_verdict_handover(1'b0),
    .walk_verdict_ready(walk_ready),
    .source_valid(place_source_valid), .source_verdict(verdict_source), .source_ready(place_source_ready),
    .events(), .idle(places_idle)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the places wait while the match stage holds decided verdicts back behind a release walk
  always_comb begin
    verdict_source_valid = place_source_valid;
    place_source_ready   = verdict_source_ready;
    for (int lane = 0; lane < PORTS; lane++) begin
      verdict_source_valid[2 + lane] = place_source_valid[2 + lane] && !place_hold;
      place_source_ready[2 + lane]   = verdict_source_ready[2 + lane] && !place_hold;
    end
  end

  verdict_return #(.SOURCES(PIPE_VERDICT_SOURCES)) verdicts (
    .clk, .rst,
    .source_valid(verdict_source_valid), .source_verdict(verdict_source),
    .source_ready(verdict_source_ready),
    .lane_epoch, .verdict_valid, .verdict
  );

  // classifier requests of new pending entries

  logic                 create_valid;
  logic [5:0]           create_id;
  logic [LANE_W-1:0]    create_port;
  classify_req_t        create_request;
  logic                 classified_valid;
  logic [5:0]           classified_id;
  classify_resp_t       classified;

  pending_classify classify (
    .clk, .rst, .clear(clear_start),
    .create_valid, .create_id, .create_port, .create_request,
    .classify_valid, .classify_req, .classify_ready, .classify_resp_valid, .classify_resp,
    .result_valid(classified_valid), .result_id(classified_id), .result(classified)
  );

  // match stage and the protocol tables

  logic protocol_idle_raw;

  match_stage protocol (
    .clk, .rst, .clear(clear_start), .stopping(control == CTRL_STOP), .front_idle, .idle(protocol_idle_raw),
    .cfg, .now, .lane_epoch, .epoch_change,
    .allow_lookup, .allow_end, .allow_internal(protocol_internal_room), .context_next,
    .grant_lookup, .grant_lane, .place_next,
    .match_valid, .match_op, .image_1(match_image_1), .image_2(match_image_2),
    .replay_valid, .replay_op, .replay_take,
    .maintenance_valid, .maintenance_op, .maintenance_take,
    .age_valid, .age_slot, .age_fp, .age_take,
    .search_start, .search_i1, .search_i2, .search_done, .search_found, .search_depth,
    .search_move_src, .search_move_dst, .search_move_fp,
    .filter_write_valid, .filter_write_bucket, .filter_write_position, .filter_write_fp,
    .sram_valid(sram_request_valid), .sram_cmd(sram_request_cmd), .sram_tag(sram_request_tag),
    .sram_ready(sram_request_ready),
    .response_valid(response_valid && running), .response_tag, .response_record,
    .place_write_valid, .place_write_place, .place_verdict, .place_release, .place_hold,
    .walk_valid, .walk_verdict, .walk_ready,
    .create_valid, .create_id, .create_port, .create_request,
    .classified_valid, .classified_id, .classified,
    .export_valid, .export_data, .export_full,
    .events, .flows(flows_in_use)
  );

  assign protocol_idle = protocol_idle_raw && places_idle;

  assign front_idle = !issue_valid && carry_valid == '0 && !read_2_valid && !image_1_valid && !match_valid;

endmodule
