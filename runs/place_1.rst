First placement of the full design
==================================

Run ``place-1``: ``make place`` in ``build/flow`` with LANES = 2 and
SCAN_CHAINS = 27, the RTL of 9da6403 and the flow of e3bc64d, followed by
``make ci-flow``, ``make check-floorplan``, ``make early`` and one
``make global-route``. All timing below is at SS (0.63 V, 100 C) with
placement parasitics and ideal clocks, so hold figures are before any hold
repair.

The run proved the flow's names on the real netlist. Every pattern in the
three mode SDCs matched (``make ci-flow`` fails on an STA "not found"
warning and passed in all three modes), and so did the scripts' patterns:
the two lane columns took 712 registers each (feature, x, y and z lerp,
product and accumulator words, in bit order), both through-bus strips took
their 513 flops, the scan stitch kept the five synchronizer pairs together,
and the 11,529 flops went into 27 chains of 441 or fewer. The configuration
crossing names (``u_ahb_slave.config_*``, ``u_config.config_*``,
``u_config.core_in_reset``) were those of the RTL before its control timing
changes.

::

  ci_checks: func on scan_stitch, 10 macros, 0 failures
  ci_checks: 12958 endpoints in shift are behind clock gates held open, untimed by OpenSTA
  check_floorplan: detail_place, 1716 pins, 11529 flops in 27 chains, starting utilization 52.84%, 0 failures
  SIGNOFF PARTIAL pqs (not signed off): 5 passed; not run: design, bench, ...

Outline and cells
-----------------

Synthesis gave 80,262 cells (16,825 um2 with the macros). The floorplan
counts 11,129.6 um2 of cells after the scan swap and 6,671.3 um2 of macros,
which at 53% gives a core of 205.20 x 164.16 um (die 210.60 x 168.48 um),
larger than the plan's 182 x 146 um because the cell count is well over the
plan's.

Cells after detailed placement (``reports/place_report.txt``), for R12:

======================== ======
Type                     Cells
======================== ======
flops (all SDFH)         11,529
clock gates              193
buffers added by repair  6,911
buffers from synthesis   11
inverters                6,983
other logic              54,600
tie cells                1
total, taps aside        80,228
taps                     5,081
macros                   10
======================== ======

The timing-driven placement removes the 6,960 synthesis buffers and buffers
again, so the two buffer rows are best read together. Port buffers, SRAM
hold buffers and clock buffers, the three groups that R12 added to the
budget, do not exist yet at this stage. The flavor split is 23.4% LVT,
69.2% RVT and 7.4% SLVT, within the 28% SLVT limit.

Utilization is 53.3% of the core (cells and macros over the core) and 43.0%
of the rows. For R13, the west bank channel holds 1,806 cells on 195.5 of
its 505.9 um2 of rows (38.6%), and the east channel 1,675 cells (40.8%).

Timing
------

============ ========== ========== ===========
Mode         WNS ps     TNS ps     worst hold
============ ========== ========== ===========
func         -274.7     -9,566.9   -5.6
shift        0          0          -3.7
capture      0          0          -5.6
============ ========== ========== ===========

In func mode 174 endpoints fail setup. By the units at the two ends of the
worst path (from a session on ``detail_place.odb`` with the func SDC):

====== ========================================== =========
Count  Path                                       Worst ps
====== ========================================== =========
108    projection to projection                   -63.8
32     pager to ``slab_request_page``             -274.7
18     sampler to sampler                         -40.7
8      projection to visibility
7      ``slab_refill_valid`` to refill            -55.9
1      clk reset synchronizer to ``result_valid``
====== ========================================== =========

The worst path leaves ``u_pager.request_read_q`` and takes 692 ps through
the request queue's read multiplexer to the output, which has 417 ps after
its 445 ps budget. The projection paths run from the depth sum into the
reciprocal seed register through 22 cells, four of them a fanout tree, and
the sampler's from the walk state into the sample coordinate registers.
All of these are paths in the RTL, not in the flow. The worst hold figures are the
through-bus inputs straight into stage one and the reset synchronizers,
which the clock tree and hold repair will see.

Global route and the bank block
-------------------------------

Global route at a 0.25 layer adjustment on M2 to M7 finished in 498 s with
no overflow on any layer, over the die or over the bank block (from the
router's gcell grid, ``reports/global_route.txt``). For R3, M6 has 1,312
tracks across the bank block, and 131 to 615 nets cross a gcell column of
the block on M6 (47% at most), 90 to 419 of them through-bus nets.

That is fewer through-bus nets than the 513 hops, and the cause was the
flow. Each hop runs about 200 um from the inverter behind a stage-one flop
(SDFH has only QN) to stage two, and the repair inside the timing-driven
placement put a BUFx3 repeater (named ``place*``) on 243 of them. The
placer had nowhere to put them over the banks, so 231 landed in the west
bank channel (x from 74.6 to 88.6 um), and those hops ran through the
channel instead of straight across on M6. The plan needs no repeaters
there. The slice placement now swaps each hop inverter to INVx8, places it
beside its stage-one flop and marks the hop net don't-touch, so repair
leaves the hop alone (runs ``place-1b`` and ``place-2``).

Unit placement
--------------

Only the lane registers and the through-bus stages are placed by script. The
rest follows the placer, and the flops of each unit land as follows (centre
and the mean distance of its flops from it, um):

=================== ====== ============== ======
Unit                Flops  Centre (x, y)  Spread
=================== ====== ============== ======
projection 0        477    151, 23        32
projection 1        459    81, 53         34
projection 2        459    33, 77         32
projection 3        459    52, 78         29
projection 4        459    147, 39        38
projection 5        459    158, 50        34
visibility          2,393  165, 93        32
pager               624    163, 140       22
sampler             827    88, 123        49
refill              658    74, 153        29
configuration       985    117, 21        17
result              567    74, 11         18
=================== ====== ============== ======

The six projection units are spread across the south half, two in the
west, one under the lanes and three in the east, and the visibility filter
and the pager sit in the east, where the plan put them in the west. We have
not shown that this costs timing (the failing projection paths are logic
depth, not wire), so no region guides were added. Synthesis is flat, so only
flops carry unit names, and a guide would have to pull the combinational
cells in by their connections.

The picture of the design (``doc/images/placed.png``, ``make picture``) is
from this run. It shows placement density on a 4 um grid with the macros,
the lane registers in green and the through-bus stages in yellow.

Run times on 8 threads: synthesis 3 min 8 s, floorplan 13 s, power grid
53 s, global placement 23 min 22 s (two timing-driven passes with
``repair_design`` take most of it), detailed placement with repair 65 s,
global route 8 min 18 s, ``make early`` 1 min 27 s.

What went wrong or was not checked: the first ``make place`` stopped after
global placement had written its database, because its script was edited in
place while the stage was reading it. The database was complete and the
run was resumed from it with ``make place -o build/flow/synth.hash``. The
router's own congestion table was not printed (the stage did not yet run
with ``-verbose``), so the overflow above comes from the gcell grid that it
leaves in the database. No clock tree, hold repair or detailed route was
run.
