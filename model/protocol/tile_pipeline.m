-- Tile event pipeline

const
  ROWS   : 2;
  SIDES  : 2;
  TILES  : ROWS * SIDES;
  EVENTS : 6;
  CHOICES : (1 << (2 * TILES));  -- an engine and a finder bit for each tile

type
  Tile      : 0..TILES-1;
  Direction : enum { NORTH, SOUTH, PARTNER, NORTH_DIAGONAL, SOUTH_DIAGONAL };
  Event     : 0..EVENTS;          -- 0 in a receive register: empty
  Choice    : 0..CHOICES-1;

  EngineState : enum { READY, READING, LAST_HIT };
  CopyState   : enum { FREE, WRITING, HELD };
  FinderState : enum { IDLE, WAIT_EDGES, SEARCH, CLOSE };

  Transmit : record
    pending : boolean;            -- sent, ack not yet seen
    valid   : boolean;            -- pulse on the link this cycle
    event   : Event;
  end;

  Receive : record
    event : Event;
    ack   : boolean;              -- pulse on the link this cycle
  end;

  TileState : record
    arrived  : Event;             -- events closed into a bank
    banks    : 0..2;              -- banks not free
    started  : Event;             -- events the engine has taken
    engine   : EngineState;
    holds    : boolean;           -- an empty event keeps its bank until its dummy pass
    copy     : CopyState;
    finder   : FinderState;
    event    : Event;             -- event in the copy
    finished : Event;             -- events the peak finder has finished
    tx : array [Direction] of Transmit;
    rx : array [Direction] of Receive;
  end;

var
  launched : Event;
  tile : array [Tile] of TileState;
  open : Choice;                  -- follows from tile, kept to make the guard cheap

function row(t : Tile) : 0..ROWS-1;
begin
  return t / SIDES;
end;

function side(t : Tile) : 0..SIDES-1;
begin
  return t % SIDES;
end;

function at(r : 0..ROWS-1; s : 0..SIDES-1) : Tile;
begin
  return r * SIDES + s;
end;

-- Rows wrap on the same side, and the diagonals with them
function neighbour(t : Tile; d : Direction) : Tile;
var up : 0..ROWS-1; down : 0..ROWS-1;
begin
  up := (row(t) + 1) % ROWS;
  down := (row(t) + ROWS - 1) % ROWS;
  switch d
    case NORTH:          return at(up, side(t));
    case SOUTH:          return at(down, side(t));
    case PARTNER:        return at(row(t), 1 - side(t));
    case NORTH_DIAGONAL: return at(up, 1 - side(t));
    case SOUTH_DIAGONAL: return at(down, 1 - side(t));
  end;
end;

-- Port on which the neighbour receives what t sends towards d
function opposite(d : Direction) : Direction;
begin
  switch d
    case NORTH:          return SOUTH;
    case SOUTH:          return NORTH;
    case PARTNER:        return PARTNER;
    case NORTH_DIAGONAL: return SOUTH_DIAGONAL;
    case SOUTH_DIAGONAL: return NORTH_DIAGONAL;
  end;
end;

-- The engine bit picks between an event with hits and an empty one, and
-- then ends the hits before the last. The finder bit ends the search.
function engine_bit(c : Choice; t : Tile) : boolean;
begin
  return ((c >> (2 * t)) & 1) = 1;
end;

function finder_bit(c : Choice; t : Tile) : boolean;
begin
  return ((c >> (2 * t + 1)) & 1) = 1;
end;

-- Mark the stages whose length is open this cycle
function open_stages() : Choice;
var mask : Choice;
begin
  mask := 0;
  for t : Tile do
    if tile[t].engine = READING | (tile[t].engine = READY & tile[t].started < tile[t].arrived) then
      mask := mask + (1 << (2 * t));
    end;
    if tile[t].finder = SEARCH then
      mask := mask + (1 << (2 * t + 1));
    end;
  end;
  return mask;
end;

function edges_in(t : Tile) : boolean;
begin
  return forall d : Direction do tile[t].rx[d].event != 0 endforall;
end;

function acks_in(t : Tile) : boolean;
begin
  return forall d : Direction do !tile[t].tx[d].pending endforall;
end;

function all_done() : boolean;
begin
  return forall t : Tile do
           tile[t].finished = EVENTS & tile[t].copy = FREE & tile[t].finder = IDLE
           & acks_in(t)
         endforall;
end;

procedure reset();
begin
  launched := 0;
  for t : Tile do
    tile[t].arrived := 0;
    tile[t].banks := 0;
    tile[t].started := 0;
    tile[t].engine := READY;
    tile[t].holds := false;
    tile[t].copy := FREE;
    tile[t].finder := IDLE;
    undefine tile[t].event;
    tile[t].finished := 0;
    for d : Direction do
      tile[t].tx[d].pending := false;
      tile[t].tx[d].valid := false;
      undefine tile[t].tx[d].event;
      tile[t].rx[d].event := 0;
      tile[t].rx[d].ack := false;
    end;
  end;
  open := open_stages();
end;

-- One clock cycle of every tile. Each tile reads the registers as they were
-- at the clock edge (tile) and writes only its own next values (next).
procedure clock(c : Choice);
var next : array [Tile] of TileState;
    queued : Event;
    n : Tile;
    e : Event;
begin
  next := tile;
  queued := launched;

  -- launch the next event to every merger queue at once
  if launched < EVENTS & forall t : Tile do tile[t].arrived = launched endforall then
    launched := launched + 1;
  end;

  for t : Tile do

    -- close the queued event into a free bank
    if tile[t].arrived < queued & tile[t].banks < 2 then
      next[t].arrived := tile[t].arrived + 1;
      next[t].banks := next[t].banks + 1;
    end;

    -- take the oldest closed bank
    if tile[t].engine = READY & tile[t].started < tile[t].arrived then
      next[t].started := tile[t].started + 1;
      if engine_bit(c, t) then
        next[t].engine := READING;
      else
        next[t].engine := LAST_HIT;
        next[t].holds := true;
      end;
    end;

    -- fetch the last hit and free its bank
    if tile[t].engine = READING & engine_bit(c, t) then
      next[t].engine := LAST_HIT;
      next[t].banks := next[t].banks - 1;
    end;

    -- start the last pass into a free copy
    if tile[t].engine = LAST_HIT & tile[t].copy = FREE then
      e := tile[t].started;
      assert tile[t].finished = e - 1 "copy overwritten before its own peak finder finished";
      for d : Direction do
        assert tile[neighbour(t, d)].finished >= e - 1
               "copy overwritten before a receiver finished with it";
      end;
      next[t].engine := READY;
      next[t].copy := WRITING;
      next[t].event := e;
      if tile[t].holds then
        next[t].holds := false;
        next[t].banks := next[t].banks - 1;
      end;
    end;

    -- end the pulses of the last cycle
    for d : Direction do
      next[t].tx[d].valid := false;
      next[t].rx[d].ack := false;
    end;

    -- capture edges and take acks from the neighbours
    for d : Direction do
      n := neighbour(t, d);
      if tile[n].tx[opposite(d)].valid then
        assert tile[t].rx[d].event = 0 "receive register holds two events";
        next[t].rx[d].event := tile[n].tx[opposite(d)].event;
      end;
      if tile[n].rx[opposite(d)].ack then
        next[t].tx[d].pending := false;
        undefine next[t].tx[d].event;
      end;
    end;

    -- send the edges of a complete copy
    if tile[t].copy = WRITING then
      assert tile[t].finder = IDLE "copy complete while the peak finder is busy";
      next[t].copy := HELD;
      next[t].finder := WAIT_EDGES;
      for d : Direction do
        assert !next[t].tx[d].pending "edge sent before the ack of the previous event";
        next[t].tx[d].pending := true;
        next[t].tx[d].valid := true;
        next[t].tx[d].event := tile[t].event;
      end;
    end;

    -- start the search once every edge is in
    if tile[t].finder = WAIT_EDGES & edges_in(t) then
      for d : Direction do
        assert tile[t].rx[d].event = tile[t].event "peak finder reads an edge of another event";
      end;
      next[t].finder := SEARCH;
    end;

    -- finish the search and acknowledge every edge
    if tile[t].finder = SEARCH & finder_bit(c, t) then
      assert tile[t].finished + 1 = tile[t].event "events finish out of order";
      next[t].finished := tile[t].event;
      next[t].finder := CLOSE;
      for d : Direction do
        next[t].rx[d].event := 0;
        next[t].rx[d].ack := true;
      end;
    end;

    -- free the copy once every own edge is acknowledged
    if tile[t].finder = CLOSE & acks_in(t) then
      next[t].finder := IDLE;
      next[t].copy := FREE;
      undefine next[t].event;
    end;
  end;

  tile := next;
  open := open_stages();
end;

startstate "reset"
begin
  reset();
end;

ruleset c : 0..CHOICES-1 do
  rule "clock"
    (c & open) = c
  ==>
  begin
    clock(c);
  end;
end;

rule "run again"
  all_done()
==>
begin
  reset();
end;

invariant "neighbours stay within one event"
  forall t : Tile do forall d : Direction do
    tile[t].finished <= tile[neighbour(t, d)].finished + 1
  endforall endforall;

liveness "every event finishes in every tile"
  forall t : Tile do tile[t].finished = EVENTS endforall;
