Release 1.1 with the AHB slave repair: route-11 and trial route-11a
===================================================================

Run ``route-11`` lays out the RTL of 890d2bb, in which the AHB slave holds
a transfer taken at the first hclk edge after ``hresetn`` rises and raises a
write's request only once ``hresetn`` of its data-sampling edge has come
through the synchronizer. The RTL change needs a new run from synthesis,
so the run also takes back the tree stage's check on late-gate moves
(acffdcc, trial ``cts-x`` in runs/route_10.rst) and records its figures
with ``--record``.

It ran in two parts in one build folder. ``make signoff SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone of e7656ab, with an empty build
folder on 8 flow threads, ran synthesis to the threshold-voltage stage.
That stage left hold at FF 1.3 ps short, so the part was stopped during its
finish stage, the stage learned to repair hold (339f640, below), and the
stage databases up to the ECO were copied into a clean clone of 339f640.
There ``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` found every
stage hash up to the ECO unchanged and ran the threshold-voltage stage,
finish, GDS and the whole sign-off.

Trial route-11a: the flow without the late-gate check
-----------------------------------------------------

Beside the first part, trial ``route-11a`` ran ``make signoff`` of the RTL
commit with the flow as route-10 had it, on 7 flow threads. Its global and
detailed placement equal route-11's by MD5, so the two differ from the
tree stage on. The late-gate rule made 66 moves there, 19 of them later.
With the check, route-11 kept 28 moves, none later, and put 38 back:

========================== ======================== ========================
Figure                     route-11a                route-11
========================== ======================== ========================
tree stage, setup at SS    -13.6 ps                 -13.6 ps
clk at registers, SS       378.7 to 493.3 ps        365.2 to 483.0 ps
after global route         (median 418.0)           (median 390.5)
global route               setup -164.0 ps, hold    setup -48.6 ps, hold
                           +4.3 ps at FF            +13.7 ps at FF
========================== ======================== ========================

The trial was stopped at the start of its detailed route, since the ECO has
never recovered more than about 55 ps.

route-11, stage by stage
------------------------

Slack is at SS for setup and at FF for hold, on each stage's own estimate.
The first part shared the machine with trial route-11a up to global route.

==================== ===================== ===================== =====================
Stage                route-8 (1.0)         route-10              route-11
==================== ===================== ===================== =====================
synthesis            81,129 cells          74,254 cells          74,053 cells
detailed place       18,577 um2; setup     17,590 um2; setup     17,641 um2; setup
                     -2.9 ps               -44.4 ps              -30.1 ps; 17 min
                                                                 global place
clock tree           19,914 um2; setup     18,856 um2; setup     18,932 um2; setup
                     -1.6, hold +14.9 ps   -0.2, hold +11.0 ps   -13.6, hold +0.4
                                                                 ps; 8 min
global route         no overflow; setup    no overflow; setup    no overflow; setup
                     -2.5 ps, hold met     -48.3, hold +4.7 ps   -48.6, hold +13.7
                                                                 ps; 69 min
detailed route       0 markers             19,292 um2, 0         19,469 um2, 0
                                           markers               markers; 34 min
ECO, before repair   setup -45.6, hold     setup -60.3, hold     setup -66.3, hold
                     -0.4 ps               -0.5 ps               -4.5 ps
ECO, result          setup +6.1, hold      setup -6.3, hold      setup -31.1, hold
                     +0.5 ps               +10.3 ps              -1.3 ps, 0
                                                                 markers; 26 min
threshold swaps      (in the result above) 2 swaps: setup +5.5   16 setup swaps, 2
                                           ps                    hold swaps: setup
                                                                 +2.1, hold +0.4 ps
finish and GDS       pass                  pass                  pass; 8 min
==================== ===================== ===================== =====================

The worst path after global route came in at ``slab_refill_data`` and ran
through two hold buffers (HB4xp67, about 300 ps at SS) that the tree and
global-route stages had put on it, into ``u_refill.buffer_data_q``::

  slab_refill_data[249] (in)                     68.1  891.0
  hold21469/Y (HB4xp67_ASAP7_75t_R)             162.7 1053.6
  hold13870/Y (HB4xp67_ASAP7_75t_R)             134.6 1188.3
  u_refill.buffer_data_q[505]$_DFFE_PN_/D              1274.7   -66.3 slack

The ECO's repair took those paths off the top, and after its route the
worst paths were the sampler's (``u_sampler.candidate_q[68]``, -31.1 ps,
route-10's worst endpoint too). Its estimate had been +21.6 ps of setup and
+10.1 ps of FF hold, so the measurement fell 53 ps short of it in setup,
where route-10's fell 36 ps short (review row T24).

The hold swaps
--------------

The ECO left two scan-in paths 1.3 and 0.4 ps short of hold at FF::

  u_result.channel_q[446]$_DFFE_PP_/SI                 -1.28 (VIOLATED)
  gen_projection[2].u_projection.accumulate_continue_q$_SDFF_PN0_/SI  -0.41 (VIOLATED)

A slower flavour of the launching register adds clock-to-output delay
without a new cell, wire or extraction, as the setup swaps do in the other
direction. The threshold-voltage stage now takes the cells of each
violating hold path, the capture register excepted, one at a time to the
next slower flavour, and keeps a swap that lowers the total negative hold
slack without making the worst hold or setup at SS worse (flow/eco_vt.tcl).
On route-11's ECO database it made::

  u_result.channel_q\[272\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: hold -1.3 to -0.4 ps
  gen_projection\[2\].u_projection.operand_b_enable_q$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: hold -0.4 to 0.4 ps

Three more scan-in paths into ``u_result.channel_q`` stand at +0.36 to
+0.42 ps, and no swap within the rule lifted them further.

Whole sign-off
--------------

``make signoff`` ended with::

  SIGNOFF FAIL pqs (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  fail port_skew/func/SS/clk: 0.075318 ns (at most 0.04445), gen_projection[1].u_projection.horizontal_sum_q[26]$_DFF_P_/CLK at 0.4608, mean 0.3855; 2 of 2383 port registers over

Every other item passed: setup and hold in every mode and corner, every
electrical item, the clock-pin slew, IR drop, DRC, LVS, equivalence, the
bench on the RTL and gate simulation on both netlists, mutants and
coverage. ``record`` wrote the run's 14 figures to runs/signoff.csv, which
now holds route-11's. ``lock`` is not applicable because the clone lay
outside the project's usual place. Our own checks passed on the final
database: four-state, scan shift (27 chains, 12,215 flops), ``check_slice``
(2,626 registers, none moved) and ``check_cells`` (SLVT 5.23% of 87,307
cells).

Port skew fails on two port registers, the first register of scan chain 12
(``gen_projection[1].u_projection.horizontal_sum_q[26]``, taken from
``scan_in[12]``) at 460.8 ps at SS and the last of chain 11
(``vertical_sum_q[26]``) at 458.9 ps, against a mean of 385.5 ps. Every
register of projection 1's horizontal and vertical sum gates arrives at
457.8 to 460.8 ps, so the ECO's move of a clock pin to another leaf of the
same gate had nothing earlier to take. The tree stage had estimated those
two gates at 410.0 and 409.6 ps and put their moves up the tree back,
because the moves gained under 2 ps on its estimate; after routing they
came 50 ps later. Scan stitching by location then put a register of each
at a chain end. The miss is listed in signoff/pending. With that row, on
the same build, ``signoff run signoff/pqs.toml --only clocks -j 8`` gave::

  OPEN  clocks       21 of 24 items passed, 1651 s

====================== ================================ ================================
Item                   route-10                         route-11
====================== ================================ ================================
setup SS, TT, FF       +5.5, +124.8, +172.5 ps          +0.2, +94.2, +142.8 ps
hold SS, TT, FF        +24.3, +16.1, +10.3 ps           +20.6, +7.9, +0.4 ps
port skew SS, TT, FF   40.9, 33.8, 30.5 ps (44.5)       75.3, 55.7, 45.9 ps (44.5)
clock-pin slew TT      51.2 ps (60)                     47.6 ps (60)
slew and capacitance   0 pins over; worst slew 295.7    0 pins over; worst slew 293.0
                       ps at SS (320)                   ps at SS (320)
IR drop VDD, VSS       0.71%, 0.77%                     0.84%, 0.80%
power on the workload  89.5 mW                          89.2 mW
cells after routing    86,006                           87,307
SLVT share             5.21%                            5.23%
wire length            764,957 um                       812,865 um
bench, gate simulation 15 of 15, 22 of 22               15 of 15, 22 of 22
mutants, coverage      30 of 30, 20 of 20; 100%         30 of 30, 20 of 20; 100%
equivalence, DRC, LVS  pass                             pass
====================== ================================ ================================

The worst setup path at SS comes in at ``slab_refill_valid`` and ends at
``u_refill.buffer_beat_q[6]``. The worst hold path at FF is a scan path,
``u_result.channel_q[61]`` into ``u_result.channel_q[55]``'s SI pin.

In the same clone, ``make views check-views`` wrote the hand-off views of
route-11's final database and read them with two instances of the block::

  PASS views: 1716 ports of pqs.v in pqs.lef, pqs_ss.lib and pqs_ff.lib, two instances linked
  through-bus hop at slow: setup slack 374.5 ps, hold slack 267.7 ps
  through-bus hop at fast: setup slack 650.5 ps, hold slack 140.2 ps

The layout picture of route-11 (``flow/picture.tcl`` with
``PICTURE_KIND=routing`` on its final database) is
doc/images/routed_1_1.png at commit 2a231f4; later runs replaced it.

What is open
------------

- Port skew on the two scan chain-end registers of projection 1's sum
  gates. The port-skew misses of route-6 and route-9n were registers of
  visibility entries, which meet no port but through scan, so they were
  chain ends in gated groups too. A trial stitch on route-11's
  placement that swapped each chain end with the nearest flop of its chain
  on the ungated clock, within 40 flops of the serpentine order, still left
  24 of the 52 clk chain ends gated: in the projection, lane and visibility
  regions the nearest ungated flop lies 43 to 206 flops away, far across
  the die. The fix therefore belongs on the routed database, where chain
  ends can be reordered by their measured clock arrival, or in the tree
  stage; neither is in the flow. ``--release`` was not run, since an open
  item stops it.
- Setup at SS has 0.2 ps and hold at FF 0.4 ps of margin.
- The ECO's estimate was 53 ps better than its routed result in setup and
  11 ps in hold (review row T24).
- The clock tree's lateness after routing: projection 1's sum gates came
  50 ps later than the tree stage's estimate.
- Read on the views with their written SDC, setup at SS is -0.13 ps on the
  same path that sign-off passes with +0.18 ps, because the written SDC
  counts the port delays from another reference register (integration
  notes, Views).
- Chain 25 has 445 flops, an odd length, so ``scan_out[25]`` gives the
  complement of ``scan_in[25]``; the scan shift check allows for it.
