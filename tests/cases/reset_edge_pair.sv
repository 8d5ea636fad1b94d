module reset_edge_pair (
  input  logic clk,
  input  logic board_reset,
  input  logic reset_in,
  input  logic clear,
  output logic lost
);

  logic reset_core, seen;

  reset_sync to_core (.clk(clk), .reset_in(reset_in), .reset_out(reset_core));

  // the rising edge of reset_core found from its own registered copy
  always_ff @(posedge clk or posedge board_reset) begin
    if (board_reset) begin
      seen <= 1'b1;
      lost <= 1'b0;
    end else begin
      seen <= reset_core;
      if (reset_core && !seen) lost <= 1'b1;
      else if (clear)          lost <= 1'b0;
    end
  end

endmodule
