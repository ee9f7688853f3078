const
  INGRESSES: 2;
  EGRESSES: 2;
  QUEUE_DEPTH: 2;      -- credits each ingress advertises
  HISTORY: 4;
  STAGE_DEPTH: 2;
  PARTNER_DEPTH: 1;    -- downstream buffer
  RESET_OVERLAP: 1;    -- every end enters reset before any end leaves it
  START_DELAY: 1;      -- credit return waits until the link partner has left reset
  PARTNER_RESET: 1;    -- the downstream partner takes the fabric reset
  UNCREDITED_DROP: 0;  -- a receiver drops a flit that came with no credit outstanding
  TAG_SOURCE: 0;       -- ingresses and egresses are symmetric, so one pair carries the tag
  TAG_DEST: 0;

type
  ingress_t: 0..INGRESSES-1;
  egress_t: 0..EGRESSES-1;
  queue_count_t: 0..QUEUE_DEPTH;
  history_count_t: 0..HISTORY;
  stage_count_t: 0..STAGE_DEPTH;
  partner_count_t: 0..PARTNER_DEPTH;
  color_t: enum { Plain, Tagged, Later };
  answer_t: enum { Asked, Granted, Refused };
  phase_t: enum { Normal, InReset, Waiting };
  side_t: enum { Core, Upstream, Downstream };

  flit_t: record
    dest: egress_t;
    color: color_t;
  end;

  -- a request and the answer travelling back for it
  entry_t: record
    dest: egress_t;
    live: boolean;
    answer: answer_t;
  end;

  ingress_state_t: record
    count: queue_count_t;
    queue: array [0..QUEUE_DEPTH-1] of flit_t;
    used: history_count_t;
    history: array [0..HISTORY-1] of entry_t;
    recovering: boolean;
    pending: queue_count_t;
  end;

  partition_state_t: record
    granted: array [ingress_t] of history_count_t;
    staged: stage_count_t;
    staging: array [0..STAGE_DEPTH-1] of flit_t;
    credit: partner_count_t;
  end;

  partner_state_t: record
    occupancy: partner_count_t;
    pending: partner_count_t;
  end;

var
  ingress: array [ingress_t] of ingress_state_t;
  partition: array [egress_t] of partition_state_t;
  source_credit: array [ingress_t] of queue_count_t;
  partner: array [egress_t] of partner_state_t;
  phase: array [side_t] of phase_t;
  visited: array [side_t] of boolean;
  episode: boolean;
  tag_active: boolean;

-- HELPERS

function live_count(i: ingress_t): history_count_t;
var n: history_count_t;
begin
  n := 0;
  for k := 0 to HISTORY-1 do
    if k < ingress[i].used then
      if ingress[i].history[k].live then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- oldest request of ingress i still on its way to egress j, HISTORY if none
function oldest_asked(i: ingress_t; j: egress_t): history_count_t;
begin
  for k := 0 to HISTORY-1 do
    if k < ingress[i].used then
      if ingress[i].history[k].dest = j & ingress[i].history[k].answer = Asked then
        return k;
      end;
    end;
  end;
  return HISTORY;
end;

function oldest_answered(i: ingress_t): boolean;
begin
  if ingress[i].used = 0 then
    return false;
  end;
  return ingress[i].history[0].answer != Asked;
end;

function in_flight(j: egress_t): 0..INGRESSES*HISTORY;
var n: 0..INGRESSES*HISTORY;
begin
  n := 0;
  for i: ingress_t do
    n := n + partition[j].granted[i];
  end;
  return n;
end;

function partner_released(side: side_t): boolean;
begin
  switch side
    case Core: return visited[Upstream] & phase[Upstream] != InReset;
    case Downstream: return visited[Core] & phase[Core] != InReset;
  else
    return true;
  end;
end;

function tagged_count(): 0..8;
var n: 0..8;
begin
  n := 0;
  for i: ingress_t do
    for k := 0 to QUEUE_DEPTH-1 do
      if k < ingress[i].count then
        if ingress[i].queue[k].color = Tagged then n := n + 1; end;
      end;
    end;
  end;
  for j: egress_t do
    for k := 0 to STAGE_DEPTH-1 do
      if k < partition[j].staged then
        if partition[j].staging[k].color = Tagged then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- queue positions 1 to position all go to the head's egress
function in_run(i: ingress_t; position: queue_count_t): boolean;
begin
  for k := 1 to QUEUE_DEPTH-1 do
    if k <= position & k < ingress[i].count then
      if ingress[i].queue[k].dest != ingress[i].queue[0].dest then
        return false;
      end;
    end;
  end;
  return true;
end;

-- in recovery every live request names the head's egress
function recovery_on_head(i: ingress_t): boolean;
begin
  if !ingress[i].recovering then
    return true;
  end;
  if ingress[i].count = 0 then
    return false;
  end;
  for k := 0 to HISTORY-1 do
    if k < ingress[i].used then
      if ingress[i].history[k].live & ingress[i].history[k].dest != ingress[i].queue[0].dest then
        return false;
      end;
    end;
  end;
  return true;
end;

-- live requests stand for queue positions 0, 1, .. in order
function requests_match(i: ingress_t): boolean;
var position: history_count_t;
begin
  position := 0;
  for k := 0 to HISTORY-1 do
    if k < ingress[i].used then
      if ingress[i].history[k].live then
        if position >= ingress[i].count then
          return false;
        end;
        if ingress[i].queue[position].dest != ingress[i].history[k].dest then
          return false;
        end;
        position := position + 1;
      end;
    end;
  end;
  return true;
end;

procedure clear_colors();
begin
  for i: ingress_t do
    for k := 0 to QUEUE_DEPTH-1 do
      if k < ingress[i].count then
        ingress[i].queue[k].color := Plain;
      end;
    end;
  end;
  for j: egress_t do
    for k := 0 to STAGE_DEPTH-1 do
      if k < partition[j].staged then
        partition[j].staging[k].color := Plain;
      end;
    end;
  end;
end;

procedure clear_switch();
begin
  for i: ingress_t do
    ingress[i].count := 0;
    undefine ingress[i].queue;
    ingress[i].used := 0;
    undefine ingress[i].history;
    ingress[i].recovering := false;
    ingress[i].pending := 0;
  end;
  for j: egress_t do
    for i: ingress_t do
      partition[j].granted[i] := 0;
    end;
    partition[j].staged := 0;
    undefine partition[j].staging;
    partition[j].credit := 0;
  end;
end;

procedure pop_history(i: ingress_t);
begin
  for k := 0 to HISTORY-2 do
    if k + 1 < ingress[i].used then
      ingress[i].history[k] := ingress[i].history[k+1];
    end;
  end;
  ingress[i].used := ingress[i].used - 1;
  undefine ingress[i].history[ingress[i].used];
end;

procedure pop_queue(i: ingress_t);
begin
  for k := 0 to QUEUE_DEPTH-2 do
    if k + 1 < ingress[i].count then
      ingress[i].queue[k] := ingress[i].queue[k+1];
    end;
  end;
  ingress[i].count := ingress[i].count - 1;
  undefine ingress[i].queue[ingress[i].count];
end;

-- the send and its landing, one grant each
procedure land(i: ingress_t; j: egress_t; empty: boolean);
begin
  if partition[j].granted[i] = 0 then
    error "send without a grant";
  end;
  partition[j].granted[i] := partition[j].granted[i] - 1;
  if !empty then
    assert ingress[i].queue[0].dest = j "flit landed at another egress";
    assert partition[j].staged < STAGE_DEPTH "staging overflow";
    partition[j].staging[partition[j].staged] := ingress[i].queue[0];
    partition[j].staged := partition[j].staged + 1;
  end;
end;

-- arrival at the downstream partner
procedure deliver(j: egress_t; flit: flit_t);
begin
  if phase[Downstream] = InReset then
    return;
  end;
  if PARTNER_DEPTH - partner[j].occupancy - partner[j].pending = 0 then
    if UNCREDITED_DROP = 1 then
      return;
    end;
    error "flit arrived at the partner with no credit outstanding";
  end;
  partner[j].occupancy := partner[j].occupancy + 1;
  assert flit.dest = j "flit delivered to another egress";
  if flit.color = Later & tag_active then
    error "flit overtook an older flit of its pair";
  end;
  if flit.color = Tagged then
    tag_active := false;
    clear_colors();
  end;
end;

-- START

startstate
begin
  clear_switch();
  for i: ingress_t do
    source_credit[i] := QUEUE_DEPTH;
  end;
  for j: egress_t do
    partition[j].credit := PARTNER_DEPTH;
    partner[j].occupancy := 0;
    partner[j].pending := 0;
  end;
  for s: side_t do
    phase[s] := Normal;
    visited[s] := false;
  end;
  episode := false;
  tag_active := false;
end;

-- UPSTREAM SOURCES

ruleset i: ingress_t; d: egress_t; tag: boolean do
  rule "source sends a flit"
    phase[Upstream] != InReset
    & source_credit[i] > 0
    & (tag -> (!tag_active & !episode & i = TAG_SOURCE & d = TAG_DEST))
  ==>
  var flit: flit_t;
  begin
    source_credit[i] := source_credit[i] - 1;
    flit.dest := d;
    if tag then
      flit.color := Tagged;
      tag_active := true;
    elsif tag_active & i = TAG_SOURCE & d = TAG_DEST then
      flit.color := Later;
    else
      flit.color := Plain;
    end;

    if phase[Core] != InReset then
      if QUEUE_DEPTH - ingress[i].count - ingress[i].pending > 0 then
        ingress[i].queue[ingress[i].count] := flit;
        ingress[i].count := ingress[i].count + 1;
      elsif UNCREDITED_DROP = 0 then
        error "flit arrived at the ingress with no credit outstanding";
      end;
    end;
  end;
end;

-- INGRESS

ruleset i: ingress_t do
  -- in recovery only the head's run is requested
  rule "ingress requests the next flit"
    phase[Core] != InReset
    & ingress[i].used < HISTORY
    & live_count(i) < ingress[i].count
    & (ingress[i].recovering -> in_run(i, live_count(i)))
  ==>
  var position: queue_count_t;
  begin
    position := live_count(i);
    ingress[i].history[ingress[i].used].dest := ingress[i].queue[position].dest;
    ingress[i].history[ingress[i].used].live := true;
    ingress[i].history[ingress[i].used].answer := Asked;
    ingress[i].used := ingress[i].used + 1;
  end;

  rule "ingress resolves its oldest request"
    phase[Core] != InReset
    & oldest_answered(i)
  ==>
  var dest: egress_t;
      live: boolean;
      granted: boolean;
      keep: boolean;
      position: queue_count_t;
  begin
    dest := ingress[i].history[0].dest;
    live := ingress[i].history[0].live;
    granted := ingress[i].history[0].answer = Granted;
    pop_history(i);

    if granted & live then
      assert ingress[i].count > 0 "grant for an empty queue";
      assert ingress[i].queue[0].dest = dest "grant used by a flit of another egress";
      land(i, dest, false);
      pop_queue(i);
      ingress[i].pending := ingress[i].pending + 1;
      ingress[i].recovering := false;
    elsif granted then
      land(i, dest, true);
    elsif live then
      -- refusal: newer live requests move up one position while their egress matches
      ingress[i].recovering := true;
      keep := true;
      position := 0;
      for k := 0 to HISTORY-2 do
        if k < ingress[i].used then
          if ingress[i].history[k].live then
            position := position + 1;
            assert position < ingress[i].count "live request beyond the queue";
            if ingress[i].queue[position].dest != ingress[i].queue[position-1].dest then
              keep := false;
            end;
            if !keep then
              ingress[i].history[k].live := false;
            end;
          end;
        end;
      end;
    end;
  end;

  rule "ingress returns a credit"
    phase[Core] = Normal
    & ingress[i].pending > 0
  ==>
  begin
    ingress[i].pending := ingress[i].pending - 1;
    if phase[Upstream] != InReset then
      assert source_credit[i] < QUEUE_DEPTH "source credit above the ingress queue depth";
      source_credit[i] := source_credit[i] + 1;
    end;
  end;
end;

-- PARTITIONS

ruleset j: egress_t; i: ingress_t; grant: boolean do
  rule "partition answers a request"
    phase[Core] != InReset
    & oldest_asked(i, j) < HISTORY
    & (grant -> partition[j].staged + in_flight(j) + 1 <= STAGE_DEPTH)
  ==>
  var k: history_count_t;
  begin
    k := oldest_asked(i, j);
    if grant then
      ingress[i].history[k].answer := Granted;
      partition[j].granted[i] := partition[j].granted[i] + 1;
    else
      ingress[i].history[k].answer := Refused;
    end;
  end;
end;

ruleset j: egress_t do
  rule "egress sends a flit"
    phase[Core] != InReset
    & partition[j].staged > 0
    & partition[j].credit > 0
  ==>
  var flit: flit_t;
  begin
    partition[j].credit := partition[j].credit - 1;
    flit := partition[j].staging[0];
    for k := 0 to STAGE_DEPTH-2 do
      if k + 1 < partition[j].staged then
        partition[j].staging[k] := partition[j].staging[k+1];
      end;
    end;
    partition[j].staged := partition[j].staged - 1;
    undefine partition[j].staging[partition[j].staged];
    deliver(j, flit);
  end;
end;

-- DOWNSTREAM PARTNERS

ruleset j: egress_t do
  rule "partner drains a flit"
    phase[Downstream] != InReset
    & partner[j].occupancy > 0
  ==>
  begin
    partner[j].occupancy := partner[j].occupancy - 1;
    partner[j].pending := partner[j].pending + 1;
  end;

  rule "partner returns a credit"
    phase[Downstream] = Normal
    & partner[j].pending > 0
  ==>
  begin
    partner[j].pending := partner[j].pending - 1;
    if phase[Core] != InReset then
      assert partition[j].credit < PARTNER_DEPTH "egress credit above the partner buffer";
      partition[j].credit := partition[j].credit + 1;
    end;
  end;
end;

-- FABRIC RESET

rule "fabric reset begins"
  !episode & !tag_active
==>
begin
  episode := true;
end;

ruleset side: side_t do
  rule "end enters reset"
    episode & !visited[side]
  ==>
  begin
    visited[side] := true;
    switch side
      case Core:
        phase[Core] := InReset;
        clear_switch();
      case Upstream:
        phase[Upstream] := InReset;
        for i: ingress_t do
          source_credit[i] := 0;
        end;
      case Downstream:
        if PARTNER_RESET = 1 then
          phase[Downstream] := InReset;
        end;
    end;
  end;

  rule "end leaves reset"
    phase[side] = InReset
    & (RESET_OVERLAP = 0 | forall s: side_t do visited[s] end)
  ==>
  begin
    switch side
      case Core:
        phase[Core] := Waiting;
        for i: ingress_t do
          ingress[i].pending := QUEUE_DEPTH;
        end;
      case Upstream:
        phase[Upstream] := Normal;
      case Downstream:
        -- the partner keeps its buffered flits and offers its free slots again
        phase[Downstream] := Waiting;
        for j: egress_t do
          partner[j].pending := PARTNER_DEPTH - partner[j].occupancy;
        end;
    end;
  end;

  rule "end starts credit return"
    phase[side] = Waiting
    & (START_DELAY = 0 | partner_released(side))
  ==>
  begin
    phase[side] := Normal;
  end;
end;

rule "fabric reset ends"
  episode & forall s: side_t do visited[s] & phase[s] = Normal end
==>
begin
  episode := false;
  for s: side_t do
    visited[s] := false;
  end;
end;

-- PROPERTIES

invariant "one tagged flit while tagged"
  tagged_count() = (tag_active ? 1 : 0);

invariant "live requests match the queue"
  forall i: ingress_t do requests_match(i) end;

invariant "recovery requests only the head's egress"
  forall i: ingress_t do recovery_on_head(i) end;

invariant "upstream credits conserved"
  (!episode | (visited[Core] & visited[Upstream] & phase[Core] != InReset & phase[Upstream] != InReset))
  -> forall i: ingress_t do
       source_credit[i] + ingress[i].count + ingress[i].pending = QUEUE_DEPTH
     end;

invariant "downstream credits conserved"
  (!episode | (visited[Core] & visited[Downstream] & phase[Core] != InReset & phase[Downstream] != InReset))
  -> forall j: egress_t do
       partition[j].credit + partner[j].pending + partner[j].occupancy = PARTNER_DEPTH
     end;

liveness "tagged flit delivered"
  !tag_active;
