-- BANBURY-SMEM resolver, banks, store queue and collector, one rule per core clock edge

const
  LANES: 2;
  SLOTS: 2;
  WORDS: 4;
  FRAGMENTS: 2;
  REQUEST_DEPTH: 2;
  FILL_DEPTH: 2;
  BEAT_DEPTH: 2;
  ORDER_DEPTH: 4;
  PLANS: 2;
  REQUESTS: 3;
  FILLS: 1;
  BEATS: 6;
  SHAPES: 15;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  word_t: 0..WORDS-1;
  byte_t: 0..1;
  byte_value_t: 0..3;
  value_t: 0..15;
  fragment_t: 0..FRAGMENTS-1;
  tag_t: 0..REQUESTS-1;
  beat_id_t: 0..BEATS-1;
  group_t: 0..1;
  passes_t: 0..4;
  shape_choice_t: 0..SHAPES;
  op_t: enum { LOAD, STORE, FILL };
  size_t: enum { SUBWORD, WORD, DOUBLE };

  lane_setting_t: record
    enabled: boolean;
    address: 0..3;
    offset: byte_t;
  end;

  shape_t: record
    op: op_t;
    size: size_t;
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

  group_register_t: record
    valid: boolean;
    is_fill: boolean;
    fill: fill_t;
    request: request_t;
    group: group_t;
    final_group: boolean;
    active: array [slot_t] of boolean;
    word: array [slot_t] of word_t;
    offset: array [slot_t] of byte_t;
    blocker: array [slot_t] of array [slot_t] of boolean;
    conflict_free: boolean;
  end;

  pass_t: record
    valid: boolean;
    op: op_t;
    size: size_t;
    grant: array [slot_t] of boolean;
    word: array [slot_t] of word_t;
    offset: array [slot_t] of byte_t;
    tag: tag_t;
    fragment: fragment_t;
    group: group_t;
    group_last: boolean;
    last: boolean;
    lane_ok: array [lane_t] of boolean;
    beat: beat_id_t;
    passes: passes_t;
    expected_passes: passes_t;
  end;

  status_t: record
    valid: boolean;
    tag: tag_t;
    store: boolean;
    passes: passes_t;
  end;

  return_t: record
    valid: boolean;
    grant: array [slot_t] of boolean;
    data: array [slot_t] of value_t;
    tag: tag_t;
    fragment: fragment_t;
    group: group_t;
    double: boolean;
    last: boolean;
    lane_ok: array [lane_t] of boolean;
  end;

  modify_t: record
    valid: boolean;
    word: word_t;
    value: value_t;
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

  environment_t: record
    request_offer: record valid: boolean; shape: shape_t; end;
    fill_offer: record valid: boolean; fill: fill_t; end;
    beat_offer: store_beat_t;
    plan: array [0..PLANS-1] of plan_t;
    requests_made: 0..REQUESTS;
    fills_made: 0..FILLS;
    beats_made: 0..BEATS;
    phase: 0..3;
  end;

  top_t: record
    request_queue: array [0..REQUEST_DEPTH-1] of request_t;
    request_count: 0..REQUEST_DEPTH;
    request_ready: boolean;
    fill_queue: array [0..FILL_DEPTH-1] of fill_t;
    fill_count: 0..FILL_DEPTH;
    fill_ready: boolean;
    order: array [0..ORDER_DEPTH-1] of boolean;
    order_count: 0..ORDER_DEPTH;
    next_group: group_t;
    fragments_used: 0..FRAGMENTS;
    fragment_next: fragment_t;
    beat_credit: 0..3;
    group: group_register_t;
    pending: array [slot_t] of boolean;
    started: boolean;
    pass_count: passes_t;
    gap: boolean;
    pass: pass_t;
    status: status_t;
  end;

  banks_t: record
    memory: array [word_t] of value_t;
    modify: array [bank_t] of modify_t;
    read: return_t;
  end;

  collector_t: record
    beat_queue: array [0..BEAT_DEPTH-1] of store_beat_t;
    beat_count: 0..BEAT_DEPTH;
    beat_ready: boolean;
    beat_pushed: boolean;
    store_out: store_beat_t;
    returned: return_t;
    fragment: array [fragment_t] of fragment_record_t;
    writeback_slot: fragment_t;
    writeback_beat: group_t;
    read: writeback_t;
    skid: writeback_t;
    output: writeback_t;
    ready_registered: boolean;
    slot_free: boolean;
  end;

  ghost_t: record
    reference: array [word_t] of value_t;
    expected: array [fragment_t] of array [lane_t] of array [group_t] of value_t;
    owner: array [fragment_t] of record valid: boolean; tag: tag_t; end;
    performed: array [fragment_t] of array [lane_t] of boolean;
    load_order: array [0..FRAGMENTS-1] of tag_t;
    load_count: 0..FRAGMENTS;
    next_index: group_t;
    accepted: 0..REQUESTS;
    status_next: 0..REQUESTS;
    beats_claimed: 0..BEATS;
    open_request: boolean;
  end;

var
  environment: environment_t;
  top: top_t;
  banks: banks_t;
  collector: collector_t;
  ghost: ghost_t;

-- address map and data patterns

function bank_of(word: word_t): bank_t;
begin
  return word % 2;
end;

function byte_of(value: value_t; position: byte_t): byte_value_t;
begin
  if position = 0 then
    return value % 4;
  else
    return value / 4;
  end;
end;

function with_byte(value: value_t; position: byte_t; data: byte_value_t): value_t;
begin
  if position = 0 then
    return (value / 4) * 4 + data;
  else
    return data * 4 + value % 4;
  end;
end;

-- Every store slot and fill word writes a value of its own, so a beat, slot
-- or pass taken from the wrong place leaves a value the reference does not
-- expect, and the data need not be chosen.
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
  if shape.size = DOUBLE then
    return 2;
  else
    return 1;
  end;
end;

function slot_lane(size: size_t; group: group_t; slot: slot_t): lane_t;
begin
  if size = DOUBLE then
    return group;
  else
    return slot;
  end;
end;

function slot_index(size: size_t; slot: slot_t): group_t;
begin
  if size = DOUBLE then
    return slot;
  else
    return 0;
  end;
end;

function lane_word(shape: shape_t; lane: lane_t; index: group_t): word_t;
begin
  if shape.size = DOUBLE then
    return 2 * shape.lane[lane].address + index;
  else
    return shape.lane[lane].address;
  end;
end;

-- request palette

procedure set_lanes(var shape: shape_t; enabled0: boolean; address0: 0..3; offset0: byte_t;
                    enabled1: boolean; address1: 0..3; offset1: byte_t);
begin
  shape.lane[0].enabled := enabled0;
  shape.lane[0].address := address0;
  shape.lane[0].offset := offset0;
  shape.lane[1].enabled := enabled1;
  shape.lane[1].address := address1;
  shape.lane[1].offset := offset1;
end;

-- Word pairs: two banks, two rows of bank 0, one word shared, a masked lane
-- on an active lane's word or row, and nothing performed.
procedure word_pattern(var shape: shape_t; pattern: 0..7);
begin
  switch pattern
  case 0: set_lanes(shape, true, 0, 0, true, 1, 0);
  case 1: set_lanes(shape, true, 0, 0, true, 2, 0);
  case 2: set_lanes(shape, true, 2, 0, true, 0, 0);
  case 3: set_lanes(shape, true, 0, 0, true, 0, 0);
  case 4: set_lanes(shape, false, 0, 0, true, 0, 0);
  case 5: set_lanes(shape, true, 0, 0, false, 0, 0);
  case 6: set_lanes(shape, false, 2, 0, true, 0, 0);
  case 7: set_lanes(shape, false, 0, 0, false, 0, 0);
  end;
end;

procedure double_pattern(var shape: shape_t; pattern: 0..4);
begin
  switch pattern
  case 0: set_lanes(shape, true, 0, 0, true, 1, 0);
  case 1: set_lanes(shape, true, 0, 0, true, 0, 0);
  case 2: set_lanes(shape, false, 0, 0, true, 0, 0);
  case 3: set_lanes(shape, true, 0, 0, false, 0, 0);
  case 4: set_lanes(shape, false, 0, 0, false, 0, 0);
  end;
end;

procedure subword_pattern(var shape: shape_t; pattern: 0..4);
begin
  switch pattern
  case 0: set_lanes(shape, true, 0, 0, true, 0, 1);
  case 1: set_lanes(shape, true, 0, 1, true, 0, 1);
  case 2: set_lanes(shape, true, 0, 0, true, 2, 1);
  case 3: set_lanes(shape, true, 0, 1, false, 0, 0);
  case 4: set_lanes(shape, true, 0, 0, true, 1, 0);
  end;
end;

-- Each shape is here for one collision. The loads read two banks, two rows
-- of one bank, a word shared with a masked lane, a row shared with a masked
-- lane, and nothing. The stores merge on one word, take two rows in reverse
-- order, leave a masked higher lane on the word, consume two beats with no
-- lane performed, and read-modify-write.
procedure set_shape(var shape: shape_t; op: op_t; size: size_t);
begin
  shape.op := op;
  shape.size := size;
end;

function palette(choice: 0..SHAPES-1): shape_t;
var
  shape: shape_t;
begin
  switch choice
  case 0: set_shape(shape, LOAD, WORD); word_pattern(shape, 0);
  case 1: set_shape(shape, LOAD, WORD); word_pattern(shape, 1);
  case 2: set_shape(shape, LOAD, WORD); word_pattern(shape, 5);
  case 3: set_shape(shape, LOAD, WORD); word_pattern(shape, 6);
  case 4: set_shape(shape, LOAD, WORD); word_pattern(shape, 7);
  case 5: set_shape(shape, LOAD, DOUBLE); double_pattern(shape, 0);
  case 6: set_shape(shape, LOAD, DOUBLE); double_pattern(shape, 2);
  case 7: set_shape(shape, STORE, WORD); word_pattern(shape, 0);
  case 8: set_shape(shape, STORE, WORD); word_pattern(shape, 2);
  case 9: set_shape(shape, STORE, WORD); word_pattern(shape, 3);
  case 10: set_shape(shape, STORE, WORD); word_pattern(shape, 5);
  case 11: set_shape(shape, STORE, DOUBLE); double_pattern(shape, 0);
  case 12: set_shape(shape, STORE, DOUBLE); double_pattern(shape, 4);
  case 13: set_shape(shape, STORE, SUBWORD); subword_pattern(shape, 0);
  case 14: set_shape(shape, STORE, SUBWORD); subword_pattern(shape, 2);
  end;
  return shape;
end;

-- Passes by the pass rule: per lane group, the largest number of distinct
-- words on one bank, and at least one.
function group_passes(shape: shape_t; group: group_t): 1..2;
var
  most: 0..2;
  count: 0..2;
  lane: lane_t;
  word: word_t;
  other_lane: lane_t;
  repeated: boolean;
begin
  most := 0;
  for bank := 0 to 1 do
    count := 0;
    for slot := 0 to SLOTS - 1 do
      lane := slot_lane(shape.size, group, slot);
      word := lane_word(shape, lane, slot_index(shape.size, slot));
      if shape.lane[lane].enabled & bank_of(word) = bank then
        repeated := false;
        for earlier := 0 to SLOTS - 1 do
          other_lane := slot_lane(shape.size, group, earlier);
          if earlier < slot & shape.lane[other_lane].enabled
             & lane_word(shape, other_lane, slot_index(shape.size, earlier)) = word then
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
  return most = 0 ? 1 : most;
end;

function rule_passes(shape: shape_t): passes_t;
var
  total: passes_t;
begin
  total := 0;
  for group := 0 to beats_of(shape) - 1 do
    total := total + group_passes(shape, group);
  end;
  return total;
end;

-- serial reference

procedure reference_store(shape: shape_t; first_beat: beat_id_t);
var
  lane: lane_t;
  word: word_t;
  data: value_t;
begin
  for group := 0 to beats_of(shape) - 1 do
    for slot := 0 to SLOTS - 1 do
      lane := slot_lane(shape.size, group, slot);
      if shape.lane[lane].enabled then
        word := lane_word(shape, lane, slot_index(shape.size, slot));
        data := store_value(first_beat + group, slot);
        if shape.size = SUBWORD then
          ghost.reference[word] := with_byte(ghost.reference[word], shape.lane[lane].offset, byte_of(data, 0));
        else
          ghost.reference[word] := data;
        end;
      end;
    end;
  end;
end;

procedure reference_fill(fill: fill_t);
begin
  for slot := 0 to SLOTS - 1 do
    ghost.reference[2 * fill.sector + slot] := fill_word(slot);
  end;
end;

-- empty registers

procedure clear_pass(var pass: pass_t);
begin
  undefine pass;
  pass.valid := false;
end;

procedure clear_return(var item: return_t);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_writeback(var item: writeback_t);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_beat(var item: store_beat_t);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_status(var item: status_t);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_group(var item: group_register_t);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_fragment(var item: fragment_record_t);
begin
  undefine item;
  item.state := FREE;
end;

procedure clear_plan(var item: plan_t);
begin
  undefine item;
  item.valid := false;
end;

procedure pop_order();
begin
  for k := 0 to ORDER_DEPTH - 1 do
    if k + 1 < top.order_count then
      top.order[k] := top.order[k + 1];
    else
      undefine top.order[k];
    end;
  end;
  top.order_count := top.order_count - 1;
end;

-- lane-group expansion and blocker matrix

procedure expand(var item: group_register_t; request: request_t; group: group_t);
var
  lane: lane_t;
  lowest: boolean;
  any: boolean;
begin
  undefine item;
  item.valid := true;
  item.is_fill := false;
  item.request := request;
  item.group := group;
  item.final_group := group = beats_of(request.shape) - 1;
  for slot := 0 to SLOTS - 1 do
    lane := slot_lane(request.shape.size, group, slot);
    item.active[slot] := request.shape.lane[lane].enabled;
    item.word[slot] := lane_word(request.shape, lane, slot_index(request.shape.size, slot));
    item.offset[slot] := request.shape.lane[lane].offset;
  end;

  any := false;
  for i := 0 to SLOTS - 1 do
    for j := 0 to SLOTS - 1 do
      lowest := true;
      for k := 0 to SLOTS - 1 do
        if item.active[k] & item.word[k] = item.word[i] & !(j < k) then
          lowest := false;
        end;
      end;
      item.blocker[i][j] := item.active[i] & item.active[j]
                            & bank_of(item.word[i]) = bank_of(item.word[j])
                            & item.word[i] != item.word[j] & lowest;
      if item.blocker[i][j] then
        any := true;
      end;
    end;
  end;
  item.conflict_free := !any;
end;

procedure expand_fill(var item: group_register_t; fill: fill_t);
begin
  undefine item;
  item.valid := true;
  item.is_fill := true;
  item.fill := fill;
  item.final_group := true;
  item.conflict_free := true;
  for slot := 0 to SLOTS - 1 do
    item.active[slot] := false;
    item.word[slot] := 2 * fill.sector + slot;
  end;
end;

-- checks at the writeback port

procedure check_writeback(beat: writeback_t);
var
  owner_tag: tag_t;
begin
  if ghost.load_count = 0 then
    error "writeback beat with no load outstanding";
  end;
  if beat.tag != ghost.load_order[0] then
    error "writeback out of acceptance order";
  end;
  if beat.index != ghost.next_index then
    error "writeback beat lost or repeated";
  end;
  if !ghost.owner[beat.fragment].valid then
    error "writeback from a free fragment slot";
  end;
  owner_tag := ghost.owner[beat.fragment].tag;
  if owner_tag != beat.tag then
    error "writeback from a fragment slot that another load owns";
  end;
  for lane := 0 to LANES - 1 do
    if beat.mask[lane] != ghost.performed[beat.fragment][lane] then
      error "writeback mask differs from the lanes performed";
    end;
    if beat.mask[lane] then
      if beat.data[lane] != ghost.expected[beat.fragment][lane][beat.index] then
        error "load returned a value other than the last earlier write";
      end;
    elsif beat.data[lane] != 0 then
      error "lane not performed returned non-zero data";
    end;
  end;

  if beat.last then
    for i := 0 to FRAGMENTS - 1 do
      if i + 1 < ghost.load_count then
        ghost.load_order[i] := ghost.load_order[i + 1];
      else
        undefine ghost.load_order[i];
      end;
    end;
    ghost.load_count := ghost.load_count - 1;
    undefine ghost.owner[beat.fragment];
    ghost.owner[beat.fragment].valid := false;
    undefine ghost.expected[beat.fragment];
    undefine ghost.performed[beat.fragment];
    ghost.next_index := 0;
  else
    ghost.next_index := ghost.next_index + 1;
  end;
end;

-- environment

function first_unrequested(): -1..PLANS-1;
begin
  for k := 0 to PLANS - 1 do
    if environment.plan[k].valid & !environment.plan[k].requested then
      return k;
    end;
  end;
  return -1;
end;

function first_unsent(): -1..PLANS-1;
var
  wanted: 1..2;
begin
  for k := 0 to PLANS - 1 do
    if environment.plan[k].valid then
      if environment.plan[k].double then
        wanted := 2;
      else
        wanted := 1;
      end;
      if environment.plan[k].beats_sent < wanted then
        return k;
      end;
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
    if environment.plan[k].valid then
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
  environment.plan[k].valid := true;
  environment.plan[k].double := double;
  environment.plan[k].beats_sent := 0;
  environment.plan[k].requested := false;
  environment.requests_made := environment.requests_made + 1;
end;

procedure retire_plans();
begin
  while environment.plan[0].valid & environment.plan[0].requested
        & environment.plan[0].beats_sent = (environment.plan[0].double ? 2 : 1) do
    for k := 0 to PLANS - 2 do
      environment.plan[k] := environment.plan[k + 1];
    end;
    clear_plan(environment.plan[PLANS - 1]);
  end;
end;

-- The environment sets up its offers for the coming cycle in three steps
-- after each edge: request, fill, store beat. A store request takes the
-- oldest plan that has no request yet, or starts one, and a beat belongs to
-- the oldest plan with beats left, so beats may run ahead of their requests.

function request_possible(): boolean;
begin
  return !environment.request_offer.valid
         & (environment.requests_made < REQUESTS | first_unrequested() >= 0);
end;

function fill_possible(): boolean;
begin
  return !environment.fill_offer.valid & environment.fills_made < FILLS;
end;

function beat_possible(): boolean;
begin
  return !environment.beat_offer.valid
         & (first_unsent() >= 0 | (environment.requests_made < REQUESTS & plan_count() < PLANS));
end;

function next_phase(phase: 0..3): 0..3;
begin
  if phase <= 0 & request_possible() then
    return 0;
  elsif phase <= 1 & fill_possible() then
    return 1;
  elsif phase <= 2 & beat_possible() then
    return 2;
  else
    return 3;
  end;
end;

function request_allowed(choice: shape_choice_t): boolean;
var
  shape: shape_t;
  k: -1..PLANS-1;
begin
  if choice = SHAPES then
    return true;
  end;
  shape := palette(choice);
  if shape.op = LOAD then
    return environment.requests_made < REQUESTS;
  end;
  k := first_unrequested();
  if k >= 0 then
    return environment.plan[k].double = (shape.size = DOUBLE);
  end;
  return environment.requests_made < REQUESTS & plan_count() < PLANS;
end;

procedure present_request(choice: shape_choice_t);
var
  shape: shape_t;
  k: -1..PLANS-1;
begin
  if choice = SHAPES then
    return;
  end;
  shape := palette(choice);
  environment.request_offer.valid := true;
  environment.request_offer.shape := shape;
  if shape.op = LOAD then
    environment.requests_made := environment.requests_made + 1;
  else
    k := first_unrequested();
    if k < 0 then
      add_plan(shape.size = DOUBLE);
      k := first_unrequested();
    end;
    environment.plan[k].requested := true;
  end;
  retire_plans();
end;

procedure present_fill(choice: 0..2);
begin
  if choice = 2 then
    return;
  end;
  environment.fill_offer.valid := true;
  environment.fill_offer.fill.sector := choice;
  environment.fills_made := environment.fills_made + 1;
end;

function beat_allowed(choice: 0..3): boolean;
begin
  switch choice
  case 0:
    return true;
  case 1:
    return first_unsent() >= 0;
  else
    return first_unsent() < 0 & environment.requests_made < REQUESTS & plan_count() < PLANS;
  end;
end;

procedure present_beat(choice: 0..3);
var
  k: -1..PLANS-1;
begin
  if choice = 0 then
    return;
  end;
  if choice >= 2 then
    add_plan(choice = 3);
  end;
  k := first_unsent();
  environment.beat_offer.valid := true;
  environment.beat_offer.id := environment.beats_made;
  for slot := 0 to SLOTS - 1 do
    environment.beat_offer.data[slot] := store_value(environment.beats_made, slot);
  end;
  environment.plan[k].beats_sent := environment.plan[k].beats_sent + 1;
  environment.beats_made := environment.beats_made + 1;
  retire_plans();
end;

procedure take_offers(request_taken: boolean; fill_taken: boolean; beat_taken: boolean);
begin
  if request_taken then
    undefine environment.request_offer;
    environment.request_offer.valid := false;
  end;
  if fill_taken then
    undefine environment.fill_offer;
    environment.fill_offer.valid := false;
  end;
  if beat_taken then
    clear_beat(environment.beat_offer);
  end;
end;

-- one core clock edge

procedure clock(ready: boolean);
var
  top_now: top_t;
  banks_now: banks_t;
  collector_now: collector_t;
  environment_now: environment_t;
  taken: boolean;
  output_free: boolean;
  read_moves: boolean;
  issue: boolean;
  slot: fragment_t;
  entry: fragment_record_t;
  item: return_t;
  lane: lane_t;
  busy: array [bank_t] of boolean;
  pass: pass_t;
  merged: value_t;
  found: boolean;
  release: boolean;
  beat_taken: boolean;
  count: 0..BEAT_DEPTH;
  group: group_register_t;
  grant: array [slot_t] of boolean;
  blocked: boolean;
  handover: boolean;
  credit: 0..4;
  request: request_t;
  fill_taken: boolean;
  request_taken: boolean;
  fragments_used: 0..FRAGMENTS+1;
begin
  top_now := top;
  banks_now := banks;
  collector_now := collector;
  environment_now := environment;

  -- writeback port
  taken := collector_now.output.valid & ready;
  if taken then
    check_writeback(collector_now.output);
  end;
  collector.slot_free := taken & collector_now.output.last;

  -- output and skid registers
  output_free := !collector_now.output.valid | taken;
  read_moves := collector_now.read.valid & (output_free | !collector_now.skid.valid);
  if output_free then
    if collector_now.skid.valid then
      collector.output := collector_now.skid;
      if collector_now.read.valid then
        collector.skid := collector_now.read;
      else
        clear_writeback(collector.skid);
      end;
    elsif collector_now.read.valid then
      collector.output := collector_now.read;
    else
      clear_writeback(collector.output);
    end;
  elsif collector_now.read.valid & !collector_now.skid.valid then
    collector.skid := collector_now.read;
  end;

  -- fragment read of the oldest complete load
  slot := collector_now.writeback_slot;
  entry := collector_now.fragment[slot];
  issue := collector_now.ready_registered & !collector_now.skid.valid & entry.state = COMPLETE;
  if issue then
    if collector_now.read.valid & !read_moves then
      error "fragment read over a beat that has not moved on";
    end;
    collector.read.valid := true;
    collector.read.fragment := slot;
    collector.read.tag := entry.tag;
    collector.read.index := collector_now.writeback_beat;
    collector.read.last := !entry.double | collector_now.writeback_beat = 1;
    for lane := 0 to LANES - 1 do
      collector.read.mask[lane] := entry.lane_ok[lane];
      if entry.lane_ok[lane] then
        collector.read.data[lane] := entry.data[lane][collector_now.writeback_beat];
      else
        collector.read.data[lane] := 0;
      end;
    end;
    if collector.read.last then
      clear_fragment(collector.fragment[slot]);
      collector.writeback_slot := (slot + 1) % FRAGMENTS;
      collector.writeback_beat := 0;
    else
      collector.writeback_beat := 1;
    end;
  elsif read_moves then
    clear_writeback(collector.read);
  end;
  collector.ready_registered := ready;

  -- fragment write of the returned pass
  item := collector_now.returned;
  if item.valid then
    slot := item.fragment;
    if !ghost.owner[slot].valid then
      error "load pass written into a free fragment slot";
    end;
    if ghost.owner[slot].tag != item.tag then
      error "load pass written into a fragment slot that another load owns";
    end;
    switch collector_now.fragment[slot].state
    case FREE:
      collector.fragment[slot].state := FILLING;
      collector.fragment[slot].tag := item.tag;
      collector.fragment[slot].double := item.double;
      collector.fragment[slot].lane_ok := item.lane_ok;
    case FILLING:
      if collector_now.fragment[slot].tag != item.tag then
        error "fragment slot filled by two loads";
      end;
    case COMPLETE:
      error "load pass after the last pass of its load";
    end;
    for s := 0 to SLOTS - 1 do
      if item.grant[s] then
        if item.double then
          collector.fragment[slot].data[item.group][s] := item.data[s];
        else
          collector.fragment[slot].data[s][0] := item.data[s];
        end;
      end;
    end;
    if item.last then
      collector.fragment[slot].state := COMPLETE;
    end;
  end;

  -- return register
  collector.returned := banks_now.read;

  -- read-modify-write writes, then the pass
  for b := 0 to 1 do
    busy[b] := false;
    if banks_now.modify[b].valid then
      banks.memory[banks_now.modify[b].word] := banks_now.modify[b].value;
      busy[b] := true;
      undefine banks.modify[b];
      banks.modify[b].valid := false;
    end;
  end;

  pass := top_now.pass;
  clear_return(banks.read);
  if pass.valid then
    for i := 0 to SLOTS - 1 do
      for j := 0 to SLOTS - 1 do
        if pass.grant[i] & pass.grant[j] & bank_of(pass.word[i]) = bank_of(pass.word[j])
           & pass.word[i] != pass.word[j] then
          error "bank given two rows in one pass";
        end;
      end;
      if pass.grant[i] & busy[bank_of(pass.word[i])] then
        error "pass on a bank in its read-modify-write cycle";
      end;
    end;

    switch pass.op
    case LOAD:
      banks.read.valid := true;
      banks.read.tag := pass.tag;
      banks.read.fragment := pass.fragment;
      banks.read.group := pass.group;
      banks.read.double := pass.size = DOUBLE;
      banks.read.last := pass.last;
      banks.read.lane_ok := pass.lane_ok;
      for s := 0 to SLOTS - 1 do
        banks.read.grant[s] := pass.grant[s];
        if pass.grant[s] then
          banks.read.data[s] := banks_now.memory[pass.word[s]];
        end;
      end;

    case STORE:
      if !collector_now.store_out.valid then
        error "store pass with an empty store output register";
      end;
      if collector_now.store_out.id != pass.beat then
        error "store pass with another lane group's beat";
      end;
      if pass.size = SUBWORD then
        for b := 0 to 1 do
          found := false;
          for s := 0 to SLOTS - 1 do
            if pass.grant[s] & bank_of(pass.word[s]) = b then
              if !found then
                merged := banks_now.memory[pass.word[s]];
                banks.modify[b].word := pass.word[s];
                found := true;
              end;
              merged := with_byte(merged, pass.offset[s], byte_of(collector_now.store_out.data[s], 0));
            end;
          end;
          if found then
            banks.modify[b].valid := true;
            banks.modify[b].value := merged;
          end;
        end;
      else
        for s := 0 to SLOTS - 1 do
          if pass.grant[s] then
            banks.memory[pass.word[s]] := collector_now.store_out.data[s];
          end;
        end;
      end;

    case FILL:
      for s := 0 to SLOTS - 1 do
        banks.memory[pass.word[s]] := fill_word(s);
      end;
    end;
  end;

  -- store queue and output register
  release := pass.valid & pass.op = STORE & pass.group_last;
  count := collector_now.beat_count;
  if !collector_now.store_out.valid | release then
    if count > 0 then
      collector.store_out := collector_now.beat_queue[0];
      for k := 0 to BEAT_DEPTH - 2 do
        collector.beat_queue[k] := collector_now.beat_queue[k + 1];
      end;
      clear_beat(collector.beat_queue[BEAT_DEPTH - 1]);
      count := count - 1;
    else
      clear_beat(collector.store_out);
    end;
  end;
  beat_taken := collector_now.beat_ready & environment_now.beat_offer.valid;
  if beat_taken then
    if count = BEAT_DEPTH then
      error "store queue overflow";
    end;
    collector.beat_queue[count] := environment_now.beat_offer;
    count := count + 1;
  end;
  collector.beat_count := count;
  collector.beat_pushed := beat_taken;
  collector.beat_ready := count < BEAT_DEPTH;

  -- pass status, one cycle after the last pass
  clear_status(top.status);
  if pass.valid & pass.op != FILL & pass.last then
    if ghost.status_next = REQUESTS | pass.tag != ghost.status_next then
      error "pass status out of acceptance order";
    end;
    if pass.passes != pass.expected_passes then
      error "pass count differs from the pass rule";
    end;
    top.status.valid := true;
    top.status.tag := pass.tag;
    top.status.store := pass.op = STORE;
    top.status.passes := pass.passes;
    ghost.status_next := ghost.status_next + 1;
  end;

  -- grant loop and pass register
  group := top_now.group;
  handover := false;
  credit := top_now.beat_credit;
  if collector_now.beat_pushed then
    credit := credit + 1;
  end;
  clear_pass(top.pass);
  top.gap := false;
  if group.valid then
    if top_now.started & !(exists s: slot_t do top_now.pending[s] end) then
      handover := true;
    elsif !top_now.gap
          & !(!group.is_fill & group.request.shape.op = STORE & !top_now.started & top_now.beat_credit = 0) then
      top.pass.valid := true;
      top.pass.group_last := true;
      top.pass.last := group.final_group;
      if group.is_fill then
        if ghost.open_request then
          error "fill served between the lane groups of a request";
        end;
        top.pass.op := FILL;
        for s := 0 to SLOTS - 1 do
          top.pass.grant[s] := true;
          top.pass.word[s] := group.word[s];
        end;
      else
        request := group.request;
        for i := 0 to SLOTS - 1 do
          blocked := false;
          for j := 0 to SLOTS - 1 do
            if top_now.pending[j] & group.blocker[i][j] then
              blocked := true;
            end;
          end;
          grant[i] := top_now.pending[i] & !blocked;
          top.pending[i] := top_now.pending[i] & !grant[i];
          if top.pending[i] then
            top.pass.group_last := false;
          end;
        end;
        top.pass.last := top.pass.group_last & group.final_group;
        top.pass.op := request.shape.op;
        top.pass.size := request.shape.size;
        top.pass.grant := grant;
        top.pass.word := group.word;
        top.pass.offset := group.offset;
        top.pass.tag := request.tag;
        top.pass.group := group.group;
        top.pass.passes := top_now.pass_count + 1;
        top.pass.expected_passes := request.passes;
        for lane := 0 to LANES - 1 do
          top.pass.lane_ok[lane] := request.shape.lane[lane].enabled;
        end;
        if request.shape.op = LOAD then
          top.pass.fragment := request.fragment;
        else
          top.pass.beat := request.first_beat + group.group;
          if !top_now.started then
            credit := credit - 1;
          end;
          top.gap := request.shape.size = SUBWORD;
        end;
        if top.pass.last then
          top.pass_count := 0;
        else
          top.pass_count := top_now.pass_count + 1;
        end;
        ghost.open_request := !top.pass.last;
        top.started := true;
      end;
      if group.conflict_free then
        handover := true;
        for s := 0 to SLOTS - 1 do
          if !group.is_fill & top.pending[s] then
            error "lane group handed over with a slot still pending";
          end;
        end;
      end;
    end;
  end;
  if credit > 3 then
    error "store beat counter above the beats the block can hold";
  end;
  top.beat_credit := credit;

  -- lane-group register
  if !group.valid | handover then
    clear_group(top.group);
    top.started := false;
    for s := 0 to SLOTS - 1 do
      top.pending[s] := false;
    end;
    if top_now.order_count > 0 then
      if top_now.order[0] then
        expand_fill(top.group, top_now.fill_queue[0]);
        for k := 0 to FILL_DEPTH - 2 do
          top.fill_queue[k] := top_now.fill_queue[k + 1];
        end;
        undefine top.fill_queue[FILL_DEPTH - 1];
        top.fill_count := top_now.fill_count - 1;
        pop_order();
      else
        expand(top.group, top_now.request_queue[0], top_now.next_group);
        top.pending := top.group.active;
        if top.group.conflict_free != (group_passes(top.group.request.shape, top.group.group) = 1) then
          error "blocker matrix disagrees with the pass rule: a stall or a conflict the rule does not give";
        end;
        if top.group.final_group then
          for k := 0 to REQUEST_DEPTH - 2 do
            top.request_queue[k] := top_now.request_queue[k + 1];
          end;
          undefine top.request_queue[REQUEST_DEPTH - 1];
          top.request_count := top_now.request_count - 1;
          pop_order();
          top.next_group := 0;
        else
          top.next_group := top_now.next_group + 1;
        end;
      end;
    end;
  end;

  -- acceptance, fill first on a shared edge
  fill_taken := top_now.fill_ready & environment_now.fill_offer.valid;
  request_taken := top_now.request_ready & environment_now.request_offer.valid;
  if fill_taken then
    top.fill_queue[top.fill_count] := environment_now.fill_offer.fill;
    top.fill_count := top.fill_count + 1;
    top.order[top.order_count] := true;
    top.order_count := top.order_count + 1;
    reference_fill(environment_now.fill_offer.fill);
  end;

  fragments_used := top_now.fragments_used;
  if collector_now.slot_free then
    fragments_used := fragments_used - 1;
  end;
  if request_taken then
    request.shape := environment_now.request_offer.shape;
    request.tag := ghost.accepted;
    request.passes := rule_passes(request.shape);
    undefine request.fragment;
    undefine request.first_beat;
    if request.shape.op = LOAD then
      if top_now.fragments_used = FRAGMENTS then
        error "load accepted while every fragment slot is taken";
      end;
      request.fragment := top_now.fragment_next;
      top.fragment_next := (top_now.fragment_next + 1) % FRAGMENTS;
      fragments_used := fragments_used + 1;
      if ghost.owner[request.fragment].valid then
        error "fragment slot given to a second load";
      end;
      ghost.owner[request.fragment].valid := true;
      ghost.owner[request.fragment].tag := request.tag;
      for lane := 0 to LANES - 1 do
        ghost.performed[request.fragment][lane] := request.shape.lane[lane].enabled;
        for index := 0 to 1 do
          if request.shape.lane[lane].enabled & index < beats_of(request.shape) then
            ghost.expected[request.fragment][lane][index] :=
              ghost.reference[lane_word(request.shape, lane, index)];
          end;
        end;
      end;
      ghost.load_order[ghost.load_count] := request.tag;
      ghost.load_count := ghost.load_count + 1;
    else
      request.first_beat := ghost.beats_claimed;
      ghost.beats_claimed := ghost.beats_claimed + beats_of(request.shape);
      reference_store(request.shape, request.first_beat);
    end;
    ghost.accepted := ghost.accepted + 1;
    top.request_queue[top.request_count] := request;
    top.request_count := top.request_count + 1;
    top.order[top.order_count] := false;
    top.order_count := top.order_count + 1;
  end;
  top.fragments_used := fragments_used;
  top.request_ready := top.request_count < REQUEST_DEPTH & fragments_used < FRAGMENTS;
  top.fill_ready := top.fill_count < FILL_DEPTH;

  -- The block is deterministic, so an edge that changes none of it while
  -- work is outstanding, wb_ready is high and every beat and store request
  -- owed is on its port repeats for ever.
  if ready & (first_unsent() < 0 | environment_now.beat_offer.valid)
     & (first_unrequested() < 0 | environment_now.request_offer.valid)
     & (ghost.status_next < ghost.accepted | ghost.load_count > 0 | top_now.fill_count > 0
        | top_now.group.valid | top_now.pass.valid | top_now.fragments_used > 0
        | environment_now.request_offer.valid | environment_now.fill_offer.valid
        | environment_now.beat_offer.valid)
     & top = top_now & banks = banks_now & collector = collector_now then
    error "no progress with the environment ready: deadlock";
  end;

  take_offers(request_taken, fill_taken, beat_taken);
  environment.phase := next_phase(0);
end;

function drained(): boolean;
begin
  return environment.requests_made = REQUESTS & environment.fills_made = FILLS
         & !environment.plan[0].valid
         & !environment.request_offer.valid & !environment.fill_offer.valid
         & !environment.beat_offer.valid
         & top.request_count = 0 & top.fill_count = 0 & !top.group.valid
         & !top.pass.valid & top.fragments_used = 0
         & !banks.modify[0].valid & !banks.modify[1].valid & !banks.read.valid
         & collector.beat_count = 0 & !collector.store_out.valid & !collector.returned.valid
         & !collector.read.valid & !collector.skid.valid & !collector.output.valid
         & !collector.slot_free
         & (forall f: fragment_t do collector.fragment[f].state = FREE end);
end;

startstate "reset"
begin
  undefine environment;
  undefine environment.request_offer;
  environment.request_offer.valid := false;
  undefine environment.fill_offer;
  environment.fill_offer.valid := false;
  clear_beat(environment.beat_offer);
  for k := 0 to PLANS - 1 do
    clear_plan(environment.plan[k]);
  end;
  environment.requests_made := 0;
  environment.fills_made := 0;
  environment.beats_made := 0;
  environment.phase := 0;

  undefine top;
  top.request_count := 0;
  top.request_ready := true;
  top.fill_count := 0;
  top.fill_ready := true;
  top.order_count := 0;
  top.next_group := 0;
  top.fragments_used := 0;
  top.fragment_next := 0;
  top.beat_credit := 0;
  clear_group(top.group);
  for s := 0 to SLOTS - 1 do
    top.pending[s] := false;
  end;
  top.started := false;
  top.pass_count := 0;
  top.gap := false;
  clear_pass(top.pass);
  clear_status(top.status);

  for w := 0 to WORDS - 1 do
    banks.memory[w] := 0;
  end;
  for b := 0 to 1 do
    undefine banks.modify[b];
    banks.modify[b].valid := false;
  end;
  clear_return(banks.read);

  undefine collector;
  for k := 0 to BEAT_DEPTH - 1 do
    clear_beat(collector.beat_queue[k]);
  end;
  collector.beat_count := 0;
  collector.beat_ready := true;
  collector.beat_pushed := false;
  clear_beat(collector.store_out);
  clear_return(collector.returned);
  for f := 0 to FRAGMENTS - 1 do
    clear_fragment(collector.fragment[f]);
  end;
  collector.writeback_slot := 0;
  collector.writeback_beat := 0;
  clear_writeback(collector.read);
  clear_writeback(collector.skid);
  clear_writeback(collector.output);
  collector.ready_registered := false;
  collector.slot_free := false;

  undefine ghost;
  for w := 0 to WORDS - 1 do
    ghost.reference[w] := 0;
  end;
  for f := 0 to FRAGMENTS - 1 do
    ghost.owner[f].valid := false;
  end;
  ghost.load_count := 0;
  ghost.next_index := 0;
  ghost.accepted := 0;
  ghost.status_next := 0;
  ghost.beats_claimed := 0;
  ghost.open_request := false;
end;

ruleset choice: shape_choice_t do
  rule "present request"
    environment.phase = 0 & request_allowed(choice)
  ==>
  begin
    present_request(choice);
    environment.phase := next_phase(1);
  end;
end;

ruleset choice: 0..2 do
  rule "present fill"
    environment.phase = 1 & (choice = 2 | fill_possible())
  ==>
  begin
    present_fill(choice);
    environment.phase := next_phase(2);
  end;
end;

ruleset choice: 0..3 do
  rule "present beat"
    environment.phase = 2 & beat_allowed(choice)
  ==>
  begin
    present_beat(choice);
    environment.phase := 3;
  end;
end;

-- wb_ready is left free only where it matters at this edge or through its
-- register at the next one, since elsewhere it would double every state.
function ready_matters(): boolean;
begin
  return collector.output.valid | collector.skid.valid | collector.read.valid
         | (collector.returned.valid & collector.returned.last)
         | (exists f: fragment_t do collector.fragment[f].state = COMPLETE end);
end;

ruleset ready: boolean do
  rule "clock"
    environment.phase = 3 & !drained() & (ready | ready_matters())
  ==>
  begin
    clock(ready);
  end;
end;

rule "idle"
  drained()
==>
begin
end;

invariant "each store beat held once, in stream order"
  (collector.store_out.valid & collector.beat_count > 0
     -> collector.beat_queue[0].id = collector.store_out.id + 1)
  & (collector.beat_count = 2 -> collector.beat_queue[1].id = collector.beat_queue[0].id + 1);

invariant "memory holds every accepted store and fill in acceptance order"
  drained() -> (forall w: word_t do banks.memory[w] = ghost.reference[w] end);
