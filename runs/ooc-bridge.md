# Host bridge and register file, out-of-context timing

The bridge's I/O cells must sit on real pins, so `host_bridge` is timed in a harness, `host_bridge_ooc`, on the
bridge balls of the recorder pin plan (CLKOUT on AK31 in bank 4). The harness makes sys_clk at 166.7 MHz from the
25 MHz reference on AD1, feeds every sys_clk input of the bridge from a shift chain and folds every output into
one scan output. CLKOUT is constrained to 80 MHz, a third above 60 MHz, and the PLL's output clock inherits that
figure. `register_file`, with the counter RAM `counter_bank` inside it, has no pins and is placed and routed with
`--out-of-context` at 167 MHz and the static placer, which is the placer of the image flow.

A post-route script (`flow/ooc/bridge/bridge_routed_check.py`) runs inside each harness run. It measures the
half-cycle paths from the falling-edge RXF# and TXE# samples, which nextpnr times as full-cycle paths because it
ignores the inverted clock of an I/O-cell register, checks that all 14 bridge pin registers are in their I/O cells
and that the PLL feedback comes from the global buffer, and reports the route from the CLKOUT ball to CLKI.

Command: `make ooc-bridge BRIDGE_JOBS=1` (seeds 1 to 4), yosys 0.69 with read_slang and synth_ecp5,
nextpnr-ecp5 0.11, `--85k --package CABGA756 --speed 8`, the heap placer for the harness and the static placer for
the register file. The figures below are from the working tree of 2026-12-21 20:38 UTC.

## Final figures

| Seed | bridge usb_clk Fmax (MHz) | sys_clk Fmax (MHz) | Half-cycle worst (ns, limit 6.25) | CLKOUT ball to CLKI (ns) | Register file Fmax (MHz) | Hold violations |
|---|---|---|---|---|---|---|
| 1 | 137.21 | 203.50 | 4.89 | 1.437 | 185.08 | 0 |
| 2 | 133.87 | 182.25 | 4.87 | 1.437 | 185.53 | 0 |
| 3 | 135.50 | 170.94 | 4.91 | 1.437 | 184.64 | 0 |
| 4 | 138.91 | 184.20 | 4.83 | 1.437 | 193.12 | 0 |

Every seed meets 80 MHz on usb_clk, 167 MHz on sys_clk, and the half-cycle limit, and the routed check closed
with `19 passed, 0 failed` on each. The bridge PLL was placed at EHXPLL_LR (X124/Y94) on every seed. At the real
60 MHz the half-cycle limit is 8.33 ns. The register file's worst paths take 5.2 to 5.4 ns: its address decode into
a register enable (seeds 1 and 2), and the counter RAM's stale test from the sweep state through its comparators
(seeds 3 and 4).

## Resources

Synthesis of each top alone with `-nowidelut`, as the image is synthesized (`make bridge-synth`, the register file
with its hierarchy kept). LUT positions count LUT4, two per CCU2C and six per TRELLIS_DPR16X4.

| Item | host_bridge | register_file | counter_bank | Register file and counters | Before the counter RAM |
|---|---|---|---|---|---|
| LUT4 | 572 | 560 | 431 | 991 | 2,403 |
| CCU2C | 103 | 0 | 29 | 29 | 3 |
| Distributed RAM (DPR16X4) | 2 | 0 | 6 | 6 | 0 |
| LUT positions | 790 | 560 | 525 | 1,085 | 2,409 |
| Flip-flops | 621 | 427 | 337 | 764 | 505 |
| DP16KD | 1 | 0 | 2 | 2 | 0 |

"Before" is `register_file` of the working tree of 2026-12-21 20:06 UTC, which took the 80 counters as inputs from
the capture ports and the flash manager. The bridge as a whole now takes 1,875 LUT positions and 3 DP16KD, against
3,197 and 1 before and the estimate of 1,500 and 4. The 80 counters themselves also leave the capture ports and the
flash manager, whose own records give those figures.

The register file's read multiplexer now selects one of 27 words (18 registers below 0x0100, 4 PORT_LINK, 3 above
0x0300 and the counter word). The counter RAM is read with the request's address in the cycle the request is
taken. In `counter_bank` most of the logic is the 24 port accumulators with their take and clear, the selection of
a port row at the take, the field selection, the 32-bit adder (16 CCU2C) and the read
path with its stale test. The pending channel counts take 6 DPR16X4.

## Counter RAM runs

| Run | Result | Cause | Change |
|---|---|---|---|
| First synthesis of `counter_bank` | 508 LUT4, 342 flip-flops | Yosys emulated read-first behaviour around the block RAM ("emulate read-first behavior", "emulate transparency" in memory_libmap) | `no_rw_check` on the memory, since the bank passes the written word itself: 434 LUT4, 268 flip-flops |
| Out of context, heap, seeds 1-2 | 159.92, 170.44 MHz | Block RAM output (4.26 ns clock-to-out) through the read-data LUT | Both RAM outputs go straight into registers and the word is selected a cycle later; a read now answers in cycle 4 instead of 3 |
| Same, heap, seeds 1-4 | 166.28, 167.08, 167.87, 169.00 MHz | Block RAM output straight into a register 1.9 ns away: the heap placer packs that register about 20 rows from the RAM | Static placer, as in the image flow: 181.42, 189.79, 189.14, 181.55 MHz |
| Final netlist, heap, seeds 1-4 | 163.16, 166.17, 167.73, 168.27 MHz | Seed 1 the same RAM output route (2.03 ns); seed 2 the read multiplexer, six LUT levels | None; the run uses the static placer (table above) |
| Planted fault: base read kept when the counter is the first written after the clear | Self-check passed | The term was redundant: that counter's first write after a clear is always zero | Term removed |

```
Info:   clk-to-q  4.10  4.10 Source event_counters.counter_words.0.0.DOA13
Info:    routing  2.03  6.13 Net event_counters.ram_data[13] (44,22) -> (43,2)
Info:                          Sink event_counters.base_TRELLIS_FF_Q_18.M
```

A four-state run of `counter_bank` alone in Icarus (2,000 cycles of traffic, clears and reads, a build-only
testbench) found no unknown value on `read_ready`, `read_data_valid` or `read_data` after reset. Icarus's
`$isunknown` reports the concatenation of the three as unknown when none of them is, so that run tests each with a
reduction XOR. The reset branch of `counter_bank` sets the two clear starts one by one, because Icarus cannot
evaluate an assignment pattern there.

## Runs that decided something

| Run | Result | Cause | Change |
|---|---|---|---|
| Exploration, PLL with automatic global promotion | CLKFB fed from CLKOP before the global buffer (0.651 ns of general routing) | nextpnr moves only the clock users behind the buffer it inserts, so the tree is not compensated | Explicit DCCA, with CLKFB fed from its output; CLKFB then routes from the global network |
| Exploration, I/O registers | Tristate and shared output registers not packed ("Failed to pack flipflop ... into IOLOGIC") | nextpnr puts an inverter between a tristate register and T; yosys merges a pin register with an equal fabric copy | Driver enable kept in fabric behind the idle cycles; fabric copies of RD# and WR# held inverted |
| Exploration, falling-edge I/O register | Paths from it reported as posedge to posedge | nextpnr ignores CLKIMUX inversion in timing | Routed check of the half-cycle paths |
| Register file, first version | 4,253 LUT4, 1,211 PFUMX, 689 L6MUX21 | Binary-indexed multiplexer over unpacked arrays | AND-OR with a registered one-hot select: 2,403 LUT4 |
| Harness 1, seed 1 | sys_clk 134.7 MHz | Send FIFO free count (Gray decode and subtraction) into the burst request | Free count registered, room judged from it, three cycles between burst requests |
| Harness 2, seeds 1-2 | sys_clk 145.4, 143.3 MHz | Last-byte comparison and the send FIFO's full flag feeding most of the engine | Two-byte output stage in front of the FIFO, registered last-byte flag |
| Harness 3, seeds 1-4 | sys_clk 143.4 to 164.5 MHz | Engine state decode through the response strobe, the serializer and the ring ready, all in one nested case | Engine rewritten with one block per register group |
| Harness 4, seeds 1-4 | sys_clk 150.3 to 173.6 MHz, one seed met | Load logic of the reply bytes | Reply bytes built from registered fields |
| Harness 5, seeds 1-4 | sys_clk 143.9 to 156.7 MHz | Output stage written through the FIFO's full flag; ring ready from the response strobe | Output stage written on a registered room flag; ring words taken only into an empty serializer |
| Harness 6, seeds 1-4 | sys_clk 156.0 to 176.4 MHz, three seeds met | Drain comparison through the 12-bit Gray decode into the state | Decoded count and drain flag registered |
| Harness 7, seeds 1-4 | all met; half-cycle worst 5.77 ns | WR# four LUTs after the TXE# sample | Precomputed choices kept as LUT outputs, so WR# and the bus byte are one LUT after the sample |
| Harness 8, seeds 1-4 | sys_clk 159.1 to 184.4 MHz, seed 1 failed | Send FIFO full flag (12-bit Gray decode inside `async_fifo`) into the block RAM write enable | Send FIFO from 2,048 to 1,024 entries (11-bit pointers) |
| Final, seeds 1-4 | see above | | |

## Checks seen to fail

- `make bridge-counter-faults` plants three faults in copies of `counter_bank` and passes only when the self-check
  fails on each: `ok    fault bypass caught: ... bank counter 4 read in cycle 12 (clear -1): 3735928559, expected 0
  to 1`, `ok    fault squash caught: ... bank counter 108 read in cycle 3010 (clear 3000): 16, expected 0 to 0`,
  `ok    fault width caught: ... port 0 event 0 accumulator overflows`, then `3 passed, 0 failed`.
- During development three more faults were planted the same way and caught: the base kept during a clear pass,
  the sum not cleared by a clear in its cycle, and the phase term of the read-side stale test. A fourth was the
  redundant term in the table above.
- With the model's visibility window cut from 512 to 165 cycles the self-check fails (`bank counter 108 read in
  cycle 449 (clear -1): 16, expected 32 to 32`). With 174 and 175 cycles it passes, against the bound of 175
  derived in the bridge chapter.
- `make bridge-check-fail` runs the self-check with one expected byte changed: `239 passed, 1 failed`, so the
  target passes.
- `make ooc-bridge-fail` reruns seed 1 with a half-cycle limit of 2.0 ns:
  `FAIL  half-cycle paths from RXF#/TXE# samples: worst 5.71 ns ..., limit 2.00 ns`.
- During development the routed check reported `RXF# and TXE# sampled in I/O cells (1 of 2 found)` when it looked
  for its sources by net name, and later a combinational loop through the slice multiplexer; both were faults of
  the script and were fixed.

## Not checked

- The counters' 32-bit wrap is not reached in simulation. The sum is a plain 32-bit addition.
- The self-check's random traffic does not hit the exact 175-cycle worst case of visibility (a window of 174
  cycles still passes).
- Under the heap placer the register file misses 167 MHz on two of four seeds (163.16 and 166.17 MHz).
- The image was not synthesized with the counter RAM, because `recorder_top` still connects the old counter ports.
- nextpnr gives the global network zero delay and does not model the PLL's compensation, so the I/O timing of the
  bus rests on the budget in the bridge chapter. Only the route from the CLKOUT ball to CLKI comes from nextpnr.
- The harness places one PLL besides the bridge's; in the full design PLLs A, B and C must be kept off EHXPLL_LR.
- Paths between usb_clk, the CLKOUT ball clock and sys_clk are not timed by nextpnr. They are the two FIFOs, the
  12-bit Gray count of responses taken, the monitor's toggle and the reset request. The largest routed delay
  that nextpnr reports between the domains is 2.58 ns (usb_clk to sys_clk, seed 2), against the 8 ns bound of
  the crossing table.
- The self-check with the PLL model runs only register traffic (22 µs), because the model's clock drifts against
  CLKOUT by 1 ps per cycle.
