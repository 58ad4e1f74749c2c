-- SIZES
const
  SLOTS : 2;
  SEQS : 4;                 -- slot index and wrap bit
  RECORDS : 2;
  REGIONS : 2;
  LOADS : 2;                -- loads the core keeps until their region retires
  REPORTS : 1;              -- inversion reports in flight to the core
  HOIST : SLOTS;            -- load positions beyond the next store number

  -- Each switch breaks one rule so that mk/model.mk can show the check that catches it.
  FAULT : 0;
  FAULT_AGE_FROM_HEAD : 1;  -- store check ages taken from the oldest held slot
  FAULT_LINE_WAITS : 2;     -- open line closes only for a store of another line
  FAULT_REPLAY_KEEPS : 3;   -- a replay keeps its record as a live record
  FAULT_NO_OWN_CAUSE : 4;   -- replay cause without the own-region bit
  FAULT_FREE_EARLY : 5;     -- slots freed before the cache has the line
  FAULT_RETIRE_REPORTED : 6; -- retire accepted for a region that has a report
  FAULT_NO_RESERVE : 7;     -- a replay frees its record
  FAULT_READY_ON_RECORDS : 8; -- no replay for no record, a load waits for one at the port
  FAULT_NO_FAR : 9;         -- no replay for position too far
  FAULT_NO_RECORD_ROLLBACK : 10; -- core does not roll back younger regions for a record
  FAULT_POSITION_WRAPS : 11; -- core sends a load 2 * SLOTS past st_free_seq

type
  seq_t : 0..SEQS-1;
  slot_t : 0..SLOTS-1;
  region_t : 0..REGIONS-1;
  ring_t : 0..REGIONS;
  record_t : scalarset(RECORDS);
  load_t : scalarset(LOADS);
  report_t : 0..REPORTS;
  dist_t : 1..SLOTS;
  byte_t : 0..1;
  mask_t : 1..3;            -- byte enables of a two-byte word
  word_t : enum { WORD_A, WORD_B };   -- one page offset, two page tags, so two lines

  outcome_t : enum { CACHE, FORWARDED, REPLAY };
  cause_t : enum { NOT_PRESENT, PARTIAL, TAG_DIFFERS, TOO_FAR, NO_RECORD };
  phase_t : enum { SPECULATIVE, COMMITTABLE, MERGED, ACCEPTED, IN_CACHE };
  load_state_t : enum { IDLE, OFFERED, REPLAYED, DONE };

  core_store_t : record
    live : boolean;
    seq : seq_t;
    addr_sent : boolean;
    data_sent : boolean;
    word : word_t;
    mask : mask_t;
  end;

  load_entry_t : record
    state : load_state_t;
    pos : seq_t;
    region : region_t;
    word : word_t;
    mask : mask_t;
    record_index : record_t;
    read_cache : boolean;
    source : seq_t;
    stale : boolean;        -- an older store has since changed a byte it returned
    own : boolean;          -- last replay was against a store of its own region
    kept : boolean;         -- last replay kept its record for the region
  end;

  slot_entry_t : record
    held : boolean;
    seq : seq_t;
    addr : boolean;
    data : boolean;
    word : word_t;
    mask : mask_t;
    region : region_t;
    phase : phase_t;
  end;

  record_entry_t : record
    valid : boolean;
    reserved : boolean;     -- kept by a replay for its region
    load : load_t;          -- recovery data, the load's bundle address
    word : word_t;
    mask : mask_t;
    pos : seq_t;
    region : region_t;
    read_cache : boolean;
    dist : dist_t;          -- pos minus the version read
  end;

  report_entry_t : record
    load : load_t;
    region : region_t;
  end;

var
  -- CORE
  drain : boolean;
  core_next : seq_t;
  core_store : array [slot_t] of core_store_t;
  load : array [load_t] of load_entry_t;
  core_oldest : region_t;
  core_open : ring_t;
  core_first : array [region_t] of seq_t;
  must_rollback : array [region_t] of boolean;
  retire_offer : boolean;
  retire_end : seq_t;

  -- BLOCK
  slot : array [slot_t] of slot_entry_t;
  head : seq_t;
  rec : array [record_t] of record_entry_t;
  rg_oldest : region_t;
  rg_open : ring_t;
  rg_first : array [region_t] of seq_t;
  reported : array [region_t] of boolean;
  line_open : boolean;
  line_word : word_t;

  -- REPORTS IN FLIGHT
  report : array [0..REPORTS-1] of report_entry_t;
  report_count : report_t;

  -- CACHE
  cache_ok : array [word_t] of array [byte_t] of boolean;

-- SEQUENCE AND MASK ARITHMETIC
function diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function older(s : seq_t; pos : seq_t) : boolean;
begin
  return diff(pos, s) >= 1 & diff(pos, s) <= SLOTS;
end;

function overlap(a : mask_t; b : mask_t) : boolean;
begin
  return a = 3 | b = 3 | a = b;
end;

function covers(store : mask_t; ld : mask_t) : boolean;
begin
  return store = 3 | store = ld;
end;

function has(m : mask_t; b : byte_t) : boolean;
begin
  return m = 3 | m = b + 1;
end;

function slot_of(s : seq_t) : slot_t;
begin
  return s % SLOTS;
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

function rg_is_open(r : region_t) : boolean;
begin
  return ring_pos(r, rg_oldest) < rg_open;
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

-- the open region whose range holds s
function core_region_of(s : seq_t) : region_t;
var r : region_t;
begin
  r := core_oldest;
  for x : region_t do
    if core_is_open(x) then
      if diff(s, core_first[x]) < diff(core_region_end(x), core_first[x]) then
        r := x;
      end;
    end;
  end;
  return r;
end;

function in_window(s : seq_t) : boolean;
begin
  return diff(s, head) < diff(core_next, head);
end;

-- The translator keeps a region within the records of a port.
function loads_of(r : region_t) : 0..LOADS;
var n : 0..LOADS;
begin
  n := 0;
  for i : load_t do
    if load[i].state != IDLE then
      if load[i].region = r then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- COMMIT ORDER
function rank(p : phase_t) : 0..4;
begin
  switch p
  case SPECULATIVE: return 0;
  case COMMITTABLE: return 1;
  case MERGED: return 2;
  case ACCEPTED: return 3;
  else return 4;
  endswitch;
end;

function next_committable() : boolean;
begin
  return exists n : slot_t do
    slot[slot_of((head + n) % SEQS)].held & slot[slot_of((head + n) % SEQS)].phase = COMMITTABLE end;
end;

function next_commit() : slot_t;
begin
  for n : slot_t do
    if slot[slot_of((head + n) % SEQS)].held & slot[slot_of((head + n) % SEQS)].phase = COMMITTABLE then
      return slot_of((head + n) % SEQS);
    end;
  end;
  error "no committable store";
end;

-- RECORDS
function record_held(r : record_t) : boolean;
begin
  return rec[r].valid | rec[r].reserved;
end;

-- one that a replay of the region left reserved, else a free one
function record_for(region : region_t; var index : record_t) : boolean;
begin
  for r : record_t do
    if rec[r].reserved then
      if rec[r].region = region then
        index := r;
        return true;
      end;
    end;
  end;
  for r : record_t do
    if !record_held(r) then
      index := r;
      return true;
    end;
  end;
  return false;
end;

function region_has_records(region : region_t) : boolean;
begin
  return exists r : record_t do record_held(r) & rec[r].region = region end;
end;

procedure free_record(r : record_t);
begin
  undefine rec[r];
  rec[r].valid := false;
  rec[r].reserved := false;
end;

-- a load placed after store numbers not yet allocated
function ahead(i : load_t) : boolean;
begin
  if load[i].state = IDLE | core_open = 0 then
    return false;
  end;
  if load[i].region != core_newest() then
    return false;
  end;
  return diff(load[i].pos, core_first[load[i].region]) > diff(core_next, core_first[load[i].region]);
end;

function hoisted() : boolean;
begin
  return exists i : load_t do ahead(i) end;
end;

-- BLOCK: LOAD PORT
procedure block_load(i : load_t);
var
  found : boolean;
  index : record_t;
  best : slot_t;
  have : boolean;
  outcome : outcome_t;
  cause : cause_t;
  own : boolean;
  expect : boolean;
  expect_seq : seq_t;
  reach : 0..SEQS;
  younger : region_t;
  took_reserved : boolean;
  flagged : boolean;
begin
  alias l : load[i] do

  found := record_for(l.region, index);
  assert found | !l.kept "load sent again after a replay finds no record";
  took_reserved := false;
  if found then
    took_reserved := rec[index].reserved;
  end;

  -- youngest older visible store that overlaps
  have := false;
  for k : slot_t do
    if slot[k].held & slot[k].addr then
      if older(slot[k].seq, l.pos) & overlap(slot[k].mask, l.mask) then
        if !have then
          have := true;
          best := k;
        elsif diff(l.pos, slot[k].seq) < diff(l.pos, slot[best].seq) then
          best := k;
        end;
      end;
    end;
  end;

  -- The same match from the core's own list of stores, in program order. The
  -- core places the load by its region, so a position that wraps is still seen.
  reach := diff(core_first[l.region], head) + diff(l.pos, core_first[l.region]);
  expect := false;
  for k : slot_t do
    if core_store[k].live & core_store[k].addr_sent then
      if diff(core_store[k].seq, head) < reach & overlap(core_store[k].mask, l.mask) then
        if !expect then
          expect := true;
          expect_seq := core_store[k].seq;
        elsif diff(core_store[k].seq, head) > diff(expect_seq, head) then
          expect_seq := core_store[k].seq;
        end;
      end;
    end;
  end;

  -- outcome in priority order
  own := false;
  cause := NOT_PRESENT;
  if !found then
    outcome := REPLAY;
    cause := NO_RECORD;
  elsif diff(l.pos, head) > SLOTS & FAULT != FAULT_NO_FAR then
    outcome := REPLAY;
    cause := TOO_FAR;
  else
    assert expect = have "load match differs from the youngest older visible store";
    if have then
      assert expect_seq = slot[best].seq "load match is not the youngest older version";
    end;
    if !have then
      outcome := CACHE;
    else
      if !isundefined(slot[best].region) then
        own := slot[best].region = l.region;
      end;
      if !covers(slot[best].mask, l.mask) then
        outcome := REPLAY;
        cause := PARTIAL;
      elsif !slot[best].data then
        outcome := REPLAY;
        cause := NOT_PRESENT;
      elsif slot[best].word != l.word then
        outcome := REPLAY;
        cause := TAG_DIFFERS;
      else
        outcome := FORWARDED;
      end;
    end;
  end;
  cover "replay for partial cover" outcome = REPLAY & cause = PARTIAL;
  cover "replay for data not present" outcome = REPLAY & cause = NOT_PRESENT;
  cover "replay for a differing tag" outcome = REPLAY & cause = TAG_DIFFERS;
  cover "own-region replay" outcome = REPLAY & own & cause != NOT_PRESENT;
  cover "older-region replay" outcome = REPLAY & !own & (cause = PARTIAL | cause = TAG_DIFFERS);
  cover "replay for position too far" outcome = REPLAY & cause = TOO_FAR;
  cover "hoisted load forwarded" outcome = FORWARDED & l.region = core_newest()
    & diff(l.pos, core_first[l.region]) > diff(core_next, core_first[l.region]);
  cover "replay for no record" outcome = REPLAY & cause = NO_RECORD;   -- records
  cover "load takes a record reserved for its region" took_reserved;
  cover "no record for a load of the oldest region" outcome = REPLAY & cause = NO_RECORD & l.region = core_oldest;   -- records
  if FAULT = FAULT_NO_OWN_CAUSE then
    own := false;
  end;

  -- cache read
  if outcome = CACHE then
    for b : byte_t do
      if has(l.mask, b) then
        assert cache_ok[l.word][b] "cache read misses a committed store";
      end;
    end;
  end;

  -- A new load that takes a reserved record may leave a replayed load of its
  -- region without one, so none of them counts on a reservation any more.
  if took_reserved & !l.kept then
    for j : load_t do
      if load[j].state = REPLAYED | load[j].state = OFFERED then
        if load[j].region = l.region then
          load[j].kept := false;
        end;
      end;
    end;
  end;
  l.kept := false;

  -- record of what the load read, kept for its region by a replay
  if found then
    if outcome != REPLAY | FAULT = FAULT_REPLAY_KEEPS then
      rec[index].valid := true;
      rec[index].reserved := false;
      rec[index].load := i;
      rec[index].word := l.word;
      rec[index].mask := l.mask;
      rec[index].pos := l.pos;
      rec[index].region := l.region;
      rec[index].read_cache := !have;
      if have then
        rec[index].dist := diff(l.pos, slot[best].seq);
      else
        undefine rec[index].dist;
      end;
    elsif FAULT = FAULT_NO_RESERVE then
      free_record(index);
    else
      undefine rec[index];
      rec[index].valid := false;
      rec[index].reserved := true;
      rec[index].region := l.region;
    end;
  end;

  -- the response reaches the core, which notes what the load returned
  if found then
    l.record_index := index;
  else
    undefine l.record_index;
  end;
  l.stale := false;
  if outcome = REPLAY then
    l.state := REPLAYED;
    undefine l.read_cache;
    undefine l.source;
    l.kept := found;
    l.own := own & cause != NOT_PRESENT;
    if l.own then
      must_rollback[l.region] := true;
    end;

    -- With no record for the oldest region, the core rolls back the oldest
    -- younger region that holds records.
    if cause = NO_RECORD & l.region = core_oldest & FAULT != FAULT_NO_RECORD_ROLLBACK then
      flagged := false;
      for n : region_t do
        younger := (core_oldest + n) % REGIONS;
        if !flagged & n > 0 & core_is_open(younger) then
          if region_has_records(younger) then
            flagged := true;
            must_rollback[younger] := true;
          end;
        end;
      end;
    end;
  else
    l.state := DONE;
    l.own := false;
    l.read_cache := !have;
    if have then
      l.source := slot[best].seq;
    else
      undefine l.source;
    end;
  end;

  endalias;
end;

-- BLOCK: STORE ADDRESS HALF
procedure block_store_addr(s : seq_t; w : word_t; m : mask_t; region : region_t);
var
  k : slot_t;
  hit : boolean;
  pick : record_t;
  v : seq_t;
  younger : boolean;
begin
  k := slot_of(s);
  assert diff(s, head) < SLOTS "store half outside the window of st_free_seq";
  assert rg_is_open(region) "store half for a region that is not open";
  if slot[k].held then
    assert slot[k].seq = s "slot reused before it was freed";
    assert !slot[k].addr "second address half for one store";
  else
    slot[k].held := true;
    slot[k].seq := s;
    slot[k].data := false;
  end;
  slot[k].addr := true;
  slot[k].word := w;
  slot[k].mask := m;
  slot[k].region := region;
  slot[k].phase := SPECULATIVE;

  -- store check, oldest region first
  hit := false;
  for r : record_t do
    if rec[r].valid then
      if rec[r].word = w & overlap(rec[r].mask, m) & older(s, rec[r].pos) then
        assert diff(rec[r].pos, head) <= SLOTS "record position left the window";
        if rec[r].read_cache then
          younger := true;
        elsif FAULT = FAULT_AGE_FROM_HEAD then
          v := diff(rec[r].pos, rec[r].dist);
          younger := diff(s, head) > diff(v, head);
        else
          younger := diff(rec[r].pos, s) < rec[r].dist;
        end;
        if younger then
          if !hit then
            pick := r;
          elsif ring_pos(rec[r].region, rg_oldest) < ring_pos(rec[pick].region, rg_oldest) then
            pick := r;
          end;
          hit := true;
        end;
      end;
    end;
  end;
  if hit then
    assert rg_is_open(rec[pick].region) "inversion report for a region that is not open";
    report[report_count].load := rec[pick].load;
    report[report_count].region := rec[pick].region;
    report_count := report_count + 1;
    reported[rec[pick].region] := true;
  end;

  -- ghost: loads whose returned bytes this store changes
  for i : load_t do
    if load[i].state = DONE then
      if load[i].word = w & overlap(load[i].mask, m) & older(s, load[i].pos) then
        if load[i].read_cache then
          load[i].stale := true;
        elsif diff(load[i].pos, s) < diff(load[i].pos, load[i].source) then
          load[i].stale := true;
        end;
      end;
    end;
  end;
end;

-- BLOCK: STORE DATA HALF
procedure block_store_data(s : seq_t);
var k : slot_t;
begin
  k := slot_of(s);
  assert diff(s, head) < SLOTS "store half outside the window of st_free_seq";
  if slot[k].held then
    assert slot[k].seq = s "slot reused before it was freed";
    assert !slot[k].data "second data half for one store";
  else
    slot[k].held := true;
    slot[k].seq := s;
    slot[k].addr := false;
    undefine slot[k].word;
    undefine slot[k].mask;
    undefine slot[k].region;
    slot[k].phase := SPECULATIVE;
  end;
  slot[k].data := true;
end;

-- BLOCK: REGIONS
procedure block_open(s : seq_t);
var r : region_t;
begin
  assert rg_open < REGIONS "open with every region in use";
  r := (rg_oldest + rg_open) % REGIONS;
  rg_first[r] := s;
  reported[r] := false;
  rg_open := rg_open + 1;
end;

-- true when every number of the oldest region up to e holds both halves
function block_retire_ready(e : seq_t) : boolean;
var
  r : region_t;
  s : seq_t;
begin
  r := rg_oldest;
  if rg_open = 0 then
    return false;
  end;
  if reported[r] & FAULT != FAULT_RETIRE_REPORTED then
    return false;
  end;
  for n : slot_t do
    s := (head + n) % SEQS;
    if diff(s, rg_first[r]) < diff(e, rg_first[r]) then
      if !(slot[slot_of(s)].held & slot[slot_of(s)].seq = s & slot[slot_of(s)].addr & slot[slot_of(s)].data) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure block_retire(e : seq_t);
var r : region_t;
begin
  r := rg_oldest;
  assert rg_open > 0 "retire with no open region";
  for k : slot_t do
    if slot[k].held then
      if diff(slot[k].seq, rg_first[r]) < diff(e, rg_first[r]) then
        assert slot[k].addr & slot[k].data & slot[k].phase = SPECULATIVE "retire of an incomplete store";
        slot[k].phase := COMMITTABLE;
        undefine slot[k].region;
      end;
    end;
  end;
  for rr : record_t do
    if record_held(rr) then
      if rec[rr].region = r then
        free_record(rr);
      end;
    end;
  end;
  undefine rg_first[r];
  reported[r] := false;
  rg_oldest := (rg_oldest + 1) % REGIONS;
  rg_open := rg_open - 1;
end;

procedure block_rollback(r : region_t);
var
  first : seq_t;
  kill : array [region_t] of boolean;
  keep_report : report_t;
begin
  if !rg_is_open(r) then
    return;
  end;
  first := rg_first[r];
  for x : region_t do
    kill[x] := rg_is_open(x) & ring_pos(x, rg_oldest) >= ring_pos(r, rg_oldest);
  end;

  -- stores from the region's first number to the newest
  for k : slot_t do
    if slot[k].held then
      if diff(slot[k].seq, head) >= diff(first, head) then
        assert slot[k].phase = SPECULATIVE "rollback removes a committed store";
        undefine slot[k];
        slot[k].held := false;
      end;
    end;
  end;

  -- records and reports of the removed regions
  for rr : record_t do
    if record_held(rr) then
      if kill[rec[rr].region] then
        free_record(rr);
      end;
    end;
  end;
  keep_report := 0;
  for n : 0..REPORTS-1 do
    if n < report_count then
      if !kill[report[n].region] then
        report[keep_report] := report[n];
        keep_report := keep_report + 1;
      end;
    end;
  end;
  for n : 0..REPORTS-1 do
    if n >= keep_report then
      undefine report[n];
    end;
  end;
  report_count := keep_report;

  for x : region_t do
    if kill[x] then
      undefine rg_first[x];
      reported[x] := false;
    end;
  end;
  rg_open := ring_pos(r, rg_oldest);
end;

-- CORE SIDE OF A ROLLBACK
procedure core_rollback(r : region_t);
var
  first : seq_t;
  kill : array [region_t] of boolean;
begin
  first := core_first[r];
  for x : region_t do
    kill[x] := core_is_open(x) & ring_pos(x, core_oldest) >= ring_pos(r, core_oldest);
  end;
  for k : slot_t do
    if core_store[k].live then
      if diff(core_store[k].seq, head) >= diff(first, head) then
        undefine core_store[k];
        core_store[k].live := false;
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
  if retire_offer & kill[core_oldest] then
    retire_offer := false;
    undefine retire_end;
  end;
  for x : region_t do
    if kill[x] then
      undefine core_first[x];
      must_rollback[x] := false;
    end;
  end;
  core_next := first;
  core_open := ring_pos(r, core_oldest);
end;

-- Region ids matter only through their ring order, so after a retire every id
-- is renamed to keep the oldest open region at id 0.
procedure rename_regions();
var
  shift : region_t;
  first : array [region_t] of seq_t;
  flag : array [region_t] of boolean;
  flag2 : array [region_t] of boolean;
  first2 : array [region_t] of seq_t;
begin
  shift := core_oldest;
  assert rg_oldest = shift "core and block disagree on the oldest region";
  for i : load_t do
    if load[i].state != IDLE then
      load[i].region := ring_pos(load[i].region, shift);
    end;
  end;
  for k : slot_t do
    if slot[k].held then
      if !isundefined(slot[k].region) then
        slot[k].region := ring_pos(slot[k].region, shift);
      end;
    end;
  end;
  for r : record_t do
    if record_held(r) then
      rec[r].region := ring_pos(rec[r].region, shift);
    end;
  end;
  for n : 0..REPORTS-1 do
    if n < report_count then
      report[n].region := ring_pos(report[n].region, shift);
    end;
  end;
  for x : region_t do
    if isundefined(core_first[x]) then
      undefine first[ring_pos(x, shift)];
    else
      first[ring_pos(x, shift)] := core_first[x];
    end;
    if isundefined(rg_first[x]) then
      undefine first2[ring_pos(x, shift)];
    else
      first2[ring_pos(x, shift)] := rg_first[x];
    end;
    flag[ring_pos(x, shift)] := must_rollback[x];
    flag2[ring_pos(x, shift)] := reported[x];
  end;
  core_first := first;
  must_rollback := flag;
  rg_first := first2;
  reported := flag2;
  core_oldest := 0;
  rg_oldest := 0;
end;

-- START
startstate "reset"
begin
  drain := false;
  core_next := 0;
  for k : slot_t do
    undefine core_store[k];
    core_store[k].live := false;
    undefine slot[k];
    slot[k].held := false;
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
    reported[r] := false;
  end;
  retire_offer := false;
  undefine retire_end;
  head := 0;
  for r : record_t do
    free_record(r);
  end;
  line_open := false;
  undefine line_word;
  undefine report;
  report_count := 0;
  for w : word_t do
    for b : byte_t do
      cache_ok[w][b] := true;
    end;
  end;
end;

-- CORE: PROGRAM

rule "core opens a region"
  !drain & core_open < REGIONS & !hoisted()
==>
begin
  core_first[(core_oldest + core_open) % REGIONS] := core_next;
  core_open := core_open + 1;
  block_open(core_next);
end;

rule "core allocates a store"
  (!drain | hoisted()) & core_open > 0 & diff(core_next, head) < SLOTS
  & !(retire_offer & core_open = 1)
==>
begin
  alias c : core_store[slot_of(core_next)] do
    assert !c.live "store number allocated twice";
    c.live := true;
    c.seq := core_next;
    c.addr_sent := false;
    c.data_sent := false;
    undefine c.word;
    undefine c.mask;
  endalias;
  core_next := (core_next + 1) % SEQS;
end;

-- CORE: MESSAGES TO THE BLOCK

-- Stores write byte 1 or both bytes, so that against loads of byte 0 or both
-- bytes every case of no overlap, partial cover and full cover arises.
ruleset k : slot_t; w : word_t; m : mask_t do
  rule "store address half"
    core_store[k].live & !core_store[k].addr_sent & m != 1 & report_count < REPORTS
  ==>
  begin
    core_store[k].addr_sent := true;
    core_store[k].word := w;
    core_store[k].mask := m;
    block_store_addr(core_store[k].seq, w, m, core_region_of(core_store[k].seq));
  end;
end;

ruleset k : slot_t do
  rule "store data half"
    core_store[k].live & !core_store[k].data_sent
  ==>
  begin
    core_store[k].data_sent := true;
    block_store_data(core_store[k].seq);
  end;
end;

-- The port takes a load at once. Only with the fault does a load without a
-- record stay offered, and then it holds the port.
function offered() : boolean;
begin
  return exists i : load_t do load[i].state = OFFERED end;
end;

function record_free_for(region : region_t) : boolean;
begin
  return exists r : record_t do !record_held(r) | (rec[r].reserved & rec[r].region = region) end;
end;

procedure offer_load(i : load_t);
begin
  if FAULT = FAULT_READY_ON_RECORDS & !record_free_for(load[i].region) then
    load[i].state := OFFERED;
  else
    block_load(i);
  end;
end;

-- A new load goes to the newest region, after every number allocated so far or
-- hoisted above up to HOIST numbers not yet allocated, so it runs ahead of every
-- older store half not yet sent. Its region spans at most SLOTS numbers, and its
-- position stays below 2 * SLOTS past st_free_seq. Loads read word A, byte 0 or
-- both bytes, because the other choices add no case.
ruleset i : load_t; m : mask_t; a : 0..HOIST do
  rule "load request"
    !drain & load[i].state = IDLE & m != 2 & core_open > 0 & !(retire_offer & core_open = 1)
    & loads_of(core_newest()) < RECORDS & !offered()
    & diff(core_next, core_first[core_newest()]) + a <= SLOTS
    & (diff(core_next, head) + a < SEQS | (FAULT = FAULT_POSITION_WRAPS & diff(core_next, head) + a = SEQS))
  ==>
  begin
    load[i].pos := (core_next + a) % SEQS;
    load[i].region := core_newest();
    load[i].word := WORD_A;
    load[i].mask := m;
    load[i].kept := false;
    offer_load(i);
  end;
end;

ruleset i : load_t do
  rule "load request after replay"
    load[i].state = REPLAYED & !load[i].own & !offered()
  ==>
  begin
    offer_load(i);
  end;
end;

ruleset i : load_t do
  rule "block accepts the offered load"
    load[i].state = OFFERED & record_free_for(load[i].region)
  ==>
  begin
    block_load(i);
  end;
end;

rule "core offers retire"
  !retire_offer & core_open > 0 & !must_rollback[core_oldest]
  & (forall k : slot_t do
       core_store[k].live
       -> (diff(core_store[k].seq, core_first[core_oldest]) < diff(core_region_end(core_oldest), core_first[core_oldest])
           -> core_store[k].addr_sent & core_store[k].data_sent) end)
  & (forall i : load_t do
       load[i].state != IDLE -> (load[i].region = core_oldest -> load[i].state = DONE) end)
  & !(core_open = 1 & hoisted())
==>
begin
  retire_offer := true;
  retire_end := core_region_end(core_oldest);
end;

rule "block accepts retire"
  retire_offer & block_retire_ready(retire_end)
==>
var r : region_t;
begin
  r := core_oldest;
  assert r = rg_oldest "retire names a region that is not the oldest";
  for i : load_t do
    if load[i].state != IDLE then
      if load[i].region = r then
        assert !load[i].stale "region retired with a load that read a stale value";
        undefine load[i];
        load[i].state := IDLE;
      end;
    end;
  end;
  block_retire(retire_end);
  undefine core_first[r];
  core_oldest := (core_oldest + 1) % REGIONS;
  core_open := core_open - 1;
  retire_offer := false;
  undefine retire_end;
  rename_regions();
end;

-- The core rolls back only on an inversion report or an own-region replay, so
-- that a region which can only be left by rollback shows up as a liveness error.
ruleset r : region_t do
  rule "rollback"
    core_is_open(r) & must_rollback[r]
  ==>
  begin
    block_rollback(r);
    core_rollback(r);
  end;
end;

-- CORE: MESSAGES FROM THE BLOCK

rule "inversion report"
  report_count > 0
==>
var r : region_t;
begin
  r := report[0].region;
  assert core_is_open(r) "inversion report for a region that is not open";
  assert load[report[0].load].state != IDLE "inversion report names a finished load";
  assert load[report[0].load].region = r "inversion report names a load of another region";
  must_rollback[r] := true;
  for n : 0..REPORTS-1 do
    if n + 1 < report_count then
      report[n] := report[n + 1];
    else
      undefine report[n];
    end;
  end;
  report_count := report_count - 1;
end;

-- BLOCK: COMMIT

rule "commit merges the next store"
  next_committable()
  & (!line_open | line_word = slot[next_commit()].word)
==>
var k : slot_t;
begin
  k := next_commit();
  if !line_open then
    line_open := true;
    line_word := slot[k].word;
  end;
  slot[k].phase := MERGED;
end;

-- Where a run of one line is cut is free, so the line may go out at any time.
-- The cache takes a line write and returns its data before the slots are
-- freed, which is the LINE_HOLD rule at this level.
rule "line write accepted"
  line_open
  & (FAULT != FAULT_LINE_WAITS
     | (next_committable() & slot[next_commit()].word != line_word))
==>
begin
  for k : slot_t do
    if slot[k].held then
      if slot[k].phase = MERGED then
        slot[k].phase := (FAULT = FAULT_FREE_EARLY) ? ACCEPTED : IN_CACHE;
      end;
    end;
  end;
  line_open := false;
  undefine line_word;
end;

rule "cache writes the line"
  exists k : slot_t do slot[k].held & slot[k].phase = ACCEPTED end
==>
begin
  for k : slot_t do
    if slot[k].held then
      if slot[k].phase = ACCEPTED then
        slot[k].phase := IN_CACHE;
      end;
    end;
  end;
end;

rule "line hold ends and frees the head"
  slot[slot_of(head)].held & slot[slot_of(head)].seq = head
  & (slot[slot_of(head)].phase = IN_CACHE | slot[slot_of(head)].phase = ACCEPTED)
==>
var k : slot_t;
begin
  k := slot_of(head);
  for b : byte_t do
    if has(slot[k].mask, b) then
      cache_ok[slot[k].word][b] := slot[k].phase = IN_CACHE;
    end;
  end;
  undefine slot[k];
  slot[k].held := false;
  assert core_store[k].live & core_store[k].seq = head "freed store unknown to the core";
  undefine core_store[k];
  core_store[k].live := false;
  head := (head + 1) % SEQS;
end;

-- CORE: DRAIN

rule "core stops issuing"
  !drain
==>
begin
  drain := true;
end;

rule "core resumes"
  drain & head = core_next & core_open = 0 & report_count = 0
  & (forall i : load_t do load[i].state = IDLE end)
==>
begin
  drain := false;
end;

-- PROPERTIES

invariant "commit in sequence order"
  forall a : slot_t do forall b : slot_t do
    (slot[a].held & slot[b].held)
    -> (diff(slot[a].seq, head) < diff(slot[b].seq, head)
        -> (rank(slot[a].phase) >= rank(slot[b].phase) | slot[b].phase = SPECULATIVE))
  end end;

invariant "held slots lie in the window"
  forall k : slot_t do slot[k].held -> diff(slot[k].seq, head) < SLOTS & slot_of(slot[k].seq) = k end;

invariant "one record per load"
  forall a : record_t do forall b : record_t do
    (a != b & rec[a].valid & rec[b].valid) -> rec[a].load != rec[b].load
  end end;

invariant "record owned by a finished load"
  forall r : record_t do
    rec[r].valid -> (load[rec[r].load].state = DONE & load[rec[r].load].record_index = r)
  end;

invariant "record positions stay within the window"
  forall r : record_t do rec[r].valid -> diff(rec[r].pos, head) <= SLOTS end;

invariant "own-region replay holds its region open for rollback"
  forall i : load_t do
    (load[i].state = REPLAYED & load[i].own) -> (core_is_open(load[i].region) & must_rollback[load[i].region])
  end;

invariant "core and block agree on the regions"
  core_oldest = rg_oldest & core_open = rg_open;

liveness "every replay clears" !(drain & exists i : load_t do load[i].state = REPLAYED end);

cover "load forwarded" exists i : load_t do load[i].state = DONE & !load[i].read_cache end;
cover "load read the cache" exists i : load_t do load[i].state = DONE & load[i].read_cache end;
cover "inversion in flight while retire is offered" report_count > 0 & retire_offer;
cover "two stores merged into one line" forall k : slot_t do slot[k].held & slot[k].phase = MERGED end;
cover "record of a load whose version has been freed"
  exists r : record_t do rec[r].valid & !rec[r].read_cache & !in_window(diff(rec[r].pos, rec[r].dist)) end;
cover "rollback pending while a line is open" line_open & (must_rollback[0] | must_rollback[1]);
cover "sequence numbers wrapped" head = SEQS - 1 & core_next = 1;
