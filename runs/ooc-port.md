# Capture port, out-of-context timing

The IDDRX1F, ODDRX1F and DELAYG cells must sit on real pins, and nextpnr's `--out-of-context` mode refuses them
("DELAYG ... must be connected directly to top level input or output"). The port is therefore timed in a harness,
`capture_port_ooc`, placed on the port 0 balls of the recorder pin plan (RXC on P6, PCLKT7_0). The harness holds
one `capture_port`, the `time_base`, an EHXPLLL that makes sys_clk and txc_clk at 166.7 MHz from the 25 MHz
reference (VCO 500 MHz, CLKOS 90 degrees after CLKOP), and two scan chains on sys_clk that drive every sys_clk
input and load every output. RXC is constrained to 167 MHz in the harness LPF. The target is a third above
125 MHz for both domains.

Command: `make ooc-port` (seeds 1 and 2, or for example `PORT_OOC_SEEDS="3 4"`), yosys 0.69 with read_slang and
synth_ecp5, nextpnr-ecp5 0.11 with the heap placer, `--85k --package CABGA756 --speed 8`.

## Area reduction with event outputs

The image flow gave each port about 2,509 LUT positions against a target of 2,000. The figures below count
LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 from `synth_ecp5 -nowidelut` of `capture_port` alone, hierarchy kept
(`make port-area`). The flattened synthesis of the port alone (`make port-synth`) gives nearly the same totals.
The image's 2,509 was attributed from the flattened image netlist and is not directly comparable.

| Module | Before, LUT positions | Before, flip-flops | After, LUT positions | After, flip-flops |
|---|---|---|---|---|
| Six 32-bit counters (capture_port) | 387 | 192 | 16 (event outputs, enable wait) | 12 |
| Receive FIFO (rx_frame_fifo) | 523 | 608 | 451 | 448 |
| Stamp capture (rx_stamp and its synchronizer) | 225 | 427 | 5 | 129 |
| Transmit MAC (tx_mac) | 604 | 383 | 353 | 316 |
| Transmit FIFO (sync_fifo) | 73 | 25 | 73 | 25 |
| Receive MAC (rx_mac) | 181 | 128 | 186 | 129 |
| Clock monitor, I/O, event crossings | 69 | 55 | 69 | 55 |
| Total, hierarchy kept | 2,062 | 1,818 | 1,153 | 1,114 |
| Total, flattened (`make port-synth`) | 2,046 | 1,815 | 1,108 | 1,111 |

Before is commit 6e82ef6, after is the working tree of 2026-12-21 20:33 UTC. Block RAM stays at 8 DP16KD per
port. The time base (one instance) went from 248 to 191 LUT positions and from 188 to 131 flip-flops.

The savings come from these changes:

- The six counters and `counters_clear` are gone. `port_events` carries one-cycle pulses to the register file.
- The time stamp no longer synchronizes and decodes the 61-bit Gray count. Only the Gray code of time_now[6:3]
  crosses through two flip-flops. The epoch time_now[63:7] is loaded into a register while it is stable, in the
  cycle after the corrected low count was in the lower half of its range, and the latency correction is done
  modulo 16. This removes the four-stage conversion pipeline and the 61-bit subtraction.
- The transmit start and late comparisons use one 64-bit comparison against a count kept 88 ns ahead. The two
  clamped 64-bit subtractions and the second comparison are gone, because late is the start comparison one cycle
  later.
- The receive FIFO's four-word output buffer is LUT RAM (9 TRELLIS_DPR16X4), which removes a 33-bit 4:1
  multiplexer. The committed-frame count is 7 bits wide instead of 12, enough for the 107 frames the FIFO holds.
- Two timing changes cost no LUTs: the receive MAC's `byte_count < 1522` comparison is registered one byte
  ahead, and the pending drop count follows a commit or drop one cycle later (see the runs below).

The receive FIFO's three header words still pass through a 3:1 multiplexer into the RAM write port (about 130
positions with their addressing). A descriptor RAM would remove only part of it, because its own write port
needs the same three sources, so it was not built.

## Figures after the area reduction

Command: `make ooc-port` (seeds 1 and 2), then `make ooc-port PORT_OOC_SEEDS="3 4"`, working tree of
2026-12-21 20:33 UTC.

| Seed | rx_clk Fmax (MHz) | sys_clk Fmax (MHz) | Hold violations | rx to sys max delay (ns) | sys to rx max delay (ns) |
|---|---|---|---|---|---|
| 1 | 239.46 | 189.75 | 0 | 0.94 | 1.39 |
| 2 | 232.83 | 188.54 | 0 | 0.97 | 1.39 |
| 3 | 233.21 | 188.79 | 0 | 1.13 | 1.47 |
| 4 | 227.38 | 182.25 | 0 | 1.12 | 1.59 |

Every seed meets 167 MHz on both clocks. The placed harness uses 1,621 TRELLIS_COMB (989 logic LUTs, 476 carry
LUTs, 54 RAM LUTs), 1,633 flip-flops and 8 DP16KD, including the time base and the scan chains. The sys to rx
figure now covers the four time_gray bits and the 57 epoch bits, all far below one 8 ns sys_clk period.

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 227.38 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock                 '$glbnet$sys_clk': 182.25 MHz (PASS at 166.67 MHz)
Info: Max delay posedge $glbnet$sys_clk                 -> posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN: 1.59 ns
```

The sys_clk critical path on every seed is the known one: a receive FIFO block RAM output (4.26 ns
clock-to-output) routed 1.0 to 1.7 ns to the register beside it.

## Epoch taken per stamp

Cause. The epoch register of the area reduction followed time_now[63:7] whenever the synchronized low count was in
the lower half of its range, and a stamp in the upper half took whatever that register held. When RXC paused for
less than the hold needs, the register still held the epoch from before the pause, and it reloaded only after the
low count had passed through 0 to 7 again. A delimiter sampled in the first few edges after the restart with a
low count of 8 to 15 then took the old epoch. The self-check gained a pause step (one RXC edge delayed by 40, 100,
250, 500, 750 or 960 ns, restart at each of the 16 low counts, delimiter after a two-byte preamble at restart edges
0 to 8, 864 frames). On the unfixed design, working tree of 2026-12-21 20:55 UTC, it failed:

```
pause 40 ns: 3 misses, restart phases seen 1111111111111111
pause 100 ns: 24 misses, restart phases seen 1111111111111111
pause 250 ns: 10 misses, restart phases seen 1111111111111111
pause 500 ns: 15 misses, restart phases seen 1111111111111111
pause 750 ns: 21 misses, restart phases seen 1111111111111111
pause 960 ns: 10 misses, restart phases seen 1111111111111111
stamp misses at restart edges 0 to 8: 26 21 14 11 6 4 1 0 0
7682 passed, 83 failed
```

76 stamps were early by 128 to 1,024 ns (one to eight epochs) and 7 were late by 128 ns, the latter because the
register reloaded right after the restart from a lower-half count left in the synchronizer.

Fix. The port keeps no epoch between stamps. The time base has a new output, `time_epoch_delayed[63:7]`, the
epoch of the count eight counts earlier, which changes only when the low count becomes 8. A stamp loads it once,
at edge k + 4 for a low count of 8 to 15 and at k + 12 for 0 to 7, so the time base is always 4 to 12 counts past
the last change. The stamp is valid from edge k + 13. Because both cases load the same input, no multiplexer is
needed in the port. The same pause step then passed:

```
pause 960 ns: 0 misses, restart phases seen 1111111111111111
stamp misses at restart edges 0 to 8: 0 0 0 0 0 0 0 0 0
7765 passed, 0 failed
```

A pause of 976 ns set the hold in a trial of the step (the monitor sees a toggle gap of the pause plus four RXC
cycles), and 968 ns did not, so the step stops at 960 ns.

Cost, from `make port-area` and a synthesis of `time_base` alone (LUT positions as above):

| Module | Before, LUT positions | Before, flip-flops | After, LUT positions | After, flip-flops |
|---|---|---|---|---|
| Stamp capture (rx_stamp and its synchronizer) | 5 | 121 | 5 | 70 |
| Capture port, hierarchy kept | 1,153 | 1,114 | 1,153 | 1,063 |
| Capture port, flattened (`make port-synth`) | 1,108 | 1,111 | 1,108 | 1,060 |
| Time base (one instance) | 191 | 131 | 192 | 188 |

Before is the working tree of 2026-12-21 20:50 UTC, after the working tree of 2026-12-21 20:57 UTC. Two other ways
were weighed. Subtracting one from time_now[63:7] for an upper-half count costs a 57-bit decrement in every port.
A previous-epoch register in the time base, taken by upper-half counts at k + 12 while lower-half counts take
time_now[63:7] at k + 4, needs a 57-bit two-way multiplexer in every port: that `rx_stamp` alone synthesized to
62 LUT4 against 5 for the chosen form.

Command: `make ooc-port` (seeds 1 and 2), then `make ooc-port PORT_OOC_SEEDS="3 4"`, working tree of 2026-12-21
20:57 UTC.

| Seed | rx_clk Fmax (MHz) | sys_clk Fmax (MHz) | Hold violations | rx to sys max delay (ns) | sys to rx max delay (ns) |
|---|---|---|---|---|---|
| 1 | 208.16 | 179.24 | 0 | 0.96 | 1.64 |
| 2 | 221.29 | 181.49 | 0 | 0.97 | 1.42 |
| 3 | 233.59 | 193.01 | 0 | 1.13 | 1.69 |
| 4 | 208.64 | 182.12 | 0 | 0.92 | 1.38 |

The placed harness uses 1,618 TRELLIS_COMB (986 logic LUTs, 476 carry LUTs, 54 RAM LUTs), 1,639 flip-flops and
8 DP16KD. The longest sys to rx route on seed 1 ends at a stamp epoch register (1.64 ns). The critical paths are
the known ones: on rx_clk the receive FIFO write address (4.8 ns, 3.1 ns of it routing), on sys_clk the receive
FIFO block RAM output into the register beside it.

## Runs of the area reduction

| Run | rx_clk (MHz) | sys_clk (MHz) | Cause | Change |
|---|---|---|---|---|
| A, seeds 1-2 | 214.41, 208.29 | 179.08, 183.18 | counters removed, new stamp capture, transmit comparison | none needed |
| B, seeds 1-2 | 172.80, 193.95 | 194.82, 176.77 | receive FIFO changes added; rx_clk of seed 1 limited by the unchanged `byte_count < 1522` carry chain into the byte assembly enables (5.79 ns of 5.99) | comparison registered one byte ahead |
| C, seeds 1-4 | 217.16, 194.06, 192.38, 209.95 | 196.46, 179.21, 190.77, 190.73 | | none needed |
| D, seeds 1-4 | 170.44, 213.49, 202.96, 192.83 | 194.02, 169.18, 182.85, 184.67 | rx_data_last gated with rx_data_valid (one LUT). The placement moved: rx of seed 1 limited by the commit decision (header index, word write, commit) fanning out to the clock enables of the pending drop count, 4.58 ns of routing in 5.87 ns; sys of seed 2 by the block RAM output route (1.65 ns) | pending drop count updated from registered commit and drop flags |
| E, seeds 1-4 | see above | see above | | final |

Run B met on both seeds, but seed 1 kept only 5.8 MHz on rx_clk on a path that the earlier runs had left
alone, so run C followed. Run D met on all seeds with 2.5 MHz left on sys_clk of seed 2 and 3.4 MHz on rx_clk of
seed 1, after a one-LUT change, which shows how much the margin moves with the placement. The sys_clk path of
seed 2 is the block RAM output route, which has no logic left to remove, so only the rx_clk path was changed.

## Earlier runs

These figures are for the port with counters and the 61-bit stamp pipeline (seeds 1 to 8, before this round).

| Run | rx_clk (MHz) | sys_clk (MHz) | Cause | Change |
|---|---|---|---|---|
| 1, seed 1 | 113.7 | 132.6 | rx: FIFO space subtraction feeding the drop and commit logic in one cycle. sys: block RAM output (4.26 ns clock-to-output) into the word-count adder | Space check registered a cycle ahead; header length registered before the adder |
| 2, seeds 1-2 | 190.5, 188.3 | 139.5, 149.7 | Transmit FIFO RAM output into the byte multiplexer | Data words held in a register |
| 3, seeds 1-4 | pass | 165.0, 159.1, 158.7, 170.6 | 64-bit time comparison and the length comparison feeding the FIFO read enable | Time comparisons registered one cycle ahead against a count 8 ns early; bytes counted down with a registered last-byte flag |
| 4, seeds 1-4 | pass | 172.6, 175.9, 165.4, 168.2 | RAM output through a multiplexer into registers | Registers behind both RAMs loaded through clock enables only |
| 6, seeds 1-4 | pass | 175.7, 172.2, 178.1, 159.5 | Frame-waiting comparison and rx_frame_ready reaching the RAM read enable | Waiting flag registered; no ready input reaches the read enable (three-word buffer) |
| 8, seeds 1-4 | 180.6, 182.4, 161.9, 190.9 | 180.6, 178.0, 166.5, 176.9 | rx: delimiter decision fanning out to the MAC's enables. sys: RAM output routed 1.74 ns to one of its five loads | Delimiter flags computed in the I/O stage, per-frame set-up of the MAC made independent of the decision; one register beside the RAM, four-word buffer |
| 9, seeds 1-8 | 174.0 to 222.6 | 175.4 to 186.2 | | Final of that version, no hold violations |

Run 5 met on all four seeds, but seed 4 by only 0.6 MHz, so the buffer room test was simplified and run 6
followed. Run 7 met on all four seeds. Run 8 repeated it after two edits for the four-state simulation that left
the logic the same, and seed 3 failed, which shows how little margin that version had.

## Not checked

- The receive input timing is not checked by these runs. nextpnr gives the global clock network zero delay, so it
  cannot time RXD against RXC at the IDDRX1F. The RX_DELAY_TAPS budget in the port chapter rests on an assumed
  clock network delay of 2.75 ns and must be confirmed on the board.
- The TXC to TXD relation at the pins is likewise not timed by nextpnr; the port chapter gives its budget.
- nextpnr does not time paths between unrelated clocks. The crossings are listed in the port chapter and rely on
  their synchronizers; only their routed delays are reported above. The bits of time_epoch_delayed are loaded
  without a synchronizer and need every route to a stamp epoch register below one sys_clk period. The harness
  shows at most 1.64 ns. The routed check of the image must take its epoch routes from the driver
  time_epoch_delayed, no longer from time_now.
- A pause of RXC between the delimiter and the twelfth byte of a frame can still give that frame a wrong stamp.
  The port chapter states this limit, and no test covers it.
- The harness places one port on port 0's balls. The four-port spread of sampling instants that the time stamp
  agreement needs is a top-level measurement.

## Commit d21370b (rx_stopped, drop count clear, transmit start modulo 2^64)

`make ooc-port` on the RTL of d21370b:

```
run                        COMB  logic  carry   RAM     FF  BRAM  Fmax MHz  target  hold  result
seed1                      1626    996    474    54   1646     8    191.42   166.7     0  met
seed2                      1626    996    474    54   1646     8    180.05   166.7     0  met
```

## Run at 615de62 (frame cut at 16,383 bytes)

```
run                        COMB  logic  carry   RAM     FF  BRAM  Fmax MHz  target  hold  result
seed1                      1631   1001    474    54   1645     8    188.82   166.7     0  met
seed2                      1631   1001    474    54   1645     8    178.38   166.7     0  met
```

The port RTL has not changed since; both seeds meet 167 MHz on the slower clock.
