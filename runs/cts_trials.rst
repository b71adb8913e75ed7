Clock tree trials from route-2's detailed placement
===================================================

The trials ``cts-*`` ran the clock tree stage, with its SRAM clock hookup and
its setup and hold repair at SS and FF, on route-2's ``detail_place.odb``
(flow 3a5e90b), four threads each. They were judged by the stage's own
summary lines, by the clk arrival at every register at SS, and by the number
of hold buffers that repair needed. None was routed.

Reading the built tree
----------------------

The route-2 tree, read by leaf group with ``flow/clock_groups.tcl``, spread
clk at SS from 331.8 to 433.6 ps at the tree stage and from 335.7 to
512.6 ps on the routed and extracted database. Three causes stand out:

- The sampler's walk gate sat at x = 155 um, 20 um from both the leaf
  buffer that clocks it and the root buffer of its own subtree, driving that
  wire with an ICGx1. Its 275 registers moved from a median of 396 ps at the
  tree stage to 456 ps once routed, and set the hold misses on the scan
  links from ``u_sampler`` into the visibility buffer.
- One branch of the ungated tree serves the refill buffer registers along
  the bank block (y = 120 to 125 um) from a level-6 buffer at y = 60 um.
  Its 25 leaves (193 registers) arrive at about 431 ps against a median of
  378 ps. These are port registers, and they set route-2's port-skew miss
  (``u_refill.buffer_beat_q[4]`` at 466 ps against a mean of 378 ps).
- Before hold repair, 1,763 of the 2,613 hold misses at FF are scan-input
  links, 310 are SRAM inputs and 588 are data inputs. Repair with plain
  buffers then needs three to four BUFx2 a link.

::

  reg:SI     1763 endpoints, worst -49.1 ps (FF, before repair)
  sram:*      310 endpoints, worst -67.7 ps
  reg:D       588 endpoints, worst -44.5 ps

Trials
------

============ ============================================== ============ ============ ========= =============
Trial        Change over route-2's stage                    clk at SS    5% to 95%    setup     hold buffers
============ ============================================== ============ ============ ========= =============
route-2      (as built)                                     331.8-433.6  358.3-416.7  -3.9 ps   10,955
cts-v1       clock gates at their registers, ICGx2          325.6-433.6  349.5-408.9  -1.7 ps   10,632
cts-v2       v1 and ``-no_insertion_delay``                 305.4-476.9  315.6-459.0  -0.8 ps   7,836 (hold -61.8 ps left)
cts-b2       v1 and leaf balancing (delays, moves)          364.6-449.3  375.8-408.8  0.1 ps    11,006
cts-h1       v1 and HB delay cells for hold repair          325.6-433.6  349.5-408.9  0.2 ps    3,295
cts-h2       b2 and HB delay cells                          364.2-451.8  376.6-406.3  -0.7 ps   6,592
cts-o1f      h1 and ``-no_obstruction_aware``               323.5-422.5  349.7-408.7  0.2 ps    4,487
============ ============================================== ============ ============ ========= =============

A trial with ``-distance_between_buffers 40`` (cts-o2, tree only) left the
refill branch at 433.6 ps. Without obstruction awareness (cts-o1 and o1f)
the builder no longer routes that branch round the bank block from the
south, and the ungated registers span 353.3 to 406.1 ps at SS before repair
(359.7 to 439.8 ps in cts-o2)::

  groups slow: (ungated)            3550   353.3   373.4   381.9   393.1   406.1
  groups slow: u_through_bus.u_stage_one_gate.u_cell   512   352.3 ... 354.4
  groups slow: (all)               12838   318.4   349.2   381.5   403.4   418.6

The leaf balancing trial (981 delay buffers ahead of early leaves, 177 late
leaves moved to other tree nets) halved the 5% to 95% range, but left the
late refill branch where it was, and it raised the hold misses before repair
(TNS at FF from -25.7 to -30.6 ns), so it is not in the flow. Moving the late
branch to a new buffer fed from higher up the tree made it later still,
because the branch's 60 um run to the north is wire, not buffers. That
branch was cured instead by building the tree without obstruction
awareness (below).

Adopted
-------

The flow now moves each clock gate to the centroid of its registers and
sizes ICGx1 up to ICGx2 before the tree is built, builds the tree without
obstruction awareness, and lets hold repair (after the tree and at global
route) use the HB1 to HB4 delay cells, which the platform's ``*xp*`` ban bars
elsewhere. On the same placement this is trial cts-o1f: 4,487 hold buffers
in place of 10,955, setup met at the tree stage, and clk at SS from 323.5 to
422.5 ps (median 383.0) in place of 331.8 to 433.6 ps. The visibility
entries keep the earliest registers (318.4 ps before repair) and the
configuration gates the latest (418.6 ps). Which of them sit on port paths,
and by how much the routed tree moves them, the next full run shows.

After the design review
-----------------------

The review of these changes (doc/design_review.rst, T1 and T2) found the
SRAM clock pins landing after most registers and 58 tree cells left inside
the SRAMs until the legalization after repair. Trial ``cts-r3`` ran the tree
stage on route-3's detailed placement with a legalization right after the
tree build, and with each SRAM pin that still came after the median register
moved one level up the tree:

=========================== ================ ================
Figure at SS                route-3 (as run) cts-r3
=========================== ================ ================
SRAM clock pins             406.7 to 429.6   385.2 to 425.4
ungated registers           359.5 to 412.0   359.5 to 435.0
all registers, 5% to 95%    357.0 to 417.6   357.0 to 418.4
setup after repair          -24.4 ps         -24.4 ps
hold buffers                6,064            6,231
=========================== ================ ================

Moving the SRAM pins up put two SRAMs on each of three level-6 nets, and
their load made those subtrees' registers late by up to 23 ps, so the move
is not in the flow. The legalization right after the tree is, since the
repair then times the buffers where they stay. The SRAM clocks remain later
than the plan intends (T1 stays open).

Early gates delayed at the tree stage (after route-3)
-----------------------------------------------------

route-3 missed the port skew limit with the through-bus stage-one gate,
whose 512 registers stood 40 ps before the mean at the tree stage and 50 ps
before it once routed; the ECO's delay cells fixed the skew in route-3f but
cost setup, because the repairs before them never saw the later launch. The
tree stage now delays each gated group that is more than 20 ps early: a
BUFx2 goes ahead of the gate's clock pin at every such gate, the design is
timed once, and the round repeats for the gates still more than 8 ps early
that moved by 3 ps or more, up to four cells a gate. The repairs that follow
see the delayed launch.

Three trials ran the tree stage of commit 00bb1ec's working tree on route-3's
detailed placement, four threads each. ``cts-ta`` is the stage as committed;
``cts-tb`` builds and times the tree with a clock wire of 30 ohm and
0.18 fF a micron in place of M5's figures; ``cts-tc`` is cts-tb with
``-distance_between_buffers 60``. The 30 ohm figure is what route-3's
extraction gives for the visibility entry 3 level-2 clock net: 6.5 kohm in
all, over about 230 um of wire judged from its 42 fF of wire capacitance.
That net drives 13 leaf buffers, one of them 79 um from it, and that leaf's
registers came up to 114 ps after the mean once routed (506.6 against
392.5 ps, the flow's timing on route-3's final database).

To compare the trees on one footing, each tree database was read again with
the 30 ohm clock wire for all three (``estimate_parasitics -placement``) and
its registers grouped by leaf gate.

============================== =============== =============== ===============
Figure at SS                   cts-ta          cts-tb          cts-tc
============================== =============== =============== ===============
gates delayed, delay cells     23, 37          36, 64          31, 68
stage one, before and after    355.3 to 394.8  380.1 to 436.8  371.6 to 410.9
setup after repair, own wire   -0.2 ps         -0.3 ps         -5.9 ps
hold buffers                   6,455           7,226           5,609
clk at registers, own wire     359.5 to 440.1  385.5 to 485.2  375.8 to 467.8
same, 30 ohm wire              376.5 to 465.2  391.0 to 491.8  381.0 to 474.3
visibility entries, 30 ohm     387.5 to 460.6  403.0 to 478.7  381.0 to 461.6
setup, 30 ohm wire             -11.0 ps        -2.7 ps         -7.3 ps
FF hold, 30 ohm wire           -5.6 ps         2.6 ps          9.3 ps
============================== =============== =============== ===============

The wire figure that the builder is given does not shorten the late tail:
under the same 30 ohm reading cts-tb spreads 101 ps and cts-tc 93 ps against
cts-ta's 89 ps, with more insertion and more delay cells. cts-ta is the
committed stage. The late visibility leaves are a placement matter (each
entry's 279 registers spread over 90 um, since the pager and sampler read
them from both sides) and stay open.
