marmande-pqs implementation report
==================================

``pqs`` is hardened flat as one ASAP7 macro with ten fakeram SRAMs, at
LANES = 2 and with 27 scan chains. Synthesis runs in OpenROAD-flow-scripts
(Yosys with the slang front end), and every later stage is one of our own
OpenROAD scripts in ``flow/``, each started by ``make`` from the database
of the stage before it. This report describes how the block was built and
how far it is closed. Its figures come from ``route-2``, the second pass
through every stage to GDS (RTL of 3b56ffb, flow of 3a5e90b), and each one
names its run. The run records in ``runs/`` give the tool lines behind
them.

Synthesis and size
------------------

Synthesis maps at the slow corner with LVT first, then RVT and SLVT, an
empty adder map and ABC left out (``-noabc``). DFFHQx4 is barred because it
has no scan twin. LANES = 2 gave the count nearest the planned 52,000
cells, and every allowed value was well over it (``synth-l2``,
``synth-l4``, ``synth-l8``). ``route-2`` synthesized to 81,129 cells and
had 99,281 after routing. The locked ceiling is 104,000.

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
and M9 mesh (0.6 um at 10.8 um on M8, 1.6 um at 21.6 um on M9), and the M9
straps are the block's supply pins. M6 and M7 carry only the landing pads
of the M5 to M8 stacks. The SRAMs' M4 supply stripes are crossed by M5
straps every 8 um that rise to M8 in a few stacks, so M6 over the bank
block stays free for signals. The via arrays of the stacks take cut pitches
that keep the V6 and V8 cuts at the kit's spacing.

In ``route-1`` the grid had 1.6 um M8 straps at 21.6 um and M5 straps at
10.8 um. The stacks under the wide M8 straps broke M6.W.2 and V7.M7.EN.1,
and the drop was 3.13% on VDD and 4.72% on VSS. ``route-2`` took the
narrower, denser M8 straps and halved the M5 pitch, which cleared DRC and
brought the drop to 2.42% and 2.75%. That is still over the 2% of the
specification, before any share for the top.

Scan
----

After the floorplan, an odb script swaps every DFFHQN for the SDFH of the
same drive and flavour, since OpenROAD's own scan replacement crashes on
this kit. After global placement, a second script stitches the flops by
location into 27 chains, one clock domain a chain, keeping each
synchronizer's two stages together so that no chain ends on a first stage.
``route-2`` has 25 chains of 494 flops, one of 478 and the hclk chain of
68, 12,896 flops in all, and the scan shift simulation passes through every
chain (``make scan-shift``).

Slice placement
---------------

Our slice-placement script places the lane registers in one column a lane
under the bank block, words side by side in pipeline order and bits in
order up the column, and the two through-bus stages in strips along the
west and east edges. Every such register is FIRM, and its site is kept for
the check after routing. Each stage-one flop drives its hop across the die
through an INVx8 placed beside it. Repair adds repeaters where a hop needs
them, because the unbuffered hops of ``route-1`` reached 0.81 ns of slew.
After routing and every repair in ``route-2``, none of the 2,626 slice
registers is more than one row from its site (``make check-slice``).

Placement and repair
--------------------

Global placement is timing and routability driven at a target density of
0.62. Before repair in detailed placement, every port that switches gets a
buffer beside its pin (BUFx4 in LVT from the flow of c8e5c8f on, HB3xp67 in
``route-2``). The front-end timing changes of the RTL took setup at
placement from -274.7 ps (``place-1``) to -33.9 ps (``place-3``), with
ideal clocks.

Clock tree
----------

The clk and hclk trees are built with the clock wires estimated on M5 and
with no non-default rule on the root nets, because repair after the tree
can stop with ODB-0445 otherwise. The SRAM clock pins are taken off clk
before the tree is built and hung afterwards on the ungated leaf with the
earliest clock within 30 um, so each bank read starts early. Setup and hold
are then repaired at SS and FF together, hold with 15 ps of margin.

The tree builder puts the 193 clock gates on a branch of their own, and the
gated registers then land late. In ``route-2`` clk reaches the registers
from 362 to 549 ps at SS, a skew of 187.2 ps at SS and 128.0 ps at FF
(``make check-clocks``), and hold repair added 10,955 buffers after the
tree. This spread sets most of what still fails at sign-off.

Routing
-------

Global route runs on M2 to M7 with a layer adjustment of 0.25, and repairs
timing again on its parasitics, with hold buffers capped at 5% of the
cells. It ended with no overflow in ``route-2`` (58 minutes with repair).
In ``route-1`` about half of the 513 through-bus hops crossed the bank
block on M6, and the rest routed around it. Detailed route took 25 minutes
and left no markers. The four spacing markers of ``route-1``, between the
abutting bank rows, went away with the 2.016 um gap. Filler cells, the
final database, extraction with the platform's single rule set, and the GDS
follow. The kit has no antenna rules.

ECO stage
---------

No ECO has been run on ``route-2``. The final figures will come from the
next full run and its ECO stage, and the table below keeps a column for
them.

Sign-off against the targets
----------------------------

Every figure of ``route-2`` below is from the whole ``signoff run`` on that
database or from our own checks on it. The SRAM views are typical only, so
every timing figure is an estimate.

=============================== =================== ======================== ============
Target                          Specification       ``route-2``              Final run
=============================== =================== ======================== ============
setup at SS, func               no negative slack   -81.3 ps, TNS -3.05 ns   not run
hold at SS, TT, FF              no negative slack   pass, -20.6 ps, -31.1 ps not run
port skew at SS                 44.5 ps             87.9 ps                  not run
clock-pin slew at TT            60 ps               134.5 ps                 not run
slew and capacitance            Liberty and SDC     113 and 1 pins over      not run
static IR drop, VDD and VSS     2%                  2.42%, 2.75%             not run
DRC, routing, LVS               clean               pass                     not run
SLVT share                      at most 28%         4.50%                    not run
slice registers moved           none                none of 2,626            not run
scan chains                     at most 500 flops   27, at most 494          not run
cells after routing             about 52,000        99,281                   not run
power on the workload           figure only         89.0 mW                  not run
=============================== =================== ======================== ============

Against ``route-1``, setup went from -137.3 to -81.3 ps, the worst hold
from -93.9 to -31.1 ps, port skew from 91.4 to 87.9 ps, clock-pin slew from
161.2 to 134.5 ps, the slew misses from 487 to 113 pins and the DRC markers
from 89 to none, while the cells after routing rose from 97,067 to 99,281.

Open items
----------

The block is not signed off. Setup, hold, port skew and clock slew wait on
a tree that balances the gated branches against the ungated ones. The
remaining slew and capacitance misses sit behind the HB3xp67 port buffers
of ``route-2``, which the flow now replaces with BUFx4. The static drop is
over 2% on both rails, and its split between the block and the top is not
set. No ECO has been run. Each miss stands in the pending list with its
figure.