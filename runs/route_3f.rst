ECO stage again on route-3's routing (route-3f)
===============================================

Run ``route-3f`` takes route-3's routed database (``route.odb`` of the clean
run at b6e4915) and runs the ECO stage of commit b9317f0 on it, then the
finish stage, the GDS and the whole ``signoff run -D flow=flow3f``, in
build/flow3f of the working checkout. It is not a clean run. It tests three
changes made after route-3: the ECO's later settings (199c822), delay
buffers ahead of clock gates whose routed groups arrive more than 25 ps
before the mean, and the reset ports' test-mode hold in the flow's repair
(both b9317f0).

The ECO put 53 BUFx2 delay buffers ahead of 29 gates. The through-bus
stage-one gate moved from 340.5 to 394.2 ps at SS with three of them::

  eco: u_through_bus.u_stage_one_gate.u_cell from 340.5 to 394.2 ps at SS with 3 delay buffers (mean 394.6 ps)
  eco slow: setup wns -55.5 tns -593.4, hold wns 0.0 tns 0.0, worst slack setup -55.5 hold 23.4 ps
  eco fast: setup wns 0.0 tns 0.0, hold wns 0.0 tns 0.0, worst slack setup 185.4 hold 6.8 ps

Sign-off says ``SIGNOFF FAIL`` with 25 checks passing, and slack, clocks,
electrical and record failing (record only because runs/signoff.csv holds
route-3's figures)::

  fail setup/func/SS: -0.055483 ns (at least 0), u_pager.pager_select[0]$_SDFFE_PN0P_/QN to u_pager.walk_camera_q[0]$_SDFFE_PN0P_/D; 21 of 26695 endpoints miss, by 0.5934 ns in all
  fail port_skew/func/SS/clk: 0.076828 ns (at most 0.04445), u_visibility.gen_entry[1].result_q[7]$_DFF_P_/CLK at 0.4759, mean 0.3991; 3 of 2382 port registers over
  fail slew/func/TT: 66.199 ps (at most 60), u_visibility.gen_entry[3].result_q[5]$_DFF_P_/CLK; 1 of 12896 pins over
  fail slew/func/SS: 25 pins over; worst wire17208/A 0.5675 ns (at most 0.32)

Our slice, cell, clock and scan shift checks pass on its final database.

============================ ====================== ======================
Figure                       route-3                route-3f
============================ ====================== ======================
setup WNS at SS              -38.7 ps, 33 endpoints -55.5 ps, 21 endpoints
setup TNS at SS              -0.30 ns               -0.59 ns
hold, functional mode        passes                 passes
hold, test modes             -24.1 ps (rst_n)       passes
port skew at SS              82.0 ps, 515 registers 76.8 ps, 3 registers
clock-pin slew at TT         57.9 ps, passes        66.2 ps, 1 pin
slew pins over at SS         36 (0.57 ns)           25 (0.57 ns)
IR drop VDD / VSS            1.07% / 0.97%          1.07% / 0.98%
cells                        91,656                 91,785
============================ ====================== ======================

The clock-gate delays cleared the through-bus part of the port skew and
the test-mode hold is gone, but setup got worse. The stage estimated
+30.0 ps of setup before its incremental route and measured -55.5 ps after
it: the delays moved 29 gated groups by 18 to 55 ps, and the repair that
followed judged the new clock nets on estimated wires. The three port
registers still over are in visibility entry 1, whose leaf reaches 476 ps,
a late branch that a delay ahead of a gate cannot pull in. The clock-pin
slew on one visibility register at TT came with the rerouted clock nets.

For the next pass, the delays belong in the tree stage, where the repair
after them sees them before any routing, and the late visibility leaves need
their own fix in the tree. The slew misses are led by the same long
repeater wire as in route-3 (``wire17208``, 95 um), which repair_design does
not split; a wire-length limit on repair is the next thing to try.
