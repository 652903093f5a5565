# Flash manager out of context

Target: at most 3,500 LUT positions in the image flow, and sys_clk 125 MHz timed a third faster at 167 MHz on the
LFE5U-85F-8, CABGA756. LUT positions are LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4 from `synth_ecp5 -nowidelut`.
Flow as in `mk/manager.mk` (`ooc-manager`): yosys `read_slang` and `synth_ecp5 -nowidelut` through
flow/ooc/synth.tcl, then `nextpnr-ecp5 --out-of-context --freq 167 --placer heap` through flow/ooc/pnr.sh. Full-size
parameters: 2,048 blocks per LUN, 256 pages per block, 4,096 ring pages, 512 stamp index entries. The ports are
unplaced, so paths from and to the ports are not timed here.

## Figures

"Before" is the working tree of 2026-12-21 20:04 UTC (the manager as committed in 6e82ef6). "After" is the working
tree of 2026-12-21 21:27 UTC, the RTL now in rtl/manager/. The "before" Fmax is that of the previous record, on the
same RTL.

| Item | Before | After |
|---|---|---|
| LUT positions, flat synthesis | 7,482 | 5,360 |
| LUT positions, hierarchy kept | 7,669 | 5,458 |
| Flip-flops (flat) | 5,533 | 3,204 |
| Block RAMs (DP16KD) | 12 | 16 |
| Fmax sys_clk, seeds 1 / 2 / 3 / 4 | 121.2 / 131.0 / 127.7 / 130.7 MHz | 125.4 / 123.6 / 129.5 / 116.5 MHz |
| Hold | no violation | no violation |

`make ooc-manager` on the final RTL:

```
run                        COMB  logic  carry   RAM     FF  BRAM  Fmax MHz  target  hold  result
heap_seed1                 5644   3892   1396    72   3204    16    125.36   167.0     0  MISSED
heap_seed2                 5644   3892   1396    72   3204    16    123.58   167.0     0  MISSED
heap_seed3                 5644   3892   1396    72   3204    16    129.45   167.0     0  MISSED
heap_seed4                 5644   3892   1396    72   3204    16    116.52   167.0     0  MISSED
```

The area target is missed by 1,860 positions (flat synthesis), and 167 MHz is missed on every seed. The manager now
meets 125 MHz, the clock it runs on, on seeds 1 to 3, and misses it on seed 4 by 0.58 ns. The four added block RAMs
hold the LUN table, within the allowance of four.

## Where the positions go

`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten -nowidelut`, `stat` per module:

| Module | LUT4 | CCU2C | DPR16X4 | Positions | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|
| page_engine, before | 3,638 | 543 | 130 | 5,504 | 4,393 | 8 (slot table) |
| page_engine, after | 2,956 | 407 | 0 | 3,770 | 2,237 | 12 (slot table and LUN table) |
| block_table with its RAM, before and after | 165 | 38 | 12 | 313 | 193 | 2 |
| stamp_index with its RAM, before | 513 | 122 | 0 | 757 | 525 | 2 |
| stamp_index with its RAM, after | 355 | 107 | 0 | 569 | 387 | 2 |
| mode_control, before | 605 | 234 | 0 | 1,073 | 484 | 0 |
| mode_control, after | 450 | 177 | 0 | 804 | 421 | 0 |
| flash_manager top, before / after | 2 | 10 / 0 | 0 | 22 / 2 | 0 | 0 |

Two knock-out syntheses (not functional, only to size a part) give the largest remaining items of the engine: the
8-way select of the captured completion costs 357 positions (73 bits), and the LUN table initialization costs about
100. The write multiplexer of the LUN table (140 bits with up to five sources each) is about 470.

## Changes

Measured with the hierarchy kept, in the order in which they were made:

| Change | Positions | DP16KD |
|---|---|---|
| Start of the round | 7,669 | 12 |
| Channel counters and their distributed-RAM copies replaced by the channel_count stream | 6,902 | 12 |
| LUN table in block RAM, page field without the channel and LUN bits (140 bits) | 6,237 | 16 |
| Read advance on four fields only, completion page on its group and plane bits, closing index given as a page count, LAST_PAGE from a page count, PAGES_PROGRAMMED used for the run length | 5,952 | 16 |
| Stamp index narrowed and its maximum written from its own register; ring slots counted in one up/down counter; offload range in page-count width | 5,622 | 16 |
| Entry decodes registered before the scan choice, completion applied from registers (E_COMMIT), closing-index record count without a precomputed decrement, read range in page-count width | 5,496 | 16 |
| Completion match in two cycles (E_MATCH), live work bits registered for E_COMMIT (final) | 5,458 | 16 |

The counters took about 770 positions: seven 32-bit adders, 56 distributed-RAM cells of copies and the selects
around them. The LUN table in distributed RAM took 444 positions of RAM and about 110 of read select. The width of
every narrowed counter is derived in the manager chapter of the documentation, "Page numbers".

## Timing

Each state was placed and routed on seeds 1 and 2 with the flow of `ooc-manager`:

| State | Fmax seed 1 / 2 (MHz) | Worst path |
|---|---|---|
| Previous round, final | 121.2 / 131.0 | engine state into the LUN table write data |
| LUN table in block RAM | 127.5 / 128.1 | LAST_PAGE decrement into the offload range; entry channel bit through the index-state select into the scan choice |
| Entry decodes registered | 121.4 / 116.8 | live done_valid select through the new count events into the hold counters |
| Completion applied from registers (E_COMMIT) | 142.3 / 125.3 | entry channel bit into the commit decode; engine state into the LUN table write data |
| Trial, not kept: engine state with `fsm_encoding = "one-hot"` | 142.3 / 125.3 | the attribute left the netlist unchanged |
| Record count and read range narrowed (installed at 20:55) | 108.8 / 100.4 | entry index and page through the completion match into the match registers |
| Completion match in two cycles | 120.4 / 116.0 | entry index through the outstanding select into the LUN table write data |
| Live work bits registered (final) | 125.4 / 123.6 | engine state decode into the LUN table write data and the slot table write address |

The spread between seeds and between small netlist changes is 10 to 25 MHz, and on every path more than 70% of the
delay is routing. The final worst paths are all decodes of the engine state, six to eight LUT levels deep:

    seed 1: state -> entry_next (LUN table write data) -> entry_next_late     2.02 ns logic, 5.96 ns routing
    seed 2: state -> slot_write_address -> slot_write_address_late            2.02 ns logic, 6.08 ns routing

Closing 167 MHz needs the state decodes registered: the table write data built one cycle after the request's state
from registered selects, which works because every source of that data is held for the cycle, and the slot table
address selected the same way. That was not done in this round.

## Self-check and planted bugs

`make manager-selfcheck`: 20 scenarios per seed, `20 passed, 0 failed` on seeds 1, 2 and 3. The testbench now adds
up the channel_count words as the register file does, and fails on a word within 4 cycles of another or within 256
cycles of another of the same channel. It also fails when a request starts from a LUN entry that differs from a
simulation copy of the table. That check failed as intended on a copy whose table write lands two cycles late:

    ERROR at cycle 2240: LUN 4 used before its last write reached the LUN table

`make manager-mutants` plants eleven bugs, each of which must fail the self-check with seed 1. Mutants 2, 6 and 7
follow their rewritten lines: the attempt and row checks of a program completion, now in the second match cycle,
the erase-busy test of the scan choice, and the closing-index record count. Mutant 9 replaces the counter-copy
mutant, whose line no longer exists, and shortens the hold of the count stream. Mutant 11 is new and uses a LUN
entry one cycle before the table returns it. The first run on the final RTL reported `10 passed, 1 failed` because
mutant 2 no longer applied after the match was split over two lines. The line was rejoined (no change to the logic),
the mutant was pointed at it, and the whole set was run again:

```
mutant 1 caught: page_engine.sv:   ERROR at cycle 442: page 0 released without a clean copy
mutant 2 caught: page_engine.sv:   ERROR at cycle 2327377: read of page 64 at ch0 lun0 block 4 page 0 that holds no page
mutant 3 caught: page_engine.sv: time-out
mutant 4 caught: page_engine.sv:   ERROR at cycle 510051: read of page 69 at ch5 lun0 block 0 page 1 that holds no page
mutant 5 caught: block_table.sv:   ERROR at cycle 259354: read of page 7 returned page 199
mutant 6 caught: page_engine.sv:   ERROR at cycle 1434: ch0 has 2 erases in flight
mutant 7 caught: page_engine.sv:   ERROR at cycle 1904425: closing index on ch0 names 153 records, expected 152
mutant 8 caught: page_engine.sv:   ERROR at cycle 37577: page 201 sent to channel 0
mutant 9 caught: page_engine.sv:   ERROR at cycle 1947: channel 4 counts 118 cycles apart
mutant 10 caught: page_engine.sv:   ERROR at cycle 40915: slot table read and written at slot 0 in one cycle
mutant 11 caught: page_engine.sv:   ERROR at cycle 435: page 0 released without a clean copy
11 passed, 0 failed
```

## Not met and not checked

* The area target of 3,500 positions is missed. The remaining engine holds the 8-way completion select, the LUN
  table write multiplexer, the command fields of six operations, the scheduler and about twenty 25-bit page compares.
  Halving it needs a different engine (for example the page compares and the entry updates on one shared datapath
  in several cycles per request), which was not attempted in this round.
* 167 MHz is missed on every seed, and 125 MHz on seed 4 (116.5 MHz), as above.
* Paths through the ports (channel commands and completions, page close, register values) are not constrained out
  of context and are left to the top-level run.
* The channel count sums are compared with the channel model only in runs without faults (scenarios basic and odd).

## Commit d21370b (first erases of a recording)

`make ooc-manager` on the RTL of d21370b, where the page engine lets a recording's first erases run side by side and
keeps them through a power fail:

```
  flow/ooc/pnr.sh build/manager/ooc/flash_manager.json build/manager/ooc/heap_seedSEED \
pnr: seed 1, placer heap, 167 MHz -> build/manager/ooc/heap_seed1
pnr: seed 2, placer heap, 167 MHz -> build/manager/ooc/heap_seed2
pnr: seed 3, placer heap, 167 MHz -> build/manager/ooc/heap_seed3
pnr: seed 4, placer heap, 167 MHz -> build/manager/ooc/heap_seed4
python3 flow/ooc/ooc_report.py build/manager/ooc/heap_seed1 build/manager/ooc/heap_seed2 build/manager/ooc/heap_seed3 build/manager/ooc/heap_seed4
run                        COMB  logic  carry   RAM     FF  BRAM  Fmax MHz  target  hold  result
heap_seed1                 5524   3766   1398    72   3217    16    120.83   167.0     0  MISSED
heap_seed2                 5524   3766   1398    72   3217    16    129.85   167.0     0  MISSED
heap_seed3                 5524   3766   1398    72   3217    16    125.72   167.0     0  MISSED
heap_seed4                 5524   3766   1398    72   3217    16    121.82   167.0     0  MISSED
```

The range moves from 116.5 to 129.5 MHz to 120.8 to 129.9 MHz, still short of 167 MHz.

## Run at 813a83b

`make ooc-manager` after the erase cut-off, the registered sdram_ready and the release check before the closing
index (not the whole-device picture, which is in runs/image-fifth.md):

```
run                        COMB  logic  carry   RAM     FF  BRAM  Fmax MHz  target  hold  result
heap_seed1                 5644   3876   1408    72   3220    16    121.94   167.0     0  MISSED
heap_seed2                 5644   3876   1408    72   3220    16    119.73   167.0     0  MISSED
heap_seed3                 5644   3876   1408    72   3220    16    128.17   167.0     0  MISSED
heap_seed4                 5644   3876   1408    72   3220    16    120.96   167.0     0  MISSED
```

The COMB count is that of the earlier final run, with 16 more flip-flops. 167 MHz is missed on every seed and
125 MHz on seeds 1, 2 and 4. The run at eb56c4f, without the release check, gave 5,682 COMB and 122.59 to 123.76
MHz.

## 68aa9f5

`make ooc-manager` after the preparation, the reserve block pair of every LUN and the moved flush deadline:

```
run                        COMB  logic  carry   RAM     FF  BRAM  Fmax MHz  target  hold  result
heap_seed1                 5800   4006   1430    72   3288    17    122.04   167.0     0  MISSED
heap_seed2                 5800   4006   1430    72   3288    17    116.85   167.0     0  MISSED
heap_seed3                 5800   4006   1430    72   3288    17    130.38   167.0     0  MISSED
heap_seed4                 5800   4006   1430    72   3288    17    118.41   167.0     0  MISSED
```

The reserve adds 156 COMB, 68 flip-flops and the LUN table's fifth block RAM. 167 MHz is missed on every seed and
125 MHz on seeds 1, 2 and 4; the worst paths were not examined in this run.
