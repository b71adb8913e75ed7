Power grid from its derivation, checked for static drop
=======================================================

Run ``pdn-1`` checks the power grid derived in the plan (Power grid) against
sign-off's static drop check, before the next full run of the flow. Both
grids were built on the same database: route-2's routed ``final.odb`` with
its grid ripped up (``pdngen -ripup``) and built again by ``flow/pdn.tcl``,
once with route-2's settings and once with the new ones. Each was then judged
by ``signoff run signoff/pqs.toml --only ir -j 2`` on its own folder.

We used the routed database rather than a placed one because sign-off's
power check extracts the routed nets and stops on a placed database::

  error run: extraction found no routed net; see .../parasitics/SS.log

On the routed database the power is route-2's own (88.9 to 89.0 mW, the
SRAMs at 6.18 mW each), so the figures need no scaling. The route-2 signal
wiring stays in place under the new grid and overlaps some of its new stacks.
The drop check reads only the supply nets, so this does not change its
figure, but the database is good for nothing else.

Causes
------

Route-2's grid failed in two places. The M8 pairs started 4.0 um above the
core's lower edge at a 10.8 um pitch, so no VDD M8 strap ran in the top
8.2 um of the core. At the top of the west bank channel, the densest corner
of the block, the rails and two VDD M5 straps hung from the strap below, and
that strap also carried the banks' current to M9 pins 21.6 um apart. The
SRAM straps (0.12 um at 8.0 um from 2.0 um) gave the weight SRAM one strap
of each net for its 8.8 mA, and each bank two.

Changes
-------

- M9 pitch 10.8 um instead of 21.6 um, so 19 pin straps a net instead of 10.
- M8 offset 0.86 um instead of 4.0 um, so each net has a strap within
  0.6 um of the top and bottom core edges. Width (0.6 um) and pitch are
  unchanged, as are the 16 M8 rows over the bank block.
- SRAM straps of 0.408 um at 4.0 um instead of 0.12 um at 8.0 um: two a net
  over the weight SRAM, four over each bank, each stack with 40 cuts a level
  instead of 8.

Core M5 (0.12 um at 5.4 um), the rails and the cut pitches of the M5 to M8
and M8 to M9 stacks are as before.

Result
------

=============================== ======================= =====================
Figure                          route-2 grid            this grid
=============================== ======================= =====================
VDD drop                        2.42%, 17.0 mV          0.99%, 6.93 mV
VDD worst place                 88.6, 167.1 um (top of  88.2, 105.0 um (west
                                the west channel)       channel, bank 3 side)
VSS drop                        2.75%, 19.3 mV          1.06%, 7.45 mV
VSS worst place                 weight SRAM             88.6, 105.3 um (same)
weight SRAM, VDD / VSS          15.7 / 19.3 mV          3.3 / 5.0 mV
worst bank, VDD / VSS           13.7 / 16.7 mV          3.1 / 3.0 mV
M9 pin shapes a net             10                      19
ir check time (-j 2)            557 s                   679 s (-j 1)
=============================== ======================= =====================

The sign-off lines, route-2's grid rebuilt::

  fail drop/VDD: 2.4221 % (at most 2), 17 mV at input8345 (88.614, 167.13)
  fail drop/VSS: 2.7519 % (at most 2), 19.3 mV at u_queue.u_weight_sram.u_macro (33.6, 22.944)
  note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9

and the new grid::

  drop/VDD: 0.98943 % (at most 2), 6.93 mV at place5598 (88.236, 105.03)
  drop/VSS: 1.0647 % (at most 2), 7.45 mV at place5604 (88.614, 105.3)
  note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9

The rebuilt route-2 grid gives route-2's figures to the last digit, so the
rebuild itself adds nothing. With the new grid the SRAMs are no longer the
worst places. What is left is the east side of the west bank channel at
mid-height, where the rails run 4.7 um past the last M5 strap to bank 3's
halo and the channel's buffers draw most. Extra M5 straps along the channel
edges would lower it, but their M2 to M5 stacks would put M4 pads in front
of every bank pin, so they are left out while there is margin.

The new grid leaves 0.94% of margin on VDD and 0.94% on VSS against 2%.

Grid DRC
--------

The new grid was also built on route-2's placed database (``detail_place``),
streamed to GDS with the flow's ``gds.py`` and judged by
``signoff run --only drc`` (the stream's own via check fails there, since a
placed database has no signal vias)::

  PASS  drc          3 of 3 items passed, 608 s
        note: the deck ran on 80 of the die's 396 windows; --seed draws others
        note: 39036 markers lie in 11 rules that stock blocks break too, and are not judged

No judged rule has a marker. Among the unjudged ones, V6.M7.AUX.2 is new
(1,866 markers in the 80 windows, none in route-2's). Every one sits on a
V6 cut of the 0.408 um SRAM stacks, and the 0.12 um core stacks have none.
Sign-off counts this class as one that stock blocks break too. V4.M5.AUX.2, V5.M6.AUX.2 and
V7.M8.AUX.2 appear in both, at counts that are not comparable, since each
run draws its own windows.

Global route
------------

Route-2's clock-tree database (``cts.odb``) with the new grid went through
the flow's first global route (the same layers, adjustment, pin access and
``global_route -allow_congestion``, without repair). Against the same step
in route-2:

=============================== ============== ==============
Figure                          route-2 grid   this grid
=============================== ============== ==============
overflow                        0              0
M5 resource, usage              832,854, 17.8% 815,413, 19.1%
M6 resource, usage              662,876, 24.9% 661,637, 24.5%
M4 usage                        27.6%          29.0%
wire length (um)                935,287        938,697
extra iterations                13             14
=============================== ============== ==============

The wider SRAM straps take 2.1% of the M5 resource and the M6 resource over
the bank block is nearly unchanged.

Unchecked
---------

- The grid has not been through a full run. Global route passes, but
  detailed routing with the wider SRAM straps is unchecked: they take about
  a quarter of the M5 tracks over each bank (before, about 4%), where the
  north pins' nets drop from the edge.
- DRC in the 316 windows that the deck did not draw, and DRC with the
  signal wiring of a full run.
- The drop of the next full run, whose placement and power will differ.
- The pending row ``pqs:ir:drop/*`` fails now as nothing under it fails;
  it is to be removed once a full run confirms the figure.
