# marmande-pqs

marmande-pqs is the point-query deformable sampler of a lidar-camera fusion
SoC, hardened as one ASAP7 macro at 1.125 GHz (889 ps). A query's 3D point is
projected into six cameras, every view that sees it is sampled trilinearly at
four grid levels from slab pages held in eight SRAM banks, and the weighted
samples are summed into 32 INT16 channels. A 512-bit bus crosses the block
west to east in two flop stages. Configuration is AHB-Lite on its own clock.

![placed layout](doc/images/placed.png)

Placement density of run `place-1` (commit 9da6403), with the bank block
along the north edge, the two lane columns in green under it and the
through-bus stages in yellow along the west and east edges.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the unit boundaries in doc/units.rst, the test plan in
doc/verification.rst and the review table in doc/design_review.rst.

## Status

Nothing is signed off: no clock tree, routing, GDS or whole `signoff run`
exists yet. The RTL and its testbench are complete at full size, and the
design has been placed. The figures below come from commit 186aa1d (the
placement `place-2`) and the runs named beside them; runs/runs.csv lists
every run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL | every run passes | 10 of 10 BENCH PASS | `signoff run --only lock,design,bench,mutants` at cf85817 | closed |
| Throughput, lane cycles per sample | at most 32 | 32.0 | bench run `workload`, same run | closed |
| Mutants | 26 of 30, 14 of 20 | passed (one control survivor, u_refill idle) | same run | closed |
| Coverage, lines and branches | 90% | 955 of 955, 377 of 377 | `--only coverage` (doc/verification.rst) | in CI (make ci) |
| Planned cells | about 52,000 | 80,261 after synthesis, 79,217 placed | `synth-l2`, `place-2` | over the estimate (runs/synth_lanes.rst) |
| Setup at SS, 889 ps | no negative slack at sign-off; placed within 5% | WNS -229 ps, TNS -31 ns, placed, ideal clocks | `place-2` | open: projection sums |
| Hold at SS and FF | no negative slack | -8.6 ps before any tree or repair | `place-2` | open |
| Outline | 5:4, 53% starting utilization | die 210.6 x 168.5 um, 52.8% | `place-1` | not frozen |
| SLVT share | at most 28% of cells | 7.4% | `place-1` | closed at placement |
| Global route on M2 to M7 | no overflow | no overflow | `place-1b` | closed at placement |
| Static IR drop, DRC, LVS, antenna | 2% per rail, clean | not run | | open |

The specification's 52,000 cells is an estimate, and the locked ceiling is
104,000; the count and its causes are in runs/synth_lanes.rst. Every open
item is listed in signoff/pending.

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
lock,design,bench,mutants`, and the flow through placement with its
constraint checks, `signoff run --early` on the placed database and the
floorplan check.

Other targets: `make bench` (every bench run), `make model` (Murphi),
`make vectors`, `make synth`, `make place`, `make signoff-function`.
