`timescale 1ns / 1ps
// I/O cell model for the synthesized netlist. The installed model also tests for a floating T
// (T === 1'bz), which Verilator takes as a tristate input and rejects at the top level.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  generate
    if (DIR == "INPUT") begin : input_only
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_only
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : bidirectional
      assign B = T ? 1'bz : I;
      assign O = B;
    end else begin : unknown
      initial $fatal(1, "TRELLIS_IO %m: direction %s not modelled", DIR);
    end
  endgenerate

endmodule
