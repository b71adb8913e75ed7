marmande-pqs interface specification
====================================

This is what the block shows at its ports and registers. The arithmetic and
the paging rules behind it are in the specification. Every
port is synchronous to clk except the AHB-Lite port (hclk), the resets and
the scan ports.

Parameters
----------

=============== ======= ================================================
Parameter       Default Meaning
=============== ======= ================================================
``LANES``       2       channel lanes (2, 4 or 8); a sample takes 32/LANES
                        cycles
``SCAN_CHAINS`` 27      scan chains; chain ``SCAN_CHAINS - 1`` holds the
                        hclk flops
=============== ======= ================================================

Ports
-----

============================= ===== =========== ========================================
Port                          Dir   Width       Description
============================= ===== =========== ========================================
``clk``                       in    1           core clock, 1.125 GHz
``rst_n``                     in    1           core reset, active low, asynchronous
``hclk``                      in    1           AHB-Lite clock, 400 MHz
``hresetn``                   in    1           AHB-Lite reset, active low, asynchronous
``query_valid``               in    1           query offered
``query_ready``               out   1           query accepted when both are high
``query_data``                in    96          query, fields below
``result_valid``              out   1           result beat offered
``result_ready``              in    1           result beat taken when both are high
``result_data``               out   128         eight INT16 channels
``result_index``              out   16          the query's output index
``result_last``               out   1           set on the fourth beat of a result
``slab_request_valid``        out   1           page request offered
``slab_request_ready``        in    1           request taken when both are high
``slab_request_page``         out   32          page number
``slab_refill_valid``         in    1           refill beat offered
``slab_refill_ready``         out   1           beat taken when both are high
``slab_refill_data``          in    256         one voxel, 32 INT8 channels
``through_in_valid``          in    1           through-bus valid
``through_in_data``           in    512         through-bus data
``through_out_valid``         out   1           ``through_in_valid`` of two cycles before
``through_out_data``          out   512         ``through_in_data`` of two cycles before
``ahb_hsel``                  in    1           AHB-Lite select
``ahb_haddr``                 in    12          byte address
``ahb_htrans``                in    2           transfer type
``ahb_hwrite``                in    1           write
``ahb_hsize``                 in    3           size; only 2 (word) is accepted
``ahb_hburst``                in    3           ignored
``ahb_hprot``                 in    4           ignored
``ahb_hwdata``                in    32          write data
``ahb_hready``                in    1           previous transfer done
``ahb_hrdata``                out   32          read data
``ahb_hreadyout``             out   1           this slave's transfer done
``ahb_hresp``                 out   1           0 OKAY, 1 ERROR
``scan_en``                   in    1           scan shift enable
``test_mode``                 in    1           test mode (reset bypass)
``scan_in``                   in    SCAN_CHAINS chain inputs
``scan_out``                  out   SCAN_CHAINS chain outputs
============================= ===== =========== ========================================

Fields
~~~~~~

============================ =================================================
Field                        Bits
============================ =================================================
query x, y, z                ``query_data[15:0]``, ``[31:16]``, ``[47:32]``,
                             16-bit signed, 1/128 m
query index                  ``query_data[63:48]``
query weights 0 to 3         ``query_data[71:64]``, ``[79:72]``, ``[87:80]``,
                             ``[95:88]``, 8-bit unsigned, level 0 first
page number                  ``{camera[2:0], level[1:0], pz[8:0], py[8:0],
                             px[8:0]}`` from bit 31 down, with ``px``, ``py``,
                             ``pz`` the page coordinates at that level
refill beat                  channel ``c`` in ``slab_refill_data[8c+7:8c]``
result beat ``k``            channel ``8k + j`` in ``result_data[16j+15:16j]``
============================ =================================================

Queries
-------

A query is accepted at every clk edge at which ``query_valid`` and
``query_ready`` are high. ``query_ready`` is low while the block is in reset,
while ``CTRL.enable`` is clear, while the queue holds 256 queries, and in any
cycle in which the queue reads one of its SRAMs for the projection or the
sampler, because each SRAM has one port and the read wins. The source may
raise and lower ``query_valid`` at will, and ``query_data`` need only be
valid while ``query_valid`` is high.

The queue takes a burst of up to 256 queries at nearly one a cycle. With
the result port stalled, the block takes 257 queries. Over a
long stream the block takes queries at the pace at which it finishes them,
which is the slower of the projection and the lanes. The projection takes at
most one query every 16 cycles, whatever the query. A query seen by ``n``
cameras takes the lanes ``4n`` samples of 32/LANES cycles, and a query that
no camera sees takes only a few cycles of the lanes and the result port.
With every page resident and results taken at once, the block finishes:

================================= =========== =========== ===========
Stream                            LANES = 2   LANES = 4   LANES = 8
================================= =========== =========== ===========
one-view queries                  64          32          18
two-view queries (workload)       128         64          32
unseen queries                    16          16          16
one-view, unseen, unseen          28.3        17.7        16
================================= =========== =========== ===========

The figures are cycles a query. At LANES = 8 a one-view query takes two
cycles more than its four samples, because the result of one query must
leave before the lanes start the next. A stream that mixes seen and unseen
queries runs at the slower of 16 cycles a query and the lanes' pace for the
same mix. The mixed row is one one-view query followed by two unseen ones,
repeated.

Results
-------

Each accepted query gives exactly one result, in the order of acceptance,
also when no camera sees it (32 zeros). A result is four beats, 0 to 3, with
``result_last`` on beat 3 and the same ``result_index`` on all four.
``result_valid`` stays high and the beat stays unchanged until it is taken,
and ``result_ready`` may stay low for any time, which stalls the block.
There is no gap requirement between beats.

Slab requests and refills
-------------------------

A slab request is taken at every clk edge at which ``slab_request_valid``
and ``slab_request_ready`` are high, and ``slab_request_page`` holds while
the request waits. At most eight requests are outstanding (one per slot).
For every request the slab source must return the page's 64 beats, in beat
order (below), pages in request order, with any gaps and for any time.
``slab_refill_ready`` may fall at any time, because refill writes wait for
bank cycles that the sampler leaves free. ``slab_refill_valid`` may fall
before its beat is taken, and beats still come in order. A beat that arrives with no request
outstanding is an error of the source and its effect is not defined.

Beat ``i`` of a page (0 to 63) holds the page's voxel ``(X, Y, Z)`` with
``X = {i[3], i[0]}``, ``Y = {i[4], i[1]}``, ``Z = {i[5], i[2]}`` (page-local
coordinates, 0 to 3).

The slab source and the result sink must be reset by ``rst_n`` together with
the block, and the source must drop every request it has not finished. Refill
beats carry no tag, so beats of a request from before the reset would
otherwise be written into slots allocated after it.

Through bus
-----------

``through_out_valid`` and ``through_out_data`` are ``through_in_valid`` and
``through_in_data`` of exactly two clk cycles before. The bus has no reset and
is not affected by ``rst_n``. While a beat is invalid, ``through_out_data`` is
not defined.

AHB-Lite
--------

The slave takes a transfer in its address phase when ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high. IDLE and BUSY
transfers get a zero-wait OKAY. Every access crosses to clk and back, so the
data phase has wait states (``ahb_hreadyout`` low) until the clk side answers.
At the functional clocks a read has five to seven wait states and a write
seven or eight, because a write raises its request two hclk edges later
(below). An ERROR response takes two cycles, ``ahb_hresp`` high with
``ahb_hreadyout`` low and then high, as AHB-Lite requires. ``ahb_hrdata`` is
valid in the last cycle of an OKAY read.

An access gets an ERROR response and has no effect when:

- ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0;
- the address is not in the register map, or the register is read-only and
  the access is a write;
- it writes ``VOLUME`` or a coefficient, or writes ``CTRL`` with
  ``invalidate`` set, while ``CTRL.enable`` is set or ``STATUS.idle`` is
  clear, or writes ``CTRL`` with ``invalidate`` and ``enable`` both set;
- clk is in reset when it starts (except as Resets gives for both resets;
  seen through a synchronizer, so a reset that begins during the access may
  give either response, and then whether a write took effect is not
  defined).

``hresetn`` reaches the slave through a two-flop synchronizer. From the
fourth hclk edge after ``hresetn`` falls to the second edge after it rises,
``ahb_hreadyout`` is high and ``ahb_hresp`` low, except in the data phase of
a transfer taken at the first edge after the release. The slave registers
the address phase of a transfer even while it is still held in reset, so a
transfer whose address phase falls in the first cycles after ``hresetn``
rises is held with ``ahb_hreadyout`` low and then served normally.

The slave samples ``ahb_hwdata`` at the first edge of the data phase and
raises the write's request two hclk edges later, once the synchronizer has
shown that ``hresetn`` was high at that edge. A write cut by ``hresetn``
before its first data-phase edge therefore never reaches the registers,
whatever the master drives on ``ahb_hwdata`` while it is in reset.

Registers
---------

Registers are 32 bits wide, byte addressed, and reset to zero unless stated.
Unused bits read as zero and are ignored on writes.

=========== =================== ====== ==========================================
Address     Name                Access Contents
=========== =================== ====== ==========================================
0x000       ``CTRL``            RW     [0] enable, [1] invalidate (write 1 sets
                                       every slot free, reads 0)
0x004       ``STATUS``          RO     [0] idle, [1] enable, [11:8] resident
                                       slots
0x008       ``VOLUME``          RW     [5:0] size_x, [13:8] size_y, [21:16]
                                       size_z: level-3 pages per axis minus one
0x00C       ``ID``              RO     [31:8] 0x505153, [7:0] LANES
0x100 +     ``COEF[c][r][k]``   RW     [11:0] coefficient, signed; reads give
0x40 c +                               the 12 bits, zero-extended
4 (4 r + k)
=========== =================== ====== ==========================================

For the coefficients ``c`` is the camera (0 to 5), ``r`` the row (0 u, 1 v,
2 w) and ``k`` the column (0 to 3, column 3 being the offset). Addresses
0x130 to 0x13C of each camera's block are not mapped.

``CTRL.enable`` may be written at any time. Clearing it stops the query port
and lets the block drain. A ``CTRL`` write with ``invalidate`` set is
accepted only while the block is disabled and idle (the written enable bit
must be 0), and then frees every slot in the same cycle.

Where requests meet
-------------------

====================================== ===============================================
Case                                   Outcome
====================================== ===============================================
query SRAM: ingress write and          the read wins; ``query_ready`` is low in that
projection read in one cycle           cycle
weight SRAM: ingress write and         the read wins; ``query_ready`` is low in that
sampler weight read in one cycle       cycle
bank: sampler read and refill write    the read wins; the write waits for a free
in one cycle                           cycle of that bank
pager hit and sampler completion on    the hit wins; in-use stays set
one slot in one cycle
refill resident and pager lookup of    the lookup sees the slot as it was before the
that slot in one cycle                 cycle (filling); a hit either way
sampler start and a page turning       the sampler starts one cycle later at the
resident in one cycle                  earliest
AHB access during a handshake          impossible: ``ahb_hreadyout`` is low, so the
                                       master holds the next address phase
configuration write while enabled      ERROR, no effect (protected registers); CTRL
                                       writes take effect
configuration write in the cycle in    the write is taken if the clk side sees it
which the block turns idle             after idle is set; the order is free
result port and slab ports             independent; the order between them is free
through bus and every other port       independent
====================================== ===============================================

Resets
------

Each reset port is sampled by a two-flop synchronizer in its clock's domain,
so the reset is asserted and released inside the block at the second edge
of that clock at which the port has its new level. A transfer can still
complete at the first two clk edges at which ``rst_n`` is low, and none
completes at the third or any later edge while the block is in reset. The
minimum low times are in the specification (Clocks, resets and modes):
``rst_n`` at least 4 clk and 3 hclk cycles, ``hresetn`` at least 4
hclk and 3 clk cycles.

========================= ===================================================
Reset                     What is seen
========================= ===================================================
``rst_n`` alone           query, result, slab request and refill ports stop
                          from the third clk edge and stay closed; every query,
                          page and result in the block is dropped; registers
                          return to zero; AHB accesses get ERROR until the
                          reset has ended and been seen by hclk; the through
                          bus runs on
``hresetn`` alone         the AHB slave returns to idle with
                          ``ahb_hreadyout`` high; an access in progress is
                          abandoned (its write may or may not have taken
                          effect); the clk side and every other port run on
both                      both of the above. An access whose address phase
                          falls at the first or second hclk edge after
                          ``hresetn`` rises may get OKAY although clk is
                          still in reset then. It is then served after clk
                          has left reset.
========================= ===================================================

In the first cycle after a reset ends, every port may be used. After
``rst_n`` the registers are zero, so a query offered then is taken once
``CTRL.enable`` has been set again, and refill beats come only for requests
that the block makes after the reset. An AHB access gets a normal response
once the clk side's reset is seen to have ended.
