module pending_classify
  import ngh_pkg::*;
  import engine_pkg::*;
#(
  parameter int ID_W     = 6,
  parameter int INFLIGHT = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,

  input  logic                create_valid,
  input  logic [ID_W-1:0]     create_id,
  input  logic [LANE_W-1:0]   create_port,
  input  classify_req_t       create_request,

  output logic                classify_valid,
  output classify_req_t       classify_req,
  input  logic                classify_ready,
  input  logic                classify_resp_valid,
  input  classify_resp_t      classify_resp,

  output logic                result_valid,
  output logic [ID_W-1:0]     result_id,
  output classify_resp_t      result
);

  localparam int ENTRIES = 1 << ID_W;
  localparam int FLIGHT_W = $clog2(INFLIGHT);

  // requests by pending id, and one queue of ids per port, served round robin
  classify_req_t requests [ENTRIES];
  logic [ID_W-1:0] port_queue [PORTS][ENTRIES];
  logic [PORTS-1:0][ID_W:0] queue_write, queue_read;
  logic [ID_W-1:0] create_write;
  logic [PORTS-1:0] waiting;

  assign create_write = ID_W'(queue_write[create_port]);

  always_ff @(posedge clk) begin
    if (create_valid) begin
      requests[create_id] <= create_request;
      port_queue[create_port][create_write] <= create_id;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_waiting
    assign waiting[port] = queue_write[port] != queue_read[port];
  end

  // ids sent to the classifier; a clear leaves them to return and be dropped, because the classifier
  // itself is not reset
  logic [ID_W-1:0]       flight_id [INFLIGHT];
  logic [INFLIGHT-1:0]   flight_live;
  logic [FLIGHT_W:0]     flight_write, flight_read;
  logic                  flight_full, send, accept, answer, held;
  logic [LANE_W-1:0]     pointer, port_pick;
  logic                  port_found;
  logic [ID_W-1:0]       next_id;
  logic [ID_W-1:0]       pick_read;

  assign flight_full = flight_write - flight_read == (FLIGHT_W + 1)'(INFLIGHT);
  assign classify_valid = held && !flight_full;
  assign accept         = classify_valid && classify_ready;
  assign answer      = classify_resp_valid && flight_write != flight_read;

  always_comb begin
    port_found = 1'b0;
    port_pick  = '0;
    for (int step = 0; step < PORTS; step++) begin
      logic [LANE_W-1:0] port;
      port = pointer + LANE_W'(step);
      if (!port_found && waiting[port]) begin
        port_found = 1'b1;
        port_pick  = port;
      end
    end
  end

  assign send    = port_found && (!held || accept);
  assign pick_read = ID_W'(queue_read[port_pick]);
  assign next_id   = port_queue[port_pick][pick_read];

  logic [ID_W-1:0] sent_id;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_write    <= '0;
      queue_read     <= '0;
      pointer        <= '0;
      held           <= 1'b0;
      flight_write   <= '0;
      flight_read    <= '0;
      flight_live    <= '0;
      result_valid   <= 1'b0;
    end else begin
      if (clear) begin
        queue_write    <= '0;
        queue_read     <= '0;
        held           <= 1'b0;
      end else begin
        if (create_valid) queue_write[create_port] <= queue_write[create_port] + 1'b1;
        if (send) begin
          queue_read[port_pick] <= queue_read[port_pick] + 1'b1;
          pointer               <= port_pick + 1'b1;
        end
        if (send)        held <= 1'b1;
        else if (accept) held <= 1'b0;
      end

      if (accept) begin
        flight_live[flight_write[FLIGHT_W-1:0]] <= 1'b1;
        flight_write <= flight_write + 1'b1;
      end
      if (answer) flight_read <= flight_read + 1'b1;
      if (clear) begin
        flight_live <= '0;
        if (accept) flight_live[flight_write[FLIGHT_W-1:0]] <= 1'b0;
      end

      result_valid <= answer && flight_live[flight_read[FLIGHT_W-1:0]] && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      classify_req <= requests[next_id];
      sent_id      <= next_id;
    end
    if (accept) flight_id[flight_write[FLIGHT_W-1:0]] <= sent_id;
    if (answer) begin
      result_id <= flight_id[flight_read[FLIGHT_W-1:0]];
      result    <= classify_resp;
    end
  end

endmodule
