# Chakwal-FSD

Chakwal-FSD is a CCSDS frame synchronizer and virtual-channel demultiplexer
for Earth-observation ground receivers, built as one chip in IHP SG13G2 at
115 MHz. It takes eight 3-bit soft symbols per cycle of a 100 MHz forwarded
clock, finds the attached sync marker at any bit offset and QPSK phase,
derandomizes the transfer frames, sorts them by virtual channel into ten
SRAM frame buffers and sends them to the station recorder over four storage
streams on a 16-bit port with a forwarded clock. The replay flag of each
frame's header is passed on in its tag word, and replayed frames stay out
of the frame-count check. An SPI port holds the configuration, the channel
map and the counters, and starts memory BIST.

![routed layout](doc/layout.png)

This is release 1.2. Its base layout, with spare cells for later metal-only
changes, is commit `b42af13` and is signed off on its own. The replay flag
is a metal-only ECO on that base, commit `d7377ea`, and the picture shows the
ECO'd layout. The commits after `d7377ea` change documents and records,
the excerpt script's choice of the layout that it names, and the list of
files that the base-commit check leaves out, and no file that builds either
layout. Release 1.1 is commit `a36b68f` and release 1.0 is commit
`db77c81`; `make final` in clean clones of both rebuilt each release's
layout to the same DEF. The die is 2,208 x 3,320 um with seal ring and
fill, 60 signal pads and ten supply pairs.

## Targets and results

Every figure of release 1.2 comes from its release runs: `release_1_2`,
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of the ECO commit,
which rebuilt the base from its own commit's files and the ECO on it, gave
**SIGNOFF PASS** on the ECO'd GDS with the release bars and passed the
project's own checks; and `release_1_2_base`, the same command in a clean
clone of the base commit, which gave **SIGNOFF PASS** on the base alone
(`runs/release_1_2.rst`). The release 1.1 figures are from its own release
run (`runs/release_1_1.rst`). Short excerpts of the 1.2 reports are in
`runs/handoff/`.

| target | specification | release 1.1 | release 1.2 base | release 1.2 |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | functional worst +0.185 ns (`out_ready`); `core_clk` register paths +1.386 ns; scan inputs +2.530 ns | functional worst +0.744 ns (`out_ready[2]`); `core_clk` register paths +1.718 ns; scan inputs +2.522 ns | functional worst +0.744 ns (`out_ready[2]`); `core_clk` register paths +1.705 ns; scan inputs +2.522 ns. In shift the scan-in latches borrow and read 0 ns |
| hold | at slow and fast, both modes | +0.123 ns | +0.114 ns | +0.114 ns (func and shift, fast) |
| cells added for hold, `out_ready` chains apart | | 392 | 325 | 325 (the ECO adds none) |
| core power at the workload | | 17.75 mW (56.17 mW with pads) | 17.83 mW (56.23 mW) | 17.84 mW (56.21 mW) |
| standard-cell area, fill and decap cells apart | | 586,233 um2 | 598,035 um2, 391 spares included | 598,035 um2 |
| port budgets | as in the specification, both modes | met | met | met; the slack of each port group is in the integration notes |
| throughput, full-rate random payload | at least 800 Mbps | 800.0 Mbps | 800.0 Mbps | 800.0 Mbps (bench `+test=workload`) |
| tag latency, idle ready stream | at most 22 core cycles at the pads | 17.15 cycles in the bench, 18.41 with the east pad delay | 17.15, 18.36 | 18.30 cycles in the bench, 19.51 with the east pad delay (`make check-latency`); the router now waits for header octet 5 |
| static IR drop | 2% per rail at 1.25 times the peak workload, so 1.6% at the workload's power | 0.30%, 0.28% | 0.34%, 0.33% | 0.34% (VDD), 0.33% (VSS) |
| supply current density | 60% of the technology LEF limit at 1.25 times the peak workload, on every segment and via, pad connections included, so 48% at the workload's power | worst 21.2%; pads 1.6% | worst 22.1%; pads 1.6% | worst 22.1% (Metal1 rail of VSS); pad connections at most 1.6% against 60% at 1.25 times, on all ten core pads (`make check-current-density`) |
| clock trunk | double width and spacing from the pad through the first buffer levels | four nets on the rule | four nets on the rule | the four nets from the pad to the first branching net, all on the rule, pin tapers aside (`make check-clock-trunk`) |
| memory BIST | a March test passes on every macro in final-netlist simulation | passes | passes | March C- passes on all ten banks; a stuck bit in bank 3 is reported as bank 3 alone (`make bist-fault`) |
| scan | 16 chains shifting at 25 MHz | 16 chains of 111 to 383 flops | 16 chains of 111 to 385 flops | the same chains, the 34 spare flops among them, shift through (`make scan-shift`) |
| four-state reset | no control output unknown after reset | none | none | none, on the RTL, the synthesized and the final netlist (`make four-state`) |
| DRC and LVS | no violation, no waiver | clean; extra rules and strict antenna clean | clean; extra rules and strict antenna clean | 0 markers, LVS clean; the kit's extra rules and a strict antenna deck clean too |
| logic cells | about 31,000 estimated, corrected to about 20,500 at the first synthesis | 19,652 | 19,652 | 19,575 in the new RTL's netlist; the layout keeps the base's cells |
| outline | 2,208 x 3,320 um, fixed at RTL freeze from 52% core utilization | 52.4% placed, 54.0% routed | 52.5% placed, 54.3% routed | 2,208 x 3,320 um; 52.5% placed, 54.3% routed |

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
83 uW of leakage at the typical corner in release 1.1, which sign-off's
power leaves out because they are not in the netlist (`runs/decap_fill.rst`).

### Cell counts

The logic cells are the synthesized netlist's cells, registers included,
buffers and ties aside, as the synthesis report and sign-off's size check
count them: 19,652 in the base (5,696 registers) and 19,575 in the new RTL
of the ECO, against which sign-off proves the ECO'd layout. Sign-off's
`synth_cells` (20,688 and 20,639, in `runs/signoff.csv`) counts every
instance of the synthesized netlist but the ten SRAMs and the twenty supply
pads, which have no connection in the netlist. The routed layout holds
29,337 placed cells, the 391 spare cells among them.

## Release 1.2

Closed in release 1.2, against release 1.1:

- Spare cells (`flow/spares.tcl`, integration notes, Spare cells). 391
  cells in 17 clusters of one 23-cell kit, about 2% of the logic cells,
  shared out by region in proportion to the placed logic, clear of the bank
  keep-outs and the `core_clk` trunk. Combinational spares are tied and
  `dont_touch`; the 34 spare flops are on the ungated `core_clk` tree and
  the core reset and in the scan chains. The base is signed off alone with
  the release bars (`make signoff-base`).
- The replay flag as a metal-only ECO (`runs/eco_replay_flag.rst`). The
  interface, the specification and the review rows RP-1 to RP-7 were
  written first; the RTL, model and bench change is `eco/replay_flag.patch`,
  applied to a copy. `flow/eco_replay.tcl` reads the base's final database,
  moves 94 header pins one octet down the router's shift register, rewires
  the octet decode and gates the gap flag, the count update and tag bit 18
  with the flag, from nine spares in the west field, then reroutes only the
  changed nets. Sign-off's `frozen` check keeps the base layers, placement,
  pins, pin order, outline and clock tree: no cell added, removed, moved or
  resized, 92 nets rerouted. `equiv` against the new RTL's netlist and `rtl`
  against the new RTL pass. The replay run passes on the ECO'd final
  netlist and fails on the base's (`make replay-final`).
- `out_ready` functional setup +0.744 ns, from +0.185 ns. Its cause was in
  the hold ECO: the first pass sized its cells from shortfalls measured
  before the `out_ready` chains went in, and gave each path a fifth long
  delay cell. The ECO now measures again after the chains.
- The two mutants that came with the clock gates are caught at the ports
  (`rx` and `tx` runs): 29 of 30 by the bench alone, 19 of 20 in control
  logic (20 of 20 with the faulty-bank bench).
- The equivalence job reads unused spare flops as tie cells
  (`scripts/equiv_netlist.py`).

| figure | release 1.1 | release 1.2 target | release 1.2 |
|---|---|---|---|
| base: SIGNOFF PASS `--release`, own checks passing | yes | yes | yes (`release_1_2_base`) |
| spare cells in the base | none | about 2% of logic cells, clustered by region | 391 (2.0%), 17 clusters in four regions |
| ECO: `frozen` with the keeps | - | pass; no cell added, removed or moved | pass; 0 added, removed, moved or resized; 92 nets rerouted |
| ECO: SIGNOFF PASS `--release`, `equiv` and `rtl` against the new RTL | - | yes | yes (`release_1_2`) |
| worst hold, both modes, all corners | +0.123 ns | at least +0.10 ns, base and ECO | +0.114 ns, base and ECO |
| `core_clk` register setup, slow | +1.386 ns | at least +1.2 ns, base and ECO | +1.718 ns base, +1.705 ns ECO |
| functional worst setup, slow (`out_ready`) | +0.185 ns | at least +0.5 ns, or listed | +0.744 ns, base and ECO |
| core power at the workload | 17.75 mW | at most 19.5 mW | 17.83 mW base, 17.84 mW ECO |
| tag latency at the pads | 18.41 cycles | at most 22 | 18.36 base, 19.51 ECO |
| mutants, bench alone | 28/30, 19/20 | the two gating survivors killed; bars held | 29/30, 19/20 (20/20 with the faulty-bank bench) |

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
  the net reaches.
- One mutant survives the bench: an inverted clock on the SCID register's
  clock gate makes an SCID write take effect one core cycle sooner, inside
  the eight cycles that the interface allows, so no port-level test can
  tell it from the design.
- Coverage by the bench alone is 99.8% of lines and 98.5% of branches.
  Four branches are not taken. The idle counter at its top value
  (`rtl/frame_buffer.sv`, line 156) can be reached from the ports by
  stopping `sym_clk` for 66,000 core cycles, which costs 3.5 s of the
  bench's 40 s budget and is left out. The guards against a slot index past
  the last slot (lines 200 and 223) cannot be reached, since only accepted
  frames with a buffer below `NUM_BUFFERS` load a slot index. An SPI read
  whose answer is not ready when its data phase starts
  (`rtl/spi_target.sv`, line 91) needs an SCK above 10 MHz or a stopped
  `core_clk`, outside the interface.
- The replay bench cannot tell whether the router reads the flag before or
  after derandomization, because octet 5 of the pseudo-random sequence
  (`0D`) leaves bit 7 unchanged.
- The ECO script finds its patch by structural queries that fit this
  netlist, and the equivalence proof of the result is what shows it right.
  The comparison of the two synthesized netlists (`make eco-diff`) lists
  only the first 16 of its 106 differing points.
- In scan shift the scan-in latches borrow time, so sign-off's worst setup
  figure is 0 ns. A tester must change the scan inputs inside the shift
  mode's window, 0 to 10 ns after the rising edge; a later change enters
  the latched chains one shift late (integration notes, Scan chains).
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
- `eco/replay_flag.patch`: release 1.2's RTL, model and bench change, which
  make applies to a copy of the base's files.

## Building

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` signs the design off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, KLayout and Verilator. `tools/README.rst` names the
synthesis, place-and-route, simulation and equivalence tools, their versions
and the step that each runs.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the base's RTL; the new bench on the new RTL; the flow through placement; the floorplan check; the early sign-off run; equivalence of the placed netlist with the RTL |
| `make synth`, `floorplan`, `place` | the flow stages; each reruns only when its inputs' content changes |
| `make cts`, `route`, `eco`, `final` | clock trees, routing, the hold ECO, and the sealed and filled GDS with the sign-off database |
| `make own-checks` | the project's own checks of what sign-off does not measure |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | the whole chip from a clean checkout: the base from the base commit's files (checked by `make eco-base-check`), the ECO on it, then `signoff` on the ECO'd GDS and the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-base` | the same for the base layout alone |
| `make eco-replay`, `make eco-diff` | the metal-only ECO on the base's final database; the comparison of the base's and the new RTL's synthesized netlists |
| `make replay-final`, `make eco-wires`, `make eco-path-timing` | the replay run on the ECO'd final netlist; the wires of the changed nets by layer; the slack at the rewired registers on both layouts |
| `make deck-layout`, then `make extra-rules` and `make strict-antenna` | the kit's extra DRC rules (35 to 95 minutes, with the machine's load) and the strict antenna deck (about 45) on a copy of the hand-off layout; `SIGNOFF_NAME=chakwal` and another `DECKS` folder take the base |
| `make hold-cells`, `make hold-correlation`, `make decap-figures` | the records' tables: hold cells of each stage by endpoint class, the flow's hold slack against sign-off's at the fast corner, and the decap cells' capacitance and leakage |
| `make handoff-excerpts` | short excerpts of the sign-off and own-check reports in `runs/handoff` |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci`.
