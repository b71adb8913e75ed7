# marmande-pqs

marmande-pqs is the point-query deformable sampler of a lidar-camera fusion
SoC, hardened as one ASAP7 macro at 1.125 GHz (889 ps). A query's 3D point is
projected into six cameras, every view that sees it is sampled trilinearly at
four grid levels from slab pages held in eight SRAM banks, and the weighted
samples are summed into 32 INT16 channels. A 512-bit bus crosses the block
west to east in two flop stages. Configuration is AHB-Lite on its own clock.

![routed layout](doc/images/routed.png)

Routed signal wires of run `route-5` (one `make signoff` from a clean clone
of commit 2cb51eb), M2 to M7, with the bank block along the north edge and
the query and weight SRAMs in the south-west corner. The supply mesh on M8
and M9 is hidden.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the unit boundaries in doc/units.rst, the test plan in
doc/verification.rst, the review table in doc/design_review.rst, our own
layout and scan checks in doc/checks.rst, the integration notes in
doc/integration.rst and the implementation report in doc/implementation.rst.

## Status

Nothing is signed off, and there is no release. Run `route-5`
(runs/route_5.rst) is one `make signoff` that ran in one go from a clean
clone of commit 2cb51eb. Its whole `signoff run` gives SIGNOFF FAIL with 25
checks passing: slack and clocks fail, electrical is open under its pending
row, and record failed because setup (-66.7 ps) and hold (7.9 ps) moved by
more than its 17.8 ps tolerance from route-3's recorded -38.7 and -24.1 ps;
`--record` has since written route-5's figures to runs/signoff.csv. Our own checks
all pass on its final database. The flow on main is route-5's; only
records, documents and the pending list changed after 2cb51eb.

Against the previous clean run `route-3` (commit b6e4915), route-5 closes
hold in the test modes and takes port skew from 515 registers over to 2,
but setup at SS is worse (-66.7 ps against -38.7 ps), two clock pins now
miss the slew limit at TT, and slew pins rose from 36 to 59. Each open item
below has its cause in signoff/pending and runs/route_5.rst, and the
attempts at it are listed there.

The RTL is frozen from commit 3b56ffb on, and with it the outline: die
213.30 x 170.64 um, core 207.90 x 166.32 um, fixed in the flow settings
(doc/plan.rst, Floorplan). The figures below are route-5's, and
runs/signoff.csv holds its recorded sign-off figures.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL and both netlists | every run passes | bench 15 of 15, gatesim 22 of 22 | `route-5` | closed |
| Throughput, lane cycles per sample | at most 32 | 32.0 | `route-5` | closed |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 20 of 20 | `route-5` | closed (two survivors no test can show, listed) |
| Coverage, lines and branches | 90% | 100%, 100% | `route-5`, and in CI | closed |
| Equivalence and RTL match | proved | equiv and rtl pass | `route-5` | closed |
| Crossings and structure | listed schemes | pass | `route-5` | closed |
| Cells | at most 104,000 (planned 81,129 after synthesis) | 81,129 synthesized, 91,952 placed | `route-5` | closed |
| Setup at SS, 889 ps | no negative slack | -66.7 ps, 20 endpoints, TNS -0.43 ns | `route-5` | open: the pager's walk select spans the visibility buffer |
| Hold, all modes | no negative slack | passes at SS, TT and FF in func, shift and capture | `route-5` | closed |
| Port skew | 44.5 ps | 74.5 ps at SS on 2 of 2,382 port registers; 66.1 and 61.1 ps at TT and FF on 1 | `route-5` | open: late visibility leaves |
| Clock-pin slew at TT | 60 ps | 68.1 ps on 2 pins | `route-5` | open: late visibility leaves |
| Electrical | slew 320 ps, capacitance | 59 slew pins at SS (worst 0.52 ns); capacitance passes | `route-5` | open: through-bus stage-two inputs, repeaters |
| Static IR drop | 2% per rail | VDD 0.98%, VSS 1.00% | `route-5` | closed |
| DRC, routing, LVS, grid | clean | pass | `route-5` | closed |
| Antenna | clean | N/A: the kit has no antenna rules | `route-5` | closed |
| Power on the workload | figure only | 88.4 mW | `route-5` | recorded |
| SLVT share | at most 28% of cells | 5.05% | `route-5`, `make check-cells` | closed |
| Slice placement after routing | none more than one row away | 2,626 registers, none moved | `route-5`, `make check-slice` | closed |
| Scan shift through every chain | every chain shifts | 27 chains, 12,896 flops | `route-5`, `make scan-shift` | closed |
| Four-state check after reset | no unknown control output | FOURSTATE PASS | `route-5` | closed |
| Outline | 5:4, 53% starting utilization, die at most 36,398 um2 | 213.30 x 170.64 um | `route-5` | closed |
| Views | LEF, Liberty SS and FF, netlists, SPEF, SDC | built from route-5's final database; 1,716 ports in LEF and both Liberty files, two instances link | `route-5`, `make views check-views` | built, not signed off |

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
placement, SLVT and utilization, clock insertion and skew), 2 h 29 min in
all on 8 flow threads in `route-5`, and fails unless sign-off says SIGNOFF PASS and every check passes.
`make views` then writes the hand-off views from the final database, and
`make check-views` reads them with two instances of the block. Other
targets: `make bench` (every bench run), `make model` (Murphi),
`make vectors`, `make place`, `make gds`, `make check-layout`,
`make scan-shift`, `make signoff-function`.
