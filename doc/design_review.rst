Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Each row gives the
failing case, its severity, the fix that the specification now carries (or
why there is none) and the test or run that covers it. Bench runs are named
as in the test plan (doc/verification.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 8-bit sequence numbers and a modulo compare, slots last used by
       sample 10 look "ahead" once samples 11 to 210 hit only other slots.
       Sample 211 needs eight pages, finds four slots and waits forever.
     - serious
     - In-use bit per slot, set on allocation or hit and cleared when the
       sampler completes the slot's last use. Replacement reads only the
       bit, and the compare is equality.
     - Murphi models with a wrapping sequence width; bench run ``wrap``
   * - R2
     - A query that no camera sees never produces a result, or would send
       the previous query's sums from gated accumulators.
     - serious
     - Every query opens a result; an unseen query sends 32 zeros in order.
     - bench run ``unseen``
   * - R3
     - Over a single bank row 42 um tall, M6 has too few tracks for the
       513-wire through bus and the refill word bus.
     - serious
     - The banks form a 2 x 4 block about 85 um tall (about 1,300 M6 tracks),
       and the bank supplies reach the mesh through M5 straps.
     - global route of the placed design, M6 use over the bank block in
       the run record
   * - R4
     - Thirteen 16 x 12 multiplies per fully pipelined projection unit cost
       29k to 55k cells for six units, far over the budget.
     - serious
     - Each query is projected once at the lookahead pointer, and each unit
       iterates over two shared multipliers.
     - cell count by unit at the first synthesis (run record)
   * - R5
     - A through bus on ``rst_n`` loses about 18 beats during a 16-cycle
       core reset, and the sender has no ready.
     - serious
     - The through bus has no reset; its valid is known two cycles after
       its input is.
     - every bench run checks the bus, through resets in run ``resets``;
       four-state simulation
   * - R6
     - After a core-only reset, beats of requests from before the reset
       fill slots allocated after it, because beats carry no tag.
     - serious
     - The slab source and the result sink share ``rst_n`` with the block;
       the interface specification and the bench's slab model say so.
     - bench run ``resets`` (core reset in mid-refill and mid-result)
   * - R7
     - Gating a stage's valid flop with its own valid repeats the last beat
       forever after a stream ends.
     - moderate
     - Data flops are gated by the valid entering their stage; valid flops
       are never gated.
     - every bench run ends in idle with beat counts on every port
   * - R8
     - The platform's fakeram models OR each write into the old word, so a
       reused queue entry or a refilled slot reads wrong data.
     - moderate
     - Our own models of both macros, where a write replaces the word and
       read data is valid only in the cycle after a read.
     - bench runs ``evict`` (over 256 queries, evictions) on RTL and
       netlists
   * - R9
     - A slot marked resident as beat 63 is accepted lets the sampler read
       a bank before the beat's last word is written.
     - moderate
     - A slot turns resident only after its last word is in the bank.
     - Murphi pipeline model with the write delay; bench runs ``random``
       and ``evict``
   * - R10
     - A ready output from a synchronously reset flop completes a transfer
       at the first edge of a reset, and the block then drops it.
     - moderate
     - Handshake outputs are gated with the registered reset. The reset is
       now synchronized on assertion too (case S4), so the rule is stated
       edge by edge: transfers may complete at the first two edges with
       ``rst_n`` low and never later.
     - bench run ``resets``
   * - R11
     - Resetting the held handshake registers returns read data 0 with an
       OKAY response.
     - moderate
     - Held address, data, direction and read data have no reset; only the
       handshake flops do.
     - bench run ``crossing`` (each side reset in each cycle of a transfer)
   * - R12
     - The buffer allowance left out port, SRAM hold and clock buffers.
     - moderate
     - The cell split carries 5.5k for these buffers and 2k for repair.
     - placed cell count by type (run record)
   * - R13
     - An 8 um bank channel with stock 2 um halos is 77% to 94% full.
     - moderate
     - Two channels of 12 to 16 um, each serving four banks, with halos of
       1 um or less.
     - placement density in the channels (run record)
   * - R14
     - 292 north pins squeezed into the bank channels take 88% of M5.
     - moderate
     - The north pins spread over the bank block, where M5 is free.
     - floorplan check of pin sides and layers in CI
   * - R15
     - At LANES = 8 every bank is read in every sampling cycle, so refill
       writes get no cycle while the sampler runs.
     - moderate
     - None: throughput is set with pages resident, and the specification
       states that refill writes wait for cycles the sampler leaves free.
     - workload figure at the chosen LANES; bench run ``evict``

Second review
-------------

These cases were found by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Pages of the previous frame stay resident with matching tags, so the
       first queries of a new frame hit and interpolate old features with
       no error shown.
     - serious
     - An invalidate command (``CTRL.invalidate``), accepted only while the
       block is disabled and idle, frees every slot. Software issues it
       whenever the feature volumes change.
     - bench run ``frames`` (two frames, and the expected results without
       the invalidate differ)
   * - S2
     - At a coarse level a visible view's upper corner can lie one voxel
       past the grid (u0 = 252.0 in a 256-voxel volume is 31.5 at level 3,
       corner 32), so the pager would request a page that does not exist.
     - serious
     - Where the upper corner is beyond the level's last voxel the axis is
       clamped: fraction zero, the outer corners neither looked up,
       requested, waited for nor read, and their data taken as zero.
     - bench run ``edge``; reference model
   * - S3
     - A sampler that starts as soon as a sample's pages are resident can
       finish before the pager's lookups of that sample land, leaving an
       in-use bit set for good and later starving the pager.
     - serious
     - The sampler starts a sample only after the pager has finished all
       its lookups, and a hit wins over a completion on the same slot.
     - Murphi models; bench runs ``workload`` and ``random``
   * - S4
     - Handshake outputs gated by an asynchronously asserted reset fall
       between clock edges, inside the setup window of a source that keeps
       running, which can lose or repeat a query.
     - moderate
     - Reset assertion is synchronized to the domain's clock as well as its
       release, so the outputs change only after an edge; the minimum
       reset length includes the two synchronizer cycles.
     - bench run ``resets``; static timing of the reset synchronizers
