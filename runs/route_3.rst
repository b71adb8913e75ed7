Third full pass route-3, from a clean clone
===========================================

Run ``route-3`` is one ``make signoff SIGNOFF_THREADS=10`` in a fresh clone of
commit b6e4915, with build/ a new link under /var/cache, on 8 flow threads.
It is the first pass that started from synthesis in one go, and the first
with the fixed outline, BUFx4 port buffers, the derived power grid
(runs/pdn_1.rst), the clock tree changes of runs/cts_trials.rst (gates at
their registers as ICGx2, no obstruction awareness, HB delay cells for
hold) and the ECO stage (runs/eco_1.rst, its first settings). The whole run
took two hours to the GDS and 20 minutes of sign-off.

================ ======= ========================================
Stage            Time    Result
================ ======= ========================================
synthesis        1 min   81,139 cells (81,129 counted by sign-off)
global place     10 min
clock tree       4 min   6,064 hold buffers, setup -24.4 ps at SS
global route     21 min  setup -50.8 ps, FF hold -21.4 ps left
detailed route   29 min  0 markers
ECO              23 min  163 cells in, 45 resized, 455 nets again
finish, GDS      5 min   via check passes on V1 to V6
================ ======= ========================================

Sign-off says ``SIGNOFF FAIL``, with 25 checks passing and slack, clocks,
electrical and record failing. No pending row covered a route-2 miss in this
run, so every miss shows as a failure.

::

  fail setup/func/SS: -0.0387 ns (at least 0), u_pager.pager_select[0]$_SDFFE_PN0P_/QN to u_pager.walk_camera_q[0]$_SDFFE_PN0P_/D; 33 of 26695 endpoints miss, by 0.3022 ns in all
  fail hold/shift/SS: -0.024066 ns (at least 0), rst_n to u_clk_reset_sync.stage_q[0]$_DFF_P_/D; 1 of 26693 endpoints miss
  fail port_skew/func/SS/clk: 0.081979 ns (at most 0.04445), u_visibility.gen_entry[1].result_q[7]$_DFF_P_/CLK at 0.4722, mean 0.3902; 515 of 2382 port registers over
  pass slew/func/TT: 57.917 ps (at most 60), u_sampler.walk_cameras_q[14]$_DFF_P_/CLK; 0 of 12896 pins over
  fail slew/func/SS: 36 pins over; worst wire17208/A 0.5687 ns (at most 0.32)
  drop/VDD: 1.0687 % (at most 2), 7.48 mV; drop/VSS: 0.97486 % (at most 2), 6.82 mV

The record check fails only because the recorded figures are route-2's.
Our own checks all pass on the final database: four-state, scan shift (27
chains, 12,896 flops, 6,928 bits compared), slice placement (2,626 registers,
none moved), SLVT 4.97% of 91,656 cells, and clock insertion (clk 354.0 to
543.1 ps at SS, 205.2 to 343.7 ps at FF).

Before and after
----------------

============================ ======================== ======================
Figure                       route-2                  route-3
============================ ======================== ======================
setup WNS at SS              -81.3 ps, 197 endpoints  -38.7 ps, 33 endpoints
setup TNS at SS              -3.05 ns                 -0.30 ns
hold, functional mode        -20.6 TT, -31.1 FF       passes at SS, TT, FF
hold, test modes             within the hold miss     -24.1 ps (rst_n)
port skew at SS              87.9 ps, 72 registers    82.0 ps, 515 registers
clock-pin slew at TT         134.5 ps, 2 pins         57.9 ps, passes
slew pins over at SS         113 (0.49 ns)            36 (0.57 ns)
capacitance                  1 pin                    passes
IR drop VDD / VSS            2.42% / 2.75%            1.07% / 0.97%
cells after routing          99,281                   91,656
hold buffers, tree stage     10,955                   6,064
power on the workload        89.0 mW                  88.1 mW
DRC, LVS, routing            pass                     pass
============================ ======================== ======================

Causes of what is left
----------------------

Port skew. On the routed and extracted database the through-bus stage-one
gate clocks its 512 registers at 339.5 to 343.7 ps at SS, 47 to 51 ps before
the mean of 390.2 ps, while stage two sits at 385.4 ps. At the tree stage the
same group stood at 355 ps against a median of 396 ps, already 40 ps early,
because the builder balances each gate from its own estimate of the gate's
subtree. Those 512 registers are most of the 515 over the limit at SS. The
visibility entries carry the latest registers (up to 506.6 ps), of which
``gen_entry[1].result_q[7]`` sets the figure. Arrivals by leaf group, read
from the final database with the flow's own timing (``flow/clock_groups.tcl``)::

  u_through_bus.u_stage_one_gate.u_cell    512   339.5   339.7   341.6   343.2   343.7
  u_through_bus.u_stage_two_gate.u_cell    512   383.8   384.0   385.4   388.2   388.5
  u_visibility.gen_entry[*].u_result_gate 2232   367.2   382.2   416.6   448.8   506.6
  (all)                                   12838   328.3   343.6   392.5   427.9   506.6

Setup. The worst paths run from the pager's walk select into the walk
registers and from the sampler's select into its sample registers, both
long fan-outs across the visibility buffer that they read. The ECO stage
took setup from -68.6 to -38.7 ps with 1% of buffers allowed.

Hold in the test modes. The functional SDC drops the hold check on the
reset ports, so no repair saw that the test modes, which time rst_n as a
synchronous input from the mean arrival, need 24 ps more at the first
synchronizer stage of clk.

Slew. repair_design in the ECO left 36 pins, led by a repeater on a long
wire (``wire17208``).

Through-bus hops
----------------

From the final database with the flow's own timing (both corners loaded,
the functional SDC with the tree built), not from sign-off's reports:

=============================== ============ ===========
Hop                             Setup at SS  Hold at FF
=============================== ============ ===========
west: through_in to stage one   4.9 ps       40.9 ps
east: stage two to through_out  270.5 ps     26.4 ps
=============================== ============ ===========

The west setup figure is the stage-one gate's enable from
``through_in_valid``, which the gate's early clock makes tight. Both hops
hold with margin at FF. Sign-off's reports name only the worst path of each
group, so they give no figure of their own for the hops.

Fixes taken into the flow after this run
----------------------------------------

- The ECO stage delays each gated group that arrives more than 25 ps before
  the mean, by BUFx2 cells ahead of the gate's clock pin (b9317f0).
- The flow's repair sees the reset ports' test-mode hold (b9317f0).
- The tree stage legalizes the tree right after building it (ea54072), from
  the design review's T2.
- The ECO's later settings (199c822).

After the run, ``make views``, ``make check-views`` and ``make check-views-bad``
ran in the same clone on route-3's final database. The views built, the
check passed (``PASS views: 1716 ports of pqs.v in pqs.lef, pqs_ss.lib and
pqs_ff.lib, two instances linked``), and the damaged copy failed on all three
planted faults.
