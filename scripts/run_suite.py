#!/usr/bin/env python3
"""CI suite runner with a list of known misses."""

import argparse
import os
import subprocess
import sys
import threading
import time


def read_table(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if ":" not in text:
                raise ValueError(f"{path}:{number}: expected 'name: value', got {line.strip()!r}")
            name, value = text.split(":", 1)
            entries.append((name.strip(), value.strip()))
    return entries


def bare(name):
    return name.split("@", 1)[0].strip()


def lane_of(name):
    return name.split("@", 1)[1].strip() if "@" in name else "main"


def run_step(name, command, args, known, lock):
    log_path = os.path.join(args.logs, f"{name}.log")
    with lock:
        print(f"suite: {name}: {command}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    tail = lines[-12:]
    listed = [line for line in lines if "known failure (" in line]
    ok = status == 0
    verdict = "pass" if ok else f"FAIL ({status})"
    if name in known:
        verdict += " (known miss: " + known[name] + ")"
    with lock:
        print(f"suite: {name}: {verdict} in {seconds:.0f} s", flush=True)
        if not ok or name in known:
            for line in tail:
                print(f"    {line}")
        elif listed:
            for line in listed:
                print(f"    {line.strip()}")
    return ok


def run_lane(steps, args, known, results, lock):
    for name, command in steps:
        results[name] = run_step(name, command, args, known, lock)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", default="tests/ci_suite.txt")
    parser.add_argument("--known", default="tests/known_failures.txt")
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("only", nargs="*")
    args = parser.parse_args()

    suite = read_table(args.suite)
    known = dict(read_table(args.known))
    unknown = sorted(set(known) - {bare(name) for name, _ in suite})
    if unknown:
        print(f"suite: known misses name steps that are not in the suite: {', '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.logs, exist_ok=True)

    # Run the lanes side by side, the steps of each lane in order
    lanes = {}
    for name, command in suite:
        if args.only and bare(name) not in args.only:
            continue
        lanes.setdefault(lane_of(name), []).append((bare(name), command))
    results = {}
    lock = threading.Lock()
    threads = [threading.Thread(target=run_lane, args=(steps, args, known, results, lock)) for steps in lanes.values()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    passed, failed, missed, fixed = [], [], [], []
    for name, _ in suite:
        name = bare(name)
        if name not in results:
            if not args.only or name in args.only:
                failed.append(name)
            continue
        ok = results[name]
        if ok and name in known:
            fixed.append(name)
        elif ok:
            passed.append(name)
        elif name in known:
            missed.append(name)
        else:
            failed.append(name)

    # Summarize
    print("suite: summary")
    for name in missed:
        print(f"  known miss, listed in the README: {name}: {known[name]}")
    for name in fixed:
        print(f"  listed as a known miss but passed, remove it from {args.known}: {name}")
    for name in failed:
        print(f"  failed: {name} (log {args.logs}/{name}.log)")
    print(f"suite: {len(missed)} known misses")
    print(f"{len(passed)} passed, {len(failed) + len(fixed)} failed")
    return 1 if failed or fixed else 0


if __name__ == "__main__":
    sys.exit(main())
