-- Hazard lookup pipeline model

const
  -- variant switches, rewritten by run.sh
  BYPASS_ALLOC: 1;        -- decision applies the allocation made in cycle 1
  BYPASS_RELEASE: 1;      -- decision applies the releases made in cycle 1
  BYPASS_OWNED: 1;        -- decision applies the ownership taken in cycle 1
  SAME_CYCLE_RELEASE: 1;  -- decision applies the releases made in cycle 2
  WAKE_AFTER_CLEAR: 0;    -- a release wakes one edge after the valid bit clears
  WAITER_ORDER: 1;        -- rule 11

  -- sizes: one set of two ways, three lines, so that the set can fill
  WAYS: 2;
  LINES: 3;
  SLOTS: 3;
  IDS: 1;
  REQUESTS: 4;
  SNOOPS: 1;

  -- home message codes: none, grant of a way, release of a way, snoop of a line
  M_NONE: 0;
  M_GRANT: 1;
  M_RELEASE: M_GRANT + WAYS;
  M_SNOOP: M_RELEASE + WAYS;
  CODES: M_SNOOP + LINES;

type
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Slot: 0..SLOTS-1;
  Id: 0..IDS-1;
  Code: 0..CODES-1;

  SlotState: enum { S_FREE, S_P1, S_P2, S_WAIT, S_WOKEN };
  SnoopState: enum { N_IDLE, N_QUEUED, N_P1, N_P2, N_WAIT };
  Who: enum { W_NONE, W_REQUEST, W_SNOOP };
  Op: enum { H_NONE, H_GRANT, H_RELEASE };

  EntryRec: record
    valid: boolean;
    tag: Line;
    write: boolean;
    owned: boolean;
  end;

  SampleRec: record
    valid: boolean;
    tag: Line;
    owned: boolean;
  end;

  View: array[Way] of SampleRec;

  SlotRec: record
    state: SlotState;
    line: Line;
    id: Id;
    write: boolean;
    older: array[Slot] of boolean;
  end;

  Msg: record
    op: Op;
    way: Way;
  end;

var
  -- tables of the single set
  entry: array[Way] of EntryRec;
  waiters: record
    count: 0..SLOTS;
    slot: array[0..SLOTS-1] of Slot;
  end;
  slot: array[Slot] of SlotRec;

  -- pipeline registers: cycle 1, and cycle 2 with the sample taken in cycle 1
  p1: record
    who: Who;
    slot: Slot;
  end;
  p2: record
    who: Who;
    slot: Slot;
    sample: View;
  end;

  -- changes made at the last edge, for the bypass of the next decision
  last: record
    alloc: boolean;
    way: Way;
    tag: Line;
    released: array[Way] of boolean;
    granted: array[Way] of boolean;
  end;

  -- home messages dispatched at the last edge, applied at this one
  disp: array[0..1] of Msg;

  -- releases whose wake is still to come
  wake: array[Way] of boolean;

  snoop: record
    state: SnoopState;
    line: Line;
    way: Way;
    blocked: boolean;
    blocker: Way;
  end;

  budget: 0..REQUESTS;
  snoop_budget: 0..SNOOPS;

-- message helpers

function Pending(op: Op; w: Way): boolean;
begin
  return exists i: 0..1 do disp[i].op = op & disp[i].way = w end;
end;

function OwnedAfter(w: Way): boolean;
begin
  return entry[w].valid & (entry[w].owned | Pending(H_GRANT, w));
end;

function ValidAfter(w: Way): boolean;
begin
  return entry[w].valid & !Pending(H_RELEASE, w);
end;

function SnoopOpen(l: Line): boolean;
begin
  return snoop.state != N_IDLE & snoop.line = l;
end;

-- a message is legal once the messages before it have taken effect:
-- a grant for a write that has none, never for a line being snooped, and a
-- release of a read, or of a write after its grant
function Legal(c: Code; earlier: Code): boolean;
var w: Way;
begin
  if c = M_NONE then
    return true;
  elsif c < M_RELEASE then
    w := c - M_GRANT;
    return ValidAfter(w) & entry[w].write & !OwnedAfter(w) &
           !SnoopOpen(entry[w].tag) & earlier != c;
  elsif c < M_SNOOP then
    w := c - M_RELEASE;
    return ValidAfter(w) & (!entry[w].write | OwnedAfter(w)) & earlier != c;
  else
    return snoop.state = N_IDLE & snoop_budget > 0 & earlier < M_SNOOP;
  end;
end;

-- table updates

procedure Wake();
begin
  if WAITER_ORDER = 1 then
    if waiters.count > 0 then
      if slot[waiters.slot[0]].state = S_WAIT then
        slot[waiters.slot[0]].state := S_WOKEN;
      end;
    end;
  else
    for i := 0 to SLOTS-1 do
      if i < waiters.count then
        if slot[waiters.slot[i]].state = S_WAIT then
          slot[waiters.slot[i]].state := S_WOKEN;
        end;
      end;
    end;
  end;
end;

procedure AnswerSnoop();
begin
  assert !snoop.blocked "snoop answered while its line is owned";
  undefine snoop;
  snoop.state := N_IDLE;
end;

procedure WakeFor(w: Way);
begin
  Wake();
  if snoop.state = N_WAIT then
    if snoop.way = w then
      AnswerSnoop();
    end;
  end;
end;

procedure Release(w: Way);
begin
  undefine entry[w];
  entry[w].valid := false;
  if snoop.state != N_IDLE then
    if snoop.blocked & snoop.blocker = w then
      snoop.blocked := false;
      undefine snoop.blocker;
    end;
  end;
  if WAKE_AFTER_CLEAR = 1 then
    wake[w] := true;
  else
    WakeFor(w);
  end;
end;

procedure RemoveWaiter(s: Slot);
var found: boolean;
begin
  found := false;
  for i := 0 to SLOTS-1 do
    if i < waiters.count then
      if waiters.slot[i] = s then
        found := true;
      end;
      if found & i + 1 < waiters.count then
        waiters.slot[i] := waiters.slot[i+1];
      end;
    end;
  end;
  assert found "issued request was not a waiter";
  waiters.count := waiters.count - 1;
  undefine waiters.slot[waiters.count];
end;

function IsWaiter(s: Slot): boolean;
begin
  return exists i: 0..SLOTS-1 do i < waiters.count & waiters.slot[i] = s end;
end;

procedure FreeSlot(s: Slot);
begin
  undefine slot[s];
  slot[s].state := S_FREE;
  for t: Slot do
    if slot[t].state != S_FREE then
      slot[t].older[s] := false;
    end;
  end;
end;

function FirstWoken(): Slot;
begin
  for i := 0 to SLOTS-1 do
    if i < waiters.count then
      if slot[waiters.slot[i]].state = S_WOKEN then
        return waiters.slot[i];
      end;
    end;
  end;
  error "no woken waiter";
end;

function HasWoken(): boolean;
begin
  return exists i: 0..SLOTS-1 do
    i < waiters.count & slot[waiters.slot[i]].state = S_WOKEN
  end;
end;

startstate
  undefine entry;
  for w: Way do
    entry[w].valid := false;
  end;
  undefine waiters;
  waiters.count := 0;
  undefine slot;
  for s: Slot do
    slot[s].state := S_FREE;
  end;
  undefine p1;
  p1.who := W_NONE;
  undefine p2;
  p2.who := W_NONE;
  undefine last;
  last.alloc := false;
  for w: Way do
    last.released[w] := false;
    last.granted[w] := false;
  end;
  undefine disp;
  for i := 0 to 1 do
    disp[i].op := H_NONE;
  end;
  for w: Way do
    wake[w] := false;
  end;
  undefine snoop;
  snoop.state := N_IDLE;
  budget := REQUESTS;
  snoop_budget := SNOOPS;
end;

-- one core clock edge: take is what the arbiter puts into cycle 1
-- (0 nothing, 1 a new AXI request, 2 the woken waiter, 3 the snoop), and
-- m0 and m1 are the home messages of one header flit, in slot order

function FlitLegal(m0: Code; m1: Code): boolean;
begin
  return (m1 = M_NONE | (m0 != M_NONE & m1 > m0)) &
         Legal(m0, M_NONE) & Legal(m1, m0);
end;

function SnoopReady(m0: Code; m1: Code): boolean;
begin
  return snoop.state = N_QUEUED | m0 >= M_SNOOP | m1 >= M_SNOOP;
end;

procedure Clock(take: 0..3; line: Line; write: boolean; m0: Code; m1: Code);
  var before: array[Way] of EntryRec;
  var released: array[Way] of boolean;
  var granted: array[Way] of boolean;
  var alloc: boolean;
  var alloc_way: Way;
  var view: View;
  var hit: boolean;
  var hit_way: Way;
  var free: boolean;
  var free_way: Way;
  var s: Slot;
  var m: Code;
  begin
    -- keep the tables as they are in this cycle, for the cycle 1 sample
    before := entry;

    -- wake for the releases of the last edge
    for w: Way do
      if wake[w] then
        wake[w] := false;
        WakeFor(w);
      end;
    end;

    -- apply the messages dispatched at the last edge
    for w: Way do
      released[w] := false;
      granted[w] := false;
    end;
    for i := 0 to 1 do
      if disp[i].op = H_GRANT then
        entry[disp[i].way].owned := true;
        granted[disp[i].way] := true;
      elsif disp[i].op = H_RELEASE then
        Release(disp[i].way);
        released[disp[i].way] := true;
      end;
    end;

    -- cycle 2: bypass the sample, then decide
    alloc := false;
    if p2.who != W_NONE then
      view := p2.sample;
      for w: Way do
        if (BYPASS_RELEASE = 1 & last.released[w]) |
           (SAME_CYCLE_RELEASE = 1 & released[w]) then
          undefine view[w];
          view[w].valid := false;
        end;
      end;
      if BYPASS_ALLOC = 1 & last.alloc then
        view[last.way].valid := true;
        view[last.way].tag := last.tag;
        view[last.way].owned := false;
      end;
      for w: Way do
        if BYPASS_OWNED = 1 & last.granted[w] & view[w].valid then
          view[w].owned := true;
        end;
      end;

      -- four-way compare
      hit := false;
      free := false;
      for w: Way do
        if view[w].valid then
          if p2.who = W_REQUEST then
            if view[w].tag = slot[p2.slot].line then
              hit := true;
              hit_way := w;
            end;
          elsif view[w].tag = snoop.line then
            hit := true;
            hit_way := w;
          end;
        elsif !free then
          free := true;
          free_way := w;
        end;
      end;

      if p2.who = W_REQUEST then
        s := p2.slot;
        if hit | !free |
           (WAITER_ORDER = 1 & !IsWaiter(s) & waiters.count > 0) then
          -- wait, keeping the place in the set's order
          if !IsWaiter(s) then
            waiters.slot[waiters.count] := s;
            waiters.count := waiters.count + 1;
          end;
          slot[s].state := S_WAIT;
        else
          -- issue
          assert !exists v: Way do
            entry[v].valid & entry[v].tag = slot[s].line
          end "second entry for a held line";
          assert !entry[free_way].valid "allocation over a valid entry";
          if slot[s].write then
            for t: Slot do
              if slot[s].older[t] & slot[t].write & slot[t].line = slot[s].line &
                 slot[t].id = slot[s].id then
                error "write overtook an older write of its ID to its line";
              end;
            end;
          end;
          entry[free_way].valid := true;
          entry[free_way].tag := slot[s].line;
          entry[free_way].write := slot[s].write;
          entry[free_way].owned := false;
          alloc := true;
          alloc_way := free_way;
          if IsWaiter(s) then
            RemoveWaiter(s);
          end;
          FreeSlot(s);
        end;
      else
        if hit & view[hit_way].owned then
          snoop.state := N_WAIT;
          snoop.way := hit_way;
        else
          AnswerSnoop();
        end;
      end;
    end;

    -- record this edge's changes for the next decision
    last.alloc := alloc;
    if alloc then
      last.way := alloc_way;
      last.tag := entry[alloc_way].tag;
    else
      undefine last.way;
      undefine last.tag;
    end;
    last.released := released;
    last.granted := granted;

    -- cycle 1 to cycle 2: valid bits, owned bits and tags as in this cycle
    undefine p2;
    p2.who := p1.who;
    if p1.who != W_NONE then
      for w: Way do
        p2.sample[w].valid := before[w].valid;
        if before[w].valid then
          p2.sample[w].tag := before[w].tag;
          p2.sample[w].owned := before[w].owned;
        end;
      end;
      if p1.who = W_REQUEST then
        p2.slot := p1.slot;
        slot[p1.slot].state := S_P2;
      else
        snoop.state := N_P2;
      end;
    end;

    -- dispatch this flit: grants and releases take effect at the next edge
    undefine disp;
    for i := 0 to 1 do
      disp[i].op := H_NONE;
    end;
    for i := 0 to 1 do
      if i = 0 then
        m := m0;
      else
        m := m1;
      end;
      if m = M_NONE then
      elsif m < M_RELEASE then
        disp[i].op := H_GRANT;
        disp[i].way := m - M_GRANT;
      elsif m < M_SNOOP then
        disp[i].op := H_RELEASE;
        disp[i].way := m - M_RELEASE;
      else
        -- judge the snoop by every earlier message, this flit's included
        snoop_budget := snoop_budget - 1;
        snoop.state := N_QUEUED;
        snoop.line := m - M_SNOOP;
        snoop.blocked := false;
        for v: Way do
          if entry[v].valid & entry[v].tag = snoop.line &
             !(i = 1 & disp[0].op = H_RELEASE & disp[0].way = v) &
             (entry[v].owned | (i = 1 & disp[0].op = H_GRANT & disp[0].way = v)) then
            snoop.blocked := true;
            snoop.blocker := v;
          end;
        end;
      end;
    end;

    -- intake: the arbiter's choice enters cycle 1
    undefine p1;
    p1.who := W_NONE;
    if take = 1 then
      for t := SLOTS-1 to 0 by -1 do
        if slot[t].state = S_FREE then
          s := t;
        end;
      end;
      budget := budget - 1;
      slot[s].line := line;
      slot[s].write := write;
      slot[s].id := 0;
      for t: Slot do
        slot[s].older[t] := slot[t].state != S_FREE & t != s;
      end;
      slot[s].state := S_P1;
      p1.who := W_REQUEST;
      p1.slot := s;
    elsif take = 2 then
      s := FirstWoken();
      slot[s].state := S_P1;
      p1.who := W_REQUEST;
      p1.slot := s;
    elsif take = 3 then
      snoop.state := N_P1;
      p1.who := W_SNOOP;
    end;
    if p1.who = W_SNOOP then
      undefine p1.slot;
    end;
end;

ruleset m0: Code; m1: Code do
  rule "clock"
    FlitLegal(m0, m1)
  ==>
  begin
    Clock(0, 0, false, m0, m1);
  end;

  rule "clock, waiter enters"
    HasWoken() & FlitLegal(m0, m1)
  ==>
  begin
    Clock(2, 0, false, m0, m1);
  end;

  rule "clock, snoop enters"
    SnoopReady(m0, m1) & FlitLegal(m0, m1)
  ==>
  begin
    Clock(3, 0, false, m0, m1);
  end;

  ruleset line: Line; write: boolean do
    rule "clock, request enters"
      budget > 0 & (exists s: Slot do slot[s].state = S_FREE end) &
      FlitLegal(m0, m1)
    ==>
    begin
      Clock(1, line, write, m0, m1);
    end;
  end;
end;

-- end the test: no further AXI request or snoop
rule "stop"
  budget > 0 | snoop_budget > 0
==>
begin
  budget := 0;
  snoop_budget := 0;
end;

-- start again once every request and snoop is done

rule "next round"
  budget = 0 & snoop_budget = 0 &
  (forall s: Slot do slot[s].state = S_FREE end) &
  (forall w: Way do
     !entry[w].valid & !last.released[w] & !last.granted[w] & !wake[w]
   end) &
  p1.who = W_NONE & p2.who = W_NONE & !last.alloc &
  disp[0].op = H_NONE & disp[1].op = H_NONE & snoop.state = N_IDLE
==>
begin
  budget := REQUESTS;
  snoop_budget := SNOOPS;
end;

-- coverage of the cases the bypass exists for

cover "request decides in the cycle after a release of its line"
  p2.who = W_REQUEST &
  exists w: Way do last.released[w] & p2.sample[w].valid & p2.sample[w].tag = slot[p2.slot].line end;

cover "request decides in the cycle after an allocation of its line"
  p2.who = W_REQUEST & last.alloc & last.tag = slot[p2.slot].line;

cover "snoop decides in the cycle after its line's grant"
  p2.who = W_SNOOP &
  exists w: Way do last.granted[w] & entry[w].valid & entry[w].tag = snoop.line end;

cover "set full with a waiter"
  waiters.count > 0 & forall w: Way do entry[w].valid end;

cover "two waiters in one set"
  waiters.count >= 2;
