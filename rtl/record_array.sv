// Load records of one port and their comparators against the store address.
module record_array #(
  parameter int SLOTS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,

  // ALLOCATE
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_index,
  input  logic [8:0]   alloc_offset,
  input  logic [7:0]   alloc_mask,
  input  logic [7:0]   alloc_tag,
  input  logic [7:0]   alloc_pos,
  input  logic [1:0]   alloc_region,

  // UPDATE
  input  logic         update_valid,
  input  logic [5:0]   update_index,
  input  logic         update_cache,
  input  logic [7:0]   update_distance,

  // RESERVE AND FREE
  input  logic         reserve_valid,
  input  logic [5:0]   reserve_index,
  input  logic [3:0]   release_regions,

  // RECORD FOR THE OFFERED LOAD
  input  logic [1:0]   request_region,
  output logic         free_valid,
  output logic [5:0]   free_index,

  // STORE CHECK
  input  logic [8:0]   check_offset,
  input  logic [7:0]   check_mask,
  input  logic [7:0]   check_tag,
  input  logic [7:0]   check_seq,
  output logic [63:0]  check_hit,
  output logic [63:0]  record_valid,
  output logic [127:0] record_region
);

  localparam int RECORDS = stb_pkg::RECORDS;
  localparam int TAG_BITS = stb_pkg::TAG_BITS;

  // RECORD FIELDS
  logic [8:0]          record_offset [RECORDS];
  logic [7:0]          record_mask [RECORDS];
  logic [TAG_BITS-1:0] record_tag [RECORDS];
  logic [7:0]          record_pos [RECORDS];
  logic [RECORDS-1:0]  record_known;               // read field written
  logic [RECORDS-1:0]  record_cache;               // load read the cache
  logic [7:0]          record_distance [RECORDS];  // pos minus the version read

  logic [RECORDS-1:0]  record_reserved;            // kept by a replay for its region
  logic [RECORDS-1:0]  alloc_here;
  logic [RECORDS-1:0]  update_here;
  logic [RECORDS-1:0]  reserve_here;
  logic [RECORDS-1:0]  free_here;
  logic                alloc_kept;

  // VALID AND RESERVED BITS
  assign alloc_kept = !release_regions[alloc_region];

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      alloc_here[i] = alloc_valid && (alloc_index == 6'(i));
      update_here[i] = update_valid && (update_index == 6'(i));
      reserve_here[i] = reserve_valid && (reserve_index == 6'(i));
      free_here[i] = release_regions[record_region[2*i +: 2]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
      record_reserved <= '0;
    end else begin
      record_valid <= (record_valid & ~reserve_here & ~free_here) | (alloc_here & {RECORDS{alloc_kept}});
      record_reserved <= (record_reserved & ~alloc_here & ~free_here) | (reserve_here & ~free_here);
    end
  end

  // RECORD SEARCH
  // A load takes a record that a replay reserved for its region, else a free one. The record being
  // allocated in this cycle still reads as free or reserved, so it is masked here to keep the next
  // load from taking it too.
  logic [RECORDS-1:0] free_now;
  logic [RECORDS-1:0] reserved_now [4];
  logic [3:0]         reserved_found;
  logic [5:0]         reserved_index [4];
  logic               free_found;
  logic [5:0]         free_first;

  always_comb begin
    free_now = ~record_valid & ~record_reserved & ~alloc_here;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < RECORDS; i++) begin
        reserved_now[r][i] = record_reserved[i] && !alloc_here[i] && (record_region[2*i +: 2] == 2'(r));
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : region_search
    assign {reserved_found[r], reserved_index[r]} = stb_pkg::lowest_set(reserved_now[r]);
  end

  assign {free_found, free_first} = stb_pkg::lowest_set(free_now);
  assign free_valid = reserved_found[request_region] || free_found;
  assign free_index = reserved_found[request_region] ? reserved_index[request_region] : free_first;

  // FIELDS
  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (alloc_here[i]) begin
        record_known[i] <= 1'b0;
      end else if (update_here[i]) begin
        record_known[i] <= 1'b1;
      end
    end
  end

  // The allocation and update fields of each record sit behind clock gates of their own. The
  // restricted list has no enable flop, so a hold mux would cost about two cells on every bit.
  for (genvar i = 0; i < RECORDS; i++) begin : record
    logic                alloc_clk;
    logic                update_clk;
    logic [8:0]          offset;
    logic [7:0]          mask;
    logic [TAG_BITS-1:0] tag;
    logic [7:0]          pos;
    logic [1:0]          region;
    logic                cache;
    logic [7:0]          distance;

    clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_here[i]),
      .test_enable (scan_enable),
      .gated_clk   (alloc_clk)
    );

    clock_gate u_update_gate (
      .clk         (clk),
      .enable      (update_here[i]),
      .test_enable (scan_enable),
      .gated_clk   (update_clk)
    );

    always_ff @(posedge alloc_clk) begin
      offset <= alloc_offset;
      mask <= alloc_mask;
      tag <= alloc_tag;
      pos <= alloc_pos;
      region <= alloc_region;
    end

    always_ff @(posedge update_clk) begin
      cache <= update_cache;
      distance <= update_distance;
    end

    assign record_offset[i] = offset;
    assign record_mask[i] = mask;
    assign record_tag[i] = tag;
    assign record_pos[i] = pos;
    assign record_region[2*i +: 2] = region;
    assign record_cache[i] = cache;
    assign record_distance[i] = distance;
  end

  // STORE COMPARATORS
  // A record whose read field is not yet written belongs to a load one cycle
  // ahead of the store, and counts as having read an older version.
  always_comb begin
    logic [7:0] store_distance;
    logic       same_word;
    logic       store_older;
    logic       read_older;
    for (int i = 0; i < RECORDS; i++) begin
      store_distance = stb_pkg::seq_distance(record_pos[i], check_seq, SLOTS);
      same_word = (record_offset[i] == check_offset) && |(record_mask[i] & check_mask) && (record_tag[i] == check_tag);
      store_older = (store_distance != 8'd0) && (store_distance <= 8'(SLOTS));
      read_older = record_cache[i] || !record_known[i] || (store_distance < record_distance[i]);
      check_hit[i] = record_valid[i] && same_word && store_older && read_older;
    end
  end

endmodule
