# marmande-pqs

marmande-pqs is the point-query deformable sampler of a lidar-camera fusion
SoC, hardened as one ASAP7 macro at 1.125 GHz (889 ps). A query's 3D point is
projected into six cameras, every view that sees it is sampled trilinearly at
four grid levels from slab pages held in eight SRAM banks, and the weighted
samples are summed into 32 INT16 channels. A 512-bit bus crosses the block
west to east in two flop stages. Configuration is AHB-Lite on its own clock.

![routed layout](doc/images/routed.png)

Routed signal wires of run `route-8` (runs/route_8.rst), the release run,
M2 to M7. The supply mesh on M8 and M9 is hidden. The same picture of
1.1's `route-10` (runs/route_10.rst) is doc/images/routed_1_1.png.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the unit boundaries in doc/units.rst, the test plan in
doc/verification.rst, the review table in doc/design_review.rst, our own
layout and scan checks in doc/checks.rst, the integration notes in
doc/integration.rst and the implementation report in doc/implementation.rst.

## Status

**Release 1.0 is the signed-off release.** Its release run `route-8`
(runs/route_8.rst) is one `make signoff SIGNOFF_THREADS=10
SIGNOFF_FLAGS=--record` from a clean clone of commit f8a3c06 with an empty
build/, followed in the same clone by `make views check-views` and
`signoff run signoff/pqs.toml --release`: `SIGNOFF PASS pqs: 28 passed`,
our own checks pass, and `--release` gives `SIGNOFF PASS pqs: 29 passed`.
Its outline is 213.30 x 170.64 um. To rebuild it, clone the repository,
check out f8a3c06, point build/ at an empty folder and run the same three
commands; every stage database of route-8 repeated route-7b's by MD5.
runs/signoff.csv still holds route-8's figures.

**Release 1.1 is at its RTL freeze, and its flow passes every timing,
clock and electrical item.** Each projection unit computes its 13 products
on one multiplier and takes a point every 16 cycles (the specification,
Projection; runs/synth_1_1.rst), which brings synthesis from 81,129 to
74,254 cells. The RTL is frozen from commit a581de2 on, and with it the
outline derived from that netlist: die 207.90 x 166.32 um (34,578 um2,
5.0% under 1.0's 36,398 um2), core 202.50 x 162.00 um, fixed in the flow
settings and held by the floorplan check (the specification, Floorplan).
The locked bench, mutants and coverage pass on the frozen RTL, and the
rate bench shows every stream at 1.0's pace or better, except unseen
queries (16 cycles, the specification's interval) and a mix with many
unseen queries at LANES = 8 (runs/rate_1.rst).

- The first pass, `route-9` (runs/route_9.rst, flow of 09876f0), cleared
  global route once the bank channels were 16 um wide, and its ECO
  stopped on DRT-1231 with 291 router markers.
- The second pass, `route-10` (runs/route_10.rst), is `make signoff` of
  commit 339a75f: the ECO routes in child sessions from a saved placed
  database and recovers from DRT-1231 (it stopped once and routed clean
  on the second attempt), and the tree stage copies a clock gate for a
  single far register. It ends with `SIGNOFF FAIL pqs: 24 passed; failed:
  slack, clocks, electrical; open: record`, where slack, clocks and
  electrical fail only on the pending rows that route-9 had put there,
  which were then taken out. Setup is +5.5 ps at SS, hold +10.3 ps at FF,
  port skew 40.9 ps, clock-pin slew 51.2 ps at TT, no slew pin over, IR
  drop 0.71%/0.77%, and our own checks pass. The flow on main is
  route-10's.

What is open for 1.1 is its release run (one `make signoff
SIGNOFF_FLAGS=--record` from a clean clone, `make views check-views`
and `--release`), which also writes 1.1's figures to runs/signoff.csv
(the pending row `pqs:record` until then). 1.1 is not signed off until
that run passes. Until it does, 1.0 stays the release, the views and the
integration notes are 1.0's, and the new die area is not yet a locked
limit (the specification's ceiling is still 1.0's).

| Target | Specification | 1.0, `route-8` | 1.1, `route-10` | 1.1 state |
|---|---|---|---|---|
| Testbench on the RTL and both netlists | every run passes | bench 15 of 15, gatesim 22 of 22 | bench 15 of 15, gatesim 22 of 22 | passes |
| Throughput, lane cycles per sample | at most 32 | 32.0 | 32.0 | passes |
| Rate bench, cycles a query | no stream slower than 1.0, unseen at most 16 | 64/32/18 one-view, 8 unseen (`rate-1`) | 64/32/18 one-view, 16 unseen (`rate-1b`) | passes, in CI |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | passes |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | passes |
| Equivalence and RTL match | proved | pass | pass | passes |
| Crossings and structure | listed schemes | pass | pass | passes |
| Cells | at most 104,000 | 81,129 synthesized, 92,181 placed | 74,254 synthesized, 86,006 placed | passes |
| Setup, 889 ps | no negative slack | +6.1 ps at SS | +5.5 ps at SS | passes |
| Hold, all modes | no negative slack | +0.47 ps at FF | +10.3 ps at FF | passes |
| Port skew | 44.5 ps | 34.5 ps at SS | 40.9 ps at SS | passes |
| Clock-pin slew at TT | 60 ps | 57.8 ps | 51.2 ps | passes |
| Electrical | slew 320 ps, capacitance | 0 pins over | 0 pins over | passes |
| Static IR drop | 2% per rail | VDD 1.02%, VSS 1.00% | VDD 0.71%, VSS 0.77% | passes |
| DRC, routing, LVS, grid | clean | pass | pass | passes |
| Power on the workload | figure only | 88.5 mW | 89.5 mW | measured |
| SLVT share | at most 28% of cells | 5.09% | 5.21% | passes |
| Slice placement after routing | none more than one row away | 2,626 registers, none moved | 2,626 registers, none moved | passes |
| Scan shift through every chain | every chain shifts | 27 chains, 12,896 flops | 27 chains, 12,213 flops | passes |
| Outline | 5:4, 53% starting utilization, die at most 36,398 um2 | 213.30 x 170.64 um | 207.90 x 166.32 um, 52.5% | frozen |
| ECO and GDS in `make signoff` | the flow runs to GDS | pass | pass (one DRT-1231 stop, routed on the second attempt) | passes |
| Release run | one clean `make signoff`, `make views`, `--release` | SIGNOFF PASS (28, then 29 with `--release`) | not made | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `pqs` |
| tb/ | top-level testbench, our fakeram models, the four-state check |
| model/ | bit-exact reference model, case generator, Murphi models of the paging protocol |
| tests/cases/ | generated bench cases, and damaged inputs for the flow checks |
| constraints/ | one SDC per mode (func, shift, capture) |
| flow/ | ORFS synthesis settings and our own OpenROAD stages |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and run records |
| doc/ | specification and documents (reStructuredText) |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF
PASS is signed off), OpenROAD with OpenROAD-flow-scripts and its ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.
`make model` also needs the Debian package rumur. build/ is where every
result goes; nothing under it is committed.

## Test command

    make ci

This is what `.ci/run` calls. It runs, side by side, the reference model's
self-test, the four-state check, `signoff run --only
lock,design,bench,mutants,coverage`, the rate bench at LANES 2, 4 and 8
(`make rate`) with its failure on a projection held to 32 cycles (`make
rate-bad`), and the flow through placement with its constraint checks,
`signoff run --early` on the placed database and the floorplan check, which
also holds the frozen outline. It took 482 s on commit 40e0c86 from a clean
clone with an empty HOME, beside a sign-off run on 6 threads.

`make signoff` rebuilds the design from synthesis to GDS, runs the whole
`signoff run` and our own checks (scan shift, four-state, slice
placement, SLVT and utilization, clock insertion and skew), in 1 h 58
min in all on 8 flow threads in `route-8` (91 min to the GDS, 23 min of
sign-off; `route-7` took 81 min to the GDS), and fails unless sign-off says SIGNOFF PASS and
every check passes. `make signoff SIGNOFF_FLAGS=--record` also writes the
run's figures to runs/signoff.csv.
`make views` then writes the hand-off views from the final database, and
`make check-views` reads them with two instances of the block. Other
targets: `make bench` (every bench run), `make rate`, `make model` (Murphi),
`make vectors`, `make outline`, `make place`, `make gds`, `make check-layout`,
`make scan-shift`, `make signoff-function`.
