Straps from the north and south supply pads
===========================================

The pad section of the current-density check could not run on four of the
ten core supply pads: ``u_pad_vdd_north_0``, ``u_pad_vss_north_0``,
``u_pad_vdd_south_0`` and ``u_pad_vss_south_0`` had no strap to the core
ring.

.. code-block:: text

   missing: no strap joins u_pad_vdd_north_0 to the VDD ring within 160 um of it
   pad connections: CANNOT RUN on 4 of 10 pads, worst 2.3% of the LEF limit on Metal4 at u_pad_vdd_west_0, limit 60%

Cause
-----

The ring generator (``add_pdn_ring -connect_to_pads``) joins a pad to the
ring only along the preferred direction of a ring layer. TopMetal2 runs
horizontally, so the west and east pads got TopMetal2 straps. A north or
south pad needs a vertical strap; TopMetal1 is vertical, but the pad cell
obstructs TopMetal1 over its whole height and keeps its core-facing VSS bus
on it. These four pads reached the ring only round the corners through the
pad ring's own supply buses, and carried 0.9 to 2.0 mA each against 3 to
8 mA for the west and east pads.

Fix
---

A hook after the grid (``flow/pad_straps.tcl``, ``POST_PDN_TCL``) finds the
core supply pads on the north and south sides by master and side, and the
ring wires of each net by query. Each VDD pad leaves on TopMetal2 from its
VDD pin straight into the outer VDD ring. Each VSS pad leaves on TopMetal1
from its innermost bus, crosses the VDD ring and lands on the inner VSS ring
through TopVia2 arrays, clear of the other net's mesh stripes and the grid's
own vias. The floorplan log gives:

.. code-block:: text

   pad straps: u_pad_vdd_north_0 north VDD on TopMetal2, 65.00 um wide, 56.76 um long, 0 TopVia2 cuts
   pad straps: u_pad_vdd_south_0 south VDD on TopMetal2, 65.00 um wide, 59.38 um long, 0 TopVia2 cuts
   pad straps: u_pad_vss_north_0 north VSS on TopMetal1, 65.36 um wide, 56.26 um long, 189 TopVia2 cuts
   pad straps: u_pad_vss_south_0 south VSS on TopMetal1, 45.36 and 21.36 um wide, 58.88 um long, 231 TopVia2 cuts

Results
-------

Whole sign-off run at ``fbb2071`` (SIGNOFF PASS) and ``make
check-current-density`` on its IR output, at 1.25 times the workload's power
against 60% of the LEF limit:

.. list-table::
   :header-rows: 1

   * - pad
     - current before (mA)
     - current after (mA)
     - worst item after
   * - ``u_pad_vdd_north_0``
     - 0.9 to 2.0
     - 4.0
     - TopMetal2 ring, 0.8%
   * - ``u_pad_vdd_south_0``
     - 0.9 to 2.0
     - 5.4
     - TopMetal2 ring, 1.0%
   * - ``u_pad_vss_north_0``
     - 0.9 to 2.0
     - 2.7
     - TopMetal1 strap, 1.3%
   * - ``u_pad_vss_south_0``
     - 0.9 to 2.0
     - 3.6
     - TopMetal1 strap, 0.9%

.. code-block:: text

   current density: PASS on 524321 segments and vias, worst 19.6% of the LEF limit on Metal1 of VSS, limit 48%
   pad connections: PASS on 10 pads, worst 1.9% of the LEF limit on TopMetal1 at u_pad_vss_west_0, limit 60%

With the same workload window, the static drop fell from 0.344% to 0.305% on
VDD and from 0.326% to 0.313% on VSS. Sign-off's routing, DRC and LVS checks
pass on the straps, and the strict antenna deck finds no marker.
