const
  LINES: 2;
  WAYS: 2;
  SLOTS: 2;
  REQUEST_DEPTH: 2;
  RESPONSE_DEPTH: 1;

type
  line_t: scalarset(LINES);
  sector_t: 0..1;
  way_t: 0..WAYS - 1;
  way_or_none_t: 0..WAYS;
  value_t: 0..1;
  slot_t: scalarset(SLOTS);

  op_t: enum { OP_READ, OP_WRITE, OP_FILL, OP_EVICT };
  status_t: enum { ST_OK, ST_CORRECTED, ST_MISS, ST_ERROR };
  job_t: enum { LOAD, STORE, FLUSH };
  phase_t: enum { IDLE, WAIT, EVICTING, FILLING, FILL_WAIT };
  purpose_t: enum { CLIENT, VICTIM, REFILL };

  entry_t: record
    tag: line_t;
    valid: array [sector_t] of boolean;
    dirty: boolean;
    data: array [sector_t] of value_t;
    disabled: boolean;
    damaged: boolean;
  end;

  -- slot and purpose stand for the controller's own list of outstanding requests
  request_t: record
    op: op_t;
    line: line_t;
    sector: sector_t;
    data: value_t;
    slot: slot_t;
    purpose: purpose_t;
  end;

  response_t: record
    request: request_t;
    status: status_t;
    data: value_t;
    victim_valid: boolean;
    victim_tag: line_t;
    victim_dirty: boolean;
  end;

  job_record_t: record
    job: job_t;
    line: line_t;
    sector: sector_t;
    data: value_t;
    phase: phase_t;
    victim: line_t;
    outstanding: 0..4;
  end;

var
  ways: array [way_t] of entry_t;
  plru: way_t;
  lost: boolean;
  memory: array [line_t] of array [sector_t] of value_t;

  requests: array [0..REQUEST_DEPTH - 1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  responses: array [0..RESPONSE_DEPTH - 1] of response_t;
  response_count: 0..RESPONSE_DEPTH;

  jobs: array [slot_t] of job_record_t;

  expected: array [line_t] of array [sector_t] of value_t;
  lost_line: array [line_t] of boolean;
  faults: 0..1;
  all_disabled: boolean;
  stopped: boolean;

-- bank

function live(w: way_t): boolean;
begin
  return !ways[w].disabled & !ways[w].damaged & (ways[w].valid[0] | ways[w].valid[1]);
end;

function matching(line: line_t): way_or_none_t;
begin
  for w: way_t do
    if live(w) & ways[w].tag = line then
      return w;
    end;
  end;
  return WAYS;
end;

function damaged_entry(): way_or_none_t;
begin
  for w: way_t do
    if !ways[w].disabled & ways[w].damaged then
      return w;
    end;
  end;
  return WAYS;
end;

-- an invalid enabled way first, then the pseudo-LRU way, then any other enabled way
function choose_victim(): way_or_none_t;
begin
  for w: way_t do
    if !ways[w].disabled & !live(w) then
      return w;
    end;
  end;
  if !ways[plru].disabled then
    return plru;
  end;
  for w: way_t do
    if !ways[w].disabled then
      return w;
    end;
  end;
  return WAYS;
end;

procedure touch(w: way_t);
begin
  plru := (w + 1) % WAYS;
end;

procedure clear_entry(w: way_t);
begin
  ways[w].valid[0] := false;
  ways[w].valid[1] := false;
  ways[w].dirty := false;
  undefine ways[w].tag;
  undefine ways[w].data;
end;

procedure name_victim(var response: response_t; w: way_or_none_t);
begin
  if w != WAYS & live(w) then
    response.victim_valid := true;
    response.victim_tag := ways[w].tag;
    response.victim_dirty := ways[w].dirty;
  else
    response.victim_valid := false;
  end;
end;

procedure lookup(request: request_t; var response: response_t);
var
  w: way_or_none_t;
  s: sector_t;
begin
  response.request := request;
  response.victim_valid := false;
  s := request.sector;
  w := matching(request.line);

  -- line present
  if w != WAYS then
    switch request.op
    case OP_READ:
      if ways[w].valid[s] then
        response.status := ST_OK;
        response.data := ways[w].data[s];
        touch(w);
      else
        response.status := ST_MISS;
        name_victim(response, w);
      end;

    case OP_WRITE:
      if ways[w].valid[s] then
        ways[w].data[s] := request.data;
        ways[w].dirty := true;
        response.status := ST_OK;
        touch(w);
      else
        response.status := ST_MISS;
        name_victim(response, w);
      end;

    case OP_FILL:
      ways[w].data[s] := request.data;
      ways[w].valid[s] := true;
      response.status := ST_OK;
      touch(w);

    case OP_EVICT:
      if ways[w].valid[s] then
        response.status := ST_OK;
        response.data := ways[w].data[s];
      else
        response.status := ST_MISS;
        name_victim(response, w);
      end;

      -- a sector-1 evict clears the line even when sector 1 was invalid
      if s = 1 then
        clear_entry(w);
      end;
    end;
    return;
  end;

  -- a damaged entry is retired when no other way hits, and the set is lost
  w := damaged_entry();
  if w != WAYS then
    ways[w].damaged := false;
    ways[w].disabled := true;
    clear_entry(w);
    lost := true;
    response.status := ST_ERROR;
    return;
  end;

  if lost then
    response.status := ST_ERROR;
    return;
  end;

  -- miss
  w := choose_victim();
  if request.op != OP_FILL then
    response.status := ST_MISS;
    name_victim(response, w);
    return;
  end;

  if w = WAYS then
    response.status := ST_ERROR;
  elsif live(w) & ways[w].dirty then
    response.status := ST_MISS;
    name_victim(response, w);
  else
    clear_entry(w);
    ways[w].tag := request.line;
    ways[w].valid[s] := true;
    ways[w].data[s] := request.data;
    response.status := ST_OK;
    touch(w);
  end;
end;

rule "bank takes a request"
  request_count > 0 & response_count < RESPONSE_DEPTH
==>
var
  request: request_t;
  response: response_t;
begin
  request := requests[0];
  for i: 0..REQUEST_DEPTH - 1 do
    if i < REQUEST_DEPTH - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;

  undefine response;
  lookup(request, response);

  -- a dirty line whose entry was lost must never come back from memory
  if lost_line[request.line] & response.status = ST_OK & request.op != OP_EVICT then
    error "data of a lost line returned";
  end;

  responses[response_count] := response;
  response_count := response_count + 1;
end;

-- controller

procedure send(op: op_t; line: line_t; sector: sector_t; data: value_t; slot: slot_t; purpose: purpose_t);
begin
  assert request_count < REQUEST_DEPTH "request queue overflow";
  requests[request_count].op := op;
  requests[request_count].line := line;
  requests[request_count].sector := sector;
  if op = OP_WRITE | op = OP_FILL then
    requests[request_count].data := data;
  end;
  requests[request_count].slot := slot;
  requests[request_count].purpose := purpose;
  request_count := request_count + 1;
  jobs[slot].outstanding := jobs[slot].outstanding + 1;
end;

function busy(line: line_t; sector: sector_t; job: job_t): boolean;
begin
  for s: slot_t do
    if jobs[s].phase != IDLE & jobs[s].line = line then
      if job = FLUSH | jobs[s].job = FLUSH | jobs[s].sector = sector then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure finish(slot: slot_t);
begin
  assert jobs[slot].outstanding = 0 "job finished with requests outstanding";
  undefine jobs[slot];
  jobs[slot].phase := IDLE;
  jobs[slot].outstanding := 0;
end;

procedure allow_error();
begin
  if faults = 0 & !all_disabled then
    error "ERROR without a fault";
  end;
end;

procedure check_data(response: response_t);
begin
  if response.data != expected[response.request.line][response.request.sector] then
    error "response data differs from its place in request order";
  end;
end;

ruleset slot: slot_t; line: line_t; sector: sector_t do
  rule "controller loads"
    !stopped & jobs[slot].phase = IDLE & request_count < REQUEST_DEPTH &
    !busy(line, sector, LOAD)
  ==>
  begin
    jobs[slot].job := LOAD;
    jobs[slot].line := line;
    jobs[slot].sector := sector;
    jobs[slot].phase := WAIT;
    send(OP_READ, line, sector, 0, slot, CLIENT);
  end;

  -- a store always changes the value, so a lost write shows as stale data
  rule "controller stores"
    !stopped & jobs[slot].phase = IDLE & request_count < REQUEST_DEPTH &
    !busy(line, sector, STORE)
  ==>
  var
    value: value_t;
  begin
    value := 1 - expected[line][sector];
    jobs[slot].job := STORE;
    jobs[slot].line := line;
    jobs[slot].sector := sector;
    jobs[slot].data := value;
    jobs[slot].phase := WAIT;
    send(OP_WRITE, line, sector, value, slot, CLIENT);
  end;
end;

ruleset slot: slot_t; line: line_t do
  rule "controller flushes"
    !stopped & jobs[slot].phase = IDLE & request_count < REQUEST_DEPTH - 1 &
    !busy(line, 0, FLUSH)
  ==>
  begin
    jobs[slot].job := FLUSH;
    jobs[slot].line := line;
    jobs[slot].phase := WAIT;
    send(OP_EVICT, line, 0, 0, slot, CLIENT);
    send(OP_EVICT, line, 1, 0, slot, CLIENT);
  end;
end;

ruleset slot: slot_t do
  -- both evicts go back to back, because the sector-1 evict clears a line
  -- that a request between them could have written
  rule "controller evicts the victim"
    jobs[slot].phase = EVICTING & request_count < REQUEST_DEPTH - 1
  ==>
  begin
    send(OP_EVICT, jobs[slot].victim, 0, 0, slot, VICTIM);
    send(OP_EVICT, jobs[slot].victim, 1, 0, slot, VICTIM);
    undefine jobs[slot].victim;
    jobs[slot].phase := FILLING;
  end;

  rule "controller fills"
    jobs[slot].phase = FILLING & request_count < REQUEST_DEPTH
  ==>
  begin
    send(OP_FILL, jobs[slot].line, jobs[slot].sector,
         memory[jobs[slot].line][jobs[slot].sector], slot, REFILL);
    jobs[slot].phase := FILL_WAIT;
  end;
end;

rule "controller takes a response"
  response_count > 0
==>
var
  response: response_t;
  slot: slot_t;
  line: line_t;
  sector: sector_t;
begin
  response := responses[0];
  for i: 0..RESPONSE_DEPTH - 1 do
    if i < RESPONSE_DEPTH - 1 then
      responses[i] := responses[i + 1];
    end;
  end;
  undefine responses[RESPONSE_DEPTH - 1];
  response_count := response_count - 1;

  slot := response.request.slot;
  line := response.request.line;
  sector := response.request.sector;
  assert jobs[slot].outstanding > 0 "response for a slot with nothing outstanding";
  jobs[slot].outstanding := jobs[slot].outstanding - 1;

  switch response.request.purpose
  case CLIENT:
    if jobs[slot].phase != WAIT then
      error "client response in an unexpected phase";
    end;
    switch jobs[slot].job
    case LOAD:
      switch response.status
      case ST_OK:
        check_data(response);
        finish(slot);
      case ST_MISS:
        if response.victim_valid & response.victim_dirty & response.victim_tag != line then
          jobs[slot].victim := response.victim_tag;
          jobs[slot].phase := EVICTING;
        else
          jobs[slot].phase := FILLING;
        end;
      case ST_ERROR:
        allow_error();
        finish(slot);
      else
        error "unexpected status for READ";
      end;

    case STORE:
      switch response.status
      case ST_OK:
        expected[line][sector] := jobs[slot].data;
        finish(slot);
      case ST_MISS:
        memory[line][sector] := jobs[slot].data;
        expected[line][sector] := jobs[slot].data;
        finish(slot);
      case ST_ERROR:
        allow_error();
        finish(slot);
      else
        error "unexpected status for WRITE";
      end;

    case FLUSH:
      switch response.status
      case ST_OK:
        check_data(response);
        memory[line][sector] := response.data;
      case ST_MISS:
      case ST_ERROR:
        allow_error();
      else
        error "unexpected status for EVICT";
      end;
      if jobs[slot].outstanding = 0 then
        finish(slot);
      end;
    end;

  case VICTIM:
    if jobs[slot].phase != FILLING & jobs[slot].phase != FILL_WAIT then
      error "victim response in an unexpected phase";
    end;
    switch response.status
    case ST_OK:
      check_data(response);
      memory[line][sector] := response.data;
    case ST_MISS:
    case ST_ERROR:
      allow_error();
    else
      error "unexpected status for EVICT";
    end;

  case REFILL:
    if jobs[slot].phase != FILL_WAIT then
      error "fill response in an unexpected phase";
    end;
    switch response.status
    case ST_OK:
      if response.request.data != expected[line][sector] then
        error "fill data differs from its place in request order";
      end;
      finish(slot);
    case ST_MISS:
      if !(response.victim_valid & response.victim_dirty) | response.victim_tag = line then
        error "FILL answered MISS without a dirty victim";
      end;
      jobs[slot].victim := response.victim_tag;
      jobs[slot].phase := EVICTING;
    case ST_ERROR:
      allow_error();
      finish(slot);
    else
      error "unexpected status for FILL";
    end;
  end;
end;

-- faults

ruleset w: way_t do
  rule "tag entry takes a double error"
    !stopped & faults = 0 & !ways[w].disabled
  ==>
  begin
    if live(w) & ways[w].dirty then
      lost_line[ways[w].tag] := true;
    end;
    clear_entry(w);
    ways[w].damaged := true;
    faults := 1;
  end;
end;

-- once new work stops, every job must still complete on its own
rule "client stops"
  !stopped
==>
begin
  stopped := true;
end;

-- start

ruleset disabled: 0..WAYS do
  startstate "empty set"
  begin
    for w: way_t do
      undefine ways[w];
      ways[w].valid[0] := false;
      ways[w].valid[1] := false;
      ways[w].dirty := false;
      ways[w].damaged := false;
      ways[w].disabled := w >= WAYS - disabled;
    end;
    all_disabled := disabled = WAYS;
    plru := 0;
    lost := false;
    for l: line_t do
      for s: sector_t do
        memory[l][s] := 0;
        expected[l][s] := 0;
      end;
      lost_line[l] := false;
    end;
    undefine requests;
    request_count := 0;
    undefine responses;
    response_count := 0;
    for s: slot_t do
      undefine jobs[s];
      jobs[s].phase := IDLE;
      jobs[s].outstanding := 0;
    end;
    faults := 0;
    stopped := false;
  end;
end;

-- properties

invariant "one way per line"
  forall l: line_t do
    forall a: way_t do
      forall b: way_t do
        (a != b & live(a) & live(b)) -> ways[a].tag != l | ways[b].tag != l
      endforall
    endforall
  endforall;

invariant "dirty line has a valid sector"
  forall w: way_t do
    ways[w].dirty -> live(w)
  endforall;

function quiet(): boolean;
begin
  return request_count = 0 & response_count = 0 &
    forall s: slot_t do jobs[s].phase = IDLE endforall;
end;

-- memory plus cache must hold the value of every sector once traffic stops
invariant "memory plus cache hold the expected data"
  quiet() ->
  forall l: line_t do
    forall s: sector_t do
      lost_line[l] |
      (matching(l) != WAYS & ways[matching(l)].valid[s] ?
        ways[matching(l)].data[s] = expected[l][s] :
        memory[l][s] = expected[l][s])
    endforall
  endforall;

liveness "every job can complete"
  quiet();
