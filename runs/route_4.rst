Run route-4, stopped after global route, and global-route trial grt-td
======================================================================

Run ``route-4`` was ``make signoff SIGNOFF_THREADS=10`` in a fresh clone of
commit 00bb1ec, with build/ a new link under /var/cache, on 8 flow threads.
It carried two changes over route-3: the tree stage delays early clock-gate
groups before its repairs (runs/cts_trials.rst, trial cts-ta), and the
global-route repairs kept 20% slew, 10% capacitance and 15 ps setup in hand.
It was stopped five minutes into detailed routing, because its global-route
figures were far worse than route-3's at the same stage, and a trial on the
same tree without the margins (``grt-td``, below) showed the margins to be
the cause.

================ ======= ==================================================
Stage            Time    Result
================ ======= ==================================================
synthesis        2 min   81,139 cells, as in route-3
global place     18 min  (beside three four-thread trials)
clock tree       7 min   the same figures as trial cts-ta: setup -0.2 ps,
                         6,455 hold buffers, stage one 394.8 ps (mean 393.7)
global route     32 min  setup -115.6 ps, FF hold -44.1 ps (table below)
detailed route   --      stopped
================ ======= ==================================================

Global route with and without the margins
-----------------------------------------

Trial ``grt-td`` ran the global-route stage of commit b8a0587 (route-3's,
without margins) on cts-ta's tree database, six threads. Trial ``grt-ta``
ran 00bb1ec's stage on the same database and gave exactly route-4's figures.
From the flow's own reports (``global_route`` lines, both corners loaded):

================================= ================= =================
Figure                            route-4 (margins) grt-td (none)
================================= ================= =================
buffers from repair_design        961 in 598 nets   529 in 372 nets
hold buffers                      366               335
setup at SS                       -115.6 ps         -45.8 ps
setup TNS at SS                   -8.47 ns          -0.58 ns
hold at SS                        -8.2 ps           25.2 ps
hold at FF                        -44.1 ps          6.0 ps
clk at registers, SS              374.5 to 536.6    371.9 to 506.8
slew pins over at SS              17                13
================================= ================= =================

The repair with margins ended at -14.8 ps before the incremental
legalization and rerouting; the figures above are after them. Its worst
path runs through ``hold14276``, an HB4 delay cell from the tree stage's
hold repair, which drives a NAND2 36 um away at 468 ps of slew, and then
through ``wire17384``, a BUFx16f repeater that stands 40 um from the BUFx3
that drives it. The legalization and rerouting of the extra 432 buffers
moved enough cells and wires that the estimate before them no longer held.

Both trees show the late visibility leaves at this stage: in route-4 two
leaf buffers of ``gen_entry[0]``'s gated clock have 322 ps of slew at their
inputs, and that entry's registers reach 575 ps at SS. The tree stage's own
estimate does not show them (runs/cts_trials.rst); global route does, so a
repair of those clock wires belongs at this stage. None is in the flow yet.

Taken into the flow: the global-route repairs run without margins again
(commit 2cb51eb). The tree stage's early-gate delays and the ECO stage's 10%
slew and capacitance margin stay.
