package stb_model_pkg;

  // CONSTANTS
  localparam int SLOTS     = 96;
  localparam int SEQ_SPAN  = 2 * SLOTS;
  localparam int RECORDS   = 64;
  localparam int LINE_HOLD = 4;
  localparam int NEVER     = 32'h3fff_ffff;

  localparam logic [1:0] OUTCOME_CACHE   = 2'd0;
  localparam logic [1:0] OUTCOME_FORWARD = 2'd1;
  localparam logic [1:0] OUTCOME_REPLAY  = 2'd2;

  localparam logic [1:0] CAUSE_NOT_PRESENT = 2'd0;
  localparam logic [1:0] CAUSE_PARTIAL     = 2'd1;
  localparam logic [1:0] CAUSE_TAG         = 2'd2;
  localparam logic [2:0] CAUSE_FAR         = 3'd3;
  localparam logic [2:0] CAUSE_NO_RECORD   = 3'd7;

  localparam int RECORD_FREE     = 0;
  localparam int RECORD_HELD     = 1;
  localparam int RECORD_RESERVED = 2;

  localparam logic [7:0]  REG_ID      = 8'h00;
  localparam logic [7:0]  REG_CTRL    = 8'h04;
  localparam logic [7:0]  REG_STATUS  = 8'h08;
  localparam logic [7:0]  REG_COUNTER = 8'h10;   // eight counters from here, 4 bytes apart
  localparam logic [31:0] ID_VALUE    = 32'h5354_4201;
  localparam logic [31:0] CTRL_RESET  = 32'h0000_0003;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam int EVENTS        = 8;
  localparam int EV_LOADS      = 0;
  localparam int EV_FORWARDS   = 1;
  localparam int EV_REPLAYS    = 2;
  localparam int EV_CACHE      = 3;
  localparam int EV_STORES     = 4;
  localparam int EV_INVERSIONS = 5;
  localparam int EV_LINES      = 6;
  localparam int EV_ROLLBACKS  = 7;

  localparam int HISTORY = 16;     // cycles of register history kept for reads

  // PORT PAYLOADS
  typedef struct packed {
    logic [47:3] addr;
    logic [7:0]  mask;
    logic [7:0]  pos;
    logic [1:0]  region;
    logic [27:0] bundle;
  } load_req_t;

  typedef struct packed {
    logic [1:0]  outcome;
    logic [2:0]  cause;
    logic [63:0] data;
  } load_resp_t;

  typedef struct packed {
    logic [7:0]  seq;
    logic [47:3] addr;
    logic [7:0]  mask;
    logic [1:0]  region;
    logic [27:0] bundle;
  } store_addr_t;

  typedef struct packed {
    logic [7:0]  seq;
    logic [63:0] data;
  } store_data_t;

  typedef struct packed {
    logic [27:0] store_bundle;
    logic [27:0] load_bundle;
    logic [1:0]  region;
    logic        port;
  } inv_t;

  typedef struct packed {
    logic [47:6]  addr;
    logic [511:0] data;
    logic [63:0]  be;
  } line_t;

  // SEQUENCE NUMBERS
  // The index counts to SLOTS - 1 and the wrap bit flips when it wraps, so arithmetic goes through the linear value.
  function automatic int seq_linear(logic [7:0] s);
    return SLOTS * int'(s[7]) + int'(s[6:0]);
  endfunction

  function automatic logic [7:0] seq_of(int linear);
    int v = ((linear % SEQ_SPAN) + SEQ_SPAN) % SEQ_SPAN;
    return v >= SLOTS ? {1'b1, 7'(v - SLOTS)} : {1'b0, 7'(v)};
  endfunction

  function automatic logic [7:0] seq_add(logic [7:0] s, int n);
    return seq_of(seq_linear(s) + n);
  endfunction

  function automatic int distance(logic [7:0] a, logic [7:0] b);
    return ((seq_linear(a) - seq_linear(b)) % SEQ_SPAN + SEQ_SPAN) % SEQ_SPAN;
  endfunction

  function automatic logic [63:0] byte_select(logic [63:0] data, logic [7:0] mask);
    logic [63:0] r;
    for (int i = 0; i < 8; i++) r[8*i +: 8] = mask[i] ? data[8*i +: 8] : 8'h00;
    return r;
  endfunction

  // ONE CYCLE AT THE PORTS
  class core_sample;
    bit          ld_valid[2];
    bit          ld_ready[2];
    load_req_t   ld[2];
    bit          resp_valid[2];
    load_resp_t  resp[2];
    bit          st_addr_valid;
    bit          st_addr_ready;
    store_addr_t st_addr;
    bit          st_data_valid;
    bit          st_data_ready;
    store_data_t st_data;
    logic [7:0]  st_free_seq;
    bit          open_valid;
    bit          open_ready;
    logic [7:0]  open_seq;
    bit          retire_valid;
    bit          retire_ready;
    logic [7:0]  retire_end;
    bit          rollback_valid;
    bit          rollback_ready;
    logic [1:0]  rollback_region;
    bit          inv_valid;
    inv_t        inv;
    bit          lw_valid;
    bit          lw_ready;
    line_t       lw;
  endclass

  class axi_sample;
    bit          awvalid;
    bit          awready;
    logic [7:0]  awaddr;
    bit          wvalid;
    bit          wready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    bit          bvalid;
    bit          bready;
    logic [1:0]  bresp;
    bit          arvalid;
    bit          arready;
    logic [7:0]  araddr;
    bit          rvalid;
    bit          rready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  endclass

  // MODEL STATE ENTRIES
  class region_entry;
    int         inst;
    logic [1:0] id;
    logic [7:0] first;
    bit         rolled_back;
    bit         named;             // by an inversion report
    int         close_cycle = NEVER;
    int         last_store_cycle = -100;
    int         last_load_cycle = -100;

    function bit killed_in(int from, int to);
      return rolled_back && close_cycle >= from && close_cycle <= to;
    endfunction
  endclass

  class store_entry;
    int          uid;
    logic [7:0]  seq;
    bit          has_addr;
    int          addr_cycle = NEVER;
    logic [47:3] addr;
    logic [7:0]  mask;
    logic [27:0] bundle;
    region_entry region;
    bit          has_data;
    int          data_cycle = NEVER;
    logic [63:0] data;
    bit          committable;
    int          commit_cycle = NEVER;
    int          line_cycle = NEVER;
    int          free_cycle = NEVER;
  endclass

  class load_entry;
    int          port;
    int          cycle;
    load_req_t   req;
    region_entry region;
    load_resp_t  resp;
    bit          has_match;
    logic [7:0]  match_seq;
    int          record = -1;
    int          release_cycle = NEVER;    // last cycle in which store checks see the record
  endclass

  class check_entry;
    int          cycle;
    logic [7:0]  seq;
    logic [27:0] bundle;
    region_entry region;
    load_entry   hits[$];
  endclass

  class line_entry;
    store_entry  stores[$];
    int          free_cycle;
    logic [7:0]  head_after;
  endclass

  class cache_word;
    store_entry  writer[8][$];    // newest last
  endclass

  // REFERENCE MODEL AND SCOREBOARD
  class stb_model;
    int          errors;
    int          error_limit = 25;
    int          now;

    // resets, in core cycles
    bit          core_pin_low = 1;
    int          core_fall = 0;
    int          core_active = NEVER;
    bit          cfg_pin_low = 1;
    int          cfg_fall = 6;
    int          cfg_active = NEVER;

    // stores
    store_entry  slot[256];
    logic [7:0]  free_head;
    logic [7:0]  head_at[int];
    int          store_uids;

    // regions
    region_entry open_regions[$];
    region_entry by_id[4];
    logic [1:0]  next_id;
    int          region_insts;
    bit          prev_retire_valid;
    bit          prev_retire_fire;
    bit          prev_rollback_fire;

    // loads, records and store checks
    load_entry   records[2][$];
    load_entry   due[2][int];
    check_entry  checks[int];
    int          conflict_until[2];
    bit          ready_low_seen[2];
    load_entry   taken[2];          // loads accepted in the last cycle
    int          record_state[2][RECORDS];
    region_entry record_owner[2][RECORDS];
    load_entry   record_load[2][RECORDS];
    int          record_taken_before[2];   // by the load of the previous cycle

    // commit and line writes
    store_entry  commit_queue[$];
    line_entry   lines_held[$];
    int          last_line_accept;
    bit          lw_waiting;
    int          lw_first_valid;
    line_t       lw_last;
    int          stall_total;
    int          stall_at[int];
    int          late_uid = -1;
    cache_word   cache[longint];

    // configuration as the core sees it
    logic [31:0] ctrl;
    logic [31:0] ctrl_prev;
    int          ctrl_write_edge = -100;
    bit          merge_now;
    int          merge_sure_from;
    bit          count_now;
    int          count_sure_from;
    int          clear_from = -100;
    int          clear_to = -100;

    // counters and status history
    longint      count_lo[EVENTS];
    longint      count_hi[EVENTS];
    longint      lo_ring[HISTORY][EVENTS];
    longint      hi_ring[HISTORY][EVENTS];
    logic [7:0]  held_ring[HISTORY];
    logic [7:0]  seen_ring[HISTORY];
    int          open_ring[HISTORY][2];
    bit          wait_ring[HISTORY][2];
    int          reset_hi_until = -100;

    // AXI slave
    bit          aw_held;
    logic [7:0]  aw_addr;
    bit          w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    int          b_due = -1;
    bit          b_open;
    logic [1:0]  b_resp;
    int          r_due = -1;
    bit          r_open;
    int          r_cycle;
    logic [7:0]  r_addr;
    logic [31:0] r_data;
    logic [1:0]  r_resp;

    // statistics for the run summary
    int          n_loads;
    int          n_outcome[3];
    int          n_cause[8];
    int          n_inversions;
    int          n_inversions_on[2];
    int          n_most_records[2];
    int          n_lines;
    int          n_merged_lines;
    int          n_longest_line;
    int          n_rollbacks;
    int          n_retires;
    int          n_stores;

    function new();
      ctrl = CTRL_RESET;
      ctrl_prev = CTRL_RESET;
      merge_now = 1;
      count_now = 1;
      clear_core();
    endfunction

    virtual function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", now, text);
    endfunction

    // RESETS
    function void clear_core();
      for (int i = 0; i < 256; i++) slot[i] = null;
      for (int i = 0; i < 4; i++) by_id[i] = null;
      free_head = 0;
      head_at.delete();
      open_regions.delete();
      next_id = 0;
      for (int p = 0; p < 2; p++) begin
        records[p].delete();
        due[p].delete();
        conflict_until[p] = -100;
        ready_low_seen[p] = 0;
        record_taken_before[p] = -1;
        for (int i = 0; i < RECORDS; i++) begin
          record_state[p][i] = RECORD_FREE;
          record_owner[p][i] = null;
          record_load[p][i] = null;
        end
      end
      checks.delete();
      commit_queue.delete();
      lines_held.delete();
      last_line_accept = 0;
      lw_waiting = 0;
      prev_retire_valid = 0;
      prev_retire_fire = 0;
      prev_rollback_fire = 0;
      for (int e = 0; e < EVENTS; e++) count_lo[e] = 0;
    endfunction

    // Pin changes happen between edges; k is the index of the next core edge.
    function void core_pin(bit level, int k);
      if (!level) begin
        core_pin_low = 1;
        core_fall = k;
        core_active = NEVER;
        clear_core();
        reset_hi_until = k + 3;
      end else begin
        core_pin_low = 0;
        core_active = k + 2;
      end
    endfunction

    // next_edge is the index of the first cfg_clk rising edge after the pin change.
    function void cfg_pin(bit level, int k, int next_edge);
      if (!level) begin
        cfg_pin_low = 1;
        cfg_fall = next_edge + 6;
        cfg_active = NEVER;
        aw_held = 0;
        w_held = 0;
        b_due = -1;
        b_open = 0;
        r_due = -1;
        r_open = 0;
        set_ctrl(CTRL_RESET, k + 12);
        ctrl_prev = CTRL_RESET;
      end else begin
        cfg_pin_low = 0;
        cfg_active = next_edge + 4;
      end
    endfunction

    function bit core_in_reset(int k);
      return core_pin_low || k < core_active;
    endfunction

    // CONFIGURATION SEEN BY THE CORE
    function void set_ctrl(logic [31:0] value, int to);
      if (value[1] != merge_now) begin
        merge_now = value[1];
        merge_sure_from = to + 1;
      end
      if (value[0] != count_now) begin
        count_now = value[0];
        count_sure_from = to + 1;
      end
      ctrl = value & 32'h3;
    endfunction

    function int count_state();
      if (now >= clear_from && now <= clear_to) return 2;
      if (now < count_sure_from) return 2;
      return count_now;
    endfunction

    function void event_count(int which, int n);
      int state;
      state = count_state();
      if (state == 1) count_lo[which] += n;
      if (state != 0) count_hi[which] += n;
    endfunction

    // STORE AND REGION LOOKUP
    function store_entry store_at(logic [7:0] seq);
      if (slot[seq] == null) begin
        slot[seq] = new;
        slot[seq].uid = store_uids++;
        slot[seq].seq = seq;
      end
      return slot[seq];
    endfunction

    function region_entry region_for(logic [1:0] id, region_entry opening);
      if (by_id[id] != null) return by_id[id];
      if (opening == null) return null;
      if (opening.id == id) return opening;
      return null;
    endfunction

    function logic [7:0] head_during(int c);
      return head_at.exists(c) ? head_at[c] : 8'd0;
    endfunction

    function int records_busy(int p);
      int n = 0;
      for (int i = 0; i < RECORDS; i++) if (record_state[p][i] != RECORD_FREE) n++;
      return n;
    endfunction

    // RECORD ACCOUNTING
    // A record reserved for the load's region goes before a free one. The record that the previous
    // cycle's load took is not offered again.
    function int find_record(int p, region_entry r);
      int free_one = -1;
      for (int i = 0; i < RECORDS; i++) begin
        if (i == record_taken_before[p]) continue;
        if (record_state[p][i] == RECORD_RESERVED && record_owner[p][i] == r) return i;
        if (record_state[p][i] == RECORD_FREE && free_one < 0) free_one = i;
      end
      return free_one;
    endfunction

    function void free_records(region_entry r);
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < RECORDS; i++)
          if (record_state[p][i] != RECORD_FREE && record_owner[p][i] == r) begin
            record_state[p][i] = RECORD_FREE;
            record_owner[p][i] = null;
            record_load[p][i] = null;
          end
    endfunction

    // End of cycle u+3 of a replayed load.
    function void reserve_records();
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < RECORDS; i++)
          if (record_state[p][i] == RECORD_HELD && record_load[p][i].resp.outcome == OUTCOME_REPLAY &&
              record_load[p][i].cycle + 3 == now) begin
            record_state[p][i] = RECORD_RESERVED;
            record_load[p][i] = null;
          end
    endfunction

    // F is taken after this cycle's frees as one past the newest freed store, the number that
    // st_free_seq shows three cycles later. A number whose halves have not arrived yet counts as held.
    function void position_check(load_entry l);
      if (l.record < 0 || distance(l.req.pos, free_head) <= SLOTS) return;
      l.resp = '0;
      l.resp.outcome = OUTCOME_REPLAY;
      l.resp.cause = CAUSE_FAR;
      l.release_cycle = l.cycle + 3;
    endfunction

    // LOAD MATCH
    function void evaluate(load_entry l);
      store_entry best = null;
      int best_d = 1000;
      for (int i = 0; i < 256; i++) begin
        store_entry e = slot[i];
        int d;
        if (e == null) continue;
        if (!e.has_addr) continue;
        if (e.addr_cycle > l.cycle || e.free_cycle <= l.cycle) continue;
        d = distance(l.req.pos, e.seq);
        if (d < 1 || d > SLOTS) continue;
        if (e.addr[11:3] != l.req.addr[11:3]) continue;
        if ((e.mask & l.req.mask) == 0) continue;
        if (d < best_d) begin
          best_d = d;
          best = e;
        end
      end
      l.resp = '0;
      l.has_match = best != null;
      if (best == null) begin
        l.resp.outcome = OUTCOME_CACHE;
        return;
      end
      l.match_seq = best.seq;
      l.resp.outcome = OUTCOME_REPLAY;
      if ((best.mask & l.req.mask) != l.req.mask) l.resp.cause[1:0] = CAUSE_PARTIAL;
      else if (!best.has_data || best.data_cycle > l.cycle) l.resp.cause[1:0] = CAUSE_NOT_PRESENT;
      else if (best.addr[47:12] != l.req.addr[47:12]) l.resp.cause[1:0] = CAUSE_TAG;
      else begin
        l.resp.outcome = OUTCOME_FORWARD;
        l.resp.data = byte_select(best.data, l.req.mask);
      end
      // The own region is the same instance, not only the same id: a retired region's stores keep an id
      // that a younger region may already reuse.
      if (l.resp.outcome == OUTCOME_REPLAY) l.resp.cause[2] = best.region == l.region;
    endfunction

    // CHECKS OF THE OUTPUTS OF ONE CYCLE
    function void check_readies(core_sample s);
      if (!s.st_addr_ready) fail("st_addr_ready low outside reset");
      if (!s.st_data_ready) fail("st_data_ready low outside reset");
      if (!s.rollback_ready) fail("rg_rollback_ready low outside reset");
      if (s.open_ready != (open_regions.size() < 4))
        fail($sformatf("rg_open_ready is %0d with %0d regions open", s.open_ready, open_regions.size()));
      if (s.retire_ready && s.retire_valid && (!prev_retire_valid || prev_retire_fire))
        fail("rg_retire_ready high in the first cycle of a retire request");
      if (s.retire_ready && prev_rollback_fire) fail("rg_retire_ready high in the cycle after a rollback");
      if (s.retire_ready && prev_retire_fire) fail("rg_retire_ready high in the cycle after a retire");
      // Only a recovery read can drop load ready. The bench does not track the read itself, so a
      // window follows every store check that compares equal with a record of the port. One error is
      // given per stretch of low ready.
      for (int p = 0; p < 2; p++) begin
        bit wrong = !s.ld_ready[p] && now > conflict_until[p];
        if (wrong && !ready_low_seen[p])
          fail($sformatf("ld%0d_ready low with %0d records free and no recovery read pending", p, RECORDS - records_busy(p)));
        ready_low_seen[p] = wrong;
      end
    endfunction

    function void check_responses(core_sample s);
      for (int p = 0; p < 2; p++) begin
        load_entry l = null;
        if (due[p].exists(now)) begin
          l = due[p][now];
          due[p].delete(now);
          if (l.region.killed_in(l.cycle, l.cycle + 3)) l = null;
        end
        if (l == null) begin
          if (s.resp_valid[p]) fail($sformatf("ld%0d: response with no load due", p));
          continue;
        end
        n_outcome[l.resp.outcome]++;
        if (l.resp.outcome == OUTCOME_REPLAY) n_cause[l.resp.cause]++;
        case (l.resp.outcome)
          OUTCOME_FORWARD: event_count(EV_FORWARDS, 1);
          OUTCOME_REPLAY:  event_count(EV_REPLAYS, 1);
          default:         event_count(EV_CACHE, 1);
        endcase
        if (!s.resp_valid[p])
          fail($sformatf("ld%0d: no response for the load of cycle %0d (addr %h pos %0d)", p, l.cycle, {l.req.addr, 3'b0}, l.req.pos));
        else if (s.resp[p] != l.resp)
          fail($sformatf("ld%0d: load of cycle %0d (addr %h mask %h pos %0d region %0d): outcome %0d cause %0d data %h, expected %0d %0d %h",
                         p, l.cycle, {l.req.addr, 3'b0}, l.req.mask, l.req.pos, l.req.region, s.resp[p].outcome, s.resp[p].cause,
                         s.resp[p].data, l.resp.outcome, l.resp.cause, l.resp.data));
        else if (s.resp[p].outcome == OUTCOME_CACHE) check_cache(l);
      end
    endfunction

    // A load that gets the cache must not depend on a line that the cache does not return yet.
    function void check_cache(load_entry l);
      longint key = longint'(l.req.addr);
      if (!cache.exists(key)) return;
      for (int b = 0; b < 8; b++) begin
        store_entry w = null;
        int best_d = 1000;
        if (!l.req.mask[b]) continue;
        foreach (cache[key].writer[b][i]) begin
          store_entry e = cache[key].writer[b][i];
          int d = distance(l.req.pos, e.seq);
          if (d >= 1 && d <= SLOTS && e.addr_cycle <= l.cycle && d < best_d) begin
            best_d = d;
            w = e;
          end
        end
        if (w == null) continue;
        if (l.cycle < w.line_cycle + LINE_HOLD)
          fail($sformatf("ld%0d: load of cycle %0d gets the cache before the line write of seq %0d (accepted in cycle %0d) is in it",
                         l.port, l.cycle, w.seq, w.line_cycle));
      end
    endfunction

    // The report due in a cycle: the store, the region and port, and the loads that may be named.
    function bit report_due(int at, output check_entry c, output load_entry chosen[$]);
      region_entry oldest = null;
      int port = 0;
      c = null;
      chosen.delete();
      if (!checks.exists(at - 4)) return 0;
      c = checks[at - 4];
      if (c.region.killed_in(c.cycle, c.cycle + 3)) return 0;
      foreach (c.hits[i]) begin
        load_entry l = c.hits[i];
        if (l.release_cycle <= c.cycle + 1 || l.region.killed_in(c.cycle, c.cycle + 3)) continue;
        if (oldest == null) begin
          oldest = l.region;
          port = l.port;
        end else if (l.region.inst < oldest.inst || (l.region == oldest && l.port < port)) begin
          oldest = l.region;
          port = l.port;
        end
      end
      foreach (c.hits[i]) begin
        load_entry l = c.hits[i];
        if (l.release_cycle <= c.cycle + 1 || l.region != oldest || l.port != port) continue;
        chosen.push_back(l);
      end
      return chosen.size() > 0;
    endfunction

    function void check_inversion(core_sample s);
      check_entry c;
      load_entry  chosen[$];
      bit         due_now = report_due(now, c, chosen);
      if (checks.exists(now - 4)) checks.delete(now - 4);
      if (!due_now) begin
        if (s.inv_valid) fail($sformatf("inversion report (store bundle %h) with none due", s.inv.store_bundle));
        return;
      end
      n_inversions++;
      n_inversions_on[chosen[0].port]++;
      event_count(EV_INVERSIONS, 1);
      chosen[0].region.named = 1;
      if (!s.inv_valid) begin
        fail($sformatf("no inversion report for the store address of cycle %0d (seq %0d, load of cycle %0d on port %0d)",
                       c.cycle, c.seq, chosen[0].cycle, chosen[0].port));
        return;
      end
      if (s.inv.store_bundle != c.bundle || s.inv.region != chosen[0].region.id || s.inv.port != chosen[0].port)
        fail($sformatf("inversion report: store bundle %h region %0d port %0d, expected %h %0d %0d",
                       s.inv.store_bundle, s.inv.region, s.inv.port, c.bundle, chosen[0].region.id, chosen[0].port));
      else begin
        bit found = 0;
        foreach (chosen[i]) if (chosen[i].req.bundle == s.inv.load_bundle) found = 1;
        if (!found) fail($sformatf("inversion report: load bundle %h is none of the %0d hit loads (first %h)",
                                   s.inv.load_bundle, chosen.size(), chosen[0].req.bundle));
      end
    endfunction

    function void check_lines(core_sample s);
      if (lw_waiting) begin
        if (!s.lw_valid) fail("lw_valid dropped before the transfer");
        else if (s.lw != lw_last) fail("line write changed while waiting for lw_ready");
      end
      if (s.lw_valid && !lw_waiting) lw_first_valid = now;
      if (!s.lw_ready) stall_total++;
      stall_at[now] = stall_total;
      if (stall_at.exists(now - 400)) stall_at.delete(now - 400);
      if (commit_queue.size() > 0 && !s.lw_valid) begin
        int first_e = commit_queue[0].commit_cycle > last_line_accept ? commit_queue[0].commit_cycle : last_line_accept;
        int e = first_e;
        if (!(merge_now == 0 && merge_sure_from <= now - 16)) begin
          for (int j = 1; j < commit_queue.size(); j++) begin
            if (commit_queue[j].addr[47:6] != commit_queue[0].addr[47:6] || commit_queue[j].commit_cycle > now) break;
            e = commit_queue[j].commit_cycle > e + 1 ? commit_queue[j].commit_cycle : e + 1;
          end
        end
        if (now > e + 8 + stalls(first_e, now) && commit_queue[0].uid != late_uid) begin
          late_uid = commit_queue[0].uid;
          fail($sformatf("store seq %0d, committable since cycle %0d, is in no line write after %0d cycles",
                         commit_queue[0].seq, commit_queue[0].commit_cycle, now - first_e));
        end
      end
    endfunction

    function int stalls(int from, int to);
      int earlier = stall_at.exists(from - 1) ? stall_at[from - 1] : 0;
      return (stall_at.exists(to) ? stall_at[to] : stall_total) - earlier;
    endfunction

    // TRANSFERS
    function void take_line(line_t lw);
      logic [63:0]  be = '0;
      logic [511:0] data = '0;
      int           n = 0;
      int           e;
      int           first_e;
      line_entry    held;
      if (commit_queue.size() == 0) begin
        fail($sformatf("line write of line %h with no committable store", {lw.addr, 6'b0}));
        return;
      end
      for (int j = 0; j < commit_queue.size(); j++) begin
        store_entry s = commit_queue[j];
        logic [63:0] lane;
        if (s.addr[47:6] != lw.addr) break;
        lane = 64'(s.mask) << (8 * s.addr[5:3]);
        for (int b = 0; b < 64; b++) if (lane[b]) data[8*b +: 8] = s.data[8*(b%8) +: 8];
        be |= lane;
        if (be == lw.be && ((data ^ lw.data) & expand(be)) == '0) n = j + 1;
      end
      if (n == 0) begin
        store_entry s = commit_queue[0];
        fail($sformatf("line write %h be %h does not carry the next stores in order (next seq %0d, line %h, mask %h at word %0d)",
                       {lw.addr, 6'b0}, lw.be, s.seq, {s.addr[47:6], 6'b0}, s.mask, s.addr[5:3]));
        n = 1;
      end
      if (n > 1 && merge_now == 0 && merge_sure_from <= lw_first_valid - 16)
        fail($sformatf("line write %h merges %0d stores while CTRL.MERGE is 0", {lw.addr, 6'b0}, n));
      for (int j = 0; j < n; j++)
        if (commit_queue[j].commit_cycle > lw_first_valid)
          fail($sformatf("store seq %0d is in a line write before its region retired", commit_queue[j].seq));

      // A run of one line merges one store per cycle, so its deadline counts from its last store.
      first_e = commit_queue[0].commit_cycle > last_line_accept ? commit_queue[0].commit_cycle : last_line_accept;
      e = first_e;
      for (int j = 1; j < n; j++) e = commit_queue[j].commit_cycle > e + 1 ? commit_queue[j].commit_cycle : e + 1;
      if (lw_first_valid > e + 8 + stalls(first_e, lw_first_valid))
        fail($sformatf("line write of seq %0d to %0d valid in cycle %0d, later than 8 cycles after cycle %0d",
                       commit_queue[0].seq, commit_queue[n-1].seq, lw_first_valid, e));

      held = new;
      held.free_cycle = now + LINE_HOLD;
      for (int j = 0; j < n; j++) begin
        store_entry s = commit_queue.pop_front();
        s.line_cycle = now;
        s.free_cycle = now + LINE_HOLD;
        held.stores.push_back(s);
        held.head_after = seq_add(s.seq, 1);
        cache_write(s);
      end
      lines_held.push_back(held);
      last_line_accept = now;
      n_lines++;
      if (n > 1) n_merged_lines++;
      if (n > n_longest_line) n_longest_line = n;
      event_count(EV_LINES, 1);
    endfunction

    function logic [511:0] expand(logic [63:0] be);
      logic [511:0] r;
      for (int b = 0; b < 64; b++) r[8*b +: 8] = {8{be[b]}};
      return r;
    endfunction

    function void cache_write(store_entry s);
      longint key = longint'(s.addr);
      if (!cache.exists(key)) cache[key] = new;
      for (int b = 0; b < 8; b++) begin
        if (!s.mask[b]) continue;
        cache[key].writer[b].push_back(s);
        if (cache[key].writer[b].size() > 4) void'(cache[key].writer[b].pop_front());
      end
    endfunction

    function void take_data(core_sample s);
      store_entry e;
      if (distance(s.st_data.seq, s.st_free_seq) >= SLOTS || s.st_data.seq[6:0] >= SLOTS)
        fail($sformatf("bench: data half for seq %0d outside the window from %0d", s.st_data.seq, s.st_free_seq));
      e = store_at(s.st_data.seq);
      if (e.has_data) fail($sformatf("bench: second data half for seq %0d", e.seq));
      e.has_data = 1;
      e.data_cycle = now;
      e.data = s.st_data.data;
    endfunction

    function void take_address(core_sample s, region_entry opening);
      store_entry  e;
      check_entry  c = new;
      if (distance(s.st_addr.seq, s.st_free_seq) >= SLOTS || s.st_addr.seq[6:0] >= SLOTS)
        fail($sformatf("bench: address half for seq %0d outside the window from %0d", s.st_addr.seq, s.st_free_seq));
      e = store_at(s.st_addr.seq);
      if (e.has_addr) fail($sformatf("bench: second address half for seq %0d", e.seq));
      e.has_addr = 1;
      e.addr_cycle = now;
      e.addr = s.st_addr.addr;
      e.mask = s.st_addr.mask;
      e.bundle = s.st_addr.bundle;
      e.region = region_for(s.st_addr.region, opening);
      if (e.region == null) begin
        fail($sformatf("bench: address half for seq %0d of region %0d, which is not open", e.seq, s.st_addr.region));
        e.region = new;
      end
      e.region.last_store_cycle = now;
      n_stores++;
      event_count(EV_STORES, 1);

      // record search
      c.cycle = now;
      c.seq = e.seq;
      c.bundle = e.bundle;
      c.region = e.region;
      for (int p = 0; p < 2; p++) begin
        foreach (records[p][i]) begin
          load_entry l = records[p][i];
          int d;
          if (l.release_cycle < now) continue;
          if (l.req.addr[11:3] != e.addr[11:3] || (l.req.mask & e.mask) == 0) continue;
          conflict_until[p] = now + 6;
          if (l.req.addr[19:12] != e.addr[19:12]) continue;
          d = distance(l.req.pos, e.seq);
          if (d < 1 || d > SLOTS) continue;
          if (l.resp.outcome == OUTCOME_CACHE || l.cycle == now - 1 || (l.has_match && d < distance(l.req.pos, l.match_seq)))
            c.hits.push_back(l);
        end
      end
      if (c.hits.size() > 0) checks[now] = c;
    endfunction

    function void take_load(core_sample s, int p, region_entry opening);
      load_entry l = new;
      int        busy;
      l.port = p;
      l.cycle = now;
      l.req = s.ld[p];
      l.region = region_for(l.req.region, opening);
      if (l.region == null) begin
        fail($sformatf("bench: load on port %0d for region %0d, which is not open", p, l.req.region));
        l.region = new;
      end
      l.region.last_load_cycle = now;
      evaluate(l);
      l.record = find_record(p, l.region);
      if (l.record < 0) begin
        l.resp = '0;
        l.resp.outcome = OUTCOME_REPLAY;
        l.resp.cause = CAUSE_NO_RECORD;
      end else begin
        record_state[p][l.record] = RECORD_HELD;
        record_owner[p][l.record] = l.region;
        record_load[p][l.record] = l;
        if (l.resp.outcome == OUTCOME_REPLAY) l.release_cycle = now + 3;
        records[p].push_back(l);
      end
      due[p][now + 4] = l;
      taken[p] = l;
      n_loads++;
      event_count(EV_LOADS, 1);
      busy = records_busy(p);
      if (busy > n_most_records[p]) n_most_records[p] = busy;
    endfunction

    function void release_records(region_entry r);
      for (int p = 0; p < 2; p++)
        foreach (records[p][i])
          if (records[p][i].region == r && records[p][i].release_cycle > now) records[p][i].release_cycle = now;
      free_records(r);
    endfunction

    function void do_retire(logic [7:0] end_seq);
      region_entry r = open_regions.pop_front();
      by_id[r.id] = null;
      for (logic [7:0] q = r.first; q != end_seq; q = seq_add(q, 1)) begin
        store_entry e = slot[q];
        bit whole = 0;
        if (e != null) whole = e.has_addr && e.has_data;
        if (!whole) begin
          fail($sformatf("retire of region %0d accepted before both halves of seq %0d", r.id, q));
          continue;
        end
        e.committable = 1;
        e.commit_cycle = now + 1;
        commit_queue.push_back(e);
      end
      // The last four cycles are read as this cycle and the three before it, the weaker of the two readings.
      if (now - r.last_store_cycle < 4)
        fail($sformatf("retire of region %0d accepted %0d cycles after its store address", r.id, now - r.last_store_cycle));
      if (now - r.last_load_cycle < 3)
        fail($sformatf("retire of region %0d accepted %0d cycles after its load", r.id, now - r.last_load_cycle));
      if (r.named) fail($sformatf("retire of region %0d accepted although an inversion report named it", r.id));
      r.close_cycle = now;
      release_records(r);
      if (open_regions.size() > 0 && open_regions[0].first != end_seq)
        fail($sformatf("bench: retire end %0d differs from the next region's first %0d", end_seq, open_regions[0].first));
      n_retires++;
    endfunction

    function void do_rollback(region_entry r);
      int at = -1;
      int base;
      foreach (open_regions[i]) if (open_regions[i] == r) at = i;
      for (int i = at; i < open_regions.size(); i++) begin
        region_entry k = open_regions[i];
        k.rolled_back = 1;
        k.close_cycle = now;
        by_id[k.id] = null;
        release_records(k);
      end
      while (open_regions.size() > at) void'(open_regions.pop_back());
      base = distance(r.first, free_head);
      for (int i = 0; i < 256; i++) begin
        store_entry e = slot[i];
        if (e == null) continue;
        if (distance(e.seq, free_head) < base) continue;
        if (e.committable) fail($sformatf("bench: rollback of region %0d removes committable seq %0d", r.id, e.seq));
        slot[i] = null;
      end
      next_id = r.id;
    endfunction

    // ONE CORE CYCLE: check the outputs, then take the transfers
    function void cycle(core_sample s, int k);
      region_entry opening = null;
      bit retire_fire;
      bit rollback_fire;
      bit open_fire;
      int open_start = open_regions.size();
      now = k;
      taken[0] = null;
      taken[1] = null;
      if (now == clear_from) for (int e = 0; e < EVENTS; e++) begin
        count_lo[e] = 0;
        count_hi[e] = 0;
      end
      if (now == reset_hi_until) for (int e = 0; e < EVENTS; e++) count_hi[e] = 0;

      if (core_in_reset(k)) begin
        if (k >= core_fall + 3) begin
          if (s.ld_ready[0] || s.ld_ready[1] || s.st_addr_ready || s.st_data_ready || s.open_ready || s.retire_ready || s.rollback_ready)
            fail("a core port is ready in core reset");
          if (s.resp_valid[0] || s.resp_valid[1] || s.inv_valid || s.lw_valid) fail("an output is valid in core reset");
        end
        snapshot(s, 0, 0);
        return;
      end

      check_readies(s);
      check_responses(s);
      check_inversion(s);
      if (s.st_free_seq != head_during(now - 3))
        fail($sformatf("st_free_seq is %0d, expected %0d", s.st_free_seq, head_during(now - 3)));
      check_lines(s);

      retire_fire = s.retire_valid && s.retire_ready;
      rollback_fire = s.rollback_valid && s.rollback_ready;
      open_fire = s.open_valid && s.open_ready;

      // line write accepted
      if (s.lw_valid && s.lw_ready) take_line(s.lw);
      lw_waiting = s.lw_valid && !s.lw_ready;
      lw_last = s.lw;

      // a region opened in this cycle already owns this cycle's loads and halves that name it
      if (open_fire) begin
        bit rollback_open = 0;
        opening = new;
        if (rollback_fire && by_id[s.rollback_region] != null)
          rollback_open = !(retire_fire && open_regions.size() > 0 && open_regions[0] == by_id[s.rollback_region]);
        opening.id = rollback_open ? s.rollback_region : next_id;
        opening.first = s.open_seq;
      end

      if (s.st_data_valid && s.st_data_ready) take_data(s);
      if (s.st_addr_valid && s.st_addr_ready) take_address(s, opening);
      for (int p = 0; p < 2; p++) if (s.ld_valid[p] && s.ld_ready[p]) take_load(s, p, opening);

      // region control: retire, then rollback, then open
      if (retire_fire) begin
        if (open_regions.size() == 0) fail("retire accepted with no region open");
        else do_retire(s.retire_end);
      end
      if (rollback_fire) begin
        n_rollbacks++;
        event_count(EV_ROLLBACKS, 1);
        if (by_id[s.rollback_region] != null) do_rollback(by_id[s.rollback_region]);
      end
      if (open_fire) begin
        if (open_regions.size() >= 4) fail("open accepted with four regions open");
        opening.inst = ++region_insts;
        by_id[opening.id] = opening;
        open_regions.push_back(opening);
        next_id = opening.id + 2'd1;
      end
      prev_retire_valid = s.retire_valid;
      prev_retire_fire = retire_fire;
      prev_rollback_fire = rollback_fire;

      // frees at the end of the cycle
      while (lines_held.size() > 0 && lines_held[0].free_cycle <= now) begin
        line_entry held = lines_held.pop_front();
        foreach (held.stores[i]) if (slot[held.stores[i].seq] == held.stores[i]) slot[held.stores[i].seq] = null;
        free_head = held.head_after;
      end
      head_at[now + 1] = free_head;
      if (head_at.exists(now - 8)) head_at.delete(now - 8);
      for (int p = 0; p < 2; p++) if (taken[p] != null) position_check(taken[p]);
      reserve_records();
      // A load removed by a rollback in its own cycle leaves its record free for the next load.
      for (int p = 0; p < 2; p++) begin
        record_taken_before[p] = -1;
        if (taken[p] != null) if (taken[p].record >= 0) if (record_load[p][taken[p].record] == taken[p])
          record_taken_before[p] = taken[p].record;
      end
      for (int p = 0; p < 2; p++)
        while (records[p].size() > 0 && records[p][0].release_cycle < now - 2) void'(records[p].pop_front());
      for (int p = 0; p < 2; p++) begin
        load_entry keep[$];
        if (records[p].size() < 200) continue;
        foreach (records[p][i]) if (records[p][i].release_cycle >= now - 2) keep.push_back(records[p][i]);
        records[p] = keep;
      end
      snapshot(s, 1, open_start);
    endfunction

    // REGISTER HISTORY
    function void snapshot(core_sample s, bit active, int open_start);
      int at = ((now % HISTORY) + HISTORY) % HISTORY;
      for (int e = 0; e < EVENTS; e++) begin
        lo_ring[at][e] = count_lo[e];
        hi_ring[at][e] = count_hi[e];
      end
      held_ring[at] = active ? free_head : 8'd0;
      seen_ring[at] = active ? head_during(now - 3) : 8'd0;
      open_ring[at][0] = open_start;
      open_ring[at][1] = active ? open_regions.size() : 0;
      wait_ring[at][0] = active && s.lw_valid;
      wait_ring[at][1] = active && s.lw_valid && !s.lw_ready;
    endfunction

    function bit status_fits(logic [31:0] value, int from, int to);
      bit held_ok = 0;
      bit open_ok = 0;
      bit wait_ok = 0;
      if ((value & ~32'h0001_07ff) != 0) return 0;
      for (int c = from; c <= to; c++) begin
        int at = ((c % HISTORY) + HISTORY) % HISTORY;
        if (value[7:0] == held_ring[at] || value[7:0] == seen_ring[at]) held_ok = 1;
        if (int'(value[10:8]) == open_ring[at][0] || int'(value[10:8]) == open_ring[at][1]) open_ok = 1;
        if (value[16] == wait_ring[at][0] || value[16] == wait_ring[at][1]) wait_ok = 1;
      end
      return held_ok && open_ok && wait_ok;
    endfunction

    function bit counter_fits(int which, logic [31:0] value, int from, int to);
      longint lo = -1;
      longint hi = 0;
      for (int c = from; c <= to; c++) begin
        int at = ((c % HISTORY) + HISTORY) % HISTORY;
        if (lo < 0 || lo_ring[at][which] < lo) lo = lo_ring[at][which];
        if (hi_ring[at][which] > hi) hi = hi_ring[at][which];
      end
      return longint'(value) >= lo && longint'(value) <= hi;
    endfunction

    // AXI SLAVE, once per cfg_clk rising edge (k is the core edge index)
    function void axi_cycle(axi_sample a, int k);
      now = k;
      if (cfg_pin_low || k < cfg_active) begin
        if (k >= cfg_fall) begin
          if (a.awready || a.wready || a.arready) fail("an AXI ready is high in configuration reset");
          if (a.bvalid || a.rvalid) fail("bvalid or rvalid high in configuration reset");
        end
        return;
      end

      // write response
      if (b_due == k) begin
        if (!a.bvalid) fail("bvalid did not rise in the cycle after AW and W");
        else if (a.bresp != b_resp) fail($sformatf("bresp %0d, expected %0d", a.bresp, b_resp));
        b_open = a.bvalid;
        b_due = -1;
      end else if (b_open) begin
        if (!a.bvalid || a.bresp != b_resp) fail("write response changed before bready");
      end else if (a.bvalid) fail("bvalid with no write");
      if (a.bvalid && a.bready) b_open = 0;

      // read data
      if (r_due == k) begin
        if (!a.rvalid) fail("rvalid did not rise in the cycle after AR");
        else check_read(a.rdata, a.rresp);
        r_open = a.rvalid;
        r_data = a.rdata;
        r_resp = a.rresp;
        r_due = -1;
      end else if (r_open) begin
        if (!a.rvalid || a.rdata != r_data || a.rresp != r_resp) fail("read data changed before rready");
      end else if (a.rvalid) fail("rvalid with no read");
      if (a.rvalid && a.rready) r_open = 0;

      // requests
      if (a.awvalid && a.awready) begin
        if (aw_held) fail("AW accepted while a write address is pending");
        aw_held = 1;
        aw_addr = a.awaddr;
      end
      if (a.wvalid && a.wready) begin
        if (w_held) fail("W accepted while write data is pending");
        w_held = 1;
        w_data = a.wdata;
        w_strb = a.wstrb;
      end
      if (aw_held && w_held) begin
        do_write(k);
        aw_held = 0;
        w_held = 0;
        b_due = k + 2;
      end
      if (a.arvalid && a.arready) begin
        if (r_due >= 0 || r_open) fail("AR accepted while a read is pending");
        r_due = k + 2;
        r_cycle = k;
        r_addr = a.araddr;
      end
    endfunction

    function void do_write(int k);
      logic [31:0] value = ctrl;
      if (aw_addr != REG_CTRL) begin
        b_resp = RESP_SLVERR;
        return;
      end
      b_resp = RESP_OKAY;
      // CTRL keeps only COUNT and MERGE; the other bits read zero.
      if (w_strb[0]) value[1:0] = w_data[1:0];
      if (w_strb[1] && w_data[8]) begin
        clear_from = k + 1;
        clear_to = k + 8;
      end
      ctrl_prev = ctrl;
      ctrl_write_edge = k;
      set_ctrl(value, k + 8);
    endfunction

    // Counters and STATUS live on core_clk, so a read may return their value from any core cycle of a
    // short window around the AR handshake.
    function void check_read(logic [31:0] data, logic [1:0] resp);
      logic [1:0] want_resp = RESP_OKAY;
      bit         ok;
      int         from = r_cycle - 3;
      int         to = r_cycle + 1;
      case (r_addr)
        REG_ID:     ok = data == ID_VALUE;
        REG_CTRL:   ok = data == ctrl || (r_cycle >= ctrl_write_edge && r_cycle - ctrl_write_edge <= 2 && data == ctrl_prev);
        REG_STATUS: ok = status_fits(data, from, to);
        default: begin
          if (r_addr >= REG_COUNTER && r_addr < REG_COUNTER + 8'd32 && r_addr[1:0] == 2'b00)
            ok = counter_fits((r_addr - REG_COUNTER) / 4, data, from, to);
          else begin
            want_resp = RESP_SLVERR;
            ok = data == 32'h0;
          end
        end
      endcase
      if (resp != want_resp) fail($sformatf("read of %h: rresp %0d, expected %0d", r_addr, resp, want_resp));
      if (!ok) fail($sformatf("read of %h in cycle %0d returns %h", r_addr, r_cycle, data));
    endfunction

    // END OF RUN
    function void finish_checks();
      int open_due = 0;
      for (int p = 0; p < 2; p++) open_due += due[p].num();
      if (open_due > 0) fail($sformatf("%0d load responses still due at the end", open_due));
      if (checks.num() > 0) fail($sformatf("%0d store checks still due at the end", checks.num()));
      if (commit_queue.size() > 0) fail($sformatf("%0d committable stores never written", commit_queue.size()));
    endfunction

    function string summary();
      string loads = $sformatf("loads %0d (cache %0d, forwarded %0d, replay %0d: not present %0d/%0d, partial %0d/%0d, tag %0d/%0d, too far %0d, no record %0d)",
                               n_loads, n_outcome[0], n_outcome[1], n_outcome[2], n_cause[0], n_cause[4], n_cause[1], n_cause[5],
                               n_cause[2], n_cause[6], n_cause[3], n_cause[7]);
      return $sformatf("%s, most records %0d/%0d, stores %0d, inversions %0d (port 1 %0d), lines %0d (merged %0d, longest %0d), retires %0d, rollbacks %0d",
                       loads, n_most_records[0], n_most_records[1], n_stores, n_inversions, n_inversions_on[1], n_lines, n_merged_lines,
                       n_longest_line, n_retires, n_rollbacks);
    endfunction
  endclass

endpackage
