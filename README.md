# marmande-pqs

marmande-pqs is the point-query deformable sampler of a lidar-camera fusion
SoC, hardened as one ASAP7 macro at 1.125 GHz (889 ps). A query's 3D point is
projected into six cameras, every view that sees it is sampled trilinearly at
four grid levels from slab pages held in eight SRAM banks, and the weighted
samples are summed into 32 INT16 channels. A 512-bit bus crosses the block
west to east in two flop stages. Configuration is AHB-Lite on its own clock.

![routed layout](doc/images/routed.png)

Routed signal wires of run `route-2` (RTL of commit 3b56ffb, flow of
3a5e90b), M2 to M7, with the bank block along the north edge and the query
and weight SRAMs in the south-west corner. The supply mesh on M8 and M9 is
hidden.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the unit boundaries in doc/units.rst, the test plan in
doc/verification.rst, the review table in doc/design_review.rst and our
own layout and scan checks in doc/checks.rst.

## Status

Nothing is signed off. The design has been taken twice through every stage
to GDS. The second pass (`route-2`, runs/route_2.rst) closed DRC, routing,
the port buffers and the through-bus slews that the first (`route-1`,
runs/route_1.rst) missed. Its whole `signoff run` passes 22 checks; slack,
clocks, electrical and ir still fail, each item standing in signoff/pending
with its figure and cause. Most of the timing misses come from the clock
tree, whose gated branches spread clk over 187 ps at SS.

The RTL is frozen from commit 3b56ffb on, and with it the outline: die
213.30 x 170.64 um, core 207.90 x 166.32 um (5:4 at 52.7% starting
utilization, from the measured cell and macro area; doc/plan.rst,
Floorplan). The figures below come from the RTL of 3b56ffb with the flow of
3a5e90b (`route-2`); runs/runs.csv lists every run and runs/signoff.csv
holds the recorded sign-off figures of `route-2`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL and both netlists | every run passes | 11 of 11 on the RTL; gatesim 22 of 22 | `route-2` sign-off | closed |
| Throughput, lane cycles per sample | at most 32 | 32.0 | bench run `workload` | closed |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `route-2` sign-off | closed (two survivors no test can show, listed) |
| Coverage, lines and branches | 90% | 1,079 of 1,079, 381 of 381 | `route-2` sign-off, and in CI | closed |
| Equivalence and RTL match | proved | equiv and rtl pass | `route-2` sign-off | closed |
| Crossings and structure | listed schemes | pass | `route-2` sign-off | closed |
| Planned cells | about 52,000 | 81,129 synthesized, 99,281 after routing | `route-2` | over the estimate (runs/synth_lanes.rst) |
| Setup at SS, 889 ps | no negative slack | -81.3 ps, TNS -3.05 ns | `route-2` sign-off | open: clock tree |
| Hold at SS, TT and FF | no negative slack | passes at SS; -20.6 ps at TT, -31.1 ps at FF | `route-2` sign-off | open: clock tree |
| Clocks: port skew, clock slew | 44.5 ps, 60 ps at TT | 87.9 ps, 134.5 ps | `route-2` sign-off | open |
| Electrical | slew 320 ps, capacitance | 113 pins over, 1 pin over (port buffers) | `route-2` sign-off | open |
| Static IR drop | 2% per rail | VDD 2.42%, VSS 2.75% | `route-2` sign-off | open |
| DRC, routing, LVS, grid | clean | pass | `route-2` sign-off | closed |
| Antenna | clean | N/A: the kit has no antenna rules | `route-2` sign-off | closed |
| Power on the workload | figure only | 89.0 mW | `route-2` sign-off | recorded |
| SLVT share | at most 28% of cells | 4.50% | `route-2`, `make check-cells` | closed |
| Slice placement after routing | none more than one row away | 2,626 registers, none moved | `route-2`, `make check-slice` | closed |
| Scan shift through every chain | every chain shifts | 27 chains, 12,896 flops | `route-2`, `make scan-shift` | closed |
| Four-state check after reset | no unknown control output | FOURSTATE PASS | `make fourstate` | closed |
| Outline | 5:4, 53% starting utilization | 213.30 x 170.64 um, 52.7% | `place-4` | frozen |

The specification's 52,000 cells is an estimate, and the locked ceiling is
104,000; the count and its causes are in runs/synth_lanes.rst.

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

`make signoff` rebuilds the design from synthesis to GDS (about two hours
on 8 threads), runs the whole `signoff run` and our own checks (scan shift,
four-state, slice placement, SLVT and utilization, clock insertion and
skew), and fails unless sign-off says SIGNOFF PASS and every check passes.
Other targets: `make bench` (every bench run), `make model` (Murphi),
`make vectors`, `make place`, `make gds`, `make check-layout`,
`make scan-shift`, `make signoff-function`.
