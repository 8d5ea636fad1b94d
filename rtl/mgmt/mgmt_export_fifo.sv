module mgmt_export_fifo
  import ngh_pkg::*;
#(
  parameter int RECORDS = 204
) (
  input  logic        clk,
  input  logic        rst,

  input  export_t     record,
  input  logic        record_valid,
  output logic        full,
  output logic        lost,

  input  logic        pop,
  output logic        pop_valid,
  output logic [31:0] pop_data,
  output logic [7:0]  records
);

  localparam int ADDR_W = $clog2(RECORDS);
  localparam int RECORD_WORDS = 5;

  // Each record is written whole into one RAM row, so records on consecutive cycles are all taken
  // while there is room. The host reads the row a word at a time.
  logic [ADDR_W-1:0] write_addr;
  logic [ADDR_W-1:0] read_addr;
  logic [2:0]        read_word;

  assign full = records == 8'(RECORDS);
  assign lost = record_valid && full;

  wire put  = record_valid && !full;
  wire take = pop && records != 0;
  wire last = take && read_word == 3'(RECORD_WORDS - 1);

  logic [$bits(export_t)-1:0] ram [2**ADDR_W];
  logic [$bits(export_t)-1:0] ram_q;

  always_ff @(posedge clk) begin
    if (put) ram[write_addr] <= record;
    ram_q <= ram[read_addr];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_addr <= '0;
      read_addr  <= '0;
      read_word  <= '0;
      records    <= '0;
    end else begin
      if (put) write_addr <= write_addr + 1'b1;

      if (take) read_word <= last ? 3'd0 : read_word + 1'b1;
      if (last) read_addr <= read_addr + 1'b1;

      case ({put, last})
        2'b10:   records <= records + 1'b1;
        2'b01:   records <= records - 1'b1;
        default: ;
      endcase
    end
  end

  // The word is picked with a one-hot select and registered a cycle after the RAM read, because
  // the EBR output, the pick and the read multiplexer of the register file do not fit one cycle.
  logic                    pop_seen;
  logic [RECORD_WORDS-1:0] word_select;
  logic [31:0]             picked;
  wire  [159:0]            ram_words = 160'(ram_q);

  always_comb begin
    picked = '0;
    for (int w = 0; w < RECORD_WORDS; w++)
      picked |= ram_words[32*w +: 32] & {32{word_select[w]}};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pop_seen    <= 1'b0;
      pop_valid   <= 1'b0;
      word_select <= '0;
      pop_data    <= '0;
    end else begin
      pop_seen    <= pop;
      pop_valid   <= pop_seen;
      word_select <= take ? RECORD_WORDS'(1) << read_word : '0;
      pop_data    <= picked;
    end
  end

endmodule
