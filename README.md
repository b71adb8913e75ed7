# marmande-pqs

marmande-pqs is the point-query deformable sampler of a lidar-camera fusion
SoC, hardened as one ASAP7 macro at 1.125 GHz (889 ps). A query's 3D point is
projected into six cameras, every view that sees it is sampled trilinearly at
four grid levels from slab pages held in eight SRAM banks, and the weighted
samples are summed into 32 INT16 channels. A 512-bit bus crosses the block
west to east in two flop stages. Configuration is AHB-Lite on its own clock.

![routed layout](doc/images/routed.png)

Routed signal wires of run `route-7b` (runs/route_7.rst), M2 to M7. The
supply mesh on M8 and M9 is hidden.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the unit boundaries in doc/units.rst, the test plan in
doc/verification.rst, the review table in doc/design_review.rst, our own
layout and scan checks in doc/checks.rst, the integration notes in
doc/integration.rst and the implementation report in doc/implementation.rst.

## Status

**Signed off, not released.** Run `route-7b` gives `SIGNOFF PASS pqs: 28
passed` (frozen, antenna, rebuilt, levels, faults and record not
applicable), and our own checks all pass on its final database. Its
figures are in the table below and in runs/signoff.csv.

`route-7b` is run `route-7` continued from its ECO stage with commit
1e04d9e. `route-7` is one `make signoff` in a clean clone of commit
9a73cae; it failed one check item, clock-pin slew at TT (81.7 ps against
60 ps on one visibility register, in all three modes). Commit 1e04d9e
moves such a pin in the ECO to a nearby leaf of its own clock gate. The
build of `route-7b` is a copy of route-7's in a clean clone of 1e04d9e:
every stage up to detailed route matched by hash, and the ECO, the
threshold-voltage stage, finish, GDS, the whole sign-off and our checks ran
again. The flow on main is the flow of 1e04d9e; later commits change only
records and documents.

There is no release yet. Release 1.0 needs one `make signoff` in one go
from a clean clone of the release commit, `make views` after it, and
`signoff run signoff/pqs.toml --release`; that run has not been made.
On route-7b's own database, `signoff run --release` gave SIGNOFF PASS
(29 passed, record among them) in the same clone.
Three figures pass with little in hand: hold at FF (+0.47 ps, into an
SRAM address pin), clock-pin slew at TT (57.8 of 60 ps) and setup at SS
(+6.1 ps).

Against `route-6` (SIGNOFF FAIL), the tree stage now gives a clock gate's
far register groups a gate of their own and moves late gates up the tree,
the ECO buffers long wires whose slew the extraction shows over 290 ps,
and a threshold-voltage stage after the ECO fixes the last setup misses
without moving a wire (runs/route_7.rst, doc/implementation.rst).

The RTL is frozen from commit 3b56ffb on, and with it the outline: die
213.30 x 170.64 um, core 207.90 x 166.32 um, fixed in the flow settings
(doc/plan.rst, Floorplan).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL and both netlists | every run passes | bench 15 of 15, gatesim 22 of 22 | `route-7b` | closed |
| Throughput, lane cycles per sample | at most 32 | 32.0 | `route-7b` | closed |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `route-7b` | closed (two survivors no test can show, listed) |
| Coverage, lines and branches | 90% | 100%, 100% | `route-7b`, and in CI | closed |
| Equivalence and RTL match | proved | equiv and rtl pass | `route-7b` | closed |
| Crossings and structure | listed schemes | pass | `route-7b` | closed |
| Cells | at most 104,000 (planned 81,129 after synthesis) | 81,129 synthesized, 92,181 placed | `route-7b` | closed |
| Setup, 889 ps | no negative slack | +6.1 ps at SS, +153.8 ps at TT, +210.4 ps at FF | `route-7b` | closed |
| Hold, all modes | no negative slack | +19.5 ps at SS, +17.2 ps at TT, +0.47 ps at FF | `route-7b` | closed (thin at FF) |
| Port skew | 44.5 ps | 34.5 ps at SS, 27.0 at TT, 24.1 at FF; 0 of 2,382 port registers over | `route-7b` | closed |
| Clock-pin slew at TT | 60 ps | 57.8 ps, 0 of 12,896 pins over | `route-7b` | closed |
| Electrical | slew 320 ps, capacitance | 0 pins over; worst 0.289 ns, 17.7 fF | `route-7b` | closed |
| Static IR drop | 2% per rail | VDD 1.02%, VSS 1.00% | `route-7b` | closed |
| DRC, routing, LVS, grid | clean | pass | `route-7b` | closed |
| Antenna | clean | N/A: the kit has no antenna rules | `route-7b` | closed |
| Power on the workload | figure only | 88.5 mW | `route-7b` | recorded |
| SLVT share | at most 28% of cells | 5.09% | `route-7b`, `make check-cells` | closed |
| Slice placement after routing | none more than one row away | 2,626 registers, none moved | `route-7b`, `make check-slice` | closed |
| Scan shift through every chain | every chain shifts | 27 chains, 12,896 flops | `route-7b`, `make scan-shift` | closed |
| Four-state check after reset | no unknown control output | FOURSTATE PASS | `route-7b` | closed |
| Outline | 5:4, 53% starting utilization, die at most 36,398 um2 | 213.30 x 170.64 um | `route-7b` | closed |
| Views | LEF, Liberty SS and FF, netlists, SPEF, SDC | built from route-7b's final database; 1,716 ports in LEF and both Liberty files, two instances link | `route-7b`, `make views check-views` | built, not released |
| Release run | one clean `make signoff`, `make views`, `--release` | not made | none | open |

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
lock,design,bench,mutants,coverage`, and the flow through placement with
its constraint checks, `signoff run --early` on the placed database and the
floorplan check, which also holds the frozen outline.

`make signoff` rebuilds the design from synthesis to GDS, runs the whole
`signoff run` and our own checks (scan shift, four-state, slice
placement, SLVT and utilization, clock insertion and skew), about
about 1 h 50 min in all on 8 flow threads in `route-7` (81 min to the
GDS, 22 min of sign-off), and fails unless sign-off says SIGNOFF PASS and
every check passes. `make signoff SIGNOFF_FLAGS=--record` also writes the
run's figures to runs/signoff.csv.
`make views` then writes the hand-off views from the final database, and
`make check-views` reads them with two instances of the block. Other
targets: `make bench` (every bench run), `make model` (Murphi),
`make vectors`, `make place`, `make gds`, `make check-layout`,
`make scan-shift`, `make signoff-function`.
