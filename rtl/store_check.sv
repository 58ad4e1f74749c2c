// Store address pipeline that finds loads which ran ahead of an older store.
module store_check (
  input  logic         clk,
  input  logic         rst,

  // STORE ADDRESS
  input  logic         addr_valid,
  input  logic [7:0]   addr_seq,
  input  logic [8:0]   addr_offset,
  input  logic [7:0]   addr_mask,
  input  logic [7:0]   addr_tag,
  input  logic [1:0]   addr_region,
  input  logic [27:0]  addr_bundle,

  // REGIONS
  input  logic [3:0]   kill_regions,
  input  logic [1:0]   oldest_region,

  // RECORD COMPARE
  output logic [8:0]   check_offset,
  output logic [7:0]   check_mask,
  output logic [7:0]   check_tag,
  output logic [7:0]   check_seq,
  input  logic [63:0]  hit0,
  input  logic [63:0]  hit1,
  input  logic [63:0]  record_valid0,
  input  logic [63:0]  record_valid1,
  input  logic [127:0] record_region0,
  input  logic [127:0] record_region1,

  // RECOVERY READ
  output logic         recovery0_read_valid,
  output logic [5:0]   recovery0_read_index,
  input  logic [27:0]  recovery0_read_data,
  output logic         recovery1_read_valid,
  output logic [5:0]   recovery1_read_index,
  input  logic [27:0]  recovery1_read_data,

  // INVERSION REPORT
  output logic         inv_valid,
  output logic [27:0]  inv_store_bundle,
  output logic [27:0]  inv_load_bundle,
  output logic [1:0]   inv_region,
  output logic         inv_port,

  output logic [3:0]   recent_regions
);


  // CYCLE 0: CAPTURE
  logic        compare_valid;
  logic [1:0]  compare_region;
  logic [27:0] compare_bundle;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= addr_valid && !kill_regions[addr_region];
    end
  end

  // Held between stores, so the broadcast to the records only toggles on a store.
  always_ff @(posedge clk) begin
    if (addr_valid) begin
      check_seq <= addr_seq;
      check_offset <= addr_offset;
      check_mask <= addr_mask;
      check_tag <= addr_tag;
      compare_region <= addr_region;
      compare_bundle <= addr_bundle;
    end
  end

  // CYCLE 1: COMPARE
  logic        pick_valid;
  logic [1:0]  pick_store_region;
  logic [27:0] pick_bundle;
  logic [63:0] pick_hit0;
  logic [63:0] pick_hit1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= compare_valid && !kill_regions[compare_region];
    end
  end

  always_ff @(posedge clk) begin
    pick_store_region <= compare_region;
    pick_bundle <= compare_bundle;
    pick_hit0 <= hit0;
    pick_hit1 <= hit1;
  end

  // CYCLE 2: PICK
  // Only records still live take part. A hit killed in this cycle is not
  // masked before the pick: kills take a region and every younger one, so if
  // the oldest hit is killed every hit is, and the kill only clears the report.
  // This keeps the rollback inputs off the recovery address path.
  logic [3:0]  live0;              // port 0 holds a live hit of region g
  logic [3:0]  live1;
  logic [5:0]  first0 [4];         // lowest live hit of region g on port 0
  logic [5:0]  first1 [4];
  logic [3:0]  ring_live;          // live hits by ring position from the oldest region
  logic [1:0]  ring_first;
  logic        any_live;
  logic [1:0]  load_region;
  logic        load_port;

  always_comb begin
    logic [63:0] group0;
    logic [63:0] group1;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 64; i++) begin
        group0[i] = pick_hit0[i] && record_valid0[i] && (record_region0[2*i +: 2] == 2'(g));
        group1[i] = pick_hit1[i] && record_valid1[i] && (record_region1[2*i +: 2] == 2'(g));
      end
      {live0[g], first0[g]} = stb_pkg::lowest_set(group0);
      {live1[g], first1[g]} = stb_pkg::lowest_set(group1);
    end
  end

  // Oldest region in ring order, then port 0 before port 1.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ring_live[k] = live0[2'(oldest_region + 2'(k))] || live1[2'(oldest_region + 2'(k))];
    end
    any_live = |ring_live;
    ring_first = ring_live[0] ? 2'd0 : (ring_live[1] ? 2'd1 : (ring_live[2] ? 2'd2 : 2'd3));
    load_region = oldest_region + ring_first;
    load_port = !live0[load_region];
  end

  assign recovery0_read_valid = pick_valid && any_live && !load_port;
  assign recovery0_read_index = first0[load_region];
  assign recovery1_read_valid = pick_valid && any_live && load_port;
  assign recovery1_read_index = first1[load_region];

  // CYCLE 3: REPORT
  logic        report_store;       // store in the report stage
  logic        report_hit;
  logic [1:0]  report_store_region;
  logic [1:0]  report_load_region;
  logic        report_port;
  logic [27:0] report_bundle;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_store <= 1'b0;
      report_hit <= 1'b0;
    end else begin
      report_store <= pick_valid && !kill_regions[pick_store_region];
      report_hit <= pick_valid && any_live && !kill_regions[pick_store_region] && !kill_regions[load_region];
    end
  end

  always_ff @(posedge clk) begin
    report_store_region <= pick_store_region;
    report_load_region <= load_region;
    report_port <= load_port;
    report_bundle <= pick_bundle;
  end

  logic        report_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= report_hit && !kill_regions[report_store_region] && !kill_regions[report_load_region];
    end
  end

  // low from the first cycle of reset, like the response and line-write valids
  assign inv_valid = report_valid && !rst;

  always_ff @(posedge clk) begin
    inv_store_bundle <= report_bundle;
    inv_load_bundle <= report_port ? recovery1_read_data : recovery0_read_data;
    inv_region <= report_load_region;
    inv_port <= report_port;
  end

  // REGIONS IN FLIGHT
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      recent_regions[g] = (compare_valid && (compare_region == 2'(g))) || (pick_valid && (pick_store_region == 2'(g))) || (report_store && (report_store_region == 2'(g)));
    end
  end

endmodule
