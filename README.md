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
so the synthesis of the image (about 14 minutes, 835 s in the run of 38e5f7e), the top-level scenarios and the unit
tests overlap. A clean run of commit 38e5f7e took 18 minutes 12 seconds on a 15-processor machine (40 passed, 0
failed); the top-level lane with its 21 scenarios is the longest (1,092 s). A step listed in
`tests/known_failures.txt` is a known miss: it runs and is reported, and it is also in the known issues below. The
top-level step names its own expected failures in `tests/cases/top/known_failures.txt`. The run ends with `N passed,
N failed`, where the failed count is the unexpected failures.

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

Image figures come from the synthesis of commit 68aa9f5 and its place and route on eight seeds with the flow of
commit 0149c15 (runs/image-sixth.md); the commits after it change tests, documents, the committed seed and run
records only.

| Target | Status | Figure and run |
|---|---|---|
| Pinout frozen and checked against the package | met | 298 of 365 balls, 15 checks and 15 bad cases (`make pins-check`) |
| BCH t = 24 over GF(2^14), bit-exact model | met | 4,313 model checks; 1e-15 sector failure rate at raw BER 3.35e-4 (runs/bch-montecarlo.md) |
| Decoder at most 1,474 ecc_clk cycles per codeword | met | 1,427 cycles with every sector at 24 errors (`make bch-throughput`, `make bch-tb`) |
| Encoder and decoder a third faster than 90 MHz out of context | met | encoder 248.6 to 266.1 MHz, decoder 160.8 to 166.6 MHz on 4 seeds, no hold violation (runs/ooc-bch.md) |
| Log protocol model-checked | met | two Murphi models of the preparation and the reserve, no error or deadlock, `make model` 16 passed at dbeb6f7 (runs/murphi.md) |
| 250 MB/s sustained to flash and 350 MB/s bursts for 250 ms, shown by full-length runs | open | derived in doc/budgets.rst (Rates): 680.8 MB/s of SDRAM load against 700 MB/s, 45.4 MB backlog in the 64 MiB ring; the full-length run FULL-RATE is not built, so no run shows the rates |
| SDRAM efficiency at least 70% | met in the unit | 92% with writer and reader together (runs/ooc-sdram.md, designer's self-check) |
| Image within 75% of 83,640 LUTs | met | 60,856 LUT positions, 72.8% at 68aa9f5 (runs/image-sixth.md); was 95% at 5d1047c and 106% at 97483b0 |
| Block RAMs about 140 (estimate) | figure | 154 of 208; FIFOs and tables moved from LUT RAM and flip-flops into block RAM, one more for the LUN table's reserve (runs/image-sixth.md) |
| Every clock met on the committed seed and one of three others | open | routed with router1 on eight seeds of 68aa9f5: sys_clk 90.24 to 108.97 MHz against 125 on every seed, 106.13 MHz on the committed seed 7; every other clock met on seeds 1, 2 and 4 to 7, one receive clock missed on seed 3 and ecc_clk on seed 8; hold met on all (runs/image-sixth.md) |
| The bitstream packs | met | 2,284,697 bytes from the routed seed 7 of 68aa9f5 (runs/image-sixth.md) |
| Stamps of the four ports within 16 ns | met in simulation and in the routed delays | 8 ns worst spread of simultaneous SFDs (`make test-top`, rec_replay and stamp_skew); `make skew-check` passes on all eight seeds of 68aa9f5, spread 1.373 ns on seed 7 (limit 4 ns), Gray routes at most 1.670 ns, epoch routes at most 1.982 ns (runs/image-sixth.md) |
| Replay within 1 µs of recorded spacing | met in simulation | 0.0 ns worst start error in rec_replay and backpressure, on time in replay_mid, replay_again and replay_wrap (top-level run of dbeb6f7) |
| ONFI strobe and DQ pin paths, ONFI clock crossings within their limits on every channel | met on the committed seed | `make phase-check` passes 80 checks on seed 7 of 68aa9f5, and on seeds 2 and 5; the other five seeds miss the 0.7 ns pull and release match on one to three strobes, by up to 0.27 ns, and seed 8 a capture path by 0.18 ns (runs/image-sixth.md) |
| Bridge routed check on the image (PLL sites, I/O cells, half-cycle paths, phase from B3) | met | `make bridge-routed-check` passes 26 checks on all eight seeds of 68aa9f5; B3 1.437 ns keeps CPHASE 18 and FPHASE 7; half-cycle paths at most 5.43 ns on seed 7 (limit 8.33 ns) |
| Power-fail flush of 4 MB and closing index within 20 ms | met in the budget and in reduced simulation, with one failed program, failed erase or channel reset at any instant | 19.10 ms worst case in steady state and 17.50 ms from the start of logging, with one failed program at every program of the flush and no run cut short; 19.95 ms bound with the deadline moved by a failure; a failed first erase only delays logging (doc/budgets.rst, `make power-fail-budget` at 68aa9f5). Flush and closing index pass pfail_early, pfail_program_first, pfail_prepare and stop_jabber (CI) and pfail_first_erase_ch0, _ch1 and pfail_ahead_retry (long list) at reduced geometry (dbeb6f7); PFAIL-FULL at full size is not built |
| No unknown control output after reset (four-state Icarus run of the netlist) | met | 228 passed, 0 failed on the netlist of 68aa9f5 (runs/netlist-4state.md), with the ONFI bus engine starting from initial values instead of a reset |
| Every planted fault caught by CI | met | 6 of 6 active rows caught, m03 equivalent (`make mutation-check`, doc/mutation.rst) |

Units out of context, a third above their clocks (each unit's run record in runs/), and their LUT positions in the
image of 6bcb828 (the image of 68aa9f5 has 298 more in all):

| Unit | Goal | Result | LUT positions in the image |
|---|---|---|---|
| Capture port | 167 MHz rx_clk and sys_clk | met on 2 seeds at 813a83b, 188.8 and 178.4 MHz for the slower clock (on 4 seeds at 6bcb828, rx_clk 208 to 234 MHz, sys_clk 179 to 193 MHz) | 4,478 for four |
| SDRAM subsystem | 167 MHz | met on 2 seeds, 171.4 and 173.3 MHz | 3,552 |
| Log datapath | 167 MHz | missed on 2 of 4 seeds at d21370b, 161.9 to 176.5 MHz (125 MHz met) | 3,810 |
| Bridge and register file | 80 MHz usb_clk, 167 MHz sys_clk | met on 4 seeds (register file 184.6 to 193.1 MHz) | 1,802 with the time base and others |
| BCH encoder | 120 MHz | met, 248.6 to 266.1 MHz | in the flash channels |
| BCH decoder | 120 MHz | met, 160.8 to 166.6 MHz | 17,170 for four |
| Flash manager | 167 MHz | missed, 116.9 to 130.4 MHz on 4 seeds at 68aa9f5 (119.7 to 128.2 MHz at 813a83b); seeds 1, 2 and 4 also miss 125 MHz | 5,552 |
| Flash channel | 167 MHz sys_clk, 133 MHz onfi_clk, 120 MHz ecc_clk | met on 2 seeds at eb56c4f (182.2 and 177.9 MHz for the slowest clock) | 21,464 for eight |

## Known issues

- sys_clk misses 125 MHz in the routed image: 106.13 MHz on the committed seed 7 of 68aa9f5 and 90.24 to 108.97 MHz
  on the other seven, where a receive clock also misses on seed 3 and ecc_clk on seed 8. The worst path of five
  seeds runs from the bridge's FIFO reset flags through the engine's link_reset gate; on the others it runs from the
  stamp index through the engine's completion take into a channel mover, from the engine's LUN table write, or from
  a port's transmit FIFO, about four fifths routing in every case (runs/image-sixth.md, runs/image-fifth.md).
  Registering sdram_ready removed the path that was worst on three seeds of 615de62. Router2
  does not converge on this design (five runs stalled at 7,000 to 12,000 overused wires, 80% of them on the
  decoders' Chien nets, runs/image-third.md), so `make pnr` uses router1, which took 28 to 44 minutes per seed.
- The ONFI phase check passes on the committed seed 7 and on seeds 2 and 5 of 68aa9f5, but fails the 0.7 ns pull
  and release match of one to three strobes on the other five (up to +0.97 ns), and seed 8 also a capture path by
  0.18 ns: the two registers run on different clocks,
  so they sit in different tiles, and no constraint places them, so the match depends on the seed.
  flow/pin_places.py, which places each release register in the tile next to its gate, was run with seeds 1 to 4
  on the netlist of 615de62: it made the match worse (three or four strobes failed, the release paths now the
  longer ones) and missed ecc_clk on three seeds and a receive clock on two, so it stays outside the flow
  (runs/image-fifth.md).
- Two top-level scenarios are known failures (tests/cases/top/known_failures.txt): sys_reset and power_fail fail
  because the power-up index read and rebuild from page headers are not built. Every other scenario failing fails
  CI. backpressure runs its flash at a fifth of the assumed times in CI so that it ends within the 900 s scenario
  time-out; the same scenario at the assumed times is in `tests/cases/top/long.txt` (it passed once, in about 25
  minutes).
- The long list (`make test-top-long`, outside CI) was not run as a whole. On dbeb6f7 its power-fail scenarios
  (pfail_first_erase_ch0, _ch1 and pfail_ahead_retry, 18 to 23 minutes each, runs/top-scenarios.md) and lp01 to
  lp10 pass; stamp_skew_1000, rxc_loss_all and backpressure_real were not run.
- The top-level testbench does not yet check stalls on ready signals, a port reset with RXC running, resets during
  an erase, the full power-fail case (an erase on every channel, a failed program, a page without a partner), replay
  with drifting clocks, time-base writes refused in replay and offload, or the log protocol scenarios LP-03, LP-04
  and LP-11 at the top level.
- Area targets of the units missed, while the image as a whole meets its limit: the flash channel needs 2,716 LUT
  positions against 2,300 (the closing index page builder, the four block-RAM FIFOs and the encoder remain,
  runs/ooc-flash.md), and the flash manager 5,800 against 3,500 at 68aa9f5 (the completion select, the LUN table write and
  twenty 25-bit page compares, runs/ooc-manager.md).
- The flash manager misses its out-of-context goal of 167 MHz: 116.9 to 130.4 MHz on four seeds at 68aa9f5, and
  seeds 1, 2 and 4 also miss 125 MHz (runs/ooc-manager.md); at 813a83b the worst paths ran from the engine state
  decode into the LUN table write and through the scan decode into the work choice. The log datapath misses 167 MHz on two of four seeds at d21370b
  (161.9 and 165.3 MHz; 169.1 and 176.5 MHz on the others), with its worst path in the port mover's due-time sum; its
  RTL has not changed since.
- The closing index carries the record count in 32 bits (index_records). A full flash of minimum frames alternating
  with drop markers holds about 6 × 10^9 records, so the count could wrap; its width or wrap is not yet specified.
- A receive clock pause inside the first 12 bytes of a frame can give that frame a wrong stamp (doc/port.rst); the
  frame itself is then broken as well. No test covers it.
- The decoder pool's wiring of decoders 1 to 3 is exercised only at the top level; the flash channel unit test uses
  one decoder. No reset is applied during a read in the flash channel unit test.
- Offload is tested through the bridge self-check, the usb_reset scenario (two pages) and replay_again (offload of a
  whole short recording after a replay), not under load.
- The power-fail requirement is met in the budget with one failed program, one failed erase or one channel reset at
  any instant of a recording (doc/budgets.rst, Power fail), but not beyond it. Two faults in one flush can end the run
  early (a LUN whose reserve was used has none left) or, when a pair dispatched at the moved deadline fails twice,
  delay the closing index to about 22 ms. A LUN at its last block pair has no spare left to search and holds no
  reserve once it opens it, which covers the last 32,768 pages of a full flash. The early-close table has 32 entries,
  and a reset of the onfi_clk or ecc_clk domain at line rate uses about 27 of them, so after two such resets a failed
  program cuts the recording (CUT_ENTRIES is not yet sized for resets).
- A recording logs frames only after its preparation, 18 ms after the record write at the assumed erase time (24 ms
  after a failed data erase on LUN 0 of channel 0 or 1); frames that arrive meanwhile are not recorded. A LUN whose every
  erase fails (a dead LUN or WP# held low on the board) holds the preparation for 6 ms per block pair, about 6 s, and
  marks all its block pairs bad until reset.
- The Murphi message model holds the reserve at every instant only because a block fills long after its spare's
  erase ahead has ended; time is not modelled, so that margin (about 24 ms against at least 585 ms at full size,
  doc/flash_manager.rst, Erase-ahead) rests on the budget alone. The four counterexamples of the new planted rules
  have no directed scenario in tests/cases/log_protocol yet.
- A development run of pfail_ahead_retry at 100% of line rate, above the rated 350 MB/s burst, replayed two frames of
  port 1 late (PORT_LATE(1) 2); the cause was not looked into, and the committed scenario runs at 65%.
- The clear of the recording's counters at the accepted record write (so that the preparation's erase failures are
  counted) is not checked by any test.
- In the top-level environment, a step() call inside a foreach loop of a class function lost a count kept in that
  loop under Verilator 5.046. The erase check after power fail reports after its loop for that reason; other
  environment code with the same pattern has not been audited.
- Times are ordered modulo 2^64 within a window of 2^63 ns, which is not enforced: a REPLAY_START 2^63 ns or more
  from the recording's stamps gives an arbitrary start. The page header's minimum and maximum stamp are the earliest
  and latest in that order, which host software reading offloaded pages must also use.
- The new rx_clk to sys_clk flag that ends a stop (rx_stopped) relies on its synchronizer and two further cycles to
  follow the commit count; its routed delay is not bounded, because CDC-ROUTED is not built.
- MDC and MDIO are left released; the PHYs are assumed to strap their RGMII mode and delays. MDIO becomes an output
  in synthesis because nothing reads it.
- The routed phase check does not check minimum (hold) paths between the ONFI clocks. Its pad delay is the slow
  LVCMOS33 figure of the Trellis timing database for every pad, without drive strength or slew rate, and the bridge
  check's cell delays are assumed figures, not read from nextpnr.
- The four-state Icarus run of the synthesized image (`make netlist-4state`, runs/netlist-4state.md) covers only
  27.7 us after power-up, which ends before the SDRAM initialisation, offers no RGMII or USB traffic and applies no
  reset of one domain alone. It is outside CI (about 11 minutes); CI runs its self-test on a small stand-in.
- Release checks not built (doc/test_plan.rst), so their targets are unproven:
  - FULL-RATE, the full-length Verilator run of a 350 MB/s burst for 250 ms and its replay, which is the only run
    that would show the 250 MB/s sustained and 350 MB/s burst rates. Not built yet, because the image's area, place
    and route and the faults found at the top level came first; no 250 ms run of the top level has been tried.
  - PFAIL-FULL, the power-fail flush of 4 MiB and the closing index within 20 ms on the assumed flash times, with an
    erase just started on every channel and a failed program. Only the budget (doc/budgets.rst, Power fail) and the
    reduced-geometry power_fail scenario exist.
  - CDC-ROUTED, the script that would read every routed path between asynchronous clocks and bound it by the
    period of the faster clock. Only the stamp crossing (`make skew-check`) and the ONFI phase crossings
    (`make phase-check`) are checked on routed delays.
  - IO-ROUTED, the SDRAM, RGMII and bridge budgets recomputed with the routed clock insertions and I/O-cell figures.
    The budgets in doc/budgets.rst use assumed insertions.
  - Line coverage of the top-level testbench (COVERAGE) and the smoke test on the synthesized netlist
    (NETLIST-SMOKE).
- The ONFI write and read cycles (tWC, tRC) are 20 ns, the mode 5 minimum, so their margin is −0.1 ns: a cycle
  shortened by 0.1 ns of clock jitter misses the minimum (doc/budgets.rst, ONFI interface timing). The 20 ns cycle is
  the requirements' figure and is kept.
- `make lint` fails only on errors; the image has about 200 Verilator warnings, most without a waiver.
- Repeated code found by a duplicate scan and not yet merged: the receive clock monitor of the port and the bridge's
  usb_clk monitor share their logic, the flash channel's designer self-check carries its own ONFI target model
  beside the one in sim/models/, and the decoder rate bench repeats the signal declarations and scoreboard of the
  decoder bench. The new wrap and first-erase cases repeat steps of the port self-check and the manager self-check,
  and the ONFI phase check repeats the dump reader of the skew check.
- doc/interface.rst has three simple tables that docutils reports as malformed (text in a column margin), in the
  top-level ports, the capture port and the register tables.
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
