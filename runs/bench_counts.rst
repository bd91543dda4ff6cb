Bench at every buffer count and bank depth
==========================================

The bench, the reference model and the BIST fault check take every
frames-per-buffer figure from the package (``SLOTS_PER_BUFFER``) or from the
``BUFFERS`` register, so that one bench serves counts 6 to 10 at four frames
a buffer and the deep-buffer derivative, Chakwal-FSD-8D, at eight buffers of
eight frames. The runs below were made on 2026-12-21 on the sources with the
deep-bank RTL, with sign-off 1.6d.

Bench at 1,024-word banks
-------------------------

Before the change the bench failed three of its twelve runs in
``chakwal8d_fast`` (``signoff run --only lock,design,bench``):

.. code-block:: text

   fail run/test=router,seed=1: BENCH FAIL at 288698.3 ns: register 13 (DROP_FULL with stream 1 stopped) reads 00000000, expected 00000003
   fail run/test=ready,seed=1: BENCH FAIL at 1185849.4 ns: stream 1: frame 64 stopped at word 203
   fail run/test=spi,seed=1: BENCH FAIL at 62782.0 ns: register 0a (reset value) reads 00000018, expected 00000008

``router`` offered the two buffers of stopped stream 1 six and five frames,
which overflow four slots but not eight, so nothing was dropped. It now
offers ``SLOTS_PER_BUFFER + 2`` and ``SLOTS_PER_BUFFER + 1`` frames, which
is the same frame sequence at four slots.

``ready`` failed on the bench's drain limit, not on the RTL. Every one of its
69 stored frames left the east port whole and in order (35,328 words
checked, no word or counter wrong), but 57 frames were queued when the
readies came back, and the port sends one word every ``out_clk`` cycle, so
the queue took about 410 us at 6.956 ns. The fixed 400 us limit of the
closing drain ended the run at 1,185.8 us with three frames part sent; the
last of them ended at 1,195.0 us. The limit now follows the storage: every
frame that the buffers hold at two core cycles a word, plus 200 us. A run
that drains in time ends as before.

``spi`` compared ``BUFFERS`` with a model that gave the count alone. The
model now sets ``[5:4]`` to the depth code (frames per buffer
``4 << BUFFERS[5:4]``), and the run decodes the register it reads as a count
and a frame figure and compares both with ``NUM_BUFFERS`` and
``SLOTS_PER_BUFFER``. After the change ``chakwal8d_fast``, ``chakwal_fast``
and ``chakwal6_fast`` each pass the bench with 17 of 17 items.

At eight frames a buffer the cases still occur: ``ready`` fills buffers 1 to
7 with eight frames each, ``router`` drops three frames for full buffers,
``replay`` drops one, ``rx`` cuts a frame in each of the 64 slots
(``FRAMES_FILLED`` 68) and ``tx`` skips six frames. The ``tx`` backlog holds
at most three frames in a buffer, so it does not depend on the depth.

Counts and depths
-----------------

``make bench-counts -j2`` runs the twelve runs of the design files in each
configuration with the simulator, the kit's cell, pad and bank models and
the grade's core period, one thread each, and writes
``build/bench_counts/summary.txt``. It fails if any run fails or cannot
run. The tag latency is the worst of all runs, as the sign-off reports it,
and frames and time are summed over the twelve runs. The 144 runs took
7 minutes, two at a time.

.. list-table::
   :header-rows: 1

   * - buffers, frames each
     - core period
     - runs passed
     - throughput
     - tag latency
     - frames stored
     - simulated time
   * - 6, 4
     - 8.695 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.30 cycles
     - 404
     - 6,925.6 us
   * - 6, 4
     - 6.956 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.84 cycles
     - 406
     - 6,814.7 us
   * - 7, 4
     - 8.695 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.30 cycles
     - 414
     - 7,074.8 us
   * - 7, 4
     - 6.956 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.87 cycles
     - 415
     - 6,950.2 us
   * - 8, 4
     - 8.695 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.30 cycles
     - 422
     - 7,213.6 us
   * - 8, 4
     - 6.956 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.85 cycles
     - 424
     - 7,088.9 us
   * - 9, 4
     - 8.695 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.30 cycles
     - 432
     - 7,371.7 us
   * - 9, 4
     - 6.956 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.85 cycles
     - 432
     - 7,223.7 us
   * - 10, 4
     - 8.695 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.30 cycles
     - 442
     - 7,526.1 us
   * - 10, 4
     - 6.956 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.84 cycles
     - 442
     - 7,368.9 us
   * - 8, 8
     - 8.695 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.30 cycles
     - 494
     - 8,460.6 us
   * - 8, 8
     - 6.956 ns
     - 12 of 12
     - 800.0 Mbps
     - 18.85 cycles
     - 496
     - 8,246.2 us

At six and ten buffers every run log of the changed bench equals that of
the bench before the change, at both periods, apart from the simulated time
that the closing line now gives. The ten-buffer logs at 6.956 ns were also
compared with the sign-off bench's logs from before the change. The figures
are release 2.1's: 800.0 Mbps, 18.84 cycles at 6.956 ns and 18.30 at
8.695 ns in ``workload``, and in ``latency`` 17.92 and 17.64 cycles at ten
buffers, 18.83 and 18.16 at six.

The deep derivative simulates 8,246 us at the fast grade against 7,369 us
for the parent, about 12% more, almost all of it in ``ready``, ``rx``,
``router`` and ``replay``, which now fill eight slots. On a shared machine
the sign-off bench took 66 s for ``chakwal8d_fast`` and 56 s for
``chakwal_fast``, against the 40 s that the design files state, which the
parent already exceeds there (43 s to 51 s in earlier runs).

BIST length and a stuck bit
---------------------------

The BIST fault check now counts, at every bank, the core cycles for which
its BIST port is enabled, and fails unless the run lasts ten cycles for
each word that ``BUFFERS`` implies, plus at most 16. The deep banks take a
stuck bit in the upper half (bit 50 of word ``2a5`` in bank 5, reading
zero), which a test over 512 words would miss.

.. list-table::
   :header-rows: 1

   * - product
     - words a bank
     - BIST
     - at 6.956 ns
     - at 8.695 ns
   * - Chakwal-FSD, Chakwal-FSD-6
     - 512
     - 5,127 core cycles
     - 35.7 us
     - 44.6 us
   * - Chakwal-FSD-8D
     - 1,024
     - 10,247 core cycles
     - 71.3 us
     - 89.1 us

.. code-block:: text

   bank 5 fails March C-, as expected
   BIST took 10247 core cycles (71.3 us) over 1024 words a bank
   bist fault: PASS, 8 banks of 1024 words, BIST names bank 5 alone

``make PRODUCT=chakwal8d SIGNOFF_NAME=chakwal8d_fast bist-fault-rtl-good
bist-fault-rtl-stuck`` and the same for ``chakwal_fast`` pass, and so do the
parent's netlist and final variants. ``bist-fault-bad`` fails for both
products, as it must. The faulty-bank extra bench passes at ten buffers and
at eight deep ones in the simulator, now also from a four-state start, and
in the sign-off coverage check of ``chakwal8d_fast`` (lines 99.8%,
branches 98.5%).

Not run
-------

The netlist and final BIST variants of the derivative wait for its layout.
Counts 7, 8 and 9 ran in the simulator alone, not in the sign-off command.
The mutant check was not run for any product, and the coverage check not
for the parent.
