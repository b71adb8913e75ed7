Sixth full pass route-7, and the trials before it
=================================================

Run ``route-7`` is one ``make signoff SIGNOFF_THREADS=10
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9a73cae, with build/ a
new link under /var/cache, on 8 flow threads. Against route-6 it carries
the copies of far clock gates and the late gates moved up the tree at the
tree stage, the FIRM-register fit before each legalization, the ECO's
buffers for long-wire slew and the new threshold-voltage stage ``eco_vt``
(trials below). A first start at commit 780e807 was stopped in its tree
stage when ``eco_vt`` was added, and route-7 started again from an empty
build.

``route-7b`` is route-7 continued from its ECO with commit 1e04d9e, which
changes only ``flow/eco.tcl`` (a register clock pin over 72 ps of slew at
SS moves to a nearby leaf net of its own gate). Its build is a copy of
route-7's, in a fresh clone of 1e04d9e; the hashes matched every stage up
to detailed route, so the ECO and what follows ran again.

================ ======= =================================================
Stage            Time    Result
================ ======= =================================================
synthesis        2 min   81,129 cells counted by sign-off, as in route-6
global place     12 min
clock tree       5 min   17 gate copies, 33 gates moved up the tree, 14
                         delayed; setup -1.6 ps, hold met; clk 344.8 to
                         423.0 ps at SS on the placement estimate
global route     15 min  first repair: 1,033 buffers in 602 nets for slew,
                         setup -21.6 ps; second repair: setup -2.5 ps,
                         TNS -2.5 ps, hold met at SS and FF (15.0 ps);
                         clk 357.7 to 451.2 ps at SS (route-6: 370.9 to
                         502.2 ps)
detailed route   23 min  0 markers, 0 antenna violations
ECO              16 min  setup -45.6 to +10.5 ps on the extraction, FF hold
                         -0.4 to +0.5 ps, 18 electrical violations before
                         repair and 18 nets buffered for slew, 47 cells
                         in, 225 resized, 741 nets routed again
eco_vt           2 min   no setup miss, no swap
finish, GDS      4 min
ECO, route-7b    17 min  the one clock pin over 72 ps moved; setup -45.6 to
                         +6.1 ps, FF hold +0.5 ps, 46 cells in, 225
                         resized, 741 nets routed again
eco_vt, route-7b 2 min   no setup miss, no swap
================ ======= =================================================

Sign-off of route-7
-------------------

The whole ``signoff run`` of route-7's ``make signoff`` gives ``SIGNOFF
FAIL pqs (not signed off): 27 passed; failed: clocks``, with frozen,
antenna, rebuilt, levels, faults and record not applicable (record takes
the run's figures under ``--record``). Every other check passes: setup
+10.5 ps at SS, hold +0.47 ps at FF, port skew 34.4 ps at SS against
44.5 ps (0 of 2,382 port registers over), no pin over the slew or
capacitance limits, IR drop 1.02% on VDD and 1.00% on VSS, 88.5 mW on the
workload. The one miss::

  fail slew/func/TT: 81.654 ps (at most 60), u_visibility.gen_entry[0].result_q[235]$_DFF_P_/CLK; 1 of 12896 pins over

The same pin fails in shift and capture. Its leaf buffer stood 30 um from
it and fed one other register; the buffer's input came over 20 um of wire
from its level-3 buffer, and its output arrived 35 to 40 ps after its
sibling leaves'. The pin read 90.6 ps at SS on route-7's extraction, the
next pins 70.4 ps and less, and those passed at TT. Commit 1e04d9e moves
such a pin in the ECO, before its repairs, to the nearest leaf net of its
own gate within 20 um whose buffer output arrives within 50 ps; on
route-7's final database the rule picks that pin only, for
``clknet_leaf_10`` 5.6 um away.

Our own checks passed on route-7's final database: scan shift (27 chains,
12,896 flops), slice (2,626 registers, none moved), SLVT 5.09% of 92,182
cells, clocks (clk insertion 364.5 to 495.4 ps at SS, skew 131.0 ps).

Sign-off of route-7b
--------------------

The whole ``signoff run`` of route-7b's ``make signoff`` (with
``--record``) gives::

  SIGNOFF PASS pqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its figures to runs/signoff.csv. The figures at the limits:

=============================== ================ ==================================================
Check                           Limit            route-7b
=============================== ================ ==================================================
setup, func, SS                 0                +6.1 ps (``sampler_select[1]`` to ``sample_u_q[3]``)
setup, func, TT and FF          0                +153.8 ps and +210.4 ps into registers; into output
                                                 ports +135.6 ps and +189.5 ps (added with route-8)
hold, all modes, FF             0                +0.47 ps (``read_word_q[1]`` to bank 3's SRAM ``addr_in[1]``)
hold, all modes, SS and TT      0                +19.5 ps and +17.2 ps
port skew, clk, SS / TT / FF    44.5 ps          34.5 / 27.0 / 24.1 ps, 0 of 2,382 port registers over
clock-pin slew, TT              60 ps            57.8 ps (visibility entry 2's ``result_q[277]``)
slew and capacitance            320 ps, 23.0 fF  0 pins over; worst 0.289 ns, 17.7 fF
static IR drop, VDD and VSS     2%               1.02%, 1.00%
power on the workload, TT       figure only      88.5 mW
cell area, wire length          figure only      13,395 um2, 745,050 um
=============================== ================ ==================================================

Our own checks passed on route-7b's final database: four-state, scan
shift (27 chains, 12,896 flops), slice (2,626 registers, none moved), SLVT
5.09% of 92,181 cells, clocks. ``make views check-views`` ran in the same
clone after it.

The FF hold margin (0.47 ps, into an SRAM address pin, the same path and
figure as in route-7), the clock-pin slew at TT (57.8 of 60 ps) and setup
at SS (6.1 ps) pass with little in hand; the ECO's own extraction read FF
hold at +0.5 ps too. The ECO's report line for the clock pins says "over
60 ps at SS", where the rule that ran takes pins over 72 ps.

``signoff run signoff/pqs.toml --release`` then ran in the same clone on
route-7b's database and gave ``SIGNOFF PASS pqs: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with record
passing against the figures just written (16 of 16) and the release bars
met.

route-7b is not one ``make signoff`` in one go from a clean clone: its
stages up to detailed route are route-7's, run from an empty build at
9a73cae with the same inputs (their hashes matched) and the same thread
count. The run that releases the block has to be one ``make signoff`` of
the release commit from a clean clone, and it has not been made.

Trials on route-6's databases
-----------------------------

Each trial below read a database of route-6 (the flow of 810f68b and
640e55b) and ran one or more stages of the working tree beside it, four to
eight threads each. Figures are the flow's own timing lines at SS and FF,
or what the scripts printed.

Where the late visibility registers sit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On route-6's final database and extraction, each visibility entry's gated
tree was walked from its clock gate down. Entry 7's gate stood at x =
135.2 um beside its tree's root buffer, near the middle of its sinks'
bounding box, although the tree stage had first moved it to its
registers' centroid (171.8 um); the tree database already shows it there,
so it moved during the tree build or the repair after it (not traced
further). Its four level-2 buffers sat at x = 154 to 168 um, and two
of their nets (``clknet_2_2_0`` and ``clknet_2_1_0``) reached leaf buffers
at x = 82 to 83 um, with 186 and 165 ps of slew at the far leaf.

Registers of one gate within 15 um of each other were grouped (single
linkage). Every visibility entry has one group of 270 registers centred
near (175, 90) um and one of nine (``result_q[0]`` to ``[8]``, read by the
result port) near (83, 89) um, 91 to 93 um away. The sampler's walk gate
has five registers 94 um from its other 270, the pager's six 60 um from
197, and a few projection and lane gates have groups of 3 to 12 registers
48 to 86 um from the rest. The clock-pin slew miss (entry 2's
``result_q[23]``) is a different case: a leaf cluster 29 um wide, its far
pin 78 ps at SS.

Copies of the clock gate (trial split)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage gave each group of at least three registers lying more than
45 um from its gate's largest group a copy of the gate, on the same clock,
enable and scan-enable nets, before the gates move to their registers'
centroid. It made 17 copies: one for each visibility entry, the sampler's
and pager's walk gates, gen_lane[1]'s operand gate, two for gen_lane[0]'s
lerp_z gate, gen_projection[1] and [3]'s first-operand gates and two for
gen_projection[2]'s late gate.

``signoff run --only equiv`` on this tree database, written as the final
database beside route-6's synthesized netlist, passed: the copies keep
every register's clock function.

=================================== ============= ============= =============
Figure, SS                          route-6       split         split2
=================================== ============= ============= =============
clk at registers, tree stage        359.5-440.1   344.8-428.6   344.8-421.6
setup after tree repair             -0.2 ps       -2.9 ps       -2.3 ps
clk at registers, global route      377.5-506.7   360.6-451.5   360.1-446.2
setup, global route before repair   -371.9 ps     -274.5 ps     -394.9 ps
setup after first repair            -92.3 ps      -47.0 ps      -64.6 ps
setup after second repair           -14.0 ps      (stopped)     -1.0 ps
TNS after second repair             -41.6 ps      --            -1.3 ps
FF hold after second repair         15.0 ps       --            15.0 ps
clk at registers, end of stage      370.9-502.2   --            356.4-446.9
=================================== ============= ============= =============

In split the tree builder padded the copies' branch of the gate tree with
five delay buffers of its own (``delaybuf_51`` to ``_55``) to match the
insertion it expected of the large gated trees, so the visibility copies
came out last at the tree stage, 47 ps after the mean (427.4 ps median).
Their own trees were short (two levels, 10 to 12 ps of slew). The stage
then stopped after global route's first repair: that repair had sized
gen_lane[0]'s ``lerp_y_q[11]``, a FIRM slice register, from SDFHx1 to
SDFHx2, one site wider, into the FIRM register beside it, and the
legalization's check failed (DPL-0033).

Late gates up the tree (trial split2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

split2 adds, after the early gates are delayed, a step that moves the
clock pin of each gate whose group arrives more than 20 ps after the mean
to the net ahead of one or more of the buffers that drive it, whichever
leaves the group nearest the mean, if that net's driver lies within 30 um.
It moved 27 gates; the visibility copies of entries 0, 2, 3, 5 and 7 went
from 428 to 388 ps. Entries 4 and 6's copies and the sampler's found their
nearest tap 37 um away and stayed, and at global route they were the
latest registers (446.9 and 444.7 ps, median 398.5 ps); entry 1's copy
hangs from a leaf 48 um away. The committed stage takes taps within 40 um.

Global route's result in split2 is the best of any run so far: -1.0 ps
with TNS -1.3 ps and hold met at both corners, where route-6 had -14.0 ps.

A first version of the step timed the design again after each gate moved;
it ran for over 20 minutes and was stopped. The committed one chooses all
taps on one timing and then moves them together.

Resized FIRM registers
~~~~~~~~~~~~~~~~~~~~~~

After the stop in split, every legalization in the tree, global-route and
ECO stages is preceded by a pass over the FIRM cells of each row: a
register that overlaps the FIRM cell to its right goes back to the
narrower SDFH of the same threshold voltage until it fits. Seen on
route-6's tree database: no change on the database as it is, and one
register set by hand to SDFHx3 against its neighbour went back to SDFHx1
(one step at a time).

Slew at the end of long wires (trial ecoslew)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route-6's six slew misses stood unchanged before and after the ECO's
``repair_design``: the repair sizes its changes on an estimate, which
reads the long repeater hops short. The ECO now takes the load pins over
290 ps on the extraction before its repair, and after it buffers each of
those nets with a BUFx12f halfway between the driver and the pins. On
route-6's routing (``route.odb``) it buffered 10 nets, among them the six
misses; after routing and extraction no pin was over the slew, capacitance
or fanout limits at SS or FF. Setup ended at -5.4 ps on ``slab_refill_ready``
(route-6's ECO: -2.1 ps on ``sample_u_q[12]``), TNS -5.8 ps, FF hold
7.9 ps; 97 cells in, 220 resized, 798 nets routed again, 36 min at four
threads.

A first version took the pins after the repair: by then the repair had
estimated every net again, and only one pin (``wire18433/A``) read over
290 ps. It was stopped before routing.

Threshold-voltage ECO (trial on ecoslew's result)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new stage ``eco_vt`` extracted ecoslew's ECO result (-5.1 ps in its
own reading) and swapped two cells to the next faster flavour of the same
size: ``output9248`` BUFx4 L to SL (-5.1 to -0.4 ps) and the sampler's
``sample_u_q[12]`` SDFHx1 L to SL (-0.4 to +2.4 ps). Hold stayed at
19.4 ps at SS and 7.9 ps at FF. It took 3 min at four threads.
