`timescale 1ns / 1ps
// simulation model only, for the synthesized netlist, which uses more shapes of the cell than the RTL
module DP16KD #(
  /* verilator lint_off UNUSEDPARAM */
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter integer WID         = 0,
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
  /* verilator lint_on UNUSEDPARAM */
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer LOW_BIT = WIDTH == 1 ? 0 : WIDTH == 2 ? 1 : WIDTH == 4 ? 2 : WIDTH == 9 ? 3 :
                               WIDTH == 18 ? 4 : 5;
  localparam integer DEPTH = 1 << (14 - LOW_BIT);

  localparam [319:0] INIT_ANY =
    INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
    INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
    INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
    INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
    INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
    INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
    INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
    INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F;

  // configuration check
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B ||
        !(WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 || WIDTH == 18 || WIDTH == 36) ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        (RESETMODE != "SYNC" && RESETMODE != "ASYNC") ||
        (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE") ||
        (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") ||
        (CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV") ||
        INIT_ANY != 320'h0) begin
      $fatal(1, "DP16KD %m: configuration not modelled");
    end
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        async_reset = RESETMODE == "ASYNC";

  wire [35:0] output_a;
  wire [35:0] output_b;

  generate
    if (WIDTH == 36) begin : wide
      // written on port A with byte enables on ADA3..0, read on port B, output split over DOA and DOB
      reg [35:0] memory [0:511];
      reg [35:0] latch = 36'd0;
      reg [35:0] out_register = 36'd0;
      wire [35:0] write_data = {data_b, data_a};
      wire        reset_event = RSTB & async_reset;
      integer     b;


      initial for (b = 0; b < 512; b = b + 1) memory[b] = 36'd0;

      always @(posedge clock_a)
        if (CEA && WEA && select_a)
          for (b = 0; b < 4; b = b + 1)
            if (address_a[b]) memory[address_a[13:5]][9*b +: 9] <= write_data[9*b +: 9];

      always @(posedge clock_b or posedge reset_event)
        if (RSTB)                  latch <= 36'd0;
        else if (CEB && select_b)  latch <= memory[address_b[13:5]];

      always @(posedge clock_b or posedge reset_event)
        if (RSTB)                  out_register <= 36'd0;
        else if (OCEB)             out_register <= latch;

      wire [35:0] read_data = REGMODE_B == "OUTREG" ? out_register : latch;
      assign output_a = {18'd0, read_data[17:0]};
      assign output_b = {18'd0, read_data[35:18]};
    end else begin : dual
      // both ports have one width, so the array is kept in words of that width
      reg  [WIDTH-1:0] memory [0:DEPTH-1];
      reg  [WIDTH-1:0] latch_a = {WIDTH{1'b0}};
      reg  [WIDTH-1:0] latch_b = {WIDTH{1'b0}};
      reg  [WIDTH-1:0] out_register_a = {WIDTH{1'b0}};
      reg  [WIDTH-1:0] out_register_b = {WIDTH{1'b0}};
      wire [13-LOW_BIT:0] word_a = address_a[13:LOW_BIT];
      wire [13-LOW_BIT:0] word_b = address_b[13:LOW_BIT];
      wire [WIDTH-1:0] old_a = memory[word_a];
      wire [WIDTH-1:0] old_b = memory[word_b];
      wire [WIDTH-1:0] new_a;
      wire [WIDTH-1:0] new_b;
      wire reset_event_a = RSTA & async_reset;
      wire reset_event_b = RSTB & async_reset;
      integer i;

      initial for (i = 0; i < DEPTH; i = i + 1) memory[i] = {WIDTH{1'b0}};

      // byte enables sit on AD1..0 in the 18-bit width
      if (WIDTH == 18) begin : bytes
        assign new_a = {address_a[1] ? data_a[17:9] : old_a[17:9], address_a[0] ? data_a[8:0] : old_a[8:0]};
        assign new_b = {address_b[1] ? data_b[17:9] : old_b[17:9], address_b[0] ? data_b[8:0] : old_b[8:0]};
      end else begin : words
        assign new_a = data_a[WIDTH-1:0];
        assign new_b = data_b[WIDTH-1:0];
      end

      // port A
      always @(posedge clock_a)
        if (CEA && WEA && select_a) memory[word_a] <= new_a;

      always @(posedge clock_a or posedge reset_event_a)
        if (RSTA)                                      latch_a <= {WIDTH{1'b0}};
        else if (CEA && select_a && !WEA)              latch_a <= old_a;
        else if (CEA && select_a && WRITEMODE_A == "WRITETHROUGH")    latch_a <= new_a;
        else if (CEA && select_a && WRITEMODE_A == "READBEFOREWRITE") latch_a <= old_a;

      always @(posedge clock_a or posedge reset_event_a)
        if (RSTA)       out_register_a <= {WIDTH{1'b0}};
        else if (OCEA)  out_register_a <= latch_a;

      // port B
      always @(posedge clock_b)
        if (CEB && WEB && select_b) memory[word_b] <= new_b;

      always @(posedge clock_b or posedge reset_event_b)
        if (RSTB)                                      latch_b <= {WIDTH{1'b0}};
        else if (CEB && select_b && !WEB)              latch_b <= old_b;
        else if (CEB && select_b && WRITEMODE_B == "WRITETHROUGH")    latch_b <= new_b;
        else if (CEB && select_b && WRITEMODE_B == "READBEFOREWRITE") latch_b <= old_b;

      always @(posedge clock_b or posedge reset_event_b)
        if (RSTB)       out_register_b <= {WIDTH{1'b0}};
        else if (OCEB)  out_register_b <= latch_b;

      assign output_a = {{(36 - WIDTH){1'b0}}, REGMODE_A == "OUTREG" ? out_register_a : latch_a};
      assign output_b = {{(36 - WIDTH){1'b0}}, REGMODE_B == "OUTREG" ? out_register_b : latch_b};
    end
  endgenerate

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = output_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = output_b[17:0];

endmodule
