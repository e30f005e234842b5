-- CONFIGURATION

const
  NODES: 4;
  WRAP: 3;                -- link n runs from node n to node n+1, so link 3 is the wrap link
  DEPTH: 1;               -- every VC buffer, both classes
  STRICT: false;          -- the original rule: first VC before the dateline, second VC on and after it
  TURN: false;            -- packets enter from the X ring on the second VC
  RESTART: true;          -- class rule applied again where a packet enters the ring
  NOTIFY: true;
  PACKETS: 4;             -- 4 for the X ring, 5 for the turn set

-- TYPES

type
  node_t: 0..NODES-1;
  vc_t: 0..3;             -- 0 and 1 data, 2 and 3 notification
  index_t: 0..1;          -- VC within its class
  unit_t: 0..1;           -- entry units of a router
  packet_t: 0..PACKETS-1;
  choice_t: 0..PACKETS;   -- PACKETS stands for none
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  kind_t: enum { HEAD, TAIL, NOTE };
  owner_t: 0..6;          -- 0 to 3 input VCs, 4 and 5 entry units, 6 notification slot

  flit_t: record
    packet: packet_t;
    kind: kind_t;
  end;

  fifo_t: record
    count: count_t;
    slot: array [slot_t] of flit_t;
  end;

-- STATE

var
  buffer: array [node_t] of array [vc_t] of fifo_t;      -- input VC buffers, fed by link n-1
  route: array [node_t] of array [vc_t] of vc_t;         -- output VC of the packet at the front
  open: array [node_t] of array [vc_t] of packet_t;      -- head arrived, tail not yet
  returning: array [node_t] of array [vc_t] of count_t;  -- credits on their way back over link n
  credit: array [node_t] of array [vc_t] of count_t;     -- sender's count for link n
  owner: array [node_t] of array [vc_t] of owner_t;      -- input VC, entry unit or notification slot
  entry_vc: array [node_t] of array [unit_t] of index_t;
  sent: array [packet_t] of 0..2;
  note: array [node_t] of packet_t;                      -- notification waiting to enter
  note_vc: array [node_t] of index_t;
  ejecting: array [node_t] of packet_t;                  -- owner of the local data output
  delivered: array [packet_t] of boolean;
  consumed: array [packet_t] of boolean;

-- PACKET SET

function source(p: packet_t): node_t;
begin
  if p < NODES then
    return p;
  endif;
  return WRAP;
end;

function destination(p: packet_t): node_t;
begin
  return (source(p) + 2) % NODES;
end;

-- The fifth packet enters at node 3 through the second entry unit, so that both
-- VCs of the wrap link can be held by packets waiting at node 0.
function entry_unit(p: packet_t): unit_t;
begin
  if p < NODES then
    return 0;
  endif;
  return 1;
end;

function flit_destination(f: flit_t): node_t;
begin
  if f.kind = NOTE then
    return source(f.packet);
  endif;
  return destination(f.packet);
end;

function waiting(n: node_t; u: unit_t): choice_t;
begin
  for p: packet_t do
    if source(p) = n & entry_unit(p) = u & sent[p] < 2 then
      return p;
    endif;
  endfor;
  return PACKETS;
end;

-- VC CLASS RULE

function crosses(here: node_t; target: node_t): boolean;
begin
  return target < here;
end;

function allowed(here: node_t; target: node_t; start: boolean; arrived: index_t; out: index_t): boolean;
begin
  if here = WRAP then
    return !STRICT | out = 1;
  endif;
  if start then
    if STRICT | crosses(here, target) then
      return out = 0;
    endif;
    return true;
  endif;
  if here = 0 then
    return out = 1;
  endif;
  return out = arrived;
end;

-- Packets of the turn set have crossed the X dateline and arrive on the second
-- VC. Without the restart they continue on it as if still in one dimension.
function entry_starts(): boolean;
begin
  return !TURN | RESTART;
end;

-- QUEUES

procedure push(var q: fifo_t; f: flit_t);
begin
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: fifo_t);
begin
  for i: slot_t do
    if i < q.count - 1 then
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

-- LINK

-- Sends flit f on VC v of link n. The sender has already taken the credit.
procedure send(n: node_t; v: vc_t; sender: owner_t; f: flit_t);
var
  next: node_t;
begin
  next := (n + 1) % NODES;

  if isundefined(owner[n][v]) then
    error "flit sent on a VC that no packet holds";
  endif;
  if owner[n][v] != sender then
    error "flit sent on a VC that another packet holds";
  endif;
  if buffer[next][v].count = DEPTH then
    error "flit arrived at a full buffer";
  endif;
  if (f.kind = NOTE) != (v >= 2) then
    error "flit arrived on a VC of the other class";
  endif;

  switch f.kind
    case HEAD:
      if !isundefined(open[next][v]) then
        error "head arrived on a VC that another packet holds";
      endif;
      open[next][v] := f.packet;
    case TAIL:
      if isundefined(open[next][v]) then
        error "tail arrived without its head";
      endif;
      if open[next][v] != f.packet then
        error "tail arrived behind the head of another packet";
      endif;
      undefine open[next][v];
    case NOTE:
      if !isundefined(open[next][v]) then
        error "notification arrived inside a packet";
      endif;
  endswitch;

  push(buffer[next][v], f);
  if f.kind != HEAD then
    undefine owner[n][v];
  endif;
end;

-- Returns the credit for a slot of input VC v of node n.
procedure free_slot(n: node_t; v: vc_t);
var
  link: node_t;
begin
  link := (n + NODES - 1) % NODES;
  pop(buffer[n][v]);
  returning[link][v] := returning[link][v] + 1;
end;

ruleset n: node_t; v: vc_t do
  rule "credit arrives"
    returning[n][v] > 0
  ==>
  begin
    if credit[n][v] = DEPTH then
      error "credit arrived at a full count";
    endif;
    returning[n][v] := returning[n][v] - 1;
    credit[n][v] := credit[n][v] + 1;
  endrule;
endruleset;

-- RESET

function drained(): boolean;
begin
  for p: packet_t do
    if !delivered[p] | (NOTIFY & !consumed[p]) then
      return false;
    endif;
  endfor;
  for n: node_t do
    for v: vc_t do
      if returning[n][v] > 0 then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure reset_network();
begin
  undefine buffer;
  undefine route;
  undefine open;
  undefine owner;
  undefine entry_vc;
  undefine note;
  undefine note_vc;
  undefine ejecting;
  for n: node_t do
    for v: vc_t do
      buffer[n][v].count := 0;
      returning[n][v] := 0;
      credit[n][v] := DEPTH;
    endfor;
  endfor;
  for p: packet_t do
    sent[p] := 0;
    delivered[p] := false;
    consumed[p] := false;
  endfor;
end;

startstate "reset"
  reset_network();
endstartstate;

-- Starting again from reset keeps the drained state from counting as a deadlock.
rule "network drained"
  drained()
==>
begin
  for n: node_t do
    for v: vc_t do
      assert credit[n][v] = DEPTH "credit missing after the network drained";
      assert buffer[n][v].count = 0 "flit left behind after the network drained";
    endfor;
  endfor;
  reset_network();
endrule;

-- ENTRY

ruleset n: node_t; u: unit_t; out: index_t do
  rule "entry allocates a data VC"
    waiting(n, u) < PACKETS
    & isundefined(entry_vc[n][u])
    & isundefined(owner[n][out])
    & allowed(n, destination(waiting(n, u)), entry_starts(), 1, out)
  ==>
  begin
    owner[n][out] := 4 + u;
    entry_vc[n][u] := out;
  endrule;
endruleset;

ruleset n: node_t; u: unit_t do
  rule "entry sends a data flit"
    waiting(n, u) < PACKETS
    & !isundefined(entry_vc[n][u])
    & credit[n][entry_vc[n][u]] > 0
  ==>
  var
    f: flit_t;
    v: vc_t;
  begin
    f.packet := waiting(n, u);
    v := entry_vc[n][u];
    if sent[f.packet] = 0 then
      f.kind := HEAD;
    else
      f.kind := TAIL;
      undefine entry_vc[n][u];
    endif;
    credit[n][v] := credit[n][v] - 1;
    sent[f.packet] := sent[f.packet] + 1;
    send(n, v, 4 + u, f);
  endrule;
endruleset;

ruleset n: node_t; out: index_t do
  rule "notification allocates a VC"
    !isundefined(note[n])
    & isundefined(note_vc[n])
    & isundefined(owner[n][2 + out])
    & allowed(n, source(note[n]), true, 0, out)
  ==>
  begin
    owner[n][2 + out] := 6;
    note_vc[n] := out;
  endrule;
endruleset;

ruleset n: node_t do
  rule "notification enters the ring"
    !isundefined(note_vc[n])
    & credit[n][2 + note_vc[n]] > 0
  ==>
  var
    f: flit_t;
    v: vc_t;
  begin
    f.packet := note[n];
    f.kind := NOTE;
    v := 2 + note_vc[n];
    undefine note[n];
    undefine note_vc[n];
    credit[n][v] := credit[n][v] - 1;
    send(n, v, 6, f);
  endrule;
endruleset;

-- ROUTER

ruleset n: node_t; v: vc_t; out: index_t do
  rule "input allocates a VC"
    buffer[n][v].count > 0
    & isundefined(route[n][v])
    & buffer[n][v].slot[0].kind != TAIL
    & flit_destination(buffer[n][v].slot[0]) != n
    & isundefined(owner[n][2 * (v / 2) + out])
    & allowed(n, flit_destination(buffer[n][v].slot[0]), false, v % 2, out)
  ==>
  begin
    owner[n][2 * (v / 2) + out] := v;
    route[n][v] := 2 * (v / 2) + out;
  endrule;
endruleset;

ruleset n: node_t; v: vc_t do
  rule "input sends a flit"
    buffer[n][v].count > 0
    & !isundefined(route[n][v])
    & credit[n][route[n][v]] > 0
  ==>
  var
    f: flit_t;
    o: vc_t;
  begin
    f := buffer[n][v].slot[0];
    o := route[n][v];
    if f.kind != HEAD then
      undefine route[n][v];
    endif;
    free_slot(n, v);
    credit[n][o] := credit[n][o] - 1;
    send(n, o, v, f);
  endrule;

  -- The tail waits while the notification slot is full, so data ejection
  -- depends on the notification class, which never depends on data.
  rule "data flit ejected"
    buffer[n][v].count > 0
    & buffer[n][v].slot[0].kind != NOTE
    & destination(buffer[n][v].slot[0].packet) = n
    & (buffer[n][v].slot[0].kind = TAIL | isundefined(ejecting[n]))
    & (buffer[n][v].slot[0].kind = HEAD | !NOTIFY | isundefined(note[n]))
  ==>
  var
    f: flit_t;
  begin
    f := buffer[n][v].slot[0];
    free_slot(n, v);
    if f.kind = HEAD then
      ejecting[n] := f.packet;
    else
      if isundefined(ejecting[n]) then
        error "tail ejected without its head";
      endif;
      if ejecting[n] != f.packet then
        error "tail ejected into another packet";
      endif;
      if delivered[f.packet] then
        error "packet delivered twice";
      endif;
      undefine ejecting[n];
      delivered[f.packet] := true;
      if NOTIFY then
        note[n] := f.packet;
      endif;
    endif;
  endrule;

  rule "notification consumed"
    buffer[n][v].count > 0
    & buffer[n][v].slot[0].kind = NOTE
    & source(buffer[n][v].slot[0].packet) = n
  ==>
  var
    p: packet_t;
  begin
    p := buffer[n][v].slot[0].packet;
    free_slot(n, v);
    if !delivered[p] | consumed[p] then
      error "notification without a delivered packet";
    endif;
    consumed[p] := true;
  endrule;
endruleset;

-- PROPERTIES

invariant "every buffer slot is owned once"
  forall n: node_t do
    forall v: vc_t do
      credit[n][v] + buffer[(n + 1) % NODES][v].count + returning[n][v] = DEPTH
    endforall
  endforall;

invariant "strict rule keeps the wrap link on the second VC"
  !STRICT
  | forall c: index_t do
      credit[WRAP][2 * c] = DEPTH & isundefined(owner[WRAP][2 * c])
      & credit[1][2 * c + 1] = DEPTH & credit[2][2 * c + 1] = DEPTH
    endforall;

cover "wrap link carries a first VC"
  STRICT | exists c: index_t do !isundefined(owner[WRAP][2 * c]) endexists;

cover "link 1 carries a second VC"
  STRICT | exists c: index_t do !isundefined(owner[1][2 * c + 1]) endexists;
