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

Each attempt was a whole flow from synthesis at 6.956 ns, judged first at the
clock tree on placement estimates and then by sign-off at both grades. The
flow runs in about six minutes on eight threads; a sign-off run takes 25 to
45 minutes.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - what changed
     - result
   * - 1
     - ``94f7972``
     - ready pads blocked in test mode, capture stage clocked late by the
       clock-tree hook, synthesis, repairs and hold ECO at 6.956 ns
     - at the tree, slow: ``core_clk`` +0.242 ns, ``core_clk_div2``
       +0.517 ns. The hold ECO still built the four ``out_ready`` delay
       chains (16 cells), which would take back the capture's setup. The
       sign-off run was stopped.
   * - 2
     - ``578cc4f``
     - the chains taken out of the hold ECO (404 hold cells)
     - both grades through slack, gatesim and rtl. Fast grade: ready
       capture +0.694 ns, worst ``core_clk`` register path bank 6's BIST
       compare at +0.096 ns, under the 0.10 ns target. Stopped for the RTL
       change below before power, IR, DRC and LVS ran.
   * - 3
     - ``b33646b``
     - BIST compare registered in byte lanes, one more drain cycle
     - SIGNOFF PASS at both grades with 29 checks, own checks passing
       (DEF ``2be99dd38667``, runs of ``599ba5b``)

Attempt 1's ready capture needed more than one delay cell: with one, the
flow read -0.09 to -0.21 ns at slow. The hook now adds cells one at a time
until each register reads +0.35 ns on placement estimates, which took two or
three cells. On attempt 3 all four registers have two.

The first sign-off of attempt 3 at the fast grade was killed by the kernel
for lack of memory, while the kit's extra DRC rules and the strict antenna
deck ran beside both grades' sign-off. It was run again alone and passed.
The decks now run only after sign-off.

.. code-block:: text

   SIGNOFF PASS chakwal_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pass setup/func/slow_1p08V_125C: 0.33512 ns (at least 0), u_core.u_frame_buffer.g_bank[7].u_bank.u_sram/A_DOUT[55] to u_core.u_frame_buffer.g_bank[7].u_bank.read_data[55]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C: 0.12688 ns (at least 0), u_core.u_frame_buffer.g_bank[5].u_bank.bist_address_q[7]$_DFF_PN0_/Q to u_core.u_frame_buffer.g_bank[5].u_bank.u_sram/A_BIST_ADDR[7]
   pass output_hold/func/fast_1p32V_m40C: 0.12579 ns (at least 0), u_core.u_out_port.out_data_q[2]$_DFF_PN0_/Q to out_data[2]
   SIGNOFF PASS chakwal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pass setup/func/slow_1p08V_125C: 2.0741 ns (at least 0), u_core.u_frame_buffer.g_bank[7].u_bank.u_sram/A_DOUT[55] to u_core.u_frame_buffer.g_bank[7].u_bank.read_data[55]$_DFF_PN0_/D

.. list-table:: Structures at the fast grade, release 1.2 against attempt 3 (setup slow, hold fast, ns)
   :header-rows: 1

   * - structure
     - release 1.2 setup
     - attempt 3 setup
     - attempt 3 hold
   * - ready capture
     - -2.734
     - +0.685
     - +1.494
   * - router to bank registers
     - -0.034
     - +0.788
     - +0.554
   * - worst bank read data (bank 7)
     - +0.307 (bank 8)
     - +0.335
     - +1.7 or more
   * - least bank read-plus-input sum
     - +1.737 (bank 1)
     - +1.440 (bank 0)
     -
   * - worst BIST compare
     - +0.038 (bank 6)
     - +3.638 (bank 1)
     - +0.177 or more
   * - paths from the ready registers
     - +0.356
     - +0.820
     - +0.142
   * - arbiter
     - +0.156
     - +0.820
     - +0.131
   * - sync state machine
     - +0.451
     - +0.842
     - +0.166
   * - correlator
     - +1.119
     - +1.179
     - +0.133
   * - clock-gate enables
     - +0.369
     - +0.871
     - +0.307

The bank lead stays chosen by hold. Bank 0's and bank 1's input sides
(+0.937 ns) are the least, and the read sides are +0.335 to +0.688 ns, so the
sums leave the lead room either way. Power at the fast grade's own workload
is 65.46 mW, 21.50 mW of it in the core (43.96 mW in the pads); at 115 MHz it
is 56.80 mW and 18.44 mW.
