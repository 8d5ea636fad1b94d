module ngauruhoe_chip
  import ngh_pkg::*;
(
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        sram_clk_int,
  input  logic        pll_a_locked,
  input  logic        pll_b_locked,
  input  logic        board_reset_n,

  // RGMII, port n on bits [n] and [4n+3:4n]
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  // PHY management, index 0 left, 1 right
  output logic [1:0]  phy_mdc,
  inout  wire  [1:0]  phy_mdio,
  output logic [1:0]  phy_reset_n,
  input  logic [1:0]  phy_int_n,

  // SRAM
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_clk,
  output logic        sram_cen_n,
  output logic        sram_ce_n,
  output logic        sram_adv_ld_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,

  // configuration flash and management SPI
  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_d,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  output logic        mgmt_int_n
);

  // resets
  logic core_reset;
  logic sram_reset;

  reset_sync core_reset_sync (
    .clk(core_clk), .reset_in(~pll_a_locked | ~board_reset_n), .reset_out(core_reset)
  );

  reset_sync sram_reset_sync (
    .clk(sram_clk_int), .reset_in(~pll_b_locked | ~pll_a_locked | ~board_reset_n), .reset_out(sram_reset)
  );

  // management
  lane_cfg_t      [PORTS-1:0]              lane_cfg;
  lane_events_t   [PORTS-1:0]              lane_events;
  lane_events_t   [PORTS-1:0]              lane_core_events;
  logic           [PORTS-1:0]              link_up;
  logic           [PORTS-1:0][EPOCH_W-1:0] lane_epoch;
  engine_cfg_t                             engine_cfg;
  engine_events_t                          engine_events;
  logic                                    tick;
  logic           [TIME_W-1:0]             now;
  logic                                    flush;
  export_t                                 export_record;
  logic                                    export_valid;
  logic                                    export_full;
  logic                                    filter_ready;
  logic           [16:0]                   flows_in_use;
  logic                                    sram_reset_active;
  reg_req_t                                classifier_req;
  logic                                    classifier_valid;
  logic                                    classifier_ack;
  logic           [31:0]                   classifier_rdata;
  logic                                    classifier_commit;

  logic       spi_miso_data;
  logic       spi_miso_oe;
  logic [1:0] mdio_o;
  logic [1:0] mdio_oe;
  logic [1:0] mdio_i;
  logic [3:0] flash_d_o;
  logic [3:0] flash_d_oe;
  logic [3:0] flash_d_i;

  mgmt management (
    .clk(core_clk), .rst(core_reset),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(spi_miso_data), .spi_miso_oe, .mgmt_int_n,
    .phy_mdc, .phy_mdio_o(mdio_o), .phy_mdio_oe(mdio_oe), .phy_mdio_i(mdio_i),
    .phy_reset_n, .phy_int_n,
    .flash_cs_n, .flash_d_o, .flash_d_oe, .flash_d1_i(flash_d_i[1]),
    .pll_a_locked, .pll_b_locked,
    .lane_cfg, .lane_events, .link_up, .lane_epoch,
    .engine_cfg, .tick, .now, .flush, .engine_events,
    .export_record, .export_valid, .export_full,
    .filter_ready, .flows_in_use, .sram_reset_active,
    .classifier_req, .classifier_valid, .classifier_ack, .classifier_rdata, .classifier_commit
  );

  assign spi_miso = spi_miso_oe ? spi_miso_data : 1'bz;

  for (genvar side = 0; side < 2; side++) begin : mdio_pad
    BB pad (.I(mdio_o[side]), .T(~mdio_oe[side]), .O(mdio_i[side]), .B(phy_mdio[side]));
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : flash_pad
    BB pad (.I(flash_d_o[bit_index]), .T(~flash_d_oe[bit_index]), .O(flash_d_i[bit_index]),
            .B(flash_d[bit_index]));
  end

  // lanes
  logic     [PORTS-1:0]       rx_valid;
  rx_word_t [PORTS-1:0]       rx_word;
  logic     [PORTS-1:0]       rx_ready;
  logic     [PORTS-1:0]       egress_valid;
  rx_word_t [PORTS-1:0]       egress_word;
  logic     [PORTS-1:0]       egress_ready;
  logic     [PORTS-1:0]       link_valid;
  logic     [PORTS-1:0][31:0] link_data;
  logic     [PORTS-1:0]       link_ready;
  logic     [PORTS-1:0]       verdict_valid;
  verdict_t [PORTS-1:0]       verdict;
  logic     [PORTS-1:0]       tx_frame_sent;
  logic     [PORTS-1:0]       tx_abort;
  logic     [PORTS-1:0]       tx_underrun;
  logic     [PORTS-1:0][9:0]  tx_level;
  logic     [PORTS-1:0][10:0] tx_bytes;

  for (genvar port = 0; port < PORTS; port++) begin : lane
    // every lane releases its own resets, so no reset net crosses the die
    logic lane_core_reset;
    logic lane_tx_reset;

    reset_sync core_reset_sync (
      .clk(core_clk), .reset_in(~pll_a_locked | ~board_reset_n), .reset_out(lane_core_reset)
    );

    reset_sync tx_reset_sync (
      .clk(tx_clk), .reset_in(~pll_a_locked | ~board_reset_n), .reset_out(lane_tx_reset)
    );

    rx_path receive (
      .rgmii_rxc(rgmii_rxc[port]), .rgmii_rxd(rgmii_rxd[4*port +: 4]),
      .rgmii_rx_ctl(rgmii_rx_ctl[port]),
      .core_clk, .core_reset(lane_core_reset), .port_enable(lane_cfg[port].enable),
      .rx_valid(rx_valid[port]), .rx_word(rx_word[port]), .rx_ready(rx_ready[port]),
      .link_up(link_up[port])
    );

    // lane n feeds the transmit path of its partner port n ^ 1
    lane_core #(.PORT(port)) core (
      .clk(core_clk), .rst_n(~lane_core_reset), .cfg(lane_cfg[port]),
      .rx_valid(rx_valid[port]), .rx_word(rx_word[port]), .rx_ready(rx_ready[port]),
      .tx_valid(egress_valid[port]), .tx_word(egress_word[port]), .tx_ready(egress_ready[port]),
      .link_valid(link_valid[port]), .link_data(link_data[port]), .link_ready(link_ready[port]),
      .verdict_valid(verdict_valid[port]), .verdict(verdict[port]),
      .lane_epoch(lane_epoch[port]),
      .events(lane_core_events[port])
    );

    tx_path transmit (
      .core_clk, .core_reset(lane_core_reset),
      .tx_valid(egress_valid[port ^ 1]), .tx_word(egress_word[port ^ 1]),
      .tx_ready(egress_ready[port ^ 1]),
      .tx_level(tx_level[port]), .tx_frame(tx_frame_sent[port]), .tx_abort(tx_abort[port]),
      .tx_underrun(tx_underrun[port]), .tx_bytes(tx_bytes[port]),
      .tx_clk, .tx_reset(lane_tx_reset),
      .rgmii_txc(rgmii_txc[port]), .rgmii_tx_ctl(rgmii_tx_ctl[port]),
      .rgmii_txd(rgmii_txd[4*port +: 4])
    );

    // Transmit counts belong to the port a frame leaves by, which lane n ^ 1 feeds. The events
    // are registered here because the statistics counters sit at the centre of the die and the
    // egress pop behind tx_frame already spends most of a cycle.
    lane_events_t port_events;

    always_ff @(posedge core_clk or posedge lane_core_reset) begin
      if (lane_core_reset) begin
        port_events <= '0;
      end else begin
        port_events             <= lane_core_events[port];
        port_events.tx_frame    <= lane_core_events[port ^ 1].tx_frame;
        port_events.tx_bytes    <= lane_core_events[port ^ 1].tx_bytes;
        port_events.tx_abort    <= lane_core_events[port ^ 1].tx_abort;
        port_events.tx_underrun <= tx_underrun[port];
      end
    end

    assign lane_events[port] = port_events;
  end

  // flow engine and SRAM
  logic           classify_valid;
  classify_req_t  classify_req;
  logic           classify_ready;
  logic           classify_resp_valid;
  classify_resp_t classify_resp;
  logic           sram_cmd_valid;
  sram_cmd_t      sram_cmd;
  logic           sram_cmd_ready;
  logic           sram_resp_valid;
  logic [143:0]   sram_resp;
  logic           sram_resp_ready;
  logic           sram_flush;
  logic           sram_ready;
  logic           sram_lost;

`ifdef PIPELINED_ENGINE
  flow_engine_pipe engine (
`else
  flow_engine engine (
`endif
    .clk(core_clk), .rst(core_reset),
    .link_valid, .link_data, .link_ready, .verdict_valid, .verdict, .lane_epoch,
    .classify_valid, .classify_req, .classify_ready, .classify_resp_valid, .classify_resp,
    .cfg(engine_cfg), .tick, .now, .flush,
    .events(engine_events), .export_valid, .export_data(export_record), .export_full,
    .filter_ready, .flows_in_use, .sram_reset_active,
    .sram_cmd_valid, .sram_cmd, .sram_cmd_ready,
    .sram_resp_valid, .sram_resp, .sram_resp_ready,
    .sram_flush, .sram_ready, .sram_lost
  );

  sram_ctrl sram (
    .core_clk, .core_reset, .flush(sram_flush), .ready(sram_ready), .sram_lost,
    .command_valid(sram_cmd_valid), .command(sram_cmd), .command_ready(sram_cmd_ready),
    .record_valid(sram_resp_valid), .record(sram_resp), .record_ready(sram_resp_ready),
    .sram_clk(sram_clk_int), .sram_reset,
    .pin_clk(sram_clk), .pin_a(sram_a), .pin_dq(sram_dq), .pin_cen_n(sram_cen_n),
    .pin_ce_n(sram_ce_n), .pin_adv_ld_n(sram_adv_ld_n), .pin_we_n(sram_we_n),
    .pin_oe_n(sram_oe_n), .pin_bw_n(sram_bw_n)
  );

  classifier rules (
    .clk(core_clk), .rst(core_reset),
    .req_valid(classify_valid), .req(classify_req), .req_ready(classify_ready),
    .resp_valid(classify_resp_valid), .resp(classify_resp),
    .zone_pair_permit(engine_cfg.zone_pair_permit),
    .reg_valid(classifier_valid), .reg_req(classifier_req), .reg_ack(classifier_ack),
    .reg_rdata(classifier_rdata), .commit(classifier_commit)
  );

endmodule
