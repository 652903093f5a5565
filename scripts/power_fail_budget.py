#!/usr/bin/env python3
"""Power-fail flush budget"""

import argparse
import bisect
import itertools
import math
import sys

# Assumed flash figures of the Budgets chapter, in ms
BUS_PAIR = 0.684
BUS_PAGE = 0.342
T_PROG = 1.6
T_RST = 0.5
T_BERS = 6.0
PAIRS = 16

# Flush rules of the flash manager, in ms and pages
ALLOWANCE = 0.05
HOLD_UP = 20.0
FLUSH_PAGES = 256
DEADLINE = 13.4
CHANNELS = 8
LUNS = 4
PAIRS_AHEAD = 2
LATER_AFTER_RETRY = True
SWEEP = 40.0

# The last open page closes only when every port has stopped, and a frame in reception ends at the latest 16,383
# bytes (131 us) after its delimiter
STOP = 0.132

# Log at the ports' line rate: four ports, 125 MB/s each on the wire, a record is a 12-byte header and the frame
# padded to 4 bytes, and a page carries 16,320 bytes of log less up to 11 bytes that cannot hold a record header
PAGE_LOG_BYTES = 16320 - 11
LOG_RATIO = max((12 + size + 3) // 4 * 4 / (size + 20) for size in range(64, 1523))
PAGES_PER_MS = 4 * 125e6 * LOG_RATIO / PAGE_LOG_BYTES / 1000.0


def retry_time():
    return BUS_PAIR + T_PROG


def index_time():
    return BUS_PAGE + T_PROG


def last_program(states, reset_waits_for_bus, pairs=PAIRS, last_ready=0.0):
    # States at power fail: E erasing ahead, A transferring a pair, B and C in tPROG
    free = {}
    bus = 0.0
    for lun, state in enumerate(states):
        if state == "A":
            bus = BUS_PAIR
            free[lun] = BUS_PAIR + T_PROG
        elif state == "B":
            free[lun] = T_PROG
        elif state == "C":
            free[lun] = T_PROG - BUS_PAIR
    erasing = states.index("E")
    free[erasing] = (bus if reset_waits_for_bus else 0.0) + T_RST

    # Issue the flush pairs in fixed rotation, one bus transfer at a time
    last = 0.0
    for pair in range(pairs):
        lun = pair % 4
        start = max(bus, free[lun])
        if pair == pairs - 1:
            start = max(start, last_ready)
        bus = start + BUS_PAIR
        free[lun] = bus + T_PROG
        last = max(last, free[lun])
    return last


def preparation(extra_erase=None):
    # Erase end of every LUN, all LUNs at once, each LUN one erase after the other; LUN 0 of channels 0 and 1 also
    # erases the index pair, and a failed erase other than the index erase costs one more erase on its LUN
    ends = {}
    for channel in range(CHANNELS):
        for lun in range(LUNS):
            erases = PAIRS_AHEAD + (channel < 2 and lun == 0) + ((channel, lun) == extra_erase)
            ends[channel, lun] = [T_BERS * (step + 1) for step in range(erases)]
    return ends


def wp_after_power_fail(ends):
    # No erase starts once power fail is seen, after the glitch filter, and the erases in flight run to their end
    ready = max(end[-1] for end in ends.values())
    worst = 0.0
    for step in range(round(ready * 100) + 1):
        fail_at = step * 0.01
        seen = fail_at + ALLOWANCE
        finish = max([fail_at] + [end for lun in ends.values() for end in lun if end - T_BERS < seen < end])
        worst = max(worst, finish - fail_at)
    return worst


class Channel:
    """One channel from the start of logging, as the manager drives it."""

    __slots__ = ("channel", "bus", "free", "pair", "spares", "opened", "erase", "current", "retry", "lost",
                 "missing", "stopped", "flushing", "fail_at", "pages_closed", "end", "deadline")

    def __init__(self, channel):
        self.channel = channel
        self.bus = 0.0
        self.free = [0.0] * LUNS
        self.pair = [0] * LUNS
        self.spares = [[0.0] * PAIRS_AHEAD for _ in range(LUNS)]
        self.opened = [False] * LUNS
        self.erase = None
        self.current = [None] * LUNS
        self.retry = None
        self.lost = None
        self.missing = None
        self.stopped = False
        self.flushing = False
        self.fail_at = math.inf
        self.pages_closed = math.inf
        self.end = math.inf
        self.deadline = math.inf

    def copy(self):
        other = Channel.__new__(Channel)
        other.channel = self.channel
        other.bus = self.bus
        other.free = self.free[:]
        other.pair = self.pair[:]
        other.spares = [spares[:] for spares in self.spares]
        other.opened = self.opened[:]
        other.erase = self.erase
        other.current = self.current[:]
        other.retry = self.retry
        other.lost = self.lost
        other.missing = self.missing
        other.stopped = self.stopped
        other.flushing = self.flushing
        other.fail_at = self.fail_at
        other.pages_closed = self.pages_closed
        other.end = self.end
        other.deadline = self.deadline
        return other

    def closed_at(self, page):
        if page == self.pages_closed - 1:
            return self.fail_at + STOP
        return (page + 1) / PAGES_PER_MS

    def undispatched(self):
        return min(16 * (4 * self.pair[lun] + lun) + self.channel for lun in range(LUNS))

    def fail(self, lun, page, at):
        # Retry on the reserve, an erased pair that the LUN holds besides its open one
        if self.spares[lun] and self.spares[lun][0] <= at:
            self.retry = (at, lun, page)
            if self.flushing and LATER_AFTER_RETRY:
                self.deadline = self.fail_at + DEADLINE + retry_time()
        else:
            self.missing = (lun, page, at)
            self.lost = page

    def next_work(self):
        best = None
        bus = self.bus
        flushing = self.flushing
        retry = self.retry
        ahead_until = self.erase[2] if self.erase else 0.0
        for lun in range(LUNS):
            free = self.free[lun]
            if bus > free:
                free = bus

            # Erase ahead, one per channel, ranked before programs and never after power fail
            if not flushing and self.opened[lun] and len(self.spares[lun]) < PAIRS_AHEAD:
                start = free if free > ahead_until else ahead_until
                if best is None or start < best[0] or (start == best[0] and best[1] > 3):
                    best = (start, 3, 0, lun, "erase", 0.0)

            # A retry goes before the later pairs of its LUN
            if retry is not None and retry[1] == lun:
                start = free if free > retry[0] else retry[0]
                if best is None or (start, 4, retry[2]) < best[:3]:
                    best = (start, 4, retry[2], lun, "retry", BUS_PAIR)
                continue
            if self.stopped:
                continue

            page = 16 * (4 * self.pair[lun] + lun) + self.channel
            partner = page + 8
            if flushing:
                if page >= self.end:
                    continue
                if partner < self.end:
                    size, data = BUS_PAIR, self.closed_at(partner)
                else:
                    size, data = BUS_PAGE, max(self.closed_at(page), self.fail_at)
            else:
                size, data = BUS_PAIR, (partner + 1) / PAGES_PER_MS
            if not self.opened[lun] and self.spares[lun][0] > data:
                data = self.spares[lun][0]
            start = free if free > data else data
            if best is None or start < best[0] or (start == best[0] and (4, page) < best[1:3]):
                best = (start, 4, page, lun, "first", size)
        return best

    def run(self, until=math.inf, record=None):
        while True:
            work = self.next_work()
            if work is None or work[0] >= until:
                return
            if record is not None:
                record.append((work[0], self.copy()))
            start, _, page, lun, kind, size = work
            if kind == "erase":
                end = start + T_BERS
                self.spares[lun].append(end)
                self.free[lun] = end
                self.erase = (lun, start, end)
                continue

            # No first dispatch after the flush deadline, retries still go
            if kind == "first" and start > self.deadline:
                self.stopped = True
                continue
            self.bus = start + size
            end = self.bus + T_PROG
            self.free[lun] = end
            self.current[lun] = (page, end)
            if kind == "retry" or not self.opened[lun]:
                self.spares[lun].pop(0)
                self.opened[lun] = True
            if kind == "retry":
                self.retry = None
            else:
                self.pair[lun] += 1

    def power_fail(self, fail_at, pages_closed, end):
        self.flushing = True
        self.fail_at = fail_at
        self.pages_closed = pages_closed
        self.end = min(end, pages_closed)
        self.deadline = fail_at + DEADLINE + (retry_time() if LATER_AFTER_RETRY and self.retry else 0.0)

        # Abort the erase ahead in flight with RESET LUN, behind the transfer in progress; the LUN keeps its reserve
        if self.erase is not None and self.erase[1] < fail_at < self.erase[2]:
            lun = self.erase[0]
            self.free[lun] = max(fail_at, self.bus) + T_RST
            self.spares[lun].remove(self.erase[2])
            self.erase = None

    def outcome(self):
        # Last busy LUN, and the first page of this channel that the flush leaves unprogrammed
        first = self.undispatched()
        if self.lost is not None:
            first = min(first, self.lost)
        return max([self.fail_at] + self.free), first


class Timeline:
    """One channel from the start of logging without power fail, with the state before every command."""

    def __init__(self, channel, until, failed=None):
        self.channel = channel
        self.states = []
        state = channel.copy() if isinstance(channel, Channel) else Channel(channel)
        if failed is not None:
            state.fail(*failed)
        state.run(until, self.states)
        self.states.append((math.inf, state))
        self.starts = [start for start, _ in self.states]

    def at(self, instant):
        return self.states[bisect.bisect_left(self.starts, instant)][1].copy()

    def programs(self):
        # Programs of the timeline as (LUN, page, end), in order of their start
        done = []
        for (_, before), (_, after) in zip(self.states, self.states[1:]):
            for lun in range(LUNS):
                if after.current[lun] is not None and after.current[lun] != before.current[lun]:
                    done.append((lun,) + after.current[lun])
        return done


def steady_channel(states):
    # A channel long into a recording, every page closed, at power fail: E erasing ahead, A transferring a pair, B
    # and C in tPROG, and the next pair on LUN 0
    fail_at = 1000.0
    channel = Channel(0)
    base = 1000
    channel.pair = [base // 4] * LUNS
    channel.opened = [True] * LUNS
    channel.spares = [[0.0] * PAIRS_AHEAD for _ in range(LUNS)]
    for lun, state in enumerate(states):
        page = 16 * (base - 4 + lun)
        if state == "A":
            channel.bus = fail_at + BUS_PAIR
            channel.free[lun] = channel.bus + T_PROG
        elif state == "B":
            channel.free[lun] = fail_at + T_PROG
        elif state == "C":
            channel.free[lun] = fail_at + T_PROG - BUS_PAIR
        else:
            channel.erase = (lun, fail_at - 1e-6, fail_at - 1e-6 + T_BERS)
            channel.free[lun] = channel.erase[2]
            channel.spares[lun] = [0.0] * (PAIRS_AHEAD - 1) + [channel.erase[2]]
            continue
        channel.current[lun] = (page, channel.free[lun])
    channel.power_fail(fail_at, math.inf, 16 * base + FLUSH_PAGES)
    return channel


def failed_programs(before, record):
    # Programs in flight at power fail or dispatched in the flush, as (LUN, page, failure), each with the state to
    # go on from
    starts = [start for start, _ in record]
    programs = [(lun,) + before.current[lun] for lun in range(LUNS)
                if before.current[lun] is not None and before.current[lun][1] > before.fail_at]
    for (_, first), (_, second) in zip(record, record[1:]):
        programs += [(lun,) + second.current[lun] for lun in range(LUNS) if second.current[lun] != first.current[lun]]
    for lun, page, at in programs:
        state = record[bisect.bisect_left(starts, at)][1].copy()
        state.fail(lun, page, at)
        yield (lun, page, at), state


def steady_failures():
    # Worst closing index over every LUN state order and every failed program, the failures that cut the run and
    # those that find no reserve
    worst = (0.0, None)
    cut = []
    missing = []
    count = 0
    for order in sorted(set(itertools.permutations("EABC"))):
        channel = steady_channel(order)
        before = channel.copy()
        record = []
        flush(channel, record)
        record.append((math.inf, channel))
        for failure, state in failed_programs(before, record):
            count += 1
            last, first = flush(state)
            total = last - state.fail_at + index_time() + ALLOWANCE
            worst = max(worst, (total, ("".join(order),) + failure))
            if first < state.end:
                cut.append(("".join(order),) + failure)
            if state.missing is not None:
                missing.append(("".join(order),) + failure)
    return worst, cut, missing, count


def flush(state, record=None):
    state.run(math.inf, record)
    return state.outcome()


def combine(fail_at, pages_closed, end, outcomes):
    last = max(outcome[0] for outcome in outcomes)
    named = min([min(pages_closed, end)] + [outcome[1] for outcome in outcomes])
    total = last + (index_time() if named > 0 else 0.0) - fail_at + ALLOWANCE
    return total, named


def sweep_instants(until):
    # Every 10 us, and just after every page closes, where the backlog steps up
    return sorted({step * 0.01 for step in range(0, round(until * 100) + 1)}
                  | {page / PAGES_PER_MS + 1e-6 for page in range(1, math.floor(until * PAGES_PER_MS) + 1)})


def sweep(until):
    # Runs without power fail, the same for every instant until it
    horizon = until + 0.01
    timelines = [Timeline(channel, horizon) for channel in range(CHANNELS)]

    # Runs with one failed program before power fail, each to the end of its retry
    failed = []
    for timeline in timelines:
        for lun, page, at in timeline.programs():
            if at >= until:
                continue
            altered = Timeline(timeline.at(at), horizon, (lun, page, at))
            # A failure that finds no reserve has no retry, so count it for one erase and one retry after it
            retried = next((state.current[lun][1] for _, state in altered.states
                            if state.current[lun] is not None and state.current[lun][0] == page
                            and state.current[lun][1] > at), at + T_BERS + retry_time())
            failed.append((at, retried, timeline.channel, lun, page, altered))

    results = []
    for fail_at in sweep_instants(until):
        pages_closed = math.floor(fail_at * PAGES_PER_MS) + 1
        states = [timeline.at(fail_at) for timeline in timelines]
        end = min(state.undispatched() for state in states) + FLUSH_PAGES
        records = []
        outcomes = []
        for state in states:
            state.power_fail(fail_at, pages_closed, end)
            record = []
            before = state.copy()
            outcomes.append(flush(state, record))
            record.append((math.inf, state))
            records.append((before, record))
        total, named = combine(fail_at, pages_closed, end, outcomes)
        result = {"fail_at": fail_at, "total": total, "named": named, "full": min(pages_closed, end),
                  "failures": 0, "missing": [], "short": [], "worst": (total, None)}

        # Fail each program in flight at power fail or dispatched in the flush, on its own channel only
        for channel, (before, record) in enumerate(records):
            for failure, state in failed_programs(before, record):
                note(result, fail_at, pages_closed, end, outcomes, channel, state, (channel,) + failure)

        # Failures before power fail whose retry has not ended; a retry still waiting can lower the flush end
        lowest = [state.undispatched() for state in states]
        others = {end: outcomes}
        for at, retried, channel, lun, page, altered in failed:
            if at < fail_at <= retried:
                state = altered.at(fail_at)
                moved = min(lowest[:channel] + [state.undispatched()] + lowest[channel + 1:]) + FLUSH_PAGES
                if moved not in others:
                    others[moved] = []
                    for timeline in timelines:
                        normal = timeline.at(fail_at)
                        normal.power_fail(fail_at, pages_closed, moved)
                        others[moved].append(flush(normal))
                state.power_fail(fail_at, pages_closed, moved)
                note(result, fail_at, pages_closed, moved, others[moved], channel, state, (channel, lun, page, at))
        results.append(result)
    return results, timelines


def note(result, fail_at, pages_closed, end, outcomes, channel, state, failure):
    outcome = flush(state)
    changed = outcomes[:channel] + [outcome] + outcomes[channel + 1:]
    total, named = combine(fail_at, pages_closed, end, changed)
    result["failures"] += 1
    if state.missing is not None:
        result["missing"].append(failure)
    if named < min(pages_closed, end):
        result["short"].append(failure)
    if total > result["worst"][0]:
        result["worst"] = (total, failure)


def main():
    global T_BERS, T_PROG, PAIRS_AHEAD, LATER_AFTER_RETRY

    parser = argparse.ArgumentParser(description="Power-fail flush budget on the assumed flash figures")
    parser.add_argument("--erase-ms", type=float, help="erase time instead of the assumed 6 ms")
    parser.add_argument("--program-ms", type=float, help="program time instead of the assumed 1.6 ms")
    parser.add_argument("--pairs-ahead", type=int, help="erased block pairs a LUN keeps ahead instead of 2")
    parser.add_argument("--fixed-deadline", action="store_true",
                        help="keep the flush deadline where it is after a failed program")
    options = parser.parse_args()
    if options.erase_ms is not None:
        T_BERS = options.erase_ms
        print(f"Erase time {T_BERS:.2f} ms instead of the assumed figure")
    if options.program_ms is not None:
        T_PROG = options.program_ms
        print(f"Program time {T_PROG:.2f} ms instead of the assumed figure")
    if options.pairs_ahead is not None:
        PAIRS_AHEAD = options.pairs_ahead
        print(f"{PAIRS_AHEAD} erased block pairs ahead of the open one instead of 2")
    if options.fixed_deadline:
        LATER_AFTER_RETRY = False
        print(f"Flush deadline {DEADLINE:.2f} ms also after a failed program")
    errors = []

    print("Steady state, one erase ahead per channel aborted at power fail:")
    orders = sorted(set(itertools.permutations("EABC")))
    steady = 0.0
    for waits, name in ((False, "RESET LUN at power fail"), (True, "RESET LUN after the transfer in progress")):
        worst = max(orders, key=lambda order: last_program(order, waits))
        steady = max(steady, last_program(worst, waits))
        print(f"  {name}: last tPROG {last_program(worst, waits):.2f} ms (LUN states {''.join(worst)})")

    # Check runs that end with the open page, which waits for the stop
    stopped = max(last_program(order, waits, pairs, STOP) for order in orders for waits in (False, True)
                  for pairs in range(1, PAIRS + 1))
    steady = max(steady, stopped)
    print(f"  runs of 1 to {PAIRS} pairs that end with the open page, closed {STOP:.3f} ms after power fail: "
          f"last tPROG {stopped:.2f} ms")
    steady_total = ALLOWANCE + steady + retry_time() + index_time()
    print(f"  with the allowance, one retry and the closing index: {steady_total:.2f} ms")
    if steady_total > HOLD_UP:
        errors.append(f"steady state {steady_total:.2f} ms")

    # Fail each program in turn, with the manager's dispatch, which passes over a busy LUN
    (steady_failed, failure), cut, missing, count = steady_failures()
    order, lun, page, at = failure
    print(f"  each of {count} programs failed in turn, the manager passing over busy LUNs: closing index after "
          f"{steady_failed:.2f} ms at worst (LUN states {order}, pair {(page - 16000) // 16} on LUN {lun} failed)")
    print(f"  failed programs without a reserve on their LUN, also where the erase ahead was aborted: {len(missing)}")
    print(f"  runs cut short: {len(cut)}")
    for order, lun, page, at in cut[:3]:
        print(f"    LUN states {order}, pair {(page - 16000) // 16} on LUN {lun} failed {at - 1000.0:.2f} ms after "
              f"power fail")
    if missing:
        errors.append(f"{len(missing)} steady-state failed programs without a reserve")
    if cut:
        errors.append(f"{len(cut)} steady-state runs cut short after a failed program")
    if steady_failed > HOLD_UP:
        errors.append(f"steady state with a failed program {steady_failed:.2f} ms")

    print(f"Preparation, the index pairs and {PAIRS_AHEAD} block pair(s) per LUN erased at the record request:")
    ready = max(end[-1] for end in preparation().values())
    print(f"  logging starts {ready:.2f} ms after the record request")
    cases = (("the index erase of LUN 0 of channel 0", None, 0),
             ("another erase of LUN 0 of channel 0", (0, 0), None),
             ("an erase of LUN 1 of channel 0", (0, 1), None))
    for name, extra, no_index in cases:
        delayed = max(end[-1] for end in preparation(extra).values())
        print(f"  {name} failed once: logging starts after {delayed:.2f} ms"
              + (f", no closing index on channel {no_index}" if no_index is not None else ""))
    wp = max(wp_after_power_fail(preparation(extra)) for _, extra, _ in cases)
    print(f"  power fail in the preparation, with or without a failed erase: no page to flush, WP# at most "
          f"{wp:.2f} ms after power fail, when the erases in flight end")
    if wp > HOLD_UP:
        errors.append(f"WP# {wp:.2f} ms after a power fail in the preparation")
    print("  at the start of logging every LUN is idle and holds its erased pairs, after a failed erase as without, "
          "so a failed erase only delays logging and the sweep below stands for it")

    # Cover the erases ahead that refill the spares after the first pairs
    refilled = 0.0
    for channel in range(CHANNELS):
        probe = Channel(channel)
        probe.run(200.0)
        refilled = max(refilled, probe.erase[2])
    until = max(SWEEP, math.ceil(refilled) + 2.0)
    print(f"Start of logging, log at line rate {PAGES_PER_MS:.2f} pages per ms, power fail swept to {until:.0f} ms; "
          f"the erases ahead after the first pairs end by {refilled:.2f} ms", flush=True)
    results, timelines = sweep(until)
    for result in results:
        fail_at = result["fail_at"]
        if abs(fail_at * 100 - round(fail_at * 100)) < 1e-9 and round(fail_at * 100) % 500 == 0:
            print(f"  power fail at {fail_at:5.2f} ms: {result['named']:3d} pages in the run, closing index after "
                  f"{result['total']:.2f} ms")
    worst = max(results, key=lambda result: result["total"])
    print(f"  worst: power fail {worst['fail_at']:.2f} ms after logging starts, {worst['named']} pages in the run, "
          f"closing index after {worst['total']:.2f} ms")
    short = [result for result in results if result["named"] < result["full"]]
    print(f"  runs cut short: {len(short)} of {len(results)} instants")
    if short:
        errors.append(f"runs cut short from {short[0]['fail_at']:.2f} ms without a failure")
    if worst["total"] > HOLD_UP:
        errors.append(f"start of logging {worst['total']:.2f} ms")

    print("One failed program, each program of the flush in turn, and each earlier one whose retry is not over:")
    failures = sum(result["failures"] for result in results)
    total, failure = max(result["worst"] for result in results)
    fail_at = next(result["fail_at"] for result in results if result["worst"] == (total, failure))
    channel, lun, page, at = failure
    print(f"  {failures} failed programs over {len(results)} instants")
    print(f"  worst: power fail {fail_at:.2f} ms after logging starts, program of page {page} on LUN {lun} of "
          f"channel {channel} failed {at - fail_at:+.2f} ms from power fail, closing index after {total:.2f} ms")
    missing = [(result["fail_at"], miss) for result in results for miss in result["missing"]]
    cut = [(result["fail_at"], miss) for result in results for miss in result["short"]]
    print(f"  failed programs without a reserve on their LUN: {len(missing)}")
    for fail_at, (channel, lun, page, at) in missing[:3]:
        print(f"    power fail at {fail_at:.2f} ms, page {page} on LUN {lun} of channel {channel} failed "
              f"{at - fail_at:+.2f} ms from power fail")
    print(f"  runs cut short: {len(cut)}" + (f", power fail at {cut[0][0]:.2f} to {cut[-1][0]:.2f} ms" if cut else ""))
    for fail_at, (channel, lun, page, at) in cut[:3]:
        print(f"    power fail at {fail_at:.2f} ms, page {page} on LUN {lun} of channel {channel} failed "
              f"{at - fail_at:+.2f} ms from power fail")
    if missing:
        errors.append(f"{len(missing)} failed programs without a reserve")
    if cut:
        errors.append(f"{len(cut)} runs cut short after a failed program")
    if total > HOLD_UP:
        errors.append(f"one failed program {total:.2f} ms")

    worst_total = max(steady_total, steady_failed, worst["total"], total)
    status = "fits" if not errors else "does not fit"
    print(f"Worst case {worst_total:.2f} ms against the {HOLD_UP:.0f} ms hold-up: {status}")
    for error in errors:
        print(f"  {error}")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
