Chakwal-FSD interface
=====================

Chakwal-FSD takes the soft symbols of one polarization channel of a CCSDS
downlink, finds the transfer frames behind their attached sync marker,
derandomizes them and stores each frame in one of its frame buffers. Four
storage streams carry the buffered frames to the station recorder over a
16-bit port. An SPI port holds the configuration, the channel map and the
counters, and starts memory BIST.

Everything here is seen at the chip's pads. Names in ``code`` are ports,
registers or fields. Three products are made from the same design and are
otherwise the same chip. They differ in the number of buffers
(``NUM_BUFFERS``) and in the number of frames that each buffer holds.

.. list-table::
   :header-rows: 1

   * - product
     - ``NUM_BUFFERS``
     - frames per buffer
     - frames held
     - ``BUFFERS`` reads
   * - Chakwal-FSD
     - 10
     - 4
     - 40
     - ``0000000A``
   * - Chakwal-FSD-6
     - 6
     - 4
     - 24
     - ``00000006``
   * - Chakwal-FSD-8D
     - 8
     - 8
     - 64
     - ``00000018``

The rules below hold for every supported build: 6 to 10 buffers of four
frames, and 8 buffers of eight frames. The testbench is run at each of them,
and the three products above are the builds that are laid out.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - clock
     - function
   * - ``sym_clk``
     - in
     - west
     - 
     - forwarded symbol clock, 100 MHz
   * - ``sym_data[23:0]``
     - in
     - west
     - ``sym_clk`` rising
     - eight soft symbols, symbol k on ``sym_data[3k+2:3k]``, symbol 0 first
   * - ``sym_valid``
     - in
     - west
     - ``sym_clk`` rising
     - ``sym_data`` holds eight symbols
   * - ``out_clk``
     - out
     - east
     - 
     - ``core_clk`` divided by two, 57.5 MHz (71.875 MHz in the fast grade)
   * - ``out_data[15:0]``
     - out
     - east
     - ``out_clk`` rising
     - one 16-bit word of a frame
   * - ``out_valid``
     - out
     - east
     - ``out_clk`` rising
     - ``out_data`` holds a word
   * - ``out_sof``
     - out
     - east
     - ``out_clk`` rising
     - first word of a frame
   * - ``out_err``
     - out
     - east
     - ``out_clk`` rising
     - last word of a frame that was completed with fill
   * - ``out_stream[1:0]``
     - out
     - east
     - ``out_clk`` rising
     - stream of the word
   * - ``out_ready[3:0]``
     - in
     - east
     - ``out_clk`` rising
     - stream s may send while ``out_ready[s]`` is high
   * - ``spi_sck``
     - in
     - south
     - 
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - in
     - south
     - 
     - SPI select, low during a transfer
   * - ``spi_mosi``
     - in
     - south
     - ``spi_sck`` rising
     - SPI data in
   * - ``spi_miso``
     - out
     - south
     - ``spi_sck`` falling
     - SPI data out, low outside a read's data phase
   * - ``core_clk``
     - in
     - north
     - 
     - core clock, 115 MHz (143.75 MHz in the fast grade)
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - chip reset, low active
   * - ``test_mode``
     - in
     - north
     - static
     - low in operation; high selects the scan configuration
   * - ``scan_en``
     - in
     - north
     - static
     - low in operation; high shifts the scan chains

``test_mode`` and ``scan_en`` are held low in operation. While ``test_mode``
is high, ``out_ready`` is not observed and every stream counts as stopped.
All outputs are driven at all times. While ``rst_n`` is low, ``out_clk``, ``out_valid``,
``out_sof``, ``out_err`` and ``spi_miso`` are low.

Every output word is launched at a rising edge of ``out_clk`` and held
until the next rising edge, so the recorder samples it at the next rising
edge. ``out_sof`` and ``out_err`` are low while ``out_valid`` is low, and
``out_data`` and ``out_stream`` are not defined then. ``out_ready`` is sampled
at every rising edge of ``out_clk``.

Soft symbols
------------

A soft symbol is a 3-bit two's complement value v from -4 to 3, which
stands for the level 2v+1 (odd, from -7 to +7). A transmitted 0 is sent
as a positive level. The hard decision of a symbol is its sign bit, so
bit 2 of the symbol is the received bit. A 32-symbol correlation therefore
ranges from -224 to +224.

Words with ``sym_valid`` low carry no symbols and are ignored. Within a
frame, ``sym_valid`` may stay low for at most 1,024 ``sym_clk`` cycles at a
time. A word is taken in at the ``sym_clk`` rising edge that samples it and
needs no later edge, so ``sym_clk`` may stop, high or low, right after the
edge that samples the last word of a frame. On average at most one CADU (8,192 symbols) arrives every 1,024
``sym_clk`` cycles.

Channel bits, phase and inversion
---------------------------------

The downlink carries CADUs back to back: the 32-bit attached sync marker
``1ACFFC1D`` (hex, first transmitted bit is its most significant bit)
followed by a transfer frame of 1,020 octets, most significant bit first.

The demodulator may deliver the channel bits in one of four QPSK phases.
With a the transmitted bits and r the received hard bits, counted in pairs
(2k, 2k+1) from the first bit of a marker:

.. list-table::
   :header-rows: 1

   * - phase pattern
     - inverted
     - r[2k]
     - r[2k+1]
   * - 0
     - no
     - a[2k]
     - a[2k+1]
   * - 0
     - yes
     - not a[2k]
     - not a[2k+1]
   * - 1
     - no
     - a[2k+1]
     - not a[2k]
   * - 1
     - yes
     - not a[2k+1]
     - a[2k]

Soft symbols follow the same mapping, an inversion being the negated level
(the bitwise complement of v). Each frame is corrected with the pattern and
inversion found at its own marker, or for a frame without a marker, with
those of the last marker found.

Frame synchronization
---------------------

For a candidate marker that starts at a given symbol, the correlation for
pattern p is the sum over its 32 symbols of the level, taken with a plus
sign where the marker under pattern p (not inverted) has a 0 and a minus
sign where it has a 1. A positive or zero sum means not inverted, a negative
sum inverted. The offset of a marker is the index k (0 to 7) of the symbol
within its ``sym_data`` word that carries the first marker bit.

The synchronizer has four states, shown in ``STATUS.sync_state``.

.. list-table::
   :header-rows: 1

   * - state
     - value
     - what is tested
     - outcome
   * - search
     - 0
     - every symbol position
     - the earliest position where the larger of the two patterns' magnitudes
       reaches ``SYNC_THRESHOLD.search`` is taken. Go to check.
   * - check
     - 1
     - the position 8,192 symbols after the last marker
     - if the larger magnitude there reaches ``SYNC_THRESHOLD.lock``, count
       it; when the count reaches ``SYNC_COUNT.check`` (0 counts as 1) go to
       lock. Otherwise go to search.
   * - lock
     - 2
     - the same
     - found: stay in lock. Not found: go to flywheel with one miss, or to
       search if ``SYNC_COUNT.flywheel`` is zero.
   * - flywheel
     - 3
     - the same
     - found: go to lock. Not found: count a miss; when the misses exceed
       ``SYNC_COUNT.flywheel``, go to search.

On equal magnitudes pattern 0 wins, in every state.

A frame is delivered to the router when its marker position leaves the
synchronizer in lock or in flywheel. In check, that is the frame whose
marker completes the count. A frame at a position where no marker was found
(in flywheel) is delivered with the flywheel flag. The frame that search
finds is never delivered. After a miss, search considers only markers whose
last symbol arrives in a later ``sym_data`` word than the last symbol of the
missed position. Markers are considered only when all their symbols arrived
after the receive reset ended or after the last idle timeout. Search also
restarts after an idle timeout.

``SYNC_LOSSES`` counts each change from lock or flywheel to search, also
when a receive reset or an idle timeout causes it.
``FLYWHEEL_FRAMES`` counts frames delivered with the flywheel flag.

Derandomizer
------------

While ``RX_CONFIG.derandomize`` is set, each of the 1,020 octets of a
frame is XORed with the CCSDS pseudo-random sequence of the polynomial
x^8 + x^7 + x^5 + x^3 + 1, restarted from all ones at the first bit of
each frame. Its first octets are ``FF 48 0E C0``.

Frame routing
-------------

The router reads the AOS primary header from the first six octets of the
frame: version (2 bits), SCID (8 bits), VCID (6 bits), virtual channel frame
count (24 bits) and signalling field (8 bits), most significant bit first.
The first bit of the signalling field is the replay flag. Once octet 5 has
arrived, the router applies these rules in order:

1. The SCID differs from ``SCID.scid``: dropped, ``DROP_SCID`` counts.
2. ``CHANNEL_MAP[VCID].enable`` is clear, or its buffer is ``NUM_BUFFERS``
   or more: dropped, ``DROP_VCID`` counts.
3. Only for a frame whose replay flag is clear: the frame count is compared
   with the expected count of the VCID. If the VCID has seen a frame since
   ``rst_n`` and the counts differ, the count gap flag is set and
   ``COUNT_GAPS`` counts. The expected count becomes the frame count plus
   one, modulo 2^24, and the VCID is marked as seen.
4. Every slot of the buffer is occupied (four, or eight in Chakwal-FSD-8D):
   dropped, ``DROP_FULL`` counts.
5. Otherwise the frame is stored in a free slot of the buffer,
   ``FRAMES_STORED`` counts, and the buffer's stream is taken from
   ``STREAM_MAP`` at this moment.

A frame with the replay flag set gets no count gap flag and is not counted
in ``COUNT_GAPS``, and the expected count and seen mark of its VCID stay as
they were, also when it is the first frame of the VCID since ``rst_n``. It
is dropped, stored and counted by rules 1, 2, 4 and 5 like any other frame.
The flag of a flywheel frame is read from its header, like its other fields.
The other seven bits of the signalling field are not checked. Release 1.1
and earlier ignore the signalling field, apply rule 3 to every frame and
send tag bit 18 as zero.

The version field is not checked. The map entry and the stream map are read
once for each frame, at its header, so a write to either takes effect from
the next frame whose header is read after the write. A header read in the
core cycle of the write sees the old value. Expected counts and the seen
marks are cleared only by ``rst_n``.

Stored frame and tag word
-------------------------

A stored frame is 512 words of 16 bits, sent in this order:

.. list-table::
   :header-rows: 1

   * - word
     - ``out_data[15:8]``
     - ``out_data[7:0]``
   * - 0
     - tag bits 31:24
     - tag bits 23:16
   * - 1
     - tag bits 15:8
     - tag bits 7:0
   * - 2 to 511
     - frame octet 2(w-2)
     - frame octet 2(w-2)+1

Frame octets are the derandomized octets 0 to 1,019, header included.

.. list-table:: Tag word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - buffer number
   * - 27:26
     - stream
   * - 25
     - flywheel: no marker was found for this frame
   * - 24
     - count gap
   * - 23
     - inverted
   * - 22
     - phase pattern
   * - 21:19
     - offset of the frame's marker (predicted, for a flywheel frame)
   * - 18
     - replay flag of the header
   * - 17:16
     - zero
   * - 15:0
     - frame sequence number: frames stored since ``rst_n``, modulo 2^16,
       starting at 0

``out_sof`` is high with word 0. ``out_err`` is high with word 511 of a
frame completed with fill, and low otherwise.

Streams and ready
-----------------

Every buffer belongs to one of four streams (``STREAM_MAP``), and each
stored frame keeps the stream that it was stored with. Each output word
carries its stream on ``out_stream``. The words of one stream form whole
frames in the order in which their headers were accepted, with no other
frame of that stream between them. Words of different streams interleave
freely, one word in each ``out_clk`` cycle.

``out_ready[s]`` is a stop request. A word of stream s is launched at a
rising edge F of ``out_clk`` only if ``out_ready[s]`` was sampled high at one
of the edges F-4 to F-1. So once ``out_ready[s]`` is sampled low, at most
three more words of stream s follow (N = 3). Ready may change at any edge,
within a frame too.

One stream alone carries the full input rate. With its stream idle and
ready, the second tag word of a frame is launched at most 22 core cycles
(191.3 ns, or 153.0 ns in the fast grade) after the last symbol of the frame's header (octet 5) has been
presented at the west pads, counted from the ``sym_clk`` edge one period
before the edge that captures it, with the east pad delay included.

Storage per stream
~~~~~~~~~~~~~~~~~~

A stream whose ready stays low keeps its stored frames, and the other
streams go on. Once the buffers of that stream are full, rule 4 drops the
further frames of the channels mapped to them. At the full input rate one
frame arrives about every 10.24 us, so while all the input goes to its
channels a stream can be stopped for about 10.24 us for each frame that its
buffers hold. With the reset stream map (buffer b on stream b mod 4) the
streams hold:

.. list-table::
   :header-rows: 1

   * - product
     - streams 0 and 1
     - streams 2 and 3
   * - Chakwal-FSD
     - 3 buffers, 12 frames, about 123 us
     - 2 buffers, 8 frames, about 82 us
   * - Chakwal-FSD-6
     - 2 buffers, 8 frames, about 82 us
     - 1 buffer, 4 frames, about 41 us
   * - Chakwal-FSD-8D
     - 2 buffers, 16 frames, about 164 us
     - 2 buffers, 16 frames, about 164 us

``STREAM_MAP`` can give a stream more buffers.

Clock domains and resets
------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - asserted by
     - holds
   * - chip
     - ``rst_n`` low
     - everything; the registers return to their reset values
   * - receive
     - ``CONTROL.rx_reset``, a running BIST, or chip
     - symbol capture, the synchronizer, aligner and router; symbols are
       ignored
   * - transmit
     - ``CONTROL.tx_reset``, a running BIST, or chip
     - the read side and the east port; ``out_valid`` is low and
       ``out_ready`` is ignored
   * - SPI
     - ``spi_cs_n`` high, or chip
     - the SPI shift logic

``rst_n`` may be asserted at any time and must stay low for at least four
periods of ``core_clk`` and of ``sym_clk``. While ``sym_clk`` is stopped,
four ``core_clk`` periods suffice, and the symbol side leaves reset within
three ``sym_clk`` cycles once its clock runs. It may rise only while
``spi_cs_n`` is high. The core and symbol sides leave the chip reset within
three cycles of their clocks.

Receive reset
  Takes effect in the core cycle in which the write that sets it is
  applied. A frame that is being stored is completed with fill: the words
  not yet written become zero, ``out_err`` is high with its word 511, and
  ``FRAMES_FILLED`` counts. Fill starts at the first group of four port
  words (eight octets) not written whole. The frame keeps its 512 words, so
  the stored part before the cut arrives unchanged and every later word is
  zero. The synchronizer returns to search. Configuration, the channel map,
  expected counts and counters are kept. When the reset ends, symbols are
  accepted again within four ``sym_clk`` cycles, and no symbol presented
  while it was asserted is used.

Transmit reset
  Takes effect in the core cycle in which the write is applied, from the
  ``core_clk`` edge that applies it. ``out_valid`` is low from the first
  ``out_clk`` rising edge after that edge. A word launched at an ``out_clk``
  rising edge that coincides with it is still sent, and counted in
  ``FRAMES_SENT`` when it is word 511. The frame on the port for each stream ends where it is, and the next word of that
  stream carries ``out_sof``. Every stored frame that has not been sent
  whole, and every frame whose header is accepted while the reset is
  asserted, is discarded and counted once in ``FRAMES_SKIPPED``. A frame
  still being stored when the reset ends is discarded too. The first frame
  whose header is accepted after the reset ends is sent normally, and ready
  is honoured from the first ``out_clk`` edge after the reset ends.

SPI reset
  Asserted asynchronously while ``spi_cs_n`` is high and released when it
  falls. A transfer cut short by ``spi_cs_n`` has no effect, and the next
  transfer is served normally. A write that has received all its bits is
  applied even if ``spi_cs_n`` rises at once.

In test mode every reset comes from ``rst_n`` alone and ``spi_cs_n`` has no
effect on the reset.

Idle timeout
------------

When a frame is being stored and no word of it arrives for
``IDLE_TIMEOUT`` core cycles (``sym_valid`` low or ``sym_clk`` stopped), the
frame is completed with fill exactly as for a receive reset, and the
synchronizer returns to search. The count restarts with every word of the
frame, so gaps between words never add up. ``IDLE_TIMEOUT`` of zero turns
the timeout off.

SPI protocol
------------

Mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck`` and
``spi_miso`` changes on its falling edge. Every field is sent most significant bit first.
``spi_cs_n`` falls at least 50 ns before the first rising edge, rises no
sooner than half a period after the last rising edge, and stays high at
least 100 ns between transfers.

.. list-table::
   :header-rows: 1

   * - transfer
     - bits on ``spi_mosi``
     - bits on ``spi_miso``
   * - write
     - command ``02``, address (8), data (32)
     - zero
   * - read
     - command ``03``, address (8), 8 dummy bits, 32 don't-care bits
     - zero for 24 bits, then data (32)

A transfer with any other command is ignored. A write is applied within
eight core cycles after the rising edge that samples its last bit. A read
samples the register between the rising edge that samples the last address
bit and eight core cycles after it. The first data bit is on ``spi_miso``
after the falling edge that follows the 24th rising edge.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read as
zero and ignore writes. Addresses not listed read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``00``
     - ``ID``
     - RO
     - ``43484B31``
     - chip identifier
   * - ``01``
     - ``CONTROL``
     - RW
     - ``0``
     - [0] ``rx_reset``, [1] ``tx_reset``, [2] ``bist_start`` (writing 1
       requests BIST; reads 0)
   * - ``02``
     - ``STATUS``
     - RO
     - 
     - [1:0] ``sync_state``, [2] ``rx_in_reset``, [3] ``tx_in_reset``,
       [4] ``fill_busy``, [5] ``bist_busy``, [6] ``bist_done``,
       [7] ``bist_refused``, [8] ``bist_pass``
   * - ``03``
     - ``BIST_RESULT``
     - RO
     - ``0``
     - [NUM_BUFFERS-1:0] a bank failed the last BIST
   * - ``04``
     - ``SCID``
     - RW
     - ``0``
     - [7:0] ``scid``
   * - ``05``
     - ``SYNC_THRESHOLD``
     - RW
     - ``A0C0``
     - [7:0] ``search`` (192), [15:8] ``lock`` (160)
   * - ``06``
     - ``SYNC_COUNT``
     - RW
     - ``31``
     - [3:0] ``check`` (1), [7:4] ``flywheel`` (3)
   * - ``07``
     - ``RX_CONFIG``
     - RW
     - ``1``
     - [0] ``derandomize``
   * - ``08``
     - ``IDLE_TIMEOUT``
     - RW
     - ``800``
     - [15:0] core cycles (2,048)
   * - ``09``
     - ``STREAM_MAP``
     - RW
     - buffer b on stream b mod 4
     - [2b+1:2b] stream of buffer b
   * - ``0A``
     - ``BUFFERS``
     - RO
     - by product, see above
     - [3:0] ``NUM_BUFFERS``, [5:4] frame depth code, frames per buffer
       4 << [5:4]
   * - ``10`` to ``19``
     - counters
     - RO
     - ``0``
     - [15:0], see below
   * - ``40`` to ``7F``
     - ``CHANNEL_MAP[VCID]``
     - RW
     - ``0``
     - [3:0] ``buffer``, [8] ``enable``

``BUFFERS[5:4]`` is 0 for four frames per buffer and 1 for eight, so the
products with four frames read ``BUFFERS`` as released. Software must take
the buffer count from bits [3:0] alone.

``sync_state`` is the synchronizer state. ``rx_in_reset`` and
``tx_in_reset`` are high while the receive and transmit resets are in
effect, from any source. ``fill_busy`` is high while a frame is being
completed with fill.

Counters
~~~~~~~~

Counters are 16 bits, wrap, and are cleared only by ``rst_n``. No event is
lost, whatever else happens in the same cycle. A read returns the value
before or after an event in the same cycle; the order is free.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - counts
   * - ``10``
     - ``FRAMES_STORED``
     - frames stored in a buffer
   * - ``11``
     - ``DROP_SCID``
     - frames dropped for their SCID
   * - ``12``
     - ``DROP_VCID``
     - frames dropped for a disabled or unmapped VCID
   * - ``13``
     - ``DROP_FULL``
     - frames dropped for a full buffer
   * - ``14``
     - ``COUNT_GAPS``
     - frames with the count gap flag
   * - ``15``
     - ``FRAMES_FILLED``
     - frames completed with fill
   * - ``16``
     - ``FRAMES_SKIPPED``
     - frames discarded by the transmit reset
   * - ``17``
     - ``SYNC_LOSSES``
     - changes from lock or flywheel to search
   * - ``18``
     - ``FLYWHEEL_FRAMES``
     - frames delivered without a marker
   * - ``19``
     - ``FRAMES_SENT``
     - frames whose word 511 was launched

Memory BIST
-----------

Writing ``CONTROL`` with ``bist_start`` set requests a March C- test of every
bank at once. The request is accepted only if ``rx_reset`` and ``tx_reset``
were both set before this write and no frame is being completed with fill;
otherwise it is refused, ``bist_refused`` is set and nothing else changes.
An accepted request clears ``bist_refused``, ``bist_done``, ``bist_pass`` and
``BIST_RESULT`` and sets ``bist_busy``.

While BIST runs, the receive and transmit resets stay in effect whatever
``CONTROL`` says. When it ends, every slot of every buffer is free,
``bist_busy`` falls, ``bist_done`` rises, ``BIST_RESULT`` shows the banks that
failed and ``bist_pass`` is set if none did. The resets then follow
``CONTROL`` again. The contents of the banks are lost.

A run takes ten core cycles for each word of a bank, plus a few cycles to
drain the compare, and depends on the bank depth. A host that polls
``STATUS`` must allow for the length of its product.

.. list-table::
   :header-rows: 1

   * - product
     - words per bank
     - core cycles
     - at 115 MHz
     - at 143.75 MHz
   * - Chakwal-FSD
     - 512
     - 5,127
     - 44.6 us
     - 35.7 us
   * - Chakwal-FSD-6
     - 512
     - 5,127
     - 44.6 us
     - 35.7 us
   * - Chakwal-FSD-8D
     - 1,024
     - 10,247
     - 89.1 us
     - 71.3 us

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - channel map or stream map write while a header is read
     - the header sees the old value; the new one holds from the next frame
   * - bank write and bank read in one cycle
     - the write goes first; the read follows one cycle later, unseen at the
       port
   * - tags of two streams waiting for one slot
     - the frame being stored (at most one) goes first if its stream is ready
       and has nothing older to send; otherwise the streams take turns
   * - frames of one stream in several buffers
     - sent in the order their headers were accepted
   * - counter read while it counts
     - the old or the new value; no event is lost
   * - ``SCID``, ``SYNC_THRESHOLD``, ``SYNC_COUNT``, ``RX_CONFIG`` or
       ``IDLE_TIMEOUT`` written in traffic
     - each header check, threshold or count compare, octet and timeout
       compare uses the value in effect when it is made, the old or the new
       one near the write; a check or miss count already past a lowered limit
       ends its state at the next marker position
   * - BIST request during traffic, or while BIST runs
     - refused, ``bist_refused`` set, ``CONTROL`` keeps its value
   * - ``CONTROL`` write during BIST
     - the bits are stored and take effect when BIST ends
   * - receive reset or idle timeout while a frame is stored
     - the frame is completed with fill
   * - transmit reset while frames are queued or on the port
     - all are discarded and counted; the port stops at once
   * - ``spi_cs_n`` high during a transfer
     - the transfer has no effect
   * - ready low while a frame is on the port
     - at most three more words of that stream
