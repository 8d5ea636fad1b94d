module link_tx
  import ngh_pkg::*;
#(
  parameter int PORT      = 0,
  parameter int MSG_DEPTH = 4,
  parameter int KEY_DEPTH = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               lane_rst_n,
  input  logic [EPOCH_W-1:0] epoch,

  input  logic               lookup_push,
  input  logic [TAG_W-1:0]   lookup_tag,
  input  logic [3:0]         lookup_flags,
  input  logic [7:0]         lookup_icmp,
  input  flow_key_t          lookup_key,

  input  logic               end_push,
  input  logic [TAG_W-1:0]   end_tag,
  input  logic               end_good,

  output logic [$clog2(MSG_DEPTH):0] msg_count,
  output logic [$clog2(KEY_DEPTH):0] key_count,

  output logic               link_valid,
  output logic [31:0]        link_data,
  input  logic               link_ready
);

  localparam int MA = $clog2(MSG_DEPTH);
  localparam int KA = $clog2(KEY_DEPTH);

  typedef struct packed {
    logic             lookup;
    logic [TAG_W-1:0] tag;
    logic             side;
    logic [3:0]       flags;
    logic [7:0]       icmp;
  } message_t;

  // header queue
  message_t    msg_mem [MSG_DEPTH];
  logic [MA:0] msg_wr, msg_rd;
  message_t    msg_in;
  /* verilator lint_off UNUSEDSIGNAL */
  message_t    msg_head;
  /* verilator lint_on UNUSEDSIGNAL */

  // key queue in flops
  (* ram_style = "registers" *) flow_key_t key_mem [KEY_DEPTH];
  logic [KA:0] key_wr, key_rd;

  logic [2:0]  flits_left;
  logic [31:0] flit [5];
  logic        load;

  assign msg_count = msg_wr - msg_rd;
  assign key_count = key_wr - key_rd;

  always_comb begin
    msg_in = '0;
    if (lookup_push) begin
      msg_in.lookup = 1'b1;
      msg_in.tag    = lookup_tag;
      msg_in.side   = (PORT % 2) == 1;
      msg_in.flags  = lookup_flags;
      msg_in.icmp   = lookup_icmp;
    end else begin
      msg_in.tag    = end_tag;
      msg_in.side   = end_good;
    end
  end

  assign msg_head = msg_mem[msg_rd[MA-1:0]];
  assign load     = msg_count != 0 && (flits_left == 3'd0 || (flits_left == 3'd1 && link_ready));

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      msg_wr <= '0;
      msg_rd <= '0;
      key_wr <= '0;
      key_rd <= '0;
    end else begin
      if (lookup_push || end_push) begin
        msg_mem[msg_wr[MA-1:0]] <= msg_in;
        msg_wr <= msg_wr + 1'b1;
      end
      if (lookup_push) begin
        key_mem[key_wr[KA-1:0]] <= lookup_key;
        key_wr <= key_wr + 1'b1;
      end
      if (load) begin
        msg_rd <= msg_rd + 1'b1;
        if (msg_head.lookup) key_rd <= key_rd + 1'b1;
      end
    end
  end

  // flit serializer, finishes a started message across a lane reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flits_left <= '0;
      for (int i = 0; i < 5; i++) flit[i] <= '0;
    end else if (load) begin
      message_t     m;
      link_header_t h;
      logic [KEY_W-1:0] k;
      m = msg_mem[msg_rd[MA-1:0]];
      k = key_mem[key_rd[KA-1:0]];
      h.kind      = m.lookup ? MSG_LOOKUP : MSG_END;
      h.epoch     = epoch;
      h.tag       = m.tag;
      h.side      = m.side;
      h.tcp_flags = m.flags;
      h.icmp_type = m.icmp;
      h.reserved  = '0;
      flit[0] <= h;
      flit[1] <= k[31:0];
      flit[2] <= k[63:32];
      flit[3] <= k[95:64];
      flit[4] <= {10'd0, k[117:96]};
      flits_left <= m.lookup ? 3'd5 : 3'd1;
    end else if (link_valid && link_ready) begin
      flits_left <= flits_left - 1'b1;
      for (int i = 0; i < 4; i++) flit[i] <= flit[i + 1];
    end
  end

  assign link_valid = flits_left != 3'd0;
  assign link_data  = flit[0];

endmodule
