Hold margin on extracted parasitics
===================================

Sign-off hold was +0.034 ns at the fast corner, against the 0.1 ns that the
flow's hold repair aims for (``HOLD_SLACK_MARGIN``). The worst path was the
bank 0 enable, ``g_bank[0].u_bank.enable_q`` to the bank's ``A_MEN``, in both
modes. About 200 endpoints were under 0.12 ns in each mode, nearly all of
them bank inputs (``A_ADDR``, ``A_BIST_ADDR``, ``A_BIST_DIN``) and the scan
data pins of the chain heads behind ``sym_data``.

Where the margin went
---------------------

The same path read at each stage, fast corner, one corner loaded:

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - ``Q`` to ``A_MEN`` (ns)
     - bank hold time (ns)
     - slack (ns)
   * - clock tree
     - placement estimate
     - 0.38
     - 0.14
     - +0.26
   * - global route
     - global route estimate
     - 0.31
     - 0.16
     - +0.17
   * - detailed route
     - the flow's extraction
     - 0.20
     - 0.18
     - +0.05
   * - sign-off
     - sign-off's extraction, minimum RC
     - 0.18
     - 0.18
     - +0.034

The bank's clock pin was 0.11 ns later than the launching register's at
every stage, so skew did not move. The estimates put about 0.2 ns more wire
delay on the two-inverter path to the bank pin than extraction found, and the
sharper slew of the routed wire raised the bank's hold time by 0.04 ns. Hold
repair behind the clock tree saw +0.26 ns and added nothing.

Fix
---

The ECO stage (``flow/eco.tcl``) now repairs hold on the routed database,
together with the ``out_ready`` delay chains that it already added:

- it reads ``constraints/func.sdc`` and ``constraints/shift.sdc``, the modes
  that sign-off times, in one session with a scene for each mode at each
  corner;
- it extracts the routed layout with the kit's rules and reads the result
  back without the nets between ports and pads, on which the extraction puts
  about 1.5 pF of pad pin metal that sign-off does not see (that made every
  port 3 ns slow and hid the scan inputs from repair);
- it locks every placed cell, runs ``repair_timing -hold`` with a hold margin
  of 0.13 ns and a setup margin of 0.1 ns, legalizes the new cells, and
  reroutes only the nets whose terminals changed.

Sign-off's extraction puts 5 to 7% more delay on the clock tree at the fast
corner than the flow's. That costs a path between two registers about
0.02 ns, which the 0.13 ns margin covers, but up to 0.07 ns on a scan input,
whose launch clock is ideal (``read_binary[2]`` behind ``sym_data[2]`` read
+0.139 ns in the flow and +0.075 ns at sign-off). For the repair alone, the
scan inputs' minimum input delay is set 0.05 ns earlier in shift mode.

The ``out_ready`` paths keep their own delay chains and are left out of this
repair in shift mode, so their functional setup stays at +0.85 ns.

Results
-------

Worst slack per check at sign-off (ns). Before: ``signoff run --only slack``
on the layout of ``a6e3aa6``. After: the whole sign-off run at ``fbb2071``,
which also carries the north and south pad straps and the new front-end
fill, and gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
     - worst path after
   * - hold, func, fast
     - +0.034
     - +0.149
     - ``g_vcid[38].expected[8]`` to ``update_count[5]`` (scan data)
   * - hold, func, typ
     - +0.108
     - +0.258
     - a ``sym_clk`` pointer synchronizer
   * - hold, shift, fast
     - +0.034
     - +0.116
     - ``sym_data[7]`` to ``counters[0][1]`` (chain head)
   * - hold, shift, typ
     - +0.108
     - +0.207
     - ``out_ready[1]`` to ``ready_q[1]``
   * - setup, func, slow
     - +0.160
     - +0.089
     - ``sym_data[13]`` to ``g_vcid[54].expected[20]`` (chain head)
   * - setup, ``core_clk`` register paths, slow
     - +1.18
     - +1.19
     - bank 4 read data capture
   * - setup, ``out_ready`` into ``ready_q``, slow
     - +0.85
     - +0.84
     - ``ready_q[3]``

The bank 0 enable path that was worst before now has +0.20 ns at the fast
corner. The repair added 1,741 cells, most of them ``sg13g2_buf_1`` strung on
the bank input paths, 0.6% of the cell area. The router rerouted 3,310 nets
and finished with no violation, and the antenna check found none.

The scan inputs' setup fell by 0.07 ns. Their only bound in the functional
mode is one core period from the pad (``set_max_delay`` in the west
constraints), since ``scan_en`` deselects the scan data pins there; the same
paths need delay for shift-mode hold, and the setup margin of the repair
keeps them at 0.1 ns in the flow's view, +0.089 ns at sign-off.

The repair strings up to ten ``buf_1`` on one pin. A trial that kept plain
buffers out used delay cells instead, but their smallest step (about 0.25 ns
at the slow corner) did not fit the setup left on the scan inputs, so it
added 2,814 cells and still left them short.
