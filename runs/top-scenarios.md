# Top-level scenarios for the mode-change and power-fail faults

Seven scenarios were added to the top-level testbench (tb/top/scenarios_mode.svh and scenarios_power.svh) and run
with `tb/top/run_scenarios.py` on the Verilator builds of the testbench, first on the RTL of 2785394 and then on the
tree of d21370b (ring4096 and ring16 builds, arguments from tests/cases/top/ci.txt).

| Scenario | Fault | 2785394 | d21370b |
|---|---|---|---|
| replay_again | replay after a completed replay lost, later recordings empty | 11 failed | 2,490 passed |
| stop_mid_frame | frame in reception at the stop logged in the next recording | 28 failed | 1,686 passed |
| stop_drops | drop marker lost for a frame that commits after the stop | 3 failed | 6,779 passed |
| replay_wrap | every frame sent at once when the time base passes 2^64 | 34 failed | 2,778 passed |
| pfail_early | power fail during the first erases: no page programmed, no index | 15 failed | 3,518 passed |
| pfail_glitch | a 4 ns glitch on power_fail_n ends the recording | 9 failed | 4,637 passed |
| led_errors | LED 3 shows ring full and power fail instead of ERRORS | 4 failed | 4,040 passed |

Lines from the runs on 2785394:

```
replay 2, 0 ns after idle: PORT_SENT(0) 0, expected 10
frame 17, in reception at the stop, is not in recording 1
no drop marker before frame 3841, PORT_DROPS(0) 75
PORT_LATE(0) 6, expected 0
STATUS 0x12 after the flush; PAGES_PROGRAMMED 0
STATUS 0x13 after a 4 ns pulse
program failure: led reads 0x1 before ERRORS is read, LED 3 dark
```

The whole CI list on d21370b: 16 passed, 0 failed, 2 known failures (sys_reset and power_fail, on the unbuilt
power-up index read). The testbench's erase rule was rewritten for the first erases: with the old rule every
scenario failed one check ("erases issued to a channel with an erase open").

## The top-level step fails CI

A copy of the CI list with rec_replay's time-out cut to 300 µs was run with the known-failure list:

```
top: rec_replay: FAIL (exit status 1), 192 checks passed, 1 failed, 19 s
    300001000 FAIL T52 scenario step: time-out after 300 us of simulated time
  sys_reset        known failure (the power-up index read and rebuild from page headers are not built)
0 passed, 1 failed
exit 1
```

`make test-top-runner` repeats the rule on a stand-in binary in CI: a listed failure passes, and an unlisted
failure, a listed scenario that passes and a listed scenario that crashes each fail.

## Long list

lp01, lp02, lp05, lp06, lp08 and lp09 pass on d21370b. lp07 times out in its replay after 20 ms of simulated time and
lp10 fails one check (a pair of channel 0 dispatched again to the same page); both also fail with the RTL of 2785394,
and are listed in the README.

## Frame cut, erase cut-off and the release check (615de62 to 813a83b)

Two scenarios were added, stop_jabber to the CI list and pfail_erase_late to the long list, and every scenario now
fails on an erase taken later than FLUSH_DEADLINE − ERASE_CUTOFF + 16 cycles after the manager sees power fail.

| Scenario | Fault | cb795e8 | eb56c4f | 813a83b |
|---|---|---|---|---|
| stop_jabber | a PHY holding RX_DV high keeps a stop from ending | 2 failed (T44, time-out) | 2,902 passed | 2,902 passed |
| pfail_erase_late | a first-erase retry 11.8 ms after power fail; then no closing index after the deadline | 3 failed | 5 failed | 411 passed |
| lp07 (long list) | a buffer restart during a decoder stall hangs the read | time-out after 20 ms (1,121 s) | 5,561 passed | 5,564 passed |
| lp10 (long list) | stimulus without two pairs in flight at the reset | 1 failed | not run | 12,366 passed (flash at 0.05) |

```
cb795e8  FAIL T44 mode returns to idle: MODE did not read idle with BUSY clear within 1490 us of the idle write
cb795e8  FAIL T51 power fail: last erase taken 11.813 ms after power_fail_n asserted, cut-off 7.401 ms
eb56c4f  FAIL T51 power fail: STATUS 0x12 after the flush
eb56c4f  FAIL T06 counters: PAGES_PROGRAMMED 0, 1 pages in the run
813a83b  SCENARIO pfail_erase_late: PASS (411 passed, 0 failed, 14.6 min; closing index 15.74 ms after power fail)
```

On eb56c4f page 0 completed 13.77 ms after power fail, after the flush deadline, and the 64-cycle settle ended
before the engine's next release check, so the closing index was skipped with PAGES_PROGRAMMED 0. The settle now
waits for two release checks that find nothing (813a83b). The CI list on 813a83b: 17 passed, 0 failed, 2 known
failures (sys_reset, power_fail), run with five jobs beside the place and route.

lp10 failed because its stimulus never had two pairs of channel 0 in flight at the reset (only pair 16 was
dispatched when the reset came, with the flash at 0.2 of the assumed times). It now runs at 0.05 and checks that
precondition, which holds on 813a83b.

## Preparation and reserve (68aa9f5, dbeb6f7)

Four scenarios were added for the power-fail faults of a recording's first erases and of a failed program without
an erased block pair (runs/power-fail-reserve.md). They were run on the committed RTL of aa5f2b8 and on the RTL of
the preparation and the reserve; the long-list runs below are of dbeb6f7, the CI-list runs of the same RTL files.

| Scenario | List | aa5f2b8 | dbeb6f7 |
|---|---|---|---|
| pfail_program_first | CI | 5 failed, a run of 2 of 5 closed pages | 780 passed |
| pfail_prepare | CI | 43 failed, logging from the write | 2,374 passed |
| pfail_early (rewritten) | CI | 12 failed, 3 erases taken up to 12,254 cycles after power fail | 1,655 passed |
| pfail_first_erase_ch0 | long | 10 failed, no page programmed, no closing index | 636 passed, 1,377 s |
| pfail_first_erase_ch1 | long | 6 failed, a run of 1 of 4 closed pages | 636 passed, 1,398 s |
| pfail_ahead_retry | long | at least 4 failed, a run of 80 of 105 closed pages (stopped after 16 minutes) | 8,243 passed, 1,092 s |

```
pfail_first_erase: erase failed 12.015 ms and repeated 18.019 ms after the write, MODE read record after 24.023 ms
pfail_first_erase: closing index programmed 3.954 ms after power fail
pfail_ahead_retry: 1 of 1 aimed power fails hit a LUN with an erase ahead in flight
pfail_ahead_retry: closing index programmed 1.512 ms after power fail
```

pfail_erase_late is gone: it expected the run to end at page 1, which was the fault. The erase rules of the
testbench now count erases between the accepted record write and record_start as the preparation's, and any later
erase as an erase ahead, so the committed RTL of aa5f2b8 fails them in every scenario. An earlier form of
pfail_ahead_retry at 100% of line rate failed on PORT_LATE(1) 2, above the rated burst; its cause was not looked into.
