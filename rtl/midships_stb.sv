// Midships-STB: multi-version store buffer and speculative-load checker of one VLIW core.
module midships_stb #(
  parameter int SLOTS = 96
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // LOAD PORT 0
  input  logic         ld0_valid,
  output logic         ld0_ready,
  input  logic [47:3]  ld0_addr,
  input  logic [7:0]   ld0_mask,
  input  logic [7:0]   ld0_pos,
  input  logic [1:0]   ld0_region,
  input  logic [27:0]  ld0_bundle,
  output logic         ld0_resp_valid,
  output logic [1:0]   ld0_resp_outcome,
  output logic [2:0]   ld0_resp_cause,
  output logic [63:0]  ld0_resp_data,

  // LOAD PORT 1
  input  logic         ld1_valid,
  output logic         ld1_ready,
  input  logic [47:3]  ld1_addr,
  input  logic [7:0]   ld1_mask,
  input  logic [7:0]   ld1_pos,
  input  logic [1:0]   ld1_region,
  input  logic [27:0]  ld1_bundle,
  output logic         ld1_resp_valid,
  output logic [1:0]   ld1_resp_outcome,
  output logic [2:0]   ld1_resp_cause,
  output logic [63:0]  ld1_resp_data,

  // STORE HALVES
  input  logic         st_addr_valid,
  output logic         st_addr_ready,
  input  logic [7:0]   st_addr_seq,
  input  logic [47:3]  st_addr_addr,
  input  logic [7:0]   st_addr_mask,
  input  logic [1:0]   st_addr_region,
  input  logic [27:0]  st_addr_bundle,
  input  logic         st_data_valid,
  output logic         st_data_ready,
  input  logic [7:0]   st_data_seq,
  input  logic [63:0]  st_data_data,
  output logic [7:0]   st_free_seq,

  // REGION CONTROL
  input  logic         rg_open_valid,
  output logic         rg_open_ready,
  input  logic [7:0]   rg_open_seq,
  input  logic         rg_retire_valid,
  output logic         rg_retire_ready,
  input  logic [7:0]   rg_retire_end,
  input  logic         rg_rollback_valid,
  output logic         rg_rollback_ready,
  input  logic [1:0]   rg_rollback_region,

  // INVERSION REPORT
  output logic         inv_valid,
  output logic [27:0]  inv_store_bundle,
  output logic [27:0]  inv_load_bundle,
  output logic [1:0]   inv_region,
  output logic         inv_port,

  // LINE WRITE
  output logic         lw_valid,
  input  logic         lw_ready,
  output logic [47:6]  lw_addr,
  output logic [511:0] lw_data,
  output logic [63:0]  lw_be,

  // AXI4-LITE SLAVE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,     // chains are joined at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_reset;
  logic cfg_reset;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .reset      (cfg_reset)
  );

  assign scan_out = 8'd0;

  // STORE HANDSHAKES
  logic store_addr_accept;
  logic store_data_accept;

  assign st_addr_ready = !core_reset;
  assign st_data_ready = !core_reset;
  assign store_addr_accept = st_addr_valid && st_addr_ready;
  assign store_data_accept = st_data_valid && st_data_ready;

  // INTERNAL NETS
  logic [3:0]         kill_regions;
  logic [3:0]         release_regions;
  logic [SLOTS-1:0]   clear_mask;
  logic [7:0]         retire_limit;
  logic [1:0]         oldest_region;
  logic [2:0]         open_count;

  logic [SLOTS-1:0]   free_mask;
  logic [7:0]         head_seq;

  logic [SLOTS-1:0]   slot_present;
  logic [2*SLOTS-1:0] slot_region;
  logic [SLOTS-1:0]   slot_complete;
  logic [6:0]         commit_index;
  logic [8:0]         commit_offset;
  logic [7:0]         commit_mask;

  logic               tag_write_enable;
  logic [6:0]         tag_write_index;
  logic [63:0]        tag_write_data;
  logic               data_write_enable;
  logic [6:0]         data_write_index;
  logic [63:0]        data_write_data;

  logic [8:0]         check_offset;
  logic [7:0]         check_mask;
  logic [7:0]         check_tag;
  logic [7:0]         check_seq;
  logic [3:0]         store_recent;

  logic               count_enable;
  logic               merge_enable;
  logic               counter_clear;
  logic [31:0]        status;
  logic [255:0]       counters;

  // SLOT ARRAY
  logic [8:0]         load0_offset;
  logic [7:0]         load0_mask;
  logic [SLOTS-1:0]   load0_match;
  logic [SLOTS-1:0]   load0_cover;
  logic [8:0]         load1_offset;
  logic [7:0]         load1_mask;
  logic [SLOTS-1:0]   load1_match;
  logic [SLOTS-1:0]   load1_cover;

  slot_array #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk                (core_clk),
    .rst                (core_reset),
    .scan_enable        (scan_en),
    .addr_write_valid   (store_addr_accept),
    .addr_write_seq     (st_addr_seq),
    .addr_write_offset  (st_addr_addr[11:3]),
    .addr_write_mask    (st_addr_mask),
    .addr_write_region  (st_addr_region),
    .data_write_valid   (store_data_accept),
    .data_write_seq     (st_data_seq),
    .clear_mask         (clear_mask),
    .free_mask          (free_mask),
    .load0_offset       (load0_offset),
    .load0_mask         (load0_mask),
    .load1_offset       (load1_offset),
    .load1_mask         (load1_mask),
    .load0_match        (load0_match),
    .load0_cover        (load0_cover),
    .load1_match        (load1_match),
    .load1_cover        (load1_cover),
    .present            (slot_present),
    .slot_region        (slot_region),
    .complete           (slot_complete),
    .commit_index       (commit_index),
    .commit_offset      (commit_offset),
    .commit_mask        (commit_mask)
  );

  // STORE WRITE
  store_write u_store_write (
    .clk               (core_clk),
    .rst               (core_reset),
    .addr_valid        (store_addr_accept),
    .addr_seq          (st_addr_seq),
    .addr_tag          (st_addr_addr[47:12]),
    .data_valid        (store_data_accept),
    .data_seq          (st_data_seq),
    .data_data         (st_data_data),
    .tag_write_enable  (tag_write_enable),
    .tag_write_index   (tag_write_index),
    .tag_write_data    (tag_write_data),
    .data_write_enable (data_write_enable),
    .data_write_index  (data_write_index),
    .data_write_data   (data_write_data)
  );

  // LOAD PORT 0
  logic               load0_read_enable;
  logic [6:0]         load0_read_index;
  logic [63:0]        load0_data;
  logic [63:0]        load0_tag;
  logic               record0_free_valid;
  logic [5:0]         record0_free_index;
  logic               record0_alloc_valid;
  logic [5:0]         record0_alloc_index;
  logic [8:0]         record0_alloc_offset;
  logic [7:0]         record0_alloc_mask;
  logic [7:0]         record0_alloc_tag;
  logic [7:0]         record0_alloc_pos;
  logic [1:0]         record0_alloc_region;
  logic               record0_update_valid;
  logic [5:0]         record0_update_index;
  logic               record0_update_cache;
  logic [7:0]         record0_update_distance;
  logic               record0_reserve_valid;
  logic [5:0]         record0_reserve_index;
  logic               recovery0_write_valid;
  logic [5:0]         recovery0_write_index;
  logic [27:0]        recovery0_write_data;
  logic               recovery0_busy;
  logic [3:0]         load0_recent;

  load_pipe #(
    .SLOTS (SLOTS),
    .PORT  (0)
  ) u_load0 (
    .clk                    (core_clk),
    .rst                    (core_reset),
    .req_valid              (ld0_valid),
    .req_ready              (ld0_ready),
    .req_addr               (ld0_addr),
    .req_mask               (ld0_mask),
    .req_pos                (ld0_pos),
    .req_region             (ld0_region),
    .req_bundle             (ld0_bundle),
    .resp_valid             (ld0_resp_valid),
    .resp_outcome           (ld0_resp_outcome),
    .resp_cause             (ld0_resp_cause),
    .resp_data              (ld0_resp_data),
    .head_seq               (head_seq),
    .retire_limit           (retire_limit),
    .kill_regions           (kill_regions),
    .compare_offset         (load0_offset),
    .compare_mask           (load0_mask),
    .slot_match             (load0_match),
    .slot_cover             (load0_cover),
    .slot_present           (slot_present),
    .slot_region            (slot_region),
    .memory_read_enable     (load0_read_enable),
    .memory_read_index      (load0_read_index),
    .data_read_data         (load0_data),
    .tag_read_data          (load0_tag),
    .record_free_valid      (record0_free_valid),
    .record_free_index      (record0_free_index),
    .record_alloc_valid     (record0_alloc_valid),
    .record_alloc_index     (record0_alloc_index),
    .record_alloc_offset    (record0_alloc_offset),
    .record_alloc_mask      (record0_alloc_mask),
    .record_alloc_tag       (record0_alloc_tag),
    .record_alloc_pos       (record0_alloc_pos),
    .record_alloc_region    (record0_alloc_region),
    .record_update_valid    (record0_update_valid),
    .record_update_index    (record0_update_index),
    .record_update_cache    (record0_update_cache),
    .record_update_distance (record0_update_distance),
    .record_reserve_valid   (record0_reserve_valid),
    .record_reserve_index   (record0_reserve_index),
    .recovery_write_valid   (recovery0_write_valid),
    .recovery_write_index   (recovery0_write_index),
    .recovery_write_data    (recovery0_write_data),
    .recovery_busy          (recovery0_busy),
    .recent_regions         (load0_recent)
  );

  regfile_ram u_ld0_data (
    .clk          (core_clk),
    .write_enable (data_write_enable),
    .write_index  (data_write_index),
    .write_data   (data_write_data),
    .read_enable  (load0_read_enable),
    .read_index   (load0_read_index),
    .read_data    (load0_data)
  );

  regfile_ram u_ld0_tag (
    .clk          (core_clk),
    .write_enable (tag_write_enable),
    .write_index  (tag_write_index),
    .write_data   (tag_write_data),
    .read_enable  (load0_read_enable),
    .read_index   (load0_read_index),
    .read_data    (load0_tag)
  );

  // LOAD PORT 1
  logic               load1_read_enable;
  logic [6:0]         load1_read_index;
  logic [63:0]        load1_data;
  logic [63:0]        load1_tag;
  logic               record1_free_valid;
  logic [5:0]         record1_free_index;
  logic               record1_alloc_valid;
  logic [5:0]         record1_alloc_index;
  logic [8:0]         record1_alloc_offset;
  logic [7:0]         record1_alloc_mask;
  logic [7:0]         record1_alloc_tag;
  logic [7:0]         record1_alloc_pos;
  logic [1:0]         record1_alloc_region;
  logic               record1_update_valid;
  logic [5:0]         record1_update_index;
  logic               record1_update_cache;
  logic [7:0]         record1_update_distance;
  logic               record1_reserve_valid;
  logic [5:0]         record1_reserve_index;
  logic               recovery1_write_valid;
  logic [5:0]         recovery1_write_index;
  logic [27:0]        recovery1_write_data;
  logic               recovery1_busy;
  logic [3:0]         load1_recent;

  load_pipe #(
    .SLOTS (SLOTS),
    .PORT  (1)
  ) u_load1 (
    .clk                    (core_clk),
    .rst                    (core_reset),
    .req_valid              (ld1_valid),
    .req_ready              (ld1_ready),
    .req_addr               (ld1_addr),
    .req_mask               (ld1_mask),
    .req_pos                (ld1_pos),
    .req_region             (ld1_region),
    .req_bundle             (ld1_bundle),
    .resp_valid             (ld1_resp_valid),
    .resp_outcome           (ld1_resp_outcome),
    .resp_cause             (ld1_resp_cause),
    .resp_data              (ld1_resp_data),
    .head_seq               (head_seq),
    .retire_limit           (retire_limit),
    .kill_regions           (kill_regions),
    .compare_offset         (load1_offset),
    .compare_mask           (load1_mask),
    .slot_match             (load1_match),
    .slot_cover             (load1_cover),
    .slot_present           (slot_present),
    .slot_region            (slot_region),
    .memory_read_enable     (load1_read_enable),
    .memory_read_index      (load1_read_index),
    .data_read_data         (load1_data),
    .tag_read_data          (load1_tag),
    .record_free_valid      (record1_free_valid),
    .record_free_index      (record1_free_index),
    .record_alloc_valid     (record1_alloc_valid),
    .record_alloc_index     (record1_alloc_index),
    .record_alloc_offset    (record1_alloc_offset),
    .record_alloc_mask      (record1_alloc_mask),
    .record_alloc_tag       (record1_alloc_tag),
    .record_alloc_pos       (record1_alloc_pos),
    .record_alloc_region    (record1_alloc_region),
    .record_update_valid    (record1_update_valid),
    .record_update_index    (record1_update_index),
    .record_update_cache    (record1_update_cache),
    .record_update_distance (record1_update_distance),
    .record_reserve_valid   (record1_reserve_valid),
    .record_reserve_index   (record1_reserve_index),
    .recovery_write_valid   (recovery1_write_valid),
    .recovery_write_index   (recovery1_write_index),
    .recovery_write_data    (recovery1_write_data),
    .recovery_busy          (recovery1_busy),
    .recent_regions         (load1_recent)
  );

  regfile_ram u_ld1_data (
    .clk          (core_clk),
    .write_enable (data_write_enable),
    .write_index  (data_write_index),
    .write_data   (data_write_data),
    .read_enable  (load1_read_enable),
    .read_index   (load1_read_index),
    .read_data    (load1_data)
  );

  regfile_ram u_ld1_tag (
    .clk          (core_clk),
    .write_enable (tag_write_enable),
    .write_index  (tag_write_index),
    .write_data   (tag_write_data),
    .read_enable  (load1_read_enable),
    .read_index   (load1_read_index),
    .read_data    (load1_tag)
  );

  // LOAD RECORDS
  logic [63:0]        record0_hit;
  logic [63:0]        record0_valid;
  logic [127:0]       record0_region;
  logic [63:0]        record1_hit;
  logic [63:0]        record1_valid;
  logic [127:0]       record1_region;

  record_array #(
    .SLOTS (SLOTS)
  ) u_records0 (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_enable     (scan_en),
    .alloc_valid     (record0_alloc_valid),
    .alloc_index     (record0_alloc_index),
    .alloc_offset    (record0_alloc_offset),
    .alloc_mask      (record0_alloc_mask),
    .alloc_tag       (record0_alloc_tag),
    .alloc_pos       (record0_alloc_pos),
    .alloc_region    (record0_alloc_region),
    .update_valid    (record0_update_valid),
    .update_index    (record0_update_index),
    .update_cache    (record0_update_cache),
    .update_distance (record0_update_distance),
    .reserve_valid   (record0_reserve_valid),
    .reserve_index   (record0_reserve_index),
    .release_regions (release_regions),
    .request_region  (ld0_region),
    .free_valid      (record0_free_valid),
    .free_index      (record0_free_index),
    .check_offset    (check_offset),
    .check_mask      (check_mask),
    .check_tag       (check_tag),
    .check_seq       (check_seq),
    .check_hit       (record0_hit),
    .record_valid    (record0_valid),
    .record_region   (record0_region)
  );

  record_array #(
    .SLOTS (SLOTS)
  ) u_records1 (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_enable     (scan_en),
    .alloc_valid     (record1_alloc_valid),
    .alloc_index     (record1_alloc_index),
    .alloc_offset    (record1_alloc_offset),
    .alloc_mask      (record1_alloc_mask),
    .alloc_tag       (record1_alloc_tag),
    .alloc_pos       (record1_alloc_pos),
    .alloc_region    (record1_alloc_region),
    .update_valid    (record1_update_valid),
    .update_index    (record1_update_index),
    .update_cache    (record1_update_cache),
    .update_distance (record1_update_distance),
    .reserve_valid   (record1_reserve_valid),
    .reserve_index   (record1_reserve_index),
    .release_regions (release_regions),
    .request_region  (ld1_region),
    .free_valid      (record1_free_valid),
    .free_index      (record1_free_index),
    .check_offset    (check_offset),
    .check_mask      (check_mask),
    .check_tag       (check_tag),
    .check_seq       (check_seq),
    .check_hit       (record1_hit),
    .record_valid    (record1_valid),
    .record_region   (record1_region)
  );

  // STORE CHECK AND RECOVERY DATA
  logic               recovery0_read_valid;
  logic [5:0]         recovery0_read_index;
  logic [27:0]        recovery0_read_data;
  logic               recovery1_read_valid;
  logic [5:0]         recovery1_read_index;
  logic [27:0]        recovery1_read_data;

  store_check u_store_check (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .addr_valid           (store_addr_accept),
    .addr_seq             (st_addr_seq),
    .addr_offset          (st_addr_addr[11:3]),
    .addr_mask            (st_addr_mask),
    .addr_tag             (st_addr_addr[19:12]),
    .addr_region          (st_addr_region),
    .addr_bundle          (st_addr_bundle),
    .kill_regions         (kill_regions),
    .oldest_region        (oldest_region),
    .check_offset         (check_offset),
    .check_mask           (check_mask),
    .check_tag            (check_tag),
    .check_seq            (check_seq),
    .hit0                 (record0_hit),
    .hit1                 (record1_hit),
    .record_valid0        (record0_valid),
    .record_valid1        (record1_valid),
    .record_region0       (record0_region),
    .record_region1       (record1_region),
    .recovery0_read_valid (recovery0_read_valid),
    .recovery0_read_index (recovery0_read_index),
    .recovery0_read_data  (recovery0_read_data),
    .recovery1_read_valid (recovery1_read_valid),
    .recovery1_read_index (recovery1_read_index),
    .recovery1_read_data  (recovery1_read_data),
    .inv_valid            (inv_valid),
    .inv_store_bundle     (inv_store_bundle),
    .inv_load_bundle      (inv_load_bundle),
    .inv_region           (inv_region),
    .inv_port             (inv_port),
    .recent_regions       (store_recent)
  );

  recovery_ram u_recovery0 (
    .clk         (core_clk),
    .rst         (core_reset),
    .write_valid (recovery0_write_valid),
    .write_index (recovery0_write_index),
    .write_data  (recovery0_write_data),
    .read_valid  (recovery0_read_valid),
    .read_index  (recovery0_read_index),
    .read_data   (recovery0_read_data),
    .busy        (recovery0_busy)
  );

  recovery_ram u_recovery1 (
    .clk         (core_clk),
    .rst         (core_reset),
    .write_valid (recovery1_write_valid),
    .write_index (recovery1_write_index),
    .write_data  (recovery1_write_data),
    .read_valid  (recovery1_read_valid),
    .read_index  (recovery1_read_index),
    .read_data   (recovery1_read_data),
    .busy        (recovery1_busy)
  );

  // COMMIT
  logic               commit_read_enable;
  logic [6:0]         commit_read_index;
  logic [63:0]        commit_data;
  logic [63:0]        commit_tag;

  commit #(
    .SLOTS (SLOTS)
  ) u_commit (
    .clk                (core_clk),
    .rst                (core_reset),
    .scan_enable        (scan_en),
    .retire_limit       (retire_limit),
    .merge_enable       (merge_enable),
    .slot_complete      (slot_complete),
    .slot_index         (commit_index),
    .slot_offset        (commit_offset),
    .slot_mask          (commit_mask),
    .memory_read_enable (commit_read_enable),
    .memory_read_index  (commit_read_index),
    .data_read_data     (commit_data),
    .tag_read_data      (commit_tag),
    .lw_valid           (lw_valid),
    .lw_ready           (lw_ready),
    .lw_addr            (lw_addr),
    .lw_data            (lw_data),
    .lw_be              (lw_be),
    .free_mask          (free_mask),
    .head_seq           (head_seq),
    .free_seq           (st_free_seq)
  );

  regfile_ram u_commit_data (
    .clk          (core_clk),
    .write_enable (data_write_enable),
    .write_index  (data_write_index),
    .write_data   (data_write_data),
    .read_enable  (commit_read_enable),
    .read_index   (commit_read_index),
    .read_data    (commit_data)
  );

  regfile_ram u_commit_tag (
    .clk          (core_clk),
    .write_enable (tag_write_enable),
    .write_index  (tag_write_index),
    .write_data   (tag_write_data),
    .read_enable  (commit_read_enable),
    .read_index   (commit_read_index),
    .read_data    (commit_tag)
  );

  // REGIONS
  region_ctrl #(
    .SLOTS (SLOTS)
  ) u_regions (
    .clk                (core_clk),
    .rst                (core_reset),
    .rg_open_valid      (rg_open_valid),
    .rg_open_ready      (rg_open_ready),
    .rg_open_seq        (rg_open_seq),
    .rg_retire_valid    (rg_retire_valid),
    .rg_retire_ready    (rg_retire_ready),
    .rg_retire_end      (rg_retire_end),
    .rg_rollback_valid  (rg_rollback_valid),
    .rg_rollback_ready  (rg_rollback_ready),
    .rg_rollback_region (rg_rollback_region),
    .slot_complete      (slot_complete),
    .head_seq           (head_seq),
    .load0_recent       (load0_recent),
    .load1_recent       (load1_recent),
    .store_recent       (store_recent),
    .inversion_valid    (inv_valid),
    .inversion_region   (inv_region),
    .kill_regions       (kill_regions),
    .release_regions    (release_regions),
    .clear_mask         (clear_mask),
    .retire_limit       (retire_limit),
    .oldest_region      (oldest_region),
    .open_count         (open_count)
  );

  // COUNTERS AND REGISTERS
  // Counters and status cross to cfg_clk, and CTRL back to core_clk, as timed synchronous paths.
  event_counters u_counters (
    .clk                (core_clk),
    .rst                (core_reset),
    .count_enable       (count_enable),
    .counter_clear      (counter_clear),
    .load0_accept       (ld0_valid && ld0_ready),
    .load1_accept       (ld1_valid && ld1_ready),
    .load0_resp_valid   (ld0_resp_valid),
    .load0_resp_outcome (ld0_resp_outcome),
    .load1_resp_valid   (ld1_resp_valid),
    .load1_resp_outcome (ld1_resp_outcome),
    .store_accept       (store_addr_accept),
    .inversion          (inv_valid),
    .line_accept        (lw_valid && lw_ready),
    .rollback_accept    (rg_rollback_valid && rg_rollback_ready),
    .head_seq           (head_seq),
    .open_count         (open_count),
    .line_waiting       (lw_valid && !lw_ready),
    .status             (status),
    .counters           (counters)
  );

  axi_regs u_regs (
    .clk           (cfg_clk),
    .rst           (cfg_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .count_enable  (count_enable),
    .merge_enable  (merge_enable),
    .counter_clear (counter_clear),
    .status        (status),
    .counters      (counters)
  );

endmodule
