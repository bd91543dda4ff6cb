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

This is release 1.0, commit RELEASE_COMMIT. The die is 2,208 x 3,320 um with
seal ring and fill, 60 signal pads and ten supply pairs.

## Targets and results

Each figure names the run that gave it. The runs are described below the
table.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | worst setup +0.089 ns, on a scan input held to one core period; `core_clk` register paths +1.186 ns | `signoff_slack4` |
| hold | at slow and fast, both modes | worst +0.118 ns (shift, fast, a scan input); functional +0.151 ns | `signoff_slack4` |
| port budgets | as in the specification, both modes | met, with the slack of each port group in the integration notes | `signoff_slack4` |
| throughput, full-rate random payload | at least 800 Mbps | 800.0 Mbps | `clean_signoff`, bench `+test=workload` |
| tag latency, idle ready stream | at most 22 core cycles at the pads | 17.15 cycles in the bench, 18.40 with the east pad delay | `clean_signoff`, bench and `make check-latency` |
| static IR drop | 2% per rail at 1.25 times the peak workload, so 1.6% at the workload's power | 0.34% (VDD), 0.32% (VSS) | `cdpad` |
| supply current density | 60% of the technology LEF limit at 1.25 times the peak workload, on every segment and via, pad connections included, so 48% at the workload's power | worst 19.6% (Metal1 rail of VSS); pad connections 2.3% of 60% at 1.25 times, on 6 of 10 core pads | `cdpad`, `make check-current-density` |
| clock trunk | double width and spacing from the pad through the first buffer levels | pad net and first level on the rule, pin tapers aside | `make check-clock-trunk` on the 11:28 layout |
| memory BIST | a March test passes on every macro in final-netlist simulation | March C- passes on all ten banks; a stuck bit in bank 3 is reported as bank 3 alone | `build/checks`, `make bist-fault` |
| scan | 16 chains shifting at 25 MHz | 16 chains of 111 to 383 flops shift through | `build/checks`, `make scan-shift`; shift-mode timing in `signoff_slack4` |
| DRC and LVS | no violation, no waiver | 0 markers, LVS clean | `clean_signoff` |
| logic cells | about 31,000 estimated, corrected to about 20,500 at the first synthesis | 20,727 at ten buffers, within sign-off's bar of 61,500 | synthesis report, sign-off size check |
| core utilization | 52% at RTL freeze | 52.0% at the floorplan, 54.4% routed | floorplan log, `clean_signoff` |
| power at the workload | | 58.66 mW (21.6 mW core, 37.1 mW pads) | `cdpad` |

| run | what it is |
|---|---|
| `signoff_slack4` | `signoff run --only slack` into `build/signoff_slack4`, on the 11:28 layout with the hold repair (`final.odb` sha256 `8bad84235102`) |
| `cdpad` | `signoff run --only power,ir` into `build/cdpad/signoff` and the current-density check on it, on an earlier layout without the hold repair and the north and south pad straps (`final.odb` sha256 `d02dde34fcff`) |
| `build/checks` | the own checks on the final netlist and chain file of the 11:28 layout |
| `clean_signoff` | `make signoff` from a clean checkout of `a6e3aa6`: SIGNOFF PASS with 30 checks (`runs/eco_hold.rst`) |
| `release_1_0` | the release run from a clean clone, whose figures replace those above |

The IR and current-density limits are set at 1.25 times the peak workload,
and both figures scale with current, so the checks judge the workload's own
power against 2% / 1.25 and 60% / 1.25 (specification, Power and clock
distribution). The pad connections are judged at 1.25 times the workload's
power against 60%.

### Cell counts

Two cell counts appear in the project, 20,727 in this table and sign-off's
21,911 in `runs/signoff.csv`. Both are tallies of the same synthesized
netlist (`build/chakwal/synth.v`).

| count | what it counts | where |
|---|---|---|
| 20,727 | logic cells, registers included (5,696), buffers (1,105) and ties (19) aside | synthesis report `build/flow/synth/synth_cells.txt`; sign-off's size check gives the same figure as `logic_cells` |
| 21,851 | every standard cell | synthesis report |
| 21,941 | every instance: standard cells, 10 SRAMs and 80 pads | synthesis report; the floorplan stage reads as many instances (`2_1_floorplan.log` of the current build) |
| 21,911 | sign-off's `synth_cells` figure, recorded in `runs/signoff.csv` | sign-off's size check on `build/chakwal/synth.v` (`signoff run --only size` into `build/docs/size`, and the whole runs) |

The 21,911 of sign-off is 30 below the instance count. It equals the
standard cells and the 60 signal pads, that is, every instance except the
ten SRAMs and the twenty supply pads (which have no connection in the
netlist). Sign-off's report does not break the figure down. The size check
judges the 20,727 logic cells.

## Closed and open

The whole chip last passed sign-off on the layout before the hold repair
(`clean_signoff`). Since then the ECO stage repairs hold on extracted
parasitics in both modes, which raised the worst hold from +0.034 ns to
+0.118 ns, and the north and south core supply pads get straps to the core
ring. The following are known to be open or weak.

- No whole sign-off run has been made on the current layout. DRC, LVS, power,
  IR drop, gate-level simulation and the record come from earlier layouts
  until `release_1_0`.
- The current density at the four north and south core pads was not judged
  on the layout of the last power run, because no strap joined them to the
  ring. The check reported CANNOT RUN for those pads. The straps are added
  in the floorplan and are judged by the release run.
- The kit's extra DRC rules are left out of sign-off (`decks.extra_rules =
  false`), and the stricter antenna deck has not been run on the GDS.
  `make extra-rules` and `make strict-antenna` run them, and neither has a
  result on the release layout yet.
- One mutant survives the bench: an inverted clock on the clock gate of the
  SCID register, which loads the same value half a cycle early and is not
  seen at any port. The latest mutant run on the committed bench
  (`build/tbmut/final`, commit `0425cd8`) catches 29 of 30 mutants, with one
  more proved equivalent, and 20 of 20 control mutants, with one set aside
  (a BIST enable that is never reset).
- Coverage in the same run is 1,007 of 1,009 lines and 340 of 345 branches.
  The bench never retires a stream's only queued frame in the cycle in which
  a new frame joins that stream (`rtl/frame_buffer.sv`, line 253).
- The worst setup slack (+0.089 ns) is on the scan inputs into the chain
  heads, which are bounded to one core period in the functional mode only so
  that they are constrained. The worst hold (+0.118 ns) is in scan shift on
  the same inputs. The `out_ready` hold in scan shift (+0.131 ns) holds only
  for the tester's minimum input delay of 0 ns.
- Scan capture runs at the 25 MHz shift clock, so scan covers static faults
  only, and no pattern set is delivered. The SRAMs are tested by BIST alone.
- The IR drop is static, with ideal sources at the core pads' pin shapes.
  Package, bond wires, dynamic drop and the I/O supplies are not analysed.
- The hand-off views have not been built from the current layout, and no
  check compares their Liberty models or SPEF with sign-off timing. The fast
  corner uses the banks' -55 C view, the nearest that the kit gives to -40 C.
- The flow's own timing of the port paths reads about 1.6 ns too slow,
  because its extraction counts the pad pin metal into the port nets. Port
  slack is taken from sign-off only.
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
| `make signoff` | the whole chip from a clean checkout to GDS, then `signoff` and the own checks |
| `make handoff-excerpts` | short excerpts of the sign-off and own-check reports in `runs/handoff` |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci`.
