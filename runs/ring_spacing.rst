Core ring spacing on TopMetal2
==============================

A run of sign-off's ``drc`` check with the kit's extra rules on the layout
of ``caa8660`` (Chakwal-FSD, DEF ``b71445b28b49``) gave two markers of one
rule, in both grades' configurations:

.. code-block:: text

   chakwal:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um'
   at (1104.00, 342.38) in chakwal, (1104.00, 2980.24) in chakwal

Both lie at the die's vertical centre line, in the 3 um gap between the
two TopMetal2 sides of the core ring, south and north:

.. code-block:: text

   VDD RING  323.00  325.88  1885.00  340.88      VDD RING  323.00 2981.74  1885.00 2996.74
   VSS RING  341.00  343.88  1867.00  358.88      VSS RING  341.00 2963.74  1867.00 2978.74

The ring is 15 um wide on both top metals and was drawn with one spacing of
3 um. The kit asks 5 um between TopMetal2 lines when one is wider than 5 um
and they run side by side for more than 50 um, and the ring's sides run
1,526 um side by side. TopMetal1 has no such rule (its least space is
1.64 um), so its west and east sides were legal. TM2.bR is one of the kit's
recommended rules. Sign-off's DRC runs neither it nor, in the extra rules'
decks that ``make extra-rules`` writes, any rule of that name, so earlier
runs (``runs/extra_decks.rst``) could not mark it.

Fix
---

``flow/pdn.tcl`` now gives ``add_pdn_ring`` one spacing per layer,
3 um on TopMetal1 and 5 um on TopMetal2 (``f4982df``). The inner ``VSS``
ring stays 4 um outside the core, and the outer ``VDD`` ring moves 2 um
out on the north and south sides. Its outer edge now lies 3.88 um from the
south pad cells and 1.26 um from the north ones (5.88 and 3.26 um before).
The TopMetal1 mesh straps reach 2 um further to meet it, and the north and
south ``VDD`` pad straps are 2 um shorter. The grid script is
shared by all three products, so each was laid out again.

Each product's rebuilt layout has the same ``COMPONENTS`` and ``NETS``
sections as its layout at ``caa8660``, compared on the DEF text, so
placement, routing, the hold ECO and every signal parasitic are unchanged;
only special nets differ.

.. list-table:: Layouts before and after (DEF sha256)
   :header-rows: 1

   * - product
     - ``caa8660``
     - ``f4982df``
   * - Chakwal-FSD
     - ``b71445b28b49``
     - ``ee6c5172dd01``
   * - Chakwal-FSD-6
     - ``2617393c3031``
     - ``32a5998c6274``
   * - Chakwal-FSD-8D
     - ``656a303e2889``
     - ``fc78d47a4ef0``

Results
-------

Chakwal-FSD, ``make signoff SIGNOFF_FLAGS=--record`` in the working tree at
``f4982df``: **SIGNOFF PASS** in ``chakwal_fast`` and ``chakwal``, 29 checks
each, and the own checks pass. The record's 17 figures of each grade were
written to ``runs/signoff.csv`` equal to the previous ones. Only the supply
figures near the north and south pads moved:

.. list-table:: Chakwal-FSD, fast grade
   :header-rows: 1

   * - figure
     - DEF ``b71445b28b49``
     - DEF ``ee6c5172dd01``
   * - IR drop, ``VDD``
     - 0.36046%
     - 0.36065%
   * - IR drop, ``VSS``
     - 0.31611%
     - 0.31611%
   * - current density, worst segment
     - 35.2% (``VSS`` Metal1)
     - 35.2% (``VSS`` Metal1)
   * - ``u_pad_vdd_north_0``, strap current at 1.25 times the workload
     - 1.731 mA, 0.7% of the LEF limit
     - 1.826 mA, 0.8%
   * - ``u_pad_vdd_south_0``, strap current at 1.25 times the workload
     - 2.440 mA, 1.0%
     - 2.232 mA, 0.9%
   * - worst hold, every corner, both modes (record figure)
     - +0.108 ns
     - +0.108 ns

The timing excerpts in ``runs/handoff`` differ only in the layout's hash.

Checking the rule
-----------------

The kit's own deck, run through its driver on the TopMetal2 table with the
recommended rules on (its log shows ``Executing rule TM2.bR``), gave no
marker on any of three inputs: the new Chakwal-FSD layout, Chakwal-FSD-6's
layout of ``caa8660`` with the 3 um ring, and a trial GDS of two 15 um
TopMetal2 lines 3 um apart over 200 um, written for this test and not kept.
As installed it cannot show the rule, so it is not used as a check.

``make wide-spacing`` (``scripts/check_wide_spacing.tcl``) stands in. It
measures every pair of TopMetal2 supply wires in the database and fails on
two that run side by side for more than 50 um less than 5 um apart, one of
them wider than 5 um. On Chakwal-FSD-6's layout of ``caa8660`` it fails on
the ring, as the rule's run did on Chakwal-FSD:

.. code-block:: text

   under: VDD and VSS 3.00 um apart over 1094.00 um, at (323.00, 2981.74)-(1453.00, 2996.74)
   under: VDD and VSS 3.00 um apart over 1094.00 um, at (323.00, 325.88)-(1453.00, 340.88)
   under: VDD and VDD 3.00 um apart over 56.76 um, at (642.50, 2981.74)-(662.16, 3038.50)
   ...
   wide spacing: FAIL on 185 TopMetal2 supply wires, 6 pairs under 5 um

On all three new layouts the ring pairs are gone and it still fails, on
four pairs each:

.. code-block:: text

   under: VDD and VDD 3.00 um apart over 54.76 um, at (777.50, 2983.74)-(797.16, 3038.50)
   under: VDD and VDD 3.00 um apart over 54.76 um, at (800.16, 2983.74)-(819.83, 3038.50)
   under: VDD and VDD 3.00 um apart over 57.38 um, at (777.50, 281.50)-(797.16, 338.88)
   under: VDD and VDD 3.00 um apart over 57.38 um, at (800.16, 281.50)-(819.83, 338.88)
   wide spacing: FAIL on 185 TopMetal2 supply wires, 4 pairs under 5 um

These are the three fingers of about 20 um of the north and south ``VDD``
pad straps, 3 um apart so that no TopMetal2 is wider than 30 um without a
slit (``flow/pad_straps.tcl``). The fingers join the pad's pin and the ring
at their ends, so in the GDS each gap is a slot inside one ``VDD`` shape,
and the run of the rule that marked the ring did not mark them. Whether
TM2.bR applies to such a slot is not settled here. The check's failure on
them stands as a listed miss; moving the fingers 5 um apart was not tried.

Not run
-------

- Chakwal-FSD-6's new layout (DEF ``32a5998c6274``) was not signed off
  before this record landed. Its sign-off was started last and had not
  ended; its figures in the documents are those of DEF ``2617393c3031``.
- The kit's extra rules (``make extra-rules``) were not run on the new
  layouts. The first run on Chakwal-FSD's was ended by the out-of-memory
  killer, which had been set to end it before the sign-off beside it, and
  the second was stopped for time. They hold no TM2.bR rule.
- No release run of the new layouts has been made.
