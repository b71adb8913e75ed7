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
       iterates over two shared multipliers. From Release 1.1 each unit has
       one multiplier and takes a point every 16 cycles (rows A1 to A8).
     - cell count by unit at the first synthesis (run record), and again
       for 1.1 (runs/synth_1_1.rst)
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
names run ``route-3``. The Fix column gives each case's state after the
release run ``route-8``, with the commit or run that closed it.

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
     - Open. The tree stage still hangs each SRAM on the leaf net within 30 um
       whose buffer output arrives earliest, timed before the pin is connected
       (flow/cts.tcl). Trial cts-r3 moved late SRAM pins up the tree, loaded
       level-6 nets and was not taken (ea54072, runs/cts_trials.rst). In
       ``route-8`` the SRAM clock pins arrive at 392.0 to 414.9 ps at SS at the
       tree stage, where the ungated registers' median is 383.0 ps, and at
       420.2 to 495.4 ps on the final database, against a mean of 376.3 ps. The
       specification's Clock tree section still says that the SRAMs are clocked
       early. In 1.1's ``route-10`` they arrive at 399.6 to 453.8 ps at SS on
       the final database, against a register mean of 398.4 ps
       (runs/route_10.rst).
     - The (SRAM) line of ``reports/cts.txt`` and the SRAM line of ``make
       check-clocks``; bank read setup and SRAM input hold at sign-off, where
       ``route-8``'s thinnest hold (+0.47 ps at FF) is into bank 3's address
       pin. No check fails on a late SRAM clock.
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
     - Closed in ea54072. The tree stage runs ``detailed_placement`` right
       after ``clock_tree_synthesis`` (flow/cts.tcl), so the SRAM hookup, the
       repairs and the leaf-group report see legal positions. Every full run
       from ``route-4`` on carries it.
     - Trial cts-r3 on route-3's placement (runs/cts_trials.rst); global route
       and hold after the tree from ``route-5`` to ``route-8``.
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
     - Open. Neither part of the fix was made. The specification's Clock tree
       section still gives route-2's 20 ps, and the tree stage and global route
       still repair hold with 15 ps of margin (flow/cts.tcl,
       flow/global_route.tcl), not with a margin set from measured shifts. In
       ``route-8`` hold at FF ended at 14.9 ps at the tree stage and 15.0 ps at
       global route, and read -0.4 ps on the extraction at the ECO's start, so
       the routed clock took a little more than the margin. The ECO's hold
       repair brought it to +0.5 ps (sign-off +0.47 ps). In 1.1's ``route-10``
       FF hold read +11.0 ps at the tree stage, +4.7 ps at global route and
       -0.5 ps at the ECO's start, and +10.3 ps at sign-off.
     - Leaf groups and hold in each stage's report; hold at FF after global
       route, at the ECO's start and after the ECO (``route-8``: 15.0, -0.4 and
       +0.5 ps).
   * - T4
     - The records count 4,487 hold buffers for the adopted stage, from
       the repair's RSZ-0032 line. The cts-o1f database holds 6,115 cells
       named ``hold*`` (6,109 HB4xp67 and 6 BUFx2, all RVT). For route-2
       the line and the database agree (10,955), so the delay cells cut
       the count by 44%, not 59%, and the trial table and the
       specification's "about one a link" understate the cells.
     - minor
     - Open. The tree stage's report (``reports/cts.txt``) still counts only
       the tree buffers. route-3's 6,064 is the repair's own count
       (implementation report), and no record since gives a count from the
       database. ``route-8``'s tree stage logged 6,838 inserted hold buffers
       (RSZ-0032).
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
     - Closed in ea54072, with no flow change. The comment on ``repair_hold``
       (flow/corners.tcl) now says that a later setup repair may resize a delay
       cell into a buffer, so hold repair comes after setup repair in every
       stage. It does in the tree stage, in both global-route rounds and in the
       ECO, whose last step is a hold pass. ``eco_vt``, after the ECO, changes
       only threshold flavours at the same size, and made no swap in
       ``route-8``.
     - Slew and hold at sign-off, passing from ``route-7`` on (``route-8``: no
       slew pin over, hold +0.47 ps at FF).
   * - T6
     - Freeing the HB cells could leak them into setup repair or
       ``repair_design``. In the tree stage and at global route
       ``repair_hold`` is the last resizer command of the session,
       ``restrict_cells`` bans the cells again even when the repair fails,
       and in cts-o1f all 6,109 HB4 cells are hold cells.
     - none
     - None needed. ``repair_hold`` is still the last resizer command of the
       tree and global-route sessions (flow/cts.tcl, flow/global_route.tcl),
       and only the FIRM-register fit, which swaps SDFH masters, follows it.
       The second global-route round of 810f68b runs its setup repair after the
       first ``repair_hold``, so it sees the ban again.
     - cts-o1f database; ``route-3`` for global route.
   * - T7
     - The ECO stage calls ``repair_timing -hold`` directly, so on the
       extracted database hold repair is back to plain buffers, three to
       four on each scan link in route-2, under a cap of 2% of the cells.
     - minor
     - Open. Both hold steps of the ECO still call ``repair_timing -hold``
       (flow/eco.tcl), so they repair with plain buffers. In ``route-8`` they
       inserted 20 and 1 buffers (RSZ-0032), and FF hold ended at +0.47 ps at
       sign-off.
     - The ECO log (hold buffers) and hold at FF after the ECO in ``route-8``.
   * - T8
     - The gate wrapper and the synthesized netlist name
       ``ICGx1_ASAP7_75t_L``, and after the tree all 193 gates are
       ``ICGx2_ASAP7_75t_L``. Sign-off's equivalence compares every
       register's clock with the synthesized netlist, and until now both
       sides had ICGx1.
     - minor
     - None needed. Both masters are ``latch_posedge_precontrol`` gates with
       the same pins and state table. ``route-3``, the first run whose netlist
       has ICGx2, passed sign-off's equivalence and LVS and our scan shift
       simulation (runs/route_3.rst), and so has every full run since,
       ``route-8`` included.
     - Equivalence, LVS and the scan shift simulation of ``route-3`` to
       ``route-8``.
   * - T9
     - A gate moved to the centroid of its registers could land on an
       SRAM or among the FIRM slice registers and legalize far away. In
       the replay one centroid fell in bank 7's halo
       (``gen_projection[0].u_projection.u_output_u_gate``), and no gate
       legalized more than 1.56 um from its centroid. The slice registers
       are FIRM, so none of them moved.
     - none
     - None needed. The tree stage's log gives the largest move of the
       legalization after the gates move: 5.1 um in ``route-8``, with 210 gates
       moved (17 of them the copies of commit 780e807). No slice register moved
       in any full run from ``route-3`` on.
     - cts-o1f log (largest move 1.6 um); the tree-stage log and the slice
       check of every full run (``route-8``: 2,626 registers, none moved).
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
     - Fixed in 2909ad0. The specification's Power grid section and the comment
       in flow/settings.tcl now say that one net's M8 strap lies within 0.6 um
       of each core edge and the other net's 3.16 um in, at about 0.5 mV. The
       Drop by layer table still has no row for that 3.16 um end. The grid did
       not change.
     - pdn-1's drop; IR drop of ``route-3`` to ``route-8`` (``route-8``: VDD
       1.02%, VSS 1.00%).
   * - T11
     - The specification sizes the block for about 1% and keeps the rest
       of the 2% for the chip grid's share, but pdn-1 measured 1.06%
       (7.45 mV) on VSS, and the integration notes set no split. A top
       that takes its 1% brings VSS to 2.06%.
     - moderate
     - Closed in e99054a. The integration notes' Supply section gives the block
       the drop it measured and the top the rest of the 2%, with ``route-8``'s
       figures since 23dd7df (VDD 1.02% and VSS 1.00%, leaving 0.98% and
       1.00%). VDD is 0.02% over the 1% the block was sized for. Nothing in the
       flow checks the split.
     - IR drop at sign-off in every full run. Nothing checks the split.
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
     - Closed in e99054a. The Supply and Placing two instances sections give 19
       stripes a net at 10.8 um and the two top lines to leave out over each
       instance (VSS at x = 211.1 um, VDD at -1.3 um), from ``route-8``'s views
       since 23dd7df.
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
     - Closed with no change. ``route-3`` routed the north pins' nets over the
       wider straps with 0 router markers and passed DRC, and so has every full
       run since (``route-8``: 0 markers, DRC passes).
     - Router markers and DRC of ``route-3`` to ``route-8``. Sign-off's DRC
       runs on 80 of the die's 396 windows (T15).
   * - T14
     - The wider straps could block the bank pins. The bank pins are M4
       shapes on the SRAM's pin edge, reached on M4 from the channel, and
       the nearest strap stays 1.66 um (weight SRAM) to 2.02 um inside
       that edge on every SRAM, with its vias only on the SRAM's own M4
       supply stripes.
     - none
     - None needed.
     - Detailed route of ``route-3`` to ``route-8``, 0 markers.
   * - T15
     - The grid's DRC was judged on a placed database in 80 of the 396
       windows. It brought a new marker class, V6.M7.AUX.2, with 1,866
       markers in those windows, each on a V6 cut of a 0.408 um SRAM
       stack.
     - minor
     - None for sign-off, which counts the class among those that stock blocks
       break and does not judge it. Every full run from ``route-3`` on passed
       DRC with the grid under signal wiring. In ``route-8`` the deck ran in 80
       of the 396 windows and counted 33,685 markers in 17 rules that sign-off
       does not judge. The other 316 windows remain unchecked.
     - DRC of ``route-3`` to ``route-8``.

Review of the early-gate delays at the tree stage
-------------------------------------------------

This review covers commit 00bb1ec: the tree stage and the ECO put BUFx2 cells
ahead of the clock pin of every gate whose registers arrive early, and global
route and the ECO repair with slew, capacitance and setup margins. We read the
changed scripts, the tree trial, route-3 and route-3f records, the cts-ta,
cts-tb and cts-tc logs and reports, and the log of a global route of cts-ta's
database made with the committed script. We ran read-only OpenROAD sessions
on cts-ta's tree database (placement estimates, SS, FF and TT) and on
route-3f's final database. Nothing was routed, extracted or signed off for
this review and the shift and capture constraints were not timed, so each
case that needs routed figures names the run that covers it. Run route-4
was stopped after global route (runs/route_4.rst); route-5, commit 2cb51eb,
is the same change without the global-route margins, and its figures were
added to the rows after the review (runs/route_5.rst). The Fix column gives
each case's state after the release run ``route-8``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T16
     - The target could differ from the mean that the port skew check
       uses. It does not in kind: the procedure averages the same register
       clock pins (gates and SRAMs left out) and the same midpoint of early
       and late latency as the SDC's mean arrival. It does so at SS only,
       on placement estimates, and once before any cell goes in. In cts-ta
       it aimed at 393.7 ps, and the delays themselves then raised the mean
       by 4.9 ps (1,867 registers moved 33 ps on average), so after repair the
       mean is 398.6 ps and the delayed groups sit from 12.4 ps early
       (``gen_projection[5]`` horizontal gate) to 4.1 ps late.
     - none
     - None needed. The drift is a tenth of the 44.5 ps limit. ``route-8``
       measured port skew of 34.5 ps at SS, 27.0 ps at TT and 24.1 ps at FF,
       with 0 of 2,382 port registers over.
     - cts-ta database (this review); port skew at every corner from
       ``route-5`` to ``route-8``.
   * - T17
     - A delay sized at SS could miss at FF or TT. On cts-ta's database the
       23 delayed groups lie -12.4 to +4.1 ps from the mean at SS, -8.4 to
       +2.1 ps at FF and -10.0 to +2.8 ps at TT, and through-bus stage one
       at -2.7, +0.3 and -0.3 ps. A BUFx2 scales with the tree's own cells.
       Our estimate of port skew on 1,804 port registers (a path search
       from the inputs and to the outputs, which misses some, since
       sign-off counted 2,382 in route-3) is 30.2 ps at SS
       (``u_through_bus.out_valid``, ungated), 20.2 ps at FF and 22.5 ps at
       TT.
     - none
     - None needed. ``route-8`` meets the port skew limit at every corner
       (T16).
     - cts-ta database (this review); port skew of ``route-5`` to ``route-8``.
   * - T18
     - The change helps only groups that are early at the tree stage. The
       routed tree moves groups by tens of ps from the placement estimate
       (stage one from 40 to 50 ps early in route-3), and the late
       visibility leaves remain. In the global route of cts-ta's database
       clk at SS spans 377.5 to 506.7 ps before repair and 374.5 to
       536.6 ps after it, median 418.4 ps. The visibility result registers
       are on port paths, and route-3 and route-3f failed port skew on
       ``gen_entry[1].result_q[7]`` (472.2 and 475.9 ps against means of
       390.2 and 399.1 ps).
     - serious
     - Closed in ``route-7`` by commit 780e807. Each visibility entry's nine
       far registers get a copy of its clock gate, and late gates take their
       clock from further up the tree. Before it, the late leaves needed
       shorter subtrees, which a delay ahead of a gate cannot give. route-5
       measured 74.5 ps at SS on 2 of 2,382 port registers, both in visibility
       entry 1, and route-6 81.3 ps on 1. A copy of a long level-2 net's buffer
       for its far sinks, beside the buffer or at the sinks, did not pull them
       in at global route (trials c6 and c6b, runs/route_6.rst). route-7
       measured 34.4 ps at SS, 27.0 ps at TT and 24.1 ps at FF, and ``route-8``
       34.5, 27.0 and 24.1 ps, with 0 of 2,382 port registers over
       (runs/route_7.rst, runs/route_8.rst). In 1.1, ``route-11`` failed it
       again with 75.3 ps at SS on two scan chain ends behind projection 1's
       sum gates, which came 50 ps later once routed than the tree stage had
       estimated (runs/route_11.rst). Since 1733ef7 the scan-end stage, after
       the ECO, exchanges each clk chain end more than 26.7 ps from the mean
       for a register of its chain within 20.0 ps, and ``route-12`` measured
       26.6 ps at SS, 19.8 ps at TT and 16.7 ps at FF, with 0 of 2,383 port
       registers over (runs/route_12.rst).
     - Port skew at every corner from ``route-5`` on. The scan-end stage's
       report gives every clk chain end's distance from the mean; nothing
       before sign-off compares the other port registers with the limit.
   * - T19
     - The rounds could loop or stop short. Each round gives every open
       gate one cell, and a gate leaves at four cells, within 8 ps, or when
       its last cell gained under 3 ps, so there are at most four rounds.
       No trial reached four cells on a gate (cts-ta had 10, 12 and 1 gates
       with one, two and three). The stop is one-sided, so a group just
       over 8 ps early takes one more cell of 18 to 20 ps at SS and ends
       about 10 ps late. ``gen_lane[0]``'s accumulator gate ended at
       402.0 ps against 393.7 ps.
     - none
     - None needed. The overshoot is at most one cell less 8 ps, about 12 ps at
       SS.
     - cts-ta log and ``reports/cts.txt``; the same report in every full run.
   * - T20
     - A BUFx2 ahead of a gate could break the clock-pin slew or the
       gate's enable check. Each of cts-ta's 37 cells drives only its
       gate's CLK pin. On placement estimates the slew at the cells' pins
       and at the delayed gates' CLK pins is at most 23.0 ps over SS, FF
       and TT. The enable checks of the 23 delayed gates keep at least
       51.6 ps of setup at SS, 52.1 ps of hold at FF and 70.8 ps at TT,
       because the gate's CLK arrives ahead of its own subtree. Stage
       one's enable from ``through_in_valid`` has 59.8 ps of setup at SS,
       where route-3's early gate left it 4.9 ps once routed.
     - none
     - None needed. In ``route-8`` the gating checks passed at sign-off, and
       every register clock pin stayed within 60 ps at TT (57.8 ps at worst, on
       a visibility register). The gates' own clock pins are held there only to
       the 320 ps slew limit, since sign-off's count of 12,896 clock pins is
       the 12,828 clk and 68 hclk registers alone.
     - cts-ta database (this review); clock-pin slew at TT and the gating
       checks of ``route-5`` to ``route-8``.
   * - T21
     - The cells go in at the gate's origin, over the gate, and both
       repairs time them there before the stage legalizes. In cts-ta they
       ended 0.27 to 3.02 um from their gates, and route-3f's 53 ECO cells
       at most 2.92 um. The slice registers are FIRM and do not move.
     - none
     - None needed.
     - cts-ta and route-3f databases (this review); slice check of ``route-5``
       to ``route-8`` (``route-8``: 2,626 registers, none moved).
   * - T22
     - Groups that were early now launch and capture later, which adds
       hold work on paths and scan links into them. Before repair cts-ta
       had a hold TNS of -36.3 ns at SS and -42.2 ns at FF against
       route-3's -22.0 and -34.7 ns, and the trial record gives 6,455 hold
       buffers against 6,064. The stage still ends with 14.7 ps of hold at
       FF, but under the trial record's 30 ohm clock wire FF hold is
       -5.6 ps (T3).
     - minor
     - None for the delays. About 400 more cells in 95,567. Hold passed in
       every mode from ``route-5`` on (``route-8``: +0.47 ps at FF).
     - Hold after global route and after the ECO, ``route-5`` to ``route-8``.
   * - T23
     - Equivalence, LVS, scan and the views could object to a buffer in
       the gate's clock. route-3f's ECO already had 53 BUFx2 cells ahead of
       29 gates, and there sign-off's equivalence and LVS passed, as did
       our scan shift and slice checks and hold in the test modes. No flop
       moves or changes chain. The gate passes the clock with
       ``scan_en`` high, so the arrivals and the mean are the same in
       shift and capture. The views are written from the final database.
     - none
     - None needed.
     - route-3f's sign-off; ``route-5`` to ``route-8`` for the tree-stage cells
       (equivalence, LVS, scan shift and ``make check-views`` pass in
       ``route-8``).
   * - T24
     - The ECO's pass measures the extracted routing again, so a gate that
       the tree stage delayed gets more cells only if it is again over
       25 ps early (up to eight in all). Where it does, it repeats
       route-3f: the repairs that follow time the new clock nets with no
       parasitics, and the changed leaf nets are routed only after them.
       route-3f estimated +30.0 ps of setup and measured -55.5 ps, and one
       visibility clock pin reached 66.2 ps of slew at TT with the
       rerouted clock nets.
     - moderate
     - Open. The ECO still routes and extracts the changed clock nets only
       after its repairs (flow/eco.tcl). route-5's ECO estimated +30.1 ps and
       measured -66.7 ps, and two visibility entry 2 clock pins reached 68.1 ps
       at TT. route-6's estimated +30.1 ps and measured -2.1 ps from a better
       start (-26.4 ps). A second pass (trial eco2) and a global-route estimate
       under the extraction (trial eco-g, RSZ-0074) did not help, and a
       placement estimate under it stopped route-6's first ECO attempt with
       GRT-0703 (runs/route_6.rst). From route-7 on, the stage ``eco_vt``
       (commit 9a73cae) swaps threshold voltages, which move no wire, for what
       setup the ECO leaves. ``route-8``'s ECO delayed two projection gates by
       one cell each, estimated +30.1 ps and measured +6.1 ps, and ``eco_vt``
       found no miss. In 1.1's ``route-10`` the ECO estimated +30.1 ps and
       measured -6.3 ps, and two swaps of ``eco_vt`` gave +5.5 ps
       (runs/route_10.rst). In ``route-11`` it estimated +21.6 ps of setup
       and +10.1 ps of FF hold and measured -31.1 and -1.3 ps, and
       ``eco_vt`` took them to +2.1 and +0.4 ps with 16 setup swaps and two
       hold swaps (runs/route_11.rst). ``route-12``'s ECO estimated and
       measured the same as route-11's (runs/route_12.rst). The gap between
       the ECO's estimate and its measurement stays.
     - The ``eco:`` lines of the ECO log; setup and clock-pin slew at TT at
       sign-off, ``route-5`` to ``route-8``.
   * - T25
     - The ECO reads its constraints before the pass, so the port budgets
       of its repairs count from a register chosen before the delays,
       while the mean rises as groups are delayed (by 4.7 ps over
       route-3f's ECO). A reference register inside a delayed group would
       move every port budget by its delay. cts-ta's reference,
       ``gen_lane[1].u_lane.feature_q[120]``, is in no delayed group.
       This case was found by reading the script.
     - minor
     - Open. The ECO still reads its constraints once, right after loading the
       routed database and before the extraction and the pass (flow/eco.tcl).
       In ``route-8`` the pass delayed two projection gates by about 20 ps each
       (to 369.8 and 370.8 ps against a mean of 376.4 ps at SS). Whether the
       ECO's reference register lay in either group was not checked. Sign-off
       reads its own SDC, so only the ECO's repairs see the old reference.
     - Nothing covers it yet.
   * - T26
     - Global route repairs setup 15 ps high, but its ``repair_hold`` has
       no setup margin, so hold buffers may spend the 15 ps down to zero.
       This case was found by reading the script.
     - minor
     - Fixed in 2cb51eb: global route repairs without margins again
       (runs/route_4.rst), so there is no setup margin to spend. Since 810f68b
       only slew keeps 25% in hand there, and no repair of either round keeps a
       setup margin (flow/global_route.tcl).
     - Setup after hold repair in the global route log, ``route-5`` to
       ``route-8`` (``route-8``: -2.5 ps at SS after the second round).
   * - T27
     - In the global route of cts-ta's database, setup at SS ends at
       -115.6 ps and FF hold at -44.1 ps, against route-3's -50.8 and
       -21.4 ps, while the hold repair itself reported 15.0 ps. The worst
       setup path runs from ``u_refill.write_enable[6]`` (clock 464.6 ps)
       to ``u_refill.write_data[16]`` (399.8 ps) through the tree stage's
       ``hold14276`` (HB4xp67), which drives 20 fF at 468 ps of slew and
       takes 281.7 ps. The worst hold is a scan link into visibility
       entry 0, clocked at 368.1 ps at FF against a median of 240.4 ps.
       Neither path passes a delayed gate, so the change is not shown to
       cause them, and their cause is not known.
     - serious
     - Fixed in 2cb51eb. The margins were the cause: without them the same tree
       ends global route at -45.8 ps setup with hold met at SS and FF and the
       latest register at 506.8 ps (trial grt-td, and route-5 to the same
       figures), against 961 buffers and -115.6 ps with them
       (runs/route_4.rst).
     - ``route-5``'s global route report; the same report in every later run
       (``route-8``: -2.5 ps setup, hold met). Nothing at global route fails
       the run.
   * - T28
     - The ECO's 10% margins may not reach the slew misses they target.
       route-3's and route-3f's worst slew pin, ``wire17208/A`` at 0.57 ns
       on a 95 um repeater wire, was already over the limit on the
       extracted parasitics that the ECO's ``repair_design`` reads, and
       that repair left it in both runs. A margin lowers the threshold,
       but it does not make the repair split a net it already left.
     - moderate
     - Closed in ``route-7`` by commit 780e807. Before its repair the ECO takes
       the pins that read over 290 ps on the extraction, and after the repair
       it buffers each such net halfway. Before this, route-5 showed 59 slew
       pins at SS, led by the through-bus stage-two D pins (0.52 ns), with
       ``wire17208`` no longer among them. route-6, with 25% of slew kept in
       hand at global route since 810f68b, had 6 pins, led by two 100 um
       BUFx16f repeater hops (``wire18352/A``, 0.357 ns) that the ECO's repair
       left. route-7 and ``route-8`` have no pin over the slew or capacitance
       limits at any corner, worst 0.289 ns (runs/route_7.rst,
       runs/route_8.rst). In ``route-8`` the ECO buffered 18 nets this way.
     - Slew at every corner at sign-off, ``route-5`` to ``route-8``.

Review of the one-multiplier projection
---------------------------------------

Release 1.1 gives each projection unit one multiplier in place of two, a
point every 16 cycles in place of eight, and a smaller outline derived from
the smaller netlist. The job was first read against the requirements and the
released design (rows A1 to A5). The changed specification (Projection, the
unit schedule in doc/units.rst, the query rate in doc/interface.rst) was then
worked through case by case before the RTL was taken: back-to-back one-view
queries and unseen queries at LANES 2, 4 and 8 on a stand-in (the 1.0 RTL
with its request spacing set to 16 cycles), a cycle model of the schedule
table checked against the reference model, resets and a frame change in the
middle of a point, scan and clock gating in the unit, and the cell and area
budget from a synthesis of the 1.0 unit alone (rows A6 to A8). The rewritten
unit was not read for this review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The M8 offset of 0.86 um at a 10.8 um pitch puts a strap of each net
       near the top core edge only for some core heights. At 149 steps
       (160.92 um) the last VSS strap would end 8.6 um and the last VDD
       strap 6.0 um below the top edge, where route-2's 8.2 um gap gave
       2.42% of drop.
     - serious
     - Offset and pitch are derived again for the 1.1 core height, the M9
       straps counted again, and the block holds 1.0's share of the drop
       (1.02% and 1.00%) (specification, Power grid).
     - IR drop of the first 1.1 pass, ``route-9n``: VDD 0.63%, VSS 0.71%
       with 16 M8 pairs at 10.512 um (runs/route_9.rst). Closed.
   * - A2
     - The locked bench cannot see the projection's rate. The two-view
       workload reads 32.000 lane cycles a sample for any point interval up
       to 128 cycles at LANES = 2, and the unseen run checks results only,
       so a unit at 32 cycles a point passes.
     - serious
     - A rate bench (one-view, unseen, workload and mixed streams without
       back-pressure at LANES 2, 4 and 8), measured on 1.0 first, with bars
       from the specification. ``make rate-bad`` shows it failing on a
       projection held to 32 cycles.
     - ``make rate`` and ``make rate-bad`` in CI (runs/rate_1.rst).
   * - A3
     - A locked-bench item listed as pending cannot end in SIGNOFF PASS,
       since a release run allows nothing open.
     - moderate
     - Such an item stops the 1.1 attempt and 1.0 stays the release.
     - README status.
   * - A4
     - The new outline is not yet a locked limit, so a frozen outline could
       later be widened under 1.0's ceiling of 36,398 um2.
     - moderate
     - The 1.1 work stops at its freeze. The outline is held by the flow
       settings and the floorplan check until its die area is locked.
     - ``make check-floorplan`` in CI.
   * - A5
     - Keeping two multipliers at LANES = 8 is not needed (a one-view query
       there takes 18 cycles) and ships a variant that sign-off never
       elaborates. The 36 lane cycles a sample at LANES = 8 was a private
       figure.
     - moderate
     - One multiplier at every LANES value. Each stream's bar is 1.0's own
       figure from the rate bench.
     - Rate bench at LANES = 8 (runs/rate_1.rst).
   * - A6
     - Mixed streams are now held to 16 cycles a query. At LANES = 8 a
       repeated one-view query and two unseen ones take 12.33 cycles a
       query on 1.0 and 15.90 on the stand-in (+29%), at LANES = 4 one to
       four takes 12.99 and 15.90. At LANES = 2 the pace changes only from
       five unseen queries to one seen (one to six: 15.50 and 15.89).
       No stream of the rate bench mixed seen and unseen queries.
     - moderate (minor at LANES = 2)
     - The specification states the rule (Projection, and the query rate in
       the interface specification): a stream runs at the slower of 16
       cycles a query and the lanes' and result port's pace. One multiplier
       stays at every LANES value (A5).
     - Mixed stream of the rate bench, bar max(1.0's figure, 16 cycles a
       query) (runs/rate_1.rst).
   * - A7
     - The phase-12 addend "T0 when e[15:0] = 0" needs a register that the
       schedule did not list. ``e`` is in the product register only in phase
       12, and stage 1 of that load runs in phase 13, when the product
       register holds the partial ``A_u``. A u row (2047, 2047, 1, 2047),
       v and w rows (1, -1, 0, 0) and the point (16132, -252, 0) give
       ``W = 16384``, ``M = 0x8000`` and ``e[15:0] = 0``. The flag read in
       phase 13 gives ``R = 65533`` and ``u0 = 31998`` where the
       specification gives 65535 and 31999.
     - minor
     - The zero flag is registered at the end of phase 12 (as in 1.0) and is
       listed among the registers of a point (doc/units.rst).
     - Bench run ``projection``. Only three mantissas (0x8000, 0xA400,
       0xC080) give ``e[15:0] = 0``, and one query of each of two
       projection cases changes when the addend is lost.
   * - A8
     - Stale or ambiguous text: the schedule named the multiplier's inputs
       ``a`` and ``b``, which the specification uses for ``A_u >> s`` and
       ``A_v >> s``; its result column mixed product-register and output
       phases; "at least every 16 cycles" read as a minimum rate; the
       Floorplan section still froze 1.0's outline; the Clock tree figures
       named no run; row R4 still said "two shared multipliers"; a pending
       row names a signal of 1.0's RTL.
     - minor
     - Text corrected at the 1.1 freeze. R4 keeps its history and names
       this section.
     - The specification at the freeze.
