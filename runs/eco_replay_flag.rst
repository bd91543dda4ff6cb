Replay flag as a metal-only ECO
===============================

Release 1.2 carries the AOS replay flag (the first bit of header octet 5)
into tag bit 18 and lets a replayed frame skip the frame-count check. The
change was made on the signed-off release 1.2 base layout, in the metal
layers alone, from spare cells that the base carries for the purpose. This
record covers the change, the patch, the spares it used and its sign-off.

Change and patch
----------------

The RTL change is in ``frame_router`` alone. The router applied its rules as
header octet 4 arrived, before the flag, so they now wait for octet 5: the
header fields are read one octet further down the router's octet shift
register, the gap flag and the write enable of the expected count are
cleared by the flag, and the flag goes into tag bit 18. The RTL, the model
and the bench change together as ``eco/replay_flag.patch``, which make
applies to a copy (``build/eco/src``); the base's own files stay as they
were signed off, and ``make eco-base-check`` holds them to the base commit.

The new RTL was synthesized with the base's synthesis script. Its netlist
pairs with the base's register by register, since register names are kept,
and differs only in the router's header logic. No tool computes a patch
from two netlists, so ``flow/eco_replay.tcl`` makes it on the base's final
database by query, in four parts:

- Header fields. Every input pin that reads ``octets[k]`` or the aligner's
  ``octet_data[j]`` is classed by the registers it reaches. Pins that reach
  the shift register, the map entry, or only their own data word keep their
  net. The rest, 94 pins, move to ``octets[k+8]`` and ``octets[j]``. Four
  inverters are shared by both kinds, and their header pins take a
  complement of the new source: an existing inverter of that net for one,
  and spare inverters for ``octets[6]``, ``octets[8]``, ``octets[9]`` and
  ``octets[10]``.
- Octet 5 decode. The net that both SCID and VCID drop registers read is the
  octet-4 decode, an OR of four terms. Its term ``index[0] | index[1]``
  becomes ``~index[0] | index[1]`` through a spare inverter and NAND.
- Gap flag. The inverted gap flag feeds ``count_gap`` and tag bit 24; a
  spare OR with the flag takes its place for both.
- Expected count and tag bit 18. A spare NOR of the header-pass term and
  the flag drives ``update_valid``, and a spare multiplexer gives
  ``write_data[50]`` the flag when the tag word is loaded.

The script then destroys the wires of every net whose pins changed, routes
them again by incremental global and detailed routing on Metal2 to Metal5
with the base's layer settings, and writes the database of its own flow
variant (``replay``), which the base's finishing, GDS, seal ring and fill
steps take from there.

Spares used
-----------

Nine of the base's 391 spares, all in the west field where the router
lies. Each line of the log (``FLW-0982``) names the spare, its place and
its nets.

.. list-table:: Spare cells in use (run ``eco_replay``)
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - inputs
     - drives
   * - ``spare_west_9_inv_1_0``
     - ``sg13g2_inv_1``
     - 645, 2313
     - ``octets[8]``
     - count compare bit 8 and ``write_data[0]``
   * - ``spare_west_9_inv_1_1``
     - ``sg13g2_inv_1``
     - 645, 2317
     - ``octets[9]``
     - count compare bit 9 and ``write_data[1]``
   * - ``spare_west_8_inv_1_1``
     - ``sg13g2_inv_1``
     - 524, 2313
     - ``octets[10]``
     - count compare bit 10
   * - ``spare_west_8_inv_1_0``
     - ``sg13g2_inv_1``
     - 520, 2313
     - ``octets[6]``
     - count compare bit 6 and ``update_count[6]``
   * - ``spare_west_6_inv_1_0``
     - ``sg13g2_inv_1``
     - 727, 1595
     - ``~index[0]``
     - ``eco_replay_index0``
   * - ``spare_west_6_nand2_1_0``
     - ``sg13g2_nand2_1``
     - 725, 1595
     - ``index[0]``, ``~index[1]``
     - the octet decode's term (``eco_replay_octet5``)
   * - ``spare_west_7_or2_1_0``
     - ``sg13g2_or2_1``
     - 681, 1826
     - inverted gap flag, replay flag
     - ``count_gap`` and tag bit 24 (``eco_replay_gap_n``)
   * - ``spare_west_7_nor2_1_0``
     - ``sg13g2_nor2_1``
     - 685, 1837
     - inverted header pass, replay flag
     - ``update_valid`` (``eco_replay_update``)
   * - ``spare_west_7_mux2_1_0``
     - ``sg13g2_mux2_1``
     - 676, 1841
     - replay flag, ``octets[42]``, data-word select
     - ``write_data[50]``, tag bit 18 (``eco_replay_tag``)

The spare flops were not needed: the change adds no state. Every type that
it asked for was found within 150 um of the logic it joins.

Finding the change
------------------

``make eco-diff`` compares the base's synthesized netlist with the new
RTL's, register by register. 106 of 20,758 compare points differ; the
checker lists the first 16 (the count update register and the enables of
the router's tag, update and write-data clock gates) and truncates the
rest. The patch was therefore worked out from the RTL change, which names
every changed register, and judged by proving the patched layout equal to
the new netlist. Each of the first attempts failed that proof or a check,
and the script grew a rule for each:

- Classing pins by every register they reach put the SCID compare among the
  data words, since the tag-word select reaches all 64 ``write_data`` bits.
  A pin now belongs to a data word only when that word is all it reaches.
- Inverters shared by the map lookup and the count compare reached both
  kinds of register. The script now follows such an inverter and moves only
  its header pins, to a complement of the new source.
- The equivalence job then found ``count_gap`` and tag bit 24 different:
  two compare bits read ``octet_data`` through inverter pairs that the walk
  back from the count register did not pass. The walk now passes inverters
  and counts them.
- Spares and their tie nets are ``dont_touch``, and the database refused to
  disconnect them (``ODB-0370``). The script clears the mark on a spare it
  takes and restores it on the tie net.
- Sign-off's electrical check failed one pin on the first ECO'd layout: the
  multiplexer's select joined ``net8640``, a repair inverter that already
  drove eight loads. A net at the Liberty limit of 8 now hands the new load
  to a sibling repeater of the same signal (``net8639``).

Layout change
-------------

.. list-table:: Sign-off's frozen check against the base layout (run ``eco_replay``)
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted
     - 92
   * - kept
     - base layers (cells and fill in place), placement, pins, pin order,
       outline, clock tree

The router changed no other net. ``make eco-wires`` sums the wiring of the
nets whose routes differ between the two final DEFs:

.. list-table:: Wires of the 92 changed nets (``make eco-wires``, run ``eco_replay``)
   :header-rows: 1

   * - layer
     - base (um)
     - ECO (um)
     - change (um)
   * - Metal2
     - 2,554.7
     - 2,887.3
     - +332.6
   * - Metal3
     - 2,870.0
     - 3,677.4
     - +807.5
   * - Metal4
     - 10,745.9
     - 13,635.9
     - +2,890.0
   * - Metal5
     - 981.9
     - 1,815.7
     - +833.8
   * - vias
     - 1,509
     - 1,644
     - +135

Nine of the nets are new (the spares' outputs). The global router put
jumpers on seven nets against antenna rules, and detailed routing ended
with no violation after its second pass (``eco_replay.log``).

Timing of the changed paths
---------------------------

``make eco-path-timing`` times the router registers whose inputs the ECO
rewires, on each layout with its own sign-off parasitics, one corner a
session, in the functional mode.

.. list-table:: Worst slack at the rewired registers, ns (sign-off parasitics of ``eco_replay`` and of the base's run)
   :header-rows: 1

   * - registers
     - setup, slow, base
     - setup, slow, ECO
     - hold, fast, base
     - hold, fast, ECO
   * - header decisions (9)
     - +2.900
     - +2.854
     - +0.257
     - +0.257
   * - count and VCID update (30)
     - +4.125
     - +7.120
     - +0.216
     - +0.231
   * - tag and data word (64)
     - +2.804
     - +2.559
     - +0.243
     - +0.243
   * - clock gate enables (3)
     - +3.367
     - +3.255
     - +0.396
     - +0.456

The tag word lost 0.25 ns of setup to the multiplexer on bit 18, and the
count registers gained 3 ns, since they now load straight from the shift
register instead of through the aligner's output logic.

Sign-off
--------

``signoff/chakwal_eco.toml`` holds the same limits as the base's, the
``[frozen]`` table above with no ``except``, and goals of zero cells added,
removed, moved and resized. Its ``equiv`` check compares the ECO'd layout
with the new RTL's synthesized netlist and its ``rtl`` check with the new
RTL, and both passed. The first whole run (run ``eco_first``) failed the
electrical check on the fanout of ``rebuffer8640`` (9 against 8) and the
record, which had no figures yet for the ECO'd design. After the fix above,
the whole ``--record`` run (``eco_replay``) gave SIGNOFF PASS with 30 checks
and renewed the ECO's rows of ``runs/signoff.csv``, and the own checks
passed on the same layout:

.. code-block:: text

   SIGNOFF PASS chakwal-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   latency: PASS, 19.513 core cycles from the header's last symbol to the tag word at the pads, 2.487 to spare
   current density: PASS on 1522409 segments and vias, worst 22.1% of the LEF limit on Metal1 of VSS, limit 48%
   run replay: 9 frames stored, 23 sent whole, 11776 words checked
   BENCH PASS

``make replay-final`` runs the bench's replay run on the ECO'd final
netlist, with the kit's cell models, in 6 s; it passes there and fails with
16 failures on the base's final netlist (``make replay-final-bad``), as it
does on the release 1.1 RTL. The kit's extra DRC rules and the strict
antenna deck found nothing on the ECO'd layout (``make extra-rules``,
``make strict-antenna``, with ``SIGNOFF_NAME=chakwal_eco``).

.. list-table:: The ECO'd layout against its base (sign-off figures of ``eco_replay`` and of the base's ``--record`` run)
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - worst hold, both modes, all corners
     - +0.114 ns
     - +0.114 ns
   * - functional worst setup, slow (``out_ready[2]``)
     - +0.744 ns
     - +0.744 ns
   * - ``core_clk`` register setup, slow
     - +1.718 ns
     - +1.705 ns
   * - power at the workload (core)
     - 56.23 mW (17.83 mW)
     - 56.21 mW (17.84 mW)
   * - tag latency, bench / at the pads
     - 17.15 / 18.36 cycles
     - 18.30 / 19.51 cycles
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.34% / 0.33%
     - 0.34% / 0.33%
   * - logic cells of the synthesized netlist
     - 19,652
     - 19,575 (the new RTL; the layout keeps the base's cells)

What stays open
---------------

- The patch is found by structural queries that fit this netlist: the
  octet-4 decode is located through the SCID and VCID drop registers, and
  the count update through an inverter. A different synthesis of the base
  would need the queries checked again; the script stops with an error
  where a query finds nothing.
- ``eco-diff`` lists only the first 16 of the 106 differing points, so the
  scope of the change rests on the RTL change and on the equivalence proof
  of the result, not on that list.
- The bench's derandomized and plain replay cases cannot tell which form of
  octet 5 the router reads, because octet 5 of the pseudo-random sequence
  is ``0D`` and leaves bit 7 unchanged.
