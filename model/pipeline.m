const
  SECTORS: 1;
  WAYS: 2;
  QUEUE: 3;
  INPUT_DEPTH: 2;
  BCH_TIME: 2;
  HORIZON: 15;

type
  line_t: 0..1;
  sector_t: 0..SECTORS - 1;
  way_t: 0..WAYS - 1;
  way_or_none_t: 0..WAYS;
  value_t: 0..1;
  slot_t: 0..QUEUE - 1;
  due_t: 0..HORIZON;

  op_t: enum { OP_READ, OP_WRITE, OP_FILL, OP_EVICT };
  status_t: enum { ST_OK, ST_CORRECTED, ST_MISS, ST_ERROR };
  access_t: enum { NO_ACCESS, DATA_READ, DATA_WRITE, DATA_MERGE };
  flag_t: enum { FLAG_CLEAN, FLAG_WEAK, FLAG_DISABLED };

  entry_t: record
    tag: line_t;
    valid: array [sector_t] of boolean;
    dirty: boolean;
  end;

  row_t: array [way_t] of entry_t;

  -- every WRITE is a partial write and inverts the stored bit, which stands
  -- for a byte merge whose result depends on the old data
  request_t: record
    op: op_t;
    line: line_t;
    sector: sector_t;
    data: value_t;
    slot: slot_t;
  end;

  result_t: record
    status: status_t;
    way: way_t;
    access: access_t;
    victim_valid: boolean;
    victim_way: way_t;
    victim_tag: line_t;
    victim_dirty: boolean;
  end;

  lookup_stage_t: record
    valid: boolean;
    request: request_t;
    row: row_t;
  end;

  item_t: record
    valid: boolean;
    slot: slot_t;
    access: access_t;
    way: way_t;
    sector: sector_t;
    data: value_t;
    decode: boolean;
    merge: boolean;
    due: due_t;
  end;

  response_t: record
    result: result_t;
    data: value_t;
    checked: boolean;
    filled: boolean;
  end;

var
  flags: array [way_t] of flag_t;
  tag_row: row_t;
  plru: way_t;
  data: array [way_t] of array [sector_t] of value_t;

  input: array [0..INPUT_DEPTH - 1] of request_t;
  input_count: 0..INPUT_DEPTH;
  t_stage: lookup_stage_t;
  h_stage: lookup_stage_t;
  d_stage: item_t;
  l_stage: item_t;
  c_stage: item_t;
  m_stage: item_t;
  bch: array [slot_t] of item_t;
  bch_count: 0..QUEUE;
  bch_timer: 0..BCH_TIME;
  replay: item_t;
  responses: array [slot_t] of response_t;
  response_count: 0..QUEUE;
  bist_pending: boolean;
  faults: 0..1;

  reference_row: row_t;
  reference_plru: way_t;
  reference_data: array [way_t] of array [sector_t] of value_t;

-- lookup rules shared by the reference and stage H

function enabled(w: way_t): boolean;
begin
  return flags[w] != FLAG_DISABLED;
end;

function live(row: row_t; w: way_t): boolean;
begin
  return enabled(w) & exists s: sector_t do row[w].valid[s] endexists;
end;

procedure clear_entry(var row: row_t; w: way_t);
begin
  undefine row[w].tag;
  for s: sector_t do
    row[w].valid[s] := false;
  end;
  row[w].dirty := false;
end;

procedure name_victim(row: row_t; w: way_or_none_t; var result: result_t);
begin
  if w != WAYS & live(row, w) then
    result.victim_valid := true;
    result.victim_way := w;
    result.victim_tag := row[w].tag;
    result.victim_dirty := row[w].dirty;
  else
    result.victim_valid := false;
  end;
end;

procedure decide(var row: row_t; var lru: way_t; request: request_t; var result: result_t);
var
  w: way_or_none_t;
  s: sector_t;
begin
  undefine result;
  result.access := NO_ACCESS;
  result.victim_valid := false;
  s := request.sector;

  w := WAYS;
  for x: way_t do
    if live(row, x) & row[x].tag = request.line then
      w := x;
    end;
  end;

  -- line present
  if w != WAYS then
    switch request.op
    case OP_READ:
      if row[w].valid[s] then
        result.status := ST_OK;
        result.way := w;
        result.access := DATA_READ;
        lru := (w + 1) % WAYS;
      else
        result.status := ST_MISS;
        name_victim(row, w, result);
      end;

    case OP_WRITE:
      if row[w].valid[s] then
        result.status := ST_OK;
        result.way := w;
        result.access := DATA_MERGE;
        row[w].dirty := true;
        lru := (w + 1) % WAYS;
      else
        result.status := ST_MISS;
        name_victim(row, w, result);
      end;

    case OP_FILL:
      result.status := ST_OK;
      result.way := w;
      result.access := DATA_WRITE;
      row[w].valid[s] := true;
      lru := (w + 1) % WAYS;

    case OP_EVICT:
      if row[w].valid[s] then
        result.status := ST_OK;
        result.way := w;
        result.access := DATA_READ;
      else
        result.status := ST_MISS;
        name_victim(row, w, result);
      end;
      if s = SECTORS - 1 then
        clear_entry(row, w);
      end;
    end;
    return;
  end;

  -- victim is an invalid enabled way first, then the pseudo-LRU way
  w := WAYS;
  for x: way_t do
    if w = WAYS & enabled(x) & !live(row, x) then
      w := x;
    end;
  end;
  if w = WAYS then
    if enabled(lru) then
      w := lru;
    else
      for x: way_t do
        if w = WAYS & enabled(x) then
          w := x;
        end;
      end;
    end;
  end;

  if request.op != OP_FILL then
    result.status := ST_MISS;
    name_victim(row, w, result);
  elsif w = WAYS then
    result.status := ST_ERROR;
  elsif live(row, w) & row[w].dirty then
    result.status := ST_MISS;
    name_victim(row, w, result);
  else
    clear_entry(row, w);
    row[w].tag := request.line;
    row[w].valid[s] := true;
    result.status := ST_OK;
    result.way := w;
    result.access := DATA_WRITE;
    lru := (w + 1) % WAYS;
  end;
end;

-- helpers

function writes_tag(request: request_t): boolean;
begin
  return request.op = OP_WRITE | request.op = OP_FILL |
    (request.op = OP_EVICT & request.sector = SECTORS - 1);
end;

function same_row(item: item_t; way: way_t; sector: sector_t): boolean;
begin
  return item.valid & item.access != NO_ACCESS & item.way = way & item.sector = sector;
end;

function pending_write_back(way: way_t; sector: sector_t): boolean;
begin
  if (same_row(d_stage, way, sector) & d_stage.merge) |
     (same_row(l_stage, way, sector) & l_stage.merge) |
     (same_row(c_stage, way, sector) & c_stage.merge) |
     (same_row(m_stage, way, sector) & m_stage.merge) |
     (same_row(replay, way, sector) & replay.merge) then
    return true;
  end;
  for i: slot_t do
    if i < bch_count & same_row(bch[i], way, sector) & bch[i].merge then
      return true;
    end;
  end;
  return false;
end;

function older_in_flight(way: way_t; sector: sector_t): boolean;
begin
  return same_row(d_stage, way, sector) | same_row(l_stage, way, sector) |
    same_row(c_stage, way, sector) | same_row(replay, way, sector);
end;

-- due counts edges to the write-back, taken after this edge
function booked(due: due_t): boolean;
begin
  if (d_stage.valid & d_stage.merge & d_stage.due = due) |
     (l_stage.valid & l_stage.merge & l_stage.due = due) |
     (c_stage.valid & c_stage.merge & c_stage.due = due) |
     (m_stage.valid & m_stage.due = due) then
    return true;
  end;
  for i: slot_t do
    if i < bch_count & bch[i].merge & bch[i].due = due then
      return true;
    end;
  end;
  return false;
end;

-- edge, after this one, at which an item entering D now leaves the BCH unit
function bch_exit(): due_t;
var
  free: 0..HORIZON;
begin
  free := 0;
  if bch_count > 0 then
    free := bch_timer - 1 + (bch_count - 1) * BCH_TIME;
  end;
  if c_stage.valid & c_stage.decode then
    free := (free > 0 ? free : 0) + BCH_TIME;
  end;
  if l_stage.valid & l_stage.decode then
    free := (free > 1 ? free : 1) + BCH_TIME;
  end;
  if d_stage.valid & d_stage.decode then
    free := (free > 2 ? free : 2) + BCH_TIME;
  end;
  return (free > 3 ? free : 3) + BCH_TIME;
end;

procedure empty_item(var item: item_t);
begin
  undefine item;
  item.valid := false;
end;

procedure empty_lookup(var stage: lookup_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure check_result(slot: slot_t; result: result_t);
var
  expected: result_t;
begin
  expected := responses[slot].result;
  if result.status != expected.status then
    error "response status differs from its place in request order";
  end;
  if result.status = ST_MISS & result.victim_valid != expected.victim_valid then
    error "MISS names a different victim";
  end;
  if result.status = ST_MISS & result.victim_valid &
     (result.victim_way != expected.victim_way | result.victim_tag != expected.victim_tag |
      result.victim_dirty != expected.victim_dirty) then
    error "MISS names a different victim";
  end;
  undefine responses[slot].result;
  responses[slot].checked := true;
end;

procedure fill_response(item: item_t);
begin
  assert responses[item.slot].checked & !responses[item.slot].filled "response slot filled twice";
  if item.access = DATA_READ & item.data != responses[item.slot].data then
    error "response data differs from its place in request order";
  end;
  undefine responses[item.slot].data;
  responses[item.slot].filled := true;
end;

function bank_empty(): boolean;
begin
  return input_count = 0 & !t_stage.valid & !h_stage.valid & !d_stage.valid &
    !l_stage.valid & !c_stage.valid & !m_stage.valid & bch_count = 0 &
    !replay.valid & response_count = 0;
end;

-- one clock edge

procedure clock(has_request: boolean; arrival: request_t; rsp_ready: boolean;
                double_error: boolean; bist: boolean);
var
  tile_uses: 0..4;
  tag_uses: 0..4;
  h_moves: boolean;
  t_moves: boolean;
  a_moves: boolean;
  tag_write: boolean;
  launch: boolean;
  leave: boolean;
  row: row_t;
  lru: way_t;
  result: result_t;
  entering: item_t;
  request: request_t;
  exit: due_t;
  idle: boolean;
begin
  tile_uses := 0;
  tag_uses := 0;
  exit := bch_exit();
  idle := bank_empty();

  -- write-back bookings move one edge closer
  if d_stage.valid & d_stage.merge then d_stage.due := d_stage.due - 1; end;
  if l_stage.valid & l_stage.merge then l_stage.due := l_stage.due - 1; end;
  if c_stage.valid & c_stage.merge then c_stage.due := c_stage.due - 1; end;
  if m_stage.valid then m_stage.due := m_stage.due - 1; end;
  for i: slot_t do
    if i < bch_count & bch[i].merge then
      bch[i].due := bch[i].due - 1;
    end;
  end;

  -- stage H decision
  h_moves := false;
  tag_write := false;
  if h_stage.valid then
    request := h_stage.request;
    row := h_stage.row;
    lru := plru;
    decide(row, lru, request, result);

    -- nothing issues past a replay that is waiting or being found
    h_moves := !booked(0) & !replay.valid & !double_error;
    if result.access != NO_ACCESS then
      -- write-back pending on the same data row
      if pending_write_back(result.way, request.sector) then
        h_moves := false;
      end;

      -- an older access to the row may still be replayed
      if result.access != DATA_READ & older_in_flight(result.way, request.sector) then
        h_moves := false;
      end;

      -- a clean partial write also needs its own write-back edge free, because
      -- an older weak or replayed write-back may already hold it
      if result.access = DATA_MERGE & flags[result.way] != FLAG_WEAK & booked(4) then
        h_moves := false;
      end;
    end;
    tag_write := h_moves & writes_tag(request);
  end;
  t_moves := t_stage.valid & (!h_stage.valid | h_moves);
  a_moves := input_count > 0 & (!t_stage.valid | t_moves) & !tag_write;
  launch := replay.valid & !booked(0);
  leave := rsp_ready & response_count > 0 & responses[0].filled;

  -- stage W
  if m_stage.valid then
    assert m_stage.due = 0 "write-back misses its booked edge";
    data[m_stage.way][m_stage.sector] := m_stage.data;
    tile_uses := tile_uses + 1;
    empty_item(m_stage);
  end;

  -- BCH unit
  if bch_count > 0 then
    if bch_timer = 1 then
      fill_response(bch[0]);
      if bch[0].merge then
        assert bch[0].due = 1 "merged data misses its booked write-back";
        m_stage := bch[0];
      end;
      for i: slot_t do
        if i < QUEUE - 1 then
          bch[i] := bch[i + 1];
        end;
      end;
      empty_item(bch[QUEUE - 1]);
      bch_count := bch_count - 1;
      if bch_count > 0 then
        bch_timer := BCH_TIME;
      else
        bch_timer := 0;
      end;
    else
      bch_timer := bch_timer - 1;
    end;
  end;

  -- stage C
  if c_stage.valid then
    if double_error then
      replay := c_stage;
      faults := 1;
      undefine replay.due;
    elsif c_stage.decode then
      bch[bch_count] := c_stage;
      bch_count := bch_count + 1;
      if bch_count = 1 then
        bch_timer := BCH_TIME;
      end;
    else
      fill_response(c_stage);
      if c_stage.merge then
        assert !m_stage.valid "two write-backs in stage M";
        assert c_stage.due = 1 "merged data misses its booked write-back";
        m_stage := c_stage;
      end;
    end;
  end;

  -- stages L and C
  c_stage := l_stage;
  l_stage := d_stage;
  empty_item(d_stage);

  -- stage D
  if h_moves then
    check_result(request.slot, result);
    undefine entering;
    entering.valid := true;
    entering.slot := request.slot;
    entering.access := result.access;
    entering.decode := false;
    entering.merge := false;
    if result.access != NO_ACCESS then
      entering.way := result.way;
      entering.sector := request.sector;
    end;
    switch result.access
    case DATA_READ:
      entering.data := data[result.way][request.sector];
      entering.decode := flags[result.way] = FLAG_WEAK;
      tile_uses := tile_uses + 1;
    case DATA_WRITE:
      data[result.way][request.sector] := request.data;
      tile_uses := tile_uses + 1;
    case DATA_MERGE:
      entering.data := 1 - data[result.way][request.sector];
      entering.merge := true;
      if flags[result.way] = FLAG_WEAK then
        entering.decode := true;
        entering.due := exit + 1;
      else
        entering.due := 4;
      end;
      tile_uses := tile_uses + 1;
    else
    end;
    d_stage := entering;
    plru := lru;
  elsif launch then
    entering := replay;
    entering.decode := true;
    if entering.merge then
      entering.data := 1 - data[entering.way][entering.sector];
      entering.due := exit + 1;
    else
      entering.data := data[entering.way][entering.sector];
    end;
    tile_uses := tile_uses + 1;
    d_stage := entering;
    empty_item(replay);
  end;

  -- tag write, with the written row forwarded to the younger request in T
  if tag_write then
    tag_row := row;
    tag_uses := tag_uses + 1;
    if t_stage.valid then
      t_stage.row := row;
    end;
  end;

  -- stages H and T
  if h_moves | !h_stage.valid then
    if t_moves then
      h_stage := t_stage;
    else
      empty_lookup(h_stage);
    end;
  end;
  if a_moves then
    t_stage.valid := true;
    t_stage.request := input[0];
    t_stage.row := tag_row;
    tag_uses := tag_uses + 1;
    for i: 0..INPUT_DEPTH - 1 do
      if i < INPUT_DEPTH - 1 then
        input[i] := input[i + 1];
      end;
    end;
    undefine input[INPUT_DEPTH - 1];
    input_count := input_count - 1;
  elsif t_moves then
    empty_lookup(t_stage);
  end;

  -- stage A
  if has_request then
    assert response_count < QUEUE "request accepted without a credit";
    if input_count = INPUT_DEPTH then
      error "accepted request lost";
    end;
    request := arrival;
    request.slot := response_count;
    undefine responses[response_count];
    decide(reference_row, reference_plru, request, result);
    responses[response_count].result := result;
    switch result.access
    case DATA_READ:
      responses[response_count].data := reference_data[result.way][request.sector];
    case DATA_WRITE:
      request.data := 1 - reference_data[result.way][request.sector];
      reference_data[result.way][request.sector] := request.data;
    case DATA_MERGE:
      reference_data[result.way][request.sector] :=
        1 - reference_data[result.way][request.sector];
    else
    end;
    responses[response_count].checked := false;
    responses[response_count].filled := false;
    response_count := response_count + 1;
    input[input_count] := request;
    input_count := input_count + 1;
  end;

  -- BIST request from the ring
  if bist then
    bist_pending := true;
  elsif bist_pending & idle then
    tag_uses := tag_uses + 1;
    bist_pending := false;
    if !exists w: way_t do live(tag_row, w) & tag_row[w].dirty endexists then
      if exists w: way_t do live(reference_row, w) & reference_row[w].dirty endexists then
        error "BIST runs over a dirty line";
      end;
      tile_uses := tile_uses + 1;
      for w: way_t do
        clear_entry(tag_row, w);
        clear_entry(reference_row, w);
        for s: sector_t do
          data[w][s] := 0;
          reference_data[w][s] := 0;
        end;
      end;
    end;
  end;

  -- response queue head
  if leave then
    for i: slot_t do
      if i < QUEUE - 1 then
        responses[i] := responses[i + 1];
      end;
    end;
    undefine responses[QUEUE - 1];
    response_count := response_count - 1;
    for i: 0..INPUT_DEPTH - 1 do
      if i < input_count then
        input[i].slot := input[i].slot - 1;
      end;
    end;
    if t_stage.valid then t_stage.request.slot := t_stage.request.slot - 1; end;
    if h_stage.valid then h_stage.request.slot := h_stage.request.slot - 1; end;
    if d_stage.valid then d_stage.slot := d_stage.slot - 1; end;
    if l_stage.valid then l_stage.slot := l_stage.slot - 1; end;
    if c_stage.valid then c_stage.slot := c_stage.slot - 1; end;
    if replay.valid then replay.slot := replay.slot - 1; end;
    for i: slot_t do
      if i < bch_count then
        bch[i].slot := bch[i].slot - 1;
      end;
    end;
  end;

  -- a write-back item needs no response slot
  if m_stage.valid then
    undefine m_stage.slot;
  end;

  assert tile_uses <= 1 "two accesses on the data tile port in one edge";
  assert tag_uses <= 1 "two accesses on the tag port in one edge";
end;

-- inputs of one edge

-- req_ready is a flip-flop, so it is a function of the registered state
function ready(): boolean;
begin
  return response_count < QUEUE & input_count < INPUT_DEPTH & !bist_pending;
end;

function may_fail(): boolean;
begin
  return faults = 0 & c_stage.valid & !c_stage.decode & !replay.valid &
    (c_stage.access = DATA_READ | c_stage.access = DATA_MERGE);
end;

ruleset op: op_t; line: line_t; sector: sector_t; rsp_ready: boolean; double_error: boolean do
  rule "edge with a request"
    ready() & (!double_error | may_fail())
  ==>
  var
    arrival: request_t;
  begin
    undefine arrival;
    arrival.op := op;
    arrival.line := line;
    arrival.sector := sector;
    clock(true, arrival, rsp_ready, double_error, false);
  end;
end;

ruleset rsp_ready: boolean; double_error: boolean; bist: boolean do
  rule "edge without a request"
    (!double_error | may_fail()) & (!bist | !bist_pending)
  ==>
  var
    arrival: request_t;
  begin
    undefine arrival;
    clock(false, arrival, rsp_ready, double_error, bist);
  end;
end;

-- start

ruleset flag: flag_t do
  startstate "after BIST"
  begin
    flags[0] := FLAG_CLEAN;
    flags[1] := flag;
    for w: way_t do
      clear_entry(tag_row, w);
      clear_entry(reference_row, w);
      for s: sector_t do
        data[w][s] := 0;
        reference_data[w][s] := 0;
      end;
    end;
    plru := 0;
    reference_plru := 0;
    undefine input;
    input_count := 0;
    empty_lookup(t_stage);
    empty_lookup(h_stage);
    empty_item(d_stage);
    empty_item(l_stage);
    empty_item(c_stage);
    empty_item(m_stage);
    for i: slot_t do
      empty_item(bch[i]);
    end;
    bch_count := 0;
    bch_timer := 0;
    empty_item(replay);
    undefine responses;
    response_count := 0;
    bist_pending := false;
    faults := 0;
  end;
end;

-- properties

function equal_rows(a: row_t; b: row_t): boolean;
begin
  for w: way_t do
    if a[w].dirty != b[w].dirty | exists s: sector_t do a[w].valid[s] != b[w].valid[s] endexists then
      return false;
    end;
    if (exists s: sector_t do a[w].valid[s] endexists) & a[w].tag != b[w].tag then
      return false;
    end;
  end;
  return true;
end;

invariant "drained bank matches the reference"
  bank_empty() ->
  (equal_rows(tag_row, reference_row) & plru = reference_plru & data = reference_data);
