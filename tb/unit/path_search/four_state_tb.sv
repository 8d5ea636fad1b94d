`timescale 1ns / 1ps

module four_state_tb;
  import ngh_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   start = 1'b0;
  logic [BUCKET_W-1:0]    start_i1 = 14'h0123;
  logic [BUCKET_W-1:0]    start_i2 = 14'h2a51;
  logic                   rd_req;
  logic [BUCKET_W-1:0]    rd_bucket;
  logic                   rd_grant = 1'b0;
  logic                   rd_valid;
  logic [4*FP_W-1:0]      rd_data;
  logic                   busy, done, found;
  logic [1:0]             depth;
  logic [2:0][SLOT_W-1:0] move_src, move_dst;
  logic [2:0][FP_W-1:0]   move_fp;
  logic [SLOT_W-1:0]      target_slot;
  logic [7:0]             reads;

  path_search dut (.*);

  always #6.667 clk = !clk;

  // every bucket is full except those whose low five bits are zero, which have slot 3 free
  function automatic logic [4*FP_W-1:0] bucket_contents(input logic [BUCKET_W-1:0] bucket);
    logic [4*FP_W-1:0] word;
    for (int p = 0; p < 4; p++) word[FP_W*p +: FP_W] = {bucket[9:0] ^ 10'(p * 97), 2'(p)} | 12'h800;
    if (bucket[4:0] == '0) word[4*FP_W-1 -: FP_W] = '0;
    return word;
  endfunction

  logic [1:0]          pending;
  logic [BUCKET_W-1:0] pending_bucket [2];
  int                  unknown = 0;
  int                  searches = 0;

  // filter port A, granting two cycles in three
  int cycle_count = 0;
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    rd_grant    <= cycle_count % 3 != 0;
  end

  always @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending[0]        <= rd_req && rd_grant;
      pending_bucket[0] <= rd_bucket;
      pending[1]        <= pending[0];
      pending_bucket[1] <= pending_bucket[0];
    end
  end

  assign rd_valid = pending[1];
  assign rd_data  = pending[1] ? bucket_contents(pending_bucket[1]) : '0;

  always @(negedge clk) begin
    if (!rst && ((^{rd_req, busy, done, found, depth, reads}) === 1'bx ||
                 (rd_req && (^rd_bucket) === 1'bx) ||
                 (done && (^{move_src, move_dst, move_fp, target_slot}) === 1'bx))) begin
      unknown++;
      if (unknown <= 5) $display("FAIL four-state: unknown output at %0t", $time);
    end
    if (done) searches++;
  end

  initial begin
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;

    for (int k = 0; k < 20; k++) begin
      @(posedge clk) #1 start = 1'b1;
      @(posedge clk) #1 start = 1'b0;
      wait (done);
      start_i1 = start_i1 + 14'h0389;
      start_i2 = start_i1 ^ 14'h1b6d;
    end

    // a reset in the middle of a search
    @(posedge clk) #1 start = 1'b1;
    @(posedge clk) #1 start = 1'b0;
    repeat (7) @(posedge clk);
    #1 rst = 1'b1;
    @(posedge clk) #1 rst = 1'b0;
    repeat (300) @(posedge clk);

    if (unknown == 0 && searches == 20) $display("PASS four-state, %0d searches", searches);
    else $display("FAIL four-state: %0d unknown, %0d searches", unknown, searches);
    $finish;
  end

endmodule
