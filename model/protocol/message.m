-- Link protocol message model

const
  -- variant switches, rewritten by run.sh
  SNOOP_RULE: 1;            -- 1 rule 6, 0 a snoop to any held line waits for its release
  SNOOP_SLOT_ORDER: 1;      -- 1 a snoop is judged after earlier slots of its flit
  WAITER_ORDER: 1;          -- 1 rule 11
  HOME_WRBACK_IN_SNOOP: 1;  -- 1 rule 7

  -- sizes
  SLOTS: 2;
  LINES: 2;
  IDS: 2;
  VC_DEPTH: 1;
  SNOOP_MAX: 1;
  CHAN: 7;
  ADAPTER_REQUESTS: 4;
  CPU_REQUESTS: 2;
  RSPQ: LINES + SNOOP_MAX;

  -- data values
  INITIAL: 0;
  CPU_VALUE: 3;

type
  Slot: 0..SLOTS-1;
  Line: 0..LINES-1;
  Id: 0..IDS-1;
  Half: 0..1;
  Value: 0..3;
  Data: array[Half] of Value;
  Mask: array[Half] of boolean;
  Vc: enum { VC_READ, VC_WRITE };

  Kind: enum { K_READ, K_WRFULL, K_WRPART };
  SlotState: enum { S_FREE, S_WAIT, S_QUEUED, S_SENT, S_DATA, S_OWNED, S_WBSENT };

  Op: enum { M_RDSHARED, M_RDOWN, M_MKOWN, M_WRBACK, M_SNPRESP,
             M_COMPDATA, M_COMPOWN, M_WRACK, M_SNOOP, M_CREDIT };

  Msg: record
    op: Op;
    slot: Slot;
    line: Line;
    vc: Vc;
    data: Data;
  end;

  Channel: record
    count: 0..CHAN;
    msg: array[0..CHAN-1] of Msg;
  end;

  SlotRec: record
    state: SlotState;
    kind: Kind;
    line: Line;
    id: Id;
    mask: Mask;
    wdata: Data;
    older: array[Slot] of boolean;
    ordered: boolean;
  end;

  EntryRec: record
    held: boolean;
    owned: boolean;
    wbsent: boolean;
  end;

  SlotFifo: record
    count: 0..SLOTS;
    slot: array[0..SLOTS-1] of Slot;
  end;

  HomeLine: record
    owner: boolean;
    busy: boolean;
    mem: Data;
  end;

  VcBuffer: record
    count: 0..VC_DEPTH;
    msg: array[0..VC_DEPTH-1] of Msg;
  end;

  CpuState: enum { C_IDLE, C_QUEUED, C_SNOOP };

var
  -- adapter
  slot: array[Slot] of SlotRec;
  entry: array[Line] of EntryRec;
  waiters: SlotFifo;
  hdrq: array[Vc] of SlotFifo;
  credit: array[Vc] of 0..VC_DEPTH;
  rspq: record
    count: 0..RSPQ;
    msg: array[0..RSPQ-1] of Msg;
  end;
  snoopq: record
    count: 0..SNOOP_MAX;
    line: array[0..SNOOP_MAX-1] of Line;
  end;

  -- link, one ordered channel each way
  a2h: Channel;
  h2a: Channel;

  -- home and the CPU it serves
  home: array[Line] of HomeLine;
  vcbuf: array[Vc] of VcBuffer;
  snoops: 0..SNOOP_MAX;
  cpu: record
    state: CpuState;
    line: Line;
  end;

  -- last value written to each line, in the home's order
  ghost: array[Line] of Data;

  -- requests still to come, so that every run ends
  adapter_budget: 0..ADAPTER_REQUESTS;
  cpu_budget: 0..CPU_REQUESTS;

-- channel helpers

procedure Push(var c: Channel; m: Msg);
begin
  assert c.count < CHAN "channel overflow, model size too small";
  c.msg[c.count] := m;
  c.count := c.count + 1;
end;

procedure Pop(var c: Channel);
begin
  for i := 0 to CHAN-1 do
    if i + 1 < c.count then
      c.msg[i] := c.msg[i+1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.msg[c.count];
end;

function VcOf(k: Kind): Vc;
begin
  if k = K_READ then
    return VC_READ;
  else
    return VC_WRITE;
  end;
end;

function IsWrite(k: Kind): boolean;
begin
  return k != K_READ;
end;

-- adapter

procedure PushResponse(m: Msg);
begin
  assert rspq.count < RSPQ "response queue overflow";
  rspq.msg[rspq.count] := m;
  rspq.count := rspq.count + 1;
end;

procedure AnswerSnoop(l: Line);
var m: Msg;
begin
  undefine m;
  m.op := M_SNPRESP;
  m.line := l;
  PushResponse(m);
end;

procedure Issue(s: Slot);
var v: Vc;
begin
  alias e: entry[slot[s].line] do
    assert !e.held "second entry for a held line";
    e.held := true;
    e.owned := false;
    e.wbsent := false;
  end;
  v := VcOf(slot[s].kind);
  hdrq[v].slot[hdrq[v].count] := s;
  hdrq[v].count := hdrq[v].count + 1;
  slot[s].state := S_QUEUED;
end;

procedure Release(l: Line);
var i: 0..SNOOP_MAX;
begin
  entry[l].held := false;
  undefine entry[l].owned;
  undefine entry[l].wbsent;

  -- answer the snoops that waited for this release
  i := 0;
  while i < snoopq.count do
    if snoopq.line[i] = l then
      AnswerSnoop(l);
      for j := 0 to SNOOP_MAX-1 do
        if j >= i & j + 1 < snoopq.count then
          snoopq.line[j] := snoopq.line[j+1];
        end;
      end;
      snoopq.count := snoopq.count - 1;
      undefine snoopq.line[snoopq.count];
    else
      i := i + 1;
    end;
  end;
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

procedure Grant(s: Slot);
var m: Msg;
begin
  alias e: entry[slot[s].line] do
    assert e.held & !e.owned "grant to a line that is not waiting for one";
    e.owned := true;
  end;
  undefine m;
  m.op := M_WRBACK;
  m.line := slot[s].line;
  m.data := slot[s].wdata;
  PushResponse(m);
  undefine slot[s].mask;
  undefine slot[s].wdata;
  slot[s].state := S_OWNED;
end;

procedure AdapterReceive(m: Msg);
var waits: boolean;
begin
  switch m.op
  case M_CREDIT:
    assert credit[m.vc] < VC_DEPTH "credit error, counter past its limit";
    credit[m.vc] := credit[m.vc] + 1;

  case M_COMPDATA:
    alias s: slot[m.slot] do
      assert s.state = S_SENT & s.kind != K_WRFULL "unexpected CompData";
      if s.kind = K_READ then
        Release(s.line);
        undefine s.mask;
        undefine s.wdata;
        s.state := S_DATA;
      else
        -- merge the home's line under the inverse byte mask
        cover "partial write merged with a CPU write"
          exists h: Half do !s.mask[h] & m.data[h] = CPU_VALUE end;
        for h: Half do
          if !s.mask[h] then
            s.wdata[h] := m.data[h];
          end;
        end;
        Grant(m.slot);
      end;
    end;

  case M_COMPOWN:
    alias s: slot[m.slot] do
      assert s.state = S_SENT & s.kind = K_WRFULL "unexpected CompOwn";
      Grant(m.slot);
    end;

  case M_WRACK:
    alias e: entry[m.line] do
      assert e.held & e.owned & e.wbsent "unexpected WrAck";
    end;
    Release(m.line);

  case M_SNOOP:
    assert snoopq.count < SNOOP_MAX "protocol error, snoop past the limit";
    if SNOOP_RULE = 1 then
      waits := entry[m.line].held & entry[m.line].owned;
    else
      waits := entry[m.line].held;
    end;
    cover "snoop waits for the WrAck of an owned line"
      waits & entry[m.line].owned;
    cover "snoop answered at once while its line's request has had no response"
      !waits & entry[m.line].held & !entry[m.line].owned;
    if waits then
      snoopq.line[snoopq.count] := m.line;
      snoopq.count := snoopq.count + 1;
    else
      AnswerSnoop(m.line);
    end;

  else
    error "unexpected message at the adapter";
  end;
end;

-- home

procedure CpuWrite();
begin
  alias h: home[cpu.line]; g: ghost[cpu.line] do
    assert !h.owner "CPU write while the adapter owns the line";
    for i: Half do
      h.mem[i] := CPU_VALUE;
      g[i] := CPU_VALUE;
    end;
  end;
  cpu.state := C_IDLE;
  undefine cpu.line;
end;

function WrBackInFlight(l: Line): boolean;
begin
  for i := 0 to CHAN-1 do
    if i < a2h.count then
      if a2h.msg[i].op = M_WRBACK & a2h.msg[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate
  undefine slot;
  for s: Slot do
    slot[s].state := S_FREE;
  end;
  undefine entry;
  for l: Line do
    entry[l].held := false;
  end;
  undefine waiters;
  waiters.count := 0;
  undefine hdrq;
  for v: Vc do
    hdrq[v].count := 0;
    credit[v] := 0;
  end;
  undefine rspq;
  rspq.count := 0;
  undefine snoopq;
  snoopq.count := 0;

  undefine a2h;
  a2h.count := 0;
  undefine h2a;
  h2a.count := 0;

  -- return the initial credits at link-up
  for v: Vc do
    for i := 1 to VC_DEPTH do
      h2a.msg[h2a.count].op := M_CREDIT;
      h2a.msg[h2a.count].vc := v;
      h2a.count := h2a.count + 1;
    end;
  end;

  for l: Line do
    home[l].owner := false;
    home[l].busy := false;
    for i: Half do
      home[l].mem[i] := INITIAL;
      ghost[l][i] := INITIAL;
    end;
  end;
  undefine vcbuf;
  for v: Vc do
    vcbuf[v].count := 0;
  end;
  snoops := 0;
  undefine cpu;
  cpu.state := C_IDLE;

  adapter_budget := ADAPTER_REQUESTS;
  cpu_budget := CPU_REQUESTS;
end;

-- AXI request: a read, a full-line write, or a write of one half

ruleset kind: Kind; line: Line; id: Id; half: Half do
  rule "accept request"
    (kind = K_WRPART | half = 0) & adapter_budget > 0 &
    exists s: Slot do slot[s].state = S_FREE end
  ==>
  var s: Slot;
  begin
    adapter_budget := adapter_budget - 1;

    -- take the lowest free slot
    for t := SLOTS-1 to 0 by -1 do
      if slot[t].state = S_FREE then
        s := t;
      end;
    end;

    alias r: slot[s] do
      r.kind := kind;
      r.line := line;
      r.id := id;
      r.ordered := false;
      for t: Slot do
        r.older[t] := slot[t].state != S_FREE & t != s;
      end;
      if kind = K_WRFULL then
        r.mask[0] := true;
        r.mask[1] := true;
      elsif kind = K_WRPART then
        r.mask[half] := true;
        r.mask[1-half] := false;
      end;
      if kind != K_READ then
        for j: Half do
          if r.mask[j] then
            r.wdata[j] := s + 1;
          end;
        end;
      end;
    end;

    -- hazard decision
    cover "request waits behind a waiter of another line"
      !entry[line].held & waiters.count > 0;
    cover "request meets a line whose write has sent WrBack"
      entry[line].held & entry[line].wbsent;
    if entry[line].held | (WAITER_ORDER = 1 & waiters.count > 0) then
      waiters.slot[waiters.count] := s;
      waiters.count := waiters.count + 1;
      slot[s].state := S_WAIT;
    else
      Issue(s);
    end;
  end;
end;

-- wake a waiter once its line is free (rule 11: the oldest only)

ruleset p: 0..SLOTS-1 do
  rule "issue waiting request"
    p < waiters.count &
    (WAITER_ORDER = 0 | p = 0) &
    !entry[slot[waiters.slot[p]].line].held
  ==>
  var s: Slot;
  begin
    s := waiters.slot[p];
    for j := 0 to SLOTS-1 do
      if j >= p & j + 1 < waiters.count then
        waiters.slot[j] := waiters.slot[j+1];
      end;
    end;
    waiters.count := waiters.count - 1;
    undefine waiters.slot[waiters.count];
    Issue(s);
  end;
end;

-- packer: responses first, then a request of a VC with a credit entry

rule "send response"
  rspq.count > 0
==>
var m: Msg;
begin
  m := rspq.msg[0];
  for j := 0 to RSPQ-1 do
    if j + 1 < rspq.count then
      rspq.msg[j] := rspq.msg[j+1];
    end;
  end;
  rspq.count := rspq.count - 1;
  undefine rspq.msg[rspq.count];

  if m.op = M_WRBACK then
    entry[m.line].wbsent := true;
    for s: Slot do
      if slot[s].state = S_OWNED & slot[s].line = m.line then
        slot[s].state := S_WBSENT;
      end;
    end;
  end;
  Push(a2h, m);
end;

ruleset v: Vc do
  rule "send request"
    hdrq[v].count > 0 & credit[v] > 0 & rspq.count = 0
  ==>
  var s: Slot;
  var m: Msg;
  begin
    s := hdrq[v].slot[0];
    for j := 0 to SLOTS-1 do
      if j + 1 < hdrq[v].count then
        hdrq[v].slot[j] := hdrq[v].slot[j+1];
      end;
    end;
    hdrq[v].count := hdrq[v].count - 1;
    undefine hdrq[v].slot[hdrq[v].count];
    credit[v] := credit[v] - 1;

    undefine m;
    switch slot[s].kind
    case K_READ:   m.op := M_RDSHARED;
    case K_WRFULL: m.op := M_MKOWN;
    case K_WRPART: m.op := M_RDOWN;
    end;
    m.slot := s;
    m.line := slot[s].line;
    m.vc := v;
    Push(a2h, m);
    slot[s].state := S_SENT;
  end;
end;

-- receive one slot of a header flit

rule "adapter receives"
  h2a.count > 0
==>
var m: Msg;
begin
  m := h2a.msg[0];
  Pop(h2a);
  AdapterReceive(m);
end;

-- a grant and a snoop of its line in one header flit, with the snoop
-- wrongly judged by the state at the start of the flit

rule "adapter receives grant and snoop in one flit"
  SNOOP_SLOT_ORDER = 0 & h2a.count >= 2 &
  (h2a.msg[0].op = M_COMPOWN | h2a.msg[0].op = M_COMPDATA) &
  h2a.msg[1].op = M_SNOOP
==>
var grant: Msg;
var snoop: Msg;
begin
  grant := h2a.msg[0];
  snoop := h2a.msg[1];
  Pop(h2a);
  Pop(h2a);
  AdapterReceive(snoop);
  AdapterReceive(grant);
end;

-- AXI R and B, in order per ID

ruleset s: Slot do
  rule "send R"
    slot[s].state = S_DATA &
    !exists t: Slot do
      slot[s].older[t] & slot[t].id = slot[s].id & slot[t].kind = K_READ
    end
  ==>
  begin
    FreeSlot(s);
  end;

  rule "send B"
    slot[s].state = S_WBSENT &
    !exists t: Slot do
      slot[s].older[t] & slot[t].id = slot[s].id & IsWrite(slot[t].kind)
    end
  ==>
  begin
    FreeSlot(s);
  end;
end;

-- home: take the next message from the adapter

rule "home receives"
  a2h.count > 0 &
  !(HOME_WRBACK_IN_SNOOP = 0 & a2h.msg[0].op = M_WRBACK & home[a2h.msg[0].line].busy)
==>
var m: Msg;
var w: Msg;
begin
  m := a2h.msg[0];
  Pop(a2h);
  switch m.op
  case M_RDSHARED, M_RDOWN, M_MKOWN:
    alias b: vcbuf[m.vc] do
      assert b.count < VC_DEPTH "request without a credit entry";
      b.msg[b.count] := m;
      b.count := b.count + 1;
    end;

  case M_WRBACK:
    alias h: home[m.line] do
      assert h.owner "WrBack of a line the adapter does not own";
      cover "WrBack taken while the home snoops its line" h.busy;
      h.mem := m.data;
      h.owner := false;
      assert h.mem = ghost[m.line] "WrBack data is not the last write";
    end;
    undefine w;
    w.op := M_WRACK;
    w.line := m.line;
    Push(h2a, w);

  case M_SNPRESP:
    assert cpu.state = C_SNOOP & cpu.line = m.line "unexpected SnpResp";
    snoops := snoops - 1;
    home[m.line].busy := false;
    CpuWrite();

  else
    error "unexpected message at the home";
  end;
end;

-- home: serve the head request of a VC once its line has no CPU transaction

ruleset v: Vc do
  rule "home serves request"
    vcbuf[v].count > 0 & !home[vcbuf[v].msg[0].line].busy
  ==>
  var m: Msg;
  var r: Msg;
  var c: Msg;
  begin
    m := vcbuf[v].msg[0];
    for j := 0 to VC_DEPTH-1 do
      if j + 1 < vcbuf[v].count then
        vcbuf[v].msg[j] := vcbuf[v].msg[j+1];
      end;
    end;
    vcbuf[v].count := vcbuf[v].count - 1;
    undefine vcbuf[v].msg[vcbuf[v].count];

    alias h: home[m.line]; s: slot[m.slot] do
      assert !h.owner "request for a line the adapter already owns";

      -- every older write of its ID to this line was ordered first
      for t: Slot do
        if IsWrite(s.kind) & s.older[t] & slot[t].line = m.line &
           slot[t].id = s.id & IsWrite(slot[t].kind) then
          assert slot[t].ordered "write overtook an older write of its ID to its line";
        end;
      end;
      s.ordered := true;

      undefine r;
      r.slot := m.slot;
      switch m.op
      case M_RDSHARED:
        assert h.mem = ghost[m.line] "read of a stale line";
        r.op := M_COMPDATA;
        r.data := h.mem;
      case M_RDOWN:
        r.op := M_COMPDATA;
        r.data := h.mem;
        h.owner := true;
        for i: Half do
          if s.mask[i] then
            ghost[m.line][i] := s.wdata[i];
          end;
        end;
      case M_MKOWN:
        r.op := M_COMPOWN;
        h.owner := true;
        ghost[m.line] := s.wdata;
      end;
    end;

    undefine c;
    c.op := M_CREDIT;
    c.vc := v;
    Push(h2a, c);
    Push(h2a, r);
  end;
end;

-- CPU: one full-line write at a time

ruleset line: Line do
  rule "CPU request"
    cpu.state = C_IDLE & cpu_budget > 0
  ==>
  begin
    cpu_budget := cpu_budget - 1;
    cpu.state := C_QUEUED;
    cpu.line := line;
  end;
end;

-- home: start the CPU transaction, snooping the adapter when it owns the
-- line and optionally otherwise (an inexact snoop filter)

ruleset snoop: boolean do
  rule "home starts CPU transaction"
    cpu.state = C_QUEUED & !home[cpu.line].busy &
    (snoop | !home[cpu.line].owner) &
    (!snoop | snoops < SNOOP_MAX)
  ==>
  var m: Msg;
  begin
    if snoop then
      undefine m;
      m.op := M_SNOOP;
      m.line := cpu.line;
      Push(h2a, m);
      snoops := snoops + 1;
      home[cpu.line].busy := true;
      cpu.state := C_SNOOP;
    else
      CpuWrite();
    end;
  end;
end;

-- properties

cover "request waits for a credit entry"
  exists v: Vc do hdrq[v].count > 0 & credit[v] = 0 end;

invariant "memory holds the last write of every line the adapter does not own"
  forall l: Line do
    home[l].owner | home[l].mem = ghost[l]
  end;

invariant "the adapter writes only lines the home has granted"
  forall l: Line do
    (entry[l].held & entry[l].owned & (!entry[l].wbsent | WrBackInFlight(l)))
      -> home[l].owner
  end;

-- every run ends with every transaction complete: the verifier runs with
-- stuck-state detection, and only this state may stay where it is

function AllDone(): boolean;
begin
  return
    (forall s: Slot do slot[s].state = S_FREE end) &
    (forall l: Line do !entry[l].held & !home[l].owner & !home[l].busy end) &
    (forall v: Vc do
       credit[v] = VC_DEPTH & hdrq[v].count = 0 & vcbuf[v].count = 0
     end) &
    waiters.count = 0 & rspq.count = 0 & snoopq.count = 0 &
    a2h.count = 0 & h2a.count = 0 & snoops = 0 & cpu.state = C_IDLE;
end;

rule "all transactions complete"
  AllDone()
==>
begin
end;

-- end the test: no further AXI request or CPU write
rule "stop"
  adapter_budget > 0 | cpu_budget > 0
==>
begin
  adapter_budget := 0;
  cpu_budget := 0;
end;
