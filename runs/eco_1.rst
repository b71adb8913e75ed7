Timing ECO on the routed database of route-2
============================================

Run ``eco-1`` is the new ECO stage (flow/eco.tcl) on a copy of the routed
database of ``route-2``, on 4 threads, followed by flow/finish.tcl and
``signoff run --only slack,clocks,electrical`` on its final database.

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
electrical violations, setup at SS and then hold at SS and FF with a margin
of 10 ps, and legalizes with every unchanged cell locked, so only new and
resized cells move. The nets whose pins changed or moved lose their wires
and are routed again by the incremental global route and the detailed
router. The stage stops on router markers, unrouted nets or unplaced cells.

Extraction rewrites every wire of the database and drops the router's
patches (in a trial, the DEF written after extraction held 1,723 RECT
statements where the routed database's held 162,047, and half its size),
so the stage extracts in a separate OpenROAD
session, once on route.odb and once on the routed result, and only reads
the SPEF in the session that routes. Its before and after figures match
the final report of finish.tcl to 0.1 ps.

Result
------

============================== ================ ================
Figure                         route-2          eco-1
============================== ================ ================
setup WNS at SS (ps)           -81.3            -24.6
setup TNS at SS (ns)           -3.05            -0.37
failing setup endpoints        197              48
worst hold SS / FF (ps)        0.8 / -31.1      23.7 / 8.1
hold at SS, TT and FF          fails at TT, FF  passes in every mode
slew over 320 ps at SS         113 pins, 0.49 ns 56 pins, 0.42 ns
capacitance                    1 pin            passes
clk port skew at SS (ps)       87.9             87.5
clock slew at TT (ps)          134.5            138.4
cells inserted / resized       \-               660 / 121
nets routed again              \-               1,588
router markers                 0                0
============================== ================ ================

The WNS, TNS and hold figures are sign-off's. The stage took 28 minutes:
extraction 1.5 minutes, reading the SPEF and the report 1 minute, repair
and legalization about 9 minutes, detailed route 14.5 minutes, and the
second extraction and report 2 minutes.

From the stage's log::

  eco_before slow: setup wns -81.3 tns -2612.1, hold wns 0.0 tns 0.0, worst slack setup -81.3 hold 0.8 ps
  eco_before fast: setup wns 0.0 tns 0.0, hold wns -31.1 tns -337.5, worst slack setup 107.9 hold -31.1 ps
  [INFO RSZ-0051] Resized 116 instances: 7 up, 0 up match, 0 down, 109 VT
  [INFO RSZ-0032] Inserted 503 hold buffers.
  eco: 660 cells inserted, 121 resized, 0 removed
  eco: 1588 nets to route again
      Completing 100% with 0 violations.
  eco slow: setup wns -24.6 tns -323.6, hold wns 0.0 tns 0.0, worst slack setup -24.6 hold 23.7 ps
  eco fast: setup wns 0.0 tns 0.0, hold wns 0.0 tns 0.0, worst slack setup 171.9 hold 8.1 ps

And from sign-off::

  fail setup/func/SS: -0.024621 ns (at least 0), u_sampler.sampler_select[1]$_SDFFE_PN0P_/QN to u_sampler.walk_cameras_q[172]$_DFF_P_/D; 48 of 26695 endpoints miss, by 0.3714 ns in all
  fail slew/func/SS: 56 pins over; worst _082003_/B 0.4206 ns (at most 0.32), u_through_bus.out_data[152]$_DFF_P_/D 0.3705 ns (at most 0.32)
  fail pending/hold/*: nothing fails under the pending row pqs:slack:hold/*: remove the row

Setup repair closed the pager's walk select by swapping 109 cells to a
faster flavor, and reported +0.3 ps. Hold repair then put 503 buffers in,
three of them on the sampler's select paths (one on the output of
``u_sampler.sampler_select[1]``, which feeds a tree of 200 loads), and used
the setup slack there down to zero on estimated wires. After routing,
those paths miss by up to 24.6 ps. repair_design saw 71 slew violations
where the routed report shows 114, because it judged the routed nets by
placement estimates (repair_timing switches to the routed parasitics by
itself, repair_design does not), so ``_082003_/B`` stayed at 0.42 ns.

The clock tree is untouched, so port skew and clock slew stay where
``route-2`` left them. ``make check-slice`` on the final database passes
(2,626 registers, none moved).

What was not checked
--------------------

Only the slack, clocks and electrical groups of sign-off ran. DRC, LVS,
routing, IR drop, the GDS and the scan shift simulation were not run on
this database, and the new hold buffers on the scan paths were not
simulated.
