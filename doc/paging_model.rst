Paging protocol models
======================

The pager, the refill path and the sampler share the eight page slots, and
the rules that keep them from stepping on each other are in the
specification, section Paging rules. We check those rules with two Murphi
models before the pager RTL is written. ``make model`` generates each
verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four
threads. The target fails when a model reports an error, an invariant or
liveness failure or a deadlock, when a verifier ends without its summary, or
when a run takes more than five minutes. It runs outside CI.

Both models check ownership (refill writes only a slot that is filling with
that request's page, and the sampler reads only a slot that is resident with
the page it wants), data (every word the sampler reads holds the page it
asked for), order (refills finish in request order, samples complete in
sequence order) and progress (the oldest waiting sample can always finish).
The sequence number is 2 bits wide, so it wraps every four samples, and the
page choices of each sample are free, so a page can sit unused across any
number of wraps (design review, finding R1).

Protocol model
--------------

``model/pager_protocol.m`` has one actor per unit and a message channel
between each pair that talks. Every rule either sends a message or takes one
off a channel, in any interleaving, and a message that its receiver does not
expect in its present state is an error.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Channel
     - Direction
     - Messages
   * - lookup, reply
     - pager to slot table and back
     - one lookup (page, sequence number), answered by hit, allocated or
       no slot; the pager retries after no slot
   * - request FIFO
     - slot table to slab source
     - the page of every allocation, in order
   * - refill slot FIFO
     - slot table to refill
     - the slot of every allocation, in order
   * - refill port
     - slab source to refill
     - beats of the oldest request, the page number as data
   * - write queue
     - refill to banks
     - accepted beats with their slot and beat number
   * - ready FIFO
     - pager to sampler
     - the number of each sample whose lookups are done
   * - completion
     - sampler to slot table
     - the number of the sample whose last read was issued

The write of a page's last beat marks the slot resident. A completion
message may wait in its channel while the sampler goes on with the next
sample, which only keeps in-use set longer than the RTL will.

Progress is a rumur liveness property: from every reachable state, a state
in which the sampler is reading or no sample waits must be reachable. That
is weaker than "the oldest sample finishes whenever the source keeps
returning beats". We take it as enough because, reading the rules, the only
loop in the model that makes no progress is the pager's retry after no
slot. The retry changes nothing that the other rules depend on, so the step
towards progress stays enabled while the pager retries. Rumur proves the
property in one thread after the search, and that takes more than half of
the run.

Pipeline model
--------------

``model/pager_pipeline.m`` has one rule firing per clock edge. The rule
reads every register as it stands, decides what each unit does in that
cycle, and then writes all registers. Its parameters are the inputs of the
cycle: whether the slab source returns a beat, whether the banks leave the
refill a write cycle while the sampler reads, whether an invalidate command
arrives, and the sample, if any, that the projected-query buffer offers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - In each cycle
   * - pager
     - one lookup of the current sample's next page (hit, allocate or wait);
       takes the next sample in the cycle of its previous sample's last
       lookup
   * - slot table
     - applies the lookup, the completion and the refill write; a hit on a
       slot that the completion clears in the same cycle keeps in-use set
   * - request FIFO, slab source
     - one entry per allocation; the source returns one beat of the oldest
       request or withholds it
   * - refill slot FIFO, write queue
     - a beat is accepted when the queue has room and written one or more
       cycles later; the last beat's write turns the slot resident
   * - sampler
     - reads every page of its sample, completes on the last read, and
       starts the next sample when the pager's lookup sequence has moved
       past it and all its pages are resident

Only the stalls and the one bypass of the specification are in the model:
the pager waits when no slot can be taken, the sampler waits for the
pager's lookups and for residency, the refill waits for room and for a free
bank, and the pager's hit wins over a completion on the same slot.

Progress is a counter of the cycles that the oldest waiting sample has
waited, not counting the cycles in which the source withholds a beat that it
owes. The counter is cleared whenever no sample waits, and the model reports
an error when it passes 8. The longest wait in the model is 7 cycles (a
two-page sample that misses both pages: two lookups, four beats and the last
write); with the limit edited down to 6 the model reports that wait.

Sizes
-----

We modelled the smallest size at which lookups of different samples compete
for slots. Pages are a symmetric type (a rumur scalarset), so the four page
numbers cost little. Fields that are idle are left undefined: the tag, last
use and data of a free slot, the last use of a slot whose in-use is clear
(it is never read then), and unused FIFO and queue entries.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Parameter
     - Design
     - Protocol model
     - Pipeline model
   * - page slots
     - 8
     - 3 (and 2)
     - 3 (and 2)
   * - distinct pages per sample
     - 1 to 8
     - 1 or 2
     - 1 or 2
   * - page numbers
     - 2\ :sup:`32`
     - 4
     - 4
   * - beats per page
     - 64
     - 2
     - 2
   * - sequence number width
     - 8 bits
     - 2 bits
     - 2 bits
   * - samples looked up and not completed
     - 192
     - 3
     - 3
   * - write queue entries
     - set by the RTL
     - 2
     - 2
   * - sampler read cycles per sample
     - 32/LANES
     - one step per page
     - 1 (and 2)

The runs at two slots put the slot count equal to the largest number of
pages per sample, as eight slots and eight pages do in the design. One read
cycle per two-page sample gives the sampler twice the pager's lookup rate,
as LANES = 8 does for an eight-page sample (four cycles against eight
lookups). Two read cycles give the rate of LANES = 4.

Results
-------

Figures from ``make model`` on this machine with four threads per
verifier. No run found an error.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 13

   * - Run
     - States
     - Rules fired
     - Time (s)
   * - protocol, 3 slots
     - 3,007,640
     - 9,440,424
     - 44
   * - protocol, 2 slots
     - 172,164
     - 563,004
     - 3
   * - pipeline, 3 slots, 1 read cycle
     - 987,876
     - 3,530,204
     - 17
   * - pipeline, 3 slots, 2 read cycles
     - 1,059,444
     - 3,759,556
     - 19
   * - pipeline, 2 slots, 1 read cycle
     - 68,076
     - 309,224
     - 1

The whole target took 1 minute 37 seconds, compilation included. The
protocol model spends about 20 s on the search and the rest on the liveness
proof.

What the models leave out
-------------------------

The models keep the slot table, its sequence numbers and every queue between
the pager, the refill and the sampler, because those decide which page a
slot holds and when. They leave out the rest:

- Voxel data, bank numbering, beat order and the corner crossbar. A beat
  carries its page number, and a page is two beats. Bank conflicts between
  refill writes and sampler reads are one free-bank choice per cycle.
- The projected-query buffer, weights, lanes, end-of-query tokens and
  results. Samples appear when the pager takes them, so the sampler never
  sees a sample that the pager has not reached.
- The structure of a page number (camera, level, coordinates).
- The timing of the slab request port. The request FIFO and the source's
  own queue are one FIFO, and the source returns beats of the oldest request
  when it chooses.
- Resets and the configuration path. The invalidate command is a rule (an
  input in the pipeline model) that is enabled only while the block is
  idle.

Decisions
---------

The specification leaves these points open. The models follow them, and
they belong in the specification.

1. A hit is a tag match on a slot that is filling or resident. A free slot
   never hits (see the counterexample below).
2. Last use is never read while in-use is clear, so its value then does not
   matter.
3. The request FIFO has one entry per slot, so a miss never waits for the
   request port. Both models check that it never overflows. An RTL that
   stalls the pager on ``slab_request_ready`` instead would add a stall
   that the models do not have.
4. The refill slot FIFO takes the slot number when the request is issued
   and drops it when the page's last beat is accepted. Each queued beat
   carries its slot and beat number to the write.
5. The refill accepts a beat only when the write queue has room.
6. The pager takes the next sample in the cycle of the previous sample's
   last lookup and looks up its first page in the next cycle.
7. A sample counts against the lookahead from the cycle the pager takes it
   to its completion. If the projected-query buffer frees an entry when its
   last sample starts rather than completes, the sample in flight adds one,
   and 193 is still below 256.
8. The sampler decides to start a sample from the registers of the current
   cycle and reads from the next cycle. It may decide in the cycle of the
   previous completion, so samples follow without a gap.
9. The sampler knows that the pager is done with sample ``s`` when the
   pager's lookup sequence (the number of the sample it looks up next) is
   not ``s``. This compare is exact because the pager is never more than 192
   samples ahead.
10. The sampler finds each page's slot by tag when it starts a sample and
    keeps those slots until the sample completes.
11. A completion never meets an allocation on one slot, because allocation
    needs in-use clear and completion changes only slots with in-use set.
    An allocation never meets a refill write, because allocation takes free
    or resident slots and the refill writes filling ones. The hit over
    completion rule is the only same-slot priority.
12. The last beat's write and the change to resident happen at the same
    clock edge, and the sampler sees both in the next cycle.
13. Invalidate is accepted only when no sample is outstanding, the pager
    and the sampler are idle, and the request FIFO, the refill slot FIFO and
    the write queue are empty. The pager takes no sample in that cycle.
    Both models check that in-use is then clear on every slot.

Planted faults
--------------

Each model has a constant ``FAULT`` that plants one fault. ``make
model-faults`` builds every variant by editing that constant (for example
``sed 's/^  FAULT: 0;/  FAULT: 1;/' model/pager_pipeline.m``) and passes
only when every variant reports an error. These are the results of that
command.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Variant
     - Fault
     - What the model reports
   * - protocol 1
     - sampler starts on residency alone, before the lookups land
     - invariant "in-use names an outstanding sample that holds the slot"
   * - protocol 2
     - reclaim by modulo compare of last use (R1), lookahead 2
     - liveness violated: the oldest sample never starts
   * - protocol 3
     - resident when the last beat is accepted, not written (R9)
     - "sampler reads a word that was never written"
   * - protocol 4
     - 1-bit sequence number
     - invariant "outstanding samples fit the sequence range"
   * - pipeline 1
     - completion wins over a hit on the same slot
     - invariant "outstanding sample keeps its slots"
   * - pipeline 2
     - sampler ignores the lookup sequence
     - invariant "in-use names an outstanding sample that holds the slot"
   * - pipeline 3
     - resident when the last beat is accepted (R9)
     - "sampler reads a word that was never written"
   * - pipeline 4
     - 1-bit sequence number
     - invariant "outstanding samples fit the sequence range"
   * - pipeline 5
     - reclaim by modulo compare of last use (R1), lookahead 2
     - "oldest waiting sample makes no progress while the source serves"
   * - pipeline 6
     - a hit matches a slot in any state, and invalidate keeps the tags
     - invariant "outstanding sample keeps its slots"

The traces below come from the same variants built with ``rumur --threads
1``, whose breadth-first search gives the shortest trace. The four-thread
runs of ``make model-faults`` can print longer ones.

Pipeline fault 1 takes 7 cycles. Sample 0 needs page A, which is allocated
to slot 0 and turns resident in cycle 5. In cycle 6 the sampler decides to
start sample 0 and the pager takes sample 1, which also needs page A. In
cycle 7 the sampler reads and completes sample 0 while the pager's lookup
for sample 1 hits slot 0. With the completion winning, slot 0 has in-use
clear although sample 1 holds it, and the next miss could take it.

Pipeline fault 2 is the case that the start rule was made for, in 10
cycles. Pages A and B are resident in slots 0 and 1 by cycle 7. In cycle 9
the sampler decides to start sample 2 (pages A and B) while the pager looks
up its first page. In cycle 10 the sampler completes sample 2 and clears
in-use on slot 0, and in the same cycle the pager's lookup of page B sets
in-use on slot 1 with last use 2. Sample 2 has already completed, so nothing
will clear that bit. This fault is found only with one read cycle per
sample. With two read cycles the sampler cannot finish a two-page sample
before the pager's two lookups, so a bench test for it needs LANES = 8 and
samples that touch many pages.

Pipeline fault 5 is the R1 case in 22 cycles. Sample 0 needs pages A and B
(slots 0 and 1, last use 0), and samples 1 and 2 need only page C (slot 2).
Sample 3 needs pages C and D. Its lookup of C sets in-use on slot 2, and for
D the modulo compare reads last use 0 of slots 0 and 1 as ahead of the
oldest sample (3), because they have been unused for more than half the
sequence range. The pager waits for a slot, nothing else can move, and the
counter passes its limit after 9 cycles.

Counterexample: a hit on a free slot
------------------------------------

The specification defines a hit as "a slot in any state whose tag matches",
and an invalidate sets every slot free without saying what happens to the
tags. If a free slot keeps its tag and can hit, pipeline variant 6 fails in
10 cycles (single-thread run):

1. Sample 0 needs page A. The pager misses and allocates slot 0 (filling,
   in-use, last use 0), and page A is requested.
2. Both beats of page A arrive and are written, and slot 0 turns resident.
3. The sampler starts and completes sample 0, and in-use on slot 0 is
   cleared.
4. The block is idle, and an invalidate sets slot 0 free. Its tag is still
   A.
5. Sample 1 needs page A. The lookup matches slot 0, which is free, and
   counts as a hit: in-use is set and last use is 1, but no request is
   issued.
6. Slot 0 is free and in use. Sample 1 waits for a resident page that is
   never requested, and the next miss may take slot 0 as the lowest free
   slot while sample 1 holds it.

We suggest that the specification define a hit as a tag match on a filling
or resident slot, which is what the other runs model. Clearing the tags on
invalidate alone is not enough, because a page whose number equals the
reset value of a tag would hit a free slot after reset. The bench test is a
frame that ends with an invalidate, followed by a sample on the same page as
the frame's last sample, checking that the page is requested again.
