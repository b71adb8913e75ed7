Second placement, after the RTL timing changes
==============================================

Runs ``place-1b`` and ``place-2``: ``make place`` and ``make global-route``
in ``build/flow`` on 8 threads, LANES = 2, SCAN_CHAINS = 27, with the flow
of dd68e1f. ``place-1b`` keeps the RTL of ``place-1`` (9da6403), so it
shows what the flow change alone did. ``place-2`` is the same flow from
synthesis on the RTL of 186aa1d, which holds the configuration, pager,
refill, sampler, lane and result timing changes. The projection changes had
not been committed when it started, so ``place-2`` has the projection RTL
of ``place-1``. Timing is at SS with placement
parasitics and ideal clocks, before any timing or hold repair.

Flow change: through-bus hop drivers
------------------------------------

``place-1`` showed repair putting a BUFx3 on 243 of the 513 through-bus
hops, 231 of them in the west bank channel (``runs/place_1.rst``). The
slice placement now swaps the inverter behind each stage-one flop to INVx8,
places it in the stage-one strip beside its flop, and marks the hop net
don't-touch::

  slice_place: 1424 lane flops in 2 columns, 1026 through-bus flops, 513 hop drivers

In ``place-1b`` the repair buffers fell from 6,911 to
6,265, and the west channel went from 38.6% to 36.7% of its rows
(1,806 cells to 1,698). Global route took 190 s, again with no overflow
on any layer. In ``place-2`` every one of the 513 hop nets runs from its
INVx8 straight to stage two (and, for the valid bit, to the stage-two clock
gate), so repair left them alone and kept the driver. The route of
``place-1b``::

  M6 over the bank block: 1312 tracks, 238 to 621 nets cross a gcell column (47% at most), 201 to 295 of them through-bus nets

The through-bus nets per column now lie between 201 and 295 (90 to 419
before), still well short of 513. Of the 513 hop nets, 277 have guides below the bank
block (y under 82.3 um), so about half of the bus is still routed around the
block and through the crossbar and lane area. The router's gcells over the
block are nearly full on M6 in places (7 of 8 tracks at x = 100, y = 120 um),
because every other east-west net in the north half must also cross the
block on M6, where M2 and M4 are blocked by the SRAMs. The plan's reading of
R3 (1,300 tracks for 513 wires) left those nets out. We have not fixed this.
It needs either M6 kept for the bus over the block (a routing guide or the
bus routed first) or the refill, sampler and pager logic that talks to both
bank columns kept off the crossing, and it is open.

The first ``place-2`` attempt stopped in detailed placement::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_141610_/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net _012192_

In ``place-1b`` the hop inverters were don't-touch as well as the hop nets.
Once the chains are stitched, a stage-one flop's output also feeds the next
flop's scan input, and ``repair_design`` wanted to buffer that net, which
it cannot do in front of a don't-touch load. Only the hop nets are
don't-touch now, and the rerun (from the slice placement) went through.

On ``place-2``, ``make ci-flow`` and ``make check-floorplan`` passed with
the renamed configuration crossing: the hclk registers (``u_ahb_slave.config_*``)
now reach only the request synchronizer and the new ``u_config.capture_*``
registers, the SDC patterns matched in all three modes, and 11,945 flops went
into 27 chains. The lane columns took the two new lane stages as well
(``feature_byte_q`` and ``accumulator_sum_q``), 800 registers a lane::

  check_floorplan: detail_place, 1716 pins, 11945 flops in 27 chains, starting utilization 52.83%, 0 failures

``make early`` passed its five groups as well. The crossing exceptions now
cover 362 endpoints, where they covered 6,050 in ``place-1``, because the
hclk registers no longer reach the clk logic beyond the capture registers::

  figures: timed_endpoints=76628 exceptions=22 excepted_endpoints=362 max_delays_ns=13.389

Before and after
----------------

===================================== =========== =========== ===========
Figure                                place-1     place-1b    place-2
===================================== =========== =========== ===========
cells, taps aside                     80,228      79,580      79,217
flops                                 11,529      11,529      11,945
buffers added by repair               6,911       6,265       7,027
SLVT share                            7.4%        7.4%        4.5%
utilization of the core               53.3%       53.3%       53.5%
west / east bank channel density      38.6, 40.8% 36.7, 38.8% 36.8, 37.8%
func WNS (ps)                         -274.7      -278.4      -229.0
func TNS (ps)                         -9,567      -12,028     -31,088
failing func endpoints                174         213         412
worst hold, func (ps)                 -5.6        -5.6        -8.6
global placement                      23 min 22 s 15 min      14 min 3 s
overflow after global route           0           0           0
through-bus nets over the block on M6 90 to 419   201 to 295  172 to 250
===================================== =========== =========== ===========

Failing func endpoints in ``place-2``, by the units at the two ends of the
worst path (``reports/timing_func.txt``)::

       3  worst    -11.8  gen_lane to gen_lane
     376  worst   -229.0  gen_projection to gen_projection
       9  worst    -22.6  slab_request_ready to u_pager
      24  worst    -90.2  u_config to u_visibility

The RTL changes removed every failing path of the pager, refill and
sampler, including the ``slab_request_page`` outputs that set the worst
slack of ``place-1`` (-274.7 ps), and the lanes and result have at most
-11.8 ps. What is left is the projection, whose RTL is the same as in
``place-1``, and two new groups: the configuration registers into the
visibility filter (-90.2 ps), and ``slab_request_ready`` into the pager
(-22.6 ps). The projection's own paths vary a lot from run to run, from
-63.8 ps in ``place-1`` to -201.8 ps in ``place-1b`` and -229.0 ps here,
with the same RTL and nearly the same flow. They are ripple chains of weak
AND3x1 cells (12 levels in the ``place-1b`` worst path, from
``product_q`` to ``second_a_q``) that the flow does not resize, because it
runs no timing repair before the clock tree. Their slack at this stage
therefore says more about the RTL than the run, and the TNS rises with the
number of projection endpoints, not with the flow.

The placement times differ mostly with the other flow runs that shared the
machine, not with the flow. Global route on ``place-2`` again ended with no overflow on any layer::

  M6 over the bank block: 1312 tracks, 238 to 583 nets cross a gcell column (44% at most), 172 to 250 of them through-bus nets

so about half of the through bus still goes around the bank block, as in
``place-1b``. What was not run or checked: no clock tree, timing repair
or hold repair in any of these runs. The projection RTL changes were not in
``place-2``.
