# Third synthesis and place and route of the image

The RTL of commit 6bcb828 was synthesized with the command of `make synth` (yosys 0.69 `read_slang`, `synth_ecp5
-nowidelut -iopad`, `YOSYS_MAX_THREADS=1`) from a copy of the working tree that matched that commit, packed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only`, and placed and routed on the frozen pins and the clock
constraints. The machine was shared with other jobs throughout.

## What changed since the second synthesis

| Change | Unit figures |
|---|---|
| Chien search at 6 positions per cycle, common terms shared as LUT4s, syndrome memory of Berlekamp-Massey in block RAM | decoder 5,688 to 4,248 LUT positions, 1,427 cycles per codeword (runs/ooc-bch.md) |
| Flash channel tables and FIFOs in block RAM, page information carried in the data FIFO | channel 3,207 to 2,716 (runs/ooc-flash.md) |
| Port counters moved to a counter RAM in the register file; 4-bit Gray time stamp with the epoch taken per stamp | capture port 2,062 to 1,153 (runs/ooc-port.md) |
| Channel counters moved out of the manager, LUN table in block RAM, narrower page arithmetic | manager 7,482 to 5,360 (runs/ooc-manager.md) |
| Shared completion queue of the log writer, port movers without their own queues, one-hot selects in the SDRAM buffers | log datapath 6,682 to 4,606, SDRAM 3,969 to 3,517 (runs/ooc-log.md, runs/ooc-sdram.md) |
| One reset copy per unit and domain, synchronizers kept apart | no LUT change |

Unit figures are from each unit synthesized alone, so they differ a little from the image below.

## Synthesis and pack

```
Info:         logic LUTs:  47608/83640    56%
Info:         carry LUTs:   8396/83640    10%
Info:           RAM LUTs:   1216/10455    11%
Info:          RAMW LUTs:    608/20910     2%
Info: 	              DP16KD:     153/    208    73%
Info: 	          TRELLIS_FF:   43290/  83640    51%
Info: 	        TRELLIS_COMB:   60558/  83640    72%
```

The image needs 60,558 LUT positions, 72.4% of the device, within the 75% limit of 62,730 for the first time. The
synthesis of commit 8df6cd5 (the same RTL without the reset copies) gave 60,549. Yosys took 944 s and 2.06 GB; the
largest steps were `memory_libmap` (224 s) and 36 calls of `opt_clean` (134 s).

| Unit | Second (5d1047c) | Third (6bcb828) | Flip-flops | DP16KD |
|---|---|---|---|---|
| Flash channels (8) | 24,938 | 21,464 | 16,371 | 64 |
| BCH decoders (4) | 22,859 | 17,170 | 10,003 | 16 |
| Flash manager | 7,131 | 5,552 | 3,684 | 16 |
| Capture ports (4) | 10,036 | 4,478 | 4,581 | 32 |
| Log datapath | 6,414 | 3,810 | 3,577 | 14 |
| SDRAM subsystem | 4,009 | 3,552 | 3,725 | 8 |
| Bridge, register file, time base, clocks and others | 1,472 | 1,802 | 1,419 | 3 |
| Total (LUT4 + 2 × CCU2C + 6 × DPR16X4 before packing) | 76,859 | 57,828 | 43,360 | 153 |

The block RAM count is above the requirements' estimate of 140, because FIFOs and tables moved from LUT RAM and
flip-flops into block RAM.

## Place and route

### Router2 does not converge

With the static placer and router2, as `make pnr` ran them, no run finished. The overused wires fell for 13 to 16
passes and then rose again:

| Netlist | Seed | Lowest overuse (pass) | Last pass run |
|---|---|---|---|
| working tree of 21:05 (61,062 positions) | 1 | 7,253 (16) | 11,385 (35) |
| 8df6cd5 | 1 | 7,193 (13) | 7,649 (15) |
| 6bcb828 | 1 | 9,993 (16) | 10,786 (18) |
| 6bcb828 | 2 | 9,070 (11) | 12,063 (21) |
| 6bcb828, `--router2-alt-weights` | 1 | 12,322 (13) | 12,322 (13) |

Router2's congestion map of 8df6cd5 (`--router2-heatmap`, pass 16) puts 13,118 of 16,432 overuse counts on the nets
of the four decoders' Chien stages, mainly the 350 coefficient bits that feed the evaluation network, and 705 more on
the scaled locator of the decoders. The sys_clk reset had 23. The placement put the four decoders at the left edge
of the die (Chien stages at a median column of 9 to 35 of 126), beside the capture ports and one SDRAM, while the
channels they serve sit on the right, near their pins. The evaluation network connects every coefficient bit to about
half of its 1,362 LUTs, so packed at full density it needs more wires than the tiles around it have.

Two other attempts did not get to routing. The heap placer (`--placer heap`, beta 0.7 and 0.9) failed to legalise a
flip-flop of a decoder after 10,001 attempts, and the static placer with each decoder confined to a quarter of a
central column (a `--pre-place` script with one region per decoder) did not finish strict legalisation in 35
minutes.

### Router1

Router1 (`--router router1`), which routes arc by arc and rips up only where it meets congestion, makes progress on
the static placement of 6bcb828 where it made almost none at 95% (runs/image-second.md):

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:      90000 |     8170      81814 |  103   897 |    201433|       1.14     133.21|
Info:     279000 |    57501     220222 |  287   713 |    101024|       5.17     888.51|
Info:     468000 |   121421     342579 |  508   492 |     30333|      14.24    2203.87|
```

Of about 290,000 arcs, 30,333 were left after 37 minutes, and each thousand iterations then took 10 to 14 s and
routed only about 100 more arcs. The run did not finish before the session's runs had to end. `make pnr` now
runs router1. Seeds 1 to 4 of `make pnr-seeds` with router1 were started later and had 89,000 to 114,000 arcs left
when the runs ended.

## What limits each clock

Only the placer's estimates exist (seed 1 of 6bcb828). They are pessimistic against routed figures, but they show
where the margins are:

| Clock | Target | Placer estimate | What limits it |
|---|---|---|---|
| sys_clk | 125 MHz | 60.9 MHz | routes stretched across the die between the manager, log datapath and SDRAM subsystem on the left and centre and the channel movers on the right; the manager reaches only 116.5 to 129.5 MHz even out of context |
| ecc_clk | 90 MHz | 68.1 MHz | the decoders' Chien and Berlekamp-Massey stages, packed at the left edge, far from the channels' encoders and decode paths on the right |
| onfi_clk | 100 MHz | 106.6 MHz | met in the estimate |
| rx_clk of ports 0 to 3 | 125 MHz | 135.4, 117.6, 102.6 and 169.1 MHz | ports 1 and 2 share the left edge with the decoders |
| bridge_clk, usb_clk | 60 MHz | 99.9 and 882.6 MHz | met in the estimate |

The earlier estimate at 95% (runs/image-second.md) was 75.7 MHz for sys_clk and 70.1 MHz for ecc_clk; the placer
now has room but still places the decoders away from the channels they serve.

## What failed or was not checked

No routed timing, hold figure, delay dump or bitstream exists for this image, so `make skew-check`, `make
phase-check` and `make bitstream` did not run on it. The region-constrained placement was stopped before it
legalised, so whether keeping the decoders apart from the left edge lets router2 converge is not known. The heatmap
was read for 8df6cd5 only; the reset copies of 6bcb828 removed the 17,478-pin sys_clk reset net but did not change
router2's outcome, as expected from the heatmap.
