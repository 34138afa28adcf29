-- ============================================================================
-- pipeline.m   Cycle model of the bank tag and data pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

const
  CORES       : 2;
  BANKS       : 1;
  LINES       : 3;
  ENTRIES     : 2;
  DEPTH       : 2;
  FETCHERS    : 2;

  -- the queue advances its issue pointer only on a grant of its own epoch
  GRANT_EPOCH : true;
  PROGRESS    : true;

  -- a nonzero value seeds one known fault, to show that the properties fail
  MUTANT      : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Core   : 0..CORES-1;
  Bank   : 0..BANKS-1;
  Line   : 0..BANKS*LINES-1;
  Choice : 0..BANKS*LINES;
  Way    : 0..1;
  Entry  : 0..ENTRIES-1;
  Epoch  : 0..3;
  Slot   : 0..DEPTH-1;
  Half   : 0..1;
  Count  : 0..DEPTH;
  Kind   : enum { HIT, MISS, RETRY, DROP };

  Mask   : array[Core] of boolean;

  Tag : record
    valid    : boolean;
    line     : Line;
    presence : Mask;
  end;
  TagRow : array[Way] of Tag;

  Queue : record
    lines   : array[Slot] of Line;
    count   : Count;
    issue   : Count;
    epoch   : Epoch;
    blocked : boolean;
  end;

  Route : record
    valid : boolean;
    line  : Line;
    epoch : Epoch;
  end;

  Grant : record
    valid  : boolean;
    refill : boolean;
    core   : Core;
    line   : Line;
    epoch  : Epoch;
  end;

  Result : record
    valid : boolean;
    core  : Core;
    kind  : Kind;
  end;

  MissEntry : record
    valid     : boolean;
    line      : Line;
    way       : Way;
    requester : Mask;
  end;

  -- line buffer halves hold the line whose beat they carry
  LineBuffer : record
    count : 0..2;
    half  : array[Half] of Line;
  end;

  BeatReg : record
    valid  : boolean;
    target : Mask;
    line   : Line;
    beat   : Half;
  end;

  -- second SRAM slot of a compare
  Second : record
    valid   : boolean;
    install : boolean;
    way     : Way;
    target  : Mask;
    line    : Line;
  end;

  Owner : record
    valid : boolean;
    core  : Core;
  end;

  BankState : record
    route       : array[Core] of Route;
    rr          : Core;
    grant       : Grant;
    rdata       : TagRow;
    tags        : TagRow;
    lru         : Way;
    data        : array[Way] of array[Half] of Line;
    entries     : array[Entry] of MissEntry;
    order       : array[Entry] of Entry;
    order_count : 0..ENTRIES;
    buffer      : LineBuffer;
    owner       : Owner;
    result      : Result;
    done        : Mask;
    second      : Second;
    sram_out    : BeatReg;
    output      : BeatReg;
    busy        : Mask;
  end;

  CoreState : record
    queue        : Queue;
    fill         : BeatReg;
    expect       : array[Slot] of Line;
    expect_count : Count;
    middle       : boolean;
    owed         : array[Line] of boolean;
  end;

  State : record
    banks : array[Bank] of BankState;
    cores : array[Core] of CoreState;
  end;

var
  s : State;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(line : Line) : Bank;
begin
  return line % BANKS;
end;

procedure clear_tag(var tag : Tag);
begin
  tag.valid := false;
  undefine tag.line;
  for j : Core do
    tag.presence[j] := false;
  end;
end;

procedure clear_beat(var beat : BeatReg);
begin
  beat.valid := false;
  undefine beat.target;
  undefine beat.line;
  undefine beat.beat;
end;

procedure clear_second(var second : Second);
begin
  second.valid := false;
  undefine second.install;
  undefine second.way;
  undefine second.target;
  undefine second.line;
end;

procedure clear_grant(var grant : Grant);
begin
  grant.valid := false;
  undefine grant.refill;
  undefine grant.core;
  undefine grant.line;
  undefine grant.epoch;
end;

procedure clear_route(var route : Route);
begin
  route.valid := false;
  undefine route.line;
  undefine route.epoch;
end;

procedure clear_result(var result : Result);
begin
  result.valid := false;
  undefine result.core;
  undefine result.kind;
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

procedure set_result(var result : Result; k : Core; kind : Kind);
begin
  result.valid := true;
  result.core := k;
  result.kind := kind;
end;

procedure load_beat(var beat : BeatReg; target : Mask; line : Line; half : Half);
begin
  beat.valid := true;
  beat.target := target;
  beat.line := line;
  beat.beat := half;
end;

function reserved(o : BankState; w : Way) : boolean;
begin
  return exists e : Entry do o.entries[e].valid & o.entries[e].way = w end;
end;

function same_row(a : TagRow; b : TagRow) : boolean;
begin
  return forall w : Way do
    a[w].valid = b[w].valid
    & (a[w].valid -> a[w].line = b[w].line)
    & forall j : Core do a[w].presence[j] = b[w].presence[j] end
  end;
end;

-- ----------------------------------------------------------------------------
-- Compare stage of one bank
-- ----------------------------------------------------------------------------

procedure compare(b : Bank; o : State);
var
  request : Grant;
  k       : Core;
  e       : Entry;
  w       : Way;
  victim  : Way;
  found   : boolean;
  free    : Entry;
  busy    : boolean;
  single  : Mask;
begin
  request := o.banks[b].grant;
  alias ob : o.banks[b]; nb : s.banks[b] do

    -- refill install
    if request.refill then
      assert ob.buffer.count = 2 "install without a full line buffer";
      assert ob.order_count > 0 "install with no open miss";
      e := ob.order[0];
      w := ob.entries[e].way;
      assert ob.buffer.half[0] = ob.entries[e].line "line buffer beat 0 of another line";
      clear_tag(nb.tags[w]);
      nb.tags[w].valid := true;
      nb.tags[w].line := ob.entries[e].line;
      nb.tags[w].presence := ob.entries[e].requester;
      nb.lru := 1 - w;
      nb.data[w][0] := ob.buffer.half[0];
      load_beat(nb.sram_out, ob.entries[e].requester, ob.buffer.half[0], 0);
      nb.second.valid := true;
      nb.second.install := true;
      nb.second.way := w;
      nb.second.target := ob.entries[e].requester;
      nb.second.line := ob.entries[e].line;
      for j : Core do
        if ob.entries[e].requester[j] then
          s.cores[j].owed[ob.entries[e].line] := true;
        end;
      end;
      nb.done := ob.entries[e].requester;
      clear_entry(nb.entries[e]);
      for f : Entry do
        if f < ENTRIES - 1 & f + 1 < ob.order_count then
          nb.order[f] := ob.order[f + 1];
        end;
      end;
      undefine nb.order[ob.order_count - 1];
      nb.order_count := ob.order_count - 1;
      nb.buffer.count := 0;
      return;
    end;

    k := request.core;
    for j : Core do
      single[j] := j = k;
    end;

    -- owner is released at its own next compare
    if ob.owner.valid then
      if ob.owner.core = k then
        nb.owner.valid := false;
        undefine nb.owner.core;
      end;
    end;

    -- stale epoch
    if request.epoch != o.cores[k].queue.epoch then
      set_result(nb.result, k, DROP);
      return;
    end;
    assert o.cores[k].queue.count > 0 "live request with an empty queue";
    assert o.cores[k].queue.lines[0] = request.line "live request is not the queue head";

    -- the tag row read at grant must still be current
    assert same_row(ob.rdata, ob.tags) "compare uses a stale tag row";

    -- hit
    for v : Way do
      if ob.rdata[v].valid then
        if ob.rdata[v].line = request.line then
          nb.tags[v].presence[k] := true;
          nb.lru := 1 - v;
          load_beat(nb.sram_out, single, ob.data[v][0], 0);
          nb.second.valid := true;
          nb.second.install := false;
          nb.second.way := v;
          nb.second.target := single;
          nb.second.line := request.line;
          s.cores[k].owed[request.line] := true;
          set_result(nb.result, k, HIT);
          return;
        end;
      end;
    end;

    -- merge
    for f : Entry do
      if ob.entries[f].valid then
        if ob.entries[f].line = request.line then
          nb.entries[f].requester[k] := true;
          set_result(nb.result, k, MISS);
          return;
        end;
      end;
    end;

    -- another core owns the retry slot
    if ob.owner.valid then
      if ob.owner.core != k then
        set_result(nb.result, k, RETRY);
        return;
      end;
    end;

    -- miss entry
    found := false;
    for f : Entry do
      if !found & !ob.entries[f].valid then
        found := true;
        free := f;
      end;
    end;
    if !found then
      if !nb.owner.valid then
        nb.owner.valid := true;
        nb.owner.core := k;
      end;
      set_result(nb.result, k, RETRY);
      return;
    end;

    -- victim: invalid, then no presence, then LRU, never reserved
    found := false;
    for pass : 0..2 do
      for step : 0..1 do
        victim := (ob.lru + step) % 2;
        if !found & !reserved(ob, victim) then
          if pass = 2
           | (pass = 0 & !ob.rdata[victim].valid)
           | (pass = 1 & ob.rdata[victim].valid
                       & !exists j : Core do ob.rdata[victim].presence[j] end) then
            found := true;
            w := victim;
          end;
        end;
      end;
    end;
    if !found then
      if !nb.owner.valid then
        nb.owner.valid := true;
        nb.owner.core := k;
      end;
      set_result(nb.result, k, RETRY);
      return;
    end;

    -- back-invalidation slots of the victim's holders
    busy := exists j : Core do ob.rdata[w].presence[j] & ob.busy[j] end;
    if busy then
      if !nb.owner.valid then
        nb.owner.valid := true;
        nb.owner.core := k;
      end;
      set_result(nb.result, k, RETRY);
      return;
    end;

    -- allocate
    if ob.rdata[w].valid then
      for j : Core do
        if o.cores[j].owed[ob.rdata[w].line] then
          assert ob.rdata[w].presence[j] "victim choice missed a holder";
        end;
        if ob.rdata[w].presence[j] then
          nb.busy[j] := true;
          s.cores[j].owed[ob.rdata[w].line] := false;
        end;
      end;
    end;
    clear_tag(nb.tags[w]);
    clear_entry(nb.entries[free]);
    nb.entries[free].valid := true;
    nb.entries[free].line := request.line;
    nb.entries[free].way := w;
    nb.entries[free].requester[k] := true;
    nb.order[ob.order_count] := free;
    nb.order_count := ob.order_count + 1;
    set_result(nb.result, k, MISS);
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure edge(fetch : array[Core] of Choice; beat_in : array[Bank] of boolean;
               release : boolean);
var
  o      : State;
  k      : Core;
  count  : 0..BANKS;
  live   : Epoch;
  line   : Line;
  picked : boolean;
begin
  o := s;

  for b : Bank do
    alias ob : o.banks[b]; nb : s.banks[b] do

      -- results and beats hold for one cycle
      clear_result(nb.result);
      for j : Core do
        nb.done[j] := false;
      end;

      -- second SRAM slot of the previous compare
      assert !(ob.grant.valid & ob.second.valid) "data SRAM slot taken twice";
      clear_beat(nb.sram_out);
      if ob.second.valid then
        if ob.second.install then
          nb.data[ob.second.way][1] := ob.buffer.half[1];
          assert ob.buffer.half[1] = ob.second.line "line buffer beat 1 of another line";
          load_beat(nb.sram_out, ob.second.target, ob.buffer.half[1], 1);
        else
          load_beat(nb.sram_out, ob.second.target, ob.data[ob.second.way][1], 1);
        end;
        clear_second(nb.second);
      end;

      -- compare
      if ob.grant.valid then
        compare(b, o);
      end;

      -- bank output register
      nb.output := ob.sram_out;

      -- arbiter: refill first, one line per two cycles
      clear_grant(nb.grant);
      if !ob.grant.valid | MUTANT = 1 then
        if ob.buffer.count = 2 then
          nb.grant.valid := true;
          nb.grant.refill := true;
        else
          picked := false;
          for step : 0..CORES-1 do
            k := (ob.rr + step) % CORES;
            if !picked & ob.route[k].valid then
              picked := true;
              nb.grant.valid := true;
              nb.grant.refill := false;
              nb.grant.core := k;
              nb.grant.line := ob.route[k].line;
              nb.grant.epoch := ob.route[k].epoch;
              nb.rr := (k + 1) % CORES;
            end;
          end;
        end;
        if nb.grant.valid then
          nb.rdata := ob.tags;
        end;
      end;

      -- route registers
      for j : Core do
        clear_route(nb.route[j]);
        if !(ob.grant.valid & !ob.grant.refill & ob.grant.core = j) then
          alias q : o.cores[j].queue do
            if !q.blocked & q.issue < q.count then
              if bank_of(q.lines[q.issue]) = b then
                nb.route[j].valid := true;
                nb.route[j].line := q.lines[q.issue];
                nb.route[j].epoch := q.epoch;
              end;
            end;
          end;
        end;
      end;

      -- R beats of the oldest open miss
      if beat_in[b] & ob.buffer.count < 2 & ob.order_count > 0 then
        nb.buffer.half[ob.buffer.count] := ob.entries[ob.order[0]].line;
        nb.buffer.count := ob.buffer.count + 1;
      end;

      -- back-invalidation queues drain
      if release then
        for j : Core do
          nb.busy[j] := false;
        end;
      end;
    end;
  end;

  for c : Core do
    alias oc : o.cores[c]; nc : s.cores[c] do

      -- queue reaction to last cycle's results and grants
      live := oc.queue.epoch;
      for b : Bank do
        if o.banks[b].result.valid then
          if o.banks[b].result.core = c then
            assert o.banks[b].result.kind = DROP | o.banks[b].result.kind = RETRY
                   | oc.queue.count > 0 "commit result for an empty queue";
            switch o.banks[b].result.kind
            case HIT:
              for i : Slot do
                if i < DEPTH - 1 & i + 1 < oc.queue.count then
                  nc.queue.lines[i] := oc.queue.lines[i + 1];
                end;
              end;
              undefine nc.queue.lines[oc.queue.count - 1];
              nc.queue.count := oc.queue.count - 1;
              nc.queue.issue := oc.queue.issue - 1;
            case MISS:
              for i : Slot do
                if i < DEPTH - 1 & i + 1 < oc.queue.count then
                  nc.queue.lines[i] := oc.queue.lines[i + 1];
                end;
              end;
              undefine nc.queue.lines[oc.queue.count - 1];
              nc.queue.count := oc.queue.count - 1;
              nc.queue.issue := 0;
              live := (oc.queue.epoch + 1) % 4;
              nc.queue.blocked := true;
            case RETRY:
              nc.queue.issue := 0;
              live := (oc.queue.epoch + 1) % 4;
            case DROP:
            end;
          end;
        end;
        if o.banks[b].done[c] then
          assert oc.queue.blocked "miss done for a core that is not blocked";
          nc.queue.blocked := false;
        end;
      end;
      nc.queue.epoch := live;
      for b : Bank do
        if o.banks[b].grant.valid & !o.banks[b].grant.refill then
          if o.banks[b].grant.core = c then
            if !GRANT_EPOCH | o.banks[b].grant.epoch = live then
              assert nc.queue.issue < nc.queue.count "grant beyond the queue";
              nc.queue.issue := nc.queue.issue + 1;
            end;
          end;
        end;
      end;

      -- crossbar select into the fill port register
      count := 0;
      clear_beat(nc.fill);
      for b : Bank do
        if o.banks[b].output.valid then
          if o.banks[b].output.target[c] then
            count := count + 1;
            nc.fill := o.banks[b].output;
          end;
        end;
      end;
      assert count <= 1 "two banks drive one core";

      -- core receives the fill port
      if oc.fill.valid then
        if oc.middle then
          assert oc.fill.beat = 1 "beat 0 where beat 1 was due";
          assert oc.fill.line = oc.expect[0] "beat 1 of another line";
          for i : Slot do
            if i < DEPTH - 1 & i + 1 < oc.expect_count then
              nc.expect[i] := oc.expect[i + 1];
            end;
          end;
          undefine nc.expect[oc.expect_count - 1];
          nc.expect_count := nc.expect_count - 1;
          nc.middle := false;
        else
          assert oc.fill.beat = 0 "line starts with beat 1";
          assert oc.expect_count > 0 "fill with no fetch outstanding";
          assert oc.fill.line = oc.expect[0] "fill carries another line";
          nc.middle := true;
        end;
      else
        assert !oc.middle "gap between the beats of a line";
      end;

      -- fetch port
      if fetch[c] != BANKS * LINES
         & oc.queue.count < DEPTH & oc.expect_count < DEPTH then
        nc.queue.lines[nc.queue.count] := fetch[c];
        nc.queue.count := nc.queue.count + 1;
        nc.expect[nc.expect_count] := fetch[c];
        nc.expect_count := nc.expect_count + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for b : Bank do
    alias nb : s.banks[b] do
      for j : Core do
        clear_route(nb.route[j]);
        nb.done[j] := false;
        nb.busy[j] := false;
      end;
      nb.rr := 0;
      clear_grant(nb.grant);
      for w : Way do
        clear_tag(nb.tags[w]);
        clear_tag(nb.rdata[w]);
      end;
      nb.lru := 0;
      undefine nb.data;
      for e : Entry do
        clear_entry(nb.entries[e]);
      end;
      undefine nb.order;
      nb.order_count := 0;
      nb.buffer.count := 0;
      undefine nb.buffer.half;
      nb.owner.valid := false;
      undefine nb.owner.core;
      clear_result(nb.result);
      clear_second(nb.second);
      clear_beat(nb.sram_out);
      clear_beat(nb.output);
    end;
  end;
  for c : Core do
    alias nc : s.cores[c] do
      undefine nc.queue.lines;
      nc.queue.count := 0;
      nc.queue.issue := 0;
      nc.queue.epoch := 0;
      nc.queue.blocked := false;
      clear_beat(nc.fill);
      undefine nc.expect;
      nc.expect_count := 0;
      nc.middle := false;
      for x : Line do
        nc.owed[x] := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset f0 : Choice; f1 : Choice; r0 : boolean; r1 : boolean; release : boolean do
  rule "edge"
    (BANKS = 2 | !r1)
    & (FETCHERS = 2 | f1 = BANKS * LINES)
    & ((s.cores[0].expect_count < DEPTH & s.cores[0].queue.count < DEPTH)
       | f0 = BANKS * LINES)
    & ((s.cores[1].expect_count < DEPTH & s.cores[1].queue.count < DEPTH)
       | f1 = BANKS * LINES)
    & (release -> exists j : Core do
                    exists b : Bank do s.banks[b].busy[j] end end)
  ==>
  var
    fetch   : array[Core] of Choice;
    beat_in : array[Bank] of boolean;
  begin
    fetch[0] := f0;
    fetch[1] := f1;
    beat_in[0] := r0;
    if BANKS = 2 then
      beat_in[BANKS - 1] := r1;
    end;
    edge(fetch, beat_in, release);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a line is held by one way or one miss entry"
  forall b : Bank do
    (s.banks[b].tags[0].valid & s.banks[b].tags[1].valid
     -> s.banks[b].tags[0].line != s.banks[b].tags[1].line)
    & forall e : Entry do
        s.banks[b].entries[e].valid
        -> forall w : Way do
             !(s.banks[b].tags[w].valid & s.banks[b].tags[w].line = s.banks[b].entries[e].line)
           end
           & forall f : Entry do
               (f != e & s.banks[b].entries[f].valid)
               -> s.banks[b].entries[f].line != s.banks[b].entries[e].line
                  & s.banks[b].entries[f].way != s.banks[b].entries[e].way
             end
      end
  end;

invariant "installed data matches its tag"
  forall b : Bank do
    forall w : Way do
      (s.banks[b].tags[w].valid & !(s.banks[b].second.valid & s.banks[b].second.install
                                    & s.banks[b].second.way = w))
      -> s.banks[b].data[w][0] = s.banks[b].tags[w].line
         & s.banks[b].data[w][1] = s.banks[b].tags[w].line
    end
  end;

invariant "owed lines are present"
  forall c : Core do
    forall x : Line do
      s.cores[c].owed[x]
      -> exists w : Way do
           s.banks[bank_of(x)].tags[w].valid & s.banks[bank_of(x)].tags[w].line = x
           & s.banks[bank_of(x)].tags[w].presence[c]
         end
    end
  end;

cover "request waits in its route register while its line installs"
  FETCHERS = 1
  | exists b : Bank do
      s.banks[b].second.valid & s.banks[b].second.install
      & exists j : Core do
          s.banks[b].route[j].valid & s.banks[b].route[j].line = s.banks[b].second.line
        end
    end;

cover "stale request dropped"
  DEPTH = 1
  | exists b : Bank do
      s.banks[b].result.valid & s.banks[b].result.kind = DROP
    end;

cover "both banks return beats in one cycle"
  BANKS = 1
  | forall b : Bank do s.banks[b].output.valid end;

liveness "quiescent"
  !PROGRESS
  | (forall c : Core do
       s.cores[c].queue.count = 0 & s.cores[c].expect_count = 0
     end
     & forall b : Bank do
         s.banks[b].order_count = 0 & !s.banks[b].grant.valid
       end);
