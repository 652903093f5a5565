#!/usr/bin/env python3
"""Power-fail flush budget on the assumed flash figures, in steady state and over the start of a recording."""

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
RETRY = BUS_PAIR + T_PROG
INDEX = BUS_PAGE + T_PROG
HOLD_UP = 20.0
FLUSH_PAGES = 256
DEADLINE = 13.4
ERASE_CUTOFF = 6.0
CHANNELS = 8
LUNS = 4

# The last open page closes only when every port has stopped, and a frame in reception ends at the latest 16,383
# bytes (131 us) after its delimiter
STOP = 0.132

# Log at the ports' line rate: four ports, 125 MB/s each on the wire, a record is a 12-byte header and the frame
# padded to 4 bytes, and a page carries 16,320 bytes of log less up to 11 bytes that cannot hold a record header
PAGE_LOG_BYTES = 16320 - 11
LOG_RATIO = max((12 + size + 3) // 4 * 4 / (size + 20) for size in range(64, 1523))
PAGES_PER_MS = 4 * 125e6 * LOG_RATIO / PAGE_LOG_BYTES / 1000.0


def last_program(states, reset_waits_for_bus, pairs=PAIRS, last_ready=0.0):
    # States at power fail: E erasing ahead, A transferring a pair, B and C in tPROG
    free = {}
    bus = 0.0
    for lun, state in enumerate(states):
        if state == "A":
            bus = BUS_PAIR
            free[lun] = BUS_PAIR + T_PROG
        elif state == "B":
            free[lun] = 1.6
        elif state == "C":
            free[lun] = 0.92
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


class Channel:
    """One channel from the record request on, as the manager drives it."""

    def __init__(self, channel, fail_at, pages_closed, failing):
        self.channel = channel
        self.fail_at = fail_at
        self.cutoff = fail_at + DEADLINE - ERASE_CUTOFF
        self.pages_closed = pages_closed
        self.failing = set(failing)
        self.limit = None
        self.bus = 0.0
        self.free = [0.0] * LUNS
        self.pair = [0] * LUNS
        self.first_done = [None] * LUNS
        self.index_done = None if channel < 2 else 0.0
        self.spare_done = [None] * LUNS
        self.ahead_until = 0.0
        self.aheads = []
        self.opened = [False] * LUNS
        self.program_ends = []
        self.programmed = set()
        self.cut = None

    def page(self, lun):
        return 16 * (4 * self.pair[lun] + lun) + self.channel

    def closed_at(self, page):
        if page >= self.pages_closed:
            return None
        if page == self.pages_closed - 1:
            return self.fail_at + STOP
        return (page + 1) / PAGES_PER_MS

    def candidates(self, flushing):
        found = []
        for lun in range(LUNS):
            page = self.page(lun)

            # Index pair, then the LUN's first pair; both run to their end, and after power fail they start until
            # the erase cut-off
            if self.channel < 2 and lun == 0 and self.index_done is None:
                if self.free[lun] < self.cutoff:
                    found.append((self.free[lun], 1, page, "index", lun))
                continue
            if self.first_done[lun] is None:
                if self.free[lun] < self.cutoff and (not flushing or self.wanted(lun)):
                    found.append((self.free[lun], 1, page, "first", lun))
                continue

            # One erase ahead per channel, never after power fail
            if not flushing and self.opened[lun] and self.spare_done[lun] is None:
                start = max(self.free[lun], self.ahead_until)
                if start < self.fail_at:
                    found.append((start, 3, page, "ahead", lun))

            ready = self.ready(lun, flushing)
            if ready is not None:
                size, data = ready
                start = max(self.bus, self.free[lun], data, self.first_done[lun])
                found.append((start, 4, page, size, lun))
        return found

    def wanted(self, lun):
        return self.page(lun) < min(self.limit, self.pages_closed)

    def ready(self, lun, flushing):
        page = self.page(lun)
        partner = page + 8
        if flushing:
            if page >= min(self.limit, self.pages_closed):
                return None
            if partner < min(self.limit, self.pages_closed):
                return "pair", self.closed_at(partner)
            return "page", max(self.closed_at(page), self.fail_at)
        if self.closed_at(partner) is None:
            return None
        return "pair", self.closed_at(partner)

    def run(self, flushing, until):
        while self.cut is None:
            found = [c for c in self.candidates(flushing) if c[0] < until]
            if not found:
                return
            start, _, page, kind, lun = min(found)
            if kind == "index":
                self.free[lun] = start + T_BERS
                self.index_done = self.free[lun]
            elif kind == "first":
                # A failed first erase leaves the LUN to search and erase the next block pair
                self.free[lun] = start + T_BERS
                if lun in self.failing:
                    self.failing.discard(lun)
                else:
                    self.first_done[lun] = self.free[lun]
            elif kind == "ahead":
                self.free[lun] = start + T_BERS
                self.ahead_until = self.free[lun]
                self.aheads.append((lun, start, self.free[lun]))
                self.spare_done[lun] = self.free[lun]
            else:
                if flushing and start > self.fail_at + DEADLINE:
                    self.cut = page
                    return
                self.bus = start + (BUS_PAIR if kind == "pair" else BUS_PAGE)
                self.free[lun] = self.bus + T_PROG
                self.program_ends.append(self.free[lun])
                self.programmed.update((page, page + 8) if kind == "pair" else (page,))
                self.opened[lun] = True
                self.pair[lun] += 1

    def power_fail(self):
        # Abort the erase ahead in flight with RESET LUN, behind the transfer in progress
        for lun, start, end in self.aheads:
            if start < self.fail_at < end:
                reset_at = max(self.fail_at, self.bus)
                self.free[lun] = reset_at + T_RST
                self.spare_done[lun] = None

    def stranded(self):
        # LUNs left without an erased pair for a page of the run once no erase starts, and when they are found
        return [(max(self.cutoff, self.free[lun]), self.page(lun)) for lun in range(LUNS)
                if self.first_done[lun] is None and self.wanted(lun)]

    def undispatched(self):
        return min(self.page(lun) for lun in range(LUNS))

    def reserve_missing(self):
        # A LUN holds an erased block pair in reserve for a retry only once its erase ahead has passed
        return any(done is None or done > self.fail_at for done in self.spare_done)


def start_flush(fail_at, failing=()):
    # Pages closed by power fail, the open one padded and closed after the stop
    pages_closed = math.floor(fail_at * PAGES_PER_MS) + 1
    channels = [Channel(c, fail_at, pages_closed, [lun for ch, lun in failing if ch == c]) for c in range(CHANNELS)]
    for channel in channels:
        channel.limit = pages_closed
        channel.run(False, fail_at)
    limit = min(channel.undispatched() for channel in channels) + FLUSH_PAGES
    for channel in channels:
        channel.limit = limit
        channel.power_fail()

    # Flush up to the erase cut-off, then lower the flush end to each pair whose LUN is left without an erased pair
    cutoff = fail_at + DEADLINE - ERASE_CUTOFF
    for channel in channels:
        channel.run(True, cutoff)
    flush_end = limit
    for found_at, page in sorted(lun for channel in channels for lun in channel.stranded()):
        for channel in channels:
            channel.run(True, found_at)
        flush_end = min(flush_end, page)
        for channel in channels:
            channel.limit = flush_end
    for channel in channels:
        channel.run(True, math.inf)

    # The run ends at the first page not programmed; no closing index without a page or an erased index pair
    full = min(pages_closed, limit)
    programmed = set().union(*(channel.programmed for channel in channels))
    named = next((page for page in range(full) if page not in programmed), full)
    indexed = named > 0 and any(channel.index_done is not None for channel in channels[:2])

    # The closing index follows the last program and the last erase, on LUN 0 of channels 0 and 1
    last = max([fail_at] + [end for channel in channels for end in channel.program_ends if end > fail_at]
               + [free for channel in channels for free in channel.free])
    total = last + (INDEX if indexed else 0.0) - fail_at + ALLOWANCE
    reason = None
    if named < full:
        reason = "erase cut-off" if named == flush_end else "flush deadline"
    reserve = not any(channel.reserve_missing() for channel in channels)
    return total, named, full, reason, indexed, reserve


def sweep(failing):
    # Sample every 10 us, and just after every page closes, where the backlog steps up
    instants = sorted({step * 0.01 for step in range(0, 4001)}
                      | {page / PAGES_PER_MS + 1e-6 for page in range(1, math.floor(40.0 * PAGES_PER_MS) + 1)})
    return [(fail_at,) + start_flush(fail_at, failing) for fail_at in instants]


def report(results):
    worst = max(results, key=lambda result: result[1])
    print(f"  worst: power fail {worst[0]:.2f} ms after the record request, {worst[2]} pages in the run, "
          f"closing index after {worst[1]:.2f} ms")

    reserve_from = next((fail_at for fail_at, *_, reserve in results if reserve), None)
    retry_worst = max(((total + RETRY, fail_at) for fail_at, total, *_, reserve in results if reserve), default=None)
    if reserve_from is None:
        print("  some LUN holds no erased reserve within 40 ms, so the sweep does not reach the steady state")
    else:
        print(f"  every LUN holds an erased reserve from {reserve_from:.2f} ms; before that a failed program ends the run")
    if retry_worst is not None:
        print(f"  with one retry once the reserve is there: {retry_worst[0]:.2f} ms (power fail at {retry_worst[1]:.2f} ms)")
    return max(worst[1], retry_worst[0] if retry_worst else 0.0), reserve_from


def cut_spans(results):
    # Group the instants whose run ends short into spans of one reason
    spans = []
    for fail_at, _, named, full, reason, indexed, _ in results:
        if reason is None:
            if spans:
                spans[-1]["open"] = False
            continue
        if not spans or not spans[-1]["open"] or (spans[-1]["reason"], spans[-1]["indexed"]) != (reason, indexed):
            spans.append({"reason": reason, "indexed": indexed, "from": fail_at, "named": [], "full": [], "open": True})
        spans[-1]["to"] = fail_at
        spans[-1]["named"].append(named)
        spans[-1]["full"].append(full)
    return spans


def main():
    global T_BERS

    # Take another erase time, to show that the check fails when the hold-up is not kept
    if len(sys.argv) == 3 and sys.argv[1] == "--erase-ms":
        T_BERS = float(sys.argv[2])
        print(f"Erase time {T_BERS:.2f} ms instead of the assumed figure")
    elif len(sys.argv) != 1:
        print("usage: power_fail_budget.py [--erase-ms MS]")
        return 2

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
    steady_total = ALLOWANCE + steady + RETRY + INDEX
    print(f"  with the allowance, one retry and the closing index: {steady_total:.2f} ms")

    print(f"Start of a recording, log at line rate {PAGES_PER_MS:.2f} pages per ms, power fail swept to 40 ms:",
          flush=True)
    results = sweep(())
    for fail_at, total, named, *_ in results:
        if round(fail_at * 100) % 500 == 0 and abs(fail_at * 100 - round(fail_at * 100)) < 1e-9:
            print(f"  power fail at {fail_at:5.2f} ms: {named:3d} pages in the run, closing index after {total:.2f} ms")
    start_total, reserve_from = report(results)
    spans = cut_spans(results)
    for span in spans:
        print(f"  power fail at {span['from']:.2f} to {span['to']:.2f} ms: the run is cut short by the "
              f"{span['reason']}")
    worst_total = max(steady_total, start_total)
    status = "fits" if worst_total <= HOLD_UP and not spans and reserve_from is not None else "does not fit"
    print(f"Worst case {worst_total:.2f} ms against the {HOLD_UP:.0f} ms hold-up: {status}", flush=True)

    # Fail one first spare erase at the start of a recording
    failed_total = 0.0
    limited = 0
    for channel, lun in ((0, 0), (1, 0), (0, 1)):
        print(f"First spare erase of LUN {lun} of channel {channel} failed once, power fail swept to 40 ms:",
              flush=True)
        results = sweep(((channel, lun),))
        case_total, _ = report(results)
        failed_total = max(failed_total, case_total)
        spans = cut_spans(results)
        for span in spans:
            named, full = (f"{min(values)}" if min(values) == max(values) else f"{min(values)} to {max(values)}"
                           for values in (span["named"], span["full"]))
            print(f"  limit: power fail at {span['from']:.2f} to {span['to']:.2f} ms, run of {named} instead of "
                  f"{full} pages, ended by the {span['reason']}" + ("" if span["indexed"] else ", no closing index"))
        limited += bool(spans)
        verdict = "over the hold-up" if case_total > HOLD_UP else "run cut short" if spans else "fits"
        print(f"  {case_total:.2f} ms against the {HOLD_UP:.0f} ms hold-up: {verdict}", flush=True)

    print(f"Failed first erases: closing index after {failed_total:.2f} ms at worst, "
          f"{limited} of 3 runs cut short as limited above")
    return 0 if status == "fits" and failed_total <= HOLD_UP else 1


if __name__ == "__main__":
    sys.exit(main())
