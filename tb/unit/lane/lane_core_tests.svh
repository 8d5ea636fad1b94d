task automatic test_forwarding();
  int sizes[6] = '{64, 90, 128, 300, 66, 1518};
  longint bytes;
  lane_reset("forwarding, lookups and end statuses under backpressure");
  link_ready_pct = 35;
  tx_ready_pct = 60;
  rx_gap = 1;
  bytes = 0;
  for (int n = 0; n < 6; n++) begin
    void'(send(tcp_frame(flow(n), n == 0 ? TCP_SYN : TCP_ACK, sizes[n] - 54, n)));
    bytes += sizes[n];
  end
  settle();
  expect_sent("forwarding", '{0, 1, 2, 3, 4, 5});
  check(lookups.size() == 6, $sformatf("forwarding: %0d lookups", lookups.size()));
  foreach (lookups[i]) begin
    check(lookups[i].key == expected_key(PORT, 6, flow(i)),
          $sformatf("forwarding: lookup %0d key %h", i, lookups[i].key));
    check(lookups[i].header.side == 1'b1 && lookups[i].header.epoch == lane_epoch &&
          lookups[i].header.tcp_flags == (i == 0 ? 4'b0010 : 4'b0001) && lookups[i].header.icmp_type == 0,
          $sformatf("forwarding: lookup %0d header %h", i, lookups[i].header));
  end
  check(ends.size() == 6, "forwarding: six end statuses");
  foreach (ends[i]) check(ends[i].side == 1'b1, "forwarding: end status good");
  expect_link_balanced("forwarding");
  check(count_rx_frame == 6 && count_tx_frame == 6 && rx_byte_total == bytes && tx_byte_total == bytes,
        $sformatf("forwarding: counts rx %0d tx %0d bytes %0d %0d", count_rx_frame, count_tx_frame,
                  rx_byte_total, tx_byte_total));
  check(fates() == 6, "forwarding: one fate per frame");
endtask

task automatic test_out_of_order();
  lane_reset("out-of-order verdicts");
  plan = '{'{V_FWD_HIT, 400}, '{V_FWD_HIT, 200}, '{V_FWD_HIT, 10}};
  for (int n = 0; n < 3; n++) void'(send(udp_frame(flow(n), 60, n)));
  settle();
  expect_sent("out of order", '{2, 1, 0});
  expect_link_balanced("out of order");
endtask

function automatic int flow_with_other_hash(input int base, input int avoid);
  int n;
  n = base;
  while (fold(expected_key(PORT, 6, flow(n))) == fold(expected_key(PORT, 6, flow(avoid)))) n++;
  return n;
endfunction

function automatic int flow_with_same_hash(input int base, input int match);
  int n;
  n = base;
  while (fold(expected_key(PORT, 6, flow(n))) != fold(expected_key(PORT, 6, flow(match)))) n++;
  return n;
endfunction

task automatic test_priority();
  int a, b, c;
  lane_reset("class priority");
  tx_ready_pct = 25;
  a = 10;
  b = flow_with_other_hash(20, a);
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_NEW, 20}, '{V_FWD_HIT, 20}};
  void'(send(tcp_frame(flow(30), TCP_ACK, 1400, 0)));
  void'(send(tcp_frame(flow(a), TCP_SYN, 40, 1)));
  void'(send(tcp_frame(flow(b), TCP_ACK, 40, 2)));
  settle();
  expect_sent("class priority", '{0, 2, 1});

  lane_reset("same-flow order");
  tx_ready_pct = 25;
  c = flow_with_other_hash(40, a);
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_NEW, 20}, '{V_FWD_HIT, 20}, '{V_FWD_HIT, 20}};
  void'(send(tcp_frame(flow(30), TCP_ACK, 1400, 0)));
  void'(send(tcp_frame(flow(a), TCP_SYN, 40, 1)));
  void'(send(tcp_frame(flow(c), TCP_ACK, 40, 2)));
  void'(send(tcp_frame(flow(a), TCP_ACK, 40, 3)));
  settle();
  expect_sent("same-flow order", '{0, 2, 1, 3});
endtask

task automatic test_cut_through();
  longint word16, last_data, short_status;
  lane_reset("cut-through at 64 bytes");
  rx_gap = 5;
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_HIT, 0}};
  rx_word_cycle = {};
  void'(send(tcp_frame(flow(1), TCP_ACK, 546, 0)));
  void'(send(udp_frame(flow(2), 18, 1)));
  settle();
  expect_sent("cut-through", '{0, 1});
  word16       = rx_word_cycle[15];
  last_data    = rx_word_cycle[149];
  short_status = rx_word_cycle[151 + 15];
  if (tx_frames.size() == 2) begin
    check(tx_frames[0].first_cycle > word16,
          $sformatf("cut-through: long frame started at %0d, 64th byte in at %0d", tx_frames[0].first_cycle, word16));
    check(tx_frames[0].first_cycle < last_data,
          $sformatf("cut-through: long frame started at %0d, not before its end at %0d",
                    tx_frames[0].first_cycle, last_data));
    check(tx_frames[0].first_cycle < word16 + 16,
          $sformatf("cut-through: long frame started late, %0d cycles after its 16th word",
                    tx_frames[0].first_cycle - word16));
    $display("cut-through: first word out %0d cycles after the 16th word in", tx_frames[0].first_cycle - word16);
    check(tx_frames[1].first_cycle > short_status,
          $sformatf("cut-through: short frame started at %0d before its status at %0d",
                    tx_frames[1].first_cycle, short_status));
  end
endtask

task automatic test_limits();
  lane_reset("latency limit");
  cfg.latency_limit = 16'd60;
  plan = '{'{V_FWD_HIT, 300}, '{V_FWD_HIT, 5}, '{V_FWD_HIT, 5}, '{V_FWD_HIT, 5}, '{V_FWD_HIT, 5}};
  void'(send(udp_frame(flow(1), 60, 0)));
  void'(send(udp_frame(flow(2), 60, 1)));
  settle();
  expect_sent("latency limit", '{1});
  check(count_latency == 1, $sformatf("latency limit: %0d drops", count_latency));

  tx_hold = 1'b1;
  for (int n = 2; n < 5; n++) void'(send(udp_frame(flow(n), 100, n)));
  repeat (800) @(posedge clk);
  tx_hold = 1'b0;
  settle();
  expect_sent("latency backlog", '{1, 2});
  check(count_latency == 3, $sformatf("latency backlog: %0d drops", count_latency));
  check(fates() == 5, "latency: one fate per frame");

  lane_reset("hold limit");
  cfg.hold_limit = 20'd100;
  plan = '{'{V_FWD_NEW, 400}, '{V_FWD_NEW, 10}};
  void'(send(udp_frame(flow(1), 60, 0)));
  void'(send(udp_frame(flow(2), 60, 1)));
  settle();
  expect_sent("hold limit", '{1});
  check(count_hold == 1 && count_latency == 0, $sformatf("hold limit: %0d drops", count_hold));
endtask

// every frame counts in RX_FRAMES and RX_BYTES, good or bad
task automatic test_receive_counts();
  int sizes[6] = '{64, 100, 80, 40, 1542, 70};
  logic [3:0] codes[6] = '{RX_GOOD, RX_FCS, RX_ERR, RX_RUNT, RX_GIANT, RX_OVERRUN};
  longint bytes;
  lane_reset("receive counts of good and bad frames");
  rx_gap = 1;
  bytes = 0;
  for (int n = 0; n < 6; n++) begin
    void'(send(truncate(udp_frame(flow(n), sizes[n] - 42, n), sizes[n]), codes[n]));
    bytes += sizes[n];
  end
  void'(send('{8'h11, 8'h22, 8'h33}, RX_FCS));
  bytes += 3;
  settle();
  check(count_rx_frame == 7 && rx_byte_total == bytes,
        $sformatf("receive counts: rx %0d frames %0d bytes, expected 7 and %0d", count_rx_frame, rx_byte_total,
                  bytes));
  check(fates() == 7, "receive counts: one fate per frame");
endtask

// A frame that ends bad before it starts counts in drop_bad whatever its class or verdict, and a
// drop verdict that comes before the end waits for it.
task automatic test_bad_before_start();
  octets_t runt, arp;
  int n;
  lane_reset("runts cut in the ipv4 header");
  cfg.other_permit = 1'b0;
  rx_gap = 2;
  for (int length = 25; length <= 27; length++) begin
    runt = truncate(udp_frame(flow(length), 0, length), length - 4);
    runt.push_back(8'h5a);
    runt.push_back(8'h3c);
    runt.push_back(8'h99);
    runt.push_back(8'h42);
    void'(send(runt, RX_RUNT));
  end
  arp = ethernet_frame(16'h0806, '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01,
                                   8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88,
                                   8'h99, 8'haa, 8'hbb, 8'hcc, 8'hdd, 8'hee, 8'hff, 8'h00,
                                   8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08,
                                   8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10,
                                   8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16});
  void'(send(arp, RX_FCS));
  void'(send(arp));
  settle();
  check(tx_frames.size() == 0, "bad runts: nothing sent");
  check(count_bad == 4 && count_other == 1 && count_rx_runt == 3,
        $sformatf("bad runts: bad %0d other %0d runts %0d", count_bad, count_other, count_rx_runt));
  check(lookups.size() == 0, "bad runts: no lookup");
  check(fates() == 5, "bad runts: one fate per frame");

  lane_reset("drop verdict before a bad end");
  rx_gap = 2;
  plan = '{'{V_DROP_DENY, 0}, '{V_DROP_CAP, 0}, '{V_DROP_DENY, 0}, '{V_DROP_CAP, 0}, '{V_DROP_RST, 0},
           '{V_DROP_NOSTATE, 0}, '{V_DROP_DENY, 1500}};
  void'(send(tcp_frame(flow(1), TCP_ACK, 600, 0), RX_FCS));
  void'(send(tcp_frame(flow(2), TCP_ACK, 600, 1), RX_ERR));
  for (n = 2; n < 7; n++) void'(send(tcp_frame(flow(n + 1), TCP_ACK, 600, n)));
  settle();
  check(tx_frames.size() == 0, "drop verdict: nothing sent");
  check(count_bad == 2 && count_deny == 2 && count_cap == 1 && count_reset == 1 && count_nostate == 1,
        $sformatf("drop verdict: bad %0d deny %0d cap %0d reset %0d nostate %0d", count_bad, count_deny, count_cap,
                  count_reset, count_nostate));
  expect_link_balanced("drop verdict");
  check(fates() == 7, "drop verdict: one fate per frame");
endtask

// An established frame must reach the wire within the latency limit of its 64th byte. The
// transmit FIFO holds far more than that, so frames handed over early wait there unseen.
task automatic test_wire_latency();
  lane_reset("latency limit on the wire");
  cfg.latency_limit = 16'd126;
  rx_gap = 1;
  plan = '{'{V_FWD_HIT, 4}, '{V_FWD_NEW, 900}, '{V_FWD_HIT, 4}, '{V_FWD_HIT, 4}};
  void'(send(udp_frame(flow(1), 18, 0)));
  void'(send(udp_frame(flow(2), 1358, 1)));
  void'(send(udp_frame(flow(3), 18, 2)));
  while (tx_frames.size() < 3) @(posedge clk);
  void'(send(udp_frame(flow(4), 18, 3)));
  settle();
  expect_sent("wire latency", '{0, 2, 1});
  check(count_latency == 1, $sformatf("wire latency: %0d latency drops", count_latency));
  expect_wire_start("wire latency", '{0, 2, 3}, 126 + 16);
  check(fates() == 4, "wire latency: one fate per frame");

  // a long frame that meets the limit from its last byte is sent, though its 64th byte is older,
  // when the frame on the wire ahead of it is established
  lane_reset("latency limit from the last byte");
  cfg.latency_limit = 16'd126;
  rx_gap = 1;
  plan = '{'{V_FWD_HIT, 520}, '{V_FWD_HIT, 4}};
  void'(send(udp_frame(flow(1), 958, 0)));
  repeat (2000) if (tx_frames.size() < 1) @(posedge clk);
  void'(send(udp_frame(flow(2), 558, 1)));
  settle();
  expect_sent("last byte", '{0, 1});
  check(count_latency == 0, $sformatf("last byte: %0d latency drops", count_latency));

  // Behind a released frame the same long frame is judged from its 64th byte and dropped while
  // the released frame is on the wire. Sent, it would have held back the short frame behind it.
  lane_reset("latency limit behind a released frame");
  cfg.latency_limit = 16'd126;
  rx_gap = 1;
  plan = '{'{V_FWD_NEW, 700}, '{V_FWD_HIT, 4}, '{V_FWD_HIT, 4}};
  void'(send(udp_frame(flow(1), 958, 0)));
  repeat (2000) if (tx_frames.size() < 1) @(posedge clk);
  void'(send(udp_frame(flow(2), 558, 1)));
  void'(send(udp_frame(flow(3), 18, 2)));
  settle();
  expect_sent("behind release", '{0, 2});
  check(count_latency == 1, $sformatf("behind release: %0d latency drops", count_latency));
  expect_wire_start("behind release", '{2}, 126 + 16);
  check(fates() == 3, "behind release: one fate per frame");
endtask

// An established frame that arrives while a long frame is still on the wire goes out before a
// released frame that was ready earlier, since the choice is made when the wire is free.
task automatic test_wire_order();
  lane_reset("class priority on the wire");
  rx_gap = 1;
  plan = '{'{V_FWD_HIT, 800}, '{V_FWD_NEW, 400}, '{V_FWD_HIT, 4}};
  void'(send(udp_frame(flow(1), 1358, 0)));
  void'(send(udp_frame(flow(2), 18, 1)));
  while (tx_frames.size() < 1) @(posedge clk);
  void'(send(udp_frame(flow(3), 18, 2)));
  settle();
  expect_sent("wire order", '{0, 2, 1});

  // the same, but the released frame is ready earlier and has waited more than RELEASE_WAIT
  // behind the long frame
  lane_reset("released frame past its wait on the wire");
  rx_gap = 1;
  plan = '{'{V_FWD_HIT, 800}, '{V_FWD_NEW, 100}, '{V_FWD_HIT, 4}};
  void'(send(udp_frame(flow(1), 1358, 0)));
  void'(send(udp_frame(flow(2), 18, 1)));
  while (tx_frames.size() < 1) @(posedge clk);
  void'(send(udp_frame(flow(3), 18, 2)));
  settle();
  expect_sent("release wait on the wire", '{0, 1, 2});

  // Back to back at a limit below one frame time, the backlog alone decides. The limit holds the
  // 11 cycles that an idle wire counts as backlog.
  lane_reset("latency limit below one frame time");
  cfg.latency_limit = 16'd27;
  for (int n = 0; n < 6; n++) plan.push_back('{V_FWD_HIT, 0});
  for (int n = 0; n < 6; n++) void'(send(udp_frame(flow(n), 18, n)));
  settle();
  expect_wire_start("tight latency", '{0, 1, 2, 3, 4, 5}, 27 + 16);
  check(count_latency >= 2 && count_tx_frame >= 2,
        $sformatf("tight latency: %0d sent, %0d latency drops", count_tx_frame, count_latency));
  check(fates() == 6, "tight latency: one fate per frame");
endtask

// same-flow order holds only for the same flow hash
task automatic test_same_hash();
  int a, b, c;
  lane_reset("same-flow order, other hash released earlier");
  tx_ready_pct = 25;
  a = 10;
  c = flow_with_other_hash(40, a);
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_NEW, 20}, '{V_FWD_NEW, 20}, '{V_FWD_HIT, 20}};
  void'(send(tcp_frame(flow(30), TCP_ACK, 1400, 0)));
  void'(send(tcp_frame(flow(a), TCP_SYN, 40, 1)));
  void'(send(tcp_frame(flow(c), TCP_SYN, 40, 2)));
  void'(send(tcp_frame(flow(c), TCP_ACK, 40, 3)));
  settle();
  expect_sent("same hash", '{0, 2, 3, 1});

  // The established frame waits for three released frames of its flow and cannot meet the
  // latency limit, so it is dropped while they hold the wire.
  lane_reset("established frame behind its own released frames");
  cfg.latency_limit = 16'd126;
  plan = '{'{V_FWD_NEW, 300}, '{V_FWD_NEW, 300}, '{V_FWD_NEW, 300}, '{V_FWD_HIT, 300}};
  for (int n = 0; n < 4; n++) void'(send(udp_frame(flow(c), 18, n)));
  settle();
  expect_sent("behind its own flow", '{0, 1, 2});
  check(count_latency == 1 && count_hold == 0,
        $sformatf("behind its own flow: %0d latency drops, %0d hold drops", count_latency, count_hold));
  check(fates() == 4, "behind its own flow: one fate per frame");

  // Another flow whose flow hash equals that of a released frame waits behind it as if it were
  // the same flow. It must still meet the latency limit or be dropped while the released frame
  // holds the wire.
  lane_reset("established frame behind a released frame of the same flow hash");
  cfg.latency_limit = 16'd126;
  tx_ready_pct = 25;
  b = flow_with_same_hash(50, a);
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_NEW, 20}, '{V_FWD_HIT, 20}};
  void'(send(tcp_frame(flow(30), TCP_ACK, 1400, 0)));
  void'(send(tcp_frame(flow(a), TCP_SYN, 40, 1)));
  void'(send(tcp_frame(flow(b), TCP_ACK, 40, 2)));
  settle();
  expect_sent("same hash behind release", '{0, 1});
  check(count_latency == 1 && count_hold == 0,
        $sformatf("same hash behind release: %0d latency drops, %0d hold drops", count_latency, count_hold));
  check(fates() == 3, "same hash behind release: one fate per frame");

  // The same while another released frame holds the wire. The established frame is late and
  // is dropped at once, before the released frame of its hash is taken.
  lane_reset("established frame late behind two released frames");
  cfg.latency_limit = 16'd126;
  rx_gap = 0;
  plan = '{'{V_FWD_NEW, 4}, '{V_FWD_NEW, 20}, '{V_FWD_HIT, 20}};
  void'(send(udp_frame(flow(30), 958, 0)));
  void'(send(tcp_frame(flow(a), TCP_SYN, 40, 1)));
  void'(send(tcp_frame(flow(b), TCP_ACK, 40, 2)));
  settle();
  expect_sent("late behind two releases", '{0, 1});
  check(count_latency == 1 && latency_drop_cycle.size() == 1,
        $sformatf("late behind two releases: %0d latency drops", count_latency));
  if (tx_frames.size() == 2 && latency_drop_cycle.size() == 1)
    check(latency_drop_cycle[0] < tx_frames[1].first_cycle,
          $sformatf("late behind two releases: dropped at %0d, after the released frame of its hash was taken at %0d",
                    latency_drop_cycle[0], tx_frames[1].first_cycle));
  check(fates() == 3, "late behind two releases: one fate per frame");

  // A late established frame blocked only by a newer released frame of its hash is dropped
  // when the second pass finds no older one.
  lane_reset("established frame late with a newer released frame of its hash");
  cfg.latency_limit = 16'd126;
  tx_ready_pct = 25;
  c = flow_with_other_hash(60, a);
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_NEW, 20}, '{V_FWD_HIT, 20}, '{V_FWD_NEW, 20}};
  void'(send(tcp_frame(flow(30), TCP_ACK, 1400, 0)));
  void'(send(tcp_frame(flow(c), TCP_SYN, 40, 1)));
  void'(send(tcp_frame(flow(b), TCP_ACK, 40, 2)));
  void'(send(tcp_frame(flow(a), TCP_SYN, 40, 3)));
  settle();
  expect_sent("newer release of its hash", '{0, 1, 3});
  check(count_latency == 1, $sformatf("newer release of its hash: %0d latency drops", count_latency));
  check(fates() == 4, "newer release of its hash: one fate per frame");
endtask

// A port that receives faster than its egress sends always has an established frame ready when
// the wire frees. A released frame must still leave long before the hold limit.
task automatic test_release_wait();
  int sent_at, released_at;
  lane_reset("released frame behind a steady stream of established frames");
  cfg.latency_limit = 16'd126;
  cfg.hold_limit = 20'd3000;
  rx_gap = 1;
  plan.push_back('{V_FWD_HIT, 4});
  plan.push_back('{V_FWD_NEW, 4});
  for (int n = 2; n < 160; n++) plan.push_back('{V_FWD_HIT, 4});
  void'(send(udp_frame(flow(1), 958, 0)));
  void'(send(udp_frame(flow(2), 18, 1)));
  for (int n = 2; n < 160; n++) void'(send(udp_frame(flow(3 + n % 2), 18, n)));
  settle();
  released_at = -1;
  foreach (tx_frames[i]) if (tx_frames[i].bytes == sent[1]) released_at = i;
  sent_at = released_at >= 0 ? int'(tx_frames[released_at].wire_first - real'(rx_word_cycle[stamp_word[1]])) : -1;
  check(released_at >= 0 && count_hold == 0,
        $sformatf("release wait: released frame %s, %0d hold drops", released_at >= 0 ? "sent" : "not sent",
                  count_hold));
  check(released_at >= 0 && sent_at < 1000,
        $sformatf("release wait: released frame reached the wire %0d cycles after its 64th byte", sent_at));
  expect_wire_start("release wait", '{0}, 126 + 16);
  check(fates() == 160, "release wait: one fate per frame");
endtask

// A released frame that leaves once the release wait has run out must not pass an older
// established frame of its own flow. The flow was deleted by a RST and opened again by the next
// frame, and the wait was run out by a released frame of another flow that the hold limit dropped.
task automatic test_release_wait_order();
  int f, x;
  lane_reset("release wait ahead of an established frame of the same flow");
  cfg.latency_limit = 16'd126;
  cfg.hold_limit = 20'd400;
  f = 10;
  x = flow_with_other_hash(40, f);
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_NEW, 4}, '{V_FWD_HIT, 4}, '{V_FWD_HIT, 4}, '{V_FWD_NEW, 20}};
  tx_hold = 1'b1;
  void'(send(tcp_frame(flow(31), TCP_ACK, 18, 0)));
  void'(send(tcp_frame(flow(x), TCP_SYN, 18, 1)));
  repeat (200) @(posedge clk);
  void'(send(tcp_frame(flow(33), TCP_ACK, 18, 2)));
  repeat (30) @(posedge clk);

  // frame 2 is taken with the released frame 1 in view, then held on the wire past RELEASE_WAIT
  tx_hold = 1'b0;
  while (tx_frames.size() < 1) @(posedge clk);
  tx_hold = 1'b1;
  repeat (680) @(posedge clk);
  void'(send(tcp_frame(flow(f), TCP_RST | TCP_ACK, 18, 3)));
  void'(send(tcp_frame(flow(f), TCP_SYN, 18, 4)));
  repeat (40) @(posedge clk);
  tx_hold = 1'b0;
  settle();
  expect_sent("release wait order", '{0, 2, 3, 4});
  check(count_hold == 1 && count_latency == 0,
        $sformatf("release wait order: %0d hold drops, %0d latency drops", count_hold, count_latency));
  check(fates() == 5, "release wait order: one fate per frame");
endtask

// The release wait has run out behind frame 1, taken with frame 3 in view. Frame 3 reopens
// flow F after the RST in frame 2, so the RST must still leave first.
task automatic test_release_wait_own_flow();
  int f, a, b;
  lane_reset("release wait behind an older frame of its own flow");
  f = 10;
  a = flow_with_other_hash(40, f);
  b = flow_with_other_hash(a + 1, f);
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_HIT, 4}, '{V_FWD_HIT, 4}, '{V_FWD_NEW, 4}};
  tx_hold = 1'b1;
  void'(send(tcp_frame(flow(a), TCP_ACK, 18, 0)));
  void'(send(tcp_frame(flow(b), TCP_ACK, 18, 1)));
  void'(send(tcp_frame(flow(f), TCP_RST | TCP_ACK, 18, 2)));
  void'(send(tcp_frame(flow(f), TCP_SYN, 18, 3)));
  repeat (200) @(posedge clk);

  tx_hold = 1'b0;
  while (tx_frames.size() < 1) @(posedge clk);
  tx_hold = 1'b1;
  repeat (680) @(posedge clk);
  tx_hold = 1'b0;
  settle();
  expect_sent("release wait own flow", '{0, 1, 2, 3});
  check(count_hold == 0 && count_latency == 0,
        $sformatf("release wait own flow: %0d hold drops, %0d latency drops", count_hold, count_latency));
  check(fates() == 4, "release wait own flow: one fate per frame");
endtask

// The release wait starts again when the released frame it ran for is dropped at the hold limit
// or ends bad, so the next released frame does not pass established frames at once.
task automatic test_release_wait_restart();
  int g, h, x;
  g = 10;
  h = flow_with_other_hash(50, g);
  x = flow_with_other_hash(40, g);

  lane_reset("release wait after a hold drop");
  cfg.hold_limit = 20'd400;
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_NEW, 4}, '{V_FWD_HIT, 4}, '{V_FWD_HIT, 4}, '{V_FWD_NEW, 20}};
  tx_hold = 1'b1;
  void'(send(tcp_frame(flow(31), TCP_ACK, 18, 0)));
  void'(send(tcp_frame(flow(x), TCP_SYN, 18, 1)));
  repeat (200) @(posedge clk);
  void'(send(tcp_frame(flow(33), TCP_ACK, 18, 2)));
  repeat (30) @(posedge clk);

  tx_hold = 1'b0;
  while (tx_frames.size() < 1) @(posedge clk);
  tx_hold = 1'b1;
  repeat (680) @(posedge clk);
  void'(send(tcp_frame(flow(g), TCP_ACK, 18, 3)));
  void'(send(tcp_frame(flow(h), TCP_SYN, 18, 4)));
  repeat (40) @(posedge clk);
  tx_hold = 1'b0;
  settle();
  expect_sent("release wait after a hold drop", '{0, 2, 3, 4});
  check(count_hold == 1, $sformatf("release wait after a hold drop: %0d hold drops", count_hold));
  check(fates() == 5, "release wait after a hold drop: one fate per frame");

  // Frame 2 is released while it is still received, and ends bad about 250 cycles after the
  // choice that took frame 1. The wire is freed 650 cycles after that choice.
  lane_reset("release wait after a bad end");
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_HIT, 4}, '{V_FWD_NEW, 4}, '{V_FWD_HIT, 4}, '{V_FWD_NEW, 4}};
  tx_hold = 1'b1;
  void'(send(tcp_frame(flow(31), TCP_ACK, 18, 0)));
  void'(send(tcp_frame(flow(33), TCP_ACK, 18, 1)));
  void'(send(tcp_frame(flow(x), TCP_SYN, 1400, 2), RX_FCS));
  void'(send(tcp_frame(flow(g), TCP_ACK, 18, 3)));
  void'(send(tcp_frame(flow(h), TCP_SYN, 18, 4)));
  repeat (100) @(posedge clk);

  tx_hold = 1'b0;
  while (tx_frames.size() < 1) @(posedge clk);
  tx_hold = 1'b1;
  repeat (650) @(posedge clk);
  tx_hold = 1'b0;
  settle();
  expect_sent("release wait after a bad end", '{0, 1, 3, 4});
  check(count_bad == 1 && count_hold == 0,
        $sformatf("release wait after a bad end: %0d bad drops, %0d hold drops", count_bad, count_hold));
  check(fates() == 5, "release wait after a bad end: one fate per frame");
endtask

// a frame still waiting for its verdict at the hold limit is dropped, whatever the verdict
task automatic test_waiting_hold();
  lane_reset("hold limit while the verdict is due");
  cfg.hold_limit = 20'd100;
  plan = '{'{V_FWD_HIT, 400}, '{V_DROP_DENY, 400}, '{V_FWD_HIT, 5}};
  void'(send(udp_frame(flow(1), 60, 0)));
  void'(send(udp_frame(flow(2), 60, 1)));
  void'(send(udp_frame(flow(3), 60, 2)));
  settle();
  expect_sent("waiting hold", '{2});
  check(count_hold == 2 && count_deny == 0 && count_latency == 0,
        $sformatf("waiting hold: hold %0d deny %0d latency %0d", count_hold, count_deny, count_latency));
  expect_link_balanced("waiting hold");
  check(fates() == 3, "waiting hold: one fate per frame");
endtask

// The engine takes no flit while it clears its filter. The lane must keep draining its input
// meanwhile, because a frame left in the receive FIFO ages where no limit can see it.
task automatic test_link_stall();
  lane_reset("engine link stopped");
  cfg.hold_limit = 20'd300;
  rx_gap = 1;
  link_ready_pct = 0;
  for (int n = 0; n < 20; n++) void'(send(udp_frame(flow(n), 18, n)));
  repeat (2000) @(posedge clk);
  check(rx_stall_max < 8, $sformatf("link stall: input held for %0d cycles", rx_stall_max));
  check(rx_queue.size() == 0, $sformatf("link stall: %0d words still at the input", rx_queue.size()));
  link_ready_pct = 100;
  settle();
  for (int n = 20; n < 23; n++) void'(send(udp_frame(flow(n), 18, n)));
  settle();
  expect_sent("link stall", '{20, 21, 22});
  check(count_buffer >= 15 && count_buffer + count_hold == 20,
        $sformatf("link stall: buffer %0d hold %0d", count_buffer, count_hold));
  expect_link_balanced("link stall");
  check(fates() == 23, "link stall: one fate per frame");
endtask

task automatic test_bad_end();
  lane_reset("bad end while sending and before");
  rx_gap = 3;
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_HIT, 300}, '{V_FWD_HIT, 3000}, '{V_FWD_HIT, 300}};
  void'(send(tcp_frame(flow(1), TCP_ACK, 346, 0), RX_FCS));
  void'(send(tcp_frame(flow(2), TCP_RST, 46, 1), RX_ERR));
  void'(send(truncate(udp_frame(flow(3), 0, 2), 20), RX_RUNT));
  void'(send(udp_frame(flow(4), 1500, 3), RX_GIANT));
  void'(send(udp_frame(flow(5), 30, 4), RX_OVERRUN));
  settle();
  expect_sent("bad end", '{0}, '{0});
  check(count_tx_abort == 1 && count_tx_frame == 0, "bad end: one abort");
  check(count_bad == 4, $sformatf("bad end: %0d bad drops", count_bad));
  check(count_rx_fcs == 1 && count_rx_err == 1 && count_rx_runt == 1 && count_rx_giant == 1 &&
        count_rx_overrun == 1 && count_rx_frame == 5, "bad end: receive error counts");
  check(lookups.size() == 4 && ends.size() == 4, "bad end: lookups for keyed frames only");
  foreach (ends[i]) check(ends[i].side == 1'b0, "bad end: end status bad");
  expect_link_balanced("bad end");
  check(fates() == 5, "bad end: one fate per frame");
endtask

task automatic test_other();
  octets_t arp;
  arp = ethernet_frame(16'h0806, '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01,
                                   8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88,
                                   8'h99, 8'haa, 8'hbb, 8'hcc, 8'hdd, 8'hee, 8'hff, 8'h00,
                                   8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08,
                                   8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10,
                                   8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16});
  lane_reset("other traffic and malformed frames");
  void'(send(arp));
  void'(send(truncate(tcp_frame(flow(1), TCP_SYN, 0, 0), 44)));
  void'(send(ethernet_frame(16'h0800, ipv4_packet(1, flow(2), icmp_message(8, 16'h77, 40, 2)))));
  settle();
  cfg.other_permit = 1'b0;
  void'(send(arp));
  settle();
  expect_sent("other", '{0, 2});
  check(count_other == 1 && count_malformed == 1 && count_rx_frame == 4,
        $sformatf("other: other %0d malformed %0d rx %0d", count_other, count_malformed, count_rx_frame));
  check(lookups.size() == 1 && lookups[0].header.icmp_type == 8'd8 &&
        lookups[0].key == expected_key(PORT, 1, flow(2), 0, 8, 16'h77), "other: icmp lookup only");
  check(fates() == 4, "other: one fate per frame");
endtask

// the first length - 4 bytes of a frame, then four FCS bytes
function automatic octets_t with_fcs(input octets_t b, input int length);
  octets_t r;
  r = truncate(b, length - 4);
  r.push_back(8'hc7);
  r.push_back(8'h1d);
  r.push_back(8'h5a);
  r.push_back(8'h12);
  return r;
endfunction

// a key byte in the FCS makes the frame malformed, and a key that ends just before it is looked up
task automatic test_key_before_fcs();
  int keyed[$];
  flow_key_t keys[$];
  int flags[$];
  int icmp[$];
  int malformed;
  lane_reset("key bytes against the FCS");
  rx_gap = 2;
  malformed = 0;

  // tcp flags in each of the four FCS bytes, ihl 9
  for (int length = 64; length <= 67; length++) begin
    void'(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(6, flow(length), tcp_segment(flow(length), TCP_SYN, 0, 1),
                                                             9)), length)));
    malformed++;
  end
  void'(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(6, flow(70), tcp_segment(flow(70), TCP_SYN, 0, 2), 10)),
                      68)));
  malformed++;
  void'(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(6, flow(71), tcp_segment(flow(71), TCP_SYN, 0, 3), 8),
                                     '{16'h8100}, '{16'h0042}), 64)));
  malformed++;

  // udp destination port and icmp identifier in the FCS, ihl 11
  for (int length = 64; length <= 65; length++) begin
    void'(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(17, flow(length + 8), udp_datagram(flow(length + 8), 0, 4),
                                                             11)), length)));
    malformed++;
  end
  for (int length = 64; length <= 67; length++) begin
    void'(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(1, flow(length + 16), icmp_message(8, 16'h300 + length, 8, 5),
                                                             11)), length)));
    malformed++;
  end

  // the last key byte just before the FCS
  keyed.push_back(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(6, flow(90), tcp_segment(flow(90), TCP_SYN, 0, 6),
                                                                     9)), 68)));
  keys.push_back(expected_key(PORT, 6, flow(90)));
  flags.push_back(4'b0010);
  icmp.push_back(0);
  keyed.push_back(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(6, flow(91), tcp_segment(flow(91), TCP_SYN, 0, 7),
                                                                     8)), 64)));
  keys.push_back(expected_key(PORT, 6, flow(91)));
  flags.push_back(4'b0010);
  icmp.push_back(0);
  keyed.push_back(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(6, flow(92), tcp_segment(flow(92), TCP_SYN, 0, 8), 7),
                                               '{16'h8100}, '{16'h0043}), 64)));
  keys.push_back(expected_key(PORT, 6, flow(92)));
  flags.push_back(4'b0010);
  icmp.push_back(0);
  keyed.push_back(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(17, flow(93), udp_datagram(flow(93), 0, 9), 11)),
                                66)));
  keys.push_back(expected_key(PORT, 17, flow(93)));
  flags.push_back(0);
  icmp.push_back(0);
  keyed.push_back(send(with_fcs(ethernet_frame(16'h0800, ipv4_packet(1, flow(94), icmp_message(8, 16'h394, 8, 10), 11)),
                                68)));
  keys.push_back(expected_key(PORT, 1, flow(94), 0, 8, 16'h394));
  flags.push_back(0);
  icmp.push_back(8);
  settle();

  check(count_malformed == malformed && count_rx_frame == malformed + keyed.size(),
        $sformatf("key before fcs: %0d malformed of %0d received, expected %0d", count_malformed, count_rx_frame,
                  malformed));
  check(lookups.size() == keyed.size(),
        $sformatf("key before fcs: %0d lookups, expected %0d", lookups.size(), keyed.size()));
  foreach (lookups[i])
    if (i < keys.size())
      check(lookups[i].key == keys[i] && lookups[i].header.tcp_flags == 4'(flags[i]) &&
            lookups[i].header.icmp_type == 8'(icmp[i]),
            $sformatf("key before fcs: lookup %0d key %h flags %b type %0d", i, lookups[i].key,
                      lookups[i].header.tcp_flags, lookups[i].header.icmp_type));
  expect_sent("key before fcs", keyed);
  expect_link_balanced("key before fcs");
  check(fates() == malformed + keyed.size(), "key before fcs: one fate per frame");
endtask

task automatic test_drop_verdicts();
  lane_reset("drop verdicts");
  plan = '{'{V_DROP_DENY, 3}, '{V_DROP_CAP, 30}, '{V_DROP_RST, 3}, '{V_DROP_NOSTATE, 20},
           '{V_DROP_ABANDON, 3}, '{3'd7, 3}, '{V_FWD_HIT, 3}};
  for (int n = 0; n < 7; n++) void'(send(tcp_frame(flow(n), TCP_ACK, 30, n)));
  settle();
  expect_sent("drop verdicts", '{6});
  check(count_deny == 2 && count_cap == 1 && count_reset == 1 && count_nostate == 1 && count_bad == 1,
        "drop verdicts: counts");
  expect_link_balanced("drop verdicts");
endtask

task automatic test_buffer_full();
  lane_reset("store buffer full");
  tx_hold = 1'b1;
  for (int n = 0; n < 7; n++) void'(send(tcp_frame(flow(n), TCP_ACK, 1446, n)));
  repeat (3500) @(posedge clk);
  tx_hold = 1'b0;
  settle();
  expect_sent("buffer full", '{0, 1, 2, 3, 4});
  check(count_buffer == 2, $sformatf("buffer full: %0d buffer drops", count_buffer));
  check(lookups.size() == 6 && ends.size() == 6 && ends[5].side == 1'b0,
        "buffer full: the cut frame ends bad on the link");
  expect_link_balanced("buffer full");
  check(fates() == 7, "buffer full: one fate per frame");

  lane_reset("descriptor ring full");
  tx_hold = 1'b1;
  for (int n = 0; n < 130; n++) void'(send(udp_frame(flow(n), 0, n)));
  repeat (2500) @(posedge clk);
  tx_hold = 1'b0;
  settle();
  check(tx_frames.size() == 128, $sformatf("ring full: %0d sent", tx_frames.size()));
  check(count_buffer == 2, $sformatf("ring full: %0d buffer drops", count_buffer));
  check(lookups.size() == 128, "ring full: no lookup for dropped frames");
  expect_link_balanced("ring full");
endtask

task automatic test_disable();
  logic [EPOCH_W-1:0] old_epoch;
  pending_t stale;
  lane_reset("port disable in mid-frame");
  rx_gap = 2;
  tx_ready_pct = 30;
  link_ready_pct = 50;
  plan = '{'{V_FWD_HIT, 0}, '{V_FWD_HIT, -1}};
  void'(send(tcp_frame(flow(1), TCP_ACK, 1446, 0)));
  void'(send(tcp_frame(flow(2), TCP_ACK, 300, 1)));
  while (tx_current.size() < 200) @(posedge clk);

  // keep the transmitted frame open until the lane has been reset
  tx_hold = 1'b1;
  while (rx_word_cycle.size() == 0 || rx_queue.size() > 40) @(posedge clk);
  old_epoch = lane_epoch;
  cfg.enable = 1'b0;
  rx_flush = 1'b1;
  repeat (2) @(posedge clk);
  rx_queue = {};
  repeat (6) @(posedge clk);
  rx_flush = 1'b0;
  cfg.enable = 1'b1;
  tx_hold = 1'b0;
  repeat (140) @(posedge clk);
  check(lane_epoch == old_epoch + 1'b1, "disable: epoch advanced");
  check(tx_frames.size() == 1 && tx_frames[0].bad, "disable: open transmit frame closed bad");
  check(count_tx_abort == 1, "disable: abort counted");

  begin
    int stale_ids[$];
    foreach (ended[id]) if (id >> TAG_W == int'(old_epoch)) stale_ids.push_back(id);
    foreach (stale_ids[i]) ended.delete(stale_ids[i]);
  end
  plan = '{'{V_FWD_HIT, 60}};
  stale.verdict = '{tag: '0, epoch: old_epoch, code: V_DROP_DENY};
  stale.due = cycle + 40;
  pending.push_back(stale);
  void'(send(udp_frame(flow(3), 60, 2)));
  settle();
  check(tx_frames.size() == 2 && !tx_frames[1].bad && tx_frames[1].bytes == sent[2],
        "disable: frame after re-enable sent");
  check(count_deny == 0, "disable: verdict of the old epoch ignored");
  check(lookups[lookups.size() - 1].header.epoch == lane_epoch, "disable: new lookups carry the new epoch");
  expect_link_balanced("disable");
endtask

// a frame waits at the input through each reset and is taken as soon as the ring is clear
task automatic test_reset_access();
  for (int kind = 0; kind < 2; kind++) begin
    string name;
    name = kind == 0 ? "lane reset" : "core reset";
    lane_reset({"word waiting through a ", name});
    rx_gap = 1;
    tx_ready_pct = 50;
    for (int n = 0; n < 4; n++) void'(send(udp_frame(flow(n), 400, n)));
    while (rx_word_cycle.size() < 150) @(posedge clk);

    // reset in mid-frame, the tail of the frame is dropped at the input
    @(negedge clk);
    if (kind == 0) cfg.enable = 1'b0;
    else rst_n = 1'b0;
    rx_flush = 1'b1;
    repeat (2) @(posedge clk);
    rx_queue = {};
    repeat (4) @(posedge clk);
    rx_flush = 1'b0;
    while (tx_valid || link_valid) @(posedge clk);
    pending = {};
    ended.delete();
    flits = {};
    tx_frames = {};
    tx_current = {};
    tx_first = -1;
    sent = {};
    void'(send(udp_frame(flow(9), 30, 9)));
    repeat (4) @(posedge clk);
    ready_delay = -1;
    clear_counts();
    @(negedge clk);
    if (kind == 0) cfg.enable = 1'b1;
    else rst_n = 1'b1;
    settle();
    check(ready_delay >= 0 && ready_delay <= lane_pkg::RING + 4,
          $sformatf("%s: rx_ready back %0d cycles after the reset", name, ready_delay));
    expect_sent(name, '{0});
    check(fates() == 1 && count_tx_frame == 1, $sformatf("%s: one frame sent after the reset", name));
    expect_link_balanced(name);
  end
endtask

task automatic test_ring_wrap();
  int order[$];
  lane_reset("ring and store buffer wrap");
  rx_gap = 2;
  for (int n = 0; n < 300; n++) begin
    void'(send(udp_frame(flow(n % 40), 60 + (n % 7) * 50, n)));
    order.push_back(n);
  end
  settle();
  expect_sent("ring wrap", order);
  check(count_buffer == 0, $sformatf("ring wrap: %0d buffer drops", count_buffer));
  check(lookups.size() == 300, $sformatf("ring wrap: %0d lookups", lookups.size()));
  expect_link_balanced("ring wrap");
  check(fates() == 300, "ring wrap: one fate per frame");
endtask

task automatic run_tests();
  test_forwarding();
  test_out_of_order();
  test_priority();
  test_cut_through();
  test_limits();
  test_bad_end();
  test_other();
  test_key_before_fcs();
  test_drop_verdicts();
  test_buffer_full();
  test_disable();
  test_reset_access();
  test_receive_counts();
  test_bad_before_start();
  test_wire_latency();
  test_wire_order();
  test_same_hash();
  test_release_wait();
  test_release_wait_order();
  test_release_wait_own_flow();
  test_release_wait_restart();
  test_waiting_hold();
  test_link_stall();
  test_ring_wrap();
endtask
