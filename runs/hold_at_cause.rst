Hold at its cause
=================

Release 1.0 met hold with 2,721 added cells, repaired in four places on
three kinds of parasitics. This record counts them, finds the causes, and
follows the release 1.1 flow, which removes most causes and repairs what is
left once, on extractions that match sign-off's.

Release 1.0, cell by cell
-------------------------

``make hold-cells`` (``scripts/hold_cells.tcl``) reads the stage databases of
a build in turn, sorts the cells that each stage added by what they are,
follows every hold cell through buffers, inverters and delay cells to its
endpoints, and times those endpoints again with every hold cell taken out.
It ran on a copy of the release 1.0 build (``HOLD_CELLS_BUILD`` set to it),
whose layout is the release layout (DEF ``bdd3b8db9174``), in 10 s on
4 threads. A repeater that reaches a clock pin through repeaters alone
belongs to the clock tree. On data paths a buffer with a hold repair's name,
or a delay cell, is a hold cell, and other buffers and inverters come from
setup and slew repair.

.. list-table:: Hold cells of release 1.0 by stage (counts agree with the logs)
   :header-rows: 1

   * - stage
     - hold cells
     - log
   * - repair behind the clock tree
     - 793
     - ``Inserted 793 hold buffers``, 761 endpoints
   * - shift repair in the clock-tree hook (kept with dont_touch)
     - 82
     - ``FLW-0932``, 14 endpoints
   * - repair after global route
     - 126
     - ``Inserted 126 hold buffers``, 249 endpoints
   * - ECO stage, margin 0.13 ns
     - 1,720
     - ``FLW-0966``, 206 endpoints
   * - ECO stage, ``out_ready`` chains (apart)
     - 16
     - ``FLW-0963``

Of the 2,721 repair cells, 1,910 are ``sg13g2_buf_1``. No later stage removed
a hold cell. The repair after global route turned 37 cells of the repair
behind the tree into slower delay cells and two ``buf_4`` of the ``scan_en``
tree into delay cells.

.. list-table:: Release 1.0 hold cells by endpoint class
   :header-rows: 1

   * - class
     - cells
     - endpoints
     - longest string
     - slack before any repair, fast, worst (median)
   * - bank ``A_ADDR``
     - 250
     - 83
     - 5
     - -0.276 (-0.171) ns
   * - bank ``A_BIST_ADDR``
     - 315
     - 90
     - 5
     - -0.264 (-0.163) ns
   * - bank ``A_DIN`` and ``A_BIST_DIN``
     - 294
     - 1,006
     - 8
     - -0.240 (+0.111 to +0.309) ns
   * - bank enables (``A_MEN``, ``A_REN``, ``A_WEN`` and their BIST twins)
     - 90
     - 58
     - 4
     - -0.160 (-0.059) ns
   * - chain-head scan inputs behind ``sym_data``
     - 88
     - 15
     - 9
     - -0.808 (-0.706) ns, shift
   * - register-to-register scan data
     - 1,333
     - 1,194
     - 4
     - -0.614 (+0.154) ns func, +0.071 (+0.154) ns shift
   * - functional data pins
     - 249
     - 108
     - 7
     - -0.482 (+0.165) ns
   * - scan enable pins
     - 11
     - 5,848
     - 6
     - +0.337 (+1.356) ns, shift
   * - output ports
     - 62
     - 21
     - 3
     - -0.370 (-0.313) ns
   * - other and mixed
     - 29
     - 18
     - 2
     -
   * - ``out_ready`` chains (apart)
     - 16
     - 4
     - 4
     - -0.942 ns, shift

The slacks before repair are taken on placement estimates, with all 2,737
cells removed by name in one session (the whole output of ``make
hold-cells`` on the release build is kept with the run's logs, not in the
repository).

Register-to-register scan data took half of the cells, nearly all
``buf_1``: most of those endpoints had between +0.07 and +0.15 ns and were
padded to the ECO's 0.13 ns margin, one buffer at a time. The bank inputs
took 949 cells in strings of up to eight. The repairs repeat each other:
2,992 of the 8,445 endpoints are reached by cells of more than one repair,
and 360 of the ECO's cells sit on endpoints that the repair behind the tree
had already padded on the estimates (793 endpoints shared by those two, 514
of them ``A_BIST_DIN``). None of the later repairs took padding away.

Causes
------

- Banks. A bank holds its inputs 0.34 ns (fast) and 0.77 ns (slow) past its
  clock, against 0.14 ns and 0.39 ns of clock-to-output of its registers, and
  its clock pin was 0.11 ns later than theirs. Every input missed by 0.24 ns
  (fast) and 0.55 ns (slow).
- Chain heads. The tester changes a scan input at the clock pad's edge,
  while the heads sit 1.0 ns (fast) to 2.3 ns (slow) down the ``core_clk``
  tree. Their delay had to fit between that hold and the functional bound
  of one core period on the same paths: +0.116 ns of hold and +0.089 ns of
  setup at sign-off.
- Register-to-register scan data. A scan step from one branch of the tree to
  another can meet a clock up to a gate's delay later; the margin then did
  the rest.
- Estimates. The repairs behind the tree and after global route worked on
  placement and global-route estimates, which put about 0.2 ns more delay on
  the short paths into the banks than extraction does, and their cells
  stayed when the ECO repaired again on extracted parasitics.

Release 1.1 flow
----------------

- The clock-tree hook clocks each bank from its own buffer on a higher
  level of the tree, chosen by measured hold at both corners with a 0.15 ns
  target (specification, Bank clocks). No hold is repaired behind the tree
  or after global route (``flow/repair_setup.tcl`` keeps those repairs to
  setup).
- Each rising-edge ``core_clk`` chain head takes its scan input through a
  scan-in latch, open while its clock is high (specification, Test
  structure).
- Chains are stitched along one clock net at a time.
- The ECO stage repairs hold once, in both modes at both corners, on
  extractions that match sign-off's (below). Each end under the margin gets
  one delay cell sized to its shortfall, shared by all the ends of its net
  that miss too, and a net whose loads all need delay hands the cell up to
  its driving buffer. ``scan_en`` gets one cell at its pad. A cell that would
  take an end's setup under 0.1 ns is not placed. The cells are placed,
  routed and extracted again in passes until no end is left under the
  margin.

Extraction and margin
---------------------

The release 1.0 ECO extracted with the platform's via resistance, a tenth of
the technology LEF's (2 against 20 ohm a cut), and read one nominal file for
both corners. Sign-off takes the LEF's via resistance and scales the nominal
capacitance by 0.88 at the fast corner and 1.12 at the slow one. ``make
hold-correlation`` (``scripts/hold_correlation.tcl``) times one layout at the
fast corner with the flow's extraction and with sign-off's, endpoint by
endpoint, and checks sign-off's reported paths against the second (45 paths,
within 2 ps). On a trial layout of the 1.1 flow, with the old extraction,
paths launched at a port read up to 0.153 ns more hold slack in the flow
than at sign-off (mean 0.115 ns over 933 ``scan_en`` and input endpoints),
because sign-off's clock tree is about 0.06 ns slower with the higher via
resistance while a port launches on an ideal clock. The ECO now sets the
LEF's via resistance before it extracts and writes a file for each corner
with the capacitance unit scaled (``ECO_CAP_SCALE``).

.. list-table:: Flow minus sign-off hold slack, fast corner, release 1.1 layout (ns)
   :header-rows: 1

   * - endpoints
     - count (func)
     - mean
     - 99th percentile
     - worst
   * - all under 0.5 ns
     - 9,071
     - +0.002
     - +0.008
     - +0.053
   * - flow slack under 0.3 ns
     - 14,114 (both modes)
     -
     -
     - +0.017

The worst difference of +0.053 ns is on two receive FIFO words with about
0.43 ns of slack. The hold margin is 0.13 ns: the 0.10 ns target and 0.03 ns
for the difference near the margin, which was at most 0.017 ns on the
release layout and 0.036 ns on a trial layout (three ``core_clk`` to
``core_clk_div2`` captures). A trial at 0.11 ns left +0.088 ns at sign-off
with 350 cells, and one at 0.14 ns gave +0.112 ns with 819 cells, before the
cells were shared along fanouts.

Release 1.1 result
------------------

``make hold-cells`` on the release 1.1 build (same layout as the release run,
DEF ``16244fd0f74b``):

.. list-table:: Hold cells of release 1.1 by stage
   :header-rows: 1

   * - stage
     - hold cells
   * - behind the clock tree
     - 0
   * - after global route (padding of the setup repair, which it does for ends that it touches)
     - 3
   * - ECO stage, ends under the margin, in 2 passes
     - 388
   * - ECO stage, ``scan_en`` pad
     - 1
   * - total, ``out_ready`` chains apart
     - 392
   * - ``out_ready`` chains (four cells each, and one cell more each that the measure asked for)
     - 20

.. list-table:: Release 1.1 hold cells by endpoint class
   :header-rows: 1

   * - class
     - cells
     - endpoints
     - longest string
   * - bank inputs
     - 6
     - 7
     - 2
   * - functional data pins (symbol pad registers, SPI inputs, ``core_clk_div2`` captures)
     - 160
     - 52
     - 4
   * - scan enable pins
     - 37
     - 5,963
     - 4
   * - output ports
     - 78
     - 21
     - 4
   * - register-to-register scan data
     - 105
     - 67
     - 5
   * - mixed
     - 6
     -
     -
   * - chain heads
     - 0
     - 1
     -

The scan-in latches (14) and the bank clock buffers (10) are not counted
as hold cells; they are clock and scan structure. Sign-off of the release
layout gives +0.123 ns of hold (func, fast, a ``core_clk`` to
``core_clk_div2`` capture) and +0.127 ns in shift, against +0.118 ns for
release 1.0. The ``core_clk`` register paths have +1.386 ns of setup at the
slow corner (bank 6's BIST compare), against +1.177 ns, and the read data
+1.39 ns or more. The scan inputs keep at least +2.53 ns of their functional
bound at the latch, against +0.089 ns.

The ``out_ready`` paths need more hold delay than in release 1.0, since
their capture registers now sit later in the tree, and the fifth cell of
each chain takes their functional setup at the slow corner from about +0.8 ns to
+0.185 ns, the worst setup slack of the functional mode.

Trials that did not hold
------------------------

- Chain heads with measured delay chains instead of latches: seven cells a
  head left +0.043 ns of shift hold and +0.051 ns of the functional bound at
  sign-off. The fast corner's hold and the slow corner's setup leave no
  window at these heads.
- The flow's own hold repair with buffers barred, in one pass: 746 cells,
  and bank inputs and scan enable pins at -0.10 ns and -0.18 ns once routed
  and extracted, since the slacks of a changed net's other loads are known
  only after routing. The ECO works in passes since.
- Clock gating made more scan steps cross between tree branches: 1,224 ends
  under the margin with chains stitched by place alone, 901 with chains
  kept on one clock net.
