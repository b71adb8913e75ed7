# marmande-pqs

marmande-pqs is the point-query deformable sampler of a lidar-camera fusion
SoC, hardened as one ASAP7 macro at 1.125 GHz (889 ps). A query's 3D point is
projected into six cameras, every view that sees it is sampled trilinearly at
four grid levels from slab pages held in eight SRAM banks, and the weighted
samples are summed into 32 INT16 channels. A 512-bit bus crosses the block
west to east in two flop stages. Configuration is AHB-Lite on its own clock.

![routed layout](doc/images/routed.png)

Routed signal wires of run `route-3` (one `make signoff` from a clean clone
of commit b6e4915), M2 to M7, with the bank block along the north edge and
the query and weight SRAMs in the south-west corner. The supply mesh on M8
and M9 is hidden.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the unit boundaries in doc/units.rst, the test plan in
doc/verification.rst, the review table in doc/design_review.rst, our own
layout and scan checks in doc/checks.rst, the integration notes in
doc/integration.rst and the implementation report in doc/implementation.rst.

## Status

Nothing is signed off, and there is no release. Run `route-3`
(runs/route_3.rst) is the first `make signoff` that ran in one go from a
clean clone, at commit b6e4915. Its whole `signoff run` gives SIGNOFF FAIL
with 25 checks passing. Slack, clocks and electrical fail, and record fails
only because runs/signoff.csv held route-2's figures until this run was
recorded. Our own checks all pass on its final database.

The RTL is frozen from commit 3b56ffb on, and with it the outline: die
213.30 x 170.64 um, core 207.90 x 166.32 um, fixed in the flow settings
(doc/plan.rst, Floorplan). The figures below are route-3's, and
runs/signoff.csv holds its recorded sign-off figures. The flow has changed
since b6e4915 (ECO settings, clock-gate delays in the ECO, the reset ports'
test-mode hold in repair, legalization right after the tree); those changes
have not been through a clean run. Run `route-3f` (runs/route_3f.rst) ran
the later ECO stage again on route-3's routing: the port skew fell to 3
registers and the test-mode hold passed, but setup fell to -55.5 ps, so
route-3 stays the reference.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL and both netlists | every run passes | bench 15 of 15, gatesim 22 of 22 | `route-3` | closed |
| Throughput, lane cycles per sample | at most 32 | 32.0 | `route-3` | closed |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `route-3` | closed (two survivors no test can show, listed) |
| Coverage, lines and branches | 90% | 100%, 100% | `route-3`, and in CI | closed |
| Equivalence and RTL match | proved | equiv and rtl pass | `route-3` | closed |
| Crossings and structure | listed schemes | pass | `route-3` | closed |
| Cells | at most 104,000 (planned 81,129 after synthesis) | 81,129 synthesized, 91,656 placed | `route-3` | closed |
| Setup at SS, 889 ps | no negative slack | -38.7 ps, 33 endpoints, TNS -0.30 ns | `route-3` | open: pager and sampler select fan-outs |
| Hold, functional mode | no negative slack | passes at SS, TT and FF | `route-3` | closed |
| Hold, shift and capture modes | no negative slack | -24.1 ps at SS on `rst_n` into the clk reset synchronizer | `route-3` | open: repair did not see it (fixed in the flow since) |
| Port skew | 44.5 ps | 82.0 ps at SS, 515 of 2,382 port registers | `route-3` | open: through-bus stage one 50 ps early |
| Clock-pin slew at TT | 60 ps | 57.9 ps | `route-3` | closed |
| Electrical | slew 320 ps, capacitance | 36 slew pins at SS (worst 0.57 ns); capacitance passes | `route-3` | open |
| Static IR drop | 2% per rail | VDD 1.07%, VSS 0.97% | `route-3` | closed |
| DRC, routing, LVS, grid | clean | pass | `route-3` | closed |
| Antenna | clean | N/A: the kit has no antenna rules | `route-3` | closed |
| Power on the workload | figure only | 88.1 mW | `route-3` | recorded |
| SLVT share | at most 28% of cells | 4.97% | `route-3`, `make check-cells` | closed |
| Slice placement after routing | none more than one row away | 2,626 registers, none moved | `route-3`, `make check-slice` | closed |
| Scan shift through every chain | every chain shifts | 27 chains, 12,896 flops | `route-3`, `make scan-shift` | closed |
| Four-state check after reset | no unknown control output | FOURSTATE PASS | `route-3` | closed |
| Outline | 5:4, 53% starting utilization, die at most 36,398 um2 | 213.30 x 170.64 um, 52.7% | `route-3` | closed |
| Views | LEF, Liberty SS and FF, netlists, SPEF, SDC | built; two instances link | `route-3`, `make views check-views` | built, not signed off |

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

`make signoff` rebuilds the design from synthesis to GDS (two hours on 8
threads in `route-3`), runs the whole `signoff run` and our own checks (scan shift,
four-state, slice placement, SLVT and utilization, clock insertion and
skew), and fails unless sign-off says SIGNOFF PASS and every check passes.
`make views` then writes the hand-off views from the final database, and
`make check-views` reads them with two instances of the block. Other
targets: `make bench` (every bench run), `make model` (Murphi),
`make vectors`, `make place`, `make gds`, `make check-layout`,
`make scan-shift`, `make signoff-function`.
