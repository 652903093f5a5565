Log protocol
============

The manager owns every piece of allocation state in the recorder: the page table of the SDRAM ring, the write
points, the erased-block pools and the bad-block tables. The eight channels hold none. A channel executes the
descriptors that it is given and reports each one with a completion, so after a reset of a channel the manager
alone decides what is done again. This chapter describes how pages move from the ring to flash and back, and what
happens on a program failure, a reset of one side of a channel, a stale completion and a power fail.

Numbers used throughout:

=====================================  ============================================================
Item                                   Value
=====================================  ============================================================
Ring                                   64 MB, 4,096 log pages of 16 KB, ring slot = g mod 4,096
Channels                               8, page g goes to channel g mod 8
Two-plane pair                         pages g and g + 8, where (g div 8) is even
Erases in flight                       one per LUN in the preparation of a recording, then at most
                                       one erase ahead per channel
Attempt number                         4 bits, 1 to 15, kept per page and per block
Power-fail flush limit                 256 pages (4 MB) after the first page not yet dispatched
=====================================  ============================================================

Record path
-----------

Port movers complete records in any order, and the log writer appends them to the ring in the order in which they
completed. The end of the written log is the commit pointer. When the commit pointer passes the end of page g, the
page closes, and pages close in page order. The writer starts a page only in a ring slot whose previous page has been
released, so the ring never holds more than 4,096 unreleased pages.

A closed page waits in the page table until the manager dispatches it. Page g and page g + 8 form a pair, and the
manager sends them together as one two-plane program to the same LUN of channel g mod 8, at the same page address
in both planes. The manager waits for the second page of a pair to close. A page goes out alone as a single-plane
program only when its partner will never be written, which happens for the last pages of a recording that is closed
or cut by a power fail.

Each program descriptor carries, for each page, the global page number g, the attempt number and the flash address
(LUN, block and page). The page header travels with the descriptor. The channel mover streams the page from its ring
slot through the encoder, so the ring slot is read until the page buffer is full. The completion returns g, the
attempt number, the flash address and the status.

A page is acknowledged when the completion of its current attempt reports success. The manager releases pages
strictly in page order. It frees the ring slot of page g only after page g and every earlier page have been
acknowledged, so a ring slot is never rewritten while a program of its page is in flight.

Page table states:

============  ====================================================================================
State         Meaning
============  ====================================================================================
Free          the slot holds no page, or its page has been released
Waiting       closed and not yet dispatched, or waiting to be dispatched again
Issued        a descriptor of the current attempt is on its way or running
Done          the current attempt succeeded, and the page waits for the release pointer
============  ====================================================================================

Erase-ahead
-----------

The manager erases blocks ahead of the write point so that each LUN has two erased blocks in the pool beside its open
block: the reserve, which opens next, and the spare. A block enters the pool only when the completion of its current
erase attempt reports success. A failed erase retires the block. A block that is in the pool never holds data, and a
block that holds data is never erased while the recording lasts. A LUN opens its reserve when its open block is full
or closed early, whether or not the spare is erased yet, and when a program fails. It still holds an erased block for
a retry at every instant of a recording, with at most one failure or reset per LUN, because the spare's erase ends
within about 24 ms of a block boundary, while a block lasts at least 585 ms at line rate.

A recording starts with an empty pool, because the previous recording stays readable until the record request. The
recording therefore begins with a preparation, in which every LUN erases its reserve and its spare, all LUNs side by
side, and on the two channels that hold the index blocks the LUN that holds them erases the index blocks as well.
Frames are logged only after the preparation. Every later erase is an erase ahead, and at most one erase ahead is in
flight per channel, counting an erase descriptor that is still in the descriptor FIFO.

Program failure
---------------

When a program fails, the manager marks the block bad in its bad-block table and moves the write point to a fresh
block from the pool. Both pages of a failed two-plane program go back to Waiting and are programmed again from the
ring, as a pair, to a fresh page with a new attempt number. Pages that were programmed earlier in the retired block
stay valid and are read back from it. A descriptor that is already on its way to the retired block is completed
normally, and a page it programs successfully is acknowledged there.

Attempt numbers and completions
-------------------------------

Every dispatch or read of a page increments the page's attempt number, and every erase of a block increments the
block's. The manager matches each completion against the current attempt number:

==================================================  ===========================================================
Completion                                          Action
==================================================  ===========================================================
Attempt equal to the current one                    taken, whether or not a reset notice has arrived since the
                                                    descriptor was sent; the flash address must also match
Attempt older than the current one (stale)          ignored
Attempt newer than the current one, or the          ignored and counted as a protocol error
current attempt of a page or block that has
already completed
==================================================  ===========================================================

The attempt number decides, because the flash address alone cannot tell a stale completion from a current one. A
repeated erase goes to the same block, and a repeated read comes from the same flash page into the same ring slot, so
only the attempt number separates them. A reset notice does not change the attempt number. A completion of the
current attempt that arrives after the notice is therefore still taken, and the page is then not reissued.

A page that would need a sixteenth attempt is not reissued. The manager stops the recording with a flash error
instead, so the attempt number never wraps while an older completion can still be in a FIFO.

Resets of one side of a channel
-------------------------------

A reset of the ecc_clk side or the onfi_clk side of a channel aborts whatever the channel was doing: a program, an
erase or a read. A reset of the ecc_clk or onfi_clk domain acts on that side of every channel at once. After the
reset ends, the controller sends RESET (FFh) to its target and waits for ready before it takes another descriptor.
An interrupted program leaves its flash page partly programmed, so that page is never programmed again. An
interrupted erase leaves its block in an unknown state.

Every crossing into the channel is restarted by a reset of either side, through the two-sided reset handshake, so
no descriptor or page that was sent before the reset runs after it. Crossings out of the channel keep their contents
when only the far side is reset:

==========================  ==============  =========================  =========================
Crossing                    Direction       ecc_clk side reset         onfi_clk side reset
==========================  ==============  =========================  =========================
Descriptor FIFO             sys to onfi     restarted                  restarted
Page data FIFO              sys to ecc      restarted                  restarted
Program page buffer         ecc to onfi     restarted                  restarted
Completion FIFO             onfi to sys     kept                       restarted
Read page buffer            onfi to ecc     restarted                  restarted
Corrected sector FIFO       ecc to sys      restarted                  kept
==========================  ==============  =========================  =========================

The reset raises a reset notice to the manager. From the reset until the manager has taken the notice, the channel's
descriptor and page data FIFOs accept nothing, and their ready stays low. When the manager takes the notice, it does
the following for that channel:

* Every page that is Issued goes back to Waiting. It is dispatched again to a fresh flash page with a new attempt
  number, as a pair if its partner is also waiting.
* Every block whose erase was in flight becomes dirty again. It is erased again, with a new attempt number, before
  it can enter the pool. After a power fail it is not erased again, because no erase starts after a power fail.
* Every page read that was in flight is issued again from the same flash address into the same ring slot, with a
  new attempt number.

A completion that was already in the completion FIFO when the ecc_clk side reset is delivered afterwards. If the
manager has reissued its page by then, the completion is stale and is ignored. The copy it reports is a valid copy
of the page, and the reissued copy will be a second one. A read page that had already passed the read page buffer
when the onfi_clk side reset is written to its ring slot. It sets the present bit only if its attempt is still the
current one. Otherwise the repeated read writes the same data to the slot again before the bit is set.

Manager pipeline
----------------

The manager handles the page table in a three-stage pipeline in sys_clk. One request enters per cycle. The page
table is a block RAM indexed by ring slot, and the channel table (write point and erased pool per channel) and the
release pointer are registers.

=======  ===================================================================================================
Stage    Work
=======  ===================================================================================================
S0       The arbiter picks a request, and the page table entry of its ring slot is read.
S1       The entry is available. The channel table is read, and the new entry and channel state are computed.
S2       The page table entry, the channel table and the release pointer are written, and a descriptor is sent.
=======  ===================================================================================================

==============  ===========================================================================================
Request         Effect in S2
==============  ===========================================================================================
Page close      The entry becomes Waiting with attempt 0.
Dispatch        The entry becomes Issued with the next attempt number and the write point's flash address.
                The write point advances and the descriptor is sent.
Completion      For the current attempt, the entry becomes Done, or it becomes Waiting and its block is
                retired if the program failed. A stale completion changes nothing.
Reset walk      One request per page of the channel. An Issued entry becomes Waiting.
Release         A Done entry at the release pointer becomes Free, and the pointer advances.
==============  ===========================================================================================

A request reads its entry in S0 but the entry is written in S2, two cycles later, and a block RAM read in the same
cycle as a write to the same address returns the old data. The arbiter therefore holds a request back while S1 or
S2 holds a request for the same ring slot. It also holds back a dispatch or a completion while S1 or S2 holds a
dispatch or a completion for the same channel, because both read the write point in S1 and write it in S2. There
is no bypass. A stall costs at most two cycles, and requests are rare: at 250 MB/s a page closes about every 8,000
sys_clk cycles. The descriptor FIFO space is counted in S0, less the dispatches already in S1 and S2.

Power fail
----------

When the power-fail input asserts, the manager does the following:

1. The ports stop accepting frames, and no erase starts. An erase ahead already in flight is aborted with RESET LUN
   (FAh) to its LUN, so that the fixed LUN rotation is not held up for up to 6 ms (Budgets, Power fail). The aborted
   block pair stays out of the erased pool. It is erased again before use in a later recording. Every LUN still holds
   its reserve, and the index blocks were erased in the preparation. A power fail in the preparation ends the
   recording with no page once the erases in flight have ended.
2. The log writer finishes the record that it is writing, pads the open page and closes it. If the ring is full
   there is no open page.
3. The flush end is set 256 pages after the first page that has not been dispatched yet. Every closed page before
   the flush end is dispatched as usual. A page whose partner is at or after the flush end goes out alone as a
   single-plane program. A page at or after the flush end is neither dispatched nor retried.
4. A failed program and a reset during the flush are handled as above, and the page goes to the reserve of its LUN.
   If a page must be programmed again and its LUN has no reserve left, which takes a second failure or reset on that
   LUN, the flush end moves down to that page, because no erase may start and the closing index cannot pass the page
   anyway.
5. When every page before the flush end is Done, or the deadline passes, the closing index is programmed to the
   index blocks on two channels, and WP# is asserted.

The closing index names the last record whose final byte lies in the unbroken run of programmed pages that starts
at the recording's first page. That run ends at the release pointer, because pages are released in order once they
are acknowledged. A record can start in one page and end in the next one, so the last record that starts in the run
can end after it. The index never names such a record. For example, if pages 0 and 1 are programmed and page 2 is
not, and record 3 starts in page 1 and ends in page 3, the index names record 2. The index also gives the number of
pages in the run. Replay ends at that record.

Replay
------

The manager looks up the first page and issues page reads in page order, as long as there is a free ring slot. Reads
complete out of order. The channel mover writes each corrected page into its ring slot, and when it has written the
last sector it reports the read with its attempt number. The manager then sets the page's present bit if the attempt
is the current one. The log reader consumes pages in order once they are present, and a slot is freed only after the
reader has consumed its page. A read that a reset interrupted is issued again from the same flash address into the
same slot. A page is never written into a slot whose page is present, and never into a slot that belongs to another
page.

Rebuild from page headers
-------------------------

A recording without a closing index is rebuilt at power-up by scanning the page headers of its blocks. The rebuild
takes a flash page as a copy of page g only if its header check passes, every sector decodes and the header belongs
to the recording. The scan can find more than one copy of a page, because a stale completion or an interrupted
program that finished leaves a second valid copy. Every valid copy of page g holds page g's data, so the rebuild
takes any one of them. Partly programmed pages and pages of a failed program are skipped. The rebuilt recording is the
unbroken run of pages from the recording's first page, and it ends at the last record whose final byte lies in that
run, by the same rule as the closing index.

Model checking
--------------

The protocol is checked by two Murphi models in model/murphi, which you run with ``make model`` outside CI. The
target needs the Debian package rumur, which it does not install. It compiles each generated verifier with
``gcc -O2 -mcx16``, runs it with a limit of 300 seconds, and fails on any error, deadlock, liveness violation or
time-out. Products go in build/murphi. After the two models it runs planted variants, each with one of the rules
above taken back, and fails unless each one is caught.

The models run at the smallest size at which requests collide. With two channels and a ring of three pages, two
pages of one channel wait in the ring together, and a ring slot is reused while later pages are still in flight.

==============  =========================================================================================
Model           Contents
==============  =========================================================================================
log_messages    Messages between the manager, two channels (descriptor FIFO, page path through the
                encoder, controller, completion FIFO, read return path) and the flash. Record start: a
                preparation in which each channel erases its reserve and its spare, then 5 pages, ring of
                3, 4 blocks of 2 rows per channel, two erased blocks kept ahead of the open block, queues
                of 2, up to 2 faults among program failure, erase failure, ecc_clk side reset and onfi_clk
                side reset, power fail at any time, a write of idle during the preparation, flush limit of
                1 page, closing index written or lost. Replay start: 4 pages on flash, ring of 3, up to 2
                resets. A message that a state does not expect is an error.
log_dispatch    The manager pipeline of the previous section, cycle by cycle, with the page table, write
                points, release pointer, reset walk and descriptor credits. Two channels, 4 pages, ring of
                3, 6 rows per channel in blocks of 2, queues of 2, up to 2 faults.
==============  =========================================================================================

The models check these properties. Those marked (messages) are checked by the messages model only.

* Ownership: a ring slot is never rewritten while a program or read of its page is in flight, a flash page is never
  programmed twice without an erase, nor after a later page of its block (messages), and a block is never in the
  pool while it holds data (messages). At most one erase is in flight per channel, which has one LUN in the model,
  counting descriptors in the FIFO (messages).
* Preparation and power fail: no page is logged before the preparation ends, no channel takes an erase descriptor
  after power fail or after a write of idle during the preparation, and either of them during the preparation ends
  the recording with no page and no closing index (messages).
* Reserve: after at most one fault, a page that must be programmed again always finds an erased block on its channel
  (messages). This is checked at every instant of a recording, not only in the power-fail flush.
* Data: every clean flash page holds the data of the page named in its header, an acknowledged page has a clean copy
  at its flash address, and the closing index never names a record whose last page has no clean copy (messages).
* Order: pages are released and consumed in page order, and replay ends at the record that the index names
  (messages).
* Deadlock: from every reachable state, including every state after a reset, a failure or a power fail, the end of the
  recording or of the replay can still be reached, and no state other than the end has no way out.

Each model also names situations that its run must reach, as covers: for example a stale completion that is ignored, a
repeated read that sets the present bit, a flush that ends at a page it cannot program, a power fail during the
preparation, a page dispatched again to the reserve in the flush, and a closing index after a page that holds no record
end. A cover that is never reached fails the run, so a model cannot pass by never getting to the case it is meant to
check. The counts are recorded in runs/murphi.md.

Results
~~~~~~~

===================  ============  ==========  ======
Run                  States        Rules       Time
===================  ============  ==========  ======
log_messages         3,616,761     11,110,668  89 s
log_dispatch         3,390,805     9,587,696   83 s
===================  ============  ==========  ======

Both runs end with no error, no deadlock and every liveness constraint proved. Each rule that the models found or
confirmed is taken back once in a planted run, which ``make model`` repeats every time, and the run must stop on the
error that the rule prevents. The counterexamples of LP-01 to LP-11 are also directed tests for the top-level
testbench in tests/cases/log_protocol. They were written from traces of the protocol before the preparation, and the
four rules of the preparation and the reserve have no directed test there yet.

==========================================================  ================================  ===============================================================  ========
Rule                                                        Planted run                       Error without the rule                                           Scenario
==========================================================  ================================  ===============================================================  ========
Either reset restarts every crossing into the channel       messages_no_inbound_flush         at most one erase in flight per channel                          LP-01
No descriptor until the reset notice is taken               messages_no_hold                  at most one erase in flight per channel                          LP-02
Current attempt taken after a reset notice                  none, a model rule                unexpected program completion                                    LP-03
Flush ends at the first page it cannot program              messages_flush_abandons_one_page  deadlock                                                         LP-04
Program completions matched on the attempt number           messages_program_no_match         an acknowledged page has a clean copy at its address             LP-05
Erase completions matched on the attempt number             messages_erase_address_match      at most one erase in flight per channel                          LP-06
Read completions matched on the attempt number              messages_read_address_match       ring page overwritten while it is present                        LP-07
Interlock on the ring slot                                  dispatch_no_interlock             at most one descriptor of a page in flight per attempt           LP-08
Interlock on the ring slot                                  dispatch_no_page_interlock        ring page overwritten while a program of it is in flight         LP-09
Interlock on the channel                                    dispatch_no_channel_interlock     flash page programmed twice without erase                        LP-10
Index names the last record whose final byte is in the run  messages_index_by_start           closing index names a record whose tail page was not programmed  LP-11
No page is logged before the preparation ends               messages_log_before_preparation   page logged before the preparation ended                         none
Two erased blocks kept ahead of the open block              messages_one_erased_block         a retry finds an erased block after at most one fault            none
Erases not yet taken withdrawn at power fail                messages_no_erase_withdrawal      erase started after power fail                                   none
Erases not yet taken withdrawn at a stop in preparation     messages_stop_keeps_erases        erase started after a stop in the preparation                    none
==========================================================  ================================  ===============================================================  ========

With one erased block kept ahead (the planted run of the second rule), the shortest trace closes page 0, the power
fails, page 0 is dispatched to the only erased block of its channel, and an ecc_clk side reset cuts that program. No
erase may start, so the page has nowhere to go after one fault.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Records are not merged from ports. The record layout is fixed, and it includes a record that covers a whole page,
  so that one page holds no record end. The index rule is checked for every release pointer the runs reach.
* LUN interleave is not modelled. Each channel has one LUN and runs one operation at a time, taken from its
  descriptor FIFO or its page path in either order. The preparation therefore erases the reserve and the spare of
  each channel one after the other, and the limit of one erase ahead per channel is also the limit per LUN.
* The index blocks are not modelled, so their erase in the preparation and a failed index erase are not checked.
* A two-plane program passes or fails as a whole. A failure of one plane only is not modelled.
* The closing index is programmed in one step and either lands or is lost. Its own program, failure and reset are
  not modelled, nor are the two empty release checks that come before it.
* Time is not modelled, so the power-fail deadline is not modelled. It can only end the flush earlier, and the index
  rule holds at every release pointer.
* At this size no channel fills a block without a fault, so the runs never open the reserve at a block boundary in
  steady state. At a boundary the model opens the reserve whether or not the spare is erased, as the manager does.
  With blocks of one row, the spare of channel 0 was not yet erased when the power failed, the next boundary in the
  flush opened the reserve, and one reset then failed the reserve check. The manager relies on time here: two block
  boundaries of one LUN are a block pair of 256 rows apart, which takes about 1.07 s at 250 MB/s (238 rows per
  second per LUN), while the spare's erase ends at most 24 ms after the first boundary (its own erase behind those of
  the three other LUNs of the channel, at the assumed 6 ms), or 30 ms after one failed erase. The models do not
  check this margin.
* The model closes the open block of a channel when the manager takes a reset notice that gives up a page, while the
  manager closes it when the cut pair is dispatched again. Taking the rule back gives no error at this size, because
  the next row of the open block is erased as well.
* At most two faults occur in one run. A run with three faults and 5 blocks per channel, of the protocol before the
  preparation, explored 34.4 million states in 354 s with no safety error, but its liveness proof had not finished
  after 1,500 s. It is not part of ``make model``, its result is not counted, and it was not repeated for the
  preparation.
* Attempt numbers do not wrap in the models, because no page is retried more than twice.
* The pipeline model has no two-plane pairs, erases, pool or bad-block table. It dispatches single pages and retires a
  block by moving the write point to the next block. A page given up by the reset walk is dispatched again at the
  write point, not at the start of the next block. Its channels program or fail a page in one step.
* Offload, the record walker's header checks and uncorrectable sectors are outside the protocol and are not
  modelled.
* The abort of a running erase at power fail with RESET LUN is not modelled. The message model lets that erase run to
  its end, and its block can then enter the pool, which the abort would not allow. A development run that keeps such
  a block out of the pool found no error either. The model treats an erase interrupted by a reset after power fail as
  never repeated, which is the state the abort leaves. An erase descriptor that no channel has taken is withdrawn at
  power fail, as in the manager.
