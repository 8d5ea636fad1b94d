module sram_ctrl
  import ngh_pkg::*;
#(
  parameter int COMMAND_DEPTH_LOG2 = 4,
  parameter int RECORD_DEPTH_LOG2  = 4,
  parameter int CAPTURE_CYCLE      = 3,
  parameter int DELAY_VALUE        = 0
) (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic          flush,
  output logic          ready,
  output logic          sram_lost,

  input  logic          command_valid,
  input  sram_cmd_t     command,
  output logic          command_ready,

  output logic          record_valid,
  output logic [143:0]  record,
  input  logic          record_ready,

  input  logic          sram_clk,
  input  logic          sram_reset,

  output logic          pin_clk,
  output logic [18:0]   pin_a,
  inout  wire  [35:0]   pin_dq,
  output logic          pin_cen_n,
  output logic          pin_ce_n,
  output logic          pin_adv_ld_n,
  output logic          pin_we_n,
  output logic          pin_oe_n,
  output logic [3:0]    pin_bw_n
);

  localparam int COMMAND_W    = $bits(sram_cmd_t);
  localparam int RECORD_DEPTH = 1 << RECORD_DEPTH_LOG2;

  // fifo reset handshake in core_clk; every phase waits for a fresh edge of the acknowledge, because a
  // high acknowledge left over from an sram_clk reset must not end a new request. The request leaves a
  // flop, since a decode of the state could glitch into the sram_clk synchronizer.
  typedef enum logic [1:0] {FLUSH_IDLE, FLUSH_WAIT, FLUSH_REQUEST, FLUSH_RELEASE} flush_t;

  flush_t flush_state;
  logic   sram_reset_held, sram_reset_core, sram_reset_seen, flush_request, flush_ack_core;
  logic   core_side_reset, core_side_hold, flush_held, command_write_reset;

  // The sram_clk reset is seen in core_clk through two flops, and everything here, the core halves of
  // the FIFOs included, takes that copy, so ready and command_ready change only on a clock edge. The
  // reset synchronizer output rises asynchronously and feeds those two flops alone. The core halves
  // enter reset two or three cycles after the sram_clk halves, before the return FIFO could show a
  // word behind its reset write pointer, which takes four.
  reset_sync sram_reset_to_core (.clk(core_clk), .reset_in(sram_reset), .reset_out(sram_reset_held));

  sync_bit #(.RESET_VALUE(1'b1)) sram_reset_copy (
    .clk(core_clk), .reset(core_reset), .d(sram_reset_held), .q(sram_reset_core));

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      sram_reset_seen <= 1'b1;
      sram_lost       <= 1'b0;
      flush_state     <= FLUSH_WAIT;
      flush_request   <= 1'b0;
      flush_held      <= 1'b0;
    end else begin
      sram_reset_seen <= sram_reset_core;
      flush_request   <= flush_state == FLUSH_REQUEST;
      flush_held      <= (flush_state == FLUSH_REQUEST || flush_state == FLUSH_RELEASE) && flush_ack_core;
      if (sram_reset_core && !sram_reset_seen) sram_lost <= 1'b1;
      else if (flush)                          sram_lost <= 1'b0;

      case (flush_state)
        FLUSH_IDLE:    if (flush)           flush_state <= FLUSH_WAIT;
        FLUSH_WAIT:    if (!flush_ack_core) flush_state <= FLUSH_REQUEST;
        FLUSH_REQUEST: if (flush_ack_core)  flush_state <= FLUSH_RELEASE;
        FLUSH_RELEASE: if (!flush_ack_core) flush_state <= FLUSH_IDLE;
      endcase
    end
  end

  // ready leaves out the flush input, so that no path runs from the engine through this unit and back.
  // The engine flushes at CTRL_START, where it does not look at ready, or with sram_lost set, which
  // holds ready low anyway.
  assign core_side_hold  = core_reset || sram_reset_core || sram_lost || flush_state != FLUSH_IDLE;
  assign core_side_reset = core_side_hold || flush;
  assign ready           = !core_side_hold;

  // On a flush the core half of the command fifo is reset only once the acknowledge shows the sram_clk
  // half held. A write pointer that drops to zero under a running read half looks like a fifo full of
  // stale entries, which the SRAM would then execute. Writes are blocked by core_side_reset meanwhile.
  assign command_write_reset = core_reset || sram_reset_core || sram_lost || flush_held;

  // fifo reset handshake in sram_clk
  logic flush_sram, sram_side_reset, record_write_reset;

  sync_bit #(.RESET_VALUE(1'b1)) flush_to_sram (
    .clk(sram_clk), .reset(sram_reset), .d(flush_request), .q(flush_sram));

  sync_bit #(.RESET_VALUE(1'b1)) flush_ack_to_core (
    .clk(core_clk), .reset(core_reset), .d(flush_sram), .q(flush_ack_core));

  // the sram side reset is a local flop, set at once by sram_reset because sram_clk may stop with it.
  // The record fifo takes its own copy, since its write enable also decodes the reset.
  (* keep *) always_ff @(posedge sram_clk or posedge sram_reset) begin
    if (sram_reset) sram_side_reset <= 1'b1;
    else            sram_side_reset <= flush_sram;
  end

  (* keep *) always_ff @(posedge sram_clk or posedge sram_reset) begin
    if (sram_reset) record_write_reset <= 1'b1;
    else            record_write_reset <= flush_sram;
  end

  // command and record fifos, the record fifo never fills because reads are issued against its free space
  /* verilator lint_off PINCONNECTEMPTY */
  logic                 fifo_valid, fifo_ready, command_write_ready;
  logic [COMMAND_DEPTH_LOG2:0] command_level;
  sram_cmd_t            fifo_data;
  logic                 store_valid;
  logic [143:0]         store_record;
  logic [RECORD_DEPTH_LOG2:0] store_level;

  async_fifo #(.WIDTH(COMMAND_W), .DEPTH_LOG2(COMMAND_DEPTH_LOG2)) command_fifo (
    .write_clk(core_clk), .write_reset(command_write_reset),
    .write_valid(command_valid && command_ready && !core_side_reset), .write_data(command),
    .write_ready(command_write_ready), .write_level(command_level),
    .read_clk(sram_clk), .read_reset(sram_side_reset), .read_freeze(1'b0),
    .read_valid(fifo_valid), .read_data(fifo_data), .read_ready(fifo_ready), .read_level());

  async_fifo #(.WIDTH(144), .DEPTH_LOG2(RECORD_DEPTH_LOG2)) record_fifo (
    .write_clk(sram_clk), .write_reset(record_write_reset),
    .write_valid(store_valid), .write_data(store_record), .write_ready(),
    .write_level(store_level),
    .read_clk(core_clk), .read_reset(core_side_reset), .read_freeze(1'b0),
    .read_valid(record_valid), .read_data(record), .read_ready(record_ready), .read_level());
  /* verilator lint_on PINCONNECTEMPTY */

  // The fifo's room is a flop, set while two more commands fit, because the engine's queues sit across
  // the die and a full flag decoded here would reach their enables late. A command that the engine
  // hands over in the cycle of a flush is dropped with the fifo contents.
  logic command_room;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) command_room <= 1'b1;
    else            command_room <= command_level <= (COMMAND_DEPTH_LOG2 + 1)'((1 << COMMAND_DEPTH_LOG2) - 2);
  end

  assign command_ready = command_room && !core_side_hold;

`ifndef SYNTHESIS
  always_ff @(posedge core_clk) begin
    if (command_valid && command_ready)
      assert (command_write_ready) else $error("sram_ctrl: command taken with the fifo full");
  end
`endif

  // command prefetch, a ring of two entries behind the fifo output. The fifo read_ready and the entry
  // load enables are flops set a cycle ahead from the entry count, because each drives a command-wide
  // clock enable and an issue decision must never reach one in its own cycle.
  sram_cmd_t            entry [2];
  // whole entries are copied out before a field is taken, because Icarus cannot select a field of an array element
  /* verilator lint_off UNUSEDSIGNAL */
  sram_cmd_t            head_entry, other_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]           entry_count, next_count, entry_load;
  logic                 write_index, read_index, take, full_without_pop, count_full;
  (* keep *) logic      pop;
  logic                 next_write, next_empty, next_single;
  logic [3:0]           next_words;
  logic [1:0]           next_first;

  // word mask flags of each entry, loaded with it
  logic [1:0]           entry_empty, entry_single;
  logic [1:0][1:0]      entry_first;

  function automatic logic at_most_one(input logic [3:0] words);
    at_most_one = (words & (words - 4'd1)) == '0;
  endfunction

  function automatic logic [1:0] first_word(input logic [3:0] words);
    first_word = 2'd0;
    for (int w = 3; w >= 0; w--) if (words[w]) first_word = 2'(w);
  endfunction

  assign take       = fifo_valid && fifo_ready;
  assign next_count = entry_count + 2'(take) - 2'(pop);

  // the pop arrives late, so it enters only the last gate of the enables
  assign full_without_pop = count_full || (entry_count == 2'd1 && take);

  always_ff @(posedge sram_clk or posedge sram_side_reset) begin
    if (sram_side_reset) begin
      entry_count <= '0;
      count_full  <= 1'b0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
      fifo_ready  <= 1'b1;
      entry_load  <= 2'b01;
    end else begin
      entry_count <= next_count;
      count_full  <= next_count == 2'd2;
      write_index <= write_index ^ take;
      read_index  <= read_index ^ pop;
      fifo_ready  <= pop || !full_without_pop;
      entry_load  <= !pop && full_without_pop ? 2'b00 : write_index ^ take ? 2'b10 : 2'b01;
    end
  end

  // a free entry may load a word that is not valid, since only a take moves the write index
  always_ff @(posedge sram_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (entry_load[i]) begin
        entry[i]        <= fifo_data;
        entry_empty[i]  <= fifo_data.words == '0;
        entry_single[i] <= at_most_one(fifo_data.words);
        entry_first[i]  <= first_word(fifo_data.words);
      end
    end
  end

  assign head_entry  = entry[read_index];
  assign other_entry = entry[!read_index];
  assign next_write  = count_full ? other_entry.write : fifo_data.write;
  assign next_words  = count_full ? other_entry.words : fifo_data.words;
  assign next_empty  = count_full ? entry_empty[!read_index] : fifo_data.words == '0;
  assign next_single = count_full ? entry_single[!read_index] : at_most_one(fifo_data.words);
  assign next_first  = count_full ? entry_first[!read_index] : first_word(fifo_data.words);

  // issue, one word per cycle in command order, decided from a narrow copy of the head's control. The
  // word number is kept as a flop beside the remaining mask because it selects the write data.
  logic       head_valid, head_write, head_empty, head_started;
  logic [3:0] remaining, pick, remaining_after;
  logic [1:0] word;
  logic       last_word, empty_write, credit, turnaround, issue, read_start, read_started;
  logic       last_read, last_write;
  logic [RECORD_DEPTH_LOG2:0] outstanding_base;

  // last_word and empty_write are flops beside remaining and head_write, to keep the mask
  // arithmetic off the issue and pop decisions
  assign pick            = remaining & (~remaining + 4'd1);
  assign remaining_after = remaining & ~pick;

  // a read takes its record's place in the record fifo before its first word goes out. The room is
  // judged from a level and count two cycles old for timing, so it is kept two records short, since
  // a read may start in each cycle between.
  logic room;
  logic [RECORD_DEPTH_LOG2:0] level_delay, outstanding_delay;

  // the count of reads started and not stored is kept as outstanding_base + read_started, so
  // that the issue decision reaches one flop instead of the adder
  always_ff @(posedge sram_clk or posedge sram_side_reset) begin
    if (sram_side_reset) begin
      level_delay       <= '0;
      outstanding_delay <= '0;
      room              <= 1'b0;
    end else begin
      level_delay       <= store_level;
      outstanding_delay <= outstanding_base + {{RECORD_DEPTH_LOG2{1'b0}}, read_started};
      room              <= 32'(level_delay) + 32'(outstanding_delay) + 3 <= RECORD_DEPTH;
    end
  end

  assign credit     = head_write || head_started || room;

  // one idle cycle whenever the bus changes direction, so the SRAM and the FPGA never drive DQ together
  assign turnaround = head_write ? last_read : last_write;

  // The two halves of issue and the pop are kept as nets, so that issue is two LUTs deep and pop
  // three. Left to itself the mapper chained them three and four deep.
  (* keep *) logic issue_bus, issue_credit, drop_empty;

  assign issue_bus    = head_valid && !turnaround;
  assign issue_credit = credit && !empty_write;
  assign drop_empty   = head_valid && empty_write;

  // a read of no words still reads word 0 and returns zeros, so that its record keeps its place
  assign issue      = issue_bus && issue_credit;
  assign pop        = (issue && last_word) || drop_empty;
  assign read_start = issue && !head_write && !head_started;

  logic        access_valid, access_write;
  logic [18:0] access_address;
  logic [35:0] access_data;
  logic [3:0]  access_tag;   // {empty, last, word}

  always_ff @(posedge sram_clk or posedge sram_side_reset) begin
    if (sram_side_reset) begin
      head_valid       <= 1'b0;
      head_write       <= 1'b0;
      head_empty       <= 1'b0;
      head_started     <= 1'b0;
      remaining        <= '0;
      last_word        <= 1'b1;
      empty_write      <= 1'b0;
      word             <= 2'd0;
      last_read        <= 1'b0;
      last_write       <= 1'b0;
      outstanding_base <= '0;
      read_started     <= 1'b0;
      access_valid     <= 1'b0;
      access_write     <= 1'b0;
    end else begin
      head_valid <= next_count != '0;
      if (pop || !head_valid) begin
        head_write   <= next_write;
        head_empty   <= next_empty;
        head_started <= 1'b0;
        remaining    <= next_words;
        last_word    <= next_single;
        empty_write  <= next_write && next_empty;
        word         <= next_first;
      end else if (issue) begin
        head_started <= 1'b1;
        remaining    <= remaining_after;
        last_word    <= at_most_one(remaining_after);
        word         <= first_word(remaining_after);
      end

      last_read  <= issue && !head_write;
      last_write <= issue && head_write;

      read_started     <= read_start;
      outstanding_base <= outstanding_base + {{RECORD_DEPTH_LOG2{1'b0}}, read_started}
                                           - {{RECORD_DEPTH_LOG2{1'b0}}, store_valid};

      access_valid <= issue;
      access_write <= head_write;
    end
  end

  // word select as a tree of two-way muxes straight from flops, with no index arithmetic
  logic [143:0] head_data;
  logic [71:0]  half_data;
  logic [35:0]  word_data;

  assign head_data = head_entry.data;
  assign half_data = word[1] ? head_data[143:72] : head_data[71:0];
  assign word_data = word[0] ? half_data[71:36] : half_data[35:0];

  always_ff @(posedge sram_clk) begin
    access_address <= {head_entry.slot, 1'b0, word};
    access_data    <= word_data;
    access_tag     <= {head_empty, last_word, word};
  end

  logic        capture_valid;
  logic [35:0] capture_data;
  logic [3:0]  capture_tag;

  sram_phy #(.TAG_WIDTH(4), .CAPTURE_CYCLE(CAPTURE_CYCLE), .DELAY_VALUE(DELAY_VALUE)) phy (
    .clk(sram_clk), .reset(sram_side_reset),
    .access_valid(access_valid), .access_write(access_write), .access_address(access_address),
    .access_data(access_data), .access_tag(access_tag),
    .capture_valid(capture_valid), .capture_data(capture_data), .capture_tag(capture_tag),
    .pin_clk, .pin_a, .pin_dq, .pin_cen_n, .pin_ce_n, .pin_adv_ld_n, .pin_we_n, .pin_oe_n,
    .pin_bw_n);

  // record assembly, words not read stay zero
  logic [143:0] assembly;
  logic [143:0] next_assembly;

  always_comb begin
    next_assembly = assembly;
    for (int w = 0; w < 4; w++)
      if (!capture_tag[3] && capture_tag[1:0] == 2'(w)) next_assembly[36*w +: 36] = capture_data;
  end

  always_ff @(posedge sram_clk or posedge sram_side_reset) begin
    if (sram_side_reset) begin
      assembly    <= '0;
      store_valid <= 1'b0;
    end else begin
      store_valid <= capture_valid && capture_tag[2];
      if (capture_valid) assembly <= capture_tag[2] ? '0 : next_assembly;
    end
  end

  always_ff @(posedge sram_clk) begin
    if (capture_valid && capture_tag[2]) store_record <= next_assembly;
  end

endmodule
