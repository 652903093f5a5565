# Murphi runs of the log protocol

The models are model/murphi/log_messages.m and model/murphi/log_dispatch.m, run by `make model`
(model/murphi/run.sh). Tools: Rumur v2025.02.02 (Debian package rumur 2025.02.02-1), gcc 12.4.0 with
`-O2 -mcx16`, verifiers on 15 threads except the planted runs, which use one. The machine has 15 cores and 48 GB
and was shared with other jobs during these runs (load average 14 to 16 in the final run, up to 39 in the earlier
runs), so the times are wall-clock under load.

## Final run

`make model`, with MODEL_OUT set to a separate build folder, 4 min 26 s in all (the sixteen verifiers are compiled
side by side, then run one at a time), 16 passed, 0 failed. The summary follows, with the build folder taken out
of the file names:

```
run                                      states       rules     s  result
log_messages                            3616761    11110668    89  pass
log_dispatch                            3390805     9587696    83  pass
messages_no_inbound_flush                   295         619     0  pass, caught: invariant "at most one erase in flight per channel" failed
messages_no_hold                            369         847     0  pass, caught: invariant "at most one erase in flight per channel" failed
messages_flush_abandons_one_page         502223     1387470    20  pass, caught: deadlock
messages_index_by_start                  103961      336983     3  pass, caught: Assertion failed: messages_index_by_start.m:1093.9-1094.75: closing index names a record whose tail page was not programmed
messages_program_no_match                103918      336839     4  pass, caught: invariant "an acknowledged page has a clean copy at its address" failed
messages_erase_address_match               4011       11814     0  pass, caught: invariant "at most one erase in flight per channel" failed
messages_read_address_match                3098        9615     0  pass, caught: Assertion failed: messages_read_address_match.m:953.5-954.74: ring page overwritten while it is present or owned by another page
messages_log_before_preparation               2           0     0  pass, caught: Assertion failed: messages_log_before_preparation.m:447.3-60: page logged before the preparation ended
messages_one_erased_block                 19092       62282     1  pass, caught: invariant "a retry finds an erased block after at most one fault" failed
messages_no_erase_withdrawal                 66         117     0  pass, caught: Assertion failed: messages_no_erase_withdrawal.m:743.7-57: erase started after power fail
messages_stop_keeps_erases                   69         123     0  pass, caught: Assertion failed: messages_stop_keeps_erases.m:744.7-86: erase started after a stop in the preparation
dispatch_no_interlock                       599        1662     0  pass, caught: invariant "at most one descriptor of a page in flight per attempt" failed
dispatch_no_page_interlock               112949      406488     3  pass, caught: Assertion failed: dispatch_no_page_interlock.m:378.5-107: ring page overwritten while a program of it is in flight
dispatch_no_channel_interlock              6066       16593     0  pass, caught: Assertion failed: dispatch_no_channel_interlock.m:464.5-85: flash page programmed twice without erase
16 passed, 0 failed
```

Both models finish with no error, no deadlock and every liveness constraint proved. Each planted run takes one
rule back and is caught by the check that the rule protects. Every cover was reached:

| Model | Cover | Reached |
|---|---|---|
| log_messages | erase descriptor withdrawn | 634,027 |
| log_messages | power fail during the preparation | 34,544 |
| log_messages | stop during the preparation | 17,308 |
| log_messages | page dispatched again to the reserve in the flush | 94,441 |
| log_messages | reserve opened for a retry while the spare is being erased | 30,556 |
| log_messages | two-plane program dispatched | 59,129 |
| log_messages | page dispatched alone at the end of the recording | 67,661 |
| log_messages | page dispatched again | 161,798 |
| log_messages | erase after the stop for a waiting page | 8,835 |
| log_messages | preparation ends after a failed erase | 62 |
| log_messages | recording given up after an erase had ended | 10,560 |
| log_messages | stale program completion ignored | 133,877 |
| log_messages | program completion taken after its page was given up | 87,824 |
| log_messages | program failure taken | 20,854 |
| log_messages | stale erase completion ignored | 293,439 |
| log_messages | erase completion taken after a reset notice | 182,970 |
| log_messages | erase failure taken | 40,445 |
| log_messages | stale read page written but not marked present | 12,748 |
| log_messages | repeated read marked present | 8,062 |
| log_messages | flush ended at a page it could not program | 29,975 |
| log_messages | closing index with pages past the flush end | 28,493 |
| log_messages | closing index after a page that holds no record end | 10,237 |
| log_messages | rebuild finds more pages than were released | 8,989 |
| log_dispatch | stale completion ignored | 186,595 |
| log_dispatch | program failure retires a block | 29,796 |
| log_dispatch | reset walk gives up an issued page | 571,476 |
| log_dispatch | requests in S1 and S2 for one channel | 513,021 |
| log_dispatch | a waiting page held back by the interlock | 1,413,506 |

## Prepared start and the reserve

The protocol changed so that a recording begins with a preparation, in which every LUN erases its reserve and its
spare before any page is logged, and each LUN keeps two erased blocks ahead of its open block. No erase starts after
power fail or after a write of idle during the preparation, and an erase descriptor that no channel has taken is
withdrawn. log_messages was changed to match, and these checks were added: no page is logged before the preparation
ends, no channel takes an erase after power fail or after a stop in the preparation, a recording given up in the
preparation holds no page and no closing index, and after at most one fault a page that must be programmed again
finds an erased block on its channel. log_dispatch has no erases or pool and was not changed. Its counts are the same
as before.

| Run | Model | States | Time | Result | Conclusion |
|---|---|---|---|---|---|
| 19 | log_messages with first erases, as committed, plus the reserve check | 11,968 | 0 s | a retry finds an erased block after at most one fault | the earlier protocol fails the check with one fault |
| 20 | log_messages with the preparation and two erased blocks ahead | 3,616,761 | 88 s | no error | |
| 21 | as 20, with one erased block kept ahead (planted) | 19,092 | 1 s | a retry finds an erased block after at most one fault | confirms the spare |
| 22 | as 20, logging during the preparation (planted) | 2 | 0 s | page logged before the preparation ended | confirms the check fires |
| 23 | as 20, erase descriptors kept in the FIFO at power fail (planted) | 66 | 0 s | erase started after power fail | confirms the withdrawal |
| 24 | as 20, erase descriptors kept in the FIFO at a stop in the preparation (planted) | 69 | 0 s | erase started after a stop in the preparation | confirms the withdrawal |
| 25 | as 20, the open block not closed by a reset that cuts a page | 2,224,155 | 55 s | no error | rule not needed at this size |
| 26 | as 20, blocks of one row, record start only | 175,571 | 5 s | a retry finds an erased block after at most one fault | depends on time, see below |
| 27 | as 26, the reserve check only after power fail | 213,723 | 7 s | a retry finds an erased block after at most one fault | depends on time, see below |
| 28 | as 20, an erase that ends after power fail leaves its block out of the pool | 4,056,138 | 92 s | no error | the reserve alone carries the retry |
| 29 | as 22, without the check on logging | 223 | 0 s | recording given up in the preparation holds a page | confirms the end check fires |

**Run 19, one fault empties the pool.** The committed model was run with the reserve check added and nothing else
changed. Page 0 closed, the power failed, channel 0 made its first erase, which was allowed after power fail, page 0
was programmed into that block and failed. No erase could start, so the page had no erased block after one fault.
This is the early power fail that shortened the flushed run, now seen in the model.

**Runs 20 to 24, the fix.** With the preparation and two erased blocks ahead, run 20 finds no error. Taking back the
spare (run 21) brings back the same end by another trace: page 0 closes, the power fails, page 0 is dispatched to the
only erased block of channel 0, and an ecc_clk side reset cuts the program. Runs 22 to 24 show that the other checks
fire, and run 29 does the same for the check at the end of a recording given up in the preparation. Runs 21 to 24 are
part of `make model`. The planted run messages_flush_abandons_one_page still ends in a deadlock, but it now takes
two ecc_clk side resets on channel 1, because after one the pair goes to the reserve.

**Run 25, a reset that cuts a page.** In the new protocol a pair cut short by a reset goes to page 0 of the reserve,
and the model closes the open block when the manager takes the notice. Without that rule the cut page takes the next
row of its block, which is also erased, and the run finds no error. The model therefore does not show that the rule
is needed.

**Runs 26 and 27, a block boundary before the spare is erased.** With 2 rows per block no channel reaches a block
boundary without a fault, so run 20 never opens the reserve in steady state. With one row per block, channel 0
opened its reserve for pages 0 and 2, and page 4 opened the remaining reserve at the next boundary before the erase
of the next spare had started. An ecc_clk side reset then left page 4 with no erased block (run 26). Before power fail
the manager could still erase a block for it, so run 27 checks the reserve only after power fail. There the power
failed between the two boundaries, page 4 opened the reserve in the flush, and one reset again left it with no
erased block. The model, like the manager, opens the reserve at a boundary whether or not the spare is erased. The
manager relies on time: two boundaries of one LUN are 256 rows apart, about 1.07 s at 250 MB/s, while a spare's
erase ends at most 24 ms after the first (30 ms after one failed erase). Runs 26 and 27 are not part of
`make model`, and the margin is not checked by a model.

**Run 28, the erase ahead that power fail aborts.** The manager aborts a running erase ahead at power fail, while
the model lets it end and its block enter the pool. In run 28 a passing erase taken after power fail leaves its
block dirty instead, which is what the abort leaves. No error was found, so the retry in the flush does not depend
on that block. Run 28 is not part of `make model`.

Runs 20 to 29 were run on the final model. The committed model, run again before these changes with the same
command, gave 2,174,665 states, 7,332,465 rules and no error in 58 s, with all twelve runs passing. That matches the
figures of the log protocol chapter. The final run recorded here earlier (2,243,536 states) was from an earlier
version of the model.

## Development runs with first erases

These runs come from the protocol before the preparation, when a recording logged frames while its LUNs made
their first erases. They are kept for the rules they found, which still hold.

| Run | Model | States | Time | Result | Fix | Scenario |
|---|---|---|---|---|---|---|
| 1 | log_messages, first version | 844 | 0 s | at most one erase in flight per channel | reset of either side restarts every crossing into the channel | LP-01 |
| 2 | state flattened | 723 | 0 s | at most one erase in flight per channel | channel accepts nothing until the reset notice is taken | LP-02 |
| 3 | both fixes | 14,999 | 0 s | unexpected program completion | model matched to the stated rule: attempt number alone decides | LP-03 |
| 4 | attempt rule | 2,179,853 | 61 s | liveness violated | flush ends at the first page it cannot program | LP-04 |
| 5 | flush end | 2,216,269 | 55 s | no error | | |
| 6 | read return path kept at onfi_clk reset | 2,243,536 | 62 s | no error | | |
| 7 | completions not matched (planted) | 9,360 | 0 s | an acknowledged page has a clean copy at its address | confirms the attempt check | LP-05 |
| 8 | completions matched on address (planted) | 2,859 | 0 s | at most one erase in flight per channel | attempt number, not address, for erases | LP-06 |
| 9 | as 8, replay only | 1,865 | 0 s | ring page overwritten while it is present | attempt number, not address, for reads | LP-07 |
| 10 | program completions on address only | 2,243,536 | 68 s | no error | address suffices for programs | |
| 11 | log_dispatch, ring of 2, interlock | 104,057 | 3 s | no error | | |
| 12 | as 11, no interlock | 690 | 0 s | at most one descriptor of a page in flight per attempt | interlock on ring slot | LP-08 |
| 13 | as 11, no page interlock | 12,147 | 0 s | ring page overwritten while a program of it is in flight | interlock on ring slot | LP-09 |
| 14 | as 11, no channel interlock | 104,057 | 3 s | no error | model too small, ring grown to 3 | |
| 15 | log_dispatch, ring of 3 | 3,390,805 | 102 s | no error | | |
| 16 | as 15, no channel interlock | 6,901 | 0 s | flash page programmed twice without erase | interlock on channel | LP-10 |
| 17 | log_messages, 3 faults, 5 blocks | 34.4 million | 354 s to explore | no safety error, liveness unfinished | kept out of `make model` | |
| 18 | log_messages, index names the last record that starts in the run (planted) | 3,123 | 0 s | closing index names a record whose tail page was not programmed | confirms the index rule | LP-11 |

Run 1 compiled from 6.2 MB of generated C, and gcc took 3 min 21 s, almost all of it in the state printer for the
nested channel records. The state was then flattened into top-level arrays. The C shrank to 2.4 MB and compiles in
about 25 s. Runs 1 and 2 differ only in that layout.

**Runs 1 and 2, two erases of one block.** In run 1 an erase descriptor of channel 0 was still in the descriptor
FIFO when the ecc_clk side reset. That FIFO has no ecc_clk side, so it kept the descriptor. The manager took the
reset notice, marked the erase as interrupted and erased the block again, and two erases were outstanding. In run 2
the manager sent an erase after the reset but before it had taken the notice, and the notice then repeated it. The
fixes are that a reset of either side restarts every crossing into the channel, including the descriptor FIFO, and
that the channel accepts no descriptor until the manager has taken the notice. Each fix alone leaves the other trace.

**Run 3, a completion the model called unexpected.** Page 0 was reissued after an onfi_clk side reset, its second
attempt passed, and the completion waited in the completion FIFO through an ecc_clk side reset. After the notice the
page was waiting to be reissued, and the model's first rule treated a completion of that attempt as unexpected. The
stated protocol only ignores completions whose attempt number differs from the current one, so the model was stricter
than the protocol. The model now takes a completion of the current attempt whether or not a notice came in between,
and the specification says so. The page is then acknowledged and not programmed a third time.

**Run 4, no closing index.** An onfi_clk side reset on channel 1 lost the completions of pages 1 and 3, and the
manager reissued them as a pair. Power then failed while an erase-ahead erase ran on channel 1, and an ecc_clk side
reset restarted the page path, losing the reissued pair, and turned the finished erase back into an interrupted one.
With no erased page and no erase allowed, the manager gave up page 1 alone. Page 3 then waited for its partner
forever, the flush never ended and no closing index was written. The planted run of `make model` reaches the same
end by a failed program of the pair instead of the first reset. The fix is that giving up a page moves the flush end
down to it, since the index cannot pass that page anyway. An erase interrupted after power fail is not repeated.

**Runs 7 to 10, how completions are matched.** With no matching, a completion that waited in the FIFO through an
ecc_clk side reset acknowledged page 0 while its reissued copy was only queued. Matched on the flash
address, a failing erase completion from before the reset retired a block whose repeated erase was queued, and a
read page from before an onfi_clk side reset set the present bit before the repeated read overwrote the slot. A
repeated erase or read uses the same address, so the attempt number is what separates them. For programs the address
alone gives the same result as the attempt number (run 10), because a reissued page always goes to a fresh page.

**Run 18, the index rule.** With the index taken as the last record that starts in the run, a power fail after
page 0 made the index name record 2, which starts in page 0 and ends in page 1, a page that was never written. The
rule stays as stated: the index names the last record whose final byte lies in the run.

**Runs 11 to 16, the manager pipeline.** The plan states no stall or bypass for the manager, so the first pipeline
model had none. A request reads its page table entry in S0 and writes it in S2, and the block RAM returns old data
beside a write. A page was then dispatched twice with one attempt number (run 12), and a reset walk computed from an
entry read before a completion had landed set a Done page back to Waiting, so the page was released and then
reissued while its slot was being rewritten (run 13). Run 14 passed without the channel interlock only because a
ring of two pages never held two pages of one channel. With a ring of three, two dispatches on one channel in
back-to-back cycles read the same write point and programmed one flash page twice (run 16). The fix is the interlock
in the specification: a request waits while S1 or S2 holds one for the same ring slot, or a dispatch or completion
for the same channel.

## Before and after

| Check | Before | After |
|---|---|---|
| log_messages | at most one erase in flight per channel (844 states) | no error, 2,174,665 states, 58 s (first erases) |
| log_dispatch | at most one descriptor of a page in flight per attempt (690 states) | no error, 3,390,805 states, 83 s |
| log_messages, reserve check | a retry finds an erased block after at most one fault (11,968 states, first erases) | no error, 3,616,761 states, 89 s (preparation) |

## Not checked

- Run 17, with three faults, explored 34.4 million states in 354 s with no safety error, but its liveness proof,
  which Rumur runs on one thread, was still running when the run was stopped at its 1,500 s limit. Its result is
  not counted, and it was not repeated with the preparation.
- The index blocks and their erase in the preparation are not modelled.
- The margin between a block pair filling and its spare's erase (runs 26 and 27) is not checked by any model run.
- What each model leaves out is listed in doc/log_protocol.rst, under Model checking.
- The scenarios LP-01 to LP-11 in tests/cases/log_protocol were written from traces of the protocol with first
  erases. They were not derived again from the new traces, and the four new planted runs have no scenario. No
  testbench was run for this record.
