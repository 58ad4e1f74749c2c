-- SIZES
const
  SLOTS : 2;
  SEQS : 4;                 -- slot index and wrap bit
  REGIONS : 2;
  PORTS : 2;
  RECORDS : 3;              -- per port, three so that a report read meets two record writes
  LOADS : 2;                -- loads the core has in flight
  STORE_BUDGET : 3;         -- stores of one program, so the third reuses slot 0
  LOAD_BUDGET : 3;          -- load requests of one program, replays included
  PORTS_USED : 2;           -- load ports that take requests
  STORE_VARIANTS : 3;       -- word A both bytes, word A byte 1, word B
  HOIST : 0;                -- load positions beyond the next store number
  COMMIT : true;            -- retired stores commit, go out as lines and free their slots
  LINE_HOLD : 4;
  FREE_LAG : 3;             -- st_free_seq trails the oldest held number
  LAG_FREE_SEQ : true;      -- false gives the oldest held number of the same cycle
  BUFFER : 2;               -- recovery write buffer entries

  -- Each switch breaks one rule so that mk/model.mk can show the check that catches it.
  FAULT : 0;
  FAULT_RETIRE_REPORTED : 1; -- retire accepted for a region that has a report
  FAULT_RETIRE_EARLY : 2;    -- retire does not wait for store checks of the region
  FAULT_ONE_ENTRY : 3;       -- recovery write buffer of one entry
  FAULT_SHORT_HOLD : 4;      -- slots freed one cycle before LINE_HOLD ends
  FAULT_PRESENT_LATE : 5;    -- data present taken in cycle 2 instead of cycle 1
  FAULT_OWN_BY_ID : 6;       -- own-region bit from region ids alone, retired stores included
  FAULT_RETIRE_LOADS : 7;    -- retire does not wait for loads of the region
  FAULT_NO_FAR : 8;          -- no replay for position too far
  FAULT_RESERVE_SEEN : 9;    -- a load sees the record reserved at the end of its own cycle

type
  seq_t : 0..SEQS-1;
  slot_t : 0..SLOTS-1;
  region_t : 0..REGIONS-1;
  ring_t : 0..REGIONS;
  port_t : 0..PORTS-1;
  record_t : 0..RECORDS-1;
  load_t : 0..LOADS-1;
  store_budget_t : 0..STORE_BUDGET;
  load_budget_t : 0..LOAD_BUDGET;
  hoist_t : 0..HOIST;
  choice_t : 0..LOADS*(HOIST+1);   -- none, or a load and how far it is hoisted
  dist_t : 1..SLOTS;
  mask_t : 2..3;            -- store byte enables of a two-byte word; loads read both bytes
  hold_t : 1..LINE_HOLD;
  lag_t : 0..LINE_HOLD-1;
  lag_index_t : 1..FREE_LAG;
  buffer_t : 0..BUFFER-1;
  word_t : enum { WORD_A, WORD_B };   -- one page offset, two page tags, so two lines

  outcome_t : enum { CACHE, FORWARDED, REPLAY };
  cause_t : enum { NOT_PRESENT, PARTIAL, TAG_DIFFERS, TOO_FAR, NO_RECORD };
  read_t : enum { READ_UNKNOWN, READ_CACHE, READ_VERSION, READ_NONE };
  phase_t : enum { SPECULATIVE, COMMITTABLE, MERGED, WRITING, HOLDING };
  load_state_t : enum { IDLE, FLIGHT, REPLAYED };

  hits_t : array [port_t] of array [record_t] of boolean;

  -- CORE
  store_entry_t : record
    live : boolean;
    seq : seq_t;
    region : region_t;
    addr_sent : boolean;
    data_sent : boolean;
    word : word_t;
    mask : mask_t;
  end;

  load_entry_t : record
    state : load_state_t;
    port : port_t;
    pos : seq_t;
    region : region_t;
    own : boolean;          -- replayed against a store of its own region
    expect_outcome : outcome_t;   -- meaning at acceptance, from the core's stores
    expect_cause : cause_t;
    expect_own : boolean;
    expect_source : seq_t;
    cache_ok : boolean;     -- the cache holds every committed byte it reads
    stale : boolean;        -- an older store has since changed a byte it returned
  end;

  -- BLOCK
  slot_entry_t : record
    held : boolean;
    seq : seq_t;
    addr : boolean;
    data : boolean;
    word : word_t;
    mask : mask_t;
    region : region_t;
    phase : phase_t;
    hold : hold_t;
  end;

  request_t : record        -- cycle 1
    valid : boolean;
    load : load_t;
    has_record : boolean;
    index : record_t;
  end;

  compare_t : record        -- cycle 2
    valid : boolean;
    load : load_t;
    has_record : boolean;
    index : record_t;
    far : boolean;          -- position more than SLOTS past the oldest held number
    match : array [slot_t] of boolean;
    covered : array [slot_t] of boolean;
    present : array [slot_t] of boolean;
    own : array [slot_t] of boolean;
  end;

  select_t : record         -- cycle 3
    valid : boolean;
    load : load_t;
    has_record : boolean;
    index : record_t;
    far : boolean;
    have : boolean;
    covered : boolean;
    present : boolean;
    own : boolean;
    data : seq_t;           -- data memory output
    tag : word_t;           -- tag memory output
  end;

  response_t : record       -- cycle 4, at the port
    valid : boolean;
    load : load_t;
    outcome : outcome_t;
    cause : cause_t;
    own : boolean;
  end;

  record_entry_t : record
    valid : boolean;
    reserved : boolean;     -- kept by a replay for its region
    pos : seq_t;
    region : region_t;
    read : read_t;
    dist : dist_t;
    spec_read : read_t;     -- what the load read by the specification
    spec_dist : seq_t;      -- not dist_t, because a fault can put it past SLOTS
    stale : boolean;
  end;

  buffer_entry_t : record
    valid : boolean;
    index : record_t;
    current : boolean;      -- written for the record's present owner
  end;

  check_t : record          -- store check, cycles 1 to 3
    valid : boolean;
    seq : seq_t;
    word : word_t;
    region : region_t;
    hit : hits_t;
    pick_port : port_t;
    pick_index : record_t;
    pick_region : region_t;
    current : boolean;      -- recovery data read in cycle 2 belongs to the owner
    expect : hits_t;        -- hits that the specification requires
    expect_region : array [port_t] of array [record_t] of region_t;
  end;

  report_entry_t : record   -- cycle 4, at the port
    valid : boolean;
    region : region_t;
    port : port_t;
  end;

var
  -- CORE
  core_next : seq_t;
  core_store : array [slot_t] of store_entry_t;
  load : array [load_t] of load_entry_t;
  core_oldest : region_t;
  core_open : ring_t;
  core_first : array [region_t] of seq_t;
  must_rollback : array [region_t] of boolean;
  saw_report : array [region_t] of boolean;   -- the core has seen an inversion report for it
  retire_valid : boolean;
  retire_end : seq_t;
  cache_lag : lag_t;        -- word A, cycles until the cache returns the last line write
  stores_left : store_budget_t;
  loads_left : load_budget_t;
  hoist_left : hoist_t;     -- numbers the newest region owes its hoisted loads

  -- BLOCK
  slot : array [slot_t] of slot_entry_t;
  data_mem : array [slot_t] of seq_t;
  tag_mem : array [slot_t] of word_t;
  write_addr_valid : boolean;   -- store write registers, one cycle after the half
  write_addr_seq : seq_t;
  write_addr_word : word_t;
  write_data_valid : boolean;
  write_data_seq : seq_t;
  req : array [port_t] of request_t;
  cmp : array [port_t] of compare_t;
  sel : array [port_t] of select_t;
  resp : array [port_t] of response_t;
  rec : array [port_t] of array [record_t] of record_entry_t;
  recovery : array [port_t] of array [record_t] of boolean;   -- holds the owner's bundle
  wbuf : array [port_t] of array [buffer_t] of buffer_entry_t;
  ld_ready : array [port_t] of boolean;
  chk1 : check_t;
  chk2 : check_t;
  chk3 : check_t;
  inv : report_entry_t;
  rg_oldest : region_t;
  rg_open : ring_t;
  rg_first : array [region_t] of seq_t;
  reported : array [region_t] of boolean;
  retire_ready : boolean;
  line_out : boolean;       -- lw_valid
  head : seq_t;
  free_hist : array [lag_index_t] of seq_t;

-- SEQUENCE AND MASK ARITHMETIC
function diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function older(s : seq_t; pos : seq_t) : boolean;
begin
  return diff(pos, s) >= 1 & diff(pos, s) <= SLOTS;
end;

function slot_of(s : seq_t) : slot_t;
begin
  return s % SLOTS;
end;

function st_free_seq() : seq_t;
begin
  if !LAG_FREE_SEQ then
    return head;
  end;
  return free_hist[FREE_LAG];
end;

-- REGION RING
function ring_pos(r : region_t; oldest : region_t) : region_t;
begin
  return (r + REGIONS - oldest) % REGIONS;
end;

function core_is_open(r : region_t) : boolean;
begin
  return ring_pos(r, core_oldest) < core_open;
end;

function core_newest() : region_t;
begin
  return (core_oldest + core_open - 1) % REGIONS;
end;

function core_region_end(r : region_t) : seq_t;
begin
  if ring_pos(r, core_oldest) + 1 < core_open then
    return core_first[(r + 1) % REGIONS];
  else
    return core_next;
  end;
end;

function in_region(s : seq_t; r : region_t) : boolean;
begin
  return diff(s, core_first[r]) < diff(core_region_end(r), core_first[r]);
end;

-- CORE: WHAT A LOAD MEANS
-- Computed from the core's own list of stores after the cycle in which the
-- load is accepted, so it holds every half accepted in that cycle and no store
-- freed or removed at its end. Age is program order from the oldest held number,
-- which the position too far rule must make equal to the block's ages.
procedure expect_load(i : load_t; lag : lag_t; record_found : boolean);
var
  have : boolean;
  best : slot_t;
begin
  alias l : load[i] do
  have := false;
  for k : slot_t do
    if core_store[k].live & core_store[k].addr_sent then
      if diff(core_store[k].seq, head) < diff(l.pos, head) then
        if !have then
          have := true;
          best := k;
        elsif diff(core_store[k].seq, head) > diff(core_store[best].seq, head) then
          best := k;
        end;
      end;
    end;
  end;

  l.expect_own := false;
  undefine l.expect_cause;
  undefine l.expect_source;
  if !record_found then
    l.expect_outcome := REPLAY;
    l.expect_cause := NO_RECORD;
  elsif diff(l.pos, head) > SLOTS & FAULT != FAULT_NO_FAR then
    l.expect_outcome := REPLAY;
    l.expect_cause := TOO_FAR;
  elsif !have then
    l.expect_outcome := CACHE;
  else
    if !isundefined(core_store[best].region) then
      l.expect_own := core_store[best].region = l.region;
    end;
    l.expect_source := core_store[best].seq;
    if core_store[best].mask != 3 then
      l.expect_outcome := REPLAY;
      l.expect_cause := PARTIAL;
    elsif !core_store[best].data_sent then
      l.expect_outcome := REPLAY;
      l.expect_cause := NOT_PRESENT;
    elsif core_store[best].word != WORD_A then
      l.expect_outcome := REPLAY;
      l.expect_cause := TAG_DIFFERS;
    else
      l.expect_outcome := FORWARDED;
    end;
  end;
  if l.expect_outcome != REPLAY then
    l.expect_own := false;
  end;

  l.cache_ok := lag = 0;
  l.stale := false;
  endalias;
end;

-- START
startstate "reset"
begin
  core_next := 0;
  for k : slot_t do
    undefine core_store[k];
    core_store[k].live := false;
    undefine slot[k];
    slot[k].held := false;
    undefine data_mem[k];
    undefine tag_mem[k];
  end;
  for i : load_t do
    undefine load[i];
    load[i].state := IDLE;
  end;
  core_oldest := 0;
  core_open := 0;
  rg_oldest := 0;
  rg_open := 0;
  for r : region_t do
    undefine core_first[r];
    undefine rg_first[r];
    must_rollback[r] := false;
    saw_report[r] := false;
    reported[r] := false;
  end;
  retire_valid := false;
  undefine retire_end;
  retire_ready := false;
  line_out := false;
  cache_lag := 0;
  stores_left := STORE_BUDGET;
  loads_left := LOAD_BUDGET;
  hoist_left := 0;
  write_addr_valid := false;
  undefine write_addr_seq;
  undefine write_addr_word;
  write_data_valid := false;
  undefine write_data_seq;
  for p : port_t do
    undefine req[p];
    req[p].valid := false;
    undefine cmp[p];
    cmp[p].valid := false;
    undefine sel[p];
    sel[p].valid := false;
    undefine resp[p];
    resp[p].valid := false;
    for r : record_t do
      undefine rec[p][r];
      rec[p][r].valid := false;
      rec[p][r].reserved := false;
      recovery[p][r] := false;
    end;
    for n : buffer_t do
      undefine wbuf[p][n];
      wbuf[p][n].valid := false;
    end;
    ld_ready[p] := true;
  end;
  undefine chk1;
  chk1.valid := false;
  undefine chk2;
  chk2.valid := false;
  undefine chk3;
  chk3.valid := false;
  undefine inv;
  inv.valid := false;
  head := 0;
  for n : lag_index_t do
    free_hist[n] := 0;
  end;
end;

-- RECORDS AND RECOVERY MEMORY
procedure forget_owner(p : port_t; r : record_t);
begin
  recovery[p][r] := false;
  for n : buffer_t do
    if wbuf[p][n].valid then
      if wbuf[p][n].index = r then
        wbuf[p][n].current := false;
      end;
    end;
  end;
end;

procedure free_record(p : port_t; r : record_t);
begin
  undefine rec[p][r];
  rec[p][r].valid := false;
  rec[p][r].reserved := false;
  forget_owner(p, r);
end;

procedure reserve_record(p : port_t; r : record_t);
var region : region_t;
begin
  region := rec[p][r].region;
  undefine rec[p][r];
  rec[p][r].valid := false;
  rec[p][r].reserved := true;
  rec[p][r].region := region;
  forget_owner(p, r);
end;

function record_held(p : port_t; r : record_t) : boolean;
begin
  return rec[p][r].valid | rec[p][r].reserved;
end;

-- The record search of cycle 0, on the records at the start of the cycle. It
-- takes one that a replay reserved for the region, else a free one, and never
-- the one that the load of the previous cycle is taking.
procedure record_search(p : port_t; region : region_t; var found : boolean; var index : record_t);
begin
  found := false;
  for x : record_t do
    if !found & rec[p][x].reserved & !(req[p].valid & req[p].has_record & req[p].index = x) then
      if rec[p][x].region = region then
        found := true;
        index := x;
      end;
    end;
  end;
  for x : record_t do
    if !found & !record_held(p, x) & !(req[p].valid & req[p].has_record & req[p].index = x) then
      found := true;
      index := x;
    end;
  end;
end;

-- the same as the interface specification counts it
function record_counts(p : port_t; region : region_t) : boolean;
begin
  return exists x : record_t do
    (!record_held(p, x) | (rec[p][x].reserved & rec[p][x].region = region))
    & !(req[p].valid & req[p].has_record & req[p].index = x) end;
end;

function buffer_count(p : port_t) : 0..BUFFER;
var n : 0..BUFFER;
begin
  n := 0;
  for b : buffer_t do
    if wbuf[p][b].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure buffer_push(p : port_t; r : record_t);
var
  done : boolean;
  capacity : 0..BUFFER;
begin
  capacity := (FAULT = FAULT_ONE_ENTRY) ? 1 : BUFFER;
  done := false;
  for n : buffer_t do
    if !done & !wbuf[p][n].valid & n < capacity then
      wbuf[p][n].valid := true;
      wbuf[p][n].index := r;
      wbuf[p][n].current := true;
      done := true;
    end;
  end;
  assert done "recovery write lost, the write buffer is full";
end;

procedure buffer_drain(p : port_t);
begin
  recovery[p][wbuf[p][0].index] := wbuf[p][0].current;
  for n : buffer_t do
    if n + 1 < BUFFER then
      wbuf[p][n] := wbuf[p][n + 1];
    else
      undefine wbuf[p][n];
      wbuf[p][n].valid := false;
    end;
  end;
end;

-- the youngest buffered write of a record wins over the memory
function recovery_read(p : port_t; r : record_t) : boolean;
var
  found : boolean;
  value : boolean;
begin
  found := false;
  for n : buffer_t do
    if wbuf[p][n].valid then
      if wbuf[p][n].index = r then
        found := true;
        value := wbuf[p][n].current;
      end;
    end;
  end;
  if found then
    return value;
  end;
  return recovery[p][r];
end;

-- STORE CHECK AS THE SPECIFICATION STATES IT
-- A store address accepted in this cycle hits the records of loads accepted in
-- earlier cycles. A load accepted in the previous cycle counts as having read an
-- older version, and a replayed load's record is gone by the end of the next cycle.
procedure store_hits(var c : check_t);
begin
  for p : port_t do
    for r : record_t do
      c.expect[p][r] := false;
      undefine c.expect_region[p][r];
      if c.word = WORD_A & rec[p][r].valid then
        if older(c.seq, rec[p][r].pos) then
          switch rec[p][r].spec_read
          case READ_CACHE:
            c.expect[p][r] := true;
          case READ_VERSION:
            c.expect[p][r] := diff(rec[p][r].pos, c.seq) < rec[p][r].spec_dist;
          else
          endswitch;
          if c.expect[p][r] then
            c.expect_region[p][r] := rec[p][r].region;
          end;
        end;
      end;
    end;
    if c.word = WORD_A & req[p].valid & req[p].has_record then
      if older(c.seq, load[req[p].load].pos) then
        c.expect[p][req[p].index] := true;
        c.expect_region[p][req[p].index] := load[req[p].load].region;
      end;
    end;
  end;
end;

function any_hit(h : hits_t) : boolean;
begin
  return exists p : port_t do exists r : record_t do h[p][r] end end;
end;

-- GUARDS ON THE CORE
function choice_load(c : choice_t) : load_t;
begin
  return (c - 1) % LOADS;
end;

function choice_hoist(c : choice_t) : hoist_t;
begin
  return (c - 1) / LOADS;
end;

-- A new load goes to the newest region, placed after the numbers allocated so
-- far or hoisted above a few that the program will still allocate. Its region
-- spans at most SLOTS numbers and its position stays within 2 * SLOTS of
-- st_free_seq. A replayed load is sent again on its own port, where its record
-- is reserved.
function load_choice_ok(p : port_t; c : choice_t) : boolean;
var
  i : load_t;
  a : hoist_t;
begin
  if c = 0 then
    return true;
  end;
  i := choice_load(c);
  a := choice_hoist(c);
  if p >= PORTS_USED | !ld_ready[p] | loads_left = 0 then
    return false;
  end;
  if load[i].state = IDLE then
    if core_open = 0 | (retire_valid & core_open = 1) then
      return false;
    end;
    if a = 0 then
      return true;
    end;
    return a <= stores_left
           & diff(core_next, core_first[core_newest()]) + a <= SLOTS
           & diff(core_next, st_free_seq()) + a < SEQS;
  end;
  return a = 0 & load[i].state = REPLAYED & !load[i].own & load[i].port = p
         & !(retire_valid & load[i].region = core_oldest);
end;

function oldest_flagged() : region_t;
begin
  for n : region_t do
    if n < core_open then
      if must_rollback[(core_oldest + n) % REGIONS] then
        return (core_oldest + n) % REGIONS;
      end;
    end;
  end;
  error "no region to roll back";
end;

-- A core may offer retire while loads of the region are still in the load
-- pipeline. It takes the risk of a late replay, and the block must still keep
-- its rules.
function retire_allowed(early : boolean) : boolean;
var r : region_t;
begin
  if retire_valid | core_open = 0 then
    return false;
  end;
  r := core_oldest;
  if must_rollback[r] then
    return false;
  end;
  for k : slot_t do
    if core_store[k].live then
      if in_region(core_store[k].seq, r) & !(core_store[k].addr_sent & core_store[k].data_sent) then
        return false;
      end;
    end;
  end;
  for i : load_t do
    if load[i].state != IDLE then
      if load[i].region = r & !(early & load[i].state = FLIGHT) then
        return false;
      end;
    end;
  end;
  return core_open = REGIONS | (stores_left = 0 & loads_left = 0);
end;

function control_ok(c : 0..3) : boolean;
var flagged : boolean;
begin
  flagged := exists n : region_t do n < core_open & must_rollback[(core_oldest + n) % REGIONS] end;
  switch c
  case 0: return true;
  case 1: return core_open < REGIONS & hoist_left = 0;
  case 2: return flagged;
  else return flagged & core_open < REGIONS;
  endswitch;
end;

-- Region ids matter only through their ring order, so after a retire every id
-- is renamed to keep the oldest open region at id 0.
function rename(r : region_t) : region_t;
begin
  return ring_pos(r, core_oldest);
end;

procedure rename_check(var c : check_t);
begin
  c.region := rename(c.region);
  for p : port_t do
    for r : record_t do
      if c.expect[p][r] then
        c.expect_region[p][r] := rename(c.expect_region[p][r]);
      end;
    end;
  end;
end;

procedure rename_regions();
var
  first : array [region_t] of seq_t;
  first2 : array [region_t] of seq_t;
  flag : array [region_t] of boolean;
  flag2 : array [region_t] of boolean;
  flag3 : array [region_t] of boolean;
begin
  assert rg_oldest = core_oldest "core and block disagree on the oldest region";
  for i : load_t do
    if load[i].state != IDLE then
      load[i].region := rename(load[i].region);
    end;
  end;
  for k : slot_t do
    if core_store[k].live then
      if !isundefined(core_store[k].region) then
        core_store[k].region := rename(core_store[k].region);
      end;
    end;
    if slot[k].held then
      if !isundefined(slot[k].region) then
        slot[k].region := rename(slot[k].region);
      end;
    end;
  end;
  for p : port_t do
    for r : record_t do
      if record_held(p, r) then
        rec[p][r].region := rename(rec[p][r].region);
      end;
    end;
  end;
  if chk1.valid then
    rename_check(chk1);
  end;
  if chk2.valid then
    rename_check(chk2);
  end;
  if chk3.valid then
    rename_check(chk3);
    if !isundefined(chk3.pick_region) then
      chk3.pick_region := rename(chk3.pick_region);
    end;
  end;
  if inv.valid then
    inv.region := rename(inv.region);
  end;
  for x : region_t do
    if isundefined(core_first[x]) then
      undefine first[rename(x)];
    else
      first[rename(x)] := core_first[x];
    end;
    if isundefined(rg_first[x]) then
      undefine first2[rename(x)];
    else
      first2[rename(x)] := rg_first[x];
    end;
    flag[rename(x)] := must_rollback[x];
    flag2[rename(x)] := reported[x];
    flag3[rename(x)] := saw_report[x];
  end;
  core_first := first;
  rg_first := first2;
  must_rollback := flag;
  reported := flag2;
  saw_report := flag3;
  core_oldest := 0;
  rg_oldest := 0;
end;

-- The core's load entries are interchangeable, so after every cycle they are
-- put in order of state, stage, port, position and region.
function load_key(i : load_t) : 0..255;
var stage : 0..4;
begin
  if load[i].state = IDLE then
    return 0;
  end;
  stage := 0;
  if load[i].state = FLIGHT then
    for p : port_t do
      if req[p].valid & req[p].load = i then stage := 1; end;
      if cmp[p].valid & cmp[p].load = i then stage := 2; end;
      if sel[p].valid & sel[p].load = i then stage := 3; end;
      if resp[p].valid & resp[p].load = i then stage := 4; end;
    end;
  end;
  return 1 + (load[i].state = REPLAYED ? 100 : 0) + stage * 20 + load[i].port * 10
           + load[i].pos * 2 + load[i].region;
end;

procedure swap_loads(a : load_t; b : load_t);
var t : load_entry_t;
begin
  t := load[a];
  load[a] := load[b];
  load[b] := t;
  for p : port_t do
    if req[p].valid then
      if req[p].load = a then req[p].load := b; elsif req[p].load = b then req[p].load := a; end;
    end;
    if cmp[p].valid then
      if cmp[p].load = a then cmp[p].load := b; elsif cmp[p].load = b then cmp[p].load := a; end;
    end;
    if sel[p].valid then
      if sel[p].load = a then sel[p].load := b; elsif sel[p].load = b then sel[p].load := a; end;
    end;
    if resp[p].valid then
      if resp[p].load = a then resp[p].load := b; elsif resp[p].load = b then resp[p].load := a; end;
    end;
  end;
end;

-- ONE CYCLE
-- The parameters are the inputs in this cycle: a load on each port (a new one
-- with its hoist), one store half (address of slot k as word A with both
-- bytes, word A with byte 1, or word B, or the data of slot k), and one of
-- region open, rollback, rollback with open, lw_ready, or an early retire offer. Rumur copies the state for
-- every combination, so the core sends at most one store half a cycle, the
-- cache takes a line write only in a cycle without region control, and the core
-- otherwise offers retire by itself once the region's loads have answered.
ruleset l0 : choice_t; l1 : choice_t; st : 0..4*SLOTS; rg : 0..5 do
rule "cycle"
  (rg != 4 | line_out)
  & (rg != 5 | retire_allowed(true))
  & (st = 0 | (st <= 3 * SLOTS & core_store[(st - 1) / 3].live & !core_store[(st - 1) / 3].addr_sent)
            | (st > 3 * SLOTS & core_store[st - 3 * SLOTS - 1].live & !core_store[st - 3 * SLOTS - 1].data_sent))
  & (l0 = 0 | l1 = 0 | (choice_load(l0) != choice_load(l1) & loads_left >= 2))
  & (l0 = 0 | load_choice_ok(0, l0)) & (l1 = 0 | load_choice_ok(1, l1))
  & (rg = 0 | rg >= 4 | control_ok(rg))
  & !(rg = 1 & ((l0 != 0 & choice_hoist(l0) > 0) | (l1 != 0 & choice_hoist(l1) > 0)))
  & (st = 0 | st > 3 * SLOTS | (st - 1) % 3 < STORE_VARIANTS)
  & !((rg = 2 | rg = 3) & retire_valid & retire_ready & oldest_flagged() = core_oldest)
==>
var
  take : array [port_t] of boolean;
  who : array [port_t] of load_t;
  hoist : array [port_t] of hoist_t;
  record_found : array [port_t] of boolean;
  record_index : array [port_t] of record_t;
  record_expected : array [port_t] of boolean;
  took_reserved : boolean;
  reserved_now : array [port_t] of boolean;
  too_far : boolean;
  reserved_freed : boolean;
  younger : region_t;
  flagged : boolean;
  addr_now : boolean;
  addr_slot : slot_t;
  addr_word : word_t;
  addr_mask : mask_t;
  data_now : boolean;
  data_slot : slot_t;
  retire_now : boolean;
  retired : region_t;
  rollback_now : boolean;
  victim : region_t;
  victim_first : seq_t;
  open_now : boolean;
  kill : array [region_t] of boolean;
  n_req : array [port_t] of request_t;
  n_cmp : array [port_t] of compare_t;
  n_sel : array [port_t] of select_t;
  n_resp : array [port_t] of response_t;
  n_chk1 : check_t;
  n_chk2 : check_t;
  n_chk3 : check_t;
  n_inv : report_entry_t;
  busy : array [port_t] of boolean;
  write_req : array [port_t] of boolean;
  write_index : array [port_t] of record_t;
  best : slot_t;
  have : boolean;
  d : dist_t;
  found : boolean;
  pick_port : port_t;
  pick_index : record_t;
  outcome : outcome_t;
  cause : cause_t;
  expect : hits_t;
  old_lag : lag_t;
  accept_line : boolean;
  line_busy : boolean;
  merged_word : word_t;
  line_open : boolean;
  next_k : slot_t;
  next_found : boolean;
  old_head : seq_t;
  ready_ok : boolean;
  r : region_t;
  start_next : seq_t;
  start_newest : region_t;
  meet_same : boolean;
  meet_next : boolean;
  meet_recovery : boolean;
  buffer_full : boolean;
  half_removed : boolean;
  hold_last : boolean;
  hold_freed : boolean;
  reuse : boolean;
  reuse_read : boolean;     -- a half for a slot whose previous store a load reads in this cycle
  valid_at_start : boolean;
  store_busy : array [region_t] of boolean;   -- store address of the region in this or the last three cycles
  load_busy : array [region_t] of boolean;    -- load of the region in this or the last two cycles
begin
  valid_at_start := retire_valid;
  reserved_freed := false;
  meet_same := false;
  meet_next := false;
  meet_recovery := false;
  buffer_full := false;
  half_removed := false;
  hold_last := false;
  hold_freed := false;
  reuse := false;
  reuse_read := false;
  start_next := core_next;
  if core_open > 0 then
    start_newest := core_newest();
  end;

  -- INPUTS
  for p : port_t do
    take[p] := false;
  end;
  if l0 != 0 then
    take[0] := true;
    who[0] := choice_load(l0);
    hoist[0] := choice_hoist(l0);
  end;
  if l1 != 0 then
    take[1] := true;
    who[1] := choice_load(l1);
    hoist[1] := choice_hoist(l1);
  end;
  addr_now := st != 0 & st <= 3 * SLOTS;
  if addr_now then
    addr_slot := (st - 1) / 3;
    addr_word := (st - 1) % 3 = 2 ? WORD_B : WORD_A;
    addr_mask := (st - 1) % 3 = 1 ? 2 : 3;
  end;
  data_now := st > 3 * SLOTS;
  if data_now then
    data_slot := st - 3 * SLOTS - 1;
  end;

  -- RECORDS FOR THE LOADS OF THIS CYCLE
  took_reserved := false;
  for p : port_t do
    record_found[p] := false;
    record_expected[p] := false;
    reserved_now[p] := false;
    if take[p] then
      if load[who[p]].state = IDLE then
        r := start_newest;
      else
        r := load[who[p]].region;
      end;
      record_search(p, r, found, pick_index);
      record_found[p] := found;
      if found then
        record_index[p] := pick_index;
        took_reserved := took_reserved | rec[p][pick_index].reserved;
      end;
      record_expected[p] := record_counts(p, r);
    end;
  end;

  -- REGION CONTROL: RETIRE FIRST, THEN ROLLBACK, THEN OPEN
  retire_now := retire_valid & retire_ready;
  if retire_now then
    retired := core_oldest;
    assert rg_oldest = retired "retire names a region that is not the oldest";
    assert !saw_report[retired] & !(inv.valid & inv.region = retired)
      "retire accepted in or after the cycle of an inversion report for its region";
    for i : load_t do
      if load[i].state = FLIGHT then
        assert load[i].region != retired | (exists p : port_t do resp[p].valid & resp[p].load = i end)
          "retire with a load of the region still in the load pipeline";
      end;
    end;
    for p : port_t do
      for x : record_t do
        if rec[p][x].valid then
          if rec[p][x].region = retired then
            assert !(chk1.valid & chk1.expect[p][x]) & !(chk2.valid & (chk2.hit[p][x] | chk2.expect[p][x]))
                   & !(chk3.valid & chk3.expect[p][x])
              "retire releases a record that a store check still needs";
            assert !rec[p][x].stale "region retired with a load that read a stale value";
          end;
        end;
      end;
    end;
  end;

  rollback_now := rg = 2 | rg = 3;
  open_now := rg = 1 | rg = 3;
  for x : region_t do
    kill[x] := false;
  end;
  if rollback_now then
    victim := oldest_flagged();
    assert !(retire_now & victim = core_oldest) "rollback names the region retired in the same cycle";
    victim_first := core_first[victim];
    for x : region_t do
      kill[x] := core_is_open(x) & ring_pos(x, core_oldest) >= ring_pos(victim, core_oldest);
    end;
  end;


  -- CORE SEES THE RESPONSES AND THE REPORT
  for p : port_t do
    if resp[p].valid then
      if !kill[load[resp[p].load].region] then
        alias l : load[resp[p].load] do
        if resp[p].outcome = REPLAY then
          l.state := REPLAYED;
          l.own := resp[p].own & resp[p].cause != NOT_PRESENT;
          if l.own then
            must_rollback[l.region] := true;
          end;

          -- With no record for the oldest region, the core rolls back the
          -- oldest younger region that holds records on the port. It counts
          -- them from its own loads, which the model reads off the records.
          if resp[p].cause = NO_RECORD & l.region = core_oldest then
            flagged := false;
            for n : region_t do
              younger := (core_oldest + n) % REGIONS;
              if !flagged & n > 0 & n < core_open then
                if exists x : record_t do record_held(p, x) & rec[p][x].region = younger end then
                  flagged := true;
                  must_rollback[younger] := true;
                end;
              end;
            end;
          end;
        else
          undefine l;
          l.state := IDLE;
        end;
        endalias;
      end;
    end;
  end;
  if inv.valid then
    if !kill[inv.region] & !(retire_now & inv.region = retired) then
      must_rollback[inv.region] := true;
      saw_report[inv.region] := true;
    end;
  end;

  -- STORE CHECK CYCLE 3: REPORT
  undefine n_inv;
  n_inv.valid := false;
  if chk3.valid then
    for p : port_t do
      for x : record_t do
        if chk3.expect[p][x] then
          if kill[chk3.expect_region[p][x]] then
            chk3.expect[p][x] := false;
            undefine chk3.expect_region[p][x];
          end;
        end;
      end;
    end;
    if !isundefined(chk3.pick_port) & !kill[chk3.region] then
      if !kill[chk3.pick_region] then
        n_inv.valid := true;
        n_inv.region := chk3.pick_region;
        n_inv.port := chk3.pick_port;
        assert chk3.current "recovery data read for a report is not the load's";
        assert chk3.expect[chk3.pick_port][chk3.pick_index] "inversion report that the specification does not require";
        for p : port_t do
          for x : record_t do
            if chk3.expect[p][x] then
              assert ring_pos(chk3.pick_region, rg_oldest) <= ring_pos(chk3.expect_region[p][x], rg_oldest)
                "inversion report does not name the oldest region";
              assert !(p = 0 & chk3.pick_port = 1 & chk3.expect_region[p][x] = chk3.pick_region)
                "inversion report names port 1 while port 0 has a hit of that region";
            end;
          end;
        end;
      end;
    end;
    if !n_inv.valid then
      assert !any_hit(chk3.expect) "inversion required by the specification is missing";
    end;
  end;

  -- STORE CHECK CYCLE 2: PICK AND RECOVERY READ
  undefine n_chk3;
  n_chk3.valid := false;
  for p : port_t do
    busy[p] := false;
  end;
  if chk2.valid & !kill[chk2.region] then
    found := false;
    for p : port_t do
      for x : record_t do
        if chk2.hit[p][x] & rec[p][x].valid then
          if !found then
            found := true;
            pick_port := p;
            pick_index := x;
          elsif ring_pos(rec[p][x].region, rg_oldest) < ring_pos(rec[pick_port][pick_index].region, rg_oldest) then
            pick_port := p;
            pick_index := x;
          end;
        end;
      end;
    end;
    n_chk3 := chk2;
    undefine n_chk3.hit;
    undefine n_chk3.pick_port;
    undefine n_chk3.pick_index;
    undefine n_chk3.pick_region;
    undefine n_chk3.current;
    if found then
      if !kill[rec[pick_port][pick_index].region] then
        n_chk3.pick_port := pick_port;
        n_chk3.pick_index := pick_index;
        n_chk3.pick_region := rec[pick_port][pick_index].region;
        n_chk3.current := recovery_read(pick_port, pick_index);
        busy[pick_port] := true;
      end;
    end;
    for p : port_t do
      for x : record_t do
        if n_chk3.expect[p][x] then
          if kill[n_chk3.expect_region[p][x]] then
            n_chk3.expect[p][x] := false;
            undefine n_chk3.expect_region[p][x];
          end;
        end;
      end;
    end;
  end;

  -- STORE CHECK CYCLE 1: COMPARE WITH THE RECORDS
  undefine n_chk2;
  n_chk2.valid := false;
  if chk1.valid & !kill[chk1.region] then
    n_chk2 := chk1;
    for p : port_t do
      for x : record_t do
        n_chk2.hit[p][x] := false;
        if rec[p][x].valid & chk1.word = WORD_A then
          if older(chk1.seq, rec[p][x].pos) then
            switch rec[p][x].read
            case READ_UNKNOWN, READ_CACHE:
              n_chk2.hit[p][x] := true;
            case READ_VERSION:
              n_chk2.hit[p][x] := diff(rec[p][x].pos, chk1.seq) < rec[p][x].dist;
            else
              n_chk2.hit[p][x] := false;
            endswitch;
          end;
        end;
        if n_chk2.expect[p][x] then
          if kill[n_chk2.expect_region[p][x]] then
            n_chk2.expect[p][x] := false;
            undefine n_chk2.expect_region[p][x];
          end;
        end;
      end;
    end;
  end;

  -- STORE CHECK CYCLE 0: ADDRESS HALF
  undefine n_chk1;
  n_chk1.valid := false;
  if addr_now then
    alias c : core_store[addr_slot] do
    meet_same := addr_word = WORD_A & exists p : port_t do take[p] & older(c.seq, core_next) end;
    meet_next := addr_word = WORD_A & exists p : port_t do req[p].valid & older(c.seq, load[req[p].load].pos) end;
    if !kill[c.region] then
      n_chk1.valid := true;
      n_chk1.seq := c.seq;
      n_chk1.word := addr_word;
      n_chk1.region := c.region;
      store_hits(n_chk1);
      for p : port_t do
        for x : record_t do
          if n_chk1.expect[p][x] then
            if kill[n_chk1.expect_region[p][x]] then
              n_chk1.expect[p][x] := false;
              undefine n_chk1.expect_region[p][x];
            end;
          end;
        end;
      end;
      undefine n_chk1.hit;
      undefine n_chk1.pick_port;
      undefine n_chk1.pick_index;
      undefine n_chk1.pick_region;
      undefine n_chk1.current;
    end;

    -- ghost: loads whose returned bytes this store changes
    if addr_word = WORD_A then
      for p : port_t do
        for x : record_t do
          if rec[p][x].valid then
            if older(c.seq, rec[p][x].pos) then
              if rec[p][x].spec_read = READ_CACHE then
                rec[p][x].stale := true;
              elsif rec[p][x].spec_read = READ_VERSION then
                if diff(rec[p][x].pos, c.seq) < rec[p][x].spec_dist then
                  rec[p][x].stale := true;
                end;
              end;
            end;
          end;
        end;
      end;
      for i : load_t do
        if load[i].state = FLIGHT then
          if older(c.seq, load[i].pos) then
            if load[i].expect_outcome = CACHE then
              load[i].stale := true;
            elsif load[i].expect_outcome = FORWARDED then
              if diff(load[i].pos, c.seq) < diff(load[i].pos, load[i].expect_source) then
                load[i].stale := true;
              end;
            end;
          end;
        end;
      end;
    end;
    endalias;
  end;

  -- LOAD PIPELINES
  for p : port_t do
    write_req[p] := false;

    -- cycle 3: memory data, tag check, outcome
    undefine n_resp[p];
    n_resp[p].valid := false;
    if sel[p].valid then
      alias l : load[sel[p].load] do
      if !sel[p].has_record then
        outcome := REPLAY;
        cause := NO_RECORD;
      elsif sel[p].far then
        outcome := REPLAY;
        cause := TOO_FAR;
      elsif !sel[p].have then
        outcome := CACHE;
      elsif !sel[p].covered then
        outcome := REPLAY;
        cause := PARTIAL;
      elsif !sel[p].present then
        outcome := REPLAY;
        cause := NOT_PRESENT;
      elsif isundefined(sel[p].tag) then
        error "tag memory read before it was written";
      elsif sel[p].tag != WORD_A then
        outcome := REPLAY;
        cause := TAG_DIFFERS;
      else
        outcome := FORWARDED;
      end;
      if !kill[l.region] then
        assert outcome = l.expect_outcome "load outcome differs from its meaning at acceptance";
        if outcome = REPLAY then
          assert cause = l.expect_cause "replay cause differs from its meaning at acceptance";
          if cause != NO_RECORD & cause != TOO_FAR then
            assert sel[p].own = l.expect_own "own-region bit differs from its meaning at acceptance";
          end;
        end;
        if outcome = FORWARDED then
          assert !isundefined(sel[p].data) "data memory read before it was written";
          assert sel[p].data = l.expect_source "forwarded data is not the youngest older version";
        end;
        if outcome = CACHE then
          assert l.cache_ok "cache read misses a committed store";
        end;
        n_resp[p].valid := true;
        n_resp[p].load := sel[p].load;
        n_resp[p].outcome := outcome;
        if outcome = REPLAY then
          n_resp[p].cause := cause;
          n_resp[p].own := cause != NO_RECORD & cause != TOO_FAR & sel[p].own;
          if sel[p].has_record then
            reserve_record(p, sel[p].index);
            reserved_now[p] := true;
            if FAULT = FAULT_RESERVE_SEEN & take[p] & !record_found[p] then
              if load[who[p]].state = IDLE then
                r := start_newest;
              else
                r := load[who[p]].region;
              end;
              if r = l.region then
                record_found[p] := true;
                record_index[p] := sel[p].index;
              end;
            end;
          end;
        end;
      end;
      endalias;
    end;

    -- cycle 2: youngest older match drives the memory address
    undefine n_sel[p];
    n_sel[p].valid := false;
    if cmp[p].valid then
      alias l : load[cmp[p].load] do
      if !kill[l.region] then
        have := false;
        for k : slot_t do
          if cmp[p].match[k] then
            d := (l.pos + SLOTS - k - 1) % SLOTS + 1;
            if !have then
              have := true;
              best := k;
            elsif d < (l.pos + SLOTS - best - 1) % SLOTS + 1 then
              best := k;
            end;
          end;
        end;
        n_sel[p].valid := true;
        n_sel[p].load := cmp[p].load;
        n_sel[p].has_record := cmp[p].has_record;
        if cmp[p].has_record then
          n_sel[p].index := cmp[p].index;
        else
          undefine n_sel[p].index;
        end;
        n_sel[p].far := cmp[p].far;
        n_sel[p].have := have;
        if have then
          n_sel[p].covered := cmp[p].covered[best];
          n_sel[p].present := cmp[p].present[best];
          if FAULT = FAULT_PRESENT_LATE then
            n_sel[p].present := slot[best].held & slot[best].data;
          end;
          n_sel[p].own := cmp[p].own[best];
          if isundefined(data_mem[best]) then
            undefine n_sel[p].data;
          else
            n_sel[p].data := data_mem[best];
          end;
          if isundefined(tag_mem[best]) then
            undefine n_sel[p].tag;
          else
            n_sel[p].tag := tag_mem[best];
          end;
          if cmp[p].has_record then
            if rec[p][cmp[p].index].valid then
              rec[p][cmp[p].index].read := READ_VERSION;
              rec[p][cmp[p].index].dist := (l.pos + SLOTS - best - 1) % SLOTS + 1;
            end;
          end;
        else
          undefine n_sel[p].covered;
          undefine n_sel[p].present;
          undefine n_sel[p].own;
          undefine n_sel[p].data;
          undefine n_sel[p].tag;
          if cmp[p].has_record then
            if rec[p][cmp[p].index].valid then
              rec[p][cmp[p].index].read := READ_CACHE;
            end;
          end;
        end;
      end;
      endalias;
    end;

    -- cycle 1: record, recovery write, compare with every slot
    undefine n_cmp[p];
    n_cmp[p].valid := false;
    if req[p].valid then
      alias l : load[req[p].load] do
      if !kill[l.region] then
        n_cmp[p].valid := true;
        n_cmp[p].load := req[p].load;
        n_cmp[p].has_record := req[p].has_record;
        if req[p].has_record then
          n_cmp[p].index := req[p].index;
        else
          undefine n_cmp[p].index;
        end;
        too_far := diff(l.pos, head) > SLOTS;
        n_cmp[p].far := too_far & FAULT != FAULT_NO_FAR;
        for k : slot_t do
          n_cmp[p].match[k] := false;
          n_cmp[p].covered[k] := false;
          n_cmp[p].present[k] := false;
          n_cmp[p].own[k] := false;
          if slot[k].held & !too_far then
            if slot[k].addr then
              if diff(slot[k].seq, head) < diff(l.pos, head) then
                n_cmp[p].match[k] := true;
                n_cmp[p].covered[k] := slot[k].mask = 3;
                n_cmp[p].present[k] := slot[k].data;
                if !isundefined(slot[k].region) then
                  n_cmp[p].own[k] := slot[k].region = l.region
                                     & (slot[k].phase = SPECULATIVE | FAULT = FAULT_OWN_BY_ID);
                end;
              end;
            end;
          end;
        end;

        if req[p].has_record then
          alias x : rec[p][req[p].index] do
          assert !x.valid "record allocated twice";
          assert !(x.reserved & x.region != l.region) "record reserved for another region taken";
          assert core_is_open(l.region) "record allocated for a region that is not open";
          x.valid := true;
          x.reserved := false;
          x.pos := l.pos;
          x.region := l.region;
          x.read := READ_UNKNOWN;
          undefine x.dist;
          x.stale := l.stale;
          undefine x.spec_dist;
          switch l.expect_outcome
          case CACHE:
            x.spec_read := READ_CACHE;
          case FORWARDED:
            x.spec_read := READ_VERSION;
            x.spec_dist := diff(l.pos, l.expect_source);
          else
            x.spec_read := READ_NONE;
          endswitch;
          endalias;
          recovery[p][req[p].index] := false;
          write_req[p] := true;
          write_index[p] := req[p].index;
        end;
      end;
      endalias;
    end;

    -- cycle 0: request register with the record found at the start of the cycle
    undefine n_req[p];
    n_req[p].valid := false;
    if take[p] then
      n_req[p].valid := true;
      n_req[p].load := who[p];
      n_req[p].has_record := record_found[p];
      if record_found[p] then
        n_req[p].index := record_index[p];
      end;
    end;
  end;

  -- RECOVERY MEMORY: A READ WINS, A WRITE WAITS IN THE BUFFER
  for p : port_t do
    meet_recovery := meet_recovery | (busy[p] & write_req[p]);
    if busy[p] then
      if write_req[p] then
        buffer_push(p, write_index[p]);
      end;
    elsif wbuf[p][0].valid then
      buffer_drain(p);
      if write_req[p] then
        buffer_push(p, write_index[p]);
      end;
    elsif write_req[p] then
      recovery[p][write_index[p]] := true;
    end;
    buffer_full := buffer_full | buffer_count(p) = BUFFER;
  end;

  -- STORE WRITE: MEMORIES ONE CYCLE AFTER THE HALF
  if write_addr_valid then
    tag_mem[slot_of(write_addr_seq)] := write_addr_word;
  end;
  if write_data_valid then
    data_mem[slot_of(write_data_seq)] := write_data_seq;
  end;
  write_addr_valid := addr_now;
  if addr_now then
    write_addr_seq := core_store[addr_slot].seq;
    write_addr_word := addr_word;
  else
    undefine write_addr_seq;
    undefine write_addr_word;
  end;
  write_data_valid := data_now;
  if data_now then
    write_data_seq := core_store[data_slot].seq;
  else
    undefine write_data_seq;
  end;

  -- SLOTS: HALVES
  reuse := (addr_now & core_store[addr_slot].seq >= SLOTS) | (data_now & core_store[data_slot].seq >= SLOTS);
  reuse_read := (addr_now & exists p : port_t do cmp[p].valid & cmp[p].match[addr_slot] end
                 & !(slot[addr_slot].held & slot[addr_slot].seq = core_store[addr_slot].seq))
                | (data_now & exists p : port_t do cmp[p].valid & cmp[p].match[data_slot] end
                   & !(slot[data_slot].held & slot[data_slot].seq = core_store[data_slot].seq));
  if addr_now then
    alias c : core_store[addr_slot] do
    assert diff(c.seq, st_free_seq()) < SLOTS "store half outside the window of st_free_seq";
    if slot[addr_slot].held then
      assert slot[addr_slot].seq = c.seq "slot reused before it was freed";
    else
      slot[addr_slot].held := true;
      slot[addr_slot].seq := c.seq;
      slot[addr_slot].data := false;
      slot[addr_slot].phase := SPECULATIVE;
    end;
    slot[addr_slot].addr := true;
    slot[addr_slot].word := addr_word;
    slot[addr_slot].mask := addr_mask;
    slot[addr_slot].region := c.region;
    c.addr_sent := true;
    c.word := addr_word;
    c.mask := addr_mask;
    endalias;
  end;
  if data_now then
    alias c : core_store[data_slot] do
    assert diff(c.seq, st_free_seq()) < SLOTS "store half outside the window of st_free_seq";
    if slot[data_slot].held then
      assert slot[data_slot].seq = c.seq "slot reused before it was freed";
    else
      slot[data_slot].held := true;
      slot[data_slot].seq := c.seq;
      slot[data_slot].addr := false;
      slot[data_slot].phase := SPECULATIVE;
    end;
    slot[data_slot].data := true;
    c.data_sent := true;
    endalias;
  end;

  -- COMMIT: LINE WRITE, LINE_HOLD, MERGE
  old_head := head;
  old_lag := cache_lag;
  if cache_lag > 0 then
    cache_lag := cache_lag - 1;
  end;
  line_busy := exists k : slot_t do slot[k].held & slot[k].phase = WRITING end;
  accept_line := rg = 4;
  for n : slot_t do
    alias s : slot[slot_of((old_head + n) % SEQS)] do
    if s.held then
      if s.phase = HOLDING then
        hold_last := hold_last | (s.word = WORD_A & s.hold = LINE_HOLD - 1);
        if s.hold = LINE_HOLD | (FAULT = FAULT_SHORT_HOLD & s.hold = LINE_HOLD - 1) then
          hold_freed := hold_freed | s.word = WORD_A;
          assert core_store[slot_of(s.seq)].live & core_store[slot_of(s.seq)].seq = s.seq "freed store unknown to the core";
          head := (s.seq + 1) % SEQS;
          undefine core_store[slot_of(s.seq)];
          core_store[slot_of(s.seq)].live := false;
          undefine s;
          s.held := false;
        else
          s.hold := s.hold + 1;
        end;
      elsif s.phase = WRITING & accept_line then
        s.phase := HOLDING;
        s.hold := 1;
        if s.word = WORD_A then
          cache_lag := LINE_HOLD - 1;
        end;
      end;
    end;
    endalias;
  end;

  line_open := false;
  for k : slot_t do
    if slot[k].held & slot[k].phase = MERGED then
      line_open := true;
      merged_word := slot[k].word;
    end;
  end;
  next_found := false;
  for n : slot_t do
    if !next_found then
      if slot[slot_of((old_head + n) % SEQS)].held then
        if slot[slot_of((old_head + n) % SEQS)].phase = COMMITTABLE then
          next_found := true;
          next_k := slot_of((old_head + n) % SEQS);
        end;
      end;
    end;
  end;
  if next_found & !line_busy & COMMIT then
    if !line_open | merged_word = slot[next_k].word then
      slot[next_k].phase := MERGED;
      line_open := true;
      merged_word := slot[next_k].word;
      next_found := false;
      for n : slot_t do
        if !next_found then
          if slot[slot_of((old_head + n) % SEQS)].held then
            if slot[slot_of((old_head + n) % SEQS)].phase = COMMITTABLE then
              next_found := true;
              next_k := slot_of((old_head + n) % SEQS);
            end;
          end;
        end;
      end;
    end;
  end;
  -- the open line goes out when the next store cannot join it in the next cycle
  if line_open & (!line_busy | accept_line) then
    if !next_found | slot[next_k].word != merged_word then
      for k : slot_t do
        if slot[k].held & slot[k].phase = MERGED then
          slot[k].phase := WRITING;
        end;
      end;
    end;
  end;

  line_out := exists k : slot_t do slot[k].held & slot[k].phase = WRITING end;

  -- SLOTS: RETIRE, ROLLBACK
  if retire_now then
    for k : slot_t do
      if slot[k].held then
        if diff(slot[k].seq, rg_first[retired]) < diff(retire_end, rg_first[retired]) then
          assert slot[k].addr & slot[k].data & slot[k].phase = SPECULATIVE "retire of an incomplete store";
          slot[k].phase := COMMITTABLE;
          if FAULT != FAULT_OWN_BY_ID then
            undefine slot[k].region;
          end;
          undefine core_store[k].region;
        end;
      end;
    end;
    for p : port_t do
      for x : record_t do
        if record_held(p, x) then
          if rec[p][x].region = retired then
            reserved_freed := reserved_freed | rec[p][x].reserved;
            free_record(p, x);
          end;
        end;
      end;
    end;
    for i : load_t do
      if load[i].state != IDLE then
        if load[i].region = retired then
          undefine load[i];
          load[i].state := IDLE;
        end;
      end;
    end;
    undefine rg_first[retired];
    undefine core_first[retired];
    reported[retired] := false;
    must_rollback[retired] := false;
    saw_report[retired] := false;
    rg_oldest := (rg_oldest + 1) % REGIONS;
    rg_open := rg_open - 1;
    core_oldest := (core_oldest + 1) % REGIONS;
    core_open := core_open - 1;
    retire_valid := false;
    undefine retire_end;
  end;

  if rollback_now then
    half_removed := (addr_now & kill[core_store[addr_slot].region]) | (data_now & kill[core_store[data_slot].region]);
    for k : slot_t do
      if slot[k].held then
        if diff(slot[k].seq, head) >= diff(victim_first, head) then
          assert slot[k].phase = SPECULATIVE "rollback removes a committed store";
          undefine slot[k];
          slot[k].held := false;
        end;
      end;
      if core_store[k].live then
        if isundefined(core_store[k].region) then
        elsif kill[core_store[k].region] then
          undefine core_store[k];
          core_store[k].live := false;
        end;
      end;
    end;
    for p : port_t do
      for x : record_t do
        if record_held(p, x) then
          if kill[rec[p][x].region] then
            reserved_freed := reserved_freed | rec[p][x].reserved;
            free_record(p, x);
          end;
        end;
      end;
    end;
    for i : load_t do
      if load[i].state != IDLE then
        if kill[load[i].region] then
          undefine load[i];
          load[i].state := IDLE;
        end;
      end;
    end;
    if retire_valid & kill[core_oldest] then
      retire_valid := false;
      undefine retire_end;
    end;
    for x : region_t do
      if kill[x] then
        undefine core_first[x];
        undefine rg_first[x];
        must_rollback[x] := false;
        saw_report[x] := false;
        reported[x] := false;
      end;
    end;
    core_next := victim_first;
    core_open := ring_pos(victim, core_oldest);
    rg_open := core_open;
    hoist_left := 0;
  end;

  -- REGION CONTROL: OPEN, RAISE RETIRE
  if open_now then
    r := (core_oldest + core_open) % REGIONS;
    core_first[r] := core_next;
    rg_first[r] := core_next;
    reported[r] := false;
    must_rollback[r] := false;
    saw_report[r] := false;
    core_open := core_open + 1;
    rg_open := rg_open + 1;
  end;

  -- NEW LOADS
  for p : port_t do
    if take[p] then
      alias l : load[who[p]] do
      if l.state = IDLE then
        l.pos := (start_next + hoist[p]) % SEQS;
        l.region := start_newest;
        l.own := false;
        l.port := p;
      end;
      l.state := FLIGHT;
      loads_left := loads_left - 1;
      endalias;
    end;
  end;
  for p : port_t do
    if take[p] then
      if kill[load[who[p]].region] then
        undefine load[who[p]];
        load[who[p]].state := IDLE;
        undefine n_req[p];
        n_req[p].valid := false;
      elsif hoist[p] > hoist_left then
        hoist_left := hoist[p];
      end;
    end;
  end;

  -- CORE: ONE STORE NUMBER A CYCLE
  if core_open > 0 & !(retire_valid & core_open = 1) & diff(core_next, st_free_seq()) < SLOTS & stores_left > 0 then
    stores_left := stores_left - 1;
    if hoist_left > 0 then
      hoist_left := hoist_left - 1;
    end;
    alias c : core_store[slot_of(core_next)] do
    assert !c.live "store number allocated twice";
    c.live := true;
    c.seq := core_next;
    c.region := core_newest();
    c.addr_sent := false;
    c.data_sent := false;
    undefine c.word;
    undefine c.mask;
    endalias;
    core_next := (core_next + 1) % SEQS;
  end;

  -- CORE: RETIRE ONCE THE OLDEST REGION IS COMPLETE AND CLOSED
  if retire_allowed(rg = 5) then
    retire_valid := true;
    retire_end := core_region_end(core_oldest);
  end;

  -- WHAT EACH NEW LOAD MEANS
  for p : port_t do
    if take[p] & n_req[p].valid then
      expect_load(who[p], old_lag, record_expected[p]);
    end;
  end;

  -- COVERS
  -- A trailing tag names the configurations of mk/model.mk that must reach the case.
  cover "retire and rollback in one cycle" retire_now & rollback_now;
  cover "open and rollback in one cycle" open_now & rollback_now;
  cover "store address and load on one word in one cycle" meet_same;
  cover "store address one cycle after a load on its word" meet_next;
  cover "rollback and a half for a removed store in one cycle" half_removed;
  cover "load and the data half of its match in one cycle" data_now & exists p : port_t do take[p] & n_req[p].valid & load[who[p]].expect_outcome = FORWARDED & slot_of(load[who[p]].expect_source) = data_slot end;
  cover "inversion report while its region is offered for retire" inv.valid & retire_valid & inv.region = core_oldest;   -- ports recovery
  cover "both load ports forward one slot in one cycle" take[0] & take[1] & n_req[0].valid & n_req[1].valid & load[who[0]].expect_outcome = FORWARDED & load[who[1]].expect_outcome = FORWARDED & load[who[0]].expect_source = load[who[1]].expect_source;   -- ports
  cover "both load ports and a store address in one cycle" take[0] & take[1] & addr_now;   -- ports
  cover "recovery read and record write in one cycle" meet_recovery;   -- ports recovery
  cover "recovery write buffer full" buffer_full;   -- recovery
  cover "line write waits for lw_ready" line_busy & !accept_line;   -- commit nolag
  cover "load in the last cycle of LINE_HOLD sees the store" hold_last & exists p : port_t do take[p] & n_req[p].valid & load[who[p]].expect_outcome != CACHE end;   -- commit nolag
  cover "load in the cycle its store is freed reads the cache" hold_freed & exists p : port_t do take[p] & n_req[p].valid & load[who[p]].expect_outcome = CACHE end;   -- commit nolag
  cover "slot reused under a new sequence number" reuse;   -- commit nolag
  cover "half for a slot that a load reads in this cycle under its old number" reuse_read;   -- nolag
  cover "load takes a record reserved for its region" took_reserved;   -- ports recovery records
  cover "replay keeps its record in the cycle a load of its region is accepted" exists p : port_t do reserved_now[p] & take[p] & n_req[p].valid & !record_found[p] & load[who[p]].region = load[sel[p].load].region end;   -- records
  cover "load without a record" exists p : port_t do take[p] & n_req[p].valid & !record_found[p] end;   -- records
  cover "no record for a load of the oldest region" exists p : port_t do take[p] & n_req[p].valid & !record_found[p] & load[who[p]].region = core_oldest & core_open > 1 end;   -- records
  cover "reserved record freed by retire or rollback" reserved_freed;   -- records
  cover "load too far" exists p : port_t do take[p] & n_req[p].valid & load[who[p]].expect_outcome = REPLAY & load[who[p]].expect_cause = TOO_FAR end;   -- far
  cover "load within reach only through a store freed in its cycle" exists p : port_t do take[p] & n_req[p].valid & diff(load[who[p]].pos, old_head) > SLOTS & diff(load[who[p]].pos, head) <= SLOTS end;   -- far
  cover "hoisted load forwarded" exists p : port_t do take[p] & n_req[p].valid & hoist[p] > 0 & load[who[p]].expect_outcome = FORWARDED end;   -- far

  -- what the registered retire ready needs from the registers of this cycle
  for x : region_t do
    store_busy[x] := false;
    load_busy[x] := false;
  end;
  if addr_now & core_store[addr_slot].live then
    store_busy[core_store[addr_slot].region] := true;
  end;
  if chk1.valid then store_busy[chk1.region] := true; end;
  if chk2.valid then store_busy[chk2.region] := true; end;
  if chk3.valid then store_busy[chk3.region] := true; end;
  for p : port_t do
    if n_req[p].valid then load_busy[load[n_req[p].load].region] := true; end;
    if req[p].valid & load[req[p].load].state != IDLE then load_busy[load[req[p].load].region] := true; end;
    if cmp[p].valid & load[cmp[p].load].state != IDLE then load_busy[load[cmp[p].load].region] := true; end;
  end;
  cover "retire offered while a store check of its region runs" valid_at_start & store_busy[core_oldest] & !retire_now & !rollback_now;

  -- PIPELINE REGISTERS
  req := n_req;
  cmp := n_cmp;
  sel := n_sel;
  resp := n_resp;
  chk3 := n_chk3;
  chk2 := n_chk2;
  chk1 := n_chk1;
  inv := n_inv;
  if inv.valid then
    reported[inv.region] := true;
  end;
  for n : lag_index_t do
    if FREE_LAG + 1 - n > 1 then
      free_hist[FREE_LAG + 1 - n] := free_hist[FREE_LAG - n];
    end;
  end;
  free_hist[1] := old_head;

  -- Drop memory words that no held store owns and no load will read, so that
  -- dead contents do not multiply the states.
  for k : slot_t do
    if !slot[k].held & !(exists p : port_t do cmp[p].valid & cmp[p].match[k] end) then
      undefine data_mem[k];
      undefine tag_mem[k];
    end;
  end;
  if write_addr_valid then
    if !slot[slot_of(write_addr_seq)].held then
      write_addr_valid := false;
      undefine write_addr_seq;
      undefine write_addr_word;
    end;
  end;
  if write_data_valid then
    if !slot[slot_of(write_data_seq)].held then
      write_data_valid := false;
      undefine write_data_seq;
    end;
  end;

  -- READY REGISTERS
  for p : port_t do
    ld_ready[p] := buffer_count(p) = 0;
  end;
  ready_ok := valid_at_start & retire_valid & !retire_now & !rollback_now & core_open > 0;
  if ready_ok then
    r := core_oldest;
    for k : slot_t do
      if diff((old_head + k) % SEQS, rg_first[r]) < diff(retire_end, rg_first[r]) then
        if !(slot[slot_of((old_head + k) % SEQS)].held & slot[slot_of((old_head + k) % SEQS)].seq = (old_head + k) % SEQS
             & slot[slot_of((old_head + k) % SEQS)].addr & slot[slot_of((old_head + k) % SEQS)].data) then
          ready_ok := false;
        end;
      end;
    end;
    if store_busy[r] & FAULT != FAULT_RETIRE_EARLY then
      ready_ok := false;
    end;
    if load_busy[r] & FAULT != FAULT_RETIRE_LOADS then
      ready_ok := false;
    end;
    if reported[r] & FAULT != FAULT_RETIRE_REPORTED then
      ready_ok := false;
    end;
  end;
  retire_ready := ready_ok;

  if core_oldest != 0 then
    rename_regions();
  end;
  for i : load_t do
    if i + 1 < LOADS then
      if load_key(i + 1) < load_key(i) then
        swap_loads(i, i + 1);
      end;
    end;
  end;
end;
end;

-- PROPERTIES

invariant "held slots lie in the window"
  forall k : slot_t do slot[k].held -> (diff(slot[k].seq, head) < SLOTS & slot_of(slot[k].seq) = k) end;

invariant "record positions stay within the window"
  forall p : port_t do forall x : record_t do
    (rec[p][x].valid & rec[p][x].spec_read != READ_NONE) -> diff(rec[p][x].pos, head) <= SLOTS
  end end;

invariant "core and block agree on the regions"
  core_oldest = rg_oldest & core_open = rg_open;

invariant "commit in sequence order"
  forall a : slot_t do forall b : slot_t do
    (slot[a].held & slot[b].held)
    -> ((diff(slot[a].seq, head) < diff(slot[b].seq, head) & slot[a].phase = SPECULATIVE)
        -> slot[b].phase = SPECULATIVE)
  end end;
