Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack
is at the slow corner (1.08 V, 125 C) unless the row says otherwise; WNS and
TNS are for ``core_clk``, hold is the worst hold slack over all clocks. A
record of each run is in the file named in the first column. The release 2.1
rows name commits of a build machine that was shut down before they were
pushed; the last one's sources landed as ``f4469a3`` to ``f3861d2``
(``runs/derivative_six.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - ``first_synthesis``
     - ``bd9bb29``
     - synthesis
     - +0.03 (estimate)
     -
     -
     -
     -
     - 435,155
   * - ``first_placement``
     - ``7d2557a``
     - detailed placement, no scan
     - -0.62
     - -0.62
     - -0.60
     - 0 (trial global route)
     -
     - 472,234
   * - ``clock_tree``
     - ``2a36dcb``, own tree hook
     - clock tree and repair, no scan
     - +1.35
     - 0
     - +0.10 (fast)
     -
     -
     - 503,657
   * - ``first_route``
     - ``2a36dcb``, routing and finishing stages
     - routed, filled GDS, 16 scan chains
     - +1.00 (flow extraction)
     - 0
     - -0.003 (fast, flow extraction)
     - 0
     - 0 (router)
     - 599,302
   * - ``first_signoff``
     - ``2a36dcb``, routing and finishing stages
     - whole sign-off, first layout
     - +0.99
     - 0
     - -2.09 (shift)
     - 0
     - 1,636
     - 598,140
   * - ``first_signoff`` (second run)
     - ``a5448d6``, scan shift hold and fill fixes
     - whole sign-off, 28 checks pass
     - +0.16 (a scan input)
     - 0
     - -1.75 (shift, ``out_ready``)
     - 0 (5 edges over the adjusted capacity)
     - 0
     - 601,056
   * - ``eco_hold``
     - ``eac4775``, hold ECO on the routed database
     - whole sign-off, 29 checks pass
     - +0.16 (a scan input)
     - 0
     - +0.034 (fast, bank 0 enable)
     - 0
     - 0
     - 601,318
   * - ``clean_signoff``
     - ``a6e3aa6``, clean checkout
     - ``make signoff`` from RTL to GDS, 30 checks pass
     - +0.16 (a scan input)
     - 0
     - +0.034 (fast, bank 0 enable)
     - 0
     - 0
     - 601,318
   * - ``hold_margin``
     - ``d4b97bf``, hold repair on extracted parasitics in the ECO stage
     - ``signoff run --only slack`` on the routed ECO layout
     - +0.089 (a scan input)
     - 0
     - +0.118 (shift, fast, a scan input)
     - 0
     - 0 (router)
     - not measured (the ECO log gives +0.6%)
   * - ``pad_straps``
     - ``fbb2071``, north and south pad straps, paired Activ and GatPoly fill
     - whole sign-off, ``SIGNOFF PASS``, 29 checks pass, figures recorded
     - +0.089 (a scan input)
     - 0
     - +0.116 (shift, fast, a scan input)
     - 0
     - 0
     - 614,652
   * - ``extra_decks``
     - ``a6e3aa6``, ``fbb2071`` and ``db77c81``
     - the kit's extra DRC rules and the strict antenna deck on copies of the hand-off layout
     -
     -
     -
     -
     - 7,680 GFil.j, then 4 Slt.c, then 0; strict antenna 0
     -
   * - ``release_1_0``
     - ``db77c81``, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``, ``SIGNOFF PASS``, 30 checks pass, own checks pass
     - +0.089 (a scan input)
     - 0
     - +0.118 (shift, fast, a scan input)
     - 0
     - 0
     - 614,497
   * - ``hold_at_cause``, trials
     - working tree after ``c6b2bd3``, RTL of release 1.0
     - routed and sign-off timing alone: chain-head delay chains, ECO margins of 0.11 and 0.14 ns
     - +0.051 to +0.81 (func, slow)
     - 0
     - +0.043 to +0.112 (fast)
     - 0
     - 0 (router)
     -
   * - ``gating_0`` to ``gating_8``
     - ``48fe24c`` flow with the RTL of each gating commit
     - routed, sign-off power alone
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - ``hold_at_cause``, working tree
     - ``302cc78``, gated RTL, release 1.1 flow
     - whole sign-off, 28 checks pass; crossings (scan-in latches unlisted) and record fail; clock trunk check fails on a 2.3 um pin taper
     - +0.185 (func, ``out_ready``); 0 in shift (scan-in latches borrow)
     - 0
     - +0.123 (func, fast)
     - 0
     - 0
     - 586,233
   * - ``hold_at_cause``, record run
     - ``e26b4be``, the release 1.1 build inputs
     - whole sign-off with ``--record``, ``SIGNOFF PASS``, 29 checks pass, own checks pass, figures recorded
     - +0.185 (func, ``out_ready``); 0 in shift (scan-in latches borrow)
     - 0
     - +0.123 (func, fast)
     - 0
     - 0
     - 586,233
   * - ``extra_decks``, release 1.1
     - ``e26b4be`` layout (DEF ``16244fd0f74b``)
     - the kit's extra DRC rules and the strict antenna deck on a copy of the hand-off layout
     -
     -
     -
     -
     - 0; strict antenna 0
     -
   * - ``release_1_1``
     - ``a36b68f``, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``, ``SIGNOFF PASS``, 30 checks pass, own checks pass
     - +0.185 (func, ``out_ready``); 0 in shift (scan-in latches borrow)
     - 0
     - +0.123 (func, fast)
     - 0
     - 0
     - 586,233
   * - ``spares``, trial
     - working tree after ``15bb650``, spare script
     - flow through the hold ECO with 391 spare cells in 17 clusters; router 0 violations, 0 overflow
     - +1.65 (flow extraction)
     - 0
     - 0 ends under the 0.13 ns margin (flow extraction)
     - 0
     - 0 (router)
     -
   * - ``out_ready``, trial
     - working tree after ``15bb650``, hold ECO measuring again after the chains
     - routed, sign-off timing alone: ``out_ready`` setup +0.576 ns (func, slow)
     - +0.576 (func, ``out_ready``)
     - 0
     - +0.121 (shift, fast, ``ready_q[0]``)
     - 0
     - 0 (router)
     -
   * - ``eco_trial``
     - release 1.1 layout with the patch applied by ``flow/eco_replay.tcl``, no routing
     - netlist of the patched database against the new RTL's synthesized netlist; first not equivalent (``count_gap``, tag bit 24), then equivalent
     -
     -
     -
     -
     -
     -
   * - ``base_first``
     - ``48936b1``, release 1.2 base
     - whole sign-off, 29 checks pass; record fails (cell area and excepted endpoints moved with the spares); own checks pass
     - +0.744 (func, ``out_ready``); ``core_clk`` +1.718; 0 in shift (scan-in latches borrow)
     - 0
     - +0.114 (func and shift, fast)
     - 0
     - 0
     - 598,035
   * - ``base_record``
     - ``48936b1``, the build inputs of ``b42af13``
     - whole sign-off with ``--record``, ``SIGNOFF PASS``, 29 checks pass, figures recorded
     - +0.744 (func, ``out_ready``); ``core_clk`` +1.718
     - 0
     - +0.114 (func and shift, fast)
     - 0
     - 0
     - 598,035
   * - ``eco_first``
     - base layout with ``flow/eco_replay.tcl``, before the fanout rule
     - whole sign-off of ``signoff/chakwal_eco.toml``, 29 checks pass; electrical (one pin at fanout 9) and record (no rows yet) fail
     - +0.744 (func, ``out_ready``)
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 598,035
   * - ``eco_replay``
     - ``10a0553``, release 1.2 ECO
     - whole sign-off with ``--record``, ``SIGNOFF PASS``, 30 checks pass (frozen, equiv and rtl against the new RTL included), own checks pass, figures recorded
     - +0.744 (func, ``out_ready``); ``core_clk`` +1.705
     - 0
     - +0.114 (func and shift, fast)
     - 0
     - 0
     - 598,035
   * - ``extra_decks``, release 1.2
     - base layout (DEF ``6bb01def23f6``) and ECO'd layout
     - the kit's extra DRC rules and the strict antenna deck on copies of both hand-off layouts
     -
     -
     -
     -
     - 0 on both; strict antenna 0 on both
     -
   * - ``release_1_2_base``
     - ``b42af13``, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``, ``SIGNOFF PASS``, 30 checks pass, own checks pass
     - +0.744 (func, ``out_ready``); ``core_clk`` +1.718; 0 in shift (scan-in latches borrow)
     - 0
     - +0.114 (func and shift, fast)
     - 0
     - 0
     - 598,035
   * - ``release_1_2``, first attempt
     - ``9319a10``, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``: ``SIGNOFF FAIL``, 29 checks pass; frozen finds no base database in the clone (``build/chakwal/final.odb``, which only the base's own runs had built), and the goals on the frozen figures have nothing to judge; own checks pass
     - +0.744 (func, ``out_ready``); ``core_clk`` +1.705
     - 0
     - +0.114 (func and shift, fast)
     - 0
     - 0
     - 598,035
   * - ``release_1_2``, second attempt
     - ``cb98dfa``, clean clone
     - stopped after 98 s at the base-commit check, which counted the tools' notes as a base file
     -
     -
     -
     -
     -
     -
   * - ``release_1_2``
     - ``d7377ea``, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``: base from ``b42af13``'s files, the ECO on it; ``SIGNOFF PASS``, 31 checks pass (frozen, goals, equiv and rtl against the new RTL included), own checks pass
     - +0.744 (func, ``out_ready``); ``core_clk`` +1.705; 0 in shift (scan-in latches borrow)
     - 0
     - +0.114 (func and shift, fast)
     - 0
     - 0
     - 598,035
   * - ``rebuild_1_1``, ``rebuild_1_0``
     - ``a36b68f`` and ``db77c81``, clean clones
     - ``make final``: the same DEF as each release run (``16244fd0f74b``, ``bdd3b8db9174``)
     -
     -
     -
     -
     -
     -
   * - ``fast_grade``, STA of release 1.2
     - release 1.2's layout (DEF ``1a9db702b15e``) at 6.956 ns
     - sign-off's slack, electrical and clock checks in ``chakwal_fast``: 6 of 13,156 setup endpoints miss (four ``out_ready``, two bank address bits)
     - -2.734 (func, ``out_ready``); ``core_clk`` -0.034
     -
     - +0.114 (func and shift, fast)
     -
     -
     -
   * - ``fast_grade``, attempt 1
     - ``94f7972``
     - clock tree, placement estimates; the hold ECO still built the ``out_ready`` chains, sign-off stopped
     - ``core_clk`` +0.242, ``core_clk_div2`` +0.517 (estimates)
     - 0
     -
     - 0
     -
     -
   * - ``fast_grade``, attempt 2
     - ``578cc4f``
     - both grades through slack, gatesim and rtl; BIST compare +0.096 under the 0.10 target, stopped
     - +0.096 (fast grade, bank 6 BIST compare)
     - 0
     -
     - 0
     -
     -
   * - ``fast_grade``, attempt 3
     - ``b33646b`` (runs of ``599ba5b``, DEF ``2be99dd38667``)
     - ``make signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS`` in ``chakwal_fast`` and ``chakwal``, 29 checks each, own checks pass
     - +0.335 at 143.75 MHz (bank 7 read data); +2.074 at 115 MHz
     - 0
     - +0.126 (func, fast)
     - 0
     - 0
     - 600,742
   * - ``rebuild_1_2``
     - ``b42af13`` and ``d7377ea``, clean clones
     - ``make final``: the same DEFs as release 1.2's runs (``6bb01def23f6``, ``1a9db702b15e``)
     -
     -
     -
     -
     -
     -
   * - ``release_2_0``
     - ``4ed25d0``, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``: one layout (DEF ``2be99dd38667``), ``SIGNOFF PASS`` in ``chakwal_fast`` and ``chakwal``, 29 checks each with the record, own checks pass at both grades
     - +0.335 at 143.75 MHz (bank 7 read data; ``out_ready`` +0.685); +2.074 at 115 MHz; 0 in shift (scan-in latches borrow)
     - 0
     - +0.126 (func and shift, fast)
     - 0
     - 0
     - 600,742
   * - ``extra_decks``, release 2.0
     - layout of ``release_2_0`` (DEF ``2be99dd38667``)
     - the kit's extra DRC rules and the strict antenna deck on a copy of the hand-off layout
     -
     -
     -
     -
     - 0; strict antenna 0
     -
   * - ``derivative_six``, candidate A
     - ``1c18f77`` settings, column at the south end (``BANK_COLUMN_SOUTH=0``)
     - global route of Chakwal-FSD-6, fast grade's constraints; worst strip cut 95.7% (east)
     - +0.543 (global route)
     - 0
     - -1.125 (before the hold ECO)
     - 1 track on 1 edge
     -
     -
   * - ``derivative_six``, candidate C
     - ``1c18f77`` settings, core 1,086 um, 4 threads
     - global route; worst strip cut 111.6% (west), not lower than B's
     - +0.482 (global route)
     - 0
     - -0.263 (before the hold ECO)
     - 1 track on 1 edge
     -
     -
   * - ``derivative_six``, candidate B, first full flow
     - ``1c18f77`` less the pad-strap fix
     - detailed route clean; the hold ECO's reroute left one TopMetal1 spacing marker on VSS (pad-strap slit beside a grid stripe), stopped
     - +0.763 (global route)
     - 0
     - +0.258 (global route, before the ECO)
     - 1 track on 1 edge
     - 1
     -
   * - ``derivative_six``, candidate B
     - ``1c18f77`` (DEF ``7fd3b10b09cb``)
     - ``make signoff PRODUCT=chakwal6 SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS`` in ``chakwal6_fast`` and ``chakwal6``, 29 checks each, own checks pass
     - +0.718 at 143.75 MHz (ready capture; bank 0 read data +0.723); +2.462 at 115 MHz
     - 0
     - +0.126 (func, fast)
     - 0
     - 0
     - 533,552
   * - ``rebuild_2_0``
     - ``1c18f77``, working tree
     - ``make final`` of the ten-buffer chip: release 2.0's DEF ``2be99dd38667``
     -
     -
     -
     -
     -
     -
   * - ``release_2_1``, first try
     - ``5ba76c4``, clean clone beside the locked files
     - ``make signoff PRODUCT=chakwal6 SIGNOFF_FLAGS=--release``: one layout (DEF ``7fd3b10b09cb``), ``SIGNOFF PASS`` in ``chakwal6_fast`` and ``chakwal6``, 30 checks each with the lock and the record, own checks pass; two control mutants left at 115 MHz, so the bench was improved and the release run repeated; then ``make final`` of the parent: DEF ``2be99dd38667``
     - +0.718 at 143.75 MHz (``out_ready`` to the ready capture; bank 0 read data +0.723); +2.462 at 115 MHz; 0 in shift (scan-in latches borrow)
     - 0
     - +0.126 (func, fast)
     - 0
     - 0
     - 533,552
   * - ``extra_decks``, release 2.1
     - Chakwal-FSD-6's layout (DEF ``7fd3b10b09cb``)
     - the kit's extra DRC rules and the strict antenna deck on a copy of the derivative's hand-off layout
     -
     -
     -
     -
     - 0; strict antenna 0
     -
   * - ``release_2_1``, first complete try
     - ``1b56323``, clean clone beside the locked files (commit lost with its build machine)
     - ``make signoff-products SIGNOFF_FLAGS=--release``: the parent (DEF ``2be99dd38667``, release 2.0's) and Chakwal-FSD-6 (DEF ``7fd3b10b09cb``), ``SIGNOFF PASS`` in all four configurations, 30 checks each with the lock and the record, own checks pass at both grades of both
     - parent +0.335 at 143.75 MHz, +2.074 at 115 MHz; derivative +0.718 and +2.462
     - 0
     - +0.126 (func, fast), both products
     - 0
     - 0
     - 600,742 and 533,552
   * - ``rebuild_2_1``
     - working tree with the sources of ``007f5ce``, replacement build machine
     - ``make final`` and ``make final PRODUCT=chakwal6``: DEFs ``2be99dd38667`` and ``7fd3b10b09cb``; the extra decks on the derivative's copy pass again
     -
     -
     -
     -
     - 0; strict antenna 0
     -
   * - ``release_2_1``
     - ``007f5ce``, clean clone beside the locked files
     - ``make signoff-products SIGNOFF_FLAGS=--release``: the parent (DEF ``2be99dd38667``, release 2.0's) and Chakwal-FSD-6 (DEF ``7fd3b10b09cb``), ``SIGNOFF PASS`` in all four configurations, 30 checks each with the lock and the record, own checks pass at both grades of both
     - parent +0.335 at 143.75 MHz, +2.074 at 115 MHz; derivative +0.718 and +2.462
     - 0
     - +0.126 (func, fast), both products
     - 0
     - 0
     - 600,742 and 533,552
   * - ``handoff_views``
     - ``7e209b9``, working tree
     - ``make views`` and ``make check-views`` for both products: east arcs and parasitics in the timing views, 244 items pass a product
     -
     -
     -
     -
     -
     -
   * - ``derivative_six``, correlator area
     - ``a1e2650`` with ``CORRELATOR_REGION`` over the north field
     - global route of Chakwal-FSD-6; worst strip cut 115.7% (east) against 109.7%, so the area stays in the west strip
     - +0.589 (global route)
     - 0
     -
     - 2
     -
     -
   * - ``derivative_deep``, candidates
     - ``2804ca6`` and earlier settings, working tree
     - global route of Chakwal-FSD-8D: five floorplans (A to E) and six refinements of D; A 3,813 tracks of overflow in the seam between the columns, D6 none (worst strip 78.7%, channel 60.1%)
     - -1.88 to +0.28 (global route, fast grade)
     -
     -
     - 0 (D6)
     -
     -
   * - ``derivative_deep``, first route
     - ``2804ca6``, working tree
     - GDS; sign-off ``--only slack,electrical``: fanout 10 on the tree net of the bank taps, setup -0.217 ns from ``ready_q``
     - -0.217 (fast grade)
     -
     - +0.071 (bank 3 address, fast)
     - 0
     - 0
     -
   * - ``derivative_deep``, taken layout
     - ``f258a39``, working tree
     - GDS (DEF ``24dbe0c90429``); sign-off ``--only slack,electrical`` pass; full ``--record`` run ended by the out-of-memory killer after 19 passed checks
     - +0.219 (fast grade)
     - 0
     - +0.128 (fast)
     - 0
     - 0
     -
   * - ``release_2_2``
     - ``1a5fda4``, clean clone
     - ``make signoff PRODUCT=chakwal8d SIGNOFF_FLAGS=--release`` (DEF ``24dbe0c90429``): ``SIGNOFF PASS`` in ``chakwal8d_fast`` and ``chakwal8d``, 30 checks each with the lock and the record; own checks pass but the current density's pad part (2 of 10 pads not judged)
     - +0.219 at 143.75 MHz, +1.958 at 115 MHz
     - 0
     - +0.128 (func, fast)
     - 0
     - 0
     - 621,652

   * - ``derivative_deep``, core power, clock slew limit 0.18 ns
     - ``bc22284`` with the limit, working tree
     - GDS; sign-off ``--only bench,power,slack``: core power 21.73 mW, setup -0.258 ns from ``ready_q`` (divider's slow edge)
     - -0.258 (fast grade)
     -
     - +0.106 (fast)
     - 0
     -
     -
   * - ``derivative_deep``, core power, clock slew limit 0.20 ns
     - ``bc22284`` with the limit, working tree
     - GDS; sign-off ``--only bench,power,slack``: core power 21.93 mW, setup -0.298 ns from ``ready_q``
     - -0.298 (fast grade)
     -
     - +0.095 (fast)
     - 0
     -
     -
   * - ``derivative_deep``, core power, 0.20 ns and divider buffer
     - ``2b700ba`` settings with 0.20 ns
     - GDS; sign-off ``--only bench,power,slack``: core power 21.96 mW, setup +0.149 ns, hold +0.095 ns
     - +0.149 (fast grade)
     - 0
     - +0.095 (fast)
     - 0
     -
     -
   * - ``derivative_deep``, core power, 0.18 ns and divider buffer (taken)
     - ``2b700ba``, working tree
     - GDS (DEF ``61d436209217``); sign-off ``--record`` of the main checks at both grades: core power 21.79 mW fast and 18.72 mW at 115 MHz
     - +0.271 at 143.75 MHz, +2.010 at 115 MHz
     - 0
     - +0.103 (func, fast)
     - 0
     -
     -
   * - ``release_2_2b``
     - ``8e5e639``, clean clone
     - ``make signoff PRODUCT=chakwal8d SIGNOFF_FLAGS=--release`` (DEF ``61d436209217``): ``SIGNOFF PASS`` in ``chakwal8d_fast`` and ``chakwal8d``, 30 checks each with the lock and the record; own checks pass at both grades
     - +0.271 at 143.75 MHz, +2.010 at 115 MHz
     - 0
     - +0.103 (func, fast)
     - 0
     - 0
     - 609,749
   * - ``release_2_2b``, released products
     - ``8e5e639``, second clean clone
     - ``make signoff PRODUCT=chakwal SIGNOFF_FLAGS=--release`` (DEF ``2be99dd38667``): both sign-off processes ended by the out-of-memory killer after 23 and 22 passed checks, none failed; the run was stopped
     -
     -
     -
     -
     -
     -
   * - ``rtl_faults``, Chakwal-FSD, first layout
     - ``48cffe9``, working tree
     - sign-off at both grades (DEF ``6ee0b9881521``): record check failed on the moved bench latency and excepted endpoints; own checks failed, the placement rebuilt under them by an RTL commit
     -
     - 0
     - +0.109
     - 0
     - 0
     -
   * - ``rtl_faults``, Chakwal-FSD
     - ``87ed21e``, working tree
     - ``make signoff SIGNOFF_FLAGS=--record`` (DEF ``b71445b28b49``): ``SIGNOFF PASS`` in ``chakwal_fast`` and ``chakwal``, 29 checks each; own checks pass
     - +0.458 at 143.75 MHz, +2.197 at 115 MHz
     - 0
     - +0.108 (shift, fast)
     - 0
     - 0
     - 602,299
   * - ``rtl_faults``, Chakwal-FSD-8D
     - ``87ed21e``, working tree
     - ``make signoff PRODUCT=chakwal8d SIGNOFF_FLAGS=--record`` (DEF ``656a303e2889``): ``SIGNOFF PASS`` in ``chakwal8d_fast`` and ``chakwal8d``, 29 checks each; own checks pass
     - +0.342 at 143.75 MHz, +2.081 at 115 MHz
     - 0
     - +0.108 (func, fast)
     - 0
     - 0
     - 615,782
   * - ``rtl_faults``, Chakwal-FSD-6, first layout
     - ``87ed21e``, working tree
     - ``--record`` sign-off (DEF ``3361c59619c3``): ``SIGNOFF PASS`` at both grades; own current-density check failed at the fast grade, 53.6% against 48%
     -
     -
     -
     - 0
     - 0
     -
   * - ``rtl_faults``, Chakwal-FSD-6, second layout
     - ``02e81f9``, working tree
     - ``--record`` sign-off (DEF ``f12ad0084890``, straps at 60 um): ``SIGNOFF PASS`` at both grades, own checks pass; hold +0.084 ns in shift, under the 0.10 ns target
     - +0.498 at 143.75 MHz, +2.237 at 115 MHz
     - 0
     - +0.084 (shift, fast)
     - 0
     - 0
     -
   * - ``rtl_faults``, Chakwal-FSD-6
     - ``e3b8a98``, working tree
     - ``make signoff PRODUCT=chakwal6 SIGNOFF_FLAGS=--record`` (DEF ``2617393c3031``, ECO margin 0.16 ns): ``SIGNOFF PASS`` in ``chakwal6_fast`` and ``chakwal6``, 29 checks each; own checks pass
     - +0.400 at 143.75 MHz, +2.139 at 115 MHz
     - 0
     - +0.117 (shift, fast)
     - 0
     - 0
     - 537,950
   * - ``ring_spacing``, Chakwal-FSD
     - ``f4982df``, working tree
     - ``make signoff SIGNOFF_FLAGS=--record`` (DEF ``ee6c5172dd01``, ring's TopMetal2 sides 5 um apart): ``SIGNOFF PASS`` in ``chakwal_fast`` and ``chakwal``, 29 checks each; own checks pass; record figures unchanged
     - +0.458 at 143.75 MHz, +2.197 at 115 MHz
     - 0
     - +0.108 (shift, fast)
     - 0
     - 0
     - 602,299
   * - ``ring_spacing``, Chakwal-FSD-8D
     - ``f4982df``, working tree
     - ``make signoff PRODUCT=chakwal8d SIGNOFF_FLAGS=--record`` (DEF ``fc78d47a4ef0``): ``SIGNOFF PASS`` in ``chakwal8d_fast`` and ``chakwal8d``, 29 checks each; own checks pass; record figures unchanged
     - +0.342 at 143.75 MHz, +2.081 at 115 MHz
     - 0
     - +0.108 (func, fast)
     - 0
     - 0
     - 615,782
