Release run route-8
===================

Run ``route-8`` is the release run of Release 1.0: one ``make signoff
SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` in one go, in a fresh clone of
commit f8a3c06 with build/ a new, empty link under /var/cache, on 8 flow
threads, followed in the same clone by ``make views check-views`` and
``signoff run signoff/pqs.toml --release``. Commit f8a3c06 carries the
flow of 1e04d9e (later commits up to it change only records and
documents) and the RTL frozen at 3b56ffb.

No stage was reused and no setting was changed for it. Every stage
database matched ``route-7b``'s by MD5, from the floorplan to the final
database (floorplan, global place, detailed place, clock tree, global
route, detailed route, ECO, eco_vt, final), so route-8 repeats route-7b's
layout exactly, and route-7b's stages up to detailed route were route-7's
(runs/route_7.rst).

================ ======= =================================================
Stage            Time    Result
================ ======= =================================================
synthesis        2 min   81,129 cells counted by sign-off
floorplan, grid  1 min   die 213.30 x 170.64 um, as frozen
global place     13 min
clock tree       5 min   as route-7
global route     20 min  as route-7
detailed route   25 min  0 markers
ECO              17 min  as route-7b: setup +6.1 ps on the extraction
eco_vt           3 min   no setup miss, no swap
finish, GDS      5 min
sign-off         23 min 
own checks       4 min  
================ ======= =================================================

The flow took 91 minutes to the GDS (route-7: 81 minutes), and the whole
``make signoff`` 1 h 58 min, from 11:40 to 13:38. Stages ran longer than
in route-7 while other work shared the machine; their results did not
change.

Sign-off
--------

The whole ``signoff run`` of ``make signoff`` (with ``--record``) gives::

  SIGNOFF PASS pqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote runs/signoff.csv again, and the file came out the same
as route-7b's, byte for byte. Every figure of sign-off's report matches
route-7b's except the RTL simulation's run time (11.8 s against 11.4 s).
The tool's lines for the checks nearest their limits::

  setup/func/SS         0.006051 ns (at least 0), u_sampler.sampler_select[1]$_SDFFE_PN0P_/QN to u_sampler.sample_u_q[3]$_DFFE_PP_/D
  output_setup/func/TT  0.13559 ns (at least 0), u_pager.offer_read_q$_SDFFE_PN0P_/QN to slab_request_page[14]
  output_setup/func/FF  0.18946 ns (at least 0), u_clk_reset_sync.stage_q[1]$_DFF_P_/QN to slab_refill_ready
  hold/func/FF          0.000469 ns (at least 0), u_sampler.read_word_q[1]$_SDFFE_PP0P_/QN to gen_bank[3].u_bank.u_sram.u_macro/addr_in[1]
  port_skew/func/SS/clk 0.034452 ns (at most 0.04445), u_refill.buffer_data_q[277]$_DFFE_PN_/CLK at 0.4107, mean 0.3763; 0 of 2382 port registers over
  slew/func/TT          57.779 ps (at most 60), u_visibility.gen_entry[2].result_q[277]$_DFF_P_/CLK; 0 of 12896 pins over
  drop/VDD              1.0186 % (at most 2), 7.13 mV at input8531 (124.659, 162.81)
  drop/VSS              0.99957 % (at most 2), 7 mV at clkbuf_leaf_245_clk_regs (135.108, 166.32)

=============================== ================ ==================================================
Check                           Limit            route-8
=============================== ================ ==================================================
setup, func, SS                 0                +6.1 ps (``sampler_select[1]`` to ``sample_u_q[3]``)
setup, func, TT and FF          0                +135.6 ps and +189.5 ps, both into output ports;
                                                 into registers +153.8 ps and +210.4 ps
hold, all modes, FF             0                +0.47 ps (``read_word_q[1]`` to bank 3's SRAM ``addr_in[1]``)
hold, all modes, SS and TT      0                +19.5 ps and +17.2 ps
port skew, clk, SS / TT / FF    44.5 ps          34.5 / 27.0 / 24.1 ps, 0 of 2,382 port registers over
clock-pin slew, TT              60 ps            57.8 ps (visibility entry 2's ``result_q[277]``)
slew and capacitance            320 ps, 23.0 fF  0 pins over
static IR drop, VDD and VSS     2%               1.02%, 1.00%
power on the workload, TT       figure only      88.5 mW
cells, cell area, wire length   figure only      92,181, 13,395 um2, 745,050 um
sign-off time                   figure only      1,354 s on 10 threads
=============================== ================ ==================================================

Our own checks passed on the final database, in the same ``make
signoff``: four-state (``FOURSTATE PASS``, 732 clk and 259 hclk cycles),
scan shift (27 chains, 12,896 flops, 6,928 bits compared), slice (2,626
registers, none moved), cells (SLVT 5.09% of 92,181 cells, limit 28%) and
clocks (clk insertion 364.5 to 495.4 ps at SS and 205.2 to 298.2 ps at FF,
SRAM clock pins 420.2 to 495.4 ps at SS). ``make signoff`` ended with
exit status 0.

Views
-----

``make views check-views`` then ran in the same clone from the final
database, in 7 min::

  PASS views: 1716 ports of pqs.v in pqs.lef, pqs_ss.lib and pqs_ff.lib, two instances linked
    through-bus hop at slow: setup slack 457.7 ps, hold slack 226.6 ps
    through-bus hop at fast: setup slack 684.9 ps, hold slack 114.2 ps

Every view file is the same as route-7b's, byte for byte, except the date
line of the SPEF. The integration notes take their figures from these
views and from this run's sign-off report: the pin spans and supply
stripes of ``pqs.lef``, the clock-tree arcs of ``pqs_ss.lib`` and
``pqs_ff.lib`` (clk 259 to 410 ps at SS and 165 to 273 ps at FF), the
scan chains, the IR drop and the mean clock arrivals. OpenSTA alone read
``pqs.v``, ``pqs_slow.spef`` and ``pqs_func.sdc`` at SS and at FF, one
corner per session, with no name unmatched:

====== ============ ============ ======================================
Corner Setup        Hold         Sign-off's figure
====== ============ ============ ======================================
SS     +6.05 ps     +18.4 ps     +6.05 ps and +19.5 ps
FF     +189.8 ps    +0.47 ps     +189.5 ps and +0.47 ps
====== ============ ============ ======================================

The SS hold path is sign-off's (``scan_in[16]`` into visibility entry 6's
``index_q[2]``); its input delay starts 346.9 ps after the edge in the
written SDC where sign-off's starts at 347.9 ps. The two count from
different reference registers. Sign-off, one corner a session, names the
register nearest the SS mean (``gen_projection[4]``'s ``carry_q[9]``,
early arrival 347.9 ps). The written SDC comes from one session with both
corners loaded and names the register nearest the mean at SS and FF
together (``gen_projection[0]``'s ``sum_q[27]``, 346.9 ps). Both lie within
0.1 ps of the SS mean, but their early arrivals differ by 1.0 ps and their
late arrivals by 0.9 ps. The same kind of step at FF, 0.3 ps on the late
side, gives the +189.8 against +189.5 ps of setup. The integration notes
(Views) give the figures for every port.

Through-bus hops
~~~~~~~~~~~~~~~~

In the same OpenSTA sessions on the views (the reading of the integration
notes, Views), ``report_checks -format summary`` from the ports
``through_in_*`` and to the ports ``through_out_*`` gave the worst hops
against their 445 ps budgets:

============================== ============ ============ ============ ============
Hop                            Setup, SS    Hold, SS     Setup, FF    Hold, FF
============================== ============ ============ ============ ============
west: ``through_in`` to stage  +42.3 ps     +50.8 ps     +222.7 ps    +14.6 ps
one
east: stage two to             +274.4 ps    +78.5 ps     +345.9 ps    +33.6 ps
``through_out``
============================== ============ ============ ============ ============

The worst west hop at SS is ``through_in_data[323]`` into its stage-one
register, and the worst hold at FF is ``through_in_valid`` into
``stage_one_valid_q``; on the east side both are ``out_data[510]`` and
``out_valid``. In route-3, read by the flow's own timing with both
corners loaded, the west hop had 4.9 ps of setup at SS and the two hops
40.9 ps and 26.4 ps of hold at FF (runs/route_3.rst). Both hops meet
their budgets in route-8; the thinnest figure is the west hold at FF,
14.6 ps.

Release
-------

``signoff run signoff/pqs.toml --release -j 8 --out
build/signoff/pqs-release`` then ran in the same clone, in 22 min, and
gave::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report says ``release: true``, with no check left unrun. Record
compared the run's figures with runs/signoff.csv as ``make signoff`` had
written it. The clone had no change against f8a3c06 at the end (``git
status`` empty).

The layout picture, ``make picture PICTURE_STAGE=final
PICTURE_KIND=routing`` on route-8's final database, is the same file as
route-7b's, byte for byte.
