marmande-pqs integration notes
==============================

``pqs`` is the point-query deformable sampler, delivered as one ASAP7 hard
macro with ten fakeram SRAMs inside. It runs on the 1.125 GHz core clock
(clk, 889 ps), with AHB-Lite configuration on the 400 MHz fabric clock
(hclk). The SoC places two instances, and each serves half of the
bird's-eye-view query grid. The instances share no state, so the two halves
only meet in the SoC's own fabric.

These notes give what the chip integration needs to place, connect, time
and test the block. The behaviour at the ports is defined in the interface
specification, and the arithmetic, clocking and floorplan in the
specification. Where a figure comes from a layout it names the run, and
every such figure here is from ``route-8``, the release run of Release
1.0 (runs/route_8.rst), and from the views that ``make views`` built from
its final database, unless an earlier run is named.

Release 1.1, now at its RTL freeze, keeps every port and its behaviour but
one rate: a stream of queries that no camera sees now runs at one query
every 16 cycles (interface specification, Queries). Its macro is smaller,
207.90 x 166.32 um, and its M9 supply pins stay on 1.0's lines from the
origin (VSS at 6.7 um, VDD at 10.3 um, then every 10.8 um), so a top grid
drawn for 1.0 also serves it. Its views and figures come with its release.

Outline and pins
----------------

The macro is a 213.30 x 170.64 um rectangle (5:4), with its origin at the
lower-left corner. The core inside is 207.90 x 166.32 um, with margins of
2.70 um at the sides and 2.16 um at top and bottom. Signal pins sit on the
die edge, M5 pins on the north and south edges and M4 pins on the west and
east edges. The table gives the spans in ``route-8``'s abstract, in um from
the origin.

===================================== ===== ===== ===================== =====
Interface                             Edge  Layer Span                  Pins
===================================== ===== ===== ===================== =====
through bus in (``through_in_*``)     west  M4    y 83.5 to 157.2       513
through bus out (``through_out_*``)   east  M4    y 83.5 to 157.2       513
slab refill (``slab_refill_*``)       north M5    x 95.5 to 123.5       258
slab requests (``slab_request_*``)    north M5    x 120.2 to 123.4      34
queries (``query_*``)                 south M5    x 54.6 to 63.9        98
results (``result_*``)                south M5    x 96.9 to 110.9       147
AHB-Lite (``ahb_*``)                  south M5    x 140.8 to 152.8      93
scan (``scan_*``, ``test_mode``)      south M5    x 141.1 to 155.4      56
clocks and resets                     south M5    x 141.5 to 148.1      4
===================================== ===== ===== ===================== =====

The through-bus pins run in bit order up the two edges, with the valid bit
lowest (y = 83.5 um), and ``through_out_data[i]`` lies at the same height
as ``through_in_data[i]``. An M5 pin is 0.024 um wide and 0.084 um deep,
and an M4 pin 0.200 um deep and 0.024 um wide.

The block routes its signals on M2 to M7 and its supply mesh on M8 and
M9, so it occupies every routing layer of the kit. The abstract therefore
blocks M1 to M9 over the whole outline, and nothing of the top may route
over the block. Top-level wires reach the signal pins from outside the
edge on the pin's own layer.

Supply
------

The block has one supply, VDD and VSS, with its supply pins on M9. Each
net has 19 vertical stripes, 1.6 um wide, at a pitch of 10.8 um, running
from y = 2.151 to 168.489 um. In ``route-8``'s abstract the VSS stripes
start at x = 5.9 um and the VDD stripes at x = 9.5 um (left edges), so
VSS runs from 5.9 to 200.3 um and VDD from 9.5 to 203.9 um. A top grid
joins them most simply by M9 straps on the same lines, which fixes each
instance's x position to the top's M9 grid (see Placing two instances).
The abstract has no antenna values, and the kit has no antenna rules.

The specification allows 2% static drop per rail, shared between the block
and the levels above it, since their drops add. The block's share is what
``route-8`` measured, and the top's grid, from the bumps to the block's M9
stripes, gets the rest:

=========== ======================================= ======================
Rail        Block (``route-8``)                     Left for the top
=========== ======================================= ======================
VDD         1.02% (7.13 mV), at a port buffer       0.98% (6.9 mV)
            near the north pins (124.7, 162.8 um)
VSS         1.00% (7.00 mV), at a clock buffer in   1.00% (7.0 mV)
            the top row, east of the slab pins
            (135.1, 166.3 um)
=========== ======================================= ======================

Sign-off measured these with all 19 stripes of each net as ideal sources,
at 88.5 mW on the workload at the typical corner, with 3 mW added for each
SRAM because the fakeram views carry no power, so they are estimates. A
top grid that leaves out any of the stripes, or feeds them unevenly, moves
the block's own figure. The block was sized for about 1%, and in
``route-2``, with the older grid, it took 2.42% and 2.75%, so its share
follows the grid and the placement of each run. Nothing in the flow checks
the split yet.

Clocks
------

Both clocks enter on the south edge, in the east group of pins.

======== ======== =============================== ================ ================
Clock    Pin (um) Period                          Insertion, SS    Insertion, FF
======== ======== =============================== ================ ================
``clk``  x 148.1  889 ps (func), 10 ns (test)     259 to 410 ps    165 to 273 ps
``hclk`` x 143.2  2.5 ns (func), 10 ns (test)     44 to 50 ps      28 to 31 ps
======== ======== =============================== ================ ================

The insertion figures are the clock-tree arcs of the Liberty models of
``route-8``. clk and hclk are asynchronous in every mode, and the block has
no clock mux and no divided clock. Only ``pqs_ahb_slave`` runs on hclk.
Configuration accesses cross to clk by a four-phase handshake through
two-flop synchronizers inside the block. In func the clk period must be
less than half the hclk period. hclk may stop while no AHB access is in
progress. In the test modes both clocks run at 100 MHz (10 ns), still
unrelated.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. In ``route-8`` sign-off put that mean
at 376.3 ps at SS and 216.4 ps at FF for clk, and at 67.9 ps and 38.2 ps
for hclk. The written SDC of each mode names the register whose clock pin
stands for that mean, so a timing run of the block's netlist and SPEF with
that SDC uses the same reference as sign-off did.

Resets
------

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Both are
active low and asynchronous to their clocks. In functional mode each one
passes a two-flop synchronizer that synchronizes both its assertion and
its release, so the block enters and leaves reset at a clock edge. Each
reset must stay low for at least:

================== ======================================================
Reset              Minimum low time
================== ======================================================
``rst_n`` alone    4 clk cycles and 3 hclk cycles
``hresetn`` alone  4 hclk cycles and 3 clk cycles
both together      the longer of the two, overlapping by at least 4 clk
                   and 4 hclk cycles
================== ======================================================

A transfer on a port can still complete at the first two clk edges at
which ``rst_n`` is low, and none completes at the third or any later edge
until the reset has been released inside the block. A reset drops every
query, page and result in the block. The specification (Clocks, resets and
modes) and the interface specification (Resets) give the full behaviour.

The slab source and the result sink must be reset by the same ``rst_n`` as
the block, and the slab source must drop every request it has not
finished. Refill beats carry no tag, so beats of a request made before a
reset would otherwise be written into slots allocated after it (interface
specification, Slab requests and refills). Two instances may share one
``rst_n`` or have one each, as long as each instance's slab source and
result sink follow its own.

In ``test_mode`` the reset ports bypass the synchronizers and act as
synchronous resets, timed like any other input of the test modes.

Through bus
-----------

The 512-bit bus with its valid bit enters on the west edge and leaves on
the east edge. ``through_out_valid`` and ``through_out_data`` are
``through_in_valid`` and ``through_in_data`` of exactly two clk cycles
before. The bus has no reset, so a reset of the block neither drops nor
delays its traffic, and ``through_out_valid`` is known two cycles after
``through_in_valid`` is. While a beat is invalid, ``through_out_data`` is
not defined. The first flop stage stands in a strip along the west edge and
the second along the east edge, each flop level with its pin, so the top's
hops to and from the block can be short.

In ``route-8``, read on the views with the functional SDC, the block
meets the 445 ps budget of the bus with 42.3 ps of setup slack at SS and
14.6 ps of hold slack at FF on the west side (``through_in_data[323]``
and ``through_in_valid``), and with 274.4 ps and 33.6 ps on the east side
(runs/route_8.rst).

Placing two instances
---------------------

Both instances are placed in R0. The block was built for the through bus
to enter on the west and leave on the east, the slab ports to face north
and the other ports to face south. MY or R180 would turn the bus round,
and MX would put the slab ports on the south edge. The views are the same
for every orientation, so the SoC floorplan may still choose MX for an
instance whose slab source lies south of it.

Side by side, the east edge of the west instance faces the west edge of
the east instance, and the only pins on those edges are the through-bus
pins at equal heights. Where the SoC chains the two buses, each
``through_out`` pin then meets its ``through_in`` pin on a straight M4
wire.

For the M9 stripes of both instances to fall on one top grid of 10.8 um
pitch, the instances' x offset must be a multiple of 10.8 um. Abutted at
213.30 um they would be 8.1 um out of step. At 216.0 um (20 pitches) the
gap between them is 2.7 um, enough for the straight hops and nothing else.
At 237.6 um (22 pitches) it is 24.3 um, which leaves a channel for the
top's own vertical wires and holds four top stripes of its own (VDD at
214.7 and 225.5 um, VSS at 221.9 and 232.7 um from the west instance's
origin).

A top grid on the block's lines has two lines over every instance that the
block does not carry. They must be left out there, because the abstract
blocks M9 over the whole outline:

- the VSS line at x = 211.1 to 212.7 um from the instance's origin, inside
  its east edge;
- the VDD line at x = -1.3 to 0.3 um, which reaches 0.3 um over its west
  edge.

At an offset of 216.0 um the east instance's VDD line at -1.3 um lies at
214.7 um from the west instance's origin, so that spacing leaves no top
stripe in the gap.

``make check-views`` links two instances chained this way with no wire
between them. On ``route-8``'s views the models give the hop 457.7 ps of
setup slack and 226.6 ps of hold slack at SS, and 684.9 ps and 114.2 ps at
FF. clk reaches both instances there at the same time and the hop has no
wire, so these figures only show that the arcs join.

The north and south edges are busy on both instances, so stacking them
north and south would need a channel for the slab, query and result wires
of both.

Scan
----

Every flop is a scan flop (ASAP7 SDFH). The chains are stitched by
location after placement, so their order belongs to the layout, and the
flow writes it with each run (``scan_chains.txt`` in the flow folder).
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 26 holds
only the hclk flops and is clocked by hclk, and every other chain by clk.

============ =============================== ========= ========
Chains       Flops each (``route-8``)        Clock     Count
============ =============================== ========= ========
0 to 24      494                             clk       25
25           478                             clk       1
26           68                              hclk      1
============ =============================== ========= ========

The SDFH cell has only an inverted output and the chains shift through it,
so a bit is inverted once by every flop it passes, and a chain of even
length returns its input unchanged. Every chain of ``route-8`` has an even
length.

============ ============ ============== =========================
Mode         ``scan_en``  ``test_mode``  Clocks
============ ============ ============== =========================
``func``     0            0              clk 889 ps, hclk 2.5 ns
``shift``    1            1              both 10 ns
``capture``  0            1              both 10 ns
============ ============ ============== =========================

``scan_en`` also drives the test enable of every clock gate, so the gated
registers shift. ``scan_en`` and ``test_mode`` are static in each mode and
carry no timing arcs in the Liberty models.

Port budgets
------------

Each interface's budget is the share of the clock period that the outside
takes, in both directions. For an input it is the latest time after the
reference at which the signal reaches the pin. For an output it is the
time that the receiver needs before the next edge, so the block drives the
pin within the period less that budget and the 27 ps setup uncertainty.
Every minimum delay is zero. The outside may therefore change an input at
the reference edge, and the block's outputs do not change until 8 ps (the
hold uncertainty) after it. The reference is the mean register arrival
given under Clocks.

=================================== ======= ===================================
Interface                           Clock   Functional budget (input, output)
=================================== ======= ===================================
queries                             clk     355 ps
results                             clk     400 ps
slab requests and slab refill       clk     445 ps
through bus                         clk     445 ps
AHB-Lite                            hclk    1.0 ns of 2.5 ns
scan chains 0 to 25                 clk     267 ps (30% of the period)
scan chain 26                       hclk    750 ps (30% of the period)
=================================== ======= ===================================

In ``shift`` and ``capture`` every port has 3 ns of the 10 ns period,
resets included. In ``func`` the resets have no clock relation: ``rst_n``
must reach its synchronizer within one clk period and ``hresetn`` within
one hclk period, with no hold requirement.

Each budget assumes that every input, the clocks included, is driven by a
BUFx2_ASAP7_75t_R and that every output drives 4 fF. Cells and nets carry
5% on-chip variation early and late, and the fakeram macros 10%. The
setup uncertainty is 27 ps and the hold uncertainty 8 ps in every mode.

Views
-----

``make views`` writes the views from the flow's final database into the
``views`` folder beside it, and ``make check-views`` checks them. The GDS is
the flow's own ``final.gds`` (``make gds``).

========================= ==================================================
File                      Contents
========================= ==================================================
``pqs.lef``               abstract: outline, signal pins on M4 and M5, VDD
                          and VSS on M9, M1 to M9 blocked
``pqs_ss.lib``            timing model at SS (0.63 V, 100 C)
``pqs_ff.lib``            timing model at FF (0.77 V, 0 C)
``pqs.v``                 netlist without taps and fillers or supplies, for
                          timing and simulation
``pqs_physical.v``        netlist with taps, fillers and supply connections,
                          for LVS
``pqs_slow.spef``,        parasitics for the slow and fast corners
``pqs_fast.spef``
``pqs_func.sdc``,         constraints of each mode as the final layout
``pqs_shift.sdc``,        resolves them, with no reference to the flow's
``pqs_capture.sdc``       scripts
========================= ==================================================

The Liberty models cover functional mode only, at SS and FF. No typical
model is written. Each model comes from a session that loads only its own
corner, with the extracted parasitics and the functional constraints less
the input driving cells, which OpenSTA would otherwise count into every
arc of the model, the clock pin's too. Unused AHB-Lite inputs and the
constant read-data bits have pins but no arcs, and the cell's area is the
outline's.

The models carry no derate. A model written from the same constraints
without their derates came out identical, so the top must derate the pqs
instances by its own 5% like any other cell, and the 10% that the block
puts on the fakeram views is not in the arcs. Every arc that passes
through an SRAM rests on the platform's typical-only fakeram views and is
an estimate. OpenSTA writes one table for each arc, and only the clock
pins get a minimum and a maximum (their clock-tree arcs). We therefore
recommend a flat check of hold at the ports of the top, with ``pqs.v``
and the SPEF of each instance.

The platform has one set of extraction rules, so ``pqs_slow.spef`` and
``pqs_fast.spef`` are the same extraction under the two corner names.

The SDC files name internal pins of ``pqs.v`` (the reference registers and
the handshake registers of the configuration crossing), so they apply to
that netlist and to no earlier one. On ``route-8``'s views, OpenSTA
alone read ``pqs.v``, ``pqs_slow.spef`` and ``pqs_func.sdc`` with the
kit's cell libraries and the fakeram views of one corner, one corner per
session, and left no name unmatched. It gave:

====== ================= ================= ==================================
Corner Setup, views      Hold, views       Sign-off on the same run
====== ================= ================= ==================================
SS     +6.05 ps          +18.4 ps          +6.05 ps setup, +19.5 ps hold
FF     +189.8 ps         +0.47 ps          +189.5 ps setup, +0.47 ps hold
====== ================= ================= ==================================

The worst setup at SS and hold at FF are sign-off's own paths and
figures. The hold path at SS is sign-off's too (``scan_in[16]`` into
visibility entry 6's ``index_q[2]``), but its input delay starts 346.9 ps
after the edge in the written SDC and 347.9 ps in sign-off, which gives the
1.0 ps between them. The two count from different reference registers.
Sign-off times each corner in a session of its own, so ``at_mean_arrival``
names the register nearest that corner's mean. The written SDC serves both
corners, and flow/views_sdc.tcl loads both, so it names the one register
nearest the mean at SS and FF together. Each of these registers lies within
0.1 ps of the mean at its corner, but their early and late arrivals differ:

=========== ====== ================================================================ ========= ========
SDC         Corner Reference register                                               Early, ps Late, ps
=========== ====== ================================================================ ========= ========
sign-off    SS     ``gen_projection[4].u_projection.gen_multiplier[1].carry_q[9]``  347.9     404.6
written     SS     ``gen_projection[0].u_projection.gen_multiplier[1].sum_q[27]``   346.9     405.5
sign-off    FF     ``gen_lane[0].u_lane.lerp_y_q[6]``                               201.1     231.8
written     FF     ``gen_projection[0].u_projection.gen_multiplier[1].sum_q[27]``   200.9     232.1
=========== ====== ================================================================ ========= ========

Every clk port delay counts from the reference's late arrival in a setup
check and from its early arrival in a hold check. On the views, each clk
input therefore has 0.9 ps less setup slack and 1.0 ps less hold slack than
in sign-off at SS, and each clk output as much more. At FF the steps are
0.3 ps for setup and 0.2 ps for hold, which gives the +189.8 against
+189.5 ps of setup into ``slab_refill_ready``. The through-bus figures under
Through bus were read on the views and carry the same steps. The hclk
reference differs at SS only, by under 0.02 ps. In one-corner sessions on
``route-8``'s final database each register gives the same arrivals as
above, so the parasitics, derates, drivers and loads play no part. One SDC
cannot name a different register at each corner, so the writer is left as
it is.

The reading is not a make target; it was these commands, run with
``sta -no_init -exit`` in the views folder, with ``$lib`` the kit's NLDM
folder, ``SS`` or ``FF`` for the corner, and the worst paths reported
after them::

  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
  }
  read_liberty $lib/fakeram_256x64.lib
  read_liberty $lib/fakeram7_256x32.lib
  read_verilog pqs.v
  link_design pqs
  read_spef pqs_slow.spef
  read_sdc pqs_func.sdc
  report_worst_slack -max
  report_worst_slack -min

Open items
----------

The block is released as 1.0 from ``route-8``, which meets every
sign-off target (runs/route_8.rst):

- Setup passes at SS with +6.1 ps, and hold in every mode with +0.47 ps at
  FF, into an SRAM address pin; the SRAM arcs are typical-only estimates.
- The port registers' clocks are within 34.5 ps of the mean at SS (limit
  44.5 ps), so the port budgets hold as stated.
- Register clock pins reach at most 57.8 ps of slew at TT (limit 60 ps).
- No pin is over the slew or capacitance limits.
- The block's share of the drop is ``route-8``'s figure and rests on
  3 mW per SRAM; nothing in the flow checks the split with the top.
- Whether the two through buses are chained, and at what spacing, is the
  SoC's choice, and the hop figures above have no wire in them.
