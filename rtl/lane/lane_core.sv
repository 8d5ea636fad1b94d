module lane_core
  import ngh_pkg::*;
  import lane_pkg::*;
#(
  parameter int PORT        = 0,
  parameter int RELEASE     = 1,
  parameter int FLOW_HASH_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  lane_cfg_t          cfg,

  // receive path of this port
  input  logic               rx_valid,
  input  rx_word_t           rx_word,
  output logic               rx_ready,

  // transmit path of the partner port
  output logic               tx_valid,
  output rx_word_t           tx_word,
  input  logic               tx_ready,

  // flow engine
  output logic               link_valid,
  output logic [31:0]        link_data,
  input  logic               link_ready,
  input  logic               verdict_valid,
  input  verdict_t           verdict,
  output logic [EPOCH_W-1:0] lane_epoch,

  output lane_events_t       events
);

  localparam int MSG_DEPTH = 4;
  localparam int KEY_DEPTH = 2;

  // lane reset follows the port enable
  logic lane_run;
  logic lane_up;
  logic unused_zone;

  assign unused_zone = ^cfg.zone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run   <= 1'b0;
      lane_up    <= 1'b0;
      lane_epoch <= '0;
    end else begin
      lane_run <= cfg.enable;
      lane_up  <= cfg.enable;
      if (lane_up && !cfg.enable) lane_epoch <= lane_epoch + 1'b1;
    end
  end

  // descriptor ring
  logic [TAG_W:0]         head, tail, latency_ptr, hold_ptr;
  logic                   init_busy;
  logic                   alloc;
  logic [PTR_W-1:0]       wr_ptr, tail_start, start_ptr;
  logic                   open_valid, open_ready;
  logic [TAG_W-1:0]       open_idx;
  logic                   stamp_we, end_we, hash_we;
  logic [FLOW_HASH_W-1:0] flow_hash;
  logic                   rev_valid, rev_lookup, rev_accept;
  rev_kind_e              rev_kind;
  logic [TAG_W-1:0]       rev_idx;
  logic                   eev_valid, eev_grant, eev_done, eev_ok;
  eev_kind_e              eev_kind;
  logic [TAG_W-1:0]       eev_idx;
  logic [7:0]             group_est, group_rel;
  logic                   cand_new;
  logic                   start_read;
  logic [TAG_W-1:0]       start_idx;
  logic [TAG_W-4:0]       sweep_group;
  logic [7:0][FLOW_HASH_W-1:0] group_hash;
  logic [FLOW_HASH_W-1:0] check_hash;
  logic                   check_released;
  logic                   release_gone;
  logic [WIRE_W-1:0]      wire_cycles;
  logic                   release_wire;
  fate_events_t           fate_events;

  // verdicts of the current epoch for a live descriptor
  logic             verdict_hit;
  logic [TAG_W-1:0] verdict_tag;
  logic [2:0]       verdict_code;
  logic [TAG_W-1:0] verdict_distance;
  logic             verdict_live;

  assign verdict_distance = verdict.tag - tail[TAG_W-1:0];
  assign verdict_live     = {1'b0, verdict_distance} < head - tail;

  always_ff @(posedge clk or negedge lane_run) begin
    if (!lane_run) begin
      verdict_hit  <= 1'b0;
      verdict_tag  <= '0;
      verdict_code <= '0;
    end else begin
      verdict_hit  <= verdict_valid && verdict.epoch == lane_epoch && verdict_live;
      verdict_tag  <= verdict.tag;
      verdict_code <= verdict.code;
    end
  end

  desc_ring #(.FLOW_HASH_W(FLOW_HASH_W)) ring (
    .clk            (clk),
    .lane_rst_n     (lane_run),
    .latency_limit  (cfg.latency_limit),
    .hold_limit     (cfg.hold_limit),
    .init_busy      (init_busy),
    .head           (head),
    .tail           (tail),
    .alloc          (alloc),
    .alloc_start    (wr_ptr),
    .open_valid     (open_valid),
    .open_idx       (open_idx),
    .open_ready     (open_ready),
    .stamp_we       (stamp_we),
    .end_we         (end_we),
    .hash_we        (hash_we),
    .hash_in        (flow_hash),
    .tail_start     (tail_start),
    .verdict_valid  (verdict_hit),
    .verdict_tag    (verdict_tag),
    .verdict_code   (verdict_code),
    .rev_valid      (rev_valid),
    .rev_kind       (rev_kind),
    .rev_idx        (rev_idx),
    .rev_lookup     (rev_lookup),
    .rev_accept     (rev_accept),
    .eev_valid      (eev_valid),
    .eev_kind       (eev_kind),
    .eev_idx        (eev_idx),
    .eev_grant      (eev_grant),
    .eev_done       (eev_done),
    .eev_ok         (eev_ok),
    .group_est      (group_est),
    .group_rel      (group_rel),
    .cand_new       (cand_new),
    .latency_ptr    (latency_ptr),
    .hold_ptr       (hold_ptr),
    .wire_cycles    (wire_cycles),
    .release_wire   (release_wire),
    .start_read     (start_read),
    .start_idx      (start_idx),
    .start_ptr      (start_ptr),
    .sweep_group    (sweep_group),
    .group_hash     (group_hash),
    .check_hash     (check_hash),
    .check_released (check_released),
    .release_gone   (release_gone),
    .fate_events    (fate_events)
  );

  // receive side
  logic                           buf_we;
  logic [PTR_W-2:0]               buf_addr;
  rx_word_t                       buf_data;
  logic [$clog2(MSG_DEPTH):0]     msg_count;
  logic [$clog2(KEY_DEPTH):0]     key_count;
  logic                           lookup_push, end_push, end_good;
  logic [3:0]                     lookup_flags;
  logic [7:0]                     lookup_icmp;
  flow_key_t                      lookup_key;
  logic                           rx_frame, rx_fcs, rx_err, rx_runt, rx_giant, rx_overrun;
  logic [10:0]                    rx_bytes;

  lane_ingress #(
    .PORT        (PORT),
    .RELEASE     (RELEASE),
    .FLOW_HASH_W (FLOW_HASH_W),
    .MSG_DEPTH   (MSG_DEPTH),
    .KEY_DEPTH   (KEY_DEPTH)
  ) ingress (
    .clk          (clk),
    .lane_rst_n   (lane_run),
    .other_permit (cfg.other_permit),
    .init_busy    (init_busy),
    .rx_valid     (rx_valid),
    .rx_word      (rx_word),
    .rx_ready     (rx_ready),
    .head         (head),
    .tail         (tail),
    .tail_start   (tail_start),
    .alloc        (alloc),
    .open_valid   (open_valid),
    .open_idx     (open_idx),
    .open_ready   (open_ready),
    .stamp_we     (stamp_we),
    .end_we       (end_we),
    .hash_we      (hash_we),
    .hash_out     (flow_hash),
    .buf_we       (buf_we),
    .buf_addr     (buf_addr),
    .buf_data     (buf_data),
    .wr_ptr       (wr_ptr),
    .msg_count    (msg_count),
    .key_count    (key_count),
    .lookup_push  (lookup_push),
    .lookup_flags (lookup_flags),
    .lookup_icmp  (lookup_icmp),
    .lookup_key   (lookup_key),
    .end_push     (end_push),
    .end_good     (end_good),
    .rev_valid    (rev_valid),
    .rev_kind     (rev_kind),
    .rev_idx      (rev_idx),
    .rev_lookup   (rev_lookup),
    .rev_accept   (rev_accept),
    .rx_frame     (rx_frame),
    .rx_bytes     (rx_bytes),
    .rx_fcs       (rx_fcs),
    .rx_err       (rx_err),
    .rx_runt      (rx_runt),
    .rx_giant     (rx_giant),
    .rx_overrun   (rx_overrun)
  );

  // engine link
  link_tx #(.PORT(PORT), .MSG_DEPTH(MSG_DEPTH), .KEY_DEPTH(KEY_DEPTH)) link (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_rst_n   (lane_run),
    .epoch        (lane_epoch),
    .lookup_push  (lookup_push),
    .lookup_tag   (open_idx),
    .lookup_flags (lookup_flags),
    .lookup_icmp  (lookup_icmp),
    .lookup_key   (lookup_key),
    .end_push     (end_push),
    .end_tag      (open_idx),
    .end_good     (end_good),
    .msg_count    (msg_count),
    .key_count    (key_count),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_ready   (link_ready)
  );

  // store buffer
  logic             rd_en;
  logic [PTR_W-2:0] rd_addr;
  rx_word_t         rd_data;

  store_buffer #(.DEPTH(1 << (PTR_W - 1)), .WIDTH($bits(rx_word_t))) buffer (
    .clk     (clk),
    .wr_en   (buf_we),
    .wr_addr (buf_addr),
    .wr_data (buf_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // egress to the partner port
  logic        tx_frame, tx_abort;
  logic [10:0] tx_bytes;

  lane_egress #(.FLOW_HASH_W(FLOW_HASH_W)) egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_rst_n     (lane_run),
    .lane_run       (lane_up),
    .init_busy      (init_busy),
    .head           (head),
    .tail           (tail),
    .latency_ptr    (latency_ptr),
    .hold_ptr       (hold_ptr),
    .open_valid     (open_valid),
    .open_idx       (open_idx),
    .open_ready     (open_ready),
    .group_est      (group_est),
    .group_rel      (group_rel),
    .cand_new       (cand_new),
    .sweep_group    (sweep_group),
    .group_hash     (group_hash),
    .check_hash     (check_hash),
    .check_released (check_released),
    .release_gone   (release_gone),
    .wire_cycles    (wire_cycles),
    .release_wire   (release_wire),
    .start_read     (start_read),
    .start_idx      (start_idx),
    .start_ptr      (start_ptr),
    .eev_valid      (eev_valid),
    .eev_kind       (eev_kind),
    .eev_idx        (eev_idx),
    .eev_grant      (eev_grant),
    .eev_done       (eev_done),
    .eev_ok         (eev_ok),
    .wr_ptr         (wr_ptr),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .tx_valid       (tx_valid),
    .tx_word        (tx_word),
    .tx_ready       (tx_ready),
    .tx_frame       (tx_frame),
    .tx_abort       (tx_abort),
    .tx_bytes       (tx_bytes)
  );

  // event strobes
  always_comb begin
    events              = '0;
    events.rx_frame     = rx_frame;
    events.rx_bytes     = rx_frame ? rx_bytes : 11'd0;
    events.rx_fcs       = rx_fcs;
    events.rx_err       = rx_err;
    events.rx_runt      = rx_runt;
    events.rx_giant     = rx_giant;
    events.rx_overrun   = rx_overrun;
    events.tx_frame     = tx_frame;
    events.tx_bytes     = tx_frame ? tx_bytes : 11'd0;
    events.tx_abort     = tx_abort;
    events.rx_malformed = fate_events.rx_malformed;
    events.drop_deny    = fate_events.drop_deny;
    events.drop_cap     = fate_events.drop_cap;
    events.drop_latency = fate_events.drop_latency;
    events.drop_hold    = fate_events.drop_hold;
    events.drop_buffer  = fate_events.drop_buffer;
    events.drop_reset   = fate_events.drop_reset;
    events.drop_other   = fate_events.drop_other;
    events.drop_nostate = fate_events.drop_nostate;
    events.drop_bad     = fate_events.drop_bad;
  end

endmodule
