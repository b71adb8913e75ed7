Fifth full pass route-6, and the trials before it
=================================================

Run ``route-6`` is one ``make signoff SIGNOFF_THREADS=10`` in a fresh clone
of commit 810f68b, with build/ a new link under /var/cache, on 8 flow
threads. Against route-5 it carries two changes to the global-route stage:
slew repair keeps 25% in hand, and a second setup and hold repair runs once
the first one's nets are routed again (trials round2, slewm and c6b below).

Before the ECO stage began, the clone was brought to commit 793e74e, which
changed only ``flow/eco.tcl`` (a placement estimate under the extraction).
That ECO stopped in its setup repair with GRT-0703, so commit 640e55b put
``flow/eco.tcl`` back as it is at 810f68b, and ``make signoff`` ran again
in the same clone. Its hashes matched every stage up to detailed route,
which read no changed file, so only the ECO and what follows ran again.
The flow of 640e55b is therefore the flow of 810f68b, and route-6 is its
run. Sign-off's pending list in the clone was replaced by the one committed
with this record before the ``--record`` run.

================ ======= =================================================
Stage            Time    Result
================ ======= =================================================
synthesis        2 min   81,129 cells counted by sign-off, as in route-5
global place     13 min
clock tree       6 min   the same figures as route-5: setup -0.2 ps
global route     29 min  first repair: 1,128 buffers in 658 nets for slew,
                         setup -92.3 ps, FF hold -9.4 ps; second repair:
                         setup -14.0 ps, TNS -0.04 ns, hold met at SS and
                         FF (15.0 ps)
detailed route   31 min  0 markers
ECO              20 min  second attempt: setup -26.4 to -2.1 ps on the
                         extraction, 6 electrical violations before repair,
                         90 cells in, 220 resized, 786 nets routed again
finish, GDS      6 min
================ ======= =================================================

Sign-off
--------

The whole ``signoff run`` of ``make signoff`` gives ``SIGNOFF FAIL`` with
25 checks passing. Clocks fail; slack and electrical are open under their
pending rows; record fails because setup moved by more than its 17.8 ps
tolerance from route-5's recorded figure. A ``signoff run --record`` in the
same clone, with the pending list committed with this record, then wrote
route-6's figures to runs/signoff.csv and gave ``SIGNOFF OPEN pqs (not
signed off): 25 passed; open: slack, clocks, electrical``: with the clock
slew row covering every mode, each miss left is under a pending row and
none fails outright. The lines of the ``make signoff`` run::

  fail setup_slack_ns: -0.002147, recorded as -0.06673 (within 0.0178)
  fail setup/func/SS: -0.002147 ns (at least 0), u_visibility.gen_entry[4].result_q[1]$_DFF_P_/QN to u_sampler.sample_u_q[12]$_DFFE_PP_/D; 1 of 26695 endpoints miss, by 0.002147 ns in all
  fail port_skew/func/SS/clk: 0.081275 ns (at most 0.04445), u_visibility.gen_entry[1].result_q[7]$_DFF_P_/CLK at 0.4682, mean 0.387; 1 of 2382 port registers over
  fail port_skew/func/TT/clk: 0.072088 ns (at most 0.04445), u_visibility.gen_entry[1].result_q[7]$_DFF_P_/CLK at 0.3538, mean 0.2817; 1 of 2382 port registers over
  fail port_skew/func/FF/clk: 0.066627 ns (at most 0.04445), u_visibility.gen_entry[1].result_q[7]$_DFF_P_/CLK at 0.2909, mean 0.2242; 1 of 2382 port registers over
  fail slew/func/TT: 69.467 ps (at most 60), u_visibility.gen_entry[2].result_q[23]$_DFF_P_/CLK; 1 of 12896 pins over
  fail slew/func/SS: 6 pins over; worst wire18352/A 0.3569 ns (at most 0.32), u_pager.request_slot_q[19]$_DFFE_PP_/SI 0.3432 ns (at most 0.32)
  SIGNOFF FAIL pqs (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

The clock-pin slew at TT fails in shift and capture too (the same pin,
69.5 ps), which route-5's pending row named for the functional mode only;
the row now covers every mode. Figures recorded: setup -2.147 ps, hold
7.4 ps, 88.87 mW, 13,435 um2 of cells, 750,520 um of wire.

Our own checks pass on the final database: four-state, scan shift (27
chains, 12,896 flops, 6,928 bits compared), slice placement (2,626
registers, none moved), SLVT 5.04% of 92,550 cells, and clock insertion
(clk 364.7 to 526.3 ps at SS, mean 416.0 ps).

Before and after
----------------

============================ ====================== ======================
Figure (sign-off)            route-5                route-6
============================ ====================== ======================
setup WNS at SS              -66.7 ps, 20 endpoints -2.1 ps, 1 endpoint
setup TNS at SS              -0.43 ns               -0.002 ns
hold, every mode and corner  passes (7.9 ps)        passes (7.4 ps)
port skew at SS, TT, FF      74.5, 66.1, 61.1 ps    81.3, 72.1, 66.6 ps
port registers over          2, 1, 1                1, 1, 1
clock-pin slew at TT         68.1 ps, 2 pins        69.5 ps, 1 pin
slew pins over at SS         59 (0.52 ns)           6 (0.357 ns)
cell area                    13,276 um2             13,435 um2
power on the workload        88.4 mW                88.9 mW
DRC, LVS, IR drop            pass                   pass
============================ ====================== ======================

What the changes did
--------------------

Setup. Global route's second repair met the pager's walk-select paths that
set route-5's worst slack: the stage ended at -14.0 ps (route-5: -45.8 ps),
and the extraction at the ECO's start read -26.4 ps (route-5: -99.3 ps).
The one endpoint left after the ECO, ``u_sampler.sample_u_q[12]`` at
-2.1 ps, is launched by visibility entry 4's ``result_q[1]``, one of the
late visibility leaves.

Electrical. With 25% of slew in hand at global route, the through-bus hop
nets meet the limit, and the ECO found 6 electrical violations where
route-5's found 146. The 6 pins left are on about 100 um repeater hops
that global route's slew repair drove with BUFx16f (``wire18352``,
``wire17974``), under the margin on the estimate and over the limit once
extracted, and one scan input in the pager.

Clocks. Neither change touched the tree. The late visibility leaves are as
in route-5, and the clock at the latest register is 490.6 ps at SS on the
ECO's extraction (route-5: 498.1 ps). The one port register over is visibility
entry 1's ``result_q[7]``, 81.3 ps after the mean at SS; the one clock pin
over at TT is entry 2's ``result_q[23]``, in all three modes.

Hold. The second global-route repair ended with 15.0 ps at FF, and the
ECO with 8.2 ps; sign-off's worst hold is 7.4 ps.

Trials on route-5's databases
-----------------------------

Each trial below read a database of route-5 (commit 2cb51eb) and ran one
stage or one script beside it, four to eight threads. Figures are the
flow's own timing lines at SS and FF, or the figures the script printed.

Estimates against the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A script (not committed) timed route-5's ``global_route.odb`` on its
global-route estimate and route-5's final database on its extraction, and
wrote for each net the largest driver-to-sink wire delay and sink slew at
SS. Of 86,955 signal nets in both, 2,114 have more than 20 ps of wire delay
in either; for those the extraction reads a median 1.06 times the estimate,
and the sums of wire delay over all nets agree within 3% (146.3 and
142.6 ns). The estimate falls short on high-fanout nets (``net6023``, 99
loads: 22.2 ps estimated, 64.7 ps extracted) and on the through-bus hop
nets (``net5589``: 256 ps of sink slew estimated, under the 320 ps limit,
so global route did not repair it). Every level-2 clock net of the
visibility entries reached its far leaf buffers with 173 to 207 ps of slew
on the estimate and 184 to 234 ps extracted.

The pager's worst path
~~~~~~~~~~~~~~~~~~~~~~

On route-5's global route the worst path, ``pager_select[0]`` to
``walk_camera_q[0]`` at -45.8 ps, crosses 44 um twice. ``place7181`` (BUFx5
at x = 125 um) drives 27 loads and 58 fF, two of them 44 um west at x = 81
um, where an OA211-OR3-AND4 cone sits beside the visibility buffer that
feeds its other inputs (slack 154 to 351 ps); the cone's output buffer
``place4776`` (BUFx2 at x = 86 um) drives six loads back at x = 125.6 um,
28 fF. Those two nets take 268 and 152 ps. The AND4 also drives two loads
at x = 81 um (slack 66 and 92 ps).

- Sizing ``place4776`` up to BUFx6f by hand took the design from -45.8 to
  -33.5 ps and TNS from -0.58 to -0.38 ns. The global-route repair did not
  make that change: its log shows about 1,000 iterations held at
  -74.7 ps on ``pager_select[1]``.
- A script (kept out of the flow) moved runs of cells on the 200 worst
  paths into the box between their fixed neighbours when every other pin
  kept its slack. None of the pager paths' runs fitted, because the AND4's
  other loads and the select buffer's other loads lack the slack; TNS went
  from -0.58 to -0.55 ns and the worst path did not change.

Global-route repair
~~~~~~~~~~~~~~~~~~~

================= ================================================ ===================
Trial             What ran                                         Result
================= ================================================ ===================
round2            a global route of its own on route-5's           -79.4 to -6.0 ps,
                  ``global_route.odb``, then ``repair_timing``     TNS -6.80 to
                  (200 iterations) and the changed nets routed     -0.01 ns; a second
                  again                                            repair ran cleanly
slewm             the same route, then ``repair_design             158 to 0 slew
                  -slew_margin 25`` and the changed nets routed    violations; TNS
                  again                                            -6.80 to -4.43 ns;
                                                                   WNS -79.4 to -78.7;
                                                                   FF hold -30.5 to
                                                                   -30.9 ps
================= ================================================ ===================

Both went into the global-route stage (commit 810f68b): slew repair keeps
25% in hand, and once the first repair's nets are routed again a second
setup and hold repair runs and its nets are routed again too.

Long clock nets
~~~~~~~~~~~~~~~

A procedure (kept out of the flow) gave each tree net of six or more sinks,
whose sinks lie more than 45 um from its buffer, a copy of that buffer for
the far sinks. It ran in the tree stage on route-5's placement and made 33
copies, 32 of them on the visibility entries' and the sampler's gated trees.
Global route judged it:

=================================== ============= ============= =============
Figure at global route, SS          route-5       c6: copy      c6b: copy at
                                                  beside the    the far sinks
                                                  buffer        (and second
                                                                repair)
=================================== ============= ============= =============
clk latest register                 506.8 ps      500.3 ps      518.2 ps
clk 95th percentile                 439.7 ps      445.2 ps      482.6 ps
``result_q[7]`` of entry 1          472.9 ps      471.6 ps      --
setup after repair                  -45.8 ps      -39.0 ps      -10.9 ps
hold after repair, FF               6.0 ps        -2.1 ps       13.2 ps
=================================== ============= ============= =============

Beside the buffer, a copy still drove its two far leaves through 41 fF of
wire (``clkcopy_25``, 71 ps, and 115 ps at the leaf). At the far sinks'
centroid, the long wire moved onto the parent net and made the whole
subtree later. Neither went into the flow. A first attempt in the
global-route stage stopped: an instance made with the database calls
before ``global_route -start_incremental`` crashed the router's
incremental update in the next legalization (SIGSEGV in
``GlobalRouter::addDirtyNet``), and made inside that window it left
``repair_design`` with EST-0104.

In c6b the second global-route repair took setup from -10.5 to -10.9 ps
and TNS from -0.11 to -0.02 ns, and FF hold from -24.0 to +13.2 ps.

ECO trials
~~~~~~~~~~

============ ============================================ =====================
Trial        What ran                                     Result
============ ============================================ =====================
eco2         the ECO stage again on route-5's ECO result  estimated +30.1 ps,
             (``eco.odb``), as a second pass              routed -81.6 ps
                                                          (from -66.7), TNS
                                                          -0.51 ns; 51 cells
                                                          in, 85 resized
eco-g        the global-route estimate under the          stopped: RSZ-0074
             extraction, from route-5's routing           (``net7718``, route
                                                          to 6 of 7 pins), both
                                                          on the stored guides
                                                          and after a global
                                                          route of its own
============ ============================================ =====================

In eco2 the worst path's cells were the same before and after the pass,
while the pass estimated it fixed. eco-g first stopped with SIGFPE in the
detailed placer (``pointOffMacro``) as the first gate delay went in: the
stack shows the buffer insertion legalizing through the detailed placer,
which had not run in that session, and a placement run with every cell
locked before it cleared that.
Neither went into the flow. The placement estimate under the extraction
(trial eco-te, runs/route_5.rst: -59.6 ps against -66.7 ps, 41 slew pins
against 59) went into the ECO stage in commit 793e74e, and route-6's first
ECO attempt with it stopped in its setup repair with GRT-0703 (no routing
segment at a pin position) after eleven iterations at -16.3 ps. Commit
640e55b took it out again, and route-6's ECO ran with the extraction
alone, as route-5's did.
