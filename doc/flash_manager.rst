Flash manager
=============

The flash manager (``flash_manager``, sys_clk) decides where every log page goes in flash and when its ring slot is
free again. It takes closed pages from the log writer, dispatches them to the eight flash channels as two-plane
programs, matches the completions, releases ring slots in page order, and recovers from program failures and channel
resets. In replay and offload it reads the recording back into the ring and keeps a present bit per slot. It also
holds the mode register logic, the power-fail flush and the closing index. The rules it follows are those of the
chapter "Log protocol". This chapter states how the unit implements them and every decision that chapter leaves open.

The unit has four parts:

==================  ===========================================================================================
Module              Job
==================  ===========================================================================================
``mode_control``    MODE and BUSY, refusals, record start and stop, replay and offload start, hold-off, power
                    fail sequence, write protect, RECORDING and LAST_PAGE
``page_engine``     Per-LUN allocation and work state, dispatch, completions, reset notices, release, page reads,
                    present bits, closing index, channel event counts
``block_table``     Bad-block table, early-close table, and the walk that derives a flash address
``stamp_index``     Largest page stamp per group of pages of the running recording, for the replay start page
==================  ===========================================================================================

The page engine handles one request at a time: a reset notice, a completion, a page close, a consumed page, a release
step, the work of one channel, or a present query. A request reads its state and writes it back before the next one
starts, so two requests never see the same state half updated. The interlocks of the pipelined manager described in
"Log protocol" (same ring slot, same channel) are therefore not needed, and their scenarios LP-08 to LP-10 hold by
construction.

Parameters
----------

========================  ==========  ==================================================================================
Parameter                 Default     Meaning
========================  ==========  ==================================================================================
BLOCKS_PER_LUN            2,048       Blocks per LUN; block pairs are BLOCKS_PER_LUN / 2
PAGES_PER_BLOCK           256         Pages per block
RING_PAGES                4,096       Ring slots; must be a power of two
HOLDOFF_PAGES             3,072       Pages read before replay_go (48 MB)
FLUSH_PAGES               256         Power-fail flush limit (4 MB)
FLUSH_DEADLINE            1,675,000   sys_clk cycles from power fail to the last first dispatch (13.4 ms)
FLUSH_RETRY               285,000     sys_clk cycles that a failed program or a channel reset adds to the deadline
                                      (2.28 ms, one pair retry)
CUT_ENTRIES               32          Early-close entries per recording
STAMP_SAMPLES             512         Entries of the stamp index
========================  ==========  ==================================================================================

Ports
-----

Per-channel signals are arrays indexed by channel c = 0..7.

=================================  =====  ===================================================================
Port                               Dir    Meaning
=================================  =====  ===================================================================
command_valid/ready, command       out    Commands to channel c (channel_command_t), see "Commands"
done_valid/ready, done             in     Completions of channel c (channel_done_t)
channel_reset                      in     One-cycle reset notice of channel c
page_close_valid/ready             in     One closed page per transfer, in page order
page_close_header, _slot           in     Header fields of the closed page and its slot (g mod RING_PAGES);
                                          only record_count, first_record and max_stamp are used
ring_tail_page                     out    Oldest page whose slot is in use (the release pointer)
record_start, record_stop          out    One-cycle pulses to the log writer
record_stopped                     in     The writer closed its last page after record_stop (pulse or level)
replay_start                       out    One-cycle pulse with replay_first_page, replay_last_page and
                                          replay_start_time valid
replay_go                          out    Level, high from the end of the hold-off to the end of replay
replay_stop                        out    One-cycle pulse when replay ends, by replay_done or a write of idle
replay_done                        in     The walker has finished the recording (pulse or level)
reader_page                        in     Page the log reader waits for
reader_page_present                out    reader_page is present in its slot
reader_page_uncorrectable          out    Uncorrectable sectors of reader_page, valid with present
reader_page_consumed               in     One-cycle pulse: reader_page has been consumed
offload_page, _request             in     Page the bridge wants, while request is high
offload_page_present, _slot        out    offload_page is present, in slot offload_page mod RING_PAGES
offload_page_consumed              in     One-cycle pulse: offload_page has been consumed
record_enable                      out    The capture ports may log frames
mode_write, mode_write_value       in     MODE write from the register file
mode_write_refused                 out    One-cycle pulse in the cycle after a refused mode_write
replay_start_time_register         in     REPLAY_START_HIGH and _LOW
replay_lead                        in     REPLAY_LEAD; not used, the walker applies it
offload_start, offload_count       in     OFFLOAD_START and OFFLOAD_COUNT
power_fail                         in     Synchronized power-fail level
onfi_wp_n                          out    1 while the recorder may program or erase
sdram_ready                        in     Level: both SDRAMs are initialized (SDRAM subsystem init_done)
=================================  =====  ===================================================================

The status outputs and the channel event counts are listed under "Status and event counts".

Flash layout
------------

Page g goes to channel c = g mod 8. Pair k of channel c holds pages 16k + c (plane 0) and 16k + c + 8 (plane 1) and
goes to LUN l = k mod 4. Within LUN (c, l) the pairs are numbered j = k div 4 = g div 64, and each pair takes one page
of a block pair: plane 0 in block 2b and plane 1 in block 2b + 1, at the same page p.

Every LUN fills its block pairs in increasing order, each from page 0, skipping bad block pairs and the index block
pair (block pair 0 of LUN 0 on channels 0 and 1). A block pair can be closed early, by a program failure or by a reset
that cut a program short, and then holds fewer pairs than PAGES_PER_BLOCK. The usable length of block pair b of a LUN
is therefore:

* n, if the early-close table has an entry for b with n pages,
* 0, if b is in the bad-block table or is the index block pair,
* PAGES_PER_BLOCK otherwise.

Pair j of the LUN lies in the first block pair b for which the lengths of block pairs 0 to b add up to more than j, at
page j minus the lengths of block pairs 0 to b - 1. Because the same rule places a pair when it is programmed and
finds it when it is read, replay needs no per-page location table. For example, on a LUN that holds no index, with
256 pages per block, block pair 3 bad and block pair 5 closed early after 10 pages, block pairs 0, 1, 2 and 4 hold
pairs 0 to 1,023, block pair 5 holds pairs 1,024 to 1,033, block pair 6 holds pairs 1,034 to 1,289, and pair 1,300
lies in block pair 7 at page 10.

Page numbers
~~~~~~~~~~~~

A recording cannot hold more pages than the flash: F = CHANNELS × LUNS × BLOCKS_PER_LUN × PAGES_PER_BLOCK, which is
2^24 (16,777,216) at full size. Every page that is released after a program has its own flash page, so the release
pointer, and with it every page number that the manager dispatches or reads, stays below F. Pages at or after a
recording cut are released without a program, but the cut stops the recording, so only the pages that the writer
closes until record_stopped are added, at most RING_PAGES of them. The read window of replay (see "Page reads") ends
at most RING_PAGES after a page below F as well. The manager therefore keeps page numbers and page counts internally
in ceil(log2(F + RING_PAGES + 1)) bits (25 at full size, 13 for 2,048 flash pages behind a ring of 4,096) and
zero-extends them on its 32-bit ports. It stops taking closed pages if the
count would wrap, which no recording within these bounds reaches. Ports that carry a page number into the manager
(reader_page, offload_page and the page_number of a completion) are compared in full, except that a completion's
page_number is matched on its pair group and plane bits (bits 24 to 6 and bit 3 at full size). A channel returns the
page number of its command, and its other bits name the channel and the LUN, which the completion's channel and row
already give.

The other counters are sized from the same bound, with C = ceil(log2(F + RING_PAGES + 1)):

======================================  ==========================  ============================================
Quantity                                Bits (full size)            Bound
======================================  ==========================  ============================================
Page numbers and counts                 C (25)                      below F + RING_PAGES, as above
Stamp index group size and fill         C - log2(STAMP_SAMPLES)     groups double only while a recording has
                                        (16)                        more than STAMP_SAMPLES groups, and its
                                                                    pages stay below 2^C
Offload range end                       C + 1 (26)                  OFFLOAD_START is tested against the
                                                                    recording first, and a count at or above
                                                                    2^C reaches its last page
Hold-off page count                     C + 1 (26)                  at most the pages of the recording
Ring slots in use                       log2(RING_PAGES) + 1 (13)   the writer never runs a ring ahead of the
                                                                    release pointer, and reads stay within
                                                                    RING_PAGES of the oldest unconsumed page,
                                                                    so ring_full is its top bit
LUN table page field                    C - 5 (20)                  the channel and LUN bits of a LUN's pages
                                                                    are its own, so only the pair group and the
                                                                    plane are stored
======================================  ==========================  ============================================

LAST_PAGE is kept as the page count of the recording less one, so that it reads all ones when the recording holds
no page.

Bad-block table
~~~~~~~~~~~~~~~

The bad-block table has one bit per block pair of every LUN (32,768 bits in two block RAMs). It is cleared after
sys_rst, which takes CHANNELS × LUNS × BLOCKS_PER_LUN / 2 cycles (32,768 cycles at full size), and BUSY is set
meanwhile. It is kept across recordings until the next reset. A block pair is marked bad when its erase fails, when it
would need a sixteenth erase attempt, or when a program in it fails. The factory bad-block marker cannot be read
through the channel interface, because a page read returns only the corrected data area. A factory bad block is
therefore found when its first erase or program fails. The table is not saved in flash, so it is rebuilt in the same
way after every reset.

Early-close table
~~~~~~~~~~~~~~~~~

The early-close table holds up to CUT_ENTRIES entries of (channel, LUN, block pair, pages). It is cleared when a
recording starts and kept until the next one, because replay needs it. An entry is added when a program fails (the
block pair is also marked bad) and when a pair whose program was cut short by a reset is dispatched again (the block
pair stays good for later recordings). The pages of an entry are the page of the failed or interrupted pair, so every
earlier page of the block pair stays part of the recording. When the table is full and another entry is needed, the
recording is cut at that pair as described under "Recording cut".

Erase-ahead
~~~~~~~~~~~

Each LUN has an open block pair, which takes the next pairs, and two erased block pairs ahead of it: the reserve,
which opens next, and the spare. When a LUN has no spare, the manager searches the next block pair after the last one
it took that is neither bad nor reserved, and erases it. A spare enters use only after the completion of its current
erase attempt reports success. If the LUN has no reserve at that moment, the spare becomes the reserve and the next
spare is searched. When the open block pair is full or closed early, the next pair opens the reserve at page 0, and an
erased spare becomes the reserve. The reserve opens whether or not the spare is erased yet. A LUN still holds an
erased block pair for a retry at every instant of a recording, because the erases ahead of a channel end within
about 24 ms of its block boundaries (four LUNs at 6 ms each), while a block pair lasts at least 585 ms at line rate.
This holds with at most one failure or reset per LUN, and not for the last block pair of a LUN, after which no spare
is left to search.

At most one erase ahead is in flight per channel, counting an erase command that the channel has not taken yet. When
writing has ended (record_stopped seen), a LUN erases only a block pair it needs for a waiting pair.

Preparation
~~~~~~~~~~~

A recording starts with no erased block pair, because the previous recording stays readable until the record
request. Before the first frame is logged, every LUN erases its reserve and its spare, all LUNs at once and without the
one-per-channel limit, and LUN 0 of channels 0 and 1 also erases the index block pair. The preparation ends when every
LUN holds both block pairs, or has no block pair left to search, and both index erases have ended. Logging then
starts (see "Mode changes"). A failed erase in the preparation marks its block pair bad, and the next block pair is
searched and erased. A failed index erase is not repeated.

The preparation takes 6 ms times the largest number of erases that one LUN makes: two, one more for each failed data
erase on that LUN, and one more for the index erase on LUN 0 of channels 0 and 1 (a failed index erase adds none).
At the assumed 6 ms erase that is 18 ms, and 24 ms after one failed data erase on LUN 0 of channel 0 or 1. A LUN
whose every erase fails holds the preparation for 6 ms per block pair until it has none left. A power fail in the preparation finds no page to flush
(budgets chapter, "Power fail").

Dispatch
--------

A pair is dispatched when both its pages are closed. Its plane 0 page goes alone, as OP_PROGRAM, only when its plane 1
page will never be closed: the writer has ended and the plane 1 page was not closed, or the plane 1 page is at or
after the flush end. Each LUN has at most one operation in flight, so the manager sends a command only for a LUN that
has none, and the channel is not held up by a command it cannot start. Within a channel, when several LUNs have work,
the manager takes the first of: a RESET LUN at power fail, a spare search, a cut of the recording, an index erase or
program, an erase for a LUN that has no reserve, an erase ahead, and then the program of the lowest page.

Commands
~~~~~~~~

==================  ===========  ========================  ==============  ==============  ======================
Operation           attempt      row                       page_number     slot            slot_pair
==================  ===========  ========================  ==============  ==============  ======================
OP_PROGRAM_PAIR     pair's       {l, 2b, p}                g               g mod RING      g + 8 mod RING
OP_PROGRAM          pair's       {l, 2b, p}                g               g mod RING      don't care
OP_READ             page's       {l, 2b + plane, p}        g               g mod RING      don't care
OP_ERASE_PAIR       block's      {l, 2b, 0}                0               don't care      don't care
OP_RESET_LUN        don't care   {l, 0, 0}                 0               don't care      don't care
OP_PROGRAM_INDEX    index's      {0, 0, r}                 L + 1           don't care      don't care
==================  ===========  ========================  ==============  ==============  ======================

Every command carries RECORDING in recording. index_records is the number of records of the run (see "Closing
index") in the commands of channels 0 and 1, and zero on the other channels. The page header of a log page is in its
ring slot, so the manager keeps no header of a waiting page. The pair page g + 8 of OP_PROGRAM_PAIR is implied.

Completions
-----------

The manager matches every completion against the current work of the LUN in its row. A two-plane program returns two
completions, one per page (page_number g or g + 8). The manager accepts the row's block of either plane.

===================  ==============================================================================================
Completion           Taken when
===================  ==============================================================================================
Program, plane       attempt, page_number and row (block pair and page) equal the current attempt of the LUN's
                     pair, the plane has not reported yet, and the pair is in flight or was cut short by a reset
                     and has not been dispatched again
Erase                attempt and block pair equal the current erase of the LUN's spare, and that erase is in
                     flight or was cut short by a reset and has not been issued again
Read                 attempt and page_number equal the current read of the LUN, in flight or cut short and not
                     issued again
Index erase,         attempt (and page, for the program) equal the current index operation of channel 0 or 1
index program
===================  ==============================================================================================

The manager registers a completion when it picks its channel, takes it (done_ready high) a few cycles later and
applies it in the next cycle. If done_valid falls before it is taken, which happens when a reset restarts the
channel's completion FIFO, the completion is neither taken nor applied, and whatever the channel presents later is
matched afresh.

A completion that is not taken is ignored. Among the ignored ones, a completion with an attempt newer than the current
one and a second completion of the same plane are protocol errors, counted in an internal counter (protocol_errors in
``page_engine``) that has no register yet.

A pair is acknowledged when both planes (one for OP_PROGRAM) have reported for the current attempt without FAIL.
A read that is taken sets the present bit and stores the uncorrectable mask of its slot. An erase that is taken makes
the spare erased on success (see "Erase-ahead"), or marks the block pair bad on failure.

Attempt numbers
~~~~~~~~~~~~~~~

Attempts are counted per pair, per read and per erased block pair, from 1 for the first command. The two pages of a
pair always share their attempt, because they are always dispatched together. A pair that would need a sixteenth
attempt cuts the recording at its plane 0 page (see "Recording cut") and raises the program-failure error. A read
that would need a sixteenth attempt is marked present with every sector uncorrectable. A block pair that would need a
sixteenth erase is marked bad.

Release
-------

The release pointer (ring_tail_page) advances over page g when the pair of page g has been acknowledged, in page order,
one page per step. PAGES_PROGRAMMED counts these pages. A page at or after a recording cut is released without being
programmed, once no command of its LUN is in flight, so that the writer is never held up by a page that will not be
programmed. The number of records that start in the released pages (the sum of their record_count) is kept for the
closing index.

Program failure
---------------

When a pair reports FAIL on either plane for its current attempt, the manager marks its block pair bad, adds an
early-close entry with the failed pair's page, and dispatches both pages again as one pair, with the next attempt, to
page 0 of the LUN's reserve. Earlier pairs of the failed block pair stay valid and are read back from it. Because a LUN
has at most one operation in flight, no other command can be on its way to the failed block pair.

Channel reset
-------------

A reset notice applies to the operations that channel c had taken before the notice cycle. The manager records them
when channel_reset[c] is high, holds back completions of channel c until it has processed the notice, and then treats
each of them as cut short:

================  ======================================================================================================
Work              After the notice
================  ======================================================================================================
Program pair      Waits with its attempt. If the completion of that attempt arrives first, it is taken as usual and
                  the pair is not dispatched again. Otherwise the pair is dispatched again with the next attempt to
                  page 0 of the reserve, and its block pair gets an early-close entry at the interrupted page.
Erase             The spare waits with its attempt. If the completion of that attempt arrives first, it is taken.
                  Otherwise the same block pair is erased again with the next attempt, except an erase ahead
                  after power fail.
Read              Waits with its attempt. If the completion of that attempt arrives first, it is taken. Otherwise the
                  page is read again from the same address into the same slot with the next attempt.
Index operation   As an erase, or as a program that is repeated on the next page of the index block pair
================  ======================================================================================================

A command that the manager presented before the notice but that the channel takes at or after the notice cycle is not
affected. The manager relies on the channel to take no command from the start of its reset until the notice.

Replay
------

Start page
~~~~~~~~~~

When REPLAY_START is zero, replay starts at page 0. Otherwise it starts at the first page of the stamp index group
that holds the first page whose maximum stamp reaches REPLAY_START. While recording, the stamp index keeps, for each
group of 2^s consecutive pages, the largest maximum stamp of every page up to the end of the group. s starts at 0 and
grows by one each time the recording would need more than STAMP_SAMPLES groups, so for a recording of P pages s is the
smallest value with (P - 1) / 2^s below STAMP_SAMPLES. A recording of up to STAMP_SAMPLES pages therefore starts exactly
at that page, and a longer one starts up to 2^s - 1 pages earlier. The walker skips the records stamped before the
start time. If no page reaches the start time, replay ends at once and MODE reads idle.

Stamps are compared modulo 2^64, as "Page format" in the interface chapter defines, so the search also holds for a
recording during which the time base passed 2^64. A maximum stamp m reaches REPLAY_START when (m - REPLAY_START)
modulo 2^64 is below 2^63, and the largest maximum stamp is the latest in the same order. Within the 2^63 ns window
of that definition, a REPLAY_START before the first stamp of the recording starts at page 0, and one after its last
stamp reaches no page. The stamp index forms the sign bit of each 64-bit difference from the two top bits and a
compare of bits [62:0] in 31-bit and 32-bit halves, one cycle for the halves and one for the result.

The stamp index describes only the recording made since the last reset. The page headers cannot be read by the manager
(a read returns its data only to the ring), so a search by reading page headers is not possible with the present
channel interface.

Page reads
~~~~~~~~~~

Every LUN reads its own pages in page order, one read at a time, as long as the page is at most replay_last_page and
its slot is free (page below the oldest unconsumed page plus RING_PAGES). Different LUNs read in parallel, so up to 32
reads are in flight. The flash address comes from the layout rule, found by walking the block and early-close tables
once per block pair. A page whose address cannot be found (past the last block pair) is marked present with every
sector uncorrectable.

Present bits
~~~~~~~~~~~~

The slot table holds, per slot, a present bit, the uncorrectable mask and the bits of the page number above the
slot (the tag). All present bits are
cleared when a read or offload starts, which takes RING_PAGES cycles, and a slot is cleared again when its read is
issued and when its page is consumed. reader_page_present is high only for the page named by reader_page and only when
the slot holds that page. The manager looks at reader_page and offload_page in turn with its other work, so the answer
follows a change of reader_page after a few hundred cycles when little else is waiting. No bound is guaranteed. After
a consumed pulse, reader_page_present drops in the next cycle, and the manager treats every page up to and including
that page as consumed.

Hold-off
~~~~~~~~

replay_holding_off is high from replay_start until the number of reads taken since the start reaches HOLDOFF_PAGES or
the number of pages to replay, whichever is smaller. Then replay_go rises and stays high until replay ends.

End of replay
~~~~~~~~~~~~~

When replay_done is seen, or when idle is written, the manager pulses replay_stop, lowers replay_go, issues no more
reads, waits until every read in flight has completed, discards the ring contents and then reads idle. The
replay_stop after replay_done returns the log datapath to idle, so that the next replay or recording starts from
there. After a write of idle the manager does not wait for replay_done.

Offload
-------

Offload reads pages OFFLOAD_START to OFFLOAD_START + OFFLOAD_COUNT - 1, limited to the recording, with the same page
reads as replay and no hold-off. offload_page_present is high while offload_page_request is high and the page named by
offload_page is present. Pages must be requested and consumed in increasing order, because a slot is freed only when
its page or a later one is consumed. A page outside the range is never present. Offload ends only when idle is written.
An offload with an empty range enters offload mode with nothing to read.

Mode changes
------------

=================================  ==========================================================================================
Write of MODE                      Outcome
=================================  ==========================================================================================
Record, replay or offload          Accepted only in idle with BUSY clear and power_fail low; otherwise refused. mode_write_refused
                                   pulses in the cycle after mode_write. Idle is never refused.
After reset                        MODE reads idle with BUSY set until the bad-block table is cleared and sdram_ready is
                                   high.
Record                             RECORDING increments, PAGES_CLOSED and PAGES_PROGRAMMED clear, the stamp and
                                   early-close tables clear, WP# is released and BUSY is set while MODE reads idle. After the
                                   preparation (see "Preparation") record_enable rises, record_start pulses, MODE reads record
                                   and BUSY clears.
Idle or power fail in preparation  The preparation stops as described under "Power fail", item 2. Then MODE reads idle, BUSY
                                   clears and WP# is asserted. LAST_PAGE reads all ones.
Idle during record                 record_enable falls, record_stop pulses, BUSY is set and MODE reads record until
                                   record_stopped has been seen, every closed page is released, no command is in flight and the
                                   closing index is written. Then MODE reads idle. The log writer closes its last page only
                                   after every frame that the ports took has been logged.
Replay                             With no recording since reset, or one with no programmed page (LAST_PAGE all ones), nothing
                                   happens and MODE stays idle. Otherwise
                                   BUSY is set while the start page is found and the present bits are cleared, then replay_start
                                   pulses, MODE reads replay and BUSY clears.
Offload                            As replay, without the start search, and MODE reads offload. With no recording since reset
                                   the range is empty.
Idle during replay or offload      See "End of replay". BUSY is set until the reads in flight have completed. A write of idle
                                   while replay or offload is starting (BUSY set) ends the start without replay_start.
=================================  ==========================================================================================

A recording is cut and stopped, as if idle had been written, when a LUN cannot place a pair (see "Recording cut").

Recording cut
-------------

The manager cuts the recording at page g (the plane 0 page of a pair) when the pair cannot be placed: its LUN has no
erased page left and no block pair to erase, the early-close table is full, or the pair would need a sixteenth
attempt. Pages from g on are not programmed, LAST_PAGE ends before g, and outside power fail the recording stops as if
idle had been written.

Power fail
----------

When power_fail rises the manager does the following:

1. In record mode, record_enable falls and record_stop pulses. No erase of any kind starts from then on. An erase
   command that no channel has taken is withdrawn (its valid falls without a transfer) and handled as an erase cut
   short. An erase ahead in flight is aborted with OP_RESET_LUN to its LUN. Its block pair stays out of use, and any
   completion of it is ignored. Every LUN still holds its reserve, so one failed program is retried within the flush.
2. In the preparation, the erases that the channels have taken run to their end, the others are withdrawn, and the
   recording ends with no page and no closing index once they have ended.
3. The flush end is set FLUSH_PAGES after the first page that has not been dispatched yet, found by a scan of the 32
   LUNs. Pages before the flush end are dispatched as usual, a pair whose plane 1 page is at or after it goes out as a
   single program, and pages at or after it are not programmed. A pair that must be dispatched again when its LUN has
   no reserve left, which takes a second failure or reset on that LUN, lowers the flush end to its plane 0 page.
4. FLUSH_DEADLINE cycles after power fail, no page is dispatched for the first time. Pairs already dispatched are still
   retried. The first failed program or channel reset in the flush moves this deadline FLUSH_RETRY cycles later,
   because the retry runs ahead of the later pairs of its LUN. So does one in the last 2 × FLUSH_RETRY cycles before
   power fail, whose retry can still be on its way. The deadline moves once.
5. When every closed page is released, no command is in flight and either record_stopped was seen or the closed pages
   reach the flush end, or after the deadline when no command is in flight, the manager waits until two release
   checks in a row have found no page to release and writes the closing index. The engine checks the release
   pointer once per round of its work, so an acknowledged page can still wait for its release when no command is in
   flight. Then WP# is asserted and MODE reads idle.
   power_fail_seen stays set until reset.

While power_fail is high, requests to leave idle are refused. Power fail in idle, replay or offload only sets
power_fail_seen.

Closing index
~~~~~~~~~~~~~

The closing index is written at the end of every recording, by a normal stop or by power fail, unless no page was
programmed. It is one OP_PROGRAM_INDEX command on each of channels 0 and 1, at page r of block pair 0 of LUN 0 (r = 0,
or the next page after a program cut short by a reset). A channel whose index pair failed to erase writes no closing
index. The channel builds the page from the command (see "Closing index page" in the interface chapter). The manager
supplies:

==============  =====================================================================================================
Field           Content
==============  =====================================================================================================
page_number     L + 1, the number of pages in the unbroken run of programmed pages from page 0
recording       RECORDING
index_records   The records whose final byte lies in the run: the records that start in pages 0 to L, less one when
                page L + 1 was closed with first_record other than 64, or was not closed and record_stopped was not
                seen
==============  =====================================================================================================

L + 1 is PAGES_PROGRAMMED, the pages released after a program, and LAST_PAGE reads L afterwards. It equals the
release pointer or the first page of a recording cut, whichever is smaller, because a cut is never set below the
release pointer. For index_records the manager keeps two fields of every closed page in its slot word until the page
is released: record_count, which is added up as pages are released, and whether first_record is 64. The second is read for page L + 1 when the index
program is dispatched. closing_index_written is set when at least one copy passed, and cleared when the next
recording starts. The record walker, not the manager, must end replay at the last record whose final byte lies in page
replay_last_page or earlier.

Status and event counts
-----------------------

=========================  ==========================================================================================
Output                     Meaning
=========================  ==========================================================================================
mode, busy                 See "Mode changes"
ring_full                  Record mode and every ring slot in use (closed pages not released = RING_PAGES)
replay_holding_off         See "Hold-off"
power_fail_seen            power_fail has been high since reset
closing_index_written      The closing index of the last recording passed on at least one channel
index_valid                Always 0; the index is not read at power-up
recording                  Recordings started since reset
pages_closed               Pages taken from the writer in this recording
pages_programmed           Pages released after their program passed
pages_read                 Reads taken since replay or offload started, and pages marked unreadable; cleared when
                           replay or offload starts, also for an offload with an empty range
ring_pages_used            Record: pages closed and not released. Replay, offload: pages whose first read was issued
                           and not consumed. In idle it keeps its last value.
last_page                  During record, pages closed less one; after a recording, L; all ones when none
channel_count_valid,       One word of increments for one channel, see below
channel_count
error_program_failure      Pulse: a program or index program failed, or a pair needed a sixteenth attempt
error_uncorrectable        Pulse: a read taken with a sector flagged, or a page marked unreadable
error_channel_reset        Pulse: any channel_reset
=========================  ==========================================================================================

The channel counters of the register map are kept by the register file. The manager sends one ``channel_count_t``
word for each event of a channel, in the cycle after the event:

=================  ===================================================================================================
Field              Event
=================  ===================================================================================================
programs           2 when a pair is acknowledged, 1 for a single page or a closing index page passed
fails              A completion taken with FAIL (each plane of a program, an erase, an index operation)
erases             An erase taken without FAIL
reads              A read taken
uncorrectable      The number of flagged sectors of a read taken, or 16 for a page marked unreadable
corrected          The corrected field of a read taken
resets             A reset notice processed
=================  ===================================================================================================

Only completions that are taken are counted. A word is sent at most once in any 4 cycles, because every request of
the engine takes longer, and at most once per channel in any 256 cycles. The second rule is kept by a hold of three
epochs of 128 cycles per channel: while a channel's hold runs, the engine takes no completion or reset notice of that
channel and marks no page of it unreadable. The hold delays a channel's completions by at most 384 cycles (3.1 µs),
which is small against the flash times. The register file clears the counters when a write of record is accepted.

Self-check
----------

``make manager-selfcheck`` builds tb/manager/manager_tb.sv with Verilator and runs it once per seed in MANAGER_SEEDS.
The testbench drives the unit at a reduced size (16 blocks per LUN, 4 pages per block, a ring of 64 slots, a flush limit
of 24 pages) against throw-away models of the eight channels, the log writer, the log reader and the bridge. Its flash
model fails on a program of a page that is not erased or that follows a later page of its block, on a second erase ahead
in flight on a channel, on an erase presented more than 16 cycles after power fail or after a stop in the
preparation, on a RESET LUN that aborts an erase of the preparation, and on WP# asserted while an operation runs. In
every recording it checks the preparation: MODE idle with BUSY set and no page closed until record_start, and at
record_start two erased block pairs on every LUN (or all it has) and both index pairs erased. It checks that a program
to page 0 opens a block pair erased in this recording and not used since, that a LUN holds another erased block pair
whenever it fills its open pair or a program fails, and that a failed pair is retried at page 0 of its reserve. It
also checks the command fields of every program, the layout rule for every page of a recording, the closing index,
and that no RAM built without the read-during-write bypass is read and written at one address in one cycle. It adds
up the channel event counts as the register file does, compares the sums with its channel model in runs without
faults, and fails on a count word sent within 4 cycles of another or within 256 cycles of another of the same channel.
Scenario sdram_init holds sdram_ready low after a reset and checks that BUSY stays set and every start is refused
until it rises. Scenario small_flash elaborates a second manager with 512 flash pages behind a ring of 1,024 slots and
checks that its read window lies RING_PAGES pages past the oldest unconsumed page. Scenario prepare checks the block
pairs that each LUN erases in the preparation and that all 32 LUNs erase at once; prepare_erase_fail fails a reserve,
a spare and an index erase; prepare_stop fails power or writes idle at 16 instants of the preparation, also with a
writer that offers a page early. Scenarios pfail_retry and slow_erase fail power with one failed program, early in a
recording and while erases ahead run, and check that the run reaches min(pages closed, flush end), that the flush end
is not lowered and that the closing index names the run; each fails when no run hit a LUN whose erase ahead was
aborted.
``make manager-mutants`` plants one bug at a time in a copy of the RTL and fails unless the self-check catches each.

The directed scenarios of the log protocol that the manager alone can show run as these testbench scenarios:

========  =============  ===================================================================================
Scenario  Testbench      What runs
========  =============  ===================================================================================
LP-01     lp01           A reset of channel 0 around its first erase command, swept over 10 offsets
LP-02     lp01           The same sweep; the channel model accepts nothing from the reset to the notice
LP-03     lp03           The completion of the current attempt held in the queue across the notice
LP-04     lp04           Power fail while channel 1 erases, with its next program failing
LP-05     lp05           A reset while a program completion waits, swept, and runs where it arrives stale
LP-06     lp05           A failing erase completion held across a reset, swept
LP-07     lp07           A reset as a read completes, swept, with the present bit checked per attempt
LP-10     lp10           A reset of channel 0 with two pairs in flight
LP-11     lp11           Power fail with a backlog beyond the flush limit, built by holding five channels for
                         1,500 cycles, swept, until the run ends before a page that continues a record
========  =============  ===================================================================================

LP-08 and LP-09 are about the interlocks of a pipelined manager, which this unit does not need, so they have no run
of their own. The parts of the scenarios that concern the channel crossings, the ONFI controller, the decoders, the
frames on the ports and the rebuild from page headers need the whole recorder.

Resources
---------

==================  ==========================================  ===============================================
Memory              Size at full size                           Built as
==================  ==========================================  ===============================================
Slot table          4,096 words of 29 bits                      8 block RAMs in 4-bit slices
Bad-block table     32,768 bits                                 2 block RAMs
Stamp index         512 words of 64 bits                        2 block RAMs
LUN table           32 words of 151 bits                        5 block RAMs (512 × 36 mode)
Early-close table   CUT_ENTRIES entries                         distributed RAM
==================  ==========================================  ===============================================

A slot word holds record_count and the first-record flag of a closed page in record mode, and the present bit, the
uncorrectable mask and the tag of a read page in replay and offload.

The LUN table is read through two registers, the block RAM's own and one after it, so a request sees the entry that
lun_index named two cycles earlier. A write is registered once and lands in the cycle after the request's last
state. The next request sets lun_index at the earliest in the cycle after that, so every request starts from the last
write of its LUN. A scan of a channel and a reset walk take three cycles per LUN, and the flush scan reads one LUN
per cycle.

The slot table, the bad-block table, the stamp index and the LUN table are built without the read-during-write
bypass (READ_WRITE_CHECK = 0 on ``ram_sdp``, no_rw_check on the LUN table), because no read and write of one address
fall in one cycle where the read is used. Every slot read and write comes from its own engine
state and both are delayed by the same register. The bad-block table is read only during a walk, which never overlaps
a retire or the clear after reset. The stamp index is written in S_IDLE and S_COMPACT_WRITE and read only in other
states. The self-check asserts on every cycle that none of the first three sees a read and a write of one address,
and that every request starts from an entry equal to a simulation copy of the table.

The resource figures and the timing of the unit are recorded in runs/ooc-manager.md.

Not implemented
---------------

* The index blocks are not read at power-up and no recording is rebuilt from its page headers, so index_valid is
  always 0 and replay or offload after a reset finds no recording. Both need the manager to see page contents, which
  the channel interface returns only to the ring.
* The bad-block and early-close tables are not saved in flash.
* The replay start page is found from the stamp index of the recording made since reset, not by reading page headers.
