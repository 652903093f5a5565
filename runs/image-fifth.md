# Fifth place and route of the image

Three netlists were placed and routed in this round, each with the flow of `make pnr` (static placer, router1,
PLL sites by constraint, post-route delay dump and bridge check), seeds side by side. Each run found what the next
one mends, so only the last is the image; the first two are kept here for their figures.

| Run | RTL | Seeds | Outcome |
|---|---|---|---|
| A | 615de62 (frame cut at 16,383 bytes, erase cut-off) | 1 to 4, and 1 to 4 again with `--pre-place flow/pin_places.py` | sdram_ready path worst on three seeds; the pin-path placement rejected |
| B | eb56c4f (A, the decoder-side cut latched in a stall, sdram_ready registered) | 1 to 8 | the SDRAM path gone; superseded by a closing-index fault found in simulation |
| C | B and the release check before the closing index | 1 to 8 | the image (section "Run C") |

## Run A: 615de62

```
utilization: LUTs 60595 of 83640 (72.4%), block RAMs 153 of 208, limit 62730 LUTs
```

| Seed | sys_clk (125) | ecc_clk (90) | rx_clk 0 to 3 (125) | phase-check | skew, bridge |
|---|---|---|---|---|---|
| 1 | 93.27 | 93.19 | 132.56 to 156.13 | 80 passed | passed |
| 2 | 76.86 | 104.69 | 141.42 to 171.03 | 79 passed, 1 failed | passed |
| 3 | 103.75 | 92.46 | 136.39 to 149.10 | 78 passed, 2 failed | passed |
| 4 | 105.27 | 88.03 missed | 150.22 to 162.52 | 80 passed | passed |
| 1 with pin_places | 89.20 | 82.70 missed | 122.16 missed on port 2 | 77 passed, 3 failed | passed |
| 2 with pin_places | 89.14 | 88.83 missed | 119.66 missed on port 2 | 77 passed, 3 failed | passed |
| 3 with pin_places | 102.73 | 76.79 missed | 130.99 to 160.90 | 76 passed, 4 failed | passed |
| 4 with pin_places | 104.17 | 90.54 | 150.11 to 163.69 | 79 passed, 1 failed | passed |

onfi_clk, bridge_clk and usb_clk were met and hold was met on every run. The worst sys_clk path on seeds 1, 2 and 4
started at the running flag of SDRAM B's controller, crossed the device into the manager's start and busy logic and
ended in the time base's set or the record_enable enable:

```
seed 2: routing 5.48 5.87 Net sdram.device_init_done[1] (2,64) -> (80,12)
        ... Sink timer.time_epoch_delayed_TRELLIS_FF_Q_2.CE   1.29 ns logic, 11.72 ns routing
```

The level rises once after reset, so mode_control now registers it (eb56c4f). On seed 3 the worst path ran from port
2's transmit frame FIFO pointers through the port mover's frame take into the enable of its due-time sum (9.64 ns).

With pin_places the phase check got worse, not better. The release registers sit next to their gates, but the
release paths now come out longer than the pull paths (pull minus release −0.76 to −0.98 ns on seven strobes), and
ecc_clk missed on three seeds because channel logic around the pinned cells was spread across the device, for
example channel 1's program buffer and encoder over 33 columns (13.02 ns, 11.37 ns of it routing). The script stays
outside the flow.

## Run B: eb56c4f

```
utilization: LUTs 60519 of 83640 (72.4%), block RAMs 153 of 208, limit 62730 LUTs
```

| Seed | sys_clk | ecc_clk | onfi_clk | rx_clk 0 to 3 | phase-check | skew, bridge |
|---|---|---|---|---|---|---|
| 1 | 103.97 | 94.14 | 119.36 | 123.49 missed on port 0 | 80 passed | passed |
| 2 | 103.79 | 92.64 | 122.85 | 132.71 to 166.20 | 80 passed | passed |
| 3 | 103.52 | 106.25 | 109.71 | 146.05 to 178.76 | 80 passed | passed |
| 4 | 93.37 | 94.31 | 124.38 | 130.40 to 154.15 | 79 passed, 1 failed | passed |
| 5 | 102.06 | 95.74 | 125.69 | 140.71 to 168.44 | 80 passed | passed |
| 6 | 97.67 | 85.12 missed | 120.66 | 140.21 to 168.89 | 79 passed, 1 failed | passed |
| 7 | 99.72 | 89.74 missed | 123.59 | 142.73 to 167.59 | 78 passed, 2 failed | passed |
| 8 | 91.72 | 102.75 | 117.26 | 136.09 to 162.55 | 80 passed | passed |

The SDRAM path no longer appears. The worst sys_clk paths of seeds 3, 7 and 8 now start at the bridge's FIFO reset
flags (request_in_reset, response_in_reset), pass the engine's link_reset gate and end in the burst counter
(bursts_requested), with the engine's logic split between the USB pins (82,92) and the middle of the device
(69,38); seed 1's runs from channel 5's mover into channel 6's. Seeds 2, 3, 5 and 8 passed every check but sys_clk.

The run was superseded when the pfail_erase_late scenario showed that, after the flush deadline, the closing index
could be written before the last acknowledged page was released (runs/top-scenarios.md), which needed an RTL change.

## Run C: the image

The RTL of 813a83b was synthesized with `make synth` (795 s) and placed and routed on seeds 1 to 8 side by side with
the flow of `make pnr`. The committed seed moves from 3 to 6, the only seed on which every check passes except
sys_clk.

```
Info:         logic LUTs:  47552/83640    56%
Info:         carry LUTs:   8388/83640    10%
Info:           RAM LUTs:   1216/10455    11%
Info:          RAMW LUTs:    608/20910     2%
utilization: LUTs 60494 of 83640 (72.3%), block RAMs 153 of 208, limit 62730 LUTs
  TRELLIS_FF             43333 / 83640
```

The mends of this round take 68 LUT positions fewer than the image of d21370b (60,562) and one flip-flop fewer.

| Seed | sys_clk (125) | ecc_clk (90) | onfi_clk (100) | rx_clk 0 to 3 (125) | bridge_clk, usb_clk (60) | phase-check | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 97.18 | 96.44 | 121.08 | 148.79 to 181.69 | 125.11, 711.24 | 79 passed, 1 failed | 2,117 s |
| 2 | 104.96 | 101.54 | 120.60 | 150.20 to 187.30 | 118.37, 741.84 | 79 passed, 1 failed | 2,115 s |
| 3 | 97.67 | 103.78 | 118.55 | 159.31 to 166.81 | 125.50, 698.32 | 79 passed, 1 failed | 2,132 s |
| 4 | 98.52 | 95.59 | 120.74 | 141.08 to 159.85 | 111.71, 672.04 | 79 passed, 1 failed | 2,648 s |
| 5 | 96.26 | 111.78 | 120.06 | 108.62 missed on port 2 | 115.02, 741.84 | 78 passed, 2 failed | 2,664 s |
| 6 (committed) | 101.47 | 97.36 | 114.53 | 132.43 to 161.06 | 126.57, 741.84 | 80 passed | 2,098 s |
| 7 | 94.63 | 107.03 | 120.83 | 124.10 missed on port 3 | 108.81, 641.44 | 78 passed, 2 failed | 1,663 s |
| 8 | 101.76 | 102.36 | 123.32 | 113.57 missed on port 3 | 116.74, 676.13 | 79 passed, 1 failed | 1,778 s |

Hold is met on every seed; skew-check (3 passed) and bridge-routed-check (26 passed) pass on every seed. sys_clk
misses 125 MHz on all eight (94.63 to 104.96 MHz). The worst path of seeds 1, 3, 4, 5, 7 and 8 runs from one of the
bridge's FIFO reset flags through the engine's link_reset gate into its burst counter:

```
seed 8: bridge.response_in_reset -> ... bridge.engine.burst_take ... TRELLIS_FF_Q.DI   2.26 ns logic, 7.57 ns routing
seed 2: channels[6].flash.mover.done_load -> channels[5].flash.mover.report_reset ...  1.84 ns logic, 7.69 ns routing
seed 6: sdram_reset_copy.rst -> sdram.port[3].ring_port.write_slot                      1.84 ns logic, 8.02 ns routing
```

link_reset gates the engine's handshakes in the cycle in which either bridge FIFO restarts, and the engine's logic
is placed between the USB pins and the middle of the device, so the gate's fan-out crosses it. Registering the gate
would let one handshake through a FIFO restart and is not done without a bridge test of that case.

On seed 6 the stamp spread is 1.503 ns (limit 4 ns), Gray routes at most 1.416 ns (7.0), epoch routes at most
1.591 ns (8.0); strobe paths S 3.16 to 4.82 ns (3.0 to 6.8), pull minus release −0.30 to +0.56 ns (±0.7), DQ paths
X at most 3.96 ns and within both limits of their channel's S, toggle to pull at most 1.21 ns (8.1), capture at
most 2.64 ns (4.6); the bridge's half-cycle paths reach 5.56 ns (8.33), B3 is 1.437 ns and keeps CPHASE 18 and
FPHASE 7, and the bridge PLL sits at EHXPLL_LR. The phase check fails on the other seven seeds only on the pull and
release match, by up to 0.68 ns (channel 3 RE# of seed 4, +1.38 ns). The bitstream of seed 6 packs into 2,282,379
bytes (`make bitstream`).

The picture of this placement is no longer kept; runs/image-sixth-placement.png shows the image's current placement.

## Not run or not checked

Minimum paths between the ONFI clocks, every other clock crossing (CDC-ROUTED) and the interface budgets with
routed figures (IO-ROUTED) are not checked. The four-state netlist run (`make netlist-4state`) passes 228 of 228
on this netlist (runs/netlist-4state.md). nextpnr gives the global clock network zero delay, so the RXC insertion part of the stamp spread is
not measured.
