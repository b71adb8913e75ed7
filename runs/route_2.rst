Second full pass, with the flow fixes from route-1
==================================================

Run ``route-2`` is ``make gds`` in ``build/flow2`` on 8 threads, on the
frozen RTL (3b56ffb) with the flow of 3a5e90b, followed by the whole
``signoff run signoff/pqs.toml -D flow=flow2 --record``. The synthesized
netlist of ``route-1`` was copied in, since the RTL and the synthesis
settings are the same; every later stage ran from the floorplan on.

Changes
-------

Each change answers one miss of ``route-1`` (runs/route_1.rst):

- ``buffer_ports`` before repair in the detailed placement stage, for the
  180 ports that met logic directly.
- The through-bus hop nets are no longer don't-touch, so repair adds
  repeaters where a hop needs one.
- M8 straps of 0.6 um at a 10.8 um pitch in place of 1.6 um at 21.6 um,
  and M5 straps at 5.4 um in place of 10.8 um. A stream of the power grid
  alone, run through sign-off's DRC, showed that the narrower M8 strap
  clears M6.W.2 and V7.M7.EN.1 at the M5 to M8 stacks.
- A 2.016 um gap between the two bank rows, two halos, so no row fits
  between them and each upper bank's lower pins keep their spacing.

Result
------

========================== ======================= ==================
Figure                     route-1                 route-2
========================== ======================= ==================
setup WNS at SS (ps)       -137.3                  -81.3
setup TNS at SS (ns)       -8.70                   -3.05
failing setup endpoints    178                     197
worst hold SS / TT / FF    -93.9 / -69.4 / -57.0   pass / -20.6 / -31.1
hold buffers (CTS, GRT)    4,136, 91               10,955, 11
electrical slew, SS        487 pins, 0.81 ns       113 pins, 0.49 ns
port buffers               180 ports missing       pass
IR drop VDD / VSS          3.13% / 4.72%           2.42% / 2.75%
DRC                        89 markers              pass
router markers             4                       0
cells after routing        97,067                  99,281
SLVT share                 4.62%                   4.50%
clk skew SS / FF (ps)      188.8 / 134.1           187.2 / 128.0
detailed route             33 min                  25 min
global route and repair    33 min                  58 min
========================== ======================= ==================

The sign-off lines::

  fail setup/func/SS: -0.081323 ns, u_pager.pager_select[0] to u_pager.pager_select[1]; 197 of 26695 endpoints miss, by 3.051 ns in all
  fail hold/func/FF: -0.031064 ns, u_sampler.next_q[4] to u_visibility.gen_entry[1].result_q[8]/SI; 54 of 26691 endpoints miss
  fail drop/VDD: 2.4221 % (at most 2), 17 mV at input8345 (88.614, 167.13)
  fail drop/VSS: 2.7519 % (at most 2), 19.3 mV at u_queue.u_weight_sram.u_macro (33.6, 22.944)
  fail capacitance/func/SS: 1 pins over; worst input8347/Y 25.56 fF (at most 23.04)
  fail slew/func/SS: 113 pins over; worst _115611_/A2 0.4939 ns (at most 0.32)

DRC, routing, port buffers and the hop slews are closed. What is left of
the electrical misses comes from the port buffers themselves:
``buffer_ports`` chose HB3xp67, which the later stages may not resize
because the platform's rules bar ``*xp*`` cells, and the buffer on
``slab_refill_data[17]`` drives 25.6 fF into both read ports of the
buffer. Naming a BUFx cell for ``buffer_ports`` is the next change. The
timing misses still follow from the clock tree (clk from 362 to 549 ps
at SS, ``make check-clocks``), which route-2 did not change: hold repair
needed 10,955 buffers after the tree, and setup is now led by the pager's
walk select. IR drop fell by a third on VDD and by 40% on VSS and is still
over 2%.

Our own checks on the final database all passed: slice placement (2,626
registers, none moved), SLVT 4.50% of 99,281 cells, clock insertion and
skew, and the scan shift simulation (27 chains, 12,896 flops, 110 s).
check-floorplan now traces chains through the port buffers.
