Decoupling fill
===============

Release 1.0 filled every gap in the core rows with ``sg13g2_fill_1`` and
``sg13g2_fill_2``, which carry the rails and nothing else. Release 1.1
fills them with the kit's decap cells first.

Placement
---------

A hook before detailed routing (``flow/decap.tcl``) runs the filler placement
with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of the plain fillers,
so that gaps of five sites or more take a decap cell and the router plans
its pin access around their Metal1. Cells placed after routing can break
the Metal1 spacing of that pin access. The rows end at the banks' 25 um
keep-outs, and none of the 108,114 decap cells of the release layout lies
within one (checked on the DEF against the bank outlines).

The ECO stage needs room for its hold cells. Each pass records the decap
cells, takes them out with the fillers, places its new cells, and puts back
every decap cell whose place no cell took: 510 of 108,624 gave way in the
release run, to hold cells or to antenna diodes that the router's repair had
set over them. The plain fillers then fill what is left.

Capacitance and leakage
-----------------------

``make decap-figures`` (``scripts/decap_figures.py``) simulates each decap
cell's netlist from the kit in ngspice (small-signal capacitance between
``VDD`` and ``VSS`` at 1 MHz) and reads its leakage from the kit's Liberty,
then counts the cells in a DEF. Release layout (DEF ``16244fd0f74b``):

.. list-table::
   :header-rows: 1

   * - corner
     - decap_8
     - decap_4
     - capacitance between ``VDD`` and ``VSS``
     - leakage
   * - typical, 1.20 V, 25 C
     - 102,518 x 35.5 fF
     - 5,596 x 17.9 fF
     - 3.74 nF
     - 83.3 uW
   * - slow, 1.08 V, 125 C
     - 102,518 x 33.8 fF
     - 5,596 x 17.1 fF
     - 3.56 nF
     - 20.8 uW

The capacitance sits between the two rails, so each rail sees the same
3.7 nF. The Liberty gives the slow corner less leakage than the typical one
for these cells, and the simulated operating point agrees. The decap cells
take 1.34 mm2 of the 1.38 mm2 of row area that the standard cells leave
free; plain fillers take the rest.

Sign-off's power check counts the cells of the netlist, which holds no fill
or decap cells, so its figures leave the decap leakage out; it is 0.08 mW at
the typical corner. Static IR drop and current density do not depend on
decap cells.

Checks
------

Sign-off's DRC, routing check and LVS pass on the release layout, decap
cells included. The kit's extra DRC rules and the strict antenna deck were
run on a copy of the same layout (``make deck-layout``, ``make
extra-rules``, ``make strict-antenna``); their results are in
``runs/extra_decks.rst``.
