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

  logic [SOURCES-1:0] requests;
  logic [3:0]         pointer, winner;
  logic               found, granted_last, grant;

  always_comb begin
    requests = '0;
    for (int lane = 0; lane < PORTS; lane++)
      requests[lane] = lane_valid[lane] && (lane_request[lane].lookup ? allow_lookup[lane] : allow_end[lane]);
    requests[MAINTENANCE] = maintenance_valid && internal_enable;
    requests[REPLAY]      = replay_valid && internal_enable;
  end

  // first request at or after the pointer
  always_comb begin
    found  = 1'b0;
    winner = '0;
    for (int step = 0; step < SOURCES; step++) begin
      int source;
      source = int'(pointer) + step;
      if (source >= SOURCES) source -= SOURCES;
      if (!found && requests[source]) begin
        found  = 1'b1;
        winner = 4'(source);
      end
    end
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

  always_comb begin
    lane_take        = '0;
    maintenance_take = 1'b0;
    replay_take      = 1'b0;
    if (grant) begin
      if (winner == 4'(MAINTENANCE))  maintenance_take = 1'b1;
      else if (winner == 4'(REPLAY))  replay_take      = 1'b1;
      else                            lane_take[winner[2:0]] = 1'b1;
    end
  end

  assign grant_lookup = grant && winner < 4'(PORTS) && lane_request[winner[2:0]].lookup;
  assign grant_lane   = winner[2:0];

  always_ff @(posedge clk) begin
    if (grant) begin
      if (winner == 4'(MAINTENANCE)) begin
        issue_op <= maintenance_op;
      end else if (winner == 4'(REPLAY)) begin
        issue_op <= replay_op;
      end else begin
        issue_op          <= '0;
        if (lane_request[winner[2:0]].lookup) issue_op.kind <= OP_LOOKUP;
        else                                  issue_op.kind <= OP_END;
        issue_op.lane     <= winner[2:0];
        issue_op.request  <= lane_request[winner[2:0]];
        issue_op.entry    <= context_next;
      end
    end
  end

endmodule
