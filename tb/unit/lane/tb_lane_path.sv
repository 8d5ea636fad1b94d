`timescale 1ns / 1ps

module tb_lane_path;
  import ngh_pkg::*;
  import lane_pkg::*;

  `include "frames.svh"

  localparam int PORT = 2;

  // fixed path of the specification and the generated register default, in core cycles. Below
  // LOWEST_LIMIT a frame whose verdict came early is taken before its age is first compared.
  localparam real FIXED_PATH    = 24.0;
  localparam int  LOWEST_LIMIT  = 9;
  localparam int  DEFAULT_LIMIT = int'(ngh_regs_pkg::LATENCY_LIMIT_DEFAULT);
  localparam real BUDGET_NS     = 2000.0;

  // clocks, with the ppm of each corner and a phase per seed
  realtime rx_half = 4.0ns, core_half = 20.0ns / 3.0, tx_half = 4.0ns;
  realtime rx_phase = 0.0ns, core_phase = 0.0ns, tx_phase = 0.0ns;
  logic rxc = 1'b0, core_clk = 1'b0, tx_clk = 1'b0;

  initial begin
    #1ps;
    #(rx_phase);
    forever #(rx_half) rxc = !rxc;
  end
  initial begin
    #1ps;
    #(core_phase);
    forever #(core_half) core_clk = !core_clk;
  end
  initial begin
    #1ps;
    #(tx_phase);
    forever #(tx_half) tx_clk = !tx_clk;
  end

  // chip path of one port: receive MAC, lane, partner transmit MAC
  logic         core_reset = 1'b1, tx_reset = 1'b1;
  lane_cfg_t    cfg;
  logic [3:0]   rgmii_rxd = '0;
  logic         rgmii_rx_ctl = 1'b0;
  logic         rx_valid, rx_ready, link_up;
  rx_word_t     rx_word;
  logic         tx_valid, tx_ready;
  rx_word_t     tx_word;
  logic         link_valid, link_ready;
  logic [31:0]  link_data;
  logic         verdict_valid = 1'b0;
  verdict_t     verdict = '0;
  logic [EPOCH_W-1:0] lane_epoch;
  lane_events_t events;
  logic [9:0]   tx_level;
  logic         tx_frame, tx_abort, tx_underrun;
  logic [10:0]  tx_bytes;
  logic         rgmii_txc, rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;

  rx_path #(.JOIN_CYCLES(20)) receive (
    .rgmii_rxc(rxc), .rgmii_rxd, .rgmii_rx_ctl,
    .core_clk, .core_reset, .port_enable(cfg.enable),
    .rx_valid, .rx_word, .rx_ready, .link_up
  );

  lane_core #(.PORT(PORT)) core (
    .clk(core_clk), .rst_n(!core_reset), .cfg,
    .rx_valid, .rx_word, .rx_ready,
    .tx_valid, .tx_word, .tx_ready,
    .link_valid, .link_data, .link_ready,
    .verdict_valid, .verdict, .lane_epoch, .events
  );

  tx_path transmit (
    .core_clk, .core_reset, .tx_valid, .tx_word, .tx_ready, .tx_level,
    .tx_frame, .tx_abort, .tx_underrun, .tx_bytes,
    .tx_clk, .tx_reset, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) $display("FAIL [%0t] %s", $realtime, what);
    end
  endtask

  // RGMII source. Each nibble is put on RXD a quarter period ahead of the edge that takes it,
  // as the PHY's delay centres it, and the time of the last FCS nibble is kept.
  typedef struct {
    logic [7:0] data;
    logic       dv;
    int         last;
  } symbol_t;

  symbol_t rx_symbols[$];
  symbol_t rx_current = '{8'h00, 1'b0, -1};
  realtime rx_end[int];

  always @(rxc) begin
    #(rx_half / 2.0);
    if (rxc) begin
      rgmii_rxd    <= rx_current.data[7:4];
      rgmii_rx_ctl <= rx_current.dv;
      if (rx_current.last >= 0) rx_end[rx_current.last] = $realtime;
    end else begin
      rx_current = rx_symbols.size() != 0 ? rx_symbols.pop_front() : '{8'h00, 1'b0, -1};
      rgmii_rxd    <= rx_current.data[3:0];
      rgmii_rx_ctl <= rx_current.dv;
    end
  end

  task automatic rx_send(input octets_t frame, input int number);
    octets_t bytes;
    logic [31:0] crc;
    bytes = frame;
    crc = 32'hffff_ffff;
    foreach (bytes[i]) begin
      crc ^= {24'd0, bytes[i]};
      for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    end
    crc = ~crc;
    for (int k = 0; k < 4; k++) bytes.push_back(crc[8*k +: 8]);
    for (int i = 0; i < 7; i++) rx_symbols.push_back('{8'h55, 1'b1, -1});
    rx_symbols.push_back('{8'hd5, 1'b1, -1});
    foreach (bytes[i]) rx_symbols.push_back('{bytes[i], 1'b1, i == bytes.size() - 1 ? number : -1});
    for (int i = 0; i < 12; i++) rx_symbols.push_back('{8'h00, 1'b0, -1});
  endtask

  // RGMII sink. The first destination nibble leaves on the TXC rising edge of the ninth byte, and
  // the frame number is the low half of the source address.
  int      tx_byte_count = 0;
  int      tx_frames = 0;
  realtime tx_first_nibble = 0.0ns;
  realtime tx_preamble = 0.0ns;
  logic [15:0] tx_number;

  always @(posedge rgmii_txc) begin
    realtime edge_time;
    logic [3:0] low;
    logic en;
    logic [7:0] byte_out;
    edge_time = $realtime;
    #1ns;
    en  = rgmii_tx_ctl;
    low = rgmii_txd;
    @(negedge rgmii_txc);
    #1ns;
    byte_out = {rgmii_txd, low};
    if (en) begin
      if (tx_byte_count == 0) tx_preamble = edge_time;
      if (tx_byte_count == 8) begin
        tx_first_nibble = edge_time;
        check(byte_out == 8'h02, $sformatf("first byte out %h", byte_out));
      end
      if (tx_byte_count == 36) tx_number[15:8] = byte_out;
      if (tx_byte_count == 37) tx_number[7:0] = byte_out;
      tx_byte_count++;
    end else if (tx_byte_count != 0) begin
      tx_frames++;
      tx_byte_count = 0;
    end
  end

  // engine stub, a hit verdict for each lookup a set number of cycles after its end status, or
  // after the lookup itself when the number is negative
  int verdict_delay[$];
  int flits = 0;
  link_header_t head_flit;
  int lookup_delay[int];
  longint core_cycle = 0;

  typedef struct {
    logic [TAG_W-1:0] tag;
    longint           due;
  } answer_t;

  answer_t answers[$];

  assign link_ready = 1'b1;

  always @(posedge core_clk) begin
    core_cycle++;
    verdict_valid <= 1'b0;
    foreach (answers[i])
      if (answers[i].due <= core_cycle) begin
        verdict_valid <= 1'b1;
        verdict       <= '{tag: answers[i].tag, epoch: lane_epoch, code: V_FWD_HIT};
        answers.delete(i);
        break;
      end
    if (link_valid) begin
      if (flits == 0) head_flit = link_data;
      flits++;
      if (head_flit.kind == MSG_LOOKUP && flits == 5) begin
        int delay;
        flits = 0;
        delay = verdict_delay.size() != 0 ? verdict_delay.pop_front() : 0;
        if (delay < 0) answers.push_back('{head_flit.tag, core_cycle - delay});
        else           lookup_delay[int'(head_flit.tag)] = delay;
      end else if (head_flit.kind == MSG_END) begin
        flits = 0;
        if (lookup_delay.exists(int'(head_flit.tag))) begin
          answers.push_back('{head_flit.tag, core_cycle + lookup_delay[int'(head_flit.tag)]});
          lookup_delay.delete(int'(head_flit.tag));
        end
      end
    end
  end

  // path probes, the time of each step of the last frame
  realtime at_rx_fifo, at_lane_take, at_end_stamp, at_take, at_handover, at_tx_fifo;
  bit      handed = 1'b0;
  int      latency_drops = 0;

  always @(posedge rxc)
    if (receive.write_valid && receive.write_word.kind) at_rx_fifo = $realtime;

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready && rx_word.kind) at_lane_take = $realtime;
    if (core.ingress.end_we) at_end_stamp = $realtime;
    if (core.egress.eev_done && core.egress.eev_ok && core.egress.eev_kind == EEV_TAKE) begin
      at_take = $realtime;
      handed = 1'b0;
    end
    if (tx_valid && tx_ready && !handed) begin
      at_handover = $realtime;
      handed = 1'b1;
    end
    latency_drops += int'(events.drop_latency);
  end

  logic tx_fifo_open = 1'b0;

  always @(posedge tx_clk) begin
    if (transmit.read_valid && transmit.read_ready && !tx_fifo_open) at_tx_fifo = $realtime;
    if (transmit.read_valid && transmit.read_ready) tx_fifo_open = !transmit.read_word.kind;
  end

  function automatic flow_t flow(input int n);
    return '{src_addr: 32'h0a00_0000 + 32'(n), dst_addr: 32'hc0a8_0100 + 32'(n * 3),
             src_port: 16'(1024 + n), dst_port: 16'(80 + n)};
  endfunction

  // A burst of 64-byte frames back to back at one limit. Each frame kept must leave within the
  // limit and the fixed path of its last FCS nibble, and every frame is sent or dropped.
  int      frame_number = 0;
  real     worst_excess = -1000.0;
  realtime steps[9];

  function automatic real core_cycles(input real ns);
    return ns / (2.0 * core_half / 1.0ns);
  endfunction

  task automatic burst(input string name, input int limit, input int delays[$], output int kept,
                       output real last_latency, input int bytes = 64, input int first_bytes = 0);
    int first, count, frames_before, drops_before;
    cfg.latency_limit = 16'(limit);
    repeat (4) @(posedge core_clk);
    first         = frame_number;
    count         = delays.size();
    frames_before = tx_frames;
    drops_before  = latency_drops;
    kept          = 0;
    last_latency  = -1.0;
    foreach (delays[i]) begin
      verdict_delay.push_back(delays[i]);
      rx_send(udp_frame(flow(frame_number), (i == 0 && first_bytes != 0 ? first_bytes : bytes) - 46, frame_number),
              frame_number);
      frame_number++;
    end
    for (int cycle = 0; tx_frames - frames_before + latency_drops - drops_before < count; cycle++) begin
      @(posedge core_clk);
      if (tx_frames != frames_before + kept) begin
        real latency, excess;
        int  number;
        number = int'(tx_number);
        check(number >= first && number < first + count && rx_end.exists(number),
              $sformatf("%s: frame %0d sent, not one of this burst", name, number));
        if (rx_end.exists(number)) begin
          realtime ended;
          ended   = rx_end[number];
          latency = (tx_first_nibble - ended) / 1.0ns;
          excess  = core_cycles(latency) - real'(limit > LOWEST_LIMIT ? limit : LOWEST_LIMIT);
          if (excess > worst_excess) worst_excess = excess;
          steps = '{ended, at_rx_fifo, at_lane_take, at_end_stamp, at_take, at_handover, at_tx_fifo, tx_preamble,
                    tx_first_nibble};
          check(excess <= FIXED_PATH,
                $sformatf("%s: frame %0d kept at limit %0d, %0.1f ns (%0.2f cycles) from its last byte in",
                          name, number, limit, latency, core_cycles(latency)));
          check(limit != DEFAULT_LIMIT || latency <= BUDGET_NS,
                $sformatf("%s: frame %0d left %0.1f ns after its last byte at the default limit", name,
                          number, latency));
          last_latency = latency;
        end
        kept++;
      end
      if (cycle == 20000) begin
        check(0, $sformatf("%s: frames neither sent nor dropped at limit %0d", name, limit));
        break;
      end
    end
    repeat (60) @(posedge core_clk);
  endtask

  // Lower the limit one cycle at a time until a lone frame is dropped.
  task automatic lone_sweep(input string name, input int delay, input int top, input int bytes = 64);
    int      kept, lowest;
    real     latency, lowest_latency;
    realtime lowest_steps[9];
    lowest = -1;
    for (int limit = top; limit >= 0; limit--) begin
      burst(name, limit, '{delay}, kept, latency, bytes);
      if (kept == 0) break;
      lowest         = limit;
      lowest_latency = latency;
      lowest_steps   = steps;
    end
    check(lowest >= 0 && lowest < top, $sformatf("%s: lowest limit kept %0d", name, lowest));
    $display("  %s: lowest limit kept %0d, %0.1f ns, %0.2f cycles over it", name, lowest, lowest_latency,
             core_cycles(lowest_latency) - real'(lowest));
    $display("    steps in core cycles: %0.2f receive MAC, %0.2f receive FIFO, %0.2f to the end stamp, %0.2f to the take beyond the limit, %0.2f to the transmit FIFO, %0.2f through it, %0.2f to the preamble, %0.2f preamble",
             core_cycles((lowest_steps[1] - lowest_steps[0]) / 1.0ns),
             core_cycles((lowest_steps[2] - lowest_steps[1]) / 1.0ns),
             core_cycles((lowest_steps[3] - lowest_steps[2]) / 1.0ns),
             core_cycles((lowest_steps[4] - lowest_steps[3]) / 1.0ns) - real'(lowest),
             core_cycles((lowest_steps[5] - lowest_steps[4]) / 1.0ns),
             core_cycles((lowest_steps[6] - lowest_steps[5]) / 1.0ns),
             core_cycles((lowest_steps[7] - lowest_steps[6]) / 1.0ns),
             core_cycles((lowest_steps[8] - lowest_steps[7]) / 1.0ns));
  endtask

  // At the default limit, a later verdict until the frame is dropped.
  task automatic default_sweep(input string name);
    int  kept, delay;
    real latency, worst;
    worst = 0.0;
    for (delay = DEFAULT_LIMIT - 24; delay < DEFAULT_LIMIT + 24; delay++) begin
      burst(name, DEFAULT_LIMIT, '{delay}, kept, latency);
      if (kept == 0) break;
      if (latency > worst) worst = latency;
    end
    check(kept == 0, $sformatf("%s: a verdict %0d cycles after the end was still kept", name, delay));
    $display("  %s: limit %0d, kept up to a verdict %0d cycles after the end, worst %0.1f ns", name,
             DEFAULT_LIMIT, delay - 1, worst);
  endtask

  // Back to back, the later frames also wait for the wire and share the ring with the events of
  // the others.
  task automatic busy_sweep(input string name, input int top);
    int  kept, total;
    real latency;
    int  delays[$];
    total = 0;
    for (int limit = top; limit >= 0; limit -= 2) begin
      delays = {};
      for (int i = 0; i < 8; i++) delays.push_back($urandom_range(40));
      burst(name, limit, delays, kept, latency);
      total += kept;
    end
    $display("  %s: %0d frames kept over the sweep", name, total);
  endtask

  // A 64-byte frame behind a long one that holds the wire, so that it is judged on the wire
  // backlog.
  task automatic wire_sweep(input string name, input int top);
    int  kept, lowest;
    real latency, lowest_latency;
    lowest = -1;
    for (int limit = top; limit >= 0; limit--) begin
      burst(name, limit, '{10, 5}, kept, latency, 64, 300);
      if (kept < 2) break;
      lowest         = limit;
      lowest_latency = latency;
    end
    check(lowest > 0 && lowest < top, $sformatf("%s: lowest limit kept %0d", name, lowest));
    $display("  %s: lowest limit kept %0d, %0.1f ns, %0.2f cycles over it", name, lowest, lowest_latency,
             core_cycles(lowest_latency) - real'(lowest));
  endtask

  initial begin
    int seed;
    int corner;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corner=%d", corner)) corner = 0;
    void'($urandom(seed));

    // corner 1: receive clock 100 ppm fast, core_clk and tx_clk 100 ppm slow; corner 2 the reverse
    if (corner == 1) begin
      rx_half   = 4.0ns / 1.0001;
      core_half = 20.0ns / 3.0 * 1.0001;
      tx_half   = 4.0ns * 1.0001;
    end else if (corner == 2) begin
      rx_half   = 4.0ns * 1.0001;
      core_half = 20.0ns / 3.0 / 1.0001;
      tx_half   = 4.0ns / 1.0001;
    end
    rx_phase   = 1ps * $urandom_range(7999);
    core_phase = 1ps * $urandom_range(13332);
    tx_phase   = 1ps * $urandom_range(7999);
    $display("tb_lane_path seed %0d corner %0d", seed, corner);

    cfg = '0;
    cfg.other_permit  = 1'b1;
    cfg.latency_limit = 16'(DEFAULT_LIMIT);
    cfg.hold_limit    = 20'hfffff;
    repeat (5) @(posedge core_clk);
    core_reset = 1'b0;
    repeat (2) @(posedge tx_clk);
    tx_reset = 1'b0;
    cfg.enable = 1'b1;
    wait (link_up);
    repeat (200) @(posedge core_clk);

    lone_sweep("verdict before the end", -4, 24);
    lone_sweep("65 bytes, verdict before the end", -4, 24, 65);
    for (int late = 0; late <= 7; late++)
      lone_sweep($sformatf("verdict %0d cycles after the end", late), late, 40 + late);
    busy_sweep("back to back", 100);
    wire_sweep("behind a 300-byte frame", 260);
    default_sweep("default limit");

    $display("worst kept frame %0.2f core cycles over its limit, fixed path %0.1f", worst_excess, FIXED_PATH);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "tb_lane_path FAILED");
    $display("tb_lane_path PASSED");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_lane_path timed out");
  end

endmodule
