First full pass to GDS and the whole sign-off
=============================================

Run ``route-1`` took the placement ``place-4`` (RTL of 3b56ffb, the frozen
RTL) through every stage after placement in ``build/flow`` on 8 threads:
clock trees, repair, global and detailed route, fill, the final database,
extraction and the GDS. ``signoff run signoff/pqs.toml --record`` then ran
whole on that database, the final GDS and the synthesized netlist, in all
three modes at SS, TT and FF. The stages are those of commit b46208c, with
one difference: the hold repair at global route had no cap on its buffers
(it added 91, far below the cap that b46208c sets). Detailed route, fill
and the GDS were started by hand with the same scripts, since the bench
changes in design.json would have made ``make`` synthesize again (the hash
no longer takes that file).

Placement ``place-4``
---------------------

``place-4`` carries the offer buffer and the copied walk entry of
3b56ffb. The pager's ``slab_request_ready`` paths are gone; what fails
before any timing repair is a projection sum behind a weak flop (-81.7 ps,
``depth_sum_q[2]`` with 279 ps of output slew) and the sampler's copy of the
walked entry behind the select's buffer tree (-12.0 ps). Both passed once
the tree was built and repair had run::

  func: wns max -81.75 tns max -1048.51 worst slack max -81.75 worst slack min -5.58
        15  worst    -81.7  gen_projection to gen_projection
         7  worst    -12.0  u_sampler to u_sampler

Stages
------

========================= ========== ==================================================
Stage                     Time       Result
========================= ========== ==================================================
clock trees and repair    4 min      3,288 tree cells, 4,136 hold buffers (+4.7% area)
global route and repair   33 min     no overflow; 52 buffers, 389 resized, 91 hold buffers
detailed route            33 min     64 iterations, 25,209 markers after the first, 4 left
fill, extraction, reports 4 min      486,034 fillers, 97,411 nets extracted
GDS                       17 s       every via layer present
whole sign-off            24 min     22 checks pass, 6 fail
========================= ========== ==================================================

Global route used 44.8% of M2, 39.0% of M3, 28.8% of M4, 15.9% of M5,
21.5% of M6 and 3.9% of M7, with no overflow on any layer. Over the bank
block, M6 carries 230 to 604 nets a gcell column (46% of its tracks at
most), 153 to 259 of them from the through bus. The routing congestion map
is ``doc/images/congestion.png`` and the routed layout
``doc/images/routed.png``.

Timing by stage, SS and FF, in ps (the flow's own figures, ``cts_timing.txt``,
``global_route_timing.txt`` and ``final_timing.txt``; sign-off's follow)::

  cts_before_repair slow: setup wns -121.2 tns -10725.0, hold wns -82.6
  cts slow: setup wns -27.7 tns -126.3, hold wns -78.1
  global_route_before_repair slow: setup wns -345.6 tns -77579.6, hold wns -88.4
  global_route slow: setup wns -124.2 tns -7535.2, hold wns -92.8
  final slow: setup wns -137.3 tns -8689.4, hold wns -93.9 tns -107.8
  final fast: setup wns 0.0 tns 0.0, hold wns -57.0 tns -81.6

Sign-off
--------

The whole run gave SIGNOFF FAIL, with 22 checks passing (lock, size,
structure, placement, design, bench, equiv, coverage, crossings, grid, lvs,
power, macros, parasitics, gatesim, rtl, mutants, exceptions, constrained,
sdc, corners, goals) and six failing. Power on the workload came to
87.8 mW. The failing items, each now a row in signoff/pending:

============================== =========================================================
Item                           Figure
============================== =========================================================
slack setup/func/SS            -137.3 ps, 178 of 26,695 endpoints, TNS -8.70 ns
slack hold, every mode         -93.9 ps at SS, -69.4 at TT, -57.0 at FF, one endpoint
                               in func (d0[10]/SI of projection 5), up to 8 in the others
clocks port_skew               91.4 ps against 44.5 ps at SS (527 of 2,377 port registers)
clocks slew at TT              161.2 ps against 60 ps on 6 visibility clock pins
electrical slew                487 pins over 320 ps, worst 0.81 ns (through-bus hops)
electrical port_buffers        180 ports with no buffer
ir                             VDD 3.13%, VSS 4.72% against 2%
drc                            M6.W.2 (77), V7.M7.EN.1 (12) in 80 of 396 windows
routing                        4 M4 spacing markers at the bank rows
============================== =========================================================

Worst paths by mode and corner (sign-off's ``timing/MODE/CORNER``): setup
in func mode is -137.3 ps at SS (visibility buffer entry to the sampler's
``sample_u_q``), +103.5 ps at TT and +169.2 ps at FF; shift and capture
have over 6 ns of setup slack at every corner. Hold fails in every mode on
the same scan link into ``gen_projection[5]`` ``d0[10]``.

Causes
------

The clock tree sets most of what fails. The tree builder puts the 193
clock gates on a tree of their own and the registers on another, and the
gated branches then land from 370 to 559 ps at SS against a median of
about 406 ps (``make check-clocks``: skew 188.8 ps at SS, 134.1 ps at FF).
The worst setup path launches from a visibility entry clocked at about
552 ps and is captured in the sampler at about 404 ps. The same spread puts
527 port registers outside the 44.5 ps that the clocks check allows, and
it makes the scan link into ``d0[10]`` a 94 ps hold miss. Repair does not
mend that link, because its driver ``accumulate_continue_q`` also starts
the unit's worst setup paths, and hold repair will not slow a pin whose
setup slack is negative (RSZ-0064 after more than 2,000 iterations at
global route). Balancing the gate branches after the tree by inserting
delay on early gates and moving late gates one level up, tried in a
scratch run before repair, narrowed the 5% to 95% range of the arrivals
from 73 to 39 ps but left the extremes and worsened hold TNS, so it is not
in the flow.

The through-bus hops (stage one to stage two) were don't-touch and
unbuffered, which the plan's reading of R3 allowed because the hop would
run on M6 over the bank block. About half of them run around the block,
and the routed hops reach 0.81 ns of slew. The flow inserts no port
buffers yet. The IR drop sits in the M5 and rail mesh (the M9 straps are
the pins): the VDD worst is at the clk root buffer just under the bank
block and the VSS worst at the top edge in the west bank channel. The two
DRC rules come from the stacks between the 0.12 um M5 straps and the
1.6 um M8 straps, whose M6 pads are 1.6 um tall. The routing markers sit
where the bank rows abut: each north bank's ``read_data[0]`` pin is 24 nm
from the obstruction of the bank under it.

Our own checks on the final database all passed: slice placement (2,626
registers, none moved), SLVT 4.62% of 97,067 cells, utilization 57.8%,
clock insertion and skew (figures above, no limit), the scan shift
simulation (27 chains, 12,896 flops, 108 s) and the four-state check.

What was not run: no ECO on the routed database, and the DRC deck ran on
80 of the die's 396 windows, as sign-off draws them.
