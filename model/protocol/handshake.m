-- Link handshake model

const
  -- variant switches, rewritten by run.sh
  ECHO_RULE: 1;     -- 1 only a current alignment flit brings trust and an
                    -- acknowledgement, 0 any flit with the bit clear since
                    -- the entry brings trust, the causing flit included
  KEEP_ACK: 0;      -- 1 a taken acknowledgement is kept until the next
                    -- entry, 0 a later flit with the bit clear drops it
  STAY_CHECK: 1;    -- 1 no clear flit may be on its way while both sides
                    -- run

  -- sizes
  AGE_MAX: 7;       -- largest age of a sequence number
  WIRE: 3;          -- flits in flight each way
  QUIET: 4;         -- alignment flits with the bit clear after an entry
  CAUSES: 2;        -- genuine causes of link reset in a run, both sides

type
  Side: 0..1;
  AgeRange: 0..AGE_MAX;

  LinkState: enum { DOWN, ALIGNING, RUNNING };
  Kind: enum { F_ALIGN, F_NORMAL };

  Flit: record
    kind: Kind;
    ack: boolean;
    age: AgeRange;
    echo_valid: boolean;
    echo: AgeRange;
    -- for the checks only: the flit was sent since its side's last entry,
    -- and after its side had taken a flit of the receiver's current entry
    from_entry: boolean;
    fresh: boolean;
  end;

  Wire: record
    count: 0..WIRE;
    flit: array[0..WIRE-1] of Flit;
  end;

  SideRec: record
    state: LinkState;
    aligned: boolean;
    count: AgeRange;
    quiet: 0..QUIET;
    echo_valid: boolean;
    echo: AgeRange;
    trusted: boolean;
    sent: boolean;
    received: boolean;
    -- for the checks only: the echo names a flit of the other side's
    -- current entry
    heard: boolean;
  end;

var
  side: array[Side] of SideRec;

  -- wire[i] carries the flits of side i to the other side
  wire: array[Side] of Wire;

  -- genuine causes still allowed, and entries on a clear flit, both sides
  -- together, since the last genuine cause
  causes: 0..CAUSES;
  clear_entries: 0..1;

-- helpers

function Other(i: Side): Side;
begin
  return 1 - i;
end;

procedure Push(var w: Wire; f: Flit);
begin
  assert w.count < WIRE "wire overflow";
  w.flit[w.count] := f;
  w.count := w.count + 1;
end;

procedure Pop(var w: Wire);
begin
  for k := 0 to WIRE-2 do
    if k + 1 < w.count then
      w.flit[k] := w.flit[k+1];
    end;
  end;
  w.count := w.count - 1;
  undefine w.flit[w.count];
end;

-- The model keeps every sequence number as its age, the number of
-- alignment flits that its side has sent since, which is what the design
-- computes as the next number minus the number, modulo 256. States that
-- differ only in an offset of one side's numbers are then one state.
-- Ages stop at AGE_MAX, where numbers modulo AGE_MAX + 1 would alias, so
-- a side sends an alignment flit only while every echo that names one of
-- its flits and can still reach it is younger. This is the model's bound
-- on the link delay.
function EchoesYoung(i: Side): boolean;
begin
  alias o: side[Other(i)]; w: wire[Other(i)] do
    if o.echo_valid & o.echo >= AGE_MAX then
      return false;
    end;
    for k := 0 to WIRE-1 do
      if k < w.count then
        if w.flit[k].kind = F_ALIGN & w.flit[k].echo_valid
           & w.flit[k].echo >= AGE_MAX then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- age every number of side i by one flit
procedure Age(i: Side);
begin
  for k := 0 to WIRE-1 do
    if k < wire[i].count then
      if wire[i].flit[k].kind = F_ALIGN then
        wire[i].flit[k].age := wire[i].flit[k].age + 1;
      end;
    end;
  end;
  alias o: side[Other(i)]; w: wire[Other(i)] do
    if o.echo_valid then
      o.echo := o.echo + 1;
    end;
    for k := 0 to WIRE-1 do
      if k < w.count then
        if w.flit[k].kind = F_ALIGN & w.flit[k].echo_valid then
          w.flit[k].echo := w.flit[k].echo + 1;
        end;
      end;
    end;
  end;
end;

-- entry into link reset, on every cause
procedure Enter(i: Side; state: LinkState);
begin
  alias s: side[i] do
    s.state := state;
    s.aligned := false;
    s.count := 0;
    s.quiet := QUIET;
    s.echo_valid := false;
    undefine s.echo;
    s.trusted := false;
    s.sent := false;
    s.received := false;
    s.heard := false;
  end;

  -- mark what the entry makes stale
  side[Other(i)].heard := false;
  for k := 0 to WIRE-1 do
    if k < wire[i].count then
      if wire[i].flit[k].kind = F_ALIGN then
        wire[i].flit[k].from_entry := false;
      end;
    end;
    if k < wire[Other(i)].count then
      if wire[Other(i)].flit[k].kind = F_ALIGN then
        wire[Other(i)].flit[k].fresh := false;
      end;
    end;
  end;
end;

-- the echo names a flit of this side since its entry
function Current(i: Side; f: Flit): boolean;
begin
  return f.echo_valid & f.echo >= 1 & f.echo <= side[i].count;
end;

-- take an alignment flit at an aligned receiver
procedure TakeAlign(i: Side; f: Flit);
begin
  alias s: side[i] do
    if s.state = RUNNING then
      if !f.ack then
        assert clear_entries = 0
          "a second entry on a clear flit since the last genuine cause";
        clear_entries := clear_entries + 1;
        cover "entry on a clear flit with no genuine cause left"
          causes = 0;
        Enter(i, ALIGNING);
        if ECHO_RULE = 0 then
          s.trusted := true;
        end;
      end;
      return;
    end;

    s.echo_valid := true;
    s.echo := f.age;
    s.heard := f.from_entry;
    if ECHO_RULE = 1 then
      assert Current(i, f) = f.fresh
        "the echo judged a flit wrongly";
    end;

    -- a clear flit after the acknowledgement shows that the other side has
    -- restarted since it sent the acknowledgement
    if KEEP_ACK = 0 & !f.ack & s.received then
      s.received := false;
    end;

    if ECHO_RULE = 1 then
      if Current(i, f) then
        s.trusted := true;
        if f.ack then
          s.received := true;
        end;
      else
        cover "alignment flit refused as not current"
          f.echo_valid;
        cover "acknowledged flit refused as not current"
          f.ack;
      end;
    else
      if f.ack & s.trusted then
        s.received := true;
      end;
      if !f.ack then
        s.trusted := true;
      end;
    end;
  end;
end;

startstate
begin
  for i: Side do
    undefine side[i];
    undefine wire[i];
    wire[i].count := 0;
  end;
  clear_entries := 0;
  for i: Side do
    Enter(i, ALIGNING);
  end;
  causes := CAUSES;
end;

ruleset i: Side do

  -- send an alignment flit in link reset
  rule "send alignment flit"
    side[i].state != RUNNING & wire[i].count < WIRE & EchoesYoung(i)
  ==>
  var f: Flit;
  begin
    alias s: side[i] do
      f.kind := F_ALIGN;
      f.ack := s.state = ALIGNING & s.aligned & s.trusted & s.quiet = 0;
      f.age := 0;
      f.from_entry := true;
      f.fresh := s.echo_valid & s.heard;
      if ECHO_RULE = 1 then
        f.echo_valid := s.echo_valid;
        if s.echo_valid then
          f.echo := s.echo;
        else
          undefine f.echo;
        end;
      else
        f.echo_valid := false;
        undefine f.echo;
      end;
      Push(wire[i], f);
      Age(i);

      if s.state = ALIGNING then
        if s.count < AGE_MAX then
          s.count := s.count + 1;
        end;
        if s.quiet > 0 then
          s.quiet := s.quiet - 1;
        end;
      end;
      if f.ack then
        s.sent := true;
      end;
    end;
  end;

  -- send a flit of the running link
  rule "send normal flit"
    side[i].state = RUNNING & wire[i].count < WIRE
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := F_NORMAL;
    Push(wire[i], f);
  end;

  -- start to run once an acknowledgement went each way
  rule "start running"
    side[i].state = ALIGNING & side[i].aligned & side[i].sent & side[i].received
  ==>
  begin
    alias s: side[i] do
      s.state := RUNNING;
      s.echo_valid := false;
      undefine s.echo;
      s.heard := false;
    end;
  end;

  -- receive the next flit from the other side
  rule "receive flit"
    wire[Other(i)].count > 0
  ==>
  var f: Flit;
  begin
    f := wire[Other(i)].flit[0];
    Pop(wire[Other(i)]);
    alias s: side[i] do
      if s.state != DOWN & f.kind = F_ALIGN then
        -- the aligner locks on an alignment flit and delivers it
        s.aligned := true;
        TakeAlign(i, f);
      end;
    end;
  end;

  -- the aligner drops an alignment flit while it searches, for skew
  rule "aligner drops alignment flit"
    wire[Other(i)].count > 0 & !side[i].aligned & side[i].state != DOWN
    & wire[Other(i)].flit[0].kind = F_ALIGN
  ==>
  begin
    Pop(wire[Other(i)]);
  end;

  -- software link reset request, or a credit or protocol error
  rule "link reset request"
    causes > 0 & side[i].state != DOWN
  ==>
  begin
    causes := causes - 1;
    clear_entries := 0;
    Enter(i, ALIGNING);
  end;

  -- phy_link_up falls, and the side stays down until it rises
  rule "phy_link_up falls"
    causes > 0 & side[i].state != DOWN
  ==>
  begin
    causes := causes - 1;
    clear_entries := 0;
    Enter(i, DOWN);
  end;

  rule "phy_link_up rises"
    side[i].state = DOWN
  ==>
  begin
    Enter(i, ALIGNING);
  end;

end;

-- properties

function ClearOnWire(i: Side): boolean;
begin
  for k := 0 to WIRE-1 do
    if k < wire[i].count then
      if wire[i].flit[k].kind = F_ALIGN & !wire[i].flit[k].ack then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a running side leaves only on a clear flit, so none may be on its way
-- while both sides run
invariant "both sides stay running"
  STAY_CHECK = 0
  | !(side[0].state = RUNNING & side[1].state = RUNNING
      & (ClearOnWire(0) | ClearOnWire(1)));

-- every state with no genuine cause left can reach both sides running
liveness "both sides can reach running"
  causes > 0 | (side[0].state = RUNNING & side[1].state = RUNNING);

cover "a side restarts right after its acknowledged flit"
  side[0].state = ALIGNING & side[0].count = 0 & wire[0].count > 0
  & wire[0].flit[wire[0].count-1].kind = F_ALIGN
  & wire[0].flit[wire[0].count-1].ack;

cover "both sides run with no genuine cause left"
  causes = 0 & side[0].state = RUNNING & side[1].state = RUNNING;
