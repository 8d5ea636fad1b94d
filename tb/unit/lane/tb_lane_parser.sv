`timescale 1ns / 1ps

module tb_lane_parser;
  import ngh_pkg::*;

  `include "frames.svh"

  localparam int KEYED     = 0;
  localparam int OTHER     = 1;
  localparam int UNDECIDED = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  logic        word_valid, word_first;
  logic [31:0] word_data;
  logic [1:0]  word_bytes;

  // one parser per port side and release
  localparam int DUTS = 3;
  localparam int DUT_PORT[DUTS]    = '{0, 5, 2};
  localparam int DUT_RELEASE[DUTS] = '{1, 1, 2};

  logic      key_done    [DUTS];
  logic      other_found [DUTS];
  logic      decided     [DUTS];
  flow_key_t key         [DUTS];
  logic [3:0] tcp_flags  [DUTS];
  logic [7:0] icmp_type  [DUTS];
  logic [5:0] flow_hash  [DUTS];

  for (genvar d = 0; d < DUTS; d++) begin : g_dut
    lane_parser #(.PORT(DUT_PORT[d]), .RELEASE(DUT_RELEASE[d])) dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .word_valid  (word_valid),
      .word_first  (word_first),
      .word_data   (word_data),
      .word_bytes  (word_bytes),
      .key_done    (key_done[d]),
      .other_found (other_found[d]),
      .decided     (decided[d]),
      .key         (key[d]),
      .tcp_flags   (tcp_flags[d]),
      .icmp_type   (icmp_type[d]),
      .flow_hash   (flow_hash[d])
    );
  end

  int errors = 0;
  int checks = 0;
  int done_pulses [DUTS];
  int other_pulses[DUTS];

  always @(posedge clk)
    for (int d = 0; d < DUTS; d++) begin
      if (key_done[d]) done_pulses[d]++;
      if (other_found[d]) other_pulses[d]++;
    end

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic octets_t with_fcs(input octets_t b);
    bit [31:0] crc;
    octets_t frame;
    crc = '1;
    foreach (b[i]) begin
      crc ^= 32'(b[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    end
    frame = b;
    for (int k = 0; k < 4; k++) frame.push_back(8'(~crc >> (8 * k)));
    return frame;
  endfunction

  // the parser gets every frame with its FCS, as in the lane
  task automatic drive(input octets_t data);
    octets_t b;
    int n;
    b = with_fcs(data);
    n = (b.size() + 3) / 4;
    for (int d = 0; d < DUTS; d++) begin
      done_pulses[d]  = 0;
      other_pulses[d] = 0;
    end
    for (int w = 0; w < n; w++) begin
      logic [31:0] data;
      int valid;
      data = '0;
      valid = 0;
      for (int k = 0; k < 4; k++)
        if (4 * w + k < b.size()) begin
          data[8*k +: 8] = b[4*w + k];
          valid++;
        end
      @(negedge clk);
      word_valid = 1'b1;
      word_first = w == 0;
      word_data  = data;
      word_bytes = 2'(valid - 1);
      @(negedge clk);
      word_valid = 1'b0;
      word_first = 1'b0;
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_frame(input string name, input octets_t b, input int dut, input int kind,
                              input flow_key_t k = '0, input int flags = 0, input int itype = 0);
    drive(b);
    case (kind)
      KEYED: begin
        check(decided[dut] && done_pulses[dut] == 1 && other_pulses[dut] == 0,
              $sformatf("%s: keyed once (dut %0d)", name, dut));
        check(key[dut] == k, $sformatf("%s: key %h, expected %h", name, key[dut], k));
        check(tcp_flags[dut] == 4'(flags), $sformatf("%s: tcp_flags %b, expected %b", name,
                                                      tcp_flags[dut], 4'(flags)));
        check(icmp_type[dut] == 8'(itype), $sformatf("%s: icmp_type %0d, expected %0d", name,
                                                      icmp_type[dut], itype));
      end
      OTHER:
        check(decided[dut] && done_pulses[dut] == 0 && other_pulses[dut] == 1,
              $sformatf("%s: other traffic", name));
      default:
        check(!decided[dut] && done_pulses[dut] == 0 && other_pulses[dut] == 0,
              $sformatf("%s: undecided", name));
    endcase
  endtask

  initial begin
    flow_t f;
    octets_t b;
    int icmp_types[8] = '{0, 8, 13, 14, 15, 16, 17, 18};
    word_valid = 1'b0;
    word_first = 1'b0;
    word_data  = '0;
    word_bytes = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    f = '{src_addr: 32'h0a01_0203, dst_addr: 32'hc0a8_0a14, src_port: 16'd40001, dst_port: 16'd443};

    // tcp on both sides
    b = tcp_frame(f, TCP_SYN, 0, 1);
    expect_frame("tcp syn inside", b, 0, KEYED, expected_key(0, 6, f), 4'b0010);
    expect_frame("tcp syn outside", b, 1, KEYED, expected_key(5, 6, f), 4'b0010);
    b = tcp_frame(f, TCP_RST | TCP_ACK, 20, 2);
    expect_frame("tcp rst ack", b, 0, KEYED, expected_key(0, 6, f), 4'b1001);
    b = tcp_frame(f, TCP_FIN | TCP_ACK, 100, 3);
    expect_frame("tcp fin ack", b, 1, KEYED, expected_key(5, 6, f), 4'b0101);

    // udp
    b = udp_frame(f, 18, 4);
    expect_frame("udp inside", b, 0, KEYED, expected_key(0, 17, f));
    expect_frame("udp outside", b, 1, KEYED, expected_key(5, 17, f));

    // icmp classes
    foreach (icmp_types[i]) begin
      int t;
      t = icmp_types[i];
      b = ethernet_frame(16'h0800, ipv4_packet(1, f, icmp_message(t, 16'h4d2 + t, 32, 5)));
      expect_frame($sformatf("icmp type %0d", t), b, 0, KEYED,
                   expected_key(0, 1, f, 0, t, 16'h4d2 + t), 0, t);
      expect_frame($sformatf("icmp type %0d outside", t), b, 1, KEYED,
                   expected_key(5, 1, f, 0, t, 16'h4d2 + t), 0, t);
    end
    b = ethernet_frame(16'h0800, ipv4_packet(1, f, icmp_message(3, 16'h77, 32, 6)));
    expect_frame("icmp unreachable", b, 0, KEYED, expected_key(0, 1, f, 0, 3, 0), 0, 3);
    b = truncate(ethernet_frame(16'h0800, ipv4_packet(1, f, icmp_message(3, 16'h77, 0, 6))), 35);
    expect_frame("icmp unreachable, type byte only", b, 0, KEYED, expected_key(0, 1, f, 0, 3, 0), 0, 3);

    // vlan
    b = ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_ACK, 10, 7)), '{16'h8100}, '{16'h2123});
    expect_frame("vlan tcp, release 1", b, 0, KEYED, expected_key(0, 6, f), 4'b0001);
    expect_frame("vlan tcp, release 2", b, 2, KEYED, expected_key(2, 6, f, 12'h123), 4'b0001);
    b = ethernet_frame(16'h0800, ipv4_packet(17, f, udp_datagram(f, 4, 8)), '{16'h8100}, '{16'h0fff});
    expect_frame("vlan udp, release 2", b, 2, KEYED, expected_key(2, 17, f, 12'hfff));
    b = udp_frame(f, 4, 8);
    expect_frame("untagged, release 2", b, 2, KEYED, expected_key(2, 17, f, 0));
    b = ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_ACK, 10, 7)),
                       '{16'h8100, 16'h8100}, '{16'h0005, 16'h0006});
    expect_frame("double tag 8100", b, 0, OTHER);
    // the inner TCI and the ethertype after it read as an IPv4 header start, so only the
    // inner ethertype itself marks this frame as other traffic
    begin
      octets_t ip, rest;
      ip = ipv4_packet(17, f, udp_datagram(f, 8, 3));
      for (int i = 4; i < ip.size(); i++) rest.push_back(ip[i]);
      b = ethernet_frame(16'h0800, rest, '{16'h8100, 16'h8100}, '{16'h0005, 16'h4500});
      expect_frame("double tag 8100, ipv4-like inner tci", b, 0, OTHER);
    end
    b = ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_ACK, 10, 7)),
                       '{16'h8100, 16'h88a8}, '{16'h0005, 16'h0006});
    expect_frame("double tag 88a8 inner", b, 0, OTHER);
    b = ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_ACK, 10, 7)), '{16'h88a8}, '{16'h0005});
    expect_frame("outer 88a8", b, 0, OTHER);

    // ipv4 options
    b = ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_SYN | TCP_ACK, 0, 9), 7));
    expect_frame("ihl 7 tcp", b, 1, KEYED, expected_key(5, 6, f), 4'b0011);
    b = ethernet_frame(16'h0800, ipv4_packet(17, f, udp_datagram(f, 0, 9), 15), '{16'h8100}, '{16'h0042});
    expect_frame("ihl 15 udp in vlan", b, 2, KEYED, expected_key(2, 17, f, 12'h042));
    b = ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_SYN, 0, 9), 4));
    expect_frame("ihl 4", b, 0, OTHER);
    b = ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_SYN, 0, 9), 5, 0, 6));
    expect_frame("version 6 in ipv4 ethertype", b, 0, OTHER);

    // fragments
    b = ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_SYN, 20, 9), 5, 16'h2000));
    expect_frame("first fragment", b, 0, OTHER);
    b = ethernet_frame(16'h0800, ipv4_packet(17, f, udp_datagram(f, 20, 9), 5, 16'h00b9));
    expect_frame("later fragment", b, 0, OTHER);
    b = ethernet_frame(16'h0800, ipv4_packet(17, f, udp_datagram(f, 20, 9), 5, 16'h4000));
    expect_frame("dont fragment flag", b, 0, KEYED, expected_key(0, 17, f));

    // not ipv4 tcp, udp or icmp
    b = ethernet_frame(16'h0806, '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01});
    expect_frame("arp", b, 0, OTHER);
    b = ethernet_frame(16'h86dd, tcp_segment(f, TCP_SYN, 40, 2));
    expect_frame("ipv6", b, 0, OTHER);
    b = ethernet_frame(16'h0800, ipv4_packet(47, f, udp_datagram(f, 20, 9)));
    expect_frame("gre", b, 0, OTHER);

    // truncated before the key is complete
    b = truncate(tcp_frame(f, TCP_SYN, 0, 1), 47);
    expect_frame("tcp cut before flags", b, 0, UNDECIDED);
    b = truncate(tcp_frame(f, TCP_SYN, 0, 1), 48);
    expect_frame("tcp cut after flags", b, 0, KEYED, expected_key(0, 6, f), 4'b0010);
    b = truncate(udp_frame(f, 0, 1), 37);
    expect_frame("udp cut in port", b, 0, UNDECIDED);
    b = truncate(tcp_frame(f, TCP_SYN, 0, 1), 12);
    expect_frame("cut in mac header", b, 0, UNDECIDED);
    b = truncate(ethernet_frame(16'h0800, ipv4_packet(1, f, icmp_message(8, 16'h1, 0, 6))), 39);
    expect_frame("icmp echo cut in identifier", b, 0, UNDECIDED);

    // Each frame ends with one to four of its needed bytes in the FCS, one byte lane at a time,
    // and then with exactly the bytes it needs.
    begin
      octets_t frames[$];
      string names[$];
      int needed[$], duts[$], kinds[$], flag_bits[$], types[$];
      flow_key_t keys[$];
      flow_t g;
      g = '{src_addr: 32'hc0a8_0a14, dst_addr: 32'h0a01_0203, src_port: 16'd443, dst_port: 16'd40001};

      names.push_back("tcp syn, ihl 9");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_SYN, 0, 11), 9)));
      needed.push_back(64); duts.push_back(0); kinds.push_back(KEYED);
      keys.push_back(expected_key(0, 6, f)); flag_bits.push_back(4'b0010); types.push_back(0);

      names.push_back("tcp rst, ihl 10");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(6, g, tcp_segment(g, TCP_RST, 0, 12), 10)));
      needed.push_back(68); duts.push_back(1); kinds.push_back(KEYED);
      keys.push_back(expected_key(5, 6, g)); flag_bits.push_back(4'b1000); types.push_back(0);

      names.push_back("tagged tcp fin, ihl 8");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_FIN | TCP_ACK, 0, 13), 8),
                                      '{16'h8100}, '{16'h0321}));
      needed.push_back(64); duts.push_back(2); kinds.push_back(KEYED);
      keys.push_back(expected_key(2, 6, f, 12'h321)); flag_bits.push_back(4'b0101); types.push_back(0);

      names.push_back("tcp, ihl 5");
      frames.push_back(tcp_frame(f, TCP_ACK, 0, 14));
      needed.push_back(48); duts.push_back(0); kinds.push_back(KEYED);
      keys.push_back(expected_key(0, 6, f)); flag_bits.push_back(4'b0001); types.push_back(0);

      names.push_back("udp, ihl 11");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(17, f, udp_datagram(f, 0, 15), 11)));
      needed.push_back(62); duts.push_back(0); kinds.push_back(KEYED);
      keys.push_back(expected_key(0, 17, f)); flag_bits.push_back(0); types.push_back(0);

      names.push_back("tagged udp, ihl 5");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(17, g, udp_datagram(g, 0, 16)), '{16'h8100},
                                      '{16'h0abc}));
      needed.push_back(42); duts.push_back(1); kinds.push_back(KEYED);
      keys.push_back(expected_key(5, 17, g)); flag_bits.push_back(0); types.push_back(0);

      names.push_back("icmp echo, ihl 11");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(1, f, icmp_message(8, 16'h5150, 0, 17), 11)));
      needed.push_back(64); duts.push_back(0); kinds.push_back(KEYED);
      keys.push_back(expected_key(0, 1, f, 0, 8, 16'h5150)); flag_bits.push_back(0); types.push_back(8);

      names.push_back("icmp unreachable, ihl 5");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(1, g, icmp_message(3, 16'h77, 0, 18))));
      needed.push_back(35); duts.push_back(1); kinds.push_back(KEYED);
      keys.push_back(expected_key(5, 1, g, 0, 3, 0)); flag_bits.push_back(0); types.push_back(3);

      names.push_back("fragment, ihl 12");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(17, f, udp_datagram(f, 20, 19), 12, 16'h2000)));
      needed.push_back(24); duts.push_back(0); kinds.push_back(OTHER);
      keys.push_back('0); flag_bits.push_back(0); types.push_back(0);

      names.push_back("gre, ihl 5");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(47, f, udp_datagram(f, 20, 20))));
      needed.push_back(24); duts.push_back(0); kinds.push_back(OTHER);
      keys.push_back('0); flag_bits.push_back(0); types.push_back(0);

      names.push_back("ihl 4");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_SYN, 0, 21), 4)));
      needed.push_back(15); duts.push_back(0); kinds.push_back(OTHER);
      keys.push_back('0); flag_bits.push_back(0); types.push_back(0);

      names.push_back("arp");
      frames.push_back(ethernet_frame(16'h0806, '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01}));
      needed.push_back(14); duts.push_back(0); kinds.push_back(OTHER);
      keys.push_back('0); flag_bits.push_back(0); types.push_back(0);

      names.push_back("double tag");
      frames.push_back(ethernet_frame(16'h0800, ipv4_packet(6, f, tcp_segment(f, TCP_ACK, 0, 22)),
                                      '{16'h8100, 16'h8100}, '{16'h0005, 16'h0006}));
      needed.push_back(18); duts.push_back(0); kinds.push_back(OTHER);
      keys.push_back('0); flag_bits.push_back(0); types.push_back(0);

      foreach (frames[i])
        for (int short_by = 4; short_by >= 0; short_by--)
          expect_frame($sformatf("%s, %0d bytes and the FCS", names[i], needed[i] - short_by),
                       truncate(frames[i], needed[i] - short_by), duts[i],
                       short_by == 0 ? kinds[i] : UNDECIDED, keys[i], flag_bits[i], types[i]);
    end

    // back to back after a truncated frame
    b = udp_frame(f, 18, 4);
    expect_frame("udp after truncated", b, 1, KEYED, expected_key(5, 17, f));

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "tb_lane_parser FAILED");
    $display("tb_lane_parser PASSED");
    $finish;
  end

endmodule
