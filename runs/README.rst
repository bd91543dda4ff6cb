Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack
is at the slow corner (1.08 V, 125 C) unless the row says otherwise; WNS and
TNS are for ``core_clk``, hold is the worst hold slack over all clocks. A
record of each run is in the file named in the first column.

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
