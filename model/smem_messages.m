-- BANBURY-SMEM replay and ordering protocol as messages between its units

const
  LANES: 2;
  SLOTS: 2;
  WORDS: 4;
  FRAGMENTS: 2;
  REQUEST_DEPTH: 2;
  FILL_DEPTH: 2;
  ORDER_DEPTH: 4;
  BEAT_DEPTH: 2;
  PASS_DEPTH: 2;
  RETURN_DEPTH: 2;
  PLANS: 2;
  REQUESTS: 3;
  FILLS: 1;
  BEATS: 6;
  SHAPES: 22;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  word_t: 0..WORDS-1;
  value_t: 0..15;
  fragment_t: 0..FRAGMENTS-1;
  tag_t: 0..REQUESTS-1;
  beat_id_t: 0..BEATS-1;
  group_t: 0..1;
  passes_t: 0..4;
  shape_choice_t: 0..SHAPES-1;
  op_t: enum { LOAD, STORE, FILL };
  lane_mode_t: enum { OFF, IN_ERROR, ON };

  lane_setting_t: record
    mode: lane_mode_t;
    address: 0..3;
  end;

  shape_t: record
    op: op_t;
    double: boolean;
    lane: array [lane_t] of lane_setting_t;
  end;

  request_t: record
    shape: shape_t;
    tag: tag_t;
    fragment: fragment_t;
    first_beat: beat_id_t;
    passes: passes_t;
  end;

  fill_t: record
    sector: 0..1;
  end;

  item_t: record
    is_fill: boolean;
    fill: fill_t;
    request: request_t;
  end;

  pass_t: record
    op: op_t;
    double: boolean;
    grant: array [slot_t] of boolean;
    word: array [slot_t] of word_t;
    tag: tag_t;
    fragment: fragment_t;
    group: group_t;
    group_last: boolean;
    last: boolean;
    lane_ok: array [lane_t] of boolean;
    beat: beat_id_t;
  end;

  return_t: record
    grant: array [slot_t] of boolean;
    data: array [slot_t] of value_t;
    tag: tag_t;
    fragment: fragment_t;
    group: group_t;
    double: boolean;
    last: boolean;
    lane_ok: array [lane_t] of boolean;
  end;

  store_beat_t: record
    valid: boolean;
    id: beat_id_t;
    data: array [slot_t] of value_t;
  end;

  fragment_state_t: enum { FREE, FILLING, COMPLETE };

  fragment_record_t: record
    state: fragment_state_t;
    tag: tag_t;
    double: boolean;
    lane_ok: array [lane_t] of boolean;
    data: array [lane_t] of array [group_t] of value_t;
  end;

  writeback_t: record
    valid: boolean;
    fragment: fragment_t;
    tag: tag_t;
    index: group_t;
    last: boolean;
    mask: array [lane_t] of boolean;
    data: array [lane_t] of value_t;
  end;

  plan_t: record
    valid: boolean;
    double: boolean;
    beats_sent: 0..2;
    requested: boolean;
  end;

var
  -- neighbours
  plan: array [0..PLANS-1] of plan_t;
  requests_made: 0..REQUESTS;
  fills_made: 0..FILLS;
  beats_made: 0..BEATS;

  -- top
  order: array [0..ORDER_DEPTH-1] of item_t;
  order_count: 0..ORDER_DEPTH;
  request_count: 0..REQUEST_DEPTH;
  fill_count: 0..FILL_DEPTH;
  fragments_used: 0..FRAGMENTS;
  fragment_next: fragment_t;
  beat_credit: 0..3;
  current_group: group_t;
  pending: array [slot_t] of boolean;
  started: boolean;
  pass_count: passes_t;
  pushed_messages: 0..3;
  free_messages: 0..FRAGMENTS;

  -- passes to the banks, returns to the collector
  pass_channel: array [0..PASS_DEPTH-1] of pass_t;
  pass_messages: 0..PASS_DEPTH;
  return_channel: array [0..RETURN_DEPTH-1] of return_t;
  return_messages: 0..RETURN_DEPTH;

  -- banks
  memory: array [word_t] of value_t;

  -- collector
  beat_queue: array [0..BEAT_DEPTH-1] of store_beat_t;
  beat_count: 0..BEAT_DEPTH;
  store_out: store_beat_t;
  fragment: array [fragment_t] of fragment_record_t;
  writeback_slot: fragment_t;
  writeback_beat: group_t;
  output: writeback_t;

  -- reference
  reference: array [word_t] of value_t;
  expected: array [fragment_t] of array [lane_t] of array [group_t] of value_t;
  performed: array [fragment_t] of array [lane_t] of boolean;
  owner: array [fragment_t] of record valid: boolean; tag: tag_t; end;
  load_order: array [0..FRAGMENTS-1] of tag_t;
  load_count: 0..FRAGMENTS;
  next_index: group_t;
  accepted: 0..REQUESTS;
  status_next: 0..REQUESTS;
  beats_claimed: 0..BEATS;
  open_request: boolean;

-- address map and data patterns

function bank_of(word: word_t): bank_t;
begin
  return word % 2;
end;

-- Every store slot and fill word writes a value of its own, so a value
-- taken from the wrong write is always seen and data need not be chosen.
function store_value(beat: beat_id_t; slot: slot_t): value_t;
begin
  return 1 + 2 * beat + slot;
end;

function fill_word(slot: slot_t): value_t;
begin
  return 13 + slot;
end;

function beats_of(shape: shape_t): 1..2;
begin
  return shape.double ? 2 : 1;
end;

function slot_lane(double: boolean; group: group_t; slot: slot_t): lane_t;
begin
  return double ? group : slot;
end;

function slot_index(double: boolean; slot: slot_t): group_t;
begin
  return double ? slot : 0;
end;

function lane_word(shape: shape_t; lane: lane_t; index: group_t): word_t;
begin
  if shape.double then
    return 2 * shape.lane[lane].address + index;
  else
    return shape.lane[lane].address;
  end;
end;

function slot_active(shape: shape_t; group: group_t; slot: slot_t): boolean;
begin
  return shape.lane[slot_lane(shape.double, group, slot)].mode = ON;
end;

function slot_word(shape: shape_t; group: group_t; slot: slot_t): word_t;
begin
  return lane_word(shape, slot_lane(shape.double, group, slot), slot_index(shape.double, slot));
end;

-- request palette

procedure set_lanes(var shape: shape_t; mode0: lane_mode_t; address0: 0..3;
                    mode1: lane_mode_t; address1: 0..3);
begin
  shape.lane[0].mode := mode0;
  shape.lane[0].address := address0;
  shape.lane[1].mode := mode1;
  shape.lane[1].address := address1;
end;

-- Two banks, two rows of bank 0, one shared word, a masked lane on an active
-- lane's word, an error lane beside an active one, and nothing performed.
procedure word_pattern(var shape: shape_t; pattern: 0..6);
begin
  shape.double := false;
  switch pattern
  case 0: set_lanes(shape, ON, 0, ON, 1);
  case 1: set_lanes(shape, ON, 0, ON, 2);
  case 2: set_lanes(shape, ON, 0, ON, 0);
  case 3: set_lanes(shape, OFF, 0, ON, 0);
  case 4: set_lanes(shape, IN_ERROR, 0, ON, 2);
  case 5: set_lanes(shape, IN_ERROR, 0, OFF, 0);
  case 6: set_lanes(shape, OFF, 0, OFF, 0);
  end;
end;

procedure double_pattern(var shape: shape_t; pattern: 0..3);
begin
  shape.double := true;
  switch pattern
  case 0: set_lanes(shape, ON, 0, ON, 1);
  case 1: set_lanes(shape, ON, 0, ON, 0);
  case 2: set_lanes(shape, IN_ERROR, 0, ON, 0);
  case 3: set_lanes(shape, OFF, 0, OFF, 0);
  end;
end;

function palette(choice: shape_choice_t): shape_t;
var
  shape: shape_t;
begin
  shape.op := choice < 11 ? LOAD : STORE;
  if choice % 11 < 7 then
    word_pattern(shape, choice % 11);
  else
    double_pattern(shape, choice % 11 - 7);
  end;
  return shape;
end;

-- Passes by the pass rule: per lane group, the largest number of distinct
-- words on one bank, and at least one.
function rule_passes(shape: shape_t): passes_t;
var
  total: passes_t;
  most: 0..2;
  count: 0..2;
  repeated: boolean;
begin
  total := 0;
  for group := 0 to beats_of(shape) - 1 do
    most := 0;
    for bank := 0 to 1 do
      count := 0;
      for slot := 0 to SLOTS - 1 do
        if slot_active(shape, group, slot) & bank_of(slot_word(shape, group, slot)) = bank then
          repeated := false;
          for earlier := 0 to SLOTS - 1 do
            if earlier < slot & slot_active(shape, group, earlier)
               & slot_word(shape, group, earlier) = slot_word(shape, group, slot) then
              repeated := true;
            end;
          end;
          if !repeated then
            count := count + 1;
          end;
        end;
      end;
      if count > most then
        most := count;
      end;
    end;
    total := total + (most = 0 ? 1 : most);
  end;
  return total;
end;

-- plans of stores, so that beats can run ahead of their requests

function first_unrequested(): -1..PLANS-1;
begin
  for k := 0 to PLANS - 1 do
    if plan[k].valid & !plan[k].requested then
      return k;
    end;
  end;
  return -1;
end;

function first_unsent(): -1..PLANS-1;
begin
  for k := 0 to PLANS - 1 do
    if plan[k].valid & plan[k].beats_sent < (plan[k].double ? 2 : 1) then
      return k;
    end;
  end;
  return -1;
end;

function plan_count(): 0..PLANS;
var
  count: 0..PLANS;
begin
  count := 0;
  for k := 0 to PLANS - 1 do
    if plan[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure add_plan(double: boolean);
var
  k: 0..PLANS;
begin
  k := plan_count();
  plan[k].valid := true;
  plan[k].double := double;
  plan[k].beats_sent := 0;
  plan[k].requested := false;
  requests_made := requests_made + 1;
end;

procedure retire_plans();
begin
  while plan[0].valid & plan[0].requested & plan[0].beats_sent = (plan[0].double ? 2 : 1) do
    for k := 0 to PLANS - 2 do
      plan[k] := plan[k + 1];
    end;
    undefine plan[PLANS - 1];
    plan[PLANS - 1].valid := false;
  end;
end;

function request_allowed(choice: shape_choice_t): boolean;
var
  shape: shape_t;
  k: -1..PLANS-1;
begin
  if request_count = REQUEST_DEPTH | fragments_used = FRAGMENTS then
    return false;
  end;
  shape := palette(choice);
  if shape.op = LOAD then
    return requests_made < REQUESTS;
  end;
  k := first_unrequested();
  if k >= 0 then
    return plan[k].double = shape.double;
  end;
  return requests_made < REQUESTS & plan_count() < PLANS;
end;

function fill_allowed(): boolean;
begin
  return fill_count < FILL_DEPTH & fills_made < FILLS;
end;

-- acceptance

procedure accept_fill(sector: 0..1);
begin
  fills_made := fills_made + 1;
  undefine order[order_count];
  order[order_count].is_fill := true;
  order[order_count].fill.sector := sector;
  order_count := order_count + 1;
  fill_count := fill_count + 1;
  for slot := 0 to SLOTS - 1 do
    reference[2 * sector + slot] := fill_word(slot);
  end;
end;

procedure accept_request(choice: shape_choice_t);
var
  request: request_t;
  k: -1..PLANS-1;
  data: value_t;
begin
  request.shape := palette(choice);
  request.tag := accepted;
  request.passes := rule_passes(request.shape);
  undefine request.fragment;
  undefine request.first_beat;

  if request.shape.op = LOAD then
    requests_made := requests_made + 1;
    request.fragment := fragment_next;
    fragment_next := (fragment_next + 1) % FRAGMENTS;
    fragments_used := fragments_used + 1;
    if owner[request.fragment].valid then
      error "fragment slot given to a second load";
    end;
    owner[request.fragment].valid := true;
    owner[request.fragment].tag := request.tag;
    for lane := 0 to LANES - 1 do
      performed[request.fragment][lane] := request.shape.lane[lane].mode = ON;
      for index := 0 to 1 do
        if request.shape.lane[lane].mode = ON & index < beats_of(request.shape) then
          expected[request.fragment][lane][index] := reference[lane_word(request.shape, lane, index)];
        end;
      end;
    end;
    load_order[load_count] := request.tag;
    load_count := load_count + 1;
  else
    k := first_unrequested();
    if k < 0 then
      add_plan(request.shape.double);
      k := first_unrequested();
    end;
    plan[k].requested := true;
    request.first_beat := beats_claimed;
    beats_claimed := beats_claimed + beats_of(request.shape);
    for group := 0 to beats_of(request.shape) - 1 do
      for slot := 0 to SLOTS - 1 do
        if slot_active(request.shape, group, slot) then
          data := store_value(request.first_beat + group, slot);
          reference[slot_word(request.shape, group, slot)] := data;
        end;
      end;
    end;
    retire_plans();
  end;

  accepted := accepted + 1;
  undefine order[order_count];
  order[order_count].is_fill := false;
  order[order_count].request := request;
  order_count := order_count + 1;
  request_count := request_count + 1;
end;

-- resolver

function pass_blocked(): boolean;
var
  item: item_t;
begin
  item := order[0];
  return !item.is_fill & item.request.shape.op = STORE & !started & beat_credit = 0;
end;

procedure pop_order();
begin
  for k := 0 to ORDER_DEPTH - 2 do
    order[k] := order[k + 1];
  end;
  undefine order[ORDER_DEPTH - 1];
  order_count := order_count - 1;
end;

procedure issue_pass();
var
  item: item_t;
  request: request_t;
  pass: pass_t;
  lowest: array [bank_t] of -1..SLOTS-1;
  bank: bank_t;
begin
  item := order[0];
  undefine pass;

  if item.is_fill then
    pass.op := FILL;
    pass.group_last := true;
    pass.last := true;
    for slot := 0 to SLOTS - 1 do
      pass.grant[slot] := true;
      pass.word[slot] := 2 * item.fill.sector + slot;
    end;
    pop_order();
    fill_count := fill_count - 1;
  else
    request := item.request;
    if !started then
      for slot := 0 to SLOTS - 1 do
        pending[slot] := slot_active(request.shape, current_group, slot);
      end;
      if request.shape.op = STORE then
        beat_credit := beat_credit - 1;
      end;
      started := true;
    end;

    for b := 0 to 1 do
      lowest[b] := -1;
    end;
    for slot := SLOTS - 1 to 0 by -1 do
      if pending[slot] then
        lowest[bank_of(slot_word(request.shape, current_group, slot))] := slot;
      end;
    end;

    pass.op := request.shape.op;
    pass.double := request.shape.double;
    pass.tag := request.tag;
    pass.group := current_group;
    pass.group_last := true;
    for slot := 0 to SLOTS - 1 do
      pass.word[slot] := slot_word(request.shape, current_group, slot);
      bank := bank_of(pass.word[slot]);
      pass.grant[slot] := pending[slot] & lowest[bank] >= 0
                          & slot_word(request.shape, current_group, lowest[bank]) = pass.word[slot];
    end;
    for slot := 0 to SLOTS - 1 do
      pending[slot] := pending[slot] & !pass.grant[slot];
      if pending[slot] then
        pass.group_last := false;
      end;
    end;
    pass.last := pass.group_last & current_group = beats_of(request.shape) - 1;
    for lane := 0 to LANES - 1 do
      pass.lane_ok[lane] := request.shape.lane[lane].mode = ON;
    end;
    if request.shape.op = LOAD then
      pass.fragment := request.fragment;
    else
      pass.beat := request.first_beat + current_group;
    end;
    pass_count := pass_count + 1;

    if pass.group_last then
      started := false;
      undefine pending;
      if pass.last then
        if status_next = REQUESTS | request.tag != status_next then
          error "pass status out of acceptance order";
        end;
        if pass_count != request.passes then
          error "pass count differs from the pass rule";
        end;
        status_next := status_next + 1;
        pass_count := 0;
        current_group := 0;
        pop_order();
        request_count := request_count - 1;
      else
        current_group := current_group + 1;
      end;
    end;
  end;

  pass_channel[pass_messages] := pass;
  pass_messages := pass_messages + 1;
end;

-- The store output register loads from the queue head in the step that
-- empties it and in the step that brings a beat to an empty register. A
-- later load lets the pass that st_pushed allowed find the register empty.
procedure load_store_out();
begin
  if !store_out.valid & beat_count > 0 then
    store_out := beat_queue[0];
    for k := 0 to BEAT_DEPTH - 2 do
      beat_queue[k] := beat_queue[k + 1];
    end;
    undefine beat_queue[BEAT_DEPTH - 1];
    beat_queue[BEAT_DEPTH - 1].valid := false;
    beat_count := beat_count - 1;
  end;
end;

-- banks

procedure bank_pass();
var
  pass: pass_t;
  message: return_t;
begin
  pass := pass_channel[0];
  for k := 0 to PASS_DEPTH - 2 do
    pass_channel[k] := pass_channel[k + 1];
  end;
  undefine pass_channel[PASS_DEPTH - 1];
  pass_messages := pass_messages - 1;

  for i := 0 to SLOTS - 1 do
    for j := 0 to SLOTS - 1 do
      if pass.grant[i] & pass.grant[j] & bank_of(pass.word[i]) = bank_of(pass.word[j])
         & pass.word[i] != pass.word[j] then
        error "bank given two rows in one pass";
      end;
    end;
  end;

  switch pass.op
  case FILL:
    if open_request then
      error "fill served between the lane groups of a request";
    end;
    for slot := 0 to SLOTS - 1 do
      memory[pass.word[slot]] := fill_word(slot);
    end;

  case LOAD:
    undefine message;
    message.grant := pass.grant;
    message.tag := pass.tag;
    message.fragment := pass.fragment;
    message.group := pass.group;
    message.double := pass.double;
    message.last := pass.last;
    message.lane_ok := pass.lane_ok;
    for slot := 0 to SLOTS - 1 do
      if pass.grant[slot] then
        message.data[slot] := memory[pass.word[slot]];
      end;
    end;
    return_channel[return_messages] := message;
    return_messages := return_messages + 1;

  case STORE:
    if !store_out.valid then
      error "store pass with an empty store output register";
    end;
    if store_out.id != pass.beat then
      error "store pass with another lane group's beat";
    end;
    for slot := 0 to SLOTS - 1 do
      if pass.grant[slot] then
        memory[pass.word[slot]] := store_out.data[slot];
      end;
    end;
    if pass.group_last then
      undefine store_out;
      store_out.valid := false;
      load_store_out();
    end;
  end;

  open_request := pass.op != FILL & !pass.last;
end;

-- collector

procedure take_return();
var
  item: return_t;
  slot: fragment_t;
begin
  item := return_channel[0];
  for k := 0 to RETURN_DEPTH - 2 do
    return_channel[k] := return_channel[k + 1];
  end;
  undefine return_channel[RETURN_DEPTH - 1];
  return_messages := return_messages - 1;

  slot := item.fragment;
  if !owner[slot].valid then
    error "load pass written into a free fragment slot";
  end;
  if owner[slot].tag != item.tag then
    error "load pass written into a fragment slot that another load owns";
  end;
  switch fragment[slot].state
  case FREE:
    fragment[slot].state := FILLING;
    fragment[slot].tag := item.tag;
    fragment[slot].double := item.double;
    fragment[slot].lane_ok := item.lane_ok;
  case FILLING:
    if fragment[slot].tag != item.tag then
      error "fragment slot filled by two loads";
    end;
  case COMPLETE:
    error "load pass after the last pass of its load";
  end;
  for s := 0 to SLOTS - 1 do
    if item.grant[s] then
      if item.double then
        fragment[slot].data[item.group][s] := item.data[s];
      else
        fragment[slot].data[s][0] := item.data[s];
      end;
    end;
  end;
  if item.last then
    fragment[slot].state := COMPLETE;
  end;
end;

procedure send_writeback();
var
  entry: fragment_record_t;
begin
  entry := fragment[writeback_slot];
  output.valid := true;
  output.fragment := writeback_slot;
  output.tag := entry.tag;
  output.index := writeback_beat;
  output.last := !entry.double | writeback_beat = 1;
  for lane := 0 to LANES - 1 do
    output.mask[lane] := entry.lane_ok[lane];
    output.data[lane] := entry.lane_ok[lane] ? entry.data[lane][writeback_beat] : 0;
  end;
  if output.last then
    undefine fragment[writeback_slot];
    fragment[writeback_slot].state := FREE;
    writeback_slot := (writeback_slot + 1) % FRAGMENTS;
    writeback_beat := 0;
  else
    writeback_beat := 1;
  end;
end;

procedure take_writeback();
begin
  if load_count = 0 then
    error "writeback beat with no load outstanding";
  end;
  if output.tag != load_order[0] then
    error "writeback out of acceptance order";
  end;
  if output.index != next_index then
    error "writeback beat lost or repeated";
  end;
  if !owner[output.fragment].valid | owner[output.fragment].tag != output.tag then
    error "writeback from a fragment slot that another load owns";
  end;
  for lane := 0 to LANES - 1 do
    if output.mask[lane] != performed[output.fragment][lane] then
      error "writeback mask differs from the lanes performed";
    end;
    if output.mask[lane] then
      if output.data[lane] != expected[output.fragment][lane][output.index] then
        error "load returned a value other than the last earlier write";
      end;
    elsif output.data[lane] != 0 then
      error "lane not performed returned non-zero data";
    end;
  end;

  if output.last then
    for i := 0 to FRAGMENTS - 1 do
      if i + 1 < load_count then
        load_order[i] := load_order[i + 1];
      else
        undefine load_order[i];
      end;
    end;
    load_count := load_count - 1;
    undefine owner[output.fragment];
    owner[output.fragment].valid := false;
    undefine expected[output.fragment];
    undefine performed[output.fragment];
    next_index := 0;
    free_messages := free_messages + 1;
  else
    next_index := next_index + 1;
  end;
  undefine output;
  output.valid := false;
end;

function drained(): boolean;
begin
  return requests_made = REQUESTS & fills_made = FILLS & !plan[0].valid
         & order_count = 0 & fragments_used = 0 & beat_credit = 0
         & pushed_messages = 0 & free_messages = 0
         & pass_messages = 0 & return_messages = 0
         & beat_count = 0 & !store_out.valid & !output.valid
         & (forall f: fragment_t do fragment[f].state = FREE end);
end;

startstate "reset"
begin
  for k := 0 to PLANS - 1 do
    undefine plan[k];
    plan[k].valid := false;
  end;
  requests_made := 0;
  fills_made := 0;
  beats_made := 0;

  undefine order;
  order_count := 0;
  request_count := 0;
  fill_count := 0;
  fragments_used := 0;
  fragment_next := 0;
  beat_credit := 0;
  current_group := 0;
  undefine pending;
  started := false;
  pass_count := 0;
  pushed_messages := 0;
  free_messages := 0;

  undefine pass_channel;
  pass_messages := 0;
  undefine return_channel;
  return_messages := 0;

  for w := 0 to WORDS - 1 do
    memory[w] := 0;
    reference[w] := 0;
  end;

  for k := 0 to BEAT_DEPTH - 1 do
    undefine beat_queue[k];
    beat_queue[k].valid := false;
  end;
  beat_count := 0;
  undefine store_out;
  store_out.valid := false;
  for f := 0 to FRAGMENTS - 1 do
    undefine fragment[f];
    fragment[f].state := FREE;
    undefine owner[f];
    owner[f].valid := false;
  end;
  writeback_slot := 0;
  writeback_beat := 0;
  undefine output;
  output.valid := false;

  undefine expected;
  undefine performed;
  undefine load_order;
  load_count := 0;
  next_index := 0;
  accepted := 0;
  status_next := 0;
  beats_claimed := 0;
  open_request := false;
end;

-- request and fill ports

ruleset choice: shape_choice_t do
  rule "request accepted"
    request_allowed(choice)
  ==>
  begin
    accept_request(choice);
  end;
end;

ruleset sector: 0..1 do
  rule "fill accepted"
    fill_allowed()
  ==>
  begin
    accept_fill(sector);
  end;

  ruleset choice: shape_choice_t do
    rule "fill and request accepted on one edge"
      fill_allowed() & request_allowed(choice)
    ==>
    begin
      accept_fill(sector);
      accept_request(choice);
    end;
  end;
end;

-- store data port

ruleset choice: 1..3 do
  rule "store beat accepted"
    beat_count < BEAT_DEPTH
    & (choice = 1 ? first_unsent() >= 0
                  : first_unsent() < 0 & requests_made < REQUESTS & plan_count() < PLANS)
  ==>
  var
    k: -1..PLANS-1;
  begin
    if choice >= 2 then
      add_plan(choice = 3);
    end;
    k := first_unsent();
    beat_queue[beat_count].valid := true;
    beat_queue[beat_count].id := beats_made;
    for slot := 0 to SLOTS - 1 do
      beat_queue[beat_count].data[slot] := store_value(beats_made, slot);
    end;
    beat_count := beat_count + 1;
    plan[k].beats_sent := plan[k].beats_sent + 1;
    beats_made := beats_made + 1;
    retire_plans();
    load_store_out();
    pushed_messages := pushed_messages + 1;
  end;
end;

-- top

rule "top counts a pushed beat"
  pushed_messages > 0
==>
begin
  if beat_credit = 3 then
    error "more store beats counted than the block can hold";
  end;
  beat_credit := beat_credit + 1;
  pushed_messages := pushed_messages - 1;
end;

rule "top counts a freed fragment slot"
  free_messages > 0
==>
begin
  if fragments_used = 0 then
    error "fragment slot freed with none in use";
  end;
  fragments_used := fragments_used - 1;
  free_messages := free_messages - 1;
end;

rule "top issues a pass"
  order_count > 0 & pass_messages < PASS_DEPTH & !pass_blocked()
==>
begin
  issue_pass();
end;

-- banks and collector

rule "banks take a pass"
  pass_messages > 0 & (pass_channel[0].op != LOAD | return_messages < RETURN_DEPTH)
==>
begin
  bank_pass();
end;

rule "collector takes a return"
  return_messages > 0
==>
begin
  take_return();
end;

rule "collector sends a writeback beat"
  !output.valid & fragment[writeback_slot].state = COMPLETE
==>
begin
  send_writeback();
end;

rule "register file takes a writeback beat"
  output.valid
==>
begin
  take_writeback();
end;

-- Every other rule uses up part of a bounded budget, so a state with no
-- rule enabled that is not drained is a deadlock.
rule "idle"
  drained()
==>
begin
end;

invariant "memory holds every accepted store and fill in acceptance order"
  drained() -> (forall w: word_t do memory[w] = reference[w] end);

invariant "each store beat held once, in stream order"
  (store_out.valid & beat_count > 0 -> beat_queue[0].id = store_out.id + 1)
  & (beat_count = 2 -> beat_queue[1].id = beat_queue[0].id + 1);
