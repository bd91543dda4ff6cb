Release 1.2
===========

Release 1.2 is two commits. The base, commit ``b42af13``, is the release 1.1
design with 391 spare cells, the ``out_ready`` hold repair measured again
after its chains, and a bench that catches the two gating mutants. The ECO,
commit ``d7377ea``, adds the replay flag to that base in the metal layers
alone (``runs/eco_replay_flag.rst``). Each was signed off with the release
bars in a clean clone with ``build/`` empty, one after the other beside
other runs on 15 cores; run times vary with the machine and its load.

Base: ``release_1_2_base``
--------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``b42af13``
rebuilt the base from the RTL to the sealed and filled GDS, ran
``signoff run signoff/chakwal.toml --release`` on it and then the own
checks, in 2,699 s (45 minutes).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1410 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   current density: PASS on 1522409 segments and vias, worst 22.1% of the LEF limit on Metal1 of VSS, limit 48%
   pad connections: PASS on 10 pads, worst 1.6% of the LEF limit on TopMetal1 at u_pad_vss_west_0, limit 60%
   clock trunk: PASS, 4 nets from the core_clk pad down to its first branching net at double width and spacing
   latency: PASS, 18.363 core cycles from the header's last symbol to the tag word at the pads, 3.637 to spare
   utilization    PASS  52.5% of a 1488 x 2597 um core, target 52% within 2.0 points
   four-state: PASS, no control output unknown in 3568 samples from reset on      (RTL, synthesized and final netlist)
   bist fault: PASS, 10 banks, March C- passes on good memories                   (RTL, synthesized and final netlist)
   bist fault: PASS, 10 banks, BIST names bank 3 alone                            (RTL, synthesized and final netlist)
   scan chains: PASS, 16 chains of 5728 flops as described
   scan shift: PASS, 16 chains shifted at 25 MHz, 535 output bits as shifted in
   own checks passed

Its final DEF (sha256 ``6bb01def23f6``) equals the one built in the working
tree, on which the ``--record`` run renewed the base's rows of
``runs/signoff.csv`` and the kit's extra DRC rules and the strict antenna
deck passed (``runs/extra_decks.rst``).

ECO: ``release_1_2``
--------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``d7377ea``
first checked that the base's files equal those of ``b42af13``, rebuilt the
base from them, applied ``eco/replay_flag.patch`` to a copy, synthesized the
new RTL, made the ECO on the base's final database, finished, sealed and
filled the ECO'd layout, and ran ``signoff run signoff/chakwal_eco.toml
--release`` on it and then the own checks, in 2,340 s (39 minutes).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  rtl          7 of 7 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 884 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal-eco: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

   eco: the base's files are those of base commit b42af132b1dbef6da5daf97333f3fbb11a4aa085
   current density: PASS on 1522409 segments and vias, worst 22.1% of the LEF limit on Metal1 of VSS, limit 48%
   pad connections: PASS on 10 pads, worst 1.6% of the LEF limit on TopMetal1 at u_pad_vss_west_0, limit 60%
   clock trunk: PASS, 4 nets from the core_clk pad down to its first branching net at double width and spacing
   latency: PASS, 19.513 core cycles from the header's last symbol to the tag word at the pads, 2.487 to spare
   utilization    PASS  52.5% of a 1488 x 2597 um core, target 52% within 2.0 points
   four-state: PASS, no control output unknown in 3568 samples from reset on      (RTL, synthesized and final netlist)
   bist fault: PASS, 10 banks, March C- passes on good memories                   (RTL, synthesized and final netlist)
   bist fault: PASS, 10 banks, BIST names bank 3 alone                            (RTL, synthesized and final netlist)
   scan chains: PASS, 16 chains of 5728 flops as described
   scan shift: PASS, 16 chains shifted at 25 MHz, 535 output bits as shifted in
   run replay: 9 frames stored, 23 sent whole, 11776 words checked                (replay run on the final netlist)
   BENCH PASS
   own checks passed

Its final DEF (sha256 ``1a9db702b15e``) equals the one built in the working tree,
on which the ``--record`` run renewed the ECO's rows of ``runs/signoff.csv``
and the extra DRC rules and the strict antenna deck passed. In the release
clone ``make views`` then wrote the hand-off views and ``make
handoff-excerpts`` the excerpts in ``runs/handoff``.

Two attempts failed before it:

- ``9319a10``: SIGNOFF FAIL with 29 checks passed. The frozen check found
  no ``build/chakwal/final.odb``: the clean clone built only the ECO's
  hand-off, while the working tree still held the base's from its own runs.
  The goals on cells added, removed, moved and resized then had no figure.
  ``cb98dfa`` builds the base's hand-off database with the ECO's.
- ``cb98dfa``: stopped after 98 s at the base-commit check, which counted
  the tools' notes, changed for the ECO, as a base file. ``d7377ea`` leaves
  them out, with the other documents.

Releases 1.1 and 1.0
--------------------

``make final`` in clean clones of ``a36b68f`` and ``db77c81`` rebuilt each
release's layout to the same DEF as its release run (sha256
``16244fd0f74b`` in 475 s and ``bdd3b8db9174`` in 499 s, on 4 threads), so
both still rebuild from their commits. Their sign-off was not run again.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``a36b68f``)
     - release 1.2 base (``b42af13``)
     - release 1.2 (``d7377ea``)
   * - worst setup, func, slow (ns)
     - +0.185 (``out_ready[3]``)
     - +0.744 (``out_ready[2]``)
     - +0.744 (``out_ready[2]``)
   * - ``core_clk`` register paths, slow (ns)
     - +1.386
     - +1.718
     - +1.705
   * - worst hold (ns)
     - +0.123
     - +0.114
     - +0.114
   * - cells added for hold, ``out_ready`` chains apart
     - 392
     - 325
     - 325
   * - core power at the workload (mW)
     - 17.75
     - 17.83
     - 17.84
   * - power at the workload, pads included (mW)
     - 56.17
     - 56.23
     - 56.21
   * - standard-cell area, fill and decap cells apart (um2)
     - 586,233
     - 598,035
     - 598,035
   * - spare cells
     - none
     - 391 in 17 clusters
     - 391, nine in use
   * - routed utilization
     - 54.0%
     - 54.3%
     - 54.3%
   * - static IR drop, VDD / VSS
     - 0.30% / 0.28%
     - 0.34% / 0.33%
     - 0.34% / 0.33%
   * - current density, worst segment
     - 21.2% (Metal1 rail of VDD)
     - 22.1% (Metal1 rail of VSS)
     - 22.1% (Metal1 rail of VSS)
   * - pad connections, worst at 1.25 times
     - 1.6%
     - 1.6%
     - 1.6%
   * - mutants, all / control (bench alone)
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches (bench alone)
     - 99.8% / 98.5%
     - 99.8% / 98.5%
     - 99.8% / 98.5%
   * - tag latency, bench / at the pads (cycles)
     - 17.15 / 18.41
     - 17.15 / 18.36
     - 18.30 / 19.51
   * - scan flops in 16 chains
     - 5,694
     - 5,728
     - 5,728
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Not judged by the runs
----------------------

- The kit's extra DRC rules and the strict antenna deck: run separately on
  the same layouts, ``runs/extra_decks.rst``.
- One mutant survives the bench alone: the SCID clock gate on an inverted
  clock (README).
- No ATPG pattern set or fault coverage; IR drop is static; package and bond
  wires are not modelled.
