# marmande-pqs

marmande-pqs is the point-query deformable sampler of a lidar-camera fusion
SoC, hardened as one ASAP7 macro at 1.125 GHz (889 ps). A query's 3D point is
projected into six cameras, every view that sees it is sampled trilinearly at
four grid levels from slab pages held in eight SRAM banks, and the weighted
samples are summed into 32 INT16 channels. A 512-bit bus crosses the block
west to east in two flop stages. Configuration is AHB-Lite on its own clock.

![routed layout](doc/images/routed_1_1.png)

Routed signal wires of run `route-12` (runs/route_12.rst), the release run
of 1.1, M2 to M7. The supply mesh on M8 and M9 is hidden. The same picture
of 1.0's release run `route-8` (runs/route_8.rst) is doc/images/routed.png.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the unit boundaries in doc/units.rst, the test plan in
doc/verification.rst, the review table in doc/design_review.rst, our own
layout and scan checks in doc/checks.rst, the integration notes in
doc/integration.rst and the implementation report in doc/implementation.rst.

## Status

**Release 1.1 is the signed-off release.** Its release run `route-12`
(runs/route_12.rst) is `make signoff SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record` in a clone of the repository that started with an
empty build/: the stages from synthesis to the ECO ran there at 72dc6a3,
the clone then moved to 44a2063, whose stage hashes up to the ECO are the
same, and `make signoff` ran the rest. The same clone then ran `make views
check-views` and `signoff run signoff/pqs.toml --release`. `make signoff`
gave `SIGNOFF PASS pqs: 27 passed`, our own checks pass, and `--release`
gives `SIGNOFF PASS pqs: 28 passed`. runs/signoff.csv holds route-12's figures.

Each projection unit of 1.1 computes its 13 products on one multiplier and
takes a point every 16 cycles (the specification, Projection;
runs/synth_1_1.rst). The outline is frozen: die 207.90 x 166.32 um (34,578
um2, 5.0% under 1.0's 36,398 um2), core 202.50 x 162.00 um, held by the
floorplan check. After the RTL freeze the AHB slave was repaired (890d2bb):
a transfer whose address phase falls at the first hclk edge after `hresetn`
rises is now held and served, and a write raises its request only once the
synchronizer has shown that `hresetn` was high when its data was sampled,
so a write cut by `hresetn` never commits the master's reset-time data.
Writes take two more hclk cycles. `route-11`, the first layout of that
repair, failed port skew on two scan chain ends behind late clock gates
(runs/route_11.rst); the scan-end stage (1733ef7) now exchanges such chain
ends after the ECO, and `route-12` has 26.6 ps of port skew at SS against
44.5 ps. The 1.1 column below gives `route-12`'s figures, except where it
names another run.

Release 1.0 (`route-8`, runs/route_8.rst, commit f8a3c06) was signed off
the same way from one clean clone; its outline is 213.30 x 170.64 um and
its figures are in runs/signoff.csv at f8a3c06. 1.0 has both AHB faults
that 890d2bb repairs.

Repeats: route-8's stage databases repeated route-7b's by MD5, but
route-12's do not repeat route-11's from global route on, although both
ran the same flow on 8 threads. The two global-route stages logged the same
slacks to 0.1 ps and parted in the fourth digit of the timing repair's
TNS. route-12's ECO, scan-end and threshold-voltage stages then reported
the same figures as trial `route-11s`, which ran the new stages on
route-11's database. Rebuilding 1.1 means cloning the repository, checking
out 44a2063, pointing build/ at an empty folder and running the same three
commands; the result may differ in the same small way.

What is open for 1.1: no target. The margins are thin (setup +1.2 ps at
SS, hold +0.7 ps at FF). The new die area is not yet a locked limit (the
specification's ceiling is still 1.0's). signoff/pending lists four misses
of our own checks and bench (the four-state check runs on Yosys's
elaboration, two mutants that no run catches, and the LANES = 8 rate gap),
and the design review's rows T1, T3, T4, T7, T24 and T25 are open. The
ECO, the scan-end stage and the threshold-voltage swaps are flow stages of
`make signoff`; there is no ECO script or patch outside the flow.

| Target | Specification | 1.0, `route-8` | 1.1, `route-12` | 1.1 state |
|---|---|---|---|---|
| Testbench on the RTL and both netlists | every run passes | bench 15 of 15, gatesim 22 of 22 | bench 15 of 15, gatesim 22 of 22 | passes |
| Throughput, lane cycles per sample | at most 32 | 32.0 | 32.0 | passes |
| Rate bench, cycles a query | no stream slower than 1.0, unseen at most 16 | 64/32/18 one-view, 8 unseen (`rate-1`) | 64/32/18 one-view, 16 unseen (`rate-1b`) | passes, in CI |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | passes |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | passes |
| Equivalence and RTL match | proved | pass | pass | passes |
| Crossings and structure | listed schemes | pass | pass | passes |
| Cells | at most 104,000 | 81,129 synthesized, 92,181 placed | 74,043 synthesized, 87,309 placed | passes |
| Setup, 889 ps | no negative slack | +6.1 ps at SS | +1.2 ps at SS | passes |
| Hold, all modes | no negative slack | +0.47 ps at FF | +0.7 ps at FF | passes |
| Port skew | 44.5 ps | 34.5 ps at SS | 26.6 ps at SS, 0 of 2,383 port registers over | passes |
| Clock-pin slew at TT | 60 ps | 57.8 ps | 47.6 ps | passes |
| Electrical | slew 320 ps, capacitance | 0 pins over | 0 pins over | passes |
| Static IR drop | 2% per rail | VDD 1.02%, VSS 1.00% | VDD 0.84%, VSS 0.80% | passes |
| DRC, routing, LVS, grid | clean | pass | pass | passes |
| Power on the workload | figure only | 88.5 mW | 89.2 mW | measured |
| SLVT share | at most 28% of cells | 5.09% | 5.23% | passes |
| Slice placement after routing | none more than one row away | 2,626 registers, none moved | 2,626 registers, none moved | passes |
| Scan shift through every chain | every chain shifts | 27 chains, 12,896 flops | 27 chains, 12,215 flops | passes |
| Outline | 5:4, 53% starting utilization, die at most 36,398 um2 | 213.30 x 170.64 um | 207.90 x 166.32 um, 52.5% | frozen |
| ECO and GDS in `make signoff` | the flow runs to GDS | pass | pass (the ECO and the scan-end stage routed on their first attempt) | passes |
| Hand-off views | `make views check-views` | pass | pass | passes |
| Release run | one clean `make signoff`, `make views`, `--release` | SIGNOFF PASS (28, then 29 with `--release`) | SIGNOFF PASS (27, then 28 with `--release`) | passes |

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
also holds the frozen outline. It took 725 s on commit be0ae20 from a clean
clone with an empty HOME, with the machine otherwise idle.

`make signoff` rebuilds the design from synthesis to GDS, runs the whole
`signoff run` and our own checks (scan shift, four-state, slice
placement, SLVT and utilization, clock insertion and skew), in 1 h 58
min in all on 8 flow threads in `route-8` (91 min to the GDS, 23 min of
sign-off; `route-7` took 81 min to the GDS; `route-12` took about 3 h 30
min to the GDS, beside trial runs, and 40 min of sign-off), and fails
unless sign-off says SIGNOFF PASS and
every check passes. `make signoff SIGNOFF_FLAGS=--record` also writes the
run's figures to runs/signoff.csv.
`make views` then writes the hand-off views from the final database, and
`make check-views` reads them with two instances of the block. Other
targets: `make bench` (every bench run), `make rate`, `make model` (Murphi),
`make vectors`, `make outline`, `make place`, `make gds`, `make check-layout`,
`make scan-shift`, `make signoff-function`.
