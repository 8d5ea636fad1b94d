module rx_path
  import ngh_pkg::*;
#(
  parameter int LOSS_CYCLES = 750,
  parameter int JOIN_CYCLES = 7500
) (
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       port_enable,
  output logic       rx_valid,
  output rx_word_t   rx_word,
  input  logic       rx_ready,
  output logic       link_up
);

  localparam int DEPTH_LOG2 = 9;

  logic rx_clk;

  assign rx_clk = rgmii_rxc;

  // receive clock domain

  logic                rx_hold;
  /* verilator lint_off SYNCASYNCNET */
  logic                rx_reset;
  /* verilator lint_on SYNCASYNCNET */
  logic                write_valid;
  rx_word_t            write_word;
  logic [DEPTH_LOG2:0] write_level;

  reset_sync rx_reset_sync (.clk(rx_clk), .reset_in(rx_hold), .reset_out(rx_reset));

  rgmii_rx #(.FIFO_DEPTH_LOG2(DEPTH_LOG2)) mac (
    .rx_clk       (rx_clk),
    .rx_reset     (rx_reset),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .fifo_valid   (write_valid),
    .fifo_word    (write_word),
    .fifo_level   (write_level)
  );

  // receive fifo

  logic                read_clear, read_freeze, read_valid, read_ready;
  rx_word_t            read_word;
  logic [DEPTH_LOG2:0] read_level;

  async_fifo #(.WIDTH($bits(rx_word_t)), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .write_clk   (rx_clk),
    .write_reset (rx_reset),
    .write_valid (write_valid),
    .write_data  (write_word),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_ready (),
    /* verilator lint_on PINCONNECTEMPTY */
    .write_level (write_level),
    .read_clk    (core_clk),
    .read_reset  (core_reset || read_clear),
    .read_freeze (read_freeze),
    .read_valid  (read_valid),
    .read_data   (read_word),
    .read_ready  (read_ready),
    .read_level  (read_level)
  );

  // core clock domain

  logic rx_present, rx_reset_seen;

  rxc_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .JOIN_CYCLES(JOIN_CYCLES)) monitor (
    .rx_clk     (rx_clk),
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .rx_present (rx_present)
  );

  // the receive reset is read back in core_clk to close the handshake
  sync_bit #(.RESET_VALUE(1'b1)) rx_reset_back (.clk(core_clk), .reset(core_reset), .d(rx_reset), .q(rx_reset_seen));

  // open frame tracking

  logic        frame_open, abort_valid, delivering;
  logic [10:0] open_bytes;
  rx_word_t    abort_word;

  assign rx_valid   = (read_valid && delivering) || abort_valid;
  assign rx_word    = abort_valid ? abort_word : read_word;
  assign read_ready = rx_ready && delivering && !abort_valid;
  assign abort_word = '{1'b1, 1'b0, 2'd0, {12'd0, RX_ABORT, 5'd0, open_bytes}};

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      frame_open <= 1'b0;
      open_bytes <= '0;
    end else if (read_clear) begin
      frame_open <= 1'b0;
      open_bytes <= '0;
    end else if (rx_valid && rx_ready) begin
      frame_open <= !rx_word.kind;
      open_bytes <= rx_word.kind ? '0 : open_bytes + {9'd0, rx_word.bytes} + 1'b1;
    end
  end

  // stop, empty and restart handshake

  typedef enum logic [2:0] {RUN, STOP, DRAIN, ABORT, DISCARD, CLEAR, WAIT, JOIN} state_t;

  state_t state;
  logic   port_up;

  assign port_up    = port_enable && rx_present;
  assign link_up    = state == RUN;
  assign delivering = state == RUN || state == JOIN || state == DRAIN;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      state       <= DISCARD;
      rx_hold     <= 1'b1;
      read_freeze <= 1'b1;
      read_clear  <= 1'b0;
      abort_valid <= 1'b0;
    end else begin
      read_clear <= 1'b0;

      case (state)
        RUN, JOIN: begin
          // nothing more is read after a disable, so freeze and write side reset may start together
          if (!port_enable) begin
            read_freeze <= 1'b1;
            rx_hold     <= 1'b1;
            state       <= DISCARD;
          end else if (!rx_present) begin
            read_freeze <= 1'b1;
            state       <= STOP;
          end else if (state == JOIN && !rx_reset_seen) begin
            state <= RUN;
          end
        end

        // the write pointer copy was frozen a cycle earlier, so the write side may now be reset
        STOP: begin
          rx_hold <= 1'b1;
          if (port_enable) state <= DRAIN;
          else             state <= DISCARD;
        end

        // clock loss alone, queued words still go to the lane
        DRAIN: begin
          if (!port_enable) begin
            state <= DISCARD;
          end else if (rx_reset_seen && !read_valid && read_level == '0) begin
            if (frame_open) begin
              abort_valid <= 1'b1;
              state       <= ABORT;
            end else begin
              read_clear <= 1'b1;
              state      <= CLEAR;
            end
          end
        end

        ABORT: begin
          if (!port_enable) begin
            abort_valid <= 1'b0;
            state       <= DISCARD;
          end else if (rx_ready) begin
            abort_valid <= 1'b0;
            read_clear  <= 1'b1;
            state       <= CLEAR;
          end
        end

        // the lane is held in reset while the port is disabled, so queued words are dropped without waiting for rx_ready
        DISCARD: begin
          if (rx_reset_seen) begin
            read_clear <= 1'b1;
            state      <= CLEAR;
          end
        end

        CLEAR: begin
          read_freeze <= 1'b0;
          state       <= WAIT;
        end

        WAIT: begin
          if (port_up) begin
            rx_hold <= 1'b0;
            state   <= JOIN;
          end
        end

        default: state <= DISCARD;
      endcase
    end
  end

endmodule
