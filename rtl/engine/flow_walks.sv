module flow_walks
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                                 clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                 rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                                 clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 running,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 odd_cycle,
  input  logic      [PORTS-1:0][EPOCH_W-1:0]   lane_epoch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  engine_cfg_t                          cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // counts
  input  count_delta_t         [PORTS-1:0]     unest_delta_match,
  input  count_delta_t         [PORTS-1:0]     unest_delta_record,
  input  count_delta_t         [PORTS-1:0]     pending_delta,
  output logic                 [PORTS-1:0]     unest_at_cap,
  output share_flags_t         [PORTS-1:0]     share_flags,

  // release table
  output logic                                 release_free,
  output logic                 [RELEASE_W-1:0] release_next,
  input  logic                                 release_take,
  input  logic                                 release_commit,
  input  logic                                 release_start_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  release_start_t                       release_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 handover_append_valid,
  input  handover_append_t                     handover_append,
  input  logic                                 release_closed_valid,
  input  logic                 [RELEASE_W-1:0] release_closed_entry,
  input  logic                                 handover_raise_valid,
  input  logic                 [RELEASE_W-1:0] handover_raise_entry,
  output logic                 [RELEASES-1:0][4:0] handover_count,
  output logic                                 close_push,
  output close_job_t                           close_job,

  // walks
  input  logic                                 epoch_start_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 [LANE_W-1:0]    epoch_start_lane,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 takeover_start,
  output logic                                 epoch_walking,
  output logic                 [NODE_W-1:0]    attach_read_node,
  /* verilator lint_off UNUSEDSIGNAL */
  input  attachment_t                          attach_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 attach_mark_valid,
  output logic                 [NODE_W-1:0]    attach_mark_node,
  output logic                                 walk_free_valid,
  output logic                 [NODE_W-1:0]    walk_free_node,
  output logic                                 walk_verdict_valid,
  output lane_verdict_t                        walk_verdict,
  output logic                                 walk_verdict_place,
  output logic                                 walk_verdict_handover,
  input  logic                                 walk_verdict_ready,

  output engine_events_t                       events,
  output logic                                 idle
);

  localparam int ATTACHMENTS = 64;
  localparam int NODES       = 80;
  localparam int LIST_W      = 6;
  localparam int CLOSE_WAIT  = 15;

  // unestablished and pending counts

  logic [PORTS-1:0][15:0] unest_count;
  logic [PORTS-1:0][7:0]  pending_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      unest_count   <= '0;
      pending_count <= '0;
      unest_at_cap  <= '0;
      share_flags   <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        logic [15:0] unest_next;
        logic [7:0]  pending_next;
        unest_next   = unest_count[port] + 16'(unest_delta_match[port].up) + 16'(unest_delta_record[port].up)
                     - 16'(unest_delta_match[port].down) - 16'(unest_delta_record[port].down);
        pending_next = pending_count[port] + 8'(pending_delta[port].up) - 8'(pending_delta[port].down);
        if (clear) begin
          unest_next   = '0;
          pending_next = '0;
        end
        unest_count[port]               <= unest_next;
        pending_count[port]             <= pending_next;
        unest_at_cap[port]              <= unest_next >= cfg.unest_cap;
        share_flags[port]               <= {pending_next >= cfg.pending_share,
                                            9'(pending_next) + 9'd1 >= 9'(cfg.pending_share)};
      end
    end
  end

  // release table

  typedef enum logic [1:0] {ENTRY_FREE, ENTRY_RESERVED, ENTRY_ACTIVE} entry_state_t;

  entry_state_t [RELEASES-1:0]                      entry_state;
  logic         [RELEASES-1:0]                      entry_started, entry_unread;
  logic         [RELEASES-1:0][NODE_W-1:0]          entry_cursor, entry_tail;
  logic         [RELEASES-1:0][2:0]                 entry_code;
  logic         [RELEASES-1:0][FLIGHT_INDEX_W-1:0]  entry_flight;
  logic         [RELEASES-1:0]                      close_pending, close_refused;
  logic         [RELEASES-1:0][3:0]                 close_age;

  // the reserved entry is offered again until its insert becomes visible, because a retried insert
  // is picked again with the same entry
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      release_free <= 1'b0;
      release_next <= '0;
    end else begin
      logic                 found;
      logic [RELEASE_W-1:0] pick;
      found = 1'b0;
      pick  = '0;
      for (int r = RELEASES - 1; r >= 0; r--)
        if (entry_state[r] == ENTRY_FREE) begin
          found = 1'b1;
          pick  = RELEASE_W'(r);
        end
      for (int r = RELEASES - 1; r >= 0; r--)
        if (entry_state[r] == ENTRY_RESERVED) begin
          found = 1'b1;
          pick  = RELEASE_W'(r);
        end
      release_free <= found && !clear;
      release_next <= pick;
    end
  end

  // list queue for releases that need no close

  typedef struct packed {
    logic [NODE_W-1:0] head;
    logic [NODE_W-1:0] tail;
    logic [2:0]        code;
  } list_t;

  list_t             list_ram [ATTACHMENTS];
  logic [LIST_W:0]   list_write, list_read, list_second;
  logic              list_push, list_pop, list_waiting;
  list_t             list_pushed, list_head;

  assign list_push   = release_start_valid && !release_start.visible;
  assign list_pushed = '{release_start.head, release_start.tail, release_start.code};
  assign list_second = list_read + 1'b1;

  always_ff @(posedge clk) begin
    if (list_push) list_ram[list_write[LIST_W-1:0]] <= list_pushed;
  end

  // the head list is kept in a register, so that the choice of the next source reads no RAM
  always_ff @(posedge clk) begin
    if (list_pop)                       list_head <= list_push && list_write == list_second ? list_pushed
                                                                                             : list_ram[list_second[LIST_W-1:0]];
    else if (list_push && !list_waiting) list_head <= list_pushed;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        list_waiting <= 1'b0;
    else if (clear) list_waiting <= 1'b0;
    else            list_waiting <= list_push || (list_waiting && !(list_pop && list_write == list_second));
  end

  // walk reads, one node a cycle through the second attachment port

  typedef enum logic [2:0] {WALK_NONE, WALK_RELEASE, WALK_LIST, WALK_EPOCH, WALK_TAKEOVER} walk_source_t;
  typedef enum logic [1:0] {TAKEOVER_OFF, TAKEOVER_DRAIN, TAKEOVER_WALK, TAKEOVER_DONE} takeover_phase_t;

  walk_source_t           read_source;
  logic [RELEASE_W-1:0]   read_entry;
  logic [NODE_W-1:0]      read_node;
  logic [NODE_W-1:0]      list_tail;
  logic [2:0]             list_code;
  logic [LIST_W-1:0]      epoch_index, epoch_following;
  logic [LIST_W:0]        epoch_pass;
  logic [2:0]             epoch_settle;
  takeover_phase_t        takeover_phase;
  logic [2:0]             takeover_wait;

  assign attach_read_node = read_node;

  // Maintenance takes no new insert from the start of an epoch pass until its last mark has reached
  // the pending entries, so a good end of an old epoch starts no insert after EV_EPOCH.
  assign epoch_walking = epoch_start_valid || epoch_pass != '0 || epoch_settle != '0;
  assign epoch_following  = epoch_index + 1'b1;

  // verdict buffer of two, so that a read never waits on walk_verdict_ready in its own cycle

  typedef struct packed {
    lane_verdict_t        verdict;
    logic                 place;
    logic                 handover;
    logic                 listed;
    logic [RELEASE_W-1:0] entry;
    logic [NODE_W-1:0]    node;
  } delivery_t;

  delivery_t [1:0] buffer;
  logic      [1:0] buffer_count;
  delivery_t       buffer_out, delivery;
  logic            pop, push, read_go, needs_buffer, finishing, node_handover;
  logic [2:0]      delivery_code;

  // the first place is always the head, so the verdict leaves from flip-flops
  assign buffer_out            = buffer[0];
  assign walk_verdict_valid    = buffer_count != '0;
  assign walk_verdict          = buffer_out.verdict;
  assign walk_verdict_place    = buffer_out.place;
  assign walk_verdict_handover = buffer_out.handover;
  assign pop                   = walk_verdict_valid && walk_verdict_ready;

  assign needs_buffer  = read_source == WALK_RELEASE || read_source == WALK_LIST || read_source == WALK_TAKEOVER;
  assign read_go       = read_source != WALK_NONE && (!needs_buffer || buffer_count != 2'd2);
  assign finishing     = read_source == WALK_RELEASE ? read_node == entry_tail[read_entry] : read_node == list_tail;
  assign node_handover = read_node >= NODE_W'(ATTACHMENTS);

  always_comb begin
    case (read_source)
      WALK_RELEASE: delivery_code = entry_code[read_entry];
      WALK_LIST:    delivery_code = list_code;
      default:      delivery_code = V_DROP_RST;
    endcase
    delivery                       = '0;
    delivery.verdict.lane          = attach_data.lane;
    delivery.verdict.verdict.tag   = attach_data.tag;
    delivery.verdict.verdict.epoch = attach_data.epoch;
    delivery.verdict.verdict.code  = delivery_code;
    delivery.place                 = attach_data.place;
    delivery.handover              = node_handover;
    delivery.listed                = read_source == WALK_RELEASE;
    delivery.entry                 = read_entry;
    delivery.node                  = read_node;
  end

  assign push = read_go && needs_buffer && (read_source != WALK_TAKEOVER || attach_data.valid);

  delivery_t [1:0] buffer_next;
  logic      [1:0] count_next;

  always_comb begin
    buffer_next = buffer;
    count_next  = buffer_count + 2'(push) - 2'(pop);
    if (pop) buffer_next[0] = buffer[1];
    if (push) begin
      if (buffer_count - 2'(pop) == '0) buffer_next[0] = delivery;
      else                              buffer_next[1] = delivery;
    end
  end

  always_ff @(posedge clk) buffer <= buffer_next;

  // buffered frames per release entry, for the close rule, registered from the next contents
  logic [RELEASES-1:0] buffered;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buffer_count <= '0;
      buffered     <= '0;
    end else if (clear) begin
      buffer_count <= '0;
      buffered     <= '0;
    end else begin
      buffer_count <= count_next;
      buffered     <= '0;
      for (int k = 0; k < 2; k++)
        if (2'(k) < count_next && buffer_next[k].listed)
          buffered[buffer_next[k].entry] <= 1'b1;
    end
  end

  // next read: a list goes on from the successor until its tail, and a new source is chosen only
  // after a cycle without a list read, so the choice reads settled entry flags
  logic                 any_unread;
  logic [RELEASE_W-1:0] first_unread;

  always_comb begin
    any_unread   = 1'b0;
    first_unread = '0;
    for (int r = RELEASES - 1; r >= 0; r--)
      if (entry_unread[r]) begin
        any_unread   = 1'b1;
        first_unread = RELEASE_W'(r);
      end
  end

  logic takeover_mode, choosing, epoch_chosen;
  assign takeover_mode = takeover_phase != TAKEOVER_OFF;

  // the conditions of the source choice below, under which the list queue gives up its head
  assign choosing     = (read_source == WALK_NONE || read_source == WALK_EPOCH) && !takeover_mode && !takeover_start;
  assign epoch_chosen = epoch_pass != '0 && !(read_source == WALK_EPOCH && epoch_pass == (LIST_W + 1)'(1));
  assign list_pop     = !clear && choosing && !epoch_chosen && !any_unread && list_waiting;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_source    <= WALK_NONE;
      read_entry     <= '0;
      read_node      <= '0;
      list_tail      <= '0;
      list_code      <= '0;
      list_read      <= '0;
      list_write     <= '0;
      epoch_index    <= '0;
      epoch_pass     <= '0;
      epoch_settle   <= '0;
      takeover_phase <= TAKEOVER_OFF;
      takeover_wait  <= '0;
    end else if (clear) begin
      read_source    <= WALK_NONE;
      read_node      <= '0;
      list_read      <= '0;
      list_write     <= '0;
      epoch_index    <= '0;
      epoch_pass     <= '0;
      epoch_settle   <= '0;
      takeover_phase <= TAKEOVER_OFF;
      takeover_wait  <= '0;
    end else begin
      if (list_push) list_write <= list_write + 1'b1;

      if (epoch_start_valid) epoch_pass <= (LIST_W + 1)'(ATTACHMENTS);
      else if (read_source == WALK_EPOCH && epoch_pass != '0) epoch_pass <= epoch_pass - 1'b1;
      if (read_source == WALK_EPOCH && epoch_pass == (LIST_W + 1)'(1)) epoch_settle <= 3'd4;
      else if (epoch_settle != '0)                                     epoch_settle <= epoch_settle - 1'b1;
      if (read_source == WALK_EPOCH) epoch_index <= epoch_index + 1'b1;

      // takeover: lists stop at once, the buffer drains, frees settle, then every node is read
      case (takeover_phase)
        TAKEOVER_OFF: if (takeover_start) begin
          takeover_phase <= TAKEOVER_DRAIN;
          takeover_wait  <= '0;
        end
        TAKEOVER_DRAIN: begin
          if (buffer_count != '0 || needs_buffer) takeover_wait <= '0;
          else                                    takeover_wait <= takeover_wait + 1'b1;
          if (takeover_wait == 3'd4) takeover_phase <= TAKEOVER_WALK;
        end
        TAKEOVER_WALK: if (read_source == WALK_TAKEOVER && read_go && read_node == NODE_W'(NODES - 1))
          takeover_phase <= TAKEOVER_DONE;
        default: ;
      endcase

      if (read_go) begin
        case (read_source)
          WALK_RELEASE, WALK_LIST: begin
            if (takeover_mode || takeover_start) begin
              read_source <= WALK_NONE;
            end else if (finishing) begin
              read_source <= WALK_EPOCH;
              read_node   <= NODE_W'(epoch_index);
            end else begin
              read_node <= attach_data.successor;
            end
          end
          WALK_TAKEOVER: begin
            read_node <= read_node + 1'b1;
            if (read_node == NODE_W'(NODES - 1)) read_source <= WALK_NONE;
          end
          default: ;
        endcase
      end

      // a new source after an epoch read or none
      if (read_source == WALK_NONE || read_source == WALK_EPOCH) begin
        if (takeover_mode || takeover_start) begin
          read_source <= WALK_NONE;
          if (takeover_phase == TAKEOVER_DRAIN && takeover_wait == 3'd4) begin
            read_source <= WALK_TAKEOVER;
            read_node   <= '0;
          end
        end else if (epoch_chosen) begin
          read_source <= WALK_EPOCH;
          read_node   <= NODE_W'(read_source == WALK_EPOCH ? epoch_following : epoch_index);
        end else if (any_unread) begin
          read_source <= WALK_RELEASE;
          read_entry  <= first_unread;
          read_node   <= entry_cursor[first_unread];
        end else if (list_waiting) begin
          read_source <= WALK_LIST;
          read_node   <= list_head.head;
          list_tail   <= list_head.tail;
          list_code   <= list_head.code;
          list_read   <= list_second;
        end else begin
          read_source <= WALK_EPOCH;
          read_node   <= NODE_W'(read_source == WALK_EPOCH ? epoch_following : epoch_index);
        end
      end
    end
  end

  // epoch walk: an attachment of an old epoch is marked ended bad, once

  logic mark;
  assign mark = read_source == WALK_EPOCH && attach_data.valid &&
                attach_data.epoch != lane_epoch[attach_data.lane] && !(attach_data.ended && !attach_data.good);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      attach_mark_valid <= 1'b0;
      attach_mark_node  <= '0;
      walk_free_valid   <= 1'b0;
      walk_free_node    <= '0;
      events            <= '0;
    end else begin
      attach_mark_valid <= mark && !clear;
      attach_mark_node  <= read_node;
      walk_free_valid   <= pop && !clear;
      walk_free_node    <= buffer_out.node;
      events            <= '0;
      events.cap_drop   <= pop && buffer_out.verdict.verdict.code == V_DROP_CAP;
      events.reset_drop <= pop && buffer_out.verdict.verdict.code == V_DROP_RST;
    end
  end

  // release entries: reservation, list, appends, handover counts and closes

  logic                 close_ready;
  logic [RELEASE_W-1:0] close_entry;

  always_comb begin
    close_ready = 1'b0;
    close_entry = '0;
    for (int r = RELEASES - 1; r >= 0; r--)
      if (entry_state[r] == ENTRY_ACTIVE && entry_started[r] && !entry_unread[r] && !buffered[r] &&
          !(read_source == WALK_RELEASE && read_entry == RELEASE_W'(r)) && handover_count[r] == '0 &&
          !(handover_raise_valid && handover_raise_entry == RELEASE_W'(r)) &&
          (!close_pending[r] || (close_refused[r] && close_age[r] == 4'(CLOSE_WAIT)))) begin
        close_ready = 1'b1;
        close_entry = RELEASE_W'(r);
      end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entry_state    <= {RELEASES{ENTRY_FREE}};
      entry_started  <= '0;
      entry_unread   <= '0;
      entry_cursor   <= '0;
      entry_tail     <= '0;
      entry_code     <= '0;
      entry_flight   <= '0;
      handover_count <= '0;
      close_pending  <= '0;
      close_refused  <= '0;
      close_age      <= '0;
      close_push     <= 1'b0;
      close_job      <= '0;
    end else if (clear) begin
      entry_state    <= {RELEASES{ENTRY_FREE}};
      entry_started  <= '0;
      entry_unread   <= '0;
      handover_count <= '0;
      close_pending  <= '0;
      close_refused  <= '0;
      close_push     <= 1'b0;
    end else begin
      if (release_take && entry_state[release_next] == ENTRY_FREE) entry_state[release_next] <= ENTRY_RESERVED;
      if (release_commit)
        for (int r = 0; r < RELEASES; r++)
          if (entry_state[r] == ENTRY_RESERVED) entry_state[r] <= ENTRY_ACTIVE;

      for (int r = 0; r < RELEASES; r++) begin
        logic reading, appended, started;
        reading  = read_go && read_source == WALK_RELEASE && read_entry == RELEASE_W'(r);
        appended = handover_append_valid && handover_append.release_entry == RELEASE_W'(r);
        started  = release_start_valid && release_start.visible && release_start.release_entry == RELEASE_W'(r);

        if (reading) begin
          if (finishing) entry_unread[r] <= 1'b0;
          else           entry_cursor[r] <= attach_data.successor;
        end

        if (started) begin
          entry_state[r]   <= ENTRY_ACTIVE;
          entry_started[r] <= 1'b1;
          entry_unread[r]  <= 1'b1;
          entry_cursor[r]  <= release_start.head;
          entry_tail[r]    <= release_start.tail;
          entry_code[r]    <= release_start.code;
          entry_flight[r]  <= release_start.flight;
        end

        // the walk takes an appended node from here when it has just read the old tail
        if (appended) begin
          entry_tail[r] <= handover_append.node;
          if (!started && (!entry_unread[r] || (reading && finishing))) begin
            entry_unread[r] <= 1'b1;
            entry_cursor[r] <= handover_append.node;
          end
        end

        handover_count[r] <= handover_count[r]
                           + 5'(handover_raise_valid && handover_raise_entry == RELEASE_W'(r))
                           - 5'(pop && buffer_out.listed && buffer_out.handover && buffer_out.entry == RELEASE_W'(r));

        if (handover_raise_valid && handover_raise_entry == RELEASE_W'(r) && close_pending[r])
          close_refused[r] <= 1'b1;
        if (close_pending[r] && close_age[r] != 4'(CLOSE_WAIT)) close_age[r] <= close_age[r] + 1'b1;

        if (release_closed_valid && release_closed_entry == RELEASE_W'(r)) begin
          entry_state[r]   <= ENTRY_FREE;
          entry_started[r] <= 1'b0;
          entry_unread[r]  <= 1'b0;
          close_pending[r] <= 1'b0;
          close_refused[r] <= 1'b0;
        end
      end

      // a close job is chosen in an odd cycle and pushed in the even cycle after it
      close_push <= 1'b0;
      if (odd_cycle && close_ready && !takeover_mode && !takeover_start) begin
        close_push                  <= 1'b1;
        close_job.release_entry     <= close_entry;
        close_job.flight            <= entry_flight[close_entry];
        close_pending[close_entry]  <= 1'b1;
        close_refused[close_entry]  <= 1'b0;
        close_age[close_entry]      <= '0;
      end
    end
  end

  assign idle = takeover_mode ? takeover_phase == TAKEOVER_DONE && buffer_count == '0
                              : buffer_count == '0 && !needs_buffer && !any_unread && !list_waiting && !close_push;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!((read_source == WALK_RELEASE || read_source == WALK_LIST) && read_go && !attach_data.valid))
        else $error("walk read node %0d, which is not in use", read_node);
      assert (!(read_source == WALK_LIST && read_go && node_handover))
        else $error("handover node %0d in a list without a release entry", read_node);
      assert (!(release_take && !release_free)) else $error("release entry taken with none free");
      assert (list_waiting == (list_write != list_read)) else $error("list queue flag lost");
      assert (!(handover_append_valid && !entry_started[handover_append.release_entry]))
        else $error("handover appended to release entry %0d before its list", handover_append.release_entry);
      assert (!(list_push && list_write[LIST_W] != list_read[LIST_W] && list_write[LIST_W-1:0] == list_read[LIST_W-1:0]))
        else $error("list queue overflow");
      for (int r = 0; r < RELEASES; r++)
        assert (!(pop && buffer_out.handover && buffer_out.entry == RELEASE_W'(r) && handover_count[r] == '0))
          else $error("handover count of release entry %0d below zero", r);
    end
  end
`endif

endmodule
