module age_sweep
  import ngh_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                abort,
  input  logic                tick,

  output logic                rd_req,
  output logic [BUCKET_W-1:0] rd_bucket,
  input  logic                rd_grant,
  input  logic                rd_valid,
  input  logic [4*FP_W-1:0]   rd_data,

  output logic                check_valid,
  output logic [SLOT_W-1:0]   check_slot,
  output logic [FP_W-1:0]     check_fp,
  input  logic                check_take,

  output logic                busy
);

  typedef enum logic [1:0] {IDLE, READ, WAIT, CHECK} phase_t;

  phase_t            phase;
  logic              tick_waiting;
  logic [3:0]        occupied;
  logic [4*FP_W-1:0] image;
  logic [3:0][FP_W-1:0] image_slots;
  logic [1:0]        position;
  logic              last_bucket;

  assign rd_req      = phase == READ;
  assign busy        = phase != IDLE;
  assign last_bucket = &rd_bucket;

  always_comb begin
    position = 2'd0;
    for (int p = 3; p >= 0; p--) if (occupied[p]) position = 2'(p);
  end

  assign check_valid = phase == CHECK && occupied != '0;
  assign check_slot  = {rd_bucket, position};
  assign image_slots = image;
  assign check_fp    = image_slots[position];

  // a tick that comes while a sweep runs starts the next sweep straight after it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase        <= IDLE;
      tick_waiting <= 1'b0;
      rd_bucket    <= '0;
      occupied     <= '0;
    end else if (abort) begin
      phase        <= IDLE;
      tick_waiting <= 1'b0;
      rd_bucket    <= '0;
      occupied     <= '0;
    end else begin
      if (tick && phase != IDLE) tick_waiting <= 1'b1;

      case (phase)
        IDLE: if (tick || tick_waiting) begin
          phase        <= READ;
          tick_waiting <= 1'b0;
          rd_bucket    <= '0;
        end

        READ: if (rd_grant) phase <= WAIT;

        WAIT: if (rd_valid) begin
          phase <= CHECK;
          for (int p = 0; p < 4; p++) occupied[p] <= rd_data[FP_W*p +: FP_W] != '0;
        end

        CHECK: begin
          if (check_take) occupied[position] <= 1'b0;
          if (occupied == '0 || (check_take && occupied == 4'b0001 << position)) begin
            rd_bucket <= rd_bucket + 1'b1;
            if (last_bucket) phase <= IDLE;
            else             phase <= READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == WAIT && rd_valid) image <= rd_data;
  end

endmodule
