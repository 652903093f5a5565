# domaso-ssdr

Production image of a four-port Gigabit Ethernet record-and-replay recorder on a Lattice LFE5U-85F, speed grade 8,
in CABGA756. Four RGMII ports stamp frames from one time base and stage them as a log in two 32-bit SDR SDRAMs.
Eight ONFI channels store the log under a BCH code that corrects 24 bits per 1,024-byte sector. Replay corrects the
flash data and resends every frame at its recorded spacing within 1 µs. A USB FIFO bridge carries the registers and
the offload of a recording. All RTL is SystemVerilog.

## Test command

```
make ci
```

`.ci/run` checks the installed tools (yosys with read_slang, nextpnr-ecp5 with the Trellis database, Verilator,
Icarus), installs make, g++ and python3 where they are missing, and runs this command. The steps are listed in
`tests/ci_suite.txt`, each with its log in `build/ci/`. Steps of one lane run in order and the lanes run side by side,
so the synthesis of the image (about 16 minutes, runs/image-third.md), the top-level scenarios and the unit tests
overlap. A clean run of commit ad77a09 took 19 minutes 30 seconds on a 15-processor machine that was also running
place and route. A step listed in `tests/known_failures.txt` is a known miss: it runs and is reported, and it is
also in the known issues below. The run ends with `N passed, N failed`, where the failed count is the unexpected
failures.

Other targets: `make model` runs the Murphi models (needs the Debian package rumur), `make bch-montecarlo` the
correction-rate run, `make ooc-<unit>` the out-of-context timing of a unit, `make pnr` the full place and route with
the committed seed (`flow/seed`), `make pnr-seeds` that seed and three others, `make skew-check` and `make
phase-check` the routed crossing checks, and `make full` every full-size result from committed files. Make `build/` a
link to a folder outside the checkout if you want results to survive a new checkout.

## Layout

| Folder | Contents |
|---|---|
| doc/ | Specification: interface, clocks and resets, budgets, pins, BCH code, log protocol, units, models, test plan, review table |
| rtl/ | SystemVerilog of the image (`rtl/filelist.f` lists it in compile order) |
| constraints/ | Frozen ball list and bank plan, clock constraints |
| model/ | C++ BCH model and Murphi models of the log protocol |
| sim/ | Simulation models of the ECP5 primitives and of the board's SDRAMs and ONFI targets |
| tb/ | Testbenches |
| scripts/ | Checks and generators |
| flow/ | Place-and-route helpers and out-of-context harnesses |
| runs/ | Figures and short records of the runs that decided something |
| tests/ | Test inputs written by the project (cases/) and the CI suite lists |

## Targets

Image figures come from the synthesis and place and route of commit 6bcb828 (runs/image-third.md); the commits
after it change tests, documents, simulation models and flow scripts only, not the RTL.

| Target | Status | Figure and run |
|---|---|---|
| Pinout frozen and checked against the package | met | 298 of 365 balls, 15 checks and 15 bad cases (`make pins-check`) |
| BCH t = 24 over GF(2^14), bit-exact model | met | 4,313 model checks; 1e-15 sector failure rate at raw BER 3.35e-4 (runs/bch-montecarlo.md) |
| Decoder at most 1,474 ecc_clk cycles per codeword | met | 1,427 cycles with every sector at 24 errors (`make bch-throughput`, `make bch-tb`) |
| Encoder and decoder a third faster than 90 MHz out of context | met | encoder 248.6 to 266.1 MHz, decoder 160.8 to 166.6 MHz on 4 seeds, no hold violation (runs/ooc-bch.md) |
| Log protocol model-checked | met | two Murphi models, no error or deadlock (runs/murphi.md) |
| SDRAM efficiency at least 70% | met in the unit | 92% with writer and reader together (runs/ooc-sdram.md, designer's self-check) |
| Image within 75% of 83,640 LUTs | met | 60,558 LUT positions, 72.4% at 6bcb828 (runs/image-third.md); was 95% at 5d1047c and 106% at 97483b0 |
| Block RAMs about 140 (estimate) | figure | 153 of 208; FIFOs and tables moved from LUT RAM and flip-flops into block RAM (runs/image-third.md) |
| Every clock met on the committed seed and one of three others | open | routed with router1 on all four seeds: sys_clk 89.65, 96.60, 92.29 and 94.12 MHz against 125; every other clock met on seeds 1 and 4 (ecc_clk 92.70 and 96.72 MHz against 90), one receive clock missed on seeds 2 and 3; hold met on all (runs/image-third.md) |
| The bitstream packs | met | 2,282,379 bytes from the routed seed 1 of 6bcb828 (runs/image-third.md) |
| Stamps of the four ports within 16 ns | met in simulation | 8 ns worst spread of simultaneous SFDs (`make test-top`, rec_replay and stamp_skew); routed seed 1 read by hand: Gray sampling spread 0.955 ns over three of four bits (limit 4 ns), epoch routes at most 2.5 ns (limit 8 ns); `make skew-check` not yet passed on a fixed dump |
| Replay within 1 µs of recorded spacing | met in simulation | 0.0 ns worst start error in rec_replay and backpressure, on time in replay_mid (`make test-top`) |
| Power-fail flush of 4 MB and closing index within 20 ms | budget and reduced simulation | 19.05 ms worst case on assumed figures (doc/budgets.rst, scripts/power_fail_budget.py); flush and closing index pass the power_fail scenario at reduced geometry |
| No unknown control output after reset (four-state Icarus run of the netlist) | met | 228 passed, 0 failed on the netlist of 6bcb828 (runs/netlist-4state.md), with the ONFI bus engine starting from initial values instead of a reset |
| Every planted fault caught by CI | met | 6 of 6 active rows caught, m03 equivalent (`make mutation-check`, doc/mutation.rst) |

Units out of context, a third above their clocks (each unit's run record in runs/), and their LUT positions in the
image of 6bcb828:

| Unit | Goal | Result | LUT positions in the image |
|---|---|---|---|
| Capture port | 167 MHz rx_clk and sys_clk | met on 4 seeds, rx_clk 208 to 234 MHz, sys_clk 179 to 193 MHz | 4,478 for four |
| SDRAM subsystem | 167 MHz | met on 2 seeds, 171.4 and 173.3 MHz | 3,552 |
| Log datapath | 167 MHz | missed on 1 of 2 seeds, 161.1 and 167.3 MHz (125 MHz met) | 3,810 |
| Bridge and register file | 80 MHz usb_clk, 167 MHz sys_clk | met on 4 seeds (register file 184.6 to 193.1 MHz) | 1,802 with the time base and others |
| BCH encoder | 120 MHz | met, 248.6 to 266.1 MHz | in the flash channels |
| BCH decoder | 120 MHz | met, 160.8 to 166.6 MHz | 17,170 for four |
| Flash manager | 167 MHz | missed, 116.5 to 129.5 MHz; seed 4 also misses 125 MHz by 0.58 ns | 5,552 |
| Flash channel | 167 MHz sys_clk, 133 MHz onfi_clk, 120 MHz ecc_clk | met on 2 seeds (sys_clk 177.0 and 177.5 MHz) | 21,464 for eight |

## Known issues

- sys_clk misses 125 MHz in the routed image: 89.65 MHz on the committed seed of 6bcb828 and 92.29 to 96.60 MHz on
  the other three, where one receive clock also misses on seeds 2 and 3. On seed 1 the worst path runs from SDRAM B's
  initialisation flag at the left edge through the manager's busy logic into the time base's set enable, nine tenths
  of it routing, and at least 356 endpoints fail by more than 0.29 ns (runs/image-third.md); ecc_clk meets 90 MHz
  there with 3% to spare. Router2 does not converge on this design (five runs stalled at 7,000 to 12,000 overused wires,
  80% of them on the decoders' Chien nets), so `make pnr` uses router1, which took 43 minutes to route seed 1.
- The top-level testbench passes 9 of its 11 CI scenarios and is a known miss. sys_reset and power_fail fail because
  the power-up index read and rebuild from page headers are not built. backpressure runs its flash at a fifth of the
  assumed times in CI so that it ends within the 900 s scenario time-out; the same scenario at the assumed times is
  in `tests/cases/top/long.txt` (it passed once, in about 25 minutes).
- The top-level testbench does not yet check stalls on ready signals, a port reset with RXC running, resets during
  an erase, the full power-fail case (an erase on every channel, a failed program, a page without a partner), replay
  with drifting clocks, time-base writes refused in replay and offload, or the log protocol scenarios LP-03, LP-04
  and LP-11 at the top level.
- Area targets of the units missed, while the image as a whole meets its limit: the flash channel needs 2,716 LUT
  positions against 2,300 (the closing index page builder, the four block-RAM FIFOs and the encoder remain,
  runs/ooc-flash.md), and the flash manager 5,360 against 3,500 (the completion select, the LUN table write and
  twenty 25-bit page compares, runs/ooc-manager.md).
- The flash manager misses its out-of-context goal of 167 MHz (116.5 to 129.5 MHz) and seed 4 also misses 125 MHz by
  0.58 ns; the worst paths run from the engine state decode into the LUN table write. The log datapath misses
  167 MHz on one of two seeds (161.1 MHz) and meets 125 MHz.
- The closing index carries the record count in 32 bits (index_records). A full flash of minimum frames alternating
  with drop markers holds about 6 × 10^9 records, so the count could wrap; its width or wrap is not yet specified.
- A receive clock pause inside the first 12 bytes of a frame can give that frame a wrong stamp (doc/port.rst); the
  frame itself is then broken as well. No test covers it.
- The decoder pool's wiring of decoders 1 to 3 is exercised only at the top level; the flash channel unit test uses
  one decoder. No reset is applied during a read in the flash channel unit test.
- Offload is tested through the bridge self-check and the usb_reset scenario (two pages), not under load.
- MDC and MDIO are left released; the PHYs are assumed to strap their RGMII mode and delays. MDIO becomes an output
  in synthesis because nothing reads it.
- The routed crossing checks (`make skew-check`, `make phase-check`) have not passed as make targets on the routed
  image: the dumps of its runs gave delays in ps, left out the packed ONFI input cells and the merged Gray register of
  bit 3, and the fix (575f70b) came after the runs. Read by hand, seed 1 is within every limit (runs/image-third.md).
- The four-state Icarus run of the synthesized image (`make netlist-4state`, runs/netlist-4state.md) covers only
  27.7 us after power-up, which ends before the SDRAM initialisation, offers no RGMII or USB traffic and applies no
  reset of one domain alone. It is outside CI (about 11 minutes); CI runs its self-test on a small stand-in.
- Line coverage of the top-level testbench and the smoke test on the synthesized netlist are not built.
- `make lint` fails only on errors; the image has about 200 Verilator warnings, most without a waiver.
- Repeated code found by a duplicate scan and not yet merged: the receive clock monitor of the port and the bridge's
  usb_clk monitor share their logic, the flash channel's designer self-check carries its own ONFI target model
  beside the one in sim/models/, and the decoder rate bench repeats the signal declarations and scoreboard of the
  decoder bench.
- Design choices reported by the unit engineers are written in the unit chapters but not yet folded into the
  interface chapter (bridge opcode lengths and page status 2, ring port request spacing, reader sampling delay, walker
  counter definitions, the channel's reset notice, the manager's protocol-error counter and 25-bit page numbers, the
  counter RAM's 175-cycle visibility and read latency, the port's 32-cycle enable wait).
- nextpnr gives the global clock network zero delay, so the RXC insertion part of the stamp spread is not measured by
  the routed check, and the RGMII receive delay (36 DELAYG taps) rests on an assumed 2.75 ns clock network delay.
- The mutation check draws single-line faults only from the shared primitives, the capture port, the bridge, the two
  LPFs and the Makefile's image rules; SDRAM, BCH, log, flash, manager and top RTL are not drawn from yet.
- yosys runs on one thread (`YOSYS_MAX_THREADS=1`) because its threaded opt_clean crashed on the image netlist
  (runs/image-synth-crash.md). The image synthesis therefore takes about 18 minutes.
