First full pass of Release 1.1: route-9a and route-9
====================================================

Run ``route-9`` is the first pass of Release 1.1 from synthesis to GDS and
a whole ``signoff run``: the RTL of a581de2 (one multiplier per projection
unit), the outline of d04dda0 (150 steps, core 202.50 x 162.00 um, die
207.90 x 166.32 um, M8 pitch from the core height) and the flow of
09876f0, on 8 flow threads. Stages up to global route ran as ``make
global-route`` and the rest as ``make signoff SIGNOFF_THREADS=10`` in the
same build folder. Run ``route-9a`` was the same pass with the bank
channels at 1.0's 14 um (the flow of d04dda0), and was stopped in
global-route repair. The comment that gives the reason for the 16 um
channels was added to the settings after the run, and changes nothing
else.

route-9a: the channel mouths
----------------------------

route-9a placed and built its tree as expected (setup +0.8 ps and hold
+6.4 ps at the tree stage), but global route spent all 50 of its extra
iterations and still ended with six overflows, all in one gcell row
(y 78.09 to 78.66 um) at the lower end of the west bank channel::

  M3              961466        418879           43.57%             0 /  1 /  2
  M5              768846        179014           23.28%             0 /  1 /  2
  M7              633330         44444            7.02%             0 /  1 /  2
  Total          4427638       1355265           30.61%             0 /  3 /  6

  violation type: Vertical congestion
        srcs: ... gen_bank\[2\].u_bank.read_data\[16\] ... u_through_bus.stage_one_data_q\[48\] ...
        comment: capacity:21 usage:22 overflow:1
        bbox = (72.9600, 78.0900) - (73.5300, 78.6600) on Layer -

That row holds the lower banks' bottom edge (78.144 um) and their lowest
read pins (``rd_out[0]`` at 78.192 um, ``rd_out[1]`` at 78.48 um), so the
read data of banks 2 and 3 leaves the channel there beside through-bus
stage-one nets. In route-8 the same mouth cleared after 13 extra
iterations. Before repair route-9a read -471.3 ps at SS (route-8: -337.7
ps), and its ``repair_design`` then made no visible progress for 45
minutes. A stack trace of the process showed why: every repeater that the
repair places asks for the parasitics of its nets, which reruns the global
router on the changed nets, and with overflow left each of those reruns
went back into the maze search for it::

  grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
  grt::FastRouteCore::run()
  grt::GlobalRouter::updateDirtyRoutes(bool)
  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
  rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
  rsz::RepairDesign::makeRepeater(...)

We stopped the run and widened both bank channels from 14 to 16 um, the
top of the plan's range (commit 09876f0), which gives the mouth about 55
more M3 tracks. The block is then 98.88 um wide and still centred on the
north edge.

route-9, stage by stage
-----------------------

The table sets each stage of route-9 beside the same stage of route-8,
1.0's release run. Slack is at SS for setup and at FF for hold, on the
stage's own estimate (placement, tree, global route, extraction before the
ECO).

==================== =================== ==================== ===========
Stage                route-8             route-9              route-9 time
==================== =================== ==================== ===========
synthesis            81,129 cells        74,254 cells         2 min
floorplan            die 213.30 x 170.64 die 207.90 x 166.32  1 min
                     um, 52.7%           um, 52.5%
global place         18,238 um2, 53%     17,259 um2, 53%      10 min
detailed place       18,577 um2;         17,590 um2;          1 min
                     setup -2.9 ps       setup -44.4 ps
clock tree           19,914 um2; setup   18,873 um2; setup    4 min
                     -1.6, hold +14.9 ps +0.5, hold +14.2 ps
global route         13 extra            20 extra rounds, no  34 min
                     iterations, no      overflow; setup
                     overflow; setup     -0.1 ps (1 path),
                     -2.5 ps, hold met   hold -9.3 ps
                                         (2 paths)
detailed route       20,208 um2, 0       19,287 um2, 0        25 min
                     markers             markers
ECO, extraction      setup -45.6 ps,     setup -25.1 ps,      37 min,
before repair        hold -0.4 ps        hold -1.4 ps         stopped
ECO, result          setup +6.1 ps,      291 router markers
                     hold +0.5 ps        left (below)
==================== =================== ==================== ===========

Global route was the stage to judge before detailed routing. The M6 over
the bank block, where the through bus crosses beside the crossbar, is not
the limit in the shorter block::

  bank block 54.49 78.14 to 153.37 164.16 um
  M6 over the bank block: 1344 tracks, 174 to 724 nets cross a gcell column (54% at most), 124 to 438 of them through-bus nets
  M6 overflow: 0 over the die, 0 over the bank block

and every layer ends without overflow (M3 43.0% used, M5 21.4%, M6
26.1%). The wire is 931,410 um against route-8's 925,161 um, 0.7% more
for 7% fewer cells. The cause was not traced.

The ECO stopped
---------------

The ECO's repair did what it does in 1.0. On the extraction it read setup
-25.1 ps at SS and hold -1.4 ps at FF, delayed 15 early clock gates, found
two register clock pins over 72 ps at SS with no leaf within 20 um
(``gen_projection[4]``'s ``u0[14]`` at 160.2 ps, ``u_pager.walk_cameras_q[221]``
at 248.1 ps), repaired 283 electrical misses, and estimated +30.1 ps of
setup and +10.0 ps of FF hold after repair. It inserted 112 cells, resized
178 and sent 713 nets to be routed again. Detailed routing then stopped in
its second iteration::

  [ERROR DRT-1231] Pin gen_projection\[3\].u_projection.sum_q\[12\]$_DFF_P_/SI does not have access point
  eco: DRT-1231 on 1 nets, their wires go and the route runs again
  [ERROR DRT-1231] Pin u_config.gen_camera\[5\].gen_coefficient\[4\].value_q\[0\]$_DFF_P_/SI does not have access point
  eco: DRT-1231 on 1 nets, their wires go and the route runs again
  ...
  Error: eco.tcl, 385 eco: 291 router markers left

The third attempt ran all its iterations and stayed at 291 markers
(Lef58EolKeepOut 106, Short 83, Metal Spacing 51, spread over the die).
This is the first time that the ECO's restart on DRT-1231 has run, and it
does not recover: each stop leaves the router's half-finished changes in
the database. Trial ``eco-pad`` ran the ECO again with a site of padding on
every cell that legalization may move, and stopped on the same pin in the
same iteration, so the failure repeats exactly and is not caused by a new
neighbour crowding the pin. Its cause is open, and it is the first item of
1.1's closure: find why the router loses the access point of that SI pin
in its second iteration, and make the stage recover without keeping a
half-routed state.

Whole sign-off without the ECO
------------------------------

So that the pass has a whole sign-off report, the finish stage and the GDS
were run on route-9's routed database with the ECO left out (run
``route-9n``): ``flow/finish.tcl`` with its input taken from
``route.odb``, the stream of ``make gds``, and ``signoff run
signoff/pqs.toml -D flow=flow-noeco`` on 10 threads. This is not the
flow's own order, and its timing is that of the routed database before any
ECO repair.

Its sign-off report gives::

  SIGNOFF FAIL pqs (not signed off): 24 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there only because the run's checkout lay
outside the project's usual place. The same commit passes ``signoff
lock`` in CI. The failed items are::

  setup/func/SS         -0.02515 ns (at least 0), u_pager.pager_select[0]$_SDFFE_PN0P_/QN to u_pager.walk_cameras_q[140]$_DFF_P_/D; 73 of 25349 endpoints miss, by 0.6503 ns in all
  hold/func/FF          -0.002655 ns (at least 0), slab_refill_data[192] to u_refill.buffer_data_q[448]$_DFFE_PN_/D; 2 of 25345 endpoints miss, by 0.00513 ns in all
  port_skew/func/SS/clk 0.06263 ns (at most 0.04445), u_visibility.gen_entry[6].result_q[261]$_DFF_P_/CLK at 0.4331, mean 0.3705; 2 of 2383 port registers over
  slew/func/TT          241.88 ps (at most 60), u_pager.walk_cameras_q[221]$_DFF_P_/CLK; 3 of 12213 pins over
  slew/func/SS          278 pins over; worst wire17526/A 0.7198 ns (at most 0.32), wire18068/A 0.6222 ns (at most 0.32)

``record`` fails on seven figures that moved by more than 2% from
runs/signoff.csv, which holds route-8's figures and is left as the record
of the release (cells, die, core and cell area, wire length, timed
endpoints, setup slack). Every one of these misses is what the ECO is
there to repair (it estimated +30.1 ps of setup and +10.0 ps of FF hold
after its repair, and buffers the long-wire slew pins), apart from the
clock pin of ``u_pager.walk_cameras_q[221]``, which no leaf within 20 um
could take. What passes is listed below with route-8's figures.

====================== ================================ ================================
Check                  route-8 (1.0, SIGNOFF PASS)      route-9n (1.1, no ECO)
====================== ================================ ================================
bench, gate simulation 15 of 15, 22 of 22               15 of 15, 22 of 22
mutants                29 of 30, 20 of 20               30 of 30, 20 of 20
coverage               100% lines and branches          100% lines and branches
equivalence, RTL match pass                             pass
DRC, LVS, routing      pass                             pass
setup at TT, FF        +135.6, +189.5 ps                +69.5, +105.4 ps
hold at SS             +19.5 ps                         +13.7 ps
port skew at FF        24.1 ps                          43.9 ps
IR drop VDD, VSS       1.02%, 1.00%                     0.63%, 0.71%
power on the workload  88.5 mW                          89.3 mW
cells after routing    92,181                           85,905
die                    213.30 x 170.64 um (36,398 um2)  207.90 x 166.32 um (34,578 um2)
====================== ================================ ================================

The IR drop answers review row A1. With the M8 pitch derived from the core
height (10.512 um, 16 pairs) the drop is 0.63% on VDD and 0.71% on VSS,
under 1.0's 1.02% and 1.00%, so the block keeps within the share that the
integration notes leave it::

  drop/VDD              0.62714 % (at most 2), 4.39 mV at clkload229 (81.999, 159.57)
  drop/VSS              0.71286 % (at most 2), 4.99 mV at u_queue.u_weight_sram.u_macro (33.6, 22.944)

Our own checks on the same database: ``check_slice`` passes (2,626
registers, none moved), ``check_cells`` passes (SLVT 5.08% of 85,905 cells,
utilization 58.3%), and ``check_clocks`` passes at SS (clk insertion 341.3
to 479.0 ps, skew 137.7 ps). The four-state check passes in CI on the same
RTL.

The layout picture of route-9n (``flow/picture.tcl`` with
``PICTURE_KIND=routing`` on its final database) is
doc/images/routed_1_1.png at commit 05cc849; later runs replaced it.

What is open for closure
------------------------

- The ECO's detailed route: DRT-1231 on the SI pin of
  ``gen_projection[3].u_projection.sum_q[12]``, repeated exactly, and a
  restart that keeps a half-routed state (above).
- Setup at SS (-25.2 ps before the ECO, 73 endpoints, led by the pager's
  read of the visibility buffer), hold at FF (-2.7 ps on two refill
  inputs), 278 slew pins over at SS, port skew on two visibility entry
  registers (62.6 ps at SS), and the clock pins of
  ``u_pager.walk_cameras_q[221]`` (241.9 ps at TT) and two more.
- runs/signoff.csv is route-8's until a 1.1 release run records its own.
- Review rows T1, T3 and T24 stay open as in 1.0.

Nothing in this pass points at the RTL. The worst setup path is the
pager's read of the visibility buffer, as in 1.0, and no projection path
is among the misses, so the one-multiplier unit's second stage (a 33-bit
add with the product register fed back) meets its cycle at SS. The RTL
stays frozen at a581de2.
