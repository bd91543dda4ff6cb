Mends after release 2.2
=======================

Three faults of the RTL and one shift-mode exception, found after release
2.2 in every product (design review, rows RF-1 to RF-4), are mended in one
new layout of each product. This record gives the cases that failed, the
mends, the layouts and their sign-off.

Faults and mends
----------------

Idle timeout (RF-1). ``frame_buffer`` cleared its idle count only on the
router's bank write, which comes once in eight input words, so legal
``sym_valid`` gaps inside one bank word added up. The count now restarts on
every octet that the aligner delivers to the router. A first mend that
restarted it on the FIFO reads passed the three inputs of the fault but
left the words in flight between the FIFO and the frame buffer uncounted,
so an ``IDLE_TIMEOUT`` shorter than that pipeline filled a frame whose
words had all arrived when the input paused after it; the bench's pause
after a frame at ``IDLE_TIMEOUT`` 4 and 8 covers that case.

Symbol capture (RF-2). The pad register took each word at its edge and
wrote the FIFO at the next ``sym_clk`` edge, so a clock stopped right after
a frame's last word left the word outside the FIFO and the idle timeout
filled the frame. The FIFO entries are now the pad registers: each word is
sampled into its entry and counted by the write pointer at the same edge.
The 25 pad register bits ahead of the FIFO are gone, and the bench's tag
latency falls by one ``sym_clk`` period.

Transmit reset on the east edge (RF-3). The east registers took
``launch = read_valid & ~tx_reset`` on ``core_clk_div2``, while
``tx_reset`` can change on their own edge. The output port now keeps a copy
of the reset, loaded with the register file's next value only on the core
edges that are not ``core_clk_div2`` edges. The RTL assertion
``east_inputs_stable`` checks that none of the east registers' core inputs
changes on their own edge.

Shift-mode hold (RF-4). ``constraints/shift.sdc`` read the crossing
constraints, whose hold cut holds in operation only. The shift mode now
leaves them out. Before the hold ECO, the flow's extraction showed these
paths at up to -1.21 ns of hold in shift at the fast corner (Chakwal-FSD-8D,
``g_pointer_sync[3].u_write_sync.u_stage1/D``; the parent's SPI command
register ``access_data[3]`` at -1.13 ns).

Bench cases
-----------

The cases sit in the existing runs, since sign-off takes twelve runs at
most: ``rx`` gains three gaps of 1,000 ``sym_clk`` cycles in one frame
body, 128 words with a 260-cycle gap after each, ``IDLE_TIMEOUT`` of 4 and
8 at full rate and with ``sym_valid`` low after a frame, and ``sym_clk``
stopped high and low right after a frame's last word. ``tx`` sweeps
``CONTROL`` = 2 over two core edges either side of word 511's launch, found
from the ports, and checks ``FRAMES_SENT`` and ``FRAMES_SKIPPED`` against
the port.

On the RTL before the mends (``719141f``), at ten buffers and both core
periods, ``rx`` fails on all seven inputs and ``tx`` at the point where the
reset lands on the launch edge::

   three 1000-cycle sym_valid gaps in one frame: FRAMES_FILLED rose by 1 and SYNC_LOSSES by 1, expected 0 and 0
   slow link, a 260-cycle gap after each of 128 words: FRAMES_FILLED rose by 1 and SYNC_LOSSES by 1, expected 0 and 0
   IDLE_TIMEOUT of 4: FRAMES_FILLED rose by 1 and SYNC_LOSSES by 1, expected 0 and 0
   sym_clk stopped high: FRAMES_FILLED rose by 1 and SYNC_LOSSES by 1, expected 0 and 0
   transmit reset at or before the launch of word 511, written from 550 core edges before it: the port showed
   words 0 to 510 of frame 28, but FRAMES_SENT rose by 1 and FRAMES_SKIPPED by 0, where the port asks for 0 and 1

With the east port's copy of the reset taken out, the existing ``tx`` run
fails ``east_inputs_stable`` at both periods. On the mended RTL
``make bench-counts`` passes 144 of 144 runs (6 to 10 buffers of four
frames and eight deep buffers, both periods), and sign-off's bench passes
in 22 s in its own simulator.

Layouts
-------

Each product was laid out again at the fast grade's constraints.
Chakwal-FSD-8D's first attempt stopped in the clock-tree hook: placement's
repair had put an inverter pair between the divider and the clock mux, so
the hook found no mux pin on the divider's net. The hook now joins the mux
input to the divider's net past buffers and an even number of inverters
(``FLW 946``), which the other products do not reach.

A first sign-off of Chakwal-FSD's layout before the idle count moved to the
aligner's octets (DEF ``6ee0b9881521``, at ``48cffe9``) failed only its
record check, since the bench's tag latency and the excepted endpoints had
moved, and its own checks failed the scan shift on chains 2 and 3 (40 of
538 bits) and the utilization check. The RTL commit made while those checks
ran had them rebuild the placement in the same build folder, so the scan
shift read the new chain order against the old netlist. A clean rebuild at
``48cffe9`` gave the same DEF, and its scan shift passed.

.. list-table:: Hold ECO, new layouts against the released ones
   :header-rows: 1

   * - product
     - ends under 0.13 ns before the ECO
     - cells added for hold
     - released layout
   * - Chakwal-FSD
     - 377
     - 633
     - 347
   * - Chakwal-FSD-6, margin 0.16 ns
     - 512
     - 759
     - 285
   * - Chakwal-FSD-8D
     - 471
     - 594
     - 678

The added cells are mostly the shift mode's cross-domain paths and the
FIFO entries' inputs from the ``sym_data`` pads, which now take hold
delay beside the pads.

Sign-off
--------

``make signoff PRODUCT=... SIGNOFF_FLAGS=--record`` for each product in
turn, in the working tree, gave the results below: Chakwal-FSD and
Chakwal-FSD-8D at ``87ed21e``, Chakwal-FSD-6 at ``e3b8a98``, and commits in
between change only documents and records. Slack is at the slow corner,
hold at every corner in both modes.

.. list-table:: Sign-off of the new layouts (fast grade, 143.75 MHz / standard grade, 115 MHz)
   :header-rows: 1

   * - figure
     - Chakwal-FSD
     - Chakwal-FSD-6
     - Chakwal-FSD-8D
   * - layout (DEF sha256)
     - ``b71445b28b49``
     - ``2617393c3031``
     - ``656a303e2889``
   * - verdict
     - SIGNOFF PASS / PASS, 29 checks each, own checks pass
     - SIGNOFF PASS / PASS, 29 checks each, own checks pass
     - SIGNOFF PASS / PASS, 29 checks each, own checks pass
   * - worst setup, slow (ns)
     - +0.458 (bank 1 read data) / +2.197
     - +0.400 (``fifo_data[19]``) / +2.139
     - +0.342 (``fifo_data[16]``) / +2.081
   * - worst hold, every corner (ns)
     - +0.108 / +0.108 (shift, fast)
     - +0.117 / +0.117 (shift, fast)
     - +0.108 / +0.108 (func, fast)
   * - tag latency at the pads (cycles)
     - 18.97 / 18.38
     - 18.95 / 18.36
     - 19.00 / 18.40
   * - core power (mW)
     - 20.93 / 17.90
     - 20.80 / 17.77
     - 21.37 / 18.32
   * - IR drop
     - 0.36% / 0.30%
     - 0.37% / 0.30%
     - 0.38% / 0.34%
   * - current density
     - 35.2% / 28.5%
     - 28.8% / 25.1%
     - 22.8% / 19.2%
   * - logic cells (registers)
     - 19,931 (5,766)
     - 17,845 (5,133)
     - 20,348 (5,775)
   * - sign-off bench, all runs (s)
     - 26.2 / 23.3
     - 23.4 / 20.7
     - 32.7 / 29.4

Chakwal-FSD-6's first layout of this work (DEF ``3361c59619c3``, at
``87ed21e``) passed sign-off in both configurations, but the own
current-density check failed at the fast grade::

   over: VSS Metal1 at 53.6% of the LEF limit, 0.16 um wide at (862.3850, 2774.5200)-(862.4900, 2773.9750)
   current density: FAIL on 1 of 1315830 segments and vias, worst 53.6% of the LEF limit on Metal1 of VSS, limit 48%

The segment joins the VSS rail to a cell's pin in the correlator, which
this floorplan puts in the north field, outside the parent's lower-density
area. The rail beside it carried about 0.09 mA toward the via stack of the
nearest TopMetal1 strap, and the straps were 120 um apart. The derivative's
straps are now 60 um apart (``CORE_STRAP_PITCH``), which halves the run of
rail that each via stack collects; a trial build with sign-off's power and
IR checks gave 28.8% at worst. The 115 MHz run of the first layout had
passed at 47.7%.

The second layout (DEF ``f12ad0084890``, at ``02e81f9``) passed sign-off
and the own checks in both configurations, with 28.8% and 25.1% of current
density, but held only +0.084 ns in shift at the fast corner, against the
specification's 0.10 ns target at sign-off, on the paths from the
``spi_sck`` and ``sym_clk`` registers into ``core_clk`` registers
(``access_data``, the write pointer synchronizers, ``fifo_data``;
``make shift-crossings``: +0.084 and +0.088 ns). The hold ECO's extraction
had read them 0.046 ns higher, where the parent's and Chakwal-FSD-8D's
differ by 0.02 ns. The derivative's ECO margin is now 0.16 ns
(``ECO_HOLD_MARGIN``), and its third layout (DEF ``2617393c3031``, at
``e3b8a98``) takes 759 hold cells, 512 ends in the ECO's first pass.

.. list-table:: Shift mode, paths between the clock domains (``make shift-crossings``, fast corner)
   :header-rows: 1

   * - product
     - ``sym_clk`` to ``core_clk``
     - ``spi_sck`` to ``core_clk``
     - ``core_clk`` to ``sym_clk``
     - ``core_clk`` to ``spi_sck``
   * - Chakwal-FSD
     - 28 ends, +0.108 ns
     - 30 ends, +0.110 ns
     - 6 ends, +0.740 ns
     - 33 ends, +0.735 ns
   * - Chakwal-FSD-6
     - 28 ends, +0.121 ns
     - 26 ends, +0.117 ns
     - 6 ends, +0.715 ns
     - 33 ends, +0.732 ns
   * - Chakwal-FSD-8D
     - 28 ends, +0.121 ns
     - 26 ends, +0.113 ns
     - 6 ends, +0.713 ns
     - 33 ends, +0.720 ns

``make views check-views`` passed 244 items for Chakwal-FSD and
Chakwal-FSD-8D and 244 for Chakwal-FSD-6. CI on a clean clone of
``e3b8a98`` passed 21 of 21 steps.

Not run or open
---------------

- No ``--release`` run was made of the new layouts, and the kit's extra
  DRC rules and the strict antenna deck were not run on them.
- The own bench catches 18 of 20 control mutants in Chakwal-FSD-6 against
  19 of 20 in release 2.1. The new survivor keeps ``slot_accept`` from
  marking a slot occupied (``frame_buffer.sv``, line 439). It has no better
  test yet.
- The shift mode's hold cells on ``fifo_data`` lengthen its core path from
  the read pointer through the FIFO mux, which is now the worst setup path
  at the fast grade in Chakwal-FSD-6 (+0.400 ns) and Chakwal-FSD-8D
  (+0.342 ns).
- The GDS files of Chakwal-FSD and Chakwal-FSD-8D were written again after
  their sign-off, when the grid setting was added. Their DEFs and sizes are
  unchanged, but the GDS headers carry the time of writing, so the sha256
  of each differs from the one that sign-off read.
