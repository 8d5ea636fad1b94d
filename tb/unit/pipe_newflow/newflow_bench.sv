module newflow_bench
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  running,
  input  logic                  takeover,
  input  logic [PORTS*ZONE_W-1:0] port_zone,

  input  logic                  event_push,
  input  logic                  event_from_record,
  input  logic [2:0]            event_kind,
  input  logic [LANE_W-1:0]     event_lane,
  input  logic [TAG_W-1:0]      event_tag,
  input  logic [EPOCH_W-1:0]    event_epoch,
  input  logic                  event_place,
  input  logic                  event_side,
  input  logic [3:0]            event_flags,
  input  logic [7:0]            event_icmp,
  input  logic [KEY_W-1:0]      event_key,
  input  logic [BUCKET_W-1:0]   event_bucket_1,
  input  logic [BUCKET_W-1:0]   event_bucket_2,
  input  logic [FP_W-1:0]       event_fp,
  input  logic                  event_replace,
  input  logic [PENDING_W-1:0]  event_pending,
  input  logic [GEN_W-1:0]      event_generation,
  input  logic [FLIGHT_INDEX_W-1:0] event_flight,
  input  logic [RELEASE_W-1:0]  event_release_entry,

  output logic                  create_valid,
  output logic [PENDING_W-1:0]  create_id,
  output logic [LANE_W-1:0]     create_port,
  output logic [ZONE_W-1:0]     create_in_zone,
  output logic [ZONE_W-1:0]     create_out_zone,
  output logic [7:0]            create_protocol,
  output logic [31:0]           create_src_addr,
  output logic [31:0]           create_dst_addr,
  output logic [15:0]           create_src_port,
  output logic [15:0]           create_dst_port,
  output logic [7:0]            create_icmp,
  input  logic                  classified_valid,
  input  logic [PENDING_W-1:0]  classified_id,
  input  logic                  classified_permit,
  input  logic [RULE_W-1:0]     classified_rule,

  output logic                  offer_valid,
  output logic                  offer_replace,
  output logic [PENDING_W-1:0]  offer_pending,
  output logic [GEN_W-1:0]      offer_generation,
  output logic [KEY_W-1:0]      offer_key,
  output logic                  offer_opener,
  output logic [2:0]            offer_state,
  output logic [RULE_W-1:0]     offer_rule,
  output logic                  offer_permit,
  output logic [BUCKET_W-1:0]   offer_bucket_1,
  output logic [BUCKET_W-1:0]   offer_bucket_2,
  output logic [FP_W-1:0]       offer_fp,
  input  logic                  offer_take,
  input  logic                  insert_failed_valid,
  input  logic [PENDING_W-1:0]  insert_failed_pending,
  input  logic [GEN_W-1:0]      insert_failed_generation,

  output logic                  verdict_valid,
  output logic [LANE_W-1:0]     verdict_lane,
  output logic [TAG_W-1:0]      verdict_tag,
  output logic [EPOCH_W-1:0]    verdict_epoch,
  output logic [2:0]            verdict_code,

  output logic                  release_start_valid,
  output logic [PENDING_W-1:0]  release_pending,
  output logic [GEN_W-1:0]      release_generation,
  output logic [NODE_W-1:0]     release_head,
  output logic [NODE_W-1:0]     release_tail,
  output logic [2:0]            release_code,
  output logic                  release_visible,
  output logic [RELEASE_W-1:0]  release_entry,
  output logic [FLIGHT_INDEX_W-1:0] release_flight,
  output logic                  handover_append_valid,
  output logic [RELEASE_W-1:0]  handover_append_entry,
  output logic [NODE_W-1:0]     handover_append_node,
  output logic                  release_closed_valid,
  output logic [RELEASE_W-1:0]  release_closed_entry,
  output logic                  epoch_start_valid,
  output logic [LANE_W-1:0]     epoch_start_lane,
  input  logic [PORTS-1:0]      unest_at_cap,
  input  logic [PORTS-1:0]      at_share,
  input  logic [PORTS-1:0]      below_share,
  output logic [PORTS-1:0]      pending_up,
  output logic [PORTS-1:0]      pending_down,

  input  logic [NODE_W-1:0]     attach_read_node,
  output logic                  attach_valid,
  output logic [LANE_W-1:0]     attach_lane,
  output logic [TAG_W-1:0]      attach_tag,
  output logic [EPOCH_W-1:0]    attach_epoch,
  output logic                  attach_place,
  output logic                  attach_ended,
  output logic                  attach_good,
  output logic [PENDING_W-1:0]  attach_pending,
  output logic [GEN_W-1:0]      attach_generation,
  output logic [NODE_W-1:0]     attach_successor,
  input  logic                  attach_mark_valid,
  input  logic [NODE_W-1:0]     attach_mark_node,
  input  logic                  walk_free_valid,
  input  logic [NODE_W-1:0]     walk_free_node,

  output logic                  cap_drop,
  output logic                  reset_drop,
  output logic                  pending_collide,
  output logic                  order_room_valid,
  output logic                  room_pending,
  output logic                  room_attachment,
  output logic                  room_share,
  output logic                  room_bypass,
  output logic                  idle,

  // release made in the last cycle, read from inside the unit
  output logic                  made_valid,
  output logic [PENDING_W-1:0]  made_pending,
  output logic [2:0]            made_code,
  output logic                  abandon_now_valid,
  output logic [PENDING_W-1:0]  abandon_now_pending,
  output logic [63:0]           ready_flags,
  output logic [63:0]           good_flags,
  output logic                  offer_loaded,
  output logic [PENDING_W-1:0]  offer_index,
  output logic [PENDING_W-1:0]  offer_loaded_index,
  output logic                  offer_cap_waiting,
  output logic                  offer_live,
  output logic [63:0]           settled_flags,
  output logic [63:0]           classified_flags,
  output logic [63:0]           reserved_flags,
  output logic [63:0]           valid_flags,
  input  logic [PENDING_W-1:0]  debug_entry,
  output logic [13:0]           debug_frames,
  output logic [9:0]            debug_end
);

  engine_cfg_t        cfg;
  event_entry_t       event_entry;
  classify_req_t      create_request;
  classify_resp_t     classified;
  maintenance_entry_t offer;
  insert_failed_t     insert_failed;
  lane_verdict_t      verdict;
  release_start_t     release_start;
  handover_append_t   handover_append;
  share_flags_t [PORTS-1:0] share_flags;
  count_delta_t [PORTS-1:0] pending_delta;
  attachment_t        attach_data;
  engine_events_t     events;
  order_room_t        order_room;

  always_comb begin
    cfg           = '0;
    cfg.port_zone = port_zone;

    event_entry               = '0;
    event_entry.kind          = event_kind_t'(event_kind);
    event_entry.lane          = event_lane;
    event_entry.tag           = event_tag;
    event_entry.epoch         = event_epoch;
    event_entry.place         = event_place;
    event_entry.side          = event_side;
    event_entry.tcp_flags     = event_flags;
    event_entry.icmp_type     = event_icmp;
    event_entry.key           = flow_key_t'(event_key);
    event_entry.bucket_1      = event_bucket_1;
    event_entry.bucket_2      = event_bucket_2;
    event_entry.fp            = event_fp;
    event_entry.replace       = event_replace;
    event_entry.pending       = event_pending;
    event_entry.generation    = event_generation;
    event_entry.flight        = event_flight;
    event_entry.release_entry = event_release_entry;

    classified.permit = classified_permit;
    classified.rule   = classified_rule;
    insert_failed.pending    = insert_failed_pending;
    insert_failed.generation = insert_failed_generation;
    for (int q = 0; q < PORTS; q++) begin
      share_flags[q].at_share    = at_share[q];
      share_flags[q].below_share = below_share[q];
      pending_up[q]              = pending_delta[q].up;
      pending_down[q]            = pending_delta[q].down;
    end
  end

  new_flow_unit unit (
    .clk, .rst, .clear, .running, .takeover, .odd_cycle(1'b0), .lane_epoch('0), .cfg,
    .event_push_match(event_push && !event_from_record), .event_match(event_entry),
    .event_push_record(event_push && event_from_record), .event_record(event_entry),
    .create_valid, .create_id, .create_port, .create_request,
    .classified_valid, .classified_id, .classified,
    .offer_valid, .offer, .offer_take, .insert_failed_valid, .insert_failed,
    .verdict_valid, .verdict, .verdict_ready(1'b1),
    .release_start_valid, .release_start, .handover_append_valid, .handover_append,
    .release_closed_valid, .release_closed_entry, .epoch_start_valid, .epoch_start_lane,
    .unest_at_cap, .share_flags, .pending_delta,
    .attach_read_node, .attach_data, .attach_mark_valid, .attach_mark_node, .walk_free_valid, .walk_free_node,
    .events, .pending_collide, .order_room_valid, .order_room, .idle
  );

  assign create_in_zone   = create_request.in_zone;
  assign create_out_zone  = create_request.out_zone;
  assign create_protocol  = create_request.protocol;
  assign create_src_addr  = create_request.src_addr;
  assign create_dst_addr  = create_request.dst_addr;
  assign create_src_port  = create_request.src_port;
  assign create_dst_port  = create_request.dst_port;
  assign create_icmp      = create_request.icmp_type;

  assign offer_replace    = offer.kind == MAINT_REPLACE;
  assign offer_pending    = offer.pending;
  assign offer_generation = offer.generation;
  assign offer_key        = offer.key;
  assign offer_opener     = offer.state.opener;
  assign offer_state      = offer.state.tcp_state;
  assign offer_rule       = offer.state.rule;
  assign offer_permit     = offer.state.permit;
  assign offer_bucket_1   = offer.bucket_1;
  assign offer_bucket_2   = offer.bucket_2;
  assign offer_fp         = offer.fp;

  assign verdict_lane     = verdict.lane;
  assign verdict_tag      = verdict.verdict.tag;
  assign verdict_epoch    = verdict.verdict.epoch;
  assign verdict_code     = verdict.verdict.code;

  assign release_pending    = release_start.pending;
  assign release_generation = release_start.generation;
  assign release_head       = release_start.head;
  assign release_tail       = release_start.tail;
  assign release_code       = release_start.code;
  assign release_visible    = release_start.visible;
  assign release_entry      = release_start.release_entry;
  assign release_flight     = release_start.flight;
  assign handover_append_entry = handover_append.release_entry;
  assign handover_append_node  = handover_append.node;

  assign attach_valid      = attach_data.valid;
  assign attach_lane       = attach_data.lane;
  assign attach_tag        = attach_data.tag;
  assign attach_epoch      = attach_data.epoch;
  assign attach_place      = attach_data.place;
  assign attach_ended      = attach_data.ended;
  assign attach_good       = attach_data.good;
  assign attach_pending    = attach_data.pending;
  assign attach_generation = attach_data.generation;
  assign attach_successor  = attach_data.successor;

  assign cap_drop        = events.cap_drop;
  assign reset_drop      = events.reset_drop;
  assign room_pending    = order_room.pending_room;
  assign room_attachment = order_room.attachment_room;
  assign room_share      = order_room.share_room;
  assign room_bypass     = order_room.bypass;

  assign made_valid   = unit.release_1.valid;
  assign made_pending = unit.release_1.pending;
  assign made_code    = unit.release_1.code;

  // an abandon made in this cycle, which N1 already leaves out
  assign abandon_now_valid   = unit.release_go.valid && unit.release_go.code == V_DROP_ABANDON;
  assign abandon_now_pending = unit.release_go.pending;
  assign ready_flags  = unit.ready;
  assign good_flags   = unit.any_good;
  assign offer_loaded = unit.offer_loaded;
  assign offer_index  = unit.offer_index;
  assign offer_loaded_index = unit.offer_loaded_index;
  assign offer_cap_waiting  = unit.candidate_cap.valid;
  assign offer_live         = unit.offer_live;
  assign settled_flags      = unit.settled;
  assign classified_flags   = unit.classified_flag;
  assign reserved_flags     = unit.reserved;
  assign valid_flags        = unit.pending_valid;
  assign debug_frames       = unit.frames_ram[debug_entry];
  assign debug_end          = {unit.n3_attach_index, unit.n3_end, unit.n3_attach_hit, unit.end_apply, unit.end_counted};

endmodule
