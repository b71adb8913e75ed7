marmande-pqs unit interfaces
============================

The block is one flat level, ``pqs``, built from the units below. This page
gives each unit's ports, so that units can be written and tested apart and
the top only connects them. Behaviour is in the specification (doc/plan.rst)
and the port-level rules in the interface specification (doc/interface.rst).

Conventions
-----------

Every clk unit has ``clk`` and ``reset_n``, the synchronous active-low reset
from ``u_clk_reset_sync``, used as ``always_ff @(posedge clk) if (!reset_n)``.
``pqs_ahb_slave`` has ``hclk`` and ``hreset_n`` from ``u_hclk_reset_sync``.
No flop has an asynchronous reset. Units with clock gates have
``test_enable`` (``scan_en`` at the top), which goes to every
``pqs_clock_gate`` of the unit. Outputs that cross to another unit are
registered unless this page says otherwise. "Cycle T" is the clk cycle that
ends at edge T.

The top ANDs the four handshake outputs with the registered reset
(``query_ready``, ``slab_refill_ready``, ``result_valid``,
``slab_request_valid`` are each the unit's output AND ``reset_n``), so they
are low in the first cycle of a reset.

Instances
---------

================================== =================== =========================
Instance                           Module              Notes
================================== =================== =========================
``u_clk_reset_sync``               ``pqs_reset_sync``  rst_n to clk
``u_hclk_reset_sync``              ``pqs_reset_sync``  hresetn to hclk
``u_ingress``                      ``pqs_ingress``
``u_queue``                        ``pqs_queue``       ``u_query_sram``,
                                                       ``u_weight_sram`` inside
``gen_projection[c].u_projection`` ``pqs_projection``  c = 0 to 5
``u_visibility``                   ``pqs_visibility``  holds the projected-query
                                                       buffer
``u_pager``                        ``pqs_pager``       holds the slot table
``u_refill``                       ``pqs_refill``
``u_sampler``                      ``pqs_sampler``
``gen_bank[b].u_bank``             ``pqs_slab_bank``   b = 0 to 7, ``u_sram``
                                                       inside
``u_crossbar``                     ``pqs_crossbar``
``gen_lane[l].u_lane``             ``pqs_lane``        l = 0 to LANES-1
``u_result``                       ``pqs_result``
``u_through_bus``                  ``pqs_through_bus``
``u_ahb_slave``                    ``pqs_ahb_slave``   hclk
``u_config``                       ``pqs_config``
================================== =================== =========================

Wrappers: ``pqs_sram_256x64`` and ``pqs_sram_256x32`` (instance ``u_macro``
of ``fakeram_256x64`` and ``fakeram7_256x32``, ports ``clk``,
``chip_enable``, ``write_enable``, ``address[7:0]``, ``write_data``,
``read_data``), ``pqs_clock_gate`` (``clk``, ``enable``, ``test_enable``,
``gated_clock``; an ``ICGx1_ASAP7_75t_L`` inside), ``pqs_synchronizer``
(``clk``, ``reset_n``, ``data_in``, ``data_out``; two flops, parameter
``RESET_VALUE``), ``pqs_reset_sync`` (``clk``, ``reset_in_n``,
``test_mode``, ``reset_out_n``).

Queue and ingress
-----------------

``pqs_ingress`` (query port to queue):

=================== ===== ===== ==============================================
Port                Dir   Width Meaning
=================== ===== ===== ==============================================
``query_valid``     in    1     from the port
``query_ready``     out   1     to the port (the top ANDs it with reset_n)
``query_data``      in    96    from the port
``enable``          in    1     ``CTRL.enable``
``write_valid``     out   1     write a query at the tail this cycle
``write_query``     out   64    point and index (query SRAM word)
``write_weights``   out   32    weights (weight SRAM word)
``write_allowed``   in    1     queue not full and no SRAM read next cycle
=================== ===== ===== ==============================================

``pqs_queue`` owns the tail, lookahead, weight and head pointers (9 bits,
with a wrap bit) and both SRAMs. A read wins over the ingress write in the
same SRAM.

=================== ===== ===== ==============================================
Port                Dir   Width Meaning
=================== ===== ===== ==============================================
``write_*``         in          from ingress
``write_allowed``   out   1
``point_available`` out   1     the lookahead pointer is behind the tail
``point_request``   in    1     projection reads the next point (cycle T)
``point_valid``     out   1     cycle T+3
``point_data``      out   64    x, y, z, index from bit 0, from a register;
                                held until the next point read returns
``weight_request``  in    1     sampler reads the next query's weights (T)
``weight_valid``    out   1     cycle T+2
``weight_data``     out   32    the four weights
``query_release``   in    1     the sampler has finished the oldest query
``empty``           out   1     tail equals head
=================== ===== ===== ==============================================

``point_request`` is only raised while ``point_available`` is set, and
``weight_request`` only for a query whose entry is in the projected-query
buffer, so neither read can pass the tail.

Projection and visibility
-------------------------

``pqs_projection`` (one camera; the six run in lockstep):

=================== ===== ===== ==============================================
Port                Dir   Width Meaning
=================== ===== ===== ==============================================
``test_enable``     in    1
``coefficients``    in    144   12 x 12 bits, ``C[r][k]`` at ``[12(4r+k)+11 :
                                12(4r+k)]``
``start``           in    1     a point enters (one cycle)
``point``           in    48    x, y, z, held from ``start`` to the next
``busy``            out   1
``done``            out   1     one cycle, exactly 20 cycles after ``start``
``view_ok``         out   1     not dropped by the projection
``u0``, ``v0``,     out   15    level-0 coordinates, four fraction bits
``d0``
=================== ===== ===== ==============================================

The outputs are valid in the cycle of ``done`` and hold for the two cycles
after it, even when the next point started 16 cycles after this one. A new
``start`` may come at the earliest 16 cycles after the previous one, and the
unit asserts that it does. ``pqs_visibility`` requests a point from the queue
at most every 16 cycles, and the queue's read latency is fixed, so starts
keep that spacing.

The unit has one 18 x 18 multiplier. The multiplier operand is radix-4 Booth
recoded into nine partial-product rows of the multiplicand (18 bits, signed),
which a carry-save tree reduces, together with one addend row, to a sum and a
carry in the first stage. The second stage adds the sum, the carry and, where
a dot product continues, the product register itself, into the 33-bit
product register. A product whose operands are loaded in phase ``p`` is
therefore in the product register from phase ``p + 3``. A point is taken in
phase 1 (the cycle after ``start``), and every point follows this schedule.
The last column gives the register that keeps the result and the first phase
in which it holds it.

===== ========================= ===================== ================ ===============================
Phase Multiplicand x multiplier Addend in stage 1     Stage 2 adds     Result held
===== ========================= ===================== ================ ===============================
2     x * C[2][0]               C[2][3] * 128
3     y * C[2][1]                                     product register
4     z * C[2][2]                                     product register ``A_w``, depth register, 7
5     x * C[1][0]               C[1][3] * 128
6     y * C[1][1]                                     product register
7     z * C[1][2]                                     product register ``A_v``, v register, 10
8     x * C[0][0]               C[0][3] * 128                          partial ``A_u``, product, 11
9     M * T0                                                           ``e``, product register, 12
10    y * C[0][1]               partial ``A_u``
11    z * C[0][2]                                     product register ``A_u``, u register, 14
12    ~e[31:16] * T0            T0 when e[15:0] = 0                    ``R``, product register, 15
15    (A_u >> s) * R                                                   product register 18, ``u0`` 19
16    (A_v >> s) * R                                                   product register 19, ``v0`` 20
===== ========================= ===================== ================ ===============================

``W = A_w`` is normalised in phase 7, the seed ``T0`` and the shift ``s`` are
looked up in phase 8, ``d0`` and the depth check are taken in phase 14, and
the range checks of ``a``, ``b``, ``u0`` and ``v0`` in phases 15, 16, 18 and
19. ``done`` is phase 20. Phases 13 and 14 load nothing. ``e`` is in the
product register only in phase 12, so its zero flag (``e[15:0] = 0``) is
registered at the end of phase 12 and used as the addend select in phase 13.
``R`` stays in the multiplier operand register from phase 16 to 17 for the
second scaling. Because the last load is in phase 16, the next point's first
load (its phase 2, this point's phase 18) finds the operand registers free,
and its first product reaches the product register in this point's phase 21,
after ``v0`` has been taken. Every register that holds a value of the point
(point, ``W``, its mantissa and leading-zero count, the seed, the shifts, the
zero flag of ``e``, ``A_u`` and ``A_v``, ``view_ok`` and the outputs) is
written again only 16 cycles later, after its last use. So at most two points
are in flight.

``pqs_visibility`` sequences the projection (point request, start) and owns
the projected-query buffer, eight entries with a write pointer and
``buffer_head``. The results are written into an entry in the cycle after
camera 0's ``done``, and its ``buffer_valid`` bit is set from the cycle after
that. An entry is freed by ``query_release``.

=================== ====== ===== ==============================================
Port                Dir    Width Meaning
=================== ====== ===== ==============================================
``test_enable``     in     1     clock gates of the buffer entries
``volume_size``     in     18    ``VOLUME`` fields, z y x, 6 bits each
``point_*``         in/out       to the queue
``projection_*``    in/out       start, done, view_ok, u0, v0, d0 of the six
``buffer_valid``    out    8     entry holds a query
``buffer_head``     out    3     oldest entry
``pager_select``    in     3     read port A
``pager_entry``     out    E     combinational from ``buffer_*`` registers
``sampler_select``  in     3     read port B
``sampler_entry``   out    E
``query_release``   in     1     frees ``buffer_head``
``idle``            out    1     buffer empty, nothing in projection
=================== ====== ===== ==============================================

An entry (``E`` = 297 bits, of which 295 are used) is, from bit 0: ``index[15:0]``,
``view_mask[5:0]``, ``view_count[2:0]``, then for camera c = 0 to 5 the
fields ``u0[14:0]``, ``v0[14:0]``, ``d0[14:0]`` at bit ``25 + 45 c``.

Paging, refill and sampling
---------------------------

``pqs_pager`` walks the buffer with read port A, looks up pages, owns the slot
table and issues requests. ``pqs_refill`` takes beats and writes the banks.
``pqs_sampler`` reads port B, reads the weights, drives the banks, the
crossbar and the lanes, and opens results. Between these three units the
signals are theirs to choose; the table lists the ones the rest of the block
sees.

============================ ====== ======== =====================================
Port                         Dir    Width    Meaning
============================ ====== ======== =====================================
pager ``slab_request_*``     out             valid, page to the port
pager ``slab_request_ready`` in     1
pager ``invalidate``         in     1        one-cycle command from the config
pager ``resident_count``     out    4        for ``STATUS``
refill ``slab_refill_*``     in/out          to the port
refill ``write_enable``      out    8        per bank
refill ``write_address``     out    8 x 8
refill ``write_data``        out    64       one word, the same to every bank
refill ``write_taken``       in     8        per bank, from the bank
sampler ``read_enable``      out    8        per bank, cycle T
sampler ``read_address``     out    8 x 8
sampler ``crossbar_*``       out             cycle T+1, below
sampler ``lane_*``           out             below
sampler ``result_open*``     out             below
sampler ``result_done``      in     1        below
``idle`` (each)              out    1
============================ ====== ======== =====================================

Banks, crossbar and lanes
-------------------------

``pqs_slab_bank``: ``read_enable``, ``read_address[7:0]``, ``write_enable``,
``write_address[7:0]``, ``write_data[63:0]``, ``read_data[63:0]`` (the SRAM
output, valid in cycle T+1 after a read in T) and ``write_taken``
(``write_enable`` and not ``read_enable``, combinational: the read wins).

``pqs_crossbar`` is combinational: from ``bank_data[8][64]``,
``crossbar_parity[2:0]`` and ``crossbar_clamp[7:0]`` it gives
``corner_data[8][64]`` with ``corner_data[c] = crossbar_clamp[c] ? 0 :
bank_data[c ^ crossbar_parity]``. The sampler drives ``crossbar_parity`` and
``crossbar_clamp`` in cycle T+1 for a read in cycle T.

The sampler drives the lanes with one bundle, the same for every lane:

=========================== ===== ===== ======================================
Signal                      Width Cycle Meaning
=========================== ===== ===== ======================================
``lane_load``               1     T+1   load the feature registers from
                                        ``corner_data``
``lane_op_valid``           1     T+2+j process byte ``j`` of the loaded word
``lane_op_byte``            3     T+2+j ``j``, 0 to 8/LANES-1
``lane_op_slot``            5     T+2+j accumulator, ``w (8/LANES) + j``
``lane_op_fraction``        12    T+2+j ``{f_z, f_y, f_x}``
``lane_op_weight``          8     T+2+j ``q_L``
``lane_op_last``            1     T+2+j the query's last sample: write the
                                        result and restart from zero
=========================== ===== ===== ======================================

``j`` runs from 0 to ``8/LANES - 1`` after every load. On a load, lane ``l``
takes byte ``l + LANES j`` of every corner word into its ``feature_q``. The
lane's pipeline then has one register stage a cycle: ``feature_byte_q`` (byte
``j`` of the eight corners, beside the lane's own copy of the op's controls),
``lerp_x_q`` (four x lerps), ``lerp_y_q``, ``lerp_z_q``, ``product_q``
(``s * q_L``, beside ``accumulator_read_q``), ``accumulator_sum_q`` and
``accumulator_q`` (``32/LANES`` channels of 24 bits). An op in cycle C reads
its accumulator in cycle C+4 and writes it back at the end of cycle C+6. This
is safe because the next op on the same slot comes a whole sample later, at
least four cycles. With ``lane_op_last`` the write stage clears the
accumulator and sends the saturated sum to the result unit, with
``result_write`` high in cycle C+7:

====================== ===== ========================================
``pqs_lane`` output    Width Meaning
====================== ===== ========================================
``result_write``       1     one channel's result this cycle
``result_slot``        5     accumulator index; channel is slot * LANES + l
``result_value``       16    saturated sum
====================== ===== ========================================

Results
-------

``pqs_result`` collects the lanes' writes and sends four beats.

====================== ===== ===== =========================================
Port                   Dir   Width Meaning
====================== ===== ===== =========================================
``result_open``        in    1     the sampler has issued a query's last
                                   sample, or a query with no view
``result_open_index``  in    16
``result_open_empty``  in    1     no view: send 32 zeros without lane writes
``lane_result_*``      in          from every lane
``result_*``           out         to the port
``result_done``        out   1     beat 3 taken (one cycle)
``idle``               out   1
====================== ===== ===== =========================================

The sampler opens at most one result at a time: it raises ``result_open``
only after the ``result_done`` of the result before. Lane writes for an open
result arrive within the lane pipeline's latency.

Configuration
-------------

``pqs_ahb_slave`` (hclk) talks to ``pqs_config`` (clk) through the handshake:

======================== ===== ===== =========================================
Signal                   From  Width Meaning
======================== ===== ===== =========================================
``config_request``       hclk  1     four-phase request
``config_write``         hclk  1     held from the address phase to the next
``config_address``       hclk  12    held with ``config_write``
``config_write_data``    hclk  32    held from the first data-phase edge to
                                     the next transfer's
``config_acknowledge``   clk   1     four-phase acknowledge
``config_read_data``     clk   32    held until the acknowledge falls
``config_error``         clk   1     held with the read data
``core_in_reset``        clk   1     clk side in reset, synchronized in hclk
======================== ===== ===== =========================================

Each side synchronizes the other's request or acknowledge with a
``pqs_synchronizer``. ``pqs_config`` gives the units ``enable``,
``invalidate``, ``volume_size`` and ``coefficients`` (6 x 144 bits), and
reads ``idle`` from the queue, visibility, pager, refill, sampler and result,
and ``resident_count`` from the pager.

Through bus
-----------

``pqs_through_bus``: ``clk``, ``test_enable``, ``in_valid``, ``in_data[511:0]``,
``out_valid``, ``out_data[511:0]``, with no reset. Registers
``stage_one_valid_q``, ``stage_one_data_q``, ``stage_two_valid_q``,
``stage_two_data_q``; each data stage is clock gated by the valid entering it.
