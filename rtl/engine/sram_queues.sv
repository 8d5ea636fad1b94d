module sram_queues
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 odd_cycle,
  /* verilator lint_on UNUSEDSIGNAL */

  // M3 pushes, odd cycles
  input  logic                                 read_push,
  input  sram_cmd_t                            read_cmd,
  input  pipe_read_tag_t                       read_tag,
  output logic                 [TAG_MARK_W-1:0] tag_write_pointer,
  input  logic                                 write_push_match,
  input  sram_cmd_t                            write_cmd_match,
  input  logic                 [FLIGHT_INDEX_W-1:0] write_entry_match,

  // RW pushes, even cycles
  input  logic                                 write_push_record,
  input  sram_cmd_t                            write_cmd_record,
  input  logic                 [FLIGHT_INDEX_W-1:0] write_entry_record,

  // flush terms of the write groups
  input  logic                                 flush_writes,
  input  logic                                 flights_over_half,

  // sram_ctrl command FIFO
  output logic                                 sram_cmd_valid,
  output sram_cmd_t                            sram_cmd,
  input  logic                                 sram_cmd_ready,

  // read tags for the record path
  output logic                                 tag_valid,
  output pipe_read_tag_t                       tag,
  output logic                 [TAG_MARK_W-1:0] tag_read_pointer,
  input  logic                                 tag_take,

  output logic                                 write_moved_valid,
  output logic                 [FLIGHT_INDEX_W-1:0] write_moved_entry,
  output logic                                 read_room,
  output logic                                 tag_room,
  output logic                                 idle
);

  localparam int READ_DEPTH  = 16;
  localparam int TAG_DEPTH   = 32;
  localparam int WRITE_DEPTH = 64;
  localparam int GROUP_WORDS = 8;

  typedef struct packed {
    sram_cmd_t                 cmd;
    logic [FLIGHT_INDEX_W-1:0] entry;
  } write_item_t;

  // output register towards the command FIFO

  logic        out_valid, out_write, load, move_read, move_write;
  sram_cmd_t   out_cmd;
  logic [FLIGHT_INDEX_W-1:0] out_entry;

  assign load           = !out_valid || sram_cmd_ready;
  assign sram_cmd_valid = out_valid;
  assign sram_cmd       = out_cmd;

  // read queue, distributed RAM read at its head

  sram_cmd_t  read_queue [READ_DEPTH];
  logic [4:0] read_head, read_tail, read_used;
  logic       read_waiting, read_room_kept, read_room_moved;

  assign read_waiting = read_used != '0;

  // the room after this cycle for either outcome of the move, so the move only selects
  assign read_room_kept  = read_used + 5'(read_push) <= 5'(READ_DEPTH - PIPE_PUSHES);
  assign read_room_moved = read_used + 5'(read_push) <= 5'(READ_DEPTH - PIPE_PUSHES + 1);

  always_ff @(posedge clk) if (read_push) read_queue[read_tail[3:0]] <= read_cmd;

  // read tags, taken with their record

  pipe_read_tag_t tags [TAG_DEPTH];
  logic [5:0]     tag_head, tag_tail, tags_used;
  logic           tag_room_kept, tag_room_taken;

  assign tag_room_kept     = tags_used + 6'(read_push) <= 6'(TAG_DEPTH - PIPE_PUSHES);
  assign tag_room_taken    = tags_used + 6'(read_push) <= 6'(TAG_DEPTH - PIPE_PUSHES + 1);
  assign tag_valid         = tags_used != '0;
  assign tag               = tags[tag_head[4:0]];
  assign tag_read_pointer  = tag_head;
  assign tag_write_pointer = tag_tail;

  always_ff @(posedge clk) if (read_push) tags[tag_tail[4:0]] <= read_tag;

  // write queue in block RAM with two prefetched heads

  (* ram_style = "block" *) write_item_t write_queue [WRITE_DEPTH];
  write_item_t       push_item, fetched;
  write_item_t [1:0] heads;
  logic [6:0]        write_head, write_tail;
  logic [1:0]        heads_used, heads_after_move;
  logic              write_push, fetch, fetch_pending, stored_waiting;

  assign write_push = write_push_match || write_push_record;
  assign push_item  = write_push_match ? {write_cmd_match, write_entry_match}
                                       : {write_cmd_record, write_entry_record};

  always_ff @(posedge clk) if (write_push) write_queue[write_tail[5:0]] <= push_item;

  // a fetch lands a cycle later, so it is issued only while a head place is left for it
  assign stored_waiting   = write_head != write_tail;
  assign heads_after_move = heads_used - 2'(move_write);
  assign fetch            = stored_waiting && 2'(fetch_pending) + heads_after_move < 2'd2;

  always_ff @(posedge clk) if (fetch) fetched <= write_queue[write_head[5:0]];

  // group of writes, moved back to back so that reads pay one turnaround per eight words

  logic [8:0] words_queued;
  logic [3:0] group_moved, group_moved_more;
  logic       group, group_next, force_writes, emptied, group_full;
  logic [2:0] head_words, push_words;
  logic [3:0] head_mask, push_mask;

  assign head_mask        = heads[0].cmd.words;
  assign push_mask        = push_item.cmd.words;
  assign head_words       = 3'(head_mask[0]) + 3'(head_mask[1]) + 3'(head_mask[2]) + 3'(head_mask[3]);
  assign push_words       = 3'(push_mask[0]) + 3'(push_mask[1]) + 3'(push_mask[2]) + 3'(push_mask[3]);
  assign force_writes     = flush_writes || flights_over_half;
  assign group_moved_more = group_moved + 4'(head_words);
  assign group_full       = move_write && group_moved_more >= 4'(GROUP_WORDS);

  // the queue is empty after this cycle, from registers and the strobes alone
  assign emptied = !write_push && !stored_waiting && !fetch_pending && heads_after_move == '0;

  // a group starts from the count at the start of the cycle, a cycle late for a push of this cycle
  always_comb begin
    if (!group) group_next = words_queued >= 9'(GROUP_WORDS) || (force_writes && words_queued != '0);
    else        group_next = !emptied && (!group_full || force_writes);
  end

  // reads go first, writes in a group or while no read waits. A group holds the reads back while
  // its next write is still being fetched, so that it costs one turnaround.
  assign move_write = load && heads_used != '0 && (group || !read_waiting);
  assign move_read  = load && read_waiting && !group;

  always_ff @(posedge clk) begin
    if (load) begin
      out_cmd   <= move_write ? heads[0].cmd : read_queue[read_head[3:0]];
      out_entry <= heads[0].entry;
      out_write <= move_write;
    end
  end

  // head places, the first is the queue head
  always_ff @(posedge clk) begin
    write_item_t [1:0] next;
    next = heads;
    if (move_write) next[0] = heads[1];
    if (fetch_pending) next[heads_after_move == 2'd0 ? 0 : 1] = fetched;
    heads <= next;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid         <= 1'b0;
      read_head         <= '0;
      read_tail         <= '0;
      read_used         <= '0;
      tag_head          <= '0;
      tag_tail          <= '0;
      tags_used         <= '0;
      write_head        <= '0;
      write_tail        <= '0;
      heads_used        <= '0;
      fetch_pending     <= 1'b0;
      words_queued      <= '0;
      group             <= 1'b0;
      group_moved       <= '0;
      write_moved_valid <= 1'b0;
      write_moved_entry <= '0;
      read_room         <= 1'b1;
      tag_room          <= 1'b1;
    end else if (clear) begin
      out_valid         <= 1'b0;
      read_head         <= '0;
      read_tail         <= '0;
      read_used         <= '0;
      tag_head          <= '0;
      tag_tail          <= '0;
      tags_used         <= '0;
      write_head        <= '0;
      write_tail        <= '0;
      heads_used        <= '0;
      fetch_pending     <= 1'b0;
      words_queued      <= '0;
      group             <= 1'b0;
      group_moved       <= '0;
      write_moved_valid <= 1'b0;
      read_room         <= 1'b1;
      tag_room          <= 1'b1;
    end else begin
      if (load) out_valid <= move_write || move_read;
      if (read_push)  read_tail  <= read_tail + 5'd1;
      if (move_read)  read_head  <= read_head + 5'd1;
      if (read_push)  tag_tail   <= tag_tail + 6'd1;
      if (tag_take)   tag_head   <= tag_head + 6'd1;
      read_used <= read_used + 5'(read_push) - 5'(move_read);
      tags_used <= tags_used + 6'(read_push) - 6'(tag_take);
      if (write_push) write_tail <= write_tail + 7'd1;
      if (fetch)      write_head <= write_head + 7'd1;

      heads_used    <= heads_after_move + 2'(fetch_pending);
      fetch_pending <= fetch;
      words_queued  <= words_queued + (write_push ? 9'(push_words) : 9'd0) - (move_write ? 9'(head_words) : 9'd0);
      group         <= group_next;
      if (!group || !group_next) group_moved <= '0;
      else if (move_write)       group_moved <= group_moved_more;

      // a write counts as performed once the command FIFO has taken it
      write_moved_valid <= out_valid && sram_cmd_ready && out_write;
      write_moved_entry <= out_entry;

      // exact in even cycles, which carry no M3 push
      read_room <= move_read ? read_room_moved : read_room_kept;
      tag_room  <= tag_take ? tag_room_taken : tag_room_kept;
    end
  end

  assign idle = !out_valid && read_used == '0 && tags_used == '0 && words_queued == '0 && !fetch_pending;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(write_push_match && write_push_record))
        else $error("sram_queues: write pushes of M3 and RW in one cycle");
      assert (read_used == 5'(read_tail - read_head)) else $error("sram_queues: read count lost");
      assert (!read_push || read_used != 5'(READ_DEPTH)) else $error("sram_queues: read queue overflow");
      assert (!read_push || tags_used != 6'(TAG_DEPTH)) else $error("sram_queues: read tags overflow");
      assert (!write_push || 7'(write_tail - write_head) != 7'(WRITE_DEPTH))
        else $error("sram_queues: write queue overflow");
      assert (!tag_take || tag_valid) else $error("sram_queues: tag taken while none is outstanding");
    end
  end
`endif

endmodule
