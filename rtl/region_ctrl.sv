// Ring of four regions with open, retire and rollback.
module region_ctrl
  import stb_pkg::*;
#(
  parameter int SLOTS = 128
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             rg_open_valid,
  output logic             rg_open_ready,
  input  logic [7:0]       rg_open_seq,
  input  logic             rg_retire_valid,
  output logic             rg_retire_ready,
  input  logic [7:0]       rg_retire_end,
  input  logic             rg_rollback_valid,
  output logic             rg_rollback_ready,
  input  logic [1:0]       rg_rollback_region,

  input  logic [SLOTS-1:0] slot_complete,
  input  logic [7:0]       head_seq,
  input  logic [3:0]       load0_recent,
  input  logic [3:0]       load1_recent,
  input  logic [3:0]       store_recent,
  input  logic             inversion_valid,
  input  logic [1:0]       inversion_region,

  output logic [3:0]       kill_regions,
  output logic [3:0]       release_regions,
  output logic [SLOTS-1:0] clear_mask,
  output logic [7:0]       retire_limit,
  output logic [1:0]       oldest_region,
  output logic [2:0]       open_count
);


  logic [1:0] oldest;
  logic [2:0] count;
  logic [7:0] first_seq [4];
  logic       retire_ready;
  logic [7:0] limit;

  assign oldest_region = oldest;
  assign open_count = count;
  assign retire_limit = limit;

  // HANDSHAKES
  logic retire_take;
  logic rollback_take;
  logic open_take;

  assign rg_open_ready = !rst && !count[2];
  assign rg_retire_ready = retire_ready && !rst;
  assign rg_rollback_ready = !rst;

  assign retire_take = rg_retire_valid && rg_retire_ready;
  assign rollback_take = rg_rollback_valid && rg_rollback_ready;
  assign open_take = rg_open_valid && rg_open_ready;

  // RING POSITIONS
  logic [1:0] position [4];
  logic [3:0] open_regions;
  logic [3:0] kill_table [4];

  always_comb begin
    for (int id = 0; id < 4; id++) begin
      position[id] = 2'(id) - oldest;
      open_regions[id] = {1'b0, position[id]} < count;
    end
    for (int named = 0; named < 4; named++) begin
      for (int id = 0; id < 4; id++) begin
        kill_table[named][id] = open_regions[id] && position[id] >= position[named];
      end
    end
  end

  // ROLLBACK
  // A rollback that names the region retired in the same cycle names a closed region and is dropped.
  logic       rollback_effect;
  logic [7:0] rollback_first;

  assign rollback_effect = rollback_take && open_regions[rg_rollback_region]
                        && !(retire_take && rg_rollback_region == oldest);
  assign kill_regions = rollback_effect ? kill_table[rg_rollback_region] : 4'd0;
  assign rollback_first = first_seq[rg_rollback_region];

  // Held stores lie within SLOTS of the oldest one, so a region that opened more than SLOTS past it
  // holds none of them, and the slot range from the oldest to its first number, which would wrap
  // past the oldest, is not taken.
  logic [SLOTS-1:0] held_range;
  logic             rollback_far;

  assign held_range = SLOTS'(ring_range(head_seq, rollback_first));
  assign rollback_far = seq_distance(rollback_first, head_seq, SLOTS) > 8'(SLOTS);
  assign clear_mask = rollback_effect && !rollback_far ? ~held_range : '0;

  assign release_regions = kill_regions | (retire_take ? 4'(1) << oldest : 4'd0);

  // RETIRE CHECK
  // Ready is registered from this cycle's request. A store address taken in this cycle has not
  // set its complete bit yet, so the range check holds the retire back, and the store check's
  // stages cover the three cycles before.
  logic [7:0]       retire_first;
  logic [SLOTS-1:0] retire_range;
  logic [3:0]       recent_regions;
  logic             region_complete;

  assign retire_first = first_seq[oldest];

  // A region of more than SLOTS numbers cannot have all its stores held at once, so it is never
  // complete; its slot range would wrap and name too few slots.
  assign retire_range = SLOTS'(ring_range(retire_first, rg_retire_end));
  assign region_complete = !(|(retire_range & ~slot_complete))
                        && seq_distance(rg_retire_end, retire_first, SLOTS) <= 8'(SLOTS);
  assign recent_regions = load0_recent | load1_recent | store_recent;

  // A region named by an inversion report must be rolled back, so it never retires. The report's
  // own cycle counts too, because ready is computed a cycle ahead.
  logic [3:0] inverted;
  logic [3:0] inverted_now;

  assign inverted_now = inverted | (inversion_valid ? 4'(1) << inversion_region : 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      inverted <= '0;
    end else begin
      inverted <= inverted_now & ~kill_regions;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_ready <= 1'b0;
    end else begin
      retire_ready <= rg_retire_valid && !retire_take && !rollback_take && count != 3'd0
                   && region_complete && !recent_regions[oldest] && !inverted_now[oldest];
    end
  end

  // RING UPDATE
  // Retire acts first, then the rollback, then the open.
  logic [1:0] oldest_after;
  logic [2:0] count_after_retire;
  logic [2:0] count_after_rollback;
  logic [1:0] open_id;

  assign oldest_after = oldest + 2'(retire_take);
  assign count_after_retire = count - 3'(retire_take);
  assign count_after_rollback = rollback_effect ? {1'b0, rg_rollback_region - oldest_after} : count_after_retire;
  assign open_id = oldest_after + count_after_rollback[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 2'd0;
      count <= 3'd0;
      limit <= 8'd0;
    end else begin
      oldest <= oldest_after;
      count <= count_after_rollback + 3'(open_take);
      if (retire_take) begin
        limit <= rg_retire_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_take) begin
      first_seq[open_id] <= rg_open_seq;
    end
  end

endmodule
