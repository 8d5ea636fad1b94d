module filter_array
  import ngh_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                clear,
  output logic                ready,

  input  logic                read_valid,
  input  logic [BUCKET_W-1:0] read_bucket,
  output logic                result_valid,
  output logic [4*FP_W-1:0]   result,

  input  logic                write_valid,
  input  logic [BUCKET_W-1:0] write_bucket,
  input  logic [1:0]          write_position,
  input  logic [FP_W-1:0]     write_fp
);

  // clear sequence

  logic                clearing;
  logic [BUCKET_W-1:0] clear_bucket;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      clearing     <= 1'b0;
      ready        <= 1'b0;
      clear_bucket <= '0;
    end else if (clear) begin
      clearing     <= 1'b1;
      ready        <= 1'b0;
      clear_bucket <= '0;
    end else if (clearing) begin
      clear_bucket <= clear_bucket + 1'b1;
      if (&clear_bucket) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  // port B, the clear writes all four positions at once

  logic [3:0]          port_mask;
  logic [BUCKET_W-1:0] port_bucket;
  logic [FP_W-1:0]     port_fp;

  always_comb begin
    if (clearing) begin
      port_mask   = 4'b1111;
      port_bucket = clear_bucket;
      port_fp     = '0;
    end else begin
      port_mask   = write_valid ? 4'b0001 << write_position : 4'b0000;
      port_bucket = write_bucket;
      port_fp     = write_fp;
    end
  end

  // one 16K x 1 block per fingerprint bit and position

  logic [4*FP_W-1:0] array_out;

  for (genvar position = 0; position < 4; position++) begin : g_position
    for (genvar bit_index = 0; bit_index < FP_W; bit_index++) begin : g_bit
      // a read and a write of one bucket in the same cycle are resolved by the forwarding below, so
      // the block's own collision result is a don't-care and no emulation logic is wanted
      (* no_rw_check *) logic block [BUCKETS];

      always_ff @(posedge clk) begin
        if (port_mask[position]) block[port_bucket] <= port_fp[bit_index];
      end

      always_ff @(posedge clk) begin
        array_out[FP_W*position + bit_index] <= block[read_bucket];
      end
    end
  end

  // forwarding of the writes made in the read cycle and the cycle after it

  logic                read_pending;
  logic [BUCKET_W-1:0] read_bucket_q;
  logic [BUCKET_W-1:0] early_bucket;
  logic [3:0]          early_write, early_mask;
  logic [FP_W-1:0]     early_fp;
  logic [3:0]          late_mask;
  logic [4*FP_W-1:0]   merged;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      read_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_pending <= read_valid && ready && !clear;
      result_valid <= read_pending && !clear;
    end
  end

  // the write of the read cycle is registered and compared a cycle later, so that the read address
  // drives only the blocks
  always_ff @(posedge clk) begin
    read_bucket_q <= read_bucket;
    early_bucket  <= port_bucket;
    early_write   <= port_mask;
    early_fp      <= port_fp;
  end

  assign early_mask = early_bucket == read_bucket_q ? early_write : 4'b0000;
  assign late_mask  = port_bucket == read_bucket_q ? port_mask : 4'b0000;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      if (late_mask[position])
        merged[FP_W*position +: FP_W] = port_fp;
      else if (early_mask[position])
        merged[FP_W*position +: FP_W] = early_fp;
      else
        merged[FP_W*position +: FP_W] = array_out[FP_W*position +: FP_W];
    end
  end

  always_ff @(posedge clk) result <= merged;

endmodule
