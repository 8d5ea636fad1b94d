module link_rx
  import ngh_pkg::*;
  import engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,

  input  logic [EPOCH_W-1:0] lane_epoch,
  output logic               epoch_change,

  input  logic               link_valid,
  input  logic [31:0]        link_data,
  output logic               link_ready,

  output logic               request_valid,
  output lane_request_t      request,
  input  logic               request_take
);

  logic [EPOCH_W-1:0] epoch_seen;
  logic [2:0]         flits_left;
  logic               assembled;
  lane_request_t      assembly;
  /* verilator lint_off UNUSEDSIGNAL */
  link_header_t       header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               flit_in;
  logic               head_valid;
  logic               head_free;

  assign header     = link_header_t'(link_data);
  assign link_ready = enable && !assembled;
  assign flit_in    = link_valid && link_ready;
  assign head_free  = !head_valid || request_take;

  // a head is never offered in the cycle its epoch ends
  assign epoch_change  = lane_epoch != epoch_seen;
  assign request_valid = head_valid && !epoch_change;

  // flit assembly; a message is always taken whole, because the lane finishes a started message
  // across its own reset, and then dropped at the end if its epoch is old
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      epoch_seen <= '0;
      flits_left <= '0;
      assembled  <= 1'b0;
    end else begin
      epoch_seen <= lane_epoch;

      if (flit_in) begin
        if (flits_left == 3'd0) begin
          flits_left <= header.kind == MSG_LOOKUP ? 3'd4 : 3'd0;
          assembled  <= header.kind == MSG_END;
        end else begin
          flits_left <= flits_left - 3'd1;
          assembled  <= flits_left == 3'd1;
        end
      end else if (assembled && head_free) begin
        assembled <= 1'b0;
      end
    end
  end

  // the key flits go through a whole-key variable, because Icarus drops the offset of a select
  // within a struct member that is itself a struct
  always_ff @(posedge clk) begin
    if (flit_in) begin
      flow_key_t key;
      key = assembly.key;
      case (flits_left)
        3'd0: begin
          assembly.lookup    <= header.kind == MSG_LOOKUP;
          assembly.epoch     <= header.epoch;
          assembly.tag       <= header.tag;
          assembly.side      <= header.side;
          assembly.tcp_flags <= header.tcp_flags;
          assembly.icmp_type <= header.icmp_type;
          key                = '0;
        end
        3'd4: key[31:0]    = link_data;
        3'd3: key[63:32]   = link_data;
        3'd2: key[95:64]   = link_data;
        default: key[117:96] = link_data[21:0];
      endcase
      assembly.key <= key;
    end
  end

  // request head, offered to arbitration
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (assembled && head_free) begin
      head_valid <= assembly.epoch == lane_epoch;
    end else if (request_take || epoch_change) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (assembled && head_free) request <= assembly;
  end

endmodule
