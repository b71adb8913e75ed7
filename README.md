# marmande-pqs

marmande-pqs is the point-query deformable sampler of a lidar-camera fusion
SoC, hardened as one ASAP7 macro at 1.125 GHz (889 ps). A query's 3D point is
projected into six cameras, every view that sees it is sampled trilinearly at
four grid levels from slab pages held in eight SRAM banks, and the weighted
samples are summed into 32 INT16 channels. A 512-bit bus crosses the block
west to east in two flop stages. Configuration is AHB-Lite on its own clock.

![routed layout](doc/images/routed.png)

Routed signal wires of run `route-6` (one `make signoff` of the flow of
commit 810f68b, in a clean clone; runs/route_6.rst), M2 to M7. The supply
mesh on M8 and M9 is hidden.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the unit boundaries in doc/units.rst, the test plan in
doc/verification.rst, the review table in doc/design_review.rst, our own
layout and scan checks in doc/checks.rst, the integration notes in
doc/integration.rst and the implementation report in doc/implementation.rst.

## Status

Nothing is signed off, and there is no release. The figures below come
from run `route-6` (runs/route_6.rst), one `make signoff` in a clean clone
of commit 810f68b. Its ECO stage ran twice: the clone had been brought to
793e74e, whose ECO change stopped with GRT-0703, and 640e55b put the ECO
script back as at 810f68b, so `make signoff` ran again from the ECO on,
with every earlier stage's inputs unchanged. Its whole `signoff run` gives
SIGNOFF FAIL with 25 checks passing: clocks fail (the clock-slew row in
signoff/pending then named the functional mode only, and shift and capture
miss on the same pin), slack and electrical are open under their rows, and
record failed because setup moved from route-5's recorded -66.7 ps. A `--record` run in the same
clone, with the pending list as committed, then wrote route-6's figures to
runs/signoff.csv and gave SIGNOFF OPEN (25 passed; slack, clocks and
electrical open under their rows, none failing outright). Our own checks
all pass on its final database. The flow on main is route-6's; records, documents and the
pending list changed after it.

Against route-5, global route now keeps 25% of slew in hand and repairs
setup and hold a second time once its first repairs are routed again.
Setup at SS went from -66.7 ps on 20 endpoints to -2.1 ps on one, and slew
pins over the limit from 59 to 6. Port skew (81.3 ps at SS on one
register) and clock-pin slew at TT (69.5 ps on one pin) are still open:
both sit on the visibility entries' late clock leaves, which no stage of
the flow repairs. Each open item has its cause in signoff/pending and
runs/route_6.rst, and the attempts at it are listed there.

The RTL is frozen from commit 3b56ffb on, and with it the outline: die
213.30 x 170.64 um, core 207.90 x 166.32 um, fixed in the flow settings
(doc/plan.rst, Floorplan). The figures below are route-6's, and
runs/signoff.csv holds its recorded sign-off figures.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL and both netlists | every run passes | bench 15 of 15, gatesim 22 of 22 | `route-6` | closed |
| Throughput, lane cycles per sample | at most 32 | 32.0 | `route-6` | closed |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 20 of 20 | `route-6` | closed (two survivors no test can show, listed) |
| Coverage, lines and branches | 90% | 100%, 100% | `route-6`, and in CI | closed |
| Equivalence and RTL match | proved | equiv and rtl pass | `route-6` | closed |
| Crossings and structure | listed schemes | pass | `route-6` | closed |
| Cells | at most 104,000 (planned 81,129 after synthesis) | 81,129 synthesized, 92,550 placed | `route-6` | closed |
| Setup at SS, 889 ps | no negative slack | -2.1 ps, 1 endpoint, TNS -0.002 ns | `route-6` | open: launched from a late visibility leaf |
| Hold, all modes | no negative slack | passes at SS, TT and FF in func, shift and capture (worst 7.4 ps) | `route-6` | closed |
| Port skew | 44.5 ps | 81.3 ps at SS, 72.1 at TT, 66.6 at FF, on 1 of 2,382 port registers | `route-6` | open: late visibility leaves |
| Clock-pin slew at TT | 60 ps | 69.5 ps on 1 pin, in all three modes | `route-6` | open: late visibility leaves |
| Electrical | slew 320 ps, capacitance | 6 slew pins at SS, TT and FF (worst 0.357 ns); capacitance passes | `route-6` | open: two 100 um repeater hops, one scan input |
| Static IR drop | 2% per rail | VDD 0.97%, VSS 1.02% | `route-6` | closed |
| DRC, routing, LVS, grid | clean | pass | `route-6` | closed |
| Antenna | clean | N/A: the kit has no antenna rules | `route-6` | closed |
| Power on the workload | figure only | 88.9 mW | `route-6` | recorded |
| SLVT share | at most 28% of cells | 5.04% | `route-6`, `make check-cells` | closed |
| Slice placement after routing | none more than one row away | 2,626 registers, none moved | `route-6`, `make check-slice` | closed |
| Scan shift through every chain | every chain shifts | 27 chains, 12,896 flops | `route-6`, `make scan-shift` | closed |
| Four-state check after reset | no unknown control output | FOURSTATE PASS | `route-6` | closed |
| Outline | 5:4, 53% starting utilization, die at most 36,398 um2 | 213.30 x 170.64 um | `route-6` | closed |
| Views | LEF, Liberty SS and FF, netlists, SPEF, SDC | built from route-6's final database; 1,716 ports in LEF and both Liberty files, two instances link | `route-6`, `make views check-views` | built, not signed off |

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
2 h 40 min in all on 8 flow threads in `route-6`, and fails unless sign-off says SIGNOFF PASS and every check passes.
`make views` then writes the hand-off views from the final database, and
`make check-views` reads them with two instances of the block. Other
targets: `make bench` (every bench run), `make model` (Murphi),
`make vectors`, `make place`, `make gds`, `make check-layout`,
`make scan-shift`, `make signoff-function`.
