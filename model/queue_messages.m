-- ----------------------------------------------------------------------------
-- queue_messages.m  Queue manager ownership and ordering, message level
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS         : 3;
  QUEUES        : 2;
  WORDS         : 2;
  POSTED_DEPTH  : 2;

  -- Seeded fault, set by make FAULT=1. The reader sends the free of its slot
  -- with the address of the word before the last.
  FAULT         : 0;

type
  slot_t        : 0 .. SLOTS - 1;
  queue_t       : 0 .. QUEUES - 1;
  word_t        : 0 .. WORDS - 1;
  count_t       : 0 .. SLOTS;
  position_t    : 0 .. SLOTS - 1;
  posted_t      : 0 .. POSTED_DEPTH;
  owners_t      : 0 .. 15;
  tag_t         : boolean;

  ingress_t     : enum { AWAIT_START, RECEIVE, HEADER };
  kind_t        : enum { LINK, DROP };

  -- protocol state of one slot, as the messages that name it expect
  slot_state_t  : enum { FREE, OFFERED, IN_HAND, FILLING, LINKING, DROPPING,
                         QUEUED, DEQUEUED, READING, FREEING };

  message_t     : record
                    kind  : kind_t;
                    slot  : slot_t;
                    queue : queue_t;
                  end;

  slot_box_t    : record
                    valid : boolean;
                    slot  : slot_t;
                  end;

  head_box_t    : record
                    valid : boolean;
                    slot  : slot_t;
                    tag   : tag_t;
                  end;

  match_box_t   : record
                    valid : boolean;
                    queue : queue_t;
                  end;

  entry_t       : record
                    slot : slot_t;
                    tag  : tag_t;
                  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- queue manager
  free_mask      : array [slot_t] of boolean;
  head           : array [queue_t] of slot_t;
  tail           : array [queue_t] of slot_t;
  count          : array [queue_t] of count_t;
  non_empty      : array [queue_t] of boolean;
  next_slot      : array [slot_t] of slot_t;

  -- messages in flight
  slot_request   : boolean;
  offer_box      : slot_box_t;
  posted         : array [0 .. POSTED_DEPTH - 1] of message_t;
  posted_count   : posted_t;
  match_box      : match_box_t;
  head_box       : head_box_t;
  free_box       : slot_box_t;

  -- ingress
  hand_valid     : boolean;
  hand           : slot_t;
  ingress        : ingress_t;
  cell_slot      : slot_t;
  cell_word      : word_t;

  -- reader
  read_valid     : boolean;
  read_slot      : slot_t;
  read_word      : word_t;
  read_tag       : tag_t;

  -- buffer contents
  memory         : array [slot_t] of array [word_t] of tag_t;

  -- reference
  slot_state     : array [slot_t] of slot_state_t;
  cell_tag       : array [slot_t] of tag_t;
  expected       : array [queue_t] of array [position_t] of entry_t;
  expected_count : array [queue_t] of count_t;

-- ----------------------------------------------------------------------------
-- Queue manager operations
-- ----------------------------------------------------------------------------

procedure release(s : slot_t);
begin
  assert !free_mask[s] "slot freed twice";
  free_mask[s] := true;
  undefine memory[s];
  slot_state[s] := FREE;
end;

procedure enqueue(s : slot_t; q : queue_t);
begin
  if count[q] = 0 then
    head[q] := s;
  else
    next_slot[tail[q]] := s;
  end;
  tail[q] := s;
  count[q] := count[q] + 1;
  non_empty[q] := true;
end;

procedure dequeue(q : queue_t);
var
  s : slot_t;
begin
  s := head[q];
  if count[q] = 1 then
    undefine head[q];
    undefine tail[q];
  else
    head[q] := next_slot[s];
  end;
  undefine next_slot[s];
  count[q] := count[q] - 1;
  non_empty[q] := count[q] > 0;
end;

procedure post_link(s : slot_t; q : queue_t);
begin
  posted[posted_count].kind := LINK;
  posted[posted_count].slot := s;
  posted[posted_count].queue := q;
  posted_count := posted_count + 1;
end;

procedure post_drop(s : slot_t);
begin
  posted[posted_count].kind := DROP;
  posted[posted_count].slot := s;
  posted_count := posted_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Checks on the whole state
-- ----------------------------------------------------------------------------

function in_queue(s : slot_t) : boolean;
var
  cursor : slot_t;
begin
  for q : queue_t do
    if count[q] > 0 then
      cursor := head[q];
      for position : 1 .. SLOTS do
        if position <= count[q] then
          if cursor = s then return true; end;
          if position < count[q] then cursor := next_slot[cursor]; end;
        end;
      end;
    end;
  end;
  return false;
end;

function owners(s : slot_t) : owners_t;
var
  total  : owners_t;
  cursor : slot_t;
begin
  total := 0;
  if free_mask[s] then total := total + 1; end;
  if offer_box.valid & offer_box.slot = s then total := total + 1; end;
  if hand_valid & hand = s then total := total + 1; end;
  if ingress != AWAIT_START & cell_slot = s then total := total + 1; end;
  for position : 0 .. POSTED_DEPTH - 1 do
    if position < posted_count & posted[position].slot = s then
      total := total + 1;
    end;
  end;
  if head_box.valid & head_box.slot = s then total := total + 1; end;
  if read_valid & read_slot = s then total := total + 1; end;
  if free_box.valid & free_box.slot = s then total := total + 1; end;

  for q : queue_t do
    if count[q] > 0 then
      cursor := head[q];
      for position : 1 .. SLOTS do
        if position <= count[q] then
          if cursor = s then total := total + 1; end;
          if position < count[q] then cursor := next_slot[cursor]; end;
        end;
      end;
    end;
  end;
  return total;
end;

function posted_kind(s : slot_t; kind : kind_t) : boolean;
begin
  return exists position : 0 .. POSTED_DEPTH - 1 do
           position < posted_count
           & posted[position].slot = s
           & posted[position].kind = kind
         end;
end;

-- The protocol state that the slot's place in the design implies
function located(s : slot_t) : slot_state_t;
begin
  if free_mask[s] then return FREE; end;
  if offer_box.valid & offer_box.slot = s then return OFFERED; end;
  if hand_valid & hand = s then return IN_HAND; end;
  if ingress != AWAIT_START & cell_slot = s then return FILLING; end;
  if posted_kind(s, LINK) then return LINKING; end;
  if posted_kind(s, DROP) then return DROPPING; end;
  if in_queue(s) then return QUEUED; end;
  if head_box.valid & head_box.slot = s then return DEQUEUED; end;
  if read_valid & read_slot = s then return READING; end;
  return FREEING;
end;

-- Cells of a queue in link order: the linked list, then links still posted
function follows_reference(q : queue_t) : boolean;
var
  cursor   : slot_t;
  position : 0 .. SLOTS;
begin
  if non_empty[q] != (count[q] > 0) then return false; end;
  if count[q] = 0 & !(isundefined(head[q]) & isundefined(tail[q])) then
    return false;
  end;

  position := 0;
  if count[q] > 0 then
    cursor := head[q];
    for step : 1 .. SLOTS do
      if step <= count[q] then
        if position >= expected_count[q] then return false; end;
        if cursor != expected[q][position].slot then return false; end;
        position := position + 1;
        if step < count[q] then
          if cursor = tail[q] then return false; end;
          cursor := next_slot[cursor];
        end;
      end;
    end;
    if cursor != tail[q] then return false; end;
  end;

  for entry : 0 .. POSTED_DEPTH - 1 do
    if entry < posted_count then
      if posted[entry].kind = LINK & posted[entry].queue = q then
        if position >= expected_count[q] then return false; end;
        if posted[entry].slot != expected[q][position].slot then return false; end;
        position := position + 1;
      end;
    end;
  end;
  return position = expected_count[q];
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : slot_t do
    free_mask[s] := true;
    undefine next_slot[s];
    undefine memory[s];
    slot_state[s] := FREE;
    cell_tag[s] := false;
  end;
  for q : queue_t do
    undefine head[q];
    undefine tail[q];
    count[q] := 0;
    non_empty[q] := false;
    undefine expected[q];
    expected_count[q] := 0;
  end;

  slot_request := false;
  offer_box.valid := false;
  undefine offer_box.slot;
  undefine posted;
  posted_count := 0;
  match_box.valid := false;
  undefine match_box.queue;
  head_box.valid := false;
  undefine head_box.slot;
  undefine head_box.tag;
  free_box.valid := false;
  undefine free_box.slot;

  hand_valid := false;
  undefine hand;
  ingress := AWAIT_START;
  undefine cell_slot;
  undefine cell_word;

  read_valid := false;
  undefine read_slot;
  undefine read_word;
  undefine read_tag;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

rule "ingress asks for a slot"
  !hand_valid & !slot_request & !offer_box.valid
==>
begin
  slot_request := true;
end;

rule "ingress takes the offered slot"
  offer_box.valid
==>
begin
  assert !hand_valid "offer while a slot is in hand";
  assert slot_state[offer_box.slot] = OFFERED "offer of a slot not offered";
  hand_valid := true;
  hand := offer_box.slot;
  slot_state[hand] := IN_HAND;
  offer_box.valid := false;
  undefine offer_box.slot;
end;

rule "start of cell"
  ingress = AWAIT_START & hand_valid
==>
begin
  cell_slot := hand;
  hand_valid := false;
  undefine hand;
  assert slot_state[cell_slot] = IN_HAND "start of cell without a slot";
  slot_state[cell_slot] := FILLING;
  cell_tag[cell_slot] := !cell_tag[cell_slot];
  cell_word := 1;
  ingress := RECEIVE;
end;

-- A start of cell in mid-cell keeps the slot: no free and no allocation
rule "start of cell cuts a cell"
  ingress = RECEIVE
==>
begin
  cell_tag[cell_slot] := !cell_tag[cell_slot];
  cell_word := 1;
end;

rule "ingress writes a word"
  ingress = RECEIVE
==>
begin
  memory[cell_slot][cell_word] := cell_tag[cell_slot];
  if cell_word = WORDS - 1 then
    undefine cell_word;
    ingress := HEADER;
  else
    cell_word := cell_word + 1;
  end;
end;

ruleset q : queue_t do
rule "ingress links a cell"
  ingress = HEADER & posted_count < POSTED_DEPTH
==>
begin
  -- Word 0 goes in before the link, the only order safe for any delay
  memory[cell_slot][0] := cell_tag[cell_slot];
  post_link(cell_slot, q);
  slot_state[cell_slot] := LINKING;
  expected[q][expected_count[q]].slot := cell_slot;
  expected[q][expected_count[q]].tag := cell_tag[cell_slot];
  expected_count[q] := expected_count[q] + 1;
  undefine cell_slot;
  ingress := AWAIT_START;
end;
end;

rule "ingress drops a cell"
  ingress = HEADER & posted_count < POSTED_DEPTH
==>
begin
  post_drop(cell_slot);
  slot_state[cell_slot] := DROPPING;
  undefine cell_slot;
  ingress := AWAIT_START;
end;

-- ----------------------------------------------------------------------------
-- Queue manager
-- ----------------------------------------------------------------------------

rule "queue manager offers a slot"
  slot_request
  & !offer_box.valid
  & exists s : slot_t do free_mask[s] end
==>
var
  found : boolean;
begin
  found := false;
  for s : slot_t do
    if !found & free_mask[s] then
      found := true;
      assert slot_state[s] = FREE "allocation of a slot in use";
      free_mask[s] := false;
      slot_state[s] := OFFERED;
      offer_box.valid := true;
      offer_box.slot := s;
    end;
  end;
  slot_request := false;
end;

rule "queue manager takes a posted message"
  posted_count > 0
==>
var
  message : message_t;
begin
  message := posted[0];
  for position : 0 .. POSTED_DEPTH - 2 do
    posted[position] := posted[position + 1];
  end;
  undefine posted[POSTED_DEPTH - 1];
  posted_count := posted_count - 1;

  switch message.kind
  case LINK:
    assert slot_state[message.slot] = LINKING "link for a slot not being linked";
    assert !free_mask[message.slot] "link for a free slot";
    enqueue(message.slot, message.queue);
    slot_state[message.slot] := QUEUED;
  case DROP:
    assert slot_state[message.slot] = DROPPING "drop for a slot not being dropped";
    release(message.slot);
  end;
end;

rule "queue manager dequeues a match"
  match_box.valid & !head_box.valid
==>
var
  q : queue_t;
  s : slot_t;
begin
  q := match_box.queue;
  assert count[q] > 0 "match for an empty queue";
  s := head[q];
  assert slot_state[s] = QUEUED "dequeue of a slot not queued";
  assert expected_count[q] > 0 & expected[q][0].slot = s "queue out of order";

  head_box.valid := true;
  head_box.slot := s;
  head_box.tag := expected[q][0].tag;
  slot_state[s] := DEQUEUED;
  dequeue(q);

  for position : position_t do
    if position < expected_count[q] - 1 then
      expected[q][position] := expected[q][position + 1];
    end;
  end;
  undefine expected[q][expected_count[q] - 1];
  expected_count[q] := expected_count[q] - 1;

  match_box.valid := false;
  undefine match_box.queue;
end;

rule "queue manager frees a read slot"
  free_box.valid
==>
begin
  assert slot_state[free_box.slot] = FREEING "free for a slot not being read";
  release(free_box.slot);
  free_box.valid := false;
  undefine free_box.slot;
end;

-- ----------------------------------------------------------------------------
-- Match and reader
-- ----------------------------------------------------------------------------

ruleset q : queue_t do
rule "match picks a queue"
  !match_box.valid & non_empty[q]
==>
begin
  match_box.valid := true;
  match_box.queue := q;
end;
end;

rule "reader takes the head"
  head_box.valid & !read_valid
==>
begin
  assert slot_state[head_box.slot] = DEQUEUED "head for a slot not dequeued";
  read_valid := true;
  read_slot := head_box.slot;
  read_word := 0;
  read_tag := head_box.tag;
  slot_state[read_slot] := READING;
  head_box.valid := false;
  undefine head_box.slot;
  undefine head_box.tag;
end;

-- Word whose address goes out with the free of the slot
function release_word() : word_t;
begin
  if FAULT = 1 then
    return WORDS - 2;
  end;
  return WORDS - 1;
end;

rule "reader reads a word"
  read_valid & (read_word != release_word() | !free_box.valid)
==>
begin
  assert !isundefined(memory[read_slot][read_word]) "read of a word never written";
  assert memory[read_slot][read_word] = read_tag "read returns another cell's word";
  if read_word = release_word() then
    free_box.valid := true;
    free_box.slot := read_slot;
    slot_state[read_slot] := FREEING;
  end;
  if read_word = WORDS - 1 then
    read_valid := false;
    undefine read_slot;
    undefine read_word;
    undefine read_tag;
  else
    read_word := read_word + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every slot has one owner"
  forall s : slot_t do owners(s) = 1 end;

invariant "every slot is where its state says"
  forall s : slot_t do slot_state[s] = located(s) end;

invariant "every queue holds its cells in link order"
  forall q : queue_t do follows_reference(q) end;

liveness "the buffer can drain"
  forall q : queue_t do count[q] = 0 end
  & posted_count = 0
  & !match_box.valid
  & !head_box.valid
  & !read_valid
  & !free_box.valid
  & ingress = AWAIT_START;

cover "link and match wait on a one-cell queue"
  posted_count > 0
  & posted[0].kind = LINK
  & match_box.valid
  & posted[0].queue = match_box.queue
  & count[match_box.queue] = 1;

cover "drop and read free wait together"
  posted_count > 0 & posted[0].kind = DROP & free_box.valid;

cover "slot request waits for a free slot"
  slot_request & forall s : slot_t do !free_mask[s] end;

cover "two links wait in order"
  posted_count = 2 & posted[0].kind = LINK & posted[1].kind = LINK;

cover "next head dequeued during a read"
  head_box.valid & read_valid;
