const
  QUEUE_DEPTH: 2;      -- queue of ingress 0
  OTHER_DEPTH: 1;      -- queue of ingress 1
  WINDOW: 4;
  STAGE_DEPTH: 5;      -- 6 in the RTL, 5 is the least that holds every grant in flight
  PARTNER_DEPTH: 1;    -- downstream buffer
  LEVELS: 2;           -- mapped urgency levels of ingress 0
  OTHER_LEVELS: 1;     -- the top mapped urgency levels that ingress 1 uses
  HOLD_LIMIT: 3;       -- longest hold-off draw, 7 in the RTL
  TAG_DEST: 0;         -- egresses are symmetric, so one of them carries the tag
  TAGGING: 0;          -- 0 leaves out the order checks
  STALL_LIMIT: 24;     -- cycles without a departure that a draining switch may take
  HELD_LIMIT: 20;

type
  ingress_t: 0..1;
  egress_t: 0..1;
  queue_count_t: 0..QUEUE_DEPTH;
  window_t: 0..WINDOW;
  stage_count_t: 0..STAGE_DEPTH;
  partner_count_t: 0..PARTNER_DEPTH;
  urgency_t: 0..LEVELS-1;
  arrival_t: 0..2*LEVELS;   -- 0 none, else 1 + dest * LEVELS + urgency
  color_t: enum { Plain, Tagged, Later };

  flit_t: record
    dest: egress_t;
    urgency: urgency_t;     -- mapped urgency
  end;

  -- what travels past the send register
  cargo_t: record
    dest: egress_t;
    color: color_t;
  end;

  -- allow, urgency and run for one egress
  allowance_t: record
    allow: window_t;
    urgency: urgency_t;
    run: 0..3;
  end;

  request_set_t: array [egress_t] of allowance_t;

  -- grant delay line entry, the level is kept for the urgency check only
  grant_t: record
    valid: boolean;
    ingress: ingress_t;
    level: urgency_t;
  end;

  ingress_state_t: record
    count: queue_count_t;
    queue: array [0..QUEUE_DEPTH-1] of flit_t;
    depth: window_t;                              -- D
    suspended: boolean;
    holding: boolean;                             -- hold-off running
    held_edges: 0..HOLD_LIMIT;                    -- edges of the hold-off so far
    holdable: boolean;                            -- may_hold, kept to make the guard cheap
    request: request_set_t;                       -- E1
    grant: array [egress_t] of boolean;           -- E4
    send_valid: boolean;                          -- E5
    send: cargo_t;
  end;

  partition_state_t: record
    allowance: array [ingress_t] of allowance_t;  -- E2
    older: array [ingress_t] of array [ingress_t] of boolean;
    line: array [0..2] of grant_t;                -- 0 is the grant register (E3)
    head_valid: boolean;                          -- E6
    head: cargo_t;
    staged: stage_count_t;
    staging: array [0..STAGE_DEPTH-1] of cargo_t;
    credit: partner_count_t;
    occupancy: partner_count_t;                   -- downstream buffer
  end;

  requests_t: array [ingress_t] of request_set_t;
  flags_t: array [ingress_t] of boolean;
  cargoes_t: array [ingress_t] of cargo_t;

var
  ingress: array [ingress_t] of ingress_state_t;
  partition: array [egress_t] of partition_state_t;
  tag_active: boolean;
  held: 0..HELD_LIMIT;            -- flits taken in and not yet sent on
  departed: boolean;
  stalled: 0..STALL_LIMIT;        -- cycles in a row with no arrival, every credit returned, no departure

-- HELPERS

-- highest mapped urgency at positions from position to limit - 1
function effective(i: ingress_t; position: queue_count_t; limit: queue_count_t): urgency_t;
var level: urgency_t;
begin
  level := 0;
  for k := 0 to QUEUE_DEPTH-1 do
    if k >= position & k < limit then
      if ingress[i].queue[k].urgency > level then
        level := ingress[i].queue[k].urgency;
      end;
    end;
  end;
  return level;
end;

-- flits from the head onwards bound for the head's egress, within the window
function head_run(i: ingress_t): window_t;
var run: window_t;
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

function unseen(j: egress_t; i: ingress_t): 0..3;
var n: 0..3;
begin
  n := 0;
  for k := 0 to 2 do
    if partition[j].line[k].valid then
      if partition[j].line[k].ingress = i then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- grants whose flits can still land, a grant not used is freed at its landing edge
function in_flight(j: egress_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for k := 0 to 2 do
    if partition[j].line[k].valid then
      n := n + 1;
    end;
  end;
  if partition[j].head_valid then
    n := n + 1;
  end;
  return n;
end;

-- the coming edge may start or continue a hold-off
function may_hold(i: ingress_t): boolean;
begin
  if ingress[i].holding then
    return ingress[i].held_edges < HOLD_LIMIT;
  end;
  if ingress[i].suspended & ingress[i].count > 0 then
    return ingress[i].grant[ingress[i].queue[0].dest];
  end;
  return false;
end;

-- a suspended ingress allows only the head's run
function withdrawn(i: ingress_t): boolean;
begin
  if !ingress[i].suspended | ingress[i].count = 0 then
    return true;
  end;
  for j: egress_t do
    if j != ingress[i].queue[0].dest & ingress[i].request[j].allow > 0 then
      return false;
    end;
  end;
  return ingress[i].request[ingress[i].queue[0].dest].allow = head_run(i);
end;

procedure clear_colors();
begin
  for i: ingress_t do
    if ingress[i].send_valid then
      ingress[i].send.color := Plain;
    end;
  end;
  for j: egress_t do
    if partition[j].head_valid then
      partition[j].head.color := Plain;
    end;
    for k := 0 to STAGE_DEPTH-1 do
      if k < partition[j].staged then
        partition[j].staging[k].color := Plain;
      end;
    end;
  end;
end;

function count_flits(): 0..HELD_LIMIT;
var n: 0..HELD_LIMIT;
begin
  n := 0;
  for i: ingress_t do
    n := n + ingress[i].count;
    if ingress[i].send_valid then n := n + 1; end;
  end;
  for j: egress_t do
    if partition[j].head_valid then n := n + 1; end;
    n := n + partition[j].staged;
  end;
  return n;
end;

function tagged_count(): 0..16;
var n: 0..16;
begin
  n := 0;
  for i: ingress_t do
    if ingress[i].send_valid then
      if ingress[i].send.color = Tagged then n := n + 1; end;
    end;
  end;
  for j: egress_t do
    if partition[j].head_valid then
      if partition[j].head.color = Tagged then n := n + 1; end;
    end;
    for k := 0 to STAGE_DEPTH-1 do
      if k < partition[j].staged then
        if partition[j].staging[k].color = Tagged then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- ingress 0 sends to the tagged egress at the coming edge
function sends_tag_dest(): boolean;
begin
  if ingress[0].count = 0 then
    return false;
  end;
  return ingress[0].queue[0].dest = TAG_DEST & ingress[0].grant[TAG_DEST];
end;

-- flit leaves the egress register
procedure deliver(j: egress_t; cargo: cargo_t);
begin
  assert cargo.dest = j "flit left at another egress";
  assert partition[j].occupancy < PARTNER_DEPTH "flit sent without a credit";
  partition[j].occupancy := partition[j].occupancy + 1;
  held := held - 1;
  departed := true;
  if cargo.color = Later & tag_active then
    error "flit overtook an older flit of its pair";
  end;
  if cargo.color = Tagged then
    tag_active := false;
    clear_colors();
  end;
end;

-- INGRESS EDGE

-- Runs before the partition edges, so the partitions still hold their values
-- from before the edge.
procedure ingress_edge(i: ingress_t; arrival: arrival_t; hold: boolean; tag: boolean);
var sent: boolean;
    wasted: boolean;
    ending: boolean;
    position: queue_count_t;
    dest: egress_t;
    kept: queue_count_t;
    window: window_t;
    run: window_t;
    level: urgency_t;
    flit: flit_t;
begin
  -- send or waste
  sent := false;
  wasted := false;
  position := 0;
  if ingress[i].count > 0 then
    dest := ingress[i].queue[0].dest;
    sent := ingress[i].grant[dest];
  end;
  for j: egress_t do
    if ingress[i].grant[j] & !(sent & j = dest) then
      wasted := true;
    end;
  end;

  if sent then
    assert position = 0 "flit left its ingress out of queue order";
    assert ingress[i].queue[position].dest = dest "grant used by a flit of another egress";
    assert partition[dest].line[1].valid & partition[dest].line[1].ingress = i
      "send without the grant two edges earlier";
    assert effective(i, position, ingress[i].count) >= partition[dest].line[1].level
      "flit sent on a grant won at a higher urgency";
    ingress[i].send_valid := true;
    ingress[i].send.dest := ingress[i].queue[position].dest;
    if tag then
      ingress[i].send.color := Tagged;
      tag_active := true;
    elsif tag_active & dest = TAG_DEST then
      ingress[i].send.color := Later;
    else
      ingress[i].send.color := Plain;
    end;
    for k := 0 to QUEUE_DEPTH-2 do
      if k >= position & k + 1 < ingress[i].count then
        ingress[i].queue[k] := ingress[i].queue[k+1];
      end;
    end;
    ingress[i].count := ingress[i].count - 1;
    undefine ingress[i].queue[ingress[i].count];
    if ingress[i].depth > 0 then
      ingress[i].depth := ingress[i].depth - 1;
    end;
  else
    ingress[i].send_valid := false;
    undefine ingress[i].send;
  end;

  -- suspension and hold-off
  -- The LFSR draw is replaced by a free choice at every edge of the hold-off,
  -- which gives every hold-off length from 0 to HOLD_LIMIT.
  ending := ingress[i].suspended & sent & !wasted;
  if wasted then
    ingress[i].suspended := true;
    ingress[i].holding := false;
    ingress[i].held_edges := 0;
  elsif sent then
    ingress[i].suspended := false;
  end;
  if ending then
    ingress[i].holding := true;
    ingress[i].held_edges := 0;
  end;

  -- arriving flit
  kept := ingress[i].count;
  if arrival > 0 then
    flit.dest := (arrival - 1) / LEVELS;
    flit.urgency := (arrival - 1) % LEVELS;
    ingress[i].queue[ingress[i].count] := flit;
    ingress[i].count := ingress[i].count + 1;
    held := held + 1;
  end;

  -- depth
  window := (ingress[i].count < WINDOW ? ingress[i].count : WINDOW);
  if window = 0 then
    ingress[i].depth := 0;
  else
    run := head_run(i);
    if ingress[i].suspended then
      ingress[i].depth := run;
    elsif ingress[i].holding & hold then
      ingress[i].depth := run;
      ingress[i].held_edges := ingress[i].held_edges + 1;
    else
      ingress[i].holding := false;
      ingress[i].held_edges := 0;
      if ingress[i].depth = 0 then
        ingress[i].depth := 1;
      elsif ingress[i].depth < window then
        ingress[i].depth := ingress[i].depth + 1;
      else
        ingress[i].depth := window;
      end;
      if ingress[i].depth < run then
        ingress[i].depth := run;
      end;
    end;
  end;

  -- allowance for each egress
  -- A held flit's effective urgency is taken over the flits held before the
  -- edge, and an arriving flit counts at its own mapped urgency.
  for j: egress_t do
    ingress[i].request[j].allow := 0;
    ingress[i].request[j].urgency := 0;
    ingress[i].request[j].run := 0;
  end;
  for p := 0 to WINDOW-1 do
    if p < ingress[i].depth then
      if p >= kept then
        level := ingress[i].queue[p].urgency;
      else
        level := effective(i, p, kept);
      end;
      dest := ingress[i].queue[p].dest;
      if ingress[i].request[dest].allow = 0 then
        ingress[i].request[dest].urgency := level;
      elsif level = ingress[i].request[dest].urgency & ingress[i].request[dest].run < 3 then
        ingress[i].request[dest].run := ingress[i].request[dest].run + 1;
      end;
      ingress[i].request[dest].allow := ingress[i].request[dest].allow + 1;
    end;
  end;

  -- grant register (E4)
  for j: egress_t do
    ingress[i].grant[j] := partition[j].line[0].valid & partition[j].line[0].ingress = i;
  end;
end;

-- PARTITION EDGE

procedure partition_edge(j: egress_t; pulse: boolean; requests: requests_t;
                         send_valid: flags_t; send: cargoes_t);
var winner: 0..2;
    best: boolean;
    eligible: array [ingress_t] of boolean;
    level: array [ingress_t] of urgency_t;
    landing_valid: boolean;
    landing: cargo_t;
    sent: boolean;
    reserve: boolean;
begin
  -- arbitration on the registered allowances
  reserve := partition[j].staged + in_flight(j) + 1 <= STAGE_DEPTH;
  for i: ingress_t do
    eligible[i] := reserve & partition[j].allowance[i].allow > unseen(j, i);
    level[i] := 0;
    if eligible[i] & unseen(j, i) <= partition[j].allowance[i].run then
      level[i] := partition[j].allowance[i].urgency;
    end;
  end;
  winner := 2;
  for i: ingress_t do
    if eligible[i] then
      best := true;
      for k: ingress_t do
        if k != i & eligible[k] then
          if level[k] > level[i] then
            best := false;
          elsif level[k] = level[i] & partition[j].older[k][i] then
            best := false;
          end;
        end;
      end;
      if best then
        assert winner = 2 "two winners";
        winner := i;
      end;
    end;
  end;

  -- landing (E7), one edge after the registered head loaded
  landing_valid := partition[j].head_valid;
  if landing_valid then
    landing := partition[j].head;
  end;

  -- registered head (E6) from the ingress granted three edges earlier
  partition[j].head_valid := false;
  undefine partition[j].head;
  for i: ingress_t do
    if send_valid[i] then
      if send[i].dest = j then
        assert partition[j].line[2].valid & partition[j].line[2].ingress = i
          "flit arrived without the grant three edges earlier";
        partition[j].head_valid := true;
        partition[j].head := send[i];
      end;
    end;
  end;

  -- grant delay line and age matrix
  for k := 2 to 1 by -1 do
    partition[j].line[k] := partition[j].line[k-1];
  end;
  if winner < 2 then
    partition[j].line[0].valid := true;
    partition[j].line[0].ingress := winner;
    partition[j].line[0].level := level[winner];
    for k: ingress_t do
      if k != winner then
        partition[j].older[winner][k] := false;
        partition[j].older[k][winner] := true;
      end;
    end;
  else
    partition[j].line[0].valid := false;
    undefine partition[j].line[0].ingress;
    undefine partition[j].line[0].level;
  end;

  -- egress register, staging bypassed when empty
  sent := false;
  if partition[j].credit > 0 then
    if partition[j].staged > 0 then
      deliver(j, partition[j].staging[0]);
      for k := 0 to STAGE_DEPTH-2 do
        if k + 1 < partition[j].staged then
          partition[j].staging[k] := partition[j].staging[k+1];
        end;
      end;
      partition[j].staged := partition[j].staged - 1;
      undefine partition[j].staging[partition[j].staged];
      sent := true;
    elsif landing_valid then
      deliver(j, landing);
      landing_valid := false;
      sent := true;
    end;
  end;
  if landing_valid then
    if !tag_active then
      landing.color := Plain;
    end;
    assert partition[j].staged < STAGE_DEPTH "staging overflow";
    partition[j].staging[partition[j].staged] := landing;
    partition[j].staged := partition[j].staged + 1;
  end;

  -- credit counter
  if sent then
    partition[j].credit := partition[j].credit - 1;
  end;
  if pulse then
    partition[j].occupancy := partition[j].occupancy - 1;
    partition[j].credit := partition[j].credit + 1;
  end;

  -- allowance registers (E2)
  for i: ingress_t do
    partition[j].allowance[i] := requests[i][j];
  end;
end;

-- START

ruleset first: ingress_t do
  startstate
  begin
    for i: ingress_t do
      ingress[i].count := 0;
      undefine ingress[i].queue;
      ingress[i].depth := 0;
      ingress[i].suspended := false;
      ingress[i].holding := false;
      ingress[i].held_edges := 0;
      ingress[i].holdable := false;
      for j: egress_t do
        ingress[i].request[j].allow := 0;
        ingress[i].request[j].urgency := 0;
        ingress[i].request[j].run := 0;
        ingress[i].grant[j] := false;
      end;
      ingress[i].send_valid := false;
      undefine ingress[i].send;
    end;
    for j: egress_t do
      for i: ingress_t do
        partition[j].allowance[i].allow := 0;
        partition[j].allowance[i].urgency := 0;
        partition[j].allowance[i].run := 0;
        for k: ingress_t do
          partition[j].older[i][k] := i != k & i = first;
        end;
      end;
      for k := 0 to 2 do
        partition[j].line[k].valid := false;
        undefine partition[j].line[k].ingress;
        undefine partition[j].line[k].level;
      end;
      partition[j].head_valid := false;
      undefine partition[j].head;
      partition[j].staged := 0;
      undefine partition[j].staging;
      partition[j].credit := PARTNER_DEPTH;
      partition[j].occupancy := 0;
    end;
    tag_active := false;
    held := 0;
    undefine departed;
    stalled := 0;
  end;
end;

-- CLOCK EDGE

ruleset tag: 0..TAGGING; pulse0: boolean; pulse1: boolean; hold0: boolean; hold1: boolean;
        arrival0: arrival_t; arrival1: arrival_t do
  rule "clock edge"
    (hold0 -> ingress[0].holdable)
    & (hold1 -> ingress[1].holdable)
    & (arrival1 > 0 -> ingress[1].count < OTHER_DEPTH & (arrival1 - 1) % LEVELS >= LEVELS - OTHER_LEVELS)
    & (arrival0 > 0 -> ingress[0].count < QUEUE_DEPTH)
    & (pulse0 -> partition[0].occupancy > 0)
    & (pulse1 -> partition[1].occupancy > 0)
    & (tag = 1 -> (!tag_active & sends_tag_dest()))
  ==>
  var drained: boolean;
      requests: requests_t;
      send_valid: flags_t;
      send: cargoes_t;
  begin
    drained := arrival0 = 0 & arrival1 = 0
               & pulse0 = (partition[0].occupancy > 0) & pulse1 = (partition[1].occupancy > 0);
    departed := false;
    for i: ingress_t do
      requests[i] := ingress[i].request;
      send_valid[i] := ingress[i].send_valid;
      send[i] := ingress[i].send;
    end;

    ingress_edge(0, arrival0, hold0, tag = 1);
    ingress_edge(1, arrival1, hold1, false);
    partition_edge(0, pulse0, requests, send_valid, send);
    partition_edge(1, pulse1, requests, send_valid, send);
    for i: ingress_t do
      ingress[i].holdable := may_hold(i);
    end;

    -- progress while draining
    if drained & !departed & held > 0 then
      assert stalled + 1 < STALL_LIMIT "a draining switch stopped sending";
      stalled := stalled + 1;
    else
      stalled := 0;
    end;
    undefine departed;
  end;
end;

-- PROPERTIES

invariant "a suspended ingress allows only the head's run"
  forall i: ingress_t do withdrawn(i) end;

invariant "grants in flight fit in staging"
  forall j: egress_t do partition[j].staged + in_flight(j) <= STAGE_DEPTH end;

invariant "credits match the partner buffer"
  forall j: egress_t do partition[j].credit + partition[j].occupancy = PARTNER_DEPTH end;

invariant "one tagged flit while tagged"
  TAGGING = 0 | tagged_count() = (tag_active ? 1 : 0);

invariant "flits conserved"
  held = count_flits();
