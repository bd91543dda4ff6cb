Release 1.1
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of commit ``a36b68f``, with ``build/`` empty. It rebuilt the chip from the
RTL to the sealed and filled GDS, ran ``signoff run signoff/chakwal.toml
--release`` on it, and then the project's own checks. It took 35 minutes 30 seconds on 15
cores, with no other run beside it; run times vary with the machine and its
load.

Verdict
-------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 802 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the bench alone held the
mutant bars. Frozen, rebuilt, levels and faults have nothing to judge in
this project.

Own checks
----------

.. code-block:: text

   current density: PASS on 1523395 segments and vias, worst 21.2% of the LEF limit on Metal1 of VDD, limit 48%
   pad connections: PASS on 10 pads, worst 1.6% of the LEF limit on TopMetal1 at u_pad_vss_west_0, limit 60%
   clock trunk: PASS, 4 nets from the core_clk pad down to its first branching net at double width and spacing
   latency: PASS, 18.413 core cycles from the header's last symbol to the tag word at the pads, 3.587 to spare
   utilization    PASS  52.4% of a 1488 x 2597 um core, target 52% within 2.0 points
   four-state: PASS, no control output unknown in 3568 samples from reset on      (RTL, synthesized and final netlist)
   bist fault: PASS, 10 banks, March C- passes on good memories                   (RTL, synthesized and final netlist)
   bist fault: PASS, 10 banks, BIST names bank 3 alone                            (RTL, synthesized and final netlist)
   scan chains: PASS, 16 chains of 5694 flops as described
   scan shift: PASS, 16 chains shifted at 25 MHz, 541 output bits as shifted in
   own checks passed

The final layout's DEF (sha256 ``16244fd0f74b``) equals the one built in the
working tree from the same build inputs, on which ``make extra-rules`` and
``make strict-antenna`` passed (``runs/extra_decks.rst``) and on which the
``--record`` run renewed ``runs/signoff.csv``.

In the release clone, ``make views`` then wrote the hand-off views (GDS,
LEF, Liberty at three corners, netlist, SPEF and SDC) and ``make
handoff-excerpts`` the excerpts in ``runs/handoff``. CI (``.ci/run``, which
calls ``make ci``) passed on a clean clone of the commit that records this
run, in 4 minutes 25 seconds: bench, coverage and mutants, the flow through
placement, the floorplan check, the early sign-off run and equivalence of the
placed netlist.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``db77c81``)
     - release 1.1 (``a36b68f``)
   * - worst setup, func, slow (ns)
     - +0.089 (scan input)
     - +0.185 (``out_ready[3]``)
   * - ``core_clk`` register paths, slow (ns)
     - +1.177
     - +1.386
   * - scan inputs under their one-period bound, func, slow (ns)
     - +0.089
     - +2.530
   * - worst setup, shift (ns)
     - +2.6
     - 0 at the scan-in latches, which borrow; +1.512 elsewhere
   * - worst hold (ns)
     - +0.118 (shift, fast, scan input)
     - +0.123 (func, fast, ``core_clk`` to ``core_clk_div2``)
   * - cells added for hold, ``out_ready`` chains apart
     - 2,721
     - 392
   * - core power at the workload (mW)
     - 21.86
     - 17.75
   * - power at the workload, pads included (mW)
     - 60.27
     - 56.17
   * - standard-cell area, fill and decap cells apart (um2)
     - 614,497
     - 586,233
   * - decap cells, capacitance between the rails (typical)
     - none
     - 108,114, 3.74 nF
   * - logic cells
     - 20,727
     - 19,652
   * - routed utilization
     - 54.7%
     - 54.0%
   * - static IR drop, VDD / VSS
     - 0.31% / 0.31%
     - 0.30% / 0.28%
   * - current density, worst segment
     - 19.5%
     - 21.2% (Metal1 rail of VDD)
   * - pad connections, worst at 1.25 times
     - 1.9%
     - 1.6%
   * - mutants, all / control (bench alone)
     - 29 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches (bench alone)
     - 99.6% / 98.3%
     - 99.8% / 98.5%
   * - tag latency, bench / at the pads (cycles)
     - 17.15 / 18.40
     - 17.15 / 18.41
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Not judged by the run
---------------------

- The kit's extra DRC rules and the strict antenna deck: run separately on
  the same layout, ``runs/extra_decks.rst``.
- Three mutants survive the bench alone: the SCID clock gate on an inverted
  clock, and two that came with the clock gates (README).
- No ATPG pattern set or fault coverage; IR drop is static; package and bond
  wires are not modelled.
