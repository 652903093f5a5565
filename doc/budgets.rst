Budgets
=======

This chapter derives the recorder's rates, buffer sizes, power-fail time, pins, resources and interface timing. Every
figure that does not come from the requirements, from a named standard or from another chapter is marked *assumed*.
Rates and volumes use MB for 10^6 bytes. The SDRAM ring and the replay hold-off are binary sizes in MiB (2^20 bytes),
because they count 16,384-byte pages.

Where a derived figure disagrees with a figure of the requirements, the requirement's figure stays the target and the
arithmetic is recorded beside it. The budgets that do not close are collected in `Open budgets`_.

Log rate and SDRAM load
-----------------------

A record is a 12-byte header followed by the frame, padded to a multiple of 4 bytes. The ratio of record bytes to frame
bytes is highest for a 65-byte frame, which becomes an 80-byte record (64 bytes become 76, 69 bytes become 84), so the
budget uses 65-byte frames. The ring bit 8 interleave puts half of every stream on each SDRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Arithmetic
     - Result
   * - Burst (requirements)
     -
     - 350 MB/s of frames for 250 ms
   * - Log writes
     - 350 × 80 / 65
     - 430.8 MB/s
   * - Flush reads, counted as whole pages
     -
     - 250 MB/s
   * - SDRAM load
     - 430.8 + 250
     - 680.8 MB/s
   * - SDRAM capacity at 70% (requirements)
     - 2 × 4 bytes × 125 MHz × 0.7
     - 700 MB/s
   * - Load per SDRAM
     - 680.8 / 2
     - 340.4 of 350 MB/s
   * - Log leaving the ring (the 64-byte page header is not log)
     - 250 × 16,320 / 16,384
     - 249.0 MB/s
   * - Backlog at the end of the burst
     - (430.8 − 249.0) × 0.25 s
     - 45.4 MB (43.3 MiB)
   * - Pages taken but not yet released
     - 8 channels × (4 LUNs × 2 + 2) × 16,384
     - 1.3 MB
   * - Ring
     - 2 × 256 Mbit
     - 64 MiB (67.1 MB)
   * - Ring left free at the end of the burst
     - 67.1 − 45.4 − 1.3
     - 20.4 MB

The requirements state 600 MB/s of SDRAM traffic and 25 MB of backlog, which is (350 − 250) × 0.25 s without the record
overhead. The targets kept are the external ones (350 MB/s for 250 ms, 70% of the SDRAM bandwidth, a 64 MB ring). With
the overhead the load is 680.8 MB/s and the backlog 45.4 MB, and both fit.

In replay the log reader takes the same 430.8 MB/s during a replayed burst, while the decoders deliver 250 MB/s of pages
(249.0 MB/s of log). The ring must therefore hold 45.4 MB of lead when such a burst starts. Replay starts when the ring
holds 48 MiB (50.3 MB, 3,072 pages) or the whole recording, which leaves 4.9 MB of spare lead. During the burst the
record walker must split 350 × 10^6 / 65 = 5.38 million records per second. It is sized for 5.95 million, the rate of
64-byte frames at line rate on four ports (4 × 125 MHz / 84 bytes).

Note that four ports at line rate with 64-byte frames carry 381 MB/s of frames, more than the 350 MB/s of the
requirements. That is 452.4 MB/s of log, and 250 ms of it leave 50.6 MB of backlog, which still fits the ring. Its
replay would need 50.6 MB of lead against the 50.3 MB of the hold-off, so such a burst is outside what the recorder
replays on time.

SDRAM refresh and burst efficiency
----------------------------------

Each SDRAM is a 256 Mbit x32 SDR part (4 banks, 4,096 rows, 512 columns) run at 125 MHz with CAS latency 3. The timing
figures below are assumed for a typical -6 or -7 part and rounded up to whole 8 ns cycles.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Figure (assumed)
     - Cycles at 125 MHz
   * - tRCD
     - 18 ns
     - 3
   * - tRP
     - 18 ns
     - 3
   * - tRAS
     - 42 ns
     - 6
   * - tRC, also taken as tRFC
     - 60 ns
     - 8
   * - tWR
     - 12 ns
     - 2
   * - CAS latency
     - 3 at 125 MHz
     - 3
   * - Refresh
     - 4,096 per 64 ms
     - one per 1,953 cycles (15.625 µs)

A refresh costs a precharge of all banks, the refresh itself and the reopening of a row, 3 + 8 + 3 = 14 cycles, which is
14 / 1,953 = 0.72% of the time.

A burst is 256 bytes, 64 words in one row. With bank interleave, the activate and precharge of the next bank are issued
while the current burst transfers data.

.. list-table::
   :header-rows: 1
   :widths: 50 20 15 15

   * - Case
     - Idle cycles per burst
     - Efficiency
     - With refresh
   * - Next burst in another bank, same direction
     - 0
     - 100%
     - 99.3%
   * - Next burst in another bank, direction changes (CAS latency and one turnaround cycle)
     - 4
     - 94.1%
     - 93.4%
   * - Next burst in the same bank and another row, write then read (tWR + tRP + tRCD + CAS latency = 11, carried as 12)
     - 12
     - 84.2%
     - 83.6%

The budget carries the requirement's 70%, so the worst case above leaves 13.6 points of margin. FULL-RATE measures the
efficiency of each SDRAM (see the test plan).

Flash channels
--------------

.. list-table:: Flash figures (assumed)
   :header-rows: 1

   * - Item
     - Figure
   * - Targets per channel
     - one, on one CE#
   * - LUNs per target, planes per LUN
     - 4, 2
   * - Page
     - 16,384 + 1,952 bytes
   * - Pages per block
     - 256
   * - tPROG, single-plane and two-plane
     - 1.6 ms
   * - tR
     - 90 µs
   * - tBERS
     - 6 ms
   * - tDBSY (between the planes of a two-plane program)
     - 1 µs
   * - tRST
     - 500 µs

A 1,024-byte sector becomes a 1,066-byte codeword (BCH code), so a page is 16 × 1,066 = 17,056 bytes of the 18,336-byte
device page, and 1,280 spare bytes stay unused. The bus moves one byte per 20 ns cycle, 50 MB/s, and a page takes 17,056
× 20 ns = 341.1 µs. Each program adds 7 command and address cycles and the 420 ns kept for tADL, 0.56 µs in all.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Item
     - Arithmetic
     - Result
   * - Pages per channel
     - 250 MB/s / 8
     - 31.25 MB/s
   * - Codewords per channel
     - 31.25 × 1,066 / 1,024
     - 32.53 MB/s
   * - Bus load by data
     - 32.53 / 50
     - 65.1%
   * - Bus load by commands
     - 1,907 pages/s × 0.56 µs
     - 0.1%
   * - One LUN, two-plane program
     - 2 × 17,056 bytes / (2 × 0.341 + 1.6 ms)
     - 14.9 MB/s
   * - Four LUNs, two-plane
     - 4 × 14.9
     - 59.8 MB/s, above the 50 MB/s bus
   * - One LUN, single-plane program
     - 17,056 bytes / (0.341 + 1.6 ms)
     - 8.8 MB/s
   * - Four LUNs, single-plane
     - 4 × 8.8
     - 35.1 MB/s, 8% above the need
   * - Read, bus limited (tR overlaps other LUNs' transfers)
     - 16,384 / 341.1 µs
     - 48.0 MB/s of data per channel

The manager sends global page g to channel g mod 8. The recorder programs pages g and g+8 as one two-plane program on
one LUN, so four LUNs out-run the bus and the channel is limited by the bus. A page without a partner (at power fail or
at the end of a recording) is programmed single-plane. In replay, eight channels can read 384 MB/s of data, more than
the 250 MB/s the decoders take.

Decoders
--------

Four decoders serve eight channels, and channels 2k and 2k+1 share decoder k at sector grain. The budget assumes that
every sector holds errors, so no sector skips the last two stages.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Item
     - Arithmetic
     - Result
   * - Sectors per second
     - 250 × 10^6 / 1,024
     - 244,141
   * - Sectors per decoder
     - 244,141 / 4
     - 61,035 per second
   * - Codewords per decoder
     - 61,035 × 1,066
     - 65.1 MB/s
   * - Cycle budget per codeword
     - 90 MHz / 61,035
     - at most 1,474 ecc_clk cycles

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles per codeword
   * - Syndromes, 8 bits per cycle
     - 1,066
   * - Berlekamp-Massey
     - at most 1,000
   * - Chien search and correction, 8 positions per cycle over 8,528
     - 1,066

The slowest stage takes 1,066 cycles, 72.3% of the budget, so hand-over between stages may cost up to 408 cycles per
codeword. A decoder then carries 86.5 MB/s of data and four carry 345.8 MB/s. The Chien stage needs at least 8,528 /
1,474 = 5.8, so 6, positions per cycle. Each channel has its own encoder, and at 1,066 cycles per sector it carries 86.5
MB/s against the 31.25 MB/s of its channel.

Power fail
----------

When power_fail_n asserts, the recorder flushes up to 4 MB and programs the closing index within the 20 ms of hold-up
(requirements). The flush covers the 256 pages (4 MiB) after the first page not yet dispatched, which is 32 pages or 16
two-plane pairs per channel, on top of the work already in flight (Log protocol). 32 × 17,056 bytes take 10.9 ms of bus
time on each channel. A pair takes 2 × 0.342 + 0.001 = 0.684 ms on the bus, including commands and tDBSY, followed by
1.6 ms of tPROG. The budget allows one failed program, which is retried as a pair on the reserve of its LUN, the erased
block pair that every LUN holds besides its open one ("Flash manager", "Erase-ahead").

Every figure in this section comes from ``make power-fail-budget`` at 68aa9f5, unless another command is named. The
target runs ``python3 scripts/power_fail_budget.py``, which takes about 1.5 minutes. The script exits with an error
when a closing index would end after 20 ms, when a run is cut short, or when a failed program finds no reserve on its
LUN. When that run passes, the target runs the script twice more with a planted rule and expects an
error each time: with one erased block pair ahead instead of two (``--pairs-ahead 1``), a failed program finds no
reserve, and with a flush deadline that stays put after a failed program (``--fixed-deadline``), runs are cut short.
You can also vary the erase and program times with ``--erase-ms`` and ``--program-ms``.

Steady state
~~~~~~~~~~~~

Once the erases ahead that follow the first pairs of a recording have ended, the worst state of a channel at power
fail is as follows. One LUN has just started an erase ahead and is busy for 6 ms (at most one erase ahead is in flight
per channel, and none starts after power fail). A pair has just started its transfer to a second LUN, so the bus is
busy for 0.684 ms and that LUN until 2.28 ms. The other two LUNs are in tPROG until 1.6 ms and 0.92 ms, because
transfers follow each other on the bus. No descriptor waits in the channel's FIFO, because a channel takes a command
only when it can start it (interface specification). Each further waiting pair would add 0.68 ms.

Pairs keep their fixed rotation, pair k of a channel on LUN k mod 4, so that every page's flash address follows from
its page number and the block tables. The running erase ahead is aborted with RESET LUN (FAh) when power fail is seen,
and the LUN is free after tRST of an erase, assumed 0.5 ms. The channel sends FAh as its next bus sequence, so it can
wait up to 0.684 ms behind the pair transfer in progress. The aborted block pair stays out of the erased pool until
its erase has been repeated. Over every assignment of the four LUN states to the rotation, the last tPROG then ends
at most 14.83 ms after the flush starts, whether FAh goes out at once or after the transfer in progress, because the
flush is then limited by the bus.

.. list-table:: Worst case with two-plane programs
   :header-rows: 1
   :widths: 55 20 25

   * - Step
     - Time
     - Ends at
   * - Glitch filter, first sector of a closed page through SDRAM and encoder (allowance)
     - 0.05 ms
     - 0.05 ms
   * - Work in flight and 16 new pairs in fixed rotation, the erase ahead aborted, up to the last tPROG
     - 14.83 ms
     - 14.88 ms
   * - One failed program of the last pair, retried as a pair on the LUN's reserve (0.684 + 1.6)
     - 2.28 ms
     - 17.16 ms
   * - Closing index, one single-plane page on each of two channels (0.342 + 1.6)
     - 1.94 ms
     - 19.10 ms
   * - Margin to the 20 ms hold-up
     -
     - 0.90 ms

The closing index waits for the retry, because it names the last record whose bytes all lie in programmed pages with
every earlier page programmed. The erase ahead only refills the spare, so every LUN holds its reserve also while its
erase ahead runs or after that erase has been aborted, and a retry never waits for an erase. Working back from 20 ms
gives the flush deadline. The allowance, the last pair, a retry and the closing index need 0.05 + 2.28 + 2.28 + 1.94 =
6.55 ms, so no flush transfer starts later than 13.45 ms, rounded down to 13.4 ms (FLUSH_DEADLINE), after
power_fail_n asserts. Once a program has failed, no further retry needs room, so the first failure or channel reset in
the flush moves the deadline one retry later, to 13.4 + 2.28 = 15.68 ms (FLUSH_RETRY). A pair that starts then ends
its tPROG at 17.96 ms, and the closing index follows by 0.05 + 15.68 + 2.28 + 1.94 = 19.95 ms at the latest. If the
pages in flight were counted inside the 4 MB, all three idle LUNs would start free and the sequence would end at 17.29
ms.

The open page closes only when every port has stopped, up to 0.132 ms after power fail, because a frame in reception
ends at the latest 16,383 bytes after its delimiter ("Capture and replay port", "Frame reception"). This wait does not
enter the budget. The flush of closed pages starts at power fail, and only the last page of the run waits for the
stop. The script repeats the steady state for runs of 1 to 16 pairs whose last pair waits for the stop, and the last
tPROG stays at 14.83 ms, because a run long enough to end late reaches its last pair well after 0.132 ms. At the start
of a recording the model closes the open page at the same time.

The choice of LUN matters. Pair k of a channel always goes to LUN k mod 4, so a pair due on a busy LUN waits, and
when the channel takes its commands in order it holds up every later pair.

.. list-table:: Flush by LUN choice, from the worst state above
   :header-rows: 1
   :widths: 55 20 25

   * - Dispatch
     - Last tPROG
     - With retry and index
   * - Each pair to the LUN that can start it first
     - 13.93 ms
     - 18.20 ms
   * - Fixed rotation that passes over a LUN while it erases
     - 15.06 ms
     - 19.33 ms
   * - Fixed rotation, pair k on LUN k mod 4, the erasing LUN next
     - 18.55 ms
     - 22.83 ms
   * - Fixed rotation with the running erase aborted by RESET LUN (tRST 0.5 ms, assumed)
     - 14.83 ms
     - 19.10 ms

The first three rows are worked out by hand from the same state, and only the last row comes from the script. The
fixed rotation alone does not fit the hold-up. Choosing the LUN that can start first fits best, but then a
page's flash address is no longer a function of its page number, and replay would need a location table. The recorder
therefore keeps the fixed rotation and aborts the running erase ahead, which fits with 0.90 ms to spare.

With single-plane programs, one LUN per page, the flush does not fit even when the three idle LUNs start free. A LUN
needs 0.342 + 1.6 = 1.94 ms per page. Without bus contention those LUNs take 9, 9 and 8 pages, the erasing LUN takes 6,
and the last page ends at 0.34 + 9 × 1.94 = 17.8 ms. One retry and the closing index add 1.94 + 1.94 = 3.9 ms, so the
flush ends at 21.7 ms, or 21.75 ms with the start allowance, against 20 ms. When each page goes to the LUN that can
start it first, bus contention delays the last page to 18.16 ms and the total to 22.09 ms. This is why the recorder
programs two planes at a time.

Start of a recording
~~~~~~~~~~~~~~~~~~~~

A recording starts with no erased block pair, because the previous recording stays readable until the record request.
After you write MODE = record, the manager first prepares the flash. Every LUN erases its reserve and its spare, all 32
LUNs at once, and LUN 0 of channels 0 and 1 also erases the index block pair. A LUN erases one block pair after the
other, so most LUNs are done after 12 ms and LUN 0 of channels 0 and 1 after 18 ms. MODE reads idle with BUSY set
meanwhile, and no frame is logged. Logging starts when every LUN holds both block pairs and both index erases have
ended.

.. list-table:: Preparation, erases of 6 ms (``make power-fail-budget`` at 68aa9f5)
   :header-rows: 1
   :widths: 70 30

   * - Erases
     - Logging starts after the record request
   * - No failed erase
     - 18 ms
   * - The index erase of LUN 0 of channel 0 or 1 failed (not repeated, that channel writes no closing index)
     - 18 ms
   * - Another erase of LUN 0 of channel 0 or 1 failed
     - 24 ms
   * - An erase of any other LUN failed
     - 18 ms

A power fail in the preparation finds no page to flush. No erase starts once the manager has seen it, and the erases
in flight run to their end, after which WP# is asserted. An erase can start during the glitch filter, so WP# follows
power_fail_n by at most 6 + 0.05 = 6.05 ms. No closing index is written, and LAST_PAGE reads all ones.

From the start of logging the script simulates the log at line rate, the manager's dispatch and the erases ahead, for
a power fail every 10 µs and just after every page closes, up to 40 ms after logging starts. The log at line rate is 4
× 125 MB/s × 1,536 / 1,541 = 498.4 MB/s for frames of 1,521 bytes, the largest share of log bytes on the wire, and a
page takes 16,309 bytes of it at least (16,320 bytes of log less up to 11 that cannot take a record header), so a page
closes every 32.7 µs. Each LUN opens its reserve with its first pair, its spare becomes the reserve, and a new spare is
erased ahead. One erase ahead runs per channel at a time, and it ranks before programs, so the four erases ahead of a
channel follow each other and have ended by 30.99 ms after logging starts. At power fail the erase ahead in flight is
aborted with RESET LUN (tRST 0.5 ms after the transfer in progress), an erase ahead that the channel has not taken is
withdrawn, and no erase starts.

.. list-table:: Closing index after power fail, log at line rate, no failure (``make power-fail-budget`` at 68aa9f5)
   :header-rows: 1
   :widths: 35 25 40

   * - Power fail after logging starts
     - Pages named by the closing index
     - Closing index written after power fail
   * - 0 ms
     - 1
     - 4.07 ms
   * - 5 ms
     - 153
     - 7.79 ms
   * - 10 ms
     - 306
     - 11.24 ms
   * - 20 ms
     - 612
     - 13.11 ms
   * - 29.30 ms (worst)
     - 880
     - 15.22 ms
   * - 30 ms
     - 896
     - 15.20 ms
   * - 40 ms
     - 1,120
     - 14.78 ms

No run is cut short at any of the 5,223 instants. The flush never waits for an erase, so the start of a recording stays
below the steady state's 19.10 ms.

Failed first erase
~~~~~~~~~~~~~~~~~~

The first erases of a recording all run in the preparation. A failed one marks its block pair bad, and its LUN
searches and erases the next block pair, which takes 6 ms more. Only a failed data erase on LUN 0 of channel 0 or 1
delays logging, to 24 ms after the record request (table above). When logging starts, every LUN is idle and holds its
reserve and its spare, exactly as without the failure. The figures from the start of logging therefore hold
unchanged, and a failed first erase never shortens a flushed run. A failed index erase is not repeated. That channel
writes no closing index, and the copy on the other channel remains.

One failed program
~~~~~~~~~~~~~~~~~~

The script fails one program per run, in turn every program in flight at power fail or dispatched in the flush, and
every program that failed before power fail and whose retry had not ended by then. The retry is a pair on the reserve
(0.684 + 1.6 ms, also for a single page) and goes before the later pairs of its LUN. Before power fail an erase ahead
of the same LUN ranks before the retry. In the steady state the script starts from each of the 24 assignments of the
LUN states above and uses the manager's dispatch, which passes over a busy LUN. At the start of a recording it repeats
the sweep of the previous table for every failure.

.. list-table:: One failed program (``make power-fail-budget`` at 68aa9f5)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Case
     - Failed programs
     - Closing index at worst
     - Failures without a reserve
     - Runs cut short
   * - Steady state
     - 456
     - 17.74 ms
     - 0
     - 0
   * - Start of a recording, power fail up to 40 ms after logging starts
     - 714,970
     - 17.50 ms
     - 0
     - 0

Every failed program finds a reserve on its LUN, every run reaches its flush end, and every closing index ends within
20 ms. The failed program that matters most lies on the LUN that holds the last pair of its channel and fails before
that pair is dispatched. The flush is limited by the bus, so each LUN takes a pair every 4 × 0.684 = 2.74 ms, and the
retry gives that LUN a fifth transfer. Its last pair then reaches the bus after 13.4 ms, which the deadline moved by
the failure allows. With a deadline that stays at 13.4 ms (``--fixed-deadline``), 72 steady-state runs and 33 runs at
the start of a recording (power fail 28.88 to 28.93 ms after logging starts, LUN 2 of channels 0 and 1) end before
that pair. A failure shortly before power fail whose retry is still on its way moves the deadline as well, because
its retry also runs ahead of the flush pairs of its LUN. The worst case of the recorder remains the steady state's
19.10 ms, and no single failure or reset in the flush can push the closing index past the 19.95 ms bound above.

Time stamps
-----------

The time base adds 8 every sys_clk cycle, so a stamp is the count at the sampling instant rounded down to 8 ns. Two
instants less than 16 ns apart are separated by at most two count steps, so their stamps differ by at most 16 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - Figure
   * - Spread of SFD presentation between two PHYs receiving at the same instant (assumed)
     - 8 ns
   * - Spread of the four ports' sampling instants in the routed design (Gray routes of every bit and RXC insertion)
     - at most 4 ns
   * - Largest difference between two sampling instants
     - 8 + 4 = 12 ns, below 16 ns
   * - Largest stamp difference
     - two counts, 16 ns

A spread of 8 ns in the routed design would allow instants 16 ns apart and stamps three counts (24 ns) apart. The 4 ns
must also absorb the difference in RXC insertion between ports 0 and 1 (PCLKT pins) and ports 2 and 3 (GR_PCLK pins).
The epoch bits (``time_epoch_delayed``) are taken only while stable, at least four counts after their last change and
four before their next, so only their route length is bounded (8 ns, one sys_clk period). SKEW-ROUTED checks both.

Replay release
--------------

A port starts a frame when the time base reaches the frame's stamp plus the replay offset, less the 64 ns of preamble.
The replay offset makes the first record due REPLAY_LEAD after replay starts, 1 ms at reset (interface specification).
The lead has to cover the first ring reads, the record walker and the port mover, which take a few microseconds, with
room for refresh and arbitration stalls. The budget covers leads of 100 µs and more.

.. list-table:: Error of a release against its recorded spacing
   :header-rows: 1

   * - Term
     - Figure
   * - Stamp rounding of each of two frames
     - 8 ns
   * - Stamp difference between ports
     - 16 ns
   * - Release rounding to a sys_clk cycle
     - 8 ns
   * - Transmit latency variation of the PHY (assumed)
     - 8 ns
   * - Sum, against the 1 µs of the requirements
     - 40 ns

The other source of error is a sender whose clock ran faster than the recorder's. The port transmits on txc_clk, whose
bytes last exactly 8 ns of time base. Frames recorded back to back from a sender 100 ppm fast arrive 100 ppm closer
together than the port can send them with 96-bit gaps. Without catch-up the port would fall 1 µs behind after 1 µs / 100
ppm = 10 ms of such traffic. The port therefore lets the inter-frame gap shrink to 64 bit times, which recovers 32 ns
per frame.

.. list-table::
   :header-rows: 1

   * - Frame on the wire
     - Duration
     - Lost per frame at 100 ppm
     - Lost per frame at 200 ppm
   * - 64-byte frame, 84 bytes with preamble and gap
     - 672 ns
     - 0.07 ns
     - 0.13 ns
   * - 1,522-byte frame (the longest logged), 1,542 bytes
     - 12.3 µs
     - 1.2 ns
     - 2.5 ns

A port keeps up for as long as the sender sends, because every frame loses less than the 32 ns that the shorter gap
recovers. The limit is a wire frame of 4 bytes / 100 ppm = 40,000 bytes, or 20,000 bytes when the two clocks are at
opposite ends of the ±100 ppm allowed by Ethernet. A sender that already sends with gaps below 96 bit times cannot be
followed this way, and its lag grows at 100 ppm again.

Pins and banks
--------------

Bank sizes are those of the CABGA756 package. The port list is the one of the interface specification, and the balls are
placed in the pin and bank plan.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 50 10 10

   * - Bank
     - Pins
     - VCCIO
     - Use
     - Used
     - Spare
   * - 7
     - 48
     - 2.5 V
     - four RGMII ports, 12 pins each
     - 48
     - 0
   * - 6
     - 64
     - 3.3 V
     - SDRAM B (56), ref_clk, phy_mdc, phy_mdio, phy_reset_n, power_fail_n, pps
     - 62
     - 2
   * - 0 and 1
     - 56 + 48
     - 3.3 V
     - SDRAM A (56), four LEDs
     - 60
     - 44
   * - 2
     - 48
     - 3.3 V
     - ONFI channels 0 to 2 (3 × 14), onfi_wp_n
     - 43
     - 5
   * - 3
     - 64
     - 3.3 V
     - ONFI channels 3 to 6 (4 × 14), channel 7 control (6)
     - 62
     - 2
   * - 4
     - 24
     - 3.3 V
     - channel 7 DQ (8), bridge (usb_clk, 8 data, 6 control)
     - 23
     - 1
   * - 8
     - 13
     - 3.3 V
     - configuration SPI flash, no user I/O
     - 0
     - 0
   * - Total
     - 365
     -
     -
     - 298
     - 54

An SDRAM uses 56 pins (clock, CKE, CS#, RAS#, CAS#, WE#, 2 bank, 12 address, 4 DQM and 32 DQ). An ONFI channel uses 14
(DQ[7:0], CLE, ALE, WE#, RE#, CE#, R/B#). The requirements estimate about 325 of the 365 I/O. The port list needs 298,
and the difference of 27 is recorded here rather than filled with unused pins.

Resources
---------

The LUT limit is 75% of the device's 83,640 LUTs, which is 62,730 LUTs, and it includes the later capture filters. The
filters may grow each capture and replay port by a tenth, which is 960 LUTs and 4 block RAMs for the four ports. The
decoder is carried at 5,800 LUTs (design review, DR-11). The measured columns are filled from SYNTH-PACK and the
out-of-context runs.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 12 10 12 12

   * - Unit
     - Count
     - LUTs (requirements)
     - LUTs (carried)
     - Block RAMs
     - LUTs (measured)
     - Block RAMs (measured)
   * - Capture and replay port
     - 4
     - 9,600
     - 9,600
     - 32
     - not yet run
     - not yet run
   * - Record and replay movers with descriptor queues
     - 12
     - 9,600
     - 9,600
     - 24
     - not yet run
     - not yet run
   * - SDR SDRAM controller and arbiter
     - 2
     - 3,600
     - 3,600
     - 12
     - not yet run
     - not yet run
   * - BCH encoder
     - 8
     - 5,600
     - 5,600
     - 8
     - not yet run
     - not yet run
   * - BCH decoder
     - 4
     - 12,800
     - 23,200
     - 20
     - not yet run
     - not yet run
   * - ONFI channel controller with page buffers
     - 8
     - 8,000
     - 8,000
     - 32
     - not yet run
     - not yet run
   * - Index, time base and power-fail manager
     - 1
     - 2,000
     - 2,000
     - 8
     - not yet run
     - not yet run
   * - Host bridge, registers and counters
     - 1
     - 1,500
     - 1,500
     - 4
     - not yet run
     - not yet run
   * - Capture filters (later)
     - 4
     -
     - 960
     - 4
     - not yet run
     - not yet run
   * - Total
     -
     - 52,700
     - 64,060
     - 144 of 208
     - not yet run
     - not yet run
   * - Limit
     -
     -
     - 62,730
     -
     -
     -

At the carried figures the image exceeds the limit by 64,060 − 62,730 = 1,330 LUTs, so this budget does not close. With
every other unit at its estimate, the decoder must come in at (62,730 − 960 − 39,900) / 4 = 5,467 LUTs or less. The
image uses no multipliers.

FPGA and board figures
----------------------

The interface budgets below share these figures. Delays are measured from the clock edge at the I/O cell, so the
insertion of a PLL clock cancels between an output and an input of the same interface. nextpnr reports one corner, which
the budgets take as the slow one.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Name
     - Figure (all assumed)
     - Value
   * - A1
     - I/O-cell output register to pad, LVCMOS33 or LVCMOS25
     - 4.0 ns slow, 2.4 ns fast
   * - A2
     - fabric register through one LUT to a pad (ONFI WE# and RE#)
     - 6.0 ns slow, 3.6 ns fast
   * - A3
     - I/O-cell input register, referred to the pad
     - setup 1.0 ns, hold 0.5 ns
   * - A4
     - skew between two outputs of one PLL, or one clock, at two I/O cells
     - ±0.3 ns
   * - A5
     - skew between two I/O-cell outputs at one corner
     - ±0.3 ns
   * - A6
     - PLL output jitter, per edge
     - ±0.1 ns
   * - A7
     - pulse-width distortion of WE# and RE# (two register paths into one gate, driver rise and fall)
     - ±1.0 ns
   * - A8
     - board trace, one way, and skew between the lines of one bus
     - 0.3 to 0.6 ns, ±0.2 ns
   * - A9
     - fast corner of any FPGA delay, including a routed one
     - 0.6 × the slow figure

ONFI interface timing
---------------------

The channels run the asynchronous SDR interface at timing mode 5 with 20 ns cycles, two periods of the 100 MHz onfi_clk.
The target figures are taken from ONFI timing mode 5.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Mode 5
     - Parameter
     - Mode 5
   * - tWC, tRC (min)
     - 20 ns
     - tDS, tDH (min)
     - 7 ns, 5 ns
   * - tWP, tRP (min)
     - 10 ns
     - tCLS, tALS (min)
     - 10 ns
   * - tWH, tREH (min)
     - 7 ns
     - tCLH, tALH, tCH (min)
     - 5 ns
   * - tREA (max)
     - 16 ns
     - tCS (min)
     - 15 ns
   * - tRHOH (min)
     - 15 ns
     - tCEA (max)
     - 25 ns
   * - tRLOH (min)
     - 5 ns
     - tWHR (min)
     - 80 ns
   * - tRHW (min)
     - 100 ns
     - tADL (min)
     - 400 ns
   * - tRHZ (max)
     - 100 ns
     - tWB (max)
     - 100 ns
   * - tAR, tCLR (min)
     - 10 ns
     - tRR (min)
     - 20 ns
   * - tCCS (min, unless the parameter page gives less)
     - 500 ns
     - tCOH (min)
     - 15 ns

WE# and RE# are each built from two registers and one gate placed next to the pad. A register on onfi_strobe_clk pulls
the strobe low, and a register on onfi_clk lets it rise. onfi_strobe_clk runs at 306° (8.5 ns) after onfi_clk, so within
each 20 ns cycle the strobe falls at 8.5 ns and rises at 20 ns. It is low for 11.5 ns and high for 8.5 ns. A 12 ns and 8
ns split would leave 1.0 ns on tWP and nothing on tWH after A7, so the phase was moved to balance the two. DQ, CLE, ALE
and CE# leave I/O-cell registers on onfi_clk edges at 10 ns, the middle of the low phase. CLE and ALE change at least
one cycle, and CE# at least two cycles, before the cycle whose rising edge they qualify.

Read data is captured in the I/O cells on onfi_capture_clk at 180° (5.0 ns), 35.0 ns after the start of the cycle in
which RE# fell. The capture edge belongs to the next RE# pulse, so read data has two cycles of latency. At the pad, data
is valid from 8.5 + 6.0 + 0.6 + 16 + 0.6 + 0.1 = 31.8 ns (RE# path, board, tREA, board, jitter) until 28.5 + 3.6 + 0.3 +
5 + 0.3 − 0.1 = 37.6 ns (the next RE# fall, tRLOH). The end given by tRHOH, 38.1 ns, is later. With A3 and A4 the
capture edge must lie between 33.1 and 36.8 ns.

.. list-table:: Margins
   :header-rows: 1
   :widths: 18 52 15 15

   * - Parameter
     - Arithmetic
     - Worst
     - Margin
   * - tWP, tRP
     - 11.5 − 1.0 (A7) − 0.1 (A6)
     - 10.4 ns
     - 0.4 ns
   * - tWH, tREH
     - 8.5 − 1.0 − 0.1
     - 7.4 ns
     - 0.4 ns
   * - tWC, tRC
     - 20 − 0.1
     - 19.9 ns
     - −0.1 ns
   * - tDS
     - (20 + 3.6) − (10 + 4.0) − 0.2 − 0.3 − 0.1
     - 9.0 ns
     - 2.0 ns
   * - tDH, tCLH, tALH, tCH
     - (30 + 2.4) − (20 + 6.0) − 0.2 − 0.3 − 0.1
     - 5.8 ns
     - 0.8 ns
   * - tCLS, tALS
     - (30 + 3.6) − 4.0 − 0.6
     - 29.0 ns
     - 19.0 ns
   * - tCS
     - (50 + 3.6) − 4.0 − 0.6
     - 49.0 ns
     - 34.0 ns
   * - Read setup at 35.0 ns
     - 35.0 − 33.1
     -
     - 1.9 ns
   * - Read hold at 35.0 ns
     - 36.8 − 35.0
     -
     - 1.8 ns

tWC and tRC equal the mode 5 minimum, so a cycle shortened by jitter misses it by 0.1 ns. The 20 ns cycle is the
requirement's figure and is kept.

The controller counts the waits in whole cycles, with room for A6 and A7. It leaves 4 idle cycles between a WE# rise and
the next RE# fall (88.5 ns for tWHR) and 5 between a RE# rise and the next WE# fall (108.5 ns for tRHW). It puts 21
cycles between the last address WE# rise and the first data WE# rise (420 ns for tADL), and 26 cycles after a change of
column (at least 508.5 ns for tCCS). R/B# is sampled through two flip-flops no earlier than 120 ns after the confirming
WE# rise leaves its register, which covers tWB after the strobe path and the board.

The routed strobe path replaces A2. tDH needs it at 6.8 ns or less and the read setup at 7.9 ns or less. The read hold
needs it at 3.0 ns or more, because its fast figure (0.6 × A2) decides how early the next RE# fall ends the data. The
capture phase can be moved in 0.25 ns steps if a channel needs it.

Two kinds of path run between the ONFI clocks. They are synchronous crossings with fixed phases, and nextpnr's check of
each clock on its own does not cover them, so ONFI-PHASE-ROUTED checks them on all eight channels against the limits
below (register clock-to-output, route and setup for the maximum, clock-to-output and route for the minimum).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - Crossing
     - Setup relation
     - Hold relation
     - Maximum path
     - Minimum path
   * - onfi_clk to onfi_strobe_clk (strobe control, reset release)
     - 8.5 ns
     - −1.5 ns
     - 8.5 − 0.3 − 0.1 = 8.1 ns
     - hold time − 1.1 ns
   * - onfi_capture_clk to onfi_clk (read data)
     - 5.0 ns
     - −5.0 ns
     - 5.0 − 0.3 − 0.1 = 4.6 ns
     - hold time − 4.6 ns

No other path may start in onfi_strobe_clk or end in onfi_capture_clk. The capture registers take no enable and no
reset. Channel 7 has its strobes in bank 3 and its DQ in bank 4, so its read path is checked with its own routed
figures. The two strobe registers of a channel must differ in their routed delay to the pad by no more than ±0.7 ns,
which leaves 0.3 ns of A7 for the driver.

SDRAM interface timing
----------------------

sdram_clk comes from PLL A and leaves through an ODDRX1F, so it passes the same kind of I/O cell as the commands and
data. Its phase after sys_clk is the one free choice. The SDRAM figures are assumed for a -6 or -7 part at CAS latency
3.

.. list-table::
   :header-rows: 1

   * - Figure (assumed)
     - Value
   * - tAC, access time from CLK
     - 5.4 ns max
   * - tOH, data hold from CLK
     - 2.5 ns min
   * - tIS, input setup (command, address, data)
     - 1.5 ns
   * - tIH, input hold
     - 0.8 ns

A command leaves on a sys_clk edge and reaches the SDRAM with its clock edge φ later, within ±0.9 ns (A4, A5, A8 skew,
A6). Setup needs φ − 0.9 ≥ 1.5 and hold needs 8 − φ − 0.9 ≥ 0.8, so φ lies between 2.4 and 6.3 ns.

Read data for a command taken on SDRAM edge n is valid at the SDRAM from edge n+2 plus tAC until edge n+3 plus tOH. At
the FPGA pad that is from φ + 4.0 + 0.6 + 16 + 5.4 + 0.6 = φ + 26.6 ns until φ + 2.4 + 0.3 + 24 + 2.5 + 0.3 = φ + 29.5
ns after the sys_clk edge that sent the command. The sys_clk edge four cycles later, at 32 ns, captures it if φ lies
between 32 − 28.6 = 3.4 and 32 − 28.0 = 4.0 ns (A3, A4, A6).

.. list-table::
   :header-rows: 1

   * - Choice
     - Value
   * - sdram_clk phase
     - 168.75° (3.75 ns, 15 steps of 0.25 ns)
   * - Read data taken
     - 4 sys_clk cycles after the READ leaves its register
   * - Command setup and hold margins
     - 1.35 ns, 2.55 ns
   * - Read setup and hold margins
     - 0.25 ns, 0.35 ns

The read margins are thin and rest on A1, A8 and the SDRAM's tAC. IO-ROUTED recomputes them for the routed design.

RGMII interface timing
----------------------

The PHYs are assumed to run with their transmit delay off and their receive delay on. The figures at the PHY pins are
taken from RGMII version 2.0. Transmit data needs 1.0 ns of setup and 1.0 ns of hold at the PHY. Receive data is valid
1.2 ns before and after each RXC edge, which the board skew (A8) reduces to 1.0 ns at the FPGA pads.

On transmit, TXD and TX_CTL leave ODDRX1F cells on sys_clk and TXC leaves an ODDRX1F on txc_clk at 90° (2.0 ns), within
±0.9 ns (A4, A5, A8, A6). Each half cycle is 4 ns, so setup and hold at the PHY are both 2.0 − 0.9 = 1.1 ns, a margin of
0.1 ns.

On receive, the IDDRX1F cells take RXC through the clock network. Each port's data passes a fixed input delay chosen so
that the capture instant lies 0.25 ns after the RXC edge at the pad in the slow figures. With A3 the instant must stay
between 0 and 0.5 ns, and by A9 the fast corner gives 0.15 ns. The margin is 0.25 ns on each side, and it holds only if
the input delay line and the clock network scale alike over voltage and temperature. IO-ROUTED computes the instant for
each port from its routed RXC insertion.

Bridge interface timing
-----------------------

The bridge is an FT245-style synchronous FIFO at 60 MHz. CLKOUT enters on a bank 4 pin, and bank 4 has no clock-capable
input, so usb_clk reaches the I/O cells through general routing with an insertion delay I. The bridge figures are
assumed for an FT232H-class device.

.. list-table::
   :header-rows: 1

   * - Figure (assumed)
     - Value
   * - CLKOUT period, high, low
     - 16.67 ns, at least 7.5 ns, at least 7.5 ns
   * - CLKOUT to data, RXF#, TXE# valid
     - 1.0 to 7.15 ns
   * - Setup of data, RD#, WR#, OE# before CLKOUT
     - 8.0 ns
   * - Hold after CLKOUT
     - 0 ns

Inputs change 0.8 to 7.35 ns after CLKOUT rises at the FPGA pad (A8 skew) and stay valid until 17.47 ns. Captured on the
falling edge of usb_clk, which comes 7.5 to 9.17 ns after the rising edge, the capture instant lies between 7.5 + 0.6 I
and 9.17 + I. With A3 it must lie between 8.35 and 16.97 ns, so the inputs close for I between 1.4 and 7.8 ns.

Outputs reach the bridge 0.3 + 0.6 I + 2.4 + 0.3 to 0.6 + I + 4.0 + 0.6 ns after the launching edge (A8, A1). They must
arrive after the rising edge that precedes them (0 ns hold) and at least 8.0 ns before the next one, which is 8.67 ns
after it.

.. list-table::
   :header-rows: 1

   * - Launch
     - Closes for
   * - Rising edge of usb_clk
     - I up to 3.5 ns
   * - Falling edge of usb_clk
     - I from 10.3 to 11.0 ns

A clock brought onto the primary network through general routing is assumed to have I between 4 and 7 ns. In that range
the inputs close but the outputs close on neither edge, so the bridge budget does not close as planned. The outputs
close if I is held below 3.5 ns, which needs usb_clk kept on local routing to bridge registers placed next to bank 4, or
if usb_clk is regenerated by the fourth PLL with a phase chosen from the routed design. IO-ROUTED computes both sides
from the routed I.

Open budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Budget
     - Shortfall
     - State
   * - LUTs with the capture filters
     - 64,060 carried against 62,730, over by 1,330
     - open until measured (R2-7)
   * - Bridge outputs
     - no launch edge works for I from 3.5 to 10.3 ns
     - open (R2-6)
   * - Power fail with pair k on LUN k mod 4
     - 22.83 ms against 20 ms when the next pair's LUN is erasing
     - open (R2-9)
   * - ONFI tWC and tRC
     - 20 ns cycles at the 20 ns minimum, −0.1 ns with jitter
     - kept as the requirement's figure (R2-8)
   * - SDRAM read, RGMII transmit and receive
     - close with 0.1 to 0.35 ns
     - thin, rechecked by IO-ROUTED
