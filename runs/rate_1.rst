Rate bench on Release 1.0
=========================

Run ``rate-1`` builds the rate bench (``tb/pqs_rate_tb.sv``, ``tb/rate.mk``)
against the RTL and design.json of commit f8a3c06, the Release 1.0 RTL, at
LANES 2, 4 and 8, and runs its three streams on each build::

  make -j3 BENCH_DIR=build/rate/icg RATE_THREADS=1 rate-release

``rate-release`` takes the RTL from git (``git archive f8a3c06 rtl
design.json``) into ``build/rate/release-1.0/source`` and runs ``make rate``
on that copy. ``BENCH_DIR`` only moves the generated clock-gate model. All
nine runs pass, with seed 1.

Why
---

The workload run of ``pqs_tb`` cannot see the projection's rate. A
two-view query keeps the lanes busy for 128 cycles at LANES = 2, so the
workload reads 32.000 lane cycles per sample for any point interval up to
128 cycles, and run ``unseen`` checks results only. The projection is about
to go from a point every 8 cycles to one every 16, so we need a bench that
fails when a stream runs slower than it did in Release 1.0.

Measurement
-----------

Each stream runs with no backpressure: queries are offered in every cycle,
``result_ready`` stays high, and every slab request is taken and refilled
at once. Results are compared with the case's expected values, as in
``pqs_tb``, so a fast but wrong block fails.

=========== ====================== ===================================================
Stream      Case                   Queries
=========== ====================== ===================================================
one-view    ``rate_one_view``      100, each seen by camera 2 alone, all on the same
                                   four pages, which are resident after query 0
unseen      ``rate_unseen``        100, seen by no camera
workload    ``workload``           40, two views each, eight pages (the case of
                                   ``pqs_tb``'s workload run)
=========== ====================== ===================================================

With ``t(q)`` the cycle at which the first beat of query ``q``'s result is
taken, the window runs from query ``a``, the first query from query 8 on
whose result starts after the last refill beat, to the last query ``b``:

.. code-block:: text

   cycles_per_query       = (t(b) - t(a)) / (b - a)
   lane_cycles_per_sample = LANES * (t(b) - t(a)) / (n(a+1) + ... + n(b))

where ``n(q)`` is the query's sample count. The second figure is the one
that ``pqs_tb``'s workload run prints, taken over a window that starts eight
queries later. A run fails when its window holds fewer than 24 queries, or
fewer than 200 samples in a stream with samples. The bench also prints the
shortest and longest interval between result starts in the window, and in
every run of ``rate-1`` the two are equal.

Figures
-------

======== ======= ================ ======================
Stream   LANES   Cycles per query Lane cycles per sample
======== ======= ================ ======================
one-view 2       64.000           32.000
one-view 4       32.000           32.000
one-view 8       18.000           36.000
unseen   2       8.000
unseen   4       8.000
unseen   8       8.000
workload 2       128.000          32.000
workload 4       64.000           32.000
workload 8       32.000           32.000
======== ======= ================ ======================

For example at LANES = 8::

  rate: one_view at LANES 8, queries 8 to 99, 364 samples, 1638 cycles
  rate: results start 18 to 18 cycles apart
  FIGURE cycles_per_query 18.000
  FIGURE lane_cycles_per_sample 36.000

One-view queries at LANES = 8 take 18 cycles instead of 16, because each
query's last sample waits two cycles for the result buffer (specification,
Sampling). This run gives that figure, 36 lane cycles per sample. An unseen
query costs the lanes only its end-of-query token, so the unseen stream runs
at the projection's pace of one point every 8 cycles.

Bars
----

The first pass ran with bars of 1,000 cycles for the visible streams. The
bars in ``tb/rate.mk`` were then set to the figures above and the run was
repeated. Every visible stream is held to its 1.0 figure at each LANES. The
unseen stream is held to 16 cycles per query, the projection interval of
the specification once a unit takes a point every 16 cycles. A bar is
compared at the printed precision of a thousandth of a cycle.

Failure on a held-back projection
---------------------------------

``make rate-bad`` copies the RTL, applies ``tests/cases/rate_damage.sed``
to ``pqs_visibility.sv`` (a five-bit spacing counter loaded with 31, so a
point is requested every 32 cycles) and runs the bench at LANES = 2. It
passes only when every run finishes, one fails on a rate bar and no run
fails on anything else. On a copy of the 1.0 RTL::

  make BENCH_DIR=build/rate/icg RATE_SOURCE=build/rate/release-1.0/source rate-bad

  rate one_view LANES=2: PASS
  rate unseen LANES=2: FAIL (log build/rate/bad/lanes2/unseen.log)
  rate workload LANES=2: PASS
  rate: failed runs: unseen@2
  BENCH FAIL rate: cycles_per_query 32.000 is over its bar 16.000 (at 4391.196 ns)
  rate-bad: the damaged RTL failed on its rate bar, as it must

The one-view and workload streams keep their pace at LANES = 2, because
their lanes need 64 and 128 cycles a query. The same damaged copy passes
all eleven runs of ``pqs_tb`` (``make bench`` with ``BENCH_RTL`` set to
the copy), the workload at 32.000 lane cycles per sample.

Time
----

Each build takes about 11 s on two threads (19 s of CPU) and each run less
than 0.2 s of simulation. ``rate-1`` took 24 to 26 s with the three builds
side by side on one thread each, and ``make rate`` with the builds one after
another on two threads took 34 to 39 s. ``rate-bad`` adds one build and
three runs, about 13 s, and runs in CI with ``make rate``.

Not covered
-----------

- Every stream measures the pace with pages resident. A stream whose
  samples each touch eight pages, where the pager's one lookup a cycle
  could hold back a LANES = 8 sampler, is not measured.
- The figures are read at the result port, not at the sample starts inside
  the block. With no backpressure the two give the same pace, since every
  interval in each window was equal.
- Each stream runs with one seed. The streams draw nothing at random apart
  from the hclk phase, which only moves the configuration writes.
- A slower projection that the lanes still hide (one point every 32 cycles
  at LANES = 2 for the visible streams) shows only in the unseen stream.
