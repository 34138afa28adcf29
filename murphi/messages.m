-- ============================================================================
-- messages.m   Message protocol of the L1.5 instruction cache
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

const
  CORES          : 2;
  BANKS          : 1;
  LINES          : 3;
  ENTRIES        : 2;
  DEPTH          : 2;
  RESET_ENABLE   : true;
  UPSET_ENABLE   : true;
  UPSETS         : 2;
  CLEAR_ENABLE   : true;
  ERROR_ENABLE   : true;
  PROGRESS       : true;

  -- a nonzero value seeds one known fault, to show that the properties fail
  MUTANT         : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Core    : scalarset(CORES);
  Bank    : 0..BANKS-1;
  Index   : scalarset(LINES);
  Way     : 0..1;
  Entry   : 0..ENTRIES-1;
  Count   : 0..DEPTH;
  Slot    : 0..DEPTH-1;

  -- every line of a bank maps to set 0
  Line : record
    bank  : Bank;
    index : Index;
  end;

  Beat : record
    data  : Line;
    failed : boolean;
  end;

  Tag : record
    valid    : boolean;
    line     : Line;
    data     : Line;
    presence : array[Core] of boolean;
    bad      : boolean;
  end;

  MissEntry : record
    valid     : boolean;
    line      : Line;
    way       : Way;
    requester : array[Core] of boolean;
  end;

  LineBuffer : record
    full  : boolean;
    entry : Entry;
    data  : Line;
    failed : boolean;
  end;

  Owner : record
    valid : boolean;
    core  : Core;
  end;

  BankState : record
    tags        : array[Way] of Tag;
    lru         : Way;
    entries     : array[Entry] of MissEntry;
    order       : array[Entry] of Entry;
    order_count : 0..ENTRIES;
    buffer      : LineBuffer;
    owner       : Owner;
  end;

  Slave : record
    lines : array[Entry] of Line;
    count : 0..ENTRIES;
  end;

  BinvEntry : record
    valid : boolean;
    line  : Line;
    need  : Count;
  end;

  AllFlag : record
    pending : boolean;
    need    : Count;
  end;

  BinvPort : record
    valid : boolean;
    all   : boolean;
    line  : Line;
  end;

  CoreState : record
    -- core side
    expect       : array[Slot] of Line;
    expect_count : Count;

    -- request queue
    queue        : array[Slot] of Line;
    queue_count  : Count;
    blocked      : boolean;
    open         : boolean;
    armed        : boolean;

    -- return path
    beats        : array[Slot] of Beat;
    beat_count   : Count;
    unsent       : Count;

    -- back-invalidation
    binv         : array[Bank] of BinvEntry;
    flag         : AllFlag;
    port         : BinvPort;
  end;

  Phase : enum { IDLE, DRAIN };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  cores     : array[Core] of CoreState;
  banks     : array[Bank] of BankState;
  slaves    : array[Bank] of Slave;
  resetting : boolean;
  phase     : Phase;

  -- one watched line of one L0 stands for all of them
  watch_core : Core;
  watch_line : Line;
  watch_held : boolean;

  upsets     : 0..UPSETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_tag(var tag : Tag);
begin
  tag.valid := false;
  undefine tag.line;
  undefine tag.data;
  for j : Core do
    tag.presence[j] := false;
  end;
  tag.bad := false;
end;

procedure clear_entry(var entry : MissEntry);
begin
  entry.valid := false;
  undefine entry.line;
  undefine entry.way;
  for j : Core do
    entry.requester[j] := false;
  end;
end;

procedure clear_buffer(var buffer : LineBuffer);
begin
  buffer.full := false;
  undefine buffer.entry;
  undefine buffer.data;
  undefine buffer.failed;
end;

procedure clear_owner(var owner : Owner);
begin
  owner.valid := false;
  undefine owner.core;
end;

procedure reset_bank(b : Bank);
begin
  for w : Way do
    clear_tag(banks[b].tags[w]);
  end;
  banks[b].lru := 0;
  for e : Entry do
    clear_entry(banks[b].entries[e]);
  end;
  undefine banks[b].order;
  banks[b].order_count := 0;
  clear_buffer(banks[b].buffer);
  clear_owner(banks[b].owner);
end;

procedure reset_slave(b : Bank);
begin
  undefine slaves[b].lines;
  slaves[b].count := 0;
end;

-- rst_n keeps the L0 contents and nothing else
procedure reset_core(k : Core);
begin
  alias c : cores[k] do
    undefine c.expect;
    c.expect_count := 0;
    undefine c.queue;
    c.queue_count := 0;
    c.blocked := false;
    c.open := false;
    c.armed := false;
    undefine c.beats;
    c.beat_count := 0;
    c.unsent := 0;
    for b : Bank do
      c.binv[b].valid := false;
      undefine c.binv[b].line;
      undefine c.binv[b].need;
    end;
    c.flag.pending := false;
    undefine c.flag.need;
    c.port.valid := false;
    undefine c.port.all;
    undefine c.port.line;
  end;
end;

procedure push_beat(k : Core; data : Line; failed : boolean);
begin
  alias c : cores[k] do
    assert c.beat_count < DEPTH "return path overflow";
    c.beats[c.beat_count].data := data;
    c.beats[c.beat_count].failed := failed;
    c.beat_count := c.beat_count + 1;
  end;
end;

-- invalidate-all request: the flag waits for every fill committed so far
procedure request_all(k : Core);
begin
  alias c : cores[k] do
    if MUTANT = 4 & c.port.valid & c.port.all then
      return;
    end;
    c.flag.pending := true;
    c.flag.need := c.unsent;
  end;
end;

-- queue reactions to a compare result
procedure retire_head(k : Core; line : Line);
begin
  alias c : cores[k] do
    assert c.queue_count > 0 "commit with an empty queue";
    assert c.queue[0] = line "commit of a request that is not the head";
    for i : Slot do
      if i < DEPTH - 1 & i + 1 < c.queue_count then
        c.queue[i] := c.queue[i + 1];
      end;
    end;
    undefine c.queue[c.queue_count - 1];
    c.queue_count := c.queue_count - 1;
    assert c.unsent < DEPTH "fill number overflow";
    c.unsent := c.unsent + 1;
  end;
end;

procedure commit_hit(k : Core; line : Line; data : Line);
begin
  retire_head(k, line);
  push_beat(k, data, false);
end;

procedure commit_miss(k : Core; line : Line);
begin
  retire_head(k, line);
  cores[k].blocked := true;
end;

procedure retry_full(k : Core; b : Bank);
begin
  if !banks[b].owner.valid then
    banks[b].owner.valid := true;
    banks[b].owner.core := k;
  end;
end;

function reserved(b : Bank; w : Way) : boolean;
begin
  return exists e : Entry do
    banks[b].entries[e].valid & banks[b].entries[e].way = w
  end;
end;

-- ----------------------------------------------------------------------------
-- Compare (one atomic step per granted request)
-- ----------------------------------------------------------------------------

procedure compare(k : Core);
var
  line    : Line;
  b       : Bank;
  victim  : Way;
  found   : boolean;
  free    : Entry;
  other   : Way;
  busy    : boolean;
  vline   : Line;
  vvalid  : boolean;
  mask    : array[Core] of boolean;
begin
  line := cores[k].queue[0];
  b := line.bank;

  -- owner is released at its own next compare
  if banks[b].owner.valid then
    if banks[b].owner.core = k then
      clear_owner(banks[b].owner);
    end;
  end;

  -- tag parity
  if exists w : Way do banks[b].tags[w].bad end then
    for w : Way do
      if banks[b].tags[w].bad then
        clear_tag(banks[b].tags[w]);
      end;
    end;
    for j : Core do
      request_all(j);
    end;
    return;
  end;

  -- hit
  for w : Way do
    if banks[b].tags[w].valid then
      if banks[b].tags[w].line = line then
        if MUTANT != 7 then
          banks[b].tags[w].presence[k] := true;
        end;
        banks[b].lru := 1 - w;
        commit_hit(k, line, banks[b].tags[w].data);
        return;
      end;
    end;
  end;

  -- merge
  for e : Entry do
    if banks[b].entries[e].valid then
      if banks[b].entries[e].line = line then
        banks[b].entries[e].requester[k] := true;
        commit_miss(k, line);
        return;
      end;
    end;
  end;

  -- another core owns the retry slot
  if banks[b].owner.valid then
    return;
  end;

  -- miss entry
  found := false;
  for e : Entry do
    if !found & !banks[b].entries[e].valid then
      found := true;
      free := e;
    end;
  end;
  if !found then
    retry_full(k, b);
    return;
  end;

  -- victim: invalid, then no presence, then LRU, never reserved
  found := false;
  for pass : 0..2 do
    for step : 0..1 do
      victim := (banks[b].lru + step) % 2;
      if !found & (!reserved(b, victim) | MUTANT = 5) then
        if pass = 2
         | (pass = 0 & !banks[b].tags[victim].valid)
         | (pass = 1 & banks[b].tags[victim].valid
                     & !exists j : Core do banks[b].tags[victim].presence[j] end) then
          found := true;
          other := victim;
        end;
      end;
    end;
  end;
  if !found then
    retry_full(k, b);
    return;
  end;
  victim := other;

  -- back-invalidation slots of the victim's holders
  busy := false;
  for j : Core do
    mask[j] := banks[b].tags[victim].presence[j];
    if mask[j] & cores[j].binv[b].valid then
      busy := true;
    end;
  end;
  if busy then
    retry_full(k, b);
    return;
  end;

  -- allocate
  vvalid := banks[b].tags[victim].valid;
  if vvalid then
    vline := banks[b].tags[victim].line;
  end;
  clear_entry(banks[b].entries[free]);
  banks[b].entries[free].valid := true;
  banks[b].entries[free].line := line;
  banks[b].entries[free].way := victim;
  banks[b].entries[free].requester[k] := true;
  banks[b].order[banks[b].order_count] := free;
  banks[b].order_count := banks[b].order_count + 1;
  assert slaves[b].count < ENTRIES "AR beyond the miss entries";
  slaves[b].lines[slaves[b].count] := line;
  slaves[b].count := slaves[b].count + 1;
  clear_tag(banks[b].tags[victim]);
  commit_miss(k, line);
  for j : Core do
    if mask[j] then
      cores[j].binv[b].valid := true;
      cores[j].binv[b].line := vline;
      cores[j].binv[b].need := cores[j].unsent;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset k : Core; b : Bank; i : Index do
startstate "reset"
begin
  watch_core := k;
  watch_line.bank := b;
  watch_line.index := i;
  watch_held := false;
  upsets := 0;
  for b : Bank do
    reset_bank(b);
    reset_slave(b);
  end;
  for k : Core do
    reset_core(k);
    cores[k].open := true;
  end;
  resetting := false;
  phase := IDLE;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

ruleset k : Core; b : Bank; i : Index do
  rule "fetch"
    cores[k].open & !resetting
    & cores[k].queue_count < DEPTH & cores[k].expect_count < DEPTH
  ==>
  begin
    alias c : cores[k] do
      c.queue[c.queue_count].bank := b;
      c.queue[c.queue_count].index := i;
      c.queue_count := c.queue_count + 1;
      c.expect[c.expect_count].bank := b;
      c.expect[c.expect_count].index := i;
      c.expect_count := c.expect_count + 1;
    end;
  end;
endruleset;

ruleset k : Core do
  rule "compare"
    cores[k].queue_count > 0 & !cores[k].blocked & !resetting
  ==>
  begin
    compare(k);
  end;

  -- fill port, last beat of a line
  rule "fill"
    cores[k].beat_count > 0
  ==>
  var
    beat : Beat;
  begin
    alias c : cores[k] do
      beat := c.beats[0];
      for i : Slot do
        if i < DEPTH - 1 & i + 1 < c.beat_count then
          c.beats[i] := c.beats[i + 1];
        end;
      end;
      undefine c.beats[c.beat_count - 1];
      c.beat_count := c.beat_count - 1;

      assert c.expect_count > 0 "fill with no fetch outstanding";
      assert c.expect[0] = beat.data "fill carries another line";
      for i : Slot do
        if i < DEPTH - 1 & i + 1 < c.expect_count then
          c.expect[i] := c.expect[i + 1];
        end;
      end;
      undefine c.expect[c.expect_count - 1];
      c.expect_count := c.expect_count - 1;
      if !beat.failed & k = watch_core & beat.data = watch_line then
        watch_held := true;
      end;

      assert c.unsent > 0 "fill that was never committed";
      c.unsent := c.unsent - 1;
      for b : Bank do
        if c.binv[b].valid & c.binv[b].need > 0 then
          c.binv[b].need := c.binv[b].need - 1;
        end;
      end;
      if c.flag.pending & c.flag.need > 0 then
        c.flag.need := c.flag.need - 1;
      end;
    end;
  end;

  -- port register loads the flag first, then the lowest eligible entry
  rule "binv load"
    !cores[k].port.valid
    & ((cores[k].flag.pending & (cores[k].flag.need = 0 | MUTANT = 1))
       | exists b : Bank do
           cores[k].binv[b].valid & (cores[k].binv[b].need = 0 | MUTANT = 1)
         end)
  ==>
  var
    done : boolean;
  begin
    alias c : cores[k] do
      if c.flag.pending & (c.flag.need = 0 | MUTANT = 1) then
        c.port.valid := true;
        c.port.all := true;
        undefine c.port.line;
        c.flag.pending := false;
        undefine c.flag.need;
      else
        done := false;
        for b : Bank do
          if !done & c.binv[b].valid & (c.binv[b].need = 0 | MUTANT = 1) then
            done := true;
            c.port.valid := true;
            c.port.all := false;
            c.port.line := c.binv[b].line;
            c.binv[b].valid := false;
            undefine c.binv[b].line;
            undefine c.binv[b].need;
          end;
        end;
      end;
    end;
  end;

  rule "binv accept"
    cores[k].port.valid
  ==>
  begin
    alias c : cores[k] do
      if c.port.all then
        if k = watch_core then
          watch_held := false;
  upsets := 0;
        end;
        if c.armed & !c.flag.pending then
          c.armed := false;
          c.open := true;
        end;
      else
        if k = watch_core & c.port.line = watch_line then
          watch_held := false;
  upsets := 0;
        end;
      end;
      c.port.valid := false;
      undefine c.port.all;
      undefine c.port.line;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Banks and AXI
-- ----------------------------------------------------------------------------

ruleset b : Bank do
  -- both R beats into the line buffer, for the oldest open AR of the bank
  ruleset response : boolean do
    rule "R"
      slaves[b].count > 0 & !banks[b].buffer.full & (ERROR_ENABLE | !response)
    ==>
    begin
      alias s : slaves[b]; bank : banks[b] do
        assert bank.order_count > 0 "R burst with no AR open";
        bank.buffer.full := true;
        bank.buffer.entry := bank.order[0];
        bank.buffer.data := s.lines[0];
        bank.buffer.failed := response;
        for e : Entry do
          if e < ENTRIES - 1 & e + 1 < bank.order_count then
            bank.order[e] := bank.order[e + 1];
          end;
          if e < ENTRIES - 1 & e + 1 < s.count then
            s.lines[e] := s.lines[e + 1];
          end;
        end;
        undefine bank.order[bank.order_count - 1];
        bank.order_count := bank.order_count - 1;
        undefine s.lines[s.count - 1];
        s.count := s.count - 1;
      end;
    end;
  endruleset;

  -- refill install closes the merge list
  rule "install"
    banks[b].buffer.full & !resetting
  ==>
  var
    e : Entry;
    w : Way;
  begin
    alias bank : banks[b] do
      e := bank.buffer.entry;
      assert bank.entries[e].valid "install for a free miss entry";
      w := bank.entries[e].way;
      if !bank.buffer.failed then
        clear_tag(bank.tags[w]);
        bank.tags[w].valid := true;
        bank.tags[w].line := bank.entries[e].line;
        bank.tags[w].data := bank.buffer.data;
        for j : Core do
          bank.tags[w].presence[j] := bank.entries[e].requester[j];
        end;
        bank.lru := 1 - w;
      end;
      for j : Core do
        if bank.entries[e].requester[j] then
          assert cores[j].blocked "miss done for a core that is not blocked";
          push_beat(j, bank.buffer.data, bank.buffer.failed);
          cores[j].blocked := false;
        end;
      end;
      clear_entry(bank.entries[e]);
      clear_buffer(bank.buffer);
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Tag upsets, invalidate-all, rst_n
-- ----------------------------------------------------------------------------

ruleset b : Bank; w : Way do
  rule "tag upset"
    UPSET_ENABLE & !resetting & upsets < UPSETS
    & !exists v : Way do banks[b].tags[v].bad end
  ==>
  begin
    upsets := upsets + 1;
    banks[b].tags[w].bad := true;
  end;
endruleset;

rule "invalidate-all start"
  CLEAR_ENABLE & phase = IDLE & !resetting
==>
begin
  phase := DRAIN;
  for k : Core do
    cores[k].open := false;
    cores[k].armed := false;
  end;
end;

rule "invalidate-all clear"
  phase = DRAIN
  & forall k : Core do cores[k].queue_count = 0 end
  & forall b : Bank do
      !banks[b].buffer.full
      & forall e : Entry do !banks[b].entries[e].valid end
    end
==>
begin
  for b : Bank do
    for w : Way do
      clear_tag(banks[b].tags[w]);
    end;
  end;
  for k : Core do
    request_all(k);
    cores[k].armed := true;
  end;
  phase := IDLE;
end;

rule "rst_n"
  RESET_ENABLE
==>
begin
  for b : Bank do
    reset_bank(b);
    if MUTANT != 2 then
      reset_slave(b);
    end;
  end;
  for k : Core do
    reset_core(k);
  end;
  phase := IDLE;
  resetting := true;
end;

rule "reset clear"
  resetting
==>
begin
  for b : Bank do
    for w : Way do
      clear_tag(banks[b].tags[w]);
    end;
  end;
  for k : Core do
    cores[k].flag.pending := true;
    cores[k].flag.need := 0;
    cores[k].armed := true;
  end;
  resetting := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "inclusion"
  (watch_held
   | exists s : Slot do
       s < cores[watch_core].beat_count & !cores[watch_core].beats[s].failed
       & cores[watch_core].beats[s].data = watch_line
     end)
  -> resetting
     | exists w : Way do
         banks[watch_line.bank].tags[w].valid
         & banks[watch_line.bank].tags[w].line = watch_line
         & banks[watch_line.bank].tags[w].presence[watch_core]
       end
     | cores[watch_core].flag.pending
     | (cores[watch_core].port.valid & cores[watch_core].port.all)
     | (cores[watch_core].port.valid & !cores[watch_core].port.all
        & cores[watch_core].port.line = watch_line)
     | (cores[watch_core].binv[watch_line.bank].valid
        & cores[watch_core].binv[watch_line.bank].line = watch_line);

invariant "installed data matches its tag"
  forall b : Bank do
    forall w : Way do
      banks[b].tags[w].valid -> banks[b].tags[w].data = banks[b].tags[w].line
    end
  end;

invariant "a line is held by one way or one miss entry"
  forall b : Bank do
    (banks[b].tags[0].valid & banks[b].tags[1].valid
     -> banks[b].tags[0].line != banks[b].tags[1].line)
    & forall e : Entry do
        banks[b].entries[e].valid
        -> forall w : Way do
             !(banks[b].tags[w].valid & banks[b].tags[w].line = banks[b].entries[e].line)
           end
           & forall f : Entry do
               (f != e & banks[b].entries[f].valid)
               -> banks[b].entries[f].line != banks[b].entries[e].line
                  & banks[b].entries[f].way != banks[b].entries[e].way
             end
      end
  end;

invariant "fill numbers"
  forall k : Core do
    cores[k].unsent >= cores[k].beat_count
    & cores[k].expect_count = cores[k].unsent + cores[k].queue_count
  end;

cover "full binv entry meets a retried miss"
  LINES < 3
  | exists b : Bank do
      banks[b].owner.valid & exists j : Core do cores[j].binv[b].valid end
    end;

cover "two cores miss on one line while a binv entry is full"
  LINES < 3
  | exists b : Bank do
      (exists j : Core do cores[j].binv[b].valid end)
      & exists e : Entry do
          forall j : Core do banks[b].entries[e].requester[j] end
        end
    end;

cover "invalidate-all requested while binv_all is on the port"
  !(UPSET_ENABLE | CLEAR_ENABLE)
  | exists k : Core do
      cores[k].port.valid & cores[k].port.all & cores[k].flag.pending
    end;

cover "failed refill forwarded"
  !ERROR_ENABLE
  | exists k : Core do
      exists s : Slot do s < cores[k].beat_count & cores[k].beats[s].failed end
    end;

liveness "quiescent"
  !PROGRESS
  | (!resetting & phase = IDLE
     & forall k : Core do
         cores[k].open & cores[k].expect_count = 0 & cores[k].queue_count = 0
         & cores[k].beat_count = 0
         & !cores[k].port.valid & !cores[k].flag.pending
         & forall b : Bank do !cores[k].binv[b].valid end
       end
     & forall b : Bank do
         !banks[b].buffer.full & banks[b].order_count = 0
         & forall e : Entry do !banks[b].entries[e].valid end
       end);
