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

  // Requests by pending id, and a linked list of waiting ids per port, served round robin. The lists
  // share one successor table, since an id waits in at most one list. The tail of an empty list may
  // name an id that waits in another list by now, so a create links onto a list only if it is not
  // empty.
  classify_req_t requests [ENTRIES];
  logic [PORTS-1:0][ID_W-1:0] head, tail, second;
  logic [PORTS-1:0] waiting;

  always_ff @(posedge clk) begin
    if (create_valid) requests[create_id] <= create_request;
  end

  // Every port keeps its own copy of the successor table and reads it at its own head, so that the
  // read starts from a register and not from the round robin pick. One shared table with eight
  // reads would be merged back into one read by yosys.
  for (genvar port = 0; port < PORTS; port++) begin : g_successor
    logic [ID_W-1:0] successor [ENTRIES];

    always_ff @(posedge clk) begin
      if (create_valid && waiting[create_port]) successor[tail[create_port]] <= create_id;
    end

    assign second[port] = successor[head[port]];
  end

  // ids sent to the classifier; a clear leaves them to return and be dropped, because the classifier
  // itself is not reset
  logic [ID_W-1:0]       flight_id [INFLIGHT];
  logic [INFLIGHT-1:0]   flight_live;
  logic [FLIGHT_W:0]     flight_write, flight_read;
  logic                  flight_full, send, accept, answer, held;
  logic [PORTS-1:0]      mask;
  logic                  port_found;
  logic [ID_W-1:0]       next_id;

  assign flight_full = flight_write - flight_read == (FLIGHT_W + 1)'(INFLIGHT);
  assign classify_valid = held && !flight_full;
  assign accept         = classify_valid && classify_ready;
  assign answer      = classify_resp_valid && flight_write != flight_read;

  // mask holds the ports after the last one served; the first waiting port under it is picked, or
  // the first waiting port when none is under it, and its head id is selected by and-or
  logic [PORTS-1:0] later, first_later, first_any, pick, mask_next;

  assign later = waiting & mask;

  // Both picks, their ids and their masks are formed side by side from prefix ORs, so that the choice
  // between them comes last. The ports after the picked one are those with a request below them.
  logic [ID_W-1:0]  id_later, id_any;
  logic [PORTS-1:0] below_later, below_any;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      below_later[port] = (later & PORTS'((1 << port) - 1)) != '0;
      below_any[port]   = (waiting & PORTS'((1 << port) - 1)) != '0;
    end
    first_later = later & ~below_later;
    first_any   = waiting & ~below_any;
    pick        = later != '0 ? first_later : first_any;
    mask_next   = later != '0 ? below_later : below_any;

    id_later = '0;
    id_any   = '0;
    for (int port = 0; port < PORTS; port++) begin
      id_later |= head[port] & {ID_W{first_later[port]}};
      id_any   |= head[port] & {ID_W{first_any[port]}};
    end
    next_id = later != '0 ? id_later : id_any;
  end

  assign port_found = waiting != '0;
  assign send       = port_found && (!held || accept);

  logic [ID_W-1:0] sent_id;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting        <= '0;
      head           <= '0;
      tail           <= '0;
      mask           <= '1;
      held           <= 1'b0;
      flight_write   <= '0;
      flight_read    <= '0;
      flight_live    <= '0;
      result_valid   <= 1'b0;
    end else begin
      if (clear) begin
        waiting        <= '0;
        held           <= 1'b0;
      end else begin
        for (int port = 0; port < PORTS; port++) begin
          logic push, pop, last;
          push = create_valid && create_port == LANE_W'(port);
          pop  = send && pick[port];
          last = head[port] == tail[port];
          if (push) tail[port] <= create_id;
          if (pop && !last)                          head[port] <= second[port];
          else if (push && (!waiting[port] || pop)) head[port] <= create_id;
          waiting[port] <= push || (waiting[port] && !(pop && last));
        end
        if (send) mask <= mask_next;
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
