`timescale 1ns / 1ps
module sram_ctrl_tb;
  import ngh_pkg::*;

  localparam int SLOTS = 48;

  logic core_clk = 1'b0, sram_clk = 1'b0;
  logic core_reset = 1'b1, sram_reset = 1'b1;
  logic flush = 1'b0;
  logic ready, sram_lost;
  logic command_valid = 1'b0, command_ready;
  sram_cmd_t command;
  logic record_valid, record_ready = 1'b0;
  logic [143:0] record;

  wire  [35:0] pin_dq;
  logic        pin_clk, pin_cen_n, pin_ce_n, pin_adv_ld_n, pin_we_n, pin_oe_n;
  logic [18:0] pin_a;
  logic [3:0]  pin_bw_n;
  logic        checks = 1'b0;

  always #6.667 core_clk = !core_clk;
  initial begin
    #1.3;
    forever #3.75 sram_clk = !sram_clk;
  end

  sram_ctrl dut (.*);

  nobl_sram sram (
    .clk(pin_clk), .a(pin_a), .dq(pin_dq), .cen_n(pin_cen_n), .ce_n(pin_ce_n),
    .adv_ld_n(pin_adv_ld_n), .we_n(pin_we_n), .oe_n(pin_oe_n), .bw_n(pin_bw_n),
    .fpga_drive(!dut.phy.g_dq[0].dq_tristate), .enable_checks(checks));

  // scoreboard, updated in command order
  int errors = 0;
  logic [35:0] shadow [int];
  logic [143:0] expected [$];
  int commands = 0, records = 0, lost_records = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL %t: %s", $realtime, what);
  endtask

  function automatic logic [35:0] shadow_word(input int address);
    return shadow.exists(address) ? shadow[address] : sram.initial_word(19'(address));
  endfunction

  // a command taken in the cycle of a flush is dropped with the fifo contents
  always @(posedge core_clk) begin
    if (command_valid && command_ready && !flush) begin
      logic [143:0] result;
      commands++;
      result = '0;
      for (int w = 0; w < 4; w++) begin
        int address;
        address = {command.slot, 3'(w)};
        if (command.words[w]) begin
          if (command.write) shadow[address] = command.data[36*w +: 36];
          else               result[36*w +: 36] = shadow_word(address);
        end
      end
      if (!command.write) expected.push_back(result);
    end
    if (command_ready && !ready) fail("command accepted while not ready");
    if (command_ready && (dut.sram_reset_core || dut.sram_lost || dut.flush_state != 2'd0))
      fail("command_ready while an sram_clk reset or a flush is under way");
    if (record_valid && record_ready) begin
      records++;
      if (expected.size() == 0) fail("record without a read");
      else begin
        if (record !== expected[0]) begin
          fail("record differs");
          if (errors <= 20) $display("  got %h\n  exp %h", record, expected[0]);
        end
        void'(expected.pop_front());
      end
    end
  end

  always @(posedge sram_clk) begin
    if (dut.store_valid && !dut.record_fifo.write_ready) fail("record fifo overrun");
  end

  // the outputs that the engine samples change only with core_clk, whatever the phase of an sram_clk
  // reset; a flush from this testbench comes at the falling edge and is left out
  realtime core_edge_time = 0.0;

  always @(posedge core_clk) core_edge_time = $realtime;

  always @(ready, command_ready, record_valid, sram_lost) begin
    if (!core_reset && !flush && $realtime != core_edge_time)
      fail($sformatf("ready %0d, command_ready %0d, record_valid %0d, sram_lost %0d changed between core_clk edges",
                     ready, command_ready, record_valid, sram_lost));
  end

  // a flush counts only once the sram side has entered reset after it, since an acknowledge left
  // high by an sram_clk reset must not stand in for a fresh one
  realtime flush_time = -1.0, side_reset_time = -1.0;
  logic    side_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (ready && flush_time > side_reset_time) fail("ready before the flush reached the sram side");
    if (flush || core_reset) flush_time = $realtime;
  end

  // ready falls three core cycles at most after an sram_clk reset, which it sees through two flops
  always @(posedge sram_clk) begin
    if (dut.sram_side_reset && !side_reset_seen) side_reset_time = $realtime;
    side_reset_seen = dut.sram_side_reset;
    if (ready && dut.sram_side_reset && $realtime - side_reset_time > 40.0)
      fail("ready while the sram side is in reset");
  end

  // the command fifo must fill, so that its room flop and the overflow assertion are exercised
  int fifo_level_max = 0, room_low_offers = 0;

  always @(posedge core_clk) begin
    if (!core_reset && int'(dut.command_level) > fifo_level_max) fifo_level_max = int'(dut.command_level);
    if (command_valid && ready && !dut.command_room) room_low_offers++;
  end

  // stimulus in core_clk
  int unsigned seed = 32'h5a11;
  int mode = 0;
  logic alternate = 1'b0;
  int offer_percent = 100, drain_percent = 100;

  function automatic sram_cmd_t random_command();
    sram_cmd_t c;
    c.slot  = 16'($urandom() % SLOTS);
    c.write = ($urandom() % 100) < (mode == 1 || mode == 3 ? 0 : mode == 2 ? 100 : 50);
    c.words = mode >= 3 ? 4'hf : 4'($urandom());
    if (mode == 4) begin
      c.write = alternate;
      alternate = !alternate;
    end
    for (int w = 0; w < 4; w++) c.data[36*w +: 36] = {4'($urandom()), 32'($urandom())};
    return c;
  endfunction

  logic traffic = 1'b0;

  always @(posedge core_clk) begin
    if (command_valid && command_ready) command_valid <= 1'b0;
    if (traffic && (!command_valid || command_ready) && ($urandom() % 100) < offer_percent) begin
      command       <= random_command();
      command_valid <= 1'b1;
    end
    record_ready <= ($urandom() % 100) < drain_percent;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic run(input int count, input int new_mode, input int offer, input int drain);
    mode = new_mode;
    offer_percent = offer;
    drain_percent = drain;
    traffic = 1'b1;
    core_cycles(count);
  endtask

  task automatic settle();
    traffic = 1'b0;
    drain_percent = 100;
    core_cycles(200);
    if (expected.size() != 0) fail("reads still outstanding");
  endtask

  // rewrite every slot after a takeover, since writes in flight may or may not have landed
  task automatic refresh();
    traffic = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      @(negedge core_clk);
      command = '0;
      command.write = 1'b1;
      command.words = 4'hf;
      command.slot  = 16'(slot);
      for (int w = 0; w < 4; w++) command.data[36*w +: 36] = {4'($urandom()), 32'($urandom())};
      command_valid = 1'b1;
      do @(posedge core_clk); while (!command_ready);
      @(negedge core_clk);
      command_valid = 1'b0;
    end
  endtask

  // the engine's side of a takeover: drop what is outstanding, flush, wait for ready
  // a reset or flush may cut a write between its address and its data, so the checks pause
  task automatic takeover();
    traffic = 1'b0;
    checks = 1'b0;
    @(negedge core_clk);
    command_valid = 1'b0;
    lost_records += expected.size();
    expected.delete();
    flush = 1'b1;
    @(negedge core_clk);
    flush = 1'b0;
    wait (ready);
    checks = 1'b1;
  endtask

  // the engine's flush pulse with a command held valid in the same cycle, which must never reach the SRAM
  int flush_cycle_taken = 0;

  task automatic command_at_flush(input logic write, input int slot);
    traffic = 1'b0;
    checks = 1'b0;
    @(negedge core_clk);
    command = '0;
    command.write = write;
    command.words = 4'hf;
    command.slot  = 16'(slot);
    for (int w = 0; w < 4; w++) command.data[36*w +: 36] = {4'($urandom()), 32'($urandom())};
    command_valid = 1'b1;
    flush = 1'b1;
    @(posedge core_clk);
    if (command_ready) flush_cycle_taken++;
    @(negedge core_clk);
    command_valid = 1'b0;
    flush = 1'b0;
    wait (ready);
    checks = 1'b1;
  endtask

  task automatic read_slot(input int slot);
    @(negedge core_clk);
    command = '0;
    command.words = 4'hf;
    command.slot  = 16'(slot);
    command_valid = 1'b1;
    do @(posedge core_clk); while (!command_ready);
    @(negedge core_clk);
    command_valid = 1'b0;
  endtask

  // a write in the first ready cycle and a read of it in the next; other slots may hold words cut by the reset
  task automatic first_access();
    wait (ready);
    @(negedge core_clk);
    command = '0;
    command.write = 1'b1;
    command.slot = 16'd3;
    command.words = 4'b1010;
    for (int w = 0; w < 4; w++) command.data[36*w +: 36] = {4'($urandom()), 32'($urandom())};
    command_valid = 1'b1;
    @(posedge core_clk);
    if (!command_ready) fail("first command after reset not taken");
    @(negedge core_clk);
    command.write = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    command_valid = 1'b0;
  endtask

  // No command is outstanding while quiet is set, so every issue is of a command the engine never
  // sent. The issue is watched rather than the pins, because the sram side reset can catch such an
  // access before it leaves the I/O registers at one clock phase and miss it at another.
  logic quiet = 1'b0;
  int   quiet_issues = 0;

  always @(posedge sram_clk) begin
    if (quiet && dut.issue) begin
      quiet_issues++;
      fail($sformatf("issue of slot %0d word %0d during a flush with no command outstanding",
                     dut.head_entry.slot, dut.word));
    end
  end

  int bus_cycles = 0, busy_cycles = 0;
  logic measure = 1'b0;
  always @(posedge sram_clk) if (measure) begin
    bus_cycles++;
    if (!pin_ce_n) busy_cycles++;
  end

  initial begin
    void'($urandom(seed));
    command = '0;
    #40 sram_reset = 1'b0;
    #30 core_reset = 1'b0;
    wait (ready);
    checks = 1'b1;
    refresh();
    first_access();
    settle();

    // random mixes, with back pressure that fills both fifos
    run(20000, 0, 100, 100);
    run(20000, 0, 60, 30);
    run(5000, 0, 100, 0);
    run(20000, 0, 100, 100);
    settle();

    // throughput of full-record reads
    run(200, 1, 100, 100);
    measure = 1'b1;
    run(4000, 3, 100, 100);
    mode = 1;
    measure = 1'b0;
    settle();
    $display("full-record reads: %0d of %0d SRAM cycles busy", busy_cycles, bus_cycles);
    if (busy_cycles * 100 < bus_cycles * 95) fail("read throughput");

    // alternating full writes and reads, one idle cycle at each turnaround
    busy_cycles = 0;
    bus_cycles = 0;
    run(200, 4, 100, 100);
    measure = 1'b1;
    run(4000, 4, 100, 100);
    measure = 1'b0;
    settle();
    $display("alternating full records: %0d of %0d SRAM cycles busy", busy_cycles, bus_cycles);
    if (busy_cycles * 100 < bus_cycles * 79) fail("turnaround throughput");

    // long runs in one direction
    run(3000, 2, 100, 100);
    run(3000, 1, 100, 100);
    settle();

    // sram_clk reset in mid-traffic, asserted and released at a different phase each round so that
    // the core_clk copy samples it at every alignment and the flush meets the acknowledge of the reset
    // at every alignment
    for (int round = 0; round < 12; round++) begin
      run(round == 0 ? 3000 : 400, 0, 100, 80);
      #(0.3 + 1.1 * round);
      sram_reset = 1'b1;
      checks = 1'b0;
      core_cycles(5);
      if (!sram_lost) fail("sram reset not reported");
      core_cycles(20);
      #(1.1 * round);
      sram_reset = 1'b0;
      takeover();
      if (sram_lost) fail("sram_lost still set after the flush");
      first_access();
      refresh();
    end
    run(10000, 0, 100, 80);
    settle();

    // engine flush alone in mid-traffic
    run(3000, 0, 100, 50);
    takeover();
    first_access();
    refresh();
    run(5000, 0, 100, 80);
    settle();

    // flush with the command fifo drained, at several fifo pointers
    for (int round = 0; round < 8; round++) begin
      run(20 + 3 * round, 0, 100, 100);
      settle();
      quiet = 1'b1;
      takeover();
      core_cycles(10);
      quiet = 1'b0;
      first_access();
      settle();
    end
    $display("flush with the fifo drained: %0d issues", quiet_issues);

    // a write and a read handed over in the cycle of the flush pulse, with the fifo drained
    for (int round = 0; round < 8; round++) begin
      run(20 + 3 * round, 0, 100, 100);
      settle();
      quiet = 1'b1;
      command_at_flush(round % 2 == 0, 7 + round);
      core_cycles(10);
      quiet = 1'b0;
      read_slot(7 + round);
      settle();
    end
    $display("commands at the flush pulse: %0d of 8 taken, %0d issues", flush_cycle_taken, quiet_issues);

    // core reset in mid-traffic
    run(3000, 0, 100, 50);
    checks = 1'b0;
    core_reset = 1'b1;
    traffic = 1'b0;
    @(negedge core_clk);
    command_valid = 1'b0;
    lost_records += expected.size();
    expected.delete();
    core_cycles(3);
    core_reset = 1'b0;
    wait (ready);
    checks = 1'b1;
    first_access();
    refresh();
    run(5000, 0, 100, 80);
    settle();

    $display("command fifo: level at most %0d, %0d offers held back by the room flop", fifo_level_max, room_low_offers);
    if (fifo_level_max < 15 || room_low_offers == 0) fail("command fifo never filled");

    $display("sram_ctrl: %0d commands, %0d records, %0d dropped by resets, %0d SRAM reads, %0d SRAM writes, %0d sram errors, %0d errors",
             commands, records, lost_records, sram.reads, sram.writes, sram.errors, errors);
    if (errors == 0 && sram.errors == 0 && records > 10000) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
