marmande-pqs specification
==========================

marmande-pqs (top module ``pqs``) is the point-query deformable sampler of the
lidar-camera fusion SoC. A query carries a 3D reference point, an output index
and four level weights. The block projects the point into each of six cameras,
samples every view that sees it trilinearly at four grid levels of that
camera's feature volume, and sums the weighted samples into 32 channels. It is
hardened as one ASAP7 macro that runs at 1.125 GHz (889 ps), with ten fakeram
SRAMs. The SoC carries two instances, each serving half of the bird's-eye-view
query grid.

This document is the specification. It is bit-exact: the reference model
(``model/pqs_model.py``) implements it, and the testbench checks the RTL
against the model. Ports and registers are specified in the interface
specification (doc/interface.rst).

Data flow
---------

Queries arrive in z order on the query port. The order affects only page
reuse, and results do not depend on it. They are written into a 256-entry
circular queue held in two SRAMs, point and index in the query SRAM and the
four weights in the weight SRAM. Each query is projected once. The six
projection units read the point at the queue's lookahead pointer, and the
visibility filter writes the query's visible views, with their level-0
coordinates, its view count and its index, into the projected-query buffer
(eight entries). The pager walks that buffer ahead of the sampler, works out
which slab pages each sample touches and requests those that are not
resident. The sampler takes the oldest buffer entry, reads its weights at the
head of the queue, and issues one sample every 32/LANES cycles to the eight
slab banks. The eight corner words pass through the corner crossbar into the
lanes, which interpolate, weight and accumulate. Every query, including one
that no camera sees, sends an end-of-query token down the lanes. On that token
the sums are saturated and leave on the result port, in query order.

The number of channel lanes, LANES, may be 2, 4 or 8. It was set to 2 at
the first synthesis, which gave the cell count nearest the planned 52,000
(runs/synth_lanes.rst).

The 52,000 cells were an estimate made before the RTL. Release 1.0
synthesized to 81,129 cells at LANES = 2. Release 1.1 gives each projection
unit one multiplier in place of two, and synthesizes to 74,254 cells
(9,532 um2, run synth-1.1, runs/synth_1_1.rst), which is the planned size
from 1.1 on. The rest of the difference from the estimate is in the six
projection units, which still come to about 4,300 cells each against 2,200
planned (reciprocal table, operand multiplexers for 13 products, and the
registers of two points in flight), in the eight 279-bit visibility buffer
entries with their two read multiplexers, and in the lanes, whose
accumulators follow the 32 channels rather than LANES. Scan, the clock
trees, the port buffers and repair add about a fifth after synthesis.

Samples are taken in a fixed order: for each visible camera in increasing
camera number, levels 0, 1, 2 and 3. A query seen by ``n`` cameras has
``4 n`` samples.

Number formats
--------------

============== ======================================================
Quantity       Format
============== ======================================================
x, y, z        16-bit signed, 1/128 m
coefficient    12-bit signed, four fraction bits (Q7.4)
level weight   8-bit unsigned
feature        INT8 (signed), 32 channels per voxel
u, v, d        unsigned, four fraction bits (voxel units)
accumulator    24-bit signed
result         INT16, saturated
============== ======================================================

In the formulas below ``>>`` is an arithmetic (flooring) shift of a signed
value, ``/`` between integers truncates, and every intermediate is exact.

Projection
----------

Camera ``c`` has twelve coefficients ``C[r][k]`` (row ``r`` = u, v, w; column
``k`` = 0 to 3). For a point (x, y, z):

.. code-block:: text

   A_r = C[r][0] * x + C[r][1] * y + C[r][2] * z + C[r][3] * 128

``A_r`` fits 29 bits signed. ``A_w`` is the depth with eleven fraction bits
when the w row holds depth voxels per metre, and the u and v rows give the
image position as ``A_u / A_w`` and ``A_v / A_w``.

If ``A_w <= 0`` the view is behind the camera and is dropped. Otherwise the
reciprocal of ``W = A_w`` is formed from a table and one Newton step:

.. code-block:: text

   k   = floor(log2(W))                      0 <= k <= 27
   M   = W << (15 - k)       if k <= 15      16 bits, M[15] = 1
   M   = W >> (k - 15)       if k > 15       (truncating)
   i   = M[14:7]
   T0  = floor(2^31 / (2^15 + 128 i + 64))   table entry, 16 bits unsigned
   e   = M * T0                              32 bits unsigned
   t   = (2^32 - e) >> 16                    16 bits unsigned
   R   = min(65535, (T0 * t) >> 15)

``R`` approximates ``2^(16 + k) / W``. The table has 256 entries, from
``T0(0) = 65408`` to ``T0(255) = 32800``, and holds exactly the values of the
formula (``model/pqs_model.py`` prints them). Then:

.. code-block:: text

   s  = max(0, k - 5)
   a  = A_u >> s
   b  = A_v >> s
   p  = 12 + k - s                           17 when k >= 5
   u0 = (a * R) >> p                         only when 0 <= a < 2^17
   v0 = (b * R) >> p                         only when 0 <= b < 2^17
   d0 = A_w >> 7

The view is dropped if ``a`` or ``b`` lies outside ``[0, 2^17)``. ``u0``,
``v0`` and ``d0`` are level-0 voxel coordinates with four fraction bits. For
example a point straight ahead of a camera whose w row is
``(0, 0, 16, 0)`` (one depth voxel per metre along z) at z = 10 m
(z = 1280) gives ``A_w = 20480``, ``k = 14``, ``d0 = 160`` (10.0 voxels).

Each projection unit computes the 13 products of a point (nine dot-product
terms, ``M * T0``, ``t * T0``, ``a * R`` and ``b * R``) on one 18 x 18
multiplier with two pipeline stages. It can take a new point every 16 cycles,
never sooner, and gives its result exactly 20 cycles after the start, so at most two
points are in flight in a unit. The six units run in lockstep on the same
point. The interval keeps pace with the sampler on a stream of visible
queries, since a one-view query takes the lanes 64 cycles at LANES = 2, 32 at 4 and
18 at 8. A query that no camera sees costs the lanes only its end-of-query
token, so a stream of such queries runs at the projection's pace of one
query every 16 cycles. A stream that mixes seen and unseen queries runs at
the slower of 16 cycles a query and the lanes' own pace for that mix, so a
mix with many unseen queries is slower than in Release 1.0 at LANES = 4 and
8. One one-view query followed by two unseen ones, for example, takes 16.0
cycles a query at LANES = 8, against 12.3 in Release 1.0, and is unchanged
at 28.3 and 17.7 cycles at LANES = 2 and 4 (rate bench, runs/rate_1.rst). The phase of each product is in the unit
description (doc/units.rst, Projection and visibility).

Visibility
----------

The volume has the same size for every camera, set by the ``VOLUME``
register in level-3 pages per axis. With ``P_x = VOLUME.size_x + 1`` (1 to
64), level ``L`` is ``S_x(L) = 4 P_x 2^(3 - L)`` voxels wide, so level 0 is at
most 2,048 voxels, and likewise for y (v) and z (d). A view is visible when it
was not dropped by the projection and

.. code-block:: text

   u0 < 16 S_x(0)   and   v0 < 16 S_y(0)   and   d0 < 16 S_z(0)

The view count ``n`` is the number of visible views (0 to 6). The visibility
filter writes one buffer entry per query, with the index, the visible mask,
``n`` and ``u0``, ``v0``, ``d0`` of every camera (15 bits each; only visible
cameras' values are used).

Level scaling and corners
-------------------------

At level ``L`` the coordinate is ``u_L = u0 >> L`` (four fraction bits kept),
the base voxel is ``X = u_L >> 4`` and the fraction ``f_x = u_L[3:0]``, and
likewise ``Y``, ``f_y`` from ``v0`` and ``Z``, ``f_z`` from ``d0``. Because
``u0 < 16 S_x(0)``, ``X <= S_x(L) - 1``.

The upper corner of an axis is ``X + 1``. Where ``X + 1 = S_x(L)`` the upper
corner lies outside the level, and that axis is *clamped*: its fraction is
taken as zero, and its outer corners are neither looked up, requested, waited
for nor read. The lanes take a clamped corner's data as zero, and because the
fraction is zero the result equals the inner corner. For example, with
``S_x(0) = 256``, ``u0 = 252.0`` gives ``X = 31`` at level 3, and the level-3
grid is 32 voxels wide, so voxel 32 is never requested.

Corner ``c`` (0 to 7, ``c = {dz, dy, dx}``) is voxel ``(X + dx, Y + dy,
Z + dz)``. A sample's pages are the distinct pages of its unclamped corners.
The page of voxel ``(X, Y, Z)`` is ``(X >> 2, Y >> 2, Z >> 2)``, so a sample
touches one, two, four or eight pages.

The sample's weight is ``q_L = w_L / n`` (truncating), from the query's
level-``L`` weight.

Slab storage
------------

A page is the 4 x 4 x 4 voxels of one camera's grid at one level, named by the
32-bit page number ``{camera[2:0], level[1:0], Z>>2 [8:0], Y>>2 [8:0],
X>>2 [8:0]}``. Eight page slots hold eight pages in eight 256 x 64 bank SRAMs.
Voxel ``(X, Y, Z)`` of a page is stored in bank ``{Z[0], Y[0], X[0]}`` at
sub-block ``{Z[1], Y[1], X[1]}``; its 32 channels are words 0 to 3, with
channel ``8 w + j`` in byte ``j`` of word ``w``. The bank address is
``{slot[2:0], sub[2:0], word[1:0]}``.

A sample's corners differ by one in each axis, so they always fall in
distinct banks. Bank ``b`` serves corner ``b XOR {Z[0], Y[0], X[0]}`` of the
base voxel, so the crossbar is a three-level butterfly controlled by the base
voxel's parity.

Paging rules
------------

Each slot holds a tag (the page number), a state (free, filling or
resident), the sequence number of the last sample that uses it (8 bits) and
an in-use bit. All slots are free after reset and after an invalidate
command.

The pager numbers samples with an 8-bit sequence number in the order in which
the sampler will take them, and looks up each distinct page of each sample,
one page per cycle:

- A hit (a filling or resident slot whose tag matches) sets the slot's last
  use to this sample and sets in-use. A free slot never hits, whatever its
  tag still holds, because after an invalidate a hit on it would wait for a
  page that is never requested.
- A miss takes the lowest-numbered free slot, else the lowest-numbered
  resident slot that is not in use. The slot gets the tag, state filling,
  last use and in-use, and the page is requested on the slab request port.
  With no such slot the pager waits and tries the same page again.

The sampler takes samples strictly in sequence order. It starts sample ``s``
only when the pager has finished every lookup of ``s`` and every page of
``s`` is in a resident slot. A sample *completes* when the sampler issues its
last bank read. On completion the sampler clears in-use on every slot whose
last use equals ``s``. If a pager hit and a completion meet on one slot in the
same cycle, the hit wins: in-use stays set and last use takes the new number.
A slot with in-use set is never reallocated, so a page cannot be replaced
while a looked-up sample still needs it.

Within a sample the pages are looked up in corner order: corner 0 to 7,
each page at the first corner that lies in it, skipping clamped corners.

The number of samples that have been looked up but not completed is at most
the projected-query buffer's 8 queries of at most 24 samples, which is 192.
That is less than the 256 sequence numbers, so the equality compare is never
ambiguous, and a slot that sits unused across a wrap of the sequence number is
still reclaimable through its in-use bit. A sample needs at most eight pages,
and its pages were requested before any later sample's, so the oldest waiting
sample can always finish once its refills return.

Refills return in request order, 64 beats a page. Beat ``i`` (0 to 63)
carries voxel ``(X, Y, Z)`` of the page with ``X = {i[3], i[0]}``,
``Y = {i[4], i[1]}``, ``Z = {i[5], i[2]}``, so beat ``i`` goes to bank
``i[2:0]`` and consecutive beats fall in different banks. Channel ``c`` is in
bits ``[8c+7:8c]`` of the beat. ``pqs_refill`` writes each beat's four words
into its bank in cycles in which the sampler does not read that bank, and the
slot turns resident only in the cycle after the last word of beat 63 has been
written. At LANES = 8 the sampler reads every bank in every sampling cycle, so
refill writes wait for cycles in which the sampler is stalled or idle.

The model check of these rules (doc/paging_model.rst) fixed the following
details, which the RTL keeps:

- The request FIFO has one entry per slot, so a miss never waits for the
  request port. The refill's slot FIFO takes the slot when the request is
  issued, and each buffered beat carries its slot and beat number to its
  writes. The refill takes a beat only when its buffer has room.
- The pager takes the next sample in the cycle of the previous sample's last
  lookup. The sampler knows that the pager is done with sample ``s`` when
  the pager's lookup sequence (the number it looks up next) is not ``s``,
  which is exact because the pager is never more than 193 samples ahead.
- The sampler decides to start from the registers of the current cycle,
  finds each page's slot by tag, keeps those slots until the sample
  completes, and may decide in the cycle of the previous completion, so that
  samples follow without a gap.
- A completion never meets an allocation on one slot (allocation needs
  in-use clear), and an allocation never meets a refill write (the refill
  writes only filling slots), so hit over completion is the only same-slot
  priority. The last word's write and the change to resident happen at the
  same edge, and the sampler sees both in the next cycle.

The invalidate command (``CTRL.invalidate``) sets every slot free. It is
accepted only while the block is disabled and idle. Tags carry no frame
number, so software must issue it whenever the feature volumes change, or
pages of the previous frame keep hitting.

Sampling
--------

A sample takes ``32 / LANES`` cycles. In its first cycle and every
``8 / LANES`` cycles after, the sampler reads word ``w`` (0, 1, 2, 3) of every
unclamped corner from its bank. The cycle after each read, the crossbar puts
the eight corner words into the lanes' feature registers: lane ``l`` takes
bytes ``l, l + LANES, ...`` of every corner, and over the next ``8 / LANES``
cycles processes one of them a cycle, so that lane ``l`` handles channels
``c`` with ``c mod LANES = l``. A clamped corner's bytes are loaded as zero.

With pages resident, samples follow each other without a gap, also across
query boundaries. The one exception is LANES = 8 with queries of one view
each: a query's four samples then take 16 cycles, less than the lane
pipeline and the result buffer need to free the result, so each query's last
sample waits two cycles for the result before it. The sampler reads the next query's weights and divides
them by its view count while the current query is sampled. The end-of-query
token travels with a query's last sample. A query with no visible view sends
its token alone, which takes one sampler cycle.

Interpolation and accumulation
------------------------------

For each channel the lane computes seven lerps, along x, then y, then z:

.. code-block:: text

   lerp(a, b, f) = a + (((b - a) * f + 8) >> 4)        f in 0..15

   x_{dz,dy} = lerp(F{dz,dy,0}, F{dz,dy,1}, f_x)         four lerps
   y_{dz}    = lerp(x_{dz,0}, x_{dz,1}, f_y)             two lerps
   s         = lerp(y_0, y_1, f_z)                       one lerp

where ``F{dz,dy,dx}`` is the INT8 feature of corner ``{dz, dy, dx}``. The
rounding is half up, and every lerp result lies between its two inputs, so
``s`` is INT8. The lane then adds ``s * q_L`` (a 16-bit signed product) to the
channel's 24-bit accumulator. A query has at most 24 samples of at most
``128 * 255`` in magnitude, so the accumulator cannot overflow.

On the end-of-query token each channel's result is its accumulator saturated
to ``[-32768, 32767]``, and the accumulator restarts from zero for the next
query. A query with no visible view gives 32 zeros.

Results
-------

``pqs_result`` holds one query's result and sends it as four beats. Beat
``k`` carries channels ``8k`` to ``8k + 7``, channel ``8k + j`` in
``result_data[16j+15:16j]``. ``result_index`` is the query's index on every
beat, and ``result_last`` is set on beat 3. While the result port is
backpressured and the buffer is full, the lanes and then the sampler stall.

Through bus
-----------

``pqs_through_bus`` carries the 512-bit bus from the camera backbone to the
BEV decoder through two flop stages, so ``through_out_valid`` and
``through_out_data`` equal ``through_in_valid`` and ``through_in_data`` of
exactly two cycles before. The bus has no reset, so a reset of the block
neither drops nor delays its traffic, and ``through_out_valid`` is known two
cycles after ``through_in_valid`` is. Each stage's data flops are clock gated
by the valid bit entering that stage, and the valid flops are never gated, so
the data of an invalid beat is whatever the stage last held.

Configuration and control
-------------------------

The AHB-Lite slave runs on hclk, and the registers (``pqs_config``) on clk.
Each access crosses by a four-phase request and acknowledge handshake through
two-flop synchronizers. Address and direction are held in hclk registers
from the address phase and write data from the first data-phase edge, each
until the next transfer's, and read data and the response in clk registers
until the acknowledge falls. The held registers have no reset, so a reset on
one side cannot change what the handshake delivers. The slave holds
``ahb_hreadyout`` low until the acknowledge returns. A write raises its
request two hclk edges after its data was sampled, so that a ``hresetn``
that was already low at that edge has reached the slave first and the
master's reset-time data is never written.

Writes to the coefficients and the volume size are accepted only while the
block is disabled and idle, because a change while queries are projected or
pages are held would mix two configurations. Other such writes get an ERROR
response and change nothing. The interface specification lists every
register and response.

When ``CTRL.enable`` is cleared, the query port stops accepting queries, and
everything already accepted is projected, sampled and sent. ``STATUS.idle``
is set when the queue and the projected-query buffer are empty, the
projection, sampler, lanes and result buffer are empty and no slab request or
refill is outstanding. It is set two clk cycles after the last result beat is
taken, or six to nine cycles after the last refill beat if that came later,
and it is clear from the first cycle after a query is taken.

Clocks, resets and modes
------------------------

===== ======== ============================= ============================
Clock Port     Period                        Domain
===== ======== ============================= ============================
clk   ``clk``  889 ps (func), 10 ns (test)   everything but the AHB slave
hclk  ``hclk`` 2.5 ns (func), 10 ns (test)   ``pqs_ahb_slave``
===== ======== ============================= ============================

In func the clk period must be less than half the hclk period.

The modes are ``func``, ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) and
``capture`` (``scan_en`` = 0, ``test_mode`` = 1). clk and hclk are
asynchronous in every mode, and there are no clock muxes.

Each domain has a reset synchronizer, two flops clocked by the domain's
clock. In functional mode both the assertion and the release of the reset
are synchronized, so the block enters reset at a clock edge and the
handshake outputs never change between edges. Every other flop takes a
synchronous reset from the synchronizer, so all of them can be scan flops,
and no flop has an asynchronous reset. In ``test_mode`` the reset port drives
the synchronous reset directly.

The first clk edge at which ``rst_n`` is low loads the first synchronizer
flop, the second loads the second, and the block is in reset from then on. A
transfer can therefore still complete at the first two edges at which
``rst_n`` is low, and none completes at the third or any later edge until the
reset has been released inside the block. A transfer on a port completes only at an edge at which the logic behind
it is not in reset, and the four handshake outputs (``query_ready``,
``slab_refill_ready``, ``result_valid``, ``slab_request_valid``) are gated
with the registered reset, so no port accepts or offers a transfer while in
reset. A reset discards every query, page and result in the block, including
any accepted in the two cycles before it took effect.

The slab source and the result sink share ``rst_n`` with the block, because
refill beats carry no tag: a core reset must empty the source's queue of
requested pages too, or beats of old requests would fill new slots. The
integration notes say so.

While clk is in reset, the AHB slave answers an access with an ERROR
response, except as the interface specification gives for both resets
(Resets). While hclk is in reset, its request is low, so the clk side
completes or abandons the half-finished handshake on its own. An access that
overlaps a clk reset may get either response, since the slave sees the reset
through a synchronizer. An OKAY read returns correct data. Whether a write in
such an access took effect is not defined, since software must reprogram the
block after a reset.

Minimum reset lengths:

================== ======================================================
Reset              Minimum low time
================== ======================================================
``rst_n`` alone    4 clk cycles and 3 hclk cycles
``hresetn`` alone  4 hclk cycles and 3 clk cycles
both together      the longer of the two, overlapping by at least 4 clk
                   and 4 hclk cycles
================== ======================================================

Four cycles cover the two synchronizer stages, one cycle in reset for every
synchronous flop and one cycle of margin. The other clock's cycles cover the
far side's two-flop synchronizer of the handshake, so that a request or
acknowledge raised before the reset is seen to fall. With the clk period
under half the hclk period, the 4 hclk cycles of ``hresetn`` alone also
cover the clk side's capture, decode and execution of a cut access, so its
acknowledge has come and gone before the slave samples the acknowledge
again.

Clock gating and scan
---------------------

Clock gates (ICG cells behind ``pqs_clock_gate``, with their test enable on
``scan_en``) cover the through-bus data stages, the lane stages and
accumulators, the projection registers, the projected-query buffer entries
and the configuration registers. A stage's data flops are gated by the valid bit entering that stage, and valid
flops are never gated.

Full scan uses ASAP7 SDFH flops, swapped in after synthesis by our own odb
script, in chains of at most 500 flops stitched by location. The hclk flops
form a chain of their own, and no chain ends on a synchronizer's first stage.
``scan_in`` and ``scan_out`` are ports of the RTL, with ``scan_out`` tied low
until the chains are stitched.

Unit interfaces
---------------

The units meet at the boundaries below; everything else is inside one unit.
Valid and ready follow the usual rule (a transfer in every cycle in which
both are high).

============================== ==============================================
Boundary                       Signals
============================== ==============================================
queue to projection            ``point_request`` (projection), ``point_valid``
                               three cycles later with ``point_data[63:0]``
                               (x, y, z, index from bit 0), ``point_available``
                               (lookahead behind tail)
projection to visibility       ``projected_valid``, ``projected_index``,
                               ``view_ok[5:0]``, ``u0``, ``v0``, ``d0``
                               (``[5:0][14:0]`` each)
visibility to pager, sampler   ``buffer_valid[7:0]``, ``buffer_head[2:0]``,
                               two read ports (``*_select[2:0]`` to
                               ``*_entry``), ``query_release`` from the sampler
queue to sampler               ``weight_request`` (sampler), ``weight_valid``
                               two cycles later with ``weight_data[31:0]``;
                               ``query_release`` advances the head
pager to sampler, refill       slot table (tag, state, last use, in-use),
                               ``lookup_sequence`` (next sample to look up),
                               resident and completion updates
sampler to banks, crossbar     per bank read enable and address, crossbar
                               parity, clamp mask, word number
crossbar to lanes              corner words, load strobe, sample fractions,
                               weight, end-of-query flag
lanes to result                per channel result and write strobe
config to units                ``enable``, ``invalidate``, volume sizes,
                               coefficients, and ``idle`` from every unit
============================== ==============================================

Floorplan
---------

The die is a 5:4 rectangle at 53% starting utilization, counting standard
cells after scan insertion and macros over the core. The outline is derived
once, from the synthesized netlist of the frozen RTL. Every flop is counted
as the scan flop that replaces it (SDFHx\ *n* for DFFHQNx\ *n* of the same
flavour), and the ten fakerams are added at their LEF size: nine 256 x 64
at 16.72 x 42.0 um and one 256 x 32 at 8.36 x 42.0 um, 6,671 um2 in all.
The sum divided by 0.53 is the core area asked for. Core sides are whole
multiples of 1.35 um (five sites) by 1.08 um (four rows), which keeps 5:4
exactly on the site and row grid, so a core of *n* steps has 1.458 *n*\ :sup:`2`
um2 and we take the smallest *n* that covers the area asked for. Margins of
2.70 um at the sides and 2.16 um at top and bottom keep the die at 5:4 too.

Release 1.0 shows the rule at work. Its netlist (RTL of 3b56ffb) has 11,555
um2 of cells after scan, so with the macros it asks for 34,389 um2. That
needs 154 steps, a core of 207.90 x 166.32 um (34,578 um2, 52.7%) and a die
of 213.30 x 170.64 um (36,398 um2).

The RTL of Release 1.1 is frozen from commit a581de2 on, and with it the
outline. Its netlist has 10,558 um2 of cells after scan, which asks for
32,508 um2, so the core is 150 steps, 202.50 x 162.00 um (32,805 um2,
52.5%), and the die is 207.90 x 166.32 um (34,578 um2, against 36,398 um2
in 1.0). ``make outline`` gives these figures from the
flow's netlist, and the flow settings and the floorplan check hold them. A
later RTL change needs a reason from a report, a review or a failing test,
and keeps this outline.

The eight slab banks form a 2 x 4 block centred on the north edge, 98.88 x
86.02 um with the 2.016 um gap between its rows. Its top is the core top
taken down to the M4 pitch, so it leaves 75.98 um of the core under it
(80.30 um in 1.0). Each row holds two mirrored pairs whose pin edges face
one of two vertical channels, 16 um wide, that run the full height of the
block, so each channel serves four banks and holds their ports, hold
buffers and the first crossbar level. Halos around the banks are 1 um.
Refill and request pins spread along the north edge over the block, where
M5 is free above the SRAMs but for their supply straps.

The crossbar and the lane columns sit under the bank block, one column per
lane, with the lane registers placed in bit order by our slice-placement
script and the carry running up the column. A column starts 4 um under the
block and takes 55% of the height below it, in whole rows per bit. With
75.98 um under the block that is still six rows a bit, so a lane's 24-bit
words span 38.88 um. The sampler sits between the lanes and
the west channel, and the result buffer between the lanes and the south
edge. The query and weight SRAMs are in the south-west corner with their
pins facing east, ingress and queue beside them, and the projection units,
the visibility filter and the pager north of them. The AHB slave and the
configuration registers are in the south-east.

The through bus enters on M4 along the west edge and leaves along the east
edge at the height of the bank block. Stage-one flops stand in a strip along
the west edge and stage-two flops along the east edge, so each port hop is
short and the full-width hop gets a whole cycle. The pins take every third
M4 track of the block's height less 1 um at each end, which does not
depend on the outline. Over the bank block the hop runs on M6, where the
86 um block height gives about 1,300 tracks for 513 wires, and it needs no
repeaters (about 2 kOhm and 30 fF end to end).

The south pins are in three groups given as fractions of the die width:
queries from 4% to 30%, results from 34% to 62%, and AHB-Lite, scan, clocks
and resets from 66% to 97%.

Signals route on M2 to M7. M8 and M9 carry only the power grid.

Power grid
----------

The grid is a mesh from the block's M9 supply pins down to the M1 and M2
rails. Static IR drop must stay within 2% of 0.7 V per rail (14 mV) at the
workload's power, with 3 mW added for each SRAM since the fakeram views
carry no power. The block is fed over its M9 pins at the chip level, so M9
itself takes no drop in the block's own analysis, and every M9 pin must be
joined by the chip's grid. We size the block for about 1% (7 mV) and keep the
other half for routed designs that draw more and for the chip grid's share.

=========== ============================= ============= ======================
Layer       Shapes                        Pitch         Connection
=========== ============================= ============= ======================
M9          1.6 um vertical straps, pins  10.8 um       to M8 (V8, 0.114 um
                                                        cuts)
M8          0.6 um horizontal straps      10.512 um     to M5 (V5 to V7,
                                          (from the     0.078 um)
                                          core height)
M5, core    0.12 um vertical straps       5.4 um        to M2 (V2 to V4)
M5, SRAMs   0.408 um straps over each     4.0 um        to the SRAM's M4
            SRAM, from 2.0 um                           stripes
M1, M2      0.018 um rails                0.54 um       V1 along the rail
=========== ============================= ============= ======================

The two nets' straps run in pairs 2 um apart on M8 and M9, VSS first. On M8
each net must have a strap near each core edge, because the M5 straps and
the rails of the edge rows hang from the last M8 strap of their net, and
route-2 showed what a gap costs there: with no VDD strap in the top 8.2 um,
the top of the west bank channel reached 2.42% (runs/route_2.rst).

The first M8 pair is centred 0.86 um above the core's lower edge, so the
lowest VSS strap ends 0.56 um above that edge and the lowest VDD strap
3.16 um above it. The pitch then makes the top edge the mirror of the
bottom, with the highest VDD strap 0.56 um under the top edge and the VSS
strap of its pair 3.16 um under it. A core of height *H* takes *k* pitches
between its lowest and highest pair, where

  *p* = (*H* - 4.32 um) / *k*,

4.32 um being the 0.86 um offset, the 2.6 um from a VSS strap's centre to
its VDD partner's, the 0.3 um half width and the 0.56 um gap. *k* is the
smallest count that keeps *p* at or under 10.8 um, and *p* is taken down to
the 0.001 um grid, which leaves the top gap between 0.56 and 0.58 um. For
1.0's 166.32 um this gives 15 pitches of exactly 10.8 um. For 162.00 um it
gives 15 pitches of 10.512 um, so there are 16 pairs. 1.0's pitch fits only
where *H* - 4.32 um is a whole number of 10.8 um pitches (144 or 154 steps
near this size). A core of 149 steps with the 1.0 pitch, for example, would
leave its last VSS strap 8.56 um and its last VDD strap 5.96 um under the
top edge.

The spans and free ends of the drop table below that hang between M8 rows
are at most one M8 pitch long, so with *p* at most 10.8 um none of their
bounds grows, and a span between two straps drops by (*p* / 10.8)\ :sup:`2`.
The cost is in M6 tracks over the bank block. Each M8 strap there leaves a
row of M6 landing pads as tall as the strap is wide, about 10 tracks, and
17 straps cross the block's 86 um against 16 in 1.0.
M8 straps stay under 0.64 um, because each M5 to M8 stack leaves an M6 pad
as tall as the M8 strap is wide (M6.W.2). M5 straps over an SRAM stay under
the 0.48 um that M5.W.2 allows. The stacks from the SRAM straps land on the
same M8 rows as the core stacks, so they block no further M6 tracks for the
through bus.

M9 keeps 1.0's pitch and places its first VSS strap 4.0 um in from the
core's west edge, with VDD 3.6 um east of it. The supply pins therefore stay
on the same lines from the die origin as in 1.0 (VSS at 6.7 um and VDD at
10.3 um, then every 10.8 um), so a top grid at 10.8 um serves both releases.
pdngen builds a strap wherever its centre lies inside the core. At 202.50 um
that gives 19 VSS and 19 VDD straps. The last VSS strap ends 3.30 um inside
the core's east edge and the last VDD strap 0.30 um past it (8.70 and 5.10
um inside in 1.0). A strap whose centre falls less than 0.8 um inside the
east edge stands up to 0.75 um past it into the margin, as at core widths
of 191.70, 198.45 and 202.50 um.

Loads
~~~~~

Route-2's workload gives 89.0 mW at the typical corner. Sign-off counts
6.18 mW for each SRAM, the view's own 3.2 mW of read and write power on the
workload plus the 3 mW above, so the ten SRAMs draw 61.8 mW (8.8 mA each)
and the standard cells 27.2 mW (38.9 mA). The cells average 1.5 uA/um2 over
the rows, but reach 3.4 uA/um2 in the west bank channel and 5.3 uA/um2 in
its top 10 um, where the north pins' buffers and the first crossbar level
sit. An SRAM draws 12.6 uA/um2 over its area and the weight SRAM, half as
wide, 25 uA/um2. The SRAMs set the grid.

Resistances
~~~~~~~~~~~

Sign-off uses the kit's values, with M8 and M9 at 0.401 ohm per square
(the platform's view gives them none).

======================== =============== ==================================
Element                  Kit value       Per length or per stack
======================== =============== ==================================
M1 rail, 0.018 um        1.268 ohm/sq    70.4 ohm/um
M2 rail, 0.018 um        0.832 ohm/sq    46.2 ohm/um (27.9 with M1)
M5 strap, 0.12 um        0.463 ohm/sq    3.86 ohm/um
M5 strap, 0.408 um       0.463 ohm/sq    1.13 ohm/um
M8 strap, 0.6 um         0.401 ohm/sq    0.67 ohm/um
V1, V2, V3               17.2 ohm a cut
V4, V5                   11.8 ohm a cut
V6, V7                   8.2 ohm a cut
V8                       6.3 ohm a cut   0.09 ohm for a 5 x 14 array
M2 to M5 stack                           20.2 ohm (3, 2 and 2 cuts)
M5 to M8, 0.12 um strap                  3.5 ohm (8 cuts a level)
M5 to M8, 0.408 um strap                 0.71 ohm (40 cuts a level)
======================== =============== ==================================

Drop by layer
~~~~~~~~~~~~~

A strap that carries ``i`` per um between feeds ``s`` apart drops
``i r s^2 / 8`` at its middle, and a free end of length ``c`` drops
``i r c^2 / 2``. A stack drops its current times its resistance. The drops
of one path add. We take the cells at 5.3 uA/um2, the worst we saw, and the
SRAMs at their full current. For example, a core M5 strap feeds a column
5.4 um wide, so it carries 5.3 x 5.4 = 28.6 uA per um, and between M8 straps
10.8 um apart it drops 28.6e-6 x 3.86 x 10.8^2 / 8 = 1.6 mV.

======================================= ============ =========
Drop at the worst place, mV             Route-2 grid This grid
======================================= ============ =========
rails, 5.4 um span                      0.3          0.3
rails, 4.9 um end at a bank halo        1.0          1.0
M2 to M5 stack                          0.3          0.3
M5 core strap, 10.8 um span             1.6          1.6
M5 core strap, 8.2 um end at the top    3.7          none
M5 to M8 stack, core                    1.1          1.1
M8 over the banks                       5.3          1.3
V8 array                                0.3          0.1
bank strap, 10.8 um span                5.9          0.9
bank strap, 10 um end                   20           3.0
bank stacks                             3.9          0.4
weight SRAM strap, 10.8 um span         11.8         1.7
weight SRAM strap end (5.2, 8.3 um)     10.8         4.1
weight SRAM stacks                      7.7          0.8
======================================= ============ =========

These are estimates from the formulas above. With this grid a cell's path
(rails, both stacks, core M5, M8 and V8) comes to about 5.5 mV at worst, a
bank's to about 5 mV and the weight SRAM's to about 6 mV, each within the
7 mV we size for. The end figures run above what sign-off measures (route-2's
banks measured 10.9 to 16.7 mV in all), so the table serves to compare grids
and to find the weak layer, not to predict the figure.

The route-2 grid (M9 at 21.6 um, no VDD M8 strap in the top 8.2 um of the
core, SRAM straps of 0.12 um at 8.0 um) measured 2.42% on VDD and 2.75% on
VSS (route-2). Two places failed:

- The north edge of the west bank channel (VDD 17.0 mV at 88.6, 167.1 um).
  The M8 pairs started 4.0 um above the core's lower edge, so the last VDD
  strap ended 8.2 um below the top, while the last VSS strap reached it.
  The channel's rails and its two VDD M5 straps hung from that strap, and
  the channel's top is the densest part of the block. The M8 strap itself
  carried the banks' current to M9 pins 21.6 um apart, and the channel's
  rails run 4.7 um past the last M5 strap to bank 1's halo.
- The weight SRAM (VSS 19.3 mV, VDD 15.7 mV). At an 8.0 um pitch from
  2.0 um its 8.36 um width holds one 0.12 um strap of each net, which
  carries the whole 8.8 mA: about 12 mV on the strap between M8 straps and
  8 mV in its four 8-cut stacks. The banks, with two such straps a net,
  measured 10.9 to 16.7 mV for the same reason.

On route-2's routed database this grid measured 0.99% on VDD and 1.06% on
VSS (pdn-1). The SRAMs fell to 5.0 mV at most, and the worst place is now
the east side of the west bank channel at mid-height, where the rails run
4.7 um past the last M5 strap to bank 3's halo. M5 straps along the channel
edges would lower it further, but their M2 to M5 stacks would put M4 pads in
front of every bank pin, so they are held back while the margin lasts.

Timing plan
-----------

The bank read is the critical path and cannot be pipelined: 240 ps of SRAM
clock to output (218 ps typical with the 10% derate for a typical-only
view), the three butterfly levels and up to 150 um of wire into a lane
feature register, about 620 ps of the 862 ps left after uncertainty. The
fakeram views are typical only, so every figure that rests on them is an
estimate. Multipliers wider than 8 x 8 take two stages. LVT is the base
flavour, with SLVT held to at most 28% of cells.

Clock tree
----------

clk reaches 12,828 registers and 10 SRAMs, 9,278 of the registers behind one of
193 clock gates. The port budgets count from the mean clock arrival at the
registers, so the insertion delay itself costs no port time. What matters is
the spread. Registers on port paths must lie within 44.5 ps (5% of the
period) of the mean at every corner, and the setup uncertainty of 27 ps
leaves no room for skew between two registers that talk to each other. We
therefore aim at these figures at SS after the tree stage, which leaves
about 15 ps for the routed clock wires to move the arrivals:

============================================ ==========================
Figure at SS                                 Target
============================================ ==========================
Insertion delay, median                      about 380 ps, at most 420
Registers on port paths, from the mean       within 30 ps
All registers, 5% to 95%                     60 ps
Clock-pin slew at TT                         60 ps
============================================ ==========================

The insertion delay is what about a dozen BUFx12f stages over a 213 um die give
with the wires estimated as M5 (19 ohm/um against the platform's default 51).
A shallower tree would need larger leaf clusters, and those break the slew
target first.

Each clock gate is placed at the centroid of the registers it drives, before
the tree is built, and is sized to ICGx2. Synthesis leaves a gate beside its
enable logic, which can be 20 um away from its registers, and the gated
clock then runs back across the block to the root of its subtree. A gate
drives a single buffer, the root of its own subtree, which the builder makes
with leaf clusters of at most 15 registers. The largest gated net, each
through-bus stage, has 512 registers. A visibility buffer entry has 279.

The builder puts the gates on a tree of their own and delays that tree or
the register tree at the root, so that the gated and ungated registers reach
about the same median. It does so from its own estimate of each gate's
subtree, so individual gates land up to 40 ps either side of the median. We
read the result by leaf group (``reports/cts.txt``, one line a gate family)
after each tree build. A gate whose registers arrive more than 20 ps before
the mean of all registers gets BUFx2 cells ahead of its clock pin, in
rounds, until its group is within 8 ps of the mean (at most four a gate);
this runs before the timing and hold repairs, so that both see the later
launch. A gate that arrives late cannot be helped this way: its subtree has
to be built shorter, or its clock pin moved up the tree past the builder's
padding, which the tree stage does for a gate more than 20 ps late, from a
tap within 40 um. The ECO stage repeats the early check on the extracted
routing with 25 ps and 15 ps (runs/cts_trials.rst).

A gate whose registers stand in groups far apart (15 um linkage) gets a
copy on the same clock, enable and scan-enable nets for each group more
than 45 um from its largest group, a single register included, so that
each copy roots a subtree beside its registers (runs/route_7.rst,
runs/route_10.rst). Obstruction awareness is off, because with it the
branch for the refill registers, along the south edge of the bank block, was
built round the banks from 63 um away and came 53 ps late
(runs/cts_trials.rst).

The SRAM clock pins are taken off clk before the tree and hung afterwards on
a leaf net of the register tree within 30 um of the pin, the earliest one
there. The fakeram views want about 50 ps of hold on every input at every
corner. An SRAM clocked at the early edge of its neighbours gives the bank
read more time and its inputs more hold, while the paths into the SRAMs have
setup to spare.

Hold is repaired after the tree and again at global route with 15 ps of
margin, so that the routed and extracted clock, which moved register
arrivals by up to 20 ps in route-2, leaves no miss. The repair may use the
HB delay cells, which the platform bars elsewhere. Most of the misses are
scan links, where a flop's QN drives the next flop's scan input directly.
With plain buffers these took about three buffers a link (10,955 in all in
route-2); with the delay cells about one.
