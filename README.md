# marmande-pqs

marmande-pqs is the point-query deformable sampler of a lidar-camera fusion
SoC, hardened as one ASAP7 macro at 1.125 GHz (889 ps). A query's 3D point is
projected into six cameras, every view that sees it is sampled trilinearly at
four grid levels from slab pages held in eight SRAM banks, and the weighted
samples are summed into 32 INT16 channels. A 512-bit bus crosses the block
west to east in two flop stages. Configuration is AHB-Lite on its own clock.

![routed layout](doc/images/routed.png)

Routed signal wires of run `route-8` (runs/route_8.rst), the release run,
M2 to M7. The supply mesh on M8 and M9 is hidden.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the unit boundaries in doc/units.rst, the test plan in
doc/verification.rst, the review table in doc/design_review.rst, our own
layout and scan checks in doc/checks.rst, the integration notes in
doc/integration.rst and the implementation report in doc/implementation.rst.

## Status

**Release 1.0, signed off.** The release run `route-8` is one `make
signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record` in one go, from a clean
clone of commit f8a3c06 with an empty build/, followed in the same clone by
`make views check-views` and `signoff run signoff/pqs.toml --release`
(runs/route_8.rst):

- `make signoff`: `SIGNOFF PASS pqs: 28 passed` (frozen, antenna,
  rebuilt, levels, faults and record not applicable), our own checks all
  pass, and `--record` wrote runs/signoff.csv; 1 h 58 min.
- `make views check-views`: every view built from the final database,
  and two instances of the block link (`PASS views`).
- `signoff run --release`: `SIGNOFF PASS pqs: 29 passed` (record
  compared, 16 of 16), with the report's release flag set; 22 min.

Commit f8a3c06 carries the flow of commit 1e04d9e and the RTL frozen at
3b56ffb. The commits after it up to the release change only records and
documents. route-8's stage databases match those of `route-7b`
(runs/route_7.rst) by MD5 from the floorplan to the final database.

Nothing is open against a target. Three figures pass with little in
hand: hold at FF (+0.47 ps, from the sampler's `read_word_q[1]` into bank
3's SRAM address pin, an estimate on the typical-only SRAM views),
clock-pin slew at TT (57.8 of 60 ps) and setup at SS (+6.1 ps). Every
timing figure that touches an SRAM rests on the fakeram typical-only
views and is an estimate; power and IR drop rest on 3 mW per SRAM.
signoff/pending lists four items that no target depends on: the
four-state check runs Icarus on Yosys's elaboration, two mutants that no
port can show, and the throughput at LANES = 8, which is not built.

The RTL is frozen from commit 3b56ffb on, and with it the outline: die
213.30 x 170.64 um, core 207.90 x 166.32 um, fixed in the flow settings
(doc/plan.rst, Floorplan).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL and both netlists | every run passes | bench 15 of 15, gatesim 22 of 22 | `route-8` | closed |
| Throughput, lane cycles per sample | at most 32 | 32.0 | `route-8` | closed |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `route-8` | closed (two survivors no test can show, listed) |
| Coverage, lines and branches | 90% | 100%, 100% | `route-8`, and in CI | closed |
| Equivalence and RTL match | proved | equiv and rtl pass | `route-8` | closed |
| Crossings and structure | listed schemes | pass | `route-8` | closed |
| Cells | at most 104,000 (planned 81,129 after synthesis) | 81,129 synthesized, 92,181 placed | `route-8` | closed |
| Setup, 889 ps | no negative slack | +6.1 ps at SS, +135.6 ps at TT, +189.5 ps at FF | `route-8` | closed |
| Hold, all modes | no negative slack | +19.5 ps at SS, +17.2 ps at TT, +0.47 ps at FF | `route-8` | closed (thin at FF) |
| Port skew | 44.5 ps | 34.5 ps at SS, 27.0 at TT, 24.1 at FF; 0 of 2,382 port registers over | `route-8` | closed |
| Clock-pin slew at TT | 60 ps | 57.8 ps, 0 of 12,896 pins over | `route-8` | closed |
| Electrical | slew 320 ps, capacitance | 0 pins over; worst 0.289 ns, 17.7 fF | `route-8` | closed |
| Static IR drop | 2% per rail | VDD 1.02%, VSS 1.00% | `route-8` | closed |
| DRC, routing, LVS, grid | clean | pass | `route-8` | closed |
| Antenna | clean | N/A: the kit has no antenna rules | `route-8` | closed |
| Power on the workload | figure only | 88.5 mW | `route-8` | recorded |
| SLVT share | at most 28% of cells | 5.09% | `route-8`, `make check-cells` | closed |
| Slice placement after routing | none more than one row away | 2,626 registers, none moved | `route-8`, `make check-slice` | closed |
| Scan shift through every chain | every chain shifts | 27 chains, 12,896 flops | `route-8`, `make scan-shift` | closed |
| Four-state check after reset | no unknown control output | FOURSTATE PASS | `route-8` | closed |
| Outline | 5:4, 53% starting utilization, die at most 36,398 um2 | 213.30 x 170.64 um | `route-8` | closed |
| Views | LEF, Liberty SS and FF, netlists, SPEF, SDC | built from route-8's final database; 1,716 ports in LEF and both Liberty files, two instances link | `route-8`, `make views check-views` | closed |
| Release run | one clean `make signoff`, `make views`, `--release` | `make signoff` SIGNOFF PASS (28 passed) and own checks pass; views built and linked; `--release` SIGNOFF PASS (29 passed), release flag set | `route-8` | closed |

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
placement, SLVT and utilization, clock insertion and skew), in 1 h 58
min in all on 8 flow threads in `route-8` (91 min to the GDS, 23 min of
sign-off; `route-7` took 81 min to the GDS), and fails unless sign-off says SIGNOFF PASS and
every check passes. `make signoff SIGNOFF_FLAGS=--record` also writes the
run's figures to runs/signoff.csv.
`make views` then writes the hand-off views from the final database, and
`make check-views` reads them with two instances of the block. Other
targets: `make bench` (every bench run), `make model` (Murphi),
`make vectors`, `make place`, `make gds`, `make check-layout`,
`make scan-shift`, `make signoff-function`.
