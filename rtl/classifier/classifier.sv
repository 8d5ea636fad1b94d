module classifier
  import ngh_pkg::*;
  import ngh_regs_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  // new flows from the engine
  input  logic           req_valid,
  input  classify_req_t  req,
  output logic           req_ready,
  output logic           resp_valid,
  output classify_resp_t resp,

  input  logic [63:0]    zone_pair_permit,

  // register window and commit pulse from the management unit
  input  logic           reg_valid,
  input  reg_req_t       reg_req,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,
  input  logic           commit
);

  // CLASSIFIER_STATUS bit 1, set while a commit waits for a scan to end
  localparam int STATUS_BUSY_LSB = 1;

  localparam int ROWS = RULES / 4;

  logic ready;
  logic scanning;
  logic host_busy;
  logic host_start;

  // register window decode
  typedef enum logic [1:0] {IDLE, RULE_READ, RULE_WAIT, HIT_WAIT} slave_state_t;
  slave_state_t state;

  logic [8:0]  host_rule;
  logic [8:0]  hit_rule;
  logic        rule_space;
  logic        hit_space;
  logic        take;
  logic        window_commit;

  assign host_rule  = 9'((reg_req.addr - RULE_BASE) >> $clog2(RULE_STRIDE));
  assign hit_rule   = 9'((reg_req.addr - HIT_BASE) >> 2);
  assign rule_space = reg_req.addr >= RULE_BASE && reg_req.addr < HIT_BASE;
  assign hit_space  = reg_req.addr >= HIT_BASE && reg_req.addr < HIT_END;

  assign take          = reg_valid && !reg_ack && state == IDLE && !rst;
  assign window_commit = take && reg_req.write && reg_req.addr == CLASSIFIER_COMMIT_ADDR
                         && reg_req.wdata[CLASSIFIER_COMMIT_COMMIT_LSB];
  assign host_busy     = state != IDLE;
  assign host_start    = state == RULE_READ;

  // Copy selection. A commit waits until no scan runs and no host access is
  // under way, so a scan never sees the host write its copy and a
  // read-modify-write never changes copy half-way. Neither is reset, because
  // a core reset keeps the active copy.
  logic active;
  logic pending;
  logic commit_parity;
  logic apply;
  logic next_active;
  logic next_pending;

  assign commit_parity = pending ^ ((commit || window_commit) && !rst);
  assign apply         = !scanning && !host_busy;
  assign next_active   = apply ? active ^ commit_parity : active;
  assign next_pending  = apply ? 1'b0 : commit_parity;

  initial begin
    active  = 1'b0;
    pending = 1'b0;
  end

  always_ff @(posedge clk) begin
    active  <= next_active;
    pending <= next_pending;
  end

  // A scan may not start on a copy whose commit is held up by a host access.
  assign req_ready = ready && !scanning && !(pending && host_busy);

  // request held for the scan
  classify_req_t request;
  logic          request_icmp;
  logic          default_permit;
  logic          scan_copy;
  logic          accept;

  assign accept = req_valid && req_ready;

  // The zone pairs are copied whole when the request is taken and the default is picked from the copy
  // a cycle later, because the request comes straight from the engine's block RAM. The first row that
  // can miss decides three cycles later.
  logic [63:0] permit_copy;
  logic        accepted;

  always_ff @(posedge clk) begin
    if (accept) begin
      request        <= req;
      request_icmp   <= req.protocol == 8'd1;
      scan_copy      <= next_active;
      permit_copy    <= zone_pair_permit;
    end
    accepted <= accept;
    if (accepted) default_permit <= permit_copy[{request.in_zone, request.out_zone}];
  end

  // rule blocks
  logic [3:0][30:0] control;
  logic [3:0][31:0] src_addr;
  logic [3:0][31:0] dst_addr;
  logic [3:0][31:0] src_ports;
  logic [3:0][31:0] dst_ports;
  logic             host_done;
  logic [31:0]      host_rdata;
  logic [6:0]       issue_row;

  classifier_rules rules (
    .clk, .rst,
    .scan_copy, .scan_row(issue_row),
    .control, .src_addr, .dst_addr, .src_ports, .dst_ports,
    .host_start, .host_write(reg_req.write), .host_copy(!active),
    .host_rule, .host_word(reg_req.addr[4:2]), .host_wdata(reg_req.wdata),
    .host_done, .host_rdata
  );

  // scan pipeline: issue, block read, compare, decide
  logic             issue;
  logic             issue_done;
  logic             read_valid;
  logic             read_last;
  logic [6:0]       read_row;
  logic             compare_valid;
  logic             compare_last;
  logic [6:0]       compare_row;
  logic             decide_valid;
  logic             decide_last;
  logic [6:0]       decide_row;
  logic [3:0]       header_ok;
  logic [3:0]       src_ok;
  logic [3:0]       dst_ok;
  logic [3:0]       ports_ok;
  logic [3:0]       rule_permit;
  logic [3:0][3:0]  condition;
  logic [3:0]       permit;

  // a host access takes the block read ports for one cycle
  assign issue = scanning && !issue_done && !host_start;

  for (genvar lane = 0; lane < 4; lane++) begin : g_match
    classifier_match match (
      .request, .request_icmp,
      .control(control[lane]),
      .src_addr(src_addr[lane]),
      .dst_addr(dst_addr[lane]),
      .src_ports(src_ports[lane]),
      .dst_ports(dst_ports[lane]),
      .permit(rule_permit[lane]),
      .header_ok(header_ok[lane]),
      .src_ok(src_ok[lane]),
      .dst_ok(dst_ok[lane]),
      .ports_ok(ports_ok[lane])
    );

    always_ff @(posedge clk) begin
      condition[lane] <= {header_ok[lane], src_ok[lane], dst_ok[lane], ports_ok[lane]};
      permit[lane]    <= rule_permit[lane];
    end
  end

  // first matching lane of the row
  logic [3:0] matched;
  logic [1:0] first;
  logic       hit;
  logic       decide;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) matched[lane] = &condition[lane];
    first = 2'd0;
    for (int lane = 3; lane >= 0; lane--) if (matched[lane]) first = 2'(lane);
  end

  assign hit    = decide_valid && |matched;
  assign decide = hit || (decide_valid && decide_last);

  logic       count;
  logic [8:0] count_rule;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scanning      <= 1'b0;
      issue_done    <= 1'b0;
      issue_row     <= '0;
      read_valid    <= 1'b0;
      compare_valid <= 1'b0;
      decide_valid  <= 1'b0;
      resp_valid    <= 1'b0;
      count         <= 1'b0;
    end else begin
      if (accept) begin
        scanning   <= 1'b1;
        issue_done <= 1'b0;
        issue_row  <= '0;
      end else if (issue) begin
        issue_row <= issue_row + 1'b1;
        if (issue_row == 7'(ROWS - 1)) issue_done <= 1'b1;
      end

      read_valid    <= issue && !decide;
      compare_valid <= read_valid && !decide;
      decide_valid  <= compare_valid && !decide;

      resp_valid <= decide;
      count      <= hit;
      if (decide) scanning <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_row     <= issue_row;
    read_last    <= issue_row == 7'(ROWS - 1);
    compare_row  <= read_row;
    compare_last <= read_last;
    decide_row   <= compare_row;
    decide_last  <= compare_last;

    if (hit) begin
      resp.permit <= permit[first];
      resp.rule   <= {1'b0, decide_row, first};
      count_rule  <= {decide_row, first};
    end else begin
      resp.permit <= default_permit;
      resp.rule   <= {1'b1, 3'b000, request.in_zone, request.out_zone};
    end
  end

  // hit counters
  logic        hits_read_done;
  logic [31:0] hits_read_data;

  classifier_hits hits (
    .clk, .rst, .ready,
    .count, .count_rule,
    .read(state == HIT_WAIT), .read_rule(hit_rule),
    .read_done(hits_read_done), .read_data(hits_read_data)
  );

  // register window
  logic [31:0] status;

  always_comb begin
    status = '0;
    status[CLASSIFIER_STATUS_ACTIVE_LSB] = next_active;
    status[STATUS_BUSY_LSB]              = next_pending;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= IDLE;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: if (take) begin
          if (rule_space) begin
            state <= RULE_READ;
          end else if (hit_space && !reg_req.write) begin
            state <= HIT_WAIT;
          end else begin
            reg_ack   <= 1'b1;
            reg_rdata <= !reg_req.write && reg_req.addr == CLASSIFIER_STATUS_ADDR ? status : '0;
          end
        end
        RULE_READ: state <= RULE_WAIT;
        RULE_WAIT: if (host_done) begin
          reg_ack   <= 1'b1;
          reg_rdata <= reg_req.write ? '0 : host_rdata;
          state     <= IDLE;
        end
        HIT_WAIT: if (hits_read_done) begin
          reg_ack   <= 1'b1;
          reg_rdata <= hits_read_data;
          state     <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
