module flow_hash
  import ngh_pkg::*;
  import ngh_hash_pkg::*;
#(
  parameter int USER_W = 1
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [63:0]         seed,
  input  logic                fill,
  output logic                ready,

  input  logic                in_valid,
  input  flow_key_t           in_key,
  input  logic [USER_W-1:0]   in_user,

  output logic                out_valid,
  output logic [USER_W-1:0]   out_user,
  output logic [BUCKET_W-1:0] out_i1,
  output logic [BUCKET_W-1:0] out_i2,
  output logic [FP_W-1:0]     out_f
);

  localparam int ENTRIES = 16 * NIBBLES;
  localparam int ROUND_W = $clog2(HASH_ROUNDS);

  // table fill, one mixer round per cycle

  logic        filling;
  logic [8:0]  entry;
  logic [ROUND_W-1:0] round;
  logic [31:0] seed_low, seed_high;
  logic [31:0] mix_a, mix_b;
  logic [31:0] sum, next_a, next_b;
  logic        table_write;
  logic [HASH_W-1:0] table_value;

  assign sum         = mix_a + mix_b;
  assign next_b      = {mix_b[18:0], mix_b[31:19]} ^ sum;
  assign next_a      = {sum[15:0], sum[31:16]} + HASH_K[{round, 5'b00000} +: 32];
  assign table_write = filling && round == ROUND_W'(HASH_ROUNDS - 1);
  assign table_value = next_a[HASH_W-1:0] ^ next_b[HASH_W-1:0];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      filling <= 1'b0;
      ready   <= 1'b0;
      entry   <= '0;
      round   <= '0;
    end else if (fill) begin
      filling <= 1'b1;
      ready   <= 1'b0;
      entry   <= '0;
      round   <= '0;
    end else if (filling) begin
      round <= round + ROUND_W'(1);
      if (table_write) begin
        round <= '0;
        entry <= entry + 9'd1;
        if (entry == 9'(ENTRIES - 1)) begin
          filling <= 1'b0;
          ready   <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      seed_low  <= seed[31:0];
      seed_high <= seed[63:32] ^ HASH_C0;
      mix_a     <= seed[31:0];
      mix_b     <= seed[63:32] ^ HASH_C0;
    end else if (table_write) begin
      mix_a <= seed_low ^ {23'd0, entry + 9'd1};
      mix_b <= seed_high;
    end else if (filling) begin
      mix_a <= next_a;
      mix_b <= next_b;
    end
  end

  // tables in distributed RAM, read by the key nibbles

  logic [KEY_W-1:0]  key_q;
  logic [HASH_W-1:0] table_out [NIBBLES];

  for (genvar n = 0; n < NIBBLES; n++) begin : g_table
    logic [HASH_W-1:0] table_ram [16];
    logic [3:0]        nibble;

    if (4 * n + 4 <= KEY_W) begin : g_full
      assign nibble = key_q[4*n +: 4];
    end else begin : g_short
      assign nibble = 4'(key_q[KEY_W-1:4*n]);
    end

    always_ff @(posedge clk) begin
      if (table_write && entry[8:4] == 5'(n)) table_ram[entry[3:0]] <= table_value;
    end

    assign table_out[n] = table_ram[nibble];
  end

  // hash pipeline

  logic              valid_1, valid_2;
  logic [USER_W-1:0] user_1, user_2;
  logic [HASH_W-1:0] hash_sum, hash_q;
  logic [FP_W-1:0]   fingerprint;

  always_comb begin
    hash_sum = '0;
    for (int n = 0; n < NIBBLES; n++) hash_sum ^= table_out[n];
  end

  assign fingerprint = hash_q[HASH_W-1:BUCKET_W] == '0 ? FP_W'(1) : hash_q[HASH_W-1:BUCKET_W];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid && ready && !fill;
      valid_2   <= valid_1 && !fill;
      out_valid <= valid_2 && !fill;
    end
  end

  always_ff @(posedge clk) begin
    key_q    <= in_key;
    user_1   <= in_user;
    hash_q   <= hash_sum;
    user_2   <= user_1;
    out_user <= user_2;
    out_i1   <= hash_q[BUCKET_W-1:0];
    out_f    <= fingerprint;
    out_i2   <= hash_q[BUCKET_W-1:0] ^ hash_g(fingerprint);
  end

endmodule
