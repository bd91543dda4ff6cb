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

This is release 1.0, commit `db77c81`. The die is 2,208 x 3,320 um with
seal ring and fill, 60 signal pads and ten supply pairs.

## Targets and results

Every figure comes from the release run, `release_1_0`: `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of the release commit, which
rebuilt the chip from the RTL, gave **SIGNOFF PASS** with the release bars
(30 checks passed, the record against `runs/signoff.csv` included, nothing
open) and passed the project's own checks (`runs/release_1_0.rst`). Short
excerpts of its reports are in `runs/handoff/`.

| target | specification | measured |
|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | worst setup +0.089 ns, on a scan input held to one core period; `core_clk` register paths +1.177 ns |
| hold | at slow and fast, both modes | worst +0.118 ns (shift, fast, a scan input); functional +0.151 ns |
| port budgets | as in the specification, both modes | met; the slack of each port group is in the integration notes |
| throughput, full-rate random payload | at least 800 Mbps | 800.0 Mbps (bench `+test=workload`) |
| tag latency, idle ready stream | at most 22 core cycles at the pads | 17.15 cycles in the bench, 18.40 with the east pad delay (`make check-latency`) |
| static IR drop | 2% per rail at 1.25 times the peak workload, so 1.6% at the workload's power | 0.31% (VDD), 0.31% (VSS) |
| supply current density | 60% of the technology LEF limit at 1.25 times the peak workload, on every segment and via, pad connections included, so 48% at the workload's power | worst 19.5% (Metal1 rail of VSS); pad connections at most 1.9% against 60% at 1.25 times, on all ten core pads (`make check-current-density`) |
| clock trunk | double width and spacing from the pad through the first buffer levels | pad net and first level on the rule (`make check-clock-trunk`) |
| memory BIST | a March test passes on every macro in final-netlist simulation | March C- passes on all ten banks; a stuck bit in bank 3 is reported as bank 3 alone (`make bist-fault`) |
| scan | 16 chains shifting at 25 MHz | 16 chains of 111 to 383 flops shift through (`make scan-shift`) |
| four-state reset | no control output unknown after reset | none, on the RTL, the synthesized and the final netlist (`make four-state`) |
| DRC and LVS | no violation, no waiver | 0 markers, LVS clean |
| logic cells | about 31,000 estimated, corrected to about 20,500 at the first synthesis | 20,727 at ten buffers, within the limit of 41,000 |
| outline | 2,208 x 3,320 um, fixed at RTL freeze from 52% core utilization | 2,208 x 3,320 um; 52.5% placed, 54.7% routed |
| power at the workload | | 60.27 mW (21.9 mW core, 38.4 mW pads), over the workload's 192 full-rate frames |

The IR and current-density limits are set at 1.25 times the peak workload,
and both figures scale with current, so the checks judge the workload's own
power against 2% / 1.25 and 60% / 1.25 (specification, Power and clock
distribution). The pad connections are judged at 1.25 times the workload's
power against 60%. The workload is the bench run `+test=workload`: 192
frames back to back at the full input rate, with random payload, over all 64
VCIDs, all ten buffers (18 to 21 frames each) and all four streams. Sign-off
counts its activity from 25,118 ns to 1,991,198 ns, the first stored frame's
first symbol to the last frame's last symbol.

### Cell counts

Two cell counts appear in the project, 20,727 in this table and sign-off's
21,911 in `runs/signoff.csv`. Both are tallies of the same synthesized
netlist (`build/chakwal/synth.v`).

| count | what it counts | where |
|---|---|---|
| 20,727 | logic cells, registers included (5,696), buffers (1,105) and ties (19) aside | synthesis report `build/flow/synth/synth_cells.txt`; sign-off's size check of `release_1_0` gives the same figure as `logic_cells` and holds it to the limit |
| 21,851 | every standard cell | synthesis report |
| 21,941 | every instance: standard cells, 10 SRAMs and 80 pads | synthesis report; the floorplan stage reads as many instances (`2_1_floorplan.log`) |
| 21,911 | sign-off's `synth_cells` figure, recorded in `runs/signoff.csv` | sign-off's size check on `build/chakwal/synth.v`, in every whole run and in `release_1_0` |

The 21,911 of sign-off is 30 below the instance count. It equals the
standard cells and the 60 signal pads, that is, every instance except the
ten SRAMs and the twenty supply pads (which have no connection in the
netlist). Sign-off's report does not break the figure down. The size check
judges the 20,727 logic cells.

## Closed and open

Release 1.0 is commit `db77c81`. Closed in it, against the run before
(`a6e3aa6`):

- Hold is repaired in the ECO stage on extracted parasitics, in both modes
  at both corners: worst hold +0.118 ns, from +0.034 ns
  (`runs/hold_margin.rst`).
- The north and south core supply pads have straps to the core ring, so all
  ten pads feed the core; the pad connections are judged on their own
  (`runs/pad_straps.rst`).
- The kit's extra DRC rules and a stricter antenna deck were run on the
  release layout. The extra rules found GatPoly fill end caps (GFil.j) and,
  on the first pad straps, top-metal slits (Slt.c); the fill and the straps
  were fixed at their cause (`runs/extra_decks.rst`).
- The four-state reset and the BIST simulations run on the final netlist
  too, in `make own-checks`.
- The scan output mux is tested by the bench in test mode.

Open, weak or not run:

- Two mutants survive the bench, whose release run counts it alone (29 of
  30, and 19 of 20 in control logic, both above the bars). An inverted clock
  on the clock gate of the SCID register makes an SCID write take effect one
  core cycle sooner, inside the eight cycles that the interface allows, so no
  port-level test can tell it from the design. A BIST write inversion in
  bank 0 is invisible with fault-free memory models; the faulty-bank extra
  bench (`tests/extra_bench/`) catches it, which counts outside a release
  only. One more mutant is proved equivalent and one (a BIST enable that is
  never reset) is set aside by sign-off.
- Coverage is 1,005 of 1,009 lines and 339 of 345 branches. The bench never
  retires a stream's only queued frame in the cycle in which a new frame
  joins that stream (`rtl/frame_buffer.sv`, line 253), and no bank fails a
  BIST compare on the RTL, since the bench's memories have no fault
  (`rtl/buffer_bank.sv`, line 138; the faulty-bank extra bench and `make
  bist-fault` reach it).
- The worst setup slack (+0.089 ns) is on the scan inputs into the chain
  heads, which are bounded to one core period in the functional mode only so
  that they are constrained. The same inputs need delay for shift-mode hold,
  which costs them 0.07 ns of that setup. The worst hold (+0.118 ns) is in
  scan shift on the same inputs. The `out_ready` hold in scan shift
  (+0.135 ns) holds for the tester's minimum input delay of 0 ns.
- The hold repair strings up to ten `sg13g2_buf_1` on a bank input pin
  (1,741 cells, 0.6% of the cell area), where a delay cell would not fit the
  setup left on the scan inputs.
- Scan capture runs at the 25 MHz shift clock, so scan covers static faults
  only. No ATPG was run and no pattern set or fault coverage is delivered.
  The SRAMs are tested by BIST alone.
- The IR drop is static, with ideal sources at the core pads' pin shapes.
  Package, bond wires, dynamic drop and the I/O supplies are not analysed.
- No check compares the hand-off Liberty models or SPEF with sign-off
  timing. The fast corner uses the banks' -55 C view, the nearest that the
  kit gives to -40 C.
- The flow's own timing of the port paths before the ECO stage reads up to
  3 ns too slow, because its extraction counts the pad pin metal into the
  port nets; the ECO stage leaves those nets out, and port slack is taken
  from sign-off only.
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
| `make deck-layout`, then `make extra-rules` and `make strict-antenna` | the kit's extra DRC rules (about 95 minutes) and the strict antenna deck (about 45) on a copy of the hand-off layout |
| `make handoff-excerpts` | short excerpts of the sign-off and own-check reports in `runs/handoff` |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci`.
