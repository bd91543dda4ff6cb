Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of commit ``db77c81``, with ``build/`` empty. It rebuilt the chip from the RTL
to the sealed and filled GDS, ran ``signoff run signoff/chakwal.toml
--release`` on it, and then the project's own checks. It took 36 minutes 26
seconds on 15 cores, of which about 13 for the flow and the fill. The time
varies with the machine and its load: the same command in a clean clone of
``c6b2bd3``, whose build inputs are those of ``db77c81``, took 56 minutes
40 seconds on 15 cores and gave the same verdict and figures.

Verdict
-------

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chakwal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the bench alone held the
mutant bars, since a release does not count the faulty-bank extra bench.
Frozen, rebuilt, levels and faults have nothing to judge in this project
(no ECO configuration, no committed views, no hardened partition and no
planted fault).

Own checks
----------

.. code-block:: text

   current density: PASS on 524272 segments and vias, worst 19.5% of the LEF limit on Metal1 of VSS, limit 48%
   pad connections: PASS on 10 pads, worst 1.9% of the LEF limit on TopMetal1 at u_pad_vss_west_0, limit 60%
   clock trunk: PASS, 2 nets from the core_clk pad to the first 2 buffer levels at double width and spacing
   latency: PASS, 18.400 core cycles from the header's last symbol to the tag word at the pads, 3.600 to spare
   utilization    PASS  52.5% of a 1488 x 2597 um core, target 52% within 2.0 points
   four-state: PASS, no control output unknown in 3568 samples from reset on      (RTL, synthesized and final netlist)
   bist fault: PASS, 10 banks, March C- passes on good memories                   (RTL, synthesized and final netlist)
   bist fault: PASS, 10 banks, BIST names bank 3 alone                            (RTL, synthesized and final netlist)
   scan chains: PASS, 16 chains of 5694 flops as described
   scan shift: PASS, 16 chains shifted at 25 MHz, 540 output bits as shifted in
   own checks passed

The final layout's DEF equals the one built in the working tree at the same
commit (sha256 ``bdd3b8db9174``), on which ``make extra-rules`` and ``make
strict-antenna`` ran (``runs/extra_decks.rst``). The GDS files differ only
in their time stamps.

Figures against the run before
------------------------------

The run before is the whole sign-off run of the previous clean checkout
(``a6e3aa6``, ``runs/eco_hold.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``a6e3aa6``
     - release 1.0 (``db77c81``)
   * - worst setup, func, slow (ns)
     - +0.160 (scan input)
     - +0.089 (scan input)
   * - ``core_clk`` register paths, slow (ns)
     - +1.18
     - +1.18
   * - worst hold (ns)
     - +0.034 (fast, bank 0 enable)
     - +0.118 (shift, fast, scan input)
   * - worst functional hold (ns)
     - +0.034
     - +0.151
   * - cell area (um2)
     - 601,318
     - 614,497
   * - routed utilization
     - 54.4%
     - 54.7%
   * - power at the workload (mW)
     - 58.6, whole run
     - 60.3, over the 192 full-rate frames
   * - static IR drop, VDD / VSS
     - 0.34% / 0.32%
     - 0.31% / 0.31%
   * - current density, worst segment
     - 19.5%
     - 19.5%
   * - pad connections, worst at 1.25 times
     - not judged
     - 1.9% of the LEF limit, all ten pads
   * - mutants, all / control (bench alone)
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - tag latency, bench / at the pads (cycles)
     - 17.15 / 18.40
     - 17.15 / 18.40
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Not judged by the run
---------------------

- The kit's extra DRC rules (left out at a release of this size) and the
  strict antenna deck: run separately, ``runs/extra_decks.rst``.
- Two mutants survive the bench alone: the SCID clock gate on an inverted
  clock (no port can see it) and a BIST write inversion in bank 0, which only
  the faulty-bank extra bench catches.
- No ATPG pattern set or fault coverage; IR drop is static; package and bond
  wires are not modelled.
