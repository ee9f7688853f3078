const
  QUEUE_DEPTH: 2;      -- queue of ingress 0
  OTHER_DEPTH: 1;      -- queue of ingress 1
  HISTORY: 4;          -- request register to send edge
  STAGE_DEPTH: 4;      -- 6 in the RTL, 4 still holds four grants in flight
  PARTNER_DEPTH: 1;    -- downstream buffer
  LEVELS: 2;           -- mapped urgency levels of ingress 0
  OTHER_LEVELS: 2;     -- the top mapped urgency levels that ingress 1 uses
  BACKOFF_LIMIT: 3;    -- empty request slots after a refusal that keeps nothing, at most
  TAG_DEST: 0;         -- egresses are symmetric, so one of them carries the tag
  TAGGING: 0;          -- 0 leaves out the order check
  STALL_LIMIT: 16;     -- cycles without a departure that a draining switch may take
  HELD_LIMIT: 20;

type
  ingress_t: 0..1;
  egress_t: 0..1;
  queue_count_t: 0..QUEUE_DEPTH;
  history_index_t: 0..HISTORY-1;
  stage_count_t: 0..STAGE_DEPTH;
  partner_count_t: 0..PARTNER_DEPTH;
  urgency_t: 0..LEVELS-1;
  arrival_t: 0..2*LEVELS;   -- 0 none, else 1 + dest * LEVELS + urgency
  color_t: enum { Plain, Tagged, Later };

  flit_t: record
    dest: egress_t;
    urgency: urgency_t;
  end;

  -- what travels past the send register
  cargo_t: record
    dest: egress_t;
    color: color_t;
  end;

  -- history entry: issued when the request register loaded a request, valid
  -- until the request is invalidated or resolved
  slot_t: record
    issued: boolean;
    valid: boolean;
    dest: egress_t;
    urgency: urgency_t;
  end;

  -- grant delay line entry
  grant_t: record
    valid: boolean;
    ingress: ingress_t;
  end;

  ingress_state_t: record
    count: queue_count_t;
    queue: array [0..QUEUE_DEPTH-1] of flit_t;
    history: array [history_index_t] of slot_t;   -- 0 is the request register
    recovering: boolean;
    backoff: 0..BACKOFF_LIMIT-1;                  -- empty slots that may still follow
    pausable: boolean;                            -- may_pause, kept to make the guard cheap
    grant: array [egress_t] of boolean;           -- E4
    send_valid: boolean;                          -- E5
    send: cargo_t;
  end;

  partition_state_t: record
    request: array [ingress_t] of boolean;        -- E2
    request_urgency: array [ingress_t] of urgency_t;
    older: array [ingress_t] of array [ingress_t] of boolean;
    line: array [0..2] of grant_t;                -- 0 is the grant register (E3)
    head_valid: boolean;                          -- E6
    head: cargo_t;
    staged: stage_count_t;
    staging: array [0..STAGE_DEPTH-1] of cargo_t;
    credit: partner_count_t;
    occupancy: partner_count_t;                   -- downstream buffer
  end;

  partitions_t: array [egress_t] of partition_state_t;
  slots_t: array [ingress_t] of slot_t;
  flags_t: array [ingress_t] of boolean;
  cargoes_t: array [ingress_t] of cargo_t;

var
  ingress: array [ingress_t] of ingress_state_t;
  partition: partitions_t;
  tag_active: boolean;
  held: 0..HELD_LIMIT;            -- flits taken in and not yet sent on
  departed: boolean;
  stalled: 0..STALL_LIMIT;        -- cycles in a row with no arrival, every credit returned, no departure

-- HELPERS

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

-- valid requests, oldest first, stand for queue positions 0, 1, ..
function requests_match(i: ingress_t): boolean;
var position: 0..HISTORY;
begin
  position := 0;
  for k := HISTORY-1 to 0 by -1 do
    if ingress[i].history[k].issued then
      if ingress[i].history[k].valid then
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

-- no valid request carries less than the mapped urgency of the flit it stands for
function urgency_held(i: ingress_t): boolean;
var position: 0..HISTORY;
begin
  position := 0;
  for k := HISTORY-1 to 0 by -1 do
    if ingress[i].history[k].issued then
      if ingress[i].history[k].valid then
        if position < ingress[i].count then
          if ingress[i].history[k].urgency < ingress[i].queue[position].urgency then
            return false;
          end;
        end;
        position := position + 1;
      end;
    end;
  end;
  return true;
end;

-- in recovery every valid request names the head's egress
function recovery_on_head(i: ingress_t): boolean;
begin
  if !ingress[i].recovering then
    return true;
  end;
  if ingress[i].count = 0 then
    return false;
  end;
  for k: history_index_t do
    if ingress[i].history[k].issued then
      if ingress[i].history[k].valid then
        if ingress[i].history[k].dest != ingress[i].queue[0].dest then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- entry k stays valid when the oldest request is refused
function prefix_keeps(i: ingress_t; k: history_index_t): boolean;
var oldest: slot_t;
begin
  oldest := ingress[i].history[HISTORY-1];
  for m := HISTORY-2 to 0 by -1 do
    if m >= k & ingress[i].history[m].issued then
      if ingress[i].history[m].valid then
        if ingress[i].history[m].dest != oldest.dest then
          return false;
        end;
        if ingress[i].history[m].urgency != oldest.urgency then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- the coming edge refuses the oldest request and keeps no newer one
function keeps_none(i: ingress_t): boolean;
var oldest: slot_t;
begin
  oldest := ingress[i].history[HISTORY-1];
  if !oldest.issued then
    return false;
  end;
  if !oldest.valid | ingress[i].grant[oldest.dest] then
    return false;
  end;
  for k := HISTORY-2 to 0 by -1 do
    if ingress[i].history[k].issued then
      if ingress[i].history[k].valid then
        if prefix_keeps(i, k) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- the request slot of the coming edge may be left empty by a backoff
function may_pause(i: ingress_t): boolean;
begin
  return ingress[i].backoff > 0 | keeps_none(i);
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

-- ingress i sends to egress j at the coming edge
function sends(i: ingress_t; j: egress_t): boolean;
begin
  if !ingress[i].history[HISTORY-1].issued then
    return false;
  end;
  return ingress[i].history[HISTORY-1].valid
         & ingress[i].history[HISTORY-1].dest = j
         & ingress[i].grant[j];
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
procedure ingress_edge(i: ingress_t; arrival: arrival_t; pause: boolean; tag: boolean);
var oldest: slot_t;
    send: boolean;
    refused: boolean;
    keep: array [0..HISTORY-2] of boolean;
    kept: 0..HISTORY;
    gated: boolean;
    hold: boolean;
    position: queue_count_t;
    flit: flit_t;
    grants: 0..2;
begin
  oldest := ingress[i].history[HISTORY-1];

  -- grant register against the oldest request
  grants := 0;
  for j: egress_t do
    if ingress[i].grant[j] then
      grants := grants + 1;
      assert oldest.issued & (!oldest.valid | oldest.dest = j) "grant without a request four edges earlier";
    end;
  end;
  assert grants <= 1 "two partitions granted one request";

  -- resolution
  send := false;
  refused := false;
  if oldest.issued then
    if oldest.valid then
      if ingress[i].grant[oldest.dest] then
        send := true;
      else
        refused := true;
      end;
    end;
  end;

  -- send
  if send then
    assert ingress[i].count > 0 "grant for an empty queue";
    assert ingress[i].queue[0].dest = oldest.dest "grant used by a flit of another egress";
    assert effective(i, 0) >= oldest.urgency "flit sent on a grant won at a higher urgency";
    assert partition[oldest.dest].line[1].valid & partition[oldest.dest].line[1].ingress = i
      "send without the grant two edges earlier";
    ingress[i].send_valid := true;
    ingress[i].send.dest := ingress[i].queue[0].dest;
    if tag then
      ingress[i].send.color := Tagged;
      tag_active := true;
    elsif tag_active & oldest.dest = TAG_DEST then
      ingress[i].send.color := Later;
    else
      ingress[i].send.color := Plain;
    end;
    for k := 0 to QUEUE_DEPTH-2 do
      if k + 1 < ingress[i].count then
        ingress[i].queue[k] := ingress[i].queue[k+1];
      end;
    end;
    ingress[i].count := ingress[i].count - 1;
    undefine ingress[i].queue[ingress[i].count];
  else
    ingress[i].send_valid := false;
    undefine ingress[i].send;
  end;

  -- prefix keep after a refusal
  -- Every entry is judged on the history before the edge, as in the RTL.
  kept := 0;
  for k := 0 to HISTORY-2 do
    keep[k] := false;
    if refused & ingress[i].history[k].issued then
      if ingress[i].history[k].valid then
        keep[k] := prefix_keeps(i, k);
      end;
    end;
  end;
  if refused then
    for k := 0 to HISTORY-2 do
      if ingress[i].history[k].issued then
        if ingress[i].history[k].valid then
          if keep[k] then
            kept := kept + 1;
          else
            ingress[i].history[k].valid := false;
            undefine ingress[i].history[k].dest;
            undefine ingress[i].history[k].urgency;
          end;
        end;
      end;
    end;
  end;

  -- backoff
  -- The LFSR is replaced by a free choice at every slot, so the empty slots
  -- after a refusal that keeps nothing are any run of 0 to BACKOFF_LIMIT.
  hold := pause;
  if refused & kept = 0 then
    ingress[i].backoff := (pause ? BACKOFF_LIMIT - 1 : 0);
  elsif pause then
    ingress[i].backoff := ingress[i].backoff - 1;
  else
    ingress[i].backoff := 0;
  end;

  -- recovery: only the head's run may be requested until the head leaves
  gated := refused | (ingress[i].recovering & !send);
  ingress[i].recovering := refused | (ingress[i].recovering & !send);

  -- shift the history
  for k := HISTORY-1 to 1 by -1 do
    ingress[i].history[k] := ingress[i].history[k-1];
  end;

  -- next request, for the flit at position s after this edge
  position := 0;
  for k := 1 to HISTORY-1 do
    if ingress[i].history[k].issued then
      if ingress[i].history[k].valid then
        position := position + 1;
      end;
    end;
  end;
  ingress[i].history[0].issued := false;
  undefine ingress[i].history[0].valid;
  undefine ingress[i].history[0].dest;
  undefine ingress[i].history[0].urgency;
  if !hold then
    if position < ingress[i].count then
      if !gated | in_run(i, position) then
        ingress[i].history[0].issued := true;
        ingress[i].history[0].valid := true;
        ingress[i].history[0].dest := ingress[i].queue[position].dest;
        ingress[i].history[0].urgency := effective(i, position);
      end;
    elsif position = ingress[i].count & arrival > 0 then
      flit.dest := (arrival - 1) / LEVELS;
      flit.urgency := (arrival - 1) % LEVELS;
      if !gated | (in_run(i, position) & flit.dest = ingress[i].queue[0].dest) then
        ingress[i].history[0].issued := true;
        ingress[i].history[0].valid := true;
        ingress[i].history[0].dest := flit.dest;
        ingress[i].history[0].urgency := flit.urgency;
      end;
    end;
  end;

  -- arrival into the input register
  if arrival > 0 then
    flit.dest := (arrival - 1) / LEVELS;
    flit.urgency := (arrival - 1) % LEVELS;
    ingress[i].queue[ingress[i].count] := flit;
    ingress[i].count := ingress[i].count + 1;
    held := held + 1;
  end;

  -- grant register (E4)
  for j: egress_t do
    ingress[i].grant[j] := partition[j].line[0].valid & partition[j].line[0].ingress = i;
  end;
end;

-- PARTITION EDGE

procedure partition_edge(j: egress_t; pulse: boolean; request_register: slots_t;
                         send_valid: flags_t; send: cargoes_t);
var winner: 0..2;
    best: boolean;
    landing_valid: boolean;
    landing: cargo_t;
    sent: boolean;
    reserve: boolean;
begin
  -- arbitration on the registered requests
  reserve := partition[j].staged + in_flight(j) + 1 <= STAGE_DEPTH;
  winner := 2;
  if reserve then
    for i: ingress_t do
      if partition[j].request[i] then
        best := true;
        for k: ingress_t do
          if k != i & partition[j].request[k] then
            if partition[j].request_urgency[k] > partition[j].request_urgency[i] then
              best := false;
            elsif partition[j].request_urgency[k] = partition[j].request_urgency[i]
                  & partition[j].older[k][i] then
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
  end;

  -- landing (E7), one edge after the registered head checked its grant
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
    for k: ingress_t do
      if k != winner then
        partition[j].older[winner][k] := false;
        partition[j].older[k][winner] := true;
      end;
    end;
  else
    partition[j].line[0].valid := false;
    undefine partition[j].line[0].ingress;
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

  -- request registers (E2)
  for i: ingress_t do
    partition[j].request[i] := false;
    undefine partition[j].request_urgency[i];
    if request_register[i].issued then
      if request_register[i].dest = j then
        partition[j].request[i] := true;
        partition[j].request_urgency[i] := request_register[i].urgency;
      end;
    end;
  end;
end;

-- START

ruleset first: ingress_t do
  startstate
  begin
    for i: ingress_t do
      ingress[i].count := 0;
      undefine ingress[i].queue;
      for k: history_index_t do
        ingress[i].history[k].issued := false;
        undefine ingress[i].history[k].valid;
        undefine ingress[i].history[k].dest;
        undefine ingress[i].history[k].urgency;
      end;
      ingress[i].recovering := false;
      ingress[i].backoff := 0;
      ingress[i].pausable := false;
      for j: egress_t do
        ingress[i].grant[j] := false;
      end;
      ingress[i].send_valid := false;
      undefine ingress[i].send;
    end;
    for j: egress_t do
      for i: ingress_t do
        partition[j].request[i] := false;
        undefine partition[j].request_urgency[i];
        for k: ingress_t do
          partition[j].older[i][k] := i != k & i = first;
        end;
      end;
      for k := 0 to 2 do
        partition[j].line[k].valid := false;
        undefine partition[j].line[k].ingress;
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

ruleset tag: 0..TAGGING; pulse0: boolean; pulse1: boolean; pause0: boolean; pause1: boolean;
        arrival0: arrival_t; arrival1: arrival_t do
  rule "clock edge"
    (pause0 -> ingress[0].pausable)
    & (pause1 -> ingress[1].pausable)
    & (arrival1 > 0 -> ingress[1].count < OTHER_DEPTH & (arrival1 - 1) % LEVELS >= LEVELS - OTHER_LEVELS)
    & (arrival0 > 0 -> ingress[0].count < QUEUE_DEPTH)
    & (pulse0 -> partition[0].occupancy > 0)
    & (pulse1 -> partition[1].occupancy > 0)
    & (tag = 1 -> (!tag_active & (sends(0, TAG_DEST) | sends(1, TAG_DEST))))
  ==>
  var drained: boolean;
      request_register: slots_t;
      send_valid: flags_t;
      send: cargoes_t;
      tag_second: boolean;
  begin
    drained := arrival0 = 0 & arrival1 = 0
               & pulse0 = (partition[0].occupancy > 0) & pulse1 = (partition[1].occupancy > 0);
    departed := false;
    for i: ingress_t do
      request_register[i] := ingress[i].history[0];
      send_valid[i] := ingress[i].send_valid;
      send[i] := ingress[i].send;
    end;

    tag_second := tag = 1 & sends(1, TAG_DEST);
    ingress_edge(0, arrival0, pause0, tag = 1 & !tag_second);
    ingress_edge(1, arrival1, pause1, tag_second);
    partition_edge(0, pulse0, request_register, send_valid, send);
    partition_edge(1, pulse1, request_register, send_valid, send);
    for i: ingress_t do
      ingress[i].pausable := may_pause(i);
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

invariant "live requests match the queue"
  forall i: ingress_t do requests_match(i) end;

invariant "no request below the urgency of its flit"
  forall i: ingress_t do urgency_held(i) end;

invariant "recovery requests only the head's egress"
  forall i: ingress_t do recovery_on_head(i) end;

invariant "grants in flight fit in staging"
  forall j: egress_t do partition[j].staged + in_flight(j) <= STAGE_DEPTH end;

invariant "credits match the partner buffer"
  forall j: egress_t do partition[j].credit + partition[j].occupancy = PARTNER_DEPTH end;

invariant "one tagged flit while tagged"
  TAGGING = 0 | tagged_count() = (tag_active ? 1 : 0);

invariant "flits conserved"
  held = count_flits();
