Log datapath
============

``log_datapath`` moves frames between the four capture ports and the log ring in SDRAM. In record mode the four port
movers turn committed frames into records in their staging buffers, and the log writer merges the records into one log
stream, cuts it into 16 KB pages and writes it to the ring in 256-byte bursts. In replay mode the log reader reads the
pages back in order, the record walker checks every record header and hands each good frame to its port mover, and
the port mover sends the frame into the capture port's transmit FIFO with its due time. Everything runs on sys_clk.
The record and page formats are those of the interface chapter ("Record format", "Page format").

=========================  =========================================================================================
Module                     Job
=========================  =========================================================================================
``port_mover`` (4)         Record: frame descriptor and words to a record in the staging buffer. Replay: record from
                           the staging buffer to tx_frame and tx_data
``log_writer``             Completion order, record merging, page cutting, header check, page header with its
                           CRC, ring writes, page close
``log_reader``             Page presence, ring reads in page order, slot release
``record_walker``          Page and record header checks, drop markers, hand-over to the movers, replay offset
=========================  =========================================================================================

Each staging buffer holds 1,024 words (4 KB). The writer has a completion queue of 128 entries, a burst buffer of 512
words and a hold buffer of 64 words for the first burst of a page, and the reader has a page buffer of 1,024 words.
These take 14 block RAMs: two per staging buffer, two for the completion queue, two for the page buffer, one for the
burst buffer and one for the hold buffer. The parameters ``STAGE_WORDS``,
``BURST_BUFFER_WORDS`` and ``READ_BUFFER_WORDS`` set these sizes, and every figure on this page is for the default
sizes. ``RING_PAGES`` sets the number of ring slots (4,096 by default, the package value). It must be a power of two
up to 4,096 and equal to the ring size of the flash manager, because both place page g in slot g mod RING_PAGES.

Ports
-----

The per-port signals are unpacked arrays ``[4]`` indexed by port number. The capture port signals are described under
"Capture port" and the ring port signals under "SDRAM subsystem" in the interface chapter.

===============================  ======  ======  ==================================================================
Signal                           Dir     Width   Use
===============================  ======  ======  ==================================================================
sys_clk, sys_rst                 in      1       Clock and active-high reset, asserted asynchronously
rx_frame_*, rx_data_*            mixed   [4]     Receive side of capture port n
rx_stopped                       in      [4]     Level: capture port n takes no frame and has presented every frame
                                                 it took (see "Stop and close")
tx_frame_*, tx_data_*            mixed   [4]     Transmit side of capture port n
writer_ring_*                    mixed           Ring port of requester 8. Only writes are requested, and
                                                 writer_ring_read_ready is held low
reader_ring_*                    mixed           Ring port of requester 9. Only reads are requested, and
                                                 reader_ring_write_valid is held low
record_start                     in      1       Pulse: start a recording
recording                        in      32      Recording number, sampled when the recording starts
record_stop                      in      1       Pulse: drain, close the open page and stop
record_stopped                   out     1       High from the close of the last page until the cycle after the
                                                 next record_start pulse
page_close_valid, _ready         out/in  1       One closed page, in page order
page_close_header                out     256     ``page_header_t`` of the closed page
page_close_slot                  out     12      Ring slot of the closed page (page number mod RING_PAGES)
ring_tail_page                   in      32      Oldest page whose slot is still in use
replay_start                     in      1       Pulse: start a replay
replay_first_page                in      32      First page to read, sampled when the replay starts
replay_last_page                 in      32      Last page to read, inclusive
replay_start_time                in      64      Records stamped earlier are skipped. Zero skips none
replay_lead                      in      64      Lead from the offset load to the first frame's due time, ns
replay_go                        in      1       Level: the hold-off has ended
time_now                         in      64      Time base
replay_done                      out     1       Level: every record of the replay has been sent, until the
                                                 cycle after replay_stop or the next replay_start pulse
replay_stop                      in      1       Pulse: abandon the replay
reader_page                      out     32      Page the reader wants next
reader_page_present              in      1       Level: reader_page is present in its slot
reader_page_uncorrectable        in      16      Sector flags of reader_page, valid with present
reader_page_consumed             out     1       Pulse: the slot of reader_page has been read and is free
walker_drop_count                out     32      Drop markers met by the walker, see "Drop count"
records_logged                   out     32      Records written to the log in this recording, drop markers included
pages_closed                     out     32      Page close handshakes in this recording
===============================  ======  ======  ==================================================================

The reset clears every state, every output and every buffer. A few data registers of the writer (page number, record
and burst counts, page header CRC, first record, stamp range) have no reset and are set when a recording starts or a
page closes, before they are used. In reset every ready and valid output is low, and after reset the datapath is idle
and takes a start pulse in the first cycle.

Starting and stopping
---------------------

The datapath is idle after reset, after record_stopped has risen, and after the drain that follows replay_stop. A
record_start or replay_start pulse is held until the datapath is idle and is then acted on, so you can pulse a start
while a stop is still draining. A start that is held while replay_done is high ends that replay as replay_stop would,
and is acted on once the drain is over. When both are held, the recording starts first. A recording starts at most
four cycles after its pulse when the datapath is idle, and a replay likewise. A record_stop that arrives while its
recording is still being started is kept and acted on once the recording runs. Pulses of record_stop outside a
recording, and of replay_stop outside a replay, are ignored.

A new recording starts at page 0 with records_logged and pages_closed cleared and record_stopped low. A new replay
clears walker_drop_count and lowers replay_done.

Record path
-----------

Port mover
~~~~~~~~~~

A port mover takes a frame descriptor only while a recording runs, its staging buffer has at least 390 free words
(the largest record with its drop marker is 388 words) and at most 117 of the 128 entries of the writer's completion
queue were in use two cycles before. A mover takes a frame only when it has none in progress, and a frame makes at
most two records, so the queue never holds more than 117 + 2 + 8 = 127 entries. It then
writes the record, at one word per cycle, from the descriptor and from exactly ceil(length / 4) words of rx_data:

=======  =========================================================================================================
Word     Contents
=======  =========================================================================================================
0        Stamp bits [31:0]
1        Stamp bits [63:32]
2        Length in bits [13:0], port in [15:14], FCS error in [16], truncated in [17], drop marker in [18], header
         check in [31:24], filled in by the writer
3 on     Frame bytes, byte 4i + j in bits [8j+7:8j] of word 3 + i. The bytes past the frame end in the last word
         are zero
=======  =========================================================================================================

A frame whose descriptor length exceeds 1,522 is logged with length 1,522 and the truncated flag, and the mover
discards its data words after the 381st. If rx_data_last comes before the last word that the length calls for, the
mover fills the record with zero words, and if it comes later, the mover discards the extra words. The record length
therefore always matches the header.

When rx_frame_dropped is not zero, the mover first writes a drop marker record: the frame's stamp, length 4, the drop
flag, the port, and a payload word holding the dropped count in bits [15:0].

A record is complete in the cycle in which its last word is taken from rx_data, and a drop marker four cycles after
its frame descriptor is taken. The mover reports every completed record and the number of words after its header
(one for a drop marker) to the writer one cycle later. The writer queues one entry per cycle in which any record is
reported, holding the word counts of all four ports, so the report order is the completion order, and records of
several ports that complete in the same cycle are copied in increasing port order.

Log writer
~~~~~~~~~~

The writer copies the reported records into the log stream in report order, one word per cycle, and computes the
header check of each record over bytes 0..10 as it passes. Each mover shows the staging word that the writer has
read for one cycle and zero otherwise, and so does the header engine with the header words, so the writer takes its
next word with an OR of these sources and of the held word when that is due. The log stream fills the data areas of
the pages one after the other. For page g the writer fills ring slot g mod RING_PAGES with the page exactly as it is
programmed: the data area (bytes 64 to 16,383) and then the 64-byte page header with its CRC.

A record starts at the next word of the data area. When fewer than 12 bytes (3 words) of the data area remain at
that point, the writer fills them with zero words and the record starts at byte 64 of the next page. A frame body may
run on into the next page, and it then continues at byte 64 there.

The writer tracks the page header fields of the open page:

=================  ==================================================================================================
Field              Value
=================  ==================================================================================================
page_number        g, counted from 0 in each recording
recording          The recording number sampled at the start
first_record       Byte offset in the page of the first record that starts in it, or 0xFFFF
used_bytes         16,384 for a page that was filled, including one whose last 4 or 8 bytes are padding. For the
                   page closed by a stop, the byte offset of the end of its last record, or 64 if it holds none
record_count       Records that start in the page, drop markers included
flags              0, or 0x0005 (closed early and last page) for the page closed by a stop
min_stamp          Earliest stamp of the records that start in the page, modulo 2^64
max_stamp          Latest stamp of the records that start in the page, modulo 2^64
=================  ==================================================================================================

When no record starts in a page, min_stamp and max_stamp both equal the stamp of the last record that started before
the page (the record that continues into it), or 0 when the recording has no record.

Page header
~~~~~~~~~~~

The first burst of a slot (bytes 0 to 255) holds the header and the first 192 bytes of the data area, and the ring
port writes whole bursts only. The writer therefore keeps data words 16 to 63 of the open page in the hold buffer and
writes the rest of the data area first. When the last data word of the page has been copied, the header engine
builds the header from the fields above in the layout of "Page format" in the interface chapter (magic, version 1,
flags, page number, recording, first_record, used_bytes, record_count, min_stamp, max_stamp, zero). It puts the 16
header words into the hold buffer and runs the CRC-32 over bytes 0 to 59 at one byte per cycle, least significant bit
of each byte first (polynomial 0x04C11DB7 reflected, initial value 0xFFFFFFFF, result inverted). The result is stored
in bytes 60 to 63 with its least significant byte first, which is the byte order of the Ethernet FCS. The copy of
records waits for the engine, which takes 64 cycles, and then emits the hold buffer as the page's first burst. The
page_close_header of the page carries the same field values as the header in the slot.

Ring writes and page close
~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer requests a burst only when all its 64 words are in the burst buffer, so the write data of a request
follows at one word per cycle once the request is accepted. The bursts of a page are requested as bursts 1 to 63 and
then burst 0, which carries the header, with ring_request_burst = {slot, burst index}. Pages are requested in order
from slot 0 upwards. A burst of page g is requested only while (g - ring_tail_page) mod (2 x RING_PAGES) is below
RING_PAGES (see "Arithmetic widths"). When the ring is full the burst buffer fills, the copy stalls, the staging
buffers fill, the movers stop taking descriptors, and the capture ports drop whole frames, which return as drop
markers.

Page g is closed when its last data word has been copied. page_close_valid rises once write done has been seen for
all 64 bursts of the page, the header burst included, and page_close_header and page_close_slot hold while
page_close_valid is high. One closed page waits at a time: the writer does not copy the last data word of the next
page until the waiting page has been taken.

Stop and close
~~~~~~~~~~~~~~

You can pulse record_stop in the cycle in which the capture ports' record_enable falls. After record_stop the movers
keep taking frames. The drain ends in the first cycle in which rx_stopped is high and rx_frame_valid is low on all
ports, every mover is idle, every reported record has been copied, and the writer is not busy with the first burst of
a page. Every frame that a port took before record_enable fell is therefore logged in this recording, including a
frame that was still arriving or crossing from rx_clk at the stop, and none is left for the next recording. The
writer then stops the movers, fills the rest of the open page with zero words, writes all its bursts, and closes it
with the closed-early and last-page flags. If the previous page had just been filled, the open page holds no data and
is closed with used_bytes 64, first_record 0xFFFF and record_count 0. A recording without any frame likewise closes
page 0 in that form. record_stopped rises in the cycle after the page_close handshake of that page.

Replay path
-----------

Log reader
~~~~~~~~~~

The reader starts with reader_page = replay_first_page. It samples reader_page_present and reader_page_uncorrectable
from the third cycle in which reader_page shows a page, so the flash manager may register them. Once the page is
present, the reader keeps its sector flags and requests the 64 bursts of slot reader_page mod RING_PAGES in order. It
makes a request only while at most 960 words are requested and not yet taken by the walker. In the cycle after the last word of the page
arrives, reader_page_consumed is high for one cycle while reader_page still names that page, and the slot may be
reused at once. reader_page then moves to the next page, until replay_last_page has been read. If replay_last_page
is less than replay_first_page, nothing is read.

Record walker
~~~~~~~~~~~~~

The walker takes one word per cycle. It reads every page header, and a page header passes when all of these hold:

- the magic is 0x52445353 and the format version (bits [15:0] of bytes 4..7) is 1;
- the page number is the page expected;
- sector 0 of the page is not flagged uncorrectable;
- used_bytes is a multiple of 4 from 64 to 16,384;
- first_record is 0xFFFF, or a multiple of 4 from 64 to 16,372 and below used_bytes.

A record header is expected where the previous record ends, or at the first-record offset of a page when the walk
resumes there. The walk starts at the first-record offset of replay_first_page, so a record that continues into that
page is not sent. When fewer than 12 bytes remain in the page at the expected offset, or the offset has reached
used_bytes, the walker skips the rest of the page and resumes at the first-record offset of the next page. A record
header at byte offset o passes when all of these hold:

- the header check over bytes 0..10 matches byte 11;
- bits 7:3 of the flags byte are zero;
- a drop marker has length 4, and any other record a length from 64 to 1,522;
- the stamp is neither earlier than min_stamp nor later than max_stamp of the page header;
- neither sector o / 1,024 nor sector (o + 8) / 1,024 of the page is flagged uncorrectable.

The port field is two bits wide, so every port value is valid. Stamps are compared modulo 2^64, as "Page format" in
the interface chapter defines. The walker then treats the record as follows:

==================================  ==========================================================================
Record                              Outcome
==================================  ==========================================================================
Header fails a check                Not sent, counted. The walk resumes at the next page's first-record offset
Drop marker                         Not sent, counted. The walk continues after its payload
Stamped before replay_start_time    Not sent, not counted. The walk continues after it (only when
                                    replay_start_time is not zero)
Any other record                    Handed to the mover of its port. The walk continues after it
==================================  ==========================================================================

A failing page header is counted once. A record that continues into that page is still completed, because its words
do not depend on the header, and the walk then resumes at the first-record offset of the following page. A record
whose body lies in an uncorrectable sector is sent as read and is not counted here. A record that starts in
replay_last_page and continues past it is not sent and is counted.

Records reach the movers in log order. When the staging buffer of the record's port is full, the whole walk waits.

Drop count
~~~~~~~~~~

walker_drop_count counts, from the start of the replay, every failing record header, every failing page header,
every drop marker record found in the log, and a record cut off at the end of replay_last_page.

Replay offset and due times
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first record to send is the first record in log order that the walker hands to a mover. The offset is loaded
once, as

.. code-block:: text

   offset = time_now + replay_lead - (stamp of the first record to send)

where time_now is taken in the later of two cycles: the first cycle in which replay_go is high, and the second cycle
after the walker reaches the first record to send. Each mover sends nothing before the offset is loaded, and then
presents every record of its port with tx_frame_due = stamp + offset (modulo 2^64) and tx_frame_length = length. It
does not wait for the descriptor to be accepted before it presents the frame's tx_data words, and it presents the next
frame's descriptor only after the previous one has been accepted. A mover reads its staging buffer at most every other
cycle, which is twice the port's line rate, and the addition of the offset (see "Arithmetic widths") adds two or
three cycles per frame.

In replay the walker writes header word 2 of each record that it hands to a mover with the number of body words,
ceil(length / 4), in bits [24:16] in place of the flags and the header check, which the mover does not need.

replay_done rises when the last page has been read, the walker has finished it, and every frame handed to a mover has
been sent into its transmit FIFO (all its tx_data words and its tx_frame descriptor accepted). The datapath then stays
in the replay, with words after the log end possibly left in the reader's buffer, until replay_stop or a held start
drains it (see "Starting and stopping").

Replay stop
~~~~~~~~~~~

After replay_stop the reader requests nothing more, but a request that it presents stays valid until accepted, and
it discards the data of every request in flight. No reader_page_consumed pulse is given after the stop. The walker
discards its words. Each mover completes the frame whose descriptor it has presented, sending its remaining tx_data
words, and discards everything else. replay_done stays low, and a held start is acted on when the drain ends.

Arithmetic widths
-----------------

Every width below the full 64 or 32 bits of a field follows from a bound of the specification:

=================================  =======  ========================================================================
Quantity                           Width    Reason
=================================  =======  ========================================================================
Due time, stamp plus offset        64       tx_frame_due has 64 bits and the offset can take any value. Each mover
                                            adds it in two 32-bit halves with one adder, low half first
Ring distance of the writer        13       0 <= g - ring_tail_page <= RING_PAGES <= 4,096, because the tail never
                                            passes a closed page and the writer never runs a full ring ahead of it.
                                            The ring is full when the top bit is set
Records starting in a page         11       At most 16,320 / 12 = 1,360, the data area over the smallest record
Pages written, for the page close  2        While page g waits to close, g or g + 1 pages have all their bursts
                                            written, because the header burst of page g + 1 waits for the handover
Stamp range checks, page min/max   64       A page can span any time, so no upper stamp bits can be dropped
=================================  =======  ========================================================================

The datapath shows the 64-bit offset to the movers one half at a time on a 32-bit bus, the low half in one cycle
and the high half in the next, so that no mover needs a multiplexer of its own. A mover adds the low half of the
offset to stamp bits [31:0] in a cycle that shows the low half, and the high half with the carry in the next cycle.

Throughput
----------

The writer copies one word per cycle. Per page it spends 4,080 cycles on the data area, at most 2 on padding, about
70 waiting for the header engine and 64 on the first burst, so it can carry 0.968 words of log per cycle, or
484 MB/s. With 65-byte frames on all four ports the record rate needs 431 MB/s (0.862 words per cycle). Requests
are made from whole bursts in the buffer, so requests to both SDRAMs overlap while the write data of the previous
burst is still flowing.

The walker takes one word per cycle with no gap between records. The reader reads a page only once the previous page
has arrived in full, so each page costs one read latency (request to last word of a burst) in addition to its 4,096
words. A 64-byte frame makes a 19-word record, so 5.95 million records per second need 113 million words per second,
and with the page headers 0.91 words per cycle. That leaves about 420 spare cycles per page, so the reader and
walker meet the rate as long as the read latency stays below about 400 cycles.

These figures were measured by the unit's self-check testbench (``make log-selfcheck``) with a ring model that
accepts every request and answers reads after 30 cycles:

=================================================  ====================================
Run                                                Result
=================================================  ====================================
Record, 65-byte frames on all ports, ring ready     0.973 ring words per cycle (484 MB/s of log)
Replay, 12,000 records of 64-byte frames            6.48 million records per second
=================================================  ====================================

The out-of-context resources and timing are recorded in the run record of the log datapath.

Self-check
----------

``make log-selfcheck`` builds the testbench with Verilator and runs it with ``+seed=LOG_SEED``. The testbench builds
the datapath with a ring of 128 slots (its parameter RING_PAGES_TB), which holds every recording of the test but the
last. Each of its frame sources raises rx_stopped once it has presented its last frame. It records with stalls on
every port, checks each record and each page_close_header against the frames given, replays the log that the writer
left in the ring (with corrupted headers, uncorrectable sectors, a start time and a stop), and measures the two rates
above. Most replays start while the previous replay is done, so they also run the drain that a held start causes.
Every ring request and page close is checked for slot g mod 128 and for a distance below 128 pages from
ring_tail_page. The last recording fills about 180 pages, so it wraps the ring, while
ring_tail_page follows 126 pages behind the closed pages. Its last 64 pages are then replayed from the ring. After
every recording the testbench compares the 16 header words in each slot with the page_close_header of that page, and
the CRC word with a CRC-32 computed by the testbench in the non-reflected form, which first has to give the catalogue
value 0xCBF43926 over "123456789". The headers are also written to a file, and ``tb/log/check_page_crc.py`` checks
every CRC again with zlib. Both programs end with ``N passed, N failed``. The testbench also asserts that no staging
buffer and not the hold buffer is read at the address it writes in the same cycle, because these RAMs are built
without a read-during-write bypass. It asserts as well that at most one of the sources of the writer's last copy
stage (the four staging words, the held word and the header word) shows a non-zero word while that stage takes a
word, because the writer selects the word with a plain OR, that neither the completion queue nor the burst buffer
is full at a push, that the writer never picks in the cycle in which the queue's head entry is replaced, and that a
mover never reads an uncommitted word for transmission, although it judges the committed words a cycle late.

To see the header check fail, run ``make log-selfcheck LOG_SELFCHECK_ARGS=+bad_crc``, which flips one bit of the
stored CRC of the last page of every recording before the check. The testbench then reports one failure per
recording and make stops. The file of headers is written after the flip, so ``tb/log/check_page_crc.py
build/log/sim/page_headers.hex`` then reports one failure as well.
