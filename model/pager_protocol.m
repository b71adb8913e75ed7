-- Paging protocol of pqs_pager, pqs_refill and pqs_sampler as messages

-- FAULT selects a planted fault for the fault runs (0 is the design):
--   1  sampler starts a sample on residency alone, before the pager's lookups land
--   2  reclaim by modulo compare of last use, without the in-use bit (R1)
--   3  slot turns resident when its last beat is accepted, not written (R9)
--   4  sequence number one bit narrower than the lookahead needs
const
  FAULT: 0;

  SLOT_COUNT: 3;
  PAGE_COUNT: 4;
  PAGES_PER_SAMPLE: 2;
  BEAT_COUNT: 2;
  SEQ_RANGE: FAULT = 4 ? 2 : 4;
  LOOKAHEAD: FAULT = 2 ? 2 : 3;
  WRITE_DEPTH: 2;

type
  slot_t: 0..SLOT_COUNT-1;
  slot_count_t: 0..SLOT_COUNT;
  page_t: scalarset(PAGE_COUNT);
  seq_t: 0..SEQ_RANGE-1;
  beat_t: 0..BEAT_COUNT-1;
  corner_t: 0..PAGES_PER_SAMPLE-1;
  corner_count_t: 0..PAGES_PER_SAMPLE;
  position_t: 0..LOOKAHEAD-1;
  occupancy_t: 0..LOOKAHEAD;
  write_index_t: 0..WRITE_DEPTH-1;
  write_count_t: 0..WRITE_DEPTH;

  slot_state_t: enum {FREE, FILLING, RESIDENT};

  slot_entry: record
    state: slot_state_t;
    tag: page_t;
    last_use: seq_t;
    in_use: boolean;
    data: array[beat_t] of page_t;
  end;

  -- A sample as the projected-query buffer holds it, with the slots that
  -- the slot table gave its pages (kept for checking only).
  sample_entry: record
    pages: corner_count_t;
    page: array[corner_t] of page_t;
    slot: array[corner_t] of slot_t;
    recorded: corner_count_t;
    looked_up: boolean;
    done: boolean;
    cleared: boolean;
  end;

  pager_state_t: enum {PAGER_IDLE, PAGER_WAIT};
  reply_kind_t: enum {NO_REPLY, HIT, ALLOCATED, NO_SLOT};
  sampler_state_t: enum {SAMPLER_IDLE, SAMPLER_WAIT_PAGES, SAMPLER_READ};

  write_entry: record
    slot: slot_t;
    beat: beat_t;
    data: page_t;
  end;

var
  -- slot table
  slot: array[slot_t] of slot_entry;

  -- samples looked up and not yet retired, oldest first
  sample: array[position_t] of sample_entry;
  samples: occupancy_t;
  oldest: seq_t;

  -- pager
  pager_state: pager_state_t;
  pager_position: position_t;
  pager_corner: corner_t;

  -- pager to slot table and back
  lookup_valid: boolean;
  lookup_page: page_t;
  lookup_seq: seq_t;
  reply_kind: reply_kind_t;
  reply_slot: slot_t;

  -- request FIFO to the slab source, and refill slot FIFO
  request: array[slot_t] of page_t;
  requests: slot_count_t;
  refill_slot: array[slot_t] of slot_t;
  refill_slots: slot_count_t;
  source_beat: beat_t;

  -- refill port
  beat_valid: boolean;
  beat_index: beat_t;
  beat_data: page_t;
  refill_beat: beat_t;

  -- beat write queue
  write_queue: array[write_index_t] of write_entry;
  writes: write_count_t;

  -- slots in request order
  fill_order: array[slot_t] of slot_t;
  fill_pending: slot_count_t;

  -- pager to sampler
  ready: array[position_t] of seq_t;
  ready_count: occupancy_t;

  -- sampler
  sampler_state: sampler_state_t;
  sampler_position: position_t;
  sampler_seq: seq_t;
  sampler_corner: corner_t;
  sampler_slot: array[corner_t] of slot_t;

  -- sampler to slot table
  complete_valid: boolean;
  complete_seq: seq_t;

-- Helpers

function seq_of(position: position_t): seq_t;
begin
  return (oldest + position) % SEQ_RANGE;
end;

function next_sample_for_sampler(): occupancy_t;
var position: occupancy_t;
begin
  position := 0;
  while position < samples & sample[position].done do
    position := position + 1;
  end;
  return position;
end;

function holds(position: position_t; s: slot_t): boolean;
begin
  for c: corner_t do
    if c < sample[position].recorded & sample[position].slot[c] = s then
      return true;
    end;
  end;
  return false;
end;

function resident_slot(page: page_t): slot_count_t;
begin
  for s: slot_t do
    if slot[s].state = RESIDENT & slot[s].tag = page then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

-- Old rule of R1: a slot may be reclaimed when its last use is behind the
-- oldest incomplete sample in a modulo compare over half the range.
function behind_oldest(last_use: seq_t): boolean;
var distance: 0..SEQ_RANGE-1;
begin
  distance := (oldest + SEQ_RANGE - last_use) % SEQ_RANGE;
  return distance >= 1 & distance <= SEQ_RANGE / 2;
end;

function idle(): boolean;
begin
  return samples = 0 & pager_state = PAGER_IDLE & !lookup_valid & reply_kind = NO_REPLY
       & requests = 0 & refill_slots = 0 & !beat_valid & writes = 0
       & ready_count = 0 & sampler_state = SAMPLER_IDLE & !complete_valid;
end;

procedure send_lookup();
begin
  if lookup_valid then
    error "lookup while the last one is unanswered";
  end;
  lookup_valid := true;
  lookup_page := sample[pager_position].page[pager_corner];
  lookup_seq := seq_of(pager_position);
  pager_state := PAGER_WAIT;
end;

procedure retire();
begin
  while samples > 0 & sample[0].cleared & sample[0].looked_up do
    for p: position_t do
      if p + 1 < samples then
        sample[p] := sample[p + 1];
      end;
    end;
    undefine sample[samples - 1];
    samples := samples - 1;
    oldest := (oldest + 1) % SEQ_RANGE;
    if pager_state != PAGER_IDLE then
      pager_position := pager_position - 1;
    end;
    if sampler_state != SAMPLER_IDLE then
      sampler_position := sampler_position - 1;
    end;
  end;
end;

procedure mark_filled(s: slot_t);
begin
  if slot[s].state != FILLING then
    error "fill done for a slot that is not filling";
  end;
  if fill_pending = 0 | fill_order[0] != s then
    error "refill completed out of request order";
  end;
  for i: slot_t do
    if i + 1 < fill_pending then
      fill_order[i] := fill_order[i + 1];
    end;
  end;
  undefine fill_order[fill_pending - 1];
  fill_pending := fill_pending - 1;
  slot[s].state := RESIDENT;
end;

-- Start

startstate "reset"
begin
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].tag;
    undefine slot[s].last_use;
    slot[s].in_use := false;
    undefine slot[s].data;
  end;
  undefine sample;
  samples := 0;
  oldest := 0;
  pager_state := PAGER_IDLE;
  undefine pager_position;
  undefine pager_corner;
  lookup_valid := false;
  undefine lookup_page;
  undefine lookup_seq;
  reply_kind := NO_REPLY;
  undefine reply_slot;
  undefine request;
  requests := 0;
  undefine refill_slot;
  refill_slots := 0;
  source_beat := 0;
  beat_valid := false;
  undefine beat_index;
  undefine beat_data;
  refill_beat := 0;
  undefine write_queue;
  writes := 0;
  undefine fill_order;
  fill_pending := 0;
  undefine ready;
  ready_count := 0;
  sampler_state := SAMPLER_IDLE;
  undefine sampler_position;
  undefine sampler_seq;
  undefine sampler_corner;
  undefine sampler_slot;
  complete_valid := false;
  undefine complete_seq;
end;

-- Pager takes the next sample

-- The two choices give every sample of one or two distinct pages in either
-- lookup order, so a page can sit unused across any number of wraps.
ruleset first: page_t; second: page_t do
  rule "pager takes sample"
    pager_state = PAGER_IDLE & samples < LOOKAHEAD
  ==>
  begin
    alias entry: sample[samples] do
      entry.page[0] := first;
      if first = second then
        entry.pages := 1;
      else
        entry.pages := 2;
        entry.page[1] := second;
      end;
      entry.recorded := 0;
      entry.looked_up := false;
      entry.done := false;
      entry.cleared := false;
    end;
    pager_position := samples;
    pager_corner := 0;
    samples := samples + 1;
    send_lookup();
  end;
end;

-- Slot table answers a lookup

rule "slot table lookup"
  lookup_valid & reply_kind = NO_REPLY
==>
var hit: slot_count_t;
    victim: slot_count_t;
begin
  hit := SLOT_COUNT;
  for s: slot_t do
    if slot[s].state != FREE & slot[s].tag = lookup_page then
      hit := s;
    end;
  end;

  victim := SLOT_COUNT;
  if hit = SLOT_COUNT then
    for s: slot_t do
      if victim = SLOT_COUNT & slot[s].state = FREE then
        victim := s;
      end;
    end;
    for s: slot_t do
      if victim = SLOT_COUNT & slot[s].state = RESIDENT then
        if FAULT = 2 then
          if behind_oldest(slot[s].last_use) then
            victim := s;
          end;
        elsif !slot[s].in_use then
          victim := s;
        end;
      end;
    end;
  end;

  if hit != SLOT_COUNT then
    slot[hit].last_use := lookup_seq;
    slot[hit].in_use := true;
    reply_kind := HIT;
    reply_slot := hit;
  elsif victim != SLOT_COUNT then
    if requests = SLOT_COUNT | refill_slots = SLOT_COUNT | fill_pending = SLOT_COUNT then
      error "request FIFO overflow";
    end;
    slot[victim].state := FILLING;
    slot[victim].tag := lookup_page;
    slot[victim].last_use := lookup_seq;
    slot[victim].in_use := true;
    undefine slot[victim].data;
    request[requests] := lookup_page;
    requests := requests + 1;
    refill_slot[refill_slots] := victim;
    refill_slots := refill_slots + 1;
    fill_order[fill_pending] := victim;
    fill_pending := fill_pending + 1;
    reply_kind := ALLOCATED;
    reply_slot := victim;
  else
    reply_kind := NO_SLOT;
  end;

  if reply_kind != NO_SLOT then
    alias entry: sample[pager_position] do
      if entry.recorded != pager_corner then
        error "lookup answered for the wrong corner";
      end;
      entry.slot[pager_corner] := reply_slot;
      entry.recorded := entry.recorded + 1;
    end;
  end;

  lookup_valid := false;
  undefine lookup_page;
  undefine lookup_seq;
end;

-- Pager takes the reply

rule "pager takes reply"
  reply_kind != NO_REPLY
==>
var kind: reply_kind_t;
begin
  if pager_state != PAGER_WAIT then
    error "reply while the pager is not waiting";
  end;
  kind := reply_kind;
  reply_kind := NO_REPLY;
  undefine reply_slot;

  switch kind
  case HIT, ALLOCATED:
    if pager_corner + 1 = sample[pager_position].pages then
      sample[pager_position].looked_up := true;
      if FAULT != 1 then
        ready[ready_count] := seq_of(pager_position);
        ready_count := ready_count + 1;
      end;
      pager_state := PAGER_IDLE;
      undefine pager_position;
      undefine pager_corner;
      retire();
    else
      pager_corner := pager_corner + 1;
      send_lookup();
    end;
  case NO_SLOT:
    send_lookup();
  else
    error "unknown reply";
  end;
end;

-- Slab source returns the head request's beats in order

rule "source returns beat"
  requests > 0 & !beat_valid
==>
begin
  beat_valid := true;
  beat_index := source_beat;
  beat_data := request[0];
  if source_beat = BEAT_COUNT - 1 then
    for i: slot_t do
      if i + 1 < requests then
        request[i] := request[i + 1];
      end;
    end;
    undefine request[requests - 1];
    requests := requests - 1;
    source_beat := 0;
  else
    source_beat := source_beat + 1;
  end;
end;

-- Refill accepts a beat into the write queue

rule "refill accepts beat"
  beat_valid & writes < WRITE_DEPTH
==>
begin
  if refill_slots = 0 then
    error "refill beat with no request outstanding";
  end;
  if beat_index != refill_beat then
    error "refill beat out of order";
  end;

  write_queue[writes].slot := refill_slot[0];
  write_queue[writes].beat := beat_index;
  write_queue[writes].data := beat_data;
  writes := writes + 1;

  if refill_beat = BEAT_COUNT - 1 then
    if FAULT = 3 then
      mark_filled(refill_slot[0]);
    end;
    for i: slot_t do
      if i + 1 < refill_slots then
        refill_slot[i] := refill_slot[i + 1];
      end;
    end;
    undefine refill_slot[refill_slots - 1];
    refill_slots := refill_slots - 1;
    refill_beat := 0;
  else
    refill_beat := refill_beat + 1;
  end;

  beat_valid := false;
  undefine beat_index;
  undefine beat_data;
end;

-- Refill writes the oldest queued beat into the banks

rule "refill writes beat"
  writes > 0
==>
begin
  alias entry: write_queue[0] do
    if FAULT != 3 then
      if slot[entry.slot].state != FILLING | slot[entry.slot].tag != entry.data then
        error "refill writes a slot that is not filling with its page";
      end;
    end;
    slot[entry.slot].data[entry.beat] := entry.data;
    if entry.beat = BEAT_COUNT - 1 & FAULT != 3 then
      mark_filled(entry.slot);
    end;
  end;

  for i: write_index_t do
    if i + 1 < writes then
      write_queue[i] := write_queue[i + 1];
    end;
  end;
  undefine write_queue[writes - 1];
  writes := writes - 1;
end;

-- Sampler takes the pager's ready message

rule "sampler takes ready"
  sampler_state = SAMPLER_IDLE & ready_count > 0
==>
var position: occupancy_t;
begin
  position := next_sample_for_sampler();
  if position = samples then
    error "ready for a sample the pager has not taken";
  end;
  if ready[0] != seq_of(position) then
    error "ready out of sequence order";
  end;
  for i: position_t do
    if i + 1 < ready_count then
      ready[i] := ready[i + 1];
    end;
  end;
  undefine ready[ready_count - 1];
  ready_count := ready_count - 1;
  sampler_position := position;
  sampler_seq := seq_of(position);
  sampler_state := SAMPLER_WAIT_PAGES;
end;

-- The faulty sampler skips the ready message and starts as soon as it
-- finds the next sample's pages resident.
rule "sampler starts early"
  FAULT = 1 & sampler_state = SAMPLER_IDLE & next_sample_for_sampler() < samples
==>
begin
  sampler_position := next_sample_for_sampler();
  sampler_seq := seq_of(sampler_position);
  sampler_state := SAMPLER_WAIT_PAGES;
end;

-- Sampler starts when every page of the sample is resident

rule "sampler starts sample"
  sampler_state = SAMPLER_WAIT_PAGES
  & forall c: corner_t do
      c >= sample[sampler_position].pages
      | resident_slot(sample[sampler_position].page[c]) != SLOT_COUNT
    end
==>
begin
  for c: corner_t do
    if c < sample[sampler_position].pages then
      sampler_slot[c] := resident_slot(sample[sampler_position].page[c]);
    end;
  end;
  sampler_corner := 0;
  sampler_state := SAMPLER_READ;
end;

-- Sampler reads one page, the last read completes the sample

rule "sampler reads page"
  sampler_state = SAMPLER_READ & (sampler_corner + 1 < sample[sampler_position].pages | !complete_valid)
==>
var page: page_t;
    s: slot_t;
begin
  page := sample[sampler_position].page[sampler_corner];
  s := sampler_slot[sampler_corner];
  if slot[s].state != RESIDENT | slot[s].tag != page then
    error "sampler reads a slot that is not resident with its page";
  end;
  for b: beat_t do
    if isundefined(slot[s].data[b]) then
      error "sampler reads a word that was never written";
    end;
    if slot[s].data[b] != page then
      error "sampler reads data of another page";
    end;
  end;

  if sampler_corner + 1 = sample[sampler_position].pages then
    sample[sampler_position].done := true;
    complete_valid := true;
    complete_seq := sampler_seq;
    sampler_state := SAMPLER_IDLE;
    undefine sampler_position;
    undefine sampler_seq;
    undefine sampler_corner;
    undefine sampler_slot;
  else
    sampler_corner := sampler_corner + 1;
  end;
end;

-- Slot table clears in-use on completion

rule "slot table completion"
  complete_valid
==>
begin
  if samples = 0 | complete_seq != oldest | !sample[0].done then
    error "completion out of sequence order";
  end;

  for s: slot_t do
    if slot[s].in_use & slot[s].last_use = complete_seq then
      for p: position_t do
        if p > 0 & p < samples & holds(p, s) then
          error "completion clears a slot that a later sample holds";
        end;
      end;
      slot[s].in_use := false;
      if FAULT != 2 then
        undefine slot[s].last_use;
      end;
    end;
  end;

  sample[0].cleared := true;
  complete_valid := false;
  undefine complete_seq;
  retire();
end;

-- Invalidate, accepted only while the block is idle

rule "invalidate"
  idle()
==>
begin
  for s: slot_t do
    if slot[s].in_use then
      error "in-use set with no sample outstanding";
    end;
    slot[s].state := FREE;
    undefine slot[s].tag;
    undefine slot[s].last_use;
    undefine slot[s].data;
  end;
end;

-- Ownership

invariant "outstanding sample keeps its slots"
  forall p: position_t do
    p >= samples | sample[p].cleared
    | forall c: corner_t do
        c >= sample[p].recorded
        | (slot[sample[p].slot[c]].state != FREE
           & slot[sample[p].slot[c]].tag = sample[p].page[c]
           & slot[sample[p].slot[c]].in_use)
      end
  end;

invariant "in-use names an outstanding sample that holds the slot"
  forall s: slot_t do
    !slot[s].in_use
    | exists p: position_t do
        p < samples & !sample[p].cleared & seq_of(p) = slot[s].last_use & holds(p, s)
      end
  end;

invariant "tags are unique"
  forall i: slot_t do
    forall j: slot_t do
      i = j | slot[i].state = FREE | slot[j].state = FREE | slot[i].tag != slot[j].tag
    end
  end;

invariant "free slot holds nothing"
  forall s: slot_t do
    slot[s].state != FREE | (!slot[s].in_use & isundefined(slot[s].tag))
  end;

-- Sequence width

invariant "outstanding samples fit the sequence range"
  samples <= SEQ_RANGE;

-- Progress

liveness "the oldest waiting sample can start"
  sampler_state = SAMPLER_READ | next_sample_for_sampler() = samples;
