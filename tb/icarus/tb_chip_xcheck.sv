`timescale 1ns / 1fs

module tb_chip_xcheck;

  localparam int PORTS = 8;

  // checks start once every clock has run under the held reset
  localparam realtime SETTLE = 500ns;
  localparam realtime LOCK_AT = 200ns;
  localparam realtime RESET_RELEASE = 1000ns;
  localparam realtime FRAMES_AT = 240us;
  localparam realtime RUN_END = 300us;
  localparam realtime SAMPLE = 1ns;

  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        sram_clk_int = 1'b0;
  logic        pll_a_locked;
  logic        pll_b_locked;
  logic        board_reset_n;
  logic [7:0]  rgmii_rxc = '0;
  logic [7:0]  rgmii_rx_ctl = '0;
  logic [31:0] rgmii_rxd = '0;
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire  [1:0]  phy_mdc;
  wire  [1:0]  phy_mdio;
  wire  [1:0]  phy_reset_n;
  logic [1:0]  phy_int_n = 2'b11;
  wire  [18:0] sram_a;
  wire  [35:0] sram_dq;
  wire  [3:0]  sram_bw_n;
  wire         sram_clk;
  wire         sram_cen_n;
  wire         sram_ce_n;
  wire         sram_adv_ld_n;
  wire         sram_we_n;
  wire         sram_oe_n;
  wire         flash_cs_n;
  wire  [3:0]  flash_d;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  wire         mgmt_int_n;

  // board pull-ups, no PHY management or flash model
  pullup (phy_mdio[0]);
  pullup (phy_mdio[1]);
  for (genvar i = 0; i < 4; i++) begin : flash_pull
    pullup (flash_d[i]);
  end

  ngauruhoe_chip dut (.*);

  // clocks
  always #(500.0ns / 75.0) core_clk = ~core_clk;

  initial begin
    #1.3ns;
    forever #4ns tx_clk = ~tx_clk;
  end

  initial begin
    #0.7ns;
    forever #3.75ns sram_clk_int = ~sram_clk_int;
  end

  // each port its own offset within 100 ppm (-95, -58, -21, 16, 53, 90, -63, -26)
  for (genvar port = 0; port < PORTS; port++) begin : receive_clock
    localparam real PPM = (port * 37) % 190 - 95;

    initial begin
      #(1ns * (port * 0.9 + 0.3));
      forever #(4ns * (1.0 - 1.0e-6 * PPM)) rgmii_rxc[port] = ~rgmii_rxc[port];
    end
  end

  // resets; the lock and reset inputs fall from unknown at 0.1 ns, before any clock edge, because Icarus
  // runs an asynchronous reset only on its edge. Held low from time zero they would leave each reset
  // synchronizer unknown up to its first clock edge, and a register that samples the reset there keeps it.
  initial begin
    #0.1ns;
    pll_a_locked  = 1'b0;
    pll_b_locked  = 1'b0;
    board_reset_n = 1'b0;
    #(LOCK_AT - 0.1ns);
    pll_a_locked = 1'b1;
    pll_b_locked = 1'b1;
    #(RESET_RELEASE - LOCK_AT);
    board_reset_n = 1'b1;
  end

  // rgmii receive drivers, one symbol {dv, byte} per receive clock, data centred between edges
  localparam int SYMBOLS = 4096;
  localparam logic [8:0] IDLE_SYMBOL = 9'h0DD;

  logic [8:0] symbols [PORTS][SYMBOLS];
  int         symbol_write [PORTS];
  int         frames_queued [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : rgmii_source
    int         symbol_read = 0;
    logic [8:0] current = IDLE_SYMBOL;

    always @(negedge rgmii_rxc[port]) begin
      #(1ns);
      if (symbol_read < symbol_write[port]) begin
        current     = symbols[port][symbol_read];
        symbol_read = symbol_read + 1;
      end else begin
        current = IDLE_SYMBOL;
      end
      rgmii_rxd[4*port +: 4] = current[3:0];
      rgmii_rx_ctl[port]     = current[8];
    end

    always @(posedge rgmii_rxc[port]) begin
      #(1ns);
      rgmii_rxd[4*port +: 4] = current[7:4];
      rgmii_rx_ctl[port]     = current[8];
    end
  end

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  task automatic put_symbol(int port, logic valid, logic [7:0] data);
    symbols[port][symbol_write[port]] = {valid, data};
    symbol_write[port] = symbol_write[port] + 1;
  endtask

  // a 64-byte IPv4 UDP frame, with preamble, FCS and the inter-frame gap
  task automatic queue_udp(int port, logic [31:0] source, logic [31:0] destination,
                           logic [15:0] source_port, logic [15:0] destination_port);
    logic [7:0]  frame [60];
    logic [31:0] crc;

    for (int i = 0; i < 60; i++) frame[i] = 8'(i);
    {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} = 48'h02_00_00_00_00_10 + 48'(port ^ 1);
    {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} = 48'h02_00_00_00_00_10 + 48'(port);
    {frame[12], frame[13]} = 16'h0800;
    {frame[14], frame[15], frame[16], frame[17]} = {8'h45, 8'h00, 16'd46};
    {frame[18], frame[19], frame[20], frame[21]} = {16'(frames_queued[port]), 16'h0000};
    {frame[22], frame[23], frame[24], frame[25]} = {8'd64, 8'd17, 16'h0000};
    {frame[26], frame[27], frame[28], frame[29]} = source;
    {frame[30], frame[31], frame[32], frame[33]} = destination;
    {frame[34], frame[35], frame[36], frame[37]} = {source_port, destination_port};
    {frame[38], frame[39], frame[40], frame[41]} = {16'd26, 16'h0000};

    for (int i = 0; i < 7; i++) put_symbol(port, 1'b1, 8'h55);
    put_symbol(port, 1'b1, 8'hD5);
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 60; i++) begin
      put_symbol(port, 1'b1, frame[i]);
      crc = crc_byte(crc, frame[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) put_symbol(port, 1'b1, crc[8*i +: 8]);
    for (int i = 0; i < 12; i++) put_symbol(port, 1'b0, 8'hDD);
    frames_queued[port] = frames_queued[port] + 1;
  endtask

  // two flows opened from the inside port of every pair, the first answered from the outside
  localparam logic [31:0] INSIDE_HOST = 32'h0A000001;
  localparam logic [31:0] OUTSIDE_HOST = 32'hC6120001;
  localparam int PAIRS = PORTS / 2;

  int expected_out [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      symbol_write[port]  = 0;
      frames_queued[port] = 0;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      expected_out[2 * pair]     = 2;
      expected_out[2 * pair + 1] = 5;
    end
    #FRAMES_AT;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int i = 0; i < 3; i++)
        queue_udp(2 * pair, INSIDE_HOST + pair, OUTSIDE_HOST + pair, 16'd1024, 16'd53);
      for (int i = 0; i < 2; i++)
        queue_udp(2 * pair, INSIDE_HOST + pair, OUTSIDE_HOST + pair, 16'd1025, 16'd53);
    end
    #20us;
    for (int pair = 0; pair < PAIRS; pair++)
      for (int i = 0; i < 2; i++)
        queue_udp(2 * pair + 1, OUTSIDE_HOST + pair, INSIDE_HOST + pair, 16'd53, 16'd1024);
  end

  // pipelined NoBL SRAM, read data two enabled edges behind its address, write data likewise, byte
  // writes taken with the address
  localparam realtime BOARD = 4.6ns;
  localparam realtime CLOCK_TO_OUTPUT = 3.0ns;
  localparam realtime OUTPUT_HOLD = 1.3ns;
  localparam realtime CLOCK_TO_LOW_Z = 1.3ns;
  localparam realtime CLOCK_TO_HIGH_Z = 3.0ns;

  logic [35:0] sram_memory [1 << 19];
  logic [35:0] sram_value = '0;
  logic        sram_drive = 1'b0;
  logic        sram_reading = 1'b0;
  logic        load_valid = 1'b0;
  logic [18:0] load_address;
  logic [1:0]  burst;
  logic        stage_valid [2] = '{1'b0, 1'b0};
  logic        stage_write [2];
  logic [18:0] stage_address [2];
  logic [3:0]  stage_bw_n [2];
  int          sram_reads = 0;
  int          sram_writes = 0;

  assign sram_dq = sram_drive ? sram_value : 'z;

  initial for (int i = 0; i < (1 << 19); i++) sram_memory[i] = '0;

  always @(posedge sram_clk) begin
    logic        op_valid, op_write;
    logic [18:0] op_address;
    logic        read_valid, data_valid, data_write;
    logic [18:0] read_address, data_address;
    logic [3:0]  data_bw_n;

    if (sram_cen_n === 1'b0) begin
      op_valid   = 1'b0;
      op_write   = 1'b0;
      op_address = '0;
      if (sram_adv_ld_n === 1'b0) begin
        load_valid   = sram_ce_n === 1'b0;
        load_address = sram_a;
        burst        = '0;
        op_valid     = load_valid;
        op_write     = sram_we_n === 1'b0;
        op_address   = sram_a;
      end else if (load_valid) begin
        burst      = burst + 1'b1;
        op_valid   = 1'b1;
        op_write   = stage_write[0];
        op_address = {load_address[18:2], load_address[1:0] + burst};
      end

      read_valid   = stage_valid[0] && !stage_write[0];
      read_address = stage_address[0];
      data_valid   = stage_valid[1];
      data_write   = stage_write[1];
      data_address = stage_address[1];
      data_bw_n    = stage_bw_n[1];
      stage_valid[1]   = stage_valid[0];
      stage_write[1]   = stage_write[0];
      stage_address[1] = stage_address[0];
      stage_bw_n[1]    = stage_bw_n[0];
      stage_valid[0]   = op_valid;
      stage_write[0]   = op_write;
      stage_address[0] = op_address;
      stage_bw_n[0]    = sram_bw_n;

      if (data_valid && data_write) begin
        sram_writes = sram_writes + 1;
        for (int lane = 0; lane < 4; lane++)
          if (!data_bw_n[lane]) sram_memory[data_address][9*lane +: 9] = sram_dq[9*lane +: 9];
      end

      // the settling window drives unknown data, so a capture outside the valid window shows as X
      if (read_valid) begin
        sram_reads = sram_reads + 1;
        sram_drive <= #(BOARD + (sram_reading ? OUTPUT_HOLD : CLOCK_TO_LOW_Z)) 1'b1;
        sram_value <= #(BOARD + (sram_reading ? OUTPUT_HOLD : CLOCK_TO_LOW_Z)) 'x;
        sram_value <= #(BOARD + CLOCK_TO_OUTPUT) sram_memory[read_address];
        sram_reading = 1'b1;
      end else if (sram_reading) begin
        sram_reading = 1'b0;
        sram_value <= #(BOARD + OUTPUT_HOLD) 'x;
        sram_drive <= #(BOARD + CLOCK_TO_HIGH_Z) 1'b0;
      end
    end
  end

  // unknown control outputs, sampled every nanosecond from the settle time on
  int passed = 0;
  int failed = 0;
  int printed = 0;
  int frames_out [PORTS];
  logic [PORTS-1:0] tx_ctl_last = '0;

  task automatic score(logic good, string text);
    if (good) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (printed < 20) $display("FAIL %s at %0.3f us", text, $realtime / 1000.0);
      printed = printed + 1;
    end
  endtask

  task automatic check(logic known, string name);
    score(known, {"unknown control output ", name});
  endtask

  logic [35:0] dq_tristate;
  logic [1:0]  mdio_tristate;
  logic [3:0]  flash_tristate;

  for (genvar i = 0; i < 36; i++) begin : dq_enable
    assign dq_tristate[i] = dut.sram.phy.g_dq[i].dq_tristate;
  end
  for (genvar i = 0; i < 2; i++) begin : mdio_enable
    assign mdio_tristate[i] = dut.mdio_pad[i].pad.T;
  end
  for (genvar i = 0; i < 4; i++) begin : flash_enable
    assign flash_tristate[i] = dut.flash_pad[i].pad.T;
  end

  initial for (int port = 0; port < PORTS; port++) frames_out[port] = 0;

  initial begin
    #SETTLE;
    forever begin
      for (int port = 0; port < PORTS; port++) begin
        // the nibble is copied out, because Icarus finds an indexed part-select unknown in $isunknown
        logic [3:0] txd;
        txd = rgmii_txd[4*port +: 4];
        check(!$isunknown(rgmii_txc[port]), $sformatf("rgmii_txc[%0d]", port));
        check(!$isunknown(rgmii_tx_ctl[port]), $sformatf("rgmii_tx_ctl[%0d]", port));
        if (rgmii_tx_ctl[port] === 1'b1)
          check(!$isunknown(txd), $sformatf("rgmii_txd[%0d]", port));
        if (rgmii_txc[port] === 1'b1 && rgmii_tx_ctl[port] === 1'b1 && !tx_ctl_last[port])
          frames_out[port] = frames_out[port] + 1;
        if (rgmii_txc[port] === 1'b1) tx_ctl_last[port] = rgmii_tx_ctl[port] === 1'b1;
      end

      check(!$isunknown(sram_clk), "sram_clk");
      check(!$isunknown(sram_cen_n), "sram_cen_n");
      check(!$isunknown(sram_ce_n), "sram_ce_n");
      check(!$isunknown(sram_adv_ld_n), "sram_adv_ld_n");
      check(!$isunknown(sram_we_n), "sram_we_n");
      check(!$isunknown(sram_oe_n), "sram_oe_n");
      check(!$isunknown(sram_bw_n), "sram_bw_n");
      if (sram_ce_n === 1'b0) check(!$isunknown(sram_a), "sram_a");
      check(!$isunknown(dq_tristate), "sram_dq output enable");
      if (dq_tristate === '0) check(!$isunknown(sram_dq), "sram_dq");

      check(!$isunknown(phy_mdc), "phy_mdc");
      check(!$isunknown(phy_reset_n), "phy_reset_n");
      check(!$isunknown(mdio_tristate), "phy_mdio output enable");
      for (int i = 0; i < 2; i++)
        if (mdio_tristate[i] === 1'b0) check(!$isunknown(phy_mdio[i]), $sformatf("phy_mdio[%0d]", i));

      check(!$isunknown(flash_cs_n), "flash_cs_n");
      check(!$isunknown(flash_tristate), "flash_d output enable");
      for (int i = 0; i < 4; i++)
        if (flash_tristate[i] === 1'b0) check(!$isunknown(flash_d[i]), $sformatf("flash_d[%0d]", i));

      check(!$isunknown(dut.spi_miso_oe), "spi_miso output enable");
      if (dut.spi_miso_oe === 1'b1) check(!$isunknown(spi_miso), "spi_miso");
      check(!$isunknown(mgmt_int_n), "mgmt_int_n");

      #SAMPLE;
    end
  end

  initial
    if ($test$plusargs("progress"))
      forever begin
        #10us;
        $display("xcheck: %0.0f us, %0d passed, %0d failed", $realtime / 1000.0, passed, failed);
      end

  // every flow must have passed, or the run did not exercise the datapath
  initial begin
    realtime run_end;
    int      run_us;

    run_end = RUN_END;
    if ($value$plusargs("run_us=%d", run_us)) run_end = 1us * run_us;
    #run_end;
    for (int port = 0; port < PORTS; port++)
      score(frames_out[port] == expected_out[port],
            $sformatf("forwarding, %0d frames out of port %0d, %0d expected", frames_out[port], port,
                      expected_out[port]));
    $display("xcheck: frames out per port %0d %0d %0d %0d %0d %0d %0d %0d, sram reads %0d writes %0d",
             frames_out[0], frames_out[1], frames_out[2], frames_out[3], frames_out[4], frames_out[5],
             frames_out[6], frames_out[7], sram_reads, sram_writes);
    $display("xcheck: %0d passed, %0d failed, sampled every %0.0f ns from %0.1f us to %0.1f us", passed, failed,
             SAMPLE, SETTLE / 1000.0, $realtime / 1000.0);
    if (failed != 0) $fatal(1, "xcheck: %0d checks failed", failed);
    $display("xcheck: pass four-state run");
    $finish;
  end

endmodule
