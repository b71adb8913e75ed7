marmande-pqs implementation report
==================================

``pqs`` is hardened flat as one ASAP7 macro with ten fakeram SRAMs, at
LANES = 2 and with 27 scan chains. Synthesis runs in OpenROAD-flow-scripts
(Yosys with the slang front end), and every later stage is one of our own
OpenROAD scripts in ``flow/``, each started by ``make`` from the database
of the stage before it. This report describes how the block was built and
how far it is closed. Its sign-off figures come from ``route-8``, the
release run of Release 1.0 (SIGNOFF PASS): one ``make signoff`` in one go
from a clean clone of commit f8a3c06, which carries the flow of commit
1e04d9e and the RTL frozen at 3b56ffb, with ``make views`` and ``signoff
run --release`` after it. Every stage database of route-8 matches
``route-7b``'s by MD5, and route-7b was ``route-7`` (commit 9a73cae)
continued from its ECO stage. Earlier figures come from ``route-6``
(810f68b), ``route-5`` (2cb51eb) and ``route-3`` (b6e4915), and each one
names its run. Where a decision was taken on an earlier run, that run is
named with it. The run records in ``runs/`` give the tool lines behind
every figure; runs/route_8.rst is the record of the release run and
runs/route_7.rst that of the runs that led to its flow.

Release 1.1 gives each projection unit one multiplier (74,254 cells after
synthesis, runs/synth_1_1.rst) and a smaller outline, die 207.90 x 166.32
um with 16 um bank channels. Its RTL is frozen. Its first full pass is
``route-9`` (runs/route_9.rst), whose ECO stopped in detailed routing, and
its second, ``route-10`` (runs/route_10.rst), runs the whole flow and
passes every timing, clock and electrical item of sign-off (setup +5.5 ps
at SS, hold +10.3 ps at FF, port skew 40.9 ps). The figures in this report
stay those of the released 1.0 until 1.1's release run.

Synthesis and size
------------------

Synthesis maps at the slow corner with LVT first, then RVT and SLVT, an
empty adder map and ABC left out (``-noabc``). DFFHQx4 is barred because it
has no scan twin. LANES = 2 gave the count nearest the planned 52,000
cells, and every allowed value was well over it (``synth-l2``,
``synth-l4``, ``synth-l8``, runs/synth_lanes.rst). ``route-3`` synthesized
to 81,139 cells (81,129 as sign-off counts them) and had 91,656 after
routing, against 99,281 in ``route-2``, mostly because the tree stage
needed fewer hold buffers. The locked ceiling is 104,000.

Floorplan and pins
------------------

The outline was fixed at the RTL freeze from the measured area. The netlist
of 3b56ffb has 11,555 um2 of cells once every flop is its scan flop, and
the macros take 6,671 um2. At 53% that asks for 34,389 um2, and the core is
207.90 x 166.32 um (52.7%), a 5:4 rectangle on whole sites and rows. The
die is 213.30 x 170.64 um.

The eight slab banks form a 2 x 4 block on the north edge. In each row the
two pairs are mirrored so that their pin edges face one of two channels, 14
um wide, each serving four banks. The two bank rows stand 2.016 um apart,
so that the pins on an upper bank's lower edge keep their spacing to the
bank below. Halos are 1 um. The query and weight SRAMs sit in the
south-west corner with their pins facing east across a 10 um channel. The
floorplan script finds every macro by its master and instance name.

The through-bus pins run in bit order on M4 up the west and east edges at
the height of the bank block, so each stage flop sits level with its own
pin. The refill and request pins are on M5 along the north edge over the
bank block, and the query, result, AHB-Lite, scan, clock and reset pins on
M5 along the south edge in three groups, from west to east. The integration
notes list the spans.

Power grid and drop
-------------------

The M1 and M2 rails are joined by M5 straps (0.12 um at 5.4 um) to an M8
and M9 mesh, and the M9 straps are the block's supply pins. M9 carries
1.6 um straps at 10.8 um, 19 a net. M8 carries 0.6 um straps at 10.8 um in
pairs, the first pair 0.86 um above the core's lower edge, so that one
net's strap runs within 0.6 um of each core edge (VSS at the lower edge,
VDD at the upper). M6 and M7 carry only the landing pads of the M5 to M8
stacks. Over each SRAM, 0.408 um M5 straps at 4.0 um cross the SRAM's M4
supply stripes and rise to M8 in stacks of 40 cuts a level, on the same M8
rows as the core stacks, so M6 over the bank block stays free for signals.
The plan (Power grid) derives these sizes.

The grid went through three versions, each decided on a measured drop:

=================== ==================================== ===============
Run                 Grid                                 VDD, VSS
=================== ==================================== ===============
``route-1``         M8 1.6 um at 21.6 um, M5 at 10.8 um  3.13%, 4.72%
``route-2``         M8 0.6 um at 10.8 um, M9 at 21.6 um  2.42%, 2.75%
``pdn-1``           this grid on route-2's database      0.99%, 1.06%
``route-3``         this grid, full run                  1.07%, 0.97%
=================== ==================================== ===============

The wide M8 straps of ``route-1`` broke M6.W.2 and V7.M7.EN.1 through
their stacks. ``route-2``'s grid cleared DRC but left no VDD M8 strap in
the top 8.2 um of the core and gave the weight SRAM a single 0.12 um strap
of each net, which set its two worst places (runs/route_1.rst,
runs/route_2.rst and runs/pdn_1.rst). ``pdn-1`` built the derived grid on
route-2's routed database and judged it by sign-off's drop check before
any full run.

In ``route-3`` sign-off measured 7.48 mV (1.07%) on VDD, at a port
buffer near the north pins (124.7, 162.8 um), and 6.82 mV (0.97%) on VSS,
at a hold cell at the top of the west bank channel (88.6, 162.5 um), at
88.1 mW on the workload. Both are inside the specification's 2%, and the
``ir`` group passes. The SRAM power is the view's own plus 3 mW each, so
both figures are estimates. DRC passes in sign-off's 80 windows of
``route-3``, and the detailed route left no marker under the wider SRAM
straps along the north pins (design review, T13 and T15).

Scan
----

After the floorplan, an odb script swaps every DFFHQN for the SDFH of the
same drive and flavour, since OpenROAD's own scan replacement crashes on
this kit. After global placement, a second script stitches the flops by
location into 27 chains, one clock domain a chain, keeping each
synchronizer's two stages together so that no chain ends on a first stage.
``route-3`` has 25 chains of 494 flops, one of 478 and the hclk chain of
68, 12,896 flops in all, and the scan shift simulation passes through
every chain with 6,928 bits compared (``make scan-shift``). After the ECO, the
scan-end stage exchanges chain ends whose clock arrives far from the mean
(Scan chain ends, below).

Slice placement
---------------

Our slice-placement script places the lane registers in one column a lane
under the bank block, words side by side in pipeline order and bits in
order up the column, and the two through-bus stages in strips along the
west and east edges. Every such register is FIRM, and its site is kept for
the check after routing. Each stage-one flop drives its hop across the die
through an INVx8 placed beside it. Repair adds repeaters where a hop needs
them, because the unbuffered hops of ``route-1`` reached 0.81 ns of slew.
After routing, the ECO and every repair in ``route-3``, none of the 2,626
slice registers has moved from its site (``make check-slice``).

Placement and repair
--------------------

Global placement is timing and routability driven at a target density of
0.62. Before repair in detailed placement, every port that switches gets a
buffer beside its pin. ``route-3`` is the first full run with BUFx4 in LVT
there, in place of the HB3xp67 of ``route-2``, and its capacitance check
passes where ``route-2`` had one pin over. The front-end timing changes of
the RTL took setup at placement from -274.7 ps (``place-1``) to -33.9 ps
(``place-3``), with ideal clocks.

Clock tree
----------

clk reaches 12,828 registers and 10 SRAMs, 9,278 of the registers behind
one of 193 clock gates. The tree is built with the clock wires estimated on
M5 and with no non-default rule on the root nets, because repair after the
tree can stop with ODB-0445 otherwise. Three changes over ``route-2``'s
stage were decided in the trials on route-2's placement
(runs/cts_trials.rst):

- Each gate is moved to the centroid of its registers and sized from
  ICGx1 to ICGx2 before the tree is built. Synthesis leaves a gate beside
  its enable logic, which can be 20 um from its registers.
- The tree is built without obstruction awareness. With it, the branch to
  the refill registers along the bank block ran round the banks and came
  53 ps late in ``route-2``.
- Hold repair after the tree and at global route may use the HB1 to HB4
  delay cells, which the platform bars elsewhere, so that a scan link
  takes about one cell instead of three or four buffers.

In ``route-3`` the stage moved all 193 gates, and hold repair inserted
6,064 cells by its own count, against 10,955 in ``route-2``. The design
review notes that the database can hold more hold cells than the repair's
line reports (T4). The stage ended at -24.4 ps of setup at SS and met hold
at SS and FF. The SRAM clock pins are taken off clk before the tree and
hung afterwards on the ungated leaf with the earliest clock within 30 um,
to give each bank read an early start. The pins still land late, at 406.7
to 429.6 ps at SS against a register median of 395.6 ps at the tree stage
of ``route-3`` (T1, open).

The spread of the routed tree is about what ``route-2``'s was. On the final
database of ``route-3``, clk reaches the registers from 354.0 to 543.1 ps
at SS, a skew of 189.0 ps, and from 205.2 to 343.7 ps at FF, a skew of
138.6 ps (``make check-clocks``), against 187.2 and 128.0 ps in
``route-2``. Clock-pin slew at TT now passes at 57.9 ps.

The group that matters for the ports is the through-bus stage one. The
builder balances each gate from its own estimate of the gate's subtree, and
it left the stage-one gate's 512 registers at 355 ps at the tree stage,
against a median of 396 ps. Routed and extracted, they arrive at 339.5 to
343.7 ps at SS, 47 to 51 ps before the 390.2 ps mean of the port registers,
while stage two sits at 385.4 ps. They are most of the 515 port registers
over the 44.5 ps limit (runs/route_3.rst, Causes of what is left). Since
``route-3`` the ECO stage delays every gated group that arrives more than
25 ps before the mean with BUFx2 cells ahead of the gate's clock pin, and
the tree stage legalizes the tree right after building it (T2).

Since commit 00bb1ec the tree stage itself delays every gated group that is
more than 20 ps before the mean, with BUFx2 cells ahead of the gate's clock
pin in rounds, before its repairs (runs/cts_trials.rst). In ``route-5`` it
delayed 23 gates with 37 cells and took stage one from 355.3 to 394.8 ps
against a mean of 393.7 ps; the stage then ended at -0.2 ps of setup at SS
(route-3: -24.4 ps) with 6,455 hold cells. Stage one is no longer among the
port-skew misses: route-5 has 2 of 2,382 port registers over, both in
visibility entry 1, at 74.5 ps at SS. The visibility entries' late leaves
remain. A gated net of 279 registers spread over 90 um has a level-2 clock
buffer that drives leaf buffers up to 79 um away, and the routed clock
reaches them up to 534.4 ps at SS against a median of 419.1 ps (``make
check-clocks`` on route-5's final database); two of their clock pins reach
68.1 ps of slew at TT. A clock-wire model of 30 ohm a micron for the
builder did not shorten that tail (trials cts-tb and cts-tc), and neither
did a copy of a long level-2 net's buffer for its far sinks, beside the
buffer or at those sinks (trials c6 and c6b, runs/route_6.rst). The tree
of ``route-6`` is route-5's; on its final database clk reaches the
registers from 364.7 to 526.3 ps at SS, mean 416.0 ps (``make
check-clocks``).

The cause is where those registers sit (runs/route_7.rst). Each visibility
entry keeps nine registers (``result_q[0]`` to ``[8]``, read by the result
port) 91 to 93 um west of its other 270, and the builder, which roots a
gated tree at the middle of its sinks' bounding box, reached those nine
through level-2 nets with 165 to 186 ps of slew at the far leaf. Since
commit 780e807 the tree stage first gives every group of at least three
registers that lies more than 45 um from the largest group of its gate (15
um linkage) a copy of that gate, on the same clock, enable and scan-enable
nets, so that the builder makes it a tree of its own: 17 copies on
route-6's placement. The builder then pads the gate tree ahead of a small
gated tree to match the insertion that it expects of the large ones, and
padded the copies too much (47 ps after the mean), so after the early gates
are delayed, each gate whose group is more than 20 ps late takes its clock
pin up the tree, past one or more buffers, to the tap within 40 um of the
gate that leaves it nearest the mean. In trial split2 (taps within 30 um),
on route-6's placement, global route then ended at -1.0 ps of setup with
hold met, and clk spread from 356.4 to 446.9 ps at SS against route-6's
370.9 to 502.2 ps. Equivalence with the copies passed in sign-off's equiv
check on that trial's tree database.

Since commit 339a75f a single register counts as a group too. In 1.1's
``route-9`` the pager's ``walk_cameras_q[221]`` stood 119 um from the rest
of its gate's registers and projection 4's ``u0[14]`` 105 um, and their
clock pins read 248.1 and 160.2 ps at SS with no leaf of their gate within
the ECO's reach. ``route-10`` copied four more gates for such registers,
and its ECO found no register clock pin over 72 ps at SS. The late-gate
moves of that pass made 51 of 75 gates later, since the tap is chosen by
the delay of the buffers it skips and not the wire to it. From acffdcc on,
the stage times the design again after its moves and puts a gate back on
its old net unless it came at least 2 ps nearer the mean (trial ``cts-x``,
runs/route_10.rst). In ``route-11`` it kept 28 moves and put 38 back, and
global route ended at -48.6 ps of setup, where trial ``route-11a`` on the
same placement without the check made 19 of its 66 moves later and ended
at -164.0 ps (runs/route_11.rst). Two of the gates put back, projection 1's
sum gates, came 50 ps later after routing than the stage had estimated, and
they hold the two port registers that fail port skew in ``route-11``.

A repair that sizes a FIRM slice register up into the FIRM register beside
it leaves an overlap that legalization cannot remove (DPL-0033 in trial
split). Before every legalization in the tree, global-route and ECO stages,
such a register goes back to a narrower SDFH of the same threshold voltage.

Routing
-------

Global route runs on M2 to M7 with a layer adjustment of 0.25, and repairs
timing again on its parasitics, with hold buffers capped at 5% of the
cells. In ``route-3`` it ended with no overflow and 926,597 um of wire in
21 minutes, leaving -50.8 ps of setup at SS and -21.4 ps of hold at FF for
the ECO stage. Detailed route took 29 minutes and left no markers. In
``route-1`` about half of the 513 through-bus hops crossed the bank block
on M6 and the rest routed around it, and its four spacing markers between
the abutting bank rows went away with the 2.016 um gap. Filler cells, the
final database, extraction with the platform's single rule set, and the
GDS follow. The kit has no antenna rules.

In ``route-5`` global route repaired without margins and ended at -45.8 ps
of setup at SS with hold met at SS and FF, in 26 minutes; detailed route
took 31 minutes and left no markers. Run ``route-4`` had repaired with 20%
slew, 10% capacitance and 15 ps of setup in hand, inserted 961 buffers
instead of 529, and ended global route at -115.6 ps of setup and -44.1 ps
of FF hold, so it was stopped and the margins taken out
(runs/route_4.rst).

Since commit 810f68b the stage keeps 25% of slew in hand in its
``repair_design``, and once its first repairs are routed again it repairs
setup and hold a second time and routes those nets again too. On route-5's
estimate the through-bus hop nets read 256 ps of slew, under the limit, and
over 320 ps once extracted; the repair had also ended at -15.0 ps by its
own estimate and at -45.8 ps once its nets were routed. In ``route-6`` the
first repair inserted 1,128 buffers in 658 nets for slew and ended at
-92.3 ps, and the second took setup to -14.0 ps with hold met at SS and FF
(15.0 ps at FF), in 29 minutes in all. The extraction at the ECO's start
then read -26.4 ps against route-5's -99.3 ps (runs/route_6.rst).

ECO stage
---------

The misses left on the routed database are small and local, and a pass
from the tree on takes about two hours, so they are repaired on the routed
database itself (runs/eco_1.rst). The ECO stage extracts the routed
database in a separate OpenROAD session, because extraction rewrites every
wire and drops the router's patches, and then reads that SPEF at both
corners. It repairs electrical violations, setup at SS, and hold at SS and
FF, legalizes with every unchanged cell locked, and routes the changed nets
again with the incremental global route and the detailed router. It stops
on router markers, unrouted nets or unplaced cells.

``route-3`` ran the stage with its first settings (``eco-1``, commit
b6e4915). The stage's own report on its extractions:

=========================== ========== ==========
Figure                      Before     After
=========================== ========== ==========
setup WNS at SS             -68.6 ps   -38.7 ps
setup TNS at SS             -2.72 ns   -0.30 ns
hold WNS at FF              -27.6 ps   9.7 ps
hold WNS at SS              9.0 ps     25.7 ps
=========================== ========== ==========

It inserted 163 cells, resized 45, routed 455 nets again and left no router
markers, in 23 minutes. Functional hold then passed at SS, TT and FF in
sign-off. Setup repair was allowed buffers for 1% of the cells, and hold
repair still used plain buffers under a 2% cap (design review, T7). The
later settings, with hold repair keeping 30 ps of setup and a second setup
pass aiming 30 ps high, came to -3.3 ps on route-2's database (``eco-4``)
and are not in ``route-3``.

In ``route-5`` the stage ran with those settings, a second early-gate pass
(9 gates, 11 cells) and a 10% slew and capacitance margin on its
repair_design. It took setup at SS from -99.3 to -66.7 ps on its own
extractions and met hold at SS and FF, with 238 cells inserted, 269 resized
and 1,257 nets routed again, in 27 minutes. It had estimated +30.1 ps after
the repair: the nets that it creates are timed by wire-load models until
they are routed (EST-0027). A trial with a placement estimate under the
extraction (``eco-te``) estimated +16.0 ps and measured -59.6 ps
(runs/route_5.rst). Taken into the stage for ``route-6`` (commit 793e74e),
that change stopped the stage in its setup repair with GRT-0703, and it was
taken out again (640e55b).

In ``route-6`` the stage, as in route-5, took setup at SS from -26.4 to
-2.1 ps on its own extractions and kept hold met at SS and FF (8.2 ps), with
90 cells inserted, 220 resized and 786 nets routed again, in 20 minutes. It
found 6 electrical violations before its repair, against 146 in route-5. A
second pass of the stage on route-5's result (trial ``eco2``) estimated
+30.1 ps and measured -81.6 ps, so the flow has one pass.

route-6's six slew misses were the same before and after that repair,
which sizes its changes on an estimate that reads long repeater hops short.
Since commit 780e807 the stage takes the load pins over 290 ps on the
extraction before its repair and afterwards buffers each of those nets with
a BUFx12f halfway between its driver and those pins. On route-6's routing
(trial ``ecoslew``) no pin was left over the slew, capacitance or fanout
limits, and setup ended at -5.4 ps.

In 1.1's first pass, ``route-9``, the detailed route of the ECO stopped on
DRT-1231 (a pin without an access point) on the SI pin of a register that
the repair had not touched, twice, and the third attempt in the same
session kept 291 markers. A fresh session on the same placed state with the
two named nets stripped routed with no marker (trial ``eco-x``). Since
commit ef8e07e the stage writes its placed database and routes it in child
sessions: each attempt strips the nets that the earlier ones named in
DRT-1231, and a third stop, or markers left, strips every signal wire and
routes from the guides. The stage's database is the child's routed one. In
``route-10`` the first attempt stopped on one SI pin after 819 s and the
second routed with no marker in 728 s (runs/route_10.rst).

Scan chain ends
---------------

The first and the last register of each scan chain meet a port, so
sign-off's port-skew check holds them within 44.5 ps of the mean clk
arrival like every other port register. Stitching orders the chains by
location before the tree exists, and in ``route-11`` the first register of
chain 12 and the last of chain 11 sat behind projection 1's horizontal and
vertical sum gates, which arrived 73 to 75 ps after the mean at SS once
routed (runs/route_11.rst). The stage ``scan_ends`` (commit 1733ef7),
between the ECO and the threshold-voltage stage, extracts the ECO's
database and exchanges each clk chain end that lies more than 26.7 ps (60%
of the limit) from the mean at SS or FF for the nearest register of the
same chain within 20.0 ps (45%) at both corners, searching 120 positions
in.

A scan link is the path from one register's QN, or from ``scan_in``,
through the buffers and inverters that drive only the next element, to the
next SI, or to ``scan_out``. The stage moves only the first or the last pin
of links, so every link keeps its cells and each chain keeps its length and
its number of inversions:

- a late last register L is followed by the new last register T from
  position t: the link into position t+1 now starts at t-1, the link into
  T starts at L, and the link to ``scan_out`` starts at T. T is taken only
  where neither moved link gets an earlier launch than it had (2 ps
  allowed), which keeps their hold;
- a late first register is preceded by the new first register H from
  position h: H's SI takes the link from ``scan_in``, the register after H
  takes the link that fed H, and the old first register takes the link
  that H drove. H is taken only where the first two of these links do
  not capture later than they did (2 ps allowed). The third now captures
  later than it did, so the
  stage puts HB4xp67 hold buffers ahead of its SI until its hold slack,
  with the changed nets unrouted, is over 10 ps at SS and FF (at most
  four).

The synchronizer stages keep their places. The hold buffers are legalized
with every other cell locked, the changed nets are routed again in child
sessions of the ECO's script, with the same retries on DRT-1231, and the
result is extracted and reported (``scan_ends.txt``), with each chain end's
arrival. The stage writes the chains' order to ``scan_chains.txt``, which
the scan shift check reads. On route-11's ECO database (trial
``route-11s``) it made ``gen_projection[0].sum_q[32]`` (+4.9 ps at SS)
chain 12's first register, with two hold buffers ahead of the old one
(39.5 ps of hold unrouted), and ``gen_lane[0].accumulator_q[70]``
(-16.9 ps) chain 11's last. Eight nets were routed again with no marker in
963 s, and every clk chain end then lay within 25.1 ps of the mean.

Threshold-voltage ECO
---------------------

What setup the ECO leaves is fixed by a stage of its own, ``eco_vt``
(commit 9a73cae), now between the scan-end stage and finish. It extracts the ECO's
database and swaps cells on the violating paths at SS to the next faster
flavour of the same size (R to L to SL). In this kit the flavours share
the site, the width and the pins, so no cell moves and no wire changes, and
the extraction stays valid. A swap stays only if TNS at SS goes down, the
worst slack gets no worse, and hold at SS and FF stays at or above the
lower of 5 ps and its value before; the swaps aim 1 ps over zero. Clock
tree cells and clock gates are left alone. On trial ecoslew's result two
swaps took setup from -5.1 to +2.4 ps with hold unchanged, in 3 minutes.

From 339f640 on, the stage also repairs what hold the ECO leaves, the same
way in the other direction (SL to L to R), on the cells of each violating
hold path except its capture register. A swap stays only if the total
negative hold slack goes down, the worst hold gets no worse and setup at SS
stays at or above the lower of 1 ps and its value. In ``route-11`` the ECO
left -1.3 ps of hold at FF on two scan paths, and two swaps of their
launching registers from L to R took it to +0.4 ps with setup unchanged
(runs/route_11.rst).

Sign-off against the targets
----------------------------

Every figure below is from the whole ``signoff run`` on the named run's
final database or from our own checks on it. The SRAM views are typical
only, so every timing figure is an estimate.

=============================== =================== ========================== ========================== ==========================
Target                          Specification       ``route-5``                ``route-6``                ``route-8`` (release)
=============================== =================== ========================== ========================== ==========================
setup at SS, func               no negative slack   -66.7 ps, TNS -0.43 ns     -2.1 ps, TNS -0.002 ns     +6.1 ps
hold at SS, TT, FF, func        no negative slack   pass, pass, pass           pass, pass, pass           +19.5, +17.2, +0.47 ps
hold at SS, TT, FF, test modes  no negative slack   pass, pass, pass           pass, pass, pass           as func
port skew at SS                 44.5 ps             74.5 ps, 2 registers       81.3 ps, 1 register        34.5 ps, none over
clock-pin slew at TT            60 ps               68.1 ps, 2 pins            69.5 ps, 1 pin             57.8 ps, none over
slew and capacitance            Liberty and SDC     59 and 0 pins over         6 and 0 pins over          0 and 0 pins over
static IR drop, VDD and VSS     2%                  0.98%, 1.00%               0.97%, 1.02%               1.02%, 1.00%
DRC, routing, LVS               clean               pass                       pass                       pass
SLVT share                      at most 28%         5.05%                      5.04%                      5.09%
slice registers moved           none                none of 2,626              none of 2,626              none of 2,626
scan chains                     at most 500 flops   27, at most 494            27, at most 494            27, at most 494
cells after routing             about 52,000        91,952                     92,550                     92,181
power on the workload           figure only         88.4 mW                    88.9 mW                    88.5 mW
sign-off verdict                SIGNOFF PASS        FAIL                       FAIL                       PASS
=============================== =================== ========================== ========================== ==========================

``route-3`` had -38.7 ps of setup, port skew of 82.0 ps on 515 registers
and 36 slew pins over (runs/route_3.rst); ``route-7``, route-7b's run
before its ECO was repeated, failed only the clock-pin slew at TT, with
81.7 ps on one pin (runs/route_7.rst).

``route-2`` had -81.3 ps of setup, port skew of 87.9 ps, 113 slew pins over
and IR drop of 2.42% and 2.75%, on 99,281 cells (runs/route_2.rst).

Against ``route-1``, ``route-2`` had taken setup from -137.3 to -81.3 ps,
the worst hold from -93.9 to -31.1 ps and the DRC markers from 89 to none.

Open items
----------

``route-12`` is released as 1.1: ``make signoff`` gave ``SIGNOFF PASS
pqs: 27 passed`` with our own checks passing, ``make views check-views``
passed, and ``signoff run --release`` gave ``SIGNOFF PASS pqs: 28 passed`` with its
release flag set (runs/route_12.rst). Its margins are thin: setup +1.2 ps
at SS on ``slab_refill_valid`` into ``u_refill.buffer_beat_q[6]``, and hold
+0.7 ps at FF on a scan path into ``u_result.channel_q[55]``.

``route-8`` was released as 1.0: ``make signoff`` gave ``SIGNOFF PASS
pqs: 28 passed`` with our own checks passing, ``make views check-views``
passed, and ``signoff run --release`` gave ``SIGNOFF PASS
pqs: 29 passed`` with its release flag set (runs/route_8.rst).
No target is open. What is left from 1.0:

- Thin margins: hold at FF +0.47 ps on ``u_sampler.read_word_q[1]`` into
  bank 3's SRAM ``addr_in[1]`` (the fakeram views are typical only, so this
  is an estimate), clock-pin slew at TT 57.8 of 60 ps, setup at SS +6.1 ps.
- The ECO's estimate and its measurement still differ (estimated +30.1 ps,
  measured +10.5 ps in route-7; design review T24).
- The ECO's report line for moved clock pins says "over 60 ps at SS",
  while the rule takes pins over 72 ps.

The design review's T1 and T3 also stay open: the SRAM clocks still land
after most registers, and the tree stage's hold margin has not been set
from the routed shift. The views were built from ``route-8``'s final
database by ``make views`` in the same clone (integration notes, Views).
