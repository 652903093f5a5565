# Power-fail reserve and prepared start (68aa9f5, dbeb6f7)

## Cause

The power-fail budget retries one failed program on an erased block pair of its LUN, but the manager did not
always hold one. A recording logged frames from the record write while every LUN was still erasing its first block
pair, so a program that failed early in a flush had nowhere to go and the flush end dropped to it. LUN 0 of
channels 0 and 1 erased the index pair, its first pair and, after a failure, another pair one after the other, so a
power fail in the first 11.45 ms after the request cut the run on those channels, and within 4.60 ms left channel 0
with no run at all. In steady state the LUN whose erase ahead was aborted at power fail, or that had just opened its
spare at a block boundary, held no erased pair either.

## Fix

- Every LUN keeps two erased block pairs ahead of its open one, the reserve and the spare. A new block pair and a
  retry both open the reserve, and the spare then becomes the reserve.
- A record write first runs a preparation: all LUNs erase their reserve and spare at once, and LUN 0 of channels 0
  and 1 the index pair. Frames are logged once MODE reads record, 18 ms later at the assumed 6 ms erase.
- No erase starts after power fail, so the erase cut-off of 813a83b is gone.

The review of the change worked one failed program through the steady-state flush and found that the retry, which
goes ahead of the later pairs of its LUN, pushed the last pair of the channel past the 13.4 ms flush deadline. The
budget model, reworked for the reserve, showed the same cases. The first failed program or channel reset in the flush,
or in the 4.56 ms before power fail, now moves the deadline once by FLUSH_RETRY (2.28 ms).

## Runs

`make power-fail-budget` at 68aa9f5:

```
  each of 456 programs failed in turn, the manager passing over busy LUNs: closing index after 17.74 ms at worst
  failed programs without a reserve on their LUN, also where the erase ahead was aborted: 0
  runs cut short: 0
  worst: power fail 29.30 ms after logging starts, program of page 615 on LUN 2 of channel 7 failed +2.28 ms from power fail, closing index after 17.50 ms
Worst case 19.10 ms against the 20 ms hold-up: fits
power-fail-budget: the assumed figures fit, one pair ahead and a fixed deadline do not
```

| Case | Before (aa5f2b8 and its budget at a43f94e) | Deadline kept (`--fixed-deadline`) | After (68aa9f5) |
|---|---|---|---|
| Failed first erase, LUN 0 of channel 0 or 1 | run cut for power fail within 11.45 ms, none within 4.60 ms | logging starts at 24 ms, no run cut | logging starts at 24 ms, no run cut |
| One failed program, start of a recording | run cut until every LUN has a spare (33.25 ms) | 33 runs cut | none cut, 17.50 ms |
| One failed program, steady state | run cut on the LUN of the aborted erase | 72 of 456 cut | none cut, 17.74 ms |

Top-level scenarios (doc/test_plan.rst), each failing on aa5f2b8:

| Scenario | aa5f2b8 | New RTL |
|---|---|---|
| pfail_program_first (CI) | run of 2 of 5 closed pages | pass, 780 checks |
| pfail_prepare (CI) | 43 failures, logging from the write | pass, 2,374 checks |
| pfail_first_erase_ch0 (long) | no page programmed, no closing index | pass, 636 checks |
| pfail_first_erase_ch1 (long) | run of 1 of 4 closed pages | pass, 636 checks |
| pfail_ahead_retry (long) | run of 80 of 105 closed pages | pass, 8,243 checks |

The new-RTL column of the long scenarios ran on RTL snapshots before the deadline change; their runs on dbeb6f7 are
recorded in runs/top-scenarios.md. `make manager-selfcheck` at 68aa9f5: 25 passed, 0 failed on seeds 1 to 3.
`make model` at dbeb6f7: 16 passed, 0 failed.

## Not checked

Two faults in one flush, the last block pair of a LUN, the early-close table after domain resets, and the counter
clear at the record write have no test (README, known issues). The 20 ms hold-up at full size rests on the budget;
PFAIL-FULL is not built.
