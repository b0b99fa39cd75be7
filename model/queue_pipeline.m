-- ----------------------------------------------------------------------------
-- queue_pipeline.m  Queue manager write, link and read pipeline, per cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS         : 3;
  QUEUES        : 2;

  -- A cell of WORDS words stands for the sixteen of the design. The ingress
  -- then takes WORDS + 1 cycles a cell and a slot lasts WORDS cycles. Below
  -- three words read frees come closer together than any real cell allows.
  WORDS         : 3;

  -- Seeded faults, set by make FAULT=n:
  --   1  a one-cell queue dequeued and linked at one edge takes its head
  --      from the next table
  --   2  a drop's free is lost when a read frees a slot at the same edge
  --   3  the match sees a cell at the edge that links it
  FAULT         : 0;

type
  slot_t        : 0 .. SLOTS - 1;
  queue_t       : 0 .. QUEUES - 1;
  word_t        : 0 .. WORDS - 1;
  count_t       : 0 .. SLOTS;
  position_t    : 0 .. SLOTS - 1;
  owners_t      : 0 .. 15;
  tag_t         : boolean;

  stream_t      : enum { NO_WORD, WORD, START };

  -- QUEUES stands for a dropped cell and for a slot without a grant
  outcome_t     : 0 .. QUEUES;
  grant_t       : 0 .. QUEUES;

  entry_t       : record
                    slot : slot_t;
                    tag  : tag_t;
                  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- free mask and offer register
  free_mask      : array [slot_t] of boolean;
  offer_valid    : boolean;
  offer_slot     : slot_t;

  -- queue tables
  head           : array [queue_t] of slot_t;
  tail           : array [queue_t] of slot_t;
  count          : array [queue_t] of count_t;
  non_empty      : array [queue_t] of boolean;
  next_slot      : array [slot_t] of slot_t;

  -- ingress framing and slot register, ready doubling as the hand flag
  ready          : boolean;
  slot           : slot_t;
  next_word      : word_t;

  -- ingress input register and held word 0
  word_valid     : boolean;
  word_index     : word_t;
  word_tag       : tag_t;
  header_tag     : tag_t;

  -- ingress outcome register
  enqueue_valid  : boolean;
  drop_valid     : boolean;
  enqueue_queue  : queue_t;
  cell_slot      : slot_t;

  -- write registers
  write_enable   : boolean;
  write_slot     : slot_t;
  write_word     : word_t;
  write_tag      : tag_t;

  -- match register and read sequencer
  phase          : word_t;
  match_valid    : boolean;
  match_queue    : queue_t;
  read_busy      : boolean;
  read_slot      : slot_t;
  read_word      : word_t;
  read_tag       : tag_t;

  -- buffer contents
  memory         : array [slot_t] of array [word_t] of tag_t;

  -- Reference: each cell is told from the previous one in its slot by a tag
  -- bit that flips at every start of cell, and every queue keeps its cells
  -- in link order.
  cell_tag       : array [slot_t] of tag_t;
  expected       : array [queue_t] of array [position_t] of entry_t;
  expected_count : array [queue_t] of count_t;

-- ----------------------------------------------------------------------------
-- Checks on the whole state
-- ----------------------------------------------------------------------------

function owners(s : slot_t) : owners_t;
var
  total  : owners_t;
  cursor : slot_t;
begin
  total := 0;
  if free_mask[s] then total := total + 1; end;
  if !isundefined(slot) then
    if slot = s then total := total + 1; end;
  end;
  if (enqueue_valid | drop_valid) & cell_slot = s then total := total + 1; end;
  if read_busy & read_slot = s then total := total + 1; end;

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

function follows_reference(q : queue_t) : boolean;
var
  cursor : slot_t;
begin
  if count[q] != expected_count[q] then return false; end;
  if non_empty[q] != (count[q] > 0) then return false; end;
  if count[q] = 0 then
    return isundefined(head[q]) & isundefined(tail[q]);
  end;

  cursor := head[q];
  for position : position_t do
    if position < count[q] then
      if cursor != expected[q][position].slot then return false; end;
      if cursor = tail[q] then return position = count[q] - 1; end;
      cursor := next_slot[cursor];
    end;
  end;
  return false;
end;

-- Transfers that change the state: a word only inside a cell
function accepts(stream : stream_t) : boolean;
begin
  return stream = NO_WORD
       | (ready & stream = START)
       | (ready & stream = WORD & next_word != 0);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : slot_t do
    free_mask[s] := true;
    cell_tag[s] := false;
    undefine next_slot[s];
    undefine memory[s];
  end;
  offer_valid := false;
  undefine offer_slot;

  for q : queue_t do
    undefine head[q];
    undefine tail[q];
    count[q] := 0;
    non_empty[q] := false;
    undefine expected[q];
    expected_count[q] := 0;
  end;

  ready := false;
  undefine slot;
  next_word := 0;
  word_valid := false;
  undefine word_index;
  undefine word_tag;
  undefine header_tag;
  enqueue_valid := false;
  drop_valid := false;
  undefine enqueue_queue;
  undefine cell_slot;
  write_enable := false;
  undefine write_slot;
  undefine write_word;
  undefine write_tag;

  phase := 0;
  match_valid := false;
  undefine match_queue;
  read_busy := false;
  undefine read_slot;
  undefine read_word;
  undefine read_tag;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- The inputs of one cycle are the ingress stream, the checks' verdict on a
-- cell whose last word is in the input register (a queue or a drop), and the
-- grant in the cycle of the match. Inputs that the state ignores are held at
-- one value, so that no edge is explored twice.
ruleset stream : stream_t; outcome : outcome_t; grant : grant_t do
rule "edge"
  accepts(stream)
  & (outcome = 0 | (word_valid & word_index = WORDS - 1))
  & (grant = QUEUES | phase = 0)
==>
var
  start      : boolean;
  follow     : boolean;
  cell_end   : boolean;
  new_tag    : tag_t;
  take       : boolean;
  offer_next : boolean;
  offered    : slot_t;
  payload    : boolean;
  last       : boolean;
  dequeue    : boolean;
  dequeued   : slot_t;
  successor  : slot_t;
  linked     : slot_t;
  read       : boolean;
  read_at    : slot_t;
  word       : word_t;
  tag        : tag_t;
  release    : boolean;
  matched    : boolean;
  enqueue    : boolean;
  pop        : boolean;
  finishing  : boolean;
begin
  -- ingress pins
  start := ready & stream = START;
  follow := ready & stream = WORD & next_word != 0;
  cell_end := follow & next_word = WORDS - 1;
  if start then
    cover "start of cell" true;
    if next_word != 0 then
      cover "start of cell cuts a cell" true;
    end;
  end;

  -- slot taken from the offer while the hand is empty
  take := !ready & offer_valid;
  if take then
    assert free_mask[offer_slot] "offer of a slot in use";
  end;

  -- ingress input register outputs
  payload := word_valid & word_index != 0;
  last := word_valid & word_index = WORDS - 1;
  assert !(payload & enqueue_valid) "word 0 write meets a payload write";

  -- queue manager requests at this edge
  finishing := enqueue_valid | drop_valid;
  if finishing then
    linked := cell_slot;
    assert !free_mask[linked] "link or drop of a free slot";
  end;
  dequeue := match_valid;
  read := false;
  release := false;
  if dequeue then
    assert count[match_queue] > 0 "match for an empty queue";
    assert !read_busy "dequeue while a read is in progress";
    dequeued := head[match_queue];
    assert expected_count[match_queue] > 0
         & expected[match_queue][0].slot = dequeued "queue out of order";
    if !isundefined(next_slot[dequeued]) then
      successor := next_slot[dequeued];
    end;
    read := true;
    read_at := dequeued;
    word := 0;
    tag := expected[match_queue][0].tag;
  elsif read_busy then
    read := true;
    read_at := read_slot;
    word := read_word;
    tag := read_tag;
    release := read_word = WORDS - 1;
  end;

  -- match, from the flags before this edge
  matched := phase = 0 & grant < QUEUES;
  if matched then
    if non_empty[grant] then
      if write_enable & write_word = 0 & write_slot = head[grant] then
        cover "match while word 0 of the head is written" true;
      end;
    elsif !(FAULT = 3 & enqueue_valid & enqueue_queue = grant) then
      cover "grant finds no cell" true;
      matched := false;
    end;
  end;

  -- buffer ports
  if read then
    assert !(write_enable & write_slot = read_at) "write and read meet on one slot";
    assert !isundefined(memory[read_at][word]) "read of a word never written";
    assert memory[read_at][word] = tag "read returns another cell's word";
  end;
  if write_enable then
    memory[write_slot][write_word] := write_tag;
  end;

  -- queue tables
  for q : queue_t do
    enqueue := enqueue_valid & enqueue_queue = q;
    pop := dequeue & match_queue = q;

    if pop then
      for position : position_t do
        if position < expected_count[q] - 1 then
          expected[q][position] := expected[q][position + 1];
        end;
      end;
      undefine expected[q][expected_count[q] - 1];
      expected_count[q] := expected_count[q] - 1;
    end;
    if enqueue then
      expected[q][expected_count[q]].slot := linked;
      expected[q][expected_count[q]].tag := header_tag;
      expected_count[q] := expected_count[q] + 1;
    end;

    if enqueue & pop & count[q] = 1 then
      -- The old head has no successor yet, so head and tail both take the
      -- new slot.
      cover "one-cell queue dequeued and linked at one edge" true;
      if FAULT = 1 then
        head[q] := successor;
      else
        head[q] := linked;
      end;
      tail[q] := linked;
    elsif enqueue & pop then
      cover "longer queue dequeued and linked at one edge" true;
      head[q] := successor;
      next_slot[tail[q]] := linked;
      tail[q] := linked;
    elsif enqueue & count[q] = 0 then
      head[q] := linked;
      tail[q] := linked;
      count[q] := 1;
    elsif enqueue then
      next_slot[tail[q]] := linked;
      tail[q] := linked;
      count[q] := count[q] + 1;
    elsif pop & count[q] = 1 then
      undefine head[q];
      undefine tail[q];
      count[q] := 0;
    elsif pop then
      head[q] := successor;
      count[q] := count[q] - 1;
    end;
    if pop then
      undefine next_slot[dequeued];
    end;
    non_empty[q] := count[q] > 0;
  end;

  -- free mask and offer
  if release & drop_valid then cover "read free and drop at one edge" true; end;
  if release & take then cover "read free and allocation at one edge" true; end;
  if drop_valid & take then cover "drop and allocation at one edge" true; end;

  -- An allocation at the edge of a drop needs a free two edges earlier, and
  -- read frees are WORDS edges apart, so the three never meet. The free mask
  -- takes them all the same.
  assert !(release & drop_valid & take) "two frees and an allocation at one edge";

  if take then
    free_mask[offer_slot] := false;
  end;
  offer_next := false;
  for s : slot_t do
    if !offer_next & free_mask[s] then
      offer_next := true;
      offered := s;
    end;
  end;
  if release then
    assert !free_mask[read_at] "slot freed twice";
    free_mask[read_at] := true;
    undefine memory[read_at];
  end;
  if drop_valid & !(FAULT = 2 & release) then
    assert !free_mask[linked] "slot freed twice";
    free_mask[linked] := true;
    undefine memory[linked];
  end;

  -- write registers, word 0 only in the cycle after the last word
  if payload then
    write_enable := true;
    write_slot := slot;
    write_word := word_index;
    write_tag := word_tag;
  elsif enqueue_valid then
    write_enable := true;
    write_slot := linked;
    write_word := 0;
    write_tag := header_tag;
  else
    write_enable := false;
    undefine write_slot;
    undefine write_word;
    undefine write_tag;
  end;

  -- ingress outcome register
  enqueue_valid := last & outcome < QUEUES;
  drop_valid := last & outcome = QUEUES;
  if last then
    cell_slot := slot;
  else
    undefine cell_slot;
  end;
  if last & outcome < QUEUES then
    enqueue_queue := outcome;
  else
    undefine enqueue_queue;
  end;

  -- ingress input register and held word 0
  if start then
    new_tag := !cell_tag[slot];
    cell_tag[slot] := new_tag;
  end;
  word_valid := start | follow;
  if start then
    word_index := 0;
    undefine word_tag;
    header_tag := new_tag;
  elsif follow then
    word_index := next_word;
    word_tag := cell_tag[slot];
  else
    undefine word_index;
    undefine word_tag;
  end;
  if finishing & !start then
    undefine header_tag;
  end;

  -- framing and slot register
  if start then
    next_word := 1;
  elsif follow then
    next_word := (next_word + 1) % WORDS;
  end;
  ready := take | (ready & !cell_end);
  if take then
    slot := offer_slot;
  elsif last then
    undefine slot;
  end;
  offer_valid := offer_next;
  if offer_next then
    offer_slot := offered;
  else
    undefine offer_slot;
  end;

  -- read sequencer
  if dequeue & WORDS > 1 then
    read_busy := true;
    read_slot := dequeued;
    read_word := 1;
    read_tag := tag;
  elsif release then
    read_busy := false;
    undefine read_slot;
    undefine read_word;
    undefine read_tag;
  elsif read_busy then
    read_word := read_word + 1;
  end;

  -- match register
  if matched then
    match_valid := true;
    match_queue := grant;
  else
    match_valid := false;
    undefine match_queue;
  end;
  phase := (phase + 1) % WORDS;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every slot has one owner"
  forall s : slot_t do owners(s) = 1 end;

invariant "every queue holds its cells in link order"
  forall q : queue_t do follows_reference(q) end;

liveness "the buffer can drain"
  forall q : queue_t do count[q] = 0 end
  & !match_valid
  & !read_busy
  & !word_valid
  & !enqueue_valid
  & !drop_valid
  & next_word = 0;

cover "start of cell waits for a slot"
  !ready & !offer_valid & !word_valid;

cover "one queue holds every slot"
  exists q : queue_t do count[q] = SLOTS end;
