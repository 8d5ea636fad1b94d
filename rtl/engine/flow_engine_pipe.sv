module flow_engine_pipe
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
  logic     sram_takeover;
  logic     clear_start;
  logic     filter_clear_ready, hash_ready;
  logic     protocol_idle;
  logic     front_idle;

  assign clear_start = control == CTRL_START;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      control       <= CTRL_START;
      takeover      <= 1'b0;
      sram_takeover <= 1'b0;
    end else begin
      case (control)
        CTRL_START: control <= CTRL_CLEAR;

        // a flush during the clear starts it again with the new seed
        CTRL_CLEAR: begin
          if (flush)
            control <= CTRL_START;
          else if (filter_clear_ready && hash_ready && sram_ready && !sram_lost) begin
            control       <= CTRL_RUN;
            takeover      <= 1'b0;
            sram_takeover <= 1'b0;
          end
        end

        // A flush runs the takeover as well, so that every waiting frame is answered. Only an
        // sram_clk reset drops the reads in flight and shows in sram_reset_active.
        CTRL_RUN: if (sram_lost || flush) begin
          control       <= CTRL_STOP;
          takeover      <= 1'b1;
          sram_takeover <= sram_lost;
        end

        CTRL_STOP: begin
          if (sram_lost) sram_takeover <= 1'b1;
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

  // a lost SRAM never answers the reads in flight, so once F1 to M3 and the record path stages are
  // empty the takeover drops the read tags, the queues and the compare and close jobs. The FIFOs keep
  // their one reset at CTRL_START, and nothing takes a record from them until then.
  logic front_unit_idle, match_idle, record_idle;
  logic takeover_flush, takeover_flushed, path_clear;

  assign takeover_flush = control == CTRL_STOP && sram_takeover && front_unit_idle && match_idle && record_idle
                       && !takeover_flushed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 takeover_flushed <= 1'b0;
    else if (clear_start)    takeover_flushed <= 1'b0;
    else if (takeover_flush) takeover_flushed <= 1'b1;
  end

  // the SRAM FIFOs are reset at every takeover and flush, and again for an sram_clk reset that comes
  // while the filter is cleared
  assign sram_flush = (clear_start && (takeover || flush_seen)) || (control == CTRL_CLEAR && sram_lost);
  assign path_clear = sram_flush || takeover_flush;

  logic running;

  assign running           = control == CTRL_RUN;
  assign filter_ready      = running;
  assign sram_reset_active = sram_takeover || (control != CTRL_RUN && sram_lost);

  // pick parity, 1 in pick cycles

  logic odd_cycle;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)              odd_cycle <= 1'b0;
    else if (clear_start) odd_cycle <= 1'b0;
    else                  odd_cycle <= !odd_cycle;
  end

  // takeover step 4 starts once the pipe has drained (step 2) and the new-flow unit has taken the
  // rest of the event queue (step 3)
  logic new_flow_idle, walks_idle, maintenance_idle;
  logic places_idle, queues_idle;
  logic drained, takeover_start, takeover_walked;

  assign drained        = front_unit_idle && match_idle && record_idle && queues_idle && new_flow_idle;
  assign takeover_start = control == CTRL_STOP && takeover && (takeover_flushed || !sram_takeover) && drained
                       && !takeover_walked;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 takeover_walked <= 1'b0;
    else if (clear_start)    takeover_walked <= 1'b0;
    else if (takeover_start) takeover_walked <= 1'b1;
  end

  assign front_idle    = front_unit_idle;
  assign protocol_idle = drained && walks_idle && maintenance_idle && places_idle
                      && (takeover_walked || !takeover);

  // lane receive

  logic          [PORTS-1:0]             request_valid, request_take, end_valid, end_take, epoch_change;
  lane_request_t [PORTS-1:0]             request, end_request;
  logic          [PORTS-1:0][TAG_W-1:0]  end_tag_next;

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

  // front wires

  logic                      maint_valid, maint_take;
  maintenance_entry_t        maint_entry;
  logic                      replay_push_match, replay_push_record;
  replay_entry_t             replay_match, replay_record;
  logic                      context_free, context_take;
  logic [CONTEXT_W-1:0]      context_next, context_take_number, replay_context;
  context_hash_t             replay_hash;
  logic [PORTS-1:0]          place_free, place_next, end_ready;
  logic                      place_take;
  logic [LANE_W-1:0]         place_take_lane;
  logic [TAG_W-1:0]          place_take_tag;
  logic [EPOCH_W-1:0]        place_take_epoch;
  logic                      place_flow_valid, place_flow_place;
  logic [LANE_W-1:0]         place_flow_lane;
  logic [BUCKET_W-1:0]       place_flow_bucket;
  logic [FP_W-1:0]           place_flow_fp;
  logic                      release_free, release_take;
  logic [RELEASE_W-1:0]      release_next;
  logic                      read_room, tag_room, compare_room, flight_room, flights_over_half;
  logic                      hash_start;
  flow_key_t                 hash_key;
  logic [BUCKET_W-1:0]       hash_i1, hash_i2;
  logic [FP_W-1:0]           hash_fp;
  logic                      filter_read_valid, filter_result_valid;
  logic [BUCKET_W-1:0]       filter_read_bucket;
  logic [4*FP_W-1:0]         filter_result;
  logic                      search_read_request, search_read_grant, search_read_valid;
  logic [BUCKET_W-1:0]       search_read_bucket;
  logic                      sweep_read_request, sweep_read_grant, sweep_read_valid;
  logic [BUCKET_W-1:0]       sweep_read_bucket;
  logic                      filter_write_valid;
  logic [BUCKET_W-1:0]       filter_write_bucket;
  logic [1:0]                filter_write_position;
  logic [FP_W-1:0]           filter_write_fp;
  logic [CONTEXT_W-1:0]      context_read_entry;
  flow_key_t                 context_key_data;
  context_fields_t           context_fields;
  logic                      match_valid;
  pipe_op_t                  match_op;
  logic [4*FP_W-1:0]         match_image_1, match_image_2;

  engine_front front (
    .clk, .rst, .clear(clear_start), .running, .odd_cycle, .lane_epoch,
    .request_valid, .request, .request_take, .end_valid, .end_request, .end_take, .epoch_change,
    .maint_valid, .maint_entry, .maint_take,
    .replay_push_match, .replay_match, .replay_push_record, .replay_record,
    .context_free, .context_next, .context_take, .context_take_number, .replay_context, .replay_hash,
    .place_free, .place_next, .place_take, .place_take_lane, .place_take_tag, .place_take_epoch,
    .place_flow_valid, .place_flow_lane, .place_flow_place, .place_flow_bucket, .place_flow_fp,
    .end_ready, .release_free, .release_take, .read_room, .tag_room, .compare_room, .flight_room,
    .hash_start, .hash_key, .hash_i1, .hash_i2, .hash_fp,
    .filter_read_valid, .filter_read_bucket, .filter_result_valid, .filter_result,
    .search_read_request, .search_read_bucket, .search_read_grant, .search_read_valid,
    .sweep_read_request, .sweep_read_bucket, .sweep_read_grant, .sweep_read_valid,
    .filter_write_valid, .filter_write_bucket, .filter_write_position, .filter_write_fp,
    .context_read_entry, .context_key_data, .context_fields,
    .match_valid, .match_op, .match_image_1, .match_image_2,
    .idle(front_unit_idle)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  flow_hash #(.USER_W(1)) hash (
    .clk, .reset(rst), .seed(cfg.hash_seed), .fill(clear_start), .ready(hash_ready),
    .in_valid(hash_start), .in_key(hash_key), .in_user(1'b0),
    .out_valid(), .out_user(), .out_i1(hash_i1), .out_i2(hash_i2), .out_f(hash_fp)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  filter_array filter (
    .clk, .reset(rst), .clear(clear_start), .ready(filter_clear_ready),
    .read_valid(filter_read_valid), .read_bucket(filter_read_bucket),
    .result_valid(filter_result_valid), .result(filter_result),
    .write_valid(filter_write_valid), .write_bucket(filter_write_bucket),
    .write_position(filter_write_position), .write_fp(filter_write_fp)
  );

  // match loop

  logic                      read_push;
  sram_cmd_t                 read_cmd;
  pipe_read_tag_t            read_tag;
  logic [TAG_MARK_W-1:0]     tag_write_pointer, tag_read_pointer;
  logic                      write_push_match, write_push_record;
  sram_cmd_t                 write_cmd_match, write_cmd_record;
  logic [FLIGHT_INDEX_W-1:0] write_entry_match, write_entry_record;
  logic                      job_push;
  compare_job_t              job;
  logic                      event_push_match, event_push_record;
  event_entry_t              event_match, event_record;
  logic                      maint_result_valid;
  maint_result_t             maint_result;
  logic [PORTS-1:0][1:0]     place_decided_match, place_decided_record;
  logic [PORTS-1:0][1:0]     place_release_match, place_release_record;
  count_delta_t [PORTS-1:0]  unest_delta_match, unest_delta_record;
  logic                      flight_rw_valid, flight_key_write_valid, context_rw_valid;
  flight_rw_t                flight_rw;
  flight_key_write_t         flight_key_write;
  context_rw_t               context_rw;
  logic [FLIGHT_INDEX_W-1:0] flight_read_entry, key_read_entry;
  flight_entry_t             flight_read;
  logic [CONTEXT_W-1:0]      context_status_entry;
  context_status_t           context_status;
  context_hash_t             context_hash;
  logic                      m2_wrote;
  logic [PORTS-1:0][1:0]     place_older_undecided;
  flow_key_t                 key_read_data;
  logic                      write_moved_valid;
  logic [FLIGHT_INDEX_W-1:0] write_moved_entry;
  engine_events_t            events_match, events_record, events_new_flow, events_walks;
  engine_events_t            events_maintenance, events_places;
  logic                      order_match_valid, order_record_valid;
  order_t                    order_match, order_record;

  // the order streams are read only by the testbenches (observe_pipe.vlt)
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      order_valid;
  order_t                    order;
  logic                      order_room_valid;
  order_room_t               order_room;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      pending_collide;

  match_loop match (
    .clk, .rst, .clear(clear_start), .running, .odd_cycle, .lane_epoch, .now,
    .match_valid, .match_op, .match_image_1, .match_image_2, .maint_entry,
    .context_free, .context_next, .context_take, .context_take_number, .replay_context, .replay_hash,
    .flight_room, .flights_over_half,
    .filter_write_valid, .filter_write_bucket, .filter_write_position, .filter_write_fp,
    .read_push, .read_cmd, .read_tag, .tag_write_pointer,
    .write_push(write_push_match), .write_cmd(write_cmd_match), .write_entry(write_entry_match),
    .job_push, .job, .event_push(event_push_match), .event_entry(event_match),
    .replay_push(replay_push_match), .replay(replay_match),
    .maint_result_valid, .maint_result,
    .place_decided(place_decided_match), .place_release(place_release_match), .unest_delta(unest_delta_match),
    .flight_rw_valid, .flight_rw, .flight_key_write_valid, .flight_key_write, .context_rw_valid, .context_rw,
    .place_decided_record,
    .flight_read_entry, .flight_read, .context_status_entry, .context_status, .context_hash, .m2_wrote,
    .key_read_entry, .key_read_data,
    .write_moved_valid, .write_moved_entry,
    .flows_in_use, .events(events_match), .order_valid(order_match_valid), .order(order_match),
    .idle(match_idle)
  );

  // record path

  logic                      tag_valid, tag_take;
  pipe_read_tag_t            tag;
  logic                      close_push;
  close_job_t                close_job;
  logic                      place_write_valid, place_write_place;
  lane_verdict_t             place_verdict;
  logic                      handover_raise_valid;
  logic [RELEASE_W-1:0]      handover_raise_entry;
  logic [RELEASES-1:0][4:0]  handover_count;

  logic                      maint_commit_valid;
  maint_commit_t             maint_commit;

  record_path record (
    .clk, .rst, .clear(path_clear), .running, .odd_cycle, .lane_epoch, .cfg, .now,
    .sram_resp_valid, .sram_resp, .sram_resp_ready,
    .tag_valid, .tag, .tag_read_pointer, .tag_take,
    .job_push, .job, .compare_room, .close_push, .close_job, .maint_entry,
    .key_read_entry, .key_read_data, .context_read_entry, .context_key_data, .context_fields,
    .flight_read_entry, .flight_read, .context_status_entry, .context_status,
    .context_hash, .place_older_undecided, .m2_wrote,
    .flight_rw_valid, .flight_rw, .flight_key_write_valid, .flight_key_write, .context_rw_valid, .context_rw,
    .place_write_valid, .place_write_place, .place_verdict,
    .place_release(place_release_record), .place_decided(place_decided_record),
    .handover_raise_valid, .handover_raise_entry, .handover_count,
    .write_push(write_push_record), .write_cmd(write_cmd_record), .write_entry(write_entry_record),
    .event_push(event_push_record), .event_entry(event_record),
    .replay_push(replay_push_record), .replay(replay_record),
    .maint_commit_valid, .maint_commit, .unest_delta(unest_delta_record),
    .export_valid, .export_data, .export_full,
    .events(events_record), .order_valid(order_record_valid), .order(order_record),
    .idle(record_idle)
  );

  // M3 pushes fall in odd cycles and RW pushes in even ones, so the two never meet
  assign order_valid = order_match_valid || order_record_valid;
  assign order       = order_match_valid ? order_match : order_record;

  // SRAM queues

  logic flush_writes;

  sram_queues queues (
    .clk, .rst, .clear(path_clear), .odd_cycle,
    .read_push, .read_cmd, .read_tag, .tag_write_pointer,
    .write_push_match, .write_cmd_match, .write_entry_match,
    .write_push_record, .write_cmd_record, .write_entry_record,
    .flush_writes, .flights_over_half,
    .sram_cmd_valid, .sram_cmd, .sram_cmd_ready,
    .tag_valid, .tag, .tag_read_pointer, .tag_take,
    .write_moved_valid, .write_moved_entry, .read_room, .tag_room,
    .idle(queues_idle)
  );

  // new-flow unit and classifier requests

  logic                 create_valid;
  logic [PENDING_W-1:0] create_id;
  logic [LANE_W-1:0]    create_port;
  classify_req_t        create_request;
  logic                 classified_valid;
  logic [PENDING_W-1:0] classified_id;
  classify_resp_t       classified;
  logic                 offer_valid, offer_take;
  maintenance_entry_t   offer;
  logic                 insert_failed_valid;
  insert_failed_t       insert_failed;
  logic                 flow_verdict_valid, flow_verdict_ready;
  lane_verdict_t        flow_verdict;
  logic                 release_start_valid, handover_append_valid, release_closed_valid;
  release_start_t       release_start;
  handover_append_t     handover_append;
  logic [RELEASE_W-1:0] release_closed_entry;
  logic                 epoch_start_valid;
  logic [LANE_W-1:0]    epoch_start_lane;
  logic [PORTS-1:0]     unest_at_cap;
  share_flags_t [PORTS-1:0] share_flags;
  count_delta_t [PORTS-1:0] pending_delta;
  logic [NODE_W-1:0]    attach_read_node, attach_mark_node, walk_free_node;
  attachment_t          attach_data;
  logic                 attach_mark_valid, walk_free_valid;

  new_flow_unit new_flow (
    .clk, .rst, .clear(clear_start), .running, .takeover, .odd_cycle, .lane_epoch, .cfg,
    .event_push_match, .event_match, .event_push_record, .event_record,
    .create_valid, .create_id, .create_port, .create_request,
    .classified_valid, .classified_id, .classified,
    .offer_valid, .offer, .offer_take, .insert_failed_valid, .insert_failed,
    .verdict_valid(flow_verdict_valid), .verdict(flow_verdict), .verdict_ready(flow_verdict_ready),
    .release_start_valid, .release_start, .handover_append_valid, .handover_append,
    .release_closed_valid, .release_closed_entry, .epoch_start_valid, .epoch_start_lane,
    .unest_at_cap, .share_flags, .pending_delta,
    .attach_read_node, .attach_data, .attach_mark_valid, .attach_mark_node, .walk_free_valid, .walk_free_node,
    .events(events_new_flow), .pending_collide, .order_room_valid, .order_room, .idle(new_flow_idle)
  );

  pending_classify classify (
    .clk, .rst, .clear(clear_start),
    .create_valid, .create_id, .create_port, .create_request,
    .classify_valid, .classify_req, .classify_ready, .classify_resp_valid, .classify_resp,
    .result_valid(classified_valid), .result_id(classified_id), .result(classified)
  );

  // counters and walks

  logic                 walk_verdict_valid, walk_verdict_ready, walk_verdict_place, walk_verdict_handover;
  logic                 release_commit, epoch_walking;
  lane_verdict_t        walk_verdict;

  flow_walks walks (
    .clk, .rst, .clear(clear_start), .running, .odd_cycle, .lane_epoch, .cfg,
    .unest_delta_match, .unest_delta_record, .pending_delta, .unest_at_cap, .share_flags,
    .release_free, .release_next, .release_take, .release_commit, .release_start_valid, .release_start,
    .handover_append_valid, .handover_append, .release_closed_valid, .release_closed_entry,
    .handover_raise_valid, .handover_raise_entry, .handover_count, .close_push, .close_job,
    .epoch_start_valid, .epoch_start_lane, .takeover_start, .epoch_walking,
    .attach_read_node, .attach_data, .attach_mark_valid, .attach_mark_node, .walk_free_valid, .walk_free_node,
    .walk_verdict_valid, .walk_verdict, .walk_verdict_place, .walk_verdict_handover, .walk_verdict_ready,
    .events(events_walks), .idle(walks_idle)
  );

  // maintenance with the path search and the age sweep

  logic                    search_start;
  logic [BUCKET_W-1:0]     search_i1, search_i2;
  logic                    search_done, search_found;
  logic [1:0]              search_depth;
  logic [2:0][SLOT_W-1:0]  search_move_source, search_move_destination;
  logic [2:0][FP_W-1:0]    search_move_fp;
  logic                    age_valid, age_take;
  logic [SLOT_W-1:0]       age_slot;
  logic [FP_W-1:0]         age_fp;

  maintenance maintain (
    .clk, .rst, .clear(clear_start), .running, .odd_cycle,
    .maint_valid, .maint_entry, .maint_take, .maint_result_valid, .maint_result,
    .maint_commit_valid, .maint_commit, .release_next, .release_commit, .epoch_walking,
    .filter_write_valid, .filter_write_bucket, .filter_write_position, .filter_write_fp,
    .offer_valid, .offer, .offer_take, .insert_failed_valid, .insert_failed, .flush_writes,
    .search_start, .search_i1, .search_i2, .search_done, .search_found, .search_depth,
    .search_move_source, .search_move_destination, .search_move_fp,
    .age_valid, .age_slot, .age_fp, .age_take,
    .events(events_maintenance), .idle(maintenance_idle)
  );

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
    .rd_req(search_read_request), .rd_bucket(search_read_bucket), .rd_grant(search_read_grant),
    .rd_valid(search_read_valid), .rd_data(filter_result),
    .busy(), .done(search_done), .found(search_found), .depth(search_depth),
    .move_src(search_move_source), .move_dst(search_move_destination), .move_fp(search_move_fp),
    .target_slot(), .reads()
  );

  age_sweep sweep (
    .clk, .rst, .abort(clear_start), .tick(tick && running),
    .rd_req(sweep_read_request), .rd_bucket(sweep_read_bucket), .rd_grant(sweep_read_grant),
    .rd_valid(sweep_read_valid), .rd_data(filter_result),
    .check_valid(age_valid), .check_slot(age_slot), .check_fp(age_fp), .check_take(age_take),
    .busy()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // verdicts

  logic          [PIPE_VERDICT_SOURCES-1:0] verdict_source_valid, verdict_source_ready;
  lane_verdict_t [PIPE_VERDICT_SOURCES-1:0] verdict_source;

  verdict_places places (
    .clk, .rst, .clear(clear_start), .takeover_start, .odd_cycle, .lane_epoch,
    .place_free, .place_next, .place_take, .place_take_lane, .place_take_tag, .place_take_epoch,
    .place_flow_valid, .place_flow_lane, .place_flow_place, .place_flow_bucket, .place_flow_fp,
    .end_tag_next, .end_ready,
    .place_decided_match, .place_decided_record, .place_older_undecided,
    .place_write_valid, .place_write_place, .place_verdict, .place_release_match, .place_release_record,
    .flow_verdict_valid, .flow_verdict, .flow_verdict_ready,
    .walk_verdict_valid, .walk_verdict, .walk_verdict_place, .walk_verdict_handover, .walk_verdict_ready,
    .source_valid(verdict_source_valid), .source_verdict(verdict_source), .source_ready(verdict_source_ready),
    .events(events_places), .idle(places_idle)
  );

  verdict_return #(.SOURCES(PIPE_VERDICT_SOURCES)) verdicts (
    .clk, .rst,
    .source_valid(verdict_source_valid), .source_verdict(verdict_source),
    .source_ready(verdict_source_ready),
    .lane_epoch, .verdict_valid, .verdict
  );

  // every unit strobes only its own event bits, and the new-flow unit gives its collisions apart
  always_comb begin
    events = events_match | events_record | events_new_flow | events_walks | events_maintenance | events_places;
    events.pending_collide = pending_collide;
  end

endmodule
