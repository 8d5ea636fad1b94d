module lane_parser
  import ngh_pkg::*;
#(
  parameter int PORT        = 0,
  parameter int RELEASE     = 1,
  parameter int FLOW_HASH_W = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   word_valid,
  input  logic                   word_first,
  input  logic [31:0]            word_data,
  input  logic [1:0]             word_bytes,

  output logic                   key_done,
  output logic                   other_found,
  output logic                   decided,
  output flow_key_t              key,
  output logic [3:0]             tcp_flags,
  output logic [7:0]             icmp_type,
  output logic [FLOW_HASH_W-1:0] flow_hash
);

  localparam logic [1:0] PH_OPEN  = 2'd0;
  localparam logic [1:0] PH_KEYED = 2'd1;
  localparam logic [1:0] PH_OTHER = 2'd2;

  localparam logic [7:0] PROTO_ICMP = 8'd1;
  localparam logic [7:0] PROTO_TCP  = 8'd6;
  localparam logic [7:0] PROTO_UDP  = 8'd17;

  logic [4:0]  index;
  logic [1:0]  phase;
  logic        held, stood;
  logic [1:0]  held_lane;
  logic        vlan_seen;
  logic [11:0] vlan_id;
  logic [3:0]  ihl;
  logic [7:0]  protocol;
  logic [15:0] src_high, src_low, dst_high, dst_low;
  logic [15:0] src_port, dst_port, icmp_id;
  logic [7:0]  icmp_code_type;
  logic [7:0]  flags;

  logic [4:0]  index_n;
  logic [1:0]  phase_n;
  logic        vlan_seen_n;
  logic [11:0] vlan_id_n;
  logic [3:0]  ihl_n;
  logic [7:0]  protocol_n;
  logic [15:0] src_high_n, src_low_n, dst_high_n, dst_low_n;
  logic [15:0] src_port_n, dst_port_n, icmp_id_n;
  logic [7:0]  icmp_type_n;
  logic [7:0]  flags_n;
  logic        done_n, other_n;
  logic [1:0]  done_lane, other_lane;
  logic        tail_in;

  function automatic logic [2:0] icmp_class(input logic [7:0] icmp);
    case (icmp)
      8'd0, 8'd8:   return 3'd1;
      8'd13, 8'd14: return 3'd2;
      8'd15, 8'd16: return 3'd3;
      8'd17, 8'd18: return 3'd4;
      default:      return 3'd0;
    endcase
  endfunction

  // word parse
  logic [7:0]  b0, b1, b2, b3;
  logic        lane1, lane2, lane3;
  logic [4:0]  word, l3;
  logic [4:0]  l4, l4_plus1, l4_plus3, l4_base;
  logic        l4_known;
  logic [15:0] ethertype;
  logic        open, vlan_now;

  assign b0        = word_data[7:0];
  assign b1        = word_data[15:8];
  assign b2        = word_data[23:16];
  assign b3        = word_data[31:24];
  assign lane1     = word_bytes >= 2'd1;
  assign lane2     = word_bytes >= 2'd2;
  assign lane3     = word_bytes == 2'd3;
  assign ethertype = {b0, b1};
  assign word      = word_first ? 5'd0 : index;
  assign open      = word_first || phase == PH_OPEN;
  assign vlan_now  = word == 5'd3 && lane1 && ethertype == 16'h8100;
  assign vlan_seen_n = !word_first && vlan_seen || vlan_now;
  assign l3        = vlan_seen ? 5'd4 : 5'd3;

  always_comb begin
    vlan_id_n   = word_first ? 12'd0 : vlan_id;
    ihl_n       = word_first ? 4'd0 : ihl;
    protocol_n  = word_first ? 8'd0 : protocol;
    src_high_n  = src_high;
    src_low_n   = src_low;
    dst_high_n  = dst_high;
    dst_low_n   = dst_low;
    other_n     = 1'b0;
    other_lane  = 2'd1;

    if (open) begin
      // ethernet and vlan
      if (vlan_now && lane3) vlan_id_n = {b2[3:0], b3};
      if (word == 5'd3 && lane1 && ethertype != 16'h8100 && ethertype != 16'h0800) other_n = 1'b1;
      if (word == 5'd4 && vlan_seen_n && lane1 && ethertype != 16'h0800) other_n = 1'b1;

      // ipv4 header, two bytes into word l3
      if (word == l3 && lane2 && !vlan_now) begin
        if (b2[7:4] != 4'd4 || b2[3:0] < 4'd5) begin
          if (!other_n) other_lane = 2'd2;
          other_n = 1'b1;
        end
        ihl_n = b2[3:0];
      end

      // fragment or other protocol, decided at the protocol byte
      if (word == l3 + 5'd2 && lane3) begin
        if (b0[5] || {b0[4:0], b1} != 13'd0 || (b3 != PROTO_TCP && b3 != PROTO_UDP && b3 != PROTO_ICMP)) begin
          other_n    = 1'b1;
          other_lane = 2'd3;
        end
        protocol_n = b3;
      end
      if (word == l3 + 5'd3 && lane3) src_high_n = {b2, b3};
      if (word == l3 + 5'd4 && lane1) src_low_n  = {b0, b1};
      if (word == l3 + 5'd4 && lane3) dst_high_n = {b2, b3};
      if (word == l3 + 5'd5 && lane1) dst_low_n  = {b0, b1};

    end
  end

  // layer 4, same two-byte phase
  always_comb begin
    src_port_n  = src_port;
    dst_port_n  = dst_port;
    icmp_id_n   = word_first ? 16'd0 : icmp_id;
    icmp_type_n = icmp_code_type;
    flags_n     = word_first ? 8'd0 : flags;
    done_n      = 1'b0;
    done_lane   = 2'd3;
    if (open && l4_known && !word_first) begin
      if (word == l4 && lane3) src_port_n = {b2, b3};
      if (word == l4 && lane2) begin
        icmp_type_n = b2;
        if (protocol == PROTO_ICMP && icmp_class(b2) == 3'd0) begin
          done_n    = 1'b1;
          done_lane = 2'd2;
        end
      end
      if (word == l4_plus1 && lane1) begin
        dst_port_n = {b0, b1};
        if (protocol == PROTO_UDP) begin
          done_n    = 1'b1;
          done_lane = 2'd1;
        end
      end
      if (word == l4_plus1 && lane3) begin
        icmp_id_n = {b2, b3};
        if (protocol == PROTO_ICMP && icmp_class(icmp_type_n) != 3'd0) done_n = 1'b1;
      end
      if (word == l4_plus3 && lane3) begin
        flags_n = b3;
        if (protocol == PROTO_TCP) done_n = 1'b1;
      end
    end
  end

  assign l4_base = l3 + {1'b0, ihl};

  always_comb begin
    phase_n = word_first ? PH_OPEN : phase;
    if (open && other_n) phase_n = PH_OTHER;
    else if (open && done_n) phase_n = PH_KEYED;
    index_n = word;
    if (word_valid && word != 5'd31) index_n = word + 5'd1;
  end

  // The last four bytes of a frame are its FCS, so a class stands only once the four bytes after
  // its last byte are in. They end in the same byte lane of the next word.
  assign tail_in = held && !word_first && word_bytes >= held_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index          <= '0;
      phase          <= PH_OPEN;
      held           <= 1'b0;
      held_lane      <= '0;
      stood          <= 1'b0;
      vlan_seen      <= 1'b0;
      vlan_id        <= '0;
      ihl            <= '0;
      protocol       <= '0;
      src_high       <= '0;
      src_low        <= '0;
      dst_high       <= '0;
      dst_low        <= '0;
      src_port       <= '0;
      dst_port       <= '0;
      icmp_id        <= '0;
      icmp_code_type <= '0;
      flags          <= '0;
      key_done       <= 1'b0;
      other_found    <= 1'b0;
      l4             <= '0;
      l4_plus1       <= '0;
      l4_plus3       <= '0;
      l4_known       <= 1'b0;
    end else begin
      key_done    <= word_valid && tail_in && phase == PH_KEYED;
      other_found <= word_valid && tail_in && phase == PH_OTHER;

      // layer 4 starts at least five words after the IHL, so these may trail it by a cycle
      l4_known <= ihl >= 4'd5;
      l4       <= l4_base;
      l4_plus1 <= l4_base + 5'd1;
      l4_plus3 <= l4_base + 5'd3;

      if (word_valid) begin
        index          <= index_n;
        phase          <= phase_n;
        held           <= open && (other_n || done_n);
        held_lane      <= other_n ? other_lane : done_lane;
        stood          <= !word_first && (stood || tail_in);
        vlan_seen      <= vlan_seen_n;
        vlan_id        <= vlan_id_n;
        ihl            <= ihl_n;
        protocol       <= protocol_n;
        src_high       <= src_high_n;
        src_low        <= src_low_n;
        dst_high       <= dst_high_n;
        dst_low        <= dst_low_n;
        src_port       <= src_port_n;
        dst_port       <= dst_port_n;
        icmp_id        <= icmp_id_n;
        icmp_code_type <= icmp_type_n;
        flags          <= flags_n;
      end
    end
  end

  assign decided = stood;

  // normalized key
  localparam logic SIDE = (PORT % 2) == 1;
  localparam logic [1:0] PAIR = 2'(PORT / 2);

  always_comb begin
    logic is_icmp, is_tcp;
    is_icmp = protocol == PROTO_ICMP;
    is_tcp  = protocol == PROTO_TCP;

    key.pair         = PAIR;
    key.protocol     = protocol;
    key.inside_addr  = SIDE ? {dst_high, dst_low} : {src_high, src_low};
    key.outside_addr = SIDE ? {src_high, src_low} : {dst_high, dst_low};
    if (is_icmp) begin
      key.inside_port  = icmp_class(icmp_code_type) != 3'd0 ? icmp_id : 16'd0;
      key.outside_port = {13'd0, icmp_class(icmp_code_type)};
    end else begin
      key.inside_port  = SIDE ? dst_port : src_port;
      key.outside_port = SIDE ? src_port : dst_port;
    end
    key.vlan = RELEASE >= 2 ? vlan_id : 12'd0;

    tcp_flags = is_tcp ? {flags[2], flags[0], flags[1], flags[4]} : 4'd0;
    icmp_type = is_icmp ? icmp_code_type : 8'd0;
  end

  // flow hash, xor fold of the key
  always_comb begin
    logic [KEY_W-1:0] bits;
    bits = key;
    flow_hash = '0;
    for (int i = 0; i < KEY_W; i++)
      flow_hash[i % FLOW_HASH_W] = flow_hash[i % FLOW_HASH_W] ^ bits[i];
  end

endmodule
