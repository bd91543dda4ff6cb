Chakwal-FSD integration notes
=============================

Chakwal-FSD is delivered as one padded die in IHP SG13G2, 2,208 x 3,320 um
with seal ring and fill. The ring holds 60 signal pads, five core supply
pairs and five I/O supply pairs, and every pad has its own 70 x 70 um bond
pad outside it. The core runs at 1.2 V (1.08 V to 1.32 V) and the I/O ring at
3.3 V. What is seen at the ports and registers is defined in the Chakwal-FSD
interface. These notes give what the package, the board and the tester need
beyond it.

Every measured figure names the run that gave it. The runs are listed under
Runs behind the figures, and the figures are kept in the tables so that the
release run can replace them.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the database and
GDS of the hand-off that sign-off judges. In release 1.2 this is the ECO'd
layout, which ``make final`` leaves in ``build/chakwal_eco``. The LEF,
netlist, SPEF and SDC are written in the session that makes the slow
Liberty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``chakwal.gds``
     - the die with seal ring and fill, a copy of ``build/chakwal_eco/final.gds``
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
     - the functional constraints as the timer read them
   * - ``views_slow.log``, ``views_typ.log``, ``views_fast.log``
     - the log of each session

The timing models and the SDC are written with a zero input transition on
every input, so the board's driving cell is not counted into the arcs. The
fast model uses the banks' view at -55 C, the nearest that the kit gives to
-40 C. Sign-off extracts its own parasitics at each corner and reads the
constraints in ``constraints/``, so the SPEF and the models are for
integration and are not compared with sign-off by any check.

``make views`` was run in the clone of the release run ``release_1_2`` after
it passed and wrote every file of the table above from ``build/chakwal_eco``.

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
are those of ``build/chakwal_eco/final.def``, which keeps the pads, pins and
placement of the base layout.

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
     - 15 um, 3 um apart, 4 um outside the core
   * - mesh
     - TopMetal1 vertical, TopMetal2 horizontal
     - 10 um at a 120 um pitch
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

.. list-table:: Supply results (``release_1_2``)
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - static IR drop, ``VDD``
     - 1.6% at the workload's power
     - 0.34% (3.70 mV)
   * - static IR drop, ``VSS``
     - 1.6% at the workload's power
     - 0.33% (3.57 mV)
   * - current density, worst segment
     - 48% of the LEF limit at the workload's power
     - 22.1% (Metal1 rail of ``VSS``)
   * - current density, worst via
     - 48% of the LEF limit at the workload's power
     - 8.2% (Via1 of ``VDD``)
   * - current density, worst pad connection
     - 60% of the LEF limit at 1.25 times the workload's power
     - 1.6% (TopMetal1 at ``u_pad_vss_west_0``), all ten core pads
   * - power at the workload
     - none
     - 56.21 mW, of which 38.37 mW in the pads and 17.84 mW in the core
   * - decoupling capacitance between ``VDD`` and ``VSS``
     - none
     - 3.71 nF at the typical corner (107,200 decap cells), 83 uW of leakage
       that the power figure leaves out

The specification derives the limits at the workload's power from the
requirement at 1.25 times it. ``IOVDD`` and ``IOVSS`` feed no logic and are
not analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - in scan shift
     - relation
   * - ``core_clk``
     - north pad
     - 8.695 ns (115 MHz)
     - 40 ns
     - reference of the core
   * - ``core_clk_div2``
     - ``core_clk`` divided by two, defined at the output of
       ``u_core.u_out_port.u_clock_mux.u_mux``
     - 17.39 ns
     - ``core_clk`` through the mux
     - synchronous to ``core_clk``, timed as ordinary paths
   * - ``out_clk``
     - east pad, forwarded from the same mux output
     - 17.39 ns
     - ``core_clk`` through the mux
     - the east port budgets count from its edge at the pin
   * - ``sym_clk``
     - west pad
     - 10.0 ns (100 MHz)
     - 40 ns
     - asynchronous to ``core_clk``
   * - ``spi_sck``
     - south pad
     - 100 ns (10 MHz at most)
     - 40 ns
     - asynchronous to ``core_clk``, runs only during transfers

All clocks have 260 ps of setup and 50 ps of hold uncertainty, and cells and
nets are derated by 5% early and late. The register paths between
``core_clk`` and the two asynchronous clocks are bounded to one core period
without clock latency and have no hold check.

The ``core_clk`` trunk, the pad net and the tree buffers below it down to
the first net that branches (four nets), is routed at twice the width and
twice the spacing of each layer. Sign-off checks the spacing of such a net
against the technology LEF's rule, not against the doubled one, so the
doubled spacing rests on the router and on the project's clock trunk check
(``make check-clock-trunk``) alone. Each bank is clocked from its own
buffer on a higher level of the tree, 0.27 to 0.41 ns (fast) and 0.71 to
1.01 ns (slow) ahead of the registers that drive it, so that its inputs meet
hold without delay cells; a model of the chip that takes the bank clocks in
step with the registers misses hold at the bank inputs.

``core_clk`` must run whenever the chip is out of reset, because the SPI
handshake, the counters and BIST all run on it. ``sym_clk`` may stop at any
time, and a frame cut by its stop is completed with fill after the idle
timeout. ``out_clk`` and the east data leave on the same edge.

Port budgets
------------

The budgets are the constraints of the functional mode. Setup slack is the
worst at the slow corner and hold slack the worst at the fast corner, from
the release run ``release_1_2``.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - delay max / min (ns)
     - worst setup (ns)
     - worst hold (ns)
   * - ``sym_data[23:0]``, ``sym_valid``
     - ``sym_clk`` rising
     - input 4.5 / 0
     - +3.422 (``sym_data[9]``)
     - +0.132 (``sym_data[0]``)
   * - ``sym_data[15:0]`` into the scan-in latches and the ``spi_sck`` chain head
     - none, 8.695 ns from the pad
     - 
     - +2.522 (``sym_data[0]``)
     - not checked in this mode
   * - ``out_ready[3:0]``
     - ``out_clk`` rising
     - input 8.0 / 0
     - +0.744 (``out_ready[2]``)
     - +2.866 (``out_ready[0]``)
   * - ``out_data[15:0]``, ``out_valid``, ``out_sof``, ``out_err``,
       ``out_stream[1:0]``
     - ``out_clk`` rising
     - output 7.0 / 0
     - +7.529 (``out_data[8]``)
     - +0.131 (``out_data[12]``)
   * - ``spi_mosi``
     - ``spi_sck`` rising
     - input 40 / 0
     - +57.771
     - +0.131
   * - ``spi_cs_n``
     - ``spi_sck`` rising, recovery and removal
     - input 40 / 0
     - +5.721
     - +0.554
   * - ``spi_miso``
     - ``spi_sck``, launched on the falling edge
     - output 40 / 0
     - +2.651
     - +52.348
   * - ``rst_n``
     - none, 8.695 ns to each reset input
     - 
     - +4.254 (recovery of the SPI registers)
     - not checked
   * - ``test_mode``, ``scan_en``
     - held low
     - 
     - 
     - 

The scan inputs share ``sym_data[15:0]``. Outside test mode ``scan_en``
deselects the scan data pins, and these paths are held to one core period
only so that they are bounded; 14 of them end at a scan-in latch (see Scan
chains). The worst setup slack of the functional mode, +0.744 ns, is on
``out_ready[2]``. Each ``out_ready`` input reaches its capture register
through four ``sg13g2_dlygate4sd3_1`` delay gates and one ``sg13g2_buf_1``
that hold repair added at the pad, which give the register its hold in scan
shift. In the same run the worst ``core_clk`` register path has +1.705 ns of
setup (the router's ``write_buffer[0]`` into bank 5's address register) and
the worst functional hold is +0.114 ns, bank 6's BIST data register into the
bank's BIST data input at the fast corner.

In scan shift (same run) every port has 10 ns each way against the pad clock
of its interface (``sym_clk`` for the west inputs, ``core_clk`` for
``out_ready``, ``scan_en`` and the east outputs, ``spi_sck`` for the SPI
pins), and ``test_mode`` is held high. The scan inputs reach the scan-in
latches while they are open, so the timer shows those latch inputs with
zero setup slack and checks the time that they borrow on the step to the
chain head. Apart from them the worst setup slack is +2.651 ns (``spi_miso``,
slow), and ``scan_en`` into the ``spi_sck`` chain has +2.834 ns. The worst hold
slack is +0.114 ns (bank 6's BIST data input, fast). ``out_ready`` keeps
+0.130 ns of hold and ``scan_en`` +0.133 ns for the tester's minimum input
delay of 0 ns.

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

.. list-table:: Chains of the release layout (``scan_chains.txt``, checked by the scan shift run of ``release_1_2``)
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
     - 385
     - ``sym_data[1]`` (2)
     - ``out_data[1]`` (8)
   * - 2
     - ``core_clk``
     - 385
     - ``sym_data[2]`` (3)
     - ``out_data[2]`` (9)
   * - 3
     - ``core_clk``
     - 384
     - ``sym_data[3]`` (4)
     - ``out_data[3]`` (10)
   * - 4
     - ``core_clk``
     - 385
     - ``sym_data[4]`` (5)
     - ``out_data[4]`` (11)
   * - 5
     - ``core_clk``
     - 384
     - ``sym_data[5]`` (6)
     - ``out_data[5]`` (12)
   * - 6
     - ``core_clk``
     - 385
     - ``sym_data[6]`` (9)
     - ``out_data[6]`` (13)
   * - 7
     - ``core_clk``
     - 384
     - ``sym_data[7]`` (10)
     - ``out_data[7]`` (14)
   * - 8
     - ``sym_clk``
     - 233
     - ``sym_data[8]`` (11)
     - ``out_data[8]`` (18)
   * - 9
     - ``core_clk``
     - 385
     - ``sym_data[9]`` (12)
     - ``out_data[9]`` (19)
   * - 10
     - ``core_clk``
     - 385
     - ``sym_data[10]`` (13)
     - ``out_data[10]`` (20)
   * - 11
     - ``core_clk``
     - 384
     - ``sym_data[11]`` (14)
     - ``out_data[11]`` (21)
   * - 12
     - ``core_clk``
     - 385
     - ``sym_data[12]`` (19)
     - ``out_data[12]`` (22)
   * - 13
     - ``core_clk``
     - 384
     - ``sym_data[13]`` (20)
     - ``out_data[13]`` (23)
   * - 14
     - ``core_clk``
     - 385
     - ``sym_data[14]`` (21)
     - ``out_data[14]`` (24)
   * - 15
     - ``core_clk``
     - 384
     - ``sym_data[15]`` (22)
     - ``out_data[15]`` (25)

The chains hold 5,728 flops, 34 of them spare flops. The SRAMs are not in
the chains and are tested by BIST.

Test mode
~~~~~~~~~

1. Stop the clocks, then set ``test_mode`` high. It is static and may change
   only with the clocks stopped, because it selects the clock mux and the
   reset bypasses.
2. Hold ``rst_n`` high through shift and capture. In test mode every reset
   comes from ``rst_n``, and ``spi_cs_n`` has no effect.
3. Drive ``core_clk``, ``sym_clk`` and ``spi_sck`` with the same 25 MHz
   tester clock, in phase. ``out_clk`` then follows ``core_clk``.
4. Set ``scan_en`` high and shift 385 cycles to load the longest chain.
   Inputs must settle within 10 ns of the rising edge, and the scan outputs
   are strobed in the last 10 ns before the next rising edge.
5. Set ``scan_en`` low for one capture cycle at the same 25 MHz, then set it
   high again to unload while the next pattern loads.

Capture runs at the shift clock, so scan covers static faults only. The clock
gates are open while ``scan_en`` is high and use their functional enable in
capture. No pattern set is delivered. The scan shift simulation proves only
that every chain shifts (``release_1_2``, 16 chains, 535 output bits as
shifted in).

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
   cycles (45 us). ``bist_pass`` is high if every bank passed, and bit b of
   ``BIST_RESULT`` is set for each failing bank b.
5. The banks' contents are lost and every slot is free. Write ``CONTROL`` = 0
   to release the resets, after configuring if needed.

In final-netlist simulation (``release_1_2``) every bank passes with good
memories, ``bist_pass`` is 1 and ``BIST_RESULT`` is 0. With a stuck bit in
bank 3, bank 3 alone fails and ``BIST_RESULT`` reads ``00000008``.

Bring-up order
--------------

1. Tie ``test_mode`` and ``scan_en`` low on the board and keep ``spi_cs_n``
   high. Apply the core and I/O supplies with ``rst_n`` low. The design adds
   no supply order to that of the pad library.
2. Start ``core_clk`` and ``sym_clk``. Keep ``rst_n`` low for at least four
   periods of each, then release it while ``spi_cs_n`` is high. Both sides
   leave reset within three cycles of their clocks.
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

The base layout carries 391 spare cells for later metal-only changes, about
2% of the 19,652 logic cells. They form 17 clusters, each with the same kit
of 23 cells, spread over the standard-cell area in proportion to the logic
around them. The flow adds them after global placement, before the scan
chains are stitched, and detailed placement legalizes them with the other
cells. The figures in this section are those of the release 1.2 layout. The
ECO of release 1.2 moves no cell, so they hold for the base and the ECO'd
layout alike.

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
there only when its logic lies there. This is the case for the control
cluster and for west clusters 5 to 7.

.. list-table:: Regions and clusters
   :header-rows: 1

   * - region
     - area
     - placed cells
     - clusters
     - cluster centres in the final layout (um)
   * - ``west``
     - west of the bank column: symbol capture and FIFO, correlator, sync
       state machine, aligner and router
     - 14,855
     - 12
     - (667, 811), (483, 863), (687, 927), (537, 1005), (702, 1002),
       (678, 1430), (721, 1604), (680, 1839), (519, 2322), (634, 2326),
       (543, 2474), (636, 2684)
   * - ``control``
     - 50 um bins of the west field in which most registers belong to the
       SPI, the register file or the reset synchronizers
     - 1,361
     - 1
     - (494, 1726)
   * - ``channel``
     - the width of the bank column: the channels with the bank write and
       read capture logic
     - 3,421
     - 3
     - (1235, 1155), (1248, 1669), (1232, 2174)
   * - ``east``
     - east of the bank column: arbiter, read mux and east port
     - 1,892
     - 1
     - (1746, 1681)

Clusters are numbered from south to north within their region, and a
cluster's centre is the mean of its 23 cell centres. After legalization each
cluster spans at most 47 x 34 um. The nearest spare cell lies 88 um from a
trunk buffer and 96 um from the trunk wires above the first branching net.

Kit and connections
~~~~~~~~~~~~~~~~~~~

.. list-table:: Spare cells by type and region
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
the flop keeps its place in the chain. The 34 spare flops lengthen the
``core_clk`` chains to 384 and 385 flops, 5,728 scan flops in all, so the
longest chain then takes 385 shift cycles. The chain table under Scan chains
is that of release 1.2 and counts the spare flops.

Spare instances are named ``spare_<region>_<cluster>_<type>_<index>``, for
example ``spare_west_3_nand2_1_1``, and their tie nets
``spare_<region>_<cluster>_low_<index>`` and
``spare_<region>_<cluster>_high_<index>``, so ``get_cells spare_*`` finds
them all. The floorplan check (``make check_floorplan``) counts them by type
and region. It fails when the number of clusters differs from
``SPARE_CLUSTERS`` or the clusters differ in kit, when a spare lies in a
bank keep-out, when a spare input or a spare flop's D pin is not on a tie,
or when a spare flop is missing from a ``core_clk`` chain of
``scan_chains.txt`` or is not on the ungated clock and the core reset.

Spares in use
~~~~~~~~~~~~~

The ECO of release 1.2, which adds the replay flag, uses nine spares, all in
the west field. The other 382 remain free. The change is recorded in the run
record "Replay flag as a metal-only ECO".

.. list-table:: Spares used by release 1.2
   :header-rows: 1

   * - instance
     - use
   * - ``spare_west_9_inv_1_0``
     - complement of the router's ``octets[8]``
   * - ``spare_west_9_inv_1_1``
     - complement of the router's ``octets[9]``
   * - ``spare_west_8_inv_1_1``
     - complement of the router's ``octets[10]``
   * - ``spare_west_8_inv_1_0``
     - complement of the router's ``octets[6]``
   * - ``spare_west_6_inv_1_0``, ``spare_west_6_nand2_1_0``
     - octet-5 decode
   * - ``spare_west_7_or2_1_0``
     - gap flag
   * - ``spare_west_7_nor2_1_0``
     - count update enable
   * - ``spare_west_7_mux2_1_0``
     - tag bit 18

Runs behind the figures
-----------------------

Release 1.2 is the base layout with its spare cells (commit ``b42af13``) and
the metal-only ECO on it that adds the replay flag (commit ``d7377ea``). The
delivered chip is the ECO'd layout, and every figure above comes from its
release run unless another run is named.

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - ``release_1_2``
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
       ``d7377ea``, which builds the base from the base commit's files, the
       ECO'd layout on it, judges that with the release bars and then runs
       the own checks
     - SIGNOFF PASS with 30 checks, own checks passed, 2,340 s
   * - ``release_1_2_base``
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
       ``b42af13``, which judges the base layout alone
     - SIGNOFF PASS with 30 checks, own checks passed, 2,699 s

Two earlier attempts at ``release_1_2`` failed and are recorded with it: the
first (``9319a10``) because the clone lacked the base's hand-off database
that the frozen check starts from, and the second (``cb98dfa``) at the
base-commit check.

The short excerpts of ``release_1_2`` are written to ``runs/handoff`` by
``make handoff-excerpts`` in its clone. Pad and bond pad positions, pins,
the grid and the spare cells are read from its ``build/chakwal_eco/final.def``,
and the decoupling figures come from ``make decap-figures`` on the same file.
