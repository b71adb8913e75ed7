Scan chain ends by clock arrival: trial route-11s and route-12
==============================================================

``route-11`` failed port skew only (runs/route_11.rst): 75.3 ps at SS
against 44.5 ps, on the first register of scan chain 12 and the last of
chain 11, both behind projection 1's horizontal and vertical sum gates,
which arrived 73 to 75 ps after the mean once routed. Commit 1733ef7 adds
the stage ``scan_ends`` between the ECO and the threshold-voltage stage
(flow/scan_ends.tcl; implementation report, Scan chain ends). It extracts
the ECO's database and exchanges each clk chain end more than 26.7 ps from
the mean at SS or FF for the nearest register of its chain within 20.0 ps,
moving only the first or last pins of scan links, so that every link keeps
its cells, and routes the changed nets again.

Trial route-11s: the stage on route-11's ECO database
-----------------------------------------------------

The stage databases of route-11 up to the ECO were copied into a clean
clone. ``make signoff SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` of 44a2063
there found every stage hash up to the ECO unchanged and ran the scan-end
stage, the threshold-voltage stage, finish, GDS, the whole sign-off and our
own checks, on 8 flow threads, beside route-12. A first pass of the stage
(commit 1733ef7 less its last fix) had stopped on an error in its report
after the route; its moves and route were the same.

On the ECO's extraction, with a mean of 385.5 ps at SS and 222.3 ps at FF,
the stage found two chain ends over the limit and made two moves::

  chain 11 last gen_projection[1].u_projection.vertical_sum_q[26]: +73.4 ps at SS, +44.6 at FF;
    now gen_lane[0].u_lane.accumulator_q[70] (position 439 of 468): -16.9, -12.0
  chain 12 first gen_projection[1].u_projection.horizontal_sum_q[26]: +75.3 ps at SS, +45.9 at FF;
    now gen_projection[0].u_projection.sum_q[32] (position 21 of 468): +4.9, +5.7
  chain 12: 2 hold buffers ahead of gen_projection[1].u_projection.horizontal_sum_q[26]/SI, hold slack 39.5 ps unrouted

The two HB4xp67 cells went in beside the old first register, at (57.2,
70.5) and (57.3, 70.2) um. Eight nets were routed again, and the first
child session routed with no marker in 850 s; the stage took 22 min. On its
extraction every clk chain end lies within 25.1 ps of the mean (chain 23's
last register, ``u_visibility.gen_entry[3].result_q[208]``, at -25.1 ps),
and worst slack moved from -31.1 to -31.1 ps of setup at SS, 20.6 to
21.1 ps of hold at SS and -1.3 to -1.0 ps at FF. The threshold-voltage
stage then made the same 16 setup swaps and two hold swaps as in route-11,
to +2.2 ps of setup at SS and +0.7 ps of hold at FF, in 4 min.

Sign-off gave::

  SIGNOFF PASS pqs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and our own checks passed on the final database: four-state, scan shift
(27 chains, 12,215 flops, 6,935 bits compared, with the chains as the
scan-end stage wrote them), ``check_slice`` (2,626 registers, none moved),
``check_cells`` (SLVT 5.23% of 87,309 cells) and ``check_clocks``. Port
skew at SS fell from 75.3 to 26.6 ps, on ``u_refill.beat_q[2]``, a
register that meets a port through logic (0 of 2,383 port registers over
44.5 ps); it is 19.8 ps at TT and 16.7 ps at FF. Setup at SS is +1.2 ps
and hold at FF +0.7 ps, on route-11's paths (``slab_refill_valid`` into
``u_refill.buffer_beat_q[6]``, and the scan path into
``u_result.channel_q[55]``). ``record`` was not applicable, since the run
wrote the figures, which it kept only in the clone.

Release run route-12
--------------------

``route-12`` started in a clean clone of 72dc6a3 with an empty build
folder, beside the two trial passes above. ``make eco-vt`` on 8 flow
threads ran synthesis to the ECO there (and the threshold-voltage stage of
that commit, which the next step replaced). The clone then moved to
44a2063, which adds the scan-end stage and changes the threshold-voltage
stage to read it, and whose inputs to every stage up to the ECO are the
same: ``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` found those
stage hashes unchanged and ran the scan-end stage, the threshold-voltage
stage, finish, GDS, the whole sign-off and our own checks.

Global and detailed placement and the tree stage equal route-11's by MD5.
From global route on the databases differ from route-11's: both global
routes report the same slacks to 0.1 ps, and their timing repair logs part
in the fourth digit of a TNS column (-50,390.8 against -50,384.6 ps at
pass 40) and then in the endpoints of later passes. Every later stage
reported the same figures as route-11, or as trial route-11s for the new
stages:

==================== ===================================== ==========
Stage                route-12                              Time
==================== ===================================== ==========
synthesis to         74,043 cells synthesized; placement   23 min
detailed place       equal to route-11's
clock tree           setup -13.6 ps at SS, hold +0.4 ps    10 min
                     at FF
global route         no overflow; setup -48.6, hold +13.7  81 min
                     ps
detailed route       0 markers                             35 min
ECO                  setup -66.3 to -31.1 ps, hold -1.3    27 min
                     ps at FF; routed on the first
                     attempt in 1002 s, 0 markers
scan ends            2 moves (as route-11s), 8 nets        23 min
                     routed again in 878 s, 0 markers;
                     chain ends within 25.1 ps
threshold swaps      16 setup and 2 hold swaps: setup      5 min
                     +2.2, hold +0.7 ps
finish and GDS       pass                                  8 min
whole sign-off       SIGNOFF PASS pqs: 27 passed           40 min
==================== ===================================== ==========

The machine carried one or two other runs for most of this, so the global
route, which took 69 min in route-11, took 81 here.

``make signoff`` ended with::

  SIGNOFF PASS pqs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and our own checks passed: four-state, scan shift (27 chains, 12,215
flops, 6,935 bits compared), ``check_slice`` (2,626 registers, none
moved), ``check_cells`` (SLVT 5.23% of 87,309 cells) and ``check_clocks``
(clk insertion 387.0 to 530.8 ps at SS, 218.9 to 338.6 ps at FF). The
chains' order in ``scan_chains.txt`` equals route-11s' by MD5.
``record`` wrote the run's figures to runs/signoff.csv, which now holds
route-12's; ``lock`` is not applicable in a clone outside the project's
usual place.

====================== ================================ ================================
Item                   route-11                         route-12
====================== ================================ ================================
setup SS, TT, FF       +0.2, +94.2, +142.8 ps           +1.2, +95.0, +142.6 ps
hold SS, TT, FF        +20.6, +7.9, +0.4 ps             +21.1, +8.3, +0.7 ps
port skew SS, TT, FF   75.3, 55.7, 45.9 ps (44.5)       26.6, 19.8, 16.7 ps (44.5)
clock-pin slew TT      47.6 ps (60)                     47.6 ps (60)
slew and capacitance   0 pins over; worst slew 293.0    0 pins over; worst slew 293.0
                       ps at SS (320)                   ps at SS (320)
IR drop VDD, VSS       0.84%, 0.80%                     0.84%, 0.80%
power on the workload  89.2 mW                          89.2 mW
cells after routing    87,307                           87,309
SLVT share             5.23%                            5.23%
wire length            812,865 um                       812,891 um
bench, gate simulation 15 of 15, 22 of 22               15 of 15, 22 of 22
mutants, coverage      30 of 30, 20 of 20; 100%         30 of 30, 20 of 20; 100%
equivalence, DRC, LVS  pass                             pass
====================== ================================ ================================

Port skew is now set by ``u_refill.beat_q[2]``, which meets a port through
logic, at 412.1 ps at SS against a mean of 385.5 ps. The worst setup and
hold paths are route-11's: ``slab_refill_valid`` into
``u_refill.buffer_beat_q[6]`` at SS, and the scan path from
``u_result.channel_q[61]`` into ``u_result.channel_q[55]``'s SI pin at FF.

In the same clone, ``make views check-views`` wrote the hand-off views of
route-12's final database and read them with two instances of the block::

  PASS views: 1716 ports of pqs.v in pqs.lef, pqs_ss.lib and pqs_ff.lib, two instances linked
  through-bus hop at slow: setup slack 374.5 ps, hold slack 267.7 ps
  through-bus hop at fast: setup slack 650.5 ps, hold slack 140.2 ps

Read on the views with their written SDC, setup at SS is -0.08 ps on the
path that sign-off passes with +1.22 ps, as the integration notes (Views)
explain. The layout picture of route-12 (``flow/picture.tcl`` with
``PICTURE_KIND=routing`` on its final database) is
doc/images/routed_1_1.png.

Release
-------

``signoff run signoff/pqs.toml --release -j 8 --out
build/signoff/pqs-release`` then ran in the same clone, in 41 min, and
gave::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report says ``release: true``, with no check left unrun. Record
compared the run's figures with runs/signoff.csv as ``make signoff`` had
written it, which is the file now committed. At the end the clone's only
change against 44a2063 was that file. ``lock`` is not applicable there, as
above; ``signoff run --only lock`` in the project's own checkout passes.

What is open
------------

- Margins: setup at SS has 1.2 ps and hold at FF 0.7 ps.
- route-12 does not repeat route-11 bit for bit from global route on (above);
  the cause was not found.
- The scan-end stage moves chain ends only; a functional port register far
  from the mean is left to sign-off. An early chain head is not moved by
  its rule, since the link from ``scan_in`` would then capture later than
  it did; the stage reports such an end and goes on, and sign-off judges
  it.
- The ECO's estimate was again 53 ps better than its routed result in
  setup (review row T24).
