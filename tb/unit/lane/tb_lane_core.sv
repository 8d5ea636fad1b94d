`timescale 1ns / 1ps

module tb_lane_core;
  import ngh_pkg::*;

  `include "frames.svh"

  localparam int PORT = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  lane_cfg_t          cfg;
  logic               rx_valid, rx_ready;
  rx_word_t           rx_word;
  logic               tx_valid, tx_ready;
  rx_word_t           tx_word;
  logic               link_valid, link_ready;
  logic [31:0]        link_data;
  logic               verdict_valid;
  verdict_t           verdict;
  logic [EPOCH_W-1:0] lane_epoch;
  lane_events_t       events;

  lane_core #(.PORT(PORT)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg           (cfg),
    .rx_valid      (rx_valid),
    .rx_word       (rx_word),
    .rx_ready      (rx_ready),
    .tx_valid      (tx_valid),
    .tx_word       (tx_word),
    .tx_ready      (tx_ready),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_ready    (link_ready),
    .verdict_valid (verdict_valid),
    .verdict       (verdict),
    .lane_epoch    (lane_epoch),
    .events        (events)
  );

  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL [%0d] %s", cycle, what);
    end
  endtask

  // receive driver
  rx_word_t rx_queue[$];
  int       rx_gap = 0;
  int       rx_gap_left = 0;
  bit       rx_flush = 1'b0;
  longint   rx_word_cycle[$];
  int       words_queued = 0;
  int       stamp_word[$];
  int       rx_stall = 0;
  int       rx_stall_max = 0;

  always @(posedge clk) begin
    bit moved;
    moved = rx_valid && rx_ready;

    // a word offered but not taken waits in the receive FIFO, where the lane cannot age it
    rx_stall = rx_valid && !rx_ready && rst_n && cfg.enable ? rx_stall + 1 : 0;
    if (rx_stall > rx_stall_max) rx_stall_max = rx_stall;

    if (moved) begin
      void'(rx_queue.pop_front());
      rx_word_cycle.push_back(cycle);
      rx_gap_left = rx_gap;
    end else if (rx_gap_left > 0) begin
      rx_gap_left--;
    end
    if (rx_flush) begin
      rx_valid <= 1'b0;
    end else if (!rx_valid || moved) begin
      rx_valid <= rx_queue.size() != 0 && rx_gap_left == 0;
      rx_word  <= rx_queue.size() != 0 ? rx_queue[0] : '0;
    end
  end

  // a frame is the bytes and a status code; returns its number
  octets_t sent[$];

  function automatic int send(input octets_t b, input logic [3:0] code = RX_GOOD);
    int n;
    n = (b.size() + 3) / 4;
    stamp_word.push_back(words_queued + (n >= 16 ? 15 : n));
    words_queued += n + 1;
    for (int w = 0; w < n; w++) begin
      rx_word_t word;
      int valid;
      word = '0;
      valid = 0;
      for (int k = 0; k < 4; k++)
        if (4 * w + k < b.size()) begin
          word.data[8*k +: 8] = b[4*w + k];
          valid++;
        end
      word.bytes = 2'(valid - 1);
      rx_queue.push_back(word);
    end
    rx_queue.push_back('{kind: 1'b1, spare: 1'b0, bytes: 2'd0,
                         data: {12'd0, code, 16'(b.size())}});
    sent.push_back(b);
    return sent.size() - 1;
  endfunction

  // transmit monitor
  typedef struct {
    octets_t bytes;
    bit      bad;
    longint  first_cycle;
    longint  last_cycle;
    real     wire_first;
  } tx_frame_t;

  tx_frame_t tx_frames[$];
  octets_t   tx_current;
  longint    tx_first = -1;
  int        tx_ready_pct = 100;
  bit        tx_hold = 1'b0;
  rx_word_t  tx_last_word;
  bit        tx_was_stalled = 1'b0;

  // The transmit FIFO is deep, so a frame reaches the wire only when the frames ahead of it have
  // left. The wire takes 5 bytes in 3 core cycles, and 20 bytes of preamble and gap per frame.
  real       wire_free = 0.0;
  real       tx_wire_first = 0.0;

  always @(negedge clk) tx_ready <= !tx_hold && ($urandom_range(99) < tx_ready_pct);

  always @(posedge clk) begin
    // a core reset clears the output register
    if (tx_was_stalled && rst_n)
      check(tx_valid && tx_word == tx_last_word, "tx word changed while stalled");
    tx_was_stalled = tx_valid && !tx_ready;
    tx_last_word   = tx_word;
    if (tx_valid && tx_ready) begin
      if (!tx_word.kind) begin
        if (tx_first < 0) begin
          tx_first = cycle;
          tx_wire_first = real'(cycle) > wire_free ? real'(cycle) : wire_free;
          wire_free = tx_wire_first;
        end
        wire_free = (real'(cycle) > wire_free ? real'(cycle) : wire_free) + 0.6 * real'(int'(tx_word.bytes) + 1);
        for (int k = 0; k <= int'(tx_word.bytes); k++) tx_current.push_back(tx_word.data[8*k +: 8]);
      end else begin
        tx_frames.push_back('{bytes: tx_current, bad: tx_word.data[0], first_cycle: tx_first,
                              last_cycle: cycle, wire_first: tx_wire_first});
        wire_free += 12.0;
        check(tx_word.data[31:1] == 0, "tx status word carries stray bits");
        tx_current = {};
        tx_first = -1;
      end
    end
  end

  // link monitor and engine stub
  typedef struct {
    link_header_t header;
    flow_key_t    key;
    int           number;
  } lookup_t;

  typedef struct {
    logic [2:0] code;
    int         delay;
  } plan_t;

  typedef struct {
    verdict_t verdict;
    longint   due;
  } pending_t;

  lookup_t  lookups[$];
  link_header_t ends[$];
  plan_t    plan[$];
  pending_t pending[$];
  int       link_ready_pct = 100;
  logic [31:0] flits[$];
  bit       link_was_stalled = 1'b0;
  logic [31:0] link_last;
  bit       ended[int];

  always @(negedge clk) link_ready <= $urandom_range(99) < link_ready_pct;

  always @(posedge clk) begin
    if (link_was_stalled)
      check(link_valid && link_data == link_last, "link flit changed while stalled");
    link_was_stalled = link_valid && !link_ready;
    link_last = link_data;
    if (link_valid && link_ready) begin
      link_header_t h;
      flits.push_back(link_data);
      h = flits[0];
      if (h.kind == MSG_END && flits.size() == 1) begin
        int id;
        id = {h.epoch, h.tag};
        check(ended.exists(id) && !ended[id], $sformatf("end status for tag %0d without an open lookup",
                                                        h.tag));
        ended[id] = 1'b1;
        ends.push_back(h);
        flits = {};
      end else if (h.kind == MSG_LOOKUP && flits.size() == 5) begin
        lookup_t l;
        pending_t p;
        plan_t step;
        int id;
        l.header = h;
        l.key = {flits[4][21:0], flits[3], flits[2], flits[1]};
        check(flits[4][31:22] == 0, "key flit 4 upper bits not zero");
        l.number = lookups.size();
        id = {h.epoch, h.tag};
        check(!ended.exists(id) || ended[id], $sformatf("second lookup for open tag %0d", h.tag));
        ended[id] = 1'b0;
        lookups.push_back(l);
        step = plan.size() != 0 ? plan.pop_front() : '{code: V_FWD_HIT, delay: 4};
        p.verdict = '{tag: h.tag, epoch: h.epoch, code: step.code};
        p.due = cycle + step.delay;
        if (step.delay >= 0) pending.push_back(p);
        flits = {};
      end else if (h.kind != MSG_LOOKUP && h.kind != MSG_END) begin
        check(0, $sformatf("bad link header kind %0d", h.kind));
        flits = {};
      end
    end
  end

  logic [EPOCH_W-1:0] verdict_epoch_flip = '0;

  always @(negedge clk) begin
    verdict_valid <= 1'b0;
    foreach (pending[i])
      if (pending[i].due <= cycle) begin
        verdict_valid <= 1'b1;
        verdict <= pending[i].verdict;
        verdict.epoch <= pending[i].verdict.epoch ^ verdict_epoch_flip;
        pending.delete(i);
        break;
      end
  end

  // event counters
  int count_rx_frame, count_rx_fcs, count_rx_err, count_rx_runt, count_rx_giant, count_rx_overrun;
  int count_malformed, count_tx_frame, count_tx_abort;
  int count_deny, count_cap, count_latency, count_hold, count_buffer, count_reset, count_other;
  int count_nostate, count_bad;
  longint rx_byte_total, tx_byte_total;
  longint latency_drop_cycle[$];
  bit enable_before = 1'b0;
  int enabled_cycles = 0;
  int ready_delay = -1;

  always @(posedge clk) begin
    count_rx_frame   += int'(events.rx_frame);
    count_rx_fcs     += int'(events.rx_fcs);
    count_rx_err     += int'(events.rx_err);
    count_rx_runt    += int'(events.rx_runt);
    count_rx_giant   += int'(events.rx_giant);
    count_rx_overrun += int'(events.rx_overrun);
    count_malformed  += int'(events.rx_malformed);
    count_tx_frame   += int'(events.tx_frame);
    count_tx_abort   += int'(events.tx_abort);
    count_deny       += int'(events.drop_deny);
    count_cap        += int'(events.drop_cap);
    count_latency    += int'(events.drop_latency);
    count_hold       += int'(events.drop_hold);
    count_buffer     += int'(events.drop_buffer);
    count_reset      += int'(events.drop_reset);
    count_other      += int'(events.drop_other);
    count_nostate    += int'(events.drop_nostate);
    count_bad        += int'(events.drop_bad);
    if (events.drop_latency) latency_drop_cycle.push_back(cycle);
    rx_byte_total    += longint'(events.rx_bytes);
    tx_byte_total    += longint'(events.tx_bytes);
    if (!enable_before || !rst_n) check(!rx_ready, "rx_ready while the lane is in reset");

    // the ring clears its RING descriptors before the first word is taken
    enabled_cycles = rst_n && enable_before ? enabled_cycles + 1 : 0;
    enable_before = cfg.enable;
    if (enabled_cycles < lane_pkg::RING)
      check(!rx_ready, "rx_ready while the lane is in reset or clearing its ring");
    if (rx_ready && ready_delay < 0) ready_delay = enabled_cycles;
  end

  function automatic int fates();
    return count_malformed + count_tx_frame + count_tx_abort + count_deny + count_cap + count_latency +
           count_hold + count_buffer + count_reset + count_other + count_nostate + count_bad;
  endfunction

  task automatic clear_counts();
    {count_rx_frame, count_rx_fcs, count_rx_err, count_rx_runt, count_rx_giant, count_rx_overrun} = '0;
    {count_malformed, count_tx_frame, count_tx_abort} = '0;
    {count_deny, count_cap, count_latency, count_hold, count_buffer, count_reset, count_other} = '0;
    {count_nostate, count_bad} = '0;
    rx_byte_total = 0;
    tx_byte_total = 0;
    latency_drop_cycle = {};
  endtask

  // start every test from a lane reset
  task automatic lane_reset(input string name);
    $display("-- %s", name);
    cfg.enable = 1'b0;
    repeat (3) @(posedge clk);
    rx_queue = {};
    rx_word_cycle = {};
    words_queued = 0;
    stamp_word = {};
    rx_stall_max = 0;
    wire_free = 0.0;
    plan = {};
    pending = {};
    tx_frames = {};
    tx_current = {};
    tx_first = -1;
    lookups = {};
    ends = {};
    sent = {};
    ended.delete();
    flits = {};
    rx_gap = 0;
    tx_hold = 1'b0;
    tx_ready_pct = 100;
    link_ready_pct = 100;
    verdict_epoch_flip = '0;
    cfg.other_permit  = 1'b1;
    cfg.latency_limit = 16'hffff;
    cfg.hold_limit    = 20'hfffff;
    cfg.enable = 1'b1;
    @(posedge clk);
    clear_counts();
    repeat (140) @(posedge clk);
  endtask

  task automatic settle(input int cycles = 3000);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      if (rx_queue.size() != 0 || tx_valid || link_valid || pending.size() != 0) quiet = 0;
      else quiet++;
      if (quiet == 0 && cycle > 5_000_000) break;
    end
  endtask

  task automatic expect_sent(input string name, input int order[$], input int bad[$] = {});
    check(tx_frames.size() == order.size(),
          $sformatf("%s: %0d frames sent, expected %0d", name, tx_frames.size(), order.size()));
    foreach (order[i])
      if (i < tx_frames.size()) begin
        bit want_bad;
        want_bad = 1'b0;
        foreach (bad[j]) if (bad[j] == order[i]) want_bad = 1'b1;
        check(tx_frames[i].bad == want_bad, $sformatf("%s: frame %0d bad flag %0d", name, i, tx_frames[i].bad));
        if (!want_bad)
          check(tx_frames[i].bytes == sent[order[i]],
                $sformatf("%s: frame %0d is not sent frame %0d", name, i, order[i]));
      end
  endtask

  task automatic expect_link_balanced(input string name);
    int open_count;
    open_count = 0;
    foreach (ended[id])
      if (!ended[id]) begin
        open_count++;
        $display("open lookup: epoch %0d tag %0d", id >> TAG_W, id % 128);
      end
    check(open_count == 0, $sformatf("%s: %0d lookups without an end status", name, open_count));
  endtask

  // wire start of a sent frame against its 64th byte (or status word) entering the lane
  task automatic expect_wire_start(input string name, input int numbers[$], input int limit);
    foreach (tx_frames[i]) begin
      int n;
      n = -1;
      foreach (sent[k]) if (sent[k] == tx_frames[i].bytes) n = k;
      if (n >= 0 && n inside {numbers} && stamp_word[n] < rx_word_cycle.size()) begin
        real wait_cycles;
        wait_cycles = tx_frames[i].wire_first - real'(rx_word_cycle[stamp_word[n]]);
        check(wait_cycles <= real'(limit),
              $sformatf("%s: frame %0d reached the wire %0.1f cycles after its 64th byte", name, n, wait_cycles));
      end
    end
  endtask

  function automatic flow_t flow(input int n);
    return '{src_addr: 32'h0a00_0000 + 32'(n), dst_addr: 32'hc0a8_0100 + 32'(n * 3),
             src_port: 16'(1024 + n), dst_port: 16'(80 + n)};
  endfunction

  function automatic int fold(input flow_key_t k);
    logic [KEY_W-1:0] bits;
    int h;
    bits = k;
    h = 0;
    for (int i = 0; i < KEY_W; i++) h ^= int'(bits[i]) << (i % 6);
    return h;
  endfunction

  // tests
  `include "lane_core_tests.svh"

  initial begin
    cfg = '0;
    rx_valid = 1'b0;
    rx_word = '0;
    verdict_valid = 1'b0;
    verdict = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    run_tests();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "tb_lane_core FAILED");
    $display("tb_lane_core PASSED");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "tb_lane_core timed out");
  end

endmodule
