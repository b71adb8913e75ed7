Placement for CI
================

Run ``ci-1``: ``make ci-physical PLACE_VARIANT=ci`` from an empty
``build/flow-ci`` on 8 threads, with the RTL of a2618f1 (the same RTL as
``place-1``) and the flow committed with this record. CI runs the same
targets with ``CI=true``, which selects the variant.

The full flow took 23 min 22 s in global placement alone on the real design
(``place-1``), nearly all of it in the two timing-driven passes, each of
which runs ``repair_design`` over 80,000 nets. CI aims at 20 minutes for
everything, so CI now places with ``PLACE_VARIANT=ci``. It keeps the same
synthesis, floorplan, power grid, scan swap, slice placement (with the
through-bus hop drivers) and SDC, and leaves out:

- the timing-driven and routability-driven passes of global placement,
- ``repair_design`` before detailed placement, which then only legalizes,
- timing reports and global route, which CI never ran.

No CI check reads slack, congestion or slew, so the checks see the same
names, macros, pins, supplies, rows and chains as in the full flow. What CI
cannot see is a problem that only repair makes, such as a repair buffer on a
scan net (the chain trace passes through buffers, and ``make
check-floorplan`` on the full flow covers it).

======================================== ========
Step                                     Time
======================================== ========
synthesis                                3 min 11 s
floorplan, power grid, scan swap, slices 1 min 2 s
global placement                         36 s
constraint checks in three modes         1 min
floorplan check after stitching          10 s
detailed placement                       18 s
``signoff run --early``                  1 min 25 s
floorplan check after placement          10 s
total (``time make ci-physical``)        7 min 10 s
======================================== ========

Every check passed, with the same results as on ``place-1``: no unmatched
name in any mode, 12,958 shift-mode endpoints behind clock gates held open
(untimed by OpenSTA, timed at sign-off), 1,716 pins and 11,529 flops in 27
chains at a starting utilization of 52.84%, and five early sign-off groups
passed. The two damage targets, ``make ci-flow-bad`` and ``make
check-floorplan-bad``, were run on this placement and caught every planted
damage (inputs without delays, an unmatched name, and utilization, keep-out,
orientation, pin side, routing layer and chain faults).

The step times are read from the logs' time stamps and the stage lines, so
each is good to a few seconds. The run shared the machine with other flow
runs on their own threads.
