Hand-off timing views
=====================

Reading the Liberty models that ``make views`` wrote for release 2.1 showed
that the east port had no timing. ``out_data``, ``out_valid``, ``out_sof``,
``out_err`` and ``out_stream`` carried no arc at all, ``out_ready`` no setup
or hold, and ``out_clk`` two arcs related to itself, one of them a falling
edge with negative delays. The views of releases 2.0 and 2.1 written before
commit ``7e209b9`` have this fault. No layout or sign-off figure depends on the
views.

Causes
------

The timing model writer relates an arc only to a clock that is defined on
a port of the model. The east registers and ``out_clk`` run on
``core_clk_div2``, which the functional constraints create on the clock mux
output inside the die, so every path that it launches or captures was
dropped. ``out_clk`` is itself a clock on an output port, so the writer
related that clock's latency to the port. For a transition that an edge does
not make, it writes 0 less the edge time, which gave the negative values.

Two more faults were found while checking the fix. The extractor leaves the
timer without parasitics, so every model had been timed on pin loads alone
(30,099 drivers unannotated). And a zero input transition does not remove the
board's driving cell, so the ``core_clk`` input stage (0.30 ns at slow, 0.12 ns
at fast) was counted into every clock-to-output arc.

Fix
---

Commit ``7e209b9``. For the models alone, ``constraints/views/model.sdc``
adds a second definition of ``core_clk_div2`` rooted at the ``core_clk``
port, stopped there, and removes the ``out_clk`` clock, which only
references the port delays. The writer files the divided clock's fall under
the falling edge of ``core_clk``, although both ``out_clk`` edges follow a
rising edge, so ``scripts/write_views.tcl`` keeps one ``rising_edge`` arc on
``out_clk``, takes the ``core_clk`` pin from a first model written with the
functional constraints alone (a port with two clocks loses its clock tree
arcs), and stops if the writer's arcs are not the two that it expects. The
parasitics are written to SPEF and read back, the constraints are read
without the driving cells, and the hand-off SDC, board included, is written
in a session of its own. The sign-off constraints are unchanged.

``out_data[0]`` at 10 pF from the rising edge of ``core_clk``, rise (ns), in
Chakwal-FSD's models:

.. list-table::
   :header-rows: 1

   * - model
     - before
     - east arcs, pin loads
     - and parasitics
     - and no driving cell (``7e209b9``)
   * - slow
     - no arc
     - 8.460
     - 9.930
     - 9.636
   * - typical
     - no arc
     - 5.278
     - 6.264
     - 6.081
   * - fast
     - no arc
     - 3.661
     - 4.333
     - 4.216

Chakwal-FSD-6's models at ``7e209b9`` give 9.137, 5.825 and 4.110 ns.

Check
-----

``make check-views`` (``scripts/check_views.tcl``) times the routed database
at each model's corner, in a session of the same recipe, and compares it
with the model: an arc on every port that the functional constraints time
(58 a corner), the delays of ``out_data[0]``, ``out_valid``, ``out_clk`` and
``spi_miso`` within 0.02 ns, the setup and hold of ``sym_data[0]`` and
``out_ready[0]`` within 0.005 ns, and typical and fast delays below the slow
model's. On the views of ``7e209b9`` it passed 244 items for each product:

.. code-block:: text

   PASS slow delay out_data[0] rise from core_clk: view 9.636 ns, database 9.636 ns, tolerance 0.020 ns
   PASS slow delay out_clk fall from core_clk: view 7.600 ns, database 7.600 ns, tolerance 0.020 ns
   PASS fast setup out_ready[0] rise against core_clk: view -1.816 ns, database -1.816 ns, tolerance 0.005 ns
   PASS fast delay out_clk fall below the slow view: view 3.077 ns, slow view 7.600 ns

With the slow model given as the fast one, 24 items failed:

.. code-block:: text

   FAIL fast delay out_data[0] rise from core_clk: view 9.636 ns, database 4.216 ns, tolerance 0.020 ns
   FAIL fast delay out_data[0] rise below the slow view: view 9.636 ns, slow view 9.636 ns

The models written before the fix failed 123 items, every east port among
them. The check compares the model writer with the same timer on the same
layout, so it finds missing or misrelated arcs, a wrong corner and a wrong
``out_clk`` arc, not a difference between this extraction and sign-off's.
No check compares the models with sign-off's own reports.
