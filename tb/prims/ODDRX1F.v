`timescale 1ns / 1ps
// simulation model only, synthesis uses the device primitive
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire D0,
  input  wire D1,
  input  wire SCLK,
  input  wire RST,
  output wire Q
);

  reg high_half;
  reg low_half;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high_half <= 1'b0;
      low_half  <= 1'b0;
    end else begin
      high_half <= D0;
      low_half  <= D1;
    end

  assign Q = SCLK ? high_half : low_half;

endmodule
