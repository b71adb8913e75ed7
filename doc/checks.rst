marmande-pqs layout and scan checks
===================================

Sign-off judges timing, power, routing and the physical rules of ``pqs``.
A few targets of the block are not among its checks, so we measure them
with our own scripts, which run on the database of any stage of the flow
(``final`` by default). Each prints one line that starts with ``PASS`` or
``FAIL`` and gives its figures, and exits non-zero on ``FAIL``. A check that
cannot run (a missing database or input file, an empty set of cells or
pins, a line it cannot read, a tool crash) prints no ``PASS`` line and fails
as well.

.. code-block:: text

   make check-layout CHECK_STAGE=final      slice, cells and clocks
   make scan-shift CHECK_STAGE=final        scan shift simulation
   make check-slice CHECK_STAGE=detail_place   one check on an earlier stage

Outputs go to ``build/checks/FLOWDIR-STAGE/``, and the checks use four
threads (``CHECK_THREADS``).

Checks and limits
-----------------

============== ============================================ ====================== =====================================
Target         Measures                                     Limit                  Source of the limit
============== ============================================ ====================== =====================================
check-slice    distance of every slice-placed register      one row height         block requirements, Slice placement
               from the site in ``slice_sites.csv``         (0.27 um), none
                                                            missing
check-cells    SLVT share of the standard cells             28% of cells           specification, Timing plan
check-cells    utilization, two ways (see below)            none, figures only
check-clocks   insertion delay and skew of clk and hclk     a built tree, and an   see below
               at SS and FF                                 arrival at every
                                                            clock pin
scan-shift     every chain shifts a random pattern with     exact match            specification, Clock gating and scan
               exactly its stitched length, and no chain
               ends on a synchronizer's first stage
============== ============================================ ====================== =====================================

Slice placement
---------------

``flow/slice_place.tcl`` writes the site of every lane register and
through-bus stage flop it places to ``slice_sites.csv`` beside the
databases. ``check-slice`` finds each of them in the stage's database and
takes the distance between the instance origin and the assigned site. It
counts the registers that moved at all and fails when any is more than one
row height away or no longer exists. Because it compares origins, a flop that
repair only resized keeps its distance of zero.

SLVT share and utilization
--------------------------

``check-cells`` counts every standard cell whose master has a signal pin,
tie cells included. Cells with no signal pin are physical only (fillers,
decaps and taps). They are listed by kind and not counted, because the
share would otherwise drop as the filler grows. Macros are not standard
cells. The flavor comes from the cell name (``_L``, ``_R``, ``_SL``), and a
name without one fails the check.

Two utilization figures are printed. The first is standard-cell and macro
area over the core area, the measure the floorplan was sized with (53% at
the start). The second is standard-cell area over the core area less the
macros, which shows how full the rows are. Neither has a limit here.

Clock tree
----------

``check-clocks`` runs one OpenROAD session a corner (SS, then FF) with the
functional SDC and propagated clocks. A routed database is extracted with
the platform's OpenRCX rules. A database with global-route guides (the
``global_route`` stage) is estimated from them. Before that, the check
routes globally itself, which takes a few minutes, and keeps that routed
copy in its folder for the second corner. The log says which was used.

For each clock the sinks are the clock pins of every register and SRAM that
the timer reaches from that clock. The figures are the late arrivals of the
rising edge at those pins: minimum, mean and maximum insertion delay, and
the skew as maximum less minimum, over all sinks and over the registers
alone. Late arrivals carry the SDC's 5% derate and start at the clock edge
on the port, so they include the BUFx2 driving cell that the SDC puts on
every input. Note that ``report_clock_latency``
gives a larger skew for the same tree, because it takes the earliest
arrival from the early (derated down) analysis and the latest from the late
one.

Neither the specification nor the block requirements give a limit for
insertion delay or skew, and sign-off already holds the skew of the
registers on port paths and the clock slew at the register pins. The check
therefore fails only where there is no tree to measure:

- a register or SRAM clock pin that no clock reaches,
- a pin that cannot be traced back to a clock port through buffers,
  inverters and clock gates,
- a pin that the port feeds with no buffer or inverter in between, which is
  what an ideal or unbuffered network looks like after placement.

Clock gates are passed through but do not count as buffers.

Scan shift
----------

``scan-shift`` writes the gate-level netlist of the stage's database
without its physical-only cells, reads the chains from ``scan_chains.txt``
(written by the stitch stage and again by the scan-end stage) and simulates the netlist in Verilator with ``test_mode`` and ``scan_en``
high. Cell models are generated from the ASAP7 Liberty files by Yosys
(``tb/scan/gen_cell_models.py``), which leaves out the integrated clock
gates, so the generator writes those itself as a latch on the enable while
the clock is low. The SRAMs use our models in ``tb/models``.

The simulation has no delays, so it shows that every chain is connected
and clocked as stitched. Shift timing is left to sign-off's ``shift`` mode.
The clk chains are shifted first with hclk stopped, then the hclk chain
with clk stopped, so a flop on the wrong clock breaks its chain. Each phase
runs for the longest chain's length plus 256 cycles with a random bit on
every ``scan_in``. A chain passes when every bit leaving ``scan_out`` after
the chain has filled equals the bit that entered exactly its length earlier,
inverted once per SDFH stage (the flop has only ``QN``) and once per
inverter on a link, and when the output of a chain whose clock is stopped
never moves. Before the simulation, the flop behind each ``scan_out`` is
traced through buffers and inverters, and the check fails when it is a
synchronizer's first stage (``stage_q[0]``) or is not the last flop listed
for that chain.

Damaged inputs
--------------

Every check has a ``-bad`` target that runs it on a damaged copy of its
input, held in memory or in the check's own folder, and fails if the check
passes or misses one of the planted faults.

================= =============================================================
Target            Damage
================= =============================================================
check-slice-bad   one register moved three rows, one moved one site (counted,
                  not failed), one removed (``tests/cases/check_slice_damage.tcl``)
check-cells-bad   LVT, then RVT, cells swapped to SLVT until SLVT holds 30% of
                  the cells (``tests/cases/check_cells_damage.tcl``)
check-clocks-bad  one clk register with its clock pin left open, one moved onto
                  the clk port net (``tests/cases/check_clocks_damage.tcl``)
scan-shift-bad    the hclk chain's ``scan_out`` moved onto a synchronizer's first
                  stage in the database (``tests/cases/scan_damage.tcl``), and
                  one link of chain 3 tied low in the written netlist
                  (``tests/cases/scan_break_link.py``)
================= =============================================================
