First synthesis and the choice of LANES
=======================================

Run: ORFS synthesis (``flow/config.mk``: slow corner, LVT then RVT and
SLVT, empty adder map, flat) of the full RTL at commit 33e18ad with the
pager, refill and sampler of d828328, once for each allowed LANES value,
``make synth FLOW_DIR=build/synth-lN LANES=N``. A second, hierarchical
synthesis at LANES = 2 (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``)
gave the split by unit.

Cells after synthesis
---------------------

===== ======= ======== ======== ====== ====== ===============
LANES Cells   Flops    Buffers  Inv.   ICG    Cell area um2
===== ======= ======== ======== ====== ====== ===============
2     80,261  11,529   6,959    6,983  193    10,291
4     84,589  11,854   7,026    7,036  207    10,826
8     92,984  12,485   7,286    7,557  235    11,882
===== ======= ======== ======== ====== ====== ===============

Cell area leaves out the ten fakerams (6,534 um2). LANES = 2 gives the count
nearest the planned 52,000, so the RTL's default is now 2. Every count is
well over the plan. The placed count will be higher still, after scan, the
clock trees and repair.

Split by unit at LANES = 2
--------------------------

Hierarchical synthesis keeps module boundaries, so it counts about 7% more
cells than the flat run (86,044).

====================================== ======== ============
Unit                                   Cells    Plan (LANES 4)
====================================== ======== ============
projection (6 units)                   32,944   13,000
lanes (2)                              12,452   10,000
visibility and projected-query buffer  11,658   with pager
sampler                                7,606    6,000 (pager,
pager                                  4,241    sampler and
                                                buffer)
configuration                          3,515    3,000
crossbar                               3,471    3,000
refill and bank ports                  3,587    4,000
result                                 2,977    in 3,500
through bus                            2,052    2,100
queue, ingress, AHB slave              1,274    in 3,500
clock gates                            193
====================================== ======== ============

The projection units are the main overshoot. Each has two 18 x 18 Booth
multipliers with two pipeline stages, a 256-entry reciprocal table (about 700
cells), operand multiplexers for the 13 products of a point and the
registers of up to three points in flight, about 5,500 cells against the
plan's 2,200. The plan's figure assumed a smaller unit than two full
multipliers allow. The visibility filter is mostly the eight 279-bit buffer
entries and the two 297-bit read multiplexers; clock-gating the entries
(commit 33e18ad) took it from 17,256 to 11,658 cells.

What was not done: no attempt was made to shrink a unit to reach the planned
count, since the design must stay at full size and the count is an estimate.
The projection units could take one multiplier and a point every sixteen
cycles, which the sampler's pace allows (at least 64 cycles for a query with
one view at LANES = 2, four samples of 16 cycles, one a level), but that
changes the plan and needs its own review.
