# Chakwal-FSD

Chakwal-FSD is a CCSDS frame synchronizer and virtual-channel demultiplexer
for Earth-observation ground receivers, built as one chip in IHP SG13G2 at
115 MHz. It takes eight 3-bit soft symbols per cycle of a 100 MHz forwarded
clock, finds the attached sync marker at any bit offset and QPSK phase,
derandomizes the transfer frames, sorts them by virtual channel into ten
SRAM frame buffers and sends them to the station recorder over four storage
streams on a 16-bit port with a forwarded clock. An SPI port holds the
configuration, the channel map and the counters, and starts memory BIST.

![routed layout](doc/layout.png)

This is release 1.1, commit `a36b68f`; the commits after it change only
documents, records and one comment of the flow. Release 1.0 is commit `db77c81` and rebuilds from it
as before. The die is 2,208 x 3,320 um with
seal ring and fill, 60 signal pads and ten supply pairs.

## Targets and results

Every figure of release 1.1 comes from its release run, `release_1_1`:
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of the release
commit, which rebuilt the chip from the RTL, gave **SIGNOFF PASS** with the
release bars and passed the project's own checks (`runs/release_1_1.rst`).
The release 1.0 figures are from its own release run (`runs/release_1_0.rst`).
Short excerpts of the 1.1 reports are in `runs/handoff/`.

| target | specification | release 1.0 | release 1.1 |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | worst setup +0.089 ns (a scan input); `core_clk` register paths +1.177 ns | functional worst +0.185 ns (`out_ready`); `core_clk` register paths +1.386 ns; scan inputs +2.530 ns. In shift the scan-in latches borrow and read 0 ns |
| hold | at slow and fast, both modes | +0.118 ns | +0.123 ns (func, fast), +0.127 ns (shift, fast) |
| cells added for hold, `out_ready` chains apart | | 2,721 | 392 |
| core power at the workload | | 21.86 mW (60.27 mW with pads) | 17.75 mW (56.17 mW with pads) |
| standard-cell area, fill and decap cells apart | | 614,497 um2 | 586,233 um2 |
| port budgets | as in the specification, both modes | met | met; the slack of each port group is in the integration notes |
| throughput, full-rate random payload | at least 800 Mbps | 800.0 Mbps | 800.0 Mbps (bench `+test=workload`) |
| tag latency, idle ready stream | at most 22 core cycles at the pads | 18.40 cycles | 17.15 cycles in the bench, 18.41 with the east pad delay (`make check-latency`) |
| static IR drop | 2% per rail at 1.25 times the peak workload, so 1.6% at the workload's power | 0.31%, 0.31% | 0.30% (VDD), 0.28% (VSS) |
| supply current density | 60% of the technology LEF limit at 1.25 times the peak workload, on every segment and via, pad connections included, so 48% at the workload's power | 19.5%; pads 1.9% | worst 21.2% (Metal1 rail of VDD); pad connections at most 1.6% against 60% at 1.25 times, on all ten core pads (`make check-current-density`) |
| clock trunk | double width and spacing from the pad through the first buffer levels | pad net and first level judged | the four nets from the pad to the first branching net, all on the rule, pin tapers aside (`make check-clock-trunk`) |
| memory BIST | a March test passes on every macro in final-netlist simulation | passes | March C- passes on all ten banks; a stuck bit in bank 3 is reported as bank 3 alone (`make bist-fault`) |
| scan | 16 chains shifting at 25 MHz | 16 chains | 16 chains of 111 to 383 flops shift through (`make scan-shift`) |
| four-state reset | no control output unknown after reset | none | none, on the RTL, the synthesized and the final netlist (`make four-state`) |
| DRC and LVS | no violation, no waiver | clean | 0 markers, LVS clean; the kit's extra rules and a strict antenna deck clean too |
| logic cells | about 31,000 estimated, corrected to about 20,500 at the first synthesis | 20,727 | 19,652 at ten buffers, within the limit of 41,000 |
| outline | 2,208 x 3,320 um, fixed at RTL freeze from 52% core utilization | 52.5% placed, 54.7% routed | 2,208 x 3,320 um; 52.4% placed, 54.0% routed |

The IR and current-density limits are set at 1.25 times the peak workload,
and both figures scale with current, so the checks judge the workload's own
power against 2% / 1.25 and 60% / 1.25 (specification, Power and clock
distribution). The pad connections are judged at 1.25 times the workload's
power against 60%. The workload is the bench run `+test=workload`: 192
frames back to back at the full input rate, with random payload, over all 64
VCIDs, all ten buffers and all four streams. Sign-off counts its activity
from 25,118 ns to 1,991,198 ns, the first stored frame's first symbol to the
last frame's last symbol. Core power is sign-off's `power_mw` less
`pad_power_mw`; the pads take 38.4 mW, set by the 10 pF board loads.

The standard-cell area is sign-off's `cell_area_um2`, which counts no fill
or decap cell. The decap cells add 3.74 nF between `VDD` and `VSS` and
83 uW of leakage at the typical corner, which sign-off's power leaves out
because they are not in the netlist (`runs/decap_fill.rst`).

### Cell counts

The logic cells (19,652) are the synthesized netlist's cells, registers
included (5,696), buffers and ties aside, as the synthesis report and
sign-off's size check count them. Sign-off's `synth_cells` (20,688, in
`runs/signoff.csv`) counts every instance of the synthesized netlist but the
ten SRAMs and the twenty supply pads, which have no connection in the
netlist. The routed layout holds 28,429 placed cells.

## Release 1.1

Closed in release 1.1, against release 1.0:

- Hold is repaired at its cause (`runs/hold_at_cause.rst`). Each bank is
  clocked ahead of the registers that drive it, from a buffer of its own on
  a higher level of the tree, and its inputs need no delay. Each rising-edge
  `core_clk` chain head takes its scan input through a scan-in latch, which
  frees the scan inputs' functional bound (+0.089 to +2.53 ns). Chains keep
  to one clock net at a time. Hold is repaired once, in the ECO stage, on
  extractions that match sign-off's, with one delay cell sized to each
  shortfall and shared along fanouts, and a margin of 0.13 ns derived from
  the measured difference between the two extractions. 392 cells against
  2,721, and +0.123 ns of hold against +0.118 ns.
- 115 clock gates on 966 registers that hold their value for many cycles,
  group by group: core power 17.75 mW against 21.86 mW
  (`runs/clock_gating.rst`).
- Decap cells fill the core's gaps ahead of the plain fillers, outside the
  banks' keep-outs; the kit's extra DRC rules and the strict antenna deck
  pass on the release layout (`runs/decap_fill.rst`, `runs/extra_decks.rst`).
- The clock trunk check judges every net from the pad to the first branching
  net, and any other net on the trunk rule.

Open, weak or not run:

- Sign-off checks the spacing of nets with a non-default rule against the
  technology LEF, not against the rule, so the trunk's double spacing rests
  on the router and the project's clock trunk check alone. The check counts
  as a pin taper any default-width piece inside the outline of a cell that
  the net reaches: the router leaves the driver of the fourth trunk net
  through a 2.3 um Metal4 jog at the default width.
- Three mutants survive the bench, whose release run counts it alone (28 of
  30, and 19 of 20 in control logic, both above the bars). An inverted clock
  on the SCID register's clock gate makes an SCID write take effect one core
  cycle sooner, inside the eight cycles that the interface allows, so no
  port-level test can tell it from the design. Two are new with the clock
  gates: `discard` held at 1 after a skip (`rtl/frame_buffer.sv`, line 409),
  which is read only together with `occupied` and rewritten at every
  accept, and `first_accept` inverted in slot 32's accept decode (line 386),
  which can leave slot 0 of buffer 8 marked full with no frame in it; only a
  bench that then fills buffer 8, or resets transmit and checks the skip
  counter, would see it. The bench is locked and was not changed.
- Coverage by the bench alone is 99.8% of lines and 98.5% of branches.
  Four branches are not taken: the idle counter at its top value
  (`rtl/frame_buffer.sv`, line 156), the guards against a slot index past
  the last slot (lines 200 and 223), and an SPI read whose answer is not
  ready when its data phase starts (`rtl/spi_target.sv`, line 91).
- The `out_ready` paths need five delay cells for hold in scan shift, since
  their capture registers sit late in the tree, and keep +0.185 ns of their
  functional setup at the slow corner, the least of the functional mode.
- In scan shift the scan-in latches borrow time, so sign-off's worst setup
  figure is 0 ns. A tester must change the scan inputs inside the shift
  mode's window, 0 to 10 ns after the rising edge; a later change enters
  the latched chains one shift late (integration notes, Scan chains).
- The clock-gating gains of the small groups are within the 0.2 mW by which
  the clock tree's power moves from one layout to the next.
- Scan capture runs at the 25 MHz shift clock, so scan covers static faults
  only. No ATPG was run and no pattern set or fault coverage is delivered.
  The SRAMs are tested by BIST alone.
- The IR drop is static, with ideal sources at the core pads' pin shapes.
  Package, bond wires, dynamic drop and the I/O supplies are not analysed.
- No check compares the hand-off Liberty models or SPEF with sign-off
  timing. The fast corner uses the banks' -55 C view, the nearest that the
  kit gives to -40 C.
- The logic came out a third below the 31,000-cell estimate even at the
  largest allowed buffer count, and the planned size was corrected from the
  first synthesis. The specification gives the reason (Buffer count).

## Documents

- `doc/specification.rst`: the design, its clocking, resets, test structure,
  floorplan and the derived budgets.
- `doc/interface.rst`: every port and register, frame and tag formats, the
  SPI protocol, and the outcome wherever requests meet.
- `doc/integration.rst`: hand-off views, pads and bond pads, supplies,
  clocks, port budgets, scan chains, the test and BIST procedures and the
  bring-up order.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `runs/`: the table of runs and a record of each run that decided
  something. `make handoff-excerpts` writes the release run's excerpts into
  `runs/handoff/`.

## Building

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` signs the design off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, KLayout and Verilator. `tools/README.rst` names the
synthesis, place-and-route, simulation and equivalence tools, their versions
and the step that each runs.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL; the flow through placement; the floorplan check; the early sign-off run; equivalence of the placed netlist with the RTL |
| `make synth`, `floorplan`, `place` | the flow stages; each reruns only when its inputs' content changes |
| `make cts`, `route`, `eco`, `final` | clock trees, routing, the hold ECO, and the sealed and filled GDS with the sign-off database |
| `make own-checks` | the project's own checks of what sign-off does not measure |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | the whole chip from a clean checkout to GDS, then `signoff` and the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make deck-layout`, then `make extra-rules` and `make strict-antenna` | the kit's extra DRC rules (40 to 95 minutes, with the machine's load) and the strict antenna deck (about 45) on a copy of the hand-off layout |
| `make hold-cells`, `make hold-correlation`, `make decap-figures` | the records' tables: hold cells of each stage by endpoint class, the flow's hold slack against sign-off's at the fast corner, and the decap cells' capacitance and leakage |
| `make handoff-excerpts` | short excerpts of the sign-off and own-check reports in `runs/handoff` |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci`.
