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

  logic [SOURCES-1:0] requests, after_pointer, later, pick;
  logic [3:0]         pointer, winner;
  logic               found, granted_last, grant;

  always_comb begin
    requests = '0;
    for (int lane = 0; lane < PORTS; lane++)
      requests[lane] = lane_valid[lane] && (lane_request[lane].lookup ? allow_lookup[lane] : allow_end[lane]);
    requests[MAINTENANCE] = maintenance_valid && internal_enable;
    requests[REPLAY]      = replay_valid && internal_enable;
  end

  // first request at or after the pointer, as a one-hot pick from a priority chain; the lowest
  // request wins when none is at or after the pointer
  always_comb begin
    for (int source = 0; source < SOURCES; source++) after_pointer[source] = 4'(source) >= pointer;
  end

  assign later = requests & after_pointer;
  assign found = requests != '0;

  always_comb begin
    logic [SOURCES-1:0] candidates;
    logic               taken;

    candidates = later != '0 ? later : requests;
    taken      = 1'b0;
    pick       = '0;
    for (int source = 0; source < SOURCES; source++) begin
      pick[source] = candidates[source] && !taken;
      taken        = taken || candidates[source];
    end
  end

  always_comb begin
    winner = '0;
    for (int source = 0; source < SOURCES; source++) if (pick[source]) winner = 4'(source);
  end

  // one grant in two cycles, so that each operation owns port A for its two bucket reads and the
  // match stage has two cycles per operation
  assign grant = found && !granted_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pointer      <= '0;
      granted_last <= 1'b0;
      issue_valid  <= 1'b0;
    end else begin
      granted_last <= grant;
      issue_valid  <= grant;
      if (grant) pointer <= winner == 4'(SOURCES - 1) ? 4'd0 : winner + 4'd1;
    end
  end

  assign lane_take        = grant ? pick[PORTS-1:0] : '0;
  assign maintenance_take = grant && pick[MAINTENANCE];
  assign replay_take      = grant && pick[REPLAY];

  // selected operation, a mux on the lane number and then and-or with the internal sources
  lane_request_t chosen_request;
  logic          chosen_lookup;
  op_t           lane_op, next_op;

  assign chosen_request = lane_request[winner[2:0]];
  assign chosen_lookup  = pick[PORTS-1:0] != '0 && chosen_request.lookup;
  assign grant_lookup   = grant && chosen_lookup;
  assign grant_lane    = winner[2:0];

  always_comb begin
    lane_op         = '0;
    if (chosen_lookup) lane_op.kind = OP_LOOKUP;
    else               lane_op.kind = OP_END;
    lane_op.lane    = winner[2:0];
    lane_op.request = chosen_request;
    lane_op.entry   = context_next;
    next_op = op_t'((lane_op & {$bits(op_t){pick[PORTS-1:0] != '0}})
                  | (maintenance_op & {$bits(op_t){pick[MAINTENANCE]}})
                  | (replay_op & {$bits(op_t){pick[REPLAY]}}));
  end

  always_ff @(posedge clk) begin
    if (grant) issue_op <= next_op;
  end

endmodule
