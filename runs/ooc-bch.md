# BCH encoder and decoder out of context

Target: ecc_clk 90 MHz, timed a third faster at 120 MHz on the LFE5U-85F-8, CABGA756. Flow as in `mk/bch_rtl.mk`
(`make ooc-bch-encoder`, `make ooc-bch-decoder`): yosys `read_slang` and `synth_ecp5 -nowidelut`
(`flow/ooc/synth.tcl`), then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120`
(`flow/ooc/pnr.sh`), summarized by `flow/ooc/ooc_report.py`. All runs were made on 2026-12-21. The ports are unplaced
and out-of-context mode routes the clock on general routing, so I/O paths and the global clock network are not timed
here.

The figures below are from the working tree of 2026-12-21 20:46 UTC, after the LUT reduction for the image. The
first version of the codec and its runs follow further down.

## Figures

Heap placer, seeds 1 to 4, two at a time (`make ooc-bch-encoder OOC_JOBS=2`, `make ooc-bch-decoder OOC_JOBS=2`):

| Item | Encoder | Decoder |
|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 470 | 4,286 |
| of which logic / carry / RAM LUTs | 452 / 12 / 0 | 4,090 / 106 / 30 |
| LUT positions (LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4) | 464 | 4,226 |
| Flip-flops | 359 | 2,488 |
| Block RAMs (DP16KD) | 0 | 4 |
| Fmax, seed 1 / 2 / 3 / 4 | 264.55 / 248.57 / 265.53 / 266.10 MHz | 166.61 / 160.82 / 161.97 / 163.45 MHz |
| Hold | no violation reported | no violation reported |

nextpnr prints a line "N Hold/min time violations" after routing only when N is not zero, and no such line appears in
any run of this record. The flow script treats a missing routed timing report as a failure.

The decoder's critical path on every seed runs from a block RAM output (mask buffer on seeds 1 and 2, sector buffer on
seeds 3 and 4) through the flip into the output queue, as in the first version. The Chien evaluation is no longer near
it.

    Info:   clk-to-q  4.26  4.26 Source mask_buffer.unchecked.memory.0.0.DOB5
    Info:      setup  0.00  6.00 Source output_stage.queue.0.4$DPRAM_COMB1.WD
    Info: 4.44 ns logic, 1.56 ns routing
    Info: Max frequency for clock 'clk': 166.61 MHz (PASS at 120.00 MHz)

## LUT reduction for the image

The image needed 5,715 LUT positions per decoder, against a target of 4,600. The decoder was synthesized as in the
image (`decoder_share`, which holds one decoder and its two-channel arbiter, `synth_ecp5 -nowidelut`), once flattened
and once with hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`). Before: working tree of
2026-12-21 20:05 UTC, whose BCH files equal the last commit. After: working tree of 2026-12-21 20:46 UTC.

| Block | Before | After |
|---|---|---|
| Chien evaluation network | 2,535 | 1,362 |
| Chien coefficient update network | 591 | 546 |
| Chien stage control, load multiplexer, zero tests, mask packing | 468 | 493 |
| Chien stage | 3,594 | 2,401 |
| Syndrome update network | 789 | 772 |
| Syndrome stage control | 32 | 32 |
| Syndrome stage | 821 | 804 |
| Berlekamp-Massey, three multipliers and squarer | 490 | 489 |
| Berlekamp-Massey, control and syndrome memory | 763 | 534 |
| Berlekamp-Massey stage | 1,253 | 1,023 |
| Output stage | 80 | 80 |
| Decoder top and `decoder_share` arbiter | 47 | 47 |
| Total with hierarchy kept | 5,795 | 4,355 |
| Total flattened, as in the image | 5,688 | 4,248 |
| Flip-flops, flattened | 2,980 | 2,487 |
| Block RAMs | 3 | 4 |

Figures are LUT positions (LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4). The flattened figure before is 27 below the image's
5,715, because synthesis of the whole image merges the decoder's edges a little differently. The steady-state rate
with 24 errors in every sector went from 1,071 to 1,427 cycles per codeword, 47 below the limit of 1,474.

### 5. Six positions per cycle and sharing in LUT4

The Chien stage now tests 6 positions per cycle instead of 8, centred on position 2, and packs the flags of four cycles
into three mask bytes. The generator shares terms of two to four signals and counts them in LUT4, with terms at most
two LUT4 deep in the Chien and syndrome networks. Each network was then synthesized alone and compared with the
estimate that its generated file states:

| Network | LUT4 estimate | LUT4 synthesized |
|---|---|---|
| Chien evaluation, 6 positions | 1,321 | 1,362 |
| Chien update, alpha^(6i) | 548 | 546 |
| Syndrome update | 769 | 772 |
| Encoder division | 388 | 369 |

Growing the 64 most frequent pairs instead of 16 took the evaluation estimate from 1,362 to 1,321 and its synthesized
count from 1,387 to 1,362. The encoder division at two LUT4 levels made the whole encoder 471 positions, 13 above the
first version, so it is generated with terms three levels deep (464, six above). A trial with depth 3 for the
evaluation gave an estimate only 13 lower, and it was not taken because it lengthens the path before the group
register.

With the networks of 16 grown pairs and the syndrome memory still in LUT RAM, the same flow on seeds 1 and 2 met
120 MHz at 158.88 and 160.08 MHz.

### 6. Berlekamp-Massey stage

The syndrome memory (64 x 14 bits, 16 TRELLIS_DPR16X4 and their read multiplexer) moved to one DP16KD, within the one
block RAM per decoder that the image allows. A second register after the block RAM keeps its 4.26 ns clock-to-output
delay away from the discrepancy multiplier, and the read address is issued one cycle earlier to keep the iteration at
31 cycles. This saved 133 positions.

The 336-bit copy of the odd syndromes, loaded in parallel and shifted out 14 bits at a time, cost one LUT per bit for
its load multiplexer. The stage now selects the odd syndromes from the syndrome stage's own register with a one-hot
AND-OR selector, and the syndrome stage holds them until the load has ended. This saved 98 positions of the
flattened decoder and 312 flip-flops. The syndrome stage then takes 1,115 cycles per sector instead of 1,067, still
far below the Chien stage.

### 7. Trial not taken: load of the Chien coefficients by XOR

The 350-bit coefficient register of the Chien stage selects between the locator and the update network. A trial
cleared the register in every idle cycle and added the locator to the update instead, so that the load could share
the last LUT of each update row. The flattened decoder came to 4,276 positions against 4,248, and the trial was
dropped.

## First version

Runs 1 to 3 used uncommitted working trees. Run 4 used a working tree whose RTL, generated files and flow scripts equal
those of commit 23ed838. These figures are superseded by those above.

### Figures

Heap placer, seeds 1 to 4, four at a time (`make ooc-bch-encoder`, `make ooc-bch-decoder`):

| Item | Encoder estimate | Encoder | Decoder estimate (budget) | Decoder |
|---|---|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 700 | 464 | 3,200 (budget 5,800) | 5,661 |
| of which logic / carry / RAM LUTs | | 446 / 12 / 0 | | 5,407 / 82 / 126 |
| Flip-flops | | 359 | | 2,981 |
| Block RAMs (DP16KD) | 1 | 0 | 5 | 3 |
| LUT RAM (TRELLIS_DPR16X4) | | 0 | | 21 |
| Fmax, seed 1 / 2 / 3 / 4 | 120 | 262.47 / 249.88 / 262.33 / 251.89 MHz | 120 | 159.24 / 160.82 / 153.66 / 157.55 MHz |
| Hold | | no violation reported | | no violation reported |

nextpnr prints a line "N Hold/min time violations" after routing only when N is not zero, and no such line appears in
any run below. The flow script treats a missing routed timing report as a failure.

The encoder needs no block RAM, because it passes the data through and keeps only the 336-bit remainder. The decoder
uses two DP16KD for four sector slots of 1,024 bytes and one for two banks of flip masks, against the estimate of 5.
Its LUT count is 77 % above the 3,200 of the first estimate and within the 5,800 of the budget. The Chien stage is
about 3,600 of it, as the design review expected for an 8-way search.

Synthesis of one decoder with hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`), LUT4 per block:

| Block | LUT4 |
|---|---|
| Chien evaluation network (825 flip-flops inside) | 2,535 |
| Chien coefficient update network | 591 |
| Chien stage control, load multiplexer, zero tests | 449 |
| Syndrome update network | 789 |
| Syndrome stage control | 20 |
| Berlekamp-Massey, three multipliers | 477 |
| Berlekamp-Massey, control, syndrome copy, memory and squarer | 634 |
| Output stage | 40 |
| Two `ram_sdp` instances without the read-during-write bypass | 0 |
| Decoder top | 4 |
| Total | 5,539 |


### Decisive runs

#### 1. First synthesis, 6,881 LUT4

`synth_ecp5 -nowidelut` of the first decoder gave 6,881 LUT4 and 2,351 flip-flops (7,104 LUT4 and 658 PFUMX without
`-nowidelut`), above the budget of 5,800. With hierarchy kept, the Berlekamp-Massey stage alone had 2,061 LUT4 and
the syndrome stage 356 besides its network. The causes were multiplexers in front of datapath registers:

* The Lambda and B chains had an asynchronous reset and a load of their start value, so every one of their 700 bits
  needed a LUT. Without the reset, the start value is a synchronous set or reset of the flip-flop.
* The syndrome register was cleared through a LUT on every hand-over. It is now cleared by the synchronous reset of
  its flip-flops, after reset and after every hand-over.
* The zero test of the 336 syndrome bits and the degree of Lambda (25 tests of 14 bits) were done in parallel. Both
  are now found serially, as the syndromes are loaded and as the coefficients pass the chain head.

The Chien evaluation was then centred (exponents (i - 12)(p - 3) instead of ip, see the BCH chapter), which took its
plain matrix from 14,436 to 12,749 XOR2 and its shared network from 5,300 to 4,642 XOR2, and from 2,892 to 2,535
LUT4. The decoder came to 5,575 LUT4 with hierarchy kept and 5,388 logic LUTs flattened.

A trial that shared a pair only when it occurred in three or more rows lowered an estimate of the LUT4 count but
raised the real one (Chien evaluation 3,071 LUT4 against 2,892), so every network keeps plain pair sharing.

#### 2. Place and route, Chien evaluation critical, seed 4 fails

`make ooc-bch-decoder` on that RTL, heap placer:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Fmax | 134.16 | 134.25 | 144.07 | 117.74 MHz (FAIL) |

Every seed had the same critical path, from a Chien coefficient register through five or six LUT levels of the
evaluation network to the value register, mostly routing:

    Info:   clk-to-q  0.40  0.40 Source chien_stage.coefficient_TRELLIS_FF_Q_54.Q
    Info:    routing  3.86  5.12 Net chien_stage.value_LUT4_Z_110_D_LUT4_Z_1_B_LUT4_Z_C[3] (38,5) -> (28,5)
    Info:      setup  0.00  8.49 Source chien_stage.root_flags_LUT4_Z_6_D_LUT4_Z_1_D_TRELLIS_FF_Q_1.DI
    Info: 1.29 ns logic, 7.20 ns routing
    ERROR: Max frequency for clock 'clk': 117.74 MHz (FAIL at 120.00 MHz)

The network has about 1,800 shared terms up to 8 XOR2 levels deep, and every output row then adds 26 operands on
average, so a value bit is about 7 LUT levels behind the coefficient registers, with high-fanout terms spread over the
die. Fix: the generator limits shared terms to 4 XOR2 levels (4,748 XOR2 instead of 4,642) and registers the operands
of every row in sums of four, inside the generated module. The old value register goes, so the latency of the stage is
unchanged. Before the register there are the terms and one XOR4, after it the sum of about seven group sums and the
zero test. This costs 826 flip-flops in place of the 112 of the value register, which sit beside the LUTs that
drive them, and 48 logic LUTs.

#### 3. Place and route after the fix

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 (logic) | FF |
|---|---|---|---|---|---|---|
| heap, `-nowidelut` | 151.35 | 148.52 | 151.75 | 152.30 MHz | 5,436 | 3,040 |
| `--placer static`, `-nowidelut` | 150.08 | 157.08 | 156.35 | 148.37 MHz | 5,436 | 3,040 |
| heap, default synthesis (wide LUTs) | 154.32 | 148.74 | 150.38 | 152.95 MHz | 5,492 + 473 PFUMX | 3,040 |

Encoder, same three settings: 262.47 / 249.88 / 262.33 / 251.89 MHz (heap), 246.67 / 253.61 / 248.45 / 278.94 MHz
(static), 262.61 / 258.60 / 253.36 / 248.94 MHz (wide LUTs), 446 or 448 logic LUTs.

The placers give the same timing within the spread of the seeds, and the static placer finishes in about half the
time. Wide LUTs add 56 LUT4 and 473 PFUMX to the decoder for no gain, so `-nowidelut` is the default of the targets.

The critical path of the decoder is now on every seed a block RAM output into the output queue:

    Info:   clk-to-q  4.26  4.26 Source mask_buffer.memory.0.0.DOB1
    Info:      logic  0.18  5.23 Source sector_buffer.memory.0.0_DOB1_LUT4_Z.F
    Info:      logic  0.18  5.87 Source output_stage.queue_in_LUT4_Z.F
    Info:      setup  0.00  6.61 Source output_stage.queue.0.3$DPRAM_COMB1.WD
    Info: 4.62 ns logic, 1.98 ns routing

The first LUT is the read-during-write bypass that synthesis puts behind every `ram_sdp`, and the second applies the
flip mask. The path has 1.7 ns of slack at 120 MHz. The encoder's critical path runs from out_valid through the accept
condition (out_ready, in_valid) and the remainder update into the remainder register, four LUT levels and 3.8 ns.

#### 4. Final RTL

Changes after run 3: both decoder buffers use `ram_sdp` with `READ_WRITE_CHECK` off, which drops the bypass LUT
behind each block RAM (45 LUT4 and 59 flip-flops), with a simulation check in `bch_decoder` that stops on a read of
an address written in the same cycle. The output flags are gated with out_valid, and the package constants became
functions so that Icarus can compile the RTL. `make ooc-bch-decoder` then gave the figures at the top:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Fmax | 159.24 | 160.82 | 153.66 | 157.55 MHz |
| Critical path | Chien terms before the group register | same | block RAM to output queue | zero test after the group register |

    Info:   clk-to-q  0.40  0.40 Source chien_stage.coefficient_TRELLIS_FF_Q_7.Q
    Info:      setup  0.00  6.28 Source chien_stage.evaluate.group_sum_q_TRELLIS_FF_Q_224.DI
    Info: 1.29 ns logic, 4.99 ns routing

    Info:   clk-to-q  0.40  0.40 Source chien_stage.evaluate.group_sum_q_TRELLIS_FF_Q_315.Q
    Info:      setup  0.00  6.35 Source chien_stage.root_mask_TRELLIS_FF_Q_5.DI
    Info: 1.12 ns logic, 5.23 ns routing

The two sides of the group register now take about the same time, and the worst seed has 1.8 ns of slack at
120 MHz. `make ooc-bch-encoder` gave the same figures as in run 3, since the encoder did not change.


## Not checked

* Hold with the global clock network, and every I/O path, because the runs are out of context.
* The decoder at 90 MHz inside the image, which depends on the placement of the whole design.
