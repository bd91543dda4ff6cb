Chakwal-FSD specification
=========================

Chakwal-FSD is a CCSDS frame synchronizer and virtual-channel demultiplexer,
built as one flat chip in IHP SG13G2. Soft symbols of one polarization
channel enter on the west side, frames are found, derandomized and sorted
into frame buffers, and four storage streams carry them to the station
recorder over a 16-bit port on the east side. The sign-off level is
``chakwal``, which holds the pad ring and the core module ``chakwal_core``.
Nothing is hardened separately, so timing, IR drop and verification are done
on one database.

What is seen at the pads and registers is defined in the Chakwal-FSD
interface, and this document does not repeat it. The RTL is frozen at
commit ``d60e4df``; a later RTL change needs a reason from a report, a review
finding or a failing test. Release 1.1 changed it to gate the clocks of
registers that release 1.0's power report showed clocked while idle (see
Clock gates), release 1.2 added the replay flag, and release 2.0 changed the
ready capture and the BIST compare for the fast grade (see Speed grades).
Release 2.2 derives every item that depends on the bank depth from the
package, for the deep-buffer derivative (see Deep-buffer derivative).
Figures marked as planned come from estimates and are replaced by measured
figures from the runs.

Data flow
---------

Eight 3-bit soft symbols arrive in each ``sym_clk`` cycle. Each word is
sampled from the west pads straight into its entry of an asynchronous FIFO,
whose entries are the pad registers, and the write pointer counts it at the
same edge. A sampled word is therefore in the FIFO even when ``sym_clk``
stops right after the edge that sampled it.
On the ``core_clk`` side the FIFO is read at most one word per cycle into a
symbol window. Because the core runs at 1.15 times the symbol rate, the FIFO
drains faster than it fills.

The correlator bank computes 16 sums of the 32-bit attached sync marker
against the window, one for each of the 8 bit offsets and 2 QPSK phase
patterns. The sync state machine compares the sums with the thresholds of
its state and decides, for each frame, the offset, the phase pattern and the
inversion. The aligner then selects the offset, corrects phase and
inversion on the hard bits, strips the pseudo-randomizer and hands the
router one octet per cycle at most.

The router reads the primary header, looks up the channel map and the
expected frame count of the VCID, forms the 32-bit tag and writes the frame
as 128 words of 64 bits into a free slot of its buffer. Word 0 holds the tag
and header octets 0 to 3. Each buffer is one single-port SRAM bank of four
slots, or of eight in the deep-buffer derivative.

The stream arbiter reads the banks, stages 64-bit words for each stream and
sends one 16-bit word per ``out_clk`` cycle through the east boundary
registers. A frame is sent while it is being written (cut-through), and the
reader never passes the writer. The SPI port and the register file hold
configuration, the channel map, the stream map and the counters, and start
memory BIST.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - in scan shift
     - clocks
   * - ``core_clk``
     - north pad
     - 8.695 ns (115 MHz), 6.956 ns (143.75 MHz) in the fast grade
     - 40 ns
     - core logic, SRAM ``A_CLK`` and ``A_BIST_CLK``
   * - ``core_clk_div2``
     - register ``divider`` on ``core_clk``, through ``u_clock_mux``
     - 17.39 ns, 13.912 ns in the fast grade
     - ``core_clk`` through the mux
     - east boundary registers, ready capture registers
   * - ``out_clk``
     - output pad, forwarded ``core_clk_div2``
     - 17.39 ns
     - ``core_clk`` through the mux
     - the recorder
   * - ``sym_clk``
     - west pad
     - 10.0 ns (100 MHz)
     - 40 ns
     - symbol pad registers, FIFO write side
   * - ``spi_sck``
     - south pad
     - 100 ns (10 MHz at most)
     - 40 ns
     - SPI shift logic

``sym_clk`` and ``spi_sck`` are asynchronous to ``core_clk``. The setup
uncertainty is 260 ps and the hold uncertainty 50 ps on all clocks, and cell
and net delays are derated by 5% early and late. The divider is reset by the
chip reset alone, so ``out_clk`` keeps running through a transmit reset.
Paths between ``core_clk`` and ``core_clk_div2`` share one source clock and
are timed as ordinary paths. The arbiter reads the divider register to know
the phase of the next slot.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget in ``func``
   * - ``sym_data[23:0]``, ``sym_valid``
     - ``sym_clk``
     - input 4.5 ns after the edge
   * - ``out_ready[3:0]``
     - ``out_clk``
     - input 8.0 ns after the edge
   * - ``out_data[15:0]``, ``out_valid``, ``out_sof``, ``out_err``,
       ``out_stream[1:0]``
     - ``out_clk``
     - output 7.0 ns before the edge
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - ``spi_sck``
     - 40 ns each way
   * - ``rst_n``
     - all clocks
     - asynchronous, recovery and removal timed
   * - ``test_mode``, ``scan_en``
     -
     - static in operation

In ``shift`` all ports have 10 ns each way, a quarter of the shift period.
Ports are driven by ``sg13g2_buf_4`` and loaded with 10 pF. That load is
above the Liberty capacitance limit of the output pads but inside their
tables, so their pad pins are excepted in the sign-off configuration with
that reason (DR-14).

Crossings
~~~~~~~~~

In ``func`` the crossings are constrained by a maximum delay without clock
latency and have no hold check. No clock group is declared between the
domains. In ``shift`` the clock pads run in phase and the same paths are
timed as one-cycle paths (see Test structure).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what crosses
     - method
   * - ``sym_clk``
     - ``core_clk``
     - symbol words
     - FIFO of 8 entries of one symbol word each, written only with words
       that have ``sym_valid`` high. The word is held in the FIFO and read through a
       mux selected by the read pointer, so it is stable before its write
       pointer is seen.
   * - ``sym_clk``
     - ``core_clk``
     - FIFO write pointer
     - Gray code, one ``chakwal_sync`` (two stages) per bit
   * - ``core_clk``
     - ``sym_clk``
     - FIFO read pointer
     - Gray code, one ``chakwal_sync`` per bit
   * - ``core_clk``
     - ``sym_clk``
     - receive reset
     - ``chakwal_reset_sync`` on ``sym_clk``, whose asynchronous input is
       low while ``rst_n`` is low or the receive reset is asserted
   * - ``spi_sck``
     - ``core_clk``
     - SPI request
     - request toggle through ``chakwal_sync``. Command, address and write
       data are held stable until the core has taken them.
   * - ``core_clk``
     - ``spi_sck``
     - read data
     - held stable by the core while the SPI logic shifts them out

The read data need no synchronizer because the protocol leaves time for
them. The core samples the register within eight core cycles (70 ns) of the
edge that takes the last address bit, and the SPI logic loads the data eight
and a half SCK periods later (850 ns at 10 MHz).

Synchronizers, reset synchronizers, clock gates, the clock mux and the scan
output mux are the wrapper modules ``chakwal_sync``, ``chakwal_reset_sync``,
``chakwal_clock_gate``, ``chakwal_clock_mux`` and ``chakwal_scan_mux``, which
instantiate kit cells. No other module instantiates these cells.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - asserted by
     - kind
     - holds
   * - chip
     - ``rst_n`` low
     - asynchronous in all domains. Released through ``chakwal_reset_sync``
       in the ``core_clk`` and ``sym_clk`` domains.
     - everything
   * - receive
     - ``CONTROL.rx_reset``, a running BIST, or the chip reset
     - synchronous in ``core_clk``. Asynchronous assertion and synchronized
       release in ``sym_clk``.
     - pad registers, FIFO both sides, correlator, sync state machine,
       aligner, router header and word state
   * - transmit
     - ``CONTROL.tx_reset``, a running BIST, or the chip reset
     - synchronous in ``core_clk`` and ``core_clk_div2``
     - stream arbiter, read side of the slot state, staging registers, east
       boundary and ready capture registers
   * - SPI
     - ``spi_cs_n`` high, or ``rst_n`` low
     - asynchronous assertion and release
     - SPI shift logic

The receive and transmit resets are registers in ``reg_file``
(``CONTROL.rx_reset`` or BIST busy, and ``CONTROL.tx_reset`` or BIST busy)
and act as synchronous clears, so the changes that they cause are timed
paths. In the ``core_clk`` domain only the chip reset drives
asynchronous reset pins. This matters most in the router, whose registers
feed the slot state and the bank controls while frames are live.

No port accepts a transfer while the logic behind it is in reset. The west
port ignores symbols during the receive reset, the east port sends nothing
and ignores ``out_ready`` during the transmit reset, and the SPI port takes
no transfer while its shift logic is in reset.

Chip reset
~~~~~~~~~~

``rst_n`` clears all registers to their reset values: configuration, channel
map, stream map, expected counts and their valid bits, frame sequence
number, counters and slot state. The SRAM contents are not cleared but are
unreachable, because all slots are free. A bank access cut by the
assertion of ``rst_n`` can corrupt one word, which is harmless for the same
reason. The ``core_clk`` and ``sym_clk`` domains leave reset on the second
edge of their clock after ``rst_n`` rises.

Receive reset
~~~~~~~~~~~~~

The receive reset stops the receive path and leaves everything behind the
router running. Configuration, the channel map, expected counts with their
valid bits, the sequence number and the counters are kept. The bank write
state (buffer, slot, word) and the fill sequencer sit in ``frame_buffer``,
outside the receive reset. A frame that is being stored when the reset is
asserted is completed there with zero words up to word 127 (at most 127
writes), marked so that ``out_err`` is high with its word 511, and counted in
``FRAMES_FILLED``. ``fill_busy`` is high while this runs. Frames already
stored are sent as usual.

Both FIFO pointers restart at zero. On the ``sym_clk`` side the FIFO entries
and the write pointer are held by the output of the reset synchronizer, which
releases them two ``sym_clk`` edges after the receive reset falls. No word
written before or during the reset can be read after it.

Transmit reset
~~~~~~~~~~~~~~

The transmit reset stops the read side and leaves the writer running. While
it is asserted, each occupied slot whose frame has not been sent whole is
discarded, freed and counted once in ``FRAMES_SKIPPED``. A slot whose header
is accepted during the reset, and the slot still being written when the reset
ends, are discarded too and freed when the writer has finished them. Skip
events may be counted one per cycle but none is lost. The east boundary
registers hold ``out_valid`` low. They take the reset from a copy in the
output port that is loaded only on the core edges that are not
``core_clk_div2`` edges and holds the value that the reset has just before
their edge, so a word launched at the ``core_clk_div2`` edge at which the
reset takes effect is sent, and counted in ``FRAMES_SENT`` when it is word
511. After release the reader starts with the
first frame whose header is accepted after the reset, each stream starts a
new frame with ``out_sof``, and the ready capture registers are used from the
first ``out_clk`` edge.

SPI reset
~~~~~~~~~

The SPI shift logic is reset asynchronously while ``spi_cs_n`` is high or
``rst_n`` is low, and released by the fall of ``spi_cs_n``. The release is
timed as recovery against ``spi_sck`` with the select setup time of the
Chakwal-FSD interface. A reset synchronizer on ``spi_sck`` cannot be used,
because SCK runs only during a transfer and the first command bits would be
lost (DR-1). The request toggle and the held command, address and write data
are reset by ``rst_n`` alone, so raising ``spi_cs_n`` right after the last
bit can neither lose nor repeat a request. The core side of the register file
is not affected.

Idle timeout
~~~~~~~~~~~~

When a frame is open and no word of it arrives for ``IDLE_TIMEOUT`` core
cycles, the fill sequencer completes it as for a receive reset and raises
``rx_abort`` for one cycle. ``rx_abort`` acts on the sync state machine,
aligner and router as a one-cycle receive reset, so the synchronizer returns
to search. The count restarts on every octet that the aligner delivers to
the router, one per input word, not only on the router's bank writes, which
come once in eight octets. The reset value of 2,048 core cycles (17.8 us) is
longer than the longest ``sym_valid`` gap that the Chakwal-FSD interface
allows within a frame.

Resets during BIST
~~~~~~~~~~~~~~~~~~

A BIST request is accepted only under the conditions of the Chakwal-FSD
interface, which require both reset bits to be set already. From the start
until the frame buffer has cleared its slot rings, the receive and transmit
resets stay asserted whatever ``CONTROL`` holds, and ``STATUS`` shows this in
``rx_in_reset``, ``tx_in_reset`` and ``bist_busy``. A ``CONTROL`` write during
BIST is stored and takes effect when BIST ends.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - planned cells
   * - symbol capture
     - ``rx_capture``
     - FIFO entries at the pads, FIFO both sides, FIFO read register
     - 900
   * - correlator bank
     - ``asm_correlator``
     - 16 sums over the soft window, 3 pipeline stages
     - 13,000
   * - sync state machine
     - ``frame_sync``
     - search, check, lock and flywheel, picks offset, pattern and inversion
     - 600
   * - aligner
     - ``frame_aligner``
     - offset select, phase and inversion correction, slicing,
       derandomizer
     - 700
   * - frame router
     - ``frame_router``
     - header, channel map, expected counts, tag, bank write words
     - 6,500
   * - frame buffers
     - ``frame_buffer``, ``buffer_bank``
     - bank wrappers, slot state, fill sequencer, read capture registers,
       BIST pattern and compare logic
     - 4,500
   * - stream arbiter
     - ``stream_arbiter``
     - staging registers, read scheduling, read mux, slot arbitration
     - 3,000
   * - east port
     - ``out_port``
     - divider, boundary registers, ready capture
     - 150
   * - SPI and registers
     - ``spi_target``, ``reg_file``
     - SPI shift logic, handshake, registers, counters
     - 4,000
   * - memory BIST
     - ``mbist_ctrl``
     - March C- sequencing of all banks
     - 600
   * - total
     -
     -
     - about 34,000

These estimates were made before the second review. Its fixes add mainly
registers: a second 64-bit staging register for each stream (256 bits), a
valid bit for each of the 64 expected counts, per-slot read state and the
held header bits in the aligner. They are counted at the first synthesis.

Buffer count
~~~~~~~~~~~~

``NUM_BUFFERS`` is chosen from 6 to 10 to bring the logic cells of the
synthesized netlist (buffer and tie cells aside) nearest 31,000. Each buffer
adds one SRAM and its share of the slot and read logic. Throughput does not
depend on it. The first synthesis of the complete RTL at the slow corner gave
these counts, so ``NUM_BUFFERS`` is 10. The floorplan script places any count
in the range, an odd bank getting a separate channel.

.. list-table::
   :header-rows: 1

   * - ``NUM_BUFFERS``
     - logic cells
     - registers
     - all cells, pads and SRAMs included
   * - 8
     - 19,200
     - 5,250
     - 20,312
   * - 10
     - 20,499
     - 5,557
     - 21,635

The design is about a third below the 31,000-cell estimate even at ten
buffers. The correlator bank came out at about 3,400 cells instead of 13,000,
because each bit pair of the two phase patterns agrees in one position and is
opposite in the other, so each offset needs only two 16-term sums. Nothing was
added to reach the estimate, and nothing was cut.

The estimate was wrong, not the design, so the planned size is corrected
from the first synthesis to about 20,500 logic cells at ten buffers. The
limits hold the synthesized netlist to twice that, 41,000 cells.

Symbol capture
~~~~~~~~~~~~~~

Because reads outpace writes, the FIFO holds only the few words that are in
flight through the pointer synchronizers. An overflow, which cannot occur
while the receive path runs, drops the word and leaves the pointers intact.

Correlator and sync state machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds the last words so that a marker is evaluated in the cycle in
which its last symbol arrives. Each sum is 9 bits signed, in the range of
plus or minus 224, and is formed in three pipeline stages. The sum for
pattern p and offset o is at index 8p+o of ``corr_sums``. The state machine
registers its decision one cycle after the sums, so the decision for a marker
is ready four cycles after the marker's last word enters the window.
Thresholds and counts are SPI registers.

Aligner
~~~~~~~

The aligner takes two cycles. In check, lock and flywheel the offset of the
next frame is known before its marker arrives, because it is the expected
position. The phase pattern and the inversion are known only from the
marker's sums, which arrive two cycles after header octets 0 and 1 have been
sliced. The aligner therefore keeps the uncorrected aligned bits of these octets and
corrects and derandomizes them when the decision arrives. They reach the
router before its header check, which needs octet 5 first. Octets 4 and 5 are
not delayed, so the latency budget is unchanged (R2-2). Delaying the data
instead would add two cycles and break the latency limit.

Frame router
~~~~~~~~~~~~

The router applies the routing rules of the Chakwal-FSD interface in their
stated order, as header octet 5 arrives, because the first bit of that octet
is the replay flag. The channel map entry and the expected count of the VCID
are read together once, as octet 2 arrives. The expected counts are 64
entries of 24 bits, each with a valid bit that ``rst_n`` clears and the first
real-time frame of the VCID that passes the SCID and VCID checks sets. A gap
is flagged and counted only when the valid bit is set (R2-6) and the replay
flag is clear. The expected count is written one cycle after the header for
every real-time frame that passes the SCID and VCID checks, also when the
frame is then dropped for a full buffer. The replay flag clears the enable of
that write, so a replayed frame leaves the count and its valid bit as they
were, whatever happens to the frame (RP-1 to RP-4). The flag is placed in tag
bit 18. The buffer's stream is taken from ``STREAM_MAP`` with the tag word
and kept by the slot.

Release 1.1 applied the rules as octet 4 arrived. Waiting for octet 5 adds
one octet time, about 1.15 core cycles, to the tag latency, which stays
under the 22-cycle limit (RP-5).

Frame buffers
~~~~~~~~~~~~~

Each bank has ``SLOTS_PER_BUFFER`` slots, four with the 512-word bank and
eight with the 1,024-word bank of the deep-buffer derivative. Each slot is
tracked separately: occupied, stream, order within its stream, read
position, fill mark and discard mark.
A slot is occupied from its first write until its last word has been read
from the bank or the slot is discarded. Slots are freed in any order. Each
stream reads its oldest frame, and the frames of one stream leave in the
order in which their headers were accepted, across all buffers. A stopped
stream therefore cannot hold back a frame of another stream in the same bank,
also after a stream map change (R2-4).

``buffer_full`` is registered for each buffer. When the router sees it low,
a free slot is guaranteed. At most one frame is written at a time, through a
write register and the bank write. A write has priority over a read in the
same cycle, and the read follows one cycle later.

Stream arbiter
~~~~~~~~~~~~~~

Each stream has two 64-bit staging registers. A bank read is issued only when
a free staging register is reserved for its data, so a read for the next word
overlaps the four slots that drain the current one. A single stream then
carries the full east port rate (R2-1). With one register, each word lost a
slot while the next read was in flight, and one stream carried only 736 Mbps.

One 16-bit word is sent in each ``out_clk`` cycle, with its stream on
``out_stream``. The frame being written (at most one) takes the next slot and
the next bank read if its tag word is waiting, its stream is ready and it is
the oldest frame of its stream. Otherwise the slot goes round-robin to the
ready streams that have a staged word. The ready stop rule of the Chakwal-FSD
interface holds for all words, priority words included.

East port
~~~~~~~~~

The east boundary registers (``out_data_q``, ``out_valid_q``, ``out_sof_q``,
``out_err_q``, ``out_stream_q``) and the ready capture register ``ready_q``
are clocked by ``core_clk_div2``, so the port registers get the divided clock
at the boundary. Data and ``out_clk`` leave on the same edge. About 0.3 ns of
hold delay is planned on the east data outputs for the fast corner (DR-15).
All output pads are ``sg13g2_IOPadOut30mA`` and all input pads are
``sg13g2_IOPadIn``, with 3.3 V I/O.

SPI and register file
~~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` side synchronizes the request toggle, compares it with the
last toggle seen, performs the access and returns a done toggle with the read
data held. Counter events from all units arrive as one-cycle pulses, and no
event is lost when a read or another event falls in the same cycle.

Memories
--------

Each buffer is one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 by 191.34 um)
behind ``buffer_bank``, the only module that names the macro. The deep-buffer
derivative uses ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 by 336.46 um)
instead, which the wrapper selects by the define ``CHAKWAL_DEEP_BANKS``.
Slot s of a bank, word w is at address 128s+w. ``A_DLY`` is tied high and ``A_BM`` and ``A_BIST_BM``
are all ones. All signal pins lie on one long edge. Tie cells for constant
pins are shared between neighbouring pins.

Read timing
~~~~~~~~~~~

The read data are captured in a register beside the pins in the cycle after
the read, and the read mux follows one cycle later. Each ``A_DOUT`` pin drives
only its capture register, with no logic between, and the slew at ``A_CLK``
is held under 0.2 ns.

.. list-table:: Read capture budget at the slow corner (planned)
   :header-rows: 1

   * - item
     - ns
   * - ``core_clk`` period
     - 8.695
   * - setup uncertainty
     - -0.26
   * - available
     - 8.435
   * - ``A_CLK`` to ``A_DOUT``, worst entry of the Liberty table
     - 6.73
   * - the same with the 5% late derate
     - 7.07
   * - left for the wire, capture register setup and clock skew
     - 1.37

With the ``A_CLK`` slew and load held as above the table gives about 6.5 ns,
so the budget is conservative. The macro's output pins allow 64 fF.

The SRAM inputs hold longer than the registers that drive them take to
change, so the banks are clocked ahead of those registers (see Bank clocks)
and their inputs need no hold delay.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all banks at once through the BIST port of the macro,
with ``A_BIST_CLK`` on the bank clock and ``A_BIST_EN`` selecting the port.
The pattern and compare logic stay inside each ``buffer_bank``, so only a
narrow control and status bus leaves the bank and the functional inputs carry
no test mux. ``mbist_ctrl`` sequences the elements. A run takes 10 operations
on each of the 512 words, 5,120 core cycles (10,240 over the 1,024 words of
the deep-buffer derivative), after which all slots are free
and all stream queues are empty. ``bist_done`` and the failing banks are
reported to the register file with a one-cycle pulse.

Latency
-------

The tag word of a frame whose stream is idle and ready must leave the east
pads within 22 core cycles of the header's last symbol, measured as the
Chakwal-FSD interface states.

.. list-table:: Latency of the tag word (planned)
   :header-rows: 1

   * - step
     - core cycles
   * - word at the west pads until captured in its FIFO entry
     - 1.15
   * - write pointer synchronizer and FIFO read register
     - 4
   * - symbol window
     - 1
   * - aligner
     - 2
   * - router lookup, count check and tag
     - 2
   * - write register toward the bank
     - 1
   * - bank write
     - 1
   * - arbiter grant and bank read
     - 1
   * - read capture register
     - 1
   * - read mux register
     - 1
   * - east register, waiting for the next slot
     - 2
   * - second half of the tag word
     - 2
   * - east register to pad, 10 pF at the slow corner
     - 0.55
   * - total
     - 19.70

Release 1.2 applies the routing rules as header octet 5 arrives, one octet
later than before, and the bench's figure rose from 17.15 to 18.30 cycles,
19.51 with the east pad delay (release 1.2 run).

The margin is 2.30 cycles (20.0 ns). This is the tightest budget in the chip,
and no stage may be added on this path without removing one. The bench
measures the figure at the pads of the RTL, where the pads have no delay, so
the figure of the RTL must stay at or under 22 cycles less the east pad
delay, 21.45 cycles with the planned delay. The latency check adds the east
clock-to-pad delay from sign-off timing at the slow corner.

Throughput
----------

.. list-table:: Rates at full input (planned)
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - input
     - 8 symbols per cycle at 100 MHz
     - 800 Mbps
   * - east port
     - 16 bits per cycle at 57.5 MHz
     - 920 Mbps
   * - headroom
     - 920 / 800
     - 15%
   * - bank writes
     - one 64-bit word every 8 ``sym_clk`` cycles, 9.2 core cycles
     - 0.11 of cycles
   * - bank reads
     - one 64-bit word every 4 ``out_clk`` cycles at most, 8 core cycles
     - 0.125 of cycles
   * - bank port busy
     - 0.11 + 0.125, all writes and reads on one bank
     - 0.23, about one cycle in four

A stored frame is 8,192 bits on the east port, the size of a CADU,
so the ratio of the port rate to the input rate is the headroom. A single
stream can use the whole port rate (see Stream arbiter). The delayed read
after a write collision is absorbed by the second staging register.

Test structure
--------------

The sign-off modes are ``func`` and ``shift``. In ``func`` both ``test_mode``
and ``scan_en`` are held low by case analysis. In ``shift``, ``test_mode`` is
held high and ``scan_en`` is left free, so the shift paths and the capture
paths are both timed at the 25 MHz shift clock (DR-11).

The tester drives ``core_clk``, ``sym_clk`` and ``spi_sck`` from one 25 MHz
clock in phase (integration notes, Test mode). In capture the paths between
the three domains are then one-cycle paths, so ``shift`` times them for
setup and hold without the crossing exceptions of ``func``, and the hold ECO
repairs them in that mode. The ``core_clk`` registers sit 1.0 to 2.3 ns down
their tree against about 0.5 ns for the ``sym_clk`` registers, so the paths
from ``sym_clk`` and ``spi_sck`` registers into ``core_clk`` registers (FIFO
words, write pointer, SPI request, command, address and data) take hold
delay, which their functional bound of one core period leaves room for.

Scan uses 16 chains: 14 on ``core_clk``, one on ``sym_clk`` and one on
``spi_sck``. Each chain stays within one clock domain, so no shift path
crosses between pad clocks. The scan inputs share ``sym_data[15:0]``. The scan
outputs share ``out_data[15:0]`` through a ``test_mode`` mux
(``chakwal_scan_mux``) placed after the east boundary registers, ahead of
each output pad. No chain ends on the first stage of a synchronizer, to
keep the wire to the output pad off a node that must settle within one
cycle.

Each chain is stitched by place from its scan input, and it stays on one
clock net, the net of one clock gate or the root's, until that net's flops
are used up. Flops behind one gate share a branch of the tree, while a step
between branches can meet a clock one gate delay later and then needs hold
delay. Falling-edge flops lead a chain, so that no bit is lost at an edge
change.

The tester changes each scan input inside the shift mode's input window,
0 to 10 ns after the rising edge of the shift clock, while the heads of the
``core_clk`` chains sit 1.0 ns (fast) to 2.3 ns (slow) down the tree. A
rising-edge head on ``core_clk`` therefore takes its input through a scan-in
latch (``scan_in_latch_N``, ``sg13g2_dlhq_1``) placed beside it and clocked
from the head's own clock net. The latch is open while the clock is high, so
it passes the new bit after the head's edge and holds it through the low
phase, and the head takes it at the next edge. The head needs no hold delay,
and the one-period bound on the scan input in ``func`` ends at the latch,
with about 3 ns of setup to spare. In ``shift`` the scan input reaches the
latch while it is open, so the timer shows the latch input with zero slack and
checks the time it borrows on the latch-to-head step. The ``sym_clk`` head,
0.5 ns down its tree, and the falling-edge head of the ``spi_sck`` chain,
which samples half a period later, take their inputs directly. A scan input
that changes later than the window, for example just before the next rising
edge, is taken one shift later by the latched chains.

``scan_en`` reaches the scan enable pins through a buffer tree from its pad,
and the tester changes it at the rising edge. Where those pins fall short
of hold, a delay cell at the pad, sized to the largest shortfall, serves all
of them, since their setup is a whole shift period. The release 1.1 layout
needed one; the release 1.2 base needs none.

Clock mux
~~~~~~~~~

``chakwal_clock_mux`` selects ``core_clk`` instead of the divider output when
``test_mode`` is high, so every register has a pad clock in test and the east
registers shift with the ``core_clk`` chains. Its select is the static
``test_mode``, which the tester changes only with the clocks stopped, so the
switch cannot produce the glitch that *At-speed test: OCC, clock gating and
reset* (section 2.2) guards against with a synchronized select. In ``func``
the mux lies in the functional clock path and is timed with it, as section
2.4 of the same document requires of a bypass path.

Clock gates
~~~~~~~~~~~

The registers in the table below hold their value for many cycles and run
on gated clocks. There is one gate for each enable, not for each bit, and an
array with one enable per row has one gate per row. The register loads its next value at every
edge of its gated clock, so it has no hold mux. A register that loads every
cycle stays on its clock, because a gate would save nothing there
(``free_slot``, ``buffer_full``, ``idle_count`` and the banks' BIST port
registers such as ``bist_address_q``).

A gate is also open while the asynchronous reset of its registers is low, so
that they see a clock edge in reset even when a simulation starts with the
reset already low. Only the gates of the staging registers, the read capture
registers and ``bank_write_data``, which hold data words alone, lack this
term. A synchronous clear (``bist_done``, ``tx_reset``) is part of the
enable of every gated register that it clears, because the register sees
the clear only on an edge of its gated clock.

.. list-table:: Gated registers
   :header-rows: 1

   * - registers
     - module
     - enable
     - gates
     - flops
   * - ``entry_data`` (staging entries)
     - ``stream_arbiter``
     - load of the entry
     - 8
     - 512
   * - ``read_data``
     - ``buffer_bank``
     - read data valid
     - 10
     - 640
   * - ``bank_write_data``
     - ``frame_buffer``
     - word written or fill strobe
     - 1
     - 64
   * - ``next_slot``
     - ``frame_buffer``
     - link write to the slot
     - 40
     - 240
   * - ``occupied``, ``discard``, ``filled_mark``
     - ``frame_buffer``
     - any change to the slot, or ``bist_done``
     - 40
     - 120
   * - ``head``, ``tail``, ``read_word``
     - ``frame_buffer``
     - for each stream, a load of head or tail, or a read of the stream;
       the read word also on ``tx_reset`` or ``bist_done``
     - 12
     - 76
   * - ``map_enable``, ``map_buffer``
     - ``frame_router``
     - map write to the VCID
     - 64
     - 320
   * - ``expected``, ``seen``
     - ``frame_router``
     - count update of the VCID
     - 64
     - 1,600
   * - ``write_data``
     - ``frame_router``
     - tag word or bank word
     - 1
     - 64
   * - ``entry_enable``, ``entry_buffer``, ``entry_expected``,
       ``entry_seen``
     - ``frame_router``
     - map lookup at octet 2
     - 1
     - 30
   * - ``update_vcid``, ``update_count``
     - ``frame_router``
     - header passed
     - 1
     - 30
   * - ``sequence_number``, ``write_buffer``, ``write_stream``
     - ``frame_router``
     - tag word stored
     - 1
     - 22
   * - ``access_write``, ``access_address``, ``access_data``
     - ``reg_file``
     - new SPI request
     - 1
     - 29
   * - configuration registers
     - ``reg_file``
     - write to the register
     - 6
     - 69
   * - ``counters``
     - ``reg_file``
     - the counter's event
     - 10
     - 160
   * - ``spi_read_data``
     - ``reg_file``
     - read access
     - 1
     - 32
   * - ``storage`` (receive FIFO words, ``sym_clk``)
     - ``rx_capture``
     - write to the word
     - 8
     - 192
   * - total
     -
     -
     - 269
     - 4,200

The gates that came after release 1.0 (``next_slot``, the slot states, the
stream heads, tails and read words, the router's write data and header
registers, the counters, ``spi_read_data`` and ``storage``) were chosen from
its power at the workload, where a flop with a hold mux took about 3.9 uW
and a gated flop 0.6 to 1.3 uW.

Each gate is a ``chakwal_clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en`` on its
test enable, so gated registers shift. In capture the gate uses its
functional enable, which must come from registers or ports. Its value is then
set by the scan load and is deterministic. This departs from the forced
enable in capture of *At-speed test: OCC, clock gating and reset* (section
3.2) to keep the enable logic itself under test. The failures that sections
3.4 and 5.3 describe come from enables driven by registers with an unknown
value in test, which this rule excludes. Forcing the gates open during shift
is acceptable at the slow shift clock (section 3.2).

Resets in test
~~~~~~~~~~~~~~

In test mode each asynchronous reset pin is driven from ``rst_n`` through
the bypass mux of its reset synchronizer, and the tester holds ``rst_n`` high
through shift and capture (*At-speed test: OCC, clock gating and reset*,
section 4.1). The bypass select is the static ``test_mode``, as section 4.4
requires of a mux in a reset path. The receive
and transmit resets are synchronous clears from registers, so in capture they
are ordinary logic loaded by the scan chains. ``spi_cs_n`` cannot reset the
SPI logic in test mode.

Capture speed
~~~~~~~~~~~~~

The chip has no on-chip clock controller, so capture runs at the 25 MHz
shift clock. The scan test therefore targets static faults, and delay faults
are not tested by scan (*At-speed test: OCC, clock gating and reset*, section
1.3). No multicycle path is planned in either mode, so the constraints need
none of the translation between functional and test constraints that
*At-speed multicycle path testing* (sections 1 and 2) describes.

Floorplan
---------

The die is a tall rectangle. The west and east pad columns set the height,
52% core utilization sets the width, and the outline is fixed from the
measured area at RTL freeze.

.. list-table:: Die height (planned)
   :header-rows: 1

   * - item
     - um
   * - 32 pads of 80 um
     - 2,560
   * - 12 I/O fillers of 10 um beside the six supply pads of the column
     - 120
   * - two corners of 180 um
     - 360
   * - bond pad and seal ring, 140 um at each end
     - 280
   * - die height
     - 3,320

The west and east columns each hold 26 signal pads and six supply pads. The
north and south sides hold four signal pads and four supply pads each.

.. list-table:: Core and die width at RTL freeze (measured, commit ``d60e4df``)
   :header-rows: 1

   * - item
     - value
   * - core height, between the pad rows less the 40 um margin, on the row grid
     - 2,596.86 um
   * - standard cells of the synthesized netlist, registers at the size of
       their scan twins, buffers aside
     - 508,115 um2
   * - SRAM, 10 x 150,102 um2
     - 1,501,024 um2
   * - core area at 52%, (0.508 + 1.501) / 0.52
     - 3.864 mm2
   * - core width, 3.864 mm2 / 2,596.86 um
     - 1,488.00 um
   * - die width, core plus 2 x 40 um margin plus 2 x 320 um of pads, bond
       pad and seal ring, on the 2 um grid
     - 2,208 um
   * - die
     - 2,208 x 3,320 um

The clock trees, timing repair, hold buffers and the scan enable tree then add
cells, so the routed core is 54.3% full (first routed run). The flow keeps the
outline above as ``DIE_AREA`` and ``CORE_AREA`` from RTL freeze on.

The 40 um core margin on each side holds the supply ring.

The banks form one column with their long edges horizontal, in mirrored pairs
whose pin edges face a shared horizontal channel. Ten banks stack to
1,913 um of the 2,597 um core height, which leaves about 680 um for the five
channels, the gaps between pairs and the column ends. Across the core, 70% of
the width left beside the banks and their 25 um halos lies west of the column
and 30% east of it, so the column sits east of centre.

- The pad registers sit beside their pads. The FIFO and the correlator sit at
  mid-height near the west edge, under a lower placement density, because
  each soft symbol fans out to 16 adder trees there. The sync state machine,
  aligner and router follow eastward toward the channel mouths.
- Write data enter each channel from its west end. Read data are captured
  beside the pins, multiplexed by pair in the channel, and leave at the east
  end to the read mux and the east boundary registers.
- SPI and the register file sit south, near their pads. The BIST controller
  sits at the south end of the column. The clock, reset and test pads are
  north.
- Signals use Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so the
  channels carry the bank wiring and Metal5 straps over the macros stay out of
  the channels.

Power and clock distribution
----------------------------

A TopMetal1 and TopMetal2 ring, fed from the five VDD and five VSS core pads,
carries a TopMetal1 vertical and TopMetal2 horizontal mesh of 10 um straps at
a 120 um pitch. Metal5 straps of 4 um at a 20 um pitch cross each bank's
Metal4 supply pins and stop at its edges, out of the channels. Metal1 and
Metal5 both run horizontally in this kit, so the Metal1 rails of the rows join
the TopMetal1 straps through via stacks rather than through Metal5 straps. The
supply is analysed at the slow corner with the ten core pads as the only
sources.

IR drop
~~~~~~~

The limit is 2% per rail at 1.25 times the peak workload power, the workload
being full-rate random payload over all eight channels. Static drop scales
with current, so the limit is 2% / 1.25 = 1.6% per rail at the workload's
power, 17.3 mV at 1.08 V. The chip is one level, so the whole limit
belongs to it.

Current density
~~~~~~~~~~~~~~~

The DC current density on each supply segment and via, pad connections
included, must stay under 60% of the technology LEF limit at 1.25 times the
workload power, which is 60% / 1.25 = 48% at the workload's power.

.. list-table:: Supply current limits at the workload's power
   :header-rows: 1

   * - layer
     - LEF limit
     - 48% of it
   * - Metal1
     - 1 mA/um
     - 0.48 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.96 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.19 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.67 mA per cut
   * - TopMetal1
     - 15 mA/um
     - 7.2 mA/um
   * - TopVia2
     - 10 mA per cut
     - 4.8 mA per cut
   * - TopMetal2
     - 16 mA/um
     - 7.68 mA/um

Clock trunk
~~~~~~~~~~~

The ``core_clk`` trunk is the pad net and the chain of tree buffers below it
down to the first net that branches: four nets in release 1.1, from the north
pad to the inverter whose output feeds the first three branches. Every net of
the trunk carries the whole tree's switching current and sits in series with
every sink, so it is routed with a non-default rule of twice the minimum
width and twice the minimum spacing of its layer. That is 0.40 um wide and
0.42 um apart on Metal2 to Metal5, and 0.32 um wide and 0.36 um apart on
Metal1. Below the first branch the tree uses default rules. The rule is
assigned by the clock-tree hook after the tree is built, by walking down from
the pad, and the clock trunk check judges every net on the rule together with
every net of the same walk on the routed layout.

Sign-off checks the spacing of a net with a non-default rule against the
technology LEF's spacing, not against the rule's. The doubled spacing of the
trunk therefore rests on the router, which honours the rule, and on the
project's clock trunk check alone.

Bank clocks
~~~~~~~~~~~

A bank holds its inputs longer than a register's clock-to-output. At the
fast corner its hold time is 0.34 ns behind a sharp clock edge, against
0.14 ns of clock-to-output of the registers that drive it, and at the slow
corner 0.77 ns against 0.39 ns. With the bank and its registers clocked in
step, every bank input misses hold by about 0.24 ns (fast) and 0.55 ns (slow)
and needs delay: release 1.0 padded them with strings of up to eight cells.

Instead each bank's clock pins (``A_CLK`` and ``A_BIST_CLK``) hang on a
buffer of their own, fed from a higher level of the ``core_clk`` tree, so the
bank is clocked ahead of its registers. The clock-tree hook measures the hold
at the bank's inputs at both corners on the placement estimates, walks up the
tree from the bank's leaf over nets of the same sense, and takes the first
level that leaves every input ``BANK_HOLD_TARGET`` (0.15 ns) of hold at both
corners. The lead this takes is the shortfall plus the target: about
0.39 ns at the fast corner and 0.70 ns at the slow one, before the wire. The
hook logs the lead it measured for each bank. The buffer (``sg13g2_buf_8``)
sits in the channel beside the bank's clock pins, outside the keep-out, because
the bank's hold time grows with the slew at its clock pin: behind 600 um of
wire it was 0.89 ns at the fast corner instead of 0.34 ns.

.. list-table:: Bank clock lead, release 1.1 (clock-tree hook, placement estimates)
   :header-rows: 1

   * - corner
     - lead
     - worst input hold
     - worst input setup
     - worst read-data setup
   * - fast
     - 0.27 to 0.41 ns
     - +0.16 ns
     - +5.27 ns
     - +6.07 ns
   * - slow
     - 0.71 to 1.01 ns
     - +0.32 ns
     - +1.83 ns
     - +1.97 ns

The read data then leave the bank earlier by the same lead, which their
capture registers gain at the slow corner. The bank inputs give up as much
setup, of which they keep more than 1.8 ns. The table holds the placement
estimates of release 1.1, and the figures measured at the fast grade are
given in Speed grades.

Hold repair
~~~~~~~~~~~

Hold is repaired once, in the ECO stage on the routed layout, in both modes
at both corners. The repairs behind the clock tree and after global route
keep to setup, since their estimates put about 0.2 ns more delay on the
short paths into the banks than extraction does. The ECO extracts the layout
as sign-off does, with the technology LEF's via resistance and a file for
each corner whose capacitance is scaled by 0.88 (fast) and 1.12 (slow), and
leaves the nets between ports and pads at their pin capacitance. Every end
under the hold margin gets one delay cell sized to its shortfall
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``, or ``sg13g2_buf_1`` for a few
hundredths of a nanosecond), shared by all the ends of its net that miss
too; a net whose loads all miss hands its cell up to the buffer that drives
it. No cell is placed where it would take an end's setup at the slow corner
below 0.1 ns. The cells are placed, routed and extracted again in passes
until no end is left under the margin.

The margin is 0.13 ns: the 0.10 ns target at sign-off and 0.03 ns for the
difference between the two extractions. On the release layout the flow's
hold slack at the fast corner exceeds sign-off's by at most 0.017 ns on the
ends within 0.3 ns of slack, and by 0.008 ns for 99% of all ends.

``scan_en`` gets delay cells at its pad where its measure asks for them (one
on the release 2.0 layout, see Test structure). The ends are measured again
once that cell is in, so the repair adds only what it leaves missing.
``out_ready`` needs no hold delay. Test mode blocks the ready pads ahead of
their capture registers, so in ``shift`` the pad path is constant (see Speed
grades). Releases 1.0 to 1.2 put a chain of four ``sg13g2_dlygate4sd3_1`` and
one more delay cell on each ``out_ready`` path for shift hold, at a cost of
about 2.5 ns of functional setup.

Decoupling fill
~~~~~~~~~~~~~~~

The gaps in the core rows are filled with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` ahead of the plain fillers, before detailed routing, so
that the router keeps pin access clear of their Metal1. The rows end at the
banks' keep-outs, and the ECO stage puts a decap cell back only where no new
cell took its place. The release layout holds 108,114 decap cells: 3.74 nF
between ``VDD`` and ``VSS`` at the typical corner (3.56 nF at the slow one),
with 83 uW of leakage at the typical corner and 21 uW at the slow one, from
the kit's netlists and Liberty (``make decap-figures``).

Spare cells and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the layout carries 391 spare cells, about 2% of the logic
cells, in 17 clusters of the same 23-cell kit: inverters and buffers in the
drive strengths that repair uses, NAND2, NOR2, AND2, OR2, XOR2, a 2:1
multiplexer, a hold delay cell, two scan flops and their tie cells. The
clusters are shared out among the west field, the channels, the east field
and the SPI and reset logic in proportion to the logic placed there, and
placed after global placement clear of the bank keep-outs and the
``core_clk`` trunk (``flow/spares.tcl``). Combinational spares have their
inputs tied and their outputs open and are ``dont_touch``. The spare flops
are on the ungated ``core_clk`` tree and the core reset, with D tied low,
and sit in the scan chains, so that a flop put to use is already clocked and
tested. The integration notes list the spares by type and region.

A functional change to a signed-off layout is made in the metal layers
alone. The RTL, model and bench change is a patch in ``eco/`` that make
applies to a copy, and a script on the base's final database connects
spares and moves pins by query, then reroutes only the nets whose pins
changed. Its own sign-off configuration holds the same limits and a
``[frozen]`` table that keeps the base layers, placement, pins, pin order,
outline and clock tree. Release 1.2's replay flag is made so from nine
spares (run record "Replay flag as a metal-only ECO").

Verification
------------

A SystemVerilog reference model and a self-checking top-level testbench are
written from the Chakwal-FSD interface alone, independently of the RTL.
The bench checks each output word against the model. Each run below is
selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - full-rate random payload over all buffers, all streams ready. Prints
       ``throughput_mbps`` and ``tag_latency_cycles`` and gives the activity
       for power.
   * - ``latency``
     - frames for an idle, ready stream while another stream drains a backlog
   * - ``single``
     - all traffic on one stream at full rate, no drop
   * - ``sync``
     - all offsets, patterns and inversions, false markers, slips, flywheel,
       phase slips in lock
   * - ``router``
     - shared buffers with interleaved counts and a real gap, first frames,
       disabled VCID, wrong SCID, full buffer
   * - ``ready``
     - readies toggled in mid-frame, stop rule asserted on every word
   * - ``rx``
     - receive reset in mid-traffic, ``sym_valid`` and ``sym_clk`` stopped in
       mid-frame, symbols in the first cycle after the reset
   * - ``tx``
     - transmit reset with a backlog, ready in the first cycle after it, stream
       remap with a stopped stream
   * - ``spi``
     - first transfer after ``rst_n``, aborted transfer, ``spi_cs_n`` raised
       after the last bit, chip reset in mid-traffic
   * - ``maps``
     - channel map and stream map rewritten in mid-frame
   * - ``bist``
     - request refused during traffic, pass on every bank, reset bits cleared
       during BIST

Scripts of the project cover scan shift through all chains, a four-state
reset simulation in which no control output is unknown, BIST with a faulty
bank, the latency at the pads, current density, the clock trunk rule and the
floorplan (utilization, pads, banks, layers, supplies, chains). The skew of the
registers on port paths is judged by sign-off timing.

Targets
-------

Measured figures are those of the release 2.0 run (``release_2_0``), fast
grade first, then the standard grade on the same layout.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - checked by
     - measured
   * - clock
     - ``core_clk`` at 143.75 MHz in the fast grade and 115 MHz in the
       standard grade, slow corner 1.08 V 125 C, hold also at the fast
       corner
     - sign-off timing, modes ``func`` and ``shift``, in each grade's
       configuration
     - functional mode: worst setup +0.335 ns (bank 7 read data) and
       +2.074 ns; ``out_ready`` +0.685 ns and +4.163 ns; worst hold
       +0.126 ns at both. In ``shift`` the scan-in latches borrow time and
       read zero slack at their inputs
   * - port budgets
     - as in Port budgets
     - sign-off timing
     - met at both grades; port register skew within the sign-off bound,
       the late-clocked ready capture registers listed apart
   * - scan
     - 16 chains shifting at 25 MHz
     - sign-off timing, mode ``shift``, and the scan shift simulation
     - 16 chains of 111 to 392 flops, spare flops included; shift mode met
       at every corner
   * - pinout and outline
     - as in Floorplan
     - floorplan check
     - met; die 2,208 x 3,320 um
   * - throughput
     - at least 800 Mbps
     - ``workload``
     - 800.0 Mbps at both grades
   * - tag latency
     - at most 22 core cycles
     - ``latency``, ``workload`` and the latency check at each grade
     - 18.84 cycles in the bench and 20.40 with the east pad delay at the
       fast grade; 18.30 and 19.55 at the standard grade
   * - utilization
     - 52% at RTL freeze
     - floorplan check
     - 52.7% placed, 54.4% routed, spare cells included
   * - IR drop
     - 2% per rail at 1.25 times the peak workload, so 1.6% at the
       workload's power
     - sign-off power grid and IR drop, at each grade's workload
     - 0.34% (VDD) and 0.36% (VSS) at the fast grade, 0.29% and 0.30% at
       the standard grade
   * - current density
     - 60% of the LEF limit at 1.25 times the peak workload, pad
       connections included, so 48% at the workload's power
     - current-density check at each grade
     - worst 26.6% and 21.2% of the LEF limit (Metal1 rail of VSS); pad
       connections at most 1.8% and 1.6% at 1.25 times
   * - clock trunk
     - double width and spacing from the pad through the first buffer levels
     - clock trunk check
     - the four nets from the pad to the first branching net on the rule,
       pin tapers aside
   * - routing layers
     - signals Metal1 to Metal5, supply on Metal5, TopMetal1 and TopMetal2
     - floorplan check
     - met (sign-off routing, floorplan check)
   * - memory BIST
     - March C- passes on every macro in final-netlist simulation
     - ``bist`` and the BIST check on the final netlist at each core period
     - passes at 6.956 ns and 8.695 ns; a stuck bit in bank 3 is reported
       as bank 3
   * - cells
     - about 20,500 planned, corrected from 31,000 at the first synthesis
     - first synthesis
     - 19,952 logic cells at ten buffers, synthesized at 6.956 ns, with
       391 spares in the layout

Speed grades
------------

From release 2.0 the chip is made in two speed grades, which differ only in
the core clock. The fast grade runs ``core_clk`` 1.25 times as fast as the
standard grade. One layout serves both. It is built against the fast grade's
constraints, and sign-off judges the same GDS at the clocks of each grade,
in the configurations ``chakwal_fast`` and ``chakwal``. The symbol, SPI and
scan shift clocks, the uncertainty and derates, the port budgets and board
loads of Port budgets, the pinout and outline of Floorplan and the contract
of the Chakwal-FSD interface are the same at both grades. The ready stop
rule keeps N = 3, and the tag latency limit stays at 22 core cycles.

.. list-table:: Clocks of the two grades
   :header-rows: 1

   * - clock
     - standard grade
     - fast grade
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - 6.956 ns (143.75 MHz)
   * - ``core_clk_div2``, ``out_clk``
     - 17.39 ns (57.5 MHz)
     - 13.912 ns (71.875 MHz)
   * - ``sym_clk``
     - 10.0 ns (100 MHz)
     - 10.0 ns (100 MHz)
   * - ``spi_sck``
     - 100 ns (10 MHz at most)
     - 100 ns (10 MHz at most)
   * - scan shift, each clock pad
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
   * - tag latency limit, 22 core cycles
     - 191.3 ns
     - 153.0 ns
   * - ``core_clk`` edge to edge, less the setup uncertainty
     - 8.435 ns
     - 6.696 ns

The fast grade takes 1.739 ns from each ``core_clk`` cycle and 3.478 ns from
each ``out_clk`` cycle. The figures below were measured on release 1.2's
routed database timed at the fast grade's constraints, in ``func``, with
setup at the slow corner and hold at the fast corner (the fast-grade run
record). Six of the 13,156 setup endpoints miss: the four ``out_ready``
captures and two address bits of bank 5. Hold at the fast corner is
+0.114 ns or more on every path, and the electrical and clock checks pass.
Each structure that the faster clock tightens is given below with its fix,
and the paths that keep their margin follow them.

Ready capture
~~~~~~~~~~~~~

``out_ready`` arrives 8.0 ns after ``out_clk`` leaves its pad and is
captured at the next edge of ``core_clk_div2``. At the slow corner
``out_clk`` reaches its pad 4.34 ns after the capture register's clock,
common-path pessimism removed, and that time is lost to the budget.

.. list-table:: Ready capture at the fast grade
   :header-rows: 1

   * - item
     - figure
   * - budget at the slow corner
     - 0.96 ns for the port and the input pad, which is 13.912 ns less 8.0 ns
       of board delay, 4.34 ns of clock lag, 0.26 ns of uncertainty and
       0.35 ns of setup (4.44 ns at the standard grade)
   * - measured on release 1.2
     - setup -2.718 to -2.734 ns on the four captures (``out_ready[2]``
       worst), hold +2.866 ns
   * - cause
     - In ``shift`` the pad path is timed against the ``core_clk`` pad with a
       0 ns minimum input delay, while the capture register is clocked
       1.1 ns (fast) to 2.5 ns (slow) down the tree. Release 1.2 meets that
       hold with four ``sg13g2_dlygate4sd3_1`` and an ``sg13g2_buf_1`` at
       each pad, which take 2.66 ns of functional setup at the slow corner.
       Without them the path still misses by about 0.07 ns, because the
       port and the pad take 1.04 ns.
   * - fix
     - ``test_mode`` blocks the ready pads (``out_ready`` and not
       ``test_mode``) ahead of a new capture stage, ``ready_capture``. In
       ``shift``, where case analysis holds ``test_mode`` high, the pad path
       is constant and needs no hold, and the delay cells at the pads are
       left out. Each ``ready_capture`` register takes its clock through
       ``sg13g2_dlygate4sd3_1`` delay cells, inserted after the tree by the
       clock-tree hook one at a time until the register's setup at slow
       reaches 0.35 ns on placement estimates. The release 2.0 layout has
       two on each register, about 1.09 ns (slow) and 0.52 ns (fast) late. ``ready_q``, the
       second stage, is clocked in step with the other east registers, which
       keeps the skew off the arbiter's paths. Both sign-off configurations
       list the late-clocked registers as registers clocked apart for pin
       timing, with this reason.
   * - hold cost at the fast corner
     - 0.52 ns on the paths into ``ready_capture``. The pad path keeps
       +1.494 ns in ``func`` at the fast corner on the release 2.0 layout,
       and the hold ECO repairs the scan step into each register where it
       falls under the margin. The 16 delay cells
       and four buffers at the pads are no longer needed.
   * - latency cost
     - one ``out_clk`` cycle more in the reaction to ``out_ready``, inside
       N = 3. None on the tag word.

Scan capture no longer observes the four ``out_ready`` pad inputs and the
pad side of the blocking gates. Their stuck-at faults are left to the
functional test. The ready registers themselves stay in the scan chains.

Bank read and input
~~~~~~~~~~~~~~~~~~~

The bank's slow Liberty gives up to 6.73 ns from ``A_CLK`` to ``A_DOUT``.
With the 5% late derate and the 260 ps uncertainty that is 7.32 ns, over the
6.956 ns period, so a read captured in the next cycle needs about 0.4 ns of
bank clock lead before the wire and the capture register's setup are
counted. The lead moves slack between a bank's read side and its input side,
so their sum decides. Below a sum of about +0.2 ns no lead leaves both sides
a margin, and the bank would need a structural change.

.. list-table:: Bank read and input at the fast grade
   :header-rows: 1

   * - item
     - figure
   * - budget at the slow corner
     - 6.696 ns on each side. The read side needs 7.06 ns of derated access,
       so the lead must exceed 0.37 ns, and the input side has 6.696 ns
       less the lead.
   * - measured on release 1.2
     - read sides +0.307 (bank 8) to +0.989 ns, input sides +0.802 to
       +2.927 ns, sums +1.737 (bank 1) to +3.255 ns (bank 6)
   * - cause
     - the period is 1.739 ns shorter, while the access time and the lead
       that hold sets stay as they were
   * - fix
     - none in the structure, because every sum is well above +0.2 ns. The
       clock-tree hook keeps choosing each bank's lead by measured hold, with
       ``BANK_HOLD_TARGET`` (0.15 ns) at both corners, as in Bank clocks, and
       the read sides keep +0.3 ns or more.
   * - hold cost at the fast corner
     - none, the lead is set by hold as before
   * - latency cost
     - none

Router to bank registers
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Router to bank registers at the fast grade
   :header-rows: 1

   * - item
     - figure
   * - budget at the slow corner
     - 6.696 ns edge to edge (8.435 ns at the standard grade)
   * - measured on release 1.2
     - -0.034 and -0.018 ns, ``address_q[3]`` and ``address_q[0]`` of bank 5
       from ``u_router.write_buffer[0]``. Hold +0.594 ns.
   * - cause
     - Three weak cells drive long wires and take 2.59 ns: an
       ``sg13g2_a22oi_1`` with 78 fF and a 1.03 ns slew, then an
       ``sg13g2_nand2b_2`` and an ``sg13g2_nor2_1`` of 0.86 to 0.88 ns each.
       The netlist was synthesized and repaired at 8.695 ns.
   * - fix
     - Synthesis, placement repair and the hold ECO all work against the
       fast grade's 6.956 ns. The RTL is unchanged.
   * - hold cost at the fast corner
     - none
   * - latency cost
     - none

BIST compare
~~~~~~~~~~~~

.. list-table:: BIST compare at the fast grade
   :header-rows: 1

   * - item
     - figure
   * - budget at the slow corner
     - 6.696 ns edge to edge (8.435 ns at the standard grade)
   * - measured on release 1.2
     - +0.038 ns in bank 6, ``expect_q`` to ``bist_fail``, then +0.667 ns in
       bank 5. Hold +0.155 ns or more.
   * - cause
     - ``expect_q`` fans out to the 64-bit compare, which spans the bank's
       whole pin edge in one cycle. Synthesis and repair at 6.956 ns left
       it at +0.096 ns on the first fast-grade layout, under the 0.10 ns
       target.
   * - fix
     - the compare is registered in eight byte lanes beside the read data
       registers, and ``bist_fail`` takes their OR one cycle later. The
       BIST controller waits seven cycles instead of six after the last
       read before it loads the fail flags. On the release 2.0 layout the
       worst compare has +3.6 ns.
   * - hold cost at the fast corner
     - none
   * - latency cost
     - one core cycle at the end of a BIST run; none on any frame

Tag latency
~~~~~~~~~~~

The steps on ``sym_clk`` and the east clock-to-pad delay are fixed in
nanoseconds, so at the fast grade they take more core cycles. A ``sym_clk``
period is 1.44 core cycles instead of 1.15.

.. list-table:: Tag latency at each grade (bench at each period, clock-to-pad of release 1.2)
   :header-rows: 1

   * - item
     - standard grade
     - fast grade
   * - limit
     - 22 cycles (191.3 ns)
     - 22 cycles (153.0 ns)
   * - bench, at the RTL pads
     - 18.30 cycles
     - 18.84 cycles
   * - east clock-to-pad, 10.55 ns at the slow corner
     - 1.21 cycles
     - 1.52 cycles
   * - total
     - 19.51 cycles
     - 20.36 cycles
   * - margin
     - 2.49 cycles
     - 1.64 cycles

Nothing is added on the tag path. The new ready stage is not on it, because
the tag word of an idle, ready stream does not wait for the ready registers.
The latency check reads the core period of the grade that it judges.

Paths that keep their margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These structures were measured on release 1.2 at the fast grade and need no
change. Sign-off at the fast grade judges them on the new layout.

.. list-table:: Other structures at the fast grade (release 1.2 layout)
   :header-rows: 1

   * - structure
     - setup, slow (ns)
     - hold, fast (ns)
   * - correlator
     - +1.119
     - +0.132
   * - sync state machine
     - +0.451
     - +0.146
   * - aligner
     - +3.251
     - +0.158
   * - router
     - +0.638
     - +0.131
   * - stream arbiter
     - +0.156
     - +0.132
   * - read data to the arbiter
     - +0.566
     - +0.336
   * - ``ready_q`` to the arbiter's reserved registers
     - +0.356
     - +0.251
   * - clock-gate enables
     - +0.369
     - +0.321
   * - east boundary registers
     - +4.405
     - +0.126
   * - register file
     - +1.048
     - +0.136
   * - BIST controller
     - +0.850
     - +0.153

Each step at the grade's period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout is built once, for the fast grade. Synthesis and every repair of
the flow are constrained at 6.956 ns, and the hold ECO times the fast grade's
functional constraints together with the shift constraints. The functional
constraints of the two grades share one body and differ in the core period
alone. The project's checks judge the grade of the sign-off run that they
follow. The latency check reads the core period from that run's report
(``period_core_clk_ns``) instead of a fixed 8.695 ns, and a bad case of
21.3 cycles, which passes at 8.695 ns and fails at 6.956 ns, shows that it
does. The BIST simulation with a faulty bank runs at the grade's core
period. ``make signoff`` builds the layout once and runs the sign-off of both
configurations, each followed by the project's checks.

Six-buffer derivative
---------------------

Chakwal-FSD-6 is a lower-cost, pin-compatible version of the chip with six
buffers instead of ten. Each buffer is still one 512x64 bank of four frames,
so the chip holds 24 frames instead of 40. Function, throughput, tag latency,
the registers, the interface contract, the pinout and pad order and both speed
grades are those of Chakwal-FSD. The RTL, model and testbench are shared. The
define ``CHAKWAL_BUFFERS`` sets the package default of ``NUM_BUFFERS`` (10
when it is not given), and the derivative's design files pass
``CHAKWAL_BUFFERS=6`` to the RTL and the testbench. The top module stays
``chakwal``.

.. list-table:: What differs from Chakwal-FSD
   :header-rows: 1

   * - item
     - Chakwal-FSD
     - Chakwal-FSD-6
   * - ``NUM_BUFFERS``, ``BUFFERS`` register
     - 10
     - 6
   * - frames held
     - 40
     - 24
   * - ``BIST_RESULT``, used ``STREAM_MAP`` fields
     - bits 9 to 0, buffers 0 to 9
     - bits 5 to 0, buffers 0 to 5
   * - channel map entries that drop their frames (``DROP_VCID``)
     - buffer 10 to 15
     - buffer 6 to 15
   * - die
     - 2,208 x 3,320 um
     - 1,776 x 3,320 um
   * - sign-off configurations
     - ``chakwal``, ``chakwal_fast``
     - ``chakwal6``, ``chakwal6_fast``

Storage per stream
~~~~~~~~~~~~~~~~~~

A stream whose ready stays low keeps its frames in its own buffers. Once
they are full, further frames of the channels mapped to those buffers are
dropped and counted in ``DROP_FULL``, while the other streams go on. At the
full input rate a frame takes about 10.24 us (8,192 bits at 800 Mbps). The
host can give a stream more buffers with ``STREAM_MAP``.

.. list-table:: Buffers and frames of each stream with the reset stream map (buffer b on stream b mod 4)
   :header-rows: 1

   * - stream
     - Chakwal-FSD
     - Chakwal-FSD-6
   * - 0
     - buffers 0, 4, 8: 12 frames, about 123 us
     - buffers 0, 4: 8 frames, about 82 us
   * - 1
     - buffers 1, 5, 9: 12 frames, about 123 us
     - buffers 1, 5: 8 frames, about 82 us
   * - 2
     - buffers 2, 6: 8 frames, about 82 us
     - buffer 2: 4 frames, about 41 us
   * - 3
     - buffers 3, 7: 8 frames, about 82 us
     - buffer 3: 4 frames, about 41 us

Outline
~~~~~~~

The pad columns set the height, 3,320 um as in the parent. The width is the
wider of two figures, 52% core utilization and the bank column with its
halos and two routing strips. The banks block Metal1 to Metal4 and Metal5
runs east-west, so every wire between the channels and the logic runs
north-south on Metal2 and Metal4 in the strips beside the column.

.. list-table:: Core and die width (measured at the derivative's first floorplan)
   :header-rows: 1

   * - item
     - value
   * - core height, as in the parent
     - 2,596.86 um
   * - standard cells of the synthesized netlist, registers at the size of
       their scan twins, buffers aside (17,950 logic cells)
     - 456,029 um2
   * - SRAM, 6 x 150,102 um2
     - 900,614 um2
   * - core width at 52%, (0.456 + 0.901) mm2 / 0.52 / 2,596.86 um
     - 1,005 um
   * - bank column, 784.48 um and two 25 um halos
     - 834.48 um
   * - two routing strips of 110.76 um, sized by the vertical tracks that
       cross them (next table)
     - 221.52 um
   * - core width, the wider figure, on the site grid
     - 1,056.00 um
   * - die width, core plus 2 x 360 um of ring, pads, bond pad and seal ring
     - 1,776 um
   * - die
     - 1,776 x 3,320 um, 5.896 mm2, 19.6% below the parent
   * - utilization at the floorplan
     - 49.5%

The strips were measured at the derivative's global route. Each strip holds
230 tracks on each of Metal2 and Metal4. The router keeps 35% of Metal2 and
85% of Metal4 for signals, about 2.5 tracks per um. Read data are captured
beside the bank pins and multiplexed by pair in the channel, so no raw read
bit crosses a strip. What crosses are the multiplexed read words, the
write, address and BIST buses, the bank enables, clocks, scan and the wires
of the logic that the placer puts in the strips.

.. list-table:: Vertical tracks crossing the strips at mid-height of each bank, global route of the signed-off layout
   :header-rows: 1

   * - bank (cut, um)
     - west strip
     - east strip
   * - 0 (991.5)
     - 89 of 277, 32%
     - 16 of 275, 6%
   * - 1 (1,302.9)
     - 173, 62%
     - 178, 65%
   * - 2 (1,504.2)
     - 212, 77%
     - 211, 77%
   * - 3 (1,815.5)
     - 304, 110%
     - 259, 94%
   * - 4 (2,016.9)
     - 281, 101%
     - 156, 57%
   * - 5 (2,328.2)
     - 52, 19%
     - 197, 72%

Two cuts of the west strip exceed the usable share, which the router meets
by detours into the neighbouring gcells. It ended with one track of overflow
on one gcell edge, and detailed routing with no violation. A core 30 um wider
did not lower the worst cut, because the placer filled the wider strip with
cells. The read wiring was therefore left as it is.

Floorplan
~~~~~~~~~

The column of three mirrored pairs is 1,528 um tall with 120 um channels. It
is centred across the core and up its height, so both strips carry traffic
and the logic has full-width fields of about 510 um at both ends. The
receive path (FIFO, correlator, sync and aligner) sits in the north field
near the west pads. The lower placement density that the parent sets for the
correlator stays where the parent's rule puts it, west of the column at
mid-height, which in the derivative is the west strip. The correlator was
placed in the north field at the normal density and routed clean there. The
router's VCID tables fill the south field. The buffer control and read
capture lie in the channels and strips, the register file and SPI in the
west strip, and the output port beside the east pads. A column at the south
end with all logic north was also tried. It routed as well but gave 0.22 ns
less setup at global route, because the south banks lie far from the logic
that writes them.

Other settings follow the parent: ring, mesh and bank straps, the clock
trunk rule, 16 scan chains (107 to 347 flops), March C- BIST over six banks,
15 spare clusters of 23 cells by region (2% of the logic cells), decap fill,
one hold ECO and a GDS with seal ring and fill. Each bank's clock lead is
taken past the level that hold needs for as long as the worse of its read
and input setup at the slow corner still improves. The parent keeps its
hold-only rule.

Deep-buffer derivative
----------------------

Chakwal-FSD-8D is a pin-compatible version of the chip for stations whose
recorder can pause for longer. It has eight buffers, and each buffer is one
1024x64 bank (``RM_IHPSG13_1P_1024x64_c2_bm_bist``) of eight frames, so the
chip holds 64 frames instead of 40. The top module ``chakwal``, the ports,
the pinout, pad order and pad sides, the ten supply pads, throughput, the
tag latency limit, the registers, the interface contract and both speed
grades are those of Chakwal-FSD. The RTL, model and testbench are shared.
The derivative's design files (``design8d.json``, ``design8d_fast.json``)
pass ``CHAKWAL_BUFFERS=8`` and ``CHAKWAL_DEEP_BANKS`` to the RTL and the
testbench. The second define sets the package's bank depth ``BANK_WORDS`` to
1,024 words instead of 512, from which the frames per buffer, the slot count
and the bank address width follow, and ``buffer_bank`` picks the macro by the
same define. ``make PRODUCT=chakwal8d`` builds the derivative with its own
flow settings (``flow/chakwal8d.mk``, which include the parent's), build
folders and hand-off.

.. list-table:: What differs from Chakwal-FSD
   :header-rows: 1

   * - item
     - Chakwal-FSD
     - Chakwal-FSD-8D
   * - ``NUM_BUFFERS``
     - 10
     - 8
   * - frames per buffer (``SLOTS_PER_BUFFER``)
     - 4
     - 8
   * - frames held
     - 40
     - 64
   * - ``BUFFERS`` register
     - ``0A``
     - ``18``, eight buffers and depth code 1
   * - bank macro
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um, 9-bit
       address
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 x 336.46 um, 10-bit
       address
   * - BIST
     - March C- over 512 words, about 5,200 core cycles
     - March C- over 1,024 words, about 10,250 core cycles
   * - ``BIST_RESULT``, used ``STREAM_MAP`` fields
     - bits 9 to 0, buffers 0 to 9
     - bits 7 to 0, buffers 0 to 7
   * - channel map entries that drop their frames (``DROP_VCID``)
     - buffer 10 to 15
     - buffer 8 to 15
   * - die
     - 2,208 x 3,320 um
     - 2,764 x 3,320 um
   * - sign-off configurations
     - ``chakwal``, ``chakwal_fast``
     - ``chakwal8d``, ``chakwal8d_fast``

As in the parent, one layout is built against the fast grade's constraints,
and ``chakwal8d_fast`` (143.75 MHz) and ``chakwal8d`` (115 MHz) judge it at
the clocks of each grade.

The range guards on slot numbers (``word_err``, ``popped_next``) now also
hold when the slot count is a power of two (see Depth-dependent RTL), so
eight buffers of four frames, 32 slots, work as well as the other counts.
The supported builds are 6 to 10 buffers of four frames and 8 buffers of
eight frames. The testbench is run at each of them at both grades' core
periods (``make bench-counts``).

Storage per stream
~~~~~~~~~~~~~~~~~~

With the reset stream map every stream of the derivative has two buffers of
eight frames. A recorder can therefore stop one stream for about 164 us of
full-rate input to its channels before their frames are dropped and counted
in ``DROP_FULL``, against 123 us on streams 0 and 1 and 82 us on streams 2
and 3 of the parent. The four streams hold the same 16 frames each. The host
can still give a stream more buffers with ``STREAM_MAP``.

.. list-table:: Buffers and frames of each stream with the reset stream map (buffer b on stream b mod 4)
   :header-rows: 1

   * - stream
     - Chakwal-FSD
     - Chakwal-FSD-8D
   * - 0
     - buffers 0, 4, 8: 12 frames, about 123 us
     - buffers 0, 4: 16 frames, about 164 us
   * - 1
     - buffers 1, 5, 9: 12 frames, about 123 us
     - buffers 1, 5: 16 frames, about 164 us
   * - 2
     - buffers 2, 6: 8 frames, about 82 us
     - buffers 2, 6: 16 frames, about 164 us
   * - 3
     - buffers 3, 7: 8 frames, about 82 us
     - buffers 3, 7: 16 frames, about 164 us

Depth-dependent RTL
~~~~~~~~~~~~~~~~~~~

The released RTL assumed four frames per bank in more places than the slot
count. Left as they were, buffer 0's fifth frame would overwrite its fourth
while both are queued, slot 8 would map to bank 2, and BIST would never test
words 512 to 1,023 (DD-4). Every such item now follows from three package
parameters, which in turn follow from ``BANK_WORDS`` and the 128 words of a
slot (``WORDS_PER_SLOT``).

.. list-table:: Package parameters of the bank depth
   :header-rows: 1

   * - parameter
     - derivation
     - four frames
     - eight frames
   * - ``BANK_WORDS``
     - 1,024 under ``CHAKWAL_DEEP_BANKS``, otherwise 512
     - 512
     - 1,024
   * - ``BANK_ADDRESS_BITS``
     - ``$clog2(BANK_WORDS)``
     - 9
     - 10
   * - ``SLOTS_PER_BUFFER``
     - ``BANK_WORDS / WORDS_PER_SLOT``
     - 4
     - 8
   * - ``SLOT_INDEX_BITS``
     - ``$clog2(SLOTS_PER_BUFFER)``
     - 2
     - 3

.. list-table:: Items that depend on the bank depth
   :header-rows: 1

   * - item
     - module
     - as released
     - now
   * - buffer of a slot, ``buffer_of``
     - ``frame_buffer``
     - ``slot >> 2``
     - ``slot >> SLOT_INDEX_BITS``
   * - free-slot search
     - ``frame_buffer``
     - priority over four occupancy bits
     - ``first_free`` over the buffer's ``SLOTS_PER_BUFFER`` bits, the last
       slot when all are taken
   * - ``buffer_full``
     - ``frame_buffer``
     - AND of the buffer's ``SLOTS_PER_BUFFER`` occupancy bits
     - unchanged
   * - write and read address
     - ``frame_buffer``
     - ``{slot[1:0], word}``, 9 bits
     - ``{slot[SLOT_INDEX_BITS-1:0], word}``, ``BANK_ADDRESS_BITS``
   * - slot range guards of ``word_err`` and ``popped_next``
     - ``frame_buffer``
     - slot number below the slot count, which the slot width truncates to
       zero at a power of two, so that the guard always fails there
     - ``in_table``, true for every slot when the count is a power of two
       and otherwise the comparison as released
   * - BIST address and its last word
     - ``mbist_ctrl``, ``buffer_bank``
     - 9 bits, ``9'h1FF``
     - ``BANK_ADDRESS_BITS``, ``BANK_WORDS - 1``
   * - bank macro
     - ``buffer_bank``
     - 512x64
     - 1024x64 under ``CHAKWAL_DEEP_BANKS``
   * - ``BUFFERS[5:4]``
     - ``reg_file``
     - zero
     - ``SLOT_INDEX_BITS - 2`` when ``SLOT_INDEX_BITS`` exceeds 2, so the
       four-frame products read as released

At a slot count short of a power of two the guards still give a slot number
past the table a value, for synthesis and the equivalence check, so the
elaborated logic of the four-frame builds does not change. At release 2.2
the builds at ten and six buffers synthesized to netlists byte-identical to
those of release 2.1, and the equivalence checker proved that RTL of each
equal to release 2.1's synthesized netlist from reset, with 30 and 26 boxes
compared at their pins. The scripts' two-column mode and the straps on every
SRAM master left the released layouts as they were: ``make final`` of each
released product at release 2.2 gave its release DEF (``2be99dd38667`` and
``7fd3b10b09cb``).

The testbench takes every frames-per-buffer figure from the package or from
``BUFFERS``, so that its stall, buffer-full and drop cases fill eight frames
per buffer in the derivative. At ten and six buffers of four frames its
cases and figures stay those of release 2.1. The BIST check on the final
netlist places its stuck bit in bank 5 at word ``2A5``, above the words that
a 512-word bank has.

Outline
~~~~~~~

The pad columns set the height, 3,320 um as in the parent. The width is the
wider of two figures, 52% core utilization and the two bank columns with
their halos, the routing channel between them and two routing strips, sized
by the track demand measured at global route (see Floorplan). The locked
ceiling of 9,300,000 um2 allows a core of at most 2,081 um.

.. list-table:: Core and die width (measured at the derivative's floorplan)
   :header-rows: 1

   * - item
     - value
   * - core height, as in the parent
     - 2,596.86 um
   * - standard cells of the synthesized netlist (20,426 logic cells, of
       them 5,799 registers)
     - 437,285 um2
   * - the same, registers at the size of their scan twins, buffers aside
     - 514,255 um2
   * - SRAM, 8 x 263,946 um2
     - 2,111,569 um2
   * - core width at 52%, (0.514 + 2.112) mm2 / 0.52 / 2,596.86 um
     - 1,944 um, a die of 2,664 um
   * - two bank columns, each 784.48 um and two 25 um halos
     - 1,668.96 um
   * - routing channel between the columns, kept free of cells
     - 80 um
   * - west and east routing strips
     - 170.84 and 124.28 um
   * - core width, the wider figure, on the site grid
     - 2,044.00 um
   * - die width, core plus 2 x 360 um of ring, pads, bond pad and seal ring
     - 2,764 um
   * - die
     - 2,764 x 3,320 um, 9.176 mm2, 25.2% above the parent
   * - cells and SRAM over the core area at the floorplan
     - 49.5%

Floorplan
~~~~~~~~~

Eight 336.46 um banks would stack to 2,692 um, more than the core height, so
they form two columns side by side. Each column holds two mirrored pairs
whose pin edges face a shared horizontal channel, and the channels of the
two columns lie in line, one channel per row of pairs across both columns.
This keeps the parent's data flow. Write data enter each channel at its west
mouth. Read data are captured beside the pins and multiplexed in the
channel, so the west column's read word crosses the east column inside the
channel on Metal3 and Metal5, which the straps over the banks leave free
there. Buffers 0 to 3 lie in the south row (0 and 1 west, 2 and 3 east) and
4 to 7 in the north row.

The channels are 180 um tall (``BANK_CHANNEL_HEIGHT``), so each column is
1,716 um tall. The columns are centred up the core, with fields of about
440 um north and south, and placed across it so that the west strip is
170.84 um and the east strip 124.28 um wide (``BANK_COLUMN_WEST`` 0.58),
with an 80 um routing channel kept free of cells between their halos
(``BANK_COLUMN_GAP``). The channel rows within 60 um of that channel take
cells at a lower density (``BANK_MOUTH_MAX_DENSITY``). As placed, the
correlator, the symbol FIFO and the sync state machine run up the west
strip beside the pad registers, the router's VCID tables fill the south
field, the register file and SPI lie in the south-west corner, the buffer
control in the north field, and the arbiter along the north channel towards
the east mouths. The correlator's lower placement density follows the
parent's rule, west of the columns at mid-height, which here covers the
correlator as placed (its registers lie between 1,236 and 1,897 um up the
core, the area between 1,012 and 2,310 um).

The banks block Metal1 to Metal4 and Metal5 runs east-west, so every wire
between the two rows of channels, and between the channels and the fields,
runs north-south on Metal2 and Metal4 where no bank lies: in the two strips
and between the columns. The router leaves about 2.5 tracks per um of width
there for signals, as in Chakwal-FSD-6. Two abutting columns leave only
their two 25 um halos between them, about 125 tracks, for the 161 nets that
run from channel to channel between the two rows, and candidate A's
overflow lies in that seam. A gap open to cells does not add its tracks,
because the placer fills it with the read mux and the arbiter, whose own
nets then cross it: 315 nets in candidate B's 80 um gap, 158% of its
tracks. A gap kept free of cells carries the through nets alone.

The candidates were judged at global route against the fast grade's
constraints at the slow corner, with ``scripts/strip_demand.tcl`` counting
the nets that cross each strip at mid-height of each row of banks, and the
Metal3 and Metal5 nets that cross each channel at the middle of each column
and at the seam between them.

.. list-table:: Floorplan candidates at global route (fast grade, slow corner)
   :header-rows: 1

   * - candidate
     - between the columns
     - die width
     - overflow
     - worst ``core_clk`` setup
   * - A
     - no gap, halos abutting, core 1,944 um
     - 2,664 um
     - 3,813 tracks, all vertical in the seam between the two channel rows
     - -1.17 ns
   * - B
     - 80 um gap open to cells
     - 2,744 um
     - 6,703 tracks
     - -0.52 ns
   * - C
     - 40 um gap open to cells
     - 2,704 um
     - 12,739 tracks
     - -1.88 ns
   * - E
     - no gap, columns shifted west (strips of 137 um west and 238 um east)
     - 2,764 um
     - 4,162 tracks, again in the seam
     - -0.56 ns
   * - D
     - 100 um gap kept free of cells, strips of 137.5 um, 120 um channels
     - 2,764 um
     - 80 tracks, horizontal, in the north channel beside the central
       channel
     - -0.64 ns, with the parent's bank clocks
   * - D as taken
     - 80 um gap kept free of cells, strips of 171 and 124 um, 180 um
       channels, lower density at the channel mouths
     - 2,764 um
     - none; worst strip 78.7% (west), worst channel 60.1% (north channel,
       west column) of the usable tracks, and 81.2% and 59.5% on the
       released layout
     - +0.28 ns, with the bank timing below

D's horizontal overflow lay where the nets from the central channel turn
along the north channel beside the west column's read word and the write
bus. Taller channels took it from 237 tracks at 120 um to 7 at 140 um and 1
at 160 um, a narrower central channel gave its 20 um to the west strip
(which had reached 98% of its tracks), and the last track at the east
column's west mouth, where the gcells offer 19 horizontal tracks against
about 22 nearby, went with 180 um channels and a lower cell density at the
mouths. Detailed routing started with no overflow at global route.

Bank timing
~~~~~~~~~~~

The 1024x64 bank's slow Liberty gives 7.27 to 7.58 ns from ``A_CLK`` to
``A_DOUT``, against 6.42 to 6.73 ns for the 512x64, so the read is about
0.90 ns longer with the derate and exceeds the fast grade's 6.956 ns
period. Each bank sits between three stages of one core cycle. The input
stage runs from the router's and the BIST controller's registers to the bank
inputs, the read from ``A_CLK`` to the capture registers beside the pins,
and the capture-to-mux stage from those registers through the read mux to
the arbiter. A bank clock lead gives the read setup that the input stage
loses, and a late clock on the capture registers gives the read setup that
the capture-to-mux stage loses. The parent's hold-chosen leads left the
deeper reads at -0.08 to -0.44 ns at the first clock-tree run, and a lead
that alone balanced read and input setup would need about the whole
``core_clk`` insertion delay, so the read takes skew from both of its
neighbours.

Each bank's clock buffer is fed where the bank's path leaves the
``core_clk`` trunk, the earliest tap, and the clock-tree hook moves it to a
later level only while the bank inputs have less than 0.35 ns of setup at
the slow corner (``BANK_LEAD`` and ``BANK_INPUT_SETUP_TARGET``). The banks
of each column share one ``sg13g2_buf_16`` at the tap, so the tapped net
keeps its fanout within the limit of 8. A lead costs input setup alone,
since it adds to input hold.

Each bank's read capture registers take their clock through
``sg13g2_dlygate4sd1_1`` cells placed ahead of their clock gate, one at a
time while the read has less than 0.35 ns of setup at slow and the least of
the three figures (read setup and capture-to-mux setup at slow, capture
hold at fast) still grows (``BANK_CAPTURE_LAG``). Three cells were placed
for each bank. The gate's enable and the scan path into the
registers lose as much hold, which the hold ECO repairs. The hook logs each
bank's lead (``FLW-0934``) and its lag with the three slacks
(``FLW-0938``). The bank inputs are held to 0.2 ns of hold in the ECO
(``ECO_BANK_HOLD_MARGIN``), because its extraction read the early branches'
long wires about 0.07 ns faster at the fast corner than sign-off's did.

At sign-off every stage must keep at least +0.10 ns of setup at the slow
corner at the fast grade, and the capture registers at least +0.10 ns of
hold at the fast corner. The 1024x64's fastest read access, about 2.5 ns
after derate, bounds the lead and lag that this hold allows. The read stays
one cycle. A two-cycle read would have to block a read of a bank in the
cycle after a read of the same bank, which the arbiter and March C- both
issue, and would bring the tag latency at the fast grade's pads to about
21.36 cycles (DD-2). ``make bank-stages`` measures the leads, the lags and
the three stages of each bank on the parasitics of a sign-off run.

.. list-table:: Bank stages at the fast grade, on the parasitics of sign-off's ``chakwal8d_fast`` run (lead and lag against the bank's input registers)
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - bank clock lead
     - 1.21 to 1.44 ns
     - 0.41 to 0.54 ns
   * - read capture lag
     - 0.63 to 0.73 ns
     - 0.23 to 0.27 ns
   * - input setup
     - +1.370 ns (bank 4) to +2.991 ns
     -
   * - read setup
     - +0.271 ns (bank 7) to +0.554 ns
     -
   * - capture-to-mux setup
     - +0.757 ns (bank 1) to +1.975 ns
     -
   * - capture hold
     -
     - +1.638 ns (bank 1) to +1.810 ns
   * - input hold
     -
     - +0.145 ns (bank 7) to +0.325 ns

Divided clock
~~~~~~~~~~~~~

The paths from the second ready stage (``ready_q``, on ``core_clk_div2``)
through the grant to the read address, the read word and the slot states
into ``core_clk`` are the longest in the derivative, because its die is
556 um wider than the parent's. The divider register drove the clock mux
and its data loads (the next-slot flag in the arbiter and the scan path),
209 fF in all, which gave the divided clock's edge 1.32 ns of slew and
1.23 ns of delay at the divider, all of it late on these paths. The divider now
drives the clock mux alone, and its data loads take a buffer
(``DIVIDER_CLOCK_ONLY``). Sign-off's worst setup at the fast grade went from
-0.217 ns (``ready_q[2]`` to the arbiter's ``read_data[10]``) to +0.219 ns.
Clocking ``ready_q`` from the root of the divided clock was tried as well
and measured 0.07 to 0.17 ns earlier before the divider change and 0.14 ns
later after it, so it was taken out.

The divider still sits among its data loads in the arbiter, about 1 mm
from the clock mux beside the east pads, and under the clock slew limit
below its own output slewed 1.17 to 1.30 ns over that wire, which left the
same paths 0.26 to 0.30 ns short. An ``sg13g2_buf_16`` beside the divider
drives the wire (``DIVIDER_CLOCK_DRIVER``) and takes the divided clock about
0.9 ns earlier. The ``core_clk`` paths into ``core_clk_div2``, which lose as
much setup, had more than 4 ns.

Clock power
~~~~~~~~~~~

The clock tree takes the largest share of the derivative's extra core
power. Sized for the library's own slew, the leaves of the wider die drove
their longer wires (140 um a leaf driver against 93 um in the parent) with
``sg13g2_buf_8`` where the parent's use ``sg13g2_buf_4``. The tree is built
under a clock slew limit of 0.18 ns at the registers at the slow corner
(``CLOCK_MAX_TRANSITION``), about 0.09 ns at typical against sign-off's
150 ps, which holds for the tree alone. It has 1,231 cells against 1,657
and takes 5.61 mW instead of 6.56 mW at the fast grade's workload.

Other settings
~~~~~~~~~~~~~~

Other settings follow the parent: ring and mesh, Metal5 straps over every
bank (the grid script straps every SRAM master that the design holds), the
clock trunk rule, 16 scan chains of 107 to 393 flops, March C- BIST over
eight banks, 18 spare clusters of the parent's 23-cell kit (414 cells,
about 2% of the 20,426 logic cells) shared out by region, decap fill, one
hold ECO and a GDS with seal ring and fill. As in Chakwal-FSD-6, the north
and south fields count as spare regions of their own, and only a band
beside the ``core_clk`` pad is kept clear for the trunk.

References
----------

Both documents are written in Chinese. They are cited by these English
titles, translated from the originals, and by section number.

*At-speed test: OCC, clock gating and reset*
   Scan test coverage of 99% is not enough: OCC, clock gating and reset
   strategy in at-speed test.

*At-speed multicycle path testing*
   At-speed multicycle path testing: how MCP declarations constrain OCC
   switching, capture cycle counts and the risk of untested paths. Its
   sections are numbered in words and are cited here as 1, 2 and so on.
