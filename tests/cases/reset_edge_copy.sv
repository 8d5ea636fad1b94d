module reset_edge_copy (
  input  logic clk,
  input  logic board_reset,
  input  logic reset_in,
  input  logic clear,
  output logic lost,
  output logic [3:0] count
);

  logic reset_core, seen;
  logic [1:0] copy;

  reset_sync to_core (.clk(clk), .reset_in(reset_in), .reset_out(reset_core));

  // the rising edge found from a copy of reset_core synchronized by two flops
  always_ff @(posedge clk or posedge board_reset) begin
    if (board_reset) begin
      seen <= 1'b1;
      copy <= 2'b11;
      lost <= 1'b0;
    end else begin
      copy <= {copy[0], reset_core};
      seen <= copy[1];
      if (copy[1] && !seen) lost <= 1'b1;
      else if (clear)   lost <= 1'b0;
    end
  end

  // cleared while reset_core is asserted, whichever edge saw it first
  always_ff @(posedge clk) begin
    if (reset_core) count <= '0;
    else            count <= count + 1'b1;
  end

endmodule
