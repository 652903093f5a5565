# Second synthesis and place and route of the whole image

Commit 5d1047c, synthesized from a clean export of that commit with the command of `make synth` (yosys 0.69
`read_slang`, `synth_ecp5 -nowidelut -iopad`, `YOSYS_MAX_THREADS=1`), packed with `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --pack-only`, then placed and routed with `make pnr` on the frozen pins and the clock constraints.
The machine was shared with other jobs.

## What changed since the first synthesis

The ring slot now holds the page header, so the flash manager lost its 45-block-RAM table of headers and the channel
command lost two headers of 272 bits each. The flash channel was reduced by about a quarter, and the manager's
internal page arithmetic was narrowed to 25 bits (runs/ooc-flash.md, runs/ooc-manager.md).

## Synthesis

| Cell | First (97483b0) | Second (5d1047c) |
|---|---|---|
| LUT4 | 68,618 | 58,855 |
| CCU2C (two LUTs each) | 5,677 | 5,489 |
| TRELLIS_DPR16X4 | 1,037 | 1,171 |
| TRELLIS_FF | 63,144 | 52,153 |
| DP16KD | 145 | 109 |

Yosys took 1,132 s of wall time and 1,016 s of user time with 2.3 GB of memory. The largest steps were
`memory_libmap` (278 s) and 35 calls of `opt_clean` (147 s).

## Pack

```
Info:         logic LUTs:  58855/83640    70%
Info:         carry LUTs:  10978/83640    13%
Info:           RAM LUTs:   4684/10455    44%
Info:          RAMW LUTs:   2342/20910    11%
Info: 	              DP16KD:     109/    208    52%
Info: 	          TRELLIS_FF:   52083/  83640    62%
Info: 	        TRELLIS_COMB:   79825/  83640    95%
```

The image fits the device but needs 95% of its LUT positions, against the limit of 75% (62,730). Each
TRELLIS_DPR16X4 takes six positions (four RAM LUTs and two for its write port), so the 1,171 of them take 7,026.

## Where the LUTs are

LUT positions (LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4) by top-level instance of this netlist:

| Unit | LUT positions | Flip-flops | DP16KD | Estimate (requirements) |
|---|---|---|---|---|
| Flash channels (8) | 24,938 | 18,111 | 32 | 13,600 for encoders and ONFI controllers, plus 8 of the 12 movers |
| BCH decoders (4) | 22,859 | 12,061 | 12 | 12,800 |
| Capture ports (4) | 10,036 | 7,110 | 32 | 9,600 |
| Flash manager | 7,131 | 5,889 | 12 | 2,000 |
| Log datapath | 6,414 | 4,567 | 12 | 4 of the 12 movers (3,200) |
| SDRAM subsystem | 4,009 | 3,433 | 8 | 3,600 |
| Bridge, register file, time base, clocks and others | 1,472 | 982 | 1 | 1,500 |
| Total | 76,859 | 52,153 | 109 | 52,700 |

The decoders and the flash channels are now the main causes, 10,000 and 11,300 positions above their estimates.

## Place and route

### First attempt, router1

The static placer legalised 82,021 cells and finished simulated-annealing refinement after 862 s. Its estimate after
placement:

```
Info: Max frequency for clock '$glbnet$ports[2].capture.rgmii_rxc': 113.46 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$onfi_clk': 86.26 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                    '$glbnet$ecc_clk': 70.10 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock                    '$glbnet$sys_clk': 75.73 MHz (FAIL at 125.00 MHz)
```

The default router (router1) then ripped up almost every arc it routed. After 19,000 iterations and 533 s it had
finished 1,300 of 361,027 arcs, so it could not end within a session, and both seeds were stopped:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:      19000 |    12328       6671 |  658   342 |    359713|      58.13     533.29|
```

### Second attempt, router2

`make pnr` now passes `--router router2`, which negotiates congestion over the whole design in each pass instead of
arc by arc. Seed 1 was started again from the same netlist and gave the same placement (the log repeats the
legalisation and annealing figures above). Router2 brought the overused wires down for six passes and then lost
ground:

| Pass | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|
| Overused wires | 121,167 | 82,087 | 62,581 | 52,250 | 48,141 | 46,943 | 47,244 | 48,569 | 51,135 | 54,021 |

Each pass took about two minutes. The run was stopped after pass 10, and seed 2, still placing, with it. No routed
timing, hold figure, delay dump or bitstream exists, so `make skew-check` and `make phase-check` did not run on the
image.

The picture of this placement is no longer kept; runs/image-sixth-placement.png shows the image's current placement.

The picture (flow/placement_png.py from nextpnr's `--placed-svg`) shades each tile by the share of its bels in use.
The whole fabric is close to full, so no region is left for the router to detour through.

## What limits each clock

Only the placer's estimates exist. They are pessimistic against routed figures, but they agree with the unit runs on
where the margins are small:

| Clock | Target | Placer estimate | What limits it |
|---|---|---|---|
| sys_clk | 125 MHz | 75.7 MHz | the flash manager (121 to 131 MHz out of context) and the log datapath (152.5 to 160.9 MHz) have the least margin; at 95% every unit's routes stretch |
| ecc_clk | 90 MHz | 70.1 MHz | the decoders' Chien evaluation (154 to 161 MHz out of context), spread over the full die |
| onfi_clk | 100 MHz | 86.3 MHz | the ONFI controllers, placed away from their pins on the right and bottom sides |
| rx_clk of ports 1 to 3 | 125 MHz | 113.5 to 115.5 MHz | capture logic pushed away from bank 7 by the fill; port 0 estimates 148.5 MHz |
| usb_clk, bridge_clk | 60 MHz | 882.6 and 65.5 MHz | met in the estimate |

txc_clk and sdram_clk have no register-to-register path of their own in the estimate.

## What follows

The image must shrink before it can be routed. Routing did not converge at 95% with either router, so the next
attempt needs the decoders and flash channels near their estimates. The 75% limit of the design review stays the target.
