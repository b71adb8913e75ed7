First pass through the back end on the place-2 database
=======================================================

Runs ``be-cts-1`` to ``be-final-1``: ``make cts``, ``global-route``,
``route``, ``finish``, ``gds`` and ``gds-bad`` in a folder of their own on 6
threads, from a copy of the ``place-2`` placed database (RTL of 186aa1d,
79,217 cells, see ``runs/place_2.rst``). The stages before the clock tree
were not run again, since their hash files belong to another RTL
(``make -o`` on the placed database and its hash). The flow is that of
b46208c, except where noted. Every figure below rests on the typical-only
fakeram views and is an estimate.

Clock tree
----------

The ten SRAM clock pins are taken off ``clk`` before the tree is built and
hung on the register tree afterwards. The tree has a BUFx12f root, BUFx4,
BUFx8 and BUFx12f buffers in LVT, and its wires are estimated with M5's
resistance and capacitance (19 ohm/um) in place of the platform's 51 ohm/um.
The tree builder splits ``clk`` into a branch for the 197 clock gates and
one for the 3,221 ungated registers, and builds a subtree under each gate::

  [INFO CTS-0011]  Clock net "clk" for macros has 197 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 3221 sinks.
  [INFO CTS-0036]  inserted 107 delay buffers

In ``be-cts-1`` each SRAM went onto the nearest ungated leaf net. The weight
SRAM then sat on a leaf 117 ps later than the flop that drives its read
enable (475 against 358 ps), which shows as -178 ps of hold skew. In
``be-cts-2`` each SRAM takes the leaf with the earliest clock among those
whose buffer lies within 30 um, so the bank read starts early and the SRAM
inputs gain hold. The SRAM leaves then sit at 365 to 415 ps at SS, at or
below the registers' median of 402 ps.

Hold repair after the tree added 13,137 buffers, 16% of the cells, and
left 6.6 ps at FF against the 15 ps asked for. Most of the 6,767 failing
endpoints were scan inputs. The chains are stitched by location, not by
leaf, so neighbouring flops in a chain often sit on different subtrees
(for example a visibility entry behind its gate at 255 ps feeding a sampler
flop at 306 ps at FF). Note that OpenSTA keeps the SDFH scan-input hold
checks with ``scan_en`` held at 0, so the functional SDC already times the
shift paths, and the flow's release of ``scan_en`` changed no figure.

Global route
------------

Global route ends with no overflow on any layer (3 min 6 s, 969,831 um)::

  M6 over the bank block: 1312 tracks, 237 to 587 nets cross a gcell column (45% at most), 175 to 247 of them through-bus nets

On global-route parasitics the routed clock moves the registers' arrivals
from 369 to 435 ps (5% to 95%, SS) to 384 to 492 ps, and setup falls to
-451.7 ps, mostly on long nets that ``repair_design`` then buffers. The
full repair was run twice and stopped both times by hand. Setup repair took
16 minutes and ended at -134.0 ps (287 endpoints, TNS -8.1 ns). Hold repair
then took 34 minutes to go from -31.8 to -1.5 ns of TNS at FF, with one
scan input stuck at -76.2 ps, and was still working. The committed stage
now caps that repair at 5% of the cells (``-max_buffer_percent 5``), and
that cap has not been run yet. ``be-grt-3`` used ``ROUTE_REPAIR=quick``,
which only fixes slew, capacitance and wire length, so that detailed
routing could be tried in the time left.

Detailed route, fill and GDS
----------------------------

Detailed routing took 38 minutes (33 min 50 s in the router, 14.5 GB peak)
and went from 25,590 markers to 4 by the seventh iteration, where they
stayed to the last. The four are the same on every bank pair::

  violation type: Metal Spacing
      srcs: inst:gen_bank\[2\].u_bank.u_sram.u_macro net:gen_bank\[0\].u_bank.read_data\[0\]
      bbox = (74.5300, 124.3200) - (74.5540, 124.3680) on Layer M4

The two bank rows abut at y = 124.32 um, and ``read_data[0]`` of each
upper bank lies on its lower edge, so its M4 wire cannot leave the pin
without touching the lower bank. A gap of a few tracks between the rows
would remove them. This is a floorplan change, and it was not made here.

``check_antennas`` found nothing, as the technology LEF has no antenna
rules. Fill, extraction and the timing and power reports took 4 min 22 s,
and the GDS 17 s. The GDS check counts the cuts on each via layer against
the vias of the DEF's signal nets. ``make gds-bad`` streams the same DEF
with the layer file's LEF paths counted from another folder, and fails as
it should::

  gds: FAIL vias V2: 26637 cuts in the GDS for 572516 signal vias in the DEF

On V1 and V6 the supply vias alone outnumber the signal vias, so the check
cannot see a loss on those two layers.

Before and after
----------------

============================== ========== ========== ========== ==========
Figure                         be-cts-1   be-cts-2   be-grt-3   be-final-1
============================== ========== ========== ========== ==========
setup WNS at SS (ps)           -107.5     -110.5     -315.8     -319.5
setup TNS at SS (ns)           -10.4      -4.6       -183.0     -164.1
worst hold at SS (ps)          +12.9      +12.9      -75.7      -99.4
worst hold at FF (ps)          +11.2      +6.6       -104.6     -112.7
hold TNS at FF (ns)            0          0          -32.3      -37.4
clk at registers, SS (ps)                 333 to 457 351 to 568 355 to 569
cells, taps and fill aside                95,709     95,973     95,973
hold buffers                   13,138     13,137     13,137     13,137
utilization (cells and macros)            59%        59%        59%
============================== ========== ========== ========== ==========

The stages took 15 min (``be-cts-1``), 22 min 50 s (``be-cts-2``), 10 min 3 s
(``be-grt-3``), 38 min 9 s (detailed route) and 4 min 22 s (finish).
Timing is from the flow's own reports (placement estimates after the tree,
global-route estimates, then OpenRCX at both corners), not from sign-off.
``be-final-1`` had no timing repair after the tree, so its setup and hold
show what the quick route leaves, not what the flow can reach.

What failed or went unchecked
-----------------------------

- Hold after global route: the routed clock breaks 2,781 hold checks that
  the tree's repair met, and the capped repair has not been run.
- The clk tree's spread (about 120 ps at SS after the tree, 200 ps routed)
  has not been reduced. It drives most of the hold buffers, and the port
  registers were not compared with the 5% window around the mean arrival.
- The power grid report read 20.6% drop on VDD with OpenROAD's default
  activity and pins as sources. It is not the sign-off figure and was not
  investigated.
- Sign-off was not run on this database.
