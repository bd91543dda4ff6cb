Release 2.1
===========

Release 2.1 is commit ``007f5ce``. It adds Chakwal-FSD-6, the six-buffer
derivative, as one layout signed off at both grades, and signs off the
ten-buffer chip again at the same commit, on its unchanged release 2.0
layout, with the grown bench and the shared sign-off settings. The
derivative's plan, candidates and first sign-off are in
``runs/derivative_six.rst``.

Release run: ``release_2_1``
----------------------------

``make signoff-products SIGNOFF_FLAGS=--release`` ran in a clean clone of
``007f5ce`` placed beside the project's parent folder, so that the locked
files were in reach, with ``build/`` empty. For each product in turn it
built the chip from the RTL to the sealed and filled GDS once, then ran
``signoff run --release`` in both grades' configurations side by side, each
followed by the own checks. The lock check ran and passed inside every run.

.. list-table::
   :header-rows: 1

   * - product
     - final DEF (sha256)
     - fast grade
     - 115 MHz
     - own checks
   * - Chakwal-FSD
     - ``2be99dd38667``, release 2.0's
     - ``chakwal_fast``: SIGNOFF PASS, 30 checks
     - ``chakwal``: SIGNOFF PASS, 30 checks
     - pass at both grades
   * - Chakwal-FSD-6
     - ``7fd3b10b09cb``, the working tree's
     - ``chakwal6_fast``: SIGNOFF PASS, 30 checks
     - ``chakwal6``: SIGNOFF PASS, 30 checks
     - pass at both grades

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 3920 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2076 s
   PASS  drc          3 of 3 items passed, 3902 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 2988 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal6_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1693 s
   PASS  drc          3 of 3 items passed, 2961 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal6: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run took 8,546 s (142 minutes) on 15 cores, the parent first. It
shared the machine with the extra decks, two CI runs and the work on the
hand-off views, which slowed it against the first complete try (5,684 s).

The record check compared each configuration with its rows of
``runs/signoff.csv``, the parent's from release 2.0 and the derivative's from
the working tree's ``--record`` runs, and every figure lay within 2%. Every
figure of the parent equals release 2.0's, and every figure of the
derivative equals that of the first complete release run below.

Own checks of the derivative at the fast grade (the standard grade differs
only in the lines below the block):

.. code-block:: text

   current density: PASS on 1326893 segments and vias, worst 30.2% of the LEF limit on Metal1 of VSS, limit 48%
   pad connections: PASS on 10 pads, worst 1.9% of the LEF limit on TopMetal2 at u_pad_vdd_north_0, limit 60%
   clock trunk: PASS, 3 nets from the core_clk pad down to its first branching net at double width and spacing
   latency: PASS, 20.326 core cycles from the header's last symbol to the tag word at the pads, 1.674 to spare
   utilization    PASS  50.2% of a 1056 x 2597 um core, target 49% within 2.0 points
   scan           PASS  16 chains of 16, lengths 107 233 346 346 346 346 346 346 346 346 346 346 346 346 346 347
   spares         PASS  345 cells in 15 clusters of 15 (channel 2, control 1, east 2, north 5, south 3, west 2), 1 kit of 23 cells
   floorplan check: passed
   four-state: PASS, no control output unknown in 3568 samples from reset on      (RTL, synthesized and final netlist)
   bist fault: PASS, 6 banks, March C- passes on good memories                    (RTL, synthesized and final netlist, 6.956 ns)
   bist fault: PASS, 6 banks, BIST names bank 3 alone                             (RTL, synthesized and final netlist, 6.956 ns)
   scan chains: PASS, 16 chains of 5185 flops as described
   scan shift: PASS, 16 chains shifted at 25 MHz, 542 output bits as shifted in
   own checks passed

.. code-block:: text

   current density: PASS on 1326893 segments and vias, worst 25.4% of the LEF limit on Metal1 of VSS, limit 48%
   pad connections: PASS on 10 pads, worst 1.6% of the LEF limit on TopMetal2 at u_pad_vdd_north_0, limit 60%
   latency: PASS, 19.488 core cycles from the header's last symbol to the tag word at the pads, 2.512 to spare

The parent's own checks gave release 2.0's lines at both grades, among them:

.. code-block:: text

   current density: PASS on 1501872 segments and vias, worst 26.6% of the LEF limit on Metal1 of VSS, limit 48%
   latency: PASS, 20.399 core cycles from the header's last symbol to the tag word at the pads, 1.601 to spare
   spares         PASS  391 cells in 17 clusters of 17 (channel 3, control 1, east 1, west 12), 1 kit of 23 cells
   bist fault: PASS, 10 banks, BIST names bank 3 alone
   scan shift: PASS, 16 chains shifted at 25 MHz, 539 output bits as shifted in

.. list-table:: Chakwal-FSD-6 against its targets (slow corner for setup, every corner for hold)
   :header-rows: 1

   * - figure
     - target
     - fast grade
     - 115 MHz
   * - ``core_clk`` register setup
     - at least +0.10 ns at 143.75 MHz
     - +0.723 ns (bank 0 read data)
     - +2.462 ns
   * - functional worst setup, ports included
     - at least +0.10 ns at 143.75 MHz
     - +0.718 ns (``out_ready`` to the ready capture)
     - +2.462 ns
   * - worst hold, both modes
     - at least +0.10 ns
     - +0.126 ns
     - +0.126 ns
   * - die area
     - at most 6,000,000 um2
     - 5,896,320 um2
     - the same GDS
   * - tag latency at the pads
     - at most 22 cycles
     - 20.33
     - 19.49
   * - throughput
     - 800 Mbps
     - 800.0
     - 800.0
   * - core power at the workload
     - at most the parent's, 21.50 mW fast and 18.44 mW at 115 MHz
     - 19.77 mW
     - 17.01 mW
   * - IR drop, worst rail
     - at most 1.6%
     - 0.38%
     - 0.31%
   * - current density, pads included
     - at most 48%
     - 30.2%
     - 25.4%
   * - logic cells (ceiling 35,000)
     - about 17,500
     - 17,950
     - the same netlist

The parent's figures are release 2.0's, which the README and
``runs/release_2_0.rst`` give: +0.335 ns and +2.074 ns of setup, +0.126 ns
of hold, 21.50 mW and 18.44 mW of core power.

Mutants and coverage
--------------------

Both products give 29 of 30 mutants among all modules and 19 of 20 in
control logic by the bench alone, at both grades. Lines are 99.8% and
branches 98.5% covered. The survivor among all modules is the SCID gate's
clock inversion, which makes an SCID write take effect one cycle sooner,
inside the interface's allowance. The control survivor is ``bist_write``
inverted (``rtl/mbist_ctrl.sv``, line 96): every BIST read becomes a write
of the expected value, so no compare runs, and with good memories no port
can tell it from the design. The faulty-bank bench catches it, but an extra
bench does not count at a release.

Sign-off's ``rtl`` check proved the synthesized netlist equal to the RTL but
for the correlator's vote registers, whose compare points it left to 20,000
random cycles: 119 of 17,118 in the derivative and 120 of 20,143 in the parent. The
project's own equivalence job in CI proves both placed netlists equal to the
RTL.

Earlier tries
-------------

A first release run of the derivative alone, ``make signoff PRODUCT=chakwal6
SIGNOFF_FLAGS=--release`` in a clean clone of ``5ba76c4``, built the same DEF
and gave SIGNOFF PASS in both configurations with 30 checks each, in
41 minutes. It left two control mutants at 115 MHz (18 of 20). The bench then
gained the ``tx`` run's phase-controlled transmit reset releases, which catch
one of them, and the sign-off configurations took their shared settings from
one file. A release run of the parent at ``804a7d3`` was stopped for the
bench change.

The first complete release run, ``make signoff-products
SIGNOFF_FLAGS=--release`` in a clean clone of ``1b56323``, gave SIGNOFF PASS
in all four configurations, 30 checks each, with the same DEFs and figures
as the run above, in 5,684 s. Its build machine was shut down before that
commit and the ones before it were pushed, so they are not in the history
(``runs/derivative_six.rst``). Their sources landed unchanged as the commits
from ``f4469a3`` to ``f3861d2``, and the run above repeated the release at
the landed commit on the replacement machine.

Other runs of this release
--------------------------

On the replacement machine, ``make final`` in the working tree rebuilt both
products to their DEFs (``2be99dd38667`` and ``7fd3b10b09cb``) before the
release run, and the kit's extra DRC rules and the strict antenna deck
passed again on a copy of the derivative's hand-off layout
(``runs/extra_decks.rst``). The parent's layout is release 2.0's, on which
both passed then.

``make handoff-excerpts`` in the release clone wrote the excerpts of both
grades of both products. Those of the parent (``runs/handoff/fast``,
``runs/handoff/standard``) came out the same as release 2.0's, file for
file. Those of the derivative are in ``runs/handoff6/fast`` and
``runs/handoff6/standard``.

After the release run, reading the hand-off timing views showed that they
had no east-port arcs and no parasitics. Commit ``7e209b9`` fixed both and
added ``make check-views`` (``runs/handoff_views.rst``). The views of both
products were then written by ``make views`` in the working tree, from
databases whose DEFs equal the release run's, and the check passed on them.
The fix changes no layout and no sign-off input.

Not run for this release: a comparison of the hand-off Liberty and SPEF with
sign-off's own reports, ATPG, and dynamic IR drop.
