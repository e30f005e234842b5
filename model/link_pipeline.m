-- CONFIGURATION

const
  DEPTH: 2;               -- DATA_VC_DEPTH
  NOTE_DEPTH: 2;
  FORWARD: 2;             -- flit registers after ST, 2 on a folded X link, 2 (output and port register) on Y
  BACKWARD: 2;            -- credit registers before SA, 2 on a folded X link (link and tile credit register), 1 (credit register) on Y
  SATURATE: false;        -- every VC in use always bids and the receiver forwards at once
  DATA_VCS: 2;            -- data VCs in use when saturated
  NOTES: false;           -- notification VCs in use when saturated
  LOOP: FORWARD + BACKWARD + 3;

-- TYPES

type
  vc_t: 0..3;
  choice_t: 0..4;         -- 4 stands for no grant
  count_t: 0..6;

-- STATE

var
  credit: array [vc_t] of count_t;          -- sender's count per receiver VC
  sent: vc_t;                               -- sender grant, the flit is in ST
  flit_link: array [1..FORWARD] of vc_t;    -- VC of the flit in each register
  occupancy: array [vc_t] of count_t;       -- receiver buffer, the entry in ST included
  reading: vc_t;                            -- receiver grant, also its credit register
  credit_link: array [1..BACKWARD] of vc_t;
  history: array [1..LOOP] of vc_t;         -- sender grants of the last LOOP cycles
  cycles: 0..LOOP;

-- FUNCTIONS

function depth(v: vc_t): count_t;
begin
  if v < 2 then
    return DEPTH;
  endif;
  return NOTE_DEPTH;
end;

function bidding(v: vc_t): boolean;
begin
  return !SATURATE | v < DATA_VCS | (v >= 2 & NOTES);
end;

function arriving(v: vc_t): boolean;
begin
  return !isundefined(credit_link[BACKWARD]) & credit_link[BACKWARD] = v;
end;

-- A credit is counted in the cycle it leaves the sender's credit register.
function eligible(v: vc_t): boolean;
begin
  return bidding(v) & (credit[v] > 0 | arriving(v));
end;

function unread(v: vc_t): boolean;
begin
  if !isundefined(reading) & reading = v then
    return occupancy[v] > 1;
  endif;
  return occupancy[v] > 0;
end;

function in_flight(v: vc_t): count_t;
var
  total: count_t;
begin
  total := 0;
  if !isundefined(sent) & sent = v then
    total := total + 1;
  endif;
  for i: 1..FORWARD do
    if !isundefined(flit_link[i]) & flit_link[i] = v then
      total := total + 1;
    endif;
  endfor;
  for i: 1..BACKWARD do
    if !isundefined(credit_link[i]) & credit_link[i] = v then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function grants(v: vc_t): 0..LOOP;
var
  total: 0..LOOP;
begin
  total := 0;
  for i: 1..LOOP do
    if !isundefined(history[i]) & history[i] = v then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function link_rate(): 0..LOOP;
var
  total: 0..LOOP;
begin
  total := 0;
  for i: 1..LOOP do
    if !isundefined(history[i]) then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function saturated_rate(): 0..LOOP;
var
  total: 0..20;
begin
  total := 0;
  for v: vc_t do
    if bidding(v) then
      total := total + depth(v);
    endif;
  endfor;
  if total > LOOP then
    return LOOP;
  endif;
  return total;
end;

-- Register copy that keeps an empty register empty.
procedure load(var target: vc_t; var origin: vc_t);
begin
  if isundefined(origin) then
    undefine target;
  else
    target := origin;
  endif;
end;

-- RESET

startstate "reset"
begin
  undefine sent;
  undefine flit_link;
  undefine reading;
  undefine credit_link;
  undefine history;
  for v: vc_t do
    credit[v] := depth(v);
    occupancy[v] := 0;
  endfor;
  cycles := 0;
endstartstate;

-- CLOCK CYCLE

-- In free running the sender may bid or not on any VC and the receiver may
-- stall, so every ruleset choice that passes the guard is a legal cycle.
ruleset grant: choice_t; forward: choice_t do
  rule "clock"
    (grant = 4 & (!SATURATE | !exists v: vc_t do eligible(v) endexists)
     | grant < 4 & eligible(grant))
    & (forward = 4 & (!SATURATE | !exists v: vc_t do unread(v) endexists)
       | forward < 4 & unread(forward))
  ==>
  var
    i: 0..LOOP;
  begin
    -- sender SA and credit counters
    for v: vc_t do
      if arriving(v) then
        if credit[v] = depth(v) then
          error "credit count above depth";
        endif;
        credit[v] := credit[v] + 1;
      endif;
    endfor;
    if grant < 4 then
      if credit[grant] = 0 then
        error "credit count below zero";
      endif;
      credit[grant] := credit[grant] - 1;
    endif;

    -- receiver buffer write and read
    if !isundefined(flit_link[FORWARD]) then
      alias written: flit_link[FORWARD] do
        if occupancy[written] = depth(written) then
          error "receiver buffer overflow";
        endif;
        occupancy[written] := occupancy[written] + 1;
      endalias;
    endif;
    if !isundefined(reading) then
      occupancy[reading] := occupancy[reading] - 1;
    endif;

    -- link registers
    i := BACKWARD;
    while i > 1 do
      load(credit_link[i], credit_link[i - 1]);
      i := i - 1;
    end;
    load(credit_link[1], reading);
    i := FORWARD;
    while i > 1 do
      load(flit_link[i], flit_link[i - 1]);
      i := i - 1;
    end;
    load(flit_link[1], sent);

    -- SA grants registered
    if grant < 4 then
      sent := grant;
    else
      undefine sent;
    endif;
    if forward < 4 then
      reading := forward;
    else
      undefine reading;
    endif;

    -- Only saturated runs keep the grant history, to keep free running small.
    if SATURATE then
      i := LOOP;
      while i > 1 do
        load(history[i], history[i - 1]);
        i := i - 1;
      end;
      if grant < 4 then
        history[1] := grant;
      else
        undefine history[1];
      endif;
      if cycles < LOOP then
        cycles := cycles + 1;
      endif;
    endif;
  endrule;
endruleset;

-- PROPERTIES

invariant "every buffer slot is owned once"
  forall v: vc_t do
    credit[v] + in_flight(v) + occupancy[v] = depth(v)
  endforall;

invariant "a credit returns no sooner than the loop"
  forall v: vc_t do
    grants(v) <= depth(v)
  endforall;

invariant "saturated link carries min(credits, loop) flits per loop"
  !SATURATE | cycles < LOOP | link_rate() = saturated_rate();
