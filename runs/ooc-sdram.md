# SDRAM subsystem out of context

Target: sys_clk 125 MHz, timed a third faster at 167 MHz on the LFE5U-85F-8, CABGA756. Flow as in `mk/sdram.mk`
(`sdram-ooc-seeds`): yosys `read_slang` and `synth_ecp5` with `USE_IO_PRIMITIVES=0`, plain I/O buffers on the two
DQ buses only, then `nextpnr-ecp5 --out-of-context --freq 167`. The ring ports and the other SDRAM pins are unplaced
ports, so I/O paths are not timed here.

## LUT positions, working tree of 2026-12-21 21:30 UTC

LUT positions are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 from `synth_ecp5 -nowidelut -iopad` (the image flow). The
image view wraps `sdram_subsystem` as the top level uses it: `busy_cycles` and `data_cycles` left open, requester 8
(log writer) tied to writes only and requester 9 (log reader) to reads only. The image of 756f960 counted 4,009
positions for this unit; the same RTL gives 3,969 in the image view.

| View | Before (6e82ef6) | After | Target |
|---|---|---|---|
| Image view, flattened | 3,969 (3,551 LUT4, 125 CCU2C, 28 DPR16X4) | 3,517 (3,153 LUT4, 125 CCU2C, 19 DPR16X4) | 3,600 in the image |
| Estimate for the image (x 4,009 / 3,969) | 4,009 | 3,552 | 3,600 |

Per module, with hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`, so the status counters
stay in and no constant crosses a module boundary):

| Part | Before | After | Change |
|---|---|---|---|
| Ring ports 0..7 and 10 (nine) | 891 | 873 | popped word shown from a register with a synchronous clear |
| Ring port 8, log writer, with output queue | 243 | 162 | read side at single rate, no 8-entry output queue |
| Ring port 9, log reader, with output queue | 242 | 177 | write side at single rate, one-entry skid |
| Write buffer with round-robin | 589 | 458 | OR of the ports' popped words instead of an 11-way AND-OR; one-bit burst counts for single-slot lanes |
| Read buffer with round-robin | 776 | 662 | OR of the lanes' issued addresses; one-bit credits and slot counts for single-slot lanes |
| Arbiters (two) | 442 | 352 | head of the visited lane through the one-hot visit register |
| Controllers (two) | 1,207 | 1,200 | unchanged |
| I/O stages and devices | 98 | 98 | unchanged |
| Total | 4,490 | 3,983 | |

Block RAMs stay at 8 (two per write and read RAM; the RAMs hold 12 slots of 64 words instead of 13).

The two direction-specific rates are the main cut: the writer never reads and the reader never writes, so each now
has two slots and the deep queue only in its own direction. The other cuts make a register show zero outside the
cycle of its word, with a synchronous clear that the flip-flop takes without a LUT, so that an 11-way selection
becomes a plain OR. The write buffer then takes the picked word one cycle later than before.

## Timing, working tree of 2026-12-21 21:15 UTC

`make sdram-ooc-seeds SDRAM_SEEDS="1 2"` (this flow synthesizes without `-nowidelut`):

| Seed | TRELLIS_COMB | FF | DP16KD | Fmax sys_clk | Target | Hold |
|---|---|---|---|---|---|---|
| 1 | 4,221 | 4,463 | 8 | 171.44 MHz | 167 | no violation reported |
| 2 | 4,221 | 4,463 | 8 | 173.28 MHz | 167 | no violation reported |

```
Info: Max frequency for clock 'sys_clk': 171.44 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'sys_clk': 173.28 MHz (PASS at 167.00 MHz)
```

The previous final RTL reached 168.2 and 174.2 MHz on these seeds with 4,751 positions (TRELLIS_COMB) in this flow.
Seeds 3 and 4 were not run this time.

## Checks

`make sdram-lint`, `make test-sdram` and the designer self-check (`make sdram-selfcheck`, now built with `-j 2`)
pass. The self-check rates moved by at most 0.6 MB/s (table in the SDRAM subsystem chapter). Two new simulation
checks in the RTL stop the run when a ring port shows a word outside its pop (write buffer) or a lane shows an
address outside its issue (read buffer). Each was seen to fail once on a copy of the RTL with the clear removed:

```
%Error: sdram_write_buffer.sv:161: Assertion failed in sdram_subsystem_tb.dut.write_buffer.unnamedblk4: ring port 4 shows a word outside its pop
%Error: sdram_read_buffer.sv:279: Assertion failed in sdram_subsystem_tb.dut.read_buffer.unnamedblk4: lane 1 shows an address outside its issue
```

## Earlier figures

Before this round the unit gave the following (same OOC flow, seeds 1 to 4):

| Item | Estimate | Result |
|---|---|---|
| LUT4 (logic + carry + RAM + RAMW) | 3,600 | 4,751 (4,139 + 384 + 152 + 76) |
| Flip-flops | | 4,311 |
| Block RAMs (DP16KD) | 12 | 8 |
| Fmax sys_clk, seed 1 / 2 / 3 / 4 | 167 | 168.2 / 174.2 / 168.9 / 176.3 MHz |

## Closure

The first placement reached 82.8 MHz. Its critical path ran from a ring port's credit sum through an 11-way
round-robin, the position mux of the picked port and its incrementer, about 12 ns:

    Info: Max frequency for clock 'sys_clk': 82.78 MHz (FAIL at 167.00 MHz)
    ... port[9].ring_port.full_output.output_queue.read_valid ... read_buffer.picked_position_CCU2C ...

The fixes, in the order they were made, each measured on seed 1:

| Change | Fmax seed 1 |
|---|---|
| First version | 82.8 MHz |
| Read distributor pipelined: one-hot issue, address taken from per-lane registers in the next cycle; pending flag, head device and room registered in the ring ports | 120.6 MHz |
| Controller decision from registered hit and ready flags; grant taken only into a free next slot | 128.5 MHz |
| Register after each block RAM | 148.9 MHz |
| Request and write ready registered from next state, closing for one cycle at burst ends | 156.2 MHz |
| Controller ready flag as "not loaded and timer at most one" | 158.5 MHz |
| Read order and credits kept per lane in the read buffer; round-robin on the carry chain (doubled request minus one-hot start) | 166.0 MHz |
| Arbiter eligibility through a one-hot visit register | 169.8 MHz |
| Read order, credit and slot updates from the registered issue | 168.9 MHz |
| Initialization commands ORed in after the run-time decision instead of selected by the run flag (final RTL) | 168.2 MHz |

The two paths left at the top are the arbiter (seed 1, 5.95 ns from the visit register to a candidate register) and a
block RAM output through one LUT into a fabric register (seed 3):

    Info:   clk-to-q  4.26  ... write_buffer.device[1].storage.memory.0.0.DOB16
    Info:      setup  5.92  write_buffer.fetch_data_TRELLIS_FF_Q_31.DI

The LUT is the read-during-write bypass that synthesis adds behind every `ram_sdp`, because the shared primitive
does not say that a read and a write of one address never meet. The bypass keeps the register after the RAM out of
the block RAM output register (0.7 ns clock-to-output instead of 4.26 ns). With `(* no_rw_check *)` on the memory
of a build-only copy of `ram_sdp` the same RTL gives:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Fmax, current `ram_sdp` | 168.2 | 174.2 | 168.9 | 176.3 MHz |
| Fmax, `ram_sdp` with `no_rw_check` | 175.8 | 176.9 | 177.0 | 170.1 MHz |

and 4,504 LUT4 and 4,049 flip-flops. The change belongs to the shared primitive and is not made here.

## I/O cells

`sdram-phy` places one `sdram_phy` with its 56 SDRAM pins on balls of banks 0 and 1 and again on bank 6, in package
order, since the frozen pin list does not exist yet. Every pin packs its output, tristate and input registers into
its I/O cell:

    Info:             SIOLOGIC:      56/    141    39%      (banks 0 and 1)
    Info:              IOLOGIC:      56/    224    25%      (bank 6)

A first attempt packed only one tristate register, because synthesis merged the 32 equal registers; a keep attribute
on their process fixed it. Without `synth_ecp5 -iopad` the tristate enable passes through an inverter and nextpnr stops
with "Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC".

## Not checked

nextpnr reported no hold violation on the two seeds of this round. The I/O timing at the real pins and the phase of
`sdram_clk` are not checked by these runs. The read capture
and command timing rest on the budget in the SDRAM subsystem chapter with its assumed figures.
