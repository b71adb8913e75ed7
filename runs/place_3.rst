Third placement, with every front-end timing change
===================================================

Run ``place-3``: ``make place`` in ``build/flow`` on 8 threads, LANES = 2,
SCAN_CHAINS = 27, from synthesis on the RTL of 53aff28. It is the first
full-flow placement with the projection schedule (900f805), the registered
volume check of the visibility filter (7a95784) and the registered query
point (06dbe08). Timing is at SS with placement parasitics and ideal clocks,
before any timing or hold repair, as in ``place-2``.

Result
------

Setup in func mode came to -33.9 ps, inside the -45 ps that we set for the
placed design. Only two groups of paths still fail::

  func: wns max -33.93 tns max -840.10 worst slack max -33.93 worst slack min -8.57
  failing setup endpoints by start and end unit:
        37  worst    -33.9  slab_request_ready to u_pager
        11  worst    -14.0  u_sampler to u_sampler

Every projection, visibility and configuration path now passes. The
``slab_request_ready`` paths start at the port with 445 ps of outside delay
and a 180 ps input slew, and the port then enables the pager's 32-bit offer
register and rotates the request queue's read pointer (fanout 25 behind a
BUFx10)::

  445.0  551.0 ^ slab_request_ready (in)
  ...
  37.3   729.6 v place3507/Y (BUFx10_ASAP7_75t_L)
  106.7  836.3 v _107009_/Y (OR3x1_ASAP7_75t_R)
  -33.9   slack (VIOLATED)

The sampler paths are the buffer read port: the walk's select register fans
out through five buffers to the 297-bit read multiplexer in the visibility
filter, and the camera selection follows in the sampler before
``sample_u_q``, ``sample_v_q`` and ``sample_d_q`` (-14.0 ps). The pager
has the same structure and passed in this placement.

Hold before any repair was -8.6 ps, on the through-bus inputs, and one
max-slew violation (331.7 ps against 320 ps) sits on a visibility buffer
entry's output that feeds both read ports.

======================================= =========== ===========
Figure                                  place-2     place-3
======================================= =========== ===========
cells, taps aside                       79,217      77,374
flops                                   11,945      12,380
buffers added by repair                 7,027       4,292
SLVT share                              4.5%        5.5%
utilization of the core                 53.5%       52.8%
west / east bank channel density        36.8, 37.8% 35.5, 42.7%
func WNS (ps)                           -229.0      -33.9
func TNS (ps)                           -31,088     -840
failing func endpoints                  412         48
worst hold, func (ps)                   -8.6        -8.6
global placement                        14 min 3 s  17 min 33 s
======================================= =========== ===========

Changes that follow
-------------------

Both remaining groups were changed in the RTL after this run. The pager's
offer register became a two-entry offer buffer, so the port now drives only
the buffer's read pointer and two full bits, and the queue refills the
buffer whenever an entry is empty. The pager and the sampler each copy the
walked entry's coordinates into a local register while no walk is under
way (one clock gate each), and take the sample coordinates from the copy,
so the buffer read no longer reaches the sample registers in the same
cycle. The bench passed all ten runs after the change.

What was not run: global route, the clock tree and any timing or hold
repair. ``make ci-flow``, ``make early`` and ``make check-floorplan`` were
not run on this database.
