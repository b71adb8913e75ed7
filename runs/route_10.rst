Second pass of Release 1.1 through the ECO: trials eco-x and cts-x, route-10
=============================================================================

Run ``route-10`` is the first pass of Release 1.1 that runs the whole flow,
the ECO included, to GDS and a whole ``signoff run``. It is ``make signoff
SIGNOFF_THREADS=10`` in a clean clone of commit 339a75f on 8 flow threads,
with two differences from a clean build, both checked by the stage hashes:
the build folder started with route-9's synthesis (its hash was unchanged,
so it was not run again), and floorplan to detailed placement ran again
because a comment in the settings had changed since route-9; each of those
databases equals route-9's by MD5. The flow of 339a75f against route-9's
(09876f0) has three changes, each from a miss of route-9 (runs/route_9.rst):

- The ECO routes in child sessions from a saved placed database (trial
  ``eco-x`` below).
- The tree stage copies a clock gate for a single register that stands far
  from the rest of its group.
- The route stage stops when its marker report is missing, where it read
  zero markers before.

The RTL is a581de2's, frozen, and the outline that of d04dda0 with the 16
um bank channels of 09876f0.

Trial eco-x: the ECO's route in a session of its own
----------------------------------------------------

route-9's ECO stopped twice on DRT-1231 (a pin without an access point),
on the SI pins of ``gen_projection[3].u_projection.sum_q[12]`` and
``u_config.gen_camera[5].gen_coefficient[4].value_q[0]``, restarting in the
same session each time, and its third attempt kept 291 markers through 64
iterations. Neither net had been touched by the repair: their pins, cells
and places were the same before and after it. For trial ``eco-x`` the ECO
of route-9 ran again up to its incremental global route and wrote the
database there. A new OpenROAD session then read it, took the wires of
those two nets as well, and ran the detailed route on 7 threads::

  trial: destroyed _011813_
  trial: destroyed _010891_
  trial: 2 wires destroyed, 884022 guides in the database
  trial: detailed route took 818 s
  trial: 0 markers

route-9's third attempt had the same two nets stripped and kept 291
markers, so the markers came from restarting the route in the session in
which it had stopped, not from those pins. A second trial that took every signal
wire and kept the guides was stopped after its first iteration (25,190
violations), since it was not needed.

The ECO now writes its placed database, and each attempt at the detailed
route runs in a child session that reads it, strips the wires of the nets
that earlier attempts named in DRT-1231, routes, and writes the routed
database. A third stop, or markers left, strips every signal wire. The
stage's database is the child's routed one (flow/eco.tcl).

route-10, stage by stage
------------------------

Slack is at SS for setup and at FF for hold, on each stage's own estimate.
Times are wall-clock; the end of global route, detailed route and the ECO
shared the machine with trial ``cts-x`` (below) on 6 to 7 more threads.

==================== ===================== ===================== =====================
Stage                route-8 (1.0)         route-9               route-10
==================== ===================== ===================== =====================
synthesis            81,129 cells          74,254 cells          74,254 cells (route-9's)
detailed place       18,577 um2; setup     17,590 um2; setup     as route-9 (same MD5)
                     -2.9 ps               -44.4 ps
clock tree           19,914 um2; setup     18,873 um2; setup     18,856 um2; setup
                     -1.6, hold +14.9 ps   +0.5, hold +14.2 ps   -0.2, hold +11.0 ps;
                                                                 5 min
global route         no overflow; setup    no overflow; setup    no overflow after 21
                     -2.5 ps, hold met     -0.1 ps, hold -9.3    extra rounds; setup
                                           ps                    -48.3, hold +4.7 ps;
                                                                 48 min
detailed route       0 markers             0 markers             19,292 um2, 0
                                                                 markers; 34 min
ECO, before repair   setup -45.6, hold     setup -25.1, hold     setup -60.3, hold
                     -0.4 ps               -1.4 ps               -0.5 ps
ECO, result          setup +6.1, hold      stopped, 291 markers  setup -6.3, hold
                     +0.5 ps                                     +10.3 ps, 0 markers;
                                                                 34 min
threshold swaps      (in the result above) not reached           2 swaps: setup +5.5
                                                                 ps; 3 min
finish and GDS       pass                  not reached           6 min
==================== ===================== ===================== =====================

The tree stage copied 36 gates for far register groups, route-9's 32 and
the four single registers that the new rule takes::

  cts: gen_projection\[4\].u_projection.u_output_u_gate.u_cell: 1 of 15 registers, 105.0 um from the other 14, to gen_projection\[4\].u_projection.u_output_u_gate.u_cell_far1
  cts: gen_projection\[4\].u_projection.u_output_v_gate.u_cell: 1 of 15 registers, 61.4 um from the other 14, to gen_projection\[4\].u_projection.u_output_v_gate.u_cell_far1
  cts: u_pager.u_walk_gate.u_cell: 1 of 203 registers, 118.8 um from the other 159, to u_pager.u_walk_gate.u_cell_far4
  cts: u_sampler.u_walk_gate.u_cell: 1 of 275 registers, 60.8 um from the other 214, to u_sampler.u_walk_gate.u_cell_far4

With them the ECO found no register clock pin over 72 ps at SS, where
route-9's found two at 160.2 and 248.1 ps with no leaf within reach.

Global route ended 48 ps short of setup, against route-9's 0.1 ps. The
tree stage's rule that moves a late gate's clock pin up the tree made 51
of its 75 moves later rather than earlier (camera 1's coefficient gates
from 392 to 412 ps at SS), where route-9 had 14 of 47; the four new copies
are the only change to the stage's input, so they changed which gates it
moved. Trial ``cts-x``
below looks at that rule.

The ECO's detailed route stopped once on DRT-1231 again, on another SI pin,
and the second attempt routed clean::

  eco: detailed route attempt 1, 0 more nets stripped: stopped after 819 s, DRT-1231 on 1 nets (net16828)
  eco: detailed route attempt 2, 1 more nets stripped: routed in 728 s with 0 markers

The net was that of ``u_visibility.gen_entry[2].result_q[272]``'s SI pin.
The ECO repaired 156 electrical misses, buffered 39 long-wire nets,
delayed six early gates, inserted 104 cells and resized 237, and estimated
+30.1 ps of setup and +10.1 ps of FF hold before its route. Measured on the
extraction it reached -6.3 ps of setup, so the estimate was again about 36
ps better than the routed result (review row T24). The threshold swaps
then took setup to +5.5 ps::

  u_sampler.candidate_q\[68\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL: setup -6.3 to -1.3 ps
  _078821_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L: setup -1.3 to 5.5 ps

Whole sign-off
--------------

``make signoff`` ended with::

  SIGNOFF FAIL pqs (not signed off): 24 passed; failed: slack, clocks, electrical; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``slack``, ``clocks`` and ``electrical`` failed on one item each, the same
one::

  pending/*: nothing fails under the pending row pqs:slack: remove the row

Every timing, clock and electrical item passed, so the rows that route-9
had put in signoff/pending no longer stood and were taken out after the
run (together with the ECO's row). ``record`` is open under its pending
row: runs/signoff.csv still holds route-8's figures, and cells, die, core
and cell area, wire length and timed endpoints differ from them by more
than 2% by design. ``lock`` is not applicable only because the clone lay
outside the project's usual place; the project's own checkout of the same
files passes ``signoff run signoff/pqs.toml --only lock``. Our own checks passed on the final database: four-state, scan shift
(27 chains, 12,213 flops), ``check_slice`` (2,626 registers, none moved),
``check_cells`` (SLVT 5.21% of 86,006 cells) and ``check_clocks`` (clk
insertion 339.6 to 507.7 ps at SS, skew 168.0 ps).

The sign-off's items against route-8's:

====================== ================================ ================================
Item                   route-8 (1.0, SIGNOFF PASS)      route-10 (1.1)
====================== ================================ ================================
setup SS, TT, FF       +6.1, +135.6, +189.5 ps          +5.5, +124.8, +172.5 ps
hold SS, TT, FF        +19.5, +17.2, +0.47 ps           +24.3, +16.1, +10.3 ps
port skew SS, TT, FF   34.5, 27.0, 24.1 ps (44.5)       40.9, 33.8, 30.5 ps (44.5)
clock-pin slew TT      57.8 ps (60)                     51.2 ps (60)
slew and capacitance   0 pins over                      0 pins over; worst slew 295.7
                                                        ps at SS (320)
IR drop VDD, VSS       1.02%, 1.00%                     0.71%, 0.77%
power on the workload  88.5 mW                          89.5 mW
cells after routing    92,181                           86,006
SLVT share             5.09%                            5.21%
wire length            745,050 um                       764,957 um
die                    213.30 x 170.64 um (36,398 um2)  207.90 x 166.32 um (34,578 um2)
bench, gate simulation 15 of 15, 22 of 22               15 of 15, 22 of 22
mutants, coverage      29 of 30, 20 of 20; 100%         30 of 30, 20 of 20; 100%
equivalence, DRC, LVS  pass                             pass
====================== ================================ ================================

The worst setup path runs from ``u_sampler.sample_group_q[0]`` to
``u_sampler.candidate_q[68]``, the register that the swaps took to SLVT.
The worst FF hold path ends at the SI pin of visibility entry 6's
``result_q[71]``, and the port skew is that of the through bus's
``out_valid`` register (40.9 ps early at SS against a limit of 44.5 ps).

After the pending rows were taken out, ``signoff run signoff/pqs.toml
--only slack,electrical,clocks,record -j 6`` on the same build, with the
new pending file, gave::

  PASS  electrical   19 of 19 items passed, 399 s
  PASS  slack        54 of 54 items passed, 399 s
  PASS  clocks       24 of 24 items passed, 1892 s
  FAIL  record       4 of 5 items passed, 0 s
          fail pending/*: nothing fails under the pending row pqs:record: remove the row

With ``--only``, ``record`` compares only the figures that the chosen
checks measure (period, setup and hold slack), which are within 2% of
route-8's, so its row reads as unneeded there. In the whole run it is the
area, cell, wire and endpoint figures that stand outside, and the row stays
until a 1.1 release run records its own figures.

In the same clone, ``make views check-views`` then wrote the hand-off views
of route-10's final database and read them with two instances of the
block::

  PASS views: 1716 ports of pqs.v in pqs.lef, pqs_ss.lib and pqs_ff.lib, two instances linked
  through-bus hop at slow: setup slack 412.9 ps, hold slack 241.0 ps
  through-bus hop at fast: setup slack 673.1 ps, hold slack 115.3 ps

(route-8: 457.7 and 226.6 ps at the slow corner). These views are a trial of
the views flow on 1.1; the integration notes stay 1.0's until the release
run.

The layout picture of route-10 (``flow/picture.tcl`` with
``PICTURE_KIND=routing`` on its final database) is
doc/images/routed_1_1.png at commit b776691; later runs replaced it.

Trial cts-x: checking the tree stage's late-gate moves
------------------------------------------------------

The late-gate rule (``advance_late_gates`` in flow/clock_groups.tcl)
chooses the tap up the tree by the delay of the buffers it skips, and does
not count the wire from the new tap to the gate. In trial ``cts-x`` the
rule timed the design again after its moves and put a gate back on its old
net unless its group came at least 2 ps nearer the mean. The tree stage ran
on route-10's placement on 6 threads, and global route on 7:

========================== ======================== ========================
Figure                     route-10                 cts-x
========================== ======================== ========================
moves kept, put back       75, 0 (51 of them later) 24, 51 (none later)
clk at registers, tree, SS 320.1 to 458.7 ps        320.1 to 407.1 ps
tree stage, before repair  setup -100.6, hold -82.6 setup -100.6, hold -41.4
                           ps at SS                 ps at SS
global route               setup -48.3 ps, hold     setup -2.7 ps, hold
                           +18.6/+4.7 ps SS/FF      +16.0/+15.0 ps SS/FF
========================== ======================== ========================

The check was committed (3cdcf27) and taken out again (ad9f805) once
route-10 had passed every timing item without it, so that the 1.1 release
run repeats route-10's flow. It is the first change to take after the
release.

What is open
------------

- The 1.1 release run: one ``make signoff SIGNOFF_FLAGS=--record`` from a
  clean clone, then ``make views check-views`` and ``--release``. Until
  then 1.0 is the release and runs/signoff.csv holds its figures.
- The margins are thin: setup +5.5 ps at SS, hold +10.3 ps at FF, port
  skew 40.9 of 44.5 ps.
- DRT-1231 on an untouched SI pin came back in route-10's ECO; the child
  sessions recover from it, but its cause in the router is not known.
- Review rows T1 (SRAM clocks late: 399.6 to 453.8 ps at SS against a
  register mean of 398.4 ps), T3 and T24 (the ECO's estimate 36 ps better
  than its measurement) stay open.
