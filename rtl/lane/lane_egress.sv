module lane_egress
  import ngh_pkg::*;
  import lane_pkg::*;
#(
  parameter int OUT_DEPTH   = 4,
  parameter int FLOW_HASH_W = 6,
  parameter int WIRE_AHEAD  = 32,
  parameter int RELEASE_MARGIN = 16,
  parameter int RELEASE_WAIT   = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lane_rst_n,
  input  logic             lane_run,
  input  logic             init_busy,

  // descriptor ring
  input  logic [TAG_W:0]   head,
  input  logic [TAG_W:0]   tail,
  input  logic [TAG_W:0]   latency_ptr,
  input  logic [TAG_W:0]   hold_ptr,
  input  logic             open_valid,
  input  logic [TAG_W-1:0] open_idx,
  input  logic             open_ready,
  output logic [TAG_W-4:0] sweep_group,
  input  logic [7:0]       group_est,
  input  logic [7:0]       group_rel,
  input  logic             cand_new,
  input  logic [7:0][FLOW_HASH_W-1:0] group_hash,
  output logic [FLOW_HASH_W-1:0] check_hash,
  input  logic             check_released,
  input  logic             release_gone,
  output logic [WIRE_W-1:0] wire_cycles,
  output logic             release_wire,
  output logic             start_read,
  output logic [TAG_W-1:0] start_idx,
  input  logic [PTR_W-1:0] start_ptr,

  output logic             eev_valid,
  output eev_kind_e        eev_kind,
  output logic [TAG_W-1:0] eev_idx,
  input  logic             eev_grant,
  input  logic             eev_done,
  input  logic             eev_ok,

  // store buffer
  input  logic [PTR_W-1:0] wr_ptr,
  output logic             rd_en,
  output logic [PTR_W-2:0] rd_addr,
  input  rx_word_t         rd_data,

  // partner transmit path
  output logic             tx_valid,
  output rx_word_t         tx_word,
  input  logic             tx_ready,

  output logic             tx_frame,
  output logic             tx_abort,
  output logic [10:0]      tx_bytes
);

  localparam int GROUPS = RING / 8;
  localparam int GW     = $clog2(GROUPS);

  typedef enum logic [2:0] {
    E_START, E_SWEEP, E_CHECK, E_DECIDE, E_EVENT, E_READ, E_FINISH, E_MATCH
  } egress_st_e;

  egress_st_e       state;
  logic [2:0]       offset;
  logic [GW:0]      groups;
  logic [GW:0]      step;
  logic             dirty;
  logic             check_wait;
  logic             found_est, found_rel, rel_older;
  logic [TAG_W-1:0] est_idx, rel_idx;
  logic [TAG_W-1:0] send_idx;
  logic             take_rel, send_rel, first_due;
  logic [GW:0]      est_step, rel_step;
  logic             est_new, rel_new;
  logic [2:0]       est_pos_seen, rel_pos_seen;
  logic [FLOW_HASH_W-1:0] rel_hash;
  logic [7:0][FLOW_HASH_W-1:0] hash_row;

  // Sweep, one group of eight descriptors per cycle from the oldest. Candidate bits are set
  // only for live descriptors, so only the oldest group needs a mask, at its first visit
  // below the oldest descriptor and at its second visit, after a wrap, from it upwards.
  logic [GW-1:0] group;
  logic [7:0]    est_bits, rel_bits, mask;
  logic          est_hit, rel_hit;
  logic [2:0]    est_pos, rel_pos;
  logic [TAG_W:0] live_span;
  logic [GW:0]   live_groups;

  assign live_span   = head - tail;
  assign live_groups = (GW + 1)'((32'(tail[2:0]) + 32'(live_span) - 1) >> 3);
  assign est_bits    = group_est;
  assign rel_bits    = group_rel;
  assign sweep_group = group;

  always_comb begin
    for (int o = 0; o < 8; o++)
      mask[o] = !(step == 0 && 3'(o) < offset) && !(step[GW] && 3'(o) >= offset) &&
                !(open_valid && !open_ready && open_idx == {group, 3'(o)});
    est_hit = 1'b0;
    rel_hit = 1'b0;
    est_pos = '0;
    rel_pos = '0;
    for (int o = 7; o >= 0; o--) begin
      if (est_bits[o] && mask[o]) begin est_hit = 1'b1; est_pos = 3'(o); end
      if (rel_bits[o] && mask[o]) begin rel_hit = 1'b1; rel_pos = 3'(o); end
    end
  end

  // Same-flow pass, from the oldest descriptor up to the frame about to be taken, for an older
  // frame of the other class with its flow hash. An established frame looks for released
  // frames, and a released frame that goes first after its wait looks for established ones.
  // The group is read in one cycle and compared in the next.
  logic [7:0]    match_bits, same_bits;
  logic          match_valid, match_last;
  logic          match_release;
  logic [GW:0]   match_step;
  logic [2:0]    match_pos;
  logic [FLOW_HASH_W-1:0] match_hash;
  logic [GW-1:0] match_group;
  logic          same_hit;
  logic [2:0]    same_pos;

  always_comb begin
    same_hit = 1'b0;
    same_pos = '0;
    for (int o = 0; o < 8; o++)
      same_bits[o] = match_valid && match_bits[o] && hash_row[o] == match_hash;
    for (int o = 7; o >= 0; o--)
      if (same_bits[o]) begin same_hit = 1'b1; same_pos = 3'(o); end
  end

  // choice between the oldest established and the oldest released frame
  logic [TAG_W-1:0] est_age, rel_age;
  logic [TAG_W:0]   latency_span, hold_span;
  logic             est_late, rel_late, blocked;
  logic             est_late_now, rel_late_now;
  logic             wire_ready;

  assign est_age      = est_idx - tail[TAG_W-1:0];
  assign rel_age      = rel_idx - tail[TAG_W-1:0];
  assign latency_span = latency_ptr - tail;
  assign hold_span    = hold_ptr - tail;
  assign est_late_now = found_est && {1'b0, est_age} < latency_span;
  assign rel_late_now = found_rel && {1'b0, rel_age} < hold_span;

  // a cycle old, which only delays a drop
  always_ff @(posedge clk) begin
    est_late <= est_late_now;
    rel_late <= rel_late_now;
  end
  // released frames of the flow hash exist, and one of them may be older
  assign blocked      = check_released && found_rel && rel_older;

  // Released frames go first once one has waited RELEASE_WAIT cycles, counted from the first
  // choice that saw it or from the last released frame that left the ring, whether taken,
  // dropped at the hold limit or ended bad. A port that receives at line rate while the egress
  // is behind never leaves the wire free, so the frame would otherwise wait until the hold
  // limit drops it. The wait passes only established frames of other flow hashes.
  logic                          release_seen;
  logic [$clog2(RELEASE_WAIT):0] release_waited;
  logic                          release_due;

  assign release_due = release_waited[$clog2(RELEASE_WAIT)];

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      release_seen   <= 1'b0;
      release_waited <= '0;
    end else begin
      if (state == E_DECIDE) release_seen <= found_rel;
      if (!release_seen || release_gone)
        release_waited <= '0;
      else if (!release_due)
        release_waited <= release_waited + 1'b1;
    end
  end

  // read side
  logic [1:0]       read_pending;
  logic             status_seen;
  logic [PTR_W-1:0] rd_ptr;
  logic [$clog2(OUT_DEPTH):0] fifo_count;
  logic             fifo_push, fifo_pop;
  rx_word_t         fifo_word_in;
  logic [10:0]      fifo_len_in;

  logic             out_room;
  logic             first_read;
  logic [PTR_W-1:0] start_word;

  // The start is read while the take waits for its grant. The first word is read while the
  // ring still checks the take, and dropped if it fails.
  assign start_idx  = eev_idx;
  assign start_read = state == E_EVENT && eev_kind == EEV_TAKE;
  assign out_room   = 32'(fifo_count) + 32'(read_pending[0]) + 32'(read_pending[1]) < OUT_DEPTH;
  assign first_read = start_read && eev_done && out_room;
  assign rd_addr    = first_read ? start_word[PTR_W-2:0] : rd_ptr[PTR_W-2:0];

  always_ff @(posedge clk) start_word <= start_ptr;
  assign rd_en      = first_read || (state == E_READ && !status_seen && rd_ptr != wr_ptr && out_room);

  // Transmit backlog in core cycles and fifths of one. The wire takes 5 bytes in 3 core cycles,
  // since tx_clk and core_clk come from one PLL, and 20 bytes of gap and preamble per frame.
  logic [2:0]        wire_fifths;
  logic [3:0]        wire_add;
  logic [WIRE_W-1:0] wire_sum;
  logic [2:0]        fifths_add;
  logic [3:0]        fifths_sum;
  logic              count_first, count_status, count_rel;

  // the word is counted a cycle after it enters the output queue
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      wire_add     <= '0;
      fifths_add   <= '0;
      count_first  <= 1'b0;
      count_status <= 1'b0;
      count_rel    <= 1'b0;
    end else begin
      wire_add     <= '0;
      fifths_add   <= '0;
      count_first  <= fifo_push && first_due;
      count_status <= fifo_push && fifo_word_in.kind;
      count_rel    <= send_rel;
      if (fifo_push && fifo_word_in.kind)
        wire_add <= 4'd12;
      else if (fifo_push)
        case (fifo_word_in.bytes)
          2'd0: fifths_add <= 3'd3;
          2'd1: begin wire_add <= 4'd1; fifths_add <= 3'd1; end
          2'd2: begin wire_add <= 4'd1; fifths_add <= 3'd4; end
          default: begin wire_add <= 4'd2; fifths_add <= 3'd2; end
        endcase
    end
  end

  always_comb begin
    fifths_sum = {1'b0, wire_fifths} + {1'b0, fifths_add};
    wire_sum   = wire_cycles + WIRE_W'(wire_add) + WIRE_W'(fifths_sum >= 4'd5);
  end

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      wire_cycles <= '0;
      wire_fifths <= '0;
      wire_ready  <= 1'b1;
    end else begin
      wire_cycles <= wire_sum != 0 ? wire_sum - 1'b1 : '0;
      wire_fifths <= wire_sum != 0 ? 3'(fifths_sum >= 4'd5 ? fifths_sum - 4'd5 : fifths_sum) : '0;
      wire_ready  <= wire_sum <= WIRE_W'(WIRE_AHEAD);
    end
  end

  // Released frame on the wire, from the backlog count. The window opens once the backlog
  // ahead of the frame's first word has drained, and closes RELEASE_MARGIN cycles before its
  // last byte leaves, so that a latency drop decided inside it is made while the frame is
  // still on the wire. The count runs ahead of the pins by the transmit path, never behind.
  logic              release_open;
  logic [WIRE_W-1:0] release_wait, release_left;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      release_open <= 1'b0;
      release_wait <= '0;
      release_left <= '0;
      release_wire <= 1'b0;
    end else begin
      release_wait <= release_wait != 0 ? release_wait - 1'b1 : '0;
      release_left <= release_left != 0 ? release_left - 1'b1 : '0;
      if (count_rel && count_first) begin
        release_open <= 1'b1;
        release_wait <= wire_cycles;
        release_left <= '1;
      end else if (count_rel && count_status) begin
        release_left <= wire_sum > WIRE_W'(12 + RELEASE_MARGIN) ? wire_sum - WIRE_W'(12 + RELEASE_MARGIN) : '0;
      end else if (release_left == 0) begin
        release_open <= 1'b0;
      end
      release_wire <= release_open && release_wait == 0 && release_left > 1;
    end
  end

  always_comb begin
    fifo_push    = state == E_READ && read_pending[1] && !status_seen;
    fifo_word_in = rd_data;
    fifo_len_in  = '0;
    fifo_word_in.spare = 1'b0;
    if (rd_data.kind) begin
      fifo_word_in.bytes = '0;
      fifo_word_in.data  = {31'd0, rd_data.data[19:16] != RX_GOOD || rd_data.spare};
      fifo_len_in        = rd_data.data[10:0];
    end
  end

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      state        <= E_START;
      offset       <= '0;
      group        <= '0;
      groups       <= '0;
      step         <= '0;
      dirty        <= 1'b0;
      check_wait   <= 1'b0;
      found_est    <= 1'b0;
      found_rel    <= 1'b0;
      rel_older    <= 1'b0;
      est_idx      <= '0;
      rel_idx      <= '0;
      send_idx     <= '0;
      take_rel     <= 1'b0;
      send_rel     <= 1'b0;
      first_due    <= 1'b0;
      est_step     <= '0;
      rel_step     <= '0;
      check_hash   <= '0;
      rel_hash     <= '0;
      est_new      <= 1'b0;
      rel_new      <= 1'b0;
      est_pos_seen <= '0;
      rel_pos_seen <= '0;
      hash_row     <= '0;
      match_valid  <= 1'b0;
      match_last   <= 1'b0;
      match_release <= 1'b0;
      match_step   <= '0;
      match_pos    <= '0;
      match_hash   <= '0;
      match_bits   <= '0;
      match_group  <= '0;
      eev_valid    <= 1'b0;
      eev_kind     <= EEV_TAKE;
      eev_idx      <= '0;
      rd_ptr       <= '0;
      read_pending <= '0;
      status_seen  <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], rd_en};

      // The hashes of both frames are taken from the registered row a cycle later, which the
      // check state waits for.
      est_new      <= state == E_SWEEP && est_hit && !found_est;
      rel_new      <= state == E_SWEEP && rel_hit && !found_rel;
      est_pos_seen <= est_pos;
      rel_pos_seen <= rel_pos;
      hash_row     <= group_hash;
      if (est_new) check_hash <= hash_row[est_pos_seen];
      if (rel_new) rel_hash <= hash_row[rel_pos_seen];
      match_valid  <= state == E_MATCH && !match_last && !(match_valid && same_hit);
      match_last   <= state == E_MATCH && step == match_step;
      match_group  <= group;
      for (int o = 0; o < 8; o++)
        match_bits[o] <= (match_release ? est_bits[o] : rel_bits[o]) && mask[o] &&
                         (step != match_step || 3'(o) < match_pos);
      if (rd_en) rd_ptr <= rd_ptr + 1'b1;
      if (fifo_push) first_due <= 1'b0;

      case (state)
        E_START:
          if (!init_busy && live_span != 0) begin
            offset    <= tail[2:0];
            group     <= tail[TAG_W-1:3];
            groups    <= live_groups;
            step      <= '0;
            dirty     <= 1'b0;
            found_est <= 1'b0;
            found_rel <= 1'b0;
            state     <= E_SWEEP;
          end

        E_SWEEP: begin
          if (est_hit && !found_est) begin
            found_est  <= 1'b1;
            est_idx    <= {group, est_pos};
            est_step   <= step;
          end
          if (rel_hit && !found_rel) begin
            found_rel <= 1'b1;
            rel_idx   <= {group, rel_pos};
            rel_step  <= step;
            rel_older <= !found_est && !(est_hit && est_pos < rel_pos);
          end
          step  <= step + 1'b1;
          group <= group + 1'b1;
          if (cand_new) dirty <= 1'b1;
          check_wait <= 1'b1;
          if (((found_est || est_hit) && (found_rel || rel_hit)) || step == groups) begin
            if (dirty || cand_new) state <= E_START;
            else                   state <= E_CHECK;
          end
        end

        // wait for check_released
        E_CHECK: begin
          check_wait <= 1'b0;
          if (!check_wait) state <= E_DECIDE;
        end

        // A frame is taken only when the wire is almost free, so that it starts on the wire
        // soon after, and the choice is made as late as the pipeline allows. An established
        // frame that waits for older released frames of its flow hash is dropped at once if
        // it is late while a released frame holds the wire, and otherwise when it is next.
        E_DECIDE: begin
          eev_valid <= 1'b1;
          state     <= E_EVENT;
          if (est_late && (!blocked || release_wire)) begin
            eev_kind <= EEV_LATENCY;
            eev_idx  <= est_idx;
          end else if (rel_late) begin
            eev_kind <= EEV_HOLD;
            eev_idx  <= rel_idx;
          end else if (wire_ready && found_rel && release_due && found_est && !rel_older) begin
            eev_valid     <= 1'b0;
            offset        <= tail[2:0];
            group         <= tail[TAG_W-1:3];
            step          <= '0;
            dirty         <= 1'b0;
            match_release <= 1'b1;
            match_step    <= rel_step;
            match_pos     <= rel_idx[2:0];
            match_hash    <= rel_hash;
            state         <= E_MATCH;
          end else if (wire_ready && found_rel && release_due) begin
            eev_kind <= EEV_TAKE;
            eev_idx  <= rel_idx;
            take_rel <= 1'b1;
          end else if (wire_ready && found_est && blocked) begin
            eev_valid     <= 1'b0;
            offset        <= tail[2:0];
            group         <= tail[TAG_W-1:3];
            step          <= '0;
            dirty         <= 1'b0;
            match_release <= 1'b0;
            match_step    <= est_step;
            match_pos     <= est_idx[2:0];
            match_hash    <= check_hash;
            state         <= E_MATCH;
          end else if (wire_ready && found_est) begin
            eev_kind <= EEV_TAKE;
            eev_idx  <= est_idx;
            take_rel <= 1'b0;
          end else if (wire_ready && found_rel) begin
            eev_kind <= EEV_TAKE;
            eev_idx  <= rel_idx;
            take_rel <= 1'b1;
          end else begin
            eev_valid <= 1'b0;
            offset    <= tail[2:0];
            group     <= tail[TAG_W-1:3];
            groups    <= live_groups;
            step      <= '0;
            dirty     <= 1'b0;
            found_est <= 1'b0;
            found_rel <= 1'b0;
            if (live_span != 0) state <= E_SWEEP;
            else                state <= E_START;
          end
        end

        E_MATCH: begin
          if (!match_last) begin
            step  <= step + 1'b1;
            group <= group + 1'b1;
          end
          if (cand_new) dirty <= 1'b1;
          if (dirty || cand_new) begin
            state <= E_START;
          end else if (same_hit || (match_valid && match_last)) begin
            eev_valid <= 1'b1;
            eev_kind  <= EEV_TAKE;
            state     <= E_EVENT;
            if (same_hit && !match_release) begin
              eev_idx  <= {match_group, same_pos};
              take_rel <= 1'b1;
            end else if (est_late) begin
              eev_kind <= EEV_LATENCY;
              eev_idx  <= est_idx;
            end else if (same_hit) begin
              eev_idx  <= {match_group, same_pos};
              take_rel <= 1'b0;
            end else if (match_release) begin
              eev_idx  <= rel_idx;
              take_rel <= 1'b1;
            end else begin
              eev_idx  <= est_idx;
              take_rel <= 1'b0;
            end
          end
        end

        // the ring answers one cycle after its grant
        E_EVENT: begin
          if (eev_grant) eev_valid <= 1'b0;
          if (eev_done) begin
            if (eev_kind == EEV_TAKE && eev_ok) begin
              send_idx    <= eev_idx;
              send_rel    <= take_rel;
              first_due   <= 1'b1;
              rd_ptr      <= first_read ? start_word + 1'b1 : start_word;
              status_seen <= 1'b0;
              state       <= E_READ;
            end else begin
              state <= E_START;
            end
          end
        end

        E_READ:
          if (fifo_push && rd_data.kind) begin
            status_seen <= 1'b1;
            eev_valid   <= 1'b1;
            eev_kind    <= EEV_FINISH;
            eev_idx     <= send_idx;
            state       <= E_FINISH;
          end

        E_FINISH:
          if (eev_grant) begin
            eev_valid <= 1'b0;
            state     <= E_START;
          end

        default: state <= E_START;
      endcase
    end
  end

  // output queue, flushed by a lane reset
  rx_word_t    fifo_word [OUT_DEPTH];
  logic [10:0] fifo_len  [OUT_DEPTH];
  logic [$clog2(OUT_DEPTH):0] fifo_wr, fifo_rd;
  rx_word_t    fifo_head;

  assign fifo_count = fifo_wr - fifo_rd;
  assign fifo_head  = fifo_word[fifo_rd[$clog2(OUT_DEPTH)-1:0]];

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
    end else begin
      if (fifo_push) begin
        fifo_word[fifo_wr[$clog2(OUT_DEPTH)-1:0]] <= fifo_word_in;
        fifo_len[fifo_wr[$clog2(OUT_DEPTH)-1:0]]  <= fifo_len_in;
        fifo_wr <= fifo_wr + 1'b1;
      end
      if (fifo_pop) fifo_rd <= fifo_rd + 1'b1;
    end
  end

  // output register, kept through a lane reset so that an open frame is closed bad
  logic        out_open;
  logic        abort_pending;
  logic [10:0] out_len;
  logic        out_free;

  assign out_free = !tx_valid || tx_ready;
  assign fifo_pop = out_free && !abort_pending && lane_run && fifo_count != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid      <= 1'b0;
      tx_word       <= '0;
      out_len       <= '0;
      out_open      <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (!lane_run && out_open) abort_pending <= 1'b1;
      if (out_free) begin
        tx_valid <= 1'b0;
        if (abort_pending) begin
          tx_valid      <= 1'b1;
          tx_word       <= '{1'b1, 1'b0, 2'd0, 32'd1};
          out_len       <= '0;
          out_open      <= 1'b0;
          abort_pending <= 1'b0;
        end else if (fifo_pop) begin
          tx_valid <= 1'b1;
          tx_word  <= fifo_head;
          out_len  <= fifo_len[fifo_rd[$clog2(OUT_DEPTH)-1:0]];
          out_open <= !fifo_head.kind;
        end
      end
    end
  end

  assign tx_frame = tx_valid && tx_ready && tx_word.kind && !tx_word.data[0];
  assign tx_abort = tx_valid && tx_ready && tx_word.kind && tx_word.data[0];
  assign tx_bytes = out_len;

endmodule
