Release 2.0
===========

Release 2.0 is commit ``4ed25d0``: one new layout, built for the fast grade
(``core_clk`` at 143.75 MHz) and signed off at both grades on the same GDS.
The grade's planning and its three layout attempts are in
``runs/fast_grade.rst``.

Release run: ``release_2_0``
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``4ed25d0``,
with ``build/`` empty, rebuilt the chip from the RTL to the sealed and filled
GDS once, then ran ``signoff run --release`` in ``chakwal_fast`` and in
``chakwal`` side by side, each followed by the own checks, in 3,196 s
(53 minutes) on 15 cores. Its final DEF (sha256 ``2be99dd38667``) equals the
one built in the working tree, on which the ``--record`` runs had renewed
both configurations' rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1886 s
   PASS  drc          3 of 3 items passed, 2582 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  drc          3 of 3 items passed, 2595 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone lay outside the project's parent folder, where the locked files
are kept, so its ``lock`` check had nothing to compare and read N/A. In a
clone of ``4ed25d0`` beside that folder, ``signoff run --only lock`` passed
in both configurations (3 of 3 items each), and ``signoff lock`` passes in
the working tree.

Own checks of the fast grade (those of the standard grade differ only in the
lines below the block):

.. code-block:: text

   current density: PASS on 1501872 segments and vias, worst 26.6% of the LEF limit on Metal1 of VSS, limit 48%
   pad connections: PASS on 10 pads, worst 1.8% of the LEF limit on TopMetal1 at u_pad_vss_west_0, limit 60%
   clock trunk: PASS, 4 nets from the core_clk pad down to its first branching net at double width and spacing
   latency: PASS, 20.399 core cycles from the header's last symbol to the tag word at the pads, 1.601 to spare
   utilization    PASS  52.7% of a 1488 x 2597 um core, target 52% within 2.0 points
   spares         PASS  391 cells in 17 clusters of 17 (channel 3, control 1, east 1, west 12), 1 kit of 23 cells
   four-state: PASS, no control output unknown in 3568 samples from reset on      (RTL, synthesized and final netlist)
   bist fault: PASS, 10 banks, March C- passes on good memories                   (RTL, synthesized and final netlist, 6.956 ns)
   bist fault: PASS, 10 banks, BIST names bank 3 alone                            (RTL, synthesized and final netlist, 6.956 ns)
   scan chains: PASS, 16 chains of 5822 flops as described
   scan shift: PASS, 16 chains shifted at 25 MHz, 539 output bits as shifted in
   own checks passed

.. code-block:: text

   current density: PASS on 1501872 segments and vias, worst 21.2% of the LEF limit on Metal1 of VSS, limit 48%
   pad connections: PASS on 10 pads, worst 1.6% of the LEF limit on TopMetal1 at u_pad_vss_west_0, limit 60%
   latency: PASS, 19.547 core cycles from the header's last symbol to the tag word at the pads, 2.453 to spare

.. list-table:: Release 1.2 against release 2.0 (slow corner for setup, every corner for hold)
   :header-rows: 1

   * - figure
     - release 1.2 (115 MHz)
     - 2.0 fast grade
     - 2.0 at 115 MHz
   * - worst functional setup (ns)
     - +0.744 (``out_ready``)
     - +0.335 (bank 7 read data)
     - +2.074
   * - ``out_ready`` setup (ns)
     - +0.744
     - +0.685
     - +4.163
   * - worst hold (ns)
     - +0.114
     - +0.126
     - +0.126
   * - cells added for hold
     - 325, and 20 in the ``out_ready`` chains
     - 347, none on ``out_ready``
     - the same layout
   * - tag latency at the pads (cycles)
     - 19.51
     - 20.40
     - 19.55
   * - core power at the workload (mW)
     - 17.84
     - 21.50
     - 18.44
   * - IR drop, worst rail
     - 0.34%
     - 0.36%
     - 0.30%
   * - current density, worst
     - 22.1%
     - 26.6%
     - 21.2%
   * - standard-cell area (um2)
     - 598,035
     - 600,742
     - the same layout
   * - logic cells
     - 19,575
     - 19,952
     - the same netlist

Other runs of this release
--------------------------

Release 1.2 rebuilds from its own commits. ``make final`` in clean clones of
``b42af13`` and ``d7377ea`` gave the DEFs of its release runs, sha256
``6bb01def23f6`` for the base and ``1a9db702b15e`` for the ECO'd layout.
Their sign-off was not run again.

The strict antenna deck passed on a copy of the release layout in the
working tree (``markers: PASS, 0 in 31 rules``). The kit's extra DRC rules
are in ``runs/extra_decks.rst``.

``make views`` wrote the hand-off views from the working tree's database,
whose DEF equals the release run's, and ``make handoff-excerpts`` wrote
``runs/handoff/fast`` and ``runs/handoff/standard`` in the release clone.

Not run for this release: a comparison of the hand-off Liberty and SPEF with
sign-off timing, ATPG, and dynamic IR drop.
