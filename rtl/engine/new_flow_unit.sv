module new_flow_unit
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 clear,
  input  logic                                 running,
  input  logic                                 takeover,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 odd_cycle,
  input  logic      [PORTS-1:0][EPOCH_W-1:0]   lane_epoch,
  input  engine_cfg_t                          cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // event queue pushes, M3 in odd cycles and R0+4 in even ones
  input  logic                                 event_push_match,
  input  event_entry_t                         event_match,
  input  logic                                 event_push_record,
  input  event_entry_t                         event_record,

  // classifier requests
  output logic                                 create_valid,
  output logic                 [PENDING_W-1:0] create_id,
  output logic                 [LANE_W-1:0]    create_port,
  output classify_req_t                        create_request,
  input  logic                                 classified_valid,
  input  logic                 [PENDING_W-1:0] classified_id,
  input  classify_resp_t                       classified,

  // maintenance
  output logic                                 offer_valid,
  output maintenance_entry_t                   offer,
  input  logic                                 offer_take,
  input  logic                                 insert_failed_valid,
  input  insert_failed_t                       insert_failed,

  // N3 verdict register
  output logic                                 verdict_valid,
  output lane_verdict_t                        verdict,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 verdict_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  // lists and counts
  output logic                                 release_start_valid,
  output release_start_t                       release_start,
  output logic                                 handover_append_valid,
  output handover_append_t                     handover_append,
  output logic                                 release_closed_valid,
  output logic                 [RELEASE_W-1:0] release_closed_entry,
  output logic                                 epoch_start_valid,
  output logic                 [LANE_W-1:0]    epoch_start_lane,
  input  logic                 [PORTS-1:0]     unest_at_cap,
  input  share_flags_t         [PORTS-1:0]     share_flags,
  output count_delta_t         [PORTS-1:0]     pending_delta,

  // attachment RAMs, second read port and the walks' writes
  input  logic                 [NODE_W-1:0]    attach_read_node,
  output attachment_t                          attach_data,
  input  logic                                 attach_mark_valid,
  input  logic                 [NODE_W-1:0]    attach_mark_node,
  input  logic                                 walk_free_valid,
  input  logic                 [NODE_W-1:0]    walk_free_node,

  output engine_events_t                       events,
  output logic                                 pending_collide,
  output logic                                 order_room_valid,
  output order_room_t                          order_room,
  output logic                                 idle
);

  // The lowest set flag of 64 is found in two registered steps: the lowest flag of each group of
  // eight, then the lowest group. This keeps a 64-bit carry chain out of the paths.
  typedef struct packed {
    logic [7:0]                        groups;
    logic [(1 << PENDING_W)-1:0]       lowest;
    logic [7:0][2:0]                   index;
  } lowest_step_t;

  // the steps are built in plain vectors, because Icarus cannot index into a struct member by a loop variable
  function automatic lowest_step_t lowest_in_groups(logic [(1 << PENDING_W)-1:0] flags);
    logic [7:0]                  groups;
    logic [(1 << PENDING_W)-1:0] lowest;
    logic [7:0][2:0]             index;
    for (int g = 0; g < 8; g++) begin
      logic [7:0] group, lower;
      group = flags[8 * g +: 8];
      lower = '0;
      for (int i = 1; i < 8; i++) lower[i] = lower[i - 1] || group[i - 1];
      lowest[8 * g +: 8] = group & ~lower;
      groups[g]          = group != '0;
      index[g]           = '0;
      for (int i = 7; i >= 0; i--) if (group[i]) index[g] = 3'(i);
    end
    return {groups, lowest, index};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] first_group(lowest_step_t step);
    logic [7:0] groups, lower;
    groups = step.groups;
    lower  = '0;
    for (int g = 1; g < 8; g++) lower[g] = lower[g - 1] || groups[g - 1];
    return groups & ~lower;
  endfunction

  function automatic logic [PENDING_W-1:0] index_of_step(lowest_step_t step);
    logic [7:0]      groups;
    logic [7:0][2:0] index;
    logic [2:0]      group;
    groups = step.groups;
    index  = step.index;
    group  = '0;
    for (int g = 7; g >= 0; g--) if (groups[g]) group = 3'(g);
    return {group, index[group]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam int PENDING  = 1 << PENDING_W;
  localparam int ATTACH   = 64;
  localparam int ATTACH_W = 6;
  localparam int NODES    = 16;
  localparam int COUNT_W  = ATTACH_W + 1;
  localparam int PARTS    = (KEY_W + 15) / 16;
  localparam int REMOVALS = 64;
  localparam int REMOVAL_W = $clog2(REMOVALS);

  typedef struct packed {
    logic [COUNT_W-1:0] open;
    logic [COUNT_W-1:0] good;
  } frames_t;

  // the fields read at one index, in block RAM
  typedef struct packed {
    flow_key_t           key;
    logic [BUCKET_W-1:0] bucket_1;
    logic [BUCKET_W-1:0] bucket_2;
    logic [FP_W-1:0]     fp;
    logic [LANE_W-1:0]   port;
    logic                side;
    logic                replace;
  } pending_fields_t;

  // what the walks and the end status read of an attachment or a handover node
  typedef struct packed {
    logic [LANE_W-1:0]    lane;
    logic [TAG_W-1:0]     tag;
    logic [EPOCH_W-1:0]   epoch;
    logic                 place;
    logic [PENDING_W-1:0] pending;
    logic [GEN_W-1:0]     generation;
  } node_view_t;

  typedef struct packed {
    logic [PENDING_W-1:0] pending;
    logic [GEN_W-1:0]     generation;
  } entry_name_t;

  typedef struct packed {
    logic [LANE_W-1:0]  lane;
    logic [TAG_W-1:0]   tag;
    logic [EPOCH_W-1:0] epoch;
  } frame_t;

  // an epoch removal waiting for a cycle in which N3 leaves the frame counts alone
  typedef struct packed {
    entry_name_t entry;
    logic        open;
    logic        good;
  } removal_t;

  typedef struct packed {
    logic                      valid;
    logic [PENDING_W-1:0]      pending;
    logic [GEN_W-1:0]          generation;
    logic [2:0]                code;
    logic                      visible;
    logic [RELEASE_W-1:0]      release_entry;
    logic [FLIGHT_INDEX_W-1:0] flight;
  } release_t;

  typedef struct packed {
    logic        valid;
    entry_name_t entry;
  } candidate_t;

  // a frame count change: its entry's counts read in one cycle, changed and written in the next
  typedef struct packed {
    logic [PENDING_W-1:0] entry;
    frames_t              stored;
    logic                 removal;
    logic                 removal_open;
    logic                 removal_good;
    logic                 created;
    logic                 append;
    logic                 good;
  } count_step_t;

  typedef struct packed {
    logic [PENDING_W-1:0] entry;
    frames_t              frames;
    logic                 settled;
    logic                 removal;
  } count_done_t;

  // pending table, searched fields and flags in flip-flops

  logic [PENDING-1:0]                 pending_valid, blocked, classified_flag, permit, reserved;
  logic [PENDING-1:0]                 replace, any_good, settled, removal_hold;
  logic [PENDING-1:0][BUCKET_W-1:0]   pending_bucket;
  logic [PENDING-1:0][FP_W-1:0]       pending_fp;

  // A read that meets a write of its address is never used (stale offer reads are dropped, a miss on
  // the entry created in N2 takes the bypass), so the RAM needs no collision logic.
  (* ram_style = "block", no_rw_check *) pending_fields_t fields [PENDING];

  // The generation and the classifier's answer are only ever read at one index, so they live in
  // distributed RAM, one copy for each read address.
  typedef struct packed {
    logic              permit;
    logic [RULE_W-1:0] rule;
  } answer_t;

  logic [GEN_W-1:0]         generation [PENDING];
  logic                     permit_ram [PENDING];
  answer_t                  answer_ram [PENDING];
  logic [LANE_W-1:0]        port_ram [PENDING];
  frames_t                  frames_ram [PENDING];
  logic [NODE_W-1:0]        head_ram [PENDING];
  logic [NODE_W-1:0]        tail_ram [PENDING];

  // A create adds one to the old generation, so the RAM must start known. Configuration loads the
  // zeros into the LUT RAM.
  initial for (int i = 0; i < PENDING; i++) generation[i] = '0;

  // attachments and handover nodes

  logic [ATTACH-1:0]                  attach_valid, attach_ended, attach_good;
  logic [NODES-1:0]                   node_valid;
  logic                               attach_pick_valid, attach_more, attach_back;
  logic [ATTACH_W-1:0]                attach_next;
  logic [ATTACH_W-1:0]                attach_pick;
  logic [ATTACH-1:0]                  attach_pick_one_hot;

  // An end status finds its attachment by its frame. Every miss in N3 writes the number of the next
  // free attachment at its lane and tag, and the attachment keeps the frame it was taken for, which
  // N2 compares. A number left by a frame that was never attached, or by one whose attachment has been
  // freed or taken again, therefore finds no attachment. Both RAMs start at zero from configuration,
  // so that no unknown number reaches the flags in the four-state run.
  (* ram_style = "block", no_rw_check *) logic [ATTACH_W-1:0] frame_attach [PORTS << TAG_W];
  frame_t                                                    attach_frame [ATTACH];

  initial for (int i = 0; i < (PORTS << TAG_W); i++) frame_attach[i] = '0;
  initial for (int i = 0; i < ATTACH; i++) attach_frame[i] = '0;

  // the walks read these in the cycle they address them
  (* ram_style = "distributed" *) node_view_t        view_ram [ATTACH + NODES];
  entry_name_t              end_name_ram [ATTACH];
  entry_name_t              mark_name_ram [ATTACH];
  (* ram_style = "distributed" *) logic [NODE_W-1:0] successor_ram [ATTACH + NODES];

  // release table lists that handed-over frames are appended to
  logic [RELEASES-1:0]                  list_live;
  logic [RELEASES-1:0][NODE_W-1:0]      list_tail;

  // free numbers, the never used ones in order, then the freed ones through a queue
  logic [PENDING_W:0]       pending_fresh, pending_free_write, pending_free_read;
  logic [PENDING_W-1:0]     pending_free_ram [PENDING];
  logic                     pick_valid;
  logic [PENDING_W-1:0]     pick;
  logic [PENDING-1:0]       pick_one_hot;
  logic [ATTACH_W:0]        attach_fresh, attach_free_write, attach_free_read;
  logic [ATTACH_W-1:0]      attach_free_ram [ATTACH];

  // event queue: one push and one pop a cycle, so the head is a register

  logic         event_valid;
  event_entry_t event_head;

  always_ff @(posedge clk) begin
    if (rst || clear) event_valid <= 1'b0;
    else              event_valid <= event_push_match || event_push_record;
  end

  always_ff @(posedge clk) begin
    if (event_push_match)       event_head <= event_match;
    else if (event_push_record) event_head <= event_record;
  end

  // N1: searches

  release_t               release_go, release_1, release_2;
  logic                   n1_miss, n1_end;
  logic [PENDING-1:0]     pending_match;
  logic                   pending_hit;
  logic [PENDING_W-1:0]   pending_index;
  logic [ATTACH_W-1:0]    attach_index;

  assign n1_miss = event_valid && event_head.kind == EV_MISS;
  assign n1_end  = event_valid && event_head.kind == EV_END;

  assign release_closed_valid = event_valid && event_head.kind == EV_CLOSED && !takeover;
  assign release_closed_entry = event_head.release_entry;
  assign epoch_start_valid    = event_valid && event_head.kind == EV_EPOCH && !takeover;
  assign epoch_start_lane     = event_head.lane;

  // the field RAM has one read port, shared by the key of a miss in N1 and the ready entry offered

  logic [PENDING_W-1:0] offer_index, fields_address;
  pending_fields_t      fields_read;

  assign fields_address = n1_miss ? pending_index : offer_index;

  always_ff @(posedge clk) fields_read <= fields[fields_address];

  // N2: bypass, create decision, key compare terms

  logic                 n2_valid, n2_pending_hit, n2_attach_hit;
  event_entry_t         n2;
  /* verilator lint_off UNUSEDSIGNAL */
  event_entry_t         n3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PENDING_W-1:0] n2_pending_index;
  logic [ATTACH_W-1:0]  n2_attach_index;

  always_ff @(posedge clk) begin
    if (rst || clear) n2_valid <= 1'b0;
    else              n2_valid <= event_valid;
  end

  // terms of N2 that compare two registered events are formed a cycle early
  logic             n1_nostate, n2_same_last, n2_same_port, n2_nostate, n2_open;
  logic [PORTS-1:0] n2_lane_one_hot;

  assign n1_nostate = event_head.key.protocol == 8'd6 &&
                      ((event_head.tcp_flags & TCP_SYN) == '0 || (event_head.tcp_flags & (TCP_ACK | TCP_RST)) != '0);

  always_ff @(posedge clk) begin
    n2_same_last    <= event_head.bucket_1 == n2.bucket_1 && event_head.fp == n2.fp;
    n2_same_port    <= event_head.lane == n2.lane;
    n2_nostate      <= n1_nostate;
    n2_lane_one_hot <= PORTS'(1) << event_head.lane;
  end

  // a miss that may create an entry unless the entry created last matches it
  always_ff @(posedge clk) begin
    if (rst || clear) n2_open <= 1'b0;
    else              n2_open <= n1_miss && !n1_nostate && !pending_hit;
  end

  always_ff @(posedge clk) begin
    n2               <= event_head;
    n2_pending_hit   <= n1_miss && pending_hit;
    n2_pending_index <= pending_index;
    n2_attach_hit    <= n1_end;
    n2_attach_index  <= attach_index;
  end

  // An end status whose attachment the walk frees in its N1 or N2 is dropped, since its frame is
  // answered. The free of N1 is registered and compared in N2 with the free of N2.
  logic                 n1_free_valid, end_freed;
  logic [NODE_W-1:0]    n1_free_node;

  always_ff @(posedge clk) begin
    n1_free_valid <= walk_free_valid;
    n1_free_node  <= walk_free_node;
  end

  assign end_freed = (n1_free_valid && n1_free_node == NODE_W'(n2_attach_index)) ||
                     (walk_free_valid && walk_free_node == NODE_W'(n2_attach_index));

  // the entry created by the last N2, which the search of the next event has not seen
  logic                 last_valid;
  flow_key_t            last_key;

  logic                 n2_miss, bypass_hit, n2_match, share_room, pending_room, create_room;
  logic                 create;
  logic [PENDING_W-1:0] n2_entry, create_index;
  logic [PENDING_W-1:0] last_index;
  logic [PARTS-1:0]     key_parts;
  flow_key_t            compare_key;
  logic                 n3_may_take;

  assign n2_miss    = n2_valid && n2.kind == EV_MISS;
  assign bypass_hit = last_valid && n2_same_last;
  assign n2_match   = bypass_hit || n2_pending_hit;
  assign n2_entry   = bypass_hit ? last_index : n2_pending_index;

  logic share_at, share_below;

  always_comb begin
    share_at    = 1'b0;
    share_below = 1'b0;
    for (int q = 0; q < PORTS; q++) begin
      share_at    = share_at || (n2_lane_one_hot[q] && share_flags[q].at_share);
      share_below = share_below || (n2_lane_one_hot[q] && share_flags[q].below_share);
    end
  end

  assign share_room = !(share_at || (share_below && last_valid && n2_same_port));

  // the next free entry waits in a register, taken from the numbers never used or from the queue
  logic                 free_found;
  logic [PENDING_W-1:0] free_next;

  assign pending_room = pick_valid;
  assign create_index = pick;
  assign free_found   = !pending_fresh[PENDING_W] || pending_free_write != pending_free_read;
  assign free_next    = !pending_fresh[PENDING_W] ? pending_fresh[PENDING_W-1:0]
                                                  : pending_free_ram[pending_free_read[PENDING_W-1:0]];

  always_ff @(posedge clk) begin
    if (!pick_valid || create) begin
      pick         <= free_next;
      pick_one_hot <= PENDING'(1) << free_next;
    end
  end

  // The attachment of a new entry is taken in its N3, one cycle after the N3 of the event ahead of
  // it, so a second free number is needed while that N3 may take the first.
  assign create_room = attach_pick_valid && (!n3_may_take || attach_more);

  assign create = n2_open && !takeover && !bypass_hit && pending_room && share_room && create_room;

  assign compare_key = bypass_hit ? last_key : fields_read.key;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      logic [15:0] ours, theirs;
      ours   = 16'(KEY_W'(n2.key) >> (16 * part));
      theirs = 16'(KEY_W'(compare_key) >> (16 * part));
      key_parts[part] = ours == theirs;
    end
  end

  // an end status counts only for the entry its attachment was made for, and not one released since
  entry_name_t end_name;

  assign end_name = end_name_ram[n2_attach_index];

  // The attachment must hold the frame and must not have ended, ends and marks of N1's cycle included.
  // Those of N2's cycle are added in N3.
  frame_t owner;
  logic   owner_hit;

  assign owner     = attach_frame[n2_attach_index];
  assign owner_hit = owner == {n2.lane, n2.tag, n2.epoch} && attach_valid[n2_attach_index] &&
                     !attach_ended[n2_attach_index];

  always_ff @(posedge clk) begin
    if (create) fields[create_index] <= '{n2.key, n2.bucket_1, n2.bucket_2, n2.fp, n2.lane, n2.side, n2.replace};
    if (create) port_ram[create_index] <= n2.lane;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) last_valid <= 1'b0;
    else              last_valid <= create;
  end

  always_ff @(posedge clk) begin
    last_index  <= create_index;
    last_key    <= n2.key;
  end

  // The pending table is compared with an event as it is pushed, a cycle ahead of its N1. In N1 the
  // entry created at the end of that cycle is added and the entry released at its end is taken out.
  /* verilator lint_off UNUSEDSIGNAL */
  event_entry_t       event_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PENDING-1:0] early_match, last_one_hot, released_one_hot;
  logic [PENDING_W-1:0] early_index;
  logic               same_as_creator;

  assign event_in = event_push_match ? event_match : event_record;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PENDING; p++)
      early_match[p] <= pending_valid[p] && pending_bucket[p] == event_in.bucket_1 && pending_fp[p] == event_in.fp;
    same_as_creator <= event_in.bucket_1 == n2.bucket_1 && event_in.fp == n2.fp;
    last_one_hot    <= pick_one_hot;
    for (int p = 0; p < PENDING; p++)
      released_one_hot[p] <= release_go.valid && release_go.pending == PENDING_W'(p) && !clear;
  end


  // At most one entry matches, so the number is encoded without the release, which only clears the hit.
  always_comb
    for (int b = 0; b < PENDING_W; b++) begin
      logic [PENDING-1:0] with_bit;
      for (int p = 0; p < PENDING; p++) with_bit[p] = early_match[p] && p[b];
      early_index[b] = |with_bit;
    end

  assign pending_index = last_valid && same_as_creator ? last_index : early_index;

  // An abandon made in this cycle was chosen before it could see the miss now in N1, which was
  // pushed in the cycle of the choice, so that miss is kept off the entry and makes a new one. The
  // abandoned entry is known by its scan group and one-hot, and at most one entry matches, so the
  // hit alone is cleared.
  logic       abandon_made, abandon_hit;
  logic [2:0] abandon_group;
  logic [7:0] abandon_first;

  assign abandon_hit = abandon_made && (early_match[8 * abandon_group +: 8] & abandon_first) != '0;
  assign pending_hit = pending_match != '0 && !abandon_hit;

  always_comb
    for (int p = 0; p < PENDING; p++)
      pending_match[p] = (early_match[p] || (last_valid && same_as_creator && last_one_hot[p])) &&
                         !released_one_hot[p];

  // N3: key compare, attach or collide, lists, counts, end status

  logic                 n3_valid, n3_match, n3_created, n3_nostate, n3_attach_hit, n3_bypass, n3_take_terms;
  logic                 n3_append_terms, n3_create_terms;
  entry_name_t          n3_end_name;
  logic                 n3_pending_room, n3_share_room, n3_create_room;
  logic [PENDING_W-1:0] n3_entry;
  logic [ATTACH_W-1:0]  n3_attach_index;
  logic [ATTACH-1:0]    n3_attach_one_hot;
  logic                 n3_attach_ended;
  logic [PARTS-1:0]     n3_key_parts;

  always_ff @(posedge clk) begin
    if (rst || clear) n3_valid <= 1'b0;
    else              n3_valid <= n2_valid;
  end

  // the terms of N3 taking an attachment, all but the takeover
  always_ff @(posedge clk) begin
    if (rst || clear) n3_take_terms <= 1'b0;
    else              n3_take_terms <= n2_miss && !n2_nostate && (n2_match || create);
  end

  // append and creation terms registered apart, so that N3 adds only the key compare and the takeover
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      n3_append_terms <= 1'b0;
      n3_create_terms <= 1'b0;
    end else begin
      n3_append_terms <= n2_miss && !n2_nostate && n2_match;
      n3_create_terms <= n2_miss && create;
    end
  end

  always_ff @(posedge clk) begin
    n3              <= n2;
    n3_match        <= n2_match;
    n3_bypass       <= bypass_hit;
    n3_created      <= create;
    n3_nostate      <= n2_nostate;
    n3_entry        <= create ? create_index : n2.kind == EV_END ? end_name.pending : n2_entry;
    n3_attach_hit   <= n2_attach_hit && owner_hit && !end_freed;
    n3_attach_index <= n2_attach_index;
    n3_attach_one_hot <= ATTACH'(1) << n2_attach_index;
    n3_end_name     <= end_name;
    n3_key_parts    <= key_parts;
    n3_pending_room <= pending_room;
    n3_share_room   <= share_room;
    n3_create_room  <= create_room;
  end

  logic n3_miss, n3_end, n3_handover, n3_visible;
  logic key_equal, attach_room, attach_take, append, collide, cap, end_apply, end_counted;
  logic node_take, handover_window, handover_direct;

  assign n3_miss     = n3_valid && n3.kind == EV_MISS;
  assign n3_end      = n3_valid && n3.kind == EV_END && !takeover;
  assign n3_handover = n3_valid && n3.kind == EV_HANDOVER;
  assign n3_visible  = n3_valid && n3.kind == EV_VISIBLE && !takeover;

  assign n3_may_take = n3_take_terms && !takeover;

  assign key_equal   = &n3_key_parts;
  assign attach_room = attach_pick_valid;
  assign append      = n3_append_terms && !takeover && key_equal && attach_room;
  assign attach_take = append || (n3_create_terms && !takeover);
  assign collide     = n3_miss && !takeover && !n3_nostate && n3_match && !key_equal;
  assign cap         = n3_miss && !takeover && !n3_nostate && !n3_created && !append;

  assign end_apply   = n3_end && n3_attach_hit && !n3_attach_ended;
  assign end_counted = end_apply && pending_valid[n3_end_name.pending] &&
                       generation[n3_end_name.pending] == n3_end_name.generation && !going(n3_entry);

  // A visible list takes its tail two cycles after the release is made, and a handover in that
  // window joins the list before its tail is taken.
  logic     window_0, window_1, window_2;

  // The compares are made in N2 against the release registers of the next cycle. A visible release is
  // chosen only by the N3 of its EV_VISIBLE, so the one made in N3's cycle is known in N2 as well.
  logic                 window_0_next, window_1_next, window_2_next, n3_in_window;
  logic [PENDING_W-1:0] window_entry;

  assign window_0_next = n3_visible && n3.release_entry == n2.release_entry;
  assign window_1_next = release_go.valid && release_go.visible && release_go.release_entry == n2.release_entry;
  assign window_2_next = release_1.valid && release_1.visible && release_1.release_entry == n2.release_entry;

  // the list a handover joins is chosen with the window, so N3 selects between two registers
  always_ff @(posedge clk) begin
    window_0     <= window_0_next;
    window_1     <= window_1_next;
    window_2     <= window_2_next;
    n3_in_window <= n2_valid && n2.kind == EV_HANDOVER && (window_0_next || window_1_next || window_2_next);
    window_entry <= window_2_next ? release_1.pending : window_1_next ? release_go.pending : n3.pending;
  end

  assign node_take       = n3_handover && !takeover;
  assign handover_window = node_take && (window_0 || window_1 || window_2);
  assign handover_direct = node_take && !handover_window;

  logic [NODE_W-1:0]   node_index;
  logic [ATTACH_W-1:0] attach_free;

  // The lowest free node waits in a register. It is searched from the registered flags twice, with
  // and without the node taken now, and the take selects at the end. A node freed now is offered two
  // cycles later, long before its verdict place can be handed over again.
  logic [NODES-1:0] node_free_one_hot, node_first;
  logic [3:0]       node_free, node_first_index;

  // Groups of four first, then the lowest group, in gates rather than as a priority of assignments,
  // so that synthesis neither chains the search nor moves its no-free-node case onto the reset input.
  function automatic logic [NODES+3:0] lowest_free(logic [NODES-1:0] busy);
    logic [NODES-1:0] free, first;
    logic [3:0]       any, group_first;
    logic [3:0][1:0]  position;
    logic [1:0]       group;
    free = ~busy;
    for (int g = 0; g < 4; g++) begin
      logic [3:0] f;
      f         = free[4 * g +: 4];
      any[g]    = f != '0;
      position[g] = f[0] ? 2'd0 : f[1] ? 2'd1 : f[2] ? 2'd2 : 2'd3;
      for (int i = 0; i < 4; i++) first[4 * g + i] = f[i] && (f & ((4'd1 << i) - 4'd1)) == '0;
    end
    group_first = any & ~{any[2] | any[1] | any[0], any[1] | any[0], any[0], 1'b0};
    group       = any[0] ? 2'd0 : any[1] ? 2'd1 : any[2] ? 2'd2 : 2'd3;
    for (int n = 0; n < NODES; n++) first[n] = first[n] && group_first[n / 4];
    return {first, group, position[group]};
  endfunction

  assign {node_first, node_first_index} = node_take ? lowest_free(node_valid | node_free_one_hot)
                                                    : lowest_free(node_valid);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      node_free_one_hot <= NODES'(1);
      node_free         <= '0;
    end else begin
      node_free_one_hot <= node_first;
      node_free         <= node_first_index;
    end
  end

  assign node_index = NODE_W'(ATTACH) | NODE_W'(node_free);

  // the next free attachment waits in a register with its one-hot, like the next free entry

  assign attach_free = attach_pick;

  logic [ATTACH_W-1:0] frame_read, frame_forward_attach;
  logic                frame_forward;

  always_ff @(posedge clk) frame_read <= frame_attach[{event_in.lane, event_in.tag}];

  always_ff @(posedge clk) begin
    if (n3_valid && n3.kind == EV_MISS) frame_attach[{n3.lane, n3.tag}] <= attach_free;
  end

  // the write of N3 in the push cycle is not in the word read with it
  always_ff @(posedge clk) begin
    frame_forward        <= n3_valid && n3.kind == EV_MISS && event_in.lane == n3.lane && event_in.tag == n3.tag;
    frame_forward_attach <= attach_free;
  end

  assign attach_index = frame_forward ? frame_forward_attach : frame_read;

  // Whether a number waits behind the register is itself registered. It assumes that the register
  // takes a number in every cycle, so it can only refuse an entry that two free attachments would
  // have allowed.
  logic                attach_ready_one, attach_ready_two;
  logic [ATTACH_W:0]   attach_queued_count;

  assign attach_queued_count = attach_free_write - attach_free_read;
  assign attach_ready_one    = !attach_fresh[ATTACH_W] || attach_queued_count != '0;
  assign attach_ready_two    = attach_fresh < (ATTACH_W + 1)'(ATTACH - 1) ||
                               (!attach_fresh[ATTACH_W] && attach_queued_count != '0) ||
                               attach_queued_count > (ATTACH_W + 1)'(1);

  always_ff @(posedge clk) begin
    if (rst || clear) attach_more <= 1'b0;
    else              attach_more <= attach_ready_two || (attach_ready_one && attach_back);
  end
  assign attach_next = !attach_fresh[ATTACH_W] ? attach_fresh[ATTACH_W-1:0]
                                               : attach_free_ram[attach_free_read[ATTACH_W-1:0]];

  always_ff @(posedge clk) begin
    if (!attach_pick_valid || attach_take) begin
      attach_pick         <= attach_next;
      attach_pick_one_hot <= ATTACH'(1) << attach_next;
    end
  end

  // list append: an attachment after its entry's tail, a handed-over frame after its list's tail
  logic [PENDING_W-1:0] list_entry;
  logic [NODE_W-1:0]    new_node;
  logic                 list_append;

  assign list_entry    = n3_in_window ? window_entry : n3_entry;
  assign new_node      = node_take ? node_index : NODE_W'(attach_free);
  assign list_append   = append || handover_window;

  // The tail that N3 appends to is read in N2, with the tail written in N2's cycle forwarded, so that
  // the successor address comes from a register. A created entry appends nothing, so N2 reads the
  // matched entry's tail or the window's.
  logic [PENDING_W-1:0] tail_entry_next;
  logic [NODE_W-1:0]    n3_tail;

  assign tail_entry_next = !(n2_valid && n2.kind == EV_HANDOVER && (window_0_next || window_1_next || window_2_next))
                           ? n2_entry : window_2_next ? release_1.pending : window_1_next ? release_go.pending : n3.pending;

  always_ff @(posedge clk)
    n3_tail <= (attach_take || handover_window) && list_entry == tail_entry_next ? new_node : tail_ram[tail_entry_next];

  // frame counts, changed by N3 or by an epoch removal in a cycle N3 leaves them alone
  logic                 removal_valid, removal_apply, removal_counted;
  logic                 removal_queued, removal_load;
  logic                 mark_taken, mark_was_open, mark_was_good;
  logic [ATTACH_W-1:0]  mark_taken_index;
  removal_t             removal_head;
  logic [PENDING_W-1:0] count_entry;
  frames_t              count_base, frames_next;
  count_step_t          count_step;
  count_done_t          count_done;
  logic                 count_step_valid, count_done_valid;
  candidate_t           candidate_failed, candidate_cap;

  assign removal_apply   = removal_valid && !n3_may_take && !(n3_valid && n3.kind == EV_END);
  assign removal_counted = removal_apply && pending_valid[removal_head.entry.pending] &&
                           generation[removal_head.entry.pending] == removal_head.entry.generation &&
                           !going(removal_head.entry.pending);
  assign count_entry     = removal_apply ? removal_head.entry.pending : n3_entry;

  always_ff @(posedge clk) begin
    if (rst || clear) count_step_valid <= 1'b0;
    else              count_step_valid <= removal_apply ? removal_counted : attach_take || end_counted;
  end

  always_ff @(posedge clk) begin
    count_step.entry        <= count_entry;
    count_step.stored       <= frames_ram[count_entry];
    count_step.removal      <= removal_apply;
    count_step.removal_open <= removal_head.open;
    count_step.removal_good <= removal_head.good;
    count_step.created      <= n3_created;
    count_step.append       <= append;
    count_step.good         <= n3.side;
  end

  // the change of the last cycle is not in the RAM word read with it, and the forward is decided with the read
  logic count_forward;

  always_ff @(posedge clk) count_forward <= count_step_valid && count_step.entry == count_entry && !clear;

  assign count_base = count_forward ? count_done.frames : count_step.stored;

  always_comb begin
    frames_next = count_base;
    if (count_step.removal) begin
      if (count_step.removal_open) frames_next.open = count_base.open - 1'b1;
      if (count_step.removal_good) frames_next.good = count_base.good - 1'b1;
    end else if (count_step.created) begin
      frames_next = '{COUNT_W'(1), '0};
    end else if (count_step.append) begin
      frames_next.open = count_base.open + 1'b1;
    end else begin
      frames_next.open = count_base.open - 1'b1;
      if (count_step.good) frames_next.good = count_base.good + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (count_step_valid) frames_ram[count_step.entry] <= frames_next;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) count_done_valid <= 1'b0;
    else              count_done_valid <= count_step_valid;
  end

  always_ff @(posedge clk) begin
    count_done.entry   <= count_step.entry;
    count_done.frames  <= frames_next;
    count_done.settled <= frames_next.good == '0 && frames_next.open == '0;
    count_done.removal <= count_step_valid && count_step.removal;
  end

  // Releases, one a cycle: N3 first, then a denied reclassification, an abandoned entry, a failed insert
  // and an entry at its cap. Denied and abandoned entries are found by a scan of the flags, and every
  // choice is checked again when it is made. The choice is made a cycle ahead, and the entry being
  // released meanwhile is never chosen again.

  logic [2:0]           visible_code;
  release_t             release_next;
  logic                 check_deny, check_abandon, check_failed, check_cap, grant_failed, grant_cap;

  function automatic logic going(logic [PENDING_W-1:0] p);
    return release_go.valid && release_go.pending == p;
  endfunction


  logic [PENDING_W-1:0] count_older_entry;
  logic                 count_older_valid, count_older_settled, count_older_removal;

  always_ff @(posedge clk) begin
    count_older_entry    <= count_done.entry;
    count_older_settled  <= count_done.settled;
    count_older_valid    <= count_done_valid && !clear;
    count_older_removal  <= count_done_valid && count_done.removal;
  end

  // removals are done once their flags are written
  logic removals_done;
  assign removals_done = !removal_valid && !removal_queued && !mark_taken && !(count_step_valid && count_step.removal) &&
                         !(count_done_valid && count_done.removal) && !count_older_removal;

  logic [PENDING-1:0] deny_flags, abandon_flags;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      deny_flags    <= '0;
      abandon_flags <= '0;
    end else begin
      deny_flags    <= pending_valid & classified_flag & replace & ~permit;
      abandon_flags <= pending_valid & classified_flag & ~reserved & settled;
    end
  end

  // Denied and abandoned entries are found by a scan of one group of eight entries a cycle, and an
  // entry that is both is denied. The scan stays on a group while it finds an entry there. The entry
  // being picked from the group and the registered pick are left out, so that the entries of a group
  // are picked in consecutive cycles.
  // The scan sees the flags of three cycles ago. An entry released since, or whose frame counts changed
  // since without leaving it settled, must not be picked. The first step leaves out what it can see of
  // these, and the second step checks the next pick against the release and count step of its cycle
  // and against the count step that N3 or a removal starts in it. A count step under way counts as
  // unsettled, and one that N3 may start counts as under way.
  logic [2:0]           scan_group, held_group, pick_group;
  logic [7:0]           group_deny, group_abandon, held_deny, held_set, held_first, pick_first;
  logic [PENDING_W-1:0] scan_next, scan_pick;
  logic                 scan_found, scan_gone, scan_lost, pick_denied;
  logic                 abandon_attaching;
  logic                 abandon_unsettled, abandon_counting, abandon_waits;

  always_comb
    for (int i = 0; i < 8; i++) held_first[i] = held_set[i] && (held_set & ((8'd1 << i) - 8'd1)) == '0;

  always_comb
    for (int i = 0; i < 8; i++) begin
      logic [PENDING_W-1:0] p;
      logic                 released, unsettled, excluded;
      p         = {scan_group, 3'(i)};
      released  = going(p) || (release_1.valid && release_1.pending == p);
      unsettled = (count_step_valid && count_step.entry == p) ||
                  (count_done_valid && count_done.entry == p && !count_done.settled) ||
                  (count_older_valid && count_older_entry == p && !count_older_settled);
      excluded  = (held_group == scan_group && held_first[i]) || (scan_found && pick_group == scan_group && pick_first[i]);
      group_deny[i]    = deny_flags[p] && !released && !excluded;
      group_abandon[i] = abandon_flags[p] && !released && !unsettled && !excluded;
    end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held_set   <= '0;
      scan_found <= 1'b0;
    end else begin
      held_set   <= group_deny | group_abandon;
      scan_found <= held_set != '0;
    end
    if (rst)                                     scan_group <= '0;
    else if (scan_lost)                          scan_group <= pick_group;
    else if ((group_deny | group_abandon) == '0) scan_group <= scan_group + 1'b1;
  end

  always_ff @(posedge clk) begin
    held_group <= scan_group;
    held_deny  <= group_deny;
  end

  logic [2:0] held_lowest;

  always_comb begin
    held_lowest = '0;
    for (int i = 7; i >= 0; i--) if (held_set[i]) held_lowest = 3'(i);
  end

  assign scan_next = {held_group, held_lowest};

  logic [GEN_W-1:0] scan_generation;

  always_ff @(posedge clk) begin
    scan_pick         <= scan_next;
    pick_group        <= held_group;
    pick_first        <= held_first;
    scan_gone         <= going(scan_next);
    pick_denied       <= held_deny[held_lowest];
    abandon_unsettled <= count_step_valid && count_step.entry == scan_next;
    abandon_counting  <= (removal_apply || n3_take_terms || (n3_valid && n3.kind == EV_END)) &&
                         count_entry == scan_next;
  end

  // A miss of the picked entry in N1, N2 or N3 would join the list after the choice and take
  // V_DROP_ABANDON before its own end status, so the abandon waits for it. The misses bound for N2
  // and N3 are compared with the next pick a cycle early.
  always_ff @(posedge clk)
    abandon_attaching <= (n1_miss && (early_match[8 * held_group +: 8] & held_first) != '0) ||
                         (n2_miss && n2_pending_hit && n2_pending_index == scan_next);

  assign abandon_waits = abandon_attaching || (n1_miss && (early_match[8 * pick_group +: 8] & pick_first) != '0);

  // A pick held back by something that passes, a count step, a miss in N2 or N3 or the release of an
  // EV_VISIBLE, takes the scan back to the pick's group. The entry is then picked again three cycles
  // later instead of after a round of all eight groups. A miss in N1 is left out, to keep its
  // compare off the scan group.
  assign scan_lost = scan_found && !scan_gone && !going(scan_pick) && !takeover &&
                     (n3_visible || (!pick_denied && (abandon_unsettled || abandon_counting || abandon_attaching)));

  // the generation of the pick is read a cycle later, when it is known not to change
  assign scan_generation = generation[scan_pick];

  // The classifier's answers for the releases are read a cycle ahead, with a write of that cycle
  // forwarded, to keep the RAM reads off the release choice.
  logic n3_permit, failed_permit;

  always_ff @(posedge clk) begin
    n3_permit <= classified_valid && classified_id == n2.pending ? classified.permit : permit_ram[n2.pending];
    if (insert_failed_valid)
      failed_permit <= classified_valid && classified_id == insert_failed.pending ? classified.permit
                                                                                  : permit_ram[insert_failed.pending];
    else if (classified_valid && classified_id == candidate_failed.entry.pending)
      failed_permit <= classified.permit;
  end

  assign visible_code  = n3_permit ? V_FWD_NEW : V_DROP_DENY;
  assign check_deny    = scan_found && !scan_gone && !going(scan_pick) && pick_denied;
  assign check_abandon = scan_found && !scan_gone && !going(scan_pick) && !pick_denied && !abandon_unsettled &&
                         !abandon_counting && !abandon_waits;
  assign check_failed  = candidate_failed.valid && !going(candidate_failed.entry.pending);

  always_ff @(posedge clk) begin
    if (rst || clear) abandon_made <= 1'b0;
    else              abandon_made <= check_abandon && !n3_visible && !takeover;
    abandon_group <= pick_group;
    abandon_first <= pick_first;
  end
  assign check_cap     = candidate_cap.valid && !going(candidate_cap.entry.pending);

  always_comb begin
    release_next  = '0;
    grant_failed  = 1'b0;
    grant_cap     = 1'b0;
    if (n3_visible) begin
      release_next = '{1'b1, n3.pending, n3.generation, visible_code, 1'b1, n3.release_entry, n3.flight};
    end else if (takeover) begin
      release_next = '0;
    end else if (check_deny) begin
      release_next = '{1'b1, scan_pick, scan_generation, V_DROP_DENY, 1'b0, '0, '0};
    end else if (check_abandon) begin
      release_next = '{1'b1, scan_pick, scan_generation, V_DROP_ABANDON, 1'b0, '0, '0};
    end else if (check_failed) begin
      grant_failed = 1'b1;
      release_next = '{1'b1, candidate_failed.entry.pending, candidate_failed.entry.generation,
                       failed_permit ? V_FWD_NEW : V_DROP_DENY, 1'b0, '0, '0};
    end else if (check_cap) begin
      grant_cap    = 1'b1;
      release_next = '{1'b1, candidate_cap.entry.pending, candidate_cap.entry.generation, V_DROP_CAP, 1'b0, '0, '0};
    end
  end

  // offer of the oldest ready entry; an entry whose port is at its cap is released when maintenance
  // would have taken it

  logic [PENDING-1:0]   ready;
  logic                 read_for_offer, offer_loaded;
  logic [PENDING_W-1:0] offer_read_index, offer_loaded_index;
  logic [GEN_W-1:0]     offer_read_generation, offer_loaded_generation;
  pending_fields_t      offer_fields;
  logic                 offer_live, offer_open, offer_at_cap, offer_taken;
  logic                 offer_ready, cap_next;
  maintenance_entry_t   offer_next;

  // A denied reclassification is never offered, its release is on the way. An entry that has lost a good
  // frame to an epoch removal is not offered until the removal queue is empty, because the removal may
  // be its last good frame.
  assign ready         = pending_valid & classified_flag & any_good & ~reserved & ~(replace & ~permit) & ~removal_hold;

  // Ready entries join a queue in the order they become ready, and the offer is made from its head.
  // An entry has one place at most, marked by its queued flag, so 64 places never overflow. A head
  // that has stopped being ready (taken, released or held for an epoch removal) is dropped, and its
  // entry joins at the tail again once it is ready.
  logic [PENDING-1:0]   queued, ready_seen, joining_lowest, head_one_hot;
  logic [7:0]           joining_group;
  logic [PENDING_W-1:0] joining, head;
  logic [PENDING_W:0]   queue_write, queue_read;
  logic [PENDING_W-1:0] queue_ram [PENDING];
  logic [PENDING_W-1:0] joined_1, joined_2;
  logic                 joining_valid, queue_join, queue_cleared, joined_valid_1, joined_valid_2;
  logic                 head_valid, head_drop, head_load, queue_filled;
  lowest_step_t         ready_step;

  // entries that became ready in the same cycle join lowest first
  always_ff @(posedge clk) begin
    ready_step     <= lowest_in_groups(ready & ~queued);
    joining        <= index_of_step(ready_step);
    joining_lowest <= ready_step.lowest;
    joining_group  <= first_group(ready_step);
    ready_seen     <= ready;
  end

  // The pick is made from the queued flags of two cycles ago, so it is compared with the two joins
  // since, which it cannot see. The pick made from the flags before a clear is refused as well.
  always_ff @(posedge clk) begin
    queue_cleared <= rst || clear;
    if (rst || clear) begin
      joining_valid  <= 1'b0;
      joined_valid_1 <= 1'b0;
      joined_valid_2 <= 1'b0;
    end else begin
      joining_valid  <= ready_step.groups != '0 && !queue_cleared;
      joined_valid_1 <= queue_join;
      joined_valid_2 <= joined_valid_1;
    end
    joined_1 <= joining;
    joined_2 <= joined_1;
  end

  assign queue_join = joining_valid && !(joined_valid_1 && joined_1 == joining) &&
                      !(joined_valid_2 && joined_2 == joining);

  // The head is dropped on the ready flags of the cycle before, to keep their product off the load, or
  // in the cycle its release is made, which saves the cycles that a run of heads at their caps takes.
  assign queue_filled = queue_write != queue_read;
  assign head_drop    = head_valid && ((head_one_hot & ready_seen) == '0 || going(head));
  assign head_load    = queue_filled && (!head_valid || head_drop);

  always_ff @(posedge clk) begin
    if (queue_join) queue_ram[queue_write[PENDING_W-1:0]] <= joining;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queued      <= '0;
      queue_write <= '0;
      queue_read  <= '0;
      head_valid  <= 1'b0;
    end else begin
      for (int p = 0; p < PENDING; p++) begin
        if (head_drop && head_one_hot[p]) queued[p] <= 1'b0;
        if (queue_join && joining_lowest[p] && joining_group[p / 8]) queued[p] <= 1'b1;
      end
      if (queue_join) queue_write <= queue_write + 1'b1;
      if (head_load)  queue_read  <= queue_read + 1'b1;
      if (head_load)      head_valid <= 1'b1;
      else if (head_drop) head_valid <= 1'b0;
    end
  end

  // The head is reset because the offer registers copy it in every cycle and compare it with the
  // loaded entry before the first load.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head         <= queue_ram[queue_read[PENDING_W-1:0]];
      head_one_hot <= PENDING'(1) << queue_ram[queue_read[PENDING_W-1:0]];
    end
    if (rst || clear) head <= '0;
  end

  assign offer_index = head;

  // The loaded entry is checked against the ready flags and copied into the offer register, which
  // holds it for one cycle. The fields loaded for an entry are dropped when it is released, so they
  // never outlive it. A release made while the offer is held is checked at the output.
  logic [PENDING-1:0] offer_one_hot;
  logic               read_stale;

  // a read in the cycle its entry was created returns the old word
  assign read_stale = last_valid && last_index == offer_read_index;

  assign offer_live = offer_loaded && head_valid && offer_loaded_index == offer_index && ready[offer_loaded_index] &&
                      !candidate_cap.valid && !going(offer_loaded_index);

  answer_t offer_answer;

  assign offer_answer = answer_ram[offer_loaded_index];

  always_comb begin
    offer_next                 = '0;
    offer_next.kind            = maintenance_kind_t'(offer_fields.replace ? MAINT_REPLACE : MAINT_INSERT);
    offer_next.pending         = offer_loaded_index;
    offer_next.generation      = offer_loaded_generation;
    offer_next.key             = offer_fields.key;
    offer_next.state.opener    = offer_fields.side;
    offer_next.state.tcp_state = ST_NEW;
    offer_next.state.rule      = offer_answer.rule;
    offer_next.state.permit    = offer_answer.permit;
    offer_next.bucket_1        = offer_fields.bucket_1;
    offer_next.bucket_2        = offer_fields.bucket_2;
    offer_next.fp              = offer_fields.fp;
  end

  // The offer is held for one cycle. Whether it stays open with no entry waiting at the cap is
  // registered with it, so that maintenance sees offer_valid through few levels.
  assign cap_next = (offer_take && offer_open && offer_at_cap && running && !takeover) ||
                    (candidate_cap.valid && !(grant_cap || takeover || going(candidate_cap.entry.pending)));

  always_ff @(posedge clk) begin
    if (rst || clear) offer_ready <= 1'b0;
    else              offer_ready <= offer_live && !offer_taken && !cap_next;
  end

  logic [PORTS-1:0] offer_port_one_hot;

  always_ff @(posedge clk) begin
    offer              <= offer_next;
    offer_port_one_hot <= PORTS'(1) << offer_fields.port;
    offer_one_hot      <= PENDING'(1) << offer_loaded_index;
  end

  assign offer_open   = offer_ready && !going(offer.pending);
  assign offer_at_cap = (unest_at_cap & offer_port_one_hot) != '0;
  assign offer_valid  = running && !takeover && offer_open && !offer_at_cap;
  assign offer_taken  = offer_valid && offer_take;

  // N3 verdict, classifier request and observed room terms

  logic       verdict_now;
  logic [2:0] verdict_code;

  always_comb begin
    verdict_now  = 1'b0;
    verdict_code = V_DROP_CAP;
    if ((n3_miss || n3_handover) && takeover) begin
      verdict_now  = 1'b1;
      verdict_code = V_DROP_RST;
    end else if (n3_miss && n3_nostate) begin
      verdict_now  = 1'b1;
      verdict_code = V_DROP_NOSTATE;
    end else if (collide || cap) begin
      verdict_now  = 1'b1;
      verdict_code = V_DROP_CAP;
    end
  end

  logic [PORTS*ZONE_W-1:0] port_zones;

  assign create_valid   = n3_valid && n3_created;
  assign create_id      = n3_entry;
  assign create_port    = n3.lane;
  assign port_zones     = cfg.port_zone;
  assign create_request = classify_request(n3.key, n3.side, n3.icmp_type, port_zones[ZONE_W*n3.lane +: ZONE_W],
                                           port_zones[ZONE_W*{n3.lane[LANE_W-1:1], !n3.lane[0]} +: ZONE_W]);

  assign order_room_valid           = n3_miss || n3_handover;
  assign order_room.kind            = n3.kind;
  assign order_room.lane            = n3.lane;
  assign order_room.tag             = n3.tag;
  assign order_room.epoch           = n3.epoch;
  assign order_room.pending_room    = n3_pending_room;
  assign order_room.attachment_room = n3_match ? attach_room : n3_create_room;
  assign order_room.share_room      = n3_share_room;
  assign order_room.bypass          = n3_bypass;

  assign handover_append_valid         = handover_direct;
  assign handover_append.release_entry = n3.release_entry;
  assign handover_append.node          = node_index;

  // list released two cycles ago, its tail taken now
  logic [NODE_W-1:0] release_tail;
  assign release_tail = list_append && list_entry == release_2.pending ? new_node : tail_ram[release_2.pending];

  assign release_start_valid         = release_2.valid;
  assign release_start.pending       = release_2.pending;
  assign release_start.generation    = release_2.generation;
  assign release_start.head          = head_ram[release_2.pending];
  assign release_start.tail          = release_tail;
  assign release_start.code          = release_2.code;
  assign release_start.visible       = release_2.visible;
  assign release_start.release_entry = release_2.release_entry;
  assign release_start.flight        = release_2.flight;

  // second read port of the attachments and nodes

  node_view_t          view;
  logic                view_attachment;
  logic [ATTACH_W-1:0] view_index;

  assign view            = view_ram[attach_read_node];
  assign view_attachment = attach_read_node < NODE_W'(ATTACH);
  assign view_index      = ATTACH_W'(attach_read_node);

  always_comb begin
    attach_data            = '0;
    attach_data.valid      = view_attachment ? attach_valid[view_index] : node_valid[attach_read_node[3:0]];
    attach_data.lane       = view.lane;
    attach_data.tag        = view.tag;
    attach_data.epoch      = view.epoch;
    attach_data.place      = view.place;
    attach_data.ended      = view_attachment && attach_ended[view_index];
    attach_data.good       = view_attachment && attach_good[view_index];
    attach_data.pending    = view.pending;
    attach_data.generation = view.generation;
    attach_data.successor  = successor_ram[attach_read_node];
  end

  // RAM writes

  logic       successor_write;
  node_view_t new_view;

  assign successor_write = list_append || (handover_direct && list_live[n3.release_entry]);
  assign new_view        = node_take ? {n3.lane, n3.tag, n3.epoch, n3.place, n3.pending, n3.generation}
                                     : {n3.lane, n3.tag, n3.epoch, 1'b0, n3_entry, generation[n3_entry]};

  // The entry names are written a cycle late. An end status or a mark of the attachment reads them two
  // cycles after its N3 at the earliest.
  logic                name_write;
  logic [ATTACH_W-1:0] name_index;
  entry_name_t         name_new;

  always_ff @(posedge clk) name_write <= !rst && attach_take;

  always_ff @(posedge clk) begin
    name_index <= attach_free;
    name_new   <= '{n3_entry, generation[n3_entry]};
    if (name_write) begin
      end_name_ram[name_index]  <= name_new;
      mark_name_ram[name_index] <= name_new;
    end
  end

  always_ff @(posedge clk) begin
    if (attach_take || node_take) view_ram[new_node] <= new_view;
    if (attach_take) begin
    end

    // The address is chosen by the handover alone, which never meets an append, so that the key
    // compare reaches the write enable only.
    if (successor_write) successor_ram[handover_direct ? list_tail[n3.release_entry] : n3_tail] <= new_node;

    if (attach_take && n3_created) head_ram[n3_entry] <= NODE_W'(attach_free);
    if (attach_take || handover_window) tail_ram[list_entry] <= new_node;

    if (classified_valid) begin
      permit_ram[classified_id] <= classified.permit;
      answer_ram[classified_id] <= '{classified.permit, classified.rule};
    end
    if (create) generation[create_index] <= generation[create_index] + 1'b1;
  end

  // Free numbers come back when an entry's tail is taken and when the walk frees an attachment. The
  // walk frees only nodes it has read in use, so the attachment's valid flag is not read here.
  assign attach_back = walk_free_valid && walk_free_node < NODE_W'(ATTACH);

  always_ff @(posedge clk) begin
    if (release_2.valid) pending_free_ram[pending_free_write[PENDING_W-1:0]] <= release_2.pending;
    if (attach_back)     attach_free_ram[attach_free_write[ATTACH_W-1:0]] <= ATTACH_W'(walk_free_node);
  end

  // epoch removals wait in a queue of their own

  removal_t                      removal_ram [REMOVALS];
  logic [REMOVAL_W:0]            removal_write, removal_read;
  logic                          removal_push;
  removal_t                      removal_item;
  logic [ATTACH_W-1:0]           mark_index;
  logic                          mark_attachment, mark_same_end;

  assign mark_index      = ATTACH_W'(attach_mark_node);
  assign mark_attachment = attach_mark_valid && attach_mark_node < NODE_W'(ATTACH) && attach_valid[mark_index];
  assign mark_same_end   = end_apply && n3_attach_index == mark_index;

  logic [ATTACH-1:0] mark_one_hot;

  always_comb
    for (int a = 0; a < ATTACH; a++)
      mark_one_hot[a] = attach_mark_valid && attach_mark_node == NODE_W'(a) && attach_valid[a];

  // The attachment that an end status finds in N1 has not ended. It is ended by an end status or a mark at
  // the end of N1 or N2 only, and N3 takes the flag from both.
  // The end and mark of N1's cycle are registered and compared in N2, to keep them off the encode of N1.
  logic                n1_end_apply, n1_mark_valid;
  logic [ATTACH_W-1:0] n1_end_index;
  logic [NODE_W-1:0]   n1_mark_node;

  always_ff @(posedge clk) begin
    n1_end_apply    <= end_apply;
    n1_end_index    <= n3_attach_index;
    n1_mark_valid   <= attach_mark_valid;
    n1_mark_node    <= attach_mark_node;
    n3_attach_ended <= (n1_end_apply && n1_end_index == n2_attach_index) ||
                       (n1_mark_valid && n1_mark_node == NODE_W'(n2_attach_index)) ||
                       (end_apply && n3_attach_index == n2_attach_index) ||
                       (attach_mark_valid && attach_mark_node == NODE_W'(n2_attach_index));
  end

  // The frame's state before the mark is registered with it and queued in the next cycle. An end
  // status applied in the cycle of the mark has changed the counts already.
  always_ff @(posedge clk) begin
    if (rst || clear) mark_taken <= 1'b0;
    else              mark_taken <= mark_attachment;
  end

  always_ff @(posedge clk) begin
    mark_taken_index <= mark_index;
    mark_was_open    <= !mark_same_end && !attach_ended[mark_index];
    mark_was_good    <= mark_same_end ? n3.side : attach_ended[mark_index] && attach_good[mark_index];
  end

  always_comb begin
    removal_item.entry = mark_name_ram[mark_taken_index];
    removal_item.open  = mark_was_open;
    removal_item.good  = mark_was_good;
    removal_push       = mark_taken && (mark_was_open || mark_was_good);
  end

  // the queue head is held in a register, so the removal starts from flip-flops
  assign removal_queued = removal_write != removal_read;
  assign removal_load   = removal_queued && (!removal_valid || removal_apply);

  always_ff @(posedge clk) begin
    if (rst || clear)      removal_valid <= 1'b0;
    else if (removal_load) removal_valid <= 1'b1;
    else if (removal_apply) removal_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (removal_load) removal_head <= removal_ram[removal_read[REMOVAL_W-1:0]];
  end

  always_ff @(posedge clk) begin
    if (removal_push) removal_ram[removal_write[REMOVAL_W-1:0]] <= removal_item;
  end

  // flip-flop state

  logic [PENDING-1:0] create_one_hot, go_one_hot, unblock_one_hot, write_one_hot;

  always_comb begin
    for (int p = 0; p < PENDING; p++) begin
      create_one_hot[p]  = create && pick_one_hot[p];
      go_one_hot[p]      = release_go.valid && release_go.pending == PENDING_W'(p);
      unblock_one_hot[p] = release_2.valid && release_2.pending == PENDING_W'(p);
      write_one_hot[p]   = count_done_valid && count_done.entry == PENDING_W'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending_valid      <= '0;
      blocked            <= '0;
      classified_flag    <= '0;
      reserved           <= '0;
      any_good           <= '0;
      settled            <= '0;
      removal_hold       <= '0;
      attach_valid       <= '0;
      attach_ended       <= '0;
      attach_good        <= '0;
      node_valid         <= '0;
      attach_pick_valid  <= 1'b0;
      list_live          <= '0;
      list_tail          <= '0;
      release_go         <= '0;
      release_1          <= '0;
      release_2          <= '0;
      candidate_failed   <= '0;
      candidate_cap      <= '0;
      removal_write      <= '0;
      removal_read       <= '0;
      pending_fresh      <= '0;
      pick_valid         <= 1'b0;
      pending_free_write <= '0;
      pending_free_read  <= '0;
      attach_fresh       <= '0;
      attach_free_write  <= '0;
      attach_free_read   <= '0;
      offer_loaded       <= 1'b0;
      read_for_offer     <= 1'b0;
      verdict_valid      <= 1'b0;
      pending_delta      <= '0;
      events             <= '0;
      pending_collide    <= 1'b0;
    end else begin
      // new entry, its release and its tail
      for (int p = 0; p < PENDING; p++) begin
        if (create_one_hot[p]) begin
          pending_valid[p]   <= 1'b1;
          classified_flag[p] <= 1'b0;
          reserved[p]        <= 1'b0;
          any_good[p]        <= 1'b0;
          settled[p]         <= 1'b0;
        end
        if (go_one_hot[p]) begin
          pending_valid[p] <= 1'b0;
          blocked[p]       <= 1'b1;
        end
        if (unblock_one_hot[p]) blocked[p] <= 1'b0;
        if (write_one_hot[p]) begin
          any_good[p] <= count_done.frames.good != '0;
          settled[p]  <= count_done.settled;
        end
      end
      if (!pick_valid || create) begin
        pick_valid <= free_found;
        if (free_found && !pending_fresh[PENDING_W]) pending_fresh     <= pending_fresh + 1'b1;
        else if (free_found)                         pending_free_read <= pending_free_read + 1'b1;
      end
      if (release_2.valid) pending_free_write <= pending_free_write + 1'b1;

      // classifier answer
      for (int p = 0; p < PENDING; p++)
        if (classified_valid && classified_id == PENDING_W'(p) && pending_valid[p]) classified_flag[p] <= 1'b1;

      // insert requested
      for (int p = 0; p < PENDING; p++)
        if (offer_taken && offer_one_hot[p]) reserved[p] <= 1'b1;

      // release chosen, made in the next cycle, tail taken two cycles after that
      release_go <= release_next;
      release_1  <= release_go;
      release_2  <= release_1;

      // handed-over frames after the tail of a released list, which stays live until the walk frees it
      for (int r = 0; r < RELEASES; r++)
        if (walk_free_valid && walk_free_node == list_tail[r]) list_live[r] <= 1'b0;
      if (release_closed_valid) list_live[release_closed_entry] <= 1'b0;
      if (release_2.valid && release_2.visible) begin
        list_live[release_2.release_entry] <= 1'b1;
        list_tail[release_2.release_entry] <= release_tail;
      end
      if (handover_direct) begin
        list_live[n3.release_entry] <= 1'b1;
        list_tail[n3.release_entry] <= node_index;
      end

      // attachments and nodes
      for (int a = 0; a < ATTACH; a++)
        if (attach_take && attach_pick_one_hot[a]) begin
          attach_valid[a] <= 1'b1;
          attach_ended[a] <= 1'b0;
          attach_good[a]  <= 1'b0;
        end
      if (!attach_pick_valid || attach_take) begin
        attach_pick_valid <= attach_ready_one;
        if (attach_ready_one && !attach_fresh[ATTACH_W]) attach_fresh     <= attach_fresh + 1'b1;
        else if (attach_ready_one)                       attach_free_read <= attach_free_read + 1'b1;
      end
      for (int a = 0; a < ATTACH; a++)
        if (end_apply && n3_attach_one_hot[a]) begin
          attach_ended[a] <= 1'b1;
          attach_good[a]  <= n3.side;
        end
      for (int a = 0; a < ATTACH; a++)
        if (mark_one_hot[a]) begin
          attach_ended[a] <= 1'b1;
          attach_good[a]  <= 1'b0;
        end
      if (node_take) node_valid <= node_valid | node_free_one_hot;
      for (int a = 0; a < ATTACH; a++)
        if (walk_free_valid && walk_free_node == NODE_W'(a)) attach_valid[a] <= 1'b0;
      if (attach_back) attach_free_write <= attach_free_write + 1'b1;
      if (walk_free_valid && walk_free_node >= NODE_W'(ATTACH)) node_valid[walk_free_node[3:0]] <= 1'b0;

      // epoch removals
      if (removal_push)  removal_write <= removal_write + 1'b1;
      if (removals_done) removal_hold <= '0;
      if (removal_push && removal_item.good) removal_hold[removal_item.entry.pending] <= 1'b1;
      if (removal_load)  removal_read  <= removal_read + 1'b1;

      // release candidates
      if (insert_failed_valid)
        candidate_failed <= '{1'b1, '{insert_failed.pending, insert_failed.generation}};
      else if (takeover || going(candidate_failed.entry.pending)) candidate_failed <= '0;

      if (offer_take && offer_open && offer_at_cap && running && !takeover)
        candidate_cap <= '{1'b1, '{offer.pending, offer.generation}};
      else if (grant_cap || takeover || going(candidate_cap.entry.pending)) candidate_cap <= '0;

      // offer fields read through the port that misses leave free
      read_for_offer <= !n1_miss;
      if (read_for_offer) offer_loaded <= !read_stale;
      if (offer_taken || going(offer_loaded_index) || (create && create_index == offer_loaded_index))
        offer_loaded <= 1'b0;

      // per-port pending counts
      for (int q = 0; q < PORTS; q++) begin
        pending_delta[q] <= {create && n2.lane == LANE_W'(q),
                             release_go.valid && port_ram[release_go.pending] == LANE_W'(q)};
      end

      verdict_valid      <= verdict_now;
      pending_collide    <= collide;
      events             <= '0;
      events.cap_drop    <= verdict_now && verdict_code == V_DROP_CAP;
      events.reset_drop  <= verdict_now && verdict_code == V_DROP_RST;
    end
  end

  always_ff @(posedge clk) begin
    // The searched fields of the next free entry are written in every cycle, since nothing reads them
    // before it is valid, so only the valid flag and the generation wait for the create decision.
    for (int p = 0; p < PENDING; p++) begin
      if (pick_valid && pick_one_hot[p]) begin
        pending_bucket[p] <= n2.bucket_1;
        pending_fp[p]     <= n2.fp;
        replace[p]        <= n2.replace;
      end
    end
    if (classified_valid) permit[classified_id] <= classified.permit;

    // the frame of the next free attachment is written in every cycle, it is compared only once valid
    if (attach_pick_valid) attach_frame[attach_pick] <= '{n3.lane, n3.tag, n3.epoch};

    offer_read_index      <= offer_index;
    offer_read_generation <= generation[offer_index];
    if (read_for_offer) begin
      offer_fields            <= fields_read;
      offer_loaded_index      <= offer_read_index;
      offer_loaded_generation <= offer_read_generation;
    end

    verdict.lane          <= n3.lane;
    verdict.verdict.tag   <= n3.tag;
    verdict.verdict.epoch <= n3.epoch;
    verdict.verdict.code  <= verdict_code;
  end

  assign idle = !event_valid && !n2_valid && !n3_valid && !verdict_valid && !release_go.valid && !release_1.valid &&
                !release_2.valid && !count_step_valid && !count_done_valid && !candidate_failed.valid && !candidate_cap.valid &&
                !removal_valid && !removal_queued && !mark_taken && !(scan_found && !takeover);

`ifndef SYNTHESIS
  logic [PENDING-1:0] joining_mask;

  always_comb
    for (int p = 0; p < PENDING; p++) joining_mask[p] = joining_lowest[p] && joining_group[p / 8];

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(event_push_match && event_push_record)) else $error("two event pushes in one cycle");
      assert (!verdict_valid || verdict_ready) else $error("N3 verdict not taken");
      assert (!node_take || node_valid != '1) else $error("no free handover node");
      assert (!attach_back || attach_valid[ATTACH_W'(walk_free_node)])
        else $error("attachment %0d freed while not in use", walk_free_node);
      assert (!node_take || (node_valid & node_free_one_hot) == '0) else $error("node %0d taken while in use", node_free);
      assert (!attach_take || !attach_valid[attach_free]) else $error("attachment %0d taken while in use", attach_free);
      assert (!create || (!pending_valid[create_index] && !blocked[create_index]))
        else $error("entry %0d created while in use", create_index);
      assert (!n3_visible || (pending_valid[n3.pending] && generation[n3.pending] == n3.generation))
        else $error("visibility of entry %0d that is not pending", n3.pending);
      assert (removal_write - removal_read <= (REMOVAL_W + 1)'(REMOVALS)) else $error("removal queue overflow");
      assert (queue_write - queue_read <= (PENDING_W + 1)'(PENDING)) else $error("ready queue overflow");
      assert (!queue_join || !queued[joining]) else $error("entry %0d joins the ready queue twice", joining);
      assert (!queue_join || joining_mask == PENDING'(1) << joining)
        else $error("ready queue join of entry %0d with another one-hot", joining);
      assert (!(insert_failed_valid && candidate_failed.valid && !grant_failed && check_failed))
        else $error("failed insert while the last one waits for its release");
      assert (!count_step_valid || count_step.created || count_step.append || count_base.open != '0 ||
              (count_step.removal && !count_step.removal_open))
        else $error("open count below zero");
    end
  end
`endif

endmodule
