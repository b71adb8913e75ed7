-- Pager, refill and sampler pipeline of pqs, one rule firing per clock

-- FAULT selects a planted fault for the fault runs (0 is the design):
--   1  completion wins over a hit on the same slot in the same cycle
--   2  sampler starts a sample before the pager's lookups of it are done
--   3  slot turns resident when its last beat is accepted, not written (R9)
--   4  sequence number one bit narrower than the lookahead needs
--   5  reclaim by modulo compare of last use, without the in-use bit (R1)
--   6  a hit matches a slot in any state, and invalidate leaves the tags
const
  FAULT: 0;

  SLOT_COUNT: 3;
  PAGE_COUNT: 4;
  PAGES_PER_SAMPLE: 2;
  BEAT_COUNT: 2;
  READ_CYCLES: 1;
  SEQ_RANGE: FAULT = 4 ? 2 : 4;
  LOOKAHEAD: FAULT = 5 ? 2 : 3;
  WRITE_DEPTH: 2;
  STALL_LIMIT: 8;

type
  slot_t: 0..SLOT_COUNT-1;
  slot_count_t: 0..SLOT_COUNT;
  page_t: scalarset(PAGE_COUNT);
  seq_t: 0..SEQ_RANGE-1;
  beat_t: 0..BEAT_COUNT-1;
  read_t: 0..READ_CYCLES-1;
  corner_t: 0..PAGES_PER_SAMPLE-1;
  corner_count_t: 0..PAGES_PER_SAMPLE;
  position_t: 0..LOOKAHEAD-1;
  occupancy_t: 0..LOOKAHEAD;
  write_index_t: 0..WRITE_DEPTH-1;
  write_count_t: 0..WRITE_DEPTH;
  stall_t: 0..STALL_LIMIT;

  slot_state_t: enum {FREE, FILLING, RESIDENT};
  lookup_t: enum {NO_LOOKUP, HIT, ALLOCATE, WAIT};

  slot_entry: record
    state: slot_state_t;
    tag: page_t;
    last_use: seq_t;
    in_use: boolean;
    data: array[beat_t] of page_t;
  end;

  -- A sample as the projected-query buffer holds it, with the slots that
  -- the pager gave its pages (kept for checking only).
  sample_entry: record
    pages: corner_count_t;
    page: array[corner_t] of page_t;
    slot: array[corner_t] of slot_t;
    recorded: corner_count_t;
    looked_up: boolean;
    done: boolean;
  end;

  write_entry: record
    slot: slot_t;
    beat: beat_t;
    data: page_t;
  end;

var
  -- slot table
  slot: array[slot_t] of slot_entry;

  -- samples taken by the pager and not yet completed, oldest first
  sample: array[position_t] of sample_entry;
  samples: occupancy_t;
  oldest: seq_t;

  -- pager
  pager_busy: boolean;
  pager_position: position_t;
  pager_corner: corner_t;

  -- request FIFO and slab source
  request: array[slot_t] of page_t;
  requests: slot_count_t;
  source_beat: beat_t;

  -- refill slot FIFO and beat write queue
  refill_slot: array[slot_t] of slot_t;
  refill_slots: slot_count_t;
  refill_beat: beat_t;
  write_queue: array[write_index_t] of write_entry;
  writes: write_count_t;
  fill_order: array[slot_t] of slot_t;
  fill_pending: slot_count_t;

  -- sampler
  sampler_busy: boolean;
  sampler_position: position_t;
  sampler_read: read_t;
  sampler_slot: array[corner_t] of slot_t;

  -- cycles that the oldest waiting sample has waited with the source serving
  stall: stall_t;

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

function hit_slot(page: page_t): slot_count_t;
begin
  for s: slot_t do
    if FAULT = 6 then
      if !isundefined(slot[s].tag) & slot[s].tag = page then
        return s;
      end;
    elsif slot[s].state != FREE & slot[s].tag = page then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

-- The sampler compares the sample it wants to start with the pager's
-- lookup sequence, the number of the sample that the pager looks up next.
function lookup_sequence(): seq_t;
begin
  if pager_busy then
    return seq_of(pager_position);
  end;
  return (oldest + samples) % SEQ_RANGE;
end;

-- Old rule of R1: a slot may be reclaimed when its last use is behind the
-- oldest incomplete sample in a modulo compare over half the range.
function behind_oldest(last_use: seq_t): boolean;
var distance: 0..SEQ_RANGE-1;
begin
  distance := (oldest + SEQ_RANGE - last_use) % SEQ_RANGE;
  return distance >= 1 & distance <= SEQ_RANGE / 2;
end;

function victim_slot(): slot_count_t;
begin
  for s: slot_t do
    if slot[s].state = FREE then
      return s;
    end;
  end;
  for s: slot_t do
    if slot[s].state = RESIDENT then
      if FAULT = 5 then
        if behind_oldest(slot[s].last_use) then
          return s;
        end;
      elsif !slot[s].in_use then
        return s;
      end;
    end;
  end;
  return SLOT_COUNT;
end;

function lookup_outcome(): lookup_t;
begin
  if !pager_busy then
    return NO_LOOKUP;
  elsif hit_slot(sample[pager_position].page[pager_corner]) != SLOT_COUNT then
    return HIT;
  elsif victim_slot() != SLOT_COUNT then
    return ALLOCATE;
  else
    return WAIT;
  end;
end;

-- The pager loads a new sample when it is idle or finishing the last
-- lookup of its sample in this cycle.
function pager_can_take(): boolean;
var outcome: lookup_t;
begin
  outcome := lookup_outcome();
  return samples < LOOKAHEAD
       & (outcome = NO_LOOKUP
          | ((outcome = HIT | outcome = ALLOCATE)
             & pager_corner + 1 = sample[pager_position].pages));
end;

function sampler_reading(): boolean;
begin
  return sampler_busy;
end;

function refill_ready(): boolean;
begin
  return writes < WRITE_DEPTH;
end;

function write_allowed(bank_free: boolean): boolean;
begin
  return !sampler_reading() | bank_free;
end;

function idle(): boolean;
begin
  return samples = 0 & !pager_busy & requests = 0 & refill_slots = 0 & writes = 0
       & !sampler_busy;
end;

procedure mark_resident(var entry: slot_entry; s: slot_t);
begin
  if entry.state != FILLING then
    error "slot turns resident while not filling";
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
  entry.state := RESIDENT;
end;

-- One clock edge

-- Every unit decides from the registers as they stand, then all registers
-- are written. The new sample from the projected-query buffer, if any, is
-- appended by the caller afterwards.
procedure clock(beat: boolean; bank_free: boolean; invalidate: boolean);
var
  next_slot: array[slot_t] of slot_entry;

  outcome: lookup_t;
  lookup_slot: slot_count_t;
  lookup_seq: seq_t;
  lookup_page: page_t;
  pager_finishing: boolean;

  reading: boolean;
  completing: boolean;
  completing_seq: seq_t;
  completing_position: position_t;
  start: boolean;
  start_position: occupancy_t;
  start_slot: array[corner_t] of slot_t;

  accept: boolean;
  write: boolean;
  withheld: boolean;
  waiting: boolean;
begin
  next_slot := slot;

  -- sampler read
  reading := sampler_busy;
  completing := false;
  if reading then
    alias entry: sample[sampler_position] do
      for c: corner_t do
        if c < entry.pages then
          alias s: sampler_slot[c] do
            if slot[s].state != RESIDENT | slot[s].tag != entry.page[c] then
              error "sampler reads a slot that is not resident with its page";
            end;
            for b: beat_t do
              if b % READ_CYCLES = sampler_read then
                if isundefined(slot[s].data[b]) then
                  error "sampler reads a word that was never written";
                end;
                if slot[s].data[b] != entry.page[c] then
                  error "sampler reads data of another page";
                end;
              end;
            end;
          end;
        end;
      end;
    end;
    if sampler_read = READ_CYCLES - 1 then
      completing := true;
      completing_seq := seq_of(sampler_position);
      completing_position := sampler_position;
    end;
  end;

  -- sampler start, back to back with a completion
  start := false;
  start_position := next_sample_for_sampler();
  if completing then
    start_position := start_position + 1;
  end;
  if (!reading | completing) & start_position < samples then
    alias entry: sample[start_position] do
      start := (seq_of(start_position) != lookup_sequence() | FAULT = 2)
             & forall c: corner_t do
                 c >= entry.pages | resident_slot(entry.page[c]) != SLOT_COUNT
               end;
      if start then
        for c: corner_t do
          if c < entry.pages then
            start_slot[c] := resident_slot(entry.page[c]);
          else
            undefine start_slot[c];
          end;
        end;
      end;
    end;
  end;

  -- pager lookup
  outcome := lookup_outcome();
  lookup_slot := SLOT_COUNT;
  pager_finishing := false;
  if outcome != NO_LOOKUP then
    lookup_page := sample[pager_position].page[pager_corner];
    lookup_seq := seq_of(pager_position);
    if outcome = HIT then
      lookup_slot := hit_slot(lookup_page);
    elsif outcome = ALLOCATE then
      lookup_slot := victim_slot();
    end;
    pager_finishing := outcome != WAIT & pager_corner + 1 = sample[pager_position].pages;
  end;

  -- refill port and write path
  accept := beat & requests > 0 & refill_ready();
  withheld := requests > 0 & refill_ready() & !beat;
  write := writes > 0 & write_allowed(bank_free);
  if accept & refill_slots = 0 then
    error "refill beat with no request outstanding";
  end;

  -- slot table: lookup result
  if outcome = HIT then
    next_slot[lookup_slot].last_use := lookup_seq;
    next_slot[lookup_slot].in_use := true;
  elsif outcome = ALLOCATE then
    if requests = SLOT_COUNT | refill_slots = SLOT_COUNT | fill_pending = SLOT_COUNT then
      error "request FIFO overflow";
    end;
    next_slot[lookup_slot].state := FILLING;
    next_slot[lookup_slot].tag := lookup_page;
    next_slot[lookup_slot].last_use := lookup_seq;
    next_slot[lookup_slot].in_use := true;
    undefine next_slot[lookup_slot].data;
  end;

  -- slot table: completion clears in-use, and a hit on the same slot wins
  if completing then
    for s: slot_t do
      if slot[s].in_use & slot[s].last_use = completing_seq then
        for p: position_t do
          if p < samples & p != completing_position & holds(p, s) & !sample[p].done then
            error "completion clears a slot that a later sample holds";
          end;
        end;
        if lookup_slot != s | FAULT = 1 then
          next_slot[s].in_use := false;
          if FAULT != 5 then
            undefine next_slot[s].last_use;
          end;
        end;
      end;
    end;
  end;

  -- slot table: refill write
  if write then
    alias entry: write_queue[0] do
      if FAULT != 3 then
        if slot[entry.slot].state != FILLING | slot[entry.slot].tag != entry.data then
          error "refill writes a slot that is not filling with its page";
        end;
      end;
      if reading then
        for c: corner_t do
          if c < sample[sampler_position].pages & sampler_slot[c] = entry.slot then
            error "refill writes a slot that the sampler reads";
          end;
        end;
      end;
      next_slot[entry.slot].data[entry.beat] := entry.data;
      if entry.beat = BEAT_COUNT - 1 & FAULT != 3 then
        mark_resident(next_slot[entry.slot], entry.slot);
      end;
    end;
  end;
  if accept & refill_beat = BEAT_COUNT - 1 & FAULT = 3 then
    mark_resident(next_slot[refill_slot[0]], refill_slot[0]);
  end;

  -- invalidate, taken only while the block is idle
  if invalidate then
    if !idle() then
      error "invalidate taken while busy";
    end;
    for s: slot_t do
      if slot[s].in_use then
        error "in-use set with no sample outstanding";
      end;
      next_slot[s].state := FREE;
      if FAULT != 6 then
        undefine next_slot[s].tag;
      end;
      undefine next_slot[s].last_use;
      undefine next_slot[s].data;
    end;
  end;

  -- write queue
  if write then
    for i: write_index_t do
      if i + 1 < writes then
        write_queue[i] := write_queue[i + 1];
      end;
    end;
    undefine write_queue[writes - 1];
    writes := writes - 1;
  end;
  if accept then
    write_queue[writes].slot := refill_slot[0];
    write_queue[writes].beat := refill_beat;
    write_queue[writes].data := request[0];
    writes := writes + 1;
    if refill_beat = BEAT_COUNT - 1 then
      for i: slot_t do
        if i + 1 < refill_slots then
          refill_slot[i] := refill_slot[i + 1];
        end;
        if i + 1 < requests then
          request[i] := request[i + 1];
        end;
      end;
      undefine refill_slot[refill_slots - 1];
      refill_slots := refill_slots - 1;
      undefine request[requests - 1];
      requests := requests - 1;
      refill_beat := 0;
      source_beat := 0;
    else
      refill_beat := refill_beat + 1;
      source_beat := source_beat + 1;
    end;
  end;

  -- request FIFO and refill slot FIFO
  if outcome = ALLOCATE then
    request[requests] := lookup_page;
    requests := requests + 1;
    refill_slot[refill_slots] := lookup_slot;
    refill_slots := refill_slots + 1;
    fill_order[fill_pending] := lookup_slot;
    fill_pending := fill_pending + 1;
  end;

  slot := next_slot;

  -- pager
  if outcome = HIT | outcome = ALLOCATE then
    alias entry: sample[pager_position] do
      if entry.recorded != pager_corner then
        error "lookup recorded for the wrong corner";
      end;
      entry.slot[pager_corner] := lookup_slot;
      entry.recorded := entry.recorded + 1;
    end;
    if pager_finishing then
      sample[pager_position].looked_up := true;
      pager_busy := false;
      undefine pager_position;
      undefine pager_corner;
    else
      pager_corner := pager_corner + 1;
    end;
  end;

  -- sampler
  if completing then
    sample[completing_position].done := true;
  end;
  if start then
    sampler_busy := true;
    sampler_position := start_position;
    sampler_read := 0;
    sampler_slot := start_slot;
  elsif completing then
    sampler_busy := false;
    undefine sampler_position;
    undefine sampler_read;
    undefine sampler_slot;
  elsif reading then
    sampler_read := sampler_read + 1;
  end;

  -- progress
  waiting := next_sample_for_sampler() < samples & !reading;
  if !waiting then
    stall := 0;
  elsif !withheld then
    if stall = STALL_LIMIT then
      error "oldest waiting sample makes no progress while the source serves";
    end;
    stall := stall + 1;
  end;

  -- retire completed samples
  while samples > 0 & sample[0].done & sample[0].looked_up do
    for p: position_t do
      if p + 1 < samples then
        sample[p] := sample[p + 1];
      end;
    end;
    undefine sample[samples - 1];
    samples := samples - 1;
    oldest := (oldest + 1) % SEQ_RANGE;
    if pager_busy then
      pager_position := pager_position - 1;
    end;
    if sampler_busy then
      sampler_position := sampler_position - 1;
    end;
  end;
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
  pager_busy := false;
  undefine pager_position;
  undefine pager_corner;
  undefine request;
  requests := 0;
  source_beat := 0;
  undefine refill_slot;
  refill_slots := 0;
  refill_beat := 0;
  undefine write_queue;
  writes := 0;
  undefine fill_order;
  fill_pending := 0;
  sampler_busy := false;
  undefine sampler_position;
  undefine sampler_read;
  undefine sampler_slot;
  stall := 0;
end;

-- Clock rules

-- The inputs of a cycle are whether the slab source returns a beat, whether
-- the banks give the refill a write cycle while the sampler reads, whether an
-- invalidate command arrives, and the sample that the projected-query buffer
-- offers. Inputs that cannot matter in a state are held at one value so that
-- no state is expanded twice.
ruleset beat: boolean; bank_free: boolean; invalidate: boolean do
  rule "clock"
    (!beat | (requests > 0 & refill_ready()))
    & (!bank_free | (writes > 0 & sampler_reading()))
    & (!invalidate | idle())
  ==>
  begin
    clock(beat, bank_free, invalidate);
  end;
end;

ruleset first: page_t; second: page_t; beat: boolean; bank_free: boolean do
  rule "clock with new sample"
    pager_can_take()
    & (!beat | (requests > 0 & refill_ready()))
    & (!bank_free | (writes > 0 & sampler_reading()))
  ==>
  begin
    clock(beat, bank_free, false);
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
    end;
    if pager_busy then
      error "pager takes a sample while busy";
    end;
    pager_busy := true;
    pager_position := samples;
    pager_corner := 0;
    samples := samples + 1;
  end;
end;

-- Ownership

invariant "outstanding sample keeps its slots"
  forall p: position_t do
    p >= samples | sample[p].done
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
        p < samples & !sample[p].done & seq_of(p) = slot[s].last_use & holds(p, s)
      end
  end;

invariant "tags are unique"
  forall i: slot_t do
    forall j: slot_t do
      i = j | slot[i].state = FREE | slot[j].state = FREE | slot[i].tag != slot[j].tag
    end
  end;

invariant "free slot is not in use"
  forall s: slot_t do
    slot[s].state != FREE | !slot[s].in_use
  end;

invariant "sampler starts only looked-up samples"
  !sampler_busy | sample[sampler_position].looked_up | FAULT = 2;

-- Sequence width

invariant "outstanding samples fit the sequence range"
  samples <= SEQ_RANGE;
