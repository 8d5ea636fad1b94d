module verdict_places
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 clear,
  input  logic                                 takeover_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 odd_cycle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic      [PORTS-1:0][EPOCH_W-1:0]   lane_epoch,

  // places taken at the pick
  output logic                 [PORTS-1:0]     place_free,
  output logic                 [PORTS-1:0]     place_next,
  input  logic                                 place_take,
  input  logic                 [LANE_W-1:0]    place_take_lane,
  input  logic                 [TAG_W-1:0]     place_take_tag,
  input  logic                 [EPOCH_W-1:0]   place_take_epoch,
  input  logic      [PORTS-1:0][TAG_W-1:0]     end_tag_next,
  input  logic                                 place_flow_valid,
  input  logic                 [LANE_W-1:0]    place_flow_lane,
  input  logic                                 place_flow_place,
  input  logic                 [BUCKET_W-1:0]  place_flow_bucket,
  input  logic                 [FP_W-1:0]      place_flow_fp,
  output logic                 [PORTS-1:0]     end_ready,
  output logic                 [PORTS-1:0][1:0] place_older_undecided,
  input  logic                 [PORTS-1:0][1:0] place_decided_match,
  input  logic                 [PORTS-1:0][1:0] place_decided_record,

  // verdicts and releases
  input  logic                                 place_write_valid,
  input  logic                                 place_write_place,
  input  lane_verdict_t                        place_verdict,
  input  logic                 [PORTS-1:0][1:0] place_release_match,
  input  logic                 [PORTS-1:0][1:0] place_release_record,
  input  logic                                 flow_verdict_valid,
  input  lane_verdict_t                        flow_verdict,
  output logic                                 flow_verdict_ready,
  input  logic                                 walk_verdict_valid,
  input  lane_verdict_t                        walk_verdict,
  input  logic                                 walk_verdict_place,
  input  logic                                 walk_verdict_handover,
  output logic                                 walk_verdict_ready,

  // verdict_return sources, in lane order after the two registers
  output logic          [PIPE_VERDICT_SOURCES-1:0] source_valid,
  output lane_verdict_t [PIPE_VERDICT_SOURCES-1:0] source_verdict,
  input  logic          [PIPE_VERDICT_SOURCES-1:0] source_ready,

  output engine_events_t                       events,
  output logic                                 idle
);

  localparam int FLOW_SOURCE     = 0;
  localparam int WALK_SOURCE     = 1;
  localparam int PLACE_SOURCE    = 2;
  localparam int TAKEOVER_SOURCE = PLACE_SOURCE + PORTS;

  // a handed-over lookup stays decided in its place until the release walk delivers its verdict
  typedef enum logic [1:0] {
    PLACE_FREE    = 2'd0,
    PLACE_WAIT    = 2'd1,
    PLACE_DECIDED = 2'd2,
    PLACE_READY   = 2'd3
  } place_state_t;

  place_state_t [PORTS-1:0][1:0] state, state_next;
  verdict_t     [PORTS-1:0][1:0] word;
  logic         [PORTS-1:0]      older, older_next;
  logic         [PORTS-1:0][1:0] ahead, ahead_next, awaiting, awaiting_next;
  logic         [PORTS-1:0]      same_flow;

  // flow of each place, from the hash at g+5. The lane's two places are compared a cycle later,
  // long before the older lookup can be released at M2.

  logic [PORTS-1:0][1:0][BUCKET_W-1:0] flow_bucket;
  logic [PORTS-1:0][1:0][FP_W-1:0]     flow_fp;

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_flow
    always_ff @(posedge clk) begin
      if (place_flow_valid && place_flow_lane == LANE_W'(lane)) begin
        if (place_flow_place) begin
          flow_bucket[lane][1] <= place_flow_bucket;
          flow_fp[lane][1]     <= place_flow_fp;
        end else begin
          flow_bucket[lane][0] <= place_flow_bucket;
          flow_fp[lane][0]     <= place_flow_fp;
        end
      end
      same_flow[lane] <= flow_bucket[lane][0] == flow_bucket[lane][1] && flow_fp[lane][0] == flow_fp[lane][1];
    end
  end

  // the two registers pass straight through, ahead of the places

  assign source_valid[FLOW_SOURCE]   = flow_verdict_valid;
  assign source_verdict[FLOW_SOURCE] = flow_verdict;
  assign flow_verdict_ready          = source_ready[FLOW_SOURCE];
  assign source_valid[WALK_SOURCE]   = walk_verdict_valid;
  assign source_verdict[WALK_SOURCE] = walk_verdict;
  assign walk_verdict_ready          = source_ready[WALK_SOURCE];

  // the older place of a lane is offered first. The newer place waits until the older is freed
  // when both lookups have the same bucket_1 and fp, and otherwise goes ahead of an older place
  // without a verdict, since the lane takes verdicts by tag and keeps order only within a flow.

  logic [PORTS-1:0] offered;

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_source
    assign offered[lane] = state[lane][older[lane]] != PLACE_READY && !same_flow[lane]
                           && state[lane][!older[lane]] == PLACE_READY ? !older[lane] : older[lane];
    assign source_valid[PLACE_SOURCE + lane]           = state[lane][offered[lane]] == PLACE_READY;
    assign source_verdict[PLACE_SOURCE + lane].lane    = LANE_W'(lane);
    assign source_verdict[PLACE_SOURCE + lane].verdict = word[lane][offered[lane]];
  end

  // takeover walk, every place still waiting for its decision answered with V_DROP_RST. The place at
  // the walk index is registered into the offer a cycle before it is offered, which keeps the 16-way
  // select out of the delivery path; nothing else changes a waiting place once the pipe has drained.

  logic                walking, offer_valid, offer_free, walk_taken;
  logic [LANE_W:0]     walk_index;
  logic [LANE_W-1:0]   walk_lane, offer_lane;
  logic                walk_place, offer_place;
  verdict_t            offer_word;
  place_state_t [1:0]  walk_state;
  verdict_t     [1:0]  walk_word;

  assign walk_lane  = walk_index[LANE_W:1];
  assign walk_place = walk_index[0];
  assign walk_state = state[walk_lane];
  assign walk_word  = word[walk_lane];
  assign walk_taken = offer_valid && source_ready[TAKEOVER_SOURCE];
  assign offer_free = !offer_valid || walk_taken;

  assign source_valid[TAKEOVER_SOURCE]   = offer_valid;
  assign source_verdict[TAKEOVER_SOURCE] = {offer_lane, offer_word};

  // place states

  // the verdict that N3 or a walk gives a lane's frame, matched against the frame of a place
  function automatic logic answers(lane_verdict_t given, logic [LANE_W-1:0] lane, logic [TAG_W-1:0] tag,
                                   logic [EPOCH_W-1:0] epoch);
    return given.lane == lane && given.verdict.tag == tag && given.verdict.epoch == epoch;
  endfunction

  // a generate loop rather than a for loop over the lanes, so that Icarus sees a constant lane index
  for (genvar lane = 0; lane < PORTS; lane++) begin : g_place
    always_comb begin
      for (int place = 0; place < 2; place++) begin
        logic delivered, handed, written, released, held_back, answered;

        delivered = source_ready[PLACE_SOURCE + lane] && offered[lane] == 1'(place);
        handed    = source_ready[WALK_SOURCE] && walk_verdict_handover && walk_verdict.lane == LANE_W'(lane)
                 && walk_verdict_place == 1'(place);
        written   = place_write_valid && place_verdict.lane == LANE_W'(lane) && place_write_place == 1'(place);
        released  = place_release_match[lane][place] || place_release_record[lane][place];

        // an older lookup that misses after the newer one of the same bucket_1 and fp was answered
        // keeps its place until its own verdict comes from N3 or a walk. A flow deleted between the
        // two decisions would otherwise let the newer frame of the flow leave first. A newer frame
        // of another flow goes ahead, as the lane takes verdicts by tag.
        held_back = released && older[lane] == 1'(place) && ahead[lane][1 - place]
                 && state[lane][1 - place] == PLACE_READY && same_flow[lane];
        answered  = awaiting[lane][place]
                 && ((source_ready[FLOW_SOURCE] && answers(flow_verdict, LANE_W'(lane), word[lane][place].tag,
                                                                 word[lane][place].epoch))
                     || (source_ready[WALK_SOURCE] && answers(walk_verdict, LANE_W'(lane), word[lane][place].tag,
                                                                 word[lane][place].epoch))
                     || word[lane][place].epoch != lane_epoch[lane]);

        state_next[lane][place] = state[lane][place];
        if (released)
          state_next[lane][place] = held_back ? PLACE_DECIDED : PLACE_FREE;
        else if (written)
          state_next[lane][place] = PLACE_READY;
        else if ((place_decided_match[lane][place] || place_decided_record[lane][place])
                 && state[lane][place] == PLACE_WAIT)
          state_next[lane][place] = PLACE_DECIDED;
        if (delivered || handed || answered
            || (walk_taken && offer_lane == LANE_W'(lane) && offer_place == 1'(place)))
          state_next[lane][place] = PLACE_FREE;
        if (place_take && place_take_lane == LANE_W'(lane) && place_next[lane] == 1'(place))
          state_next[lane][place] = PLACE_WAIT;

        awaiting_next[lane][place] = state_next[lane][place] != PLACE_FREE
                                  && (held_back || awaiting[lane][place]);
      end

      // the older pointer moves to the other place when its own place empties
      older_next[lane] = older[lane];
      if (state_next[lane][older[lane]] == PLACE_FREE && state_next[lane][!older[lane]] != PLACE_FREE)
        older_next[lane] = !older[lane];

      // a verdict written while the other place holds the older lookup undecided is ahead of it
      for (int place = 0; place < 2; place++) begin
        logic written;
        written = place_write_valid && place_verdict.lane == LANE_W'(lane) && place_write_place == 1'(place);
        ahead_next[lane][place] = state_next[lane][place] != PLACE_FREE && older_next[lane] != 1'(place)
                               && (written ? state_next[lane][1 - place] == PLACE_WAIT : ahead[lane][place]);
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= '0;
      older          <= '0;
      ahead          <= '0;
      awaiting       <= '0;
      place_free     <= '1;
      place_next     <= '0;
      end_ready      <= '1;
      place_older_undecided <= '0;
      walking        <= 1'b0;
      walk_index     <= '0;
      offer_valid    <= 1'b0;
      events         <= '0;
    end else if (clear) begin
      state          <= '0;
      older          <= '0;
      ahead          <= '0;
      awaiting       <= '0;
      place_free     <= '1;
      place_next     <= '0;
      end_ready      <= '1;
      place_older_undecided <= '0;
      walking        <= 1'b0;
      walk_index     <= '0;
      offer_valid    <= 1'b0;
      events         <= '0;
    end else begin
      state    <= state_next;
      older    <= older_next;
      ahead    <= ahead_next;
      awaiting <= awaiting_next;

      // registered from this cycle's state and take, so that the next pick sees the take. Frees and
      // decisions of this cycle are seen a cycle later, which only delays a pick. end_tag_next is
      // the end status that the lane will offer in the next cycle.
      for (int lane = 0; lane < PORTS; lane++) begin
        place_state_t [1:0] lane_state;
        verdict_t     [1:0] lane_word;
        logic         [1:0] open, undecided;
        logic               taken;
        lane_state = state[lane];
        lane_word  = word[lane];
        taken      = place_take && place_take_lane == LANE_W'(lane);
        for (int place = 0; place < 2; place++) begin
          open[place]      = lane_state[place] == PLACE_FREE && !(taken && place_next[lane] == 1'(place));
          undecided[place] = lane_state[place] == PLACE_WAIT && lane_word[place].tag == end_tag_next[lane];
        end
        place_free[lane] <= open != '0;
        place_next[lane] <= !open[0];
        end_ready[lane]  <= undecided == '0 && !(taken && place_take_tag == end_tag_next[lane]);
      end

      // for RW's order rule: the lane's other place holds an older lookup that is still undecided
      for (int lane = 0; lane < PORTS; lane++) begin
        place_state_t [1:0] next_state;
        logic         [1:0] older_undecided;
        next_state = state_next[lane];
        for (int place = 0; place < 2; place++)
          older_undecided[place] = next_state[1 - place] == PLACE_WAIT && next_state[place] != PLACE_FREE
                                && older_next[lane] == !1'(place);
        place_older_undecided[lane] <= older_undecided;
      end

      if (takeover_start) begin
        walking    <= 1'b1;
        walk_index <= '0;
      end else if (walking && offer_free) begin
        walk_index <= walk_index + 1'b1;
        if (walk_index == (LANE_W + 1)'(2 * PORTS - 1)) walking <= 1'b0;
      end

      if (offer_free) offer_valid <= walking && !takeover_start && walk_state[walk_place] == PLACE_WAIT;

      events            <= '0;
      events.reset_drop <= walk_taken;
    end
  end

  // verdict words: the frame at the take, the verdict from RW
  always_ff @(posedge clk)
    if (offer_free) begin
      offer_lane  <= walk_lane;
      offer_place <= walk_place;
      offer_word  <= '{walk_word[walk_place].tag, walk_word[walk_place].epoch, V_DROP_RST};
    end

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_word
    always_ff @(posedge clk)
      for (int place = 0; place < 2; place++) begin
        if (place_take && place_take_lane == LANE_W'(lane) && place_next[lane] == 1'(place))
          word[lane][place] <= {place_take_tag, place_take_epoch, V_DROP_RST};
        if (place_write_valid && place_verdict.lane == LANE_W'(lane) && place_write_place == 1'(place))
          word[lane][place] <= place_verdict.verdict;
      end
  end

  // decided places without a verdict wait on the walks, which report their own idle
  always_comb begin
    idle = !walking && !offer_valid;
    for (int lane = 0; lane < PORTS; lane++) begin
      place_state_t [1:0] lane_state;
      lane_state = state[lane];
      for (int place = 0; place < 2; place++)
        if (lane_state[place] == PLACE_READY) idle = 1'b0;
    end
  end

`ifndef SYNTHESIS
  place_state_t [1:0] written_state;
  verdict_t     [1:0] written_word;

  assign written_state = state[place_verdict.lane];
  assign written_word  = word[place_verdict.lane];

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      if (place_take)
        assert (place_free[place_take_lane])
          else $error("verdict_places: lane %0d took a place without a free one", place_take_lane);
      if (place_write_valid)
        assert (written_state[place_write_place] == PLACE_WAIT
                && written_word[place_write_place].tag == place_verdict.verdict.tag)
          else $error("verdict_places: verdict of lane %0d tag %0d for a place not waiting for it",
                      place_verdict.lane, place_verdict.verdict.tag);
    end
  end
`endif

endmodule
