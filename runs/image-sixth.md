# Sixth place and route of the image

The RTL of 68aa9f5 (preparation of a recording, a reserve block pair on every LUN, the flush deadline moved after a
failed program, the counter clear at the record write) was synthesized with `make synth` and placed and routed on
seeds 1 to 8 side by side with the flow of `make pnr` (static placer, router1, PLL sites by constraint, post-route
delay dump and bridge check). The committed seed moves from 6 to 7, the seed with the fastest sys_clk of those that
pass every other check.

```
Info:         logic LUTs:  47880/83640    57%
Info:         carry LUTs:   8414/83640    10%
Info:           RAM LUTs:   1216/10455    11%
Info:          RAMW LUTs:    608/20910     2%
Info:               DP16KD:     154/    208    74%
utilization: LUTs 60856 of 83640 (72.8%), block RAMs 154 of 208, limit 62730 LUTs
  TRELLIS_FF             43433 / 83640
```

The LUN table grows from 140 to 151 bits per word for the reserve, which takes a fifth block RAM (154 against 153).
The preparation and the deadline logic take 362 LUT positions more than the image of 813a83b (60,494).

| Seed | sys_clk (125) | ecc_clk (90) | onfi_clk (100) | rx_clk 0 to 3 (125) | bridge_clk, usb_clk (60) | phase-check | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 98.03 | 100.78 | 116.35 | 138.39 to 155.01 | 114.12, 556.17 | 79 passed, 1 failed | 2,032 s |
| 2 | 90.24 | 93.19 | 121.68 | 146.74 to 158.91 | 121.73, 548.85 | 80 passed | 1,777 s |
| 3 | 108.97 | 96.50 | 114.18 | 117.30 missed on port 2 | 115.69, 727.27 | 79 passed, 1 failed | 1,958 s |
| 4 | 93.34 | 93.27 | 119.30 | 138.64 to 184.67 | 111.96, 489.00 | 77 passed, 3 failed | 2,712 s |
| 5 | 97.13 | 100.92 | 118.34 | 127.06 to 166.69 | 121.65, 666.22 | 80 passed | 2,417 s |
| 6 | 100.53 | 93.42 | 114.25 | 142.55 to 166.14 | 126.69, 741.84 | 78 passed, 2 failed | 2,628 s |
| 7 (committed) | 106.13 | 90.93 | 119.42 | 145.67 to 173.13 | 103.58, 741.84 | 80 passed | 2,320 s |
| 8 | 98.54 | 89.15 missed | 123.38 | 141.48 to 163.48 | 119.36, 754.15 | 78 passed, 2 failed | 2,321 s |

Hold is met on every seed; skew-check (3 passed) and bridge-routed-check (26 passed) pass on every seed. sys_clk
misses 125 MHz on all eight (90.24 to 108.97 MHz). Seeds 2, 5 and 7 pass every other check. The worst sys_clk path
of seeds 1, 2, 4, 5 and 6 runs from one of the bridge's FIFO reset flags through the engine's link_reset gate, as
on 813a83b; on seed 7 it runs from the stamp index's sample write through the engine's completion take into channel
6's mover, on seed 3 from the engine's LUN table write, and on seed 8 from port 2's transmit FIFO:

```
seed 7: manager.stamps.sample_write ... -> manager.engine.done_take -> channels[6].flash.mover.done_load ...   2.02 ns logic, 7.41 ns routing
seed 4: bridge.response_in_reset -> bridge.engine.link_reset ...                                         2.17 ns logic, 8.55 ns routing
seed 3: manager.engine.entry_next ...                                                                    2.19 ns logic, 6.98 ns routing
```

The phase check fails only on the pull and release match, by up to 0.27 ns (channel 3 RE# of seed 4, +0.97 ns), on
five seeds; seed 8 also misses channel 0's capture path (4.78 ns against 4.60 ns).

On seed 7 the stamp spread is 1.373 ns (limit 4 ns), Gray routes at most 1.670 ns (7.0), epoch routes at most 1.982
ns (8.0); strobe pull and release paths S 3.60 to 4.91 ns (3.0 to 6.8), pull minus release +0.04 to +0.52 ns (±0.7),
DQ setup paths at most 4.27 ns and within both limits of their channel's S, capture at most 2.71 ns (4.6); the
bridge's half-cycle paths reach 5.43 ns (8.33), B3 is 1.437 ns and keeps CPHASE 18 and FPHASE 7, and the bridge PLL
sits at EHXPLL_LR. The bitstream of seed 7 packs into 2,284,697 bytes (`make bitstream`).

runs/image-sixth-placement.png is the placement of seed 7 (flow/placement_png.py).

## Also run on this RTL

The four-state netlist run (`make netlist-4state`) passes 228 of 228 on this netlist (runs/netlist-4state.md).
`make ooc-manager` on 68aa9f5 times the flash manager alone at 116.85 to 130.38 MHz on seeds 1 to 4, which misses
its 167 MHz target on every seed (runs/ooc-manager.md, section 68aa9f5).

## Not run or not checked

Minimum paths between the ONFI clocks, every other clock crossing (CDC-ROUTED) and the interface budgets with
routed figures (IO-ROUTED) are not checked. nextpnr gives the global clock network zero delay, so the RXC insertion
part of the stamp spread is not measured.
