Six-buffer derivative
=====================

Chakwal-FSD-6 is built from the parent's sources with ``CHAKWAL_BUFFERS=6``
and the derivative's flow settings (``make PRODUCT=chakwal6``). The plan is
in the Chakwal-FSD specification, Six-buffer derivative, and review rows D6-1
to D6-4. All runs below were made on 2026-12-21 with sign-off 1.6d, on
8 threads unless a row says otherwise.

The commits that this record names (``956e146``, ``1c18f77``, ``5ba76c4``
and ``1b56323``) were made on a build machine that was shut down before they
were pushed, so they are not in the history. The sources and settings of
the last of them landed unchanged as the commits from ``f4469a3`` (the
define) to ``f3861d2`` (the specification), with the flow settings in
``813ef3d`` and the bench in ``a8b0486``; the earlier ones are steps
towards it. The release run was repeated at a landed commit
(``runs/release_2_1.rst``).

Bench at six buffers
--------------------

The bench as it stood, run at six buffers in ``chakwal6_fast`` and
``chakwal6`` (``--only design,bench``), failed ``single`` and passed
``latency`` on a weaker case:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 39 s
           fail run/test=single,seed=1: BENCH FAIL at 244890.5 ns: one stream kept 12 of 20 frames
     FRAMES_STORED 12
     DROP_VCID 8

``latency`` stored 9 frames and dropped 3 for their VCID, because VCID 16
was mapped to the absent buffer 6. After the change (commit ``956e146``)
every buffer number comes from the count or the reset stream map. At ten
buffers all 24 run logs equal release 2.0's but for the ``$finish`` line and
the wall time. At six, ``latency`` moves buffer 5 to stream 2 and checks three
frames in it. With that write left out it fails its new plan check
(``0 frames in buffer 5 on stream 2, planned 3``).

.. list-table:: Bench figures
   :header-rows: 1

   * - count, core period
     - throughput
     - tag latency (workload)
     - ``latency`` run
   * - ten, 6.956 ns
     - 800.0 Mbps
     - 18.84 cycles
     - 17.92 cycles, as in release 2.0
   * - ten, 8.695 ns
     - 800.0 Mbps
     - 18.30 cycles
     - 17.64 cycles, as in release 2.0
   * - six, 6.956 ns
     - 800.0 Mbps
     - 18.84 cycles
     - 18.83 cycles
   * - six, 8.695 ns
     - 800.0 Mbps
     - 18.30 cycles
     - 18.16 cycles

The ``latency`` run reads higher at six because its extra ``STREAM_MAP``
write starts the traffic one SPI transfer later, which shifts its phase
against ``core_clk`` and ``out_clk``. At ten buffers with the same write
forced it gives exactly 18.83 and 18.16 cycles.

Outline and floorplan at global route
-------------------------------------

The derivative's first synthesis gave 17,950 logic cells and
456,029 um2 of standard cells with registers at their scan twins' size
(``FLW-0912``), so 52% utilization asks for a core 1,005 um wide. The bank
column with its halos is 834.48 um, which leaves the strips 85 um each. The
planned core of 1,056 um gives them 110.76 um. Three candidates were taken to
global route. ``scripts/strip_demand.tcl`` counts, at mid-height of each
bank, the nets whose Metal2 or Metal4 guides cross the strip, against the
tracks that the router's layer adjustments leave (35% of Metal2, 85% of
Metal4).

.. list-table:: Candidates at global route (slow corner, fast grade's constraints, before the hold ECO)
   :header-rows: 1

   * - candidate
     - ``core_clk`` setup
     - hold
     - final overflow
     - worst strip cut
   * - B: column centred both ways, core 1,056 um
     - +0.763 ns
     - +0.258 ns
     - 1 track on 1 edge
     - 109.7% (west, bank 3)
   * - A: column at the south end, all logic north, core 1,056 um
     - +0.543 ns
     - -1.125 ns
     - 1 track on 1 edge
     - 95.7% (east, bank 1)
   * - C: as B with a core of 1,086 um, on 4 threads
     - +0.482 ns
     - -0.263 ns
     - 1 track on 1 edge
     - 111.6% (west, bank 3)

.. image:: derivative_six_candidates.png
   :alt: placements of candidates B (left) and A (right)

All three routed globally with one track of overflow. A puts the two south
banks about 1,000 um from the logic that writes them: its bank 0 and 1
inputs had 0.74 ns of setup at the tree against 2.31 ns in B, their read
data 0.56 ns against 0.86 ns, and the chip 1.1 ns of hold to repair. The wider core of C did not lower the worst cut,
because the placer filled the wider west strip with cells (351 crossing
nets against 304). B was taken, with the 1,056 um core. Its strips at each
cut:

.. code-block:: text

   cut      strip    Metal2    Metal4    demand  capacity     use   read / write / clock / other
   991.5    west         31        58        89       277   32.1%   0 / 0 / 9 / 78
   991.5    east          5        11        16       275    5.8%   0 / 0 / 1 / 15
   1302.9   west         69       104       173       277   62.4%   0 / 1 / 10 / 151
   1302.9   east         84        94       178       275   64.8%   0 / 1 / 23 / 132
   1504.2   west         79       133       212       277   76.5%   0 / 2 / 21 / 173
   1504.2   east         90       121       211       275   76.8%   0 / 2 / 13 / 171
   1815.5   west        116       188       304       277  109.7%   0 / 1 / 34 / 237
   1815.5   east        112       147       259       275   94.3%   0 / 0 / 12 / 211
   2016.9   west        111       170       281       277  101.4%   0 / 5 / 35 / 215
   2016.9   east         63        93       156       275   56.8%   0 / 1 / 12 / 133
   2328.2   west         20        32        52       277   18.8%   0 / 0 / 3 / 47
   2328.2   east         90       107       197       275   71.7%   0 / 0 / 27 / 146

No raw read bit crosses a strip: the read data are captured beside the
pins and multiplexed in the channel, and the words that leave are counted
under other, with the logic that the placer put in the strips. The read
wiring was therefore not changed, and the parent's netlist stays as it was.

The spare-cell script first stopped (``FLW-0946``, no free site near the
north and west centroids), because it keeps a band along the parent's trunk
route clear, which covers most of the derivative's west strip and north
field. The derivative counts the north and south fields as regions of their
own and keeps clear only a band below the clock pad (``SPARE_NORTH_SOUTH``,
``SPARE_TRUNK``).

Full flow
---------

The first full run (commit ``1c18f77``'s settings less the strap fix) routed
clean, but the hold ECO's reroute left one marker:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VSS
   	bbox = (1115.0000, 343.8800) - (1116.3300, 358.8800) on Layer TopMetal1

The south VSS pad strap is drawn as fingers of at most 25 um with 3 um slits,
and on the narrower die a 10 um VSS stripe of the core grid ended 1.33 um
short of the next finger, inside a slit. The strap script now cuts its span
at such a stripe's edge and gives each part fingers of its own (16, 16, 16
and 23 um in place of three of 24.67 um). The parent's straps are unchanged.

The second run reached GDS in 6 minutes 19 seconds. Detailed routing ended with no
violation, and the hold ECO added 285 delay cells in one pass, one at a chain
head and none at the ``scan_en`` pad. Each bank's clock lead went two levels
past the one that hold needed, to ``clknet_2_0_0`` for all six, while the
worse of read and input setup still improved:

.. code-block:: text

   bank 0 fed from clknet_2_0_0__00407_; slow: 1.072 ns earlier, input hold 0.700 ns, input setup 2.310 ns, read setup 0.860 ns
   bank 5 fed from clknet_2_0_0__00407_; slow: 1.610 ns earlier, input hold 0.980 ns, input setup 1.760 ns, read setup 0.980 ns

Sign-off
--------

``make signoff PRODUCT=chakwal6 SIGNOFF_FLAGS=--record`` ran both
configurations side by side on the one GDS (DEF sha256 ``7fd3b10b09cb``),
each followed by the own checks, and wrote their rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 1903 s
   PASS  lvs          23 of 23 items passed, 2027 s
   PASS  drc          3 of 3 items passed, 2082 s
   SIGNOFF PASS chakwal6_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chakwal6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Derivative against the parent (slow corner for setup, every corner for hold)
   :header-rows: 1

   * - figure
     - parent, fast grade
     - derivative, fast grade
     - derivative, 115 MHz
   * - worst functional setup
     - +0.335 ns (bank 7 read data)
     - +0.718 ns (ready capture); banks' read data +0.723 ns
     - +2.462 ns (bank 0 read data)
   * - worst hold
     - +0.126 ns
     - +0.126 ns
     - +0.126 ns
   * - tag latency at the pads
     - 20.40 cycles
     - 20.33 cycles
     - 19.49 cycles
   * - core power at the workload
     - 21.50 mW
     - 19.77 mW (63.62 mW with pads)
     - 17.01 mW (55.31 mW)
   * - IR drop, worst rail
     - 0.36%
     - 0.38%
     - 0.31%
   * - current density, pads included
     - 26.6%
     - 30.2% (pads 1.9%)
     - 25.4% (pads 1.6%)
   * - logic cells, placed cells
     - 19,952, 29,346
     - 17,950, 25,833
     -
   * - die, utilization routed
     - 7.331 mm2, 54.4%
     - 5.896 mm2, 52.3%
     -

The current density rises because the same ten supply pads and a grid of the
same pitch feed a core 29% narrower, so more of the current runs in fewer
Metal1 rails. Mutants at six were 28 of 30 and 19 of 20, with the SCID gate's
and a new survivor: the ``discard`` value after a skipped pick
(``rtl/frame_buffer.sv``, line 409) stuck at 1, which the draw at six puts on
slot 19, where no receive-reset cut lands. The ``rx`` run now ends with a
frame cut by the idle timeout in every slot of every buffer (commit
``5ba76c4``), which catches it (``FRAMES_SKIPPED`` reads 1, expected 0) and
gives 29 of 30 at both counts, for about 3 s more bench time at ten
buffers.

The first release run (``5ba76c4``) left two control survivors. The
arbiter's quarter count of stream 2 with bit 1 inverted
(``rtl/stream_arbiter.sv``, line 250) sends a frame's halfwords in the wrong
order when a transmit reset ends on one of the two ``out_clk`` phases. The
bench's releases had fallen on the good phase at 115 MHz by chance. The
``tx`` run now releases one transmit reset on each phase and sends a frame
on every stream after the second (commit ``1b56323``), which catches it at
both counts and periods. The other, ``bist_write`` inverted
(``rtl/mbist_ctrl.sv``, line 96), turns every BIST read into a write of the
expected value, so the compare never runs. With good memories the ports
cannot tell it from the design. The faulty-bank bench catches it, but an
extra bench does not count at a release.

The own checks passed at both grades. The floorplan check gave:

.. code-block:: text

   utilization    PASS  50.2% of a 1056 x 2597 um core, target 49% within 2.0 points
   outline        PASS  die 1776.00 x 3320.00 um (5.896 mm2), settings give 0 0 1776 3320
   spares         PASS  345 cells in 15 clusters of 15 (channel 2, control 1, east 2, north 5, south 3, west 2), 1 kit of 23 cells
   scan           PASS  16 chains of 16, lengths 107 233 346 346 346 346 346 346 346 346 346 346 346 346 346 347

``make own-checks-cases PRODUCT=chakwal6`` ran every good and bad case of
the own checks with the derivative's settings, and every case behaved. The
floorplan check's bad case still fails, now on the derivative's targets:

.. code-block:: text

   utilization    FAIL  0.9% of a 80 x 76 um core, target 49% within 2.0 points
   outline        FAIL  die 120.00 x 120.00 um (0.014 mm2), settings give 0 0 1776 3320

Parent
------

At commit ``1c18f77``, with every shared script change in, ``make final``
for the ten-buffer chip gave release 2.0's DEF, sha256 ``2be99dd38667``.
On the replacement build machine, ``make final`` gave the same DEF in the
working tree with the sources of ``007f5ce``, in the release run at
``007f5ce`` and in a clean clone of ``a1e2650``.

Correlator density area
-----------------------

The parent's rule puts the correlator's lower placement density (85%) west
of the bank column at mid-height, which in the derivative is the west strip
beside banks 1 to 4 (x 380 to 471 um, y 1,012 to 2,310 um), while the
correlator itself is placed in the north field (its registers at x 539 to
846 um, y 2,567 to 2,831 um, tenth to ninetieth percentile). One run to
global route at 8 threads, with the derivative's settings and
``CORRELATOR_REGION="380 2480 900 2940"`` over the north field, judged
moving it:

.. list-table::
   :header-rows: 1

   * - figure, global route
     - area in the west strip (released)
     - area over the correlator
   * - worst strip use, ``make strip-demand``
     - 109.7% (west, cut at y 1,815.5)
     - 115.7% (east, cut at y 1,504.2)
   * - west strip at y 1,815.5 and 2,016.9
     - 109.7%, 101.4%
     - 102.1%, 92.4%
   * - overflow after repair
     - 1
     - 2
   * - ``core_clk`` setup at slow, fast grade
     - +0.763 ns
     - +0.589 ns

The west strip's own cells hardly change (2,796 against 2,756 standard
cells in the area at global route), but part of the traffic that crossed
the column's middle in the west strip takes the east strip beside bank 2,
which then exceeds its tracks, and setup is 0.17 ns worse. Why the nets
move was not traced. The area stays where it is, and the run was not taken
further.
