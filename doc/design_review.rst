Design review
=============

The architecture was reviewed before design work started, with only the requirements and the plan at hand. Each finding
below was shown with a concrete failing case, and its fix is part of the architecture that the other chapters describe.
Rows DR-1 to DR-15 come from that review. Rows R2 to R5 come from later changes to the architecture and from
recomputing the budgets, and they were worked through in the same way. Rows R5 review the preparation of a
recording and the reserve that every LUN keeps for a retry at power fail.

Every row names the tests or runs that cover it, by their identifiers in the test plan. The status is the status of
those tests: exists and passes, exists and fails, or not built yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 14 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - RXC of port 2 stops with a committed read pointer of 700 and a frame half written. A write-side reset that clears
       the write pointer shows sys_clk 1,348 stale words, every later frame is split wrongly, and the stalled mover
       stops the log for all ports.
     - serious
     - A write-side reset drops only the uncommitted frame. FIFOs restart only when both sides are in reset together.
       Movers take whole frames.
     - TOP-RXC-LOSS, TOP-USB-RESET, FIFO-TB
     - TOP-RXC-LOSS (port 1 only), TOP-USB-RESET and FIFO-TB exist and pass. The receive FIFO's write-side reset is
       checked only by the capture port's designer self-check
   * - DR-2
     - A reset of onfi_clk while page g transfers and page g-8 is in tPROG loses both descriptors, so the ring never
       frees. Write points restart from reset values and can land on live blocks. An ecc_clk reset mid-page programs a
       shifted page that reports success.
     - serious
     - The manager holds write points, erased pools and bad-block tables. Completions carry g. After either reset the
       controller sends RESET (FFh) and the manager reissues every unacknowledged page to fresh pages.
     - TOP-ONFI-RESET, TOP-ECC-RESET
     - TOP-ONFI-RESET exists and passes. TOP-ECC-RESET exists and fails on one tDH violation, because the DQ drive is
       released in mid-strobe, and its replay of every frame passes
   * - DR-3
     - An uncorrectable sector holds a record header, which reads as a 0xF3A0 length and a stamp 36 years ahead. The
       walk leaves the page and the port waits forever, stalling every port.
     - serious
     - The uncorrectable flag reaches the walker. Headers carry a check and are tested against the maximum length and
       the page's stamp range. A failed record becomes a drop marker and the walk resumes at the next page's first
       record.
     - TOP-UNCORR
     - TOP-UNCORR exists and passes
   * - DR-4
     - The four LUNs of a channel reach their block ends together, so four erases run at power fail and the flush ends
       at 20.5 ms.
     - serious
     - At most one erase ahead in flight per channel and none after power fail. The first erases of a recording run
       one per LUN, are never aborted, and start after power fail when the flush needs them.
     - PFAIL-FULL, TOP-PFAIL
     - TOP-PFAIL exists and fails (no power-up index read) and has no erase running at power fail yet. PFAIL-FULL not
       built yet. MANAGER-SELF checks at most one erase in flight per channel and passes
   * - DR-5
     - 65-byte frames in 16-byte headers and 16-byte padding make 96-byte records, 517 MB/s of writes, 767 MB/s of SDRAM
       traffic against 700, and 67 MB of backlog in a 64 MB ring.
     - serious
     - A 12-byte header on 4-byte alignment. The worst case becomes 431 MB/s of writes, 681 MB/s in all and 45 MB of
       backlog. Replay waits for 48 MiB.
     - FULL-RATE
     - not built yet
   * - DR-6
     - With 2 KB interleave the four open records share one granule 84% of the time, so one SDRAM must serve 475 MB/s
       against 350, in 20-word accesses.
     - serious
     - Port movers build records in staging buffers, one log writer merges them into 256-byte bursts, and ring bit 8
       selects the SDRAM.
     - FULL-RATE
     - not built yet
   * - DR-7
     - A recording stamped at 1,000 s and replayed at 5,000 s has every frame late, so all go out back to back.
     - serious
     - At replay start the manager loads an offset that makes the first record due at now plus a fixed lead.
     - TOP-REC-REPLAY
     - TOP-REC-REPLAY exists and fails on MODE reading idle before the SDRAMs are initialised. Its replay of a recording
       stamped from 1,000 s with the time base at 5,000 s passes with a 0.0 ns worst start error
   * - DR-8
     - The 48 MB hold-off needs about 600,000 descriptors of 80-byte records. The movers' queues fill after 40 pages and
       the hold-off never ends.
     - serious
     - A present bit per ring page, and a record walker that reads the log in order once pages are present, at up to
       5.95 million records per second.
     - FULL-RATE
     - not built yet
   * - DR-9
     - Quantization and PHY SFD spread already reach 16 ns, and 0.7 ns more between the ports' sampling instants lets
       stamps differ by three counts, 24 ns.
     - serious
     - The spread of the four sampling instants, Gray routes and RXC insertion included, is held to 4 ns in the routed
       design.
     - TOP-STAMP-SKEW, SKEW-ROUTED
     - TOP-STAMP-SKEW exists and passes with 40 sets (8 ns worst spread), and the 1,000 sets have not been run.
       SKEW-ROUTED exists and is seen to fail on a bad dump; it has not yet passed on the routed image, whose seed 1
       read by hand gives a 0.955 ns spread over three of the four Gray bits (runs/image-third.md)
   * - DR-10
     - With 10 ns halves of onfi_clk, tWP and tRP sit exactly at the mode 5 minimum, and the 9 ns read window is
       narrower than the 10 ns edge spacing.
     - serious
     - PLL C gives a strobe phase and a capture phase, so WE# and RE# are low for 11.5 ns and high for 8.5 ns, and read
       data is captured at a phase set by the budget.
     - ONFI-TB, ONFI-PHASE-ROUTED
     - ONFI-TB exists and passes as part of FLASH-TB. ONFI-PHASE-ROUTED exists, not yet passed on the routed image (seed
       1 read by hand is within its limits, runs/image-third.md), and out of context
       one channel's phase paths are within the limits on four seeds
   * - DR-11
     - An 8-way Chien search over 337 register bits needs about 5,200 XOR2 after sharing, so a decoder is about 5,800
       LUTs against 3,200.
     - minor
     - The budget carries 5,800 LUTs per decoder, and every landing reports the image's LUT figure.
     - OOC-BCH, SYNTH-PACK
     - OOC-BCH exists and passes (4,226 LUT positions at 6 positions per cycle, 160.8 to 166.6 MHz). SYNTH-PACK exists
       and passes (image at 72.4% of the LUTs)
   * - DR-12
     - The only clock-capable pin near the bottom, AD32, is in bank 3, not in the bridge's bank.
     - minor
     - CLKOUT takes a bank 4 pin and reaches the clock network through general routing. The bridge budget accounts for
       the insertion delay (see R2-6).
     - LPF-CHECK, IO-ROUTED
     - LPF-CHECK exists and passes, IO-ROUTED not built yet
   * - DR-13
     - The manager has no SDRAM port for page headers and padding.
     - minor
     - The header travels with the page descriptor and the channel mover puts it in front of the page. The log writer
       pads.
     - TOP-REC-REPLAY
     - TOP-REC-REPLAY exists and fails on MODE reading idle before the SDRAMs are initialised, and its page header
       checks pass. The fix has been replaced by R3-1
   * - DR-14
     - A long frame is stamped at its SFD but enters the log at its end, after shorter frames stamped later, so a page's
       first and last stamps do not bound it and replay can start in the wrong page.
     - minor
     - Pages carry their minimum and maximum stamp. Replay starts at the first page whose maximum reaches the start time
       and skips earlier records.
     - TOP-REPLAY-MID
     - TOP-REPLAY-MID exists and passes
   * - DR-15
     - Setting the time base changes many Gray bits at once, so a port sampling in that cycle records a mix.
     - minor
     - The time base can be set only in idle mode.
     - REG-TIME-SET
     - REG-TIME-SET exists in part and passes (accepted in idle, refused in record mode). Refusal in replay and offload
       modes is not built yet
   * - R2-1
     - With single-plane programs, one LUN per page, a LUN needs 1.94 ms per page. With one LUN erasing for 6 ms the
       last of 32 pages ends at 17.8 ms, and one retry and the closing index bring the flush to 21.7 ms against 20 ms.
     - serious
     - Pages g and g+8 are programmed as one two-plane program on one LUN, single-plane only for a page without a
       partner. The worst case becomes 18.2 ms.
     - PFAIL-FULL, TOP-PFAIL, ONFI-TB
     - ONFI-TB exists and passes two-plane and single-plane programs as part of FLASH-TB. TOP-PFAIL exists and fails (no
       power-up index read), and its flush, closing index and replay pass. PFAIL-FULL not built yet
   * - R2-2
     - A channel reset sends RESET (FFh), which cuts short an erase or a read in progress. The half-erased block returns
       to the erased pool and a later program to it fails or reads back wrong. The aborted read never completes, and
       replay waits for it forever.
     - serious
     - After a channel reset the manager erases again a block whose erase was in flight before it returns to the pool,
       and reissues every outstanding read of that channel.
     - TOP-ONFI-RESET, TOP-ECC-RESET
     - TOP-ONFI-RESET exists and passes, without a reset during an erase yet. TOP-ECC-RESET exists and fails (one tDH
       violation at the reset)
   * - R2-3
     - Page g programs, and its completion is on its way when onfi_clk resets. The manager reissues g, then takes the
       old completion as the acknowledgement of the reissue and frees the ring. If the reissue then fails, g is lost.
     - serious
     - Descriptors and completions carry an attempt number, and the manager ignores a completion of an earlier attempt.
     - TOP-ONFI-RESET, MODEL-MURPHI
     - TOP-ONFI-RESET and MODEL-MURPHI exist and pass. MANAGER-SELF runs the waiting completion cases LP-05 and LP-06
       and passes
   * - R2-4
     - At power fail a frame starts in page g, which programs, and ends in page g+1, which is never flushed. A closing
       index that names the last frame starting in a programmed page points at a frame that replays truncated.
     - serious
     - The closing index names the last frame whose bytes all lie in programmed pages, with every earlier page
       programmed.
     - TOP-PFAIL, MODEL-MURPHI
     - MODEL-MURPHI exists and passes, and MANAGER-SELF passes LP-11. TOP-PFAIL exists and fails on the power-up index
       read, and its closing index on channels 0 and 1 and the replay of the run pass
   * - R2-5
     - A route of 9 ns from onfi_clk logic to the strobe register misses the 8.5 ns relation between the two clocks.
       nextpnr times each clock on its own and reports no failure.
     - serious
     - A script reads the routed delays of every path between the ONFI clocks on all eight channels and checks them
       against the budget's limits.
     - ONFI-PHASE-ROUTED
     - ONFI-PHASE-ROUTED exists, not yet passed on the routed image (seed 1 read by hand is within its limits), and its
       self-test rejects a late capture route. Out of context
       the worst paths are 1.17 ns against 8.1 ns and 1.39 ns against 4.6 ns on four seeds
   * - R2-6
     - With usb_clk on the primary network through general routing, its insertion is expected between 4 and 7 ns. At 5
       ns, WR# launched on the rising edge reaches the bridge up to 10.2 ns after CLKOUT, 1.5 ns after the last moment
       that its 8 ns setup allows, and the falling edge breaks hold.
     - serious
     - Fixed. usb_clk is regenerated by the fourth PLL, whose feedback comes from after the explicit global buffer, so
       the clock tree is cancelled. Output setup keeps 0.56 ns on the assumed figures (Bridge chapter).
     - IO-ROUTED, BRIDGE-TB
     - the bridge's own routed check passes out of context on 4 seeds. IO-ROUTED not built yet. BRIDGE-TB exists only as
       the bridge's designer self-check, which passes
   * - R2-7
     - The carried figures total 64,060 LUTs with the capture filters, 1,330 over the 62,730 LUTs of the 75% limit.
     - serious
     - Fixed. The limit is kept. The decoder comes in at 4,248 LUT positions with a Chien search of 6 positions per
       cycle (1,427 cycles per codeword), and the counters moved into a block RAM of the register file.
     - SYNTH-PACK, OOC-BCH
     - SYNTH-PACK exists and passes (60,558 LUT positions, 72.4%, runs/image-third.md), leaving 2,172 for the capture
       filters. OOC-BCH exists and passes
   * - R2-8
     - 20 ns cycles equal the mode 5 minimum of tWC and tRC, so a cycle shortened by 0.1 ns of jitter misses it.
     - minor
     - None. The 20 ns cycle is the requirement's figure, and the shortfall is listed in the open budgets.
     - ONFI-TB (nominal cycle only)
     - ONFI-TB exists and passes as part of FLASH-TB, in the slow and fast corners of the ONFI budget
   * - R2-9
     - Pair k of a channel goes to LUN k mod 4 and the channel takes commands in order. At power fail the LUN due for
       the next pair has just started an erase, so every later pair waits up to 6 ms behind it, and the flush and
       closing index end at 22.8 ms.
     - serious
     - Fixed. The fixed rotation is kept so that addresses follow from the page number, and a running erase is
       aborted with RESET LUN (FAh) when power fail is seen. The worst case ends at 19.05 ms (Budgets, Power fail).
     - PFAIL-FULL, TOP-PFAIL
     - TOP-PFAIL exists and fails (no power-up index read) and has no erase running at power fail yet. PFAIL-FULL not
       built yet. RESET LUN (FAh) aborting an erase passes in FLASH-SELF, and FLASH-TB checks its bus sequence
   * - R3-1
     - Burst 0 of a ring slot (bytes 0 to 255) holds the page header and data bytes 64 to 255, and the ring port writes
       whole bursts without byte masks. A writer that sends burst 0 when its data is ready, before the page closes, must
       write it again with the header. If the data words were not kept, that second write zeroes bytes 64 to 255. The
       header CRC covers only bytes 0 to 59 and still checks, and a zero record header passes its CRC-8 too, so the
       first 192 log bytes of every page are lost with no error in the record path. Without the second write the slot
       keeps the header of page g − 4,096, CRC intact, and the mover programs it with page g.
     - serious
     - The writer keeps data words 16 to 63 in a 64-word hold buffer, requests bursts 1 to 63 and then burst 0 once the
       header engine has put the header and its CRC-32 in the hold buffer, and closes the page only after write done of
       all 64 bursts. The mover programs the slot unchanged. The manager keeps no page headers, and the closing index is
       its own page (OP_PROGRAM_INDEX), built by the mover from the command with a zero data area and no ring read.
     - LOG-SELF, FLASH-TB, TOP-REC-REPLAY
     - LOG-SELF (designer's self-check) and FLASH-TB exist and pass. TOP-REC-REPLAY exists and fails on MODE reading
       idle before the SDRAMs are initialised, and its page header, flash copy, ring slot and closing index checks pass
   * - R4-1
     - To save area, each port synchronizes only the 4-bit Gray code of time base bits [6:3] and keeps a copy of bits
       [63:7] (the epoch), reloaded whenever the synchronized count is in 0 to 7. RXC pauses for 100 ns without setting
       the hold (the monitor needs about 0.97 µs), and a delimiter with a low count of 8 to 15 arrives within 7 edges of
       the restart: the copy still holds the epoch from before the pause, and the stamp is 17 counts (136 ns) early. A
       980 ns pause makes it 129 counts (1,032 ns) early, with no flag.
     - serious
     - Fixed. The port keeps no copy of the epoch. The time base exports the epoch of the count 64 ns earlier
       (``time_epoch_delayed``), and each stamp takes it once, at RXC edge k + 4 or k + 12 after the delimiter
       depending on the held low count, 4 to 12 counts after its last change. A pause inside the first 12 bytes of a
       frame can still give a wrong stamp, and the frame is then broken anyway.
     - PORT-SELF (pause step), SKEW-ROUTED
     - PORT-SELF (designer's self-check) has a pause step of 40 to 960 ns at 16 epoch phases with delimiters at restart
       edges 0 to 8; it fails on the tracking copy (83 of 7,765 checks) and passes on the fix. SKEW-ROUTED bounds the
       epoch routes at 8 ns; on the routed seed 1, read by hand, the longest is 2.509 ns
   * - R4-2
     - The routed time-stamp check bounds only the spread of the four ports' Gray sampling instants. Every Gray route at
       9 ns passes it, and then 10 to 15% of stamps are two counts below the time base at the sampling edge.
     - minor
     - Fixed. SKEW-ROUTED also bounds every Gray route at 7 ns.
     - SKEW-ROUTED
     - SKEW-ROUTED exists, its self-test rejects 9 ns Gray routes; on the routed seed 1, read by hand, the longest
       Gray route is 1.243 ns
   * - R5-1
     - Steady state, one failed program in the flush: pair 3 of the flush on the LUN whose erase ahead was aborted
       fails at 5.25 ms, its retry goes ahead of that LUN's pairs 7, 11 and 15, and pair 15 could start only at 13.46
       ms, after the 13.4 ms flush deadline. The run ends up to 16 pages short of the flush end although the closing
       index would be written at 15.45 ms. 72 of 456 steady-state failures and 33 at the start of logging are cut.
     - serious
     - Fixed. The first failed program or channel reset in the flush, or one in the 4.56 ms before power fail, moves
       the deadline once by FLUSH_RETRY (2.28 ms), to 15.68 ms. The closing index then ends by 19.95 ms at the latest.
     - ``make power-fail-budget``, MANAGER-SELF, TOP-PFAIL-AHEAD-RETRY
     - ``make power-fail-budget`` passes at 68aa9f5 and cuts 72 steady-state runs and 33 at the start of a recording
       with the deadline kept (``--fixed-deadline``). MANAGER-SELF exists and passes. TOP-PFAIL-AHEAD-RETRY exists and
       passes (long list)
   * - R5-2
     - Counters cleared when MODE changes from idle to record lose the preparation's counts: a failed index erase on
       channel 1 at 6 ms sets CHANNEL_FAILS(1), which the clear at 18 ms resets, so the host cannot see that only one
       copy of the closing index will exist. A write of idle in the preparation adds its erases to the last recording.
     - moderate
     - Fixed. The register file clears the recording's counters when RECORDING increments, at the accepted write.
     - none
     - not built yet: no test reads the counters of a recording whose preparation had a failed erase
   * - R5-3
     - A reset of onfi_clk or ecc_clk cuts every program in flight, about 27 of the 32 LUNs at line rate, and uses up
       as many early-close entries of the 32. A later failed program then cuts the recording, so a power fail with one
       failed program after two domain resets ends the run at the failed pair.
     - moderate
     - None in this change. The early-close table size is a known issue.
     - none
     - not built yet
   * - R5-4
     - Two faults: a pair dispatched at the deadline fails, its retry fails on another reserve, and the second retry
       and the closing index end at 22.2 ms, so the whole closing index is lost instead of a shorter run.
     - minor
     - None. The budget covers one failure or reset in the flush; the case is a known issue.
     - none
     - not built yet
   * - R5-5
     - A LUN at its last block pair has no spare left to search. Once it opens that pair it holds no reserve, and one
       failed program in a flush cuts the run. This covers the last 32,768 pages of a full flash, about 2 s.
     - minor
     - None. The exception is stated in the flash manager chapter (Erase-ahead) and listed as a known issue.
     - MANAGER-SELF (exempts the case)
     - not built yet
   * - R5-6
     - A LUN whose every erase fails (dead LUN, WP# stuck low) holds the preparation for 6 ms per block pair, 6.1 s
       with BUSY set, then the recording is cut at that LUN's first pair, and every block pair of the LUN is marked
       bad until reset.
     - minor
     - None. Stated in the flash manager chapter (Preparation) and listed as a known issue.
     - none
     - not built yet
   * - R5-7
     - The preparation time was stated as 18 ms plus 6 ms per failed erase on LUN 0 of channels 0 and 1. A failed
       index erase leaves it at 18 ms, and two failures on another LUN make it 24 ms.
     - minor
     - Fixed in the flash manager chapter: 6 ms times the largest number of erases that one LUN makes.
     - ``make power-fail-budget``
     - passes at 68aa9f5 and prints 18 ms, and 24 ms after a failed data erase on LUN 0 of channel 0
   * - R5-8
     - A write of the time base during the preparation: MODE reads idle, and the interface said TIME_HIGH loads in
       idle, while the RTL refuses it because BUSY is set.
     - minor
     - Fixed in the interface chapter: TIME_HIGH loads in idle with BUSY clear.
     - none
     - text only
   * - R5-9
     - PAGES_PROGRAMMED = PAGES_CLOSED after a power fail is wrong once the backlog passes 256 pages, about 30 ms into
       a recording at line rate.
     - minor
     - Fixed in the tests: the run is checked against min(PAGES_CLOSED, flush end).
     - MANAGER-SELF
     - exists and passes
