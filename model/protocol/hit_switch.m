-- Hit switch messages

const
  TILES   : 2;
  BANKS   : 2;
  QUEUE   : 1;           -- merger queue depth for each link
  CAP     : 2;           -- hits for one tile in one event (256 in the design)
  HITS    : 2;           -- hit words on one link in one event
  EVENTS  : 3;           -- events sent while RUN is set
  LAST    : EVENTS + 1;  -- a link may need one event more after RUN clears
  SLIP    : 2;           -- a wrong EOE repeats the last ID or is up to 2 older
  PENDING : EVENTS + 1;  -- unpaired EOE IDs the hub holds for each link
  ID_MOD  : 8;           -- event IDs compare modulo 2^3 (2^32 in the design)

type
  Link   : 0..1;
  Tile   : 0..TILES-1;
  Bank   : 0..BANKS-1;
  Event  : 0..LAST+1;
  Mask   : 0..3;        -- bit t addresses tile t
  Kind   : enum { HIT, EOE };

  -- EOE words carry the event ID in event. Hit words carry the event the
  -- source sent them in, which only the checks read.
  Word : record
    kind  : Kind;
    event : Event;
    mask  : Mask;
  end;

  Queue : record
    count : 0..QUEUE;
    entry : array [0..QUEUE-1] of Word;
  end;

  Ids : record
    count : 0..PENDING;
    id    : array [0..PENDING-1] of Event;
  end;

  BankState : enum { FREE, FILLING, FULL };

var
  run : boolean;
  lost : Event;                                 -- event whose EOE was lost, 0 if none
  wrong : record                                -- EOE sent with a repeated or older ID
    after : Event;                              -- last ID sent before it, 0 if none
    id    : Event;
  end;

  source : array [Link] of record
    event : Event;
    sent  : 0..HITS;
  end;

  hub : array [Link] of record
    word     : Word;                            -- accepted, waiting for credits
    mid      : boolean;                         -- a word accepted since the last EOE
    id       : Event;                           -- ID of the last EOE accepted
    unpaired : Ids;                             -- accepted EOE IDs, oldest first
  end;

  credit : array [Link] of array [Tile] of 0..QUEUE;

  merger : array [Tile] of record
    queue      : array [Link] of Queue;
    grants     : 0..BANKS;
    hits       : 0..CAP;
    overflow   : boolean;
    misaligned : boolean;                       -- flag the next event
  end;

  tile : array [Tile] of record
    bank    : array [Bank] of record
      state : BankState;
      hits  : 0..CAP;
    end;
    write   : Bank;
    read    : Bank;
    last    : Event;                            -- ID of the last EOE received, the wrong one aside
    surplus : boolean;                          -- the wrong EOE has closed an event
  end;

-- Compare IDs by serial number
function older(a : Event; b : Event) : boolean;
begin
  return (a + ID_MOD - b) % ID_MOD >= ID_MOD / 2;
end;

function other(l : Link) : Link;
begin
  return 1 - l;
end;

function addressed(w : Word; t : Tile) : boolean;
begin
  if w.kind = EOE then return true; end;
  return ((w.mask >> t) & 1) = 1;
end;

function last_id(l : Link) : Event;
begin
  if isundefined(hub[l].id) then return 0; end;
  return hub[l].id;
end;

function has_head(t : Tile; l : Link; k : Kind) : boolean;
begin
  return merger[t].queue[l].count > 0 & merger[t].queue[l].entry[0].kind = k;
end;

-- After RUN clears, a link accepts words inside an event and while the
-- mergers wait for its EOE, which is when the other link holds an unpaired
-- EOE and this link holds none.
function ready(l : Link) : boolean;
begin
  if run then return true; end;
  if hub[l].mid then return true; end;
  return hub[other(l)].unpaired.count > 0 & hub[l].unpaired.count = 0;
end;

function can_accept(l : Link) : boolean;
begin
  return ready(l) & isundefined(hub[l].word.kind)
       & (run -> source[l].event <= EVENTS) & source[l].event <= LAST;
end;

function idle() : boolean;
begin
  return !run
       & forall l : Link do
           !ready(l) & isundefined(hub[l].word.kind) & hub[l].unpaired.count = 0
         endforall
       & forall t : Tile do
           merger[t].queue[0].count = 0 & merger[t].queue[1].count = 0
           & merger[t].hits = 0
           & forall b : Bank do tile[t].bank[b].state = FREE endforall
         endforall;
end;

-- Receive a hit in the tile
procedure tile_hit(t : Tile; event : Event);
var b : Bank;
begin
  b := tile[t].write;
  assert tile[t].bank[b].state != FULL "bank overwritten by a hit";
  assert event > tile[t].last "hit arrives after the EOE of its event";
  if tile[t].bank[b].state = FREE then
    tile[t].bank[b].state := FILLING;
    tile[t].bank[b].hits := 0;
  end;
  assert tile[t].bank[b].hits < CAP "more hits than a bank holds";
  tile[t].bank[b].hits := tile[t].bank[b].hits + 1;
end;

-- Receive an EOE in the tile
procedure tile_eoe(t : Tile; id : Event; misaligned : boolean; overflow : boolean);
var b : Bank;
begin
  b := tile[t].write;
  assert tile[t].bank[b].state != FULL "bank overwritten by an EOE";
  -- The wrong EOE closes alone right after the event that its source sent
  -- before it, because the other link's next EOE is newer. It and the next
  -- event are flagged misaligned.
  if wrong.after != 0 & !tile[t].surplus & tile[t].last = wrong.after then
    assert id = wrong.id "EOE missing or repeated";
    assert misaligned "links not realigned within two events";
    tile[t].surplus := true;
  else
    assert id = tile[t].last + 1 "EOE missing or repeated";
    assert misaligned = (lost != 0 & (id = lost | id = lost + 1)
                         | tile[t].surplus & id = wrong.after + 1)
           "links not realigned within two events";
    tile[t].last := id;
  end;
  assert overflow -> tile[t].bank[b].state = FILLING & tile[t].bank[b].hits = CAP
         "overflow flag without a full event";
  tile[t].bank[b].state := FULL;
  tile[t].write := 1 - b;
end;

-- Pop a queue head and return its credit
procedure pop(t : Tile; l : Link);
var q : Queue;
begin
  q := merger[t].queue[l];
  for i : 0..QUEUE-1 do
    if i + 1 < QUEUE then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[QUEUE - 1];
  q.count := q.count - 1;
  merger[t].queue[l] := q;
  assert credit[l][t] < QUEUE "credit beyond the queue depth";
  credit[l][t] := credit[l][t] + 1;
end;

procedure push(t : Tile; l : Link; w : Word);
var q : Queue;
begin
  q := merger[t].queue[l];
  assert q.count < QUEUE "word for a full queue";
  q.entry[q.count] := w;
  undefine q.entry[q.count].mask;
  q.count := q.count + 1;
  merger[t].queue[l] := q;
end;

-- Take an EOE into the hub
procedure take_eoe(l : Link; id : Event);
var ids : Ids;
begin
  hub[l].word.kind := EOE;
  hub[l].word.event := id;
  hub[l].mid := false;
  hub[l].id := id;
  ids := hub[l].unpaired;
  assert ids.count < PENDING "pairing record overflows";
  ids.id[ids.count] := id;
  ids.count := ids.count + 1;
  hub[l].unpaired := ids;
end;

-- Drop the oldest unpaired ID of a link
procedure unpair(l : Link);
var ids : Ids;
begin
  ids := hub[l].unpaired;
  ids.count := ids.count - 1;
  for i : 0..PENDING-1 do
    if i < ids.count then
      ids.id[i] := ids.id[i + 1];
    else
      undefine ids.id[i];
    end;
  end;
  hub[l].unpaired := ids;
end;

startstate "reset"
begin
  run := true;
  lost := 0;
  wrong.after := 0;
  undefine wrong.id;
  for l : Link do
    source[l].event := 1;
    source[l].sent := 0;
    undefine hub[l].word;
    hub[l].mid := false;
    undefine hub[l].id;
    hub[l].unpaired.count := 0;
    undefine hub[l].unpaired.id;
    for t : Tile do
      credit[l][t] := QUEUE;
    end;
  end;
  for t : Tile do
    for l : Link do
      merger[t].queue[l].count := 0;
      undefine merger[t].queue[l].entry;
    end;
    merger[t].grants := BANKS;
    merger[t].hits := 0;
    merger[t].overflow := false;
    merger[t].misaligned := false;
    for b : Bank do
      tile[t].bank[b].state := FREE;
      undefine tile[t].bank[b].hits;
    end;
    tile[t].write := 0;
    tile[t].read := 0;
    tile[t].last := 0;
    tile[t].surplus := false;
  end;
end;

-- Link input and dispatch
ruleset l : Link; m : Mask do
  rule "accept hit"
    can_accept(l) & source[l].sent < HITS
  ==>
  begin
    hub[l].word.kind := HIT;
    hub[l].word.event := source[l].event;
    hub[l].word.mask := m;
    hub[l].mid := true;
    source[l].sent := source[l].sent + 1;
  end;
end;

ruleset l : Link do
  rule "accept EOE"
    can_accept(l)
  ==>
  begin
    take_eoe(l, source[l].event);
    source[l].event := source[l].event + 1;
    source[l].sent := 0;
  end;

  -- The source skips one EOE, so the hub never sees it.
  rule "lose EOE"
    can_accept(l) & lost = 0 & wrong.after = 0
  ==>
  begin
    lost := source[l].event;
    source[l].event := source[l].event + 1;
    source[l].sent := 0;
  end;

  rule "link never stops"
    ready(l) & isundefined(hub[l].word.kind) & source[l].event > LAST
  ==>
  begin
    error "link keeps accepting words after RUN is cleared";
  end;

  rule "launch"
    !isundefined(hub[l].word.kind)
    & forall t : Tile do addressed(hub[l].word, t) -> credit[l][t] > 0 endforall
  ==>
  begin
    -- The word is pushed before its credit is taken, so a launch into a full
    -- queue fails the queue's check and not the credit's range.
    for t : Tile do
      if addressed(hub[l].word, t) then
        push(t, l, hub[l].word);
        credit[l][t] := credit[l][t] - 1;
      end;
    end;
    undefine hub[l].word;
  end;
end;

-- The source repeats its last ID or sends an older one, and its own count
-- stays where it was.
ruleset l : Link; slip : 0..SLIP do
  rule "send wrong EOE"
    can_accept(l) & lost = 0 & wrong.after = 0 & source[l].event > slip + 1
  ==>
  begin
    wrong.after := source[l].event - 1;
    wrong.id := source[l].event - 1 - slip;
    take_eoe(l, wrong.id);
  end;
end;

-- Pair the oldest IDs of the two links as every merger does
rule "hub pairs EOE"
  hub[0].unpaired.count > 0 & hub[1].unpaired.count > 0
==>
var a : Event; b : Event;
begin
  a := hub[0].unpaired.id[0];
  b := hub[1].unpaired.id[0];
  if a = b then
    unpair(0);
    unpair(1);
  elsif older(a, b) then
    unpair(0);
  else
    unpair(1);
  end;
end;

-- Merger
ruleset t : Tile; l : Link do
  rule "merger takes hit"
    merger[t].grants > 0 & has_head(t, l, HIT)
  ==>
  var event : Event;
  begin
    event := merger[t].queue[l].entry[0].event;
    pop(t, l);
    if merger[t].hits < CAP then
      merger[t].hits := merger[t].hits + 1;
      tile_hit(t, event);
    else
      merger[t].overflow := true;
    end;
  end;
end;

ruleset t : Tile do
  rule "merger closes event"
    merger[t].grants > 0 & has_head(t, 0, EOE) & has_head(t, 1, EOE)
  ==>
  var a : Event; b : Event;
  begin
    a := merger[t].queue[0].entry[0].event;
    b := merger[t].queue[1].entry[0].event;
    if a = b then
      tile_eoe(t, a, merger[t].misaligned, merger[t].overflow);
      pop(t, 0);
      pop(t, 1);
      merger[t].misaligned := false;
    elsif older(a, b) then
      tile_eoe(t, a, true, merger[t].overflow);
      pop(t, 0);
      merger[t].misaligned := true;
    else
      tile_eoe(t, b, true, merger[t].overflow);
      pop(t, 1);
      merger[t].misaligned := true;
    end;
    merger[t].grants := merger[t].grants - 1;
    merger[t].hits := 0;
    merger[t].overflow := false;
  end;
end;

-- Tile engine
ruleset t : Tile do
  rule "engine frees bank"
    tile[t].bank[tile[t].read].state = FULL
  ==>
  begin
    tile[t].bank[tile[t].read].state := FREE;
    undefine tile[t].bank[tile[t].read].hits;
    tile[t].read := 1 - tile[t].read;
    assert merger[t].grants < BANKS "grant beyond the bank count";
    merger[t].grants := merger[t].grants + 1;
  end;
end;

-- Software
rule "clear RUN"
  run
==>
begin
  run := false;
end;

rule "idle"
  idle()
==>
begin
end;

invariant "queue credits balance"
  forall l : Link do forall t : Tile do
    credit[l][t] + merger[t].queue[l].count = QUEUE
  endforall endforall;

invariant "bank grants balance"
  forall t : Tile do
    merger[t].grants
      + (tile[t].bank[0].state = FULL ? 1 : 0) + (tile[t].bank[1].state = FULL ? 1 : 0)
      = BANKS
  endforall;

invariant "every accepted event reaches every tile"
  idle() -> forall t : Tile do tile[t].last = last_id(0) & tile[t].last = last_id(1) endforall;
