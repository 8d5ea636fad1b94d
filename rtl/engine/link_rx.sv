module link_rx
  import ngh_pkg::*;
  import engine_pkg::*;
#(
  // 0 keeps a lane's end statuses in the request head behind its lookups. A depth above zero gives
  // the end statuses a queue of their own, so that a lookup can be taken past an earlier frame's
  // end status while that frame's lookup is undecided.
  parameter int END_DEPTH = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,

  input  logic [EPOCH_W-1:0] lane_epoch,
  output logic               epoch_change,

  input  logic               link_valid,
  input  logic [31:0]        link_data,
  output logic               link_ready,

  output logic               request_valid,
  output lane_request_t      request,
  input  logic               request_take,

  output logic               end_valid,
  output lane_request_t      end_request,
  output logic [TAG_W-1:0]   end_tag_next,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               end_take
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam bit SPLIT = END_DEPTH > 0;

  logic [EPOCH_W-1:0] epoch_seen;
  logic [2:0]         flits_left;
  logic               assembled;
  lane_request_t      assembly;
  /* verilator lint_off UNUSEDSIGNAL */
  link_header_t       header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               flit_in;
  logic               head_valid;
  logic               head_free;
  logic               head_load, end_push, end_room, moved;

  assign header     = link_header_t'(link_data);
  assign link_ready = enable && !assembled;
  assign flit_in    = link_valid && link_ready;
  assign head_free  = !head_valid || request_take;

  assign head_load = assembled && head_free && (!SPLIT || assembly.lookup);
  assign end_push  = SPLIT && assembled && !assembly.lookup && end_room;
  assign moved     = head_load || end_push;

  // a head is never offered in the cycle its epoch ends
  assign epoch_change  = lane_epoch != epoch_seen;
  assign request_valid = head_valid && !epoch_change;

  // flit assembly; a message is always taken whole, because the lane finishes a started message
  // across its own reset, and then dropped at the end if its epoch is old
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      epoch_seen <= '0;
      flits_left <= '0;
      assembled  <= 1'b0;
    end else begin
      epoch_seen <= lane_epoch;

      if (flit_in) begin
        if (flits_left == 3'd0) begin
          flits_left <= header.kind == MSG_LOOKUP ? 3'd4 : 3'd0;
          assembled  <= header.kind == MSG_END;
        end else begin
          flits_left <= flits_left - 3'd1;
          assembled  <= flits_left == 3'd1;
        end
      end else if (moved) begin
        assembled <= 1'b0;
      end
    end
  end

  // the key flits go through a whole-key variable, because Icarus drops the offset of a select
  // within a struct member that is itself a struct
  always_ff @(posedge clk) begin
    if (flit_in) begin
      flow_key_t key;
      key = assembly.key;
      case (flits_left)
        3'd0: begin
          assembly.lookup    <= header.kind == MSG_LOOKUP;
          assembly.epoch     <= header.epoch;
          assembly.tag       <= header.tag;
          assembly.side      <= header.side;
          assembly.tcp_flags <= header.tcp_flags;
          assembly.icmp_type <= header.icmp_type;
          key                = '0;
        end
        3'd4: key[31:0]    = link_data;
        3'd3: key[63:32]   = link_data;
        3'd2: key[95:64]   = link_data;
        default: key[117:96] = link_data[21:0];
      endcase
      assembly.key <= key;
    end
  end

  // request head, offered to arbitration
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= assembly.epoch == lane_epoch;
    end else if (request_take || epoch_change) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) request <= assembly;
  end

  if (SPLIT) begin : g_ends
    localparam int COUNT_W = $clog2(END_DEPTH + 1);

    // fields kept in separate arrays rather than a struct, which Icarus cannot assign by name
    logic [EPOCH_W-1:0] end_epoch  [END_DEPTH], epoch_next  [END_DEPTH];
    logic [TAG_W-1:0]   end_tag    [END_DEPTH], tag_next    [END_DEPTH];
    logic               end_good   [END_DEPTH], good_next   [END_DEPTH];
    logic               end_behind [END_DEPTH], behind_next [END_DEPTH];
    logic [COUNT_W-1:0] count;
    logic               head_leaves, arriving_behind, end_drop, end_pop, end_keep;

    // an end status that arrives while a lookup waits in the head belongs to that lookup's frame or
    // a later one, so it is held back until the head has been taken
    assign head_leaves     = request_take || epoch_change;
    assign arriving_behind = head_valid && !head_leaves;
    assign end_keep        = end_push && assembly.epoch == lane_epoch;
    assign end_room        = count != COUNT_W'(END_DEPTH);

    // an old epoch's end status leaves the head unoffered, one a cycle; one taken by F1 after its
    // epoch changed still goes and is dropped at M2
    assign end_drop = count != '0 && end_epoch[0] != lane_epoch;
    assign end_pop  = end_take || end_drop;

    always_comb begin
      for (int i = 0; i < END_DEPTH; i++) begin
        if (end_pop && i + 1 < END_DEPTH) begin
          epoch_next[i]  = end_epoch[(i + 1) % END_DEPTH];
          tag_next[i]    = end_tag[(i + 1) % END_DEPTH];
          good_next[i]   = end_good[(i + 1) % END_DEPTH];
          behind_next[i] = end_behind[(i + 1) % END_DEPTH];
        end else begin
          epoch_next[i]  = end_epoch[i];
          tag_next[i]    = end_tag[i];
          good_next[i]   = end_good[i];
          behind_next[i] = end_behind[i];
        end
        if (end_keep && COUNT_W'(i) == count - COUNT_W'(end_pop)) begin
          epoch_next[i]  = assembly.epoch;
          tag_next[i]    = assembly.tag;
          good_next[i]   = assembly.side;
          behind_next[i] = arriving_behind;
        end
        if (head_leaves) behind_next[i] = 1'b0;
      end
    end

    // The tags are reset because verdict_places compares end_tag_next with its waiting lookups even
    // while the queue is empty.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        count <= '0;
        for (int i = 0; i < END_DEPTH; i++) begin
          end_behind[i] <= 1'b0;
          end_tag[i]    <= '0;
        end
      end else begin
        count <= count - COUNT_W'(end_pop) + COUNT_W'(end_keep);
        for (int i = 0; i < END_DEPTH; i++) begin
          end_behind[i] <= behind_next[i];
          end_tag[i]    <= tag_next[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < END_DEPTH; i++) begin
        end_epoch[i] <= epoch_next[i];
        end_good[i]  <= good_next[i];
      end
    end

    assign end_valid    = count != '0 && !end_behind[0] && end_epoch[0] == lane_epoch && !epoch_change;
    assign end_tag_next = tag_next[0];

    always_comb begin
      end_request       = '0;
      end_request.epoch = end_epoch[0];
      end_request.tag   = end_tag[0];
      end_request.side  = end_good[0];
    end
  end else begin : g_shared
    assign end_room     = 1'b0;
    assign end_valid    = 1'b0;
    assign end_request  = '0;
    assign end_tag_next = '0;
  end

endmodule
