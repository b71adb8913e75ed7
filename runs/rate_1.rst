Rate bench on Release 1.0 and 1.1
=================================

Run ``rate-1`` measured the one-view, unseen and workload streams of the rate
bench on the Release 1.0 RTL (commit f8a3c06) at LANES 2, 4 and 8, and set
their bars. Run ``rate-1b`` added the mixed stream (one seen query, then two
unseen ones, repeated) and ran all four streams on the 1.0 RTL and on the
1.1 RTL of commit a581de2, whose projection units have one multiplier each
and take a point every 16 cycles. Its 1.0 figures of the three older streams
equal those of ``rate-1``. The bench and the way each figure is measured are
described in the test plan (Rate bench). Every run used seed 1 and no
backpressure.

The mixed stream was added because the workload, one-view and unseen
streams cannot show that a mixed stream with many unseen queries is now
held back by the projection's 16-cycle interval (design review, row A6).

Commands
--------

``rate-1b``, from the repository root, with ``BENCH_DIR`` moving only the
generated clock-gate model::

  make -j3 BENCH_DIR=build/rate2/icg RATE_DIR=build/rate2 RATE_THREADS=1 rate-release
  make BENCH_DIR=build/rate2/icg RATE_DIR=build/rate2 rate
  make BENCH_DIR=build/rate2/icg RATE_DIR=build/rate2 rate-bad

The first command runs the bench on the 1.0 RTL taken from git, the second
on the 1.1 RTL, the third on a damaged copy of the 1.1 RTL. All 24 runs of
the first two passed, and ``rate-bad`` passed.

Figures
-------

Cycles a query, with lane cycles a sample in parentheses:

Release 1.0 (f8a3c06):

=========== ================= ================= =================
Stream      LANES = 2         LANES = 4         LANES = 8
=========== ================= ================= =================
one_view    64.000 (32.000)   32.000 (32.000)   18.000 (36.000)
unseen      8.000             8.000             8.000
workload    128.000 (32.000)  64.000 (32.000)   32.000 (32.000)
mixed       28.333 (42.500)   17.667 (53.000)   12.333 (74.000)
=========== ================= ================= =================

Release 1.1, one multiplier per projection unit (a581de2):

=========== ================= ================= =================
Stream      LANES = 2         LANES = 4         LANES = 8
=========== ================= ================= =================
one_view    64.000 (32.000)   32.000 (32.000)   18.000 (36.000)
unseen      16.000            16.000            16.000
workload    128.000 (32.000)  64.000 (32.000)   32.000 (32.000)
mixed       28.333 (42.500)   17.667 (53.000)   16.000 (96.000)
=========== ================= ================= =================

In every window of both releases the intervals were equal, so each figure is
a steady pace. At LANES = 8 on 1.1::

  rate: mixed at LANES 8, queries 150 to 597, 596 samples, 7152 cycles
  rate: results 3 queries apart start 48 to 48 cycles apart
  FIGURE cycles_per_query 16.000
  rate: cycles_per_query 16.000 within its bar 16.000

The mixed bars are the slower of 16 cycles a query and 1.0's figure:
28.333, 17.667 and 16.000. The first pass of ``rate-1b`` ran the mixed
stream with bars of 1,000 cycles, and the runs above were made after the
bars were set.

Mixed stream
------------

For the first pass the bench also printed the start of every result, an
option that was then removed. On both releases an unseen query's result
starts 6 cycles after the one before it. On 1.0 a seen query's result
starts 73, 41 and 25 cycles after the unseen one before it at LANES 2, 4 and
8, so a group of three takes 85, 53 and 37 cycles. On 1.1 the projection
needs 48 cycles a group, which is less than the lanes need at LANES 2 and 4,
so those figures are unchanged. At LANES 8 the seen query waits for its
point and starts 36 cycles after the unseen one, 48 a group.

In that pass the groups up to query 21 of the 1.1 run at LANES 8 took 37
cycles, as on 1.0, the group of query 24 took 46, and every later group 48.
The projection had filled the projected-query buffer while the four pages
loaded, and the lanes worked off that lead first. A window from query 8, as
in the other streams, would read 15.903 cycles a query (worked out from the
printed intervals), which matches the 15.90 of the design review. The window
therefore starts at query 150 and holds 447 queries.

Note that the per-query paces in the interface specification's table (64,
32 or 18 cycles for a one-view query and about 6 for an unseen one) add up
to 76, 44 and 30 cycles a group, while the lanes took 85, 53 and 37. A seen
query after an unseen one took 9, 9 and 7 cycles more than in a pure
one-view stream on both releases. We did not trace this in the RTL.

Failure on a held-back projection
---------------------------------

``make rate-bad`` on the 1.1 RTL::

  rate: building LANES=2 from build/rate2/bad/source
  rate one_view LANES=2: PASS
  rate unseen LANES=2: FAIL (log build/rate2/bad/lanes2/unseen.log)
  rate workload LANES=2: PASS
  rate mixed LANES=2: FAIL (log build/rate2/bad/lanes2/mixed.log)
  rate: failed runs: unseen@2 mixed@2
  BENCH FAIL rate: cycles_per_query 32.000 is over its bar 28.333 (at 19363.734 ns)
  BENCH FAIL rate: cycles_per_query 32.000 is over its bar 16.000 (at 4391.196 ns)
  rate-bad: the damaged RTL failed on its rate bar, as it must

The damaged mixed stream takes 96 cycles a group. The bench's new check
that a lane bar given for the mixed stream fails the run was also seen to
fail once, in a run at LANES = 8 with ``+lane_cycles_per_sample_bar=100``.

Time
----

``make rate`` took 37 s on the 1.1 RTL, the three builds one after another
on two threads each and the twelve runs after them. A mixed run takes 0.35 s
at LANES = 2. The 1.0 pass took 26 s with the builds side by side on one
thread each, and ``rate-bad`` 13 s.

Not covered
-----------

- Every stream runs with its pages resident. A stream whose samples each
  touch eight pages, where the pager's one lookup a cycle could hold back a
  LANES = 8 sampler, is not measured.
- The figures are read at the result port, not at the sample starts inside
  the block.
- Each stream runs with one seed. The streams draw nothing at random apart
  from the hclk phase, which only moves the configuration writes.
- The mixed stream has one mix. At LANES 2 and 4 its lanes are slower than
  the projection, so it holds the 16-cycle interval only at LANES = 8. A mix
  with more unseen queries, such as the one seen to four unseen at LANES = 4
  of the design review, is not run. The unseen stream holds the interval at
  every LANES.
- A slower projection that the lanes still hide (one point every 32 cycles
  at LANES = 2 for the one-view and workload streams) shows only in the
  unseen and mixed streams.
