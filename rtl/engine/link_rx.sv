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
    typedef struct packed {
      logic [EPOCH_W-1:0] epoch;
      logic [TAG_W-1:0]   tag;
      logic               good;
      logic               behind;
    } end_entry_t;

    localparam int COUNT_W = $clog2(END_DEPTH + 1);

    end_entry_t [END_DEPTH-1:0] ends, ends_next;
    logic       [COUNT_W-1:0]   count, count_next;
    logic                       head_leaves, end_drop, end_pop, end_keep;
    end_entry_t                 arriving;

    // an end status that arrives while a lookup waits in the head belongs to that lookup's frame or
    // a later one, so it is held back until the head has been taken
    assign head_leaves = request_take || epoch_change;
    assign arriving    = '{epoch: assembly.epoch, tag: assembly.tag, good: assembly.side,
                           behind: head_valid && !head_leaves};
    assign end_keep    = end_push && assembly.epoch == lane_epoch;
    assign end_room    = count != COUNT_W'(END_DEPTH);

    // an old epoch's end status leaves the head unoffered, one a cycle; one taken by F1 after its
    // epoch changed still goes and is dropped at M2
    assign end_drop = count != '0 && ends[0].epoch != lane_epoch;
    assign end_pop  = end_take || end_drop;

    always_comb begin
      count_next = count - COUNT_W'(end_pop) + COUNT_W'(end_keep);
      for (int i = 0; i < END_DEPTH; i++) begin
        if (end_pop) ends_next[i] = i + 1 < END_DEPTH ? ends[(i + 1) % END_DEPTH] : ends[i];
        else         ends_next[i] = ends[i];
        if (end_keep && COUNT_W'(i) == count - COUNT_W'(end_pop)) ends_next[i] = arriving;
        if (head_leaves) ends_next[i].behind = 1'b0;
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        count <= '0;
        ends  <= '0;
      end else begin
        count <= count_next;
        ends  <= ends_next;
      end
    end

    assign end_valid    = count != '0 && !ends[0].behind && ends[0].epoch == lane_epoch && !epoch_change;
    assign end_tag_next = ends_next[0].tag;

    always_comb begin
      end_request       = '0;
      end_request.epoch = ends[0].epoch;
      end_request.tag   = ends[0].tag;
      end_request.side  = ends[0].good;
    end
  end else begin : g_shared
    assign end_room     = 1'b0;
    assign end_valid    = 1'b0;
    assign end_request  = '0;
    assign end_tag_next = '0;
  end

endmodule
