Synthesis of the one-multiplier projection (Release 1.1)
========================================================

Runs ``synth-1.1`` and ``synth-h-1.1`` synthesize the 1.1 RTL (commit
a581de2, one multiplier per projection unit) at LANES = 2 with the flow's
settings, flat and hierarchical::

  make synth
  make synth FLOW_DIR=build/synth-h11 SYNTH_HIERARCHICAL=1 FLOW_THREADS=4
  python3 flow/synth_units.py build/synth-h11/reports/synth_stat.txt

``synth-h-1.0`` is the same hierarchical run on the 1.0 sources (``git
archive f8a3c06``), made with the same tools on the same day, so the split
below compares like with like. ``flow/synth_units.py`` counts every
``DFFHQN`` as the ``SDFH`` that the scan swap puts in its place for the scan
area.

Flat netlist
------------

========================= ========== ========== ========
Figure                    1.0        1.1        Change
========================= ========== ========== ========
Cells (macros aside)      81,129     74,254     -6,875
Flops                     12,896     12,213     -683
Clock gates               193        181        -12
Buffers                   6,966      6,414      -552
Inverters                 7,869      7,521      -348
Cell area, um2            10,479.4   9,531.9    -947.5
Cell area as scan, um2    11,555.1   10,557.8   -997.3
========================= ========== ========== ========

The 1.0 figures are route-8's synthesis.

Split by unit
-------------

Hierarchical synthesis keeps module boundaries and counts about 4.5% more
cells than the flat run.

====================================== ======== ======== ========== ==========
Unit                                   1.0      1.1      1.0 um2    1.1 um2
====================================== ======== ======== ========== ==========
projection (6 units)                   33,010   25,583   4,170.4    3,194.1
lanes (2)                              12,002   12,170   1,522.6    1,542.0
visibility and projected-query buffer  11,676   11,669   1,534.4    1,520.4
sampler                                6,636    6,797    896.0      911.9
pager                                  4,828    4,826    642.4      643.4
configuration                          3,070    3,070    463.1      463.1
crossbar                               3,624    3,624    368.7      368.7
refill and bank ports                  3,576    3,576    442.2      442.2
result                                 2,411    2,411    344.5      344.5
through bus                            2,052    2,052    344.1      344.1
queue, ingress, AHB slave              1,579    1,579    199.4      199.4
reset synchronizers and top level      42       42       4.0        4.0
clock gates                            193      181      50.7       47.5
total                                  84,699   77,580   10,982.3   10,025.3
====================================== ======== ======== ========== ==========

A projection unit goes from 5,502 to 4,264 cells and from 506 to 392 flops.
The second multiplier's Booth rows, carry-save tree and stage registers,
its 33-bit adder and the separate accumulator are gone. The operand
multiplexers grow (the multiplicand now takes six sources and the multiplier
eleven), and the second stage adds the product register back in, which
costs a little of the saving. The lanes and the sampler change by about 1%
although their RTL did not, which is ABC's own variation between runs.

Other units looked at
---------------------

We read the same split for logic that serves no function and found none,
so no other unit was changed.

- Visibility filter: 2,400 flops, of which the eight entries hold 8 x 279
  bits of projection results and 8 x 16 bits of index. The two 297-bit read
  multiplexers feed the pager and the sampler. The pager reads only the view
  mask and the camera fields, so the hierarchical run keeps about 19 bits of
  its multiplexer that the flat run removes, since nothing reads them. The
  two unused entry bits are removed by both runs.
- Lanes: 937 flops a lane at LANES = 2. Each lane holds 24-bit accumulators
  for 16 channels, its feature registers and the lerp stages. The
  accumulators follow the channel count, not LANES, so a lane's size is set
  by the 32 channels that the block must sum.

Outline
-------

``make outline`` applies the specification's rule (Floorplan) to the flat
netlist::

  outline: 74254 cells, 12213 flops counted as scan flops, cells 10557.8 um2
  outline: macros 6671.3 um2 (9 fakeram_256x64, 1 fakeram7_256x32)
  outline: at 53% the core needs 32507.6 um2
  outline: 150 steps, core 202.50 x 162.00 um (32805.0 um2, 52.52%), die 207.90 x 166.32 um (34577.9 um2)

On route-8's netlist the same script gives 154 steps and 1.0's outline. The
new die is 34,578 um2 against 36,398 um2, 5.0% smaller, and 1.1's die is
exactly 1.0's core. 149 steps would hold 17,155 um2 of cells and macros at
53%, 74 um2 less than 1.1 needs. The script stops on a flop that the scan
swap would leave alone (seen on a netlist with one flop changed to
``DFFLQNx1``).
