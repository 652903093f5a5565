# Out-of-context runs of the log datapath

`log_datapath` at its full size (four port movers with 4 KB staging buffers, log writer with a 128-entry completion
queue, a 512-word burst buffer and a 64-word hold buffer, log reader with a 1,024-word page buffer, record walker),
synthesized with `read_slang` and `synth_ecp5 -nowidelut` (the options of the image flow) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 167 --placer heap`. Command: `make ooc-log
LOG_OOC_SEEDS="1 2"` (`flow/ooc/pnr.sh` and `flow/ooc/ooc_report.py`). LUT positions are LUT4 + 2 x CCU2C +
6 x TRELLIS_DPR16X4.

## LUT positions, working tree of 2026-12-21 21:55 UTC

The image of 756f960 counted 6,414 positions for this unit, and its RTL is unchanged up to 6e82ef6. The image view
below wraps `log_datapath` as the top level uses it (`records_logged` and `pages_closed` open, `replay_lead` with its
upper 32 bits zero) and synthesizes it flattened with `synth_ecp5 -nowidelut`. It gives 6,682 for the same RTL, so
the image figure is estimated as the view times 6,414 / 6,682.

| View | Before (6e82ef6) | After | Target |
|---|---|---|---|
| Image view, flattened | 6,682 (4,178 LUT4, 1,021 CCU2C, 77 DPR16X4) | 4,606 (3,034 LUT4, 759 CCU2C, 9 DPR16X4) | |
| Estimate for the image | 6,414 | 4,421 | 4,500 |
| Block RAMs | 12 | 14 | at most 16 |

Per module, with hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten -nowidelut`, FIFOs counted with
their owner). No logic is shared or removed across module boundaries here, so the sums are higher.

| Part | Before | After | Main changes |
|---|---|---|---|
| Port mover, per instance (4) | 787 | 460 | no record queue and no transmit queue (stage_data and the RAM output hold the words); commit flag from the pointers; record words as an OR of selected sources; one 32-bit adder for the due time; counts from one instead of loaded down-counters |
| Log writer | 1,910 | 1,291 | completion queue with the body words of all ports in block RAM; copy stage as an OR of its sources; stamp range, first record and used bytes without multiplexers; 13-bit ring distance, 2-bit count of written pages, 11-bit record count; no reset on data counters |
| Record walker | 1,471 | 1,337 | one header check term per word; sector flags in a shift register; last-page flag from one comparison |
| Log reader | 397 | 280 | one register for the sector flags; bursts instead of words in flight |
| Top level | 23 | 90 | offset halves for the movers, the range comparison shared by reader and walker |
| Total | 6,948 | 4,838 | |

One step, which left the writer's page number, record and burst counts, page header CRC and used bytes without a
reset of their own, took the image view from 4,724 to 4,603. A register with a synchronous set or clear and a clock
enable needs no LUT, but one that also has the asynchronous reset needs a LUT per bit.

### Widths

The due time stays 64 bits wide, because `tx_frame_due` has 64 bits and the replay offset can take any value, but each
mover now adds it in two 32-bit halves with one adder (low half, then high half with the carry). The datapath shows
the offset one half at a time on a shared 32-bit bus, so no mover needs a multiplexer for it. The stamp range checks
in the writer and the walker stay 64 bits wide, because a page can span any time. The writer's ring distance needs
13 bits, since 0 <= g - ring_tail_page <= RING_PAGES <= 4,096, and its top bit alone tells a full ring. The log
datapath chapter records these bounds.

## Timing

The target of 167 MHz is met on seed 2 and missed on seed 1. The installed RTL reaches 161.1 and 167.3 MHz on seeds
1 and 2 (the previous RTL: 152.5 and 160.9 MHz), no seed has a hold violation, and sys_clk at 125 MHz closes with room
to spare.

| Seed | TRELLIS_COMB | FF | Block RAM | Fmax (MHz) | Target | Hold violations |
|---|---|---|---|---|---|---|
| 1 | 5,115 | 4,268 | 14 | 161.06 | 167 | 0 |
| 2 | 5,115 | 4,268 | 14 | 167.31 | 167 | 0 |

```
run                        COMB  logic  carry   RAM     FF  BRAM  Fmax MHz  target  hold  result
heap_seed1                 5115   3105   1582    54   4268    14    161.06   167.0     0  MISSED
heap_seed2                 5115   3105   1582    54   4268    14    167.31   167.0     0  met
```

### Decisive runs

Each row is one change on top of the row before, placed and routed on seeds 1 and 2.

| Run | Change | Fmax seed 1 / 2 (MHz) | TRELLIS_COMB |
|---|---|---|---|
| Previous final | | 152.5 / 160.9 | 7,383 (LUT positions 6,703) |
| Queues removed | completion queue in block RAM, transmit words held in stage_data, serial due time | 145.5 / 143.6 | 5,604 |
| Record words as an OR | also global queue room, one header check term, sector flags | 137.7 / 149.4 | 5,182 |
| Record selects from registers | one-hot header phase, registered last-word flag and byte keeps | 140.9 / 156.8 | 5,274 |
| Writer credit from a registered count | granted bursts instead of granted words | 154.3 / 148.9 | 5,254 |
| stage_data loads only when empty | writer range compared a cycle ahead of its update, page close two cycles after the last word | 147.5 / 164.6 | 5,260 |
| Completion queue pop registered | | 156.4 / 148.6 | 5,247 |
| Frame descriptor from flip-flops | take of the length word decided apart from the state machine, registered granted flag | 161.8 / 148.4 | 5,253 |
| Queue room registered in each mover | | 156.9 / 160.0 | 5,262 |
| Narrow counters | reader bursts in flight, ring-full bit, 11-bit record count, count-up record copy | 154.3 / 165.5 | 5,177 |
| Held word plain, own buffer count | hold buffer output register kept plain, burst buffer count kept by the writer | 159.7 / 160.4 | 5,180 |
| Writer counters without reset | | 155.6 / 159.1 | 5,140 |
| Installed | a mover's descriptor registers follow the input while idle, so the take is not in their enable | 161.1 / 167.3 | 5,115 |

Routing is 70 to 85% of every critical path, with one or two routes of 1 to 2 ns on paths of five to seven LUT
levels, and the worst path moves between seeds and runs. The paths that remain at the top are:

- the writer's header check, from the copy stage's word through the check terms of header word 2 into the burst
  buffer's write data (161.1 MHz on seed 1 of the installed run, with a 1.75 ns route);
- a block RAM output into a fabric register 2 ns away: the burst buffer into the ring write data (167.3 MHz on seed 2),
  or a staging RAM into `stage_data` (159.1 MHz in the run before), which has a clock enable and a synchronous clear
  and so is not taken into the block RAM output register;
- the transmit side of a mover, from its state and `replay_stopping` through the take of a header word into the
  enables of the stamp shift register (about 160 MHz);
- the walker's tagger, from the page header flags through the header tag into the enable of the stamp registers
  (about 160 MHz);
- the burst buffer's block RAM enable inside `sync_fifo`, from its pointers through the empty comparison (154 MHz on
  one run). This path is in the shared FIFO, so the writer only keeps its own part of the enable registered.

## Checks

`make log-lint` and `make log-selfcheck` pass (seed 1; seeds 2 and 3 were also run on intermediate states). The
self-check measures the same rates as before: 0.973 ring words per cycle in record and 6.48 million records per second
in replay. Its new assertions were each seen to fail on a copy of the RTL, taken at an intermediate state of this
work, with one fault:

| Fault | Assertion that failed |
|---|---|
| staging word register not cleared outside replay | more than one source of the last copy stage shows a word |
| writer picks while the picked record is being taken | pick in the cycle after a completion queue pop |
| mover reads without the commit flag | mover n reads a word that is not committed |
| queue room limit at the full queue | completion queue full at a push |
| writer credit limit at the full burst buffer (on the installed RTL) | burst buffer full at a push |

## Not run

The unit was not placed inside the full image, so the image figure is an estimate from the image view, and routes
between the movers and the capture ports, and between the writer and reader and the SDRAM subsystem, are not timed
here. Input and output ports are unconstrained out of context. Seeds 3 and 4 and the SA placer were not run.

## Commit d21370b (stop drain, replay restart, time compares modulo 2^64)

`make ooc-log` on the RTL of d21370b:

```
  flow/ooc/pnr.sh build/log/ooc/log_datapath.json build/log/ooc/heap_seedSEED \
pnr: seed 1, placer heap, 167 MHz -> build/log/ooc/heap_seed1
pnr: seed 2, placer heap, 167 MHz -> build/log/ooc/heap_seed2
pnr: seed 3, placer heap, 167 MHz -> build/log/ooc/heap_seed3
pnr: seed 4, placer heap, 167 MHz -> build/log/ooc/heap_seed4
python3 flow/ooc/ooc_report.py build/log/ooc/heap_seed1 build/log/ooc/heap_seed2 build/log/ooc/heap_seed3 build/log/ooc/heap_seed4
run                        COMB  logic  carry   RAM     FF  BRAM  Fmax MHz  target  hold  result
heap_seed1                 5050   3050   1572    54   4268    14    165.26   167.0     0  MISSED
heap_seed2                 5050   3050   1572    54   4268    14    176.49   167.0     0  met
heap_seed3                 5050   3050   1572    54   4268    14    169.09   167.0     0  met
heap_seed4                 5050   3050   1572    54   4268    14    161.86   167.0     0  MISSED
```

Seeds 1 and 4 miss 167 MHz. The worst path of the time-compare change alone (seed 2, 163.3 MHz in a run of that change
on its own) ran in the port mover's due-time sum, which the change did not touch.
