`timescale 1ns/1ps

module midships_stb_tb;
  import stb_model_pkg::*;

  // CLOCKS, RESETS AND SCAN
  real          period_ns = 1.25;
  logic         core_clk = 0;
  logic         cfg_clk = 0;
  logic         core_rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // LOAD PORTS
  logic         ld0_valid = 0;
  logic         ld0_ready;
  logic [47:3]  ld0_addr = '0;
  logic [7:0]   ld0_mask = '0;
  logic [7:0]   ld0_pos = '0;
  logic [1:0]   ld0_region = '0;
  logic [27:0]  ld0_bundle = '0;
  logic         ld0_resp_valid;
  logic [1:0]   ld0_resp_outcome;
  logic [2:0]   ld0_resp_cause;
  logic [63:0]  ld0_resp_data;
  logic         ld1_valid = 0;
  logic         ld1_ready;
  logic [47:3]  ld1_addr = '0;
  logic [7:0]   ld1_mask = '0;
  logic [7:0]   ld1_pos = '0;
  logic [1:0]   ld1_region = '0;
  logic [27:0]  ld1_bundle = '0;
  logic         ld1_resp_valid;
  logic [1:0]   ld1_resp_outcome;
  logic [2:0]   ld1_resp_cause;
  logic [63:0]  ld1_resp_data;

  // STORE HALVES
  logic         st_addr_valid = 0;
  logic         st_addr_ready;
  logic [7:0]   st_addr_seq = '0;
  logic [47:3]  st_addr_addr = '0;
  logic [7:0]   st_addr_mask = '0;
  logic [1:0]   st_addr_region = '0;
  logic [27:0]  st_addr_bundle = '0;
  logic         st_data_valid = 0;
  logic         st_data_ready;
  logic [7:0]   st_data_seq = '0;
  logic [63:0]  st_data_data = '0;
  logic [7:0]   st_free_seq;

  // REGION CONTROL
  logic         rg_open_valid = 0;
  logic         rg_open_ready;
  logic [7:0]   rg_open_seq = '0;
  logic         rg_retire_valid = 0;
  logic         rg_retire_ready;
  logic [7:0]   rg_retire_end = '0;
  logic         rg_rollback_valid = 0;
  logic         rg_rollback_ready;
  logic [1:0]   rg_rollback_region = '0;

  // INVERSION REPORT AND LINE WRITE
  logic         inv_valid;
  logic [27:0]  inv_store_bundle;
  logic [27:0]  inv_load_bundle;
  logic [1:0]   inv_region;
  logic         inv_port;
  logic         lw_valid;
  logic         lw_ready = 0;
  logic [47:6]  lw_addr;
  logic [511:0] lw_data;
  logic [63:0]  lw_be;

  // AXI4-LITE
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  midships_stb dut (.*);

  // RUN SETTINGS
  string        test_name = "";
  int           seed = 1;
  int           cycle_limit = 20000;
  int           bench_errors;
  int           bench_print_until = 25;
  int           error_stop = 25;
  bit           settle_fatal = 1;
  bit           finishing;
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  // CORE STIMULUS CLASSES
  typedef class plan_region;

  class plan_store;
    logic [7:0]  seq;
    logic [47:3] addr;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [27:0] bundle;
    plan_region  region;
    bit          addr_done;
    bit          data_done;
    int          addr_cycle = -1;
    int          data_after;
  endclass

  class plan_region;
    int          inst;
    logic [1:0]  id;
    logic [7:0]  first;
    int          size;
    plan_store   stores[$];
    int          loads_out;
    int          loads_made[2];         // loads of the region per port, at most RECORDS
    bit          retire_offered;
    bit          doomed;
    bit          killed;
    bit          safe;
    int          last_addr_cycle = -100;
    bit          held;                  // retire held back to keep its records
    int          retire_after;

    function logic [7:0] end_seq();
      return seq_add(first, size);
    endfunction

    function int addr_left();
      int n = 0;
      foreach (stores[i]) if (!stores[i].addr_done) n++;
      return n;
    endfunction

    function bit complete();
      foreach (stores[i]) if (!stores[i].addr_done || !stores[i].data_done) return 0;
      return 1;
    endfunction
  endclass

  class plan_load;
    plan_region  region;
    load_req_t   req;
    int          ready_at;
  endclass

  // MONITOR
  stb_model     model = new;
  core_sample   sample = new;
  axi_sample    axi = new;
  int           edge_index;
  bit           fire_ld[2];
  bit           fire_sa;
  bit           fire_sd;
  bit           fire_open;
  bit           fire_retire;
  bit           fire_rollback;
  bit           fire_lw;
  bit           resp_seen[2];
  load_resp_t   resp_last[2];
  bit           inv_seen;
  inv_t         inv_last;
  bit           cfg_edge_last;
  bit           fire_aw;
  bit           fire_w;
  bit           fire_b;
  bit           fire_ar;
  bit           fire_r;
  logic [31:0]  r_data_last = '0;
  logic [1:0]   r_resp_last = '0;
  logic [1:0]   b_resp_last = '0;

  // reset guard: pin levels at the last two edges of each clock
  bit [1:0]     core_pin_seen = '1;
  bit [1:0]     cfg_pin_seen = '1;
  bit           core_held;              // core logic in reset in the cycle that ends at this edge
  bit           cfg_held;
  bit           core_probe;             // every core valid and lw_ready high while the core logic is in reset
  int           core_held_edges;
  int           core_probed_edges;
  int           cfg_held_edges;
  int           cfg_probed_edges;
  int           axi_moves_in_core_reset;
  int           core_moves_in_cfg_reset;

  // figures
  load_entry    answer_queue[2][$];
  int           store_cycle_of[int];
  int           load_latency = -1;
  int           inversion_latency = -1;
  int           ops_from = -1;
  int           ops_to = -1;
  int           ops_count;
  bit           log_responses;
  load_resp_t   resp_log[2][int];

  // directed expectations: mode 1 response or report due, 2 none, 3 report naming any of the listed loads
  load_resp_t   want_resp[2][int];
  int           want_resp_mode[2][int];
  inv_t         want_inv[int];
  int           want_inv_mode[int];
  logic [27:0]  want_inv_loads[int][$];

  // OFFERS TO THE CORE PORTS
  bit           offer_ld[2];
  load_req_t    offer_ld_req[2];
  bit           offer_sa;
  store_addr_t  offer_sa_req;
  bit           offer_sd;
  store_data_t  offer_sd_req;
  bit           offer_open;
  logic [7:0]   offer_open_seq = '0;
  bit           offer_retire;
  logic [7:0]   offer_retire_end = '0;
  bit           offer_rollback;
  logic [1:0]   offer_rollback_region = '0;
  bit           lw_ready_drive = 1;
  int           took_ld[2] = '{-1, -1};
  int           took_sa = -1;
  int           took_sd = -1;
  int           took_open = -1;
  int           took_retire = -1;
  int           took_rollback = -1;
  int           last_progress;
  int           progress_limit = 3000;

  // STIMULUS STATE
  bit           axi_background;
  bit           axi_idle = 1;
  logic [7:0]   data_offset[8] = '{default: '0};
  logic [7:0]   data_flip[8] = '{default: '0};
  int           store_serial;
  int           load_serial;
  logic [35:0]  tags[4] = '{default: '0};
  int           pool_line;
  int           pool_run;
  bit           engine_on;
  bit           engine_drain;
  plan_region   regions[$];
  plan_store    recent[$];
  plan_load     inflight[2][int];
  plan_load     reissue[2][$];
  int           tries_at[256];
  logic [1:0]   core_next_id = '0;
  logic [7:0]   core_next_first = '0;
  int           region_serial;
  logic [7:0]   free_now = '0;
  int           lw_low_left;
  plan_load     offer_ld_plan[2];
  plan_store    offer_sa_plan;
  plan_store    offer_sd_plan;
  plan_region   offer_open_plan;
  plan_region   offer_retire_plan;
  plan_region   offer_rollback_plan;
  logic [1:0]   dir_next_id = '0;
  bit           dir_addr_sent[256];
  bit           dir_data_sent[256];
  logic [7:0]   inv_seq = '0;
  logic [1:0]   inv_r0 = '0;
  bit           stream_on[2];
  logic [7:0]   stream_pos = '0;
  logic [1:0]   stream_region = '0;
  int           stream_count;
  logic [47:3]  stream_word[2][int];
  logic [27:0]  stream_bundle[2][int];

  // engine knobs
  bit           k_workload;
  int           k_load_pct = 100;
  int           k_hoist_pct;
  int           k_shuffle_pct;
  int           k_data_lag = 2;
  int           k_store_pct = 100;
  int           k_region_min = 16;
  int           k_region_max = 40;
  int           k_rollback_permille;
  int           k_lw_low_pct = 2;
  int           k_lw_burst = 1;
  int           k_open_margin = 3;
  int           k_unsent_pct;
  int           k_hold_pct;
  int           k_hold_max = 80;
  int           k_quiet_pct;             // fresh loads to words that no store writes

  // CLOCK GENERATION
  // cfg_clk toggles on every core_clk rising edge, so it rises on even edges, set before core_clk in the
  // same time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cfg_clk = ~cfg_clk;
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // RANDOM NUMBERS
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic logic [7:0] rnd_mask();
    logic [7:0] m;
    do m = 8'(rnd()); while (m == 0);
    return m;
  endfunction

  function automatic logic [7:0] sub_mask(logic [7:0] of_mask);
    logic [7:0] m;
    do m = 8'(rnd()) & of_mask; while (m == 0);
    return m;
  endfunction

  function void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= bench_print_until) $display("ERROR cycle %0d: %s", edge_index, text);
  endfunction

  // MONITOR PROCESS
  function automatic load_resp_t port_resp(int p);
    load_resp_t r;
    r.outcome = p == 0 ? ld0_resp_outcome : ld1_resp_outcome;
    r.cause = p == 0 ? ld0_resp_cause : ld1_resp_cause;
    r.data = p == 0 ? ld0_resp_data : ld1_resp_data;
    return r;
  endfunction

  always @(posedge core_clk) begin
    int k;
    k = edge_index;

    sample.ld_valid[0] = ld0_valid;
    sample.ld_ready[0] = ld0_ready;
    sample.ld[0] = '{addr: ld0_addr, mask: ld0_mask, pos: ld0_pos, region: ld0_region, bundle: ld0_bundle};
    sample.resp_valid[0] = ld0_resp_valid;
    sample.resp[0] = port_resp(0);
    sample.ld_valid[1] = ld1_valid;
    sample.ld_ready[1] = ld1_ready;
    sample.ld[1] = '{addr: ld1_addr, mask: ld1_mask, pos: ld1_pos, region: ld1_region, bundle: ld1_bundle};
    sample.resp_valid[1] = ld1_resp_valid;
    sample.resp[1] = port_resp(1);
    sample.st_addr_valid = st_addr_valid;
    sample.st_addr_ready = st_addr_ready;
    sample.st_addr = '{seq: st_addr_seq, addr: st_addr_addr, mask: st_addr_mask, region: st_addr_region, bundle: st_addr_bundle};
    sample.st_data_valid = st_data_valid;
    sample.st_data_ready = st_data_ready;
    sample.st_data = '{seq: st_data_seq, data: st_data_data};
    sample.st_free_seq = st_free_seq;
    sample.open_valid = rg_open_valid;
    sample.open_ready = rg_open_ready;
    sample.open_seq = rg_open_seq;
    sample.retire_valid = rg_retire_valid;
    sample.retire_ready = rg_retire_ready;
    sample.retire_end = rg_retire_end;
    sample.rollback_valid = rg_rollback_valid;
    sample.rollback_ready = rg_rollback_ready;
    sample.rollback_region = rg_rollback_region;
    sample.inv_valid = inv_valid;
    sample.inv = '{store_bundle: inv_store_bundle, load_bundle: inv_load_bundle, region: inv_region, port: inv_port};
    sample.lw_valid = lw_valid;
    sample.lw_ready = lw_ready;
    sample.lw = '{addr: lw_addr, data: lw_data, be: lw_be};
    model.cycle(sample, k);

    fire_ld[0] = ld0_valid && ld0_ready;
    fire_ld[1] = ld1_valid && ld1_ready;
    fire_sa = st_addr_valid && st_addr_ready;
    fire_sd = st_data_valid && st_data_ready;
    fire_open = rg_open_valid && rg_open_ready;
    fire_retire = rg_retire_valid && rg_retire_ready;
    fire_rollback = rg_rollback_valid && rg_rollback_ready;
    fire_lw = lw_valid && lw_ready;
    resp_seen[0] = ld0_resp_valid;
    resp_seen[1] = ld1_resp_valid;
    resp_last[0] = sample.resp[0];
    resp_last[1] = sample.resp[1];
    inv_seen = inv_valid;
    inv_last = sample.inv;
    guard_core();

    if (!model.core_in_reset(k)) begin
      check_wanted(k);
      measure(k);
    end

    cfg_edge_last = cfg_clk;
    if (cfg_clk) begin
      axi.awvalid = s_axi_awvalid;
      axi.awready = s_axi_awready;
      axi.awaddr = s_axi_awaddr;
      axi.wvalid = s_axi_wvalid;
      axi.wready = s_axi_wready;
      axi.wdata = s_axi_wdata;
      axi.wstrb = s_axi_wstrb;
      axi.bvalid = s_axi_bvalid;
      axi.bready = s_axi_bready;
      axi.bresp = s_axi_bresp;
      axi.arvalid = s_axi_arvalid;
      axi.arready = s_axi_arready;
      axi.araddr = s_axi_araddr;
      axi.rvalid = s_axi_rvalid;
      axi.rready = s_axi_rready;
      axi.rdata = s_axi_rdata;
      axi.rresp = s_axi_rresp;
      model.axi_cycle(axi, k);
      fire_aw = s_axi_awvalid && s_axi_awready;
      fire_w = s_axi_wvalid && s_axi_wready;
      fire_b = s_axi_bvalid && s_axi_bready;
      fire_ar = s_axi_arvalid && s_axi_arready;
      fire_r = s_axi_rvalid && s_axi_rready;
      r_data_last = s_axi_rdata;
      r_resp_last = s_axi_rresp;
      b_resp_last = s_axi_bresp;
      guard_cfg();
    end
    edge_index = k + 1;
  end

  // RESET GUARD
  // The synchronizer puts the logic in reset on the second rising edge of its clock after the pin falls
  // and takes it out on the second after the pin rises, so the cycle ending at an edge is in reset when
  // the pin was low at the edge two before. No port may transfer and no output valid may be high then.
  function automatic void guard_core();
    core_held = !core_pin_seen[1];
    core_pin_seen = {core_pin_seen[0], core_rst_n};
    if (!core_held) begin
      if (cfg_held && (fire_ld[0] || fire_ld[1] || fire_sa || fire_sd || fire_open || fire_retire || fire_rollback || fire_lw))
        core_moves_in_cfg_reset++;
      return;
    end
    core_held_edges++;
    if (ld0_valid && ld1_valid && st_addr_valid && st_data_valid && rg_open_valid && rg_retire_valid && rg_rollback_valid && lw_ready)
      core_probed_edges++;
    if (fire_ld[0] || fire_ld[1] || fire_sa || fire_sd || fire_open || fire_retire || fire_rollback || fire_lw)
      bench_fail($sformatf("transfer in core reset (ld %0d%0d st %0d%0d open %0d retire %0d rollback %0d lw %0d)", fire_ld[0],
                           fire_ld[1], fire_sa, fire_sd, fire_open, fire_retire, fire_rollback, fire_lw));
    if (ld0_resp_valid || ld1_resp_valid || lw_valid || inv_valid)
      bench_fail($sformatf("output valid in core reset (resp %0d%0d inv %0d lw %0d)", ld0_resp_valid, ld1_resp_valid, inv_valid,
                           lw_valid));
  endfunction

  function automatic void guard_cfg();
    cfg_held = !cfg_pin_seen[1];
    cfg_pin_seen = {cfg_pin_seen[0], cfg_rst_n};
    if (!cfg_held) begin
      if (core_held && (fire_aw || fire_w || fire_b || fire_ar || fire_r)) axi_moves_in_core_reset++;
      return;
    end
    cfg_held_edges++;
    if (s_axi_awvalid && s_axi_wvalid && s_axi_arvalid && s_axi_bready && s_axi_rready) cfg_probed_edges++;
    if (fire_aw || fire_w || fire_ar)
      bench_fail($sformatf("AXI transfer in configuration reset (aw %0d w %0d ar %0d)", fire_aw, fire_w, fire_ar));
    if (s_axi_bvalid || s_axi_rvalid)
      bench_fail($sformatf("AXI response valid in configuration reset (b %0d r %0d)", s_axi_bvalid, s_axi_rvalid));
  endfunction

  function automatic void measure(int k);
    for (int p = 0; p < 2; p++) begin
      if (model.taken[p] != null) answer_queue[p].push_back(model.taken[p]);
      if (resp_seen[p]) begin
        while (answer_queue[p].size() > 0) begin
          load_entry head = answer_queue[p][0];
          if (!head.region.killed_in(head.cycle, head.cycle + 3)) break;
          void'(answer_queue[p].pop_front());
        end
        if (answer_queue[p].size() > 0) begin
          int latency = k - answer_queue[p].pop_front().cycle;
          if (latency > load_latency) load_latency = latency;
        end
        if (log_responses) resp_log[p][k] = resp_last[p];
      end
    end
    if (fire_sa) store_cycle_of[int'(st_addr_bundle)] = k;
    if (inv_seen && store_cycle_of.exists(int'(inv_last.store_bundle))) begin
      int latency = k - store_cycle_of[int'(inv_last.store_bundle)];
      if (latency > inversion_latency) inversion_latency = latency;
    end
    if (k >= ops_from && k < ops_to) ops_count += int'(fire_ld[0]) + int'(fire_ld[1]) + int'(fire_sa);
  endfunction

  function automatic void check_wanted(int k);
    for (int p = 0; p < 2; p++) begin
      if (!want_resp_mode[p].exists(k)) continue;
      if (want_resp_mode[p][k] == 2 && resp_seen[p]) bench_fail($sformatf("ld%0d: a response appears although its load was removed", p));
      if (want_resp_mode[p][k] == 1) begin
        if (!resp_seen[p]) bench_fail($sformatf("ld%0d: the directed response is missing", p));
        else if (resp_last[p] != want_resp[p][k])
          bench_fail($sformatf("ld%0d: outcome %0d cause %0d data %h, the test expects %0d %0d %h", p, resp_last[p].outcome,
                               resp_last[p].cause, resp_last[p].data, want_resp[p][k].outcome, want_resp[p][k].cause, want_resp[p][k].data));
      end
      want_resp_mode[p].delete(k);
      want_resp[p].delete(k);
    end
    if (want_inv_mode.exists(k)) begin
      if (want_inv_mode[k] == 2 && inv_seen) bench_fail($sformatf("inversion report (store bundle %h) where the test expects none", inv_last.store_bundle));
      if (want_inv_mode[k] != 2) begin
        bit found = want_inv_mode[k] == 1 && inv_last.load_bundle == want_inv[k].load_bundle;
        foreach (want_inv_loads[k][i]) if (inv_last.load_bundle == want_inv_loads[k][i]) found = 1;
        if (!inv_seen) bench_fail($sformatf("the directed inversion report (store bundle %h) is missing", want_inv[k].store_bundle));
        else if (inv_last.store_bundle != want_inv[k].store_bundle || inv_last.region != want_inv[k].region ||
                 inv_last.port != want_inv[k].port || !found)
          bench_fail($sformatf("inversion report %h/%h region %0d port %0d, the test expects %h/%h region %0d port %0d",
                               inv_last.store_bundle, inv_last.load_bundle, inv_last.region, inv_last.port,
                               want_inv[k].store_bundle, want_inv[k].load_bundle, want_inv[k].region, want_inv[k].port));
      end
      want_inv_mode.delete(k);
      want_inv.delete(k);
      want_inv_loads.delete(k);
    end
  endfunction

  function automatic void expect_resp(int p, int k, logic [1:0] outcome, logic [2:0] cause, logic [63:0] data = '0);
    want_resp_mode[p][k] = 1;
    want_resp[p][k] = '{outcome: outcome, cause: cause, data: data};
  endfunction

  function automatic void expect_no_resp(int p, int k);
    want_resp_mode[p][k] = 2;
  endfunction

  function automatic void expect_inv(int k, logic [27:0] store_bundle, logic [27:0] load_bundle, logic [1:0] region, bit port);
    want_inv_mode[k] = 1;
    want_inv[k] = '{store_bundle: store_bundle, load_bundle: load_bundle, region: region, port: port};
  endfunction

  function automatic void expect_no_inv(int k);
    want_inv_mode[k] = 2;
  endfunction

  // Idle payloads carry noise, so the design is seen to ignore them.
  function automatic void drive();
    load_req_t   ld_noise[2];
    store_addr_t sa_noise;
    store_data_t sd_noise;
    for (int p = 0; p < 2; p++) ld_noise[p] = {rnd(), rnd(), rnd()};
    sa_noise = {rnd(), rnd(), rnd()};
    sd_noise = {rnd(), rnd(), rnd()};
    ld0_valid = offer_ld[0];
    {ld0_addr, ld0_mask, ld0_pos, ld0_region, ld0_bundle} = offer_ld[0] ? offer_ld_req[0] : ld_noise[0];
    ld1_valid = offer_ld[1];
    {ld1_addr, ld1_mask, ld1_pos, ld1_region, ld1_bundle} = offer_ld[1] ? offer_ld_req[1] : ld_noise[1];
    st_addr_valid = offer_sa;
    {st_addr_seq, st_addr_addr, st_addr_mask, st_addr_region, st_addr_bundle} = offer_sa ? offer_sa_req : sa_noise;
    st_data_valid = offer_sd;
    {st_data_seq, st_data_data} = offer_sd ? offer_sd_req : sd_noise;
    rg_open_valid = offer_open;
    rg_open_seq = offer_open ? offer_open_seq : 8'(rnd());
    rg_retire_valid = offer_retire;
    rg_retire_end = offer_retire ? offer_retire_end : 8'(rnd());
    rg_rollback_valid = offer_rollback;
    rg_rollback_region = offer_rollback ? offer_rollback_region : 2'(rnd());
    lw_ready = lw_ready_drive && core_rst_n;
    if (core_probe) {ld0_valid, ld1_valid, st_addr_valid, st_data_valid, rg_open_valid, rg_retire_valid, rg_rollback_valid, lw_ready} = '1;
  endfunction

  function automatic void clear_offers();
    offer_ld = '{0, 0};
    offer_sa = 0;
    offer_sd = 0;
    offer_open = 0;
    offer_retire = 0;
    offer_rollback = 0;
  endfunction

  // Inputs are driven by a process of their own, a quarter period after the falling edge, once the
  // stimulus has settled its offers for the coming edge. Inputs driven from inside the stimulus
  // tasks left the design's input logic unevaluated in the simulator until the next rising edge.
  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    drive();
  end

  // One cycle: pass the rising edge and take what was accepted at it; the offers made before it are
  // driven by the process above.
  task automatic tick();
    int k;
    @(negedge core_clk);
    k = edge_index - 1;
    if (engine_on) engine_outputs(k);
    for (int p = 0; p < 2; p++) if (offer_ld[p] && fire_ld[p]) begin
      offer_ld[p] = 0;
      took_ld[p] = k;
      if (engine_on) engine_load_taken(p, k);
    end
    if (offer_sa && fire_sa) begin
      offer_sa = 0;
      took_sa = k;
      if (engine_on) engine_address_taken(k);
    end
    if (offer_sd && fire_sd) begin
      offer_sd = 0;
      took_sd = k;
      if (engine_on) engine_data_taken();
    end
    if (offer_retire && fire_retire) begin
      offer_retire = 0;
      took_retire = k;
      if (engine_on) engine_retire_taken();
    end
    if (offer_rollback) begin
      if (!fire_rollback) bench_fail("rollback offered outside reset was not accepted");
      offer_rollback = 0;
      took_rollback = k;
      if (engine_on) engine_rollback_taken(k);
    end
    if (offer_open && fire_open) begin
      offer_open = 0;
      took_open = k;
      if (engine_on) engine_open_taken();
    end
    if (fire_ld[0] || fire_ld[1] || fire_sa || fire_sd) last_progress = k;
    if (finishing) return;
    if (model.errors + bench_errors > error_stop) finish_run("too many errors");
    if (edge_index > cycle_limit) begin
      bench_fail($sformatf("watchdog: the test did not end within %0d cycles", cycle_limit));
      finish_run("watchdog");
    end
    if (engine_on && engine_busy() && edge_index - last_progress > progress_limit) begin
      bench_fail($sformatf("watchdog: no load or store accepted for %0d cycles (offers ld %0d%0d st %0d%0d retire %0d rollback %0d, ready ld %0d%0d retire %0d, regions %0d, reissue %0d/%0d)",
                           progress_limit, offer_ld[0], offer_ld[1], offer_sa, offer_sd, offer_retire, offer_rollback,
                           ld0_ready, ld1_ready, rg_retire_ready, regions.size(), reissue[0].size(), reissue[1].size()));
      finish_run("watchdog");
    end
    if (engine_on) engine_step();
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  // Tick until every offer is taken.
  task automatic settle(int limit = 200);
    int start = edge_index;
    while (offer_ld[0] || offer_ld[1] || offer_sa || offer_sd || offer_open || offer_retire || offer_rollback) begin
      tick();
      if (edge_index - start > limit) begin
        bench_fail($sformatf("offers pending for %0d cycles (ld %0d%0d st %0d%0d open %0d retire %0d)", limit, offer_ld[0],
                             offer_ld[1], offer_sa, offer_sd, offer_open, offer_retire));
        // The review run withdraws the offers and goes on to its next case, which starts with a reset.
        if (!settle_fatal) begin
          clear_offers();
          return;
        end
        finish_run("stuck offer");
      end
    end
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    core_rst_n = 0;
    model.core_pin(0, edge_index);
    engine_on = 0;
    clear_offers();
    engine_clear();
    core_next_id = 0;
    core_next_first = 0;
    dir_next_id = 0;
    answer_queue[0].delete();
    answer_queue[1].delete();

    // every core port offered a transfer while the logic is in reset
    ticks(2);
    core_probe = 1;
    ticks(cycles > 2 ? cycles - 2 : 0);
    core_rst_n = 1;
    model.core_pin(1, edge_index);
    lw_ready_drive = 1;
    ticks(2);
    core_probe = 0;
  endtask

  function automatic int next_cfg_edge();
    return edge_index % 2 == 0 ? edge_index : edge_index + 1;
  endfunction

  // AXI MASTER
  // AXI inputs change on the core_clk falling edge that follows a cfg_clk rising edge.
  task automatic axi_step();
    @(negedge core_clk);
    while (!cfg_edge_last) @(negedge core_clk);
  endtask

  task automatic axi_read(logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp, input int rready_delay = 0);
    int waited = 0;
    s_axi_arvalid = 1;
    s_axi_araddr = addr;
    s_axi_rready = rready_delay == 0;
    do begin
      axi_step();
      waited++;
    end while (!fire_ar && cfg_rst_n && waited < 100);
    s_axi_arvalid = 0;
    s_axi_araddr = 8'(rnd());
    if (!fire_ar) begin
      if (cfg_rst_n) bench_fail($sformatf("AXI read of %h not accepted", addr));
      s_axi_rready = 0;
      return;
    end
    waited = 0;
    do begin
      axi_step();
      waited++;
      if (waited >= rready_delay) s_axi_rready = 1;
    end while (!fire_r && cfg_rst_n && waited < 100);
    s_axi_rready = 0;
    data = r_data_last;
    resp = r_resp_last;
    if (!fire_r && cfg_rst_n) bench_fail($sformatf("AXI read of %h got no data", addr));
  endtask

  // order: 0 AW and W together, 1 AW first, 2 W first
  task automatic axi_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, int order = 0, int gap = 0,
                           int bready_delay = 0, output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done = 0;
    int waited = 0;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = bready_delay == 0;
    while (!(aw_done && w_done) && cfg_rst_n && waited < 100) begin
      axi_step();
      waited++;
      if (fire_aw) begin
        aw_done = 1;
        s_axi_awvalid = 0;
      end
      if (fire_w) begin
        w_done = 1;
        s_axi_wvalid = 0;
      end
      if (waited > gap && order == 1 && !w_done) s_axi_wvalid = 1;
      if (waited > gap && order == 2 && !aw_done) s_axi_awvalid = 1;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    if (!(aw_done && w_done)) begin
      if (cfg_rst_n) bench_fail($sformatf("AXI write of %h not accepted", addr));
      s_axi_bready = 0;
      return;
    end
    waited = 0;
    do begin
      axi_step();
      waited++;
      if (waited >= bready_delay) s_axi_bready = 1;
    end while (!fire_b && cfg_rst_n && waited < 100);
    s_axi_bready = 0;
    resp = b_resp_last;
    if (!fire_b && cfg_rst_n) bench_fail($sformatf("AXI write of %h got no response", addr));
  endtask

  task automatic axi_read_all();
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(REG_ID, data, resp);
    if (data != ID_VALUE) bench_fail($sformatf("ID reads %h", data));
    axi_read(REG_CTRL, data, resp);
    axi_read(REG_STATUS, data, resp);
    for (int i = 0; i < EVENTS; i++) axi_read(REG_COUNTER + 8'(4 * i), data, resp);
  endtask

  task automatic set_ctrl(logic [31:0] value);
    logic [1:0] resp;
    axi_write(REG_CTRL, value, 4'b0011, 0, 0, 0, resp);
  endtask

  // Random register traffic beside core traffic.

  task automatic axi_traffic();
    logic [31:0] data;
    logic [1:0]  resp;
    axi_idle = 0;
    while (axi_background) begin
      int pick = rnd_range(0, 99);
      if (!cfg_rst_n) begin
        axi_step();
        continue;
      end
      if (pick < 70) axi_read(8'(4 * rnd_range(0, 13)), data, resp, rnd_range(0, 2));
      else if (pick < 85) begin
        axi_write(REG_CTRL, {23'd0, pick < 77, 6'd0, chance(50), 1'b1}, 4'b0011, rnd_range(0, 2), rnd_range(0, 2), rnd_range(0, 2), resp);
      end
      else if (pick < 90) axi_write(8'(4 * rnd_range(3, 15)), rnd(), 4'hf, 0, 0, 0, resp);
      else repeat (rnd_range(1, 20)) axi_step();
    end
    axi_idle = 1;
  endtask

  task automatic stop_axi_traffic();
    axi_background = 0;
    while (!axi_idle) tick();
  endtask

  // ADDRESSES AND DATA

  // Each byte lane counts through all 256 values, so no two of 256 consecutive stores share a byte.
  function automatic logic [63:0] store_data(int serial);
    logic [63:0] d;
    for (int i = 0; i < 8; i++) d[8*i +: 8] = (8'(serial) + data_offset[i]) ^ data_flip[i];
    return d;
  endfunction

  function automatic logic [27:0] next_store_bundle();
    store_serial++;
    return 28'(32'h0100_0000 + store_serial);
  endfunction

  function automatic logic [27:0] next_load_bundle();
    load_serial++;
    return 28'(32'h0800_0000 + load_serial);
  endfunction

  function automatic logic [47:3] word(logic [35:0] tag, int line, int index);
    return {tag, 6'(line), 3'(index)};
  endfunction

  // CORE STIMULUS ENGINE

  function automatic void engine_clear();
    regions.delete();
    recent.delete();
    for (int p = 0; p < 2; p++) begin
      inflight[p].delete();
      reissue[p].delete();
      offer_ld_plan[p] = null;
    end
    foreach (tries_at[i]) tries_at[i] = 0;
    engine_drain = 0;
  endfunction

  function automatic bit engine_busy();
    return regions.size() > 0 || !engine_drain;
  endfunction

  function automatic plan_region region_with_id(logic [1:0] id);
    foreach (regions[i]) if (regions[i].id == id) return regions[i];
    return null;
  endfunction

  function automatic bit older_than(logic [7:0] seq, logic [7:0] pos);
    int d = distance(pos, seq);
    return d >= 1 && d <= SLOTS;
  endfunction

  function automatic void engine_outputs(int k);
    for (int p = 0; p < 2; p++) begin
      plan_load l;
      if (!resp_seen[p] || !inflight[p].exists(k - 4)) continue;
      l = inflight[p][k - 4];
      inflight[p].delete(k - 4);
      if (l.region.killed) continue;
      if (resp_last[p].outcome != OUTCOME_REPLAY) l.region.loads_out--;
      else if (resp_last[p].cause == CAUSE_NO_RECORD) begin
        // Younger regions free their records only by rollback, so the oldest region makes them go.
        if (regions.size() > 1) if (regions[0] == l.region) regions[1].doomed = 1;
        l.ready_at = edge_index + 4;
        reissue[p].push_back(l);
      end
      else if (resp_last[p].cause == CAUSE_FAR) begin
        l.ready_at = edge_index + 8;
        reissue[p].push_back(l);
      end
      else if (resp_last[p].cause[2] && resp_last[p].cause[1:0] != CAUSE_NOT_PRESENT) l.region.doomed = 1;
      else begin
        l.ready_at = edge_index + (resp_last[p].cause[1:0] == CAUSE_NOT_PRESENT ? 2 : 6);
        reissue[p].push_back(l);
      end
    end
    if (inv_seen) begin
      plan_region r = region_with_id(inv_last.region);
      if (r != null) r.doomed = 1;
    end
  endfunction

  function automatic void engine_load_taken(int p, int k);
    if (offer_ld_plan[p] == null) return;
    inflight[p][k] = offer_ld_plan[p];
    offer_ld_plan[p] = null;
  endfunction

  function automatic void engine_address_taken(int k);
    plan_store s = offer_sa_plan;
    if (s == null) return;
    s.addr_done = 1;
    s.addr_cycle = k;
    s.region.last_addr_cycle = k;
    if (k_workload) s.data_after = k + k_data_lag;
    recent.push_back(s);
    if (recent.size() > 48) void'(recent.pop_front());
    offer_sa_plan = null;
  endfunction

  function automatic void engine_data_taken();
    if (offer_sd_plan != null) offer_sd_plan.data_done = 1;
    offer_sd_plan = null;
  endfunction

  function automatic void engine_retire_taken();
    if (offer_retire_plan != null && regions.size() > 0) if (regions[0] == offer_retire_plan) void'(regions.pop_front());
    offer_retire_plan = null;
  endfunction

  function automatic void engine_open_taken();
    plan_region r = offer_open_plan;
    if (r == null) return;
    r.id = core_next_id;
    core_next_id = core_next_id + 2'd1;
    core_next_first = r.end_seq();
    regions.push_back(r);
    offer_open_plan = null;
  endfunction

  function automatic void engine_rollback_taken(int k);
    plan_region r = offer_rollback_plan;
    int at = -1;
    plan_store keep[$];
    offer_rollback_plan = null;
    if (r == null) return;
    foreach (regions[i]) if (regions[i] == r) at = i;
    if (at < 0) return;
    for (int i = at; i < regions.size(); i++) regions[i].killed = 1;
    while (regions.size() > at) void'(regions.pop_back());
    foreach (recent[i]) if (!recent[i].region.killed) keep.push_back(recent[i]);
    recent = keep;
    for (int p = 0; p < 2; p++) begin
      plan_load waiting[$];
      int gone[$];
      foreach (reissue[p][i]) if (!reissue[p][i].region.killed) waiting.push_back(reissue[p][i]);
      reissue[p] = waiting;
      foreach (inflight[p][u]) if (inflight[p][u].region.killed && u >= k - 3) gone.push_back(u);
      foreach (gone[i]) inflight[p].delete(gone[i]);
    end
    // a load of a removed region that is still offered is withdrawn, as the interface allows
    for (int p = 0; p < 2; p++) if (offer_ld[p] && offer_ld_plan[p] != null) if (offer_ld_plan[p].region.killed) begin
      offer_ld[p] = 0;
      offer_ld_plan[p] = null;
    end
    core_next_id = r.id;
    core_next_first = r.first;
    tries_at[r.first]++;

    // a retire that a report held back is dropped once its region is rolled back
    if (offer_retire && offer_retire_plan != null) if (offer_retire_plan.killed) begin
      offer_retire = 0;
      offer_retire_plan = null;
    end
  endfunction

  function automatic plan_region plan_new_region(logic [7:0] first);
    plan_region r = new;
    r.inst = ++region_serial;
    r.first = first;
    r.size = rnd_range(k_region_min, k_region_max);
    r.safe = !k_workload && tries_at[first] >= 2;
    r.held = chance(k_hold_pct);
    for (int i = 0; i < r.size; i++) begin
      plan_store s = new;
      s.seq = seq_add(first, i);
      s.region = r;
      s.bundle = next_store_bundle();
      s.data = store_data(store_serial);
      if (k_workload) begin
        int line = (store_serial / 8) % 32;
        s.addr = {tags[(store_serial / 8) % 4], 1'b0, 5'(line), 3'(store_serial % 8)};
        s.mask = chance(60) ? 8'hff : chance(50) ? (chance(50) ? 8'h0f : 8'hf0) : rnd_mask();
      end else begin
        if (pool_run == 0) begin
          pool_line = rnd_range(3, 5);
          pool_run = rnd_range(1, 6);
        end
        pool_run--;
        s.addr = word(tags[rnd_range(0, 2)], pool_line, rnd_range(0, 7));
        s.mask = chance(40) ? 8'hff : chance(30) ? (chance(50) ? 8'h0f : 8'hf0) : rnd_mask();
        s.data_after = chance(30) ? edge_index + rnd_range(1, 12) : 0;
      end
      r.stores.push_back(s);
    end
    return r;
  endfunction

  function automatic bit load_offered_for(plan_region from);
    if (from == null) return 0;
    for (int p = 0; p < 2; p++)
      if (offer_ld[p] && offer_ld_plan[p] != null) if (offer_ld_plan[p].region == from) return 1;
    return 0;
  endfunction

  // The oldest store whose address half is neither taken nor offered.
  function automatic logic [7:0] address_frontier();
    foreach (regions[i])
      foreach (regions[i].stores[j]) begin
        plan_store s = regions[i].stores[j];
        if (!s.addr_done && !(offer_sa && offer_sa_plan == s)) return s.seq;
      end
    return core_next_first;
  endfunction

  function automatic bit sendable(plan_store s);
    return !s.region.retire_offered && !s.region.killed && distance(s.seq, free_now) < SLOTS;
  endfunction

  function automatic plan_store pick_address();
    plan_store candidates[$];
    foreach (regions[i]) foreach (regions[i].stores[j]) begin
      plan_store s = regions[i].stores[j];
      if (s.addr_done || !sendable(s)) continue;
      if (candidates.size() == 0 && !chance(k_shuffle_pct)) return s;
      candidates.push_back(s);
      if (candidates.size() >= 12) break;
    end
    if (candidates.size() == 0) return null;
    return candidates[rnd_range(0, candidates.size() - 1)];
  endfunction

  function automatic plan_store pick_data();
    plan_store candidates[$];
    foreach (regions[i]) foreach (regions[i].stores[j]) begin
      plan_store s = regions[i].stores[j];
      if (s.data_done || !sendable(s)) continue;
      if (k_workload) return (s.addr_done && s.data_after <= edge_index) ? s : null;
      if (s.data_after > edge_index) continue;
      if (candidates.size() == 0 && !chance(k_shuffle_pct)) return s;
      candidates.push_back(s);
      if (candidates.size() >= 12) break;
    end
    if (candidates.size() == 0) return null;
    return candidates[rnd_range(0, candidates.size() - 1)];
  endfunction

  function automatic plan_store recent_older(logic [7:0] pos, bit retired_only, int depth);
    plan_store found[$];
    for (int i = recent.size() - 1; i >= 0 && i >= recent.size() - depth; i--) begin
      plan_store s = recent[i];
      bit retired = s.region.retire_offered && regions.size() > 0 && regions[0] != s.region;
      if (!older_than(s.seq, pos)) continue;
      if (retired_only && !(retired || !s.region.killed && region_index(s.region) < 0)) continue;
      found.push_back(s);
    end
    if (found.size() == 0) return null;
    return found[rnd_range(0, found.size() - 1)];
  endfunction

  // An older store whose address half has not been sent yet: a load on its word must be reported
  // when the address arrives.
  function automatic plan_store unsent_older(logic [7:0] pos);
    plan_store found[$];
    foreach (regions[i]) foreach (regions[i].stores[j]) begin
      plan_store s = regions[i].stores[j];
      if (s.addr_done || (offer_sa && offer_sa_plan == s) || !sendable(s) || !older_than(s.seq, pos)) continue;
      found.push_back(s);
      if (found.size() >= 8) break;
    end
    if (found.size() == 0) return null;
    return found[rnd_range(0, found.size() - 1)];
  endfunction

  // A region that the rollback offered in this cycle removes.
  function automatic bit killed_by(plan_region r);
    if (!offer_rollback || offer_rollback_plan == null) return 0;
    return r.inst >= offer_rollback_plan.inst;
  endfunction

  function automatic int region_index(plan_region r);
    foreach (regions[i]) if (regions[i] == r) return i;
    return -1;
  endfunction

  function automatic plan_load pick_load(int p);
    plan_load    l;
    plan_region  r = null;
    plan_store   s;
    logic [7:0]  frontier;
    logic [7:0]  pos;
    int          pick;
    bit          hoist;

    // replays first
    foreach (reissue[p][i]) begin
      l = reissue[p][i];
      if (l.ready_at > edge_index || l.region.doomed || killed_by(l.region)) continue;
      reissue[p].delete(i);
      l.req.bundle = next_load_bundle();
      return l;
    end
    if (engine_drain || !chance(k_load_pct)) return null;

    // region and load position
    frontier = address_frontier();
    hoist = chance(k_hoist_pct);
    for (int i = regions.size() - 1; i >= 0; i--) begin
      plan_region c = regions[i];
      if (c.retire_offered || c.doomed || killed_by(c) || c.loads_made[p] >= RECORDS) continue;
      if (c.addr_left() == 0 && i != regions.size() - 1) continue;
      if (!hoist && !c.safe && distance(frontier, c.first) > c.size) continue;
      r = c;
      break;
    end
    if (r == null) return null;
    if (r.safe) pos = r.first;
    else if (hoist) pos = seq_add(r.first, rnd_range(0, r.size));
    else pos = seq_add(r.first, rnd_range(0, distance(frontier, r.first)));
    while (distance(pos, free_now) > SLOTS) pos = seq_add(pos, -1);

    l = new;
    l.region = r;
    l.req.pos = pos;
    l.req.region = r.id;
    l.req.bundle = next_load_bundle();
    pick = rnd_range(0, 99);
    if (k_workload) begin
      // the sustained workload forwards or reads the cache; conflicts are left to the other runs
      s = pick < 45 ? recent_older(pos, 0, 24) : null;
      if (s != null) begin
        l.req.addr = s.addr;
        l.req.mask = sub_mask(s.mask);
      end else begin
        l.req.addr = {tags[rnd() % 4], 1'b1, 8'(rnd())};
        l.req.mask = chance(50) ? 8'hff : rnd_mask();
      end
    end else begin
      s = chance(k_unsent_pct) ? unsent_older(pos) : null;
      if (chance(k_quiet_pct)) pick = 99;
      if (s == null && pick < 35) s = recent_older(pos, 0, 48);
      if (s != null) begin
        l.req.addr = chance(85) ? s.addr : {tags[rnd_range(0, 2)], s.addr[11:3]};
        l.req.mask = chance(60) ? sub_mask(s.mask) : rnd_mask();
      end else if (pick < 85) begin
        l.req.addr = word(tags[rnd_range(0, 2)], rnd_range(3, 5), rnd_range(0, 7));
        l.req.mask = rnd_mask();
      end else begin
        l.req.addr = {tags[0], 1'b1, 8'(rnd())};
        l.req.mask = rnd_mask();
      end
    end
    r.loads_out++;
    r.loads_made[p]++;
    return l;
  endfunction

  // Decide what the core offers in the coming cycle.
  function automatic void engine_step();
    plan_region rolled = null;
    free_now = st_free_seq;

    // rollback of a region that must be recovered, or one at random
    if (!offer_rollback && regions.size() > 0) begin
      foreach (regions[i]) if (rolled == null && regions[i].doomed) rolled = regions[i];
      if (rolled == null && int'(rnd() % 1000) < k_rollback_permille) begin
        plan_region c = regions[rnd_range(0, regions.size() - 1)];
        if (!c.retire_offered) rolled = c;
      end
      if (rolled != null) begin
        offer_rollback = 1;
        offer_rollback_region = rolled.id;
        offer_rollback_plan = rolled;
      end
    end

    // retire of the oldest region once its work is done and its reports are out
    if (!offer_retire && regions.size() > 0 && edge_index >= took_retire + (k_workload || chance(70) ? 2 : 1)) begin
      plan_region x = regions[0];
      if (x.held && x.retire_after == 0) x.retire_after = edge_index + rnd_range(20, k_hold_max);
      if (edge_index >= x.retire_after && !x.doomed && !x.retire_offered && !(offer_rollback && offer_rollback_plan == x) && x.complete() && edge_index >= x.last_addr_cycle + 5 &&
          x.loads_out == 0 && !load_offered_for(x) && (regions.size() > 1 || x.addr_left() == 0)) begin
        bit later_loads = 0;
        for (int p = 0; p < 2; p++) foreach (reissue[p][i]) if (reissue[p][i].region == x) later_loads = 1;
        if (!later_loads) begin
          offer_retire = 1;
          offer_retire_end = x.end_seq();
          offer_retire_plan = x;
          x.retire_offered = 1;
        end
      end
    end

    // open the next region before the youngest runs out of stores
    if (!offer_open && !offer_rollback && !engine_drain && regions.size() < 4 &&
        (regions.size() == 0 || regions[regions.size() - 1].addr_left() <= k_open_margin)) begin
      offer_open_plan = plan_new_region(core_next_first);
      offer_open = 1;
      offer_open_seq = core_next_first;
    end

    // store halves
    if (!offer_sa && chance(k_store_pct)) begin
      plan_store s = pick_address();
      if (s != null) begin
        offer_sa = 1;
        offer_sa_req = '{seq: s.seq, addr: s.addr, mask: s.mask, region: s.region.id, bundle: s.bundle};
        offer_sa_plan = s;
      end
    end
    if (!offer_sd && chance(k_store_pct)) begin
      plan_store s = pick_data();
      if (s != null) begin
        offer_sd = 1;
        offer_sd_req = '{seq: s.seq, data: s.data};
        offer_sd_plan = s;
      end
    end

    // loads
    for (int p = 0; p < 2; p++) begin
      plan_load l;
      if (offer_ld[p]) continue;
      l = pick_load(p);
      if (l == null) continue;
      offer_ld[p] = 1;
      offer_ld_req[p] = l.req;
      offer_ld_plan[p] = l;
    end

    // line-write back-pressure
    if (lw_low_left > 0) begin
      lw_low_left--;
      lw_ready_drive = 0;
    end else if (chance(k_lw_low_pct)) begin
      lw_low_left = rnd_range(0, k_lw_burst - 1);
      lw_ready_drive = 0;
    end else lw_ready_drive = 1;
  endfunction

  task automatic engine_start();
    engine_clear();
    engine_on = 1;
    last_progress = edge_index;
    engine_step();
  endtask

  // Stop new work, finish the open regions and wait until every store is freed. An open that is still
  // offered must be taken while the engine runs, or its region stays open without the engine knowing it.
  task automatic engine_finish(int limit = 3000);
    int start = edge_index;
    engine_drain = 1;
    k_lw_low_pct = 0;
    while ((regions.size() > 0 || offer_open || offer_retire || offer_ld[0] || offer_ld[1]) && edge_index - start < limit) tick();
    if (regions.size() > 0 || offer_open) bench_fail($sformatf("the engine did not finish its regions within %0d cycles", limit));
    engine_on = 0;
    lw_ready_drive = 1;
    settle();
    wait_free(core_next_first, limit);
  endtask

  task automatic wait_free(logic [7:0] seq, int limit = 2000);
    int start = edge_index;
    while (st_free_seq != seq && edge_index - start < limit) tick();
    if (st_free_seq != seq) bench_fail($sformatf("st_free_seq stays at %0d, expected %0d", st_free_seq, seq));
    ticks(4);
  endtask

  // DIRECTED STIMULUS

  function automatic void offer_load(int p, logic [47:3] addr, logic [7:0] mask, logic [7:0] pos, logic [1:0] region,
                                     logic [27:0] bundle);
    if (offer_ld[p]) bench_fail($sformatf("test: ld%0d offered twice", p));
    offer_ld[p] = 1;
    offer_ld_req[p] = '{addr: addr, mask: mask, pos: pos, region: region, bundle: bundle};
  endfunction

  function automatic void offer_address(logic [7:0] seq, logic [47:3] addr, logic [7:0] mask, logic [1:0] region,
                                        logic [27:0] bundle);
    offer_sa = 1;
    offer_sa_req = '{seq: seq, addr: addr, mask: mask, region: region, bundle: bundle};
    dir_addr_sent[seq] = 1;
  endfunction

  function automatic void offer_data(logic [7:0] seq, logic [63:0] data);
    offer_sd = 1;
    offer_sd_req = '{seq: seq, data: data};
    dir_data_sent[seq] = 1;
  endfunction

  task automatic store(logic [7:0] seq, logic [47:3] addr, logic [7:0] mask, logic [1:0] region, logic [63:0] data,
                       logic [27:0] bundle);
    offer_address(seq, addr, mask, region, bundle);
    offer_data(seq, data);
    tick();
  endtask

  task automatic open_region(logic [7:0] first, output logic [1:0] id);
    offer_open = 1;
    offer_open_seq = first;
    settle();
    id = dir_next_id;
    dir_next_id = dir_next_id + 2'd1;
  endtask

  task automatic retire_region(logic [7:0] end_seq);
    offer_retire = 1;
    offer_retire_end = end_seq;
    settle();
    tick();
  endtask

  task automatic rollback_region(logic [1:0] id);
    offer_rollback = 1;
    offer_rollback_region = id;
    tick();
    dir_next_id = id;
  endtask

  // Load on one port, wait for the handshake and state the response the test expects.
  task automatic load_expect(int p, logic [47:3] addr, logic [7:0] mask, logic [7:0] pos, logic [1:0] region,
                             logic [1:0] outcome, logic [2:0] cause, logic [63:0] data = '0);
    offer_load(p, addr, mask, pos, region, next_load_bundle());
    settle();
    expect_resp(p, took_ld[p] + 4, outcome, cause, outcome == OUTCOME_FORWARD ? byte_select(data, mask) : '0);
  endtask

  // Send the halves that are still missing in [from, to), to words that nothing else uses.
  task automatic fill_stores(logic [7:0] from, logic [7:0] to, logic [1:0] region);
    for (logic [7:0] s = from; s != to; s = seq_add(s, 1)) begin
      if (!dir_addr_sent[s]) offer_address(s, word(36'hf_0000_0001, 63, s % 8), 8'hff, region, next_store_bundle());
      if (!dir_data_sent[s]) offer_data(s, store_data(store_serial));
      if (offer_sa || offer_sd) tick();
    end
  endtask

  function automatic void forget_stores(logic [7:0] from, int count);
    for (int i = 0; i < count; i++) begin
      dir_addr_sent[seq_add(from, i)] = 0;
      dir_data_sent[seq_add(from, i)] = 0;
    end
  endfunction

  // FORWARDING AND REPLAY
  task automatic test_forward();
    logic [35:0] tag = 36'h1_2345_6789;
    logic [35:0] other = tag ^ 36'h0_0010_0000;
    logic [47:3] w1 = word(tag, 5, 2);
    logic [47:3] w1_other = word(other, 5, 2);
    logic [47:3] w3 = word(tag, 7, 0);
    logic [47:3] w4 = word(tag, 9, 1);
    logic [63:0] d0 = store_data(1000);
    logic [63:0] d1 = store_data(1001);
    logic [63:0] d2 = store_data(1002);
    logic [63:0] d3 = store_data(1003);
    logic [63:0] d4 = store_data(1004);
    logic [1:0]  r0;
    logic [1:0]  r1;

    // full cover, both ports on one slot in one cycle
    open_region(0, r0);
    store(0, w1, 8'hff, r0, d0, next_store_bundle());
    offer_load(0, w1, 8'h0f, 1, r0, next_load_bundle());
    offer_load(1, w1, 8'hff, 1, r0, next_load_bundle());
    tick();
    expect_resp(0, took_ld[0] + 4, OUTCOME_FORWARD, 0, byte_select(d0, 8'h0f));
    expect_resp(1, took_ld[1] + 4, OUTCOME_FORWARD, 0, d0);

    // data not present in the own region, then the data half and a load in one cycle
    offer_address(1, w1, 8'hf0, r0, next_store_bundle());
    tick();
    load_expect(0, w1, 8'hf0, 2, r0, OUTCOME_REPLAY, {1'b1, CAUSE_NOT_PRESENT});
    offer_data(1, d1);
    offer_load(1, w1, 8'hf0, 2, r0, next_load_bundle());
    tick();
    expect_resp(1, took_ld[1] + 4, OUTCOME_FORWARD, 0, byte_select(d1, 8'hf0));

    // the youngest overlapping store decides: partial cover in the own region never clears
    repeat (3) begin
      load_expect(0, w1, 8'hff, 2, r0, OUTCOME_REPLAY, {1'b1, CAUSE_PARTIAL});
      ticks(3);
    end
    load_expect(0, w1, 8'h0f, 2, r0, OUTCOME_FORWARD, 0, d0);
    load_expect(1, w1_other, 8'h0f, 2, r0, OUTCOME_REPLAY, {1'b1, CAUSE_TAG});
    load_expect(1, w1_other, 8'h0f, 2, r0, OUTCOME_REPLAY, {1'b1, CAUSE_TAG});
    load_expect(0, w1, 8'hff, 0, r0, OUTCOME_CACHE, 0);
    load_expect(1, w1, 8'hff, 1, r0, OUTCOME_FORWARD, 0, d0);
    ticks(6);

    // the core rolls the region back and runs it again
    rollback_region(r0);
    forget_stores(0, 2);
    open_region(0, r0);
    store(0, w1, 8'h0f, r0, d2, next_store_bundle());
    offer_address(1, w3, 8'hff, r0, next_store_bundle());
    tick();
    load_expect(0, w1, 8'hff, 1, r0, OUTCOME_REPLAY, {1'b1, CAUSE_PARTIAL});

    // replays against an older region
    open_region(2, r1);
    load_expect(0, w1, 8'hff, 2, r1, OUTCOME_REPLAY, {1'b0, CAUSE_PARTIAL});
    load_expect(1, w3, 8'h0f, 2, r1, OUTCOME_REPLAY, {1'b0, CAUSE_NOT_PRESENT});
    load_expect(0, w1_other, 8'h0f, 2, r1, OUTCOME_REPLAY, {1'b0, CAUSE_TAG});
    load_expect(1, w1, 8'h0f, 2, r1, OUTCOME_FORWARD, 0, d2);
    offer_data(1, d3);
    tick();
    load_expect(1, w3, 8'h0f, 2, r1, OUTCOME_FORWARD, 0, d3);

    // data not present in the own region clears when the data half arrives
    offer_address(2, w4, 8'hff, r1, next_store_bundle());
    tick();
    load_expect(1, w4, 8'hff, 3, r1, OUTCOME_REPLAY, {1'b1, CAUSE_NOT_PRESENT});
    ticks(2);
    offer_data(2, d4);
    tick();
    load_expect(1, w4, 8'hff, 3, r1, OUTCOME_FORWARD, 0, d4);

    // partial cover and page tag against an older region clear once its stores commit
    ticks(4);
    retire_region(2);
    wait_free(2);
    load_expect(0, w1, 8'hff, 2, r1, OUTCOME_CACHE, 0);
    load_expect(1, w1_other, 8'h0f, 2, r1, OUTCOME_CACHE, 0);

    // a load at the region boundary sees the whole region
    load_expect(0, w4, 8'h3c, 3, r1, OUTCOME_FORWARD, 0, d4);
    ticks(6);
    retire_region(3);
    wait_free(3);
  endtask

  // INVERSIONS

  // Load at u and the store address half at u + gap, on one word.
  task automatic meet(int gap, int p);
    logic [47:3] w = word(36'h2_0000_0000 + 36'(inv_seq), 10, inv_seq % 8);
    logic [63:0] d = store_data(2000 + inv_seq);
    logic [27:0] sb = next_store_bundle();
    logic [27:0] lb = next_load_bundle();
    logic [7:0]  s = inv_seq++;
    int          u;
    int          t;
    offer_data(s, d);
    tick();
    if (gap < 0) begin
      offer_address(s, w, 8'hff, inv_r0, sb);
      ticks(-gap);
    end
    offer_load(p, w, 8'hff, 40, inv_r0, lb);
    if (gap == 0) offer_address(s, w, 8'hff, inv_r0, sb);
    settle();
    u = took_ld[p];
    if (gap > 0) begin
      ticks(gap - 1 - (edge_index - 1 - u));
      offer_address(s, w, 8'hff, inv_r0, sb);
      tick();
    end
    t = took_sa;
    if (gap <= 0) begin
      expect_resp(p, u + 4, OUTCOME_FORWARD, 0, d);
      expect_no_inv(t + 4);
    end else begin
      expect_resp(p, u + 4, OUTCOME_CACHE, 0);
      expect_inv(t + 4, sb, lb, inv_r0, p);
    end
    ticks(6);
  endtask

  // Loads that stream on either port every cycle, each to a page offset of its own.

  task automatic stream_tick();
    for (int p = 0; p < 2; p++) if (stream_on[p] && !offer_ld[p]) begin
      logic [47:3] w = word(36'h3_0000_0000 + 36'(stream_count), 32 + (stream_count / 8) % 32, stream_count % 8);
      offer_load(p, w, 8'hff, stream_pos, stream_region, next_load_bundle());
      stream_count++;
    end
    tick();
    for (int p = 0; p < 2; p++) if (stream_on[p] && took_ld[p] == edge_index - 1) begin
      stream_word[p][took_ld[p]] = offer_ld_req[p].addr;
      stream_bundle[p][took_ld[p]] = offer_ld_req[p].bundle;
    end
  endtask

  // Inversion reads in four consecutive cycles on port p while both ports take a load in every cycle
  // (R11). The recovery writes that meet the first two reads fill both buffer entries. The fourth store
  // hits the load of the cycle before it, whose data waits in the second entry, so its report must read
  // that entry. Afterwards one store per streamed load reads every record back from the memory.
  task automatic read_burst(int p, logic [1:0] region, logic [7:0] pos, inout logic [7:0] seq);
    int          first_stream;
    int          last_stream;
    logic [27:0] sb;

    stream_pos = pos;
    stream_region = region;
    stream_on = '{1, 1};
    repeat (6) stream_tick();
    first_stream = edge_index - 6;
    for (int i = 0; i < 4; i++) begin
      int at = i < 3 ? first_stream + 1 + i : edge_index - 1;
      if (!stream_word[p].exists(at)) begin
        bench_fail($sformatf("ld%0d took no streamed load in cycle %0d", p, at));
        return;
      end
      sb = next_store_bundle();
      offer_address(seq, stream_word[p][at], 8'hff, region, sb);
      seq = seq_add(seq, 1);
      stream_tick();
      expect_inv(took_sa + 4, sb, stream_bundle[p][at], region, p);
    end
    repeat (8) stream_tick();
    last_stream = edge_index - 1;
    stream_on = '{0, 0};
    settle();
    ticks(4);

    for (int q = 0; q < 2; q++)
      for (int at = first_stream; at <= last_stream; at++) begin
        if (!stream_word[q].exists(at)) continue;
        sb = next_store_bundle();
        offer_address(seq, stream_word[q][at], 8'hff, region, sb);
        seq = seq_add(seq, 1);
        tick();
        expect_inv(took_sa + 4, sb, stream_bundle[q][at], region, q);
      end
    ticks(6);
  endtask

  task automatic test_inversion();
    logic [1:0]  r1;
    logic [1:0]  r2;
    logic [35:0] tag = 36'h2_5555_0000;
    logic [47:3] w;
    logic [47:3] w_other;
    logic [27:0] sb;
    logic [27:0] lb;
    logic [27:0] lb2;
    int          u;
    int          t;

    open_region(0, inv_r0);
    inv_seq = 0;

    // the meeting rules, a store address before, with, and after a load
    meet(-1, 0);
    meet(0, 0);
    meet(0, 1);
    meet(1, 0);
    meet(1, 1);
    meet(2, 0);
    meet(3, 1);
    meet(5, 0);

    // the load read an older version: s8 forwarded, s10 arrives late
    w = word(tag, 12, 0);
    store(8, w, 8'hff, inv_r0, store_data(2100), next_store_bundle());
    offer_data(10, store_data(2101));
    tick();
    load_expect(0, w, 8'h0f, 40, inv_r0, OUTCOME_FORWARD, 0, store_data(2100));
    lb = offer_ld_req[0].bundle;
    ticks(3);
    sb = next_store_bundle();
    offer_address(10, w, 8'h01, inv_r0, sb);
    tick();
    expect_inv(took_sa + 4, sb, lb, inv_r0, 0);
    ticks(6);

    // the load read a younger version: s12 forwarded, the older s11 arrives late
    w = word(tag, 13, 1);
    store(12, w, 8'hff, inv_r0, store_data(2102), next_store_bundle());
    offer_data(11, store_data(2103));
    tick();
    load_expect(1, w, 8'hff, 40, inv_r0, OUTCOME_FORWARD, 0, store_data(2102));
    ticks(3);
    offer_address(11, w, 8'hff, inv_r0, next_store_bundle());
    tick();
    expect_no_inv(took_sa + 4);
    ticks(6);

    // the record keeps page tag bits [19:12] only
    w = word(tag, 14, 2);
    w_other = word(tag ^ 36'h0_1000_0000, 14, 2);
    load_expect(0, w, 8'hff, 40, inv_r0, OUTCOME_CACHE, 0);
    lb = offer_ld_req[0].bundle;
    offer_data(13, store_data(2104));
    tick();
    sb = next_store_bundle();
    offer_address(13, w_other, 8'hff, inv_r0, sb);
    tick();
    expect_inv(took_sa + 4, sb, lb, inv_r0, 0);
    ticks(6);
    w = word(tag, 15, 3);
    w_other = word(tag ^ 36'h0_0000_0010, 15, 3);
    load_expect(0, w, 8'hff, 40, inv_r0, OUTCOME_CACHE, 0);
    offer_data(14, store_data(2105));
    tick();
    offer_address(14, w_other, 8'hff, inv_r0, next_store_bundle());
    tick();
    expect_no_inv(took_sa + 4);
    ticks(6);

    // bytes that do not overlap
    w = word(tag, 16, 4);
    load_expect(1, w, 8'h0f, 40, inv_r0, OUTCOME_CACHE, 0);
    offer_data(15, store_data(2106));
    tick();
    offer_address(15, w, 8'hf0, inv_r0, next_store_bundle());
    tick();
    expect_no_inv(took_sa + 4);
    ticks(6);

    // hits on both ports of one region: port 0 is reported
    w = word(tag, 17, 5);
    load_expect(1, w, 8'hff, 40, inv_r0, OUTCOME_CACHE, 0);
    load_expect(0, w, 8'h80, 40, inv_r0, OUTCOME_CACHE, 0);
    lb = offer_ld_req[0].bundle;
    offer_data(16, store_data(2107));
    tick();
    sb = next_store_bundle();
    offer_address(16, w, 8'hff, inv_r0, sb);
    tick();
    expect_inv(took_sa + 4, sb, lb, inv_r0, 0);
    ticks(6);

    // two hits on one port and region: either may be reported
    w = word(tag, 18, 6);
    load_expect(1, w, 8'h0f, 40, inv_r0, OUTCOME_CACHE, 0);
    lb = offer_ld_req[1].bundle;
    load_expect(1, w, 8'hf0, 40, inv_r0, OUTCOME_CACHE, 0);
    lb2 = offer_ld_req[1].bundle;
    offer_data(17, store_data(2108));
    tick();
    sb = next_store_bundle();
    offer_address(17, w, 8'hff, inv_r0, sb);
    tick();
    want_inv_mode[took_sa + 4] = 3;
    want_inv[took_sa + 4] = '{store_bundle: sb, load_bundle: lb, region: inv_r0, port: 1};
    want_inv_loads[took_sa + 4].push_back(lb);
    want_inv_loads[took_sa + 4].push_back(lb2);
    ticks(6);

    // hits in two regions: the oldest region is reported, even from port 1
    open_region(40, r1);
    w = word(tag, 19, 7);
    load_expect(0, w, 8'hff, 45, r1, OUTCOME_CACHE, 0);
    load_expect(1, w, 8'hff, 40, inv_r0, OUTCOME_CACHE, 0);
    lb = offer_ld_req[1].bundle;
    offer_data(18, store_data(2109));
    tick();
    sb = next_store_bundle();
    offer_address(18, w, 8'hff, inv_r0, sb);
    tick();
    expect_inv(took_sa + 4, sb, lb, inv_r0, 1);
    ticks(6);

    // a rollback of the hit region within four cycles removes the report
    w = word(tag, 20, 0);
    load_expect(0, w, 8'hff, 45, r1, OUTCOME_CACHE, 0);
    offer_data(19, store_data(2110));
    tick();
    offer_address(19, w, 8'hff, inv_r0, next_store_bundle());
    tick();
    t = took_sa;
    expect_no_inv(t + 4);
    ticks(2);
    rollback_region(r1);
    ticks(4);

    // every region so far was named by a report, so the core rolls them back
    rollback_region(inv_r0);
    forget_stores(0, 70);
    ticks(2);

    // a commit of the version read, between the load and the late store (R1)
    open_region(0, r1);
    w = word(tag, 21, 1);
    store(0, w, 8'hff, r1, store_data(2111), next_store_bundle());
    fill_stores(1, 10, r1);
    open_region(10, r2);
    load_expect(0, w, 8'hff, 25, r2, OUTCOME_FORWARD, 0, store_data(2111));
    lb = offer_ld_req[0].bundle;
    offer_data(15, store_data(2112));
    tick();
    ticks(4);
    retire_region(10);
    wait_free(10);
    sb = next_store_bundle();
    offer_address(15, w, 8'h18, r2, sb);
    tick();
    expect_inv(took_sa + 4, sb, lb, r2, 0);
    ticks(6);

    // inversion reads in consecutive cycles under full load traffic, on each port (R11)
    begin
      logic [7:0] seq = 16;
      read_burst(0, r2, seq_add(8'd10, SLOTS - 1), seq);
      read_burst(1, r2, seq_add(8'd10, SLOTS - 1), seq);
    end
    rollback_region(r2);
    ticks(6);

    // every record of both ports, from the head left at seq 10
    record_sweep(10);
  endtask

  // RECORD SWEEP
  // With every record of a port free, loads accepted back to back take records 0, 1, 2 and so on, so a
  // fill of the port reaches the high records that random traffic seldom holds. Each record then gets
  // probe stores that differ from a hit in one condition. A hit round expects one report per probe, and
  // a no-hit round expects none.

  localparam int SWEEP_LOADS = RECORDS - 1;
  localparam int KIND_CACHE_HIT = 0;     // read the cache, probe older on one byte
  localparam int KIND_VERSION_HIT = 1;   // read a version, probe one or two younger than it
  localparam int KIND_DISJOINT = 2;      // read the cache, probe on every other byte
  localparam int KIND_YOUNGER = 3;       // read the cache, probes younger by 0, 1, 94 and 95
  localparam int KIND_OLDER = 4;         // read a version, probes older than it

  logic [8:0]   sweep_flip;
  logic [7:0]   sweep_tag[RECORDS + 1];
  int           sweep_fewest = RECORDS;
  int           sweep_hits;
  int           sweep_misses;

  function automatic int lowest_free(bit used[SLOTS], int from = 0);
    for (int i = from; i < SLOTS; i++) if (!used[i]) return i;
    return -1;
  endfunction

  function automatic logic [7:0] one_byte_of(logic [7:0] mask, int from);
    for (int i = 0; i < 8; i++) if (mask[(from + i) % 8]) return 8'(1) << ((from + i) % 8);
    return 8'h01;
  endfunction

  // Commit a region of n stores, then open and retire empty regions until the next id is the one wanted.
  task automatic sweep_advance(inout logic [7:0] head, input int n, input logic [1:0] want_id);
    logic [1:0]  r;
    logic [35:0] tag = {4'h9, 32'(rnd())};
    logic [7:0]  from = head;
    open_region(head, r);
    for (int i = 0; i < n; i++)
      store(seq_add(head, i), word(tag, i / 8, i % 8), rnd_mask(), r, store_data(store_serial), next_store_bundle());
    ticks(4);
    head = seq_add(head, n);
    retire_region(head);
    while (dir_next_id != want_id) begin
      open_region(head, r);
      retire_region(head);
    end
    wait_free(head);
    forget_stores(from, n);
  endtask

  // Loads of port p in four regions on one word, one byte each, and two of the other port. Each probe
  // hits a subset, and the report must name the oldest region in ring order, port 0 within a region.
  task automatic region_order(int p, logic [7:0] first);
    logic [1:0]  ids[4];
    logic [47:3] w = {28'(rnd()), 8'(rnd()), 9'(rnd())};
    logic [7:0]  pos = seq_add(first, 8);
    logic [27:0] own[4];
    logic [27:0] other[2];
    logic [7:0]  probe_mask[8] = '{8'h0a, 8'h0c, 8'h09, 8'h08, 8'h14, 8'h12, 8'h24, 8'h0f};
    int          want_group[8] = '{1, 2, 0, 3, 1, 1, 2, 0};
    int          want_port[8] = '{0, 0, 0, 0, 1, 2, 0, 0};     // 0 port p, 1 the other port, 2 port 0

    open_region(first, ids[0]);
    for (int g = 1; g < 4; g++) open_region(pos, ids[g]);
    for (int g = 0; g < 4; g++) begin
      offer_load(p, w, 8'(1) << g, pos, ids[g], next_load_bundle());
      own[g] = offer_ld_req[p].bundle;
      if (g == 1 || g == 3) begin
        offer_load(1 - p, w, 8'(1) << (g == 1 ? 4 : 5), pos, ids[g], next_load_bundle());
        other[g / 2] = offer_ld_req[1 - p].bundle;
      end
      settle();
    end
    ticks(2);
    for (int i = 0; i < 8; i++) begin
      int          port = want_port[i] == 2 ? 0 : (want_port[i] == 1 ? 1 - p : p);
      logic [27:0] sb = next_store_bundle();
      offer_address(seq_add(first, i), w, probe_mask[i], ids[0], sb);
      tick();
      expect_inv(took_sa + 4, sb, port == p ? own[want_group[i]] : other[0], ids[want_group[i]], 1'(port));
    end
    ticks(6);
    rollback_region(ids[0]);
    forget_stores(first, 8);
    ticks(2);
  endtask

  task automatic sweep_round(int p, bit hit, int turn, logic [7:0] first);
    int          kind[SWEEP_LOADS];
    int          group[SWEEP_LOADS];
    logic [47:3] load_word[SWEEP_LOADS];
    logic [7:0]  load_mask[SWEEP_LOADS];
    int          pos[SWEEP_LOADS];
    int          version[SWEEP_LOADS];
    int          probe[SWEEP_LOADS];
    logic [7:0]  probe_mask[SWEEP_LOADS];
    logic [27:0] bundle[SWEEP_LOADS];
    bit          taken[SWEEP_LOADS];
    int          order[SWEEP_LOADS];
    bit          used[SLOTS];
    logic [1:0]  ids[4];
    logic [27:0] upper = 28'(rnd());
    logic [47:3] younger_word = {upper, sweep_tag[RECORDS - 1], 9'(RECORDS - 1) ^ sweep_flip};
    logic [47:3] older_word = {upper, sweep_tag[RECORDS], 9'(RECORDS) ^ sweep_flip};
    int          shared_version = SLOTS - 8;
    int          younger_probe[4] = '{0, 1, SLOTS - 2, SLOTS - 1};
    int          older_probe[4] = '{SLOTS - 9, SLOTS - 10, SLOTS - 13, SLOTS / 3};
    int          distances[12] = '{SLOTS, SLOTS - 1, 1, 2, 64, 33, 80, 48, 17, 90, 5, 72};
    int          start = (turn * 17 + p * 29) % SWEEP_LOADS;
    int          filled = 0;

    // plan
    foreach (used[i]) used[i] = 0;
    if (!hit) begin
      used[shared_version] = 1;
      foreach (younger_probe[i]) used[younger_probe[i]] = 1;
      foreach (older_probe[i]) used[older_probe[i]] = 1;
    end
    for (int n = 0; n < SWEEP_LOADS; n++) begin
      int j = (start + n) % SWEEP_LOADS;
      order[n] = j;
      if (hit) kind[j] = j % 2 == turn % 2 ? KIND_VERSION_HIT : KIND_CACHE_HIT;
      else kind[j] = KIND_DISJOINT + (j + turn) % 3;
      group[j] = j < RECORDS - 8 && kind[j] != KIND_YOUNGER ? (j + 2 * turn + int'(!hit)) % 4 : 0;
      version[j] = -1;
      probe[j] = -1;
      load_mask[j] = rnd_mask();
      case (kind[j])
        KIND_CACHE_HIT: begin
          int d = distances[(j + turn) % 12];
          load_word[j] = {upper, sweep_tag[j], 9'(j) ^ sweep_flip};
          probe_mask[j] = one_byte_of(load_mask[j], j + turn);
          probe[j] = lowest_free(used);
          pos[j] = group[j] == 0 && probe[j] + d <= SLOTS ? probe[j] + d : SLOTS;
        end
        KIND_VERSION_HIT: begin
          load_word[j] = {upper, ~sweep_tag[j], ~(9'(j) ^ sweep_flip)};
          probe_mask[j] = one_byte_of(load_mask[j], j + turn);
          version[j] = lowest_free(used);
          if (version[j] >= 0) begin
            used[version[j]] = 1;
            probe[j] = lowest_free(used, version[j] + 1 + (j / 2 + turn) % 2);
            if (probe[j] < 0) probe[j] = lowest_free(used, version[j] + 1);
          end
          pos[j] = group[j] == 0 && probe[j] >= 0 ? probe[j] + 1 + j % 3 : SLOTS;
          if (pos[j] > SLOTS) pos[j] = SLOTS;
        end
        KIND_DISJOINT: begin
          load_word[j] = {upper, sweep_tag[j] ^ {8{turn[0]}}, 9'(j) ^ sweep_flip};
          load_mask[j] = 8'(1) << ((j + 3 * turn) % 8);
          probe_mask[j] = ~load_mask[j];
          probe[j] = lowest_free(used);
          pos[j] = SLOTS;
        end
        KIND_YOUNGER: begin
          load_word[j] = younger_word;
          pos[j] = 0;
        end
        default: begin
          load_word[j] = older_word;
          pos[j] = group[j] == 0 ? shared_version + 1 + j % 4 : SLOTS;
        end
      endcase
      if (probe[j] >= 0) used[probe[j]] = 1;
      else if (kind[j] <= KIND_DISJOINT) bench_fail($sformatf("record sweep: no sequence number left for record %0d", j));
    end

    // regions: A holds every store, B to D are empty and start at A's end
    open_region(first, ids[0]);
    for (int g = 1; g < 4; g++) open_region(seq_add(first, SLOTS), ids[g]);

    // versions read by the loads
    if (hit) begin
      foreach (order[n]) if (version[order[n]] >= 0)
        store(seq_add(first, version[order[n]]), load_word[order[n]], 8'hff, ids[0], store_data(store_serial), next_store_bundle());
    end else store(seq_add(first, shared_version), older_word, 8'hff, ids[0], store_data(store_serial), next_store_bundle());
    ticks(2);

    // fill the port in consecutive cycles
    foreach (taken[j]) taken[j] = 0;
    for (int j = 0; j < SWEEP_LOADS; j++) begin
      offer_load(p, load_word[j], load_mask[j], seq_add(first, pos[j]), ids[group[j]], next_load_bundle());
      bundle[j] = offer_ld_req[p].bundle;
      tick();
      if (took_ld[p] != edge_index - 1) break;
      taken[j] = 1;
      filled++;
    end
    if (filled < sweep_fewest) sweep_fewest = filled;
    if (filled < SWEEP_LOADS) bench_fail($sformatf("ld%0d took %0d loads in a row with every record free", p, filled));
    ticks(4);

    // probes
    if (!hit) begin
      foreach (younger_probe[i]) begin
        offer_address(seq_add(first, younger_probe[i]), younger_word, 8'hff, ids[0], next_store_bundle());
        tick();
        expect_no_inv(took_sa + 4);
      end
      foreach (older_probe[i]) begin
        offer_address(seq_add(first, older_probe[i]), older_word, 8'hff, ids[0], next_store_bundle());
        tick();
        expect_no_inv(took_sa + 4);
      end
    end
    foreach (order[n]) begin
      int          j = order[n];
      logic [27:0] sb;
      if (!taken[j] || probe[j] < 0 || kind[j] > KIND_DISJOINT) continue;
      sb = next_store_bundle();
      offer_address(seq_add(first, probe[j]), load_word[j], probe_mask[j], ids[0], sb);
      tick();
      if (kind[j] == KIND_DISJOINT) begin
        expect_no_inv(took_sa + 4);
        sweep_misses++;
      end else begin
        expect_inv(took_sa + 4, sb, bundle[j], ids[group[j]], 1'(p));
        sweep_hits++;
      end
    end
    ticks(6);

    // a load still offered belongs to the rolled-back region and is withdrawn
    rollback_region(ids[0]);
    offer_ld[p] = 0;
    forget_stores(first, SLOTS);
    ticks(2);
  endtask

  task automatic record_sweep(logic [7:0] head);
    int round = 0;
    sweep_flip = 9'(rnd());
    foreach (sweep_tag[j]) sweep_tag[j] = 8'(rnd());
    for (int turn = 0; turn < 7; turn++)
      for (int p = 0; p < 2; p++) begin
        bit hit = turn % 2 == 0;
        sweep_advance(head, 3 + (11 * round) % 37, 2'(turn / 2 + p + (hit ? 0 : 2)));
        region_order(p, head);
        sweep_round(p, hit, turn / 2, head);
        round++;
      end
    $display("record sweep: %0d hit probes, %0d disjoint probes, at least %0d records filled per round", sweep_hits, sweep_misses,
             sweep_fewest);
  endtask

  // ROLLBACK

  // A full ring of stores is rolled back behind its first region. Loads hoisted above the whole ring
  // must forward from every store that was kept and find none of the removed ones, which covers the
  // slots just below the head that only a full ring holds.
  task automatic full_ring_rollback(inout logic [7:0] head, input int keep);
    logic [1:0]  kept;
    logic [1:0]  removed;
    logic [35:0] tag = {4'h4, 32'(rnd())};
    logic [7:0]  pos = seq_add(head, SLOTS);
    int          serial = store_serial;

    open_region(head, kept);
    open_region(seq_add(head, keep), removed);
    for (int i = 0; i < SLOTS; i++)
      store(seq_add(head, i), word(tag, 8 + i / 8, i % 8), 8'hff, i < keep ? kept : removed, store_data(serial + i),
            next_store_bundle());
    ticks(2);
    rollback_region(removed);
    open_region(seq_add(head, keep), removed);
    for (int i = 0; i < SLOTS; i += 2) begin
      for (int p = 0; p < 2; p++) offer_load(p, word(tag, 8 + (i + p) / 8, (i + p) % 8), 8'hff, pos, removed, next_load_bundle());
      settle();
      for (int p = 0; p < 2; p++)
        if (i + p < keep) expect_resp(p, took_ld[p] + 4, OUTCOME_FORWARD, 0, store_data(serial + i + p));
        else expect_resp(p, took_ld[p] + 4, OUTCOME_CACHE, 0);
    end
    ticks(6);
    rollback_region(removed);
    retire_region(seq_add(head, keep));
    wait_free(seq_add(head, keep));
    forget_stores(head, SLOTS);
    $display("full ring rolled back at seq %0d with the head at slot %0d", seq_add(head, keep), head[6:0]);
    head = seq_add(head, keep);
  endtask

  // A rollback removes only the stores from the first number of the region rolled back. Here that
  // region opens SLOTS + 1 past an older held store, which must stay.
  task automatic far_region_rollback(inout logic [7:0] head);
    logic [1:0]  older;
    logic [1:0]  middle;
    logic [1:0]  far;
    logic [47:3] w = word(36'h4_0000_2222, 40, 0);

    open_region(head, older);
    store(head, w, 8'hff, older, store_data(3100), next_store_bundle());
    open_region(seq_add(head, 1), middle);
    open_region(seq_add(head, SLOTS + 1), far);
    rollback_region(far);
    load_expect(0, w, 8'hff, seq_add(head, 1), middle, OUTCOME_FORWARD, 0, store_data(3100));
    ticks(4);
    rollback_region(middle);
    retire_region(seq_add(head, 1));
    wait_free(seq_add(head, 1));
    forget_stores(head, 1);
    head = seq_add(head, 1);
  endtask

  task automatic test_rollback();
    logic [1:0]  ra;
    logic [1:0]  rb;
    logic [1:0]  rc;
    logic [1:0]  rd;
    logic [35:0] tag = 36'h4_0000_1111;
    logic [47:3] w = word(tag, 30, 0);
    logic [47:3] w2 = word(tag, 31, 1);
    int          k;
    int          keeps[4] = '{11, 46, 77, 89};

    // rollbacks in mid-traffic
    k_region_min = 4;
    k_region_max = 20;
    k_load_pct = 90;
    k_hoist_pct = 15;
    k_shuffle_pct = 40;
    k_store_pct = 80;
    k_rollback_permille = 25;
    k_lw_low_pct = 10;
    k_lw_burst = 6;
    k_open_margin = 6;
    engine_start();
    ticks(1500);
    engine_finish();

    // three regions open
    dir_next_id = core_next_id;
    begin
      logic [7:0] base = core_next_first;
      open_region(base, ra);
      store(base, w, 8'hff, ra, store_data(3000), next_store_bundle());
      open_region(seq_add(base, 1), rb);
      store(seq_add(base, 1), w2, 8'hff, rb, store_data(3001), next_store_bundle());
      open_region(seq_add(base, 2), rc);

      // responses of loads accepted in the last four cycles before a rollback are removed
      for (int i = 0; i < 5; i++) begin
        offer_load(0, w, 8'hff, seq_add(base, 2), rc, next_load_bundle());
        offer_load(1, w2, 8'hff, seq_add(base, 2), rc, next_load_bundle());
        if (i == 4) begin
          offer_rollback = 1;
          offer_rollback_region = rc;
          offer_address(seq_add(base, 2), w, 8'h01, rc, next_store_bundle());
          offer_data(seq_add(base, 2), store_data(3002));
        end
        tick();
        if (i == 0) begin
          expect_resp(0, took_ld[0] + 4, OUTCOME_FORWARD, 0, store_data(3000));
          expect_resp(1, took_ld[1] + 4, OUTCOME_FORWARD, 0, store_data(3001));
        end else begin
          expect_no_resp(0, took_ld[0] + 4);
          expect_no_resp(1, took_ld[1] + 4);
        end
      end
      dir_next_id = rc;

      // the half accepted with the rollback was removed
      open_region(seq_add(base, 2), rc);
      load_expect(0, w, 8'hff, seq_add(base, 3), rc, OUTCOME_FORWARD, 0, store_data(3000));
      store(seq_add(base, 2), w, 8'h0f, rc, store_data(3003), next_store_bundle());
      load_expect(1, w, 8'hff, seq_add(base, 3), rc, OUTCOME_REPLAY, {1'b1, CAUSE_PARTIAL});
      ticks(4);

      // a rollback removes a store check in flight
      load_expect(0, w2, 8'hff, seq_add(base, 10), rc, OUTCOME_FORWARD, 0, store_data(3001));
      offer_data(seq_add(base, 3), store_data(3004));
      tick();
      offer_address(seq_add(base, 3), w2, 8'hff, rc, next_store_bundle());
      tick();
      expect_no_inv(took_sa + 4);
      ticks(2);
      offer_rollback = 1;
      offer_rollback_region = rc;

      // open and rollback in one cycle: the open takes the id rolled back
      offer_open = 1;
      offer_open_seq = seq_add(base, 2);
      tick();
      if (took_open != took_rollback) bench_fail("open and rollback were not accepted in one cycle");
      dir_next_id = rc + 2'd1;
      load_expect(1, w, 8'hff, seq_add(base, 2), rc, OUTCOME_FORWARD, 0, store_data(3000));
      load_expect(0, w, 8'hff, seq_add(base, 3), rc, OUTCOME_FORWARD, 0, store_data(3000));
      ticks(4);

      // a rollback naming a region that is not open does nothing
      offer_rollback = 1;
      offer_rollback_region = rc + 2'd1;
      tick();
      load_expect(0, w2, 8'hff, seq_add(base, 2), rc, OUTCOME_FORWARD, 0, store_data(3001));
      ticks(4);

      // retire, rollback and open offered in one cycle with four regions open: the retire goes first,
      // then the rollback, and the open waits for the cycle after, because open ready follows the
      // count at the start of the cycle
      open_region(seq_add(base, 3), rd);
      offer_retire = 1;
      offer_retire_end = seq_add(base, 1);
      while (!(rg_retire_ready && rg_retire_valid) && offer_retire) tick();
      if (offer_retire) begin
        offer_rollback = 1;
        offer_rollback_region = rc;
        offer_open = 1;
        offer_open_seq = seq_add(base, 2);
        tick();
        if (took_retire != took_rollback) bench_fail("retire and rollback were not accepted in one cycle");
        if (took_open == took_rollback) bench_fail("open accepted in a cycle that started with four regions open");
        settle();
        if (took_open != took_rollback + 1) bench_fail("open not accepted in the cycle after the retire and rollback");
      end else bench_fail("retire was accepted before the test could pair it with a rollback");
      dir_next_id = rc + 2'd1;
      store(seq_add(base, 2), w, 8'hf0, rc, store_data(3005), next_store_bundle());
      load_expect(0, w, 8'hf0, seq_add(base, 3), rc, OUTCOME_FORWARD, 0, store_data(3005));
      ticks(6);

      // roll back everything that is open
      rollback_region(rb);
      ticks(2);
      dir_next_id = rb;
      open_region(seq_add(base, 1), rb);
      store(seq_add(base, 1), w2, 8'hff, rb, store_data(3006), next_store_bundle());
      load_expect(1, w2, 8'hff, seq_add(base, 2), rb, OUTCOME_FORWARD, 0, store_data(3006));
      ticks(6);
      retire_region(seq_add(base, 2));
      wait_free(seq_add(base, 2));

      // full rings with the head at four slot positions
      base = seq_add(base, 2);
      foreach (keeps[i]) full_ring_rollback(base, keeps[i]);
      far_region_rollback(base);
    end
  endtask

  // RETIRE
  task automatic test_retire();
    logic [1:0]  ra;
    logic [1:0]  rb;
    logic [35:0] tag = 36'h5_0000_2222;
    logic [47:3] w = word(tag, 40, 0);
    logic [27:0] sb;
    logic [27:0] lb;
    int          t;
    int          u;
    int          outstanding[int];
    int          pending[$];

    // retire next to a late store address of the region that hits no load (R6)
    open_region(0, ra);
    for (int i = 0; i < 5; i++) store(8'(i), word(tag, 41, i), 8'hff, ra, store_data(4000 + i), next_store_bundle());
    load_expect(0, w, 8'hff, 6, ra, OUTCOME_CACHE, 0);
    offer_data(5, store_data(4005));
    tick();
    ticks(2);
    offer_address(5, word(tag, 41, 7), 8'hff, ra, next_store_bundle());
    tick();
    t = took_sa;
    expect_no_inv(t + 4);
    offer_retire = 1;
    offer_retire_end = 6;
    settle();
    $display("retire after a late store address: store in cycle %0d, retire accepted in cycle %0d", t, took_retire);
    if (took_retire < t + 4) bench_fail("retire accepted before the late store's check was done");

    // a late store address that hits a load of the region holds its retire back for good
    open_region(6, rb);
    for (int i = 0; i < 4; i++) store(8'(6 + i), word(tag, 42, i), 8'hff, rb, store_data(4010 + i), next_store_bundle());
    load_expect(0, word(tag, 42, 5), 8'hff, 11, rb, OUTCOME_CACHE, 0);
    lb = offer_ld_req[0].bundle;
    offer_data(10, store_data(4014));
    tick();
    ticks(2);
    sb = next_store_bundle();
    offer_address(10, word(tag, 42, 5), 8'hff, rb, sb);
    tick();
    t = took_sa;
    expect_inv(t + 4, sb, lb, rb, 0);
    offer_retire = 1;
    offer_retire_end = 11;
    ticks(24);
    if (!offer_retire) bench_fail($sformatf("retire of a region named by an inversion report accepted in cycle %0d", took_retire));
    rollback_region(rb);
    offer_retire = 0;
    forget_stores(6, 5);
    ticks(2);

    // retire next to a load of the region
    open_region(6, rb);
    store(6, word(tag, 42, 0), 8'hff, rb, store_data(4006), next_store_bundle());
    ticks(6);
    load_expect(1, word(tag, 42, 0), 8'hff, 7, rb, OUTCOME_FORWARD, 0, store_data(4006));
    u = took_ld[1];
    offer_retire = 1;
    offer_retire_end = 7;
    settle();
    $display("retire after a load: load in cycle %0d, retire accepted in cycle %0d", u, took_retire);
    wait_free(7);

    // two retires with valid held across the first transfer: the second waits on its own checks
    open_region(7, ra);
    store(7, word(tag, 42, 1), 8'hff, ra, store_data(4007), next_store_bundle());
    open_region(8, rb);
    store(8, word(tag, 42, 2), 8'hff, rb, store_data(4008), next_store_bundle());
    t = took_sa;
    offer_retire = 1;
    offer_retire_end = 8;
    settle();
    offer_retire = 1;
    offer_retire_end = 9;
    settle();
    $display("back-to-back retires: store in cycle %0d, second retire accepted in cycle %0d", t, took_retire);
    wait_free(9);

    // A region of RECORDS loads on one port with repeated replays (R3). Every replay keeps its record for
    // the region, so the retries always find one while the region holds the whole port.
    for (int round = 0; round < 2; round++) begin
      logic [7:0] first = round == 0 ? 8'd9 : 8'd17;
      int loads = RECORDS;
      int issued = 0;
      int answered = 0;
      int replays = 0;
      int data_sent = 0;
      int offered = -1;
      int start;
      open_region(first, ra);
      for (int i = 0; i < 8; i++) begin
        offer_address(seq_add(first, i), word(tag, 43 + round, i), 8'hff, ra, next_store_bundle());
        tick();
      end
      outstanding.delete();
      pending.delete();
      start = edge_index;
      while (answered < loads && edge_index - start < 2000) begin
        int k;
        if (!offer_ld[0]) begin
          offered = -1;
          if (pending.size() > 0 && edge_index % 3 == 0) offered = pending.pop_front();
          else if (issued < loads) offered = issued++;
          if (offered >= 0)
            offer_load(0, offered < 8 ? word(tag, 43 + round, offered) : word(tag ^ 36'h1, 50 + offered / 8, offered % 8),
                       8'hff, seq_add(first, 8), ra, next_load_bundle());
        end
        if (edge_index - start >= 150 && data_sent < 8) begin
          offer_data(seq_add(first, data_sent), store_data(4100 + 8 * round + data_sent));
          data_sent++;
        end
        tick();
        k = edge_index - 1;
        if (took_ld[0] == k) outstanding[k] = offered;
        if (resp_seen[0] && outstanding.exists(k - 4)) begin
          if (resp_last[0].outcome == OUTCOME_REPLAY) begin
            pending.push_back(outstanding[k - 4]);
            replays++;
          end else answered++;
          outstanding.delete(k - 4);
        end
      end
      $display("region of %0d loads on ld0: %0d answered after %0d replays, in cycle %0d", loads, answered, replays, edge_index);
      if (answered < loads) begin
        bench_fail($sformatf("only %0d of %0d loads of one region completed on ld0", answered, loads));
        finish_run("stuck region");
      end
      ticks(4);
      if (round == 1) retire_region(seq_add(first, 8));
      else begin
        // With every record held by the region, loads of the next region are taken at once and replayed
        // for want of a record until the retire frees the port.
        int blocked_taken = 0;
        open_region(seq_add(first, 8), rb);
        for (int i = 0; i < 12; i++) begin
          if (!offer_ld[0]) offer_load(0, word(tag ^ 36'h2, 60, i % 8), 8'hff, seq_add(first, 8), rb, next_load_bundle());
          tick();
          if (took_ld[0] == edge_index - 1) begin
            blocked_taken++;
            expect_resp(0, took_ld[0] + 4, OUTCOME_REPLAY, CAUSE_NO_RECORD);
          end
        end
        if (blocked_taken < 12) bench_fail($sformatf("ld0 took %0d of 12 loads in consecutive cycles with its records held", blocked_taken));
        offer_retire = 1;
        offer_retire_end = seq_add(first, 8);
        settle();
        tick();
        load_expect(0, word(tag ^ 36'h2, 60, 0), 8'hff, seq_add(first, 8), rb, OUTCOME_CACHE, 0);
        ticks(4);
        rollback_region(rb);
        ticks(2);
      end
    end
    wait_free(25);
  endtask

  // COMMIT AND LINE WRITES
  task automatic test_commit();
    logic [1:0]  r;
    logic [1:0]  rf;
    logic [35:0] tag = 36'h6_0000_3333;
    logic [7:0]  s;
    logic [7:0]  base;
    logic [7:0]  mask;
    int          accepted_at;
    int          load_cycle[2][$];

    // merging, with younger bytes replacing older ones
    open_region(0, r);
    store(0, word(tag, 1, 0), 8'hff, r, store_data(5000), next_store_bundle());
    store(1, word(tag, 1, 0), 8'h0f, r, store_data(5001), next_store_bundle());
    store(2, word(tag, 1, 3), 8'h80, r, store_data(5002), next_store_bundle());
    store(3, word(tag, 1, 0), 8'h01, r, store_data(5003), next_store_bundle());
    store(4, word(tag, 2, 1), 8'hff, r, store_data(5004), next_store_bundle());
    store(5, word(tag, 1, 5), 8'hff, r, store_data(5005), next_store_bundle());
    store(6, word(tag, 1, 5), 8'hf0, r, store_data(5006), next_store_bundle());
    ticks(4);
    retire_region(7);
    wait_free(7);

    // a lone store followed only by loads (R2)
    open_region(7, r);
    store(7, word(tag, 3, 2), 8'h3c, r, store_data(5007), next_store_bundle());
    ticks(4);
    retire_region(8);
    open_region(8, rf);
    for (int i = 0; i < 30; i++) begin
      offer_load(i % 2, word(tag, 4, i % 8), 8'hff, 8, rf, next_load_bundle());
      tick();
    end
    settle();
    wait_free(8);

    // a full ring of stores to one line (R2); the last load is a whole ring younger than the first store
    retire_region(8);
    open_region(8, r);
    for (int i = 0; i < SLOTS; i++) begin
      s = seq_add(8, i);
      mask = i == 0 ? 8'h80 : (i % 8 == 0 ? 8'h7f : rnd_mask());
      offer_address(s, word(tag, 5, i % 8), mask, r, next_store_bundle());
      offer_data(s, store_data(5100 + i));
      if (i % 16 == 3) offer_load(i % 32 == 3, word(tag, 5, i % 8), rnd_mask(), s, r, next_load_bundle());
      tick();
    end
    base = seq_add(8, SLOTS);
    offer_load(0, word(tag, 5, 0), 8'h80, base, r, next_load_bundle());
    settle();
    expect_resp(0, took_ld[0] + 4, OUTCOME_FORWARD, 0, byte_select(store_data(5100), 8'h80));
    ticks(4);
    retire_region(base);
    wait_free(base, 600);

    // line-write back-pressure
    open_region(base, r);
    lw_ready_drive = 0;
    for (int i = 0; i < 16; i++)
      store(seq_add(base, i), word(tag, 6 + i / 4, i % 8), rnd_mask(), r, store_data(5300 + i), next_store_bundle());
    ticks(4);
    base = seq_add(base, 16);
    retire_region(base);
    ticks(40);
    repeat (80) begin
      lw_ready_drive = chance(50);
      tick();
    end
    lw_ready_drive = 1;
    wait_free(base);

    // loads to a line in every cycle around its acceptance (R5)
    open_region(base, r);
    store(base, word(tag, 12, 4), 8'hff, r, store_data(5400), next_store_bundle());
    ticks(4);
    base = seq_add(base, 1);
    open_region(base, rf);
    lw_ready_drive = 0;
    retire_region(base);
    accepted_at = -1;
    log_responses = 1;
    for (int i = 0; i < 40; i++) begin
      offer_load(0, word(tag, 12, 4), 8'hff, base, rf, next_load_bundle());
      offer_load(1, word(tag, 12, 4), 8'h0f, base, rf, next_load_bundle());
      if (i == 12) lw_ready_drive = 1;
      tick();
      for (int p = 0; p < 2; p++) if (took_ld[p] == edge_index - 1) load_cycle[p].push_back(took_ld[p]);
      if (fire_lw) accepted_at = edge_index - 1;
    end
    settle();
    ticks(6);
    if (accepted_at < 0) bench_fail("the line write was not accepted");
    for (int p = 0; p < 2; p++) foreach (load_cycle[p][i]) begin
      int u = load_cycle[p][i];
      logic [1:0] want = u < accepted_at + LINE_HOLD ? OUTCOME_FORWARD : OUTCOME_CACHE;
      if (!resp_log[p].exists(u + 4)) bench_fail($sformatf("ld%0d: no response logged for the load of cycle %0d", p, u));
      else if (resp_log[p][u + 4].outcome != want)
        bench_fail($sformatf("ld%0d: load of cycle %0d, line accepted in cycle %0d: outcome %0d", p, u, accepted_at,
                             resp_log[p][u + 4].outcome));
    end
    $display("line accepted in cycle %0d, loads checked from cycle %0d to %0d", accepted_at, load_cycle[0][0],
             load_cycle[0][load_cycle[0].size() - 1]);

    // CTRL.MERGE = 0: every store is a line of its own
    set_ctrl(32'h1);
    for (int i = 0; i < 6; i++) store(seq_add(base, i), word(tag, 13, i % 4), 8'hff, rf, store_data(5500 + i), next_store_bundle());
    ticks(4);
    base = seq_add(base, 6);
    retire_region(base);
    wait_free(base);
    set_ctrl(32'h3);
  endtask

  // REVIEW CASES AND MODEL SCENARIOS
  // Every case starts from a core reset, so a case that fails leaves nothing behind for the next one.
  // Cycle n of a case is edge scene_base + n, counted from 1 at the first cycle after the reset.

  int           case_errors;
  int           case_start;
  int           scene_base;

  task automatic fresh_start();
    core_reset(4);
    want_resp[0].delete();
    want_resp[1].delete();
    want_resp_mode[0].delete();
    want_resp_mode[1].delete();
    want_inv.delete();
    want_inv_mode.delete();
    want_inv_loads.delete();
    foreach (dir_addr_sent[i]) begin
      dir_addr_sent[i] = 0;
      dir_data_sent[i] = 0;
    end
    scene_base = edge_index - 1;
  endtask

  task automatic case_begin();
    fresh_start();
    case_mark();
    case_start = scene_base;
    model.error_limit = model.errors + 12;
    bench_print_until = bench_errors + 12;
  endtask

  function automatic string either(bit condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic void case_mark();
    case_errors = model.errors + bench_errors;
  endfunction

  function automatic void case_result(string name, string checked);
    int errors = model.errors + bench_errors - case_errors;
    if (errors > 0) $display("%s: %s: FAIL, %0d errors", name, checked, errors);
    else $display("%s: %s: pass", name, checked);
  endfunction

  task automatic case_end(string name, string checked);
    lw_ready_drive = 1;
    ticks(8);
    case_result(name, checked);
  endtask

  // An offer that is still pending once its cycle has passed is a failure. It is dropped so that the
  // case can go on and the log shows the error once.
  function automatic void scene_offers_taken(int n);
    for (int p = 0; p < 2; p++) if (offer_ld[p]) begin
      bench_fail($sformatf("ld%0d: the load offered for cycle %0d was not accepted", p, n));
      offer_ld[p] = 0;
    end
    if (offer_sa || offer_sd || offer_open) begin
      bench_fail($sformatf("a store half or open offered for cycle %0d was not accepted", n));
      {offer_sa, offer_sd, offer_open} = 0;
    end
  endfunction

  task automatic scene_at(int n);
    if (edge_index > scene_base + n) bench_fail($sformatf("case step for cycle %0d comes in cycle %0d", n, edge_index - scene_base));
    while (edge_index < scene_base + n) begin
      tick();
      scene_offers_taken(edge_index - 1 - scene_base);
    end
  endtask

  // Wait for the retire that the scenario table accepts in cycle due. Where the design takes it later,
  // the later steps move with it.
  task automatic scene_retire_done(int due, int limit = 40);
    int start = edge_index;
    while (offer_retire && edge_index - start < limit) tick();
    if (offer_retire) bench_fail($sformatf("retire with end %0d not accepted within %0d cycles", offer_retire_end, limit));
    else if (took_retire > scene_base + due) scene_base = took_retire - due;
  endtask

  function automatic void scene_open(logic [7:0] first, output logic [1:0] id);
    offer_open = 1;
    offer_open_seq = first;
    id = dir_next_id;
    dir_next_id = dir_next_id + 2'd1;
  endfunction

  function automatic void scene_retire(logic [7:0] end_seq);
    offer_retire = 1;
    offer_retire_end = end_seq;
  endfunction

  // Offer a load and wait up to limit cycles for it. A port that does not take it fails the case.
  task automatic send_load(int p, logic [47:3] addr, logic [7:0] mask, logic [7:0] pos, logic [1:0] region,
                           output logic [27:0] bundle, output bit taken, input int limit = 40);
    int start = edge_index;
    offer_load(p, addr, mask, pos, region, next_load_bundle());
    bundle = offer_ld_req[p].bundle;
    tick();
    while (offer_ld[p] && edge_index - start < limit) tick();
    taken = !offer_ld[p];
    if (!taken) bench_fail($sformatf("ld%0d did not take a load of region %0d within %0d cycles (ready %0d)", p, region, limit,
                                     p == 0 ? ld0_ready : ld1_ready));
  endtask

  // S1 POSITION TOO FAR
  task automatic review_position();
    logic [1:0]  q1;
    logic [1:0]  q2;
    logic [1:0]  r;
    logic [35:0] tag = 36'ha_0000_0101;
    logic [47:3] w = word(tag, 2, 5);
    int          loads[$];
    int          far = 0;
    int          near = 0;

    // older regions hold stores 0 to 89, with 5 and 80 on the load's word
    case_begin();
    open_region(0, q1);
    open_region(45, q2);
    for (int i = 0; i < 90; i++) begin
      logic [47:3] a = i < 45 ? word(tag, 8 + i, i % 8) : word(tag ^ 36'h2, i - 45, i % 8);
      if (i == 5 || i == 80) a = w;
      store(seq_of(i), a, 8'hff, i < 45 ? q1 : q2, store_data(9000 + i), next_store_bundle());
    end
    open_region(90, r);

    // hoisted above stores 90 to 109 of R, 110 past F
    offer_load(0, w, 8'hff, seq_of(110), r, next_load_bundle());
    offer_load(1, w, 8'hff, seq_of(96), r, next_load_bundle());
    settle();
    expect_resp(0, took_ld[0] + 4, OUTCOME_REPLAY, CAUSE_FAR);
    expect_resp(1, took_ld[1] + 4, OUTCOME_FORWARD, 0, store_data(9080));
    load_expect(1, w, 8'hff, seq_of(97), r, OUTCOME_REPLAY, CAUSE_FAR);
    ticks(4);

    // position 100 in every cycle while Q1 commits one line per store
    log_responses = 1;
    scene_retire(45);
    for (int i = 0; i < 40; i++) begin
      offer_load(1, word(tag ^ 36'h4, 40, i % 8), 8'hff, seq_of(100), r, next_load_bundle());
      tick();
      if (took_ld[1] == edge_index - 1) loads.push_back(took_ld[1]);
    end
    settle();
    ticks(6);
    log_responses = 0;
    foreach (loads[i]) if (resp_log[1].exists(loads[i] + 4)) begin
      if (resp_log[1][loads[i] + 4].cause == CAUSE_FAR && resp_log[1][loads[i] + 4].outcome == OUTCOME_REPLAY) far++;
      else near++;
    end
    if (far == 0 || near == 0) bench_fail($sformatf("position 100 during the commit: %0d too far, %0d not, expected both", far, near));

    // retry once Q1 is freed
    wait_free(45, 400);
    load_expect(0, w, 8'hff, seq_of(110), r, OUTCOME_FORWARD, 0, store_data(9080));
    ticks(4);
    case_end("review S1", $sformatf("stores 0-89 held, load at 110 replayed with cause 3, 96 forwarded, 97 cause 3, position 100 during the commit %0d times cause 3 then %0d times not, retry at 110 after the commit forwarded from seq 80",
                                    far, near));
  endtask

  // S2 RETIRE HELD ACROSS A REPORT
  task automatic review_retire_report();
    logic [1:0]  q;
    logic [1:0]  r;
    logic [35:0] tag = 36'ha_0000_0202;
    logic [47:3] w = word(tag, 3, 3);
    logic [27:0] sb;
    logic [27:0] lb;
    int          t;
    int          older_retired;
    bit          held_same;
    bit          held_older;

    // last store address of R together with its retire
    case_begin();
    open_region(0, r);
    for (int i = 0; i < 3; i++) store(8'(i), word(tag, 10, i), 8'hff, r, store_data(9100 + i), next_store_bundle());
    offer_data(3, store_data(9103));
    tick();
    load_expect(0, w, 8'hff, 4, r, OUTCOME_CACHE, 0);
    lb = offer_ld_req[0].bundle;
    ticks(4);
    sb = next_store_bundle();
    offer_address(3, w, 8'hff, r, sb);
    scene_retire(4);
    tick();
    t = took_sa;
    expect_inv(t + 4, sb, lb, r, 0);
    ticks(30);
    held_same = offer_retire;
    if (!offer_retire) bench_fail($sformatf("retire of region %0d accepted in cycle %0d, store address of the hit in cycle %0d", r, took_retire, t));
    rollback_region(r);
    offer_retire = 0;
    ticks(2);

    // the region runs again and retires
    forget_stores(0, 4);
    open_region(0, r);
    for (int i = 0; i < 4; i++) store(8'(i), word(tag, 11, i), 8'hff, r, store_data(9110 + i), next_store_bundle());
    ticks(4);
    retire_region(4);
    wait_free(4);

    // store of the older region Q against a load of R
    open_region(4, q);
    for (int i = 4; i < 7; i++) store(8'(i), word(tag, 12, i), 8'hff, q, store_data(9120 + i), next_store_bundle());
    offer_data(7, store_data(9127));
    tick();
    open_region(8, r);
    for (int i = 8; i < 10; i++) store(8'(i), word(tag, 13, i), 8'hff, r, store_data(9130 + i), next_store_bundle());
    load_expect(0, w, 8'hff, 10, r, OUTCOME_CACHE, 0);
    lb = offer_ld_req[0].bundle;
    ticks(4);
    sb = next_store_bundle();
    offer_address(7, w, 8'hff, q, sb);
    scene_retire(8);
    tick();
    t = took_sa;
    expect_inv(t + 4, sb, lb, r, 0);
    while (offer_retire && edge_index - t < 40) tick();
    if (offer_retire) bench_fail("retire of the older region was never accepted");
    older_retired = took_retire;
    scene_retire(10);
    ticks(30);
    held_older = offer_retire;
    if (!offer_retire) bench_fail($sformatf("retire of region %0d accepted in cycle %0d after a report named it in cycle %0d", r, took_retire, t + 4));
    rollback_region(r);
    offer_retire = 0;
    ticks(2);
    case_end("review S2", $sformatf("retire valid from the cycle of the last store address (%0d), report in %0d, retire %s for 30 cycles and dropped after the rollback; older-region store: Q retired in cycle %0d, R %s",
                                    t, t + 4, either(held_same, "held", "NOT held"), older_retired, either(held_older, "held", "NOT held")));
  endtask

  // S3 RECORDS OF ONE REGION
  task automatic review_records();
    logic [1:0]  a;
    logic [1:0]  b;
    logic [35:0] tag = 36'ha_0000_0303;
    logic [47:3] w = word(tag, 2, 0);
    logic [27:0] bundle;
    bit          taken;
    int          u;
    int          retire_at;
    int          refused = 0;
    int          granted = 0;
    int          filled = 0;
    int          full_rounds = 0;
    int          reserve_retries = 0;

    // region A with 64 loads on ld0, the last one replayed
    case_begin();
    open_region(0, a);
    offer_address(0, w, 8'hff, a, next_store_bundle());
    tick();
    open_region(1, b);
    for (int j = 0; j < RECORDS - 1; j++) begin
      send_load(0, word(tag, 10 + j / 8, j % 8), 8'hff, 1, a, bundle, taken, 20);
      if (!taken) break;
      if (took_ld[0] != edge_index - 1) bench_fail($sformatf("ld0 took load %0d of region A late", j));
      expect_resp(0, took_ld[0] + 4, OUTCOME_CACHE, 0);
      filled++;
    end
    if (filled == RECORDS - 1) send_load(0, w, 8'hff, 1, a, bundle, taken, 20);
    if (filled == RECORDS - 1 && taken) begin
      u = took_ld[0];
      expect_resp(0, u + 4, OUTCOME_REPLAY, {1'b1, CAUSE_NOT_PRESENT});

      // B's loads around the reservation of L's record
      for (int i = 1; i <= 8; i++) begin
        offer_load(0, word(tag, 30, i % 8), 8'hff, 1, b, next_load_bundle());
        tick();
        if (took_ld[0] != u + i) bench_fail($sformatf("ld0 did not take B's load in cycle u+%0d", i));
        else expect_resp(0, took_ld[0] + 4, OUTCOME_REPLAY, CAUSE_NO_RECORD);
        scene_offers_taken(i);
      end

      // L again, then B's loads around A's retire
      offer_data(0, store_data(9200));
      tick();
      load_expect(0, w, 8'hff, 1, a, OUTCOME_FORWARD, 0, store_data(9200));
      ticks(3);
      scene_retire(1);
      while (offer_retire && edge_index - u < 200) begin
        offer_load(0, word(tag, 31, 0), 8'hff, 1, b, next_load_bundle());
        tick();
        if (took_ld[0] == edge_index - 1) begin
          expect_resp(0, took_ld[0] + 4, OUTCOME_REPLAY, CAUSE_NO_RECORD);
          refused++;
        end
        scene_offers_taken(edge_index - 1 - scene_base);
      end
      retire_at = took_retire;
      load_expect(0, word(tag, 31, 1), 8'hff, 1, b, OUTCOME_CACHE, 0);
      if (took_ld[0] != retire_at + 1) bench_fail($sformatf("B's load after the retire in cycle %0d came in cycle %0d", retire_at, took_ld[0]));
      load_expect(0, word(tag, 31, 2), 8'hff, 1, b, OUTCOME_CACHE, 0);
      granted = 2;
    end
    ticks(6);

    // every record of both ports under each region id
    fresh_start();
    for (int id = 0; id < 4; id++) begin
      for (int probed = 0; probed < 2; probed++) begin
        bit done;
        probe_round(tag ^ 36'h8, probed, done);
        full_rounds += int'(done);
      end
      for (int phase = 0; phase < 5; phase++) reserve_round(tag ^ 36'h10, phase, reserve_retries);
      advance_id(2'(id + 1));
    end
    case_end("review S3", $sformatf("region A %0d of 64 loads on ld0 with the last replayed, B's 8 loads in cycles u+1 to u+8 cause 7, retry forwarded, B %0d loads cause 7 up to the retire and %0d with a record after; %0d of 8 rounds of 64 loads on both ports with a probe per record, %0d retries of reserved records with the ports full, region ids 0 to 3",
                                    filled + int'(filled == RECORDS - 1 && taken), refused, granted, full_rounds, reserve_retries));
  endtask

  // Open and retire empty regions at seq 0 until the next id is the one wanted.
  task automatic advance_id(logic [1:0] want);
    logic [1:0] r;
    while (dir_next_id != want) begin
      open_region(0, r);
      retire_region(0);
    end
  endtask

  // 64 loads of one region on both ports in consecutive cycles, then a probe store against each load of
  // one port. Loads read the cache, so every probe is reported with its own load's bundle.
  task automatic probe_round(logic [35:0] tag, int probed, output bit done);
    logic [1:0]  c;
    logic [27:0] port_bundle[2][RECORDS];
    done = 1;
    open_region(0, c);
    for (int j = 0; j < RECORDS && done; j++) begin
      for (int p = 0; p < 2; p++) begin
        offer_load(p, word(tag, 16 + j / 8, j % 8), 8'(1) << p, RECORDS, c, next_load_bundle());
        port_bundle[p][j] = offer_ld_req[p].bundle;
      end
      tick();
      for (int p = 0; p < 2; p++) begin
        if (took_ld[p] == edge_index - 1) expect_resp(p, took_ld[p] + 4, OUTCOME_CACHE, 0);
        else begin
          bench_fail($sformatf("ld%0d did not take load %0d of region %0d in consecutive cycles", p, j, c));
          done = 0;
        end
      end
    end
    if (done) begin
      ticks(2);
      for (int j = 0; j < RECORDS; j++) begin
        logic [27:0] sb = next_store_bundle();
        offer_address(8'(j), word(tag, 16 + j / 8, j % 8), 8'(1) << probed, c, sb);
        tick();
        expect_inv(took_sa + 4, sb, port_bundle[probed][j], c, 1'(probed));
      end
    end
    ticks(6);
    rollback_region(c);
    offer_ld = '{0, 0};      // a load still offered belongs to the removed region
    forget_stores(0, RECORDS);
    ticks(2);
  endtask

  // 64 loads of one region on both ports, of which some replay against store 0 while its data is held
  // back. Phases 0 to 3 replay every fifth load, whose record the region's next loads take over, and
  // phase 4 replays the last four. The replayed loads come again once the data is in, and with the
  // ports full they find records only if every reservation was honoured.
  task automatic reserve_round(logic [35:0] tag, int phase, inout int retries);
    logic [1:0]  c;
    logic [47:3] shared = word(tag, 1, 0);
    int          again[$];
    bit          done = 1;
    open_region(0, c);
    offer_address(0, shared, 8'hff, c, next_store_bundle());
    tick();
    for (int j = 0; j < RECORDS && done; j++) begin
      bit replay = phase < 4 ? j % 5 == phase : j >= RECORDS - 4;
      for (int p = 0; p < 2; p++)
        offer_load(p, replay ? shared : word(tag, 16 + j / 8, j % 8), 8'(1) << p, 1, c, next_load_bundle());
      tick();
      for (int p = 0; p < 2; p++) begin
        if (took_ld[p] != edge_index - 1) begin
          bench_fail($sformatf("ld%0d did not take load %0d of region %0d in consecutive cycles", p, j, c));
          done = 0;
        end
        else if (replay) expect_resp(p, took_ld[p] + 4, OUTCOME_REPLAY, {1'b1, CAUSE_NOT_PRESENT});
        else expect_resp(p, took_ld[p] + 4, OUTCOME_CACHE, 0);
      end
      if (replay) again.push_back(j);
    end
    ticks(4);
    offer_data(0, store_data(9600 + phase));
    tick();
    foreach (again[i]) if (done) begin
      for (int p = 0; p < 2; p++) offer_load(p, shared, 8'(1) << p, 1, c, next_load_bundle());
      tick();
      for (int p = 0; p < 2; p++) begin
        if (took_ld[p] != edge_index - 1) begin
          bench_fail($sformatf("ld%0d did not take a retry of region %0d", p, c));
          done = 0;
        end
        else expect_resp(p, took_ld[p] + 4, OUTCOME_FORWARD, 0, byte_select(store_data(9600 + phase), 8'(1) << p));
      end
      retries += 2;
    end
    ticks(6);
    rollback_region(c);
    offer_ld = '{0, 0};      // a load still offered belongs to the removed region
    forget_stores(0, 1);
    ticks(2);
  endtask

  // S4 TWO RECOVERY READS IN A ROW
  task automatic review_recovery();
    logic [1:0]  q;
    logic [1:0]  r;
    logic [35:0] tag = 36'ha_0000_0404;
    logic [47:3] wb = word(tag, 2, 1);
    logic [47:3] w1 = word(tag, 3, 2);
    logic [47:3] w2 = word(tag, 4, 3);
    logic [47:3] wa = word(tag, 5, 4);
    logic [27:0] first_bundle;
    logic [27:0] retry_bundle;
    logic [27:0] a_bundle;
    logic [27:0] h1;
    logic [27:0] h2;
    logic [27:0] sb1;
    logic [27:0] sb2;
    logic [27:0] sb;
    int          c;
    bit          ready_low;

    // first try of B replayed
    case_begin();
    open_region(0, q);
    open_region(4, r);
    offer_address(1, wb, 8'hff, q, next_store_bundle());
    tick();
    load_expect(0, wb, 8'hff, 4, q, OUTCOME_REPLAY, {1'b1, CAUSE_NOT_PRESENT});
    first_bundle = offer_ld_req[0].bundle;
    load_expect(0, w1, 8'hff, 8, r, OUTCOME_CACHE, 0);
    h1 = offer_ld_req[0].bundle;
    load_expect(0, w2, 8'hff, 8, r, OUTCOME_CACHE, 0);
    h2 = offer_ld_req[0].bundle;
    offer_data(1, store_data(9301));
    tick();
    ticks(4);

    // reports read in cycles c and c+1, load A in c-1 and B again in c
    sb1 = next_store_bundle();
    offer_address(5, w1, 8'hff, r, sb1);
    tick();
    sb2 = next_store_bundle();
    offer_address(6, w2, 8'hff, r, sb2);
    offer_load(0, wa, 8'hff, 8, r, next_load_bundle());
    a_bundle = offer_ld_req[0].bundle;
    tick();
    scene_offers_taken(edge_index - 1 - scene_base);
    c = took_sa + 1;
    if (took_ld[0] != c - 1) bench_fail("ld0 did not take load A with the second store address");
    offer_load(0, wb, 8'hff, 4, q, next_load_bundle());
    retry_bundle = offer_ld_req[0].bundle;
    tick();
    scene_offers_taken(edge_index - 1 - scene_base);
    if (took_ld[0] != c) bench_fail("ld0 did not take B's retry in cycle c");
    expect_resp(0, c - 1 + 4, OUTCOME_CACHE, 0);
    expect_resp(0, c + 4, OUTCOME_FORWARD, 0, store_data(9301));
    expect_inv(c + 2, sb1, h1, r, 0);
    expect_inv(c + 3, sb2, h2, r, 0);

    // ready in cycle c+1
    offer_load(0, word(tag, 6, 5), 8'hff, 8, r, next_load_bundle());
    tick();
    ready_low = took_ld[0] != c + 1;
    if (!ready_low) bench_fail("ld0 took a load in cycle c+1 with a recovery write waiting");
    settle();
    ticks(8);

    // recovery data of A and B
    sb = next_store_bundle();
    offer_address(7, wa, 8'hff, r, sb);
    tick();
    expect_inv(took_sa + 4, sb, a_bundle, r, 0);
    ticks(2);
    sb = next_store_bundle();
    offer_address(2, wb, 8'h0f, q, sb);
    tick();
    expect_inv(took_sa + 4, sb, retry_bundle, q, 0);
    ticks(6);
    rollback_region(q);
    case_end("review S4", $sformatf("recovery reads in cycles c and c+1 against load A (c-1) and B's retry of an older region (c), ready %s in c+1, reports carry H1, H2, A and B's new bundle %h (first try %h)",
                                    either(ready_low, "low", "HIGH"), retry_bundle, first_bundle));
  endtask

  // SCENARIOS OF THE PROTOCOL MODELS
  // W and W2 share a page offset and differ in the page tag. Every scenario opens region 0 at seq 0 in
  // cycle 1, the first cycle after a core reset.

  logic [47:3]  scene_w = word(36'hb_0000_1000, 20, 1);
  logic [47:3]  scene_w2 = word(36'hb_0000_1001, 20, 1);

  task automatic scene_begin(output logic [1:0] r0);
    case_begin();
    scene_at(1);
    scene_open(0, r0);
  endtask

  // Cycles 2 to 8 of N3 and R5: region 1 opens, its store 1 and then store 0 of region 0 arrive on W,
  // and region 0 is offered for retire.
  task automatic scene_crossed_stores(input logic [1:0] r0, output logic [1:0] r1, input logic [63:0] data0);
    scene_at(2);
    scene_open(1, r1);
    scene_at(3);
    offer_address(1, scene_w, 8'hff, r1, next_store_bundle());
    scene_at(4);
    offer_address(0, scene_w, 8'hff, r0, next_store_bundle());
    scene_at(7);
    offer_data(0, data0);
    scene_at(8);
    scene_retire(1);
  endtask

  // A retire named by a report stays pending up to cycle n and is dropped after the rollback.
  task automatic scene_retire_held(int n, logic [1:0] region);
    scene_at(n);
    if (!offer_retire) bench_fail($sformatf("region %0d retired in cycle %0d after a report named it", region, took_retire - scene_base));
    rollback_region(region);
    offer_retire = 0;
  endtask

  // Cycle in which the line write holding a slot is accepted, taken from the reference model.
  task automatic line_accepted(int index, output int a);
    a = -1;
    for (int i = 0; i < 40 && a < 0; i++) begin
      tick();
      if (model.slot[index] != null) if (model.slot[index].line_cycle != NEVER) a = model.slot[index].line_cycle;
    end
    if (a < 0) bench_fail($sformatf("the line of seq %0d was not accepted", index));
  endtask

  task automatic scene_v1();
    logic [1:0]  r0;
    logic [1:0]  r1;
    logic [27:0] lb;
    logic [27:0] sb = next_store_bundle();
    scene_begin(r0);
    scene_at(2);
    offer_address(0, scene_w, 8'hff, r0, next_store_bundle());
    scene_at(3);
    offer_load(0, scene_w, 8'hff, 2, r0, next_load_bundle());
    lb = offer_ld_req[0].bundle;
    offer_data(0, store_data(9400));
    expect_resp(0, scene_base + 7, OUTCOME_FORWARD, 0, store_data(9400));
    scene_at(4);
    offer_address(1, scene_w, 8'hff, r0, sb);
    expect_inv(scene_base + 8, sb, lb, r0, 0);
    scene_at(7);
    offer_data(1, store_data(9401));
    scene_open(2, r1);
    scene_at(8);
    scene_retire(2);
    scene_retire_held(20, r0);
    case_end("scenario V1", "report in cycle 8 against the region offered for retire, retire held to cycle 20 and dropped after the rollback");
  endtask

  task automatic scene_r6();
    logic [1:0]  r0;
    logic [1:0]  r1;
    logic [1:0]  r2;
    logic [27:0] lb;
    logic [27:0] sb = next_store_bundle();
    int          retired;
    scene_begin(r0);
    scene_at(2);
    offer_address(0, scene_w, 8'hff, r0, next_store_bundle());
    scene_open(1, r1);
    scene_at(3);
    offer_data(0, store_data(9410));
    scene_at(4);
    scene_retire(1);
    scene_at(5);
    offer_load(0, scene_w, 8'hff, 2, r1, next_load_bundle());
    lb = offer_ld_req[0].bundle;
    offer_data(1, store_data(9411));
    expect_resp(0, scene_base + 9, OUTCOME_FORWARD, 0, store_data(9410));
    scene_at(6);
    offer_address(1, scene_w, 8'hff, r1, sb);
    scene_open(2, r2);
    expect_inv(scene_base + 10, sb, lb, r1, 0);
    scene_at(8);
    scene_retire_done(7);
    retired = took_retire - case_start;
    scene_retire(2);
    scene_retire_held(24, r1);
    case_end("scenario R6", $sformatf("region 0 retired in cycle %0d, region 1's late store address reported in cycle 10 and its retire held until the rollback",
                                      retired));
  endtask

  task automatic scene_n3();
    logic [1:0] r0;
    logic [1:0] r1;
    logic [1:0] r2;
    int         load_at;
    int         retired;
    scene_begin(r0);
    scene_crossed_stores(r0, r1, store_data(9420));
    scene_at(10);
    scene_retire_done(9);
    retired = took_retire - case_start;
    offer_load(0, scene_w, 8'hff, 2, r1, next_load_bundle());
    offer_data(1, store_data(9421));
    scene_open(2, r2);
    load_at = scene_base + 10;
    expect_resp(0, load_at + 4, OUTCOME_FORWARD, 0, store_data(9421));
    scene_at(12);
    scene_retire(2);
    scene_retire_done(14);
    if (took_retire < load_at + 4) bench_fail($sformatf("region 1 retired %0d cycles after its load, before cycle 14", took_retire - load_at));
    case_end("scenario N3", $sformatf("region 0 retired in cycle %0d, retire of region 1 offered in cycle 12 with the region's load of cycle 10 in the pipeline and accepted %0d cycles after the load",
                                      retired, took_retire - load_at));
  endtask

  task automatic scene_r11();
    logic [1:0]  r0;
    logic [47:3] w2 = word(36'hb_0000_1000, 21, 2);
    logic [47:3] w3 = word(36'hb_0000_1000, 22, 3);
    logic [27:0] lb1;
    logic [27:0] lb2;
    logic [27:0] lb3;
    logic [27:0] sb;
    bit          held_off;
    scene_begin(r0);
    scene_at(3);
    offer_load(0, scene_w, 8'hff, 4, r0, next_load_bundle());
    lb1 = offer_ld_req[0].bundle;
    expect_resp(0, scene_base + 7, OUTCOME_CACHE, 0);
    scene_at(5);
    offer_data(0, store_data(9430));
    scene_at(6);
    sb = next_store_bundle();
    offer_address(1, scene_w, 8'h02, r0, sb);
    expect_inv(scene_base + 10, sb, lb1, r0, 0);
    scene_at(7);
    offer_load(0, w2, 8'hff, 4, r0, next_load_bundle());
    lb2 = offer_ld_req[0].bundle;
    sb = next_store_bundle();
    offer_address(0, scene_w, 8'hff, r0, sb);
    expect_inv(scene_base + 11, sb, lb1, r0, 0);
    scene_at(8);
    offer_load(0, w3, 8'hff, 4, r0, next_load_bundle());
    lb3 = offer_ld_req[0].bundle;
    scene_at(9);
    offer_load(0, word(36'hb_0000_1000, 23, 4), 8'hff, 4, r0, next_load_bundle());
    tick();
    held_off = took_ld[0] != scene_base + 9;
    if (!held_off) bench_fail("ld0 took a load in cycle 9 with both recovery writes waiting");
    settle();
    ticks(6);
    sb = next_store_bundle();
    offer_address(2, w2, 8'hff, r0, sb);
    tick();
    expect_inv(took_sa + 4, sb, lb2, r0, 0);
    sb = next_store_bundle();
    offer_address(3, w3, 8'hff, r0, sb);
    tick();
    expect_inv(took_sa + 4, sb, lb3, r0, 0);
    ticks(6);
    rollback_region(r0);
    case_end("scenario R11", $sformatf("reports in cycles 10 and 11, ld0 ready %s in cycle 9, the load taken in cycle %0d, later reports carry L2's and L3's bundles",
                                       either(held_off, "low", "HIGH"), took_ld[0] - case_start));
  endtask

  task automatic scene_r5();
    logic [1:0] r0;
    logic [1:0] r1;
    logic [1:0] r2;
    int         retired[2];
    int         a;
    scene_begin(r0);
    scene_crossed_stores(r0, r1, store_data(9440));
    lw_ready_drive = 0;
    scene_at(10);
    offer_data(1, store_data(9441));
    scene_at(11);
    scene_retire_done(9);
    retired[0] = took_retire - case_start;
    scene_retire(2);
    scene_at(12);
    lw_ready_drive = 1;
    scene_open(2, r2);
    scene_retire_done(12);
    retired[1] = took_retire - case_start;
    line_accepted(1, a);
    if (a >= 0) begin
      while (edge_index < a + 3) tick();
      load_expect(0, scene_w, 8'hff, 2, r2, OUTCOME_FORWARD, 0, store_data(9441));
      if (took_ld[0] != a + 3) bench_fail("the load for cycle a + 3 came late");
      load_expect(0, scene_w, 8'hff, 2, r2, OUTCOME_CACHE, 0);
      if (took_ld[0] != a + 4) bench_fail("the load for cycle a + 4 came late");
    end
    case_end("scenario R5", $sformatf("regions 0 and 1 retired in cycles %0d and %0d, line of seq 1 accepted in cycle %0d, load in a+3 forwarded, in a+4 cache",
                                      retired[0], retired[1], a - case_start));
  endtask

  task automatic scene_data_late();
    logic [1:0] r0;
    scene_begin(r0);
    scene_at(2);
    offer_address(0, scene_w, 8'hff, r0, next_store_bundle());
    scene_at(3);
    offer_load(1, scene_w, 8'hff, 2, r0, next_load_bundle());
    expect_resp(1, scene_base + 7, OUTCOME_REPLAY, {1'b1, CAUSE_NOT_PRESENT});
    scene_at(4);
    offer_data(0, store_data(9450));
    scene_at(5);
    case_end("scenario data half after the load", "data half in the cycle after the load, replay with cause 4");
  endtask

  task automatic scene_t1();
    logic [1:0] ids[5];
    scene_begin(ids[0]);
    scene_at(2);
    offer_address(0, scene_w, 8'hff, ids[0], next_store_bundle());
    scene_at(3);
    offer_address(1, scene_w, 8'h02, ids[0], next_store_bundle());
    scene_at(5);
    offer_data(0, store_data(9460));
    scene_at(6);
    offer_data(1, store_data(9461));
    scene_open(2, ids[1]);
    scene_at(7);
    scene_retire(2);
    scene_at(8);
    lw_ready_drive = 0;
    scene_retire_done(8);
    for (int i = 2; i < 5; i++) begin
      scene_at(7 + i);
      scene_open(2, ids[i]);
    end
    scene_at(12);
    if (ids[4] != ids[0]) bench_fail("the fifth region does not reuse the first id");
    offer_load(0, scene_w, 8'hff, 2, ids[4], next_load_bundle());
    expect_resp(0, scene_base + 16, OUTCOME_REPLAY, {1'b0, CAUSE_PARTIAL});
    scene_at(17);
    case_end("scenario T1", $sformatf("region 0 retired in cycle %0d, its stores held with lw_ready low, load of the fifth region (id 0 again) in cycle %0d replayed with cause 1",
                                      took_retire - case_start, scene_base + 12 - case_start));
  endtask

  task automatic scene_r1();
    logic [1:0]  r0;
    logic [1:0]  r1;
    logic [27:0] lb;
    logic [27:0] sb = next_store_bundle();
    int          a;
    scene_begin(r0);
    scene_at(2);
    offer_address(0, scene_w, 8'hff, r0, next_store_bundle());
    scene_at(3);
    offer_data(0, store_data(9470));
    scene_open(1, r1);
    scene_at(4);
    offer_data(1, store_data(9471));
    scene_at(5);
    offer_load(0, scene_w, 8'h01, 2, r1, next_load_bundle());
    lb = offer_ld_req[0].bundle;
    expect_resp(0, scene_base + 9, OUTCOME_FORWARD, 0, byte_select(store_data(9470), 8'h01));
    scene_at(6);
    scene_retire(1);
    line_accepted(0, a);
    if (a >= 0) begin
      while (edge_index < a + 5) tick();
      offer_address(1, scene_w, 8'hff, r1, sb);
      tick();
      if (took_sa != a + 5) bench_fail("the store address for cycle a + 5 came late");
      expect_inv(a + 9, sb, lb, r1, 0);
    end
    ticks(6);
    rollback_region(r1);
    case_end("scenario R1", $sformatf("line of seq 0 accepted in cycle %0d, store address in a+5 reported in a+9 against the load that read seq 0",
                                      a - case_start));
  endtask

  task automatic scene_r2();
    logic [1:0] r0;
    int         valid_at = -1;
    scene_begin(r0);
    scene_at(2);
    offer_address(0, scene_w, 8'h02, r0, next_store_bundle());
    scene_at(3);
    offer_data(0, store_data(9480));
    scene_at(4);
    scene_retire(1);
    scene_retire_done(5);
    for (int i = 0; i < 20 && valid_at < 0; i++) begin
      tick();
      if (lw_valid) valid_at = edge_index - 1;
    end
    if (valid_at < 0 || valid_at > took_retire + 9)
      bench_fail($sformatf("line of a lone store retired in cycle %0d not valid by cycle %0d", took_retire, took_retire + 9));
    case_end("scenario R2", $sformatf("lone store retired in cycle %0d, its line valid in cycle %0d", took_retire - case_start, valid_at - case_start));
  endtask

  task automatic scene_r3();
    logic [1:0] r0;
    int         late = 0;
    scene_begin(r0);
    scene_at(2);
    offer_address(0, scene_w, 8'hff, r0, next_store_bundle());
    scene_at(3);
    for (int i = 0; i < 70; i++) begin
      offer_load(0, scene_w, 8'hff, 1, r0, next_load_bundle());
      tick();
      if (took_ld[0] != edge_index - 1) late++;
      settle();
      expect_resp(0, took_ld[0] + 4, OUTCOME_REPLAY, {1'b1, CAUSE_NOT_PRESENT});
      ticks(4);
    end
    if (late > 0) bench_fail($sformatf("%0d of 70 resends were not taken in the cycle offered", late));
    offer_data(0, store_data(9490));
    tick();
    load_expect(0, scene_w, 8'hff, 1, r0, OUTCOME_FORWARD, 0, store_data(9490));
    ticks(4);
    case_end("scenario R3", "one load sent again 70 times, five cycles apart, each taken at once and replayed with cause 4, then forwarded");
  endtask

  task automatic scene_r4();
    logic [1:0] r0;
    logic [1:0] r1;
    int         freed;
    scene_begin(r0);
    scene_at(2);
    scene_open(1, r1);
    scene_at(3);
    offer_address(0, scene_w, 8'hff, r0, next_store_bundle());
    scene_at(4);
    offer_data(0, store_data(9500));
    scene_at(5);
    offer_data(1, store_data(9501));
    scene_at(6);
    offer_address(1, scene_w2, 8'hff, r1, next_store_bundle());
    scene_at(7);
    offer_load(0, scene_w, 8'hff, 2, r1, next_load_bundle());
    expect_resp(0, scene_base + 11, OUTCOME_REPLAY, {1'b1, CAUSE_TAG});
    scene_at(12);
    scene_retire(1);
    scene_retire_done(13);
    for (int i = 0; i < 3; i++) begin
      load_expect(0, scene_w, 8'hff, 2, r1, OUTCOME_REPLAY, {1'b1, CAUSE_TAG});
      ticks(8);
    end

    // once seq 0 is freed the load still meets seq 1 first
    wait_free(1, 100);
    freed = edge_index - case_start;
    load_expect(0, scene_w, 8'hff, 2, r1, OUTCOME_REPLAY, {1'b1, CAUSE_TAG});
    ticks(4);
    rollback_region(r1);
    ticks(2);
    case_end("scenario R4", $sformatf("own-region page tag replay (cause 6) before and after the older region commits (seq 0 freed by cycle %0d), until the rollback",
                                      freed));
  endtask

  task automatic scene_t2();
    logic [1:0]  ids[4];
    logic [27:0] bundle;
    bit          taken;
    int          younger = 0;
    scene_begin(ids[0]);
    scene_at(2);
    offer_address(0, scene_w, 8'hff, ids[0], next_store_bundle());
    scene_at(3);
    offer_load(0, scene_w, 8'h01, 1, ids[0], next_load_bundle());
    expect_resp(0, scene_base + 7, OUTCOME_REPLAY, {1'b1, CAUSE_NOT_PRESENT});
    scene_at(4);
    scene_open(1, ids[1]);
    scene_at(5);
    offer_data(0, store_data(9510));
    scene_at(6);
    scene_open(1, ids[2]);
    scene_at(7);
    scene_open(1, ids[3]);
    scene_at(8);
    for (int j = 0; j < RECORDS - 1; j++) begin
      send_load(0, word(36'hb_0000_2000, 10 + j / 8, j % 8), 8'hff, 1, ids[1 + j % 3], bundle, taken, 20);
      if (!taken) break;
      if (took_ld[0] != edge_index - 1) bench_fail($sformatf("ld0 took younger load %0d late", j));
      expect_resp(0, took_ld[0] + 4, OUTCOME_CACHE, 0);
      younger++;
    end
    if (younger == RECORDS - 1) begin
      send_load(0, word(36'hb_0000_2000, 40, 0), 8'hff, 1, ids[1], bundle, taken, 20);
      if (taken) expect_resp(0, took_ld[0] + 4, OUTCOME_REPLAY, CAUSE_NO_RECORD);
    end
    if (younger == RECORDS - 1 && taken) begin
      send_load(0, scene_w, 8'h01, 1, ids[0], bundle, taken, 20);
      if (taken) expect_resp(0, took_ld[0] + 4, OUTCOME_FORWARD, 0, byte_select(store_data(9510), 8'h01));
    end
    ticks(6);
    case_end("scenario T2", $sformatf("%0d loads of regions 1 to 3 beside the reserved record, a further load replayed with cause 7, the replayed load of region 0 forwarded",
                                      younger));
  endtask

  // Random traffic whose oldest region holds its retire back, so younger regions run the ports out of
  // records and the oldest region's own loads make the core roll them back.
  task automatic record_pressure();
    int loads = model.n_loads;
    int refused = model.n_cause[7];
    case_begin();
    random_knobs();
    k_hold_pct = 100;
    k_hold_max = 300;
    k_rollback_permille = 0;
    k_load_pct = 100;
    k_hoist_pct = 5;
    k_unsent_pct = 0;
    k_quiet_pct = 70;
    k_region_min = 16;
    k_region_max = 40;
    engine_start();
    ticks(1500);
    engine_finish();
    loads = model.n_loads - loads;
    refused = model.n_cause[7] - refused;
    if (refused == 0) bench_fail("no load was replayed for want of a record");
    case_end("record pressure", $sformatf("%0d loads under random traffic with held retires, %0d replayed with cause 7",
                                          loads, refused));
  endtask

  task automatic test_review();
    error_stop = 2000;
    settle_fatal = 0;
    review_position();
    review_retire_report();
    review_records();
    review_recovery();
    scene_v1();
    scene_r6();
    scene_n3();
    scene_r11();
    scene_r5();
    scene_data_late();
    scene_t1();
    scene_r1();
    scene_r2();
    scene_r3();
    scene_r4();
    scene_t2();
    record_pressure();
    model.error_limit = model.errors + 12;
    bench_print_until = bench_errors + 12;
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic random_knobs();
    k_region_min = 2;
    k_region_max = 24;
    k_load_pct = 85;
    k_hoist_pct = 20;
    k_shuffle_pct = 40;
    k_store_pct = 85;
    k_rollback_permille = 4;
    k_lw_low_pct = 8;
    k_lw_burst = 8;
    k_open_margin = 4;
    k_unsent_pct = 10;
    k_hold_pct = 20;
  endtask

  // Every core port in the first cycle after core reset: an open, both halves of store 0 and a load on
  // each port, one of which forwards from the store of its own cycle.
  task automatic first_cycle_access();
    logic [47:3] w = word(36'h7_0000_0001, 1, 1);
    logic [63:0] d = store_data(6000);
    int          k;
    if (!(ld0_ready && ld1_ready && st_addr_ready && st_data_ready && rg_open_ready && rg_rollback_ready))
      bench_fail($sformatf("first cycle after core reset: readies ld %0d%0d st %0d%0d open %0d rollback %0d", ld0_ready, ld1_ready,
                           st_addr_ready, st_data_ready, rg_open_ready, rg_rollback_ready));
    offer_open = 1;
    offer_open_seq = 0;
    offer_address(0, w, 8'hff, 0, next_store_bundle());
    offer_data(0, d);
    offer_load(0, word(36'h7_0000_0001, 1, 2), 8'hff, 1, 0, next_load_bundle());
    offer_load(1, w, 8'h0f, 1, 0, next_load_bundle());
    tick();
    k = edge_index - 1;
    if (took_open != k || took_sa != k || took_sd != k || took_ld[0] != k || took_ld[1] != k)
      bench_fail("an access in the first cycle after core reset was not accepted");
    expect_resp(0, k + 4, OUTCOME_CACHE, 0);
    expect_resp(1, k + 4, OUTCOME_FORWARD, 0, byte_select(d, 8'h0f));
    load_expect(0, w, 8'hff, 1, 0, OUTCOME_FORWARD, 0, d);
    ticks(4);
    retire_region(1);
    wait_free(1);
  endtask

  // Mid-traffic reset of the random core, with register traffic going on. The line write that waits
  // on lw_ready is dropped by the reset.
  task automatic reset_mid_traffic(int cycles, int run, bit line_waiting);
    int held = core_held_edges;
    int probed = core_probed_edges;
    int moves = axi_moves_in_core_reset;
    case_mark();
    engine_start();
    ticks(run);
    if (line_waiting) begin
      lw_ready_drive = 0;
      ticks(20);
    end
    core_reset(cycles);
    first_cycle_access();
    core_next_first = 1;
    core_next_id = 1;
    case_result($sformatf("core reset of %0d cycles", cycles),
                $sformatf("after %0d cycles of random traffic%s, %0d of %0d cycles in reset with every core valid and lw_ready high, %0d AXI transfers meanwhile, open, both halves and both loads in the first cycle after",
                          run, either(line_waiting, " with a line write waiting", ""), core_probed_edges - probed, core_held_edges - held,
                          axi_moves_in_core_reset - moves));
  endtask

  // A store address hits a load in cycle t, with a second load in t and a line write waiting. The pin
  // falls after cycle t + lag, so the report and the second load's response, due in cycle t + 4, fall
  // in the second cycle of reset (lag 0), the first (lag 1), or one or two cycles before it.
  task automatic reset_in_flight(int lag, int cycles, bit read_registers);
    logic [1:0]  r;
    logic [1:0]  r2;
    logic [47:3] w = word(36'h7_0000_0002, 2 + lag, 0);
    logic [31:0] status = '1;
    logic [31:0] loads = '1;
    logic [31:0] ctrl = '0;
    bit          reads_held = 0;
    bit          reads_done = 0;
    int          t;
    int          held = core_held_edges;
    int          probed = core_probed_edges;
    string       when[4] = '{"in the second cycle in reset", "in the first cycle in reset", "one cycle before reset",
                             "two cycles before reset"};
    case_mark();
    dir_next_id = 1;
    open_region(1, r);
    store(1, word(36'h7_0000_0002, 9, lag), 8'hff, r, store_data(6100 + lag), next_store_bundle());
    open_region(2, r2);
    load_expect(0, w, 8'hff, 3, r2, OUTCOME_CACHE, 0);
    lw_ready_drive = 0;
    ticks(2);
    retire_region(2);
    for (int i = 0; i < 20 && !lw_valid; i++) tick();
    if (!lw_valid) bench_fail("no line write waiting before the core reset");
    offer_address(2, w, 8'hff, r2, next_store_bundle());
    offer_load(1, w, 8'hff, 3, r2, next_load_bundle());
    tick();
    t = took_sa;
    if (took_ld[1] != t) bench_fail("ld1 did not take its load with the store address");
    ticks(lag);

    // STATUS, LOADS and CTRL read while the core logic is held
    if (read_registers) fork
      begin
        logic [1:0] resp;
        while (!core_held) axi_step();
        axi_read(REG_STATUS, status, resp);
        axi_read(REG_COUNTER, loads, resp);
        axi_read(REG_CTRL, ctrl, resp);
        reads_held = core_held;
        reads_done = 1;
      end
    join_none
    core_reset(cycles);
    if (read_registers) begin
      if (!reads_done || !reads_held) bench_fail("the register reads did not finish while the core logic was in reset");
      if (status != 0 || loads != 0 || ctrl != 32'h1)
        bench_fail($sformatf("in core reset STATUS reads %h, LOADS %h and CTRL %h, expected 0, 0 and 1", status, loads, ctrl));
    end
    first_cycle_access();
    case_result($sformatf("core reset after cycle t+%0d of a report hit in t", lag),
                $sformatf("report and ld1 response due %s, line write waiting, %0d of %0d cycles in reset with every core valid high and no output valid%s, first cycle after accepted",
                          when[lag], core_probed_edges - probed, core_held_edges - held,
                          either(read_registers, ", STATUS, LOADS and CTRL read in reset as 0, 0 and 1", "")));
  endtask

  task automatic test_core_reset();
    random_knobs();
    axi_background = 1;
    fork
      axi_traffic();
    join_none
    reset_mid_traffic(12, 500, 1);
    reset_mid_traffic(6, 500, 0);
    engine_start();
    ticks(300);
    engine_finish();
    stop_axi_traffic();

    // directed resets with CTRL away from its reset value, which core reset must leave alone
    set_ctrl(32'h1);
    core_reset(4);
    first_cycle_access();
    for (int lag = 0; lag < 4; lag++) reset_in_flight(lag, lag == 3 ? 24 : 6, lag == 3);
    set_ctrl(32'h3);
    core_next_first = 1;
    core_next_id = 1;
    counter_round(150);
  endtask

  // Configuration reset of the given length in cfg_clk cycles, the pin changing in either phase of
  // cfg_clk. While the logic is in reset the master offers on every channel, with a write that would
  // clear CTRL if it were taken.
  task automatic cfg_reset_hold(int cycles, bit fall_late, bit rise_late);
    if (fall_late) @(negedge core_clk);
    cfg_rst_n = 0;
    model.cfg_pin(0, edge_index, next_cfg_edge());
    repeat (2) axi_step();
    {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = '1;
    s_axi_awaddr = REG_CTRL;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hf;
    s_axi_araddr = REG_CTRL;
    repeat (cycles - 2) axi_step();
    if (rise_late) @(negedge core_clk);
    cfg_rst_n = 1;
    model.cfg_pin(1, edge_index, next_cfg_edge());
    repeat (2) axi_step();
    {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = '0;
  endtask

  function automatic void cfg_reset_result(string name, string pending, string first, int held, int probed, int moves);
    if (core_moves_in_cfg_reset == moves) bench_fail("no core transfer while the configuration logic was in reset");
    case_result(name, $sformatf("%s, %0d of %0d cfg_clk cycles in reset with every AXI valid, bready and rready high, %0d core transfers meanwhile, %s",
                                pending, cfg_probed_edges - probed, cfg_held_edges - held, core_moves_in_cfg_reset - moves, first));
  endfunction

  // Register side of the configuration reset run: three resets under core traffic, with a read
  // response, a write response and a lone write address pending.
  task automatic cfg_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    int          held;
    int          probed;
    int          moves;
    bit          first;

    // read response pending, read in the first cycle after
    set_ctrl(32'h0);
    repeat (100) axi_step();
    {held, probed, moves} = {cfg_held_edges, cfg_probed_edges, core_moves_in_cfg_reset};
    case_mark();
    s_axi_arvalid = 1;
    s_axi_araddr = REG_STATUS;
    s_axi_rready = 0;
    do axi_step(); while (!fire_ar);
    s_axi_arvalid = 0;
    repeat (3) axi_step();
    cfg_reset_hold(10, 0, 1);
    s_axi_arvalid = 1;
    s_axi_araddr = REG_CTRL;
    s_axi_rready = 1;
    axi_step();
    first = fire_ar;
    if (!fire_ar) bench_fail("AXI read in the first cycle after configuration reset was not accepted");
    s_axi_arvalid = 0;
    axi_step();
    if (!fire_r || r_data_last != CTRL_RESET) bench_fail($sformatf("CTRL after configuration reset reads %h", r_data_last));
    s_axi_rready = 0;
    cfg_reset_result("configuration reset with a read pending", "STATUS read response held by rready low",
                     $sformatf("CTRL read %s in the first cycle after and %h", either(first, "accepted", "NOT accepted"), r_data_last),
                     held, probed, moves);
    repeat (50) axi_step();
    axi_read_all();

    // write response pending, write in the first cycle after
    {held, probed, moves} = {cfg_held_edges, cfg_probed_edges, core_moves_in_cfg_reset};
    case_mark();
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready} = 3'b110;
    s_axi_awaddr = REG_CTRL;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      axi_step();
      if (fire_aw) s_axi_awvalid = 0;
      if (fire_w) s_axi_wvalid = 0;
    end
    repeat (3) axi_step();
    if (!s_axi_bvalid) bench_fail("no write response pending before the configuration reset");
    cfg_reset_hold(8, 1, 0);
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready} = 3'b111;
    s_axi_awaddr = REG_CTRL;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'h1;
    axi_step();
    first = fire_aw && fire_w;
    if (!first) bench_fail("AXI write in the first cycle after configuration reset was not accepted");
    {s_axi_awvalid, s_axi_wvalid} = 2'b00;
    axi_step();
    if (!fire_b || b_resp_last != RESP_OKAY) bench_fail("the write in the first cycle after configuration reset got no OKAY");
    s_axi_bready = 0;
    axi_read(REG_CTRL, data, resp);
    if (data != 32'h1) bench_fail($sformatf("CTRL reads %h after the write in the first cycle after configuration reset", data));
    cfg_reset_result("configuration reset with a write pending", "write response held by bready low",
                     $sformatf("CTRL write %s in the first cycle after, CTRL then %h", either(first, "accepted", "NOT accepted"), data),
                     held, probed, moves);

    // a write address without its data: the data half after the reset waits for a new address
    {held, probed, moves} = {cfg_held_edges, cfg_probed_edges, core_moves_in_cfg_reset};
    case_mark();
    s_axi_awvalid = 1;
    s_axi_awaddr = REG_CTRL;
    do axi_step(); while (!fire_aw);
    s_axi_awvalid = 0;
    repeat (2) axi_step();
    cfg_reset_hold(6, 1, 1);
    {s_axi_wvalid, s_axi_bready} = 2'b11;
    s_axi_wdata = 32'h2;
    s_axi_wstrb = 4'h1;
    repeat (4) begin
      axi_step();
      if (fire_w) s_axi_wvalid = 0;
      if (fire_b) bench_fail("a data half after configuration reset completed the write address taken before it");
    end
    s_axi_awvalid = 1;
    do axi_step(); while (!fire_aw);
    s_axi_awvalid = 0;
    do axi_step(); while (!fire_b);
    s_axi_bready = 0;
    axi_read(REG_CTRL, data, resp);
    if (data != 32'h2) bench_fail($sformatf("CTRL reads %h, expected 2 from the write completed after configuration reset", data));
    cfg_reset_result("configuration reset with a write address pending", "AW taken, W held back",
                     $sformatf("W alone after it left unanswered until a new AW, CTRL then %h", data), held, probed, moves);
    set_ctrl(32'h3);
    axi_read_all();
  endtask

  task automatic test_cfg_reset();
    random_knobs();
    axi_idle = 0;
    fork
      begin
        cfg_resets();
        axi_idle = 1;
      end
    join_none
    engine_start();
    ticks(900);
    engine_finish();
    while (!axi_idle) tick();
    counter_round(150);
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [7:0]  unmapped[4] = '{8'h0c, 8'h30, 8'h40, 8'hfc};
    logic [7:0]  read_only[5] = '{8'h00, 8'h08, 8'h10, 8'h2c, 8'h80};

    axi_read(REG_ID, data, resp);
    if (data != ID_VALUE || resp != RESP_OKAY) bench_fail($sformatf("ID reads %h resp %0d", data, resp));
    axi_read_all();

    // CTRL with byte strobes, in every order of AW and W
    axi_write(REG_CTRL, 32'h0, 4'b0000, 0, 0, 0, resp);
    axi_read(REG_CTRL, data, resp);
    if (data != 32'h3) bench_fail($sformatf("CTRL reads %h after a write with no strobe", data));
    axi_write(REG_CTRL, 32'h1, 4'b0001, 1, 3, 0, resp);
    axi_read(REG_CTRL, data, resp);
    if (data != 32'h1) bench_fail($sformatf("CTRL reads %h, expected 1", data));
    axi_write(REG_CTRL, 32'h2, 4'b0010, 2, 4, 2, resp);
    axi_read(REG_CTRL, data, resp, 3);
    if (data != 32'h1) bench_fail($sformatf("CTRL reads %h after a write to byte 1", data));
    axi_write(REG_CTRL, 32'hffff_ffff, 4'hf, 2, 0, 0, resp);
    if (resp != RESP_OKAY) bench_fail("write to CTRL not OKAY");
    axi_read(REG_CTRL, data, resp);
    if (data != 32'h3) bench_fail($sformatf("CTRL reads %h after writing all ones", data));

    // unmapped and read-only addresses
    for (int i = 0; i < 4; i++) begin
      logic [7:0] a = unmapped[i];
      axi_read(a, data, resp);
      if (resp != RESP_SLVERR || data != 0) bench_fail($sformatf("read of %h: resp %0d data %h", a, resp, data));
    end
    for (int i = 0; i < 5; i++) begin
      logic [7:0] a = read_only[i];
      axi_write(a, 32'h1234_5678, 4'hf, i % 3, 1, 0, resp);
      if (resp != RESP_SLVERR) bench_fail($sformatf("write to %h: resp %0d", a, resp));
    end
    axi_read(REG_ID, data, resp);
    if (data != ID_VALUE) bench_fail("ID changed after a write");

    // counters against the model
    random_knobs();
    k_rollback_permille = 10;
    k_lw_low_pct = 20;
    axi_idle = 0;
    fork
      begin
        repeat (150) axi_step();
        for (int i = 0; i < 30; i++) axi_read(8'(4 * rnd_range(2, 11)), data, resp, rnd_range(0, 1));
        axi_idle = 1;
      end
    join_none
    engine_start();
    ticks(400);
    engine_finish();
    while (!axi_idle) tick();
    axi_read_all();

    // COUNT = 0 holds the counters, CLEAR clears them, and a write to byte 0 alone does not clear
    set_ctrl(32'h2);
    engine_start();
    ticks(200);
    engine_finish();
    axi_read_all();
    axi_write(REG_CTRL, 32'h0000_0101, 4'b0001, 0, 0, 0, resp);
    axi_read_all();
    axi_write(REG_CTRL, 32'h0000_0103, 4'b0011, 1, 2, 0, resp);
    axi_read_all();
    engine_start();
    ticks(200);
    engine_finish();
    axi_read_all();

    // a write and a read of CTRL in one cycle
    begin
      logic [31:0] seen;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_awaddr = REG_CTRL;
      s_axi_wdata = 32'h1;
      s_axi_wstrb = 4'b0001;
      s_axi_bready = 1;
      s_axi_arvalid = 1;
      s_axi_araddr = REG_CTRL;
      s_axi_rready = 1;
      axi_step();
      if (!(fire_aw && fire_w && fire_ar)) bench_fail("AXI write and read of CTRL were not accepted in one cycle");
      {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = 0;
      axi_step();
      seen = r_data_last;
      if (!fire_r || !fire_b || (seen != 32'h1 && seen != 32'h3)) bench_fail($sformatf("CTRL reads %h during a write", seen));
      {s_axi_bready, s_axi_rready} = 0;
    end
    ticks(20);
    set_ctrl(32'h3);

    // STATUS with a line write waiting
    begin
      logic [1:0] r;
      logic [7:0] base = core_next_first;
      dir_next_id = core_next_id;
      open_region(base, r);
      store(base, word(36'h8_0000_0001, 1, 0), 8'hff, r, store_data(7000), next_store_bundle());
      lw_ready_drive = 0;
      ticks(4);
      retire_region(seq_add(base, 1));
      ticks(20);
      axi_read(REG_STATUS, data, resp);
      if (!data[16]) bench_fail($sformatf("STATUS %h does not show the waiting line write", data));
      lw_ready_drive = 1;
      wait_free(seq_add(base, 1));
      axi_read_all();
    end
  endtask

  // A clear while the core is quiet makes every counter exact again, so a short burst after it reads back exactly.
  task automatic counter_round(int cycles);
    logic [1:0] resp;
    axi_write(REG_CTRL, 32'h0000_0103, 4'b0011, 0, 0, 0, resp);
    ticks(12);
    engine_start();
    ticks(cycles);
    engine_finish();
    axi_read_all();
  endtask

  // RANDOM AND WORKLOAD
  task automatic test_random();
    random_knobs();
    k_rollback_permille = 6;
    k_unsent_pct = 30;
    k_hold_pct = 35;
    axi_background = 1;
    fork
      axi_traffic();
    join_none
    engine_start();
    ticks(4000);
    engine_finish();
    stop_axi_traffic();
    counter_round(200);
  endtask

  task automatic test_workload();
    k_workload = 1;
    k_region_min = 8;
    k_region_max = 16;
    k_load_pct = 100;
    k_store_pct = 100;
    k_data_lag = 2;
    k_lw_low_pct = 2;
    k_lw_burst = 1;
    k_open_margin = 3;
    engine_start();
    ticks(200);
    ops_from = edge_index;
    ops_to = edge_index + 3000;
    ticks(3000);
    engine_finish();
  endtask

  // END OF RUN

  task automatic finish_run(string why = "");
    finishing = 1;
    ticks(8);
    model.finish_checks();
    $display("summary: %s", model.summary());
    if (ops_to > ops_from && ops_from >= 0) $display("FIGURE mem_ops_per_100_cycles %0d", ops_count * 100 / (ops_to - ops_from));
    if (load_latency >= 0) $display("FIGURE load_latency_cycles %0d", load_latency);
    if (inversion_latency >= 0) $display("FIGURE inversion_latency_cycles %0d", inversion_latency);
    if (model.errors + bench_errors == 0 && why == "") $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d model errors, %0d test errors", why, model.errors, bench_errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    repeat (4) void'(rnd());
    for (int i = 0; i < 8; i++) begin
      data_offset[i] = 8'(rnd());
      data_flip[i] = 8'(rnd());
    end
    for (int i = 0; i < 4; i++) tags[i] = {4'(rnd()), rnd()};
    tags[1] = tags[0] ^ 36'h0_1000_0000;
    tags[2] = tags[0] ^ 36'h0_0000_0040;
    clear_offers();
    engine_clear();
    @(negedge core_clk);
    ticks(8);
    cfg_rst_n = 1;
    model.cfg_pin(1, edge_index, next_cfg_edge());
    core_rst_n = 1;
    model.core_pin(1, edge_index);
    ticks(6);
    last_progress = edge_index;

    case (test_name)
      "workload":   test_workload();
      "forward":    test_forward();
      "inversion":  test_inversion();
      "rollback":   test_rollback();
      "retire":     test_retire();
      "commit":     test_commit();
      "core_reset": test_core_reset();
      "cfg_reset":  test_cfg_reset();
      "registers":  test_registers();
      "random":     test_random();
      "review":     test_review();
      default: begin
        bench_fail($sformatf("unknown test '%s'", test_name));
        finish_run("no test");
      end
    endcase
    ticks(10);
    axi_read_all();
    finish_run();
  end

endmodule
