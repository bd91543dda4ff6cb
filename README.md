# Chakwal-FSD

Chakwal-FSD is a CCSDS frame synchronizer and virtual-channel demultiplexer
for Earth-observation ground receivers, built as one chip in IHP SG13G2. It
takes eight 3-bit soft symbols per cycle of a 100 MHz forwarded clock, finds
the attached sync marker at any bit offset and QPSK phase, derandomizes the
transfer frames, sorts them by virtual channel into ten SRAM frame buffers
and sends them to the station recorder over four storage streams on a
16-bit port with a forwarded clock. The replay flag of each frame's header is
passed on in its tag word, and replayed frames stay out of the frame-count
check. An SPI port holds the configuration, the channel map and the
counters, and starts memory BIST. One layout serves two grades: the standard
grade runs the core at 115 MHz, the fast grade at 143.75 MHz.

Chakwal-FSD-6 is a lower-cost, pin-compatible derivative with six frame
buffers instead of ten, on a die 19.6% smaller, built from the same sources
with the define `CHAKWAL_BUFFERS=6` (specification, Six-buffer derivative).
Function, throughput, tag latency, registers, pinout, pad order and both
grades are the parent's; it holds 24 frames instead of 40, and its `BUFFERS`
register reads 6.

Chakwal-FSD-8D is a pin-compatible derivative for stations whose recorder
can pause for longer: eight buffers, each one 1024x64 bank of eight frames,
64 frames in all, 16 per stream with the reset stream map (about 164 us of
full-rate input), on a die 25.2% larger with its banks in two columns. It is
built from the same sources with `CHAKWAL_BUFFERS=8` and the bank-depth
define `CHAKWAL_DEEP_BANKS` (specification, Deep-buffer derivative).
Function, throughput, the tag latency limit, pinout, pad order and both
grades are the parent's; `BUFFERS` reads `18` (frames per buffer
4 << `BUFFERS[5:4]`), and BIST takes 10,247 core cycles instead of 5,127.

| Chakwal-FSD, 2,208 x 3,320 um | Chakwal-FSD-6, 1,776 x 3,320 um | Chakwal-FSD-8D, 2,764 x 3,320 um |
|---|---|---|
| ![routed layout of Chakwal-FSD](doc/layout.png) | ![routed layout of Chakwal-FSD-6](doc/layout6.png) | ![routed layout of Chakwal-FSD-8D](doc/layout8d.png) |

The head mends three faults of the RTL and one exception of the shift mode
that were found after release 2.2 in every product (design review, rows
RF-1 to RF-4): the idle count over legal `sym_valid` gaps, a frame's last
word held outside the FIFO by a stopped `sym_clk`, the transmit reset on
the east registers' own edge, and hold between the in-phase clock pads in
scan shift. Each product was laid out again and signed off with `make
signoff SIGNOFF_FLAGS=--record` in both configurations: **SIGNOFF PASS** in
all six, 29 checks each, with the own checks passing (`runs/rtl_faults.rst`).
The core ring's TopMetal2 sides were then drawn 5 um apart instead of 3 um,
as the kit's wide-line rule TM2.bR asks, which moved only the ring, the
mesh ends and the pad straps. Chakwal-FSD and Chakwal-FSD-8D were signed
off again on those layouts, with SIGNOFF PASS in all four configurations
and the own checks passing (`runs/ring_spacing.rst`); Chakwal-FSD-6's new
layout has not been signed off yet. The first table below gives those
figures. These runs were made in the working tree and without the release
bars; no release run has been made of the new layouts yet. All three dies carry seal ring and fill, 60 signal
pads and ten supply pairs.

Release 2.2 is commit `8e5e639`. Its release run for Chakwal-FSD-8D,
`release_2_2b` in a clean clone beside the locked files, gave **SIGNOFF
PASS** under the release bars in `chakwal8d_fast` and `chakwal8d`
(`runs/release_2_2.rst`), on the layout with the DEF `61d436209217`. The
released products' second release run at that commit was stopped when the
machine ran out of memory and was not made again; at that commit their
layouts were release 2.1's. The release tables below are those of their
releases, whose layouts differ from the head's. Earlier releases rebuild
from their own commits with `make final` in a clean clone, to the DEF of
their release runs: release 2.2 at `8e5e639` (`61d436209217`, and
`2be99dd38667` and `7fd3b10b09cb` for the released two), release 2.1 at
`007f5ce` (`7fd3b10b09cb` and `2be99dd38667`), release 2.0 at `4ed25d0`
(DEF `2be99dd38667`), release 1.2's base at `b42af13` (`6bb01def23f6`) and
its metal-only ECO at `d7377ea` (`1a9db702b15e`), release 1.1 at `a36b68f`
and release 1.0 at `db77c81`.

## Targets and results

### All three products at the head

The figures come from the `--record` sign-off runs of the layouts, each
grade followed by the own checks: sign-off in the working tree at `f4982df`
for Chakwal-FSD and Chakwal-FSD-8D (`runs/ring_spacing.rst`), and at
`e3b8a98` for Chakwal-FSD-6 (`runs/rtl_faults.rst`), on its layout before
the ring change (DEF `2617393c3031`), which has the same cells and signal
wiring as the head's (DEF `32a5998c6274`). Slack is at the slow corner,
hold at every corner, both in both modes.

| target | specification | Chakwal-FSD, fast grade | Chakwal-FSD, 115 MHz | Chakwal-FSD-6, fast grade | Chakwal-FSD-6, 115 MHz | Chakwal-FSD-8D, fast grade | Chakwal-FSD-8D, 115 MHz |
|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS in both configurations, own checks passing, one GDS | PASS (29 checks), own checks pass | PASS (29), own checks pass | PASS (29), own checks pass | PASS (29), own checks pass | PASS (29), own checks pass | PASS (29), own checks pass |
| setup at slow, `core_clk` registers and ports | at least +0.10 ns at 143.75 MHz | +0.458 ns (bank 1 read data) | +2.197 ns | +0.400 ns (`fifo_data`) | +2.139 ns | +0.342 ns (`fifo_data`) | +2.081 ns |
| hold, both modes, every corner | at least +0.10 ns | +0.108 ns (shift) | +0.108 ns | +0.117 ns (shift) | +0.117 ns | +0.108 ns (func) | +0.108 ns |
| tag latency at the pads | at most 22 core cycles | 18.97 cycles (17.43 in the bench) | 18.38 (17.15) | 18.95 (17.43) | 18.36 (17.14) | 19.00 (17.43) | 18.40 (17.14) |
| throughput | 800 Mbps | 800.0 Mbps | 800.0 | 800.0 | 800.0 | 800.0 | 800.0 |
| core power at the workload | 22.3 mW fast, 19.5 mW at 115 MHz | 20.93 mW | 17.90 mW | 20.80 mW | 17.77 mW | 21.37 mW | 18.32 mW |
| IR drop, each rail | at most 1.6% | 0.36% | 0.30% | 0.37% | 0.30% | 0.38% | 0.34% |
| current density, pads included | at most 48% | 35.2%; pads 1.8% | 28.5%; pads 1.5% | 28.8%; pads 1.6% | 25.1%; pads 1.4% | 22.8%; pads 2.1% | 19.2%; pads 1.8% |
| DRC and LVS | no violation, no waiver | 0, LVS clean | the same GDS | 0, LVS clean | the same GDS | 0, LVS clean | the same GDS |
| mutants, coverage of the own bench | at least 26/30, 14/20; 90% | 29/30, 19/20; 99.8% / 98.5% | | 29/30, 18/20 (19/20 in release 2.1); 99.8% / 98.5% | | 29/30, 19/20; 99.8% / 98.5% | |
| logic cells, hold ECO cells | as released | 19,931 (5,766 registers); 633 | | 17,845 (5,133 registers); 759 | | 20,348 (5,775 registers); 594 | |
| layout | | DEF `ee6c5172dd01` | | DEF `2617393c3031` (head: `32a5998c6274`, not signed off) | | DEF `fc78d47a4ef0` | |

### Chakwal-FSD-8D, release 2.2

The figures below come from the release run `release_2_2b` on the one
layout (DEF `61d436209217`), each grade followed by the own checks
(`runs/release_2_2.rst`), and the bank stages from `make bank-stages` on
the same layout's sign-off parasitics (`runs/derivative_deep.rst`). Slack is
at the slow corner, hold at every corner, both in both modes.

| target | specification | fast grade | 115 MHz |
|---|---|---|---|
| sign-off | SIGNOFF PASS `--release` in `chakwal8d_fast` and `chakwal8d`, own checks passing, one GDS | SIGNOFF PASS (30 checks), own checks pass | SIGNOFF PASS (30 checks), own checks pass, same GDS |
| `core_clk` register setup, slow; each bank's three stages | at least +0.10 ns at 143.75 MHz | +0.271 ns (bank 7 read data); inputs at least +1.370, reads +0.271, capture to mux +0.757 ns | +2.010 ns |
| functional worst setup, ports included | at least +0.10 ns at 143.75 MHz | +0.271 ns; `out_ready` +0.974 ns, outputs +3.735 ns | +2.010 ns |
| hold, both modes, every corner | at least +0.10 ns | +0.103 ns (arbiter into the output port); bank inputs +0.145 ns, capture registers +1.638 ns | +0.103 ns |
| die area | at most 9,300,000 um2, planned about 2,654 x 3,320 um | 2,764 x 3,320 um, 9,176,480 um2 | the same GDS |
| global route | no overflow before detailed routing; worst strip and channel reported | no overflow; worst strip 81.2% (west), worst channel 59.5% of usable tracks | the same layout |
| tag latency at the pads | at most 22 core cycles | 20.54 cycles (18.85 in the bench) | 19.65 cycles (18.30) |
| throughput | 800 Mbps | 800.0 Mbps (18.85 cycles in the bench) | 800.0 Mbps (18.30 cycles) |
| core power at the workload | at most 22.3 mW fast and 19.5 mW at 115 MHz | 21.79 mW (65.89 mW with pads); 22.81 mW on the first layout | 18.72 mW (57.15 mW); 19.53 mW on the first layout |
| IR drop, current density | at most 1.6% per rail, at most 48% pads included | 0.57%; 30.6% (Metal1 of VDD), pads 2.0% on 10 of 10 | 0.48%; 24.8%, pads 1.7% on 10 of 10 |
| spares | about 2% of logic cells, clustered by region | 414 (2.0%) in 18 clusters: west 6, channel 5, south 4, north 1, east 1, control 1 | |
| mutants, coverage | no worse than the parent's (29/30, 19/20; 99.8% / 98.5%) | 29/30, 19/20 (slot 63's survivor of the first layout caught by `router`); coverage 99.8% / 98.5% | |
| logic cells | reported against the 20,000 planned | 20,426 (5,799 registers) | |
| memory BIST | March C- on every bank | 10,247 cycles; passes on the RTL, the synthesized and the final netlist, and a stuck bit at word `2A5` of bank 5 is named in each | |
| equivalence | placed netlist equal to the RTL | proved (CI job) | |

### Chakwal-FSD-6, release 2.1

Every figure comes from the release run `release_2_1`:
`make signoff-products SIGNOFF_FLAGS=--release` in a clean clone of
`007f5ce` beside the locked files, which built each product once and gave
**SIGNOFF PASS** under the release bars in all four configurations, 30
checks each with the lock and the record, each followed by the project's
own checks, which passed (`runs/release_2_1.rst`). The derivative's layout
has the DEF `7fd3b10b09cb`. Excerpts of both grades' reports are in
`runs/handoff6/`.

| target | specification | fast grade | 115 MHz |
|---|---|---|---|
| sign-off | SIGNOFF PASS `--release` in `chakwal6_fast` and `chakwal6`, own checks passing, one GDS | yes (30 checks) | yes, same GDS (30 checks) |
| `core_clk` register setup, slow | at least +0.10 ns at 143.75 MHz | +0.723 ns (bank 0 read data) | +2.462 ns |
| functional worst setup, ports included | at least +0.10 ns at 143.75 MHz | +0.718 ns (`out_ready` to the ready capture) | +2.462 ns |
| hold, both modes, every corner | at least +0.10 ns | +0.126 ns | +0.126 ns |
| die area | at most 6,000,000 um2, planned about 1,776 x 3,320 um | 1,776 x 3,320 um, 5,896,320 um2 | the same GDS |
| tag latency at the pads | at most 22 core cycles | 20.33 cycles (18.84 in the bench) | 19.49 cycles (18.30) |
| throughput | 800 Mbps | 800.0 Mbps | 800.0 Mbps |
| core power at the workload | no more than the parent's, 21.50 mW fast and 18.44 mW at 115 MHz | 19.77 mW (63.62 mW with pads) | 17.01 mW (55.31 mW) |
| static IR drop, each rail | at most 1.6% | 0.38% | 0.31% |
| current density, pads included | at most 48% | 30.2% (Metal1 of VSS); pads 1.9% | 25.4%; pads 1.6% |
| clock trunk | double width and spacing from the pad through the first buffer levels | three nets on the rule | the same layout |
| memory BIST | March C- on every bank in final-netlist simulation | six banks pass; a stuck bit in bank 3 is named | the same at 8.695 ns |
| scan | 16 chains shifting at 25 MHz | 16 chains of 107 to 347 flops (5,185) | the same |
| DRC and LVS | no violation, no waiver | 0 markers, LVS clean; the kit's extra rules and a strict antenna deck clean too (`runs/extra_decks.rst`) | the same GDS |
| logic cells | about 17,500, ceiling 35,000 | 17,950 (25,833 placed) | |
| spare cells | about 2% by region | 345 (1.9%) in 15 clusters: north 5, south 3, west 2, east 2, channel 2, control 1 | |
| utilization | 49% at the outline | 50.2% placed, 52.3% routed | |
| mutants and coverage, bench alone | 26 of 30, 14 of 20; 90% | 29/30, 19/20; 99.8% / 98.5% | the same |

The derivative's core power is taken at the same workload, which at six
buffers spreads its 64 VCIDs over six buffers instead of ten.

### Chakwal-FSD, release 2.0 layout, signed off again in release 2.1

The ten-buffer chip's layout is unchanged since release 2.0. The release
2.1 run rebuilt it at `007f5ce` to the same DEF and gave SIGNOFF PASS with
the release bars in `chakwal_fast` and `chakwal`, 30 checks each, the own
checks passing, with the same figures as below.

Every release 2.0 figure comes from its release run, `release_2_0`:
`make signoff SIGNOFF_FLAGS=--release` in a clean clone, which built the
layout once and gave **SIGNOFF PASS** under the release bars in both
configurations, `chakwal_fast` (143.75 MHz) and `chakwal` (115 MHz), each
followed by the project's own checks, which passed (`runs/release_2_0.rst`).
The clone lay outside the folder that holds the locked files, so its lock
check read N/A; `signoff run --only lock` passes at `4ed25d0` beside them.
Slack is at the slow corner (1.08 V, 125 C), hold at every corner. Short
excerpts of both grades' reports are in `runs/handoff/`.

| target | specification | release 1.2 (115 MHz) | release 2.0, fast grade | release 2.0, 115 MHz |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS `--release`, own checks passing | yes | yes (29 checks) | yes, same GDS (29 checks) |
| `core_clk` register setup | at least +0.10 ns at 143.75 MHz | +1.705 ns | +0.335 ns (bank 7 read data) | +2.074 ns |
| functional worst setup, ports included | at least +0.10 ns at 143.75 MHz | +0.744 ns (`out_ready`) | +0.335 ns; `out_ready` +0.685 ns, outputs +2.402 ns | +2.074 ns; `out_ready` +4.163 ns |
| hold, both modes, all corners | at least +0.10 ns | +0.114 ns | +0.126 ns | +0.126 ns |
| tag latency at the pads, idle ready stream | at most 22 core cycles | 19.51 cycles | 20.40 cycles (18.84 in the bench, 141.9 ns against 153.0) | 19.55 cycles (18.30 in the bench, 170.0 ns against 191.3) |
| throughput, full-rate random payload | at least 800 Mbps | 800.0 Mbps | 800.0 Mbps | 800.0 Mbps |
| core power at the workload | at most 22.3 mW fast, 19.5 mW at 115 MHz | 17.84 mW | 21.50 mW (65.46 mW with pads) | 18.44 mW (56.80 mW) |
| static IR drop, each rail | 2% at 1.25 times the peak workload, so 1.6% at the workload | 0.34% | 0.34% (VDD), 0.36% (VSS) | 0.29%, 0.30% |
| supply current density, pads included | 60% of the LEF limit at 1.25 times, so 48% at the workload | 22.1% | 26.6% (Metal1 of VSS); pads 1.8% | 21.2%; pads 1.6% |
| clock trunk | double width and spacing from the pad through the first buffer levels | four nets on the rule | four nets on the rule, pin tapers aside | the same layout |
| memory BIST | March C- passes on every macro in final-netlist simulation | passes | passes at 6.956 ns; a stuck bit in bank 3 is named | passes at 8.695 ns; the same |
| scan | 16 chains shifting at 25 MHz | 16 chains | 16 chains of 111 to 392 flops (5,822) shift through | the same |
| four-state reset | no control output unknown after reset | none | none, on the RTL, the synthesized and the final netlist | the same |
| DRC and LVS | no violation, no waiver | clean | 0 markers, LVS clean; the kit's extra rules and a strict antenna deck clean too (`runs/extra_decks.rst`) | the same GDS |
| logic cells | about 31,000 estimated, corrected to about 20,500 at the first synthesis | 19,575 | 19,952 (5,790 registers) | |
| spare cells | about 2%, clustered by region | 391 in 17 clusters | 391 (2.0%) in 17 clusters: west 12, channel 3, control 1, east 1 | |
| outline | 2,208 x 3,320 um | 52.5% placed, 54.3% routed | the same outline; 52.7% placed, 54.4% routed | |
| mutants and coverage, bench alone | bars held | 29/30, 19/20; 99.8% / 98.5% | 29/30, 19/20; 99.8% of lines, 98.5% of branches | |

The IR and current-density limits are set at 1.25 times the peak workload,
and both figures scale with current, so the checks judge each grade's own
workload power against 2% / 1.25 and 60% / 1.25 (specification, Power and
clock distribution). The workload is the bench run `+test=workload`: 192
frames back to back at the full input rate, with random payload, over all 64
VCIDs, all ten buffers and all four streams, run at each grade's core period.
Sign-off counts its activity from 25,118 ns to 1,991,198 ns. Core power is
sign-off's `power_mw` less `pad_power_mw`; the pads take 43.96 mW at the fast
grade and 38.36 mW at 115 MHz, set by the 10 pF board loads and the output
clock.

### Cell counts

The logic cells are the synthesized netlist's cells, registers included,
buffers and ties aside, as the synthesis report and sign-off's size check
count them. They grew from 19,575 in release 1.2 to 19,952: synthesis at
6.956 ns instead of 8.695 ns, four ready capture registers and their gates,
and 90 registers of the BIST compare's byte lanes. Sign-off's `synth_cells`
(20,932, in `runs/signoff.csv`) counts every instance of the synthesized
netlist but the ten SRAMs and the twenty supply pads. The routed layout holds
29,346 placed cells, the 391 spares among them, and the hold ECO added 347
delay cells, none on the `out_ready` pads.

## After release 2.2

Closed at the head (design review, rows RF-1 to RF-4; `runs/rtl_faults.rst`):

- The idle count restarts on every octet that the aligner delivers to the
  router, so legal `sym_valid` gaps no longer add up within a bank word and
  a frame is never filled between its last word and its last bank write.
- The FIFO entries are the pad registers: each word is sampled into its
  entry and counted at the same `sym_clk` edge, so a clock that stops right
  after a frame's last word leaves the frame whole. The tag latency in the
  bench falls by one `sym_clk` period, to 17.15 and 17.43 cycles.
- The east registers take the transmit reset from a copy that changes only
  on core edges that are not their own, and the RTL assertion
  `east_inputs_stable` checks that no core input of theirs changes on their
  edge. A word launched at the edge at which the reset takes effect is sent
  and counted (Interface, Transmit reset).
- The shift mode times the paths between the clock pads, which the tester
  drives in phase, for setup and hold, and the hold ECO repairs them: at
  the fast corner the paths into `core_clk` registers hold +0.108 ns from
  `sym_clk` and +0.110 ns from `spi_sck` on Chakwal-FSD, +0.121 and
  +0.117 ns on Chakwal-FSD-6 and +0.121 and +0.113 ns on Chakwal-FSD-8D
  (`make shift-crossings`).
- The bench's `rx` and `tx` runs hold a case for each fault, which fails on
  release 2.2's RTL; `make bench-counts` passes 144 of 144 runs, and the
  sign-off bench runs in 23 to 33 s, inside the 40 s of the design files.
- The clock-tree hook joins the clock mux to the divider again where
  placement had buffered the net, which stopped Chakwal-FSD-8D's first new
  layout.
- Chakwal-FSD-6's TopMetal1 straps are 60 um apart instead of 120 um, since
  its first new layout put 53.6% of the current-density limit on a Metal1
  rail in the correlator (`CORE_STRAP_PITCH`), and its hold ECO margin is
  0.16 ns, since sign-off read its shift-mode cross-domain paths 0.046 ns
  lower than the ECO did and its second layout held only +0.084 ns there.
- The core ring's TopMetal2 sides are 5 um apart, since the kit's rule
  TM2.bR asks 5 um beside a line wider than 5 um over a run of more than
  50 um, and the 3 um gap gave two markers on Chakwal-FSD at (1104.00,
  342.38) and (1104.00, 2980.24). The grid script is shared, so every
  product's ring changed; cells and signal wiring did not
  (`runs/ring_spacing.rst`).

Open, weak or not run at the head:

- Chakwal-FSD-6's layout with the new ring spacing (DEF `32a5998c6274`)
  has not been signed off; its figures are those of the previous layout.
- `make wide-spacing`, which measures the kit's TM2.bR on TopMetal2
  supply wires because neither sign-off's DRC nor the kit's deck as
  installed reports it, fails on every product on the three fingers of
  the north and south `VDD` pad straps, 3 um apart over 54.76 and
  57.38 um, which are slots inside one `VDD` shape in the GDS
  (`runs/ring_spacing.rst`).
- The kit's extra DRC rules were not run on the new layouts; one run was
  ended by the out-of-memory killer and one stopped for time.
- No release run (`--release`, clean clone beside the locked files) was
  made of the new layouts, and the strict antenna deck was not run on them.
- The shift mode's hold cells on the FIFO words lengthen the core path
  from the read pointer through the FIFO mux: in Chakwal-FSD-8D and
  Chakwal-FSD-6 it is the worst setup path at the fast grade, +0.342 ns and
  +0.400 ns at `fifo_data`.
- The own bench catches 19 of 20 control mutants in Chakwal-FSD and
  Chakwal-FSD-8D and 18 of 20 in Chakwal-FSD-6 (with the extra BIST bench,
  20 of 20 and 19 of 20); the bars are 14 of 20, and the survivors were not
  studied.
- The GDS files of Chakwal-FSD and Chakwal-FSD-8D were written again after
  their sign-off when the grid setting was added: the DEFs and sizes are
  the same, but the GDS headers carry the time of writing, so their sha256
  differs from what sign-off read.
- Chakwal-FSD's worst Metal1 rail is at 35.2% of the limit at the fast
  grade, against 26.6% in release 2.0, on its 120 um strap pitch.
- The bench's transmit-reset sweep finds its edges from the ports alone
  and accepts either outcome at the reset's own edge as long as the
  counters agree with the port; the RTL assertion, not the sweep, tells
  the two update orders apart.

## Release 2.2

Closed in release 2.2 (specification, Deep-buffer derivative; review rows
DD-1 to DD-5; `runs/derivative_deep.rst`, `runs/bench_counts.rst`):

- Chakwal-FSD-8D as a third product (`PRODUCT=chakwal8d`): design files,
  flow settings (`flow/chakwal8d.mk`), build folder, configurations
  `chakwal8d_fast` and `chakwal8d` with the locked limits, hand-off and
  views. CI builds and checks all three products.
- The bank depth is a build-time define (`CHAKWAL_DEEP_BANKS`), and every
  item that assumed four frames follows from the package: `buffer_of`, the
  free-slot search, the bank addresses, the BIST address and last word, and
  the slot range guards, which now also hold at a power-of-two slot count.
  Eight buffers of four frames are therefore supported as well. `BUFFERS`
  gives the frames per buffer in [5:4], zero in the four-frame products.
  At release 2.2 the released products synthesized to release 2.1's
  netlists byte for byte, and the equivalence checker proved that RTL equal
  to them.
- The bench, model and BIST fault check take every frames-per-buffer
  figure from the package or `BUFFERS`. `make bench-counts` runs the bench
  at counts 6 to 10 of four frames and at eight deep buffers, each at both
  core periods: 144 of 144 runs pass, and at ten and six buffers every run
  keeps release 2.1's figures and, but for ten buffers' `router` run (the
  last-slot case below), its case. BIST runs March C- over 1,024 words
  of a deep bank (10,247 cycles), and the faulty-bank check names a stuck
  bit at word `2A5` of bank 5.
- Two bank columns of mirrored pairs with their channels in line, an 80 um
  routing channel kept free of cells between them, 180 um channels and a
  lower cell density at their mouths, chosen from eleven global-route runs
  of five floorplan candidates on overflow, strip and channel demand,
  placed timing and pictures. Global route ends with no overflow, the worst
  strip at 78.7% and the worst channel at 60.1% of their usable tracks.
- Bank timing (DD-1): each bank's clock branches off at the end of the
  `core_clk` trunk, one branch buffer per column, and its read capture
  registers are clocked late through four or five delay cells. At sign-off
  of the fast grade every bank keeps at least +1.211 ns of input setup,
  +0.219 ns of read setup and +0.615 ns of capture-to-mux setup at slow,
  and +1.547 ns of capture hold at fast (`make bank-stages`). The read
  stays one cycle.
- The divider drives the clock mux alone, which took the worst setup at
  the fast grade from -0.217 ns to +0.219 ns, and the hold ECO holds the
  bank inputs to a margin of their own.
- `make final` of Chakwal-FSD and Chakwal-FSD-6 at release 2.2 gave their
  release DEFs, `2be99dd38667` and `7fd3b10b09cb`.
- The kit's extra DRC rules (3 of 3 items, 64 minutes) and the strict
  antenna deck (0 markers in 31 rules) pass on the derivative's layout
  (`runs/extra_decks.rst`).
- Core power at the workload (second attempt; the first, the capture lag
  cells after the clock gates, missed setup). The tree is built under a
  clock slew limit of 0.18 ns at the registers at slow
  (`CLOCK_MAX_TRANSITION`), which lets smaller leaves drive the wider die's
  leaf wires: 1,231 tree cells instead of 1,657 and 5.61 mW instead of
  6.56 mW. A strong buffer beside the divider drives its 1 mm wire to the
  clock mux (`DIVIDER_CLOCK_DRIVER`), which the ready paths needed under the
  new tree. Core power is 21.79 mW at the fast grade and 18.72 mW at
  115 MHz, against 22.3 and 19.5 mW (`runs/derivative_deep.rst`, Core
  power), and `signoff/pending` is empty again.
- The current-density check judges a supply pad whose straps join the ring
  on the ring's own layer, with no via, as the north and south VDD pads of
  the derivative do. A strap on any other layer still needs via current,
  and a new good case covers the same-layer joint.
- The bench's `router` run also fills the last buffer through its last slot
  and one frame past it while its stream is stopped. It catches the control
  mutant that kept slot 63 from recording an accepted frame, and at ten
  buffers the same fault at slot 39, which the bench of release 2.1 missed
  (`runs/bench_counts.rst`). Six buffers keep their `router` case.

Open, weak or not run in release 2.2:

- The released products' second release run at `8e5e639` was stopped
  when the four sign-off runs at once ran the machine out of memory, and
  was not made again (`runs/release_2_2.rst`). The head's layouts replace
  those layouts.
- The bench at eight deep buffers simulates about 13% longer than the
  parent's (8,405 against 7,454 us) because four runs fill eight slots, and
  sign-off's bench took 66 to 79 s for it on a loaded machine, against the
  40 s in the design files. It was not measured on an idle machine.
- Hold at the fast grade is +0.103 ns, against +0.128 ns on the first
  layout, on the arbiter's read registers into the output port, which the
  hold ECO held to its 0.13 ns margin on its own extraction.
- Sign-off's RTL-to-netlist check leaves 119 of 19,622 compare points of the
  derivative (the correlator's vote registers) to random cycles, as in the
  released products. The own equivalence job proves the placed netlist
  equal to the RTL.
- The hold ECO's extraction reads the bank clocks' long branch wires about
  0.07 ns faster at the fast corner than sign-off's, which the bank inputs'
  own margin (`ECO_BANK_HOLD_MARGIN`, 0.2 ns) covers rather than removes.
- The derivative's die is 9.18 mm2 against about 8.81 mm2 planned: the
  80 um central routing channel and strips sized by the measured demand
  take the core to 2,044 um against 1,944 um at 52%. The east strip is
  used at 12% at most, the west at 81%.
- The correlator's lower-density area stays at the parent's rule, which on
  this floorplan covers the correlator as placed (west strip at mid-height).
- Everything listed open for releases 2.1 and 2.0 below still holds, except
  that eight buffers of four frames are now supported and verified in the
  bench, and the derivative's correlator area now lies over the correlator.

## Release 2.1

Closed in release 2.1:

- Chakwal-FSD-6 (specification, Six-buffer derivative; review rows D6-1 to
  D6-4; `runs/derivative_six.rst`). The define `CHAKWAL_BUFFERS` sets the
  package default of `NUM_BUFFERS`, so both products come from the same
  RTL, model and bench. The derivative has its own design files, sign-off
  configurations, flow settings (`flow/chakwal6.mk`), build folder and
  hand-off; the parent's build is untouched and rebuilds to release 2.0's
  DEF at the head.
- The bench takes every buffer number from the count or the reset stream
  map. `single` keeps 20 of 20 frames at six buffers (12 before), and
  `latency` moves a second buffer to stream 2 there, so the DR-5 backlog is
  as strong at six as at ten. At ten every run keeps its release 2.0 case
  and figures, 800.0 Mbps and 18.84 / 18.30 cycles, and `rx` and `tx`
  gain the cases below.
- The `rx` run ends with a frame cut by the idle timeout in every slot,
  which catches the survivor that the six-buffer draw left at
  `rtl/frame_buffer.sv` line 409. The `tx` run releases a transmit reset on
  each `out_clk` phase, which catches the arbiter's quarter count mutant
  (`rtl/stream_arbiter.sv` line 250) that had survived at 115 MHz.
- Outline from measurement: the width is the wider of 52% utilization
  (1,005 um of core) and the bank column with two strips of 110.76 um. The
  strips' track demand was measured at global route (`make strip-demand`),
  the column is centred both ways, and three candidates were judged at
  global route with placed timing and pictures.
- Bank clock leads in the derivative go past the level that hold needs while
  the worse of read and input setup still improves: the banks' read data
  keep +0.723 ns at the fast grade, against +0.335 ns in the parent.
- Pad straps cut their span at a same-net grid stripe that would leave a
  notch in a slit (the derivative's south VSS strap).
- The four sign-off configurations take what they share from
  `signoff/chakwal_common.toml`, and `make signoff-products` signs off both
  products in turn; the ten-buffer chip is signed off again at the release
  commit with the grown bench.
- CI runs both products: 14 steps.
- Hand-off timing views (`runs/handoff_views.rst`, commit `7e209b9`, after
  the release run; the layouts are unchanged). The models of releases 2.0
  and 2.1 had no arc on the east port's outputs and no setup or hold on
  `out_ready`, were timed on pin loads without the extracted parasitics, and
  counted the board's driving cell into every arc. Every east arc is now
  related to the `core_clk` pin, the parasitics are read back from SPEF, and
  the driving cells are left out. `make check-views` compares each corner's
  model with the routed database timed at that corner; it passes for both
  products and fails with the slow model given as the fast one.

Open, weak or not run in release 2.1:

- At eight buffers the slot count is a power of two and the RTL's range
  test on slot numbers (`rtl/frame_buffer.sv`, lines 200 and 223) always
  fails, so the count of eight is not supported, though the interface's
  rules are written for 6 to 10. Only 6 and 10 are built and verified.
- The west strip beside banks 3 and 4 carries 110% and 101% of the tracks
  that the router's adjustments leave. Global routing ended with one track
  of overflow and detailed routing clean, but a metal-only change there has
  little room.
- In the derivative the correlator's lower placement density stays where
  the parent's rule puts it, west of the column at mid-height, which is the
  west strip there; the correlator itself sits in the north field at the
  normal density. Moved over the correlator (`CORRELATOR_REGION`), the area
  gave a worse global route: the worst strip at 115.7% (east) against
  109.7%, an overflow of 2 against 1 and 0.17 ns less setup
  (`runs/derivative_six.rst`, Correlator density area), so it stays.
- The design files give the bench 40 s. Its twelve runs took 28 to 36 s
  together in each of the four configurations with four runs at a time
  (`signoff run -j 4 --only design,bench`) and nothing else running, and
  41 to 51 s while layout or deck jobs shared the machine. A profile of the
  fast grade's runs puts about 92% of the time in the RTL's evaluation
  (mostly its clock gates) and about 1% in the bench and model, so only
  shorter runs, not a faster bench, would lower it.
- The derivative's `latency` run writes `STREAM_MAP` before its traffic,
  which shifts its phase, so its own figure (18.83 cycles) is not directly
  comparable with the parent's 17.92; the workload figure is the same.
- One control mutant survives the bench alone in both products: `bist_write`
  inverted (`rtl/mbist_ctrl.sv` line 96) turns every BIST read into a write
  of the expected value, so no compare runs. With good memories no port can
  tell it from the design; the faulty-bank bench (stuck cells in banks 0
  and 5) catches it, but an extra bench does not count at a release. The
  SCID gate's clock inversion remains the survivor among all modules.
- Sign-off's RTL-to-netlist check (`rtl`) leaves 119 of 17,118 compare
  points of the derivative (the correlator's vote registers) to 20,000
  random cycles, as it leaves 120 of 20,143 of the parent's
  (`runs/release_2_1.rst`). The project's own equivalence job in CI proves
  both placed netlists equal to the RTL.
- The timing models are compared with the project's own timing of the
  layout, not with sign-off's reports, and the SPEF with nothing. A Liberty
  model cannot say that the east arcs hold on every second rising edge of
  `core_clk` only (integration notes, Hand-off views).
- Everything listed open for release 2.0 below still holds for both
  products, with three exceptions: the derivative's banks keep +0.723 ns of
  read setup at the fast grade with leads balanced between read and input
  setup, the bench time is measured again above, and the views item is
  replaced by the entry above.

## Release 2.0

Closed in release 2.0, against release 1.2:

- The replay flag is in the design's own RTL, model and bench; the locked
  bench and model equal the project's. The metal-only ECO machinery is
  retired at the head, because the new layout is built from the new RTL in
  one flow; release 1.2's two layouts rebuild from their own commits.
- The grade was planned before the layout from release 1.2's routed
  database timed at 6.956 ns (specification, Speed grades; review rows SG-1
  to SG-6; `runs/fast_grade.rst`). Only six of 13,156 endpoints missed: the
  four `out_ready` captures by up to 2.734 ns and two bank address bits by
  0.034 ns. Every bank's read-plus-input sum was +1.74 ns or more.
- `out_ready`: test mode blocks the ready pads ahead of a new capture stage,
  so the shift mode asks no hold of them and the pads lose their delay
  chains. The capture registers are clocked late through two delay cells
  each, placed by the clock-tree hook, and `ready_q` behind them is clocked
  in step, so the skew stays off the arbiter. Both configurations list the
  capture registers under `[[timing.offset]]`. The ready reaction takes one
  more `out_clk` cycle, inside N = 3 (the locked bench's `ready` run passes
  at both periods).
- The BIST compare is registered in byte lanes (bank 6's was +0.096 ns on
  the first layout), and the BIST controller drains one cycle longer.
- Synthesis, every repair and the hold ECO work against the fast grade's
  constraints; `constraints/func.sdc` and `constraints/func_fast.sdc` differ
  in the core period alone. The latency check reads the period from the
  sign-off report of the grade that it judges (a 21.3-cycle case passes at
  8.695 ns and fails at 6.956 ns), MBIST runs at each grade's core period,
  and the whole floorplan check, spares included, is an own check.
  `make signoff` builds the layout once and judges it in both
  configurations side by side, each with its own checks.

| figure | release 1.2 (115 MHz) | target | release 2.0 |
|---|---|---|---|
| SIGNOFF PASS `--release`, own checks, one GDS | yes | both grades | both grades |
| `core_clk` register setup, fast grade | +1.705 ns at 115 MHz | at least +0.10 ns | +0.335 ns (+2.074 ns at 115 MHz) |
| functional worst setup, fast grade | +0.744 ns (`out_ready`) | at least +0.10 ns | +0.335 ns (`out_ready` +0.685 ns) |
| hold | +0.114 ns | at least +0.10 ns | +0.126 ns |
| tag latency at the pads | 19.51 cycles | at most 22 | 20.40 fast, 19.55 at 115 MHz |
| core power | 17.84 mW | at most 22.3 mW fast, 19.5 mW at 115 MHz | 21.50 mW fast, 18.44 mW at 115 MHz |
| IR drop, worst rail | 0.34% | at most 1.6% | 0.36% fast, 0.30% at 115 MHz |
| current density | 22.1% | at most 48% | 26.6% fast, 21.2% at 115 MHz |
| spare cells | 391 in 17 clusters | about 2% by region | 391 in 17 clusters |
| mutants, coverage | 29/30, 19/20; 99.8% / 98.5% | bars held | the same |

Open, weak or not run:

- The fast grade keeps +0.335 ns on the banks' read data, the least margin
  in the chip: the SRAM's access leaves little once the lead that the
  clock-tree hook sets by hold is in. The lead is chosen by hold at both
  corners, not by the read side's setup.
- Scan capture no longer observes the four `out_ready` pad inputs and the
  pad side of their gates; their stuck-at faults are left to the functional
  test.
- One mutant survives the bench: an inverted clock on the SCID register's
  clock gate makes an SCID write take effect one core cycle sooner, inside
  the eight cycles that the interface allows, so no port-level test can
  tell it from the design.
- Coverage by the bench alone is 99.8% of lines and 98.5% of branches.
  The idle counter at its top value (`rtl/frame_buffer.sv`, line 156) can
  be reached by stopping `sym_clk` for 66,000 core cycles, which costs
  3.5 s of the bench's 40 s budget and is left out. The guards against a
  slot index past the last slot (lines 200 and 223) cannot be reached. An
  SPI read whose answer is not ready when its data phase starts
  (`rtl/spi_target.sv`, line 91) needs an SCK above 10 MHz or a stopped
  `core_clk`. At the fast grade the bench takes 44 to 46 s, over the 40 s
  that the design file states, which only slows sign-off's gate-level and
  mutant runs. Release 2.1 measured it again on an idle machine (above).
- The replay bench cannot tell whether the router reads the flag before or
  after derandomization, because octet 5 of the pseudo-random sequence
  (`0D`) leaves bit 7 unchanged.
- Sign-off checks the spacing of nets with a non-default rule against the
  technology LEF, so the trunk's double spacing rests on the router and the
  project's clock trunk check.
- In scan shift the scan-in latches borrow time, so sign-off's worst setup
  figure is 0 ns. A tester must change the scan inputs 0 to 10 ns after the
  rising edge (integration notes, Scan chains).
- No ATPG was run and no pattern set or fault coverage is delivered. The
  SRAMs are tested by BIST alone.
- The IR drop is static, with ideal sources at the core pads' pin shapes.
- No check compares the hand-off Liberty models or SPEF with sign-off
  timing. The views are written with the fast grade's constraints. The fast
  corner uses the banks' -55 C view, the nearest that the kit gives to
  -40 C.

## Release 1.2

Closed in release 1.2, against release 1.1. The ECO's files and targets
named here are in commits `b42af13` and `d7377ea`, not at the head.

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

## Documents

- `doc/specification.rst`: the design, its clocking, resets, test structure,
  floorplan, the derived budgets, the speed grades and the six-buffer and
  deep-buffer derivatives.
- `doc/interface.rst`: every port and register, frame and tag formats, the
  SPI protocol, and the outcome wherever requests meet.
- `doc/integration.rst`: hand-off views, pads and bond pads, supplies,
  clocks and port budgets at both grades, scan chains, the test and BIST
  procedures, the spares and the bring-up order, and what differs in
  Chakwal-FSD-6 and Chakwal-FSD-8D (die, north and south pads, frames per
  buffer, storage per stream, BIST length, figures).
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `runs/`: the table of runs and a record of each run that decided
  something. `make handoff-excerpts` writes a release run's excerpts into
  `runs/handoff/` (the derivatives' into `runs/handoff6/` and
  `runs/handoff8d/`).

## Building

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` signs the design off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, KLayout and Verilator. `tools/README.rst` names the
synthesis, place-and-route, simulation and equivalence tools, their versions
and the step that each runs.

| command | what it does |
|---|---|
| `make ci` | the test command, for Chakwal-FSD, Chakwal-FSD-6 and Chakwal-FSD-8D in turn: the bench at both grades (with coverage and mutants at 115 MHz for the parent), the flow through placement, the floorplan check, the early sign-off run at both grades, equivalence of the placed netlist with the RTL |
| `PRODUCT=chakwal6` | on any command below: the six-buffer derivative, with its own flow settings (`flow/chakwal6.mk`), build folder (`build/flow6`), hand-off (`build/chakwal6`), configurations (`chakwal6_fast`, `chakwal6`) and views (`build/views6`); without it, the ten-buffer chip |
| `PRODUCT=chakwal8d` | the same for the deep-buffer derivative (`flow/chakwal8d.mk`, `build/flow8d`, `build/chakwal8d`, `chakwal8d_fast`, `chakwal8d`, `build/views8d`) |
| `make synth`, `floorplan`, `place` | the flow stages, at the fast grade's constraints; each reruns only when its inputs' content changes |
| `make cts`, `route`, `eco`, `final` | clock trees, routing, the hold ECO, and the sealed and filled GDS with the sign-off database |
| `make signoff` | the chip from a clean checkout to GDS, then `signoff` in both configurations side by side, each followed by its own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-products` | `make signoff` for Chakwal-FSD-8D, Chakwal-FSD and Chakwal-FSD-6 in turn; `SIGNOFF_FLAGS` is passed on |
| `make signoff-chakwal_fast`, `make signoff-chakwal`, `make signoff-chakwal6_fast PRODUCT=chakwal6` and so on | one grade's sign-off and own checks |
| `make own-checks SIGNOFF_NAME=...` | the project's own checks of one grade's sign-off output |
| `make views` | the hand-off views in `build/views` (`build/views6` for the derivative): GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make deck-layout`, then `make extra-rules` and `make strict-antenna` | the kit's extra DRC rules and the strict antenna deck on a copy of the hand-off layout; run them after sign-off, since beside it they ran out of memory |
| `make wide-spacing` | the kit's TopMetal2 wide-line spacing TM2.bR on the hand-off database's supply wires (`WIDE_SPACING_ODB=` for another layout) |
| `make hold-cells`, `make hold-correlation`, `make decap-figures` | the records' tables: hold cells by endpoint class, the flow's hold slack against sign-off's, and the decap cells' capacitance and leakage |
| `make handoff-excerpts SIGNOFF_NAME=...` | short excerpts of one grade's sign-off and own-check reports |
| `make bench-counts` | the bench at counts 6 to 10 of four-frame buffers and at eight deep buffers, each at both core periods |
| `make bank-stages SIGNOFF_NAME=...` | each bank's clock lead, capture lag and the setup and hold of its three stages, on the parasitics of a sign-off run |
| `make shift-crossings SIGNOFF_NAME=...` | setup and hold of the paths between the clock domains in the shift mode, at slow and fast, on the parasitics of a sign-off run |
| `make strip-demand` | the tracks that cross each strip beside the banks, and with two columns each channel, at global route |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci`.
