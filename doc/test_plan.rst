Test plan
=========

Every test and run of the recorder has an identifier, and the design review and the budgets refer to them by it. A test
runs in one of three places:

* CI runs on every landing and aims at twenty minutes. It uses short frames and reduced flash geometry.
* The release runs are one make target, run from a clean checkout. They are the full-length simulations, the full-size
  place and route and the checks that read the routed design. Their figures and a short record of each run that decided
  something go in runs/.
* The model runs are ``make model``, outside CI.

Every test program reports its progress as it runs and ends with the line ``N passed, N failed``, with a non-zero exit
status if anything failed. A check that cannot run fails. A missing tool, file or report section, an unparsed line, a
crash, a time-out or an undecided proof never counts as a pass.

The status of every test below is one of exists and passes, exists and fails, or not built yet, and it names the run
it comes from. A status that rests only on a designer's self-check or on an out-of-context run says so. A routed check
that exists but has not yet passed as a make target on a routed image of the recorder is shown as exists, not yet
passed on the image, with the figures read by hand where they exist.

Top-level testbench
-------------------

The top-level testbench runs recorder_top in Verilator against a reference model of the recorder. The reference model
predicts the log written for a set of input frames, and the frames and release times of a replay. The testbench contains
models of the four RGMII PHYs with drifting clocks, the two SDRAMs, the eight ONFI targets (reduced geometry in CI, the
assumed timings of the budgets, injected bit errors and bad blocks), the bridge host and the power-fail input.

Assertions are bound to every dual-clock FIFO (async_fifo). They check that no ready or valid output is high while its
side is in reset, and that a write offered in the first cycle after the write side's reset ends is accepted when there
is room. The request ports of the controllers have no bound assertion yet.

Unit and model tests
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 8 8

   * - ID
     - Checks
     - Pass criterion
     - Where
     - Status
   * - LINT
     - ``verilator --lint-only -Wall`` on every RTL file and on recorder_top
     - no warning except waivers that give a reason
     - CI
     - exists and fails. ``make lint`` ends without errors, so its CI step passes, but its last run reports 184 warnings
       without waivers (74 TIMESCALEMOD, 48 PINCONNECTEMPTY, 26 UNUSEDPARAM, 22 UNUSEDSIGNAL, 8 VARHIDDEN, 3 BLKSEQ, 3
       PINMISSING)
   * - BCH-MODEL
     - the C++ bit-exact model of the BCH code: generator, bit order, encoding and decoding as the chapter BCH code
       defines them, and the correction rates
     - generator of degree 336; every codeword with 0 to 24 errors corrected exactly (1,000 codewords per error count in
       CI, 10,000 at release); 25 to 30 errors flagged or miscorrected and counted
     - CI, release
     - exists and passes. 4,313 passed, 0 failed (``make bch-model-test``), 5 of 5 planted model faults caught (``make
       bch-model-mutants``), correction rates in runs/bch-montecarlo.md
   * - BCH-TB
     - encoder and decoder RTL against the model through DPI, with syndrome and locator traces
     - every byte, flag, error count and trace equal to the model; at most 1,474 cycles per codeword with errors in
       every sector; in_ready low in reset; a reset mid-sector drops the codeword in flight, and a codeword starting in
       the first cycle after the reset is decoded correctly
     - CI
     - exists and passes. 6,439 passed, 0 failed (``make bch-tb``). ``make bch-throughput`` feeds 64 codewords back
       to back with 24 errors each and measures 1,427 cycles per codeword in steady state (133 passed, 0 failed);
       ``make bch-throughput-bad`` shows it failing on a corrupted byte and on a 1,400-cycle limit
   * - FIFO-TB
     - the generic dual-clock FIFO and the receive FIFO, clock ratios from 60 to 125 MHz with ±100 ppm drift, random
       resets on either side
     - data in order without loss or duplication between restarts; both sides in reset together before either leaves; a
       write-side reset of the receive FIFO drops only the uncommitted frame; a transfer in the first cycle after each
       reset is accepted
     - CI
     - exists and passes for the shared FIFOs and pulse_sync. 73 passed, 0 failed (``make test-common``) at 60 to 125
       MHz and at two clocks 125 ppm apart, each side reset alone in mid-traffic. The receive FIFO is checked only by
       the capture port's designer self-check (``make port-check``, 590 passed, 0 failed)
   * - SDRAM-TB
     - SDRAM controller and arbiter with all requesters against an SDRAM model that checks the budget's timing figures
     - data intact; no timing violation; no refresh interval above 15.625 µs; efficiency reported
     - CI
     - exists and passes. ``make test-sdram``: SDRAM model self-test 29 passed, subsystem 8 passed in each of the slow,
       fast and nominal delay corners, efficiency 94.3% and 94.2% under the mixed record load
   * - ONFI-TB
     - ONFI controller against a target model that checks the timing mode 5 figures at the pins, with both phase clocks
       modelled; two-plane and single-plane programs, erase, read, status, RESET (FFh), SET FEATURES
     - no timing violation at the nominal clocks; data intact; tWHR, tRHW, tADL and tCCS met in cycles
     - CI
     - exists and passes as part of FLASH-TB (32 passed, 0 failed in each ONFI corner). The ONFI target model's
       self-test passes 63 checks
   * - FLASH-TB
     - flash channel with one decoder against the ONFI target model and a ring port model, in the slow and fast corners
       of the ONFI budget: two-plane and single-plane programs of whole ring slots, the closing index page
       (OP_PROGRAM_INDEX), erase, reads with corrected and uncorrectable sectors, a failed program, RESET LUN, and a
       reset of ecc_clk, onfi_clk and sys_clk each
     - flash holds each slot's 16,384 bytes unchanged; the index page holds its header with CRC and a zero data area and
       reads nothing from the ring; completions, bus sequences and read-back slots as the interface chapter defines; no
       timing violation other than those counted as cut short by a reset
     - CI
     - exists and passes. 32 passed, 0 failed in each ONFI corner (``make test-flash``) after the OP_RESET_LUN fix
   * - BRIDGE-TB
     - bridge against a host model of the synchronous FIFO with the budget's assumed figures; register and offload
       traffic; CLKOUT stopped and restarted
     - every response and offload byte correct; no request answered twice
     - CI
     - not built yet as an independent test. The bridge's designer self-check (``make bridge-check``) passes 226 checks
       with usb_clk from the ball and 7 through the PLL model, and ``make bridge-check-fail`` shows it failing on one
       changed byte
   * - COUNTER-TB
     - the register file's counter RAM alone, from the interface chapter: port events at the maximum rates and below,
       channel increments of every field, clears in mid-traffic, resets in mid-traffic with a read in the first cycle
       after each, 32-bit wrap
     - every read shows each event raised at least 512 cycles before it and only events since the last clear; exact
       values after each phase
     - CI
     - exists and passes. 144,672 passed, 0 failed (``make test-counters``, seeds 1 to 6 pass); the wrap run
       (``make test-counters-wrap``, outside CI, 13 minutes) passes 144,829; ``make test-counters-fault`` shows the
       bench catching a planted accumulator fault
   * - LOG-SELF
     - the log datapath's designer self-check with a ring of 128 slots: records, padding, page headers with their CRC-32
       written into the ring slots, a full ring and the replay walk
     - every record and burst as predicted; every page header equal to page_close_header; every header CRC recomputed
       independently and by zlib
     - CI
     - exists and passes (designer's self-check). 3,181,796 passed, 0 failed and 76 page CRCs passed (``make
       log-selfcheck``)
   * - MANAGER-SELF
     - the flash manager's designer self-check against channel models, seeds 1 to 3: the log protocol scenarios LP-01 to
       LP-07, LP-10 and LP-11 (swept), mode rules, WP#, the closing index and the counters. LP-08 and LP-09 hold by
       construction, because the manager has one request in flight at a time
     - no program of a page that is not erased, no read of a page that holds no page, at most one erase ahead in flight
       per channel, no erase of the preparation aborted, no erase presented after power fail, two erased block pairs
       on every LUN at record_start, a reserve whenever a LUN fills its open pair or a program fails, the run after
       power fail with one failed program reaching the flush end, closing index and counters as predicted
     - CI
     - exists and passes. The designer's self-check, whose preparation, reserve and power-fail scenarios (prepare,
       prepare_erase_fail, prepare_stop, pfail_retry, slow_erase) were written apart from the RTL. 25 passed, 0
       failed on each of seeds 1 to 3 (``make manager-selfcheck`` at 68aa9f5); on aa5f2b8 seed 1 gives 1 passed, 24
       failed
   * - FLASH-SELF
     - the flash channel's designer self-check against its own ONFI target model: power-up bus cycles, the address
       cycles of every command, RESET LUN during an erase, a two-plane program and a read
     - every check passes
     - CI
     - exists and passes (designer's self-check). 143 passed, 0 failed (``make flash-check``)
   * - PORT-SELF
     - the capture port's designer self-check with a PHY model: frames of every outcome, stamps at all 16 low counts
       and across carries into high bits, receive clock loss, RXC pauses of 40 to 960 ns without a hold at 16 epoch
       phases with delimiters at restart edges 0 to 8, transmit timing, event pulses
     - every stamp within one count of the time base at the sampling edge; every frame, event and transmit start as
       predicted
     - CI
     - exists and passes (designer's self-check). 7,765 passed, 0 failed (``make port-check``); the pause step fails
       on the earlier tracking copy of the epoch (83 failed)
   * - MODEL-MURPHI
     - two Murphi models of the log protocol (its messages, and the manager's pipeline cycle by cycle) at the smallest
       size where requests collide: ownership, data, order and deadlock
     - no error, no deadlock and no invariant violation, each model within 5 minutes (rumur, C compiled with -O2
       -mcx16); every counterexample becomes a top-level test
     - model
     - exists and passes. ``make model``: 16 passed, 0 failed, both models without error or deadlock in 89 and 83 s,
       every planted model caught, on the models of the preparation and the reserve (runs/murphi.md)

LINT fails its criterion although its CI step passes, because the step fails only on an error. FIFO-TB, SDRAM-TB and
FLASH-TB were written apart from the design of their units. LOG-SELF, MANAGER-SELF and FLASH-SELF are the designers'
own self-checks and have no independent counterpart yet.

Top-level tests
---------------

Each TOP test is a scenario of tests/cases/top/ci.txt, run by ``make test-top`` with the full ring of 4,096 pages
and a flash reduced to 32 blocks per LUN and 4 pages per block. TOP-REC-REPLAY is the rec_replay scenario, with the
backpressure scenario for the full ring on a ring of 16 pages. The scenarios of tests/cases/top/long.txt, among them
the log protocol cases, run with ``make test-top-long`` outside CI.

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 8 8

   * - ID
     - Checks
     - Pass criterion
     - Where
     - Status
   * - TOP-REC-REPLAY
     - record and replay of short frames (64 to 1,518 bytes) with stalls on every SDRAM and ONFI ready, FCS errors,
       truncated frames, a full ring, and PHY clocks drifting within ±100 ppm; a recording stamped near 1,000 s replayed
       with the time base near 5,000 s; page headers read back from the ONFI models
     - log and replay equal to the reference model, frame by frame; dropped frames counted with one drop marker; every
       page header correct; every frame released within 1 µs of its recorded spacing
     - CI
     - exists and passes in the clean CI run of ad77a09. rec_replay (1,878 checks): record from a time base of 1,000 s
       with FCS errors and runts, flash contents, ring slots, closing index, replay at 5,000 s with a 0.0 ns worst
       start error and an 8 ns SFD spread, with the PHY clocks at −90 to +95 ppm. backpressure (8,913 checks) fills
       the 16-page ring, replays 817 frames with a lead sized page by page at 250 MB/s and a 0.0 ns worst start
       error, with the flash at a fifth of the assumed times; at the assumed times it is in the long list. Stalls on
       the SDRAM and ONFI ready signals are not built yet
   * - TOP-RXC-LOSS
     - for each port in turn, with all four ports at line rate: RXC stopped mid-frame for 2 µs and restored; the port's
       reset forced with RXC running; a 25 MHz RXC
     - reset asserted 0.9 to 1.1 µs after the last RXC edge; the other ports lose no frame; the port loses only the
       frame in progress; reset released after 1,000 clean cycles; a frame whose preamble starts in the first rx_clk
       cycle after release is logged with a correct stamp; the 25 MHz clock keeps the port in reset
     - CI
     - exists and passes for port 1 (rxc_loss, 1,426 checks), including the 25 MHz RXC and a frame in the first cycle
       after release. Every port in turn (rxc_loss_all, outside CI) has not been run, and the port's reset forced with
       RXC running is not built yet
   * - TOP-SYS-RESET
     - sys_clk reset alone during recording at line rate
     - idle mode with the time base at zero afterwards; the power-up scan rebuilds the recording, and its replay returns
       exactly the frames whose bytes lie in programmed pages; a PPS edge in the first cycle is captured; the first
       register request is answered
     - CI
     - exists and fails. sys_reset passes 479 checks and fails 2 in the clean CI run of ad77a09, because the power-up
       index read is not built, so the recording is not rebuilt (LAST_PAGE reads 0xFFFFFFFF) and its replay does not
       run
   * - TOP-ECC-RESET
     - ecc_clk reset alone, mid-sector and at a sector boundary, during recording and during replay
     - every frame replayed equal to the reference, none lost or repeated; every unacknowledged page reissued to a fresh
       page; every outstanding read reissued; replay releases within 1 µs; a sector offered in the first cycle is taken
     - CI
     - exists and passes (ecc_reset, 5,496 checks in the clean CI run of ad77a09), since a reset lets a strobe and its
       DQ hold end normally
   * - TOP-ONFI-RESET
     - onfi_clk reset alone with a page in transfer and another in tPROG, during an erase, during replay with reads
       outstanding, and with a completion on its way to the manager
     - every frame replayed equal to the reference; no program of a non-erased page and no erase of a live block; a
       block whose erase was cut short erased again before reuse; a completion of an earlier attempt ignored; RESET
       (FFh) and SET FEATURES before the first descriptor; a descriptor written in the first cycle accepted
     - CI
     - exists and passes (onfi_reset, 5,527 checks in the clean CI run of ad77a09), since a reset lets a strobe and its
       DQ hold end normally. A reset during an erase is not built yet
   * - TOP-USB-RESET
     - usb_clk stopped for 2 µs and restored during an offload and during a register access; the domain's reset forced
       with the clock running
     - recording and replay unaffected; the host's repeated request answered once; offload data equal to the reference
       log; a byte offered in the first usb_clk cycle after release is read
     - CI
     - exists and passes (usb_reset, 2,600 checks in the clean CI run of ad77a09). It passed or failed by the phase at
       which CLKOUT restarted until the PLL model realigned to a returning reference
   * - TOP-UNCORR
     - replay with uncorrectable sectors under a record header, inside a payload, in sector 0 and in the last sector of
       a page
     - each damaged record becomes a drop marker; the walk resumes at the next page's first record; every other frame
       replayed on time; no port stalls
     - CI
     - exists and passes (uncorrectable, 2,365 checks) with 40 bit errors in sectors 0, 1, 6 and 15 of four pages, three
       walker drops and a 0.0 ns worst start error
   * - TOP-PFAIL
     - power fail with an erase running on every channel on the LUN due for the next pair, one failed program, a page
       without a partner, and a frame that straddles the last page flushed; reduced to 3 pages per channel
     - no erase taken more than 16 sys_clk cycles (ISSUE_CYCLES) after the manager sees power fail, never more than one
       erase ahead per channel, and no erase of the preparation aborted (all three checked in every scenario); the
       closing index on two channels names the last frame whose bytes all lie in programmed pages; after restart,
       replay returns every frame up to it and no later one; WP# asserted at the end
     - CI
     - exists and fails, a listed known failure. power_fail passes 4,026 checks at dbeb6f7, among
       them the flush, WP#, the closing index on channels 0 and 1 and the replay of the run, and fails 3 after the power
       cycle because the power-up index read is not built. The erase on every channel, the failed program and the page
       without a partner are not built yet
   * - TOP-PFAIL-EARLY
     - power fail 150 µs after the record write, in the preparation, and then 10, 40 and 120 µs after MODE reads record
       in a line-rate recording whose flash erases a block pair in 100 µs
     - in the preparation, as TOP-PFAIL-PREPARE; after MODE reads record, every closed page programmed and named by the
       closing index (PAGES_CLOSED = PAGES_PROGRAMMED = the run), WP# within 20 ms, and the replay of the last run
       equal to the reference
     - CI
     - exists and passes (pfail_early, 1,655 checks at dbeb6f7); on aa5f2b8 it fails 12 checks,
       among them PAGES_CLOSED 5 after the power fail in the preparation and 3 erases taken up to 12,254 cycles after
       power fail
   * - TOP-PFAIL-PROGRAM-FIRST
     - programs of 40 µs and erases of 30 µs (``+onfi_erase_time_scale``), frames of 600 to 1,522 bytes at 65% of line
       rate on every port, the program of page 2 (channel 2, LUN 0, block 0, page 0) failing, power fail once pages 0 to
       3 are closed
     - page 2 programmed again on another block pair of LUN 0 of channel 2; every closed page programmed,
       PAGES_PROGRAMMED = PAGES_CLOSED, LAST_PAGE = PAGES_CLOSED - 1, STATUS with power fail seen and closing index
       written, MODE idle, WP# within 20 ms of the pin; the replay of the run equal to the reference
     - CI
     - exists and passes (pfail_program_first, 780 checks at dbeb6f7; page 2 programmed again in
       block 2, WP# 1.24 ms after the pin); on aa5f2b8 it fails 5 checks, with a run of 2 of 5 closed pages
   * - TOP-PFAIL-FIRST-ERASE
     - the erase of LUN 0 blocks 2 and 3 failing on channel 0, and in a second run on channel 1, at the assumed times
       (6 ms erase, 1.6 ms program); 12 frames of 600 to 1,522 bytes per port at 65% of line rate; power fail 300 µs
       after MODE reads record
     - MODE reads record only after the failed erase was repeated on another block pair; every closed page programmed
       and named by the closing index within 20 ms of power fail; the replay of the run equal to the reference
     - long list
     - exists and passes on dbeb6f7 (pfail_first_erase_ch0 and _ch1, 636 checks each, 23 minutes): the erase failed
       12.0 ms and was repeated 18.0 ms after the write, MODE read record after 24.0 ms, and the closing index was
       written 3.95 ms after power fail. On aa5f2b8 channel 0 fails 10 checks (no page programmed and no closing index) and channel 1 fails 6
       (a run of 1 of 4 closed pages)
   * - TOP-PFAIL-AHEAD-RETRY
     - programs of 40 µs and erases of 3.6 ms, frames of 600 to 1,522 bytes at 65% of line rate; power fail as soon as a
       LUN erases ahead with the plane 0 page of its next pair closed, with that pair's program set to fail
     - the aimed case reached (counted, a run without it fails); the erase ahead aborted with one RESET LUN; the pair
       programmed again at page 0 of another block pair of the LUN; every closed page programmed and named by the
       closing index; the replay of the run equal to the reference
     - long list
     - exists and passes on dbeb6f7 (pfail_ahead_retry, 8,243 checks, 18 minutes): power fail
       2.08 ms into the erase ahead of channel 0 LUN 0 with page 64 closed, page 64 failed in block 2 page 1 and
       passed in block 4 page 0, WP# 1.51 ms after the pin. On aa5f2b8 the aimed case is reached on channel 0 LUN 1
       and the run ends at 80 of 105 closed pages
   * - TOP-PFAIL-PREPARE
     - power fail 60 and 250 µs and a write of idle 120 and 270 µs after the record write, while the preparation erases
       (100 µs a block pair), with frames arriving from the write on; then a recording
     - during the preparation MODE idle with BUSY set and a replay request refused; after the stop no erase taken,
       every erase already taken ended without RESET LUN, WP# asserted and MODE idle with BUSY clear within 20 ms,
       LAST_PAGE all ones, no page closed or programmed, no closing index; the next recording and its replay equal to
       the reference
     - CI
     - exists and passes (pfail_prepare, 2,374 checks at dbeb6f7; WP# 52 to 105 µs after the
       stop); on aa5f2b8 it fails 43 checks, because logging starts at the write
   * - TOP-PFAIL-GLITCH
     - power_fail_n low for 4 ns around one sys_clk edge during a recording, then a 1 µs pulse in a second one
     - the 4 ns pulse ignored (MODE record, no power fail in STATUS, the recording correct after a normal stop); the
       1 µs pulse taken as a power fail with its flush and closing index
     - CI
     - exists and passes (pfail_glitch, 4,637 checks in the top-level run of d21370b); failed 9 checks on 2785394
   * - TOP-LED-ERRORS
     - a failed program of page 0, dropped frames with a full ring, an uncorrectable sector under a record header, a
       20 µs power-fail pulse in idle
     - LED 3 lit before ERRORS is read for the first three, dark after the read, and dark after the power-fail pulse
       once ERRORS is read
     - CI
     - exists and passes (led_errors, 4,040 checks in the top-level run of d21370b); failed 4 checks on 2785394
   * - TOP-REPLAY-AGAIN
     - replay after a replay that ended by itself, requested at 0, 25 and 300 µs after MODE reads idle; offload after
       a replay; a replay after the offload; a recording at once after that replay
     - every replay equal to the reference model; the recording logged, programmed and closed with its index
     - CI
     - exists and passes (replay_again, 2,490 checks in the top-level run of d21370b); failed 11 checks on 2785394
   * - TOP-STOP-MID-FRAME
     - a write of idle taken 1 to 9 µs after the SFDs of a 1,522-byte frame on every port, then a second recording
     - the four frames in the first recording and in PORT_FRAMES; none in the second; every frame of the second stamped
       after its record request
     - CI
     - exists and passes (stop_mid_frame, 1,686 checks in the top-level run of d21370b); failed 28 checks on 2785394
   * - TOP-STOP-DROPS
     - a write of idle 4 µs after the SFD of a port's first frame after its drops, with the other ports at line rate
     - a drop marker with the frame's stamp and the port's uncounted drops just before that frame
     - CI
     - exists and passes (stop_drops, 6,779 checks in the top-level run of d21370b); failed 3 checks on 2785394
   * - TOP-REPLAY-WRAP
     - a replay with the time base set 0.7 to 0.9 ms before 2^64 and a REPLAY_LEAD of 1 ms
     - the first frame REPLAY_LEAD after the hold-off ends, within 1 µs of a replay away from the wrap, and every frame
       at its recorded spacing
     - CI
     - exists and passes (replay_wrap, 2,778 checks in the top-level run of d21370b); failed 34 checks on 2785394
   * - TOP-STOP-JABBER
     - a write of idle while one port's PHY holds RX_DV high with RXC running after a frame, a later recording on
       that port after RX_DV falls, and a power fail while RX_DV is held
     - MODE idle with BUSY clear within 1,490 µs of the idle write; the held frame logged once with length 1,522 and
       the truncated and FCS error flags; every closed page programmed and named by the closing index; the later
       recording complete
     - CI
     - exists and passes (stop_jabber, 3,282 checks in the top-level run of 38e5f7e); on cb795e8 the stop does not end
       (MODE reads record 1,490 µs after the idle write, then the scenario times out)
   * - TOP-REPLAY-MID
     - replay started mid-recording, where long frames precede shorter, later-stamped ones across a page boundary
     - the first frame sent is the first whose stamp reaches the start time; none earlier; none missing after it
     - CI
     - exists and passes (replay_mid, 3,605 checks)
   * - TOP-STAMP-SKEW
     - four PHY clocks at −100, −30, +40 and +100 ppm, 1,000 sets of simultaneous SFDs at the wire with up to 8 ns of
       SFD spread between PHYs
     - the stamps of every set within 16 ns (two counts) of each other
     - CI
     - exists and passes with 40 sets in CI (stamp_skew, 1,388 checks, 8 ns worst spread). The 1,000 sets of the pass
       criterion (stamp_skew_1000, outside CI) have not been run
   * - TOP-REPLAY-DRIFT
     - back-to-back 64-byte and 1,518-byte frames from a sender 100 ppm and 200 ppm fast, recorded and replayed (1 ms in
       CI, 20 ms at release)
     - every frame released within 1 µs of its recorded spacing; no gap below 64 bit times
     - CI, release
     - not built yet
   * - TOP-OFFLOAD
     - offload of a recording through the bridge with host stalls
     - offloaded bytes equal to the reference log
     - CI
     - not built yet as a test of its own. usb_reset offloads two pages and compares them with the reference log, which
       passes, but not under load and without host stalls
   * - REG-TIME-SET
     - time-base set in idle, record, replay and offload modes
     - accepted in idle; refused in every other mode, with the time base unchanged
     - CI
     - exists in part and passes within rec_replay: a set accepted in idle and refused in record mode. Refusal in replay
       and offload modes is not built yet

Synthesis, place and route, routed checks
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 8 8

   * - ID
     - Checks
     - Pass criterion
     - Where
     - Status
   * - SYNTH-PACK
     - ``read_slang`` and ``synth_ecp5`` of recorder_top, then packing for the LFE5U-85F, CABGA756, speed grade 8
     - both complete; LUTs at most 62,730, reported with the block RAM count on every landing
     - CI
     - exists and passes. 60,558 LUT positions (72.4%) against 62,730, with 153 block RAMs (runs/image-third.md)
   * - LPF-CHECK
     - the constraints against the port list, the frozen ball list and the package database (``make pins-check``, as the
       pin and bank plan describes)
     - every port has a ball and an I/O standard; the balls equal the frozen list and lie in the banks of the port list;
       LVCMOS25 only in bank 7; 298 pins
     - CI
     - exists and passes. 15 passed, 0 failed (``make pins-check``)
   * - MUTANTS
     - at least three faults drawn from the committed fault table, one of them in constraints or flow settings, each
       planted in a copy of the design
     - every fault makes at least one CI check fail
     - CI
     - exists and passes. ``make mutation-check`` catches 6 of 6 active faults, m03 is equivalent, and faults in both
       LPFs and the Makefile's image rules are among them. Faults are drawn only from the shared primitives, the capture
       port, the bridge, the LPFs and the Makefile
   * - OOC-BCH
     - bch_decoder synthesized, placed and routed out of context at 120 MHz
     - 120 MHz met, setup and hold; LUTs reported against the 5,800 carried
     - release
     - exists and passes (out of context). The decoder meets 120 MHz on four seeds at 154 to 161 MHz, without hold
       violations, in 5,661 LUT sites (runs/ooc-bch.md)
   * - OOC-UNITS
     - every other unit out of context a third above its clock: 166.7 MHz for sys_clk and rx_clk units, 120 MHz for
       ecc_clk, 133.3 MHz for onfi_clk, 80 MHz for usb_clk
     - every unit meets its frequency, setup and hold
     - release
     - exists and fails (out of context). The log datapath (152.5 to 160.9 MHz) and the flash manager (121.2 to 131.0
       MHz) miss 166.7 MHz. The capture port, SDRAM subsystem, bridge, BCH encoder and flash channel meet their
       frequencies (each unit's record in runs/)
   * - PNR-FULL
     - nextpnr-ecp5 on the frozen constraints with the committed seed and three others, run side by side, without any
       allow-fail or allow-unconstrained option
     - every clock met, setup and hold, on the committed seed and on at least one other; all four results reported
     - release
     - exists and fails. Router1 routes 68aa9f5 on seeds 1 to 8; sys_clk reaches 90.24 to 108.97 MHz against 125 on
       every seed (106.13 on the committed seed 7), a receive clock misses on seed 3 and ecc_clk on seed 8, every other
       clock and hold are met (runs/image-sixth.md)
   * - SKEW-ROUTED
     - a script that reads the routed delays of each port's Gray-coded time base bits, its RXC insertion and the
       routes of the epoch bits into each port's epoch register
     - spread of the four ports' sampling instants over the 4 Gray bits at most 4.0 ns; every Gray route at most
       7.0 ns; every epoch route at most 8.0 ns
     - release
     - exists and passes on all eight seeds of 68aa9f5 (``make skew-check``, 3 passed on each). On the committed seed 7
       the spread is 1.373 ns over the 4 Gray bits, the longest Gray route 1.670 ns and the longest epoch route
       1.982 ns (runs/image-sixth.md). The self-test passes a good dump and rejects a 5 ns spread, 9 ns Gray routes, a
       9 ns epoch route and a dump without its unit (``make routed-checks-selftest``)
   * - ONFI-PHASE-ROUTED
     - a script that reads the routed delays of all eight channels' strobe paths and of every path between the ONFI
       clocks
     - strobe path S (pull or release register through the gate to the WE# or RE# pad) 3.0 to 6.8 ns; the pull and
       release paths of one strobe within ±0.7 ns; every dq_launch path X within X ≤ 2.4 + 0.6 S and
       X ≥ (S − 4.4) / 0.6; onfi_clk to onfi_strobe_clk at most 8.1 ns; onfi_capture_clk to onfi_clk at most 4.6 ns
     - release
     - exists; passes on seeds 2, 5 and 7 of 68aa9f5 (80 passed) and fails on the other five on the pull and release
       match of one to three strobes (up to +0.97 ns, channel 3 RE# of seed 4), and on seed 8 on a capture path
       (4.78 ns). On the committed seed 7, S is 3.60 to 4.91 ns, the match within +0.04 to +0.52 ns, X at most 4.27 ns,
       toggle to pull at most 1.23 ns and capture at most 2.71 ns (runs/image-sixth.md). Minimum paths between the ONFI clocks are not
       checked. The self-test rejects each bad dump of "Checks seen to fail"
   * - BRIDGE-ROUTED
     - the bridge's post-route check run on the image: I/O-cell packing of every bridge pin register, PLL sites and
       feedback, the half-cycle paths from the RXF# and TXE# samples, and the PLL phase against the window left by B3
     - every line passes; half-cycle paths at most 8.33 ns
     - release
     - exists and passes on all eight seeds of 68aa9f5 (26 passed each). On seed 7 the half-cycle paths reach 5.43 ns,
       B3 is 1.437 ns and the phase of CPHASE 18 and FPHASE 7 (−0.208 ns) is the step nearest the middle of its
       −0.842 to +0.433 ns window (runs/image-sixth.md)
   * - CDC-ROUTED
     - a script that reads every path between two asynchronous clocks in the routed design
     - every path starts at a register, ends at a synchronizer's first stage or a dual-clock RAM, is listed in the
       crossings of the chapter Clocks and resets, and is shorter than the period of the faster clock
     - release
     - not built yet
   * - IO-ROUTED
     - the SDRAM, RGMII and bridge budgets recomputed with the routed clock insertions of rx_clk[n] and usb_clk and the
       I/O-cell figures
     - every setup and hold margin of those budgets at zero or above
     - release
     - not built yet
   * - BITSTREAM
     - ecppack of the routed design of the committed seed
     - the bitstream packs (it is not committed)
     - release
     - exists and passes. ecppack packs the routed seed 7 of 68aa9f5 into 2,284,697 bytes (runs/image-sixth.md)

Release runs in simulation
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 8 8

   * - ID
     - Checks
     - Pass criterion
     - Where
     - Status
   * - FULL-RATE
     - full-length Verilator runs of a 350 MB/s burst of 65-byte frames on four ports for 250 ms, in record, then its
       replay (DR-5, DR-6, DR-8)
     - no frame dropped; ring occupancy at most 46.7 MB (45.4 MB backlog and 1.3 MB in flight); each SDRAM at 70%
       efficiency or better and at most 350 MB/s; replay starts at 48 MiB and releases every frame within 1 µs; at most
       1,474 ecc_clk cycles per codeword
     - release
     - not built yet
   * - PFAIL-FULL
     - power fail with 4 MiB to flush after the work in flight, on every channel an erase just started on the LUN due
       for the next pair, a pair just started on the bus and the other LUNs in tPROG, and a failed program in the last
       pair, on the assumed flash timings
     - WP# asserted at most 20.0 ms after power_fail_n falls, a figure above the budget's 19.10 ms listed as a budget
       miss; replay returns every frame up to the one named by the closing index
     - release
     - not built yet
   * - COVERAGE
     - line coverage of the RTL by the top-level tests
     - at least 90% of lines
     - release
     - not built yet
   * - NETLIST-SMOKE
     - a short TOP-REC-REPLAY case on the synthesized netlist in Verilator
     - same pass criterion as TOP-REC-REPLAY
     - release
     - not built yet
   * - X-CHECK
     - a short four-state run in Icarus with every domain reset and released
     - no unknown value on any control output (SDRAM commands and CKE, ONFI CE#, CLE, ALE, WE#, RE#, WP#, bridge RD#,
       WR#, OE#, SIWU#, RGMII TX_CTL, phy_mdc, phy_reset_n, LEDs) from the first cycle after release for 10 µs
     - release
     - exists and passes (`make netlist-4state`, 228 passed on the netlist of 756f960, runs/netlist-4state.md); it
       covers 27.7 us after power-up and no reset of one domain alone

Resets of one domain
--------------------

Each reset is tested alone, in mid-traffic, with a transfer offered in the first cycle after the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - Domain
     - Test
     - Traffic when the reset asserts
     - Transfer in the first cycle after release
   * - rx_clk[n]
     - TOP-RXC-LOSS
     - all four ports at line rate, mid-frame
     - preamble start at the port's RGMII pins
   * - sys_clk
     - TOP-SYS-RESET
     - recording at line rate
     - PPS edge, register request at the bridge FIFO
   * - ecc_clk
     - TOP-ECC-RESET
     - recording and replay, mid-sector
     - sector into an encoder and a decoder FIFO
   * - onfi_clk
     - TOP-ONFI-RESET
     - program, erase and read in progress
     - operation descriptor into the controller FIFO
   * - usb_clk
     - TOP-USB-RESET
     - offload and register access
     - host byte on the bridge FIFO interface

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Requirement for an FPGA design
     - Covered by
   * - CI lints
     - LINT
   * - CI runs a self-checking top-level testbench against a reference model, with short frames, stalls, errors, resets
       and drifting clocks
     - TOP-REC-REPLAY and the other TOP tests
   * - CI synthesizes the whole design and packs it for the device
     - SYNTH-PACK
   * - CI plants at least three bugs, one in constraints or flow settings, and fails unless its checks catch each
     - MUTANTS
   * - Full-length runs in Verilator show the stated rates
     - FULL-RATE, PFAIL-FULL, TOP-REPLAY-DRIFT
   * - nextpnr meets every clock, hold too, on the committed seed and on one of three others, all four reported
     - PNR-FULL
   * - Every port has its pin and I/O standard
     - LPF-CHECK
   * - Every clock crossing is listed, synchronized and bounded in the routed delays
     - CDC-ROUTED, SKEW-ROUTED, ONFI-PHASE-ROUTED
   * - Each external interface has a timing budget with its assumed figures marked
     - the chapter Budgets, IO-ROUTED, ONFI-PHASE-ROUTED
   * - The testbench covers 90% of the RTL's lines
     - COVERAGE
   * - The smoke test passes on the synthesized netlist
     - NETLIST-SMOKE
   * - A four-state run shows no unknown control output after reset
     - X-CHECK
   * - The bitstream packs
     - BITSTREAM
   * - The log protocol is model-checked before its RTL is written
     - MODEL-MURPHI
   * - Correction rates come from the bit-exact model
     - BCH-MODEL
   * - The hand-off has the pin and bank plan, the clock and reset plan and the floorplan
     - the chapters Pin and bank plan and Clocks and resets; the floorplan is not written yet
   * - The ports and registers are specified fully enough to verify from
     - the interface specification, checked by the TOP tests and REG-TIME-SET
   * - Each reset alone in mid-traffic, with an access in the first cycle after it ends
     - TOP-RXC-LOSS, TOP-SYS-RESET, TOP-ECC-RESET, TOP-ONFI-RESET, TOP-USB-RESET, FIFO-TB

Checks seen to fail
-------------------

Every check that the project writes is run once on a bad input and must fail on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
   * - LPF-CHECK
     - the bad constraint files listed in the pin and bank plan, among them a missing port and a ball in the wrong bank
   * - SYNTH-PACK
     - a LUT figure of 62,731
   * - MUTANTS
     - a fault that no check catches
   * - SKEW-ROUTED
     - one Gray bit routed 5 ns longer; every Gray bit routed 9 ns; one epoch bit routed 9 ns; a report without a
       port's paths
   * - ONFI-PHASE-ROUTED
     - a late capture route; a strobe path S below 3.0 ns; pull and release paths 0.7 ns apart; a late and an early DQ
       path; a dump without a channel
   * - BRIDGE-ROUTED
     - a failed line; a result without its phase line; no result file
   * - CDC-ROUTED
     - a register path from sys_clk straight into ecc_clk logic
   * - IO-ROUTED
     - a usb_clk insertion of 5 ns
   * - PNR-FULL
     - a log with a failing clock; a missing seed
   * - COVERAGE
     - line coverage of 89%
   * - X-CHECK
     - one output pad of a small stand-in forced unknown (`make netlist-4state-selftest`)
   * - top-level and unit testbenches
     - a reference model changed by one byte
   * - FLASH-TB
     - six bad bus sequences given to the ONFI target model's sequence log
   * - LOG-SELF
     - a page header CRC changed in one bit (``+bad_crc``, 5 checks fail)
   * - MANAGER-SELF
     - ten faults planted in the manager RTL (``make manager-mutants``, all caught)
   * - MODEL-MURPHI
     - the pipeline model without attempt numbers
