# Fourth place and route of the image

The RTL of commit d21370b (replay restart, stop in mid-frame, first erases, power-fail filter, time compares modulo
2^64, LED 3) was synthesized with `make synth` from a copy of the working tree that matched that commit, and placed
and routed with the flow of commit 0149c15 (`make -j 4 pnr-seeds`, static placer, router1, seeds 1 to 4 side by
side). The flow now places the four PLLs by constraint (flow/pll_sites.py), writes the routed design, and runs the
delay dump and the bridge's routed check after routing (flow/image_post_route.py). The committed seed moved from 1 to
3, the only seed on which every check passes except sys_clk and which has the highest sys_clk.

## Synthesis and pack

```
Info:         logic LUTs:  47632/83640    56%
Info:         carry LUTs:   8376/83640    10%
Info:           RAM LUTs:   1216/10455    11%
Info:          RAMW LUTs:    608/20910     2%
Info: 	              DP16KD:     153/    208    73%
Info: 	          TRELLIS_FF:   43334/  83640    51%
Info: 	        TRELLIS_COMB:   60562/  83640    72%
utilization: LUTs 60562 of 83640 (72.4%), block RAMs 153 of 208, limit 62730 LUTs
```

The mends add 4 LUT positions and 44 flip-flops to the image of 6bcb828 (60,558 LUT positions, 43,290 flip-flops).

## Timing

| Clock (target) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| sys_clk (125 MHz) | 98.03 missed | 90.91 missed | 107.70 missed | 92.80 missed |
| ecc_clk (90 MHz) | 96.80 | 107.01 | 96.26 | 98.34 |
| onfi_clk (100 MHz) | 128.11 | 120.15 | 122.10 | 121.91 |
| rx_clk 0 to 3 (125 MHz) | 115.06 to 164.53, port 1 missed | 135.96 to 163.35 | 139.00 to 165.04 | 141.56 to 167.08 |
| bridge_clk (60 MHz) | 130.62 | 118.93 | 128.57 | 125.03 |
| usb_clk (60 MHz) | 758.15 | 754.15 | 629.72 | 754.15 |
| hold | met | met | met | met |
| Router1 time | 2,497 s | 2,102 s | 2,912 s | 1,970 s |

sys_clk misses 125 MHz on every seed, as before (89.65 to 96.60 MHz on 6bcb828). On seed 3 the worst path runs from
channel 7's done_load register through the manager's completion logic into the reset input of channel 3's page FIFO
read-side synchronizer, 1.84 ns of logic and 7.45 ns of routing. On seed 4 it runs from the page engine's entry_busy
register through channel 2's done_load and the LUN table write into done_take, 2.02 ns of logic and 8.76 ns of
routing. Both are long routes between the manager and the channels.

## Routed checks

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| skew-check | 3 passed | 3 passed | 3 passed, spread 1.133 ns | 3 passed, spread 1.389 ns |
| phase-check | 79 passed, 1 failed | 78 passed, 2 failed | 80 passed | 80 passed |
| bridge-routed-check | 26 passed | 26 passed | 26 passed | 26 passed |

On seed 3: Gray routes at most 1.882 ns (limit 7.0), epoch routes at most 2.097 ns (limit 8.0), strobe paths S from
4.02 to 4.82 ns (3.0 to 6.8), pull minus release −0.36 to +0.49 ns (±0.7), DQ paths X at most 4.80 ns and within
both limits of their channel's S, toggle to pull at most 1.60 ns (8.1), capture at most 2.29 ns (4.6). The bridge's
half-cycle paths reach 5.81 ns (8.33), B3 is 1.437 ns, and the four PLLs sit at EHXPLL_LL, UL, UR and LR as
constrained.

The phase check fails on seeds 1 and 2 only on the pull and release match of one or two RE# strobes:

```
seed 1: FAIL channel 1 RE# pull minus release +0.81 ns, limit 0.7 ns
seed 2: FAIL channel 2 RE# pull minus release +0.74 ns, limit 0.7 ns
seed 2: FAIL channel 4 RE# pull minus release +0.74 ns, limit 0.7 ns
```

The pull register runs on onfi_strobe_clk and the release register on onfi_clk, so the placer cannot put them in
one tile, and the gate lands next to one of them. Nothing in the flow places these cells, so the match depends on the
seed. A first placement script that put each register and gate next to its pad (tried on the dcfcac3 netlist) still
failed three strobes by 0.04 to 0.23 ns, because the release register landed two or more tiles from the gate.

flow/pin_places.py places each release register in the tile nearest its gate instead. Run on the d21370b netlist
with seed 1 and the command of `make pnr` plus `--pre-place flow/pin_places.py`, it passes the phase check:

```
pin_places: 112 cells placed next to their pads
80 passed, 0 failed   (pull minus release -0.67 to +0.29 ns, S 3.40 to 4.51 ns)
```

The same run reaches sys_clk 91.47 MHz and misses rx_clk 3 (123.59 MHz), so the script is kept outside the flow
until a run shows it with every receive clock met.

The bitstream of seed 3 packs into 2,282,379 bytes (`make bitstream`).

## Placement

The picture of this placement is no longer kept; runs/image-sixth-placement.png shows the image's current placement.

## Not run or not checked

Minimum paths between the ONFI clocks, every other clock crossing (CDC-ROUTED) and the interface budgets with
routed figures (IO-ROUTED) are not checked. nextpnr gives the global clock network zero delay, so the RXC insertion
part of the stamp spread is not measured.
