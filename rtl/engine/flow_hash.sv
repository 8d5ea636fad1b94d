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

  localparam int TABLES  = (NIBBLES + 1) / 2;
  localparam int ROUND_W = $clog2(HASH_ROUNDS);

  // Each table is indexed by a key byte and holds T[2m][low] ^ T[2m+1][high], so one block RAM read
  // serves two nibbles. The fill writes a low value against the sixteen high values during the
  // sixteen rounds that mix the next low value, so the round count must stay at sixteen.
  if (HASH_ROUNDS != 16) begin : g_rounds_check
    $error("flow_hash: table fill assumes 16 mixer rounds");
  end

  // table fill, high values into the ring, then low values against the ring

  typedef enum logic [1:0] {FILL_HIGH, FILL_LOW, FILL_TAIL} fill_t;

  logic               filling;
  fill_t              stage;
  logic [3:0]         table_index;
  logic [3:0]         value;
  logic [ROUND_W-1:0] round;
  logic               slot_end;
  logic [8:0]         next_entry;
  logic [31:0]        seed_low, seed_high;
  logic [31:0]        mix_a, mix_b;
  logic [31:0]        sum, next_a, next_b;
  logic [HASH_W-1:0]  mixed, low_value;
  logic [15:0][HASH_W-1:0] ring;
  logic               table_write;
  logic [7:0]         write_address;
  logic [HASH_W-1:0]  write_value;

  assign sum      = mix_a + mix_b;
  assign next_b   = {mix_b[18:0], mix_b[31:19]} ^ sum;
  assign next_a   = {sum[15:0], sum[31:16]} + HASH_K[{round, 5'b00000} +: 32];
  assign mixed    = next_a[HASH_W-1:0] ^ next_b[HASH_W-1:0];
  assign slot_end = filling && round == ROUND_W'(HASH_ROUNDS - 1);

  // entry index 16 * nibble + value of the mixing that starts after this slot
  always_comb begin
    next_entry = {table_index, 1'b0, value + 4'd1};
    if (stage == FILL_HIGH && value != 4'd15) next_entry = {table_index, 1'b1, value + 4'd1};
    else if (stage == FILL_HIGH)              next_entry = {table_index, 1'b0, 4'd0};
    else if (stage == FILL_TAIL)              next_entry = {table_index + 4'd1, 1'b1, 4'd0};
  end

  assign table_write   = filling && (stage == FILL_TAIL || (stage == FILL_LOW && value != 4'd0));
  assign write_address = {round, stage == FILL_TAIL ? 4'd15 : value - 4'd1};
  assign write_value   = low_value ^ ring[15];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      filling     <= 1'b0;
      ready       <= 1'b0;
      stage       <= FILL_HIGH;
      table_index <= '0;
      value       <= '0;
      round       <= '0;
    end else if (fill) begin
      filling     <= 1'b1;
      ready       <= 1'b0;
      stage       <= FILL_HIGH;
      table_index <= '0;
      value       <= '0;
      round       <= '0;
    end else if (filling) begin
      round <= round + ROUND_W'(1);
      if (slot_end) begin
        value <= value + 4'd1;
        case (stage)
          FILL_HIGH: if (value == 4'd15) stage <= FILL_LOW;
          FILL_LOW:  if (value == 4'd15) stage <= FILL_TAIL;
          default: begin
            stage       <= FILL_HIGH;
            value       <= '0;
            table_index <= table_index + 4'd1;
            if (table_index == 4'(TABLES - 1)) begin
              filling <= 1'b0;
              ready   <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      seed_low  <= seed[31:0];
      seed_high <= seed[63:32] ^ HASH_C0;
      mix_a     <= seed[31:0] ^ 32'd16;
      mix_b     <= seed[63:32] ^ HASH_C0;
    end else if (slot_end) begin
      mix_a <= seed_low ^ {23'd0, next_entry};
      mix_b <= seed_high;
    end else if (filling) begin
      mix_a <= next_a;
      mix_b <= next_b;
    end

    if (slot_end && stage == FILL_LOW) low_value <= mixed;

    // the ring shifts in each high value and turns once per pass of writes
    if (slot_end && stage == FILL_HIGH) ring <= {ring[14:0], mixed};
    else if (table_write)                ring <= {ring[14:0], ring[15]};
  end

  // tables in block RAM, read by the key bytes

  logic [KEY_W-1:0]  key_bits;
  logic [HASH_W-1:0] table_out [TABLES];

  assign key_bits = in_key;

  for (genvar m = 0; m < TABLES; m++) begin : g_table
    (* ram_style = "block" *) logic [HASH_W-1:0] table_ram [256];
    logic [HASH_W-1:0] read_data;
    logic [7:0]        index;

    if (8 * m + 8 <= KEY_W) begin : g_full
      assign index = key_bits[8*m +: 8];
    end else begin : g_short
      assign index = 8'(key_bits[KEY_W-1:8*m]);
    end

    // reads stop while the tables fill, so that no read meets a write and needs a bypass
    always_ff @(posedge clk) begin
      if (table_write && table_index == 4'(m)) table_ram[write_address] <= write_value;
      if (!filling) read_data <= table_ram[index];
    end

    assign table_out[m] = read_data;
  end

  // hash pipeline

  logic              valid_1, valid_2;
  logic [USER_W-1:0] user_1, user_2;
  logic [HASH_W-1:0] hash_sum, hash_q;
  logic [FP_W-1:0]   fingerprint;

  always_comb begin
    hash_sum = '0;
    for (int m = 0; m < TABLES; m++) hash_sum ^= table_out[m];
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
    user_1   <= in_user;
    hash_q   <= hash_sum;
    user_2   <= user_1;
    out_user <= user_2;
    out_i1   <= hash_q[BUCKET_W-1:0];
    out_f    <= fingerprint;
    out_i2   <= hash_q[BUCKET_W-1:0] ^ hash_g(fingerprint);
  end

endmodule
