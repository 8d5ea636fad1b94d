module path_search
  import ngh_pkg::*;
  import ngh_hash_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    start,
  input  logic [BUCKET_W-1:0]     start_i1,
  input  logic [BUCKET_W-1:0]     start_i2,

  output logic                    rd_req,
  output logic [BUCKET_W-1:0]     rd_bucket,
  input  logic                    rd_grant,
  input  logic                    rd_valid,
  input  logic [4*FP_W-1:0]       rd_data,

  output logic                    busy,
  output logic                    done,
  output logic                    found,
  output logic [1:0]              depth,
  output logic [2:0][SLOT_W-1:0]  move_src,
  output logic [2:0][SLOT_W-1:0]  move_dst,
  output logic [2:0][FP_W-1:0]    move_fp,
  output logic [SLOT_W-1:0]       target_slot,
  output logic [7:0]              reads
);

  localparam int RECORDS       = 42;
  localparam int FIRST_DEPTH_2 = 2;
  localparam int FIRST_DEPTH_3 = 10;
  localparam int FLIGHT        = 4;

  typedef enum logic [1:0] {IDLE, SEARCH, WALK, FINISH} phase_t;

  typedef struct packed {
    logic [BUCKET_W-1:0] bucket;
    logic [4*FP_W-1:0]   fingerprints;
    logic [3:0]          parent_record;
    logic [1:0]          parent_position;
  } bucket_record_t;

  typedef struct packed {
    logic                root;
    logic [5:0]          record;
    logic [1:0]          position;
    logic [BUCKET_W-1:0] bucket;
    logic                parent_root;
    logic [1:0]          parent_position;
    logic                parent_bucket;
  } flight_t;

  phase_t              phase;
  logic [BUCKET_W-1:0] bucket_1, bucket_2;
  logic                found_now;

  // Every full bucket read at depth 0 to 2 is kept as one record, and a search node is a record
  // and a position in it. Records 0 and 1 are the new key's buckets, records 2 to 9 hold the
  // depth-2 nodes and records 10 to 41 the depth-3 nodes.
  (* ram_style = "block" *) bucket_record_t records [RECORDS];
  logic           record_write, record_keep;
  logic [5:0]     record_tail;
  bucket_record_t record_new;
  bucket_record_t record_read;
  bucket_record_t search_record;
  bucket_record_t fresh_record;
  logic           fresh;
  logic [5:0]     fresh_tail;
  logic [5:0]     node_next, read_address;
  logic           advance;

  // The child flags decide the next read, so they are kept in distributed RAM, away from the slow
  // block RAM output, and the current record's flags are copied into a register with the record.
  logic [3:0] record_children [RECORDS];
  logic [3:0] search_children;

  always_ff @(posedge clk) begin
    if (record_keep) records[record_tail] <= record_new;
  end

  // The node pointer walks the queue while the search issues reads, and after a hit it follows
  // the parent pointers back from the node found, so the record store needs one read port only.
  // The walk uses the block RAM output at once, the search a copy of the current record.
  logic [5:0]        node_record;
  logic [1:0]        node_position;
  logic [4*FP_W-1:0] read_fingerprints;
  logic [3:0][FP_W-1:0] read_slots;
  logic [FP_W-1:0]   read_fp;
  logic [3:0][FP_W-1:0] search_slots;
  logic [FP_W-1:0]   search_fp;

  assign read_fingerprints = record_read.fingerprints;
  assign read_slots        = read_fingerprints;
  assign read_fp           = read_slots[node_position];
  assign search_slots      = search_record.fingerprints;
  assign search_fp         = search_slots[node_position];

  // issue

  logic                issue_root;
  logic                issue_exists;
  logic                issue_ready;
  logic                issue_skip;
  logic [BUCKET_W-1:0] issue_bucket;
  flight_t             first_flight;
  flight_t             issue_flight;
  logic                request_load;
  logic                request_open;
  logic                request_accept;
  flight_t             request_flight;

  assign issue_exists   = node_record < record_tail;
  assign issue_ready    = phase == SEARCH && (issue_root || (issue_exists && search_children[node_position]));
  assign issue_skip     = phase == SEARCH && !issue_root && issue_exists && !search_children[node_position];
  assign issue_bucket   = issue_root ? bucket_2 : search_record.bucket ^ hash_g(search_fp);

  always_comb begin
    first_flight        = '0;
    first_flight.root   = 1'b1;
    first_flight.bucket = start_i1;
  end

  always_comb begin
    issue_flight                 = '0;
    issue_flight.root            = issue_root;
    issue_flight.record          = node_record;
    issue_flight.position        = node_position;
    issue_flight.bucket          = issue_bucket;
    issue_flight.parent_root     = search_record.parent_record[0];
    issue_flight.parent_position = search_record.parent_position;
  end

  assign request_accept = rd_req && rd_grant;
  assign request_open   = issue_ready && (!rd_req || rd_grant);
  assign request_load   = request_open && !found_now;

  // reads in flight, popped by rd_valid

  flight_t [FLIGHT-1:0] flight;
  logic [1:0]           flight_write, flight_read;
  logic [2:0]           flight_count;
  /* verilator lint_off UNUSEDSIGNAL */
  flight_t              head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 returned;

  assign head     = flight[flight_read];
  assign returned = rd_valid && flight_count != 0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flight_write <= '0;
      flight_read  <= '0;
      flight_count <= '0;
    end else begin
      if (request_accept) flight_write <= flight_write + 2'd1;
      if (returned) flight_read <= flight_read + 2'd1;
      flight_count <= flight_count + 3'(request_accept) - 3'(returned);
    end
  end

  // A slot is never visited twice on one path, so a depth-2 node whose alternate bucket is its
  // parent's bucket leaves the parent out of its children. A node's alternate bucket is never its
  // own, because g(f) is not zero. The bucket compare is made from the request register, so that
  // the returned bucket only selects the flight.
  flight_t granted;

  always_comb begin
    granted               = request_flight;
    granted.parent_bucket = !request_flight.root && request_flight.record >= 6'(FIRST_DEPTH_2) &&
                            request_flight.bucket == (request_flight.parent_root ? bucket_2 : bucket_1);
  end

  always_ff @(posedge clk) begin
    if (request_accept) flight[flight_write] <= granted;
  end

  // returned bucket

  logic       take;
  logic [3:0] empty;
  logic [1:0] free_position;
  logic [3:0] children;

  assign take = returned && phase == SEARCH;

  always_comb begin
    for (int p = 0; p < 4; p++) empty[p] = rd_data[FP_W*p +: FP_W] == '0;
    free_position = empty[0] ? 2'd0 : empty[1] ? 2'd1 : empty[2] ? 2'd2 : 2'd3;
  end

  assign found_now = take && |empty;

  always_comb begin
    children = 4'b1111;
    if (head.parent_bucket)
      children[head.parent_position] = 1'b0;
  end

  // the RAMs are written on a hit too, at the tail, which the hit never advances, so the hit enters
  // only the tail, the copy and the last choice of the read address
  assign record_keep  = take && (head.root || head.record < 6'(FIRST_DEPTH_3));
  assign record_write = record_keep && !found_now;

  always_ff @(posedge clk) begin
    if (record_keep) record_children[record_tail] <= children;
  end

  always_comb begin
    record_new                 = '0;
    record_new.bucket          = head.bucket;
    record_new.fingerprints    = rd_data;
    record_new.parent_record   = head.record[3:0];
    record_new.parent_position = head.position;
  end

  // The node pointer and position step on request_open, not request_load, so that a bucket with a free
  // slot enters only at the last choice. A step in that cycle is overridden or never used, because the
  // search leaves SEARCH then.
  assign advance = !(request_open && issue_root) && (request_open || issue_skip) && node_position == 2'd3;

  always_comb begin
    node_next = node_record;
    case (phase)
      IDLE: if (start) node_next = '0;
      SEARCH:
        if (found_now && !head.root) node_next = head.record;
        else if (advance)            node_next = node_record + 6'd1;
      WALK: node_next = 6'(record_read.parent_record);
      default: ;
    endcase
  end

  // While the search runs, the RAM reads the record after the current one in every cycle. The
  // pointer steps at most once in four cycles, so the read of the cycle before a step is always of
  // the record it steps to. A record written in the cycle of a step, or in the cycle before, comes
  // from the write registers instead. A read that meets a write is sent to another address, so the
  // RAM never sees a collision.
  logic [5:0] node_plus_1, read_ahead;
  logic       tail_at_node, tail_after_node, fresh_after_node;

  assign node_plus_1      = node_record + 6'd1;
  assign tail_at_node     = record_tail == node_record;
  assign tail_after_node  = record_tail == node_plus_1;
  assign fresh_after_node = fresh && fresh_tail == node_plus_1;
  assign read_ahead       = record_keep && tail_after_node ? node_plus_1 ^ 6'd1 : node_plus_1;

  always_comb begin
    case (phase)
      SEARCH:  read_address = found_now && !head.root ? head.record : read_ahead;
      WALK:    read_address = 6'(record_read.parent_record);
      default: read_address = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    node_record  <= node_next;
    record_read  <= records[read_address];
    fresh        <= record_write;
    fresh_tail   <= record_tail;
    fresh_record <= record_new;

    if (record_write && (advance ? tail_after_node : tail_at_node)) begin
      search_record   <= record_new;
      search_children <= children;
    end else if (advance) begin
      search_record   <= fresh_after_node ? fresh_record : record_read;
      search_children <= record_children[node_plus_1];
    end
  end

  // path walk, one record per move from the free end back to a root

  logic [SLOT_W-1:0] walk_destination;
  logic [1:0]        walk_step;
  logic [SLOT_W-1:0] walk_source;

  assign walk_source = {record_read.bucket, node_position};

  // control

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase            <= IDLE;
      busy             <= 1'b0;
      done             <= 1'b0;
      bucket_1         <= '0;
      bucket_2         <= '0;
      rd_req           <= 1'b0;
      rd_bucket        <= '0;
      request_flight   <= '0;
      issue_root       <= 1'b0;
      node_position    <= '0;
      record_tail      <= '0;
      walk_destination <= '0;
      walk_step        <= '0;
      found            <= 1'b0;
      depth            <= '0;
      move_src         <= '0;
      move_dst         <= '0;
      move_fp          <= '0;
      target_slot      <= '0;
      reads            <= '0;
    end else begin
      done <= 1'b0;

      case (phase)
        IDLE: if (start) begin
          phase          <= SEARCH;
          busy           <= 1'b1;
          bucket_1       <= start_i1;
          bucket_2       <= start_i2;
          rd_req         <= 1'b1;
          rd_bucket      <= start_i1;
          request_flight <= first_flight;
          issue_root     <= 1'b1;
          node_position  <= '0;
          record_tail    <= '0;
          found          <= 1'b0;
          depth          <= '0;
          move_src       <= '0;
          move_dst       <= '0;
          move_fp        <= '0;
          target_slot    <= '0;
          reads          <= '0;
        end

        SEARCH: begin
          if (request_load) begin
            rd_req         <= 1'b1;
            rd_bucket      <= issue_bucket;
            request_flight <= issue_flight;
          end else if (request_accept || found_now) begin
            rd_req <= 1'b0;
          end

          if (request_open && issue_root)
            issue_root <= 1'b0;
          else if (request_open || issue_skip)
            node_position <= node_position + 2'd1;

          if (take) reads <= reads + 8'd1;
          if (record_write) record_tail <= record_tail + 6'd1;

          // a free slot in a root bucket means no move is needed
          if (found_now && head.root) begin
            phase       <= FINISH;
            found       <= 1'b1;
            target_slot <= {head.bucket, free_position};
          end else if (found_now) begin
            phase            <= WALK;
            found            <= 1'b1;
            node_position    <= head.position;
            walk_destination <= {head.bucket, free_position};
            walk_step        <= '0;
          end else if (!issue_root && !issue_exists && !rd_req && flight_count == 0) begin
            phase <= FINISH;
          end
        end

        WALK: begin
          move_src[walk_step] <= walk_source;
          move_dst[walk_step] <= walk_destination;
          move_fp[walk_step]  <= read_fp;
          walk_destination    <= walk_source;
          walk_step           <= walk_step + 2'd1;
          node_position       <= record_read.parent_position;
          if (node_record < 6'(FIRST_DEPTH_2)) begin
            phase       <= FINISH;
            depth       <= walk_step + 2'd1;
            target_slot <= walk_source;
          end
        end

        // reads still in flight are dropped before the next search may start
        FINISH: if (flight_count == 0 || (flight_count == 1 && returned)) begin
          phase <= IDLE;
          busy  <= 1'b0;
          done  <= 1'b1;
        end
      endcase
    end
  end

endmodule
