module maintenance
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 clear,
  input  logic                                 running,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 odd_cycle,
  /* verilator lint_on UNUSEDSIGNAL */

  // maintenance register
  output logic                                 maint_valid,
  output maintenance_entry_t                   maint_entry,
  input  logic                                 maint_take,
  input  logic                                 maint_result_valid,
  input  maint_result_t                        maint_result,
  input  logic                                 maint_commit_valid,
  input  maint_commit_t                        maint_commit,
  input  logic                 [RELEASE_W-1:0] release_next,
  output logic                                 release_commit,
  input  logic                                 epoch_walking,

  // exclusions end on port B writes
  input  logic                                 filter_write_valid,
  input  logic                 [BUCKET_W-1:0]  filter_write_bucket,
  input  logic                 [1:0]           filter_write_position,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 [FP_W-1:0]      filter_write_fp,
  /* verilator lint_on UNUSEDSIGNAL */

  // new-flow unit
  input  logic                                 offer_valid,
  input  maintenance_entry_t                   offer,
  output logic                                 offer_take,
  output logic                                 insert_failed_valid,
  output insert_failed_t                       insert_failed,
  output logic                                 flush_writes,

  // path_search
  output logic                                 search_start,
  output logic                 [BUCKET_W-1:0]  search_i1,
  output logic                 [BUCKET_W-1:0]  search_i2,
  input  logic                                 search_done,
  input  logic                                 search_found,
  input  logic                 [1:0]           search_depth,
  input  logic                 [2:0][SLOT_W-1:0] search_move_source,
  input  logic                 [2:0][SLOT_W-1:0] search_move_destination,
  input  logic                 [2:0][FP_W-1:0] search_move_fp,

  // age_sweep
  input  logic                                 age_valid,
  input  logic                 [SLOT_W-1:0]    age_slot,
  input  logic                 [FP_W-1:0]      age_fp,
  output logic                                 age_take,

  output engine_events_t                       events,
  output logic                                 idle
);

  typedef enum logic [2:0] {
    HELD_EMPTY,     // nothing held
    HELD_OFFERED,   // offered to the front
    HELD_FLIGHT,    // picked, waiting for maint_result
    HELD_COMMIT,    // locked, waiting for maint_commit
    HELD_SEARCH     // path search running
  } held_t;

  held_t              held;
  maintenance_entry_t register_entry, stored;
  logic               age_held, age_entry;
  logic [SLOT_W-1:0]  age_held_slot;
  logic [FP_W-1:0]    age_held_fp;
  logic               empty_settled;
  logic [1:0]         move_step, move_depth;
  logic [BUCKET_W-1:0] home_bucket_1, home_bucket_2;
  logic [FP_W-1:0]    home_fp;

  logic load;
  assign load       = held == HELD_EMPTY && empty_settled && running;
  // offer_take is the readiness to load, so that the new-flow unit can release an entry at its cap in
  // the cycle an insert would have been taken
  assign offer_take = load && !epoch_walking;
  assign age_take   = load && !(offer_valid && !epoch_walking) && age_valid;

  // The entry is kept as the offer register and an age check apart. Both are loaded in every load
  // cycle, and only held, age_held and age_entry depend on which one is taken, so that offer_valid
  // and epoch_walking do not reach the enables of the whole entry. age_held lasts one cycle, after
  // which the age check's fields are in stored. The fields that no result changes are written only
  // by a load and read as zero for a whole age check (age_entry).
  always_comb begin
    register_entry = stored;
    if (age_held) begin
      register_entry          = '0;
      register_entry.kind     = MAINT_AGE;
      register_entry.bucket_1 = age_held_slot[SLOT_W-1:2];
      register_entry.bucket_2 = age_held_slot[SLOT_W-1:2];
      register_entry.position = age_held_slot[1:0];
      register_entry.fp       = age_held_fp;
    end
    if (age_entry) begin
      register_entry.pending    = '0;
      register_entry.generation = '0;
      register_entry.key        = '0;
      register_entry.state      = '0;
    end
  end

  logic reserving;
  assign reserving = register_entry.kind == MAINT_INSERT || register_entry.kind == MAINT_REPLACE;

  // the pick reserves release_next, so the front sees it until the take
  always_comb begin
    maint_entry = register_entry;
    if (held == HELD_OFFERED && reserving) maint_entry.release_entry = release_next;
  end

  assign maint_valid  = held == HELD_OFFERED;
  assign flush_writes = register_entry.kind == MAINT_MOVE_COMMIT && (held == HELD_OFFERED || held == HELD_FLIGHT);
  assign search_i1    = home_bucket_1;
  assign search_i2    = home_bucket_2;
  assign idle         = held != HELD_FLIGHT && held != HELD_COMMIT;

  // The reserved release entry becomes active in the cycle of the result, not a cycle later, so
  // that release_free has dropped it before the front registers its room terms for the next pick.
  assign release_commit = (held == HELD_FLIGHT && maint_result_valid && maint_result.code == MR_DONE && reserving) ||
                          (held == HELD_COMMIT && maint_commit_valid && maint_commit.code == MC_DONE &&
                           register_entry.kind == MAINT_REPLACE);

  // register contents for the next pass

  function automatic maintenance_entry_t move_entry(maintenance_entry_t entry, logic [1:0] step);
    maintenance_entry_t moved;
    logic [SLOT_W-1:0]  source, destination;
    source              = search_move_source[step];
    destination         = search_move_destination[step];
    moved               = entry;
    moved.kind          = MAINT_MOVE;
    moved.bucket_1      = source[SLOT_W-1:2];
    moved.position      = source[1:0];
    moved.bucket_2      = destination[SLOT_W-1:2];
    moved.position_2    = destination[1:0];
    moved.fp            = search_move_fp[step];
    moved.excluded      = '0;
    return moved;
  endfunction

  function automatic maintenance_entry_t home_entry(maintenance_entry_t entry);
    maintenance_entry_t home;
    home            = entry;
    home.kind       = MAINT_INSERT;
    home.bucket_1   = home_bucket_1;
    home.bucket_2   = home_bucket_2;
    home.fp         = home_fp;
    home.position   = '0;
    home.position_2 = '0;
    home.excluded   = '0;
    return home;
  endfunction

  // a port B write on a candidate slot of a replace ends its exclusion
  logic [7:0] written;

  always_comb begin
    written = '0;
    for (int p = 0; p < 4; p++) begin
      written[p]     = filter_write_valid && filter_write_bucket == home_bucket_1 && filter_write_position == 2'(p);
      written[4 + p] = filter_write_valid && filter_write_bucket == home_bucket_2 && filter_write_position == 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      age_held_slot <= age_slot;
      age_held_fp   <= age_fp;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held                <= HELD_EMPTY;
      stored              <= '0;
      age_held            <= 1'b0;
      age_entry           <= 1'b0;
      empty_settled       <= 1'b0;
      move_step           <= '0;
      move_depth          <= '0;
      home_bucket_1       <= '0;
      home_bucket_2       <= '0;
      home_fp             <= '0;
      search_start        <= 1'b0;
      insert_failed_valid <= 1'b0;
      insert_failed       <= '0;
      events              <= '0;
    end else if (clear) begin
      held                <= HELD_EMPTY;
      stored              <= '0;
      age_held            <= 1'b0;
      age_entry           <= 1'b0;
      empty_settled       <= 1'b0;
      search_start        <= 1'b0;
      insert_failed_valid <= 1'b0;
      events              <= '0;
    end else begin
      maintenance_entry_t next_entry;
      held_t              next_held;
      logic               failed_now;

      next_entry = register_entry;
      next_held  = held;
      failed_now = 1'b0;
      search_start <= 1'b0;

      case (held)
        // the home buckets are loaded with every offer seen, and used only once one is taken
        HELD_EMPTY: if (load) begin
          next_entry    = offer;
          home_bucket_1 <= offer.bucket_1;
          home_bucket_2 <= offer.bucket_2;
          home_fp       <= offer.fp;
          if ((offer_take && offer_valid) || age_take) next_held = HELD_OFFERED;
        end

        HELD_OFFERED: if (maint_take) begin
          next_held = HELD_FLIGHT;
          if (reserving) next_entry.release_entry = release_next;
        end

        HELD_FLIGHT: if (maint_result_valid) begin
          case (maint_result.code)
            MR_RETRY: next_held = HELD_OFFERED;

            MR_COMMIT_PENDING: begin
              next_held           = HELD_COMMIT;
              next_entry.flight   = maint_result.flight;
              next_entry.flight_2 = maint_result.flight_2;
            end

            MR_DONE: begin
              next_held = HELD_EMPTY;
              // after the last move of a path the insert is offered again
              if (register_entry.kind == MAINT_MOVE_COMMIT) begin
                next_held = HELD_OFFERED;
                if (move_step + 2'd1 < move_depth) begin
                  next_entry = move_entry(register_entry, move_step + 2'd1);
                  move_step  <= move_step + 2'd1;
                end else begin
                  next_entry = home_entry(register_entry);
                end
              end
            end

            // a move whose source or destination changed searches again, an age check is dropped
            MR_ABANDON: begin
              next_held = HELD_EMPTY;
              if (register_entry.kind == MAINT_MOVE) begin
                next_entry   = home_entry(register_entry);
                next_held    = HELD_SEARCH;
                search_start <= 1'b1;
              end
            end

            MR_SEARCH: begin
              next_entry   = home_entry(register_entry);
              next_held    = HELD_SEARCH;
              search_start <= 1'b1;
            end

            default: next_held = HELD_OFFERED;
          endcase
        end

        HELD_COMMIT: if (maint_commit_valid) begin
          case (maint_commit.code)
            MC_COMMIT: begin
              next_held       = HELD_OFFERED;
              next_entry.kind = maintenance_kind_t'(register_entry.kind == MAINT_MOVE ? MAINT_MOVE_COMMIT : MAINT_AGE_COMMIT);
            end
            MC_RETRY: begin
              next_held           = HELD_OFFERED;
              next_entry.excluded = register_entry.excluded | maint_commit.excluded;
            end
            default: begin
              next_held = HELD_EMPTY;
            end
          endcase
        end

        HELD_SEARCH: if (search_done && !search_start) begin
          next_held = HELD_OFFERED;
          if (!search_found) begin
            next_held  = HELD_EMPTY;
            failed_now = 1'b1;
          end else if (search_depth != '0) begin
            next_entry = move_entry(register_entry, 2'd0);
            move_step  <= '0;
            move_depth <= search_depth;
          end
        end

        default: next_held = HELD_EMPTY;
      endcase

      // Outside a load only a held replace stays a replace, so next_entry's kind, which follows every
      // result above, is needed only for the offer.
      if (register_entry.kind == MAINT_REPLACE || (held == HELD_EMPTY && load && offer.kind == MAINT_REPLACE))
        next_entry.excluded = next_entry.excluded & ~written;

      if (!(held == HELD_EMPTY && load)) begin
        next_entry.pending    = stored.pending;
        next_entry.generation = stored.generation;
        next_entry.key        = stored.key;
        next_entry.state      = stored.state;
      end

      stored              <= next_entry;
      age_held            <= held == HELD_EMPTY && load && !(offer_take && offer_valid);
      if (held == HELD_EMPTY && load) age_entry <= !(offer_take && offer_valid);
      held                <= next_held;
      empty_settled       <= held == HELD_EMPTY && next_held == HELD_EMPTY;
      insert_failed_valid <= failed_now;
      insert_failed       <= '{register_entry.pending, register_entry.generation};
      events              <= '0;
      events.insert_fail  <= failed_now;
    end
  end

endmodule
