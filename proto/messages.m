const
  INGRESSES: 2;
  EGRESSES: 2;
  QUEUE_DEPTH: 2;      -- credits ingress 0 advertises
  OTHER_DEPTH: 1;      -- credits ingress 1 advertises
  WINDOW: 4;
  LEVELS: 1;           -- mapped urgency levels of ingress 0
  OTHER_LEVELS: 1;     -- the top mapped urgency levels that ingress 1 uses
  STAGE_DEPTH: 2;
  PARTNER_DEPTH: 1;    -- downstream buffer
  RESETS: 1;           -- 0 leaves out the fabric reset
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
  stage_count_t: 0..STAGE_DEPTH;
  partner_count_t: 0..PARTNER_DEPTH;
  urgency_t: 0..LEVELS-1;
  color_t: enum { Plain, Tagged, Later };
  phase_t: enum { Normal, InReset, Waiting };
  side_t: enum { Core, Upstream, Downstream };

  flit_t: record
    dest: egress_t;
    urgency: urgency_t;     -- mapped urgency
    color: color_t;
  end;

  allowance_t: record
    allow: queue_count_t;
    urgency: urgency_t;
    run: 0..3;
  end;

  ingress_state_t: record
    count: queue_count_t;
    queue: array [0..QUEUE_DEPTH-1] of flit_t;
    depth: queue_count_t;                          -- D
    suspended: boolean;
    holding: boolean;                              -- hold-off running
    resolved: array [egress_t] of stage_count_t;   -- grants resolved since the partition last took the allowance
    pending: queue_count_t;
  end;

  -- grants on their way to one ingress, oldest first, with the level each won at
  grants_t: record
    count: stage_count_t;
    level: array [0..STAGE_DEPTH-1] of urgency_t;
  end;

  partition_state_t: record
    allowance: array [ingress_t] of allowance_t;   -- registered level
    unseen: array [ingress_t] of stage_count_t;    -- grants not yet in the registered allowance
    granted: array [ingress_t] of grants_t;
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

function depth_of(i: ingress_t): queue_count_t;
begin
  return (i = 0 ? QUEUE_DEPTH : OTHER_DEPTH);
end;

function effective(i: ingress_t; position: queue_count_t): urgency_t;
var level: urgency_t;
begin
  level := 0;
  for k := 0 to QUEUE_DEPTH-1 do
    if k >= position & k < ingress[i].count then
      if ingress[i].queue[k].urgency > level then
        level := ingress[i].queue[k].urgency;
      end;
    end;
  end;
  return level;
end;

function head_run(i: ingress_t): queue_count_t;
var run: queue_count_t;
    open: boolean;
begin
  run := 0;
  open := true;
  for k := 0 to QUEUE_DEPTH-1 do
    if open & k < ingress[i].count & k < WINDOW then
      if ingress[i].queue[k].dest = ingress[i].queue[0].dest then
        run := run + 1;
      else
        open := false;
      end;
    end;
  end;
  return run;
end;

function window(i: ingress_t): queue_count_t;
begin
  return (ingress[i].count < WINDOW ? ingress[i].count : WINDOW);
end;

-- the level that ingress i drives to partition j
function allowance(i: ingress_t; j: egress_t): allowance_t;
var result: allowance_t;
    level: urgency_t;
begin
  result.allow := 0;
  result.urgency := 0;
  result.run := 0;
  for p := 0 to QUEUE_DEPTH-1 do
    if p < ingress[i].depth then
      if ingress[i].queue[p].dest = j then
        level := effective(i, p);
        if result.allow = 0 then
          result.urgency := level;
        elsif level = result.urgency & result.run < 3 then
          result.run := result.run + 1;
        end;
        result.allow := result.allow + 1;
      end;
    end;
  end;
  return result;
end;

function flits_for(i: ingress_t; j: egress_t): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for k := 0 to QUEUE_DEPTH-1 do
    if k < ingress[i].count then
      if ingress[i].queue[k].dest = j then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_flight(j: egress_t): 0..INGRESSES*STAGE_DEPTH;
var n: 0..INGRESSES*STAGE_DEPTH;
begin
  n := 0;
  for i: ingress_t do
    n := n + partition[j].granted[i].count;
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

function queued_tag(i: ingress_t): boolean;
begin
  for k := 0 to QUEUE_DEPTH-1 do
    if k < ingress[i].count then
      if ingress[i].queue[k].color = Tagged then
        return true;
      end;
    end;
  end;
  return false;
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

-- D after any change of the queue, suspension or hold-off
procedure settle(i: ingress_t);
var run: queue_count_t;
begin
  if ingress[i].count = 0 then
    ingress[i].depth := 0;
    return;
  end;
  run := head_run(i);
  if ingress[i].suspended | ingress[i].holding then
    ingress[i].depth := run;
  elsif ingress[i].depth < run then
    ingress[i].depth := run;
  end;
end;

procedure clear_switch();
begin
  for i: ingress_t do
    ingress[i].count := 0;
    undefine ingress[i].queue;
    ingress[i].depth := 0;
    ingress[i].suspended := false;
    ingress[i].holding := false;
    for j: egress_t do
      ingress[i].resolved[j] := 0;
    end;
    ingress[i].pending := 0;
  end;
  for j: egress_t do
    for i: ingress_t do
      partition[j].allowance[i].allow := 0;
      partition[j].allowance[i].urgency := 0;
      partition[j].allowance[i].run := 0;
      partition[j].unseen[i] := 0;
      partition[j].granted[i].count := 0;
      undefine partition[j].granted[i].level;
    end;
    partition[j].staged := 0;
    undefine partition[j].staging;
    partition[j].credit := 0;
  end;
end;

-- take the oldest grant of partition j to ingress i off its channel
procedure take_grant(i: ingress_t; j: egress_t; var level: urgency_t);
begin
  if partition[j].granted[i].count = 0 then
    error "grant resolved that was never made";
  end;
  level := partition[j].granted[i].level[0];
  for k := 0 to STAGE_DEPTH-2 do
    if k + 1 < partition[j].granted[i].count then
      partition[j].granted[i].level[k] := partition[j].granted[i].level[k+1];
    end;
  end;
  partition[j].granted[i].count := partition[j].granted[i].count - 1;
  undefine partition[j].granted[i].level[partition[j].granted[i].count];
  ingress[i].resolved[j] := ingress[i].resolved[j] + 1;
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
  if flit.color = Later & flit.dest = TAG_DEST & tag_active then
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
    source_credit[i] := depth_of(i);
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

ruleset i: ingress_t; d: egress_t; u: urgency_t; tag: boolean do
  rule "source sends a flit"
    phase[Upstream] != InReset
    & source_credit[i] > 0
    & (i = 1 -> u >= LEVELS - OTHER_LEVELS)
    & (tag -> (!tag_active & !episode & i = TAG_SOURCE & d = TAG_DEST))
  ==>
  var flit: flit_t;
  begin
    source_credit[i] := source_credit[i] - 1;
    flit.dest := d;
    flit.urgency := u;
    if tag then
      flit.color := Tagged;
      tag_active := true;
    elsif tag_active & i = TAG_SOURCE then
      flit.color := Later;
    else
      flit.color := Plain;
    end;

    if phase[Core] != InReset then
      if depth_of(i) - ingress[i].count - ingress[i].pending > 0 then
        ingress[i].queue[ingress[i].count] := flit;
        ingress[i].count := ingress[i].count + 1;
        settle(i);
      elsif UNCREDITED_DROP = 0 then
        error "flit arrived at the ingress with no credit outstanding";
      end;
    end;
  end;
end;

-- INGRESS

ruleset i: ingress_t do
  rule "ingress widens its allowance"
    phase[Core] != InReset
    & !ingress[i].suspended
    & !ingress[i].holding
    & ingress[i].depth < window(i)
  ==>
  begin
    ingress[i].depth := ingress[i].depth + 1;
  end;

  rule "hold-off ends"
    ingress[i].holding
  ==>
  begin
    ingress[i].holding := false;
    settle(i);
  end;

  rule "ingress returns a credit"
    phase[Core] = Normal
    & ingress[i].pending > 0
  ==>
  begin
    ingress[i].pending := ingress[i].pending - 1;
    if phase[Upstream] != InReset then
      assert source_credit[i] < depth_of(i) "source credit above the ingress queue depth";
      source_credit[i] := source_credit[i] + 1;
    end;
  end;
end;

-- Grants that reach the ingress at one edge are resolved together. Only a
-- grant from the head's egress sends, and it sends the head.
ruleset i: ingress_t; j: egress_t; both: boolean do
  rule "ingress resolves grants"
    phase[Core] != InReset
    & partition[j].granted[i].count > 0
    & (both -> (j = 0 & partition[1].granted[i].count > 0))
  ==>
  var taken: array [egress_t] of boolean;
      level: array [egress_t] of urgency_t;
      sent: boolean;
      wasted: boolean;
      dest: egress_t;
      position: queue_count_t;
  begin
    for e: egress_t do
      taken[e] := e = j | both;
      if taken[e] then
        take_grant(i, e, level[e]);
      end;
    end;

    sent := false;
    wasted := false;
    position := 0;
    if ingress[i].count > 0 then
      dest := ingress[i].queue[0].dest;
      sent := taken[dest];
    end;
    for e: egress_t do
      if taken[e] & !(sent & e = dest) then
        wasted := true;
      end;
    end;

    -- send and landing
    if sent then
      assert ingress[i].queue[position].dest = dest "flit landed at another egress";
      assert effective(i, position) >= level[dest] "flit sent on a grant won at a higher urgency";
      if ingress[i].queue[position].color = Later & queued_tag(i) then
        error "flit left its ingress out of queue order";
      end;
      assert partition[dest].staged < STAGE_DEPTH "staging overflow";
      partition[dest].staging[partition[dest].staged] := ingress[i].queue[position];
      partition[dest].staged := partition[dest].staged + 1;
      for k := 0 to QUEUE_DEPTH-1 do
        if k >= position & k + 1 < ingress[i].count then
          ingress[i].queue[k] := ingress[i].queue[k+1];
        end;
      end;
      ingress[i].count := ingress[i].count - 1;
      undefine ingress[i].queue[ingress[i].count];
      ingress[i].pending := ingress[i].pending + 1;
      if ingress[i].depth > 0 then
        ingress[i].depth := ingress[i].depth - 1;
      end;
    end;

    -- suspension and hold-off
    if wasted then
      ingress[i].suspended := true;
      ingress[i].holding := false;
    elsif sent & ingress[i].suspended then
      ingress[i].suspended := false;
      ingress[i].holding := true;
    end;
    settle(i);
  end;
end;

-- PARTITIONS

ruleset j: egress_t; i: ingress_t do
  rule "partition takes the allowance"
    phase[Core] != InReset
    & (ingress[i].resolved[j] > 0 | partition[j].allowance[i] != allowance(i, j))
  ==>
  begin
    if ingress[i].resolved[j] > partition[j].unseen[i] then
      error "allowance reports a grant that was never made";
    end;
    partition[j].unseen[i] := partition[j].unseen[i] - ingress[i].resolved[j];
    ingress[i].resolved[j] := 0;
    partition[j].allowance[i] := allowance(i, j);
  end;

  rule "partition grants"
    phase[Core] != InReset
    & partition[j].allowance[i].allow > partition[j].unseen[i]
    & partition[j].staged + in_flight(j) + 1 <= STAGE_DEPTH
  ==>
  var level: urgency_t;
  begin
    level := 0;
    if partition[j].unseen[i] <= partition[j].allowance[i].run then
      level := partition[j].allowance[i].urgency;
    end;
    partition[j].granted[i].level[partition[j].granted[i].count] := level;
    partition[j].granted[i].count := partition[j].granted[i].count + 1;
    partition[j].unseen[i] := partition[j].unseen[i] + 1;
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
  RESETS = 1 & !episode & !tag_active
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
          ingress[i].pending := depth_of(i);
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

invariant "grants outstanding fit the flits queued"
  forall i: ingress_t do forall j: egress_t do
    partition[j].granted[i].count <= flits_for(i, j)
  end end;

invariant "a suspended ingress allows only the head's run"
  forall i: ingress_t do
    (ingress[i].suspended & ingress[i].count > 0) -> ingress[i].depth = head_run(i)
  end;

invariant "upstream credits conserved"
  (!episode | (visited[Core] & visited[Upstream] & phase[Core] != InReset & phase[Upstream] != InReset))
  -> forall i: ingress_t do
       source_credit[i] + ingress[i].count + ingress[i].pending = depth_of(i)
     end;

invariant "downstream credits conserved"
  (!episode | (visited[Core] & visited[Downstream] & phase[Core] != InReset & phase[Downstream] != InReset))
  -> forall j: egress_t do
       partition[j].credit + partner[j].pending + partner[j].occupancy = PARTNER_DEPTH
     end;

liveness "tagged flit delivered"
  !tag_active;
