Timing ECO on the routed database of route-2
============================================

Runs ``eco-1`` to ``eco-4`` are the new ECO stage (flow/eco.tcl) on a
copy of the routed database of ``route-2``, on 4 threads. ``eco-1`` and
``eco-2`` were each followed by flow/finish.tcl, ``make check-slice`` and
``signoff run`` of the slack and electrical groups (``eco-1`` also of
clocks) on the final database. ``eco-4`` has the stage's own figures and
the slice check only.

Cause
-----

``route-2`` missed setup at SS by 81.3 ps and hold at FF by 31.1 ps. The
repair at global route had worked on parasitics that the routed clock and
the extracted wires then moved, and a full pass from the tree on takes
about two hours. The remaining misses are small and local, so they are
repaired on the routed database itself.

Fix
---

The stage reads the SPEF of the routed database at both corners, repairs
electrical violations, then setup at SS, then hold at SS and FF with a
margin of 10 ps. It legalizes with every unchanged cell locked, so only new
and resized cells move. The nets whose pins changed or moved lose their
wires and are routed again by the incremental global route and the
detailed router. The stage stops on router markers, unrouted nets or
unplaced cells.

Extraction rewrites every wire of the database and drops the router's
patches. In a trial, the DEF written after extraction held 1,723 RECT
statements where the routed database's held 162,047, at half the size.
The stage therefore extracts in a separate OpenROAD session, once on
route.odb and once on the routed result, and only reads the SPEF in the
session that routes. Its figures before and after match the final
report of finish.tcl to 0.1 ps.

In ``eco-1`` setup repair closed the pager's walk select by swapping 109
cells to a faster flavor and reported +0.3 ps. Hold repair then added its
buffers, three of them on the sampler's select paths (one on the output of
``u_sampler.sampler_select[1]``, which feeds a tree of about 200 loads),
and used the setup slack there down to zero on estimated wires. Once
routed, those paths missed by up to 24.6 ps. For ``eco-2`` hold repair
keeps 20 ps of setup slack, and a second setup pass that removes no
buffer aims 10 ps high. It reported +10.4 ps before routing and came to
-14.4 ps after, so the estimate on the new nets is still about 25 ps
optimistic.

A first attempt at ``eco-2`` also gave repair_design the routed
parasitics (``est::set_parasitics_src detailed_routing``), since it
found only 71 of the 113 slew violations that the routed report shows.
It stopped at once::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire10357/Y' and net 'net10330' at grid (29355, 127965): found route to 1 pins, expected 15

That line was taken out again, and the slew misses below remain.

``eco-3`` aimed higher, with hold repair keeping 30 ps of setup and the
second setup pass aiming 30 ps high. That pass resized 288 cells, took the
estimated hold at FF to -12.8 ps, and upsized three slice registers of
lane 0 (``lerp_z_q[2]`` to ``[4]``, to SDFHx4). Those are FIRM and their
locked neighbors could not move, so the stage stopped at the placement
check::

  gen_lane\[0\].u_lane.lerp_z_q\[2\]$_DFF_P_ (SDFHx4_ASAP7_75t_SL) overlaps _103746_ (OA211x2_ASAP7_75t_R)
  [ERROR DPL-0033] detailed placement checks failed.

``eco-4`` keeps those margins, adds a last hold pass that keeps 20 ps of
setup, and leaves unlocked every cell that a resized cell now overlaps,
so the FIRM slice registers keep their sites and their neighbors move.
It estimated +30.1 ps of setup and +10.0 ps of hold at FF before routing,
and came to -3.3 ps and +4.6 ps after, on one failing endpoint
(``u_sampler.sample_d_q[0]``).

Result
------

============================== ================= ================= ================= =================
Figure                         route-2           eco-1             eco-2             eco-4 (stage)
============================== ================= ================= ================= =================
setup WNS at SS (ps)           -81.3             -24.6             -14.4             -3.3
setup TNS at SS (ns)           -3.05             -0.37             -0.04             -0.003
failing setup endpoints        197               48                6                 1
worst hold (ps)                -31.1 at FF       9.3               7.9               4.6 at FF
hold in every mode             fails at TT, FF   passes            passes            not run
slew over 320 ps at SS         113 pins, 0.49 ns 56 pins, 0.42 ns  59 pins, 0.43 ns  not run
capacitance                    1 pin over        passes            passes            not run
clk port skew at SS (ps)       87.9              87.5              not run           not run
clock slew at TT (ps)          134.5             138.4             not run           not run
cells inserted / resized       \-                660 / 121         660 / 187         680 / 377
nets routed again              \-                1,588             1,736             2,314
router markers                 0                 0                 0                 0
slice registers moved          0                 0                 0                 0
stage time (min)               \-                28                27                41
============================== ================= ================= ================= =================

Setup, hold, slew and capacitance are sign-off's figures, except for
``eco-4``, whose figures come from the stage's own report on its own
extraction (in ``eco-1`` and ``eco-2`` these matched sign-off's setup to
0.1 ps and its hold to 1.2 ps). The detailed route of ``eco-4`` took 22
minutes. The inserted
cells are counted in the database: in ``eco-2``, 637 hold buffers (the
repair's own line says 573), 22 wire buffers and one slew buffer. The
stage's time in ``eco-2`` was 1.2 minutes for the first extraction, 0.8
for reading the SPEF and the report, 8.5 for the snapshots, repair,
legalization and incremental global route, 14 for the detailed route and
2 for the second extraction and the report.

From the stage's log (``eco-2``)::

  eco_before slow: setup wns -81.3 tns -2612.1, hold wns 0.0 tns 0.0, worst slack setup -81.3 hold 0.8 ps
  eco_before fast: setup wns 0.0 tns 0.0, hold wns -31.1 tns -337.5, worst slack setup 107.9 hold -31.1 ps
  [INFO RSZ-0051] Resized 116 instances: 7 up, 0 up match, 0 down, 109 VT
  [INFO RSZ-0032] Inserted 573 hold buffers.
  [INFO RSZ-0051] Resized 70 instances: 9 up, 0 up match, 0 down, 61 VT
  eco: estimated after repair, setup 10.4 ps at SS, hold 25.0 ps at SS and 8.2 ps at FF
  eco: 660 cells inserted, 187 resized, 0 removed
  eco: 1736 nets to route again
      Completing 100% with 0 violations.
  eco slow: setup wns -14.4 tns -36.3, hold wns 0.0 tns 0.0, worst slack setup -14.4 hold 23.7 ps
  eco fast: setup wns 0.0 tns 0.0, hold wns 0.0 tns 0.0, worst slack setup 175.3 hold 7.9 ps

And from sign-off::

  fail setup/func/SS: -0.014361 ns (at least 0), u_sampler.sampler_select[1]$_SDFFE_PN0P_/QN to u_sampler.sample_d_q[0]$_DFFE_PP_/D; 6 of 26695 endpoints miss, by 0.03817 ns in all
  fail slew/func/SS: 59 pins over; worst _082003_/B 0.426 ns (at most 0.32), u_through_bus.out_data[152]$_DFF_P_/D 0.3707 ns (at most 0.32)
  figures: period_ns=0.889 setup_slack_ns=-0.014361 hold_slack_ns=0.007891

The worst setup path of ``eco-2`` ends at ``u_sampler.sample_d_q[0]``.
The clock tree is untouched, so port skew and clock slew stay where
``route-2`` left them (``eco-1``). repair_design still judges the routed
nets by its own estimates, so ``_082003_/B``, driven by a register over a
long wire, stays at 0.42 ns.

What was not checked
--------------------

Only the slack, electrical and (for ``eco-1``) clocks groups of sign-off
ran, and none of it on ``eco-4``. DRC, LVS, the routing and antenna checks, IR drop, the GDS and the
scan shift simulation were not run on these databases, and the new hold
buffers on the scan paths were not simulated. The stage's own failure
checks (router markers, unrouted nets, unplaced cells) and its rerun on
DRT-1231 have not been seen on a bad input; DRT-1231 did not occur, and
the rerun reads the net from the message's pin name, whose form was not
seen either. The stage did stop, as it should, on the RSZ-0074 error and
the DPL-0033 placement check above.
