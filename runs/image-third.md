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

### Router1 routes it

Router1 (`--router router1`), which routes arc by arc and rips up only where it meets congestion, routed the static
placement of seed 1 of 6bcb828 completely, where at 95% it had made almost no progress (runs/image-second.md). The
placement took 705 s and the routing 2,600 s:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:      90000 |     8170      81814 |  103   897 |    201433|       1.14     133.21|
Info:     279000 |    57501     220222 |  287   713 |    101024|       5.17     888.51|
Info:     468000 |   121421     342579 |  508   492 |     30333|      14.24    2203.87|
Info:     529781 |   139675     384544 |  134   584 |         0|       5.48    2600.12|
Info: Routing complete.
```

That run was started by hand without the delay dump. `make pnr` now runs router1, and the four seeds of `make
pnr-seeds` were then run with it side by side on the same netlist:

| Seed | Placement | Routing | sys_clk | ecc_clk | onfi_clk | rx_clk ports 0 to 3 | bridge_clk | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 513 s | 2,555 s | 89.65 | 92.70 | 125.23 | 162.1, 151.2, 134.3, 160.1 | 117.16 | met |
| 2 | 470 s | 2,110 s | 96.60 | 95.09 | 115.31 | 181.1, 134.8, 145.6, 113.2 (missed) | 123.52 | met |
| 3 | 512 s | 1,855 s | 92.29 | 104.85 | 118.89 | 159.2, 139.2, 118.6 (missed), 145.9 | 121.51 | met |
| 4 | 426 s | 3,376 s | 94.12 | 96.72 | 125.94 | 172.6, 169.4, 162.0, 147.5 | 119.01 | met |

Figures in MHz against 125 (sys_clk, rx_clk), 90 (ecc_clk), 100 (onfi_clk) and 60 (bridge_clk); usb_clk is above
560 MHz on every seed. Seed 1 of `make pnr` routed exactly as the hand-started run. No seed meets every clock:
sys_clk misses on all of them (89.65 to 96.60 MHz), and one receive clock misses on seeds 2 and 3. Every other clock
is met on seeds 1 and 4.

`ecppack` packed its configuration into a bitstream of 2,282,379 bytes in 5 s.

## What limits each clock

Routed figures of seed 1 (`scripts/timing_summary.py`):

```
clock                                    target MHz achieved MHz  result
$glbnet$ecc_clk                               90.00        92.70  met
$glbnet$onfi_clk                             100.00       125.23  met
$glbnet$ports[0].capture.rgmii_rxc           125.00       162.07  met
$glbnet$ports[1].capture.rgmii_rxc           125.00       151.17  met
$glbnet$ports[2].capture.rgmii_rxc           125.00       134.34  met
$glbnet$ports[3].capture.rgmii_rxc           125.00       160.13  met
$glbnet$sys_clk                              125.00        89.65  MISSED
bridge.bridge_clk                             60.00       117.16  met
bridge.usb_clk                                60.00       765.70  met
hold: 0 violations after routing
9 passed, 1 failed
```

txc_clk and sdram_clk have no register-to-register path of their own. Every clock but sys_clk is met, ecc_clk with
only 3% to spare. sys_clk misses by 3.15 ns. Its worst path runs from the initialisation flag of SDRAM B's controller
at the left edge (tile 3,67) through the manager's busy logic (76,24) into the time base's set enable (27,24):

```
Info:   clk-to-q  0.40  0.40 Source sdram.device_b.controller.running_TRELLIS_FF_Q.Q
Info:    routing  4.99  5.39 Net sdram.device_init_done[1] (3,67) -> (76,24)
Info:      logic  0.18  6.06 Source manager.control.offload_empty_..._LUT4_Z.F
Info:    routing  2.17  8.23 Net manager.control.offload_empty_..._LUT4_Z_D[3] (76,24) -> (27,24)
Info:    routing  0.68  11.15 Net timer.time_epoch_delayed_TRELLIS_FF_Q_CE (27,24) -> (32,24)
Info: 1.29 ns logic, 9.86 ns routing
```

Nine tenths of it is routing between units that sit far apart. In the slack histogram at least 356 endpoints (of
all clocks, most of them on sys_clk) fail by more than 0.29 ns, so registering this one flag and the set enable of the
time base is needed but will not be enough; the manager, which misses 167 MHz even alone, and the long routes between the manager on the right, the log
datapath and SDRAM subsystem on the left and the channel movers are next. ecc_clk has the decoders at the left edge,
far from the channels' encoders and decode paths on the right.

## Routed crossing checks

The delay dumps of these runs showed three faults in the checks' input, fixed in commit 575f70b after the runs:
nextpnr 0.11 returns route delays in ps where the scripts expected ns, the packed ONFI input cells are named
`onfi_dq_TRELLIS_IO_B_<n>$IOL` so that the capture routes were not dumped, and synthesis merged the Gray register of
bit 3 with time_now[6], whose net was not dumped. `make skew-check` and `make phase-check` therefore fail on these
dumps, as a check that cannot read its input must. Read by hand after converting the delays to ns, the dump of seed 1
gives:

| Crossing | Routed figure (seed 1) | Limit |
|---|---|---|
| Gray sampling spread over bits 0 to 2 of the four ports (bit 3 not dumped) | 0.955 ns | 4.0 ns |
| Longest Gray route | 1.243 ns | 7.0 ns |
| Longest epoch route (57 bits, four ports) | 2.509 ns | 8.0 ns |
| ONFI strobe paths, onfi_clk to onfi_strobe_clk, eight channels | 0.78 to 1.46 ns | 8.1 ns |
| onfi_capture_clk to onfi_clk, worst path in the nextpnr report | 2.03 ns | 4.6 ns |

## What failed or was not checked

Router2 did not converge on any of five runs, the heap placer did not legalise, and the region-constrained placement
was stopped before it legalised. The routed time-stamp and ONFI phase checks have not passed as `make` targets on a
dump written with the fixed script; the figures above were read by hand. The RXC insertion part of the stamp spread
rests on nextpnr's global clock delays.
