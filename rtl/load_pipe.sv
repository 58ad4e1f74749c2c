// Load pipeline of one port: compare, youngest-older select, memory read and response.
module load_pipe
  import stb_pkg::*;
#(
  parameter int SLOTS = 128,
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0   // port number, no logic depends on it
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic               clk,
  input  logic               rst,

  // REQUEST AND RESPONSE
  input  logic               req_valid,
  output logic               req_ready,
  input  logic [47:3]        req_addr,
  input  logic [7:0]         req_mask,
  input  logic [7:0]         req_pos,
  input  logic [1:0]         req_region,
  input  logic [27:0]        req_bundle,
  output logic               resp_valid,
  output logic [1:0]         resp_outcome,
  output logic [2:0]         resp_cause,
  output logic [63:0]        resp_data,

  input  logic [7:0]         head_seq,
  input  logic [7:0]         retire_limit,
  input  logic [3:0]         kill_regions,

  // SLOT ARRAY
  output logic [8:0]         compare_offset,
  output logic [7:0]         compare_mask,
  input  logic [SLOTS-1:0]   slot_match,
  input  logic [SLOTS-1:0]   slot_cover,
  input  logic [SLOTS-1:0]   slot_present,
  input  logic [2*SLOTS-1:0] slot_region,

  // DATA AND TAG MEMORIES
  output logic               memory_read_enable,
  output logic [6:0]         memory_read_index,
  input  logic [63:0]        data_read_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        tag_read_data,   // bundle half is read by commit only
  /* verilator lint_on UNUSEDSIGNAL */

  // RECORDS
  input  logic               record_free_valid,
  input  logic [5:0]         record_free_index,
  output logic               record_alloc_valid,
  output logic [5:0]         record_alloc_index,
  output logic [8:0]         record_alloc_offset,
  output logic [7:0]         record_alloc_mask,
  output logic [7:0]         record_alloc_tag,
  output logic [7:0]         record_alloc_pos,
  output logic [1:0]         record_alloc_region,
  output logic               record_update_valid,
  output logic [5:0]         record_update_index,
  output logic               record_update_cache,
  output logic [7:0]         record_update_distance,
  output logic               record_reserve_valid,
  output logic [5:0]         record_reserve_index,

  // RECOVERY MEMORY
  output logic               recovery_write_valid,
  output logic [5:0]         recovery_write_index,
  output logic [27:0]        recovery_write_data,
  input  logic               recovery_busy,

  output logic [3:0]         recent_regions
);

  // Slot index of the highest set bit, by a binary tree, as {found, index}.
  function automatic logic [7:0] last_set(input logic [127:0] bits);
    logic [127:0] found;
    logic [6:0]   index [128];
    for (int i = 0; i < 128; i++) begin
      found[i] = bits[i];
      index[i] = 7'd0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        index[i] = found[2*i+1] ? (index[2*i+1] | 7'(1 << level)) : index[2*i];
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Thermometer of the slots at or above a base index, built from a split decode.
  function automatic logic [127:0] at_or_above(input logic [6:0] base);
    logic [15:0]  upper_above;
    logic [15:0]  upper_equal;
    logic [7:0]   lower_at_or_above;
    logic [127:0] result;
    for (int u = 0; u < 16; u++) begin
      upper_above[u] = 4'(u) > base[6:3];
      upper_equal[u] = 4'(u) == base[6:3];
    end
    for (int l = 0; l < 8; l++) begin
      lower_at_or_above[l] = 3'(l) >= base[2:0];
    end
    for (int i = 0; i < 128; i++) begin
      result[i] = upper_above[i / 8] || (upper_equal[i / 8] && lower_at_or_above[i % 8]);
    end
    return result;
  endfunction

  // REQUEST REGISTER
  logic        accept;
  logic        request_valid;
  logic [47:3] request_addr;
  logic [7:0]  request_mask;
  logic [7:0]  request_pos;
  logic [1:0]  request_region;
  logic [27:0] request_bundle;
  logic [5:0]  request_record;
  logic        request_has_record;

  assign req_ready = !rst && !recovery_busy;
  assign accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept && !kill_regions[req_region];
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= req_addr;
    request_mask <= req_mask;
    request_pos <= req_pos;
    request_region <= req_region;
    request_bundle <= req_bundle;
    request_record <= record_free_index;
    request_has_record <= record_free_valid;
  end

  // CYCLE 1: COMPARE, RECORD AND RECOVERY WRITE
  assign compare_offset = request_addr[11:3];
  assign compare_mask = request_mask;

  assign record_alloc_valid = request_valid && request_has_record;
  assign record_alloc_index = request_record;
  assign record_alloc_offset = request_addr[11:3];
  assign record_alloc_mask = request_mask;
  assign record_alloc_tag = request_addr[11+TAG_BITS:12];
  assign record_alloc_pos = request_pos;
  assign record_alloc_region = request_region;

  assign recovery_write_valid = request_valid && request_has_record;
  assign recovery_write_index = request_record;
  assign recovery_write_data = request_bundle;

  // Age mask
  // Slots from the oldest held one up to the load position are older than the load. They are split
  // at the load position, because the youngest of them is the highest index below it, or failing
  // that the highest index at or above it.
  logic [7:0]       position_distance;
  logic             some_older;
  logic             too_far;
  logic             wrapped;
  logic [127:0]     at_or_above_head;
  logic [127:0]     at_or_above_position;
  logic [SLOTS-1:0] candidate_below;
  logic [SLOTS-1:0] candidate_above;

  assign position_distance = seq_distance(request_pos, head_seq, SLOTS);
  assign some_older = (position_distance != 8'd0) && (position_distance <= 8'(SLOTS));
  assign too_far = position_distance > 8'(SLOTS);
  assign wrapped = seq_index(request_pos) <= seq_index(head_seq);
  assign at_or_above_head = at_or_above(seq_index(head_seq));
  assign at_or_above_position = at_or_above(seq_index(request_pos));

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      candidate_below[i] = slot_match[i] && some_older && !at_or_above_position[i] && (wrapped || at_or_above_head[i]);
      candidate_above[i] = slot_match[i] && some_older && wrapped && at_or_above_position[i] && at_or_above_head[i];
    end
  end

  // CYCLE 2 REGISTER
  logic             select_valid;
  logic [SLOTS-1:0] select_below;
  logic [SLOTS-1:0] select_above;
  logic [SLOTS-1:0] select_cover;
  logic [SLOTS-1:0] select_present;
  logic [6:0]       select_position;
  logic [1:0]       select_region;
  logic [47:12]     select_tag;
  logic [7:0]       select_mask;
  logic [5:0]       select_record;
  logic             select_has_record;
  logic             select_too_far;
  logic [7:0]       select_limit_distance;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= request_valid && !kill_regions[request_region];
    end
  end

  always_ff @(posedge clk) begin
    select_below <= candidate_below;
    select_above <= candidate_above;
    select_cover <= slot_cover;
    select_present <= slot_present;
    select_position <= seq_index(request_pos);
    select_region <= request_region;
    select_tag <= request_addr[47:12];
    select_mask <= request_mask;
    select_record <= request_record;
    select_has_record <= request_has_record;
    select_too_far <= too_far;
    select_limit_distance <= seq_distance(request_pos, retire_limit, SLOTS);
  end

  // CYCLE 2: YOUNGEST OLDER MATCH
  logic       below_found;
  logic [6:0] below_index;
  logic       above_found;
  logic [6:0] above_index;
  logic       match_found;
  logic [6:0] match_index;
  logic       match_cover;
  logic       match_present;
  logic [1:0] match_region;
  logic [7:0] match_distance;

  assign {below_found, below_index} = last_set(128'(select_below));
  assign {above_found, above_index} = last_set(128'(select_above));
  assign match_found = below_found || above_found;
  assign match_index = below_found ? below_index : above_index;

  assign memory_read_enable = select_valid && match_found;
  assign memory_read_index = match_index;

  assign match_cover = select_cover[match_index];
  assign match_present = select_present[match_index];

  // A held slot keeps its region until it is freed, so the live region is read here.
  assign match_region = slot_region[2*match_index +: 2];

  // Distance from the load position back to the version read, 1 to SLOTS
  assign match_distance = below_found ? {1'b0, select_position - below_index}
                                      : 8'(SLOTS) + {1'b0, select_position} - {1'b0, above_index};

  assign record_update_valid = select_valid && select_has_record;
  assign record_update_index = select_record;
  assign record_update_cache = !match_found;
  assign record_update_distance = match_distance;

  // CYCLE 3 REGISTER
  logic         check_valid;
  logic         check_found;
  logic         check_cover;
  logic         check_present;
  logic [1:0]   check_match_region;
  logic [1:0]   check_region;
  logic [47:12] check_tag;
  logic [7:0]   check_mask;
  logic [5:0]   check_record;
  logic         check_has_record;
  logic         check_too_far;
  logic [7:0]   check_distance;
  logic [7:0]   check_limit_distance;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= select_valid && !kill_regions[select_region];
    end
  end

  always_ff @(posedge clk) begin
    check_found <= match_found;
    check_cover <= match_cover;
    check_present <= match_present;
    check_match_region <= match_region;
    check_region <= select_region;
    check_tag <= select_tag;
    check_mask <= select_mask;
    check_record <= select_record;
    check_has_record <= select_has_record;
    check_too_far <= select_too_far;
    check_distance <= match_distance;
    check_limit_distance <= select_limit_distance;
  end

  // CYCLE 3: TAG CHECK AND OUTCOME
  logic        tag_equal;
  logic        own_region;
  logic        usable;
  logic        forward;
  logic        replay;
  logic [63:0] byte_enable;

  // A retired store keeps the id of its region, which a younger region may hold again by now. Such a
  // store lies further back from the load position than the retire limit, and it commits without the
  // load's region retiring, so it counts as another region's.
  logic match_retired;

  assign match_retired = check_distance > check_limit_distance;

  assign tag_equal = tag_read_data[35:0] == check_tag;
  assign own_region = check_match_region == check_region && !match_retired;
  assign usable = check_has_record && !check_too_far;
  assign forward = check_valid && usable && check_found && check_cover && check_present && tag_equal;
  assign replay = check_valid && !(usable && !(check_found && !(check_cover && check_present && tag_equal)));

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_enable[8*b +: 8] = {8{check_mask[b]}};
    end
  end

  // A replay keeps its record for the load's region, so its retry always finds one.
  assign record_reserve_valid = replay && check_has_record;
  assign record_reserve_index = check_record;

  // RESPONSE REGISTER
  logic response_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= check_valid && !kill_regions[check_region];
    end
  end

  // Held low from the first cycle of reset, not one cycle later.
  assign resp_valid = response_valid && !rst;

  // Cause codes: 7 no record, then 3 position too far, then 1 partial cover, 0 data not present and
  // 2 page tag differs, with bit 2 set for a match in the load's own region.
  logic [2:0] cause;

  always_comb begin
    if (!check_has_record) begin
      cause = 3'd7;
    end else if (check_too_far) begin
      cause = 3'd3;
    end else begin
      cause = {own_region, check_cover && check_present, !check_cover};
    end
  end

  always_ff @(posedge clk) begin
    resp_outcome <= {replay, forward};
    resp_cause <= replay ? cause : 3'd0;
    resp_data <= forward ? (data_read_data & byte_enable) : 64'd0;
  end

  // RETIRE CHECK
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      recent_regions[r] = (accept && (req_region == 2'(r)))
                       || (request_valid && (request_region == 2'(r)))
                       || (select_valid && (select_region == 2'(r)));
    end
  end

endmodule
