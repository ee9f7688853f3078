const
  QUEUE_DEPTH: 3;
  OTHER_DEPTH: 1;      -- queue of ingress 1, which only competes for grants
  HISTORY: 4;          -- request register to send edge
  STAGE_DEPTH: 5;
  PARTNER_DEPTH: 1;    -- downstream buffer
  LEVELS: 2;           -- mapped urgency levels of ingress 1, ingress 0 uses the lowest only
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

  -- one request register slot: issued, then live until invalidated or resolved
  slot_t: record
    issued: boolean;
    live: boolean;
    dest: egress_t;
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
    urgency: urgency_t;                           -- urgency sent with the request register
    grant: array [egress_t] of boolean;           -- E4
    send_valid: boolean;                          -- E5
    send: cargo_t;
  end;

  partition_state_t: record
    request: array [ingress_t] of boolean;        -- E2
    request_urgency: array [ingress_t] of urgency_t;
    older: array [ingress_t] of array [ingress_t] of boolean;
    line: array [0..3] of grant_t;                -- 0 is the grant register (E3)
    head_valid: boolean;                          -- E6
    head: cargo_t;
    staged: stage_count_t;
    staging: array [0..STAGE_DEPTH-1] of cargo_t;
    credit: partner_count_t;
    occupancy: partner_count_t;                   -- downstream buffer
  end;

  partitions_t: array [egress_t] of partition_state_t;
  slots_t: array [ingress_t] of slot_t;
  urgencies_t: array [ingress_t] of urgency_t;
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

-- live requests, oldest first, stand for queue positions 0, 1, ..
function requests_match(i: ingress_t): boolean;
var position: 0..HISTORY;
begin
  position := 0;
  for k := HISTORY-1 to 0 by -1 do
    if ingress[i].history[k].issued then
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

function in_flight(j: egress_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for k := 0 to 3 do
    if partition[j].line[k].valid then
      n := n + 1;
    end;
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
  return ingress[i].history[HISTORY-1].live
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

procedure ingress_edge(i: ingress_t; arrival: arrival_t; tag: boolean; before: partitions_t);
var oldest: slot_t;
    send: boolean;
    keep: boolean;
    position: queue_count_t;
    live: 0..HISTORY;
    bypass: boolean;
    flit: flit_t;
    grants: 0..2;
begin
  oldest := ingress[i].history[HISTORY-1];

  -- grant register against the oldest request
  grants := 0;
  for j: egress_t do
    if ingress[i].grant[j] then
      grants := grants + 1;
      assert oldest.issued & oldest.dest = j "grant without a request four edges earlier";
    end;
  end;
  assert grants <= 1 "two partitions granted one request";

  -- send
  send := false;
  if oldest.issued then
    if oldest.live & ingress[i].grant[oldest.dest] then
      send := true;
    end;
  end;
  if send then
    assert ingress[i].count > 0 "grant for an empty queue";
    assert ingress[i].queue[0].dest = oldest.dest "grant used by a flit of another egress";
    assert before[oldest.dest].line[1].valid & before[oldest.dest].line[1].ingress = i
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

  -- refusal: newer live requests move up one position while their egress matches
  if oldest.issued then
    if oldest.live & !send then
      keep := true;
      position := 0;
      for k := HISTORY-2 to 0 by -1 do
        if ingress[i].history[k].issued then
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

  -- shift the history
  for k := HISTORY-1 to 1 by -1 do
    ingress[i].history[k] := ingress[i].history[k-1];
  end;

  -- next request, for the flit at position live
  live := 0;
  for k := 1 to HISTORY-1 do
    if ingress[i].history[k].issued then
      if ingress[i].history[k].live then
        live := live + 1;
      end;
    end;
  end;
  bypass := ingress[i].count = 0 & arrival > 0;
  if live < ingress[i].count then
    ingress[i].history[0].issued := true;
    ingress[i].history[0].live := true;
    ingress[i].history[0].dest := ingress[i].queue[live].dest;
    ingress[i].urgency := effective(i, live);
  elsif bypass then
    assert live = 0 "live request for an empty queue";
    ingress[i].history[0].issued := true;
    ingress[i].history[0].live := true;
    ingress[i].history[0].dest := (arrival - 1) / LEVELS;
    ingress[i].urgency := (arrival - 1) % LEVELS;
  else
    ingress[i].history[0].issued := false;
    undefine ingress[i].history[0].live;
    undefine ingress[i].history[0].dest;
    undefine ingress[i].urgency;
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
    ingress[i].grant[j] := before[j].line[0].valid & before[j].line[0].ingress = i;
  end;
end;

-- PARTITION EDGE

procedure partition_edge(j: egress_t; pulse: boolean;
                         request_register: slots_t; request_urgency: urgencies_t;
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

  -- landing (E7) of the grant four edges old
  landing_valid := partition[j].head_valid;
  if landing_valid then
    assert partition[j].line[3].valid "landing without a grant four edges earlier";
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
  for k := 3 to 1 by -1 do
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
        partition[j].request_urgency[i] := request_urgency[i];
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
        undefine ingress[i].history[k].live;
        undefine ingress[i].history[k].dest;
      end;
      undefine ingress[i].urgency;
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
      for k := 0 to 3 do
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

ruleset arrival0: 0..2; arrival1: arrival_t; pulse0: boolean; pulse1: boolean; tag: boolean do
  rule "clock edge"
    (arrival0 > 0 -> ingress[0].count < QUEUE_DEPTH)
    & (arrival1 > 0 -> ingress[1].count < OTHER_DEPTH)
    & (pulse0 -> partition[0].occupancy > 0)
    & (pulse1 -> partition[1].occupancy > 0)
    & (tag -> (TAGGING = 1 & !tag_active & (sends(0, TAG_DEST) | sends(1, TAG_DEST))))
  ==>
  var before: partitions_t;
      request_register: slots_t;
      request_urgency: urgencies_t;
      send_valid: flags_t;
      send: cargoes_t;
      tag_second: boolean;
  begin
    before := partition;
    departed := false;
    for i: ingress_t do
      request_register[i] := ingress[i].history[0];
      if isundefined(ingress[i].urgency) then
        undefine request_urgency[i];
      else
        request_urgency[i] := ingress[i].urgency;
      end;
      send_valid[i] := ingress[i].send_valid;
      send[i] := ingress[i].send;
    end;

    tag_second := tag & sends(1, TAG_DEST);
    ingress_edge(0, (arrival0 = 0 ? 0 : (arrival0 - 1) * LEVELS + 1), tag & !tag_second, before);
    ingress_edge(1, arrival1, tag_second, before);
    partition_edge(0, pulse0, request_register, request_urgency, send_valid, send);
    partition_edge(1, pulse1, request_register, request_urgency, send_valid, send);

    -- progress while draining
    if arrival0 = 0 & arrival1 = 0 & pulse0 = (before[0].occupancy > 0) & pulse1 = (before[1].occupancy > 0)
       & !departed & held > 0 then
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

invariant "grants in flight fit in staging"
  forall j: egress_t do partition[j].staged + in_flight(j) <= STAGE_DEPTH end;

invariant "credits match the partner buffer"
  forall j: egress_t do partition[j].credit + partition[j].occupancy = PARTNER_DEPTH end;

invariant "one tagged flit while tagged"
  tagged_count() = (tag_active ? 1 : 0);

invariant "flits conserved"
  held = count_flits();
