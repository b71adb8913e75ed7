marmande-pqs test plan
======================

The top-level testbench ``pqs_tb`` (``tb/pqs_tb.sv`` and the ``tb/pqs_tb_*.sv``
files beside it) drives every port of ``pqs`` at the same time and checks
each port against the specification and the interface specification. Its
checks come from those two documents and from the design review, not from
the RTL. Expected results come from the reference model, which writes them
into case folders under ``tests/cases``, and the bench never computes a
result itself. It only computes the feature data that a slab source would
hold.

The bench builds in Verilator (``--binary --timing``) and runs once per run
name, selected with ``+test=NAME`` and seeded with ``+seed=N``. The sign-off
command adds ``+period_ns=0.889``, which sets the clk period. A run passes
when its last line is ``BENCH PASS``. Every failed check prints a line that
starts with ``BENCH FAIL``, and the run then goes on, so that one run can
show several faults. After 200 failed checks the run stops.

Bench structure
---------------

=================== ===============================================================
Part                Job
=================== ===============================================================
clocks              clk from ``+period_ns`` (0.889 ns), hclk at 2.5 ns with a
                    phase drawn from the seed, so clk and hclk line up differently
                    in every run
query source        offers the case's queries in order, with random gaps, and may
                    withdraw an offered query, as the interface specification
                    allows; data is random while ``query_valid`` is low
result sink         random ``result_ready``; compares every beat with the case's
                    expected results in order (index, eight channels, and
                    ``result_last`` on beat 3 only)
slab source         random ``slab_request_ready``; keeps a queue of requested
                    pages and returns each page's 64 beats in order, after a
                    random latency and with random gaps; a beat once offered is
                    held until taken
through bus         random valid and data on every clk cycle; checks that the
                    output equals the input of exactly two cycles before, through
                    every reset
port monitor        handshake rules on the clk ports, port closure during core
                    reset, transfer counts
AHB master          single transfers with wait states, a bus model with a second
                    slave, checks of every response
=================== ===============================================================

The bench samples the block's outputs 20 ps before each rising clock edge
and changes its inputs 40 ps after it, so the order in which the simulator
runs bench and design processes at an edge cannot change a result.

Feature data
~~~~~~~~~~~~

The slab source computes each beat from the page number and the case's frame
number ``f`` (``frame.hex``). For camera ``c``, level ``L``, voxel ``(X, Y, Z)``
of that level and channel ``ch``, on unsigned 32-bit values with wrap-around:

.. code-block:: text

   h = X * 0x9E3779B1 ^ Y * 0x85EBCA77 ^ Z * 0xC2B2AE3D ^ ch * 0x27D4EB2F
       ^ c * 0x165667B1 ^ L * 0xD3A2646C ^ f * 0xFD7046C5
   h = h ^ (h >> 15)
   h = h * 0x2C1B3C6D
   h = h ^ (h >> 12)
   feature = h[7:0], a signed INT8

Beat ``i`` of page ``{c, L, pz, py, px}`` carries voxel ``X = 4 px + {i[3],
i[0]}``, ``Y = 4 py + {i[4], i[1]}``, ``Z = 4 pz + {i[5], i[2]}``. The
reference model uses the same formula.

Case files
~~~~~~~~~~

Each case folder holds ``config.hex`` (AHB writes, the last one setting
``CTRL.enable``), ``queries.hex``, ``expected.hex``, ``frame.hex``,
``samples.hex`` and ``lookups.hex`` (the page lookups in the pager's order),
and ``config`` also ``readback.hex``. All are read with ``$readmemh``, with
the entry count in element 0, and a missing or unreadable file fails the
run. The bench cases README in ``tests/cases`` gives the formats.

Checks in every run
-------------------

The checks below run in every run, whatever else the run does.

- Every result beat matches the expected results, in query order, four beats
  a query. A beat beyond the expected results fails.
- ``result_valid`` and ``slab_request_valid`` stay high, with their data
  unchanged, until the transfer is taken.
- Every slab request names camera 0 to 5 and a page inside the volume at its
  level (``VOLUME``), is not already waiting for its refill, and finds fewer
  than eight requests outstanding.
- Every slab request follows the case's page lookups (``lookups.hex``), which
  the reference model labels as a hit in every legal order, a miss in every
  legal order, or either. Walking the list, a request must match the next
  lookup labelled as a miss, or a lookup labelled either that comes before
  it. At the end of the stream no lookup labelled as a miss may be left.
  The walk starts again after a core reset and after an invalidate.
- ``query_ready`` stays low while ``CTRL.enable`` is known to be clear (after
  the OKAY of a write that clears it, or after a core reset, until the write
  that sets it).
- The through bus output equals its input of two cycles before on every
  cycle from the third edge of the run.
- At the end every expected result has arrived, no result or request is
  offered, the slab source has no refill outstanding, and the counts balance:
  four result beats per query taken, 64 refill beats per request, as many
  through-bus beats out as in (R7). ``STATUS.idle`` must read 1 before the
  run ends, and once it reads 1 the counts must already balance.
- Every AHB access ends within 200 hclk cycles. An ERROR response has its two
  cycles (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high),
  and ``ahb_hresp`` is never high in any other pattern.
- A watchdog stops the run after 400,000 clk cycles, and a run that sees no
  transfer on any clk port for 20,000 cycles while it waits for results
  fails.

Reset rules
~~~~~~~~~~~

The bench keeps its own copy of each two-flop reset synchronizer, clocked at
the same edges as the block's. The block powers up in reset, and its clk
ports are judged from the third edge of the power-up reset, because before
that its state is unknown. From the third clk edge at which ``rst_n`` is
low until the second edge at which it is high again, ``query_ready``,
``slab_refill_ready``, ``result_valid`` and ``slab_request_valid`` must be
low. Transfers at the first two edges of a reset are legal, are checked like
any other, and are then dropped with the reset. While the block is in reset
the query source restarts its stream, the result sink restarts its expected
results, and the slab source drops its queue of pages, because it shares
``rst_n`` with the block (R6).

On the host side, from the fourth hclk edge at which ``hresetn`` is low until
the second edge at which it is high, ``ahb_hreadyout`` must be high and
``ahb_hresp`` low, except in the data phase of a transfer taken at the first
edge after the release, which the slave holds with ``ahb_hreadyout`` low.
The first three edges allow for the synchronizer and the synchronous reset
of the slave's flops, and from the third edge after the release the slave
may already answer an access.

The bench asserts and releases every reset at a random phase, at least 60 ps
away from a rising edge of the reset's own clock, with these minimum low
times from the specification:

=================== =============================================================
Reset               Low time used
=================== =============================================================
``rst_n`` alone     the longer of 4 clk cycles and 3 hclk cycles (7.5 ns)
``hresetn`` alone   the longer of 4 hclk cycles and 3 clk cycles (10 ns)
both                each at least the above, overlapping by 4 hclk cycles (10 ns),
                    in random order with up to one hclk cycle between the edges
=================== =============================================================

Runs
----

================ ================= ========================================================= ===================
Run              Cases             What it does                                               Covers
================ ================= ========================================================= ===================
``workload``     workload          sustained stream with no backpressure; prints the          throughput goal,
                                   throughput figure (below)                                  power activity
``random``       random            random backpressure on every port: query gaps 35%,         R9, R15, ordering
                                   withdrawals 20%, result ready 45%, request ready 40%,
                                   refill gaps 50%, refill latency up to 40 cycles
``unseen``       unseen            unseen queries between seen ones, in runs, first and       R2
                                   last, with moderate backpressure
``wrap``         wrap              a page unused across a wrap of the sequence number          R1
                                   before an eight-page sample
``evict``        evict             more than 256 queries, evictions and refills during         R8, R15
                                   sampling
``edge``         edge              views at every bound of the volume and of the divider,      clamped corners
                                   clamped axes at every level
``frames``       frame_0, frame_1, frame 0, then invalidate refused with ERROR while         invalidate rules
                 frame_stale       enabled, disable, idle, frame 1 queries offered and
                                   held off while disabled, invalidate, enable, frame 1;
                                   the stale results must differ from frame 1's
``resets``       reset             each reset alone and both together in mid-traffic,          R5, R6, R10,
                                   an access in the first cycle after each (below)             reset rules
``crossing``     unseen            a reset of each side in each cycle of a configuration       R5, R11
                                   access (below), then a stream
``ahb``          config            every register and every ERROR case (below), and a          register map
                                   stream drained with the block disabled but busy
``projection``   projection_0,     every range, depth and volume check of the projection       range checks,
                 projection_1,     failing alone in all six cameras, W at every                leading-one count,
                 projection_2      leading-one position, and a refill held halfway (below)     ``STATUS.idle``
================ ================= ========================================================= ===================

Runs ``unseen``, ``wrap``, ``evict`` and ``edge`` use moderate random
backpressure, so every stream run also exercises stalls on every port. Run
``projection`` keeps backpressure light (5% query gaps, result and request
ready 95%, 5% refill gaps, refill latency up to 2 cycles), because its time
goes into refills.

Resets
~~~~~~

Run ``resets`` keeps a stream from case ``reset`` running and resets the
block in the middle of it:

#. ``rst_n`` at the minimum length while a result is half taken (beat 1 or 2
   of 4 taken).
#. ``rst_n`` at the minimum length while a page is half refilled (8 to 56 of
   64 beats taken).
#. ``rst_n`` held for about 45 ns, with a read and a write that start while
   clk is in reset; both must get ERROR.
#. ``hresetn`` alone at the minimum length during a ``STATUS`` read, with
   traffic running. The stream must go on undisturbed.
#. ``hresetn`` alone at the minimum length again, after a ``STATUS`` read,
   with a read of ``ID`` whose address phase is on the bus at the first hclk
   edge after the release.
#. Both together at their minimum lengths at a random point of the stream.
#. ``rst_n`` alone at the minimum length at a random point.
#. With the stream done and the block enabled and idle, ``test_mode`` is
   raised. ``query_ready`` must stay high, and a ``rst_n`` pulse of two edges
   must close the ports from its first edge, because in test mode the port
   drives the reset without the synchronizer.
#. With the block disabled and idle, ``hresetn`` alone twice more, each
   followed by a write of ``VOLUME`` whose address phase is at the first
   hclk edge after the release. Each write must get OKAY and read back.

After each core reset the stream restarts from its first query and must give
correct results. A read of ``ID`` starts in the first hclk cycle after the
release. It may get ERROR while hclk still sees the core reset, and is then
repeated, up to eight times. An OKAY must return the right value. Then
every register must read its reset value, and the configuration is written
again. After ``hresetn`` alone the first read of ``ID`` also starts in the
first hclk cycle after the release, and it must get OKAY with the right
value, because the clk side was never in reset. In step 5 that read is taken
at the first edge after the release, before the slave has left reset.

Run ``crossing`` resets one side, or both, in each cycle of a configuration
access while the block is disabled and idle. The bench's AHB master drives
zero write data while ``hresetn`` is low, as a master whose write-data flops
take ``hresetn`` may, so a write cut before its first data-phase edge must
not commit that zero. Before each access ``VOLUME``
and a coefficient are set to random values. The access is a read of ``ID``,
a read of ``VOLUME`` or a write of ``VOLUME``. A core reset starts anywhere
from 12 clk cycles before the access (the access then starts inside the
reset) to 39 clk cycles after its address phase, and a host reset, or both,
0 to 15 hclk cycles after it, each at a random phase within its cycle. A
last sweep puts a core reset 0 to 47 clk cycles into a read of ``ID``
followed at once by a read of ``VOLUME``, whose address phase arrives before
the first access's handshake has wound down. Then:

- An access that is still running must end with OKAY or ERROR, or be
  abandoned by the host reset.
- An OKAY read of ``ID`` must return ``ID``, and an OKAY read of ``VOLUME``
  its old value or, after a core reset, zero (R11).
- The next reads must reach OKAY within eight tries, and ``VOLUME`` and the
  coefficient must hold their old values after a host reset, or zero after a
  core reset. The written value is also accepted where the interrupted access
  was a write, since the specification leaves its effect open.

After a host reset this run waits two hclk edges before its next access, as a
master that shares ``hresetn`` would. The first-cycle access is tested in run
``resets``.

AHB-Lite
~~~~~~~~

Run ``ahb`` reads every register after reset, writes case ``config``'s
configuration, whose unused bits hold random values, and reads every
register back, against the bench's own register model and against the
reference model's ``readback.hex``. It then checks:

- unused bits read as zero (all-ones writes to ``VOLUME`` and two
  coefficients);
- IDLE and BUSY with ``ahb_hsel`` high get a zero-wait OKAY;
- a NONSEQ transfer with ``ahb_hsel`` low changes nothing;
- an address phase held for 3 or 5 cycles behind another slave's wait states
  is taken once;
- two transfers back to back, the second address phase waiting through the
  first data phase, for write then read, read then write, and ERROR then read;
- ERROR and no effect for every ``ahb_hsize`` other than 2, for
  ``ahb_haddr[1:0]`` of 1 to 3, for unmapped addresses (ten outside the map
  and the four unused words of every camera's coefficient block), for writes
  of ``STATUS`` and ``ID``, and for a ``CTRL`` write with both ``invalidate``
  and ``enable`` set;
- an invalidate while disabled and idle is taken and ``CTRL`` reads 0 after it;
- while enabled, writes of ``VOLUME``, the coefficients and the invalidate get
  ERROR, and ``CTRL`` writes are taken;
- while disabled but not idle (the slab source holds back every refill), the
  same writes get ERROR and ``STATUS.idle`` reads 0; the stream then drains
  and its results are checked.

After each group every register is read back and compared with the values
the bench has written.

Projection
~~~~~~~~~~

Run ``projection`` goes through three cases. In each case all six cameras
share one matrix, so a check reaches every projection unit in the same
query, and a fault in any one unit changes a result or a request. Between
cases the block is disabled, drained and invalidated, because each case's
page lookups start from empty slots. The volume is 2,016 voxels on every
axis (sizes of 62 in ``VOLUME``), so u0, v0 and d0 meet the volume at
32,256, below the 15-bit limit at 32,768.

================ ============================================ ==========================================
Case             Rows                                         Used for
================ ============================================ ==========================================
projection_0     A_u = 2047 (x + y + 128) + z,                a and u0 at W from 1 to 20,000, and
                 A_v = W = x - y                              W = 2^k for k from 0 to 14
projection_1     projection_0 with the u and v rows swapped   b and v0
projection_2     W = 2047 (x + y + 128) + z,                  W = 2^k for k from 15 to 27, d0 at the
                 A_u = 2047 (x - y), A_v = A_u + z            volume, a and b below zero at large W
================ ============================================ ==========================================

Most points are dropped by every camera, each by one check alone: a at -1,
at -2^17 and at 2^17, u0 at the volume and at 2^15, a with a single bit from
18 to 27 set, u0 just past 2^16 to 2^20, and W at zero and below. The other
values of such a point lie inside the volume, and where the range allows,
the failing value is a multiple of 2^17 (a) or 2^15 (u0). A unit that
skipped that one check would then sample the view somewhere inside the
volume. For example at W = 24, A_u = 2^17 gives a = 2^17, and a unit that
kept only the low 17 bits of a would sample the view at u0 = 0.

The visible points are W = 2^k, whose only set bit is the leading one, and
the neighbours just inside the checks: a = 0, u0 = 2^14, u0 = 32,255 and
d0 = 32,255. All six cameras sample a visible point, so each costs about 24
page refills, and 26 of the 177 queries are visible.

When the last query of projection_2 has been taken, the slab source stops
at beat 32 of a page, while every request is still taken. Once no request
has been offered for 400 cycles, ``STATUS.idle`` must read 0, also after
``CTRL.enable`` is cleared, and a ``VOLUME`` write must get ERROR. The
source then finishes the page and the case drains.

The self-test of the reference model checks that the cases keep these
properties: one matrix for every camera, each check failing alone with the
wrapped values inside the volume, visible views at every leading-one
position from 0 to 21, and W = 2^k for every k from 0 to 27.

Throughput figure
-----------------

Run ``workload`` prints ``FIGURE lane_cycles_per_sample N``, which is the
goal figure. With ``t(q)`` the clk cycle at which the first beat of query
``q``'s result is taken and ``n(q)`` its number of samples (``samples.hex``):

.. code-block:: text

   lane_cycles_per_sample = LANES * (t(b) - t(a)) / (n(a+1) + ... + n(b))

Query ``b`` is the last query of the case. Query ``a`` is the first query whose
result starts after the last refill beat of the run, so every sample counted
runs with its pages resident. The samples of query ``a`` itself are not
counted, because they were taken before ``t(a)``. ``LANES`` is read from
``ID[7:0]``, since the bench neither reads nor overrides parameters. The run
fails when fewer than 200 samples fall in the window. For example, at
LANES = 2 a block that takes a sample every 16 cycles gives 32, and one that
loses one cycle per query of two views (8 samples) gives 32.25. The goal is
at most 32.

Rate bench
----------

The rate bench ``pqs_rate_tb`` (``tb/pqs_rate_tb.sv`` and ``tb/rate.mk``)
measures how fast the block finishes a long stream with its pages resident,
which the workload run cannot show for the projection: a two-view query keeps
the lanes busy for 128 cycles at LANES = 2, so any point interval up to that
reads the same. The bench reuses the query source, result sink, slab source,
port monitor and AHB master of ``pqs_tb`` with no backpressure. A query is
offered in every cycle, ``result_ready`` stays high, and every slab request is
taken and refilled at once. Every result is still compared with the case's
expected results, so a fast but wrong block fails. The bench is not part of
the sign-off configuration. ``make rate`` builds it at LANES 2, 4 and 8 and
runs four streams on each build with seed 1, and CI runs it.

=========== ================= ======================================== ============
Stream      Case              Queries                                  Window from
=========== ================= ======================================== ============
one_view    ``rate_one_view`` 100, each seen by camera 2 alone, all on query 8
                              the same four pages
unseen      ``rate_unseen``   100, seen by no camera                   query 8
workload    ``workload``      40, two views each, on eight pages       query 8
mixed       ``rate_mixed``    600, one seen by camera 2 alone and then query 150
                              two seen by none, repeated, on the
                              one-view stream's four pages
=========== ================= ======================================== ============

With ``t(q)`` and ``n(q)`` as for the throughput figure, the window runs from
query ``a``, the first query from the table's start on whose result starts
after the last refill beat, to the last query ``b``. In the mixed stream
``b`` is moved back until ``b - a`` is a multiple of three, so the window
holds whole groups of one seen and two unseen queries. The bench prints:

.. code-block:: text

   cycles_per_query       = (t(b) - t(a)) / (b - a)
   lane_cycles_per_sample = LANES * (t(b) - t(a)) / (n(a+1) + ... + n(b))

It also prints the shortest and longest interval between result starts in
the window (in the mixed stream, between results three queries apart), and a
steady window shows the two equal. A run fails when its window holds fewer
than 24 queries (300 in the mixed stream), or fewer than 200 samples in a
stream that has samples. The mixed stream starts late because the projection
fills the projected-query buffer while the pages load, and where the
projection sets the pace the lanes work off that lead over the first few
dozen queries. From query 8 its window would read about 15.9 cycles a query
for a steady 16 at LANES = 8 (run rate-1b).

Each figure is held to an upper bar, compared at the printed precision of a
thousandth of a cycle, so a figure equal to its bar passes. The bars are in
``tb/rate.mk``, cycles a query first and lane cycles a sample after it:

=========== ============= ============= ============= ==================================
Stream      LANES = 2     LANES = 4     LANES = 8     Source
=========== ============= ============= ============= ==================================
one_view    64, 32        32, 32        18, 36        Release 1.0's own figures
unseen      16            16            16            the projection's interval of 16
                                                      cycles a point (1.0 takes 8)
workload    128, 32       64, 32        32, 32        Release 1.0's own figures
mixed       28.333        17.667        16            the slower of 16 cycles a query
                                                      and the lanes' pace for the mix,
                                                      which is Release 1.0's own figure
=========== ============= ============= ============= ==================================

The rule for mixed streams is the one in the interface specification
(Queries). Release 1.0's figures are measured with ``make rate-release``,
which takes the RTL and ``design.json`` of the release commit (f8a3c06) from
git and runs the bench on that copy (runs rate-1 and rate-1b). With its mix
fixed, the mixed stream's lane figure is always ``3 LANES / 4`` times its
cycles a query, so it is printed but not held, and a bar given for it fails
the run.

``make rate-bad`` copies the RTL, applies ``tests/cases/rate_damage.sed`` to
``pqs_visibility.sv`` so that a point is requested only every 32 cycles, and
runs the bench at LANES = 2. It passes only when the damage changed exactly
three lines, every run finished, at least one run failed on a rate bar, and
no run failed on anything else. The one-view and workload streams hide the
damage, because their lanes need 64 and 128 cycles a query, so the unseen
and mixed streams are the ones that fail. CI runs it beside ``make rate``.

The rate bench measures with pages resident only, reads its figures at the
result port, and runs one seed and one mix. With one seen query to two
unseen ones the lanes need 85 and 53 cycles a group at LANES 2 and 4, more
than the projection's 48, so the mixed stream holds the projection's
interval only at LANES = 8. Mixes with more unseen queries are not run.

Results
-------

On the RTL of commit 3b56ffb, ``signoff run signoff/pqs.toml --only
lock,design,bench,mutants,coverage`` passes all eleven runs in 11.8 s of
simulation, of which run ``projection`` takes 3.5 s, with
``lane_cycles_per_sample`` at 32.000 (LANES = 2). The runs together reach
1,079 of 1,079 RTL lines and 381 of 381 branches. The mutant draw of the
default seed caught 29 of 30 mutants, with two more proved equivalent and
one set aside, and 20 of 20 in control logic. The survivor is a stuck input
of the top zero flag of the normalization, which changes the count only for
W from 2^25 to 2^26 (see What is not covered). ``make bench`` passes the same
eleven runs, and each run also passes with six other seeds (21 to 26). The
gate-level check (``--only gatesim``) has not run since run ``projection``
was added. Before that it passed every run on the synthesized netlist from
three random start states and from all ones. The final netlist does not
exist yet.

Running
-------

``make bench`` builds the bench under ``build/bench`` and runs every run,
failing if any run fails. ``make bench-run RUN=ahb`` runs one. Logs are in
``build/bench/RUN.log``. Each run uses the seed in ``tb/bench.mk``, and the
sign-off configuration lists the same runs with the same seeds.

Paging model counterexamples
----------------------------

The Murphi models of the paging protocol (document Paging protocol models)
found one counterexample in the specification, and they report each planted
fault. Each maps to a bench run as follows.

======================================== ==========================================================
Counterexample                           Bench test
======================================== ==========================================================
hit on a free slot (pipeline variant 6)  ``frames``: after the invalidate, the four pages of frame 1
                                         are lookups labelled as a miss, so each must be requested
                                         again. ``edge``: page 0, the reset value of a tag, is first
                                         looked up as a miss and must be requested.
completion wins over a hit (pipeline 1)  ``workload`` and ``random``: pages are hit again by the next
                                         sample as the previous one completes, and a slot taken
                                         from under a sample gives wrong results
sampler ignores the lookup sequence      not reachable at LANES = 2: the sampler needs 16 cycles a
(pipeline 2)                             sample and the pager looks up at most eight pages in that
                                         time
modulo compare of last use (protocol 2,  ``wrap``: query 0's page stays unused until sample 456,
pipeline 5, R1)                          which needs eight pages
resident on acceptance of the last beat  ``random`` and ``evict``: the sampler waits on pages while
(protocol 3, pipeline 3, R9)             they fill and bank reads delay refill writes
sequence number too narrow (protocol 4,  ``wrap`` (460 samples) and ``evict`` (1,056 samples)
pipeline 4)
sampler starts before the lookups land   ``random`` and ``edge``: samples of up to eight pages, with
(protocol 1)                             refills held back at random
======================================== ==========================================================

What is not covered
-------------------

- Where the reference model labels a lookup as either a hit or a miss, the
  bench accepts both, so the order of those requests is not checked.
- Whether a page is evicted, and which slot it takes, is only seen through
  correct results and the request stream.
- The scan ports are held at zero. Scan shift is tested by its own
  simulation.
- ``query_ready`` low in cycles where the queue reads an SRAM is not checked,
  because the bench cannot see those reads.
- A write that overlaps a core reset may or may not take effect, as the
  specification allows, so the bench accepts either outcome.
- A configuration write in the cycle in which the block turns idle has a
  free order and is not tested.
- The bench runs on Verilator's two-state values. Unknown outputs after reset
  are covered by the four-state simulation.
- The failure of pipeline variant 2 of the paging model needs LANES = 8,
  which the bench cannot select.
- The leading-one count of W above bit 21 cannot be seen at the ports. A
  view with W of 2^22 or more has d0 of at least 2^15 and is dropped
  whatever count the normalization gives, so a fault that only changes the
  count there passes every run. The cases still take W = 2^k up to 2^27,
  which checks the depth check itself.
- The refill's own term of ``STATUS.idle`` is not seen alone. A refill is
  outstanding only while its slot is filling, and the pager keeps idle low
  for as long as any slot fills. Only a refill beat with no request
  outstanding could show the term, and the interface specification leaves
  the effect of such a beat undefined. Run ``projection`` checks that idle
  stays low while a refill is held halfway, whichever unit keeps it low.
- Run ``projection`` takes the volume check to its bound in every camera,
  but only with ``VOLUME`` sizes of 62. Other sizes reach the bound in
  cameras 1 and 2 alone (run ``edge``).
