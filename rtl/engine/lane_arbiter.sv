module lane_arbiter
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [PORTS-1:0]          allow_lookup,
  input  logic [PORTS-1:0]          allow_end,
  input  logic                      internal_enable,
  input  logic [ENTRY_W-1:0]        context_next,
  output logic                      grant_lookup,
  output logic [LANE_W-1:0]         grant_lane,

  input  logic [PORTS-1:0]          lane_valid,
  input  lane_request_t [PORTS-1:0] lane_request,
  output logic [PORTS-1:0]          lane_take,
  input  logic [PORTS-1:0]          end_valid,
  input  lane_request_t [PORTS-1:0] end_request,
  output logic [PORTS-1:0]          end_take,

  input  logic                      maintenance_valid,
  input  op_t                       maintenance_op,
  output logic                      maintenance_take,

  input  logic                      replay_valid,
  input  op_t                       replay_op,
  output logic                      replay_take,

  output logic                      issue_valid,
  output op_t                       issue_op
);

  // sources 0 to 7 are the lanes, 8 maintenance and 9 replay, served round robin, so maintenance
  // and replay each get at least one grant in ten while they wait
  localparam int SOURCES     = PORTS + 2;
  localparam int MAINTENANCE = PORTS;
  localparam int REPLAY      = PORTS + 1;

  logic [SOURCES-1:0] requests, mask, mask_next, later, first_later, first_any, pick;
  logic [PORTS-1:0]   lane_end, lane_lookup;
  logic               granted_last, grant;

  // a lane offers its end status ahead of its lookup, because the end status belongs to an older frame
  always_comb begin
    requests = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      lane_end[lane]    = end_valid[lane] && allow_end[lane];
      lane_lookup[lane] = lane_valid[lane] && allow_lookup[lane];
      requests[lane]    = lane_end[lane] || lane_lookup[lane];
    end
    requests[MAINTENANCE] = maintenance_valid && internal_enable;
    requests[REPLAY]      = replay_valid && internal_enable;
  end

  // mask holds the sources after the last winner, so the first request under it wins and the lowest
  // request wins when none is under it; both picks are formed side by side
  assign later = requests & mask;

  always_comb begin
    logic seen_later, seen_any;

    seen_later = 1'b0;
    seen_any   = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      first_later[source] = later[source] && !seen_later;
      first_any[source]   = requests[source] && !seen_any;
      seen_later          = seen_later || later[source];
      seen_any            = seen_any || requests[source];
    end
  end

  assign pick = later != '0 ? first_later : first_any;

  always_comb begin
    logic passed;

    passed = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      mask_next[source] = passed;
      passed            = passed || pick[source];
    end
  end

  // one grant in two cycles, so that each operation owns port A for its two bucket reads and the
  // match stage has two cycles per operation
  assign grant = requests != '0 && !granted_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mask         <= '1;
      granted_last <= 1'b0;
      issue_valid  <= 1'b0;
    end else begin
      granted_last <= grant;
      issue_valid  <= grant;
      if (grant) mask <= mask_next;
    end
  end

  assign lane_take        = grant ? pick[PORTS-1:0] & ~lane_end : '0;
  assign end_take         = grant ? pick[PORTS-1:0] & lane_end : '0;
  assign maintenance_take = grant && pick[MAINTENANCE];
  assign replay_take      = grant && pick[REPLAY];

  // selected operation, an and-or over the ten sources under the one-hot pick
  logic chosen_lookup;
  op_t  next_op;

  assign chosen_lookup = (pick[PORTS-1:0] & ~lane_end) != '0;
  assign grant_lookup  = grant && chosen_lookup;

  always_comb begin
    grant_lane = '0;
    for (int source = 0; source < SOURCES; source++) grant_lane |= LANE_W'(source) & {LANE_W{pick[source]}};
  end

  always_comb begin
    op_t lane_op;

    next_op = op_t'((maintenance_op & {$bits(op_t){pick[MAINTENANCE]}}) | (replay_op & {$bits(op_t){pick[REPLAY]}}));
    for (int lane = 0; lane < PORTS; lane++) begin
      lane_op         = '0;
      if (lane_end[lane]) lane_op.kind = OP_END;
      else                lane_op.kind = OP_LOOKUP;
      lane_op.lane    = LANE_W'(lane);
      lane_op.request = lane_end[lane] ? end_request[lane] : lane_request[lane];
      lane_op.entry   = context_next;
      next_op         = op_t'(next_op | (lane_op & {$bits(op_t){pick[lane]}}));
    end
  end

  always_ff @(posedge clk) begin
    if (grant) issue_op <= next_op;
  end

endmodule
