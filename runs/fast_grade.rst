Fast grade at 143.75 MHz
========================

STA of release 1.2 at the fast grade
------------------------------------

Release 1.2's routed database (DEF sha256 ``1a9db702b15e``, the ECO'd
layout) was timed at the fast grade's constraints, 6.956 ns on ``core_clk``
and 13.912 ns on ``core_clk_div2`` and ``out_clk``, to find what the faster
clock breaks before a layout is built for it. The run was ``signoff run``
with ``--only slack,electrical,clocks`` in configuration ``chakwal_fast``,
its files pointed at the release 1.2 build, on 2026-12-21 (sign-off 1.6d).
``scripts/grade_paths.py`` then sorted the endpoint slacks of its reports by
structure.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 59 s
   FAIL  slack        38 of 39 items passed, 59 s
           fail setup/func/slow_1p08V_125C: -2.7335 ns (at least 0), out_ready[2] to u_core.u_out_port.ready_q[2]$_DFF_PN0_/D; 6 of 13156 endpoints miss, by 10.96 ns in all
           pass setup/func/typ_1p20V_25C: 0.45608 ns (at least 0), out_ready[2] to u_core.u_out_port.ready_q[2]$_DFF_PN0_/D
           pass hold/func/fast_1p32V_m40C: 0.1139 ns (at least 0), u_core.u_frame_buffer.g_bank[6].u_bank.bist_data_q$_DFF_PN0_/Q to u_core.u_frame_buffer.g_bank[6].u_bank.u_sram/A_BIST_DIN[49]
   PASS  clocks       25 of 25 items passed, 125 s
   SIGNOFF FAIL chakwal_fast (not signed off): 2 passed; failed: slack; not run: lock, design, bench, ...

The six failing endpoints are the four ``out_ready`` captures (-2.718 to
-2.734 ns) and two address bits of bank 5 (-0.034 and -0.018 ns). The
``out_ready`` paths carry release 1.2's shift-mode hold cells, a buffer and
four delay gates at each pad, which take 2.66 ns at the slow corner. Without
them the path would still miss by about 0.07 ns, because the port and the
pad take 1.04 ns where the period leaves them 0.96 ns.

.. code-block:: text

                                 8.0000   16.3958 v input external delay
        2  232.7840    0.3080    0.2463   16.6421 v out_ready[2] (in)
        1    8.9438    0.1824    0.7890   17.4311 v g_pad_out_ready[2].u_pad/p2c (sg13g2_IOPadIn)
        1    1.7898    0.0299    0.1428   17.5739 v eco_ready_hold_11719/X (sg13g2_buf_1)
        1    3.2440    0.0603    0.6177   18.1916 v eco_ready2_delay0_11596/X (sg13g2_dlygate4sd3_1)
        1    2.0536    0.0550    0.6286   18.8202 v eco_ready2_delay1_11597/X (sg13g2_dlygate4sd3_1)
        1    2.6563    0.0577    0.6290   19.4492 v eco_ready2_delay2_11598/X (sg13g2_dlygate4sd3_1)
        1    4.1610    0.0644    0.6394   20.0886 v eco_ready2_delay3_11599/X (sg13g2_dlygate4sd3_1)
                       0.0644    0.0003   20.0889 v u_core.u_out_port.ready_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                          -2.7335   slack (VIOLATED)

The bank 5 address bits start at ``u_router.write_buffer[0]``. Three weak
cells on long wires take 2.59 ns of the path:

.. code-block:: text

        3   78.0996    1.0344    0.8541    6.0863 ^ _26076_/Y (sg13g2_a22oi_1)
        5   90.2053    0.6272    0.8606    6.9470 v _26251_/Y (sg13g2_nand2b_2)
        6   55.3532    0.7658    0.8778    7.8247 ^ _26335_/Y (sg13g2_nor2_1)
                                          -0.0343   slack (VIOLATED)

The netlist was synthesized and repaired at 8.695 ns. The BIST compare of
bank 6, where ``expect_q`` fans out to the 64-bit compare, keeps only
+0.038 ns for the same reason. The fixes are given in the Chakwal-FSD
specification, Speed grades. ``out_ready`` gets a test-mode gate and a
late-clocked capture stage, and synthesis, every repair and the hold ECO
work at 6.956 ns for the rest.

.. list-table:: Release 1.2 at the fast grade, ``func``, by structure
   :header-rows: 1

   * - structure
     - setup, slow (ns)
     - hold, fast (ns)
     - worst setup endpoint
   * - ready capture
     - -2.734
     - +2.866
     - ``ready_q[2]``
   * - router to bank registers
     - -0.034
     - +0.594
     - ``g_bank[5].address_q[3]``
   * - BIST compare, worst and next
     - +0.038, +0.667
     - +0.155
     - ``g_bank[6].bist_fail``, ``g_bank[5].bist_fail``
   * - bank read data
     - +0.307 to +0.989
     - +1.574
     - ``g_bank[8].read_data[43]``
   * - bank inputs
     - +0.802 to +2.927
     - +0.114
     - ``g_bank[1].u_sram/A_DIN[14]``
   * - stream arbiter
     - +0.156
     - +0.132
     - ``g_stream[0].g_entry[0].entry_data[42]``
   * - sync state machine
     - +0.451
     - +0.146
     - ``u_frame_sync.checks[1]``
   * - ``ready_q`` to the arbiter's reserved registers
     - +0.356
     - +0.251
     - ``u_arbiter.reserved[3][1]``
   * - clock-gate enables
     - +0.369
     - +0.321
     - ``g_slot[14].u_slot_gate``
   * - read data to the arbiter
     - +0.566
     - +0.336
     - ``g_stream[0].g_entry[0].entry_data[21]``
   * - router
     - +0.638
     - +0.131
     - ``g_vcid[16].expected[20]``
   * - BIST controller
     - +0.850
     - +0.153
     - ``u_mbist.fail[0]``
   * - register file
     - +1.048
     - +0.136
     - ``spi_read_data[8]``
   * - correlator
     - +1.119
     - +0.132
     - ``g_position[1].differ_low[4]``
   * - aligner
     - +3.251
     - +0.158
     - ``stage1_bits[0]``
   * - east boundary registers
     - +4.405
     - +0.126
     - ``out_err_q``

The lead of each bank clock moves slack between its read side and its input
side, so the sum of the two is what the fast grade leaves the bank:

.. list-table:: Bank read and input setup at the slow corner (ns)
   :header-rows: 1

   * - bank
     - read
     - inputs
     - sum
   * - 0
     - +0.492
     - +1.255
     - +1.747
   * - 1
     - +0.935
     - +0.802
     - +1.737
   * - 2
     - +0.989
     - +1.533
     - +2.522
   * - 3
     - +0.977
     - +1.533
     - +2.510
   * - 4
     - +0.596
     - +2.149
     - +2.745
   * - 5
     - +0.595
     - +2.148
     - +2.744
   * - 6
     - +0.328
     - +2.927
     - +3.255
   * - 7
     - +0.594
     - +2.620
     - +3.214
   * - 8
     - +0.307
     - +2.313
     - +2.620
   * - 9
     - +0.570
     - +2.006
     - +2.576

Every sum is well above the +0.2 ns under which a bank would need a
structural change. The east clock-to-pad delay on ``out_data[8]`` is
10.546 ns, 1.516 cycles at 6.956 ns. With the bench's 18.84 cycles at that
period it gives about 20.36 cycles against 22. That total is worked out here
by hand, because the latency check needs the bench, which was not run.

Only the slack, electrical and clock checks ran. The bench, coverage,
mutants, equivalence, crossings, placement, routing, power, IR drop,
current density, DRC, LVS and the rest of sign-off did not run on this
database at the fast grade, and neither did the project's checks. Setup
also passes at the typical corner (+0.456 ns) and the fast corner, and the
shift mode passes at every corner.

Layout attempts
---------------

The attempts at a layout for the fast grade follow.
