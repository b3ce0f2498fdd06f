-- =============================================================================
-- pipeline.m : staging and macro port, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  WINDOW   : 8;      -- replay window in use, its minimum
  MARGIN   : 12;     -- commit delay allowed once the window has closed
  DEPTH    : 3;      -- staging entries, WINDOW + MARGIN for sustained traffic
  BUDGET   : 4;      -- column commands of random traffic
  LOADS    : 1;      -- load or unload requests of random traffic
  SWAPPING : true;   -- load or unload requests during sustained traffic
  MASKED   : true;   -- WRMs in traffic 6
  MAX_GAP  : 3;      -- idle cycles between random commands
  TCCDL    : 2;
  TWRM     : 4;
  LOAD_GAP : 8;      -- spacing of load and unload requests
  LOAD_WAIT : 8;     -- longest wait of a load or unload access
  PREFIX   : 6;      -- writes before the reads of traffic 3
  QUEUE    : 4;      -- commit queue places, and commits in flight
  CLAIMS   : 3;      -- claiming commands in 16 cycles of traffic 7

-- Traffic 0 is BUDGET random commands at any spacing. Traffic 1 to 5 issue
-- one column command every cycle at legal spacing:
--   1  writes to new addresses
--   2  a write to a new address, then same-address writes at tCCDL
--   3  read hits after a burst of writes
--   4  full writes and read hits in turn
--   5  full writes to new addresses
--   6  reads that miss and writes to new addresses, in any legal order
--   7  a window of writes to new addresses, then CLAIMS WRM folds in every
--      16 cycles with writes to new addresses between them
--   8  a window of writes to new addresses, then in every 16 cycles WR to
--      three tracked words, the same WRs again, which retire the first
--      three, and writes to new addresses
  TRAFFIC  : 0;

-- Rules settled by the model. Each one set to false, or COMMIT_ORDER set to
-- 0, gives back the counterexample that it fixes (see model.mk).
  COMMIT_FIRST     : true;   -- commits take a macro before a load or unload
  FORWARD_NO_CLAIM : true;
  WR_NO_SOURCE     : true;
  RETIRE_CANCEL    : true;
  COMMIT_ORDER     : 1;      -- age order kept over 0 all, 1 a macro, 2 a word
  DROP_ALL         : true;   -- every due retired or poisoned entry dropped at once
  LATE_CLAIMED     : true;   -- claimed cycles count in the commit delay
  FREE_RATE        : 1;      -- entries freed a cycle

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  slot_t    : 0..DEPTH-1;
  count_t   : 0..DEPTH;
  group_t   : 0..1;
  col_t     : 0..2;        -- column 2 stands for an address used once
  lane_t    : 0..1;
  value_t   : 0..1;
  age_t     : 0..WINDOW;
  late_t    : 0..MARGIN+1;
  stage_t   : 4..10;
  history_t : 0..2;

  queue_t   : 0..QUEUE-1;
  queued_t  : 0..QUEUE;

  kind_t    : enum { NONE, RD, WR, WRM };
  phase_t   : enum { WAITING, ISSUED, DROPPED, WRITTEN };

  mask_t    : array [lane_t] of boolean;

  -- Staged words are full words, so only lane 0 of the tracked address is
  -- kept. gen names the allocation that wrote the word.
  word_t : record
    value : value_t;
    gen   : boolean;
  end;

  entry_t : record
    group    : group_t;
    col      : col_t;
    poisoned : boolean;
    retired  : boolean;
    age      : age_t;
    late     : late_t;
    phase    : phase_t;
  end;

  command_t : record
    kind       : kind_t;
    group      : group_t;
    col        : col_t;
    mask       : mask_t;
    value      : value_t;
    poisoned   : boolean;
    staged     : boolean;
    slot       : slot_t;
    hit        : boolean;   -- youngest clean match found
    fold       : boolean;   -- its bytes are needed
    source     : slot_t;
    source_gen : boolean;
    young      : boolean;   -- match allocated 1 to 3 cycles earlier
    claim      : boolean;   -- takes the staging read port at n+6
    data       : word_t;
    row        : value_t;
    expected   : value_t;
  end;

  history_entry_t : record
    slot : slot_t;
    word : word_t;
  end;

  commit_t : record
    slot  : slot_t;
    group : group_t;
    col   : col_t;
    word  : word_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- staging ring, tags in flops and words in the macro
  entry      : array [slot_t] of entry_t;
  gen        : array [slot_t] of boolean;
  stage_ram  : array [slot_t] of word_t;
  free_ptr   : slot_t;
  issued     : count_t;
  allocated  : count_t;

  -- command pipeline, stage k holds the command of cycle n during cycle n+k
  pipe       : array [stage_t] of command_t;
  history    : array [history_t] of history_entry_t;
  history_ok : array [history_t] of boolean;

  -- commit read of the staging macro, then the commit queue
  read1      : slot_t;
  read1_ok   : boolean;
  read2      : word_t;
  read2_slot : slot_t;
  read2_ok   : boolean;
  queue      : array [queue_t] of commit_t;
  queued     : queued_t;

  -- resident-row word of the tracked address, lane 0
  row_value  : value_t;

  -- load and unload requests
  load_busy  : boolean;
  load_group : group_t;
  load_gap   : 0..LOAD_GAP;
  load_wait  : 0..LOAD_WAIT;

  -- traffic
  budget     : 0..BUDGET;
  loads      : 0..LOADS;
  gap        : 0..MAX_GAP;
  cycle      : 0..PREFIX;
  odd        : boolean;
  burst      : 0..WINDOW;
  slot16     : 0..15;
  last_col   : array [group_t] of 0..TWRM;
  last_wrm   : array [group_t] of 0..TWRM;

  -- youngest clean write of the tracked byte
  expected   : value_t;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function slot_at(k : count_t) : slot_t;
begin
  return (free_ptr + k) % DEPTH;
end;

function tracked(g : group_t; c : col_t) : boolean;
begin
  return g = 0 & c = 0;
end;

function is_write(k : kind_t) : boolean;
begin
  return k = WR | k = WRM;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine entry;
  for i : slot_t do
    gen[i] := false;
    -- power-up contents belong to no allocation
    stage_ram[i].value := 0;
    stage_ram[i].gen := false;
  end;
  free_ptr := 0;
  issued := 0;
  allocated := 0;
  for k : stage_t do
    undefine pipe[k];
    pipe[k].kind := NONE;
  end;
  undefine history;
  for h : history_t do
    history_ok[h] := false;
  end;
  undefine read1;
  read1_ok := false;
  undefine read2;
  undefine read2_slot;
  read2_ok := false;
  undefine queue;
  queued := 0;
  row_value := 0;
  load_busy := false;
  undefine load_group;
  load_gap := 0;
  load_wait := 0;
  budget := BUDGET;
  loads := LOADS;
  gap := 0;
  cycle := 0;
  odd := false;
  burst := 0;
  slot16 := 0;
  for g : group_t do
    last_col[g] := TWRM;
    last_wrm[g] := TWRM;
  end;
  expected := 0;
end;

-- -----------------------------------------------------------------------------
-- Load and unload access
-- -----------------------------------------------------------------------------

procedure serve_load(var busy : array [group_t] of boolean);
begin
  if load_busy & !busy[load_group] then
    busy[load_group] := true;
    load_busy := false;
    undefine load_group;
    load_gap := LOAD_GAP - 1;
    load_wait := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- Everything is read from the registers at the start of the cycle and
-- written at its closing edge, so a macro read and write of one word on the
-- same edge return the old word.
procedure clock(kind : kind_t; g : group_t; c : col_t; lane : lane_t;
                v : value_t; poison : boolean; request : boolean; rg : group_t);
var new         : command_t;
    claim       : boolean;
    full        : boolean;
    slot        : slot_t;
    found       : boolean;
    busy        : array [group_t] of boolean;
    write_block : array [group_t] of array [col_t] of boolean;
    wdata       : boolean;
    merged      : word_t;
    value       : value_t;
    next_read2  : word_t;
    next_ok     : boolean;
    head        : slot_t;
    freed       : 0..FREE_RATE;
    dropping    : boolean;
    k           : 0..QUEUE;
begin

  -- staging read port at n+6
  claim := pipe[6].kind != NONE & pipe[6].claim;

  -- compare at n+3 against the registered tags
  undefine new;
  new.kind := kind;
  full := allocated = DEPTH;
  if kind != NONE then
    new.group := g;
    new.col := c;
    new.hit := false;
    new.fold := false;
    new.claim := false;
    new.staged := false;
    new.poisoned := is_write(kind) & poison;
    if is_write(kind) then
      new.mask[0] := kind = WR | lane = 0;
      new.mask[1] := kind = WR | lane = 1;
      if tracked(g, c) & new.mask[0] then
        new.value := v;
      else
        new.value := 0;
      end;
    end;

    if c != 2 & !new.poisoned then
      for d := DEPTH to 1 by -1 do
        if d <= allocated then
          slot := (free_ptr + allocated + DEPTH - d) % DEPTH;
          alias e : entry[slot] do
            if e.group = g & e.col = c & !e.poisoned & !e.retired then
              new.hit := true;
              new.source := slot;
              new.source_gen := gen[slot];
              new.young := e.age <= 3;
            end;
          end;
        end;
      end;
    end;

    if kind = RD then
      new.expected := expected;
      new.fold := new.hit;
    elsif full then
      new.hit := false;
    else
      new.staged := true;
      new.slot := (free_ptr + allocated) % DEPTH;
      new.fold := new.hit & !(WR_NO_SOURCE & kind = WR);
    end;
    new.claim := new.fold & !(FORWARD_NO_CLAIM & new.young);
    if !new.hit then
      undefine new.source;
      undefine new.source_gen;
      undefine new.young;
    end;
  end;

  -- macros sample at the end of n+7, a WRM reading its row word as a RD does
  alias p : pipe[7] do
    if p.kind != NONE & p.claim then
      p.data := stage_ram[p.source];
    end;
    if (p.kind = RD | p.kind = WRM) & tracked(p.group, p.col) then
      p.row := row_value;
    end;
  end;
  next_ok := read1_ok;
  if read1_ok then
    next_read2 := stage_ram[read1];
  else
    undefine next_read2;
  end;

  -- merge at n+9, youngest forwarded copy first
  alias p : pipe[9] do
    if p.kind != NONE & p.fold then
      found := false;
      for h : history_t do
        if !found & history_ok[h] & history[h].slot = p.source then
          found := true;
          assert history[h].word.gen = p.source_gen "forwarded copy of another allocation";
          p.data := history[h].word;
        end;
      end;
      if !found then
        assert p.claim "hit with neither a staging read nor a forwarded copy";
        assert p.data.gen = p.source_gen "staging read returned another allocation";
      end;
    end;

    if p.kind = RD & tracked(p.group, p.col) then
      if p.fold then
        value := p.data.value;
      else
        value := p.row;
      end;
      assert value = p.expected "read does not return the youngest clean write";
    end;

    -- new bytes over the fold source over the row word
    if is_write(p.kind) & p.staged then
      merged.value := p.value;
      merged.gen := gen[p.slot];
      if !p.mask[0] & tracked(p.group, p.col) then
        if p.fold then
          merged.value := p.data.value;
        else
          merged.value := p.row;
        end;
      end;
      p.data := merged;
    end;
  end;

  -- free in order, entries dropped or written in an earlier cycle
  freed := 0;
  while freed < FREE_RATE & issued > 0
        & (entry[free_ptr].phase = DROPPED | entry[free_ptr].phase = WRITTEN) do
    undefine entry[free_ptr];
    free_ptr := (free_ptr + 1) % DEPTH;
    issued := issued - 1;
    allocated := allocated - 1;
    freed := freed + 1;
  end;

  -- resident-row port: read launched at n+6, then load or unload, then commits
  for r : group_t do
    busy[r] := false;
    for w : col_t do
      write_block[r][w] := false;
    end;
  end;
  if pipe[7].kind = RD | pipe[7].kind = WRM then
    busy[pipe[7].group] := true;
  end;
  if !COMMIT_FIRST then
    serve_load(busy);
  end;

  wdata := false;
  k := 0;
  while k < queued do
    alias q : queue[k] do
      -- rr_wdata is shared, so one commit write a cycle
      if !busy[q.group] & !wdata & !write_block[q.group][q.col] then
        busy[q.group] := true;
        wdata := true;
        if tracked(q.group, q.col) then
          row_value := q.word.value;
        end;
        assert entry[q.slot].phase = ISSUED "commit written twice";
        entry[q.slot].phase := WRITTEN;
        for j : queue_t do
          if j >= k & j + 1 < queued then
            queue[j] := queue[j + 1];
          end;
        end;
        queued := queued - 1;
        undefine queue[queued];
      else
        -- younger commits wait where age order is kept, so writes to one
        -- word always land in age order; column 2 is never written twice
        for r : group_t do
          for w : col_t do
            if COMMIT_ORDER = 0
               | COMMIT_ORDER = 1 & r = q.group
               | r = q.group & w = q.col & w != 2 then
              write_block[r][w] := true;
            end;
          end;
        end;
        k := k + 1;
      end;
    end;
  end;

  -- a load or unload access takes the macro cycles that reads and commits
  -- leave
  if COMMIT_FIRST then
    serve_load(busy);
  end;
  -- random traffic leaves the wait uncounted, so that it adds no states
  if load_busy & TRAFFIC != 0 then
    assert load_wait < LOAD_WAIT "load or unload access waits longer than its bound";
    load_wait := load_wait + 1;
  end;

  -- commit read data enters the queue at the end of t+2
  if read2_ok then
    assert TRAFFIC != 0 | read2.gen = gen[read2_slot]
      "commit read a word before its entry was written";
    assert queued < QUEUE "commit queue overflow";
    queue[queued].slot := read2_slot;
    queue[queued].group := entry[read2_slot].group;
    queue[queued].col := entry[read2_slot].col;
    queue[queued].word := read2;
    queued := queued + 1;
  end;
  read2_ok := next_ok;
  if next_ok then
    read2 := next_read2;
    read2_slot := read1;
  else
    undefine read2;
    undefine read2_slot;
  end;
  read1_ok := false;
  undefine read1;

  -- issue or drop at the issue pointer, oldest entry only. A commit is
  -- issued only against a free place in the commit queue.
  -- Without DROP_ALL one entry is dropped a cycle and nothing else issues.
  dropping := true;
  while dropping & issued < allocated do
    head := slot_at(issued);
    dropping := false;
    alias e : entry[head] do
      if e.age >= WINDOW then
        if e.retired | e.poisoned then
          e.phase := DROPPED;
          issued := issued + 1;
          dropping := DROP_ALL;
        elsif !claim & queued + (read2_ok ? 1 : 0) < QUEUE then
          e.phase := ISSUED;
          read1 := head;
          read1_ok := true;
          issued := issued + 1;
        end;
      end;
    end;
  end;

  -- staging macro write at the end of n+10. Traffic 1, 5 and 6 never hit,
  -- so nothing reads a staged word and the words are not kept.
  alias p : pipe[10] do
    if is_write(p.kind) & p.staged & !p.poisoned & TRAFFIC != 1 & TRAFFIC != 5 & TRAFFIC != 6 then
      stage_ram[p.slot] := p.data;
    end;
  end;

  -- retire the match at the end of n+5
  alias p : pipe[5] do
    if is_write(p.kind) & p.staged & p.hit then
      if !RETIRE_CANCEL
         | !isundefined(entry[p.source].phase) & gen[p.source] = p.source_gen then
        assert gen[p.source] = p.source_gen
          "retire of an entry freed and allocated again";
        entry[p.source].retired := true;
      end;
    end;
  end;

  -- ages, and lateness once the window has closed
  for j : slot_t do
    if !isundefined(entry[j].phase) then
      if entry[j].age < WINDOW then
        entry[j].age := entry[j].age + 1;
      elsif entry[j].late <= MARGIN & (LATE_CLAIMED | !claim) then
        entry[j].late := entry[j].late + 1;
      end;
      assert TRAFFIC = 0 | entry[j].late <= MARGIN
        "commit later than the margin after its window closed";
    end;
  end;

  -- allocate at the end of n+3
  if is_write(kind) then
    if new.staged then
      slot := new.slot;
      gen[slot] := !gen[slot];
      entry[slot].group := g;
      entry[slot].col := c;
      entry[slot].poisoned := new.poisoned;
      entry[slot].retired := false;
      entry[slot].age := 1;
      entry[slot].late := 0;
      entry[slot].phase := WAITING;
      allocated := allocated + 1;
      if !new.poisoned & tracked(g, c) & new.mask[0] then
        expected := v;
      end;
    else
      assert TRAFFIC = 0 "overflow under sustained traffic";
    end;
  end;

  -- shift the pipeline and the forwarding history
  history[2] := history[1];
  history_ok[2] := history_ok[1];
  history[1] := history[0];
  history_ok[1] := history_ok[0];
  if is_write(pipe[9].kind) & pipe[9].staged & !pipe[9].poisoned then
    history[0].slot := pipe[9].slot;
    history[0].word := pipe[9].data;
    history_ok[0] := true;
  else
    undefine history[0];
    history_ok[0] := false;
  end;
  for s := 10 to 5 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  pipe[4] := new;

  -- idle fields
  for s : stage_t do
    if pipe[s].kind = NONE then
      undefine pipe[s];
      pipe[s].kind := NONE;
    end;
  end;

  -- load and unload requests
  if load_gap > 0 then
    load_gap := load_gap - 1;
  end;
  if request then
    load_busy := true;
    load_group := rg;
  end;

  -- traffic timing, kept only where the traffic needs it
  if TRAFFIC != 0 then
    for r : group_t do
      if last_col[r] < TWRM then last_col[r] := last_col[r] + 1; end;
      if last_wrm[r] < TWRM then last_wrm[r] := last_wrm[r] + 1; end;
    end;
    if kind != NONE then
      last_col[g] := 1;
      if kind = WRM then
        last_wrm[g] := 1;
      end;
    end;
    if cycle < PREFIX then
      cycle := cycle + 1;
    end;
    odd := !odd;
    if TRAFFIC < 7 then
    elsif burst < WINDOW then
      burst := burst + 1;
    else
      slot16 := (slot16 + 1) % 16;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Traffic
-- -----------------------------------------------------------------------------

-- Commands by code. Only lane 0 of the tracked address carries a value.
--   0 NOP
--   1 RD  g0 c0     2 RD  g0 c1     3 RD  g1 c0
--   4 WR  g0 c0 0   5 WR  g0 c0 1   6 WR  g0 c0 corrupted
--   7 WRM g0 c0 lane 0 value 0      8 WRM g0 c0 lane 0 value 1
--   9 WRM g0 c0 lane 1
--  10 WR  g0 c1    11 WRM g0 c1     12 WR  g1 c0    13 WRM g1 c0
--  14 WR  g0 new   15 WR  g1 new    16 WRM g0 new   17 WRM g1 new
function op_kind(op : 0..17) : kind_t;
begin
  switch op
  case 0:                       return NONE;
  case 1, 2, 3:                 return RD;
  case 4, 5, 6, 10, 12, 14, 15: return WR;
  else                          return WRM;
  end;
end;

function op_group(op : 0..17) : group_t;
begin
  switch op
  case 3, 12, 13, 15, 17: return 1;
  else                    return 0;
  end;
end;

function op_col(op : 0..17) : col_t;
begin
  switch op
  case 2, 10, 11:     return 1;
  case 14, 15, 16, 17: return 2;
  else                return 0;
  end;
end;

function legal(op : 0..17) : boolean;
begin
  return last_col[op_group(op)] >= TCCDL
         & (op_kind(op) != WRM | last_wrm[op_group(op)] >= TWRM);
end;

function allowed(op : 0..17) : boolean;
begin
  if TRAFFIC = 0 then
    if op = 0 then
      return budget = 0 | gap < MAX_GAP;
    end;
    return budget > 0 & op <= 12;
  end;
  if op = 0 | !legal(op) then
    return false;
  end;
  switch TRAFFIC
  case 1:
    return op >= 14;
  case 2:
    if cycle = 0 then
      return op >= 14;
    end;
    return op = 4 | op = 7 | op = 12 | op = 13;
  case 3:
    if cycle < PREFIX then
      return op = 4 | op = 7 | op = 12 | op = 13;
    end;
    return op = 1 | op = 3;
  case 4:
    if odd then
      return op = 1 | op = 3;
    end;
    return op = 4 | op = 12 | op = 14 | op = 15;
  case 5:
    return op = 14 | op = 15;
  case 6:
    return op = 1 | op = 3 | op = 14 | op = 15 | MASKED & op >= 16;
  case 7:
    if burst < WINDOW | slot16 % 4 >= 2 | slot16 / 4 * 2 + slot16 % 4 >= CLAIMS then
      return op = (odd ? 15 : 14);
    end;
    return op = (odd ? 13 : 7);
  case 8:
    if burst < WINDOW | slot16 >= 8 | slot16 = 3 | slot16 = 7 then
      return op = (odd ? 15 : 14);
    end;
    switch slot16 % 4
    case 0:  return op = 4;
    case 1:  return op = 12;
    else     return op = 10;
    end;
  else
    return false;
  end;
end;

-- request 0 is none, 1 and 2 ask for a load or unload access on macro 0 or 1
ruleset op : 0..17; request : 0..2 do
  rule "cycle"
    allowed(op)
    & (request = 0
       | !load_busy & load_gap = 0
         & (TRAFFIC = 0 & loads > 0 | TRAFFIC != 0 & SWAPPING))
  ==>
  begin
    if op != 0 & budget > 0 then
      budget := budget - 1;
    end;
    if request != 0 & loads > 0 then
      loads := loads - 1;
    end;
    if op = 0 & budget > 0 then
      gap := gap + 1;
    else
      gap := 0;
    end;
    clock(op_kind(op), op_group(op), op_col(op),
          (op = 9 ? 1 : 0), (op = 5 | op = 8 ? 1 : 0), op = 6,
          request != 0, (request = 2 ? 1 : 0));
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "row holds the youngest clean write once staging drains"
  (allocated = 0 & queued = 0 & !read1_ok & !read2_ok
   & forall s : stage_t do pipe[s].kind = NONE end)
  -> row_value = expected;

invariant "occupancy within the window and margin"
  TRAFFIC = 0 | allocated <= WINDOW + MARGIN;
