Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Two structural changes
made after the second routed run, the clock tree and the power grid, were
reviewed in the same way. Each row gives the failing case, its severity, the
fix (carried by the specification, or marked open) or why there is none, and
the test or run that covers it. Bench runs are named as in the test plan
(doc/verification.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 8-bit sequence numbers and a modulo compare, slots last used by
       sample 10 look "ahead" once samples 11 to 210 hit only other slots.
       Sample 211 needs eight pages, finds four slots and waits forever.
     - serious
     - In-use bit per slot, set on allocation or hit and cleared when the
       sampler completes the slot's last use. Replacement reads only the
       bit, and the compare is equality.
     - Murphi models with a wrapping sequence width; bench run ``wrap``
   * - R2
     - A query that no camera sees never produces a result, or would send
       the previous query's sums from gated accumulators.
     - serious
     - Every query opens a result; an unseen query sends 32 zeros in order.
     - bench run ``unseen``
   * - R3
     - Over a single bank row 42 um tall, M6 has too few tracks for the
       513-wire through bus and the refill word bus.
     - serious
     - The banks form a 2 x 4 block about 85 um tall (about 1,300 M6 tracks),
       and the bank supplies reach the mesh through M5 straps.
     - global route of the placed design, M6 use over the bank block in
       the run record
   * - R4
     - Thirteen 16 x 12 multiplies per fully pipelined projection unit cost
       29k to 55k cells for six units, far over the budget.
     - serious
     - Each query is projected once at the lookahead pointer, and each unit
       iterates over two shared multipliers.
     - cell count by unit at the first synthesis (run record)
   * - R5
     - A through bus on ``rst_n`` loses about 18 beats during a 16-cycle
       core reset, and the sender has no ready.
     - serious
     - The through bus has no reset; its valid is known two cycles after
       its input is.
     - every bench run checks the bus, through resets in run ``resets``;
       four-state simulation
   * - R6
     - After a core-only reset, beats of requests from before the reset
       fill slots allocated after it, because beats carry no tag.
     - serious
     - The slab source and the result sink share ``rst_n`` with the block;
       the interface specification and the bench's slab model say so.
     - bench run ``resets`` (core reset in mid-refill and mid-result)
   * - R7
     - Gating a stage's valid flop with its own valid repeats the last beat
       forever after a stream ends.
     - moderate
     - Data flops are gated by the valid entering their stage; valid flops
       are never gated.
     - every bench run ends in idle with beat counts on every port
   * - R8
     - The platform's fakeram models OR each write into the old word, so a
       reused queue entry or a refilled slot reads wrong data.
     - moderate
     - Our own models of both macros, where a write replaces the word and
       read data is valid only in the cycle after a read.
     - bench runs ``evict`` (over 256 queries, evictions) on RTL and
       netlists
   * - R9
     - A slot marked resident as beat 63 is accepted lets the sampler read
       a bank before the beat's last word is written.
     - moderate
     - A slot turns resident only after its last word is in the bank.
     - Murphi pipeline model with the write delay; bench runs ``random``
       and ``evict``
   * - R10
     - A ready output from a synchronously reset flop completes a transfer
       at the first edge of a reset, and the block then drops it.
     - moderate
     - Handshake outputs are gated with the registered reset. The reset is
       now synchronized on assertion too (case S4), so the rule is stated
       edge by edge: transfers may complete at the first two edges with
       ``rst_n`` low and never later.
     - bench run ``resets``
   * - R11
     - Resetting the held handshake registers returns read data 0 with an
       OKAY response.
     - moderate
     - Held address, data, direction and read data have no reset; only the
       handshake flops do.
     - bench run ``crossing`` (each side reset in each cycle of a transfer)
   * - R12
     - The buffer allowance left out port, SRAM hold and clock buffers.
     - moderate
     - The cell split carries 5.5k for these buffers and 2k for repair.
     - placed cell count by type (run record)
   * - R13
     - An 8 um bank channel with stock 2 um halos is 77% to 94% full.
     - moderate
     - Two channels of 12 to 16 um, each serving four banks, with halos of
       1 um or less.
     - placement density in the channels (run record)
   * - R14
     - 292 north pins squeezed into the bank channels take 88% of M5.
     - moderate
     - The north pins spread over the bank block, where M5 is free.
     - floorplan check of pin sides and layers in CI
   * - R15
     - At LANES = 8 every bank is read in every sampling cycle, so refill
       writes get no cycle while the sampler runs.
     - moderate
     - None: throughput is set with pages resident, and the specification
       states that refill writes wait for cycles the sampler leaves free.
     - workload figure at the chosen LANES; bench run ``evict``

Second review
-------------

These cases were found by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Pages of the previous frame stay resident with matching tags, so the
       first queries of a new frame hit and interpolate old features with
       no error shown.
     - serious
     - An invalidate command (``CTRL.invalidate``), accepted only while the
       block is disabled and idle, frees every slot. Software issues it
       whenever the feature volumes change.
     - bench run ``frames`` (two frames, and the expected results without
       the invalidate differ)
   * - S2
     - At a coarse level a visible view's upper corner can lie one voxel
       past the grid (u0 = 252.0 in a 256-voxel volume is 31.5 at level 3,
       corner 32), so the pager would request a page that does not exist.
     - serious
     - Where the upper corner is beyond the level's last voxel the axis is
       clamped: fraction zero, the outer corners neither looked up,
       requested, waited for nor read, and their data taken as zero.
     - bench run ``edge``; reference model
   * - S3
     - A sampler that starts as soon as a sample's pages are resident can
       finish before the pager's lookups of that sample land, leaving an
       in-use bit set for good and later starving the pager.
     - serious
     - The sampler starts a sample only after the pager has finished all
       its lookups, and a hit wins over a completion on the same slot.
     - Murphi models; bench runs ``workload`` and ``random``
   * - S4
     - Handshake outputs gated by an asynchronously asserted reset fall
       between clock edges, inside the setup window of a source that keeps
       running, which can lose or repeat a query.
     - moderate
     - Reset assertion is synchronized to the domain's clock as well as its
       release, so the outputs change only after an edge; the minimum
       reset length includes the two synchronizer cycles.
     - bench run ``resets``; static timing of the reset synchronizers

Review of the clock tree and power grid changes
-----------------------------------------------

This review covers the clock tree change (commits 001a56f and 3935972, and
the Clock tree section of the specification) and the power grid change
(f7d6bf2, f64327d and 3489bef). We read the flow scripts of both, the two
specification sections, the trial and run records, the trial logs and pdn-1's
sign-off outputs, recomputed the grid's derivation (the currents, resistances,
strap and stack drops that we checked agree, apart from the edge case in T10),
and ran read-only OpenROAD sessions on the cts-o1f and pdn-1 databases, with a
replay of the gate move and tree build on route-2's detailed placement in a
folder of its own. Nothing was routed, extracted or signed off for this review
and no TT figure was read, so each case that needs the changed design in full
names run ``route-3``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The SRAM clocks come late, not early. The rule ranks leaf buffers by
       their output arrival before the SRAM pin is connected. In cts-o1f
       the ten SRAM clock pins then arrive at 391.1 to 418.0 ps at SS,
       later than 95% of the registers (408.8 ps), and 10 to 23 ps after
       their own leaf buffers, which themselves ended 9 to 21 ps later than
       when they were chosen. The worst bank read (bank 5 into
       ``gen_lane[0].u_lane.feature_q[188]``) launches at 445.6 ps and is
       captured at 361.5 ps with the derates, so skew takes 84 ps from it
       instead of giving time. Slack is still 168.1 ps at the tree stage,
       but the SRAM inputs, with 50 ps of hold to meet, lose margin
       instead of gaining it.
     - moderate
     - Open. Rank the candidates by the arrival at the SRAM pin with the
       pin connected, and against the registers that capture its read.
       Until then the specification must not say that the SRAMs are
       clocked early.
     - The (SRAM) line of ``reports/cts.txt``; bank read setup and SRAM
       input hold in ``route-3``. No check fails on a late SRAM clock.
   * - T2
     - Without obstruction awareness the builder places tree cells over
       the SRAMs, and the stage legalizes them only after the SRAM hookup
       and the repair. The replay on route-2's placement built the same
       3,260 tree cells as cts-o1f, 58 of them inside an SRAM, among them
       the root buffer (bank 3) and the subtree roots of the sampler walk
       gate and of all eight visibility entries (bank 7), and 8 more in a
       halo. Legalizing them moved 71 tree cells by over 2 um (at most
       16.0 um), and with no repair in between it moved the sampler walk
       group from 386.0 to 410.9 ps (median at SS) and made it the latest
       group again (422.5 ps). The flow's repair runs before this
       legalization, so it timed that group 25 ps early. The nets to
       these cells cross the bank block on M5 to M7, and no global route
       has seen them under the new grid.
     - moderate
     - Open. Run ``detailed_placement`` directly after
       ``clock_tree_synthesis``, so that the SRAM hookup, the repair and
       the leaf-group report see legal positions.
     - cts-o1f's end-of-stage report (after legalization); ``route-3``
       global route over the bank block and hold after the tree.
   * - T3
     - The hold margin rests on a figure that the trial record
       contradicts. The specification keeps 15 ps of margin because the
       routed clock moved arrivals by up to 20 ps in route-2, but the
       trial record shows route-2's sampler walk group moving from a
       median of 396 to 456 ps once routed, and the latest register from
       433.6 to 512.6 ps.
       The tree stage itself ends with 1.1 ps of hold slack at FF in
       cts-o1f (2.2 ps in cts-h1), since legalization follows the repair
       (T2). Where the routed tree moves more than the margin, hold misses
       at FF after global route, whose repair is capped at 5% of the
       cells, and again on the extracted database.
     - moderate
     - Open. Correct the figure, and set the margin from ``route-3``'s
       leaf-group arrivals at the tree stage against those after routing.
     - ``route-3``: leaf groups at the tree stage and after routing, hold
       at FF after global route and after the ECO.
   * - T4
     - The records count 4,487 hold buffers for the adopted stage, from
       the repair's RSZ-0032 line. The cts-o1f database holds 6,115 cells
       named ``hold*`` (6,109 HB4xp67 and 6 BUFx2, all RVT). For route-2
       the line and the database agree (10,955), so the delay cells cut
       the count by 44%, not 59%, and the trial table and the
       specification's "about one a link" understate the cells.
     - minor
     - Open. Count the hold cells in the database in the stage's report
       and quote that count in the records.
     - Nothing yet.
   * - T5
     - The comment on the delay cells says that the ban keeps them from
       being resized. OpenROAD treats HB4xp67 as equivalent to BUFx2 to
       BUFx24, and the ban only keeps HB cells out as targets, so a later
       repair can turn a hold cell into a buffer and take back its delay.
       The tree stage's own hold repair did so to 6 of its cells. At SS
       the hold cells' outputs reach 255 ps of slew on placement estimates
       (12 over 200 ps, 52 over 150 ps) against 320 ps, before routed
       wire.
     - minor
     - No flow change. Global route repairs hold after ``repair_design``
       and setup repair, and the ECO after its setup repair, so a resized
       hold cell is caught there. A setup pass placed after the last hold
       repair would lose this. The comment should say that the cells can
       be resized into buffers.
     - Slew and hold at sign-off in ``route-3``.
   * - T6
     - Freeing the HB cells could leak them into setup repair or
       ``repair_design``. In the tree stage and at global route
       ``repair_hold`` is the last resizer command of the session,
       ``restrict_cells`` bans the cells again even when the repair fails,
       and in cts-o1f all 6,109 HB4 cells are hold cells.
     - none
     - None needed while ``repair_hold`` stays last. A resizer command
       added after it sees the ban again.
     - cts-o1f database; ``route-3`` for global route.
   * - T7
     - The ECO stage calls ``repair_timing -hold`` directly, so on the
       extracted database hold repair is back to plain buffers, three to
       four on each scan link in route-2, under a cap of 2% of the cells.
     - minor
     - Open. Use the ``repair_hold`` procedure in the ECO's hold step.
     - ``route-3``'s ECO log (hold buffers and hold left at FF).
   * - T8
     - The gate wrapper and the synthesized netlist name
       ``ICGx1_ASAP7_75t_L``, and after the tree all 193 gates are
       ``ICGx2_ASAP7_75t_L``. Sign-off's equivalence compares every
       register's clock with the synthesized netlist, and until now both
       sides had ICGx1.
     - minor
     - None expected. Both masters are ``latch_posedge_precontrol`` gates
       with the same pins and state table, the scan models are made from
       every Liberty cell, and LVS compares the layout with the netlist of
       the same database. No flop moves and every SE pin stays on
       ``scan_en``, so the chains do not change.
     - Equivalence, LVS and the scan shift simulation of ``route-3``,
       the first run whose netlist has ICGx2.
   * - T9
     - A gate moved to the centroid of its registers could land on an
       SRAM or among the FIRM slice registers and legalize far away. In
       the replay one centroid fell in bank 7's halo
       (``gen_projection[0].u_projection.u_output_u_gate``), and no gate
       legalized more than 1.56 um from its centroid. The slice registers
       are FIRM, so none of them moved.
     - none
     - None needed for this placement. A gate over an SRAM would move at
       most half an SRAM width (8.4 um), and the stage's log gives the
       largest move.
     - cts-o1f log (largest move 1.6 um); ``route-3`` tree-stage log and
       the slice check after routing.
   * - T10
     - The specification says that the 0.86 um M8 offset puts a strap of
       each net within 0.6 um of both core edges. The pairs start with
       VSS, so on pdn-1's database VSS is 0.56 um from the lower edge and
       VDD 0.56 um from the upper edge, while VDD's lowest strap is 3.16 um
       above the lower edge and VSS's highest 3.16 um below the upper edge,
       where route-2's grid had VSS at the edge. A core M5 strap then has a
       3.16 um free end on one net at each edge, 0.55 mV by the
       specification's own formula, where its table gives none.
     - minor
     - Open. Correct the sentence and the table row. The drop is well
       inside the margin, so the grid need not change.
     - pdn-1's drop (worst places at mid-height in the west bank
       channel); IR drop of ``route-3``.
   * - T11
     - The specification sizes the block for about 1% and keeps the rest
       of the 2% for the chip grid's share, but pdn-1 measured 1.06%
       (7.45 mV) on VSS, and the integration notes set no split. A top
       that takes its 1% brings VSS to 2.06%.
     - moderate
     - Open. Fix the split in the integration notes from ``route-3``'s
       figure, or lower the drop in the west bank channel, where both
       rails peak.
     - IR drop of ``route-3``. Nothing checks the split yet.
   * - T12
     - The integration notes still give ten M9 stripes a net at 21.6 um
       and route-2's drop. A top grid built from them joins every other
       stripe, while the block's drop was measured with all 19 stripes of
       each net as ideal sources. The stripes keep their first positions
       (VSS at x = 5.9 um, VDD at 9.5 um), and the notes' instance offsets
       of 216.0 and 237.6 um are 20 and 22 pitches, so two instances still
       share one top grid. Abutted at 213.30 um they would be 8.1 um out
       of step, and the top's VSS line at x = 211.1 um lies over the west
       instance, so the top must leave it out.
     - moderate
     - Open. Update the Supply and Placing two instances sections from
       ``route-3``'s views (10.8 um, 19 stripes a net, the new drop), and
       say which top lines fall over an instance.
     - Nothing covers the top grid's alignment yet.
   * - T13
     - The wider SRAM straps of the north bank row run up to y =
       168.43 um, 2.1 um below the north pins (170.56 um). On pdn-1's
       database 62 of the 292 north pins on M5 lie directly over such a
       strap and 81 within 0.1 um of one, against 12 and 18 with route-2's
       grid. Each of those nets must leave its pin's track inside that
       2.1 um strip, and the grid has only been globally routed (pdn-1, no
       overflow).
     - moderate
     - Open until ``route-3`` routes it. If markers gather there, end the
       north row's SRAM straps at their top M8 row, or place the north
       pins between the straps.
     - Router markers and DRC along the north edge in ``route-3``.
   * - T14
     - The wider straps could block the bank pins. The bank pins are M4
       shapes on the SRAM's pin edge, reached on M4 from the channel, and
       the nearest strap stays 1.66 um (weight SRAM) to 2.02 um inside
       that edge on every SRAM, with its vias only on the SRAM's own M4
       supply stripes.
     - none
     - None needed.
     - Detailed route of ``route-3``.
   * - T15
     - The grid's DRC was judged on a placed database in 80 of the 396
       windows. It brought a new marker class, V6.M7.AUX.2, with 1,866
       markers in those windows, each on a V6 cut of a 0.408 um SRAM
       stack.
     - minor
     - None for sign-off, which counts the class among those that stock
       blocks break and does not judge it. The other windows and the grid
       under signal wiring remain unchecked until a full run.
     - DRC of ``route-3``.
