Clock gating of idle registers
==============================

Release 1.0 spent 21.86 mW in the core at the workload (sign-off's
``power_mw`` less ``pad_power_mw``), 11.47 mW of it in the registers, nearly
all at their clock pins, and 6.22 mW in the clock tree. In its per-instance
power a register with a hold mux, clocked at every edge, took about 3.9 uW,
and a register behind a clock gate 0.6 to 1.3 uW. The registers that hold
their value for many cycles were gated group by group, largest first, behind
the existing ``chakwal_clock_gate`` wrapper, one commit a group.

Each group's commit passed the bench, structure and the lock in sign-off,
and equivalence of the synthesized netlist with the RTL. A register that
loads every cycle stays on its clock (``bist_address_q``, ``free_slot``,
``idle_count``), since a gate would save nothing.

Power after each group
----------------------

Each row is a layout of its own: the release 1.1 flow, with the RTL of
release 1.0 plus the groups up to that row, through the ECO stage, then
sign-off's power check alone (``signoff run --only power``) on the workload
window of release 1.0 (25,118 to 1,991,198 ns). The flow of these runs is the
release 1.1 flow before its last change to the ECO's hold repair, so their
hold cells differ a little from the release layout's.

.. list-table:: Core power at the workload (mW)
   :header-rows: 1

   * - run
     - group added
     - commit
     - gates
     - flops
     - core
     - registers
     - clock tree
     - gain
   * - ``gating_0``
     - none
     - ``c6b2bd3`` RTL
     -
     -
     - 22.01
     - 11.49
     - 6.45
     -
   * - ``gating_1``
     - ``next_slot``
     - ``e63fdf3``
     - 40
     - 240
     - 20.17
     - 10.51
     - 5.58
     - 1.84
   * - ``gating_2``
     - ``counters``
     - ``01ebbb8``
     - 10
     - 160
     - 19.10
     - 9.89
     - 5.17
     - 1.07
   * - ``gating_3``
     - receive FIFO ``storage`` (``sym_clk``)
     - ``81ad238``
     - 8
     - 192
     - 19.17
     - 9.77
     - 5.35
     - -0.07
   * - ``gating_4``
     - slot states
     - ``617c134``
     - 40
     - 120
     - 18.76
     - 9.34
     - 5.44
     - 0.41
   * - ``gating_5``
     - router ``write_data``
     - ``ffcc678``
     - 1
     - 64
     - 18.80
     - 9.26
     - 5.53
     - -0.03
   * - ``gating_6``
     - stream heads, tails and read words
     - ``fd6d141``
     - 12
     - 76
     - 17.98
     - 8.99
     - 4.91
     - 0.81
   * - ``gating_7``
     - ``spi_read_data``
     - ``acaaac5``
     - 1
     - 32
     - 17.76
     - 8.90
     - 4.93
     - 0.22
   * - ``gating_8``
     - router header registers
     - ``dac964a``
     - 3
     - 82
     - 17.78
     - 8.71
     - 5.05
     - -0.02

The registers' power fell with every group. The clock tree's moves up and
down by up to 0.2 mW from one layout to the next, since each run builds its
tree afresh, and that hides the gain of the small groups: the FIFO words
(group 3) saved 0.12 mW in their registers and the tree rose by 0.18 mW in
the same run, and the router's header registers saved 0.19 mW against a
tree 0.11 mW dearer. Over all groups the core fell from 22.01 to 17.78 mW,
4.2 mW or 19%, with 115 gates on 966 registers. The pads take 38.4 mW in
every run, set by the board load.

The release run itself, with the final ECO, gives 17.75 mW in the core
(56.17 mW less 38.41 mW in the pads), against 21.86 mW for release 1.0.
Against release 1.0 the flow's own changes cost 0.15 mW (``gating_0``: the
bank clock buffers, the scan-in latches and a different tree), and the
gates saved 4.2 mW.

Each group's RTL passed the bench, equivalence and the lock. With all
groups, sign-off's mutant run gives 28 of 30 (93.3%) and 19 of 20 in
control logic (95%), above the bars. Two survivors are new with the gates,
one in each set, and need a bench change to be caught; the README lists
them with their reasons.
