Chakwal-FSD design review
=========================

The plan was reviewed before design work by three reviewers who had only the
Chakwal-FSD requirements and the plan, and who worked concrete cases through
it and reported only faults they could show. A second review of the corrected
plan found cases R2-1 to R2-6, whose fixes are made in the RTL. Row CG-1
records the hazard of the clock gates added after release 1.0 and how it is
closed, and rows H-1 to H-3 the clocking and scan changes of release 1.1
that removed the causes of its hold repair. Rows RP-1 to RP-7 give the cases
that the replay flag of release 1.2 must not get wrong, since it changes the
routing rules.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - serious
     - The first SPI transfer after ``rst_n`` loses its first two command
       bits, because a reset synchronizer on ``spi_sck`` releases only at the
       second SCK edge. If ``spi_cs_n`` used the same synchronizer, each
       transfer would lose them.
     - SPI reset asserted and released asynchronously by ``spi_cs_n`` high or
       ``rst_n``, released at the fall of ``spi_cs_n`` and timed as recovery.
       Request toggle and held command, address and data reset by ``rst_n``
       alone.
     - ``spi``. Sign-off timing, mode func, slow and fast corner
       (recovery).
   * - DR-2
     - serious
     - ``sym_valid`` or ``sym_clk`` stops at octet 600 of a frame that is
       already half sent. The frame never ends, its stream blocks, and the
       next pass completes it under the old tag.
     - Idle timeout completes the frame with fill, sets ``out_err`` on its
       last word, counts it and returns the synchronizer to search.
     - ``rx`` (``sym_valid`` and ``sym_clk`` stopped in mid-frame)
   * - DR-3
     - serious
     - A receive reset at word 50 clears the router's frame state. The other
       78 words are never written, the reader waits and the buffer fills.
     - Bank write state and fill sequencer placed outside the receive reset.
       The frame keeps 512 words, and ``out_err`` marks its last word (a new
       east output, the east column stays at 32 pads).
     - ``rx``
   * - DR-4
     - serious
     - A transmit reset while buffer 3 holds sent, unsent and partly written
       slots. Read state cleared to slot 0 resends stale frames, and the
       writer drops frames while slots are free.
     - Unsent frames discarded and counted, reading resumes with the first
       frame accepted after the reset. A frame cut on the port ends short and
       the next one starts with ``out_sof``.
     - ``tx``
   * - DR-5
     - serious
     - Stream 2 drains a backlog while a frame arrives for idle stream 0. The
       tag waits behind up to three words of stream 2 or loses the round
       robin, 23 to 25 cycles.
     - The frame being written (at most one) has priority at each slot and in
       the bank read scheduler. Preempted words wait in their stream's
       staging register.
     - ``latency``, ``workload`` (``tag_latency_cycles``)
   * - DR-6
     - serious
     - VCIDs 1 and 2 share buffer 0 and interleave (counts 100, 57, 101,
       58). A count kept per buffer flags every frame as a gap.
     - Expected count kept per VCID, 64 entries of 24 bits, read with the
       channel map entry.
     - ``router``
   * - DR-7
     - moderate
     - ``out_ready[s]`` falls and about six granted words still go out. Tag
       priority ignored ready.
     - Ready is a stop request honoured within a bounded number of
       ``out_clk`` cycles, priority words included. The bound is in the
       Chakwal-FSD interface.
     - ``ready``
   * - DR-8
     - moderate
     - The bench measured from the capturing ``sym_clk`` edge to the launching
       ``out_clk`` edge and left out about 1.2 cycles at the pads.
     - Measure from one ``sym_clk`` period before the capturing edge, and add
       the east clock-to-pad delay from sign-off timing. Budget 20.85 cycles.
     - Latency check on ``latency`` with sign-off timing, mode func, slow
       corner
   * - DR-9
     - moderate
     - BIST started during traffic loses writes, reports false failures and
       leaves zero frames that are then sent.
     - BIST start accepted only with both reset bits set, otherwise refused
       with ``bist_refused``. Slot rings cleared when BIST ends.
     - ``bist``
   * - DR-10
     - moderate
     - Buffer 2 moves from stream 0 to stream 1 at word 200, which splits the
       frame across two streams.
     - Channel map read once at the header, and the buffer's stream latched
       with each tag word.
     - ``maps``
   * - DR-11
     - moderate
     - In capture the east registers run on ``core_clk`` directly, and no
       sign-off mode timed the capture paths.
     - Mode ``shift`` holds ``test_mode`` by case analysis and leaves
       ``scan_en`` free, so shift and capture are both timed.
     - Sign-off timing, mode shift, slow and fast corner
   * - DR-12
     - moderate
     - The sizing rule can give an odd ``NUM_BUFFERS`` (nine from the first
       estimate), which the paired floorplan could not place. The per-buffer
       cell figure did not match the unit table.
     - Floorplan script places any count from 6 to 10 by query, an odd bank
       alone in a channel. Per-buffer figure corrected to about 550. Fixing
       the count at 8 was not accepted, because the requirements set it after
       trial synthesis and each buffer is real function.
     - Floorplan run at the chosen ``NUM_BUFFERS``, recorded in runs/.
       Floorplan check in CI.
   * - DR-13
     - moderate
     - A 2.1 mm die left about 9 um between core and pads on the east and
       west, too little for the supply ring, and about 29 um of macro halo.
     - 40 um core margin on each side, die about 2.2 mm wide, halos about
       25 um. Outline fixed from the measured area at RTL freeze.
     - Floorplan check in CI
   * - DR-14
     - moderate
     - Each output pad at 10 pF is over its Liberty capacitance limit (2.1 to
       2.6 pF at the slow corner), so the electrical check fails.
     - All outputs use ``sg13g2_IOPadOut30mA``, and their pad pins are
       excepted in the sign-off configuration with the board-load reason.
     - Sign-off electrical
   * - DR-15
     - minor
     - Data and ``out_clk`` leave on the same edge. At the fast corner, hold
       against a 0 ns minimum output delay is about 0.2 ns short.
     - About 0.3 ns of hold delay planned on the east data outputs.
     - Sign-off timing, mode func, fast corner (output hold)
   * - DR-16
     - minor
     - SRAM clock-to-data reaches 6.73 ns at the slow corner (7.07 ns
       derated), not the 6.6 ns planned.
     - Budget 7.07 ns. Each read data pin drives only its capture register,
       and the ``A_CLK`` slew stays under 0.2 ns.
     - Sign-off timing, mode func, slow corner (read capture)
   * - DR-17
     - minor
     - About 1,650 tied macro pins and about 600 SRAM inputs needing 1 ns of
       hold delay were missing from the cell and area estimate.
     - BIST uses the macro's BIST port, so its pins are driven and the
       functional inputs have no test mux. Tie cells shared between
       neighbouring pins, hold buffers counted in the area.
     - Cell and area counts at first synthesis and placement, recorded in
       runs/
   * - R2-1
     - serious
     - All traffic on one stream, always ready. With one staging register per
       stream, each 64-bit word loses one slot while the next read is in
       flight, so one stream carries 736 Mbps against 800.
     - Two staging registers per stream. A read is issued only when a free
       register is reserved for its data.
     - ``single``, ``workload``
   * - R2-2
     - serious
     - A phase slip in lock. The marker decision comes two cycles after header
       octets 0 and 1 were sliced, so they are corrected with the old
       inversion and the frame is dropped for its SCID. Delaying the data by
       two cycles would break the latency limit.
     - The uncorrected aligned bits of the first header octets are kept and
       corrected when the decision arrives, before the header check, which
       waits for octet 4 anyway.
     - ``sync``
   * - R2-3
     - moderate
     - BIST is accepted, then both reset bits are cleared during the 5,120
       cycles of the run. The receiver locks and frames reach the banks while
       BIST still uses them.
     - Both resets held asserted from BIST start until the slot rings are
       cleared, whatever ``CONTROL`` says, and shown in ``STATUS``.
     - ``bist``
   * - R2-4
     - serious
     - Stream 1 is stopped with frame A of buffer 3 partly sent, and buffer 3
       is remapped to idle stream 0. With one read state per bank, frame B
       for stream 0 waits behind A, or A is lost if B is read first.
     - Each slot tracked separately (stream, order, read position). Each
       stream reads its oldest frame, and slots are freed in any order.
     - ``tx`` (remap case)
   * - R2-5
     - serious
     - The receive reset cleared router registers asynchronously while they
       drove live buffer state, so untimed changes could reach the slot state
       and the bank controls.
     - Receive and transmit resets made synchronous in the ``core_clk``
       domain, registered control signals used as synchronous clears. Only
       the chip reset is asynchronous there.
     - Sign-off timing, mode func, slow and fast corner (the reset paths are
       ordinary timed paths). ``rx``, ``tx``.
   * - R2-6
     - moderate
     - The first frame of each virtual channel is flagged as a count gap,
       because the expected-count table has no valid bit.
     - A valid bit per entry, cleared by ``rst_n`` and set by the first frame.
     - ``router``
   * - CG-1
     - serious
     - A register moved behind a clock gate sees a synchronous clear only on
       an edge of its gated clock. If the gate stays closed when
       ``bist_done`` or ``tx_reset`` clears the slot states or the stream
       read words, the old values survive the clear. A gate whose enable is
       unknown, in capture or at the start of a simulation that begins with
       ``rst_n`` low, gives its registers an unknown value.
     - Every synchronous clear is part of the enable of the registers that
       it clears, and each new gate is also open while the asynchronous
       reset of its registers is low. Enables are decoded from registers and
       ports alone, so the scan load sets them in capture. Because such a
       gate is open at the edge where the reset ends, its registers need the
       removal check of that reset to hold, or they take their data input
       instead of keeping the reset value.
     - ``bist``, ``tx``, ``rx`` and the rest of the bench on the RTL.
       Four-state reset simulation on the RTL and the synthesized netlist.
       Equivalence of the synthesized netlist with the RTL from reset.
       Sign-off timing, removal, mode func, slow and fast corner.
   * - H-1
     - moderate
     - With each bank clocked in step with the registers that drive it, every
       bank input misses hold by about 0.24 ns at the fast corner and
       0.55 ns at the slow one, because the bank holds its inputs 0.34 ns and
       0.77 ns past its clock edge. Release 1.0 padded them with strings of
       up to eight cells. An earlier bank clock takes the same time from the
       setup of the bank inputs.
     - Each bank is clocked from its own buffer on a higher level of the
       tree, chosen by measured hold at both corners with a 0.15 ns target.
       The bank inputs keep at least 1.8 ns of setup at the slow corner, and
       the read data gain the lead. The buffer sits beside the clock pins,
       since the bank's hold time grows with the slew of its clock.
     - Clock-tree log of the lead and slacks of each bank. Sign-off setup
       and hold, both modes, slow and fast corner.
   * - H-2
     - moderate
     - A scan input changes up to 10 ns after the rising shift edge, and a
       rising-edge chain head on ``core_clk`` sits 1.0 to 2.3 ns down the
       tree, so it misses hold by up to 0.8 ns. A delay chain of seven cells
       at each head left 0.04 ns of hold and 0.05 ns of the functional bound
       at sign-off, because the slow corner's delay grows faster than the
       fast corner's need. A scan-in latch borrows time in shift, and a
       tester that changes a scan input late in the period loses a shift on
       the latched chains.
     - A latch, open while the head's clock is high, between each such scan
       input and its head. The shift window is stated in the integration
       notes, the shift simulation changes the scan inputs 5 ns after the
       edge, and the chain description gives each head's edge. The
       ``sym_clk`` and falling-edge ``spi_sck`` heads take their inputs
       directly.
     - Scan shift simulation of all 16 chains on the final netlist. Sign-off
       shift timing, crossings entries and allowed latches.
   * - H-3
     - minor
     - Scan steps between flops behind different clock gates meet clocks a
       gate delay apart: on the gated netlist, 1,224 endpoints were under
       the ECO's hold margin with chains stitched by place alone. Decap cells
       placed after routing can break the Metal1 spacing of pin access.
     - Chains stay on one clock net until its flops are used up (901
       endpoints). Decap cells are placed before detailed routing, and the
       ECO stage puts back only those whose place no new cell or diode took.
     - ECO log. Sign-off DRC and routing checks, the kit's extra rules and
       the strict antenna deck on the release layout.
   * - RP-1
     - serious
     - VCID 40 sends real-time frames 2 and 3 with a replayed frame of count
       256 between them. Checked like any other frame, the replay is flagged
       and counted as a gap and moves the expected count to 257, so real-time
       frame 3 is flagged as well.
     - Rule 3 is skipped for a frame with the replay flag. Its gap flag is
       held low and the write of the expected count is disabled.
     - ``replay`` (derandomized part)
   * - RP-2
     - serious
     - A replayed frame is the first frame of VCID 40 after ``rst_n``. If it
       set the valid bit and the expected count, the first real-time frame
       would be compared with the replay's count and flagged.
     - The flag disables the whole entry write, valid bit included.
     - ``replay`` (part after ``rst_n``)
   * - RP-3
     - moderate
     - Replayed frames of counts 1,280, 1,792 and 1,281 come between
       real-time frames 0 and 1 of VCID 41. Checked against one another they
       would count two gaps, and if any of them wrote the entry, real-time
       frame 1 would be flagged.
     - Replays are neither checked nor written, so each real-time frame is
       compared with the last real-time frame of its VCID.
     - ``replay`` (derandomized part)
   * - RP-4
     - serious
     - A replayed frame arrives for buffer 3 while stopped stream 3 holds all
       four of its slots. Rule 3 comes before rule 4, so a frame dropped for a
       full buffer still writes its expected count and counts its gap. A
       replay dropped there would move the count, and the next real-time
       frame of the VCID would be flagged.
     - The flag clears the gap count and the entry write whatever the store
       decision is. ``DROP_FULL`` counts the replay as before.
     - ``replay`` (part after ``rst_n``)
   * - RP-5
     - moderate
     - The release 1.1 router decides at octet 4, before the flag arrives in
       octet 5. Waiting for it adds one octet time, about 1.15 core cycles,
       to the tag latency, which is the tightest budget of the chip.
     - The router decides at octet 5. The bench's tag latency rises from
       17.15 to 18.30 cycles, 19.51 with the east pad delay, against the
       limit of 22. Octet 5 of the pseudo-random sequence is ``0D``, so the
       flag bit is the same before and after derandomization, and the test
       cannot show from which of the two the router reads it.
     - ``latency``, ``workload`` (``tag_latency_cycles``) and the latency
       check on the ECO'd layout. ``replay`` with derandomization on and
       off.
   * - RP-6
     - moderate
     - A replayed frame is delivered in flywheel, with no marker found. A flag
       taken from the synchronizer or left from the previous frame would be
       wrong for it.
     - The flag is read from octet 5 of the frame itself, like its VCID and
       count, whatever its flywheel flag.
     - ``replay`` (a replayed and a real-time flywheel frame in a row)
   * - RP-7
     - moderate
     - A receive reset comes between a replayed frame of VCID 40 (count 768)
       and its next real-time frame (count 6). The update register still
       holds the replay's VCID and count, because it is loaded for every
       header that passes the SCID and VCID checks. A write from it after the
       reset would move the expected count to 769 and flag frame 6.
     - The table is written only in the cycle after a real-time header, by an
       enable that the flag clears. A receive reset keeps the table and
       writes nothing to it.
     - ``replay`` (receive reset in a frame of disabled VCID 45)

Release 2.0
-----------

Release 2.0 adds the fast grade at 143.75 MHz, built as one layout with the
standard grade (Chakwal-FSD specification, Speed grades). Rows SG-1 to SG-6
give the cases that the faster clock breaks or could break. Their slacks
were measured on release 1.2's routed database timed at the fast grade's
constraints, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - SG-1
     - serious
     - ``out_ready`` arrives 8.0 ns after ``out_clk`` and is captured
       13.912 ns later. All four captures miss setup, by up to 2.734 ns,
       of which the shift-mode hold cells at each pad take 2.66 ns. Without
       them the path still misses by about 0.07 ns. In ``shift`` the same
       path needs hold against a 0 ns input delay at the ``core_clk`` pad,
       while the register is clocked 1.1 ns (fast) to 2.5 ns (slow) down
       the tree, so delay in the data path cannot serve both modes.
     - ``test_mode`` blocks the ready pads ahead of a new stage
       ``ready_capture``, so the pad path is constant in ``shift``, needs
       no hold and loses its delay cells. ``ready_capture`` is clocked about
       1.09 ns (slow) and 0.52 ns (fast) late through two delay cells, and
       ``ready_q`` behind it is clocked in step with the other east
       registers, so the skew stays off the arbiter. The ready reaction
       takes one more ``out_clk`` cycle, inside N = 3. Scan capture no
       longer observes the pad inputs, whose stuck-at faults are left to
       the functional test.
     - Sign-off of the fast and standard configurations, setup and hold,
       both modes. ``ready`` at 8.695 and 6.956 ns. The fast-grade run
       record.
   * - SG-2
     - moderate
     - The bank's access is 7.32 ns at the slow corner with derate and
       uncertainty, over the 6.956 ns period, so a read needs about 0.4 ns
       of bank clock lead, which the bank inputs give up. A lead chosen by
       hold alone could leave the read side or the input side short. The
       BIST compare of bank 6 (``expect_q`` to ``bist_fail``) has
       +0.038 ns.
     - No structural change. The read and input sums are +1.737 (bank 1)
       to +3.255 ns, well above the +0.2 ns under which one would be needed.
       The clock-tree hook keeps choosing each lead by measured hold with a
       0.15 ns target, and the read sides keep +0.3 ns or more. The BIST
       compare, still +0.096 ns after synthesis and repair at 6.956 ns, is
       registered in byte lanes and drains one cycle longer.
     - Sign-off of the fast and standard configurations, setup and hold.
       Clock-tree log of each bank's lead. BIST with a faulty bank at each
       grade's core period. The fast-grade run record.
   * - SG-3
     - moderate
     - ``address_q[3]`` and ``address_q[0]`` of bank 5 miss setup from
       ``u_router.write_buffer[0]`` by 0.034 and 0.018 ns. Three weak cells
       drive long wires (an ``sg13g2_a22oi_1`` with 78 fF and a 1.03 ns
       slew, an ``sg13g2_nand2b_2`` and an ``sg13g2_nor2_1`` of 0.86 to
       0.88 ns each) in a netlist synthesized and repaired at 8.695 ns.
     - Synthesis, placement repair and the hold ECO work against 6.956 ns.
       No RTL change and no latency cost.
     - Sign-off of the fast and standard configurations, setup and hold.
       The fast-grade run record.
   * - SG-4
     - serious
     - A step left at 8.695 ns sizes and repairs the netlist for the
       standard grade, as SG-3 shows. A latency check with a fixed
       8.695 ns passes 21.3 bench cycles and a 5.35 ns pad delay as 21.92
       cycles, which are 22.07 at 6.956 ns. A BIST run at 8.695 ns does not
       exercise the compare at the fast grade's period.
     - Synthesis and every repair at 6.956 ns. The hold ECO times the fast
       grade's functional and the shift constraints. Both grades'
       functional constraints share one body and differ in the core period
       alone. The latency check reads the period from the sign-off report
       of the grade that it judges, and BIST runs at the grade's period.
       ``make signoff`` builds the layout once and judges it in both
       configurations, each with the project's checks.
     - Latency check at each grade, with its bad case at the fast grade.
       BIST with a faulty bank at each grade's core period. Sign-off of the
       fast and standard configurations.
   * - SG-5
     - moderate
     - The ``sym_clk`` steps and the east clock-to-pad delay are fixed in
       nanoseconds. At 6.956 ns the bench reads 18.84 cycles (18.30 at
       8.695 ns) and the 10.55 ns pad delay adds 1.52 cycles (1.21), about
       20.36 of the 22 allowed. A stage added to the tag path would take
       most of the rest.
     - None needed. Nothing is added on the tag path, and the new ready
       stage is not on it while the stream is idle and ready.
     - Latency check at each grade, with its bad case at the fast grade.
       ``latency`` and ``workload`` at both periods.
   * - SG-6
     - minor
     - Every ``core_clk`` cycle loses 1.739 ns and every ``out_clk`` cycle
       3.478 ns, which could break the correlator, the sync state machine,
       the clock-gate enables or the paths between ``core_clk`` and
       ``core_clk_div2``.
     - None needed. Measured at +1.119 ns (correlator), +0.451 ns (sync
       state machine), +0.369 ns (clock-gate enables), +4.405 ns (east
       boundary registers) and +0.356 ns (``ready_q`` to the arbiter).
     - Sign-off of the fast and standard configurations. The fast-grade
       run record.

Release 2.1
-----------

Release 2.1 adds Chakwal-FSD-6, a pin-compatible derivative with six
buffers on a narrower die (Chakwal-FSD specification, Six-buffer
derivative). Rows D6-1 to D6-4 give the faults found in the plan for it
before work started.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - D6-1
     - serious
     - The bench named buffers by number. At six buffers ``single`` maps
       VCID 13 to buffer 6, which does not exist, so its frames are dropped
       and the run keeps 12 of its 20 frames. ``latency`` maps VCID 16 to
       buffer 6 as well, so the stream-2 backlog of the DR-5 case is halved
       and the run still passes, on a weaker case (9 frames stored, 3
       dropped for their VCID).
     - Every buffer number in the bench comes from ``NUM_BUFFERS`` or the
       reset stream map. ``single`` spreads its four buffers over the count
       (0, 2, 4, 6 at ten, 0 to 3 at six) and checks a stored frame in each.
       ``latency`` takes buffer 6 where the reset map puts it on stream 2
       and otherwise moves buffer ``NUM_BUFFERS`` - 1 to stream 2 with a
       ``STREAM_MAP`` write, and checks three frames in it. A time-zero check
       fails a count that leaves the plan short of buffers. At ten buffers
       every run keeps release 2.0's case and figures, and ``rx`` and
       ``tx`` gain cases (an idle-timeout cut in every slot, a transmit
       reset released on each ``out_clk`` phase).
     - The bench at six and ten buffers at both periods, coverage and
       mutants at both counts (six: 99.8% of lines, 98.5% of branches,
       29 of 30 mutants once ``rx`` cut a frame into every slot). With the
       ``STREAM_MAP`` write left out at six, ``latency`` fails its plan
       check.
   * - D6-2
     - serious
     - A die-area ceiling of 5,760,000 um2 allows a core of 1,014 um at
       most, but the column of six banks with its halos and a 200 um guard
       needs 1,035 um, and the 52% width (996 um in the plan, 1,005 um
       measured) leaves about 160 um
       beside the 834 um column for all traffic between the channels and
       the logic.
     - The width is the wider of 52% utilization and the bank column with
       two routing strips budgeted in tracks. The locked ceiling is
       6,000,000 um2. The die is 1,776 x 3,320 um (5.896 mm2), a core of
       1,056 um with strips of 110.8 um each side of the column.
     - The project's floorplan check at the derivative's outline (outline,
       utilization 50.2% against 49 % within two points). The
       ``die_area_um2`` goal of both derivative configurations.
   * - D6-3
     - serious
     - The banks block Metal1 to Metal4 and Metal5 runs east-west, so every
       wire between the channels and the logic runs north-south on Metal2
       and Metal4 in the strips beside the column. With the parent's 70/30
       placement the east strip (about 73 um) would carry all read data
       alone, over its capacity.
     - The column is centred both ways, so both strips carry traffic and
       logic fills full-width fields at both ends. Demand per strip was
       measured at global route before the outline was fixed, and the
       router ended with one track of overflow on one edge and no
       violation after detailed routing, so the read wiring was left as it
       is. A core 30 um wider did not lower the worst cut, because the
       placer filled the wider strip with cells.
     - The strip demand table of the derivative's run record, global-route
       overflow and detailed-route violations, and sign-off timing at the
       fast grade.
   * - D6-4
     - moderate
     - Two products share one checkout. The flow settings fix the ten-bank
       outline and 17 spare clusters, both parent configurations read the
       parent's hand-off, a bank-lead rule changed in the shared clock-tree
       script would move the parent's leads, and ``NUM_BUFFERS`` was a
       package parameter that no design file could set.
     - The define ``CHAKWAL_BUFFERS`` gives the package default. The
       derivative has its own flow settings, which include the parent's and
       override them, its own build folder, hand-off and design files, and
       its bank-lead rule is a setting that the parent leaves unset.
     - ``make final`` of the parent at release 2.2 (``8e5e639``) gave
       release 2.0's DEF (2be99dd38667).

Deep-buffer derivative (release 2.2)
------------------------------------

Release 2.2 adds Chakwal-FSD-8D, a pin-compatible derivative with eight
buffers, each one 1024x64 bank of eight frames, in two bank columns
(Chakwal-FSD specification, Deep-buffer derivative). Rows DD-1 to DD-5 give
the faults found in the plan for it before work started.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DD-1
     - serious
     - The 1024x64 read access is 7.27 to 7.58 ns at the slow corner, about
       0.90 ns longer than the 512x64's with the derate and longer than the
       fast grade's 6.956 ns period. At Chakwal-FSD-6's leads (1.07 to
       1.61 ns, already the highest taps of the hook) the deeper reads keep
       about -0.04 and +0.08 ns. A lead that alone balanced read and input
       setup would need 2.25 to 2.45 ns, about the whole ``core_clk``
       insertion delay. The plan also booked the lead's cost to input
       hold, which a lead improves.
     - The read takes skew from both of its neighbouring stages. Each
       bank's clock buffer taps where its path leaves the ``core_clk``
       trunk, through one branch buffer per column, and each bank's read
       capture registers are clocked late through three
       ``sg13g2_dlygate4sd1_1`` ahead of their clock gate. On the released
       layout at the fast grade the leads are 1.21 to 1.44 ns at slow and
       0.41 to 0.54 ns at fast against the bank's input registers, the lags
       0.63 to 0.73 ns and 0.23 to 0.27 ns. Input setup is at least
       +1.370 ns, read setup +0.271 ns and capture-to-mux setup +0.757 ns at
       slow, and capture hold +1.638 ns at fast. A lead costs input setup
       only.
     - ``make bank-stages`` on the parasitics of the derivative's sign-off
       run, in the deep-buffer derivative's run record. The clock-tree log
       of each bank's lead and lag.
   * - DD-2
     - serious
     - The planned two-cycle fallback breaks on back-to-back reads of one
       bank. The arbiter grants a stream words k and k+1 of one bank on
       consecutive edges, and the read-only element of March C- reads every
       cycle, so a capture two cycles after word k's edge takes word k+1 at
       both corners. It would also bring the tag latency at the fast
       grade's pads to about 21.36 cycles.
     - The read stays one cycle, which the lead and lag of DD-1 allow. No
       two-cycle read is built.
     - The bench at eight deep buffers and the BIST check at both periods.
       Sign-off setup on the bank paths. The latency check at both grades.
   * - DD-3
     - moderate
     - The macro placement script stacks every bank in one column, so eight
       336.46 um banks leave -245 um of free height and the script stops.
       The grid script straps only the 512x64 master, so the 1024x64's
       Metal4 ``VDD``, ``VSS`` and ``VDDARRAY`` pins stay unconnected and
       CI fails on an unconnected supply.
     - A two-column mode selected by ``BANK_COLUMNS``, with a routing
       channel between the columns that is kept free of cells
       (``BANK_COLUMN_GAP``). Straps on every SRAM master in the design. A
       width rule that counts both columns and the channel, and a
       correlator area that ends at the west column. The released layouts
       must stay as they are.
     - ``make final`` of the released products at release 2.2
       (``8e5e639``), which gave their DEFs ``2be99dd38667`` and
       ``7fd3b10b09cb``. The
       derivative's floorplan check and early sign-off in CI.
   * - DD-4
     - moderate
     - Besides the slot guards and the read address, ``buffer_of``
       (``slot >> 2``), the free-slot search over four occupancy bits, the
       write address (``{write_slot[1:0], write_word}``) and the BIST
       address (9 bits, last word ``9'h1FF``) assume four frames. With only
       the guards and the read address changed, buffer 0's fifth frame
       overwrites its fourth while queued, slot 8 maps to bank 2, and BIST
       never tests words 512 to 1,023.
     - Every depth-dependent item is derived from ``SLOTS_PER_BUFFER`` and
       ``BANK_WORDS``, which the define ``CHAKWAL_DEEP_BANKS`` sets, and
       the bank wrapper picks the macro by the same define. The guards
       hold at a power-of-two slot count, which also admits eight buffers
       of four frames. At release 2.2 the four-frame builds at ten and six
       buffers synthesized to netlists byte-identical to release 2.1's.
     - The bench at eight deep buffers with its buffer-full and stall cases
       (``make bench-counts`` and its run record). The BIST check with a
       stuck bit above word 511 (bank 5, word ``2A5``). The equivalence
       checker's proof of the head RTL against release 2.1's synthesized
       netlists of both four-frame products, from reset, 30 and 26 boxes.
   * - DD-5
     - moderate
     - BIST over 1,024 words takes about 10,250 core cycles (71.3 us at
       143.75 MHz, 89.1 us at 115 MHz) against the interface's about 5,200
       (45 us), so a host that polls ``STATUS`` at 50 us still finds BIST
       busy. The interface also says that eight buffers are unsupported
       and that banks hold four slots.
     - The interface gives the BIST length of each product, the frames per
       buffer in ``BUFFERS[5:4]`` (``18`` in the derivative, the four-frame
       products as released), the storage per stream and the supported
       builds, 6 to 10 buffers of four frames and 8 of eight.
     - The BIST check on the final netlist at both periods, which fails a
       run whose length is not March C- over the bank's words. The bench's
       check of ``BUFFERS``, and the Chakwal-FSD interface read against the
       bench.

Faults found after release 2.2
------------------------------

Rows RF-1 to RF-4 give faults of the released RTL and constraints that
legal inputs or the test procedure expose in every product. Each has a
case in the testbench or a report that fails on the release 2.2 design.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - RF-1
     - serious
     - The idle count restarted only on the router's bank writes, one for
       every eight input words, so legal gaps inside one bank word added
       up. Three ``sym_valid`` gaps of 1,000 ``sym_clk`` cycles in one
       frame, a link slower than 64 bits per ``IDLE_TIMEOUT`` (a gap of
       260 cycles after every word) or an ``IDLE_TIMEOUT`` of 4 to 8 at
       full rate filled stored frames and lost the next one.
     - The count restarts on every octet that the aligner delivers to the
       router, one for each input word of a delivered frame, so gaps are
       measured word by word and the count cannot run out between a frame's
       last word and its last bank write.
     - ``rx``: three gaps, 128 slow words, ``IDLE_TIMEOUT`` of 4 and 8 at
       full rate and with ``sym_valid`` low after a frame.
   * - RF-2
     - serious
     - The pad register took each word at its edge and wrote it into the
       FIFO only at the next ``sym_clk`` edge. With ``sym_clk`` stopped
       right after the edge that sampled a frame's last word, the word
       stayed in the pad register, the idle timeout filled the frame and
       the synchronizer restarted.
     - The FIFO entries are the pad registers: each word is sampled into its
       entry and counted by the write pointer at the same edge.
     - ``rx``: ``sym_clk`` stopped high and stopped low after a frame's
       last word, for 2,048 + 200 to 2,000 core cycles.
   * - RF-3
     - moderate
     - The east registers, on ``core_clk_div2``, took ``tx_reset``, a
       ``core_clk`` register that can change on their own edge. An RTL
       simulation held word 511 back while ``FRAMES_SENT`` counted the
       frame; another update order and the timed chip launched it.
     - The output port keeps a copy of the reset that is loaded only on the
       core edges that are not ``core_clk_div2`` edges, so the east
       registers take the value from just before their edge, as the sent
       count does, and a word launched at the edge at which the reset takes
       effect is sent.
     - ``tx``: ``CONTROL`` = 2 swept over two core edges either side of
       word 511's launch. The RTL assertion ``east_inputs_stable``.
   * - RF-4
     - moderate
     - The shift mode read the crossing constraints, which cut hold between
       the clock domains because a synchronizer waits. In test mode the
       tester drives the three clock pads in phase, so in capture these
       are one-cycle paths, and the ``core_clk`` registers sit 1.0 to
       2.3 ns down their tree against about 0.5 ns for ``sym_clk``: the
       FIFO words, the write pointer and the SPI request, command, address
       and data had no hold check or repair.
     - The shift mode leaves the crossing constraints out, so these paths
       are timed for setup and hold there, and the hold ECO repairs them.
     - Sign-off hold in ``shift`` at every corner. ``make shift-crossings``
       on each product's sign-off parasitics.
