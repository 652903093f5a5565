# Flash channel and decoder pool, out-of-context timing and area

The flash channel has IDDRX1F and ODDRX1F cells that must sit on real pins, so it is timed in a harness,
`flash_channel_ooc`, placed on the channel 0 balls of the recorder pin plan with its scan pins on channel 1 balls. The
harness holds one `flash_channel` with its encoder, three EHXPLLL that make sys_clk at 166.7 MHz, ecc_clk at 120 MHz
and onfi_clk at 133.3 MHz with the strobe phase at 306 degrees and the capture phase at 180 degrees (VCO 533.3 MHz),
a DCCA that puts onfi_strobe_clk on a global network, and scan chains on sys_clk and ecc_clk that drive every input
and load every output. The decoder pool has no pins and is timed with `--out-of-context` at 120 MHz.

Commands: `make ooc-flash-channel` and `make ooc-decoder-pool` (seeds 1 and 2, two at a time, `FLASH_OOC_SEEDS` and
`FLASH_OOC_JOBS` to change them; the runs up to K used seeds 1 to 4), yosys 0.69 with read_slang and synth_ecp5, nextpnr-ecp5 0.11 with the heap placer, `--85k --package
CABGA756 --speed 8`. The worst paths between the ONFI clocks come from `flow/ooc/flash/phase_paths.py`. Other jobs
shared the machine during every run.

## Area target and reset strobes

Working tree of 21 December 2026, 21:35 UTC. The target is 2,300 LUT positions per channel in the image flow (LUT4 +
2 × CCU2C + 6 × TRELLIS_DPR16X4, `synth_ecp5 -nowidelut`), with up to four more DP16KD, against 3,117 in the image of
756f960. The figures below come from `flash_channel` synthesized alone with the BCH sources of 7a78328. The flattened
figure has the counter ports removed, as `recorder_top` leaves them open, and is 90 positions above the image's
attribution of the same RTL. Synthesis of the same RTL moved by about 40 positions with the encoder's sources, so
differences below that size are noise.

| Flattened, image flow | LUT4 | CCU2C | DPR16X4 | LUT positions | Flip-flops | DP16KD |
|---|---:|---:|---:|---:|---:|---:|
| Before (RTL of 9067afa) | 2,147 | 200 | 110 | 3,207 | 2,382 | 4 |
| After | 2,164 | 201 | 25 | 2,716 | 2,101 | 8 |
| Target | | | | 2,300 | | 8 |

The target is missed by 416 positions (about 330 in the image). Per part, with the hierarchy kept, where outputs that a
parent leaves open still count, the six counters of the mover among them (about 200 positions):

| Part | LUT positions before | after | Flip-flops before | after | DP16KD before | after |
|---|---:|---:|---:|---:|---:|---:|
| Channel mover without reader and writer | 418 | 451 | 413 | 475 | 0 | 0 |
| Page reader | 384 | 386 | 253 | 253 | 0 | 0 |
| Page writer | 158 | 165 | 150 | 166 | 0 | 0 |
| Mover register slices | 111 | 111 | 63 | 63 | 0 | 0 |
| ONFI controller | 693 | 502 | 158 | 235 | 0 | 0 |
| Bus engine | 62 | 74 | 35 | 38 | 0 | 0 |
| Pin cells | 4 | 4 | 24 | 23 | 0 | 0 |
| Decoder side with its record FIFO | 233 | 208 | 294 | 95 | 0 | 0 |
| Descriptor FIFO | 153 | 57 | 117 | 50 | 0 | 0 |
| Report FIFO | 141 | 57 | 108 | 52 | 0 | 0 |
| Sector status FIFO | 171 | 0 | 126 | 0 | 0 | 0 |
| Page data FIFO | 117 | 117 | 105 | 105 | 1 | 1 |
| Program page buffer and slice | 167 | 167 | 138 | 138 | 1 | 1 |
| Read page buffer and slice | 173 | 173 | 139 | 139 | 1 | 1 |
| Corrected data FIFO | 117 | 118 | 105 | 105 | 1 | 1 |
| Descriptor table | | 0 | | 0 | | 2 |
| Report table | | 0 | | 0 | | 2 |
| Encoder path and `bch_encoder` | 780 | 780 | 394 | 394 | 0 | 0 |
| Channel glue | 13 | 14 | 0 | 0 | 0 | 0 |
| Flash channel | 3,895 | 3,384 | 2,622 | 2,331 | 4 | 8 |

The LUT RAM fell from 660 positions to 150, and the controller lost 191 positions:

* The page information no longer travels in 72-bit fields. Its nine bytes pass the decoder side's record FIFO (10 bits
  × 16) in decoder order and enter the corrected data FIFO as marked words in front of the page, so the codeword
  records (74 bits × 4) and the page information in the sector status (81 bits × 8) are gone.
* The state of each sector follows its words in the corrected data FIFO, now 34 bits wide in the same block RAM, and
  the sector status FIFO is gone.
* The descriptor FIFO carries op and LUN (5 bits). The descriptors wait in a descriptor table, a `ram_sdp_dc` of 72
  bits given a depth of 512 so that it takes two DP16KD, which the controller reads instead of its LUN table (18
  TRELLIS_DPR16X4).
* The reports carry LUN, entry, plane 1 flag and FAIL (7 bits), and the mover reads the other fields from its own copy
  of the table (60 bits, two DP16KD), where the addition of 8 for the plane 1 page moved as well.
* In the controller, the search for the next LUN in turn works on a rotated 4-bit vector and the read page buffer room
  checks look at four bits below a level of 16 (56 positions together), and the page information byte comes from a
  9-way byte select instead of a shift of the 72-bit field.

The rest is logic that the architecture puts in every channel. Measured on the mover and controller synthesized
alone, the closing index page costs 224 positions of the page reader, the report path of the mover 121, and the
page information bytes of the controller 77. The four dual-clock FIFOs in block RAM cost 575 with their slices,
Gray pointers and levels, the two small ones 114, and the encoder 780 (about 420 flattened). What would close the gap needs a decision
beyond this unit, and none of it was made: the closing index page header built by the manager and programmed from a
ring slot as an ordinary page (about 220 per channel), one encoder shared by two channels (8 bits per ecc_clk cycle
carry 90 MB/s against the 65 MB/s of two channels, about 210 per channel), and the page data FIFO dropped by running
the encoder on sys_clk (about 120). Register slices of flip-flops in place of the four two-word FIFO slices would save
about 50 more, but would repeat what `sync_fifo` already does.

The self-checks pass (`make flash-check` 253 passed, 0 failed; `make flash-check-full` 321 passed, 0 failed). With
the BCH sources of 7a78328 the full-size read case gives 35.0 MB/s, just above its 35 MB/s check, against 40.1 MB/s
with the earlier decoder, with the RTL of 9067afa as well as with this one. The decoder, not the channel, sets it.

| Run | RTL | sys_clk seed 1 / 2 (MHz) | onfi_clk (MHz) | ecc_clk (MHz) |
|---|---|---|---|---|
| L | information words taken on the kind bit at the block RAM output | 118.26 / 118.01 | 152.60 / not kept | 160.59 / not kept |
| M | kind of the output word seen through registers | 174.89 / 171.20 | 172.00 / 169.09 | 168.24 / 156.57 |
| N | sector states in the corrected data FIFO | 146.99 / 145.10 | 158.50 / 162.97 | 163.80 / 162.92 |
| O | error count accounted from a register | 181.19 / 175.16 | 160.36 / 156.91 | 161.32 / 162.50 |
| P | controller LUN search and room checks, final | 177.53 / 176.99 | 155.55 / 158.76 | 160.72 / 157.63 |
| Q | index page header built one bit at a time, not kept | 161.34 / 149.61 | 156.10 / 157.90 | 157.80 / 169.18 |

`make ooc-flash-channel FLASH_OOC_SEEDS="1 2" FLASH_OOC_JOBS=2`, targets 166.7, 133.3 and 120.0 MHz. In run L the
mover's writer took information words when bit 32 of the FIFO output marked them, so the block RAM output reached the
FIFO's own read enable (8.46 ns, 4.26 ns of it clock-to-output). The writer now registers the kind of the output word
and takes information words and sector states every other cycle. In run N the error count went from the block RAM
output into the adder of the corrected-bit total (6.80 ns), and the writer now accounts for a sector a cycle after
taking its state. Run Q saved 24 positions in the page reader but moved the mover's `command_accept` logic to 6.68 ns,
the path that run K had left at 5.87 ns, so the reader of run P stays.

Run P, the installed RTL, meets every clock on both seeds with no hold violation, and the phase paths pass (onfi_clk
to onfi_strobe_clk 0.96 / 0.95 ns against 8.10, onfi_capture_clk to onfi_clk 1.23 / 1.24 ns against 4.60). The
harness report gives 3,544 TRELLIS_COMB (2,600 logic, 600 carry, 150 LUT RAM), 2,898 flip-flops and 8 DP16KD. Its
longest paths:

    sys_clk   seed 1  5.63 ns  page reader read_taken -> mover
    sys_clk   seed 2  5.65 ns  data_fifo block RAM output -> writer's word-kind register
    onfi_clk  seed 1  6.43 ns  program_buffer block RAM output -> program_slice LUT RAM
    onfi_clk  seed 2  6.30 ns  controller scheduler -> step decoder

Seeds 3 and 4 were not run in this round.

The reset strobes: with the pin registers reset asynchronously, a reset of any of the three domains cut a WE# or RE#
pulse and the DQ hold short. The bus engine and the pin cells now take no reset, finish the cycle in progress and park
the bus (chapter ONFI controller, Resets). The self-check's reset sweep and its stricter target model fail on the RTL
of 9067afa (251 passed, 2 failed, 86 model errors in the sweep and one in the earlier onfi_clk reset test):

    FAIL onfi model at 714288.5 ns: tDH 3.50 ns, DQ released
    FAIL onfi model at 2024398.5 ns: tWP 5.00 ns
    FAIL onfi model at 2040603.5 ns: tCH 4.00 ns
    FAIL onfi model at 2120813.5 ns: CE# high while a strobe is low
    FAIL onfi model at 2446390.5 ns: tRP 7.00 ns

and pass on the new RTL. The check that the bus is parked 130 ns into a reset of 400 ns was seen failing once, with
the park condition tied low in a scratch copy (252 passed, 1 failed, "bus not parked after 52 of the resets of
400 ns"). The independent test (`make test-flash`) gives 31 passed, 1 failed in both corners, with no violation in
its target model. The failing check, "ONFI pins not idle while onfi_clk is in reset", requires CE#, WE#
and RE# high from the second onfi_clk cycle of a reset, which a strobe finished in full and tCH after it cannot meet.

## Flash channel timing

Run K (RTL with OP_RESET_LUN), `make ooc-flash-channel FLASH_OOC_JOBS=2`:

| Seed | sys_clk (MHz) | onfi_clk (MHz) | ecc_clk (MHz) | Hold violations | onfi_clk to strobe (ns) | capture to onfi_clk (ns) |
|---|---:|---:|---:|---:|---:|---:|
| 1 | 174.37 | 161.97 | 160.59 | 0 | 1.17 | 1.39 |
| 2 | 170.39 | 160.62 | 165.81 | 0 | 0.96 | 1.31 |
| 3 | 183.35 | 154.73 | 172.15 | 0 | 0.97 | 1.36 |
| 4 | 179.28 | 160.59 | 169.38 | 0 | 1.13 | 1.24 |
| Target | 166.7 | 133.3 | 120.0 | 0 | 8.1 | 4.6 |

Every clock is met on all four seeds, with no hold violation (nextpnr prints a hold count only when it is not zero,
and none of these four printed one). The placed harness uses 4,059 TRELLIS_COMB (2,615 logic, 598 carry, 660 LUT RAM),
3,179 flip-flops and 4 DP16KD, including about 970 scan flip-flops and 350 scan multiplexers of the harness. Against
run J, RESET LUN costs 14 TRELLIS_COMB and 4 flip-flops (the mover's flags of a RESET LUN in flight).

The last two columns are the worst routed paths between the ONFI clocks (clock-to-output, route and setup) against
the limits of the ONFI budget, which are set for 100 MHz. The worst onfi_clk to onfi_strobe_clk path is the release of
the strobe reset into the pull registers. nextpnr reports only the longest path of each clock pair, so the shortest
paths, whose limits any non-negative path meets, are not checked here, and neither are the strobe and DQ pin paths of
the chapter ONFI controller.

| Run | RTL | sys_clk, seeds 1 / 2 / 3 / 4 (MHz) | onfi_clk (MHz) | ecc_clk (MHz) |
|---|---|---|---|---|
| B | previous round, final | 168.61 / 143.33 / 146.50 / 172.50 | 146.03-153.28 | 133.73-143.47 |
| C | converted pointers registered in `async_fifo` | 167.50 / 145.73 / 167.14 / 158.08 | 149.30-168.04 | 143.70-157.48 |
| D | page reader's running total fed from a register | 172.21 / 163.16 / 174.13 / 166.25 | 158.23-165.73 | 162.55-168.24 |
| E | page reader takes its start a cycle late | 185.05 / 162.63 / 174.37 / 161.37 | 150.74-167.84 | 155.69-163.85 |
| F | command-independent part of command_ready in one register, page reader always ready | 180.31 / 162.55 / 165.59 / 170.65 | 158.10-168.10 | 159.95-171.64 |
| G | page reader's busy in a register of its own | 175.90 / 165.65 / 173.88 / 178.16 | 150.72-162.44 | 162.13-163.75 |
| H | page writer sees a registered room flag of the ring write slice | 183.22 / 177.97 / 174.73 / 183.32 | 154.11-162.44 | 159.74-165.73 |
| I | as H, page reader source laid out anew without a change of logic | 155.88 / 175.69 / 183.62 / 176.55 | 155.81-172.98 | 157.23-169.32 |
| J | LUN marked busy from the registered descriptor | 176.09 / 174.76 / 175.25 / 182.12 | 158.40-163.69 | 162.81-169.15 |
| K | OP_RESET_LUN taken on a busy LUN, FAh sequence | 174.37 / 170.39 / 183.35 / 179.28 | 154.73-161.97 | 160.59-172.15 |

In run B the longest sys_clk paths lay inside the shared `async_fifo`: the synchronized Gray pointer was converted to
binary, compared for full or empty, and the result gated the write or read enable of a block RAM, 5.9 to 7.0 ns. The
converted pointer is now a register on each side, so the conversion ends at a flip-flop. A pointer that reaches the
other side a cycle later only delays the freed space or the new data by a cycle, and every level that the channel
uses was already judged with a margin for its age. No `async_fifo` path was among the longest of run C or later.

The later runs each removed the path that limited the one before, all in the mover on sys_clk:

* Run C: the ring request, which depends on the page writer's level compare and on `choose_writer`, fed the adder of
  the page reader's running total of words due (6.0 to 6.9 ns). The request and the words taken now pass a register as
  one addend, and the margin of the total grew from three to four bursts to cover the extra cycle.
* Run D: `command_accept` went through the page reader's next-state logic (6.0 ns). The reader now takes its start a
  cycle later from a register and holds the command's fields from the cycle of the handshake.
* Run E: two paths of about 6.2 ns. The reader's read ready depended on its state and the enable of its word count on
  both, and `command_ready` had three LUT levels before it. In run F the reader takes ring read data in every state,
  because words arrive only while it reads or drains a page (the self-check counts any other word), and it counts the
  words that it writes into the page data FIFO. The channel-up, reset-notice and descriptor-room conditions of
  `command_ready` form one register (`taking`).
* Run F: `command_ready` still waited for the reader's busy, decoded from its state (6.15 ns). In run G the busy is a
  register of its own, which the self-check compares with the reader's state in every cycle.
* Run G, seed 2: the ring's write ready reached the corrected data FIFO's read enable through the write slice and the
  page writer (6.04 ns). The write slice is now four words deep and the writer sees a registered room flag, set when
  the slice holds at most one word, so it never fills; LUT RAM of 16 words costs the same as 2.

* Run I: the same logic as run H in a source laid out anew gave another netlist (4,014 TRELLIS_COMB against 4,036),
  and seed 1 missed sys_clk at 155.88 MHz on `command_ready` through `command_accept` into the enable of the LUN
  busy flags (6.41 ns). In run J the LUN is marked busy from the registered descriptor a cycle after the command is
  taken, and no command is taken in that cycle.

Runs H and I show how far placement alone moves the result: the same logic met sys_clk on all four seeds once and
missed it on one seed by 6% the next time. In run J the longest sys_clk paths are a corrected data FIFO block RAM
output into the LUT RAM of the ring write slice (seed 2, 5.72 ns, 4.26 ns of it the block RAM's clock-to-output) and
the page reader's word count enable (seed 1, 5.68 ns). The longest onfi_clk path runs from the controller state
through the report into the report FIFO (seed 1, 6.31 ns of 7.5).

In run K the longest sys_clk path runs from the page reader's `read_taken` register through six LUT levels, which
synthesis merged with `command_accept`, into a flip-flop of the mover (seed 2, 5.87 ns of 6.0). The longest onfi_clk path runs from the bus engine into the step decoded ahead (seed 3,
6.46 ns of 7.5), and the longest ecc_clk path from the read page buffer slice into the decoder side (seed 1,
6.23 ns of 8.33).

## Area

Measured as in the image flow, with `synth_ecp5 -nowidelut`, but with the hierarchy kept (`read_slang
--keep-hierarchy`, `synth_ecp5 -noflatten`) and `stat` per module (`make flash-synth`). A LUT position is a LUT4, two
for a CCU2C and four for a TRELLIS_DPR16X4. Before is the RTL of the previous round (with the command format of that
round), after is the RTL of this round. The figures come from synthesis alone, so outputs that the parent leaves open
still count, which the image's flattened synthesis removes.

| Part | LUT positions before | after | Flip-flops before | after | DP16KD |
|---|---:|---:|---:|---:|---:|
| Channel mover, all | 1,680 | 1,027 | 1,443 | 875 | 0 |
| of which page reader | 1,020 | 386 | 708 | 253 | |
| of which page writer | 185 | 156 | 234 | 150 | |
| of which the six counters and their adders | about 200 | about 200 | 192 | 192 | |
| Encoder path (`bch_encoder` 748) | 779 | 779 | 394 | 394 | 0 |
| Decoder side | 197 | 195 | 294 | 294 | 0 |
| ONFI controller with bus engine and pin cells | 1,069 | 730 | 729 | 219 | 0 |
| Descriptor FIFO | 148 | 117 | 141 | 117 | 0 |
| Report FIFO | 107 | 109 | 100 | 108 | 0 |
| Status FIFO | 127 | 129 | 118 | 126 | 0 |
| Page data FIFO | 120 | 117 | 85 | 105 | 1 |
| Program page buffer and its slice | 165 | 163 | 114 | 138 | 1 |
| Read page buffer and its slice | 169 | 167 | 115 | 139 | 1 |
| Corrected data FIFO | 120 | 117 | 85 | 105 | 1 |
| Channel glue and reset synchronizers | 13 | 13 | 6 | 6 | 0 |
| Flash channel | 4,694 | 3,663 | 3,624 | 2,626 | 4 |

The program path no longer builds page headers. The page reader used to hold both page headers of a two-plane
program (512 flip-flops) behind a byte multiplexer for the CRC. It now streams the slot unchanged and builds only the
closing index page, from three 32-bit fields of the command, in a 32-bit register that rotates through a CRC-32
computed one bit per cycle. Its running totals of bursts and words, which duplicated its burst and word counters,
became one running total of words due.

In the ONFI controller the descriptors of the four LUNs (4 × 104 flip-flops and their 4-to-1 multiplexers) moved into
LUT RAM (18 TRELLIS_DPR16X4) read at the LUN of the current job, which also replaces the separate row register of the
step decoder. The descriptor lost the pair's page number, because the plane 1 page number is g + 8 and is formed when
the report is written, so the descriptor FIFO narrowed from 104 to 72 bits. The 72-bit shift register of the page
information became a byte multiplexer, and the 15-bit count of returned read bytes and its subtraction became a 3-bit
count of reads in flight. The page writer now completes a read from its page registers instead of an 87-bit copy.

The single-clock FIFOs (the register slices of the mover, the page buffers and the decoder side's codeword records)
already build their RAM without the read-during-write bypass (`ram_sdp` with READ_WRITE_CHECK 0). A read and a write
of one address cannot meet in one cycle there, because equal addresses mean an empty or a full FIFO, and the
self-check counts such meetings in every one of them and requires none. The dual-clock FIFOs use `ram_sdp_dc`, which
has no bypass.

FIFO depths and their reasons:

| FIFO | Depth | Memory | Reason |
|---|---:|---|---|
| Descriptor | 8 | LUT RAM | at most eight descriptors wait (per LUN one operation and one RESET LUN); LUT RAM holds 16 words at the same cost |
| Report | 8 | LUT RAM | a poll starts only with room for two reports; LUT RAM holds 16 at the same cost |
| Status | 8 | LUT RAM | one entry per sector, two sectors in the corrected data FIFO at most |
| Page data | 512 | block RAM | up to five bursts of a program in flight beside a margin of three, while the bus takes 50 MB/s |
| Program page buffer | 2,048 | block RAM | a program starts with one codeword buffered and the next on its way |
| Read page buffer | 2,048 | block RAM | one whole codeword waits for the shared decoder while the next fills |
| Corrected data | 512 | block RAM | two sectors, one being written to the ring and one arriving |
| Ring request slice, page buffer slices | 2 | LUT RAM | register slices after block RAM outputs and before the ring port |
| Ring write slice | 4 | LUT RAM | the page writer writes on a room flag registered at one word, so it never fills |
| Codeword records | 4 | LUT RAM | four codewords of a channel in its decoder at most |

A block RAM is one DP16KD whatever its depth below 16 K bits, and a LUT RAM FIFO costs its width, not its depth, below
16 words, so no depth change saves area.

With the hierarchy kept the channel needs 3,663 LUT positions against the estimate of 2,500 (encoder 700, ONFI
controller with page buffers 1,000, channel mover 800). The controller with its two page buffers (1,060) and the
encoder path (779) are near their lines. The mover's line does not cover the five dual-clock FIFOs between the mover
and the other domains (descriptor, report, page data, corrected data and status, about 590 positions with their Gray
pointers, synchronizers and LUT RAM) or the decoder side (195), and it holds six 32-bit counters with their adders
(about 200) that `recorder_top` leaves open.

Synthesized as in the image flow, flattened, with the counter ports removed because `recorder_top` leaves them open
(`make flash-synth`), the channel comes to 2,965 LUT positions (2,125 LUT4, 200 CCU2C, 110 TRELLIS_DPR16X4), 2,378
flip-flops and 4 DP16KD. The RTL of the previous round, synthesized the same way with a wrapper that leaves the counters
open, came to 3,984 positions and 3,376 flip-flops. This is the figure that counts for the image, 465 positions above
the estimate. With RESET LUN the same synthesis gives 2,987 positions (2,147 LUT4, 200 CCU2C, 110 TRELLIS_DPR16X4)
and 2,382 flip-flops, 22 positions and 4 flip-flops more. What stands in the way of 2,500 is the set of
crossings that the architecture puts between three clock domains, and `bch_encoder`, which is not part of this unit.
One saving was found and not made: the status FIFO carries the 72-bit page information with every sector, and the
codeword records carry it with every codeword. A page-information table in the mover, indexed by a small tag that
travels instead, would save about 140 positions of LUT RAM and cost about 70 for the table.

The decoder pool's glue is small: `decoder_share` without its decoder synthesizes to 34 LUT4, 6 CCU2C and 14
flip-flops (46 LUT positions, the 11-bit byte count of the granted codeword is most of it), and `decoder_pool` is
wiring only.

## The ONFI reset sequence

The independent test saw SET FEATURES (EFh) followed by the four parameters without the feature address (01h). The
controller waited for R/B# in a READY step that followed a WAIT step, but a WAIT step ends when the bus engine takes
it, not when its bus cycles run out, so the READY step looked at R/B# at once. A target that lowers R/B# as late as
tWB allows was still showing ready then, so the READY step ended in its first cycle. The step decoded ahead follows the
step index a cycle late, so it still held the READY step, which ran a second time while the index moved on, and every
later step of the sequence was loaded one index ahead: EFh was followed by the wait of tADL and the parameters.

The controller now looks at R/B# only when the bus engine reports that no wait is running and never in the first
cycle of a step, and the wait after RESET and SET FEATURES is 12 bus cycles, so R/B# is first sampled 250 ns after
the WE# edge. The self-check's target model now lowers R/B# as late as tWB allows and checks the command and address
sequence. With the RTL of the previous round and the commands of that round it fails (`make flash-check`, 84 passed,
6 failed):

    FAIL onfi model at 1405.0 ns: data cycle after 0 of the 1 address cycles of ef
    FAIL 20484000: timing mode 5 set
    FAIL 20484000: power-up bus cycle 2 is A 01, seen: C ff, C ef, D 05, D 00, D 00, D 00
    FAIL 1107461000: 8 controller steps ended in their first cycle

A READ with only three address cycles was not reproduced. The sequence check counts the address cycles of every
command and requires five before 30h, and it found none missing with the old RTL or the new. A READ has no READY step,
and the READY step was the only step that could end in its first cycle, so the shifted sequence could not reach a READ.
It may have been the target's reading of the bus while it stayed in timing mode 0 after the broken SET FEATURES,
which was not checked, because the independent test cannot run against this round's command format yet.

The other counts added to the self-check were each seen failing once on a fault planted in a scratch copy of the RTL:
a page reader whose busy register stays high a cycle too long ("page reader busy differs from its state in 8 cycles",
99 passed, 1 failed) and a program page buffer slice that reads the address being written into it when empty ("7 reads
and writes of one FIFO RAM address in one cycle", 93 passed, 7 failed). The counts of ring words outside a page read
and of writes into a full ring write slice were not seen failing on a planted fault. The first of them failed once in
a full-size run (`make flash-check-full`, 167 passed, 1 failed, "1 ring read words outside a page read"). It counted
ring_read_valid at every clock edge, so also at the first edge of a sys_clk reset, where the ring model can still
offer a word that the reset reader does not take. It now counts only words taken, and the full-size run passes with it
(168 passed, 0 failed).

## RESET LUN

The independent test saw READ STATUS ENHANCED (78h) where OP_RESET_LUN should send RESET LUN (FAh), and the channel
took the command only once its LUN was idle, so it could not abort a running erase. The controller now starts an
OP_RESET_LUN descriptor whatever the state of its LUN, sends FAh and the three row cycles, and polls the LUN until it
is ready. The reset takes over the LUN's table entry, so an operation that had not been reported is dropped. The mover
takes OP_RESET_LUN while its LUN is busy and keeps a flag per LUN that holds off every other command to that LUN until
the reset's report, which frees the LUN from both.

The self-check sends RESET LUN to an idle LUN, during an erase, during a two-plane program and during the tR of a
read, and then uses each LUN again. Built with the RTL before this change and the new self-check, it fails
(`make flash-check`, 132 passed, 11 failed):

    FAIL 1265825000: RESET LUN to LUN 0 sends FAh, 00h, 00h, 00h
    FAIL 1297053000: RESET LUN to LUN 1, busy, taken after 28816.0 ns
    FAIL 1297553000: RESET LUN aborts the running erase on LUN 1
    FAIL 1297553000: RESET LUN to LUN 1 sends the row bytes 00h, 00h, 08h
    FAIL 1337553000: 1 completions besides the RESET LUN on LUN 1
    FAIL 1609069000: RESET LUN to LUN 2, busy, taken after 18684.0 ns
    FAIL 1609569000: RESET LUN aborts the running program on LUN 2
    FAIL 1649569000: 2 completions besides the RESET LUN on LUN 2
    FAIL 1893293000: RESET LUN to LUN 2, busy, taken after 46892.0 ns
    FAIL 1893793000: RESET LUN aborts the running read on LUN 2
    FAIL 1933793000: 1 completions besides the RESET LUN during a read

With the new RTL it passes (143 passed, 0 failed; full size 211 passed, 0 failed), and the independent test
(`make test-flash`) passes its check "OP_RESET_LUN bus sequence" in both corners (32 passed, 0 failed each).

## Decoder pool

| Seed | ecc_clk (MHz) | Hold violations | LUTs (logic, carry, RAM) | Flip-flops | DP16KD |
|---|---:|---:|---|---:|---:|
| 1 | 138.41 | 0 | 23,155 (22,033, 400, 504) | 12,153 | 12 |

This run is from the previous round. Only seed 1 was run, because one decoder pool run took about an hour on the
loaded machine, and it was not repeated in this round.

## Earlier runs that decided something

| Run | sys_clk (MHz) | onfi_clk (MHz) | ecc_clk (MHz) |
|---|---|---|---|
| First timing run, seed 1 | 103.51 | 91.11 | 92.70 |
| Run A, seeds 1-4, strobe clock on local routing | 153.63-164.15 | 146.24-153.54 | 136.56-140.25 |
| Run B, seeds 1-4 | 143.33-172.50 | 146.03-153.28 | 133.73-143.47 |

The first place and route stopped in packing with "IOLOGIC 'onfi_dq[7]$tr_io$IOL' has conflicting clocks
'onfi_clk' and 'onfi_capture_clk'". An ECP5 I/O cell has one clock for the input and output registers of its pin,
so DQ now leaves fabric registers on onfi_clk and the capture stays in the I/O cells. The ONFI budget's tDS and tDH
lines then need the routed DQ path instead of the I/O-cell figure, and the chapter ONFI controller gives the limits.

In the first timing run, valid and ready crossed the channel's boundaries through arithmetic: the ring request through
the reader's credit sums, the reader's read ready through the page FIFO's full flag, and the decoder side's ready
through its codeword records back into their read enable. Block RAM outputs, 4.26 ns from the clock, fed the
decoder-side feeder directly. The credits and FIFO levels are now registered with margins that cover their age, the
decoder side raises a registered ready with room for three words, and register slices follow the program and read page
buffers and lead to the ring's request and write data.

The following runs moved the limit into the controller and the mover. The operation kind was decoded from the step
through a long priority chain, the poll timers sat in the scheduler's multiplexers, and the scheduler acted on choices
made in the same cycle. The steps are now decoded one step ahead into registers, one poll tick serves every LUN, the
scheduler registers its choices a cycle before acting, and the bus engine decides in the first onfi_clk cycle of a bus
cycle what the next bus cycle does.

Run A showed that onfi_strobe_clk was left on local routing: nextpnr's "promoting clock net ... to global network"
lines name the other four clocks only. The strobe clock has two flip-flops per channel, sixteen in the image, and its
insertion delay then differs from onfi_clk's, which moves the 8.5 ns relation that the budget assumes. The harness now
puts it on a DCCA, and run B reports "promoting clock net onfi_strobe_clk to global network". The image must do the
same, or the routed check must add the difference of the clock insertion delays.

## Channel run at eb56c4f (decoder-side cut latched in a stall)

```
run                        COMB  logic  carry   RAM     FF  BRAM  Fmax MHz  target  hold  result
seed1                      3548   2604    600   150   2898     8    182.15   166.7     0  met
seed2                      3548   2604    600   150   2898     8    177.94   166.7     0  met
ok   build/flash/ooc/channel/seed1/report.json: onfi_clk -> onfi_strobe_clk 0.95 ns, limit 8.10 ns
ok   build/flash/ooc/channel/seed1/report.json: onfi_capture_clk -> onfi_clk 1.48 ns, limit 4.60 ns
```

The flash RTL has not changed since. The decoder pool was not run again.
