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
every such figure here is from ``route-12``, the release run of Release
1.1 (runs/route_12.rst), and from the views that ``make views`` built from
its final database, unless an earlier run is named.

Release 1.1 keeps every port of 1.0 and its behaviour but one rate: a
stream of queries that no camera sees runs at one query every 16 cycles
(interface specification, Queries). Its outline is smaller than 1.0's, and
its M9 supply pins stay on 1.0's lines from the origin, so a top grid drawn
for 1.0 also serves it.

Outline and pins
----------------

The macro is a 207.90 x 166.32 um rectangle (5:4), with its origin at the
lower-left corner. The core inside is 202.50 x 162.00 um, with margins of
2.70 um at the sides and 2.16 um at top and bottom. Signal pins sit on the
die edge, M5 pins on the north and south edges and M4 pins on the west and
east edges. The table gives the spans of the pin centres in ``route-12``'s
abstract, in um from the origin.

===================================== ===== ===== ===================== =====
Interface                             Edge  Layer Span                  Pins
===================================== ===== ===== ===================== =====
through bus in (``through_in_*``)     west  M4    y 79.2 to 152.9       513
through bus out (``through_out_*``)   east  M4    y 79.2 to 152.9       513
slab refill (``slab_refill_*``)       north M5    x 86.0 to 114.0       258
slab requests (``slab_request_*``)    north M5    x 86.7 to 94.6        34
queries (``query_*``)                 south M5    x 53.0 to 62.3        98
results (``result_*``)                south M5    x 95.1 to 109.1       147
AHB-Lite (``ahb_*``)                  south M5    x 137.3 to 149.3      93
scan (``scan_*``, ``test_mode``)      south M5    x 137.6 to 151.9      56
clocks and resets                     south M5    x 138.0 to 144.6      4
===================================== ===== ===== ===================== =====

The through-bus pins run in bit order up the two edges, with the valid bit
lowest (y = 79.2 um), and ``through_out_data[i]`` lies at the same height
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
from y = 2.151 to 164.169 um. In ``route-12``'s abstract the VSS stripes
start at x = 5.9 um and the VDD stripes at x = 9.5 um (left edges), so
VSS runs from 5.9 to 200.3 um and VDD from 9.5 to 203.9 um. A top grid
joins them most simply by M9 straps on the same lines, which fixes each
instance's x position to the top's M9 grid (see Placing two instances).
The abstract has no antenna values, and the kit has no antenna rules.

The specification allows 2% static drop per rail, shared between the block
and the levels above it, since their drops add. The block's share is what
``route-12`` measured, and the top's grid, from the bumps to the block's M9
stripes, gets the rest:

=========== ======================================= ======================
Rail        Block (``route-12``)                    Left for the top
=========== ======================================= ======================
VDD         0.84% (5.85 mV), at a clock buffer      1.16% (8.1 mV)
            near the top edge, east of the slab
            pins (155.6, 159.0 um)
VSS         0.80% (5.60 mV), at a clock-tree load   1.20% (8.4 mV)
            cell in the row above that buffer
            (155.6, 159.3 um)
=========== ======================================= ======================

Sign-off measured these with all 19 stripes of each net as ideal sources,
at 89.2 mW on the workload at the typical corner, with 3 mW added for each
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
``clk``  x 144.6  889 ps (func), 10 ns (test)     275 to 453 ps    174 to 323 ps
``hclk`` x 139.7  2.5 ns (func), 10 ns (test)     44 to 52 ps      28 to 32 ps
======== ======== =============================== ================ ================

The insertion figures span the clock-tree arcs of ``route-12``'s Liberty
models, from the lowest minimum to the highest maximum over both edges.
clk and hclk are asynchronous in every mode, and the block has no clock mux
and no divided clock. Only ``pqs_ahb_slave`` runs on hclk.
Configuration accesses cross to clk by a four-phase handshake through
two-flop synchronizers inside the block. In func the clk period must be
less than half the hclk period. hclk may stop while no AHB access is in
progress. In the test modes both clocks run at 100 MHz (10 ns), still
unrelated.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. In ``route-12`` sign-off put that mean
at 385.5 ps at SS and 222.3 ps at FF for clk, and at 71.2 ps and 40.0 ps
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

In ``route-12``, read on the views with the functional SDC, the block
meets the 445 ps budget of the bus with 14.5 ps of setup slack at SS and
35.4 ps of hold slack at FF on the west side (``through_in_data[176]``
and ``through_in_data[21]``), and with 175.1 ps and 44.0 ps on the east
side (``through_out_data[152]`` and ``through_out_data[42]``).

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
207.90 um they would be 2.7 um out of step. At 216.0 um (20 pitches) the
gap between them is 8.1 um, which holds the straight hops and one top VSS
stripe (211.1 um from the west instance's origin). At 237.6 um (22
pitches) it is 29.7 um, which leaves a channel for the top's own vertical
wires and holds five top stripes of its own (VSS at 211.1, 221.9 and
232.7 um, VDD at 214.7 and 225.5 um from the west instance's origin).

A top grid on the block's lines has one line over every instance that the
block does not carry, the VDD line at x = -1.3 to 0.3 um from the
instance's origin, which reaches 0.3 um over its west edge. It must be left
out there, because the abstract blocks M9 over the whole outline. At an
offset of 216.0 um this line of the east instance lies at 214.7 um from the
west instance's origin, which is why that gap holds no top VDD stripe. On
the east side the block's last VDD stripe ends at 205.5 um and the next
line, VSS at 211.1 um, is clear of the edge.

``make check-views`` links two instances chained this way with no wire
between them. On ``route-12``'s views the models give the hop 374.5 ps of
setup slack and 267.7 ps of hold slack at SS, and 650.5 ps and 140.2 ps at
FF. clk reaches both instances there at the same time and the hop has no
wire, so these figures only show that the arcs join.

The north and south edges are busy on both instances, so stacking them
north and south would need a channel for the slab, query and result wires
of both.

Scan
----

Every flop is a scan flop (ASAP7 SDFH). The chains are stitched by
location after placement, and after the ECO each chain end whose clock
arrives far from the mean is exchanged for a register of the same chain
near it, so their order belongs to the layout, and the flow writes it with
each run (``scan_chains.txt`` in the flow folder).
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 26 holds
only the hclk flops and is clocked by hclk, and every other chain by clk.

============ =============================== ========= ========
Chains       Flops each (``route-12``)       Clock     Count
============ =============================== ========= ========
0 to 24      468                             clk       25
25           445                             clk       1
26           70                              hclk      1
============ =============================== ========= ========

The SDFH cell has only an inverted output and the chains shift through it,
so a bit is inverted once by every flop it passes, and a chain of even
length returns its input unchanged. In ``route-12`` every chain has an even
length but chain 25, so with its 445 flops ``scan_out[25]`` gives the
complement of what entered ``scan_in[25]``.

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
that netlist and to no earlier one. On ``route-12``'s views, OpenSTA
alone read ``pqs.v``, the SPEF of one corner and ``pqs_func.sdc`` with the
kit's cell libraries and the fakeram views of that corner, one corner per
session, and left no name unmatched. It gave:

====== ================= ================= ==================================
Corner Setup, views      Hold, views       Sign-off on the same run
====== ================= ================= ==================================
SS     -0.08 ps          +21.1 ps          +1.22 ps setup, +21.1 ps hold
FF     +142.4 ps         +0.73 ps          +142.6 ps setup, +0.73 ps hold
====== ================= ================= ==================================

Every worst path on the views is sign-off's own. Both holds are the scan
path from ``u_result.channel_q[61]`` into the scan input of
``u_result.channel_q[55]``, and they agree with sign-off to 0.01 ps. Both
setups run from ``slab_refill_valid`` into ``u_refill.buffer_beat_q[6]``,
and the views time that input 1.30 ps worse than sign-off at SS and 0.20 ps
worse at FF. Note that the views therefore show it 0.08 ps short at SS,
where sign-off passes it. The paths that start or end at a port are the
only ones that differ (the east through-bus hold at FF, for example, is
+44.0 ps on the views and +43.9 ps in sign-off), because the two count
their port delays from different reference registers. Sign-off times each
corner in a session of its own, so ``at_mean_arrival`` names the register
nearest that corner's mean. The written SDC serves both corners, so it
names the one register nearest the mean at SS and FF together. Sign-off's
report does not name its registers, so for ``route-12`` we read only those
of the written functional SDC, beside sign-off's mean:

====== ====== ================================================ ========= ======== ==============
Clock  Corner Reference register in ``pqs_func.sdc``           Early, ps Late, ps Sign-off mean
====== ====== ================================================ ========= ======== ==============
clk    SS     ``gen_projection[2].u_projection.point_q[38]``   356.1     414.8    385.5 ps
clk    FF     ``gen_projection[2].u_projection.point_q[38]``   206.5     238.2    222.3 ps
hclk   SS     ``u_ahb_slave.config_address[6]``                64.3      78.2     71.2 ps
hclk   FF     ``u_ahb_slave.config_address[6]``                36.6      43.4     40.0 ps
====== ====== ================================================ ========= ======== ==============

Every port delay counts from the reference's late arrival in a setup check
and from its early arrival in a hold check. The through-bus figures under
Through bus were read on the views and carry the same offsets from
sign-off. One SDC cannot name a different register at each corner, so the
writer is left as it is.

The reading is not a make target; it was these commands, run with
``sta -no_init -exit`` in the views folder, with ``$lib`` the kit's NLDM
folder, ``SS`` or ``FF`` for the corner, ``pqs_fast.spef`` in place of
``pqs_slow.spef`` at FF, and the worst paths reported after them::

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

Release 1.1 is signed off: ``make signoff`` of ``route-12`` ended in
``SIGNOFF PASS``, and ``--release`` passed in the same clone
(runs/route_12.rst). What the integration should know:

- In functional mode every clk port register, scan chain ends included, is
  clocked within 26.6 ps of the mean at SS (limit 44.45 ps), the worst being
  ``u_refill.beat_q[2]`` at 412.1 ps against 385.5 ps; at TT it is 19.8 ps
  and at FF 16.7 ps. The flow moves scan chain ends that arrive far from the
  mean after the ECO, so which register ends each chain can change from one
  run to the next; ``scan_chains.txt`` of each run gives the order.
- Setup passes at SS with +1.22 ps, and hold in every mode with +0.73 ps at
  FF, on the scan path into ``u_result.channel_q[55]``. Paths through the
  SRAMs rest on their typical-only views and are estimates.
- Register clock pins reach at most 47.6 ps of slew at TT (limit 60 ps).
- No pin is over the slew or capacitance limits.
- The block's share of the drop is ``route-12``'s figure and rests on
  3 mW per SRAM; nothing in the flow checks the split with the top.
- Whether the two through buses are chained, and at what spacing, is the
  SoC's choice, and the hop figures above have no wire in them.
