Chakwal-FSD integration notes
=============================

Chakwal-FSD is delivered as one padded die in IHP SG13G2, 2,208 x 3,320 um
with seal ring and fill. The ring holds 60 signal pads, five core supply
pairs and five I/O supply pairs, and every pad has its own 70 x 70 um bond
pad outside it. The core runs at 1.2 V (1.08 V to 1.32 V) and the I/O ring at
3.3 V. What is seen at the ports and registers is defined in the Chakwal-FSD
interface. These notes give what the package, the board and the tester need
beyond it.

From release 2.0 the die is made in two speed grades, which differ only
in the core clock: the standard grade runs ``core_clk`` at 115 MHz and the
fast grade at 143.75 MHz. One layout serves both. It is built against the
fast grade's constraints and signed off at the clocks of each grade.

Every measured figure names the run that gave it. The runs are listed under
Runs behind the figures.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the database and
GDS of the hand-off that sign-off judges, the layout that ``make final``
leaves in ``build/chakwal``. Each timing model is written in a session of its
own, with only its corner's libraries loaded, so that no view takes another
corner's delays. The LEF, netlist and SPEF are written in the session that
makes the slow model, and the SDC in a session of its own.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``chakwal.gds``
     - the die with seal ring and fill, a copy of ``build/chakwal/final.gds``
   * - ``chakwal.lef``
     - abstract of the die, with the pins described under Bond pads and pins
   * - ``chakwal_slow.lib``, ``chakwal_typ.lib``, ``chakwal_fast.lib``
     - timing models of the functional mode at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C
   * - ``chakwal.v``
     - the final netlist without bond pads, fill cells, I/O fillers and
       corner cells
   * - ``chakwal.spef``
     - parasitics from the kit's extraction rules, which hold one model
   * - ``chakwal_func.sdc``
     - the fast grade's functional constraints as the timer read them,
       board driving cells and loads included
   * - ``views_slow.log``, ``views_typ.log``, ``views_fast.log``,
       ``views_constraints.log``
     - the log of each session

The timing models and the SDC are written with the fast grade's functional
constraints, the grade that the layout is built for, so the SDC carries a
6.956 ns ``core_clk``. A system of the standard grade sets ``core_clk`` to
8.695 ns and ``core_clk_div2`` and ``out_clk`` to 17.39 ns in its own
constraints. Each model is timed with the extracted parasitics read back from
SPEF, from an ideal edge at every input: the board's driving cells are left
out and the input transition is zero, so a system adds its own drivers. The
fast model uses the banks' view at -55 C, the nearest that the kit gives to
-40 C.

Every arc of the east port is related to the ``core_clk`` pin. The east
registers and ``out_clk`` run on ``core_clk_div2``, which the functional
constraints create inside the die, and a timing model can only name a clock
that enters at a pin. For the models alone, ``constraints/views/model.sdc``
also roots the divided clock at the ``core_clk`` pin and leaves out the
``out_clk`` clock, which only references the port delays. ``out_data``,
``out_valid``, ``out_sof``, ``out_err`` and ``out_stream`` then carry
clock-to-output arcs from the rising edge of ``core_clk``, ``out_ready``
carries setup and hold against it, and ``out_clk`` carries one
``rising_edge`` arc whose rise and fall are its two edges. Each of these arcs
holds on every second rising edge of ``core_clk`` only, the one that starts
an ``out_clk`` cycle, which a Liberty model cannot state. The east port is
source-synchronous, so a system times the data against ``out_clk`` at the
pins, with the budgets under Port budgets.

``make check-views`` checks each model against the routed database, timed at
the model's corner in a session of the same recipe. Every port that the
functional constraints time must have an arc. The clock-to-output delays of
``out_data[0]``, ``out_valid``, ``out_clk`` and ``spi_miso`` at 10 pF must match
within 0.02 ns, the interpolation error of the pad's table, and the setup
and hold of ``sym_data[0]`` and ``out_ready[0]`` within 0.005 ns. The typical
and fast delays must lie below the slow model's. A missing file or an
unparsed line fails. Given the slow model in place of the fast one, the check
fails on 24 items. Sign-off extracts its own parasitics at each corner and
reads the constraints in ``constraints/``, so the models are compared with
the project's own timing of the same layout and not with sign-off's reports.

The views of all three products were written by ``make views`` in the
working tree at commit ``f4982df``, from the layouts with the ring's
TopMetal2 sides 5 um apart (DEFs ``ee6c5172dd01``, ``32a5998c6274`` for
Chakwal-FSD-6 and ``fc78d47a4ef0`` for Chakwal-FSD-8D), and ``make
check-views`` passed on each at all three corners. Views written before commit ``7e209b9``, those of
release 2.0 among them, have no east arcs and no parasitics
(``runs/handoff_views.rst``).

Pads
----

The pads are ``sg13g2_IOPadIn`` inputs, ``sg13g2_IOPadOut30mA`` outputs and
the kit's supply pads. Every output is timed into a 10 pF board load. Order
counts from the corner named in each table, and the bond pad centre is in die
coordinates (um).

.. table:: West side, from the south-west corner

   =====  =============================  =======================  ==========  ======================================
   order  instance                       pad cell                 bond pad    function
   =====  =============================  =======================  ==========  ======================================
   1      ``g_pad_sym_data[0].u_pad``    ``sg13g2_IOPadIn``       105, 360    ``sym_data[0]``, scan in of chain 0
   2      ``g_pad_sym_data[1].u_pad``    ``sg13g2_IOPadIn``       105, 440    ``sym_data[1]``, scan in of chain 1
   3      ``g_pad_sym_data[2].u_pad``    ``sg13g2_IOPadIn``       105, 520    ``sym_data[2]``, scan in of chain 2
   4      ``g_pad_sym_data[3].u_pad``    ``sg13g2_IOPadIn``       105, 600    ``sym_data[3]``, scan in of chain 3
   5      ``g_pad_sym_data[4].u_pad``    ``sg13g2_IOPadIn``       105, 680    ``sym_data[4]``, scan in of chain 4
   6      ``g_pad_sym_data[5].u_pad``    ``sg13g2_IOPadIn``       105, 760    ``sym_data[5]``, scan in of chain 5
   7      ``u_pad_vdd_west_0``           ``sg13g2_IOPadVdd``      105, 850    core supply ``VDD``
   8      ``u_pad_vss_west_0``           ``sg13g2_IOPadVss``      105, 950    core ground ``VSS``
   9      ``g_pad_sym_data[6].u_pad``    ``sg13g2_IOPadIn``       105, 1040   ``sym_data[6]``, scan in of chain 6
   10     ``g_pad_sym_data[7].u_pad``    ``sg13g2_IOPadIn``       105, 1120   ``sym_data[7]``, scan in of chain 7
   11     ``g_pad_sym_data[8].u_pad``    ``sg13g2_IOPadIn``       105, 1200   ``sym_data[8]``, scan in of chain 8
   12     ``g_pad_sym_data[9].u_pad``    ``sg13g2_IOPadIn``       105, 1280   ``sym_data[9]``, scan in of chain 9
   13     ``g_pad_sym_data[10].u_pad``   ``sg13g2_IOPadIn``       105, 1360   ``sym_data[10]``, scan in of chain 10
   14     ``g_pad_sym_data[11].u_pad``   ``sg13g2_IOPadIn``       105, 1440   ``sym_data[11]``, scan in of chain 11
   15     ``u_pad_iovdd_west_0``         ``sg13g2_IOPadIOVdd``    105, 1530   I/O supply ``IOVDD``
   16     ``u_pad_sym_clk``              ``sg13g2_IOPadIn``       105, 1620   ``sym_clk``
   17     ``u_pad_sym_valid``            ``sg13g2_IOPadIn``       105, 1700   ``sym_valid``
   18     ``u_pad_iovss_west_0``         ``sg13g2_IOPadIOVss``    105, 1790   I/O ground ``IOVSS``
   19     ``g_pad_sym_data[12].u_pad``   ``sg13g2_IOPadIn``       105, 1880   ``sym_data[12]``, scan in of chain 12
   20     ``g_pad_sym_data[13].u_pad``   ``sg13g2_IOPadIn``       105, 1960   ``sym_data[13]``, scan in of chain 13
   21     ``g_pad_sym_data[14].u_pad``   ``sg13g2_IOPadIn``       105, 2040   ``sym_data[14]``, scan in of chain 14
   22     ``g_pad_sym_data[15].u_pad``   ``sg13g2_IOPadIn``       105, 2120   ``sym_data[15]``, scan in of chain 15
   23     ``g_pad_sym_data[16].u_pad``   ``sg13g2_IOPadIn``       105, 2200   ``sym_data[16]``
   24     ``g_pad_sym_data[17].u_pad``   ``sg13g2_IOPadIn``       105, 2280   ``sym_data[17]``
   25     ``u_pad_vdd_west_1``           ``sg13g2_IOPadVdd``      105, 2370   core supply ``VDD``
   26     ``u_pad_vss_west_1``           ``sg13g2_IOPadVss``      105, 2470   core ground ``VSS``
   27     ``g_pad_sym_data[18].u_pad``   ``sg13g2_IOPadIn``       105, 2560   ``sym_data[18]``
   28     ``g_pad_sym_data[19].u_pad``   ``sg13g2_IOPadIn``       105, 2640   ``sym_data[19]``
   29     ``g_pad_sym_data[20].u_pad``   ``sg13g2_IOPadIn``       105, 2720   ``sym_data[20]``
   30     ``g_pad_sym_data[21].u_pad``   ``sg13g2_IOPadIn``       105, 2800   ``sym_data[21]``
   31     ``g_pad_sym_data[22].u_pad``   ``sg13g2_IOPadIn``       105, 2880   ``sym_data[22]``
   32     ``g_pad_sym_data[23].u_pad``   ``sg13g2_IOPadIn``       105, 2960   ``sym_data[23]``
   =====  =============================  =======================  ==========  ======================================

.. table:: East side, from the south-east corner

   =====  =============================  =======================  ==========  ======================================
   order  instance                       pad cell                 bond pad    function
   =====  =============================  =======================  ==========  ======================================
   1      ``g_pad_out_ready[0].u_pad``   ``sg13g2_IOPadIn``       2103, 360   ``out_ready[0]``
   2      ``g_pad_out_ready[1].u_pad``   ``sg13g2_IOPadIn``       2103, 440   ``out_ready[1]``
   3      ``g_pad_out_ready[2].u_pad``   ``sg13g2_IOPadIn``       2103, 520   ``out_ready[2]``
   4      ``g_pad_out_ready[3].u_pad``   ``sg13g2_IOPadIn``       2103, 600   ``out_ready[3]``
   5      ``u_pad_iovdd_east_0``         ``sg13g2_IOPadIOVdd``    2103, 690   I/O supply ``IOVDD``
   6      ``u_pad_iovss_east_0``         ``sg13g2_IOPadIOVss``    2103, 790   I/O ground ``IOVSS``
   7      ``g_pad_out_data[0].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 880   ``out_data[0]``, scan out of chain 0
   8      ``g_pad_out_data[1].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 960   ``out_data[1]``, scan out of chain 1
   9      ``g_pad_out_data[2].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 1040  ``out_data[2]``, scan out of chain 2
   10     ``g_pad_out_data[3].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 1120  ``out_data[3]``, scan out of chain 3
   11     ``g_pad_out_data[4].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 1200  ``out_data[4]``, scan out of chain 4
   12     ``g_pad_out_data[5].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 1280  ``out_data[5]``, scan out of chain 5
   13     ``g_pad_out_data[6].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 1360  ``out_data[6]``, scan out of chain 6
   14     ``g_pad_out_data[7].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 1440  ``out_data[7]``, scan out of chain 7
   15     ``u_pad_vdd_east_0``           ``sg13g2_IOPadVdd``      2103, 1530  core supply ``VDD``
   16     ``u_pad_out_clk``              ``sg13g2_IOPadOut30mA``  2103, 1620  ``out_clk``
   17     ``u_pad_vss_east_0``           ``sg13g2_IOPadVss``      2103, 1710  core ground ``VSS``
   18     ``g_pad_out_data[8].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 1800  ``out_data[8]``, scan out of chain 8
   19     ``g_pad_out_data[9].u_pad``    ``sg13g2_IOPadOut30mA``  2103, 1880  ``out_data[9]``, scan out of chain 9
   20     ``g_pad_out_data[10].u_pad``   ``sg13g2_IOPadOut30mA``  2103, 1960  ``out_data[10]``, scan out of chain 10
   21     ``g_pad_out_data[11].u_pad``   ``sg13g2_IOPadOut30mA``  2103, 2040  ``out_data[11]``, scan out of chain 11
   22     ``g_pad_out_data[12].u_pad``   ``sg13g2_IOPadOut30mA``  2103, 2120  ``out_data[12]``, scan out of chain 12
   23     ``g_pad_out_data[13].u_pad``   ``sg13g2_IOPadOut30mA``  2103, 2200  ``out_data[13]``, scan out of chain 13
   24     ``g_pad_out_data[14].u_pad``   ``sg13g2_IOPadOut30mA``  2103, 2280  ``out_data[14]``, scan out of chain 14
   25     ``g_pad_out_data[15].u_pad``   ``sg13g2_IOPadOut30mA``  2103, 2360  ``out_data[15]``, scan out of chain 15
   26     ``u_pad_iovdd_east_1``         ``sg13g2_IOPadIOVdd``    2103, 2450  I/O supply ``IOVDD``
   27     ``u_pad_iovss_east_1``         ``sg13g2_IOPadIOVss``    2103, 2550  I/O ground ``IOVSS``
   28     ``u_pad_out_valid``            ``sg13g2_IOPadOut30mA``  2103, 2640  ``out_valid``
   29     ``u_pad_out_sof``              ``sg13g2_IOPadOut30mA``  2103, 2720  ``out_sof``
   30     ``u_pad_out_err``              ``sg13g2_IOPadOut30mA``  2103, 2800  ``out_err``
   31     ``g_pad_out_stream[0].u_pad``  ``sg13g2_IOPadOut30mA``  2103, 2880  ``out_stream[0]``
   32     ``g_pad_out_stream[1].u_pad``  ``sg13g2_IOPadOut30mA``  2103, 2960  ``out_stream[1]``
   =====  =============================  =======================  ==========  ======================================

.. table:: North side, from the north-west corner

   =====  =============================  =======================  ==========  ======================================
   order  instance                       pad cell                 bond pad    function
   =====  =============================  =======================  ==========  ======================================
   1      ``u_pad_iovdd_north_0``        ``sg13g2_IOPadIOVdd``    418, 3215   I/O supply ``IOVDD``
   2      ``u_pad_rst_n``                ``sg13g2_IOPadIn``       614, 3215   ``rst_n``
   3      ``u_pad_vdd_north_0``          ``sg13g2_IOPadVdd``      810, 3215   core supply ``VDD``
   4      ``u_pad_core_clk``             ``sg13g2_IOPadIn``       1006, 3215  ``core_clk``
   5      ``u_pad_vss_north_0``          ``sg13g2_IOPadVss``      1202, 3215  core ground ``VSS``
   6      ``u_pad_test_mode``            ``sg13g2_IOPadIn``       1398, 3215  ``test_mode``
   7      ``u_pad_scan_en``              ``sg13g2_IOPadIn``       1594, 3215  ``scan_en``
   8      ``u_pad_iovss_north_0``        ``sg13g2_IOPadIOVss``    1790, 3215  I/O ground ``IOVSS``
   =====  =============================  =======================  ==========  ======================================

.. table:: South side, from the south-west corner

   =====  =============================  =======================  ==========  ======================================
   order  instance                       pad cell                 bond pad    function
   =====  =============================  =======================  ==========  ======================================
   1      ``u_pad_iovdd_south_0``        ``sg13g2_IOPadIOVdd``    418, 105    I/O supply ``IOVDD``
   2      ``u_pad_spi_sck``              ``sg13g2_IOPadIn``       614, 105    ``spi_sck``
   3      ``u_pad_vdd_south_0``          ``sg13g2_IOPadVdd``      810, 105    core supply ``VDD``
   4      ``u_pad_spi_cs_n``             ``sg13g2_IOPadIn``       1006, 105   ``spi_cs_n``
   5      ``u_pad_spi_mosi``             ``sg13g2_IOPadIn``       1202, 105   ``spi_mosi``
   6      ``u_pad_vss_south_0``          ``sg13g2_IOPadVss``      1398, 105   core ground ``VSS``
   7      ``u_pad_spi_miso``             ``sg13g2_IOPadOut30mA``  1594, 105   ``spi_miso``
   8      ``u_pad_iovss_south_0``        ``sg13g2_IOPadIOVss``    1790, 105   I/O ground ``IOVSS``
   =====  =============================  =======================  ==========  ======================================

The west and east columns are packed at an 80 um pitch, with a 10 um filler on
each side of every supply pad. The north and south rows are spread at a
196 um pitch. The order is set in ``flow/pad_ring.tcl`` and the positions
are those of ``build/chakwal/final.def``. Pinout and bond pads are the same as
in release 1.2.

Bond pads and pins
~~~~~~~~~~~~~~~~~~

Each bond pad is the kit's ``bondpad_70x70``, placed 70 um to 140 um from the
die edge, outside its pad cell and in line with the cell's ``pad`` pin. In
the GDS it is a 70 x 70 um plate on every metal from Metal2 to TopMetal2,
joined by via arrays from Via2 to TopVia2. The passivation opening (layer
Passiv) is 65.7 x 65.7 um, 2.1 um inside the plate edge, so the bond wire
lands on TopMetal2.

The hand-off views carry the ports differently. In the DEF and the LEF each
signal port is a 70 x 70 um pin on the Metal5 plate of its bond pad, because
Metal5 is the top signal layer and the final stage moves each port shape down
to it (``flow/final_ports.tcl``). The wire is still bonded on TopMetal2
through the opening of the 70 x 70 um bond pad. The supply ports ``VDD``, ``VSS``, ``IOVDD`` and
``IOVSS`` keep their five TopMetal2 shapes each, on the bond pads of their
supply pads.

Supplies and power grid
-----------------------

All five pairs of each kind must be bonded. The static IR drop and the
current density are judged with the five core pads of each rail as the only
sources, at their pin shapes, so the package and bond wires are not in those
figures.

The pad cells abut and form the I/O ring. Each cell is 80 um wide and 180 um
deep, and carries four buses across its width.

.. list-table:: Buses of the pad ring, measured from the outer edge of the pad cell
   :header-rows: 1

   * - net
     - position (um)
     - layers
   * - ``IOVSS``
     - 7 to 60, two buses
     - Metal3 to TopMetal2
   * - ``IOVDD``
     - 66 to 119, two buses
     - Metal3 to TopMetal2
   * - ``VDD``
     - 140 to 158
     - Metal4, Metal5 and TopMetal1 (Metal3 at 160 to 178)
   * - ``VSS``
     - 160 to 178, innermost
     - Metal4, Metal5 and TopMetal1 (Metal3 at 140 to 158)

.. list-table:: Core grid (``flow/pdn.tcl``)
   :header-rows: 1

   * - part
     - layers
     - width and pitch
   * - core ring, ``VSS`` inner and ``VDD`` outer
     - TopMetal1 on the west and east sides, TopMetal2 on the north and south
     - 15 um, 3 um apart on TopMetal1 and 5 um on TopMetal2, 4 um outside the
       core
   * - mesh
     - TopMetal1 vertical, TopMetal2 horizontal
     - 10 um, both at a 120 um pitch (the TopMetal1 pitch is
       ``CORE_STRAP_PITCH``, 60 um in Chakwal-FSD-6)
   * - rails
     - Metal1, joined to TopMetal1 by via stacks
     - 0.44 um, every row
   * - straps over the banks
     - Metal5, joined to the banks' Metal4 pins and to TopMetal1
     - 4 um at a 20 um pitch, inside each bank's outline

The ring generator joins the west and east core pads to the TopMetal1 sides
of the ring with TopMetal2 straps. It joins pads only along a ring layer's
preferred direction, so the north and south core pads get their straps from
a hook after the grid (``flow/pad_straps.tcl``). A ``VDD`` pad leaves on
TopMetal2 from its pin straight into the outer ``VDD`` ring. A ``VSS`` pad
leaves on TopMetal1 from its innermost bus, crosses the ``VDD`` ring and
lands on the inner ``VSS`` ring through TopVia2 arrays. Each strap is drawn
as three fingers of about 20 um, 3 um apart, because a top metal wider than
30 um needs slits.

Each grade is judged at the power of its own workload, the bench's
full-rate run at that grade's core clock.

.. list-table:: Supply results (sign-off runs ``chakwal`` and ``chakwal_fast``)
   :header-rows: 1

   * - figure
     - limit
     - standard grade
     - fast grade
   * - static IR drop, ``VDD``
     - 1.6% at the workload's power
     - 0.30% (3.24 mV)
     - 0.36% (3.89 mV)
   * - static IR drop, ``VSS``
     - 1.6% at the workload's power
     - 0.26% (2.83 mV)
     - 0.32% (3.41 mV)
   * - current density, worst segment
     - 48% of the LEF limit at the workload's power
     - 28.5% (Metal1 rail of ``VSS``)
     - 35.2% (Metal1 rail of ``VSS``)
   * - current density, worst via
     - 48% of the LEF limit at the workload's power
     - 6.6% (Via1 of ``VDD``)
     - 7.9% (Via1 of ``VDD``)
   * - current density, worst pad connection
     - 60% of the LEF limit at 1.25 times the workload's power
     - 1.5% (TopMetal1 at ``u_pad_vss_west_0``), all ten core pads
     - 1.8% (TopMetal1 at ``u_pad_vss_west_0``), all ten core pads
   * - power at the workload
     - none
     - 56.32 mW, of which 38.42 mW in the pads and 17.90 mW in the core
     - 64.95 mW, of which 44.02 mW in the pads and 20.93 mW in the core

The specification derives the limits at the workload's power from the
requirement at 1.25 times it. ``IOVDD`` and ``IOVSS`` feed no logic and are
not analysed.

The core rows hold 106,743 decap cells, 3.69 nF between ``VDD`` and ``VSS``
at the typical corner with 82 uW of leakage that the power figures leave out
(``make decap-figures`` on the layout's DEF).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - standard grade
     - fast grade
     - in scan shift
     - relation
   * - ``core_clk``
     - north pad
     - 8.695 ns (115 MHz)
     - 6.956 ns (143.75 MHz)
     - 40 ns
     - reference of the core
   * - ``core_clk_div2``
     - ``core_clk`` divided by two, defined at the output of
       ``u_core.u_out_port.u_clock_mux.u_mux``
     - 17.39 ns
     - 13.912 ns
     - ``core_clk`` through the mux
     - synchronous to ``core_clk``, timed as ordinary paths
   * - ``out_clk``
     - east pad, forwarded from the same mux output
     - 17.39 ns
     - 13.912 ns
     - ``core_clk`` through the mux
     - the east port budgets count from its edge at the pin
   * - ``sym_clk``
     - west pad
     - 10.0 ns (100 MHz)
     - 10.0 ns (100 MHz)
     - 40 ns
     - asynchronous to ``core_clk``
   * - ``spi_sck``
     - south pad
     - 100 ns (10 MHz at most)
     - 100 ns (10 MHz at most)
     - 40 ns
     - asynchronous to ``core_clk``, runs only during transfers

All clocks have 260 ps of setup and 50 ps of hold uncertainty, and cells and
nets are derated by 5% early and late. In the functional mode the register
paths between ``core_clk`` and the two asynchronous clocks are bounded to one
core period without clock latency and have no hold check. In scan shift the
three clock pads are driven in phase, so the shift mode times the same paths
for setup and hold like any other, and the hold ECO repairs them (figures
under Port budgets).

The clock tree is the same at both grades. Its latency, the mean arrival of
each clock at its registers in ``func`` from the pad edge, is:

.. list-table:: Clock latency in ns (sign-off runs ``chakwal`` and ``chakwal_fast``)
   :header-rows: 1

   * - clock
     - standard grade, slow
     - standard grade, fast
     - fast grade, slow
     - fast grade, fast
   * - ``core_clk``
     - 2.461
     - 1.090
     - 2.461
     - 1.090
   * - ``core_clk_div2``
     - 4.230
     - 1.825
     - 4.230
     - 1.825
   * - ``sym_clk``
     - 1.161
     - 0.511
     - 1.161
     - 0.511
   * - ``spi_sck``
     - 1.238
     - 0.547
     - 1.238
     - 0.547

The ``core_clk`` trunk, the pad net and the tree buffers below it down to
the first net that branches (three nets), is routed at twice the width and
twice the spacing of each layer. Sign-off checks the spacing of such a net
against the technology LEF's rule, not against the doubled one, so the
doubled spacing rests on the router and on the project's clock trunk check
(``make check-clock-trunk``) alone.

``core_clk`` must run whenever the chip is out of reset, because the SPI
handshake, the counters and BIST all run on it. ``sym_clk`` may stop at any
time. Each word is sampled into its FIFO entry, the pad register, and
counted at the same ``sym_clk`` edge, so a clock that stops right after a
frame's last word leaves that frame whole. A frame cut by the stop is
completed with fill after the idle timeout. ``out_clk`` and the east data
leave on the same edge.

Bank clock lead
~~~~~~~~~~~~~~~

Each bank is clocked from its own buffer on a higher level of the tree, ahead
of the registers that drive it, so that its inputs meet hold without delay
cells. The clock-tree hook chooses each lead by measured hold and logs it
(``FLW-0934`` in the clock-tree log of the layout). A model of the chip that
takes the bank clocks in step with the registers misses hold at the bank
inputs.

.. list-table:: Lead of each bank clock over its input registers (clock-tree log of the layout)
   :header-rows: 1

   * - bank
     - fed from
     - lead, fast corner (ns)
     - lead, slow corner (ns)
   * - 0
     - ``clknet_2_0_0__00667_``
     - 0.230
     - 0.709
   * - 1
     - ``clknet_4_0_0__00667_``
     - 0.168
     - 0.620
   * - 2
     - ``clknet_2_0_0__00667_``
     - 0.421
     - 1.084
   * - 3
     - ``clknet_2_0_0__00667_``
     - 0.439
     - 1.114
   * - 4
     - ``clknet_4_0_0__00667_``
     - 0.369
     - 0.934
   * - 5
     - ``clknet_4_0_0__00667_``
     - 0.393
     - 0.975
   * - 6
     - ``clknet_4_1_0__00667_``
     - 0.369
     - 0.940
   * - 7
     - ``clknet_4_1_0__00667_``
     - 0.368
     - 0.937
   * - 8
     - ``clknet_2_0_0__00667_``
     - 0.645
     - 1.406
   * - 9
     - ``clknet_4_1_0__00667_``
     - 0.332
     - 0.904

The lead is the same at both grades. At the fast grade it leaves the bank
reads +0.458 ns (bank 1) or more of setup at the slow corner, and +2.197 ns at
the standard grade (sign-off runs ``chakwal_fast`` and ``chakwal``).

Port budgets
------------

The budgets are the constraints of the functional mode and are the same at
both grades. Setup slack is the worst at the slow corner and hold slack the
worst at the fast corner, from the sign-off runs ``chakwal`` (standard grade)
and ``chakwal_fast`` (fast grade).

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - delay max / min (ns)
     - standard grade, setup / hold (ns)
     - fast grade, setup / hold (ns)
     - worst setup, worst hold
   * - ``sym_data[23:0]``, ``sym_valid``
     - ``sym_clk`` rising
     - input 4.5 / 0
     - +3.176 / +0.125
     - +3.176 / +0.125
     - ``sym_valid``, ``sym_valid``
   * - ``sym_data[15:0]`` into the scan-in latches and the ``spi_sck`` chain head
     - none, one core period from the pad
     - 
     - +2.446 / not checked
     - +0.707 / not checked
     - ``sym_data[0]``
   * - ``out_ready[3:0]``
     - ``out_clk`` rising
     - input 8.0 / 0
     - +4.151 / +1.276
     - +0.673 / +1.276
     - ``out_ready[3]``, ``out_ready[1]``
   * - ``out_data[15:0]``, ``out_valid``, ``out_sof``, ``out_err``,
       ``out_stream[1:0]``
     - ``out_clk`` rising
     - output 7.0 / 0
     - +7.544 / +0.125
     - +4.066 / +0.125
     - ``out_stream[1]``, ``out_data[13]``
   * - ``spi_mosi``
     - ``spi_sck`` rising
     - input 40 / 0
     - +57.890 / +0.130
     - +57.890 / +0.130
     - 
   * - ``spi_cs_n``
     - ``spi_sck`` rising, recovery and removal
     - input 40 / 0
     - +6.194 / +1.056
     - +6.194 / +1.056
     - 
   * - ``spi_miso``
     - ``spi_sck``, launched on the falling edge
     - output 40 / 0
     - +2.466 / +52.404
     - +2.466 / +52.404
     - 
   * - ``rst_n``
     - none, one core period to each reset input
     - 
     - +6.285 / not checked
     - +4.546 / not checked
     - recovery of the SPI registers
   * - ``test_mode``, ``scan_en``
     - held low
     - 
     - 
     - 
     - 

The scan inputs share ``sym_data[15:0]``. Outside test mode ``scan_en``
deselects the scan data pins, and these paths are held to one core period
only so that they are bounded; 14 of them end at a scan-in latch (see Scan
chains). The worst functional setup slack on a port is that of the
``out_ready`` captures at the fast grade, +0.673 ns. Inside the core the
worst functional setup slack is bank 1's read data, +2.197 ns at the
standard grade and +0.458 ns at the fast grade, and the worst functional
hold is +0.121 ns (``out_sof`` register from the arbiter, fast corner) at
both grades.

In scan shift every port has 10 ns each way against the pad clock of its
interface (``sym_clk`` for the west inputs, ``core_clk`` for ``scan_en`` and
the east outputs, ``spi_sck`` for the SPI pins), and ``test_mode`` is held
high. The shift mode is the same at both grades, and both runs give the same
figures. The scan inputs reach the scan-in latches while they are open, so
the timer shows those latch inputs with zero setup slack and checks the time
that they borrow on the step to the chain head. Apart from them the worst
setup slack is +2.466 ns (``spi_miso``, slow), and ``scan_en`` into the
``spi_sck`` chain has +4.591 ns. The worst hold slack is +0.108 ns, on the
write pointer's path from ``sym_clk`` into its first synchronizer stage on
``core_clk`` at the fast corner, and ``scan_en`` keeps +0.241 ns for the
tester's minimum input delay of 0 ns. ``out_ready`` is blocked in test mode
and has no timed path in shift.

The paths between the clock domains are timed in shift with the three clock
pads in phase, so any skew between the tester's clock pins comes off their
hold slack.

.. list-table:: Paths between the clock domains in scan shift (``make shift-crossings``, fast corner)
   :header-rows: 1

   * - from, to
     - ends
     - worst hold (ns)
     - worst end
   * - ``sym_clk``, ``core_clk``
     - 28
     - +0.108
     - write pointer synchronizer, first stage
   * - ``spi_sck``, ``core_clk``
     - 30
     - +0.110
     - ``access_data[2]`` of the register file
   * - ``core_clk``, ``sym_clk``
     - 6
     - +0.740
     - read pointer synchronizer, first stage
   * - ``core_clk``, ``spi_sck``
     - 33
     - +0.735
     - ``u_done_sync`` first stage in the SPI target

Ready capture
~~~~~~~~~~~~~

``out_ready`` arrives up to 8.0 ns after ``out_clk`` leaves its pad and is
captured at the next edge of ``core_clk_div2``. Each ready pad is gated with
``test_mode`` (``out_ready`` and not ``test_mode``) ahead of a capture
register, ``ready_capture`` in ``u_core.u_out_port``, and ``ready_q`` behind
it is clocked in step with the other east registers. Each ``ready_capture``
register takes its clock through ``sg13g2_dlygate4sd3_1`` cells, inserted
after the clock tree by ``flow/clock_tree.tcl`` (``FLW-0936`` in the
clock-tree log): three for ``ready_capture[0]`` to ``[2]`` and two for
``ready_capture[3]`` in this layout. Each cell clocks the register about
0.54 ns (slow) and 0.23 ns (fast) later, which gives the port its setup.
Sign-off lists these four registers as clocked apart, so they are not held
to the mean arrival in the port skew check. The pad paths carry no delay
cells. Releases 1.0 to 1.2 had four ``sg13g2_dlygate4sd3_1`` and an
``sg13g2_buf_1`` at each ``out_ready`` pad for hold in scan shift.

The extra stage adds one ``out_clk`` cycle to the reaction to ``out_ready``,
inside the stop rule's N = 3, and nothing to the tag word.

Tag latency
-----------

A frame's tag word must leave the east pads within 22 core cycles of its
header's last symbol entering, with the stream idle and ready. The latency
check adds the bench's worst tag latency at the RTL pads to the worst
clock-to-pad delay of the five east outputs against ``out_clk`` at the slow
corner (``out_stream[1]`` in this layout), both at the grade's core period.
Each symbol word is sampled straight into its FIFO entry at the pads.

.. list-table:: Tag latency (latency check of the runs ``chakwal`` and ``chakwal_fast``)
   :header-rows: 1

   * - item
     - standard grade, 8.695 ns
     - fast grade, 6.956 ns
   * - bench, at the RTL pads
     - 17.150 cycles (149.119 ns)
     - 17.430 cycles (121.243 ns)
   * - clock to pad
     - 1.231 cycles (10.706 ns)
     - 1.539 cycles (10.706 ns)
   * - total
     - 18.381 cycles (159.825 ns)
     - 18.969 cycles (131.949 ns)
   * - limit
     - 22 cycles (191.290 ns)
     - 22 cycles (153.032 ns)
   * - margin
     - 3.619 cycles
     - 3.031 cycles

Scan chains
-----------

Chain k shifts in on ``sym_data[k]`` and out on ``out_data[k]``, through the
``test_mode`` mux ahead of each output pad. Each chain stays in one clock
domain. The chains are written by the flow to
``build/flow/results/ihp-sg13g2/chakwal/base/scan_chains.txt`` with their
first and last flops and the edge of their head.

The 14 ``core_clk`` chains take their scan input through a scan-in latch
(``scan_in_latch_k``) beside the head, open while the head's clock is high.
A bit that the tester drives within the input window, 0 to 10 ns after a
rising edge, passes the latch in the high phase and enters the head at the
next rising edge, as it would at a flop. A bit driven later in the period,
when the latch is closed, enters one shift later on these chains than on
the ``sym_clk`` and ``spi_sck`` chains, so the tester must keep to the
window.

.. list-table:: Chains of the layout (``scan_chains.txt``, checked by the scan shift simulation of the runs ``chakwal`` and ``chakwal_fast``)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - scan in (west order)
     - scan out (east order)
   * - 0
     - ``spi_sck``
     - 111
     - ``sym_data[0]`` (1)
     - ``out_data[0]`` (7)
   * - 1
     - ``core_clk``
     - 392
     - ``sym_data[1]`` (2)
     - ``out_data[1]`` (8)
   * - 2
     - ``core_clk``
     - 391
     - ``sym_data[2]`` (3)
     - ``out_data[2]`` (9)
   * - 3
     - ``core_clk``
     - 392
     - ``sym_data[3]`` (4)
     - ``out_data[3]`` (10)
   * - 4
     - ``core_clk``
     - 391
     - ``sym_data[4]`` (5)
     - ``out_data[4]`` (11)
   * - 5
     - ``core_clk``
     - 391
     - ``sym_data[5]`` (6)
     - ``out_data[5]`` (12)
   * - 6
     - ``core_clk``
     - 392
     - ``sym_data[6]`` (9)
     - ``out_data[6]`` (13)
   * - 7
     - ``core_clk``
     - 391
     - ``sym_data[7]`` (10)
     - ``out_data[7]`` (14)
   * - 8
     - ``sym_clk``
     - 208
     - ``sym_data[8]`` (11)
     - ``out_data[8]`` (18)
   * - 9
     - ``core_clk``
     - 391
     - ``sym_data[9]`` (12)
     - ``out_data[9]`` (19)
   * - 10
     - ``core_clk``
     - 392
     - ``sym_data[10]`` (13)
     - ``out_data[10]`` (20)
   * - 11
     - ``core_clk``
     - 391
     - ``sym_data[11]`` (14)
     - ``out_data[11]`` (21)
   * - 12
     - ``core_clk``
     - 391
     - ``sym_data[12]`` (19)
     - ``out_data[12]`` (22)
   * - 13
     - ``core_clk``
     - 392
     - ``sym_data[13]`` (20)
     - ``out_data[13]`` (23)
   * - 14
     - ``core_clk``
     - 391
     - ``sym_data[14]`` (21)
     - ``out_data[14]`` (24)
   * - 15
     - ``core_clk``
     - 391
     - ``sym_data[15]`` (22)
     - ``out_data[15]`` (25)

The chains hold 5,798 flops, 34 of them spare flops. The SRAMs are not in
the chains and are tested by BIST. The ``ready_capture`` and ``ready_q``
registers are in the chains, but scan capture does not observe the four
``out_ready`` pad inputs, which test mode blocks. Their stuck-at faults are
left to the functional test.

Test mode
~~~~~~~~~

1. Stop the clocks, then set ``test_mode`` high. It is static and may change
   only with the clocks stopped, because it selects the clock mux and the
   reset bypasses.
2. Hold ``rst_n`` high through shift and capture. In test mode every reset
   comes from ``rst_n``, and ``spi_cs_n`` has no effect.
3. Drive ``core_clk``, ``sym_clk`` and ``spi_sck`` with the same 25 MHz
   tester clock, in phase. ``out_clk`` then follows ``core_clk``. The hold
   of the paths between the three domains is timed for clock edges that
   coincide at the pads (Port budgets).
4. Set ``scan_en`` high and shift 392 cycles to load the longest chain.
   Inputs must settle within 10 ns of the rising edge, and the scan outputs
   are strobed in the last 10 ns before the next rising edge.
5. Set ``scan_en`` low for one capture cycle at the same 25 MHz, then set it
   high again to unload while the next pattern loads.

The procedure is the same for both grades. Capture runs at the shift clock,
so scan covers static faults only. The clock gates are open while
``scan_en`` is high and use their functional enable in capture. While
``test_mode`` is high, ``out_ready`` is not observed and every stream counts
as stopped. No pattern set is delivered. The scan shift simulation proves
only that every chain shifts (runs ``chakwal`` and ``chakwal_fast``, 16
chains, 538 output bits as shifted in).

Memory BIST
-----------

BIST runs March C- on all ten banks at once through their BIST ports and is
started over SPI. Addresses are those of the Chakwal-FSD interface.

1. Write ``CONTROL`` = 3 to assert the receive and transmit resets.
2. Read ``STATUS`` until ``rx_in_reset`` and ``tx_in_reset`` are high and
   ``fill_busy`` is low.
3. Write ``CONTROL`` = 7. The request is refused, with ``bist_refused`` set,
   unless both reset bits were already set and no frame is being completed
   with fill.
4. Read ``STATUS`` until ``bist_done`` is high. A run takes about 5,200 core
   cycles (45 us at the standard grade, 36 us at the fast grade).
   ``bist_pass`` is high if every bank passed, and bit b of ``BIST_RESULT``
   is set for each failing bank b.
5. The banks' contents are lost and every slot is free. Write ``CONTROL`` = 0
   to release the resets, after configuring if needed.

Each bank compares its read data with the expected word in registered byte
lanes, so a run drains one cycle longer than in release 1.2. The procedure
does not change. In final-netlist simulation at each grade's core period
(runs ``chakwal`` at 8.695 ns and ``chakwal_fast`` at 6.956 ns) every bank
passes with good memories, ``bist_pass`` is 1 and ``BIST_RESULT`` is 0. With
a stuck bit in bank 3, bank 3 alone fails and ``BIST_RESULT`` reads
``00000008``.

Bring-up order
--------------

1. Tie ``test_mode`` and ``scan_en`` low on the board and keep ``spi_cs_n``
   high. Apply the core and I/O supplies with ``rst_n`` low. The design adds
   no supply order to that of the pad library.
2. Start ``core_clk`` at the grade's frequency, and start ``sym_clk``. Keep
   ``rst_n`` low for at least four periods of each, then release it while
   ``spi_cs_n`` is high. Both sides leave reset within three cycles of their
   clocks.
3. Read ``ID`` (``43484B31``) to check the SPI link.
4. Run BIST as above if the banks are to be tested.
5. Write ``SCID``, the ``CHANNEL_MAP`` entries to be stored (all are
   disabled after reset), ``STREAM_MAP``, and the sync thresholds and the
   idle timeout if the defaults do not suit the link. With ``CONTROL`` = 3
   held during these writes, no frame is stored under a partial
   configuration.
6. Write ``CONTROL`` = 0. With the default ``SYNC_COUNT``, frames reach the
   east port from the second marker found in a row.

A change of the channel map or the stream map takes effect from the next
frame, so it can be made in traffic. A receive or transmit reset can be used
in traffic as well, with the outcome that the interface gives.

Spare cells
-----------

The layout carries 391 spare cells for later metal-only changes, about 2% of
the 19,931 logic cells. They form 17 clusters, each with the same kit of 23
cells, spread over the standard-cell area in proportion to the logic around
them. The flow adds them after global placement, before the scan chains are
stitched, and detailed placement legalizes them with the other cells. None
of them is in use. The replay flag, which release 1.2 made from nine
spares, is part of the RTL from which this layout is built.

Placement
~~~~~~~~~

The standard-cell area is divided into four regions. Each region gets
clusters in proportion to its placed cells (buffers, delay cells and ties
aside), and within a region the clusters start at the centres of k-means
groups of those cells. Each cluster then takes the free spot nearest its
centre in the same field. It must lie outside the bank keep-outs, 25 um
inside the core edge and at least 80 um from the ``core_clk`` trunk, which
runs from the north pad along the top of the core and down the west side of
the bank column to its first branching. A spot in the correlator's
low-density area costs 300 um of extra distance, so a cluster is placed
there only when its logic lies there.

.. list-table:: Regions and clusters (placed cells from the flow's placement log, centres from ``build/chakwal/final.def``)
   :header-rows: 1

   * - region
     - area
     - placed cells
     - clusters
     - cluster centres in the final layout (um)
   * - ``west``
     - west of the bank column: symbol capture and FIFO, correlator, sync
       state machine, aligner and router
     - 14,924
     - 12
     - (674, 765), (506, 822), (697, 900), (466, 991), (683, 1001),
       (699, 1340), (671, 1553), (640, 1816), (585, 2322), (697, 2445),
       (472, 2493), (627, 2721)
   * - ``control``
     - 50 um bins of the west field in which most registers belong to the
       SPI, the register file or the reset synchronizers
     - 1,456
     - 1
     - (544, 1861)
   * - ``channel``
     - the width of the bank column: the channels with the bank write and
       read capture logic
     - 3,632
     - 3
     - (1237, 1154), (1247, 1669), (1230, 2172)
   * - ``east``
     - east of the bank column: arbiter, read mux and east port
     - 1,976
     - 1
     - (1749, 1672)

Clusters are numbered from south to north within their region, and a
cluster's centre is the mean of its 23 cell centres. After legalization each
cluster spans at most 43.2 x 26.5 um. The nearest spare cell lies 210 um from a
trunk buffer and 203 um from the trunk wires above the first branching net.

Kit and connections
~~~~~~~~~~~~~~~~~~~

.. list-table:: Spare cells by type and region (floorplan check of the runs ``chakwal`` and ``chakwal_fast``)
   :header-rows: 1

   * - cell
     - west
     - control
     - channel
     - east
     - total
   * - ``sg13g2_inv_1``
     - 24
     - 2
     - 6
     - 2
     - 34
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 12 each
     - 1 each
     - 3 each
     - 1 each
     - 17 each
   * - ``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - 12 each
     - 1 each
     - 3 each
     - 1 each
     - 17 each
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 24 each
     - 2 each
     - 6 each
     - 2 each
     - 34 each
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 12 each
     - 1 each
     - 3 each
     - 1 each
     - 17 each
   * - ``sg13g2_dlygate4sd3_1``
     - 12
     - 1
     - 3
     - 1
     - 17
   * - ``sg13g2_sdfrbpq_1``
     - 24
     - 2
     - 6
     - 2
     - 34
   * - ``sg13g2_tiehi``
     - 12
     - 1
     - 3
     - 1
     - 17
   * - ``sg13g2_tielo``
     - 36
     - 3
     - 9
     - 3
     - 51
   * - all
     - 276
     - 23
     - 69
     - 23
     - 391

Every input of a combinational spare is tied through the cluster's own tie
cells, the NAND2 and AND2 inputs high and all others low. A tie drives at
most eight inputs, the Liberty's default fanout limit. The outputs are left
open. The combinational spares, the ties and the tie nets are marked
``dont_touch``, so repair and buffer removal leave them alone.

The spare flops take D from a low tie, the clock from the ungated
``core_clk`` net, ``RESET_B`` from the core reset net of the nearest
ordinary ``core_clk`` register and ``SCE`` from ``scan_en``. They are not
``dont_touch``, because the tree builder must add them to the ``core_clk``
tree, and the stitch puts them into the ``core_clk`` chains like any other
register. A change that uses a spare flop moves its D pin off the tie, and
the flop keeps its place in the chain. The 34 spare flops are counted in the
chain table under Scan chains.

Spare instances are named ``spare_<region>_<cluster>_<type>_<index>``, for
example ``spare_west_3_nand2_1_1``, and their tie nets
``spare_<region>_<cluster>_low_<index>`` and
``spare_<region>_<cluster>_high_<index>``, so ``get_cells spare_*`` finds
them all. The floorplan check (``make check_floorplan``, and
``make check-floorplan-spares`` among the own checks of each grade) counts
them by type and region. It fails when the number of clusters differs from
``SPARE_CLUSTERS`` or the clusters differ in kit, when a spare lies in a
bank keep-out, when a spare input or a spare flop's D pin is not on a tie,
or when a spare flop is missing from a ``core_clk`` chain of
``scan_chains.txt`` or is not on the ungated clock and the core reset. On
this layout all 476 spare inputs and flop D pins are on ties.

Six-buffer derivative
---------------------

Chakwal-FSD-6 is the same chip with six buffers on a narrower die (Chakwal-FSD
specification, Six-buffer derivative). It drops into the parent's socket and
board. Everything in these notes holds for it except what this section gives.
Its figures come from the derivative's sign-off runs, listed at the end of
the section.

.. list-table:: Chakwal-FSD-6 against Chakwal-FSD
   :header-rows: 1

   * - item
     - Chakwal-FSD
     - Chakwal-FSD-6
   * - die with seal ring and fill
     - 2,208 x 3,320 um
     - 1,776 x 3,320 um
   * - signal pads, supply pads, order and sides
     - 60 signal, ten supply pairs
     - the same
   * - north and south pad pitch
     - 196 um, first pad centre at x = 418 um
     - 142 um, first pad centre at x = 391 um
   * - west and east pad columns
     - as under Pads
     - the same heights, the east column 432 um further west with the die
       edge
   * - ``BUFFERS`` register
     - 10
     - 6
   * - frames held, and per stream with the reset stream map
     - 40: 12, 12, 8, 8
     - 24: 8, 8, 4, 4
   * - ``BIST_RESULT``
     - bits 9 to 0
     - bits 5 to 0
   * - TopMetal1 straps of the core grid (``CORE_STRAP_PITCH``)
     - 120 um apart
     - 60 um apart
   * - hand-off views
     - ``make views``, ``build/views``
     - ``make views PRODUCT=chakwal6``, ``build/views6``

Bond-out
~~~~~~~~

The west and east pad columns and their bond pads stand at the same heights
as in the parent, so the side wire bonds keep their order and lengths. On
the north and south sides the eight pads of each row keep their order, at a
pitch of 142 um. The bond pads lie in front of their pads as in the parent.

.. list-table:: North and south pad centres of Chakwal-FSD-6 (x in um, from ``build/chakwal6/final.def``)
   :header-rows: 1

   * - x
     - north
     - south
   * - 391
     - ``iovdd``
     - ``iovdd``
   * - 533
     - ``rst_n``
     - ``spi_sck``
   * - 675
     - ``vdd``
     - ``vdd``
   * - 817
     - ``core_clk``
     - ``spi_cs_n``
   * - 959
     - ``vss``
     - ``spi_mosi``
   * - 1,101
     - ``test_mode``
     - ``vss``
   * - 1,243
     - ``scan_en``
     - ``spi_miso``
   * - 1,385
     - ``iovss``
     - ``iovss``

Storage and a stalled stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the reset stream map a stopped stream 2 or 3 holds four frames, about
41 us of full-rate input for its channels, before their frames are dropped
and counted in ``DROP_FULL``. Streams 0 and 1 hold eight frames each. A
recorder that stops one stream for longer than that should be given more
buffers with ``STREAM_MAP`` before the pass, for example buffers 4 and 5 on
streams 2 and 3.

Power, clocks and test
~~~~~~~~~~~~~~~~~~~~~~

The supplies, clocks, port budgets, ready capture, tag latency limit, test
mode and BIST procedure are the parent's, but for the core grid's TopMetal1
straps, which are 60 um apart instead of 120 um. With the parent's pitch a
Metal1 segment of ``VSS`` in the correlator, which this floorplan places in
the north field, ran over the current-density limit at the fast grade. BIST
runs March C- on six banks in about 5,200 core cycles, as in the parent,
since the banks are tested side by side.

.. list-table:: Figures of Chakwal-FSD-6 at each grade
   :header-rows: 1

   * - figure
     - fast grade (143.75 MHz)
     - standard grade (115 MHz)
   * - core power at the workload, pads aside
     - 20.80 mW
     - 17.77 mW
   * - total power with the 10 pF board loads
     - 64.70 mW
     - 56.10 mW
   * - static IR drop, worst rail
     - 0.37% (``VDD``)
     - 0.30% (``VDD``)
   * - current density, worst segment; pad connections
     - 28.8% of the LEF limit (Metal1 rail of ``VSS``); 1.6%
     - 25.1% (Metal1 rail of ``VSS``); 1.4%
   * - tag latency at the pads
     - 18.95 core cycles
     - 18.36 core cycles
   * - worst functional setup at slow, hold at every corner
     - +0.400 ns (``fifo_data[19]``), +0.117 ns
     - +2.139 ns, +0.117 ns
   * - shift mode, worst hold at fast
     - +0.117 ns (``spi_sck`` to ``core_clk``)
     - the same

Each bank is clocked from ``clknet_2_0_0__00407_``, two tree levels above
the one that hold alone needs, 0.968 ns (bank 0) to 1.448 ns (bank 5) ahead
of the registers at the slow corner on placement estimates. The ready capture
registers take their clock through two or three delay cells.

The scan chains are 16, as in the parent, over 5,161 flops (107 to 347 a
chain), so a scan load takes 347 shift cycles. The chain description is
``build/flow6/results/ihp-sg13g2/chakwal/base/scan_chains.txt``, in the same
format.

Spare cells of Chakwal-FSD-6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries 345 spare cells, 15 clusters of the parent's 23-cell
kit, about 2% of its 17,845 logic cells. Its column leaves full-width logic
fields north and south, which count as regions of their own, and only a band
80 um either side of the ``core_clk`` pad is kept clear for the trunk, which
drops from the pad straight into the north field.

.. list-table:: Regions and cluster centres (um, from the derivative's final layout)
   :header-rows: 1

   * - region
     - area
     - clusters
     - centres
   * - ``north``
     - north of the column: symbol capture, FIFO, correlator, sync
     - 5
     - (1288, 2511), (719, 2574), (471, 2654), (614, 2765), (721, 2795)
   * - ``south``
     - south of the column: the router's VCID tables
     - 3
     - (573, 519), (856, 660), (531, 762)
   * - ``west``
     - the strip west of the column
     - 2
     - (454, 1001), (451, 1963)
   * - ``control``
     - bins of the west strip led by SPI, register file and reset registers
     - 1
     - (411, 1778)
   * - ``channel``
     - the width of the column between its ends: the channels
     - 2
     - (867, 1153), (890, 2150)
   * - ``east``
     - the strip east of the column: arbiter, read mux and east port
     - 2
     - (1365, 1634), (1364, 2194)

Runs behind the derivative's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's layout at the head has the DEF sha256 ``32a5998c6274``
(``build/chakwal6/final.def``), with the ring's TopMetal2 sides 5 um apart
and the hold ECO's margin at 0.16 ns (``ECO_HOLD_MARGIN``). It has not been
signed off. The figures in this section come from the sign-off of its
previous layout (DEF ``2617393c3031``), whose components and signal nets it
keeps and whose ring sides were 3 um apart: ``make signoff PRODUCT=chakwal6
SIGNOFF_FLAGS=--record`` in the working tree at commit ``e3b8a98`` judged
that layout in ``chakwal6_fast`` and ``chakwal6`` and gave SIGNOFF PASS with
29 checks in each configuration (1,305 s and 1,279 s of sign-off), with
every own check passing. No release run of either layout has been made. The layout of releases 2.1 and 2.2 (DEF ``7fd3b10b09cb``,
release run ``release_2_1``) differs from this one. Pad positions and the
spare clusters are read from the layout's DEF, and the bank clock leads from
its clock-tree log in ``build/flow6``.

Deep-buffer derivative
----------------------

Chakwal-FSD-8D is the same chip with eight buffers of eight frames, in
1024x64 banks, on a wider die (Chakwal-FSD specification, Deep-buffer
derivative). Its pinout, pad order, pad sides and bond-out are those of
Chakwal-FSD, and the die is 556 um wider, which the package must allow for.
Everything in these notes holds for it except what this section gives.

.. list-table:: Chakwal-FSD-8D against Chakwal-FSD
   :header-rows: 1

   * - item
     - Chakwal-FSD
     - Chakwal-FSD-8D
   * - die with seal ring and fill
     - 2,208 x 3,320 um
     - 2,764 x 3,320 um
   * - signal pads, supply pads, order and sides
     - 60 signal, ten supply pairs
     - the same
   * - west and east pad columns
     - as under Pads
     - the same heights, the east column 556 um further east with the die
       edge
   * - north and south pad pitch
     - 196 um, first pad centre at x = 418 um
     - 265 um, first pad centre at x = 452 um
   * - ``BUFFERS`` register
     - ``0000000A``
     - ``00000018``
   * - frames per buffer
     - 4
     - 8
   * - frames held, and per stream with the reset stream map
     - 40: 12, 12, 8, 8
     - 64: 16, 16, 16, 16
   * - ``BIST_RESULT``
     - bits 9 to 0
     - bits 7 to 0
   * - BIST run
     - 5,127 core cycles
     - 10,247 core cycles
   * - power at the workload, fast grade, pads included
     - 64.95 mW, 20.93 mW in the core
     - 65.50 mW, 21.37 mW in the core
   * - layout
     - ``make final``, ``build/chakwal``
     - ``make final PRODUCT=chakwal8d``, ``build/chakwal8d``
   * - hand-off views
     - ``make views``, ``build/views``
     - ``make views PRODUCT=chakwal8d``, ``build/views8d``

Frames per buffer
~~~~~~~~~~~~~~~~~

Software reads the buffer count from ``BUFFERS[3:0]`` and the frames per
buffer as 4 << ``BUFFERS[5:4]``. Chakwal-FSD reads ``0000000A``,
Chakwal-FSD-6 ``00000006`` and Chakwal-FSD-8D ``00000018``, eight buffers of
eight frames. Software written for the released products that takes the
whole register as the buffer count reads 24 on the derivative and must mask
bits [3:0].

Storage and a stalled stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the reset stream map every stream has two buffers, 16 frames, about
164 us of full-rate input for its channels, before their frames are dropped
and counted in ``DROP_FULL``. In the parent a stopped stream 0 or 1 holds
about 123 us and a stopped stream 2 or 3 about 82 us.

Memory BIST
~~~~~~~~~~~

The procedure is the parent's. A run takes 10,247 core cycles, 71.3 us at
the fast grade and 89.1 us at the standard grade, twice the parent's, so a
host that polls
``STATUS`` for ``bist_done`` must allow for that length. The BIST check on
the final netlist places a stuck bit in bank 5 at word ``2A5``, above the
words of the parent's banks, and expects bank 5 alone to fail, with
``BIST_RESULT`` reading ``00000020``.

Hand-off files
~~~~~~~~~~~~~~

``make final PRODUCT=chakwal8d`` leaves the layout in ``build/chakwal8d``,
and ``make views PRODUCT=chakwal8d`` writes the views into
``build/views8d`` under the same file names and with the same recipe as the
parent's. The scan chain description is
``build/flow8d/results/ihp-sg13g2/chakwal/base/scan_chains.txt``, in the same
format, for 16 chains of 107 to 393 flops, so a scan load takes 393 shift
cycles.

The supplies, clocks, port budgets, tag latency limit and test mode are the
parent's. Each bank is clocked from the end of the ``core_clk`` trunk, ahead
of its input registers, and its read capture registers are clocked late
(Chakwal-FSD specification, Deep-buffer derivative). A model of the chip
that takes the bank clocks in step with the registers misses the bank
reads at the fast grade and hold at the bank inputs. The layout carries 18
spare clusters of the parent's kit, 414 cells, which the floorplan check
counts by type and region.

Runs behind the deep-buffer figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's layout has the DEF sha256 ``fc78d47a4ef0``
(``build/chakwal8d/final.def``), with the ring's TopMetal2 sides 5 um apart.
``make signoff PRODUCT=chakwal8d SIGNOFF_FLAGS=--record`` in the working
tree at commit ``f4982df`` judged it in ``chakwal8d_fast`` and ``chakwal8d``
and gave SIGNOFF PASS with 29 checks in each configuration (5,043 s and
5,048 s of sign-off, beside another run), with every own check passing. No release run of this layout has been made. The figures
in this section come from these runs, and the excerpts in
``runs/handoff8d/fast`` and ``runs/handoff8d/standard`` as well. The layout
of release 2.2 (DEF ``61d436209217``, release run ``release_2_2b``) differs
from this one. Pad positions and the spare clusters are read from the
layout's DEF, and the shift mode's paths between the clock domains come
from ``make shift-crossings`` on the layout of commit ``87ed21e`` (DEF
``656a303e2889``), whose components and signal nets are this layout's.

.. list-table:: Figures of Chakwal-FSD-8D at each grade (runs ``chakwal8d_fast`` and ``chakwal8d``)
   :header-rows: 1

   * - figure
     - fast grade (143.75 MHz)
     - standard grade (115 MHz)
   * - core power at the workload, pads aside
     - 21.37 mW
     - 18.32 mW
   * - total power with the 10 pF board loads
     - 65.50 mW
     - 56.80 mW
   * - static IR drop, worst rail
     - 0.38% (``VDD``)
     - 0.34% (``VDD``)
   * - current density, worst segment; pad connections
     - 22.8% of the LEF limit (Metal1 rail of ``VDD``); 2.1%
     - 19.2% (Metal1 rail of ``VSS``); 1.8%
   * - tag latency at the pads
     - 19.00 core cycles
     - 18.40 core cycles
   * - worst functional setup at slow, hold at every corner
     - +0.342 ns (``fifo_data[16]``), +0.108 ns
     - +2.081 ns, +0.108 ns
   * - shift mode, worst hold between the clock domains at fast
     - +0.113 ns (``spi_sck`` to ``core_clk``), +0.121 ns (``sym_clk`` to
       ``core_clk``)
     - the same

Runs behind the figures
-----------------------

The layout is built from the RTL with the mends of the design review's rows
RF-1 to RF-4, against the fast grade's constraints, with the ring's
TopMetal2 sides 5 um apart. Its DEF (``build/chakwal/final.def``) has the
sha256 ``ee6c5172dd01``. The sign-off
runs below judge that layout and its GDS, one at each grade, and every
figure above comes from them unless another source is named.

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - ``chakwal_fast``
     - sign-off of configuration ``chakwal_fast`` (fast grade, 6.956 ns) on
       the layout, then the project's own checks at that grade
     - SIGNOFF PASS with 29 checks, own checks passed, 3,299 s of sign-off
   * - ``chakwal``
     - sign-off of configuration ``chakwal`` (standard grade, 8.695 ns) on
       the same layout, then the project's own checks at that grade
     - SIGNOFF PASS with 29 checks, own checks passed, 3,298 s of sign-off

Both runs come from ``make signoff SIGNOFF_FLAGS=--record`` in the working
tree at commit ``f4982df``, without the release bars. Every own check passed
in both configurations: current density, clock trunk, tag latency,
utilization, floorplan and spares, four-state, BIST fault and scan shift. No
release run of this layout has been made. The excerpts in
``runs/handoff/fast`` and ``runs/handoff/standard`` come from these two runs.
The released layout of releases 2.0 and 2.1 (DEF ``2be99dd38667``) differs
from this one, and its figures are those of its release runs
(``runs/release_2_0.rst``, ``runs/release_2_1.rst``).

Pad and bond pad positions, pins, the spare cells and the decoupling figures
are read from the layout's ``build/chakwal/final.def``, the bank clock leads
and the number of the ready capture's clock delay cells from the clock-tree
log of the same layout in ``build/flow``, and the placed cells per spare
region from its placement log. The paths between the clock domains in scan
shift come from ``make shift-crossings`` on the layout of commit
``87ed21e`` (DEF ``b71445b28b49``, ``build/reports/chakwal/shift_crossings.txt``),
whose components and signal nets are this layout's. Only the core ring and
its pad straps differ (``runs/ring_spacing.rst``).
