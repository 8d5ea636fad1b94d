module desc_ring
  import ngh_pkg::*;
  import lane_pkg::*;
#(
  parameter int FLOW_HASH_W = 6
) (
  input  logic                   clk,
  input  logic                   lane_rst_n,
  input  logic [15:0]            latency_limit,
  input  logic [19:0]            hold_limit,
  output logic                   init_busy,

  // ring pointers, one wrap bit above the index
  output logic [TAG_W:0]         head,
  output logic [TAG_W:0]         tail,

  // ingress side, writes go to head (start) or the open frame
  input  logic                   alloc,
  input  logic [PTR_W-1:0]       alloc_start,
  input  logic                   open_valid,
  input  logic [TAG_W-1:0]       open_idx,
  input  logic                   open_ready,
  input  logic                   stamp_we,
  input  logic                   end_we,
  input  logic                   hash_we,
  input  logic [FLOW_HASH_W-1:0] hash_in,
  output logic [PTR_W-1:0]       tail_start,

  // verdicts, epoch and live entry already checked
  input  logic                   verdict_valid,
  input  logic [TAG_W-1:0]       verdict_tag,
  input  logic [2:0]             verdict_code,

  // ingress events
  input  logic                   rev_valid,
  input  rev_kind_e              rev_kind,
  input  logic [TAG_W-1:0]       rev_idx,
  input  logic                   rev_lookup,
  output logic                   rev_accept,

  // egress events
  input  logic                   eev_valid,
  input  eev_kind_e              eev_kind,
  input  logic [TAG_W-1:0]       eev_idx,
  output logic                   eev_grant,
  output logic                   eev_done,
  output logic                   eev_ok,

  // egress view
  output logic [7:0]             group_est,
  output logic [7:0]             group_rel,
  output logic                   cand_new,
  output logic [TAG_W:0]         latency_ptr,
  output logic [TAG_W:0]         hold_ptr,
  input  logic [WIRE_W-1:0]      wire_cycles,
  input  logic                   release_wire,
  input  logic                   start_read,
  input  logic [TAG_W-1:0]       start_idx,
  output logic [PTR_W-1:0]       start_ptr,
  input  logic [TAG_W-4:0]       sweep_group,
  output logic [7:0][FLOW_HASH_W-1:0] group_hash,
  input  logic [FLOW_HASH_W-1:0] check_hash,
  output logic                   check_released,
  output logic                   release_gone,

  output fate_events_t           fate_events
);

  localparam int HASHES = 1 << FLOW_HASH_W;

  typedef struct packed {
    logic       gen;
    desc_st_e   st;
    cause_e     cause;
  } fate_t;

  // Descriptor memories read in the cycle that uses them stay in distributed RAM.
  (* ram_style = "distributed" *) fate_t                  fate_mem  [RING];
  (* ram_style = "distributed" *) logic [PTR_W-1:0]       start_mem [RING];
  (* ram_style = "distributed" *) logic [FLOW_HASH_W-1:0] hash_mem  [RING];
  (* ram_style = "distributed" *) logic [7:0]             count_mem [HASHES];

  logic [STAMP_W-1:0] now;
  logic [TAG_W:0]   init_count;
  logic             ring_full;
  logic             free;
  logic             free_ok;

  assign init_busy = !init_count[TAG_W];
  assign ring_full = (head - tail) == (TAG_W + 1)'(RING);

  function automatic logic entry_gen(input logic [TAG_W-1:0] idx, input logic [TAG_W:0] t);
    return t[TAG_W] ^ (idx < t[TAG_W-1:0]);
  endfunction

  // event port, verdicts first because they cannot wait
  typedef enum logic [1:0] {SRC_NONE, SRC_VERDICT, SRC_INGRESS, SRC_EGRESS} source_e;

  // select stage
  source_e          pick;
  logic [TAG_W-1:0] pick_idx;

  always_comb begin
    pick     = SRC_NONE;
    pick_idx = verdict_tag;
    if (init_busy)
      pick = SRC_NONE;
    else if (verdict_valid)
      pick = SRC_VERDICT;
    else if (rev_valid) begin
      pick     = SRC_INGRESS;
      pick_idx = rev_idx;
    end else if (eev_valid) begin
      pick     = SRC_EGRESS;
      pick_idx = eev_idx;
    end
    rev_accept = pick == SRC_INGRESS;
    eev_grant  = pick == SRC_EGRESS;
  end

  // Each event is decoded here into at most three rules, each a set of states that move to
  // one state, so that the apply stage only looks the stored state up in them. A rule marked
  // by_cause counts the drop verdict kept in the descriptor.
  typedef struct packed {
    logic [7:0]   from;
    desc_st_e     to;
    fate_events_t strobe;
    logic         by_cause;
  } rule_t;

  function automatic logic [7:0] states(input desc_st_e a, input desc_st_e b);
    return (8'd1 << a) | (8'd1 << b);
  endfunction

  function automatic fate_events_t cause_strobe(input cause_e c);
    fate_events_t f;
    f              = '0;
    f.drop_deny    = c == CAUSE_DENY;
    f.drop_cap     = c == CAUSE_CAP;
    f.drop_reset   = c == CAUSE_RESET;
    f.drop_nostate = c == CAUSE_NOSTATE;
    f.drop_latency = c == CAUSE_LATENCY;
    return f;
  endfunction

  rule_t        pick_first, pick_second, pick_third;
  fate_events_t pick_always;
  cause_e       pick_cause;
  logic         verdict_late;

  // the verdict of a frame behind the hold pointer is ignored
  assign verdict_late = {1'b0, verdict_tag - tail[TAG_W-1:0]} < hold_ptr - tail;

  always_comb begin
    pick_first  = '0;
    pick_second = '0;
    pick_third  = '0;
    pick_always = '0;

    case (verdict_code)
      V_DROP_CAP:     pick_cause = CAUSE_CAP;
      V_DROP_RST:     pick_cause = CAUSE_RESET;
      V_DROP_NOSTATE: pick_cause = CAUSE_NOSTATE;
      default:        pick_cause = CAUSE_DENY;
    endcase
    if (pick == SRC_EGRESS) pick_cause = CAUSE_LATENCY;

    case (pick)
      SRC_VERDICT: begin
        pick_first.from = states(D_WAIT, D_ENDED);
        pick_first.to   = D_DONE;
        if (verdict_late)
          pick_first.strobe.drop_hold = 1'b1;
        else
          case (verdict_code)
            V_FWD_HIT:      pick_first.to = D_EST;
            V_FWD_NEW:      pick_first.to = D_REL;
            V_DROP_ABANDON: pick_first.strobe.drop_bad = 1'b1;
            default: begin
              pick_first.from     = states(D_WAIT, D_WAIT);
              pick_first.to       = D_DROP;
              pick_third.from     = states(D_ENDED, D_ENDED);
              pick_third.to       = D_DONE;
              pick_third.strobe   = cause_strobe(pick_cause);
            end
          endcase
        pick_second.from = states(D_DEAD, D_DEAD);
        pick_second.to   = D_DONE;
      end

      SRC_INGRESS:
        case (rev_kind)
          REV_PERMIT: begin
            pick_first.from = states(D_WAIT, D_WAIT);
            pick_first.to   = D_EST;
          end
          REV_DENY: begin
            pick_first.from              = states(D_WAIT, D_WAIT);
            pick_first.to                = D_DONE;
            pick_first.strobe.drop_other = 1'b1;
          end
          REV_BAD, REV_OVER: begin
            pick_first.from               = states(D_WAIT, D_WAIT);
            if (rev_lookup) pick_first.to = D_DEAD;
            else            pick_first.to = D_DONE;
            pick_first.strobe.drop_bad    = rev_kind == REV_BAD;
            pick_first.strobe.drop_buffer = rev_kind == REV_OVER;
            pick_second.from              = states(D_EST, D_REL);
            pick_second.to                = D_DONE;
            pick_second.strobe            = pick_first.strobe;
            pick_third.from               = states(D_DROP, D_DROP);
            pick_third.to                 = D_DONE;
            pick_third.strobe.drop_bad    = rev_kind == REV_BAD;
            pick_third.by_cause           = rev_kind == REV_OVER;
          end
          REV_MALFORMED: begin
            pick_first.from                = states(D_WAIT, D_WAIT);
            pick_first.to                  = D_DONE;
            pick_first.strobe.rx_malformed = 1'b1;
          end
          REV_GOOD: begin
            pick_first.from     = states(D_WAIT, D_WAIT);
            pick_first.to       = D_ENDED;
            pick_third.from     = states(D_DROP, D_DROP);
            pick_third.to       = D_DONE;
            pick_third.by_cause = 1'b1;
          end
          REV_COUNT_BUFFER:    pick_always.drop_buffer  = 1'b1;
          REV_COUNT_BAD:       pick_always.drop_bad     = 1'b1;
          REV_COUNT_MALFORMED: pick_always.rx_malformed = 1'b1;
          default: ;
        endcase

      SRC_EGRESS:
        case (eev_kind)
          EEV_TAKE: begin
            pick_first.from = states(D_EST, D_REL);
            pick_first.to   = D_SEND;
          end
          // A frame still being received is counted at its end status, in drop_bad if it
          // ends bad. Its end event enters the queue in the cycle open_valid falls, so it
          // always follows the drop.
          EEV_LATENCY: begin
            pick_first.from = states(D_EST, D_EST);
            if (open_valid && open_idx == eev_idx) begin
              pick_first.to = D_DROP;
            end else begin
              pick_first.to                  = D_DONE;
              pick_first.strobe.drop_latency = 1'b1;
            end
          end
          EEV_HOLD: begin
            pick_first.from             = states(D_REL, D_REL);
            pick_first.to               = D_DONE;
            pick_first.strobe.drop_hold = 1'b1;
          end
          default: begin
            pick_first.from = states(D_SEND, D_SEND);
            pick_first.to   = D_DONE;
          end
        endcase

      default: ;
    endcase
  end

  source_e          source;
  logic [TAG_W-1:0] idx;
  logic             idx_gen;
  rule_t            first, second, third;
  fate_events_t     always_strobe;
  cause_e           cause;
  fate_t            stored;
  fate_t            written;
  desc_st_e         cur, nxt;
  logic [7:0]       first_from, second_from, third_from;
  logic             first_hit, second_hit, third_hit;
  logic             cause_hit;
  logic             write_fate;

  // The descriptor is read in the select cycle, with the write of the event ahead of it
  // forwarded. Its generation is taken against the tail of that cycle, which differs from
  // the next one only for the entry freed in between, and that entry has no event due.
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      source        <= SRC_NONE;
      idx           <= '0;
      idx_gen       <= 1'b0;
      first         <= '0;
      second        <= '0;
      third         <= '0;
      always_strobe <= '0;
      cause         <= CAUSE_DENY;
      stored        <= '0;
    end else begin
      source        <= pick;
      idx           <= pick_idx;
      idx_gen       <= entry_gen(pick_idx, tail);
      first         <= pick_first;
      second        <= pick_second;
      third         <= pick_third;
      always_strobe <= pick_always;
      cause         <= pick_cause;
      stored        <= write_fate && idx == pick_idx ? written : fate_mem[pick_idx];
    end
  end

  // apply stage
  always_comb begin
    cur = D_WAIT;
    if (stored.gen == idx_gen) cur = stored.st;
  end

  assign first_from  = first.from;
  assign second_from = second.from;
  assign third_from  = third.from;
  assign first_hit   = first_from[cur];
  assign second_hit  = second_from[cur];
  assign third_hit   = third_from[cur];

  always_comb begin
    if (first_hit)       nxt = first.to;
    else if (second_hit) nxt = second.to;
    else                 nxt = third.to;
  end

  assign write_fate = first_hit || second_hit || third_hit;
  assign written    = '{idx_gen, nxt, cause};
  assign cause_hit  = (first_hit && first.by_cause) || (second_hit && second.by_cause) ||
                      (third_hit && third.by_cause);
  assign eev_done   = source == SRC_EGRESS;
  assign eev_ok     = first_hit;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n)
      fate_events <= '0;
    else
      fate_events <= always_strobe | (first_hit ? first.strobe : '0) | (second_hit ? second.strobe : '0) |
                     (third_hit ? third.strobe : '0) | (cause_hit ? cause_strobe(stored.cause) : '0);
  end

  // candidate bits and released counts
  logic                   noted;
  logic [TAG_W-1:0]       noted_idx;
  desc_st_e               noted_from, noted_to;
  logic                   count_op;
  logic                   counted_to, counted_from;
  logic                   count_up;
  logic [FLOW_HASH_W-1:0] count_hash;

  // Candidate bits in rows of eight descriptors, read by the egress sweep a row at a time. A
  // change rewrites its row, which the ring clear sets to zero.
  (* ram_style = "distributed" *) logic [15:0] cand_mem [RING / 8];

  logic [7:0] noted_est, noted_rel;
  logic [7:0] noted_bit;

  assign {noted_est, noted_rel} = cand_mem[noted_idx[TAG_W-1:3]];
  assign {group_est, group_rel} = cand_mem[sweep_group];
  assign noted_bit = 8'd1 << noted_idx[2:0];

  always_ff @(posedge clk)
    if (init_busy)
      cand_mem[init_count[TAG_W-4:0]] <= '0;
    else if (noted)
      cand_mem[noted_idx[TAG_W-1:3]] <=
        {noted_est & ~noted_bit | (noted_to == D_EST ? noted_bit : '0),
         noted_rel & ~noted_bit | (noted_to == D_REL ? noted_bit : '0)};

  // released frames of each flow hash are counted
  assign counted_to   = noted_to == D_REL;
  assign counted_from = noted_from == D_REL;

  // released frames of the flow hash the egress asks about
  always_ff @(posedge clk) check_released <= count_mem[check_hash] != 8'd0;

  // The flow hash comes straight from the parser's key, so it is written a cycle late. No
  // verdict or event of the frame can read it that early.
  logic                   hash_write;
  logic [TAG_W-1:0]       hash_idx;
  logic [FLOW_HASH_W-1:0] hash_value;

  always_ff @(posedge clk or negedge lane_rst_n)
    if (!lane_rst_n) hash_write <= 1'b0;
    else             hash_write <= hash_we;

  always_ff @(posedge clk) begin
    hash_idx   <= open_idx;
    hash_value <= hash_in;
  end

  // The egress compares eight flow hashes per cycle, so a copy of the hashes is banked by the
  // low index bits.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    (* ram_style = "distributed" *) logic [FLOW_HASH_W-1:0] bank [RING / 8];

    always_ff @(posedge clk)
      if (hash_write && hash_idx[2:0] == 3'(b)) bank[hash_idx[TAG_W-1:3]] <= hash_value;

    assign group_hash[b] = bank[sweep_group];
  end

  // Tail release. The generation and done flag of each descriptor are kept again in a narrow
  // memory, from which the entry behind the tail is read ahead, so that the release decision
  // starts from a register.
  typedef struct packed {
    logic gen;
    logic done;
  } release_t;

  (* ram_style = "distributed" *) release_t release_mem [RING];

  release_t         tail_release, next_release;
  logic [TAG_W-1:0] tail_after, tail_next;

  assign tail_after = tail[TAG_W-1:0] + 1'b1;
  assign tail_next  = free ? tail_after : tail[TAG_W-1:0];

  always_comb begin
    next_release = free ? release_mem[tail_after] : tail_release;
    if (init_busy && init_count[TAG_W-1:0] == tail_next)
      next_release = '{1'b1, 1'b1};
    else if (!init_busy && write_fate && idx == tail_next)
      next_release = '{idx_gen, nxt == D_DONE};
  end

  always_ff @(posedge clk or negedge lane_rst_n)
    if (!lane_rst_n) tail_release <= '0;
    else             tail_release <= next_release;

  assign free_ok = tail_release.gen == tail[TAG_W] && tail_release.done;
  assign free    = !init_busy && head != tail && free_ok &&
                   !(open_valid && open_idx == tail[TAG_W-1:0]);

  // shared start read port
  assign start_ptr = start_mem[start_read ? start_idx : tail[TAG_W-1:0]];

  // Age pointers, read and compare on alternate cycles. The hold age counts from the 64th byte,
  // the latency age from the last byte, because the latency budget is last byte in to first
  // byte out. A frame still to start waits at least until the transmit side has sent what it
  // was given, so that time counts in both ages.
  //
  // While a released frame holds the wire, the latency age counts from the 64th byte as well,
  // and a frame still being received may be passed. A long frame that meets its own limit
  // behind a released frame would otherwise carry the delay to the frames that follow it,
  // which then miss the limit after the released frame has left the wire.
  logic               age_phase;
  logic               read_first, age_first;
  logic [TAG_W:0]     age_ptr;
  logic [STAMP_W-1:0] age_stamp;
  logic               age_ready;
  logic [STAMP_W-1:0] ahead_next, ahead;
  logic               age_over;

  // While the wire is idle the backlog holds neither the take and store buffer read of the next
  // frame (6 cycles) nor its preamble (8 bytes, 5 cycles), so the wait counts at least those.
  localparam int IDLE_WAIT = 11;

  logic [WIRE_W-1:0]  wire_wait;

  assign age_ptr    = age_phase ? hold_ptr : latency_ptr;
  assign wire_wait  = wire_cycles < WIRE_W'(IDLE_WAIT) ? WIRE_W'(IDLE_WAIT) : wire_cycles;
  assign ahead_next = now + 1'b1 + STAMP_W'(wire_wait);

  always_ff @(posedge clk) ahead <= ahead_next;

  // The age (ahead - age_stamp, modulo the stamp width) passes its limit when
  // age_stamp + limit - ahead is below zero, or below one stamp period when the stamp is
  // numerically above ahead. limit - ahead is prepared a cycle early, so that the compare is
  // one carry chain. A new limit therefore takes effect one cycle later.
  logic signed [STAMP_W:0]   age_base;
  logic signed [STAMP_W+1:0] age_sum;
  logic                      age_wrapped;

  always_ff @(posedge clk)
    age_base <= $signed({1'b0, age_phase ? STAMP_W'(hold_limit) : STAMP_W'(latency_limit)}) -
                $signed({1'b0, ahead_next});

  assign age_sum     = $signed({2'b00, age_stamp}) + (STAMP_W + 2)'(age_base);
  assign age_wrapped = ahead < age_stamp;
  assign age_over    = age_ready && (!age_first || release_wire) &&
                       (age_wrapped ? age_sum[STAMP_W+1] || !age_sum[STAMP_W] : age_sum[STAMP_W+1]);

  // The pointer compared in this cycle is the one read for the next cycle.
  logic [TAG_W:0]   read_ptr;
  logic [TAG_W-1:0] read_after;
  logic             read_step;

  assign read_ptr   = age_phase ? latency_ptr : hold_ptr;
  assign read_after = read_ptr[TAG_W-1:0] + 1'b1;
  assign read_step  = age_over || (free && read_ptr == tail);

  // Both stamps share one EBR, the 64th-byte stamp at {0, index} and the end stamp at {1, index}.
  // A frame shorter than 64 bytes writes both at its status word, and its end stamp is then
  // written in the next cycle, which never carries a stamp of its own.
  logic               stamp_write;
  logic [TAG_W:0]     stamp_waddr, stamp_raddr;
  logic [STAMP_W-1:0] stamp_wdata, stamp_rdata;
  logic               end_late;
  logic [TAG_W-1:0]   end_late_idx;
  logic [STAMP_W-1:0] end_late_stamp;

  (* ram_style = "block", no_rw_check *) logic [STAMP_W-1:0] stamp_mem [2 * RING];

  always_comb begin
    stamp_write = stamp_we || end_we || end_late;
    stamp_waddr = stamp_we ? {1'b0, open_idx} : end_we ? {1'b1, open_idx} : {1'b1, end_late_idx};
    stamp_wdata = end_late ? end_late_stamp : now;
  end

  always_ff @(posedge clk or negedge lane_rst_n)
    if (!lane_rst_n) end_late <= 1'b0;
    else             end_late <= stamp_we && end_we;

  always_ff @(posedge clk) begin
    end_late_idx   <= open_idx;
    end_late_stamp <= now;
  end

  // The stamp is read with the pointer of the next cycle, so that the EBR output is registered
  // in the same cycle as a distributed RAM read was. The EBR returns no defined word for an
  // address it writes, so a stamp written in that cycle, or still waiting, is forwarded. Both
  // address matches are taken ahead of the compare that chooses between them.
  logic [TAG_W:0]     latency_next, hold_next;
  logic               fwd_at, fwd_after;
  logic               age_fwd;
  logic [STAMP_W-1:0] age_fwd_stamp;

  assign stamp_raddr = {age_phase && !release_wire, read_step ? read_after : read_ptr[TAG_W-1:0]};

  always_ff @(posedge clk) begin
    if (stamp_write) stamp_mem[stamp_waddr] <= stamp_wdata;
    stamp_rdata <= stamp_mem[stamp_raddr];
  end

  always_comb
    if (age_phase && !release_wire) begin
      fwd_at    = (end_we && open_idx == read_ptr[TAG_W-1:0]) ||
                  (end_late && end_late_idx == read_ptr[TAG_W-1:0]);
      fwd_after = (end_we && open_idx == read_after) ||
                  (end_late && end_late_idx == read_after);
    end else begin
      fwd_at    = stamp_we && open_idx == read_ptr[TAG_W-1:0];
      fwd_after = stamp_we && open_idx == read_after;
    end

  always_ff @(posedge clk) begin
    read_first    <= age_phase && release_wire;
    age_first     <= read_first;
    age_fwd       <= read_step ? fwd_after : fwd_at;
    age_fwd_stamp <= stamp_wdata;
    age_stamp     <= age_fwd ? age_fwd_stamp : stamp_rdata;
  end

  // both pointers follow the tail in every cycle
  assign latency_next = (age_phase ? read_step : free && latency_ptr == tail) ? latency_ptr + 1'b1
                                                                             : latency_ptr;
  assign hold_next    = (age_phase ? free && hold_ptr == tail : read_step) ? hold_ptr + 1'b1
                                                                          : hold_ptr;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      init_count  <= '0;
      head        <= '0;
      tail        <= '0;
      now         <= '0;
      latency_ptr <= '0;
      hold_ptr    <= '0;
      age_phase   <= 1'b0;
      age_ready   <= 1'b0;
      tail_start  <= '0;
      cand_new    <= 1'b0;
      release_gone <= 1'b0;
      noted       <= 1'b0;
      noted_idx   <= '0;
      noted_from  <= D_WAIT;
      noted_to    <= D_WAIT;
      count_op    <= 1'b0;
      count_up    <= 1'b0;
      count_hash  <= '0;
    end else begin
      now       <= now + 1'b1;
      age_phase <= !age_phase;
      cand_new  <= 1'b0;
      count_op  <= 1'b0;

      // taken, dropped at the hold limit or ended bad
      release_gone <= noted && noted_from == D_REL;

      if (init_busy) init_count <= init_count + 1'b1;

      if (alloc && !ring_full) head <= head + 1'b1;
      if (free) tail <= tail + 1'b1;

      // Drop the compare in flight when free has moved its pointer past the entry.
      age_ready <= age_ptr != head && !(free && age_ptr == tail) &&
                   !(open_valid && (!open_ready || !age_phase && !read_first) &&
                     open_idx == age_ptr[TAG_W-1:0]);
      latency_ptr <= latency_next;
      hold_ptr    <= hold_next;

      // Hold the next start while the ring is empty. An older start, kept while the egress
      // has the read port, only makes the room check more cautious.
      if (head == tail) tail_start <= alloc_start;
      else if (!start_read) tail_start <= start_ptr;

      noted      <= write_fate;
      noted_idx  <= idx;
      noted_from <= cur;
      noted_to   <= nxt;
      if (noted) begin
        cand_new            <= noted_to == D_EST || noted_to == D_REL;
        count_op            <= counted_to != counted_from;
        count_up            <= counted_to;
        count_hash          <= hash_mem[noted_idx];
      end
    end
  end

  // memory writes, cleared after every reset
  always_ff @(posedge clk) begin
    if (init_busy) begin
      fate_mem[init_count[TAG_W-1:0]] <= '{1'b1, D_DONE, CAUSE_DENY};
      release_mem[init_count[TAG_W-1:0]] <= '{1'b1, 1'b1};
      count_mem[init_count[FLOW_HASH_W-1:0]] <= '0;
    end else begin
      if (write_fate) begin
        fate_mem[idx]    <= written;
        release_mem[idx] <= '{idx_gen, nxt == D_DONE};
      end
      if (count_op)
        count_mem[count_hash] <= count_up ? count_mem[count_hash] + 1'b1
                                          : count_mem[count_hash] - 1'b1;
    end
    if (alloc) start_mem[head[TAG_W-1:0]] <= alloc_start;
    if (hash_write) hash_mem[hash_idx] <= hash_value;
  end

endmodule
