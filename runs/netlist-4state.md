# Four-state run of the image netlist (X-CHECK)

`make netlist-4state` converts the synthesized image (`build/synth/recorder_top.json`, or `NETLIST=<file>`) to
Verilog with yosys, compiles it in Icarus 13 with the ECP5 simulation library of yosys 0.69 read in place and the
models in sim/ecp5/, and runs tb/netlist/netlist_x_tb.sv. The testbench drives ref_clk at 25 MHz, the four RXC at
125 MHz, usb_clk at 60 MHz, power_fail_n high and every other input idle. Weak pull-ups stand in for the idle
devices on onfi_dq, sdram_a_dq, sdram_b_dq and usb_data. The check opens when every reset net that follows a PLL
lock is released and ends 10 µs after the last reset net of the image is released.

## What is checked

| Pins | Rule |
|---|---|
| ONFI CE#, CLE, ALE, WE#, RE#, WP#; SDRAM CLK, CKE, CS#, RAS#, CAS#, WE#, DQM; RGMII TX_CTL, TXC; bridge RD#, WR#, OE#, SIWU#; LEDs | 0 or 1 at every sample (every 1 ns, 137 ps after the whole nanosecond) |
| phy_mdc, phy_mdio, phy_reset_n (open drain) | 0 or Z at every sample, never 1 or X |
| Pad enable of every onfi_dq, sdram_a_dq, sdram_b_dq and usb_data bit | 0 or 1 at every sample |
| onfi_dq of channel c | driven and known when WE# rises with CE# low |
| rgmii_txd of port n | known at both TXC edges while TX_CTL is high |
| usb_data | driven and known at a usb_clk rise with WR# low; released at a usb_clk rise with OE# low |
| sdram_*_ba and addr | known with every command other than NOP (only A10 and A8..A0 for READ and WRITE, only A10 and BA for PRECHARGE) |
| sdram_*_dq | driven and known over every write burst, for each byte that DQM does not mask |

A data bus may therefore be X while its pad is released or while no strobe or command qualifies it. The pad enable
is read from the T input of each bus pad (named in `netlist_probes.svh`, which tb/netlist/prepare_netlist.py writes
from the netlist).

## Runs

The machine was shared with other jobs, and the runs on commit 5e2576b ran side by side.

| Netlist | Checks | Result | Compile | Run | Total |
|---|---|---|---|---|---|
| `make synth` output, synthesized while HEAD was 0ff402a (RTL as in 5d1047c) | 228 | 226 passed, 2 failed | 89 s | 679 s for 27.7 µs | 13 min 27 s |
| clean export of commit 5e2576b | 228 | 226 passed, 2 failed | 113 s | 674 s for 27.7 µs | 13 min 41 s |
| the same with usb_rd_n forced unknown | 228 | 225 passed, 3 failed | | 682 s | 13 min 39 s |
| `make synth` output of a clean clone of commit 756f960 (MDC and MDIO through OBZ and BB) | 228 | 228 passed, 0 failed | | 620 s for 27.7 µs | |
| `make synth` output of a snapshot of commit 6bcb828 (reset copies, ONFI bus engine without reset) | 228 | 228 passed, 0 failed | | 590 s for 27.7 µs | 11 min 17 s |
| `make synth` output of a snapshot of commit d21370b (power-fail filter, LED 3, stop drain, first erases) | 228 | 228 passed, 0 failed | | 586 s for 27.7 µs | |
| `make synth` output of commit 813a83b (frame cut, erase cut-off, release check, decoder-side cut) | 228 | 228 passed, 0 failed | | 448 s for 27.7 µs | |
| `make synth` output of commit 68aa9f5 (preparation, reserve, moved flush deadline) | 228 | 228 passed, 0 failed | | 443 s for 27.7 µs | |
| small image with the recorder's pins (`make netlist-4state-selftest`) | 228 | 228 passed | | 7 s | |
| the same with onfi_ce_n[0] or sdram_b_dq[3] forced unknown | 228 | 227 passed, 1 failed each | | | |

The netlist does not record its commit; for the first two rows the working tree may have held changes that were not
committed. The run of 756f960 used the netlist that the CI suite synthesized in a clean clone of that commit. It
shows the pads of phy_mdc and phy_mdio released, which the earlier netlists drove with an unknown value.

In both runs the PLL domains left reset at 0.915 µs and the last reset net (of the bridge) at 17.71 µs, so 26,797
samples were taken up to 27.71 µs. Icarus simulated about 2.5 µs of the image per minute, so the run takes about 13
minutes against the aim of ten. The newer netlist has 123,223 cells after 4,767 buffers were added.

In both netlists the two failures are phy_mdc and phy_mdio, which show X from the first sample. The RTL assigns
both a constant `1'bz`, and synthesis turned each into an output pad with no enable and an undefined input
(TRELLIS_IO with DIR OUTPUT, I = x, T unconnected). The image therefore drives both pins instead of releasing them. phy_reset_n is
released as specified (its pad has an enable). Every other control output was 0 or 1 at every sample, every bus pad
enable was known, and DQ was driven and known at every WE# rise with CE# low (56 in the newer netlist, 48 in the
older one).

The run of 6bcb828 checks that the ONFI bus engine and pin registers, which now start from their initial values and
take no reset, drive every ONFI control pin known from the first sample; DQ was driven and known at all 56 WE# rises.

## Not covered by the run

* No SDRAM command was issued within the 27.7 µs, so the SDRAM address and write-data rules saw no event. The
  controllers first wait out the SDRAM power-up time. A run to the end of SDRAM initialization needs several hundred
  microseconds, about two hours at the measured rate.
* No frame, register request or flash data transfer is offered, so RGMII TXD and usb_data saw no qualifying edge.
* Outputs before the PLL domains leave reset are not checked.
* Only one reset per domain is seen (the one at power-up), not a reset of one domain alone.

## Deviations from the library

* yosys's cells_sim.v includes cells_ff.vh and cells_io.vh a second time unless `NO_INCLUDES` is defined, so the
  compile defines it.
* yosys's DP16KD has parameters but no behaviour, so every block RAM is simulated by tb/netlist/netlist_dp16kd.sv.
  It covers the modes of the image (both ports of one width of 1, 2, 4, 9, 18 or 36 bits, NOREG, no initial
  contents) and stops the run with a FAIL line on any other mode.
* Icarus walks every generated scope of a module once per instance of that module. With the library's TRELLIS_FF
  (two generate blocks), elaboration grew with the square of the flip-flop count: 2,000 flip-flops took 6.6 s,
  4,000 took 21.5 s and 8,000 took 79 to 121 s, and the image (63,445 flip-flops) had not elaborated after 38
  minutes (17 minutes with the high-fanout nets split). tb/netlist/netlist_trellis_ff.sv has the same behaviour
  without generate blocks and is used by default (`run_netlist_x.py --library-flops` keeps the library model).
* Icarus also walks a net's pins once per connection, so the 798 nets with more than 32 loads are split by 6,379
  zero-delay buffers before compilation. Every flip-flop model updates through a non-blocking assignment, so a clock
  edge still reaches every flip-flop before any output changes.
* The library pad model computes its enable in an `always @(*)` block that Icarus never runs while T is constant, so
  that every output pad drove X. The testbench forces and releases T of every pad at 1 ps to run it once.
* The project's IDDRX1F, ODDRX1F and EHXPLLL models do not declare GSR, INT_LOCK_STICKY, PLL_LOCK_DELAY,
  REFIN_RESET and SYNC_ENABLE, and declare PLL_LOCK_MODE as a string while the netlist passes an integer. Icarus
  refuses these overrides, so yosys removes them (`setparam -unset`) before the netlist is written. All of them are at
  their defaults in the image.
* Synthesis left 19 reset names on nets without a driver (for example `channels[0].flash.onfi_rst`, whose loads moved
  to a merged synchronizer). Only driven reset nets are followed.
