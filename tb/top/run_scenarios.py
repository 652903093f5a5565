#!/usr/bin/env python3
"""Top-level testbench scenario runner."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import threading
import time

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")
PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        sys.stdout.write(text + "\n")
        sys.stdout.flush()


def read_list(path):
    scenarios = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if ":" not in text:
                raise ValueError(f"{path}:{number}: expected 'name: arguments', got {line.strip()!r}")
            name, arguments = text.split(":", 1)
            scenarios.append((name.strip(), arguments.strip()))
    return scenarios


def read_known(path):
    known = {}
    if path is None:
        return known
    for name, reason in read_list(path):
        known[name] = reason
    return known


def run_one(binaries, name, arguments, logs, timeout):
    log_path = os.path.join(logs, f"{name}.log")
    if arguments.startswith("not built"):
        with open(log_path, "w") as log:
            log.write(arguments + "\n")
        return name, "FAIL (not built)", 0, 1, 0.0, arguments
    words = arguments.split()
    variant = "default"
    if words and words[0].startswith("@"):
        variant = words.pop(0)[1:]
    if variant not in binaries or not os.path.exists(binaries[variant]):
        return name, f"FAIL (no testbench binary for {variant})", 0, 1, 0.0, ""
    command = [binaries[variant]] + words
    say(f"top: start {name}: {arguments}")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    match = RESULT.match(lines[-1]) if lines else None
    passed, failed = (int(match.group(1)), int(match.group(2))) if match else (0, 0)
    first_failure = next((line.strip() for line in lines if " FAIL " in line or "%Error" in line), "")
    if status == 0 and match and failed == 0 and passed > 0:
        verdict = "pass"
    elif status == "time-out":
        verdict = f"FAIL (wall-clock time-out after {timeout} s)"
    elif not match:
        verdict = f"FAIL (no result line, exit status {status})"
    else:
        verdict = f"FAIL (exit status {status})"
    return name, verdict, passed, failed, seconds, first_failure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", action="append", required=True,
                        help="path of the default binary, or name=path of another build")
    parser.add_argument("--list", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock limit of one scenario, s")
    parser.add_argument("--known", help="list of scenarios expected to fail, each with its reason")
    parser.add_argument("only", nargs="*")
    args = parser.parse_args()

    try:
        scenarios = [s for s in read_list(args.list) if not args.only or s[0] in args.only]
        known = read_known(args.known)
    except (OSError, ValueError) as error:
        print(f"top: cannot read the scenario list: {error}")
        print("0 passed, 1 failed")
        return 1
    stray = sorted(set(known) - {name for name, _ in read_list(args.list)})
    if stray:
        print(f"top: known failures not in the scenario list: {' '.join(stray)}")
        print("0 passed, 1 failed")
        return 1
    missing = [name for name in args.only if name not in [s[0] for s in scenarios]]
    if not scenarios or missing:
        print(f"top: no scenario to run, or unknown names: {' '.join(missing)}")
        print(f"0 passed, {max(len(missing), 1)} failed")
        return 1
    os.makedirs(args.logs, exist_ok=True)
    binaries = {}
    for entry in args.binary:
        name, _, path = entry.rpartition("=")
        binaries[name or "default"] = path

    print(f"top: {len(scenarios)} scenarios from {args.list}, {args.jobs} at a time", flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = []
        for name, arguments in scenarios:
            futures.append(pool.submit(run_one, binaries, name, arguments, args.logs, args.timeout))
        for future in concurrent.futures.as_completed(futures):
            name, verdict, passed, failed, seconds, first_failure = future.result()
            say(f"top: {name}: {verdict}, {passed} checks passed, {failed} failed, {seconds:.0f} s")
            if verdict != "pass" and first_failure:
                say(f"    {first_failure}")
            results.append((name, verdict))

    order = [name for name, _ in scenarios]
    results.sort(key=lambda item: order.index(item[0]))
    # Judge each result against the known failures
    # A known failure counts only when the scenario ran to its result line; a crash, a time-out or a missing binary
    # of a listed scenario is an unexpected failure, and so is a listed scenario that passes.
    print("top: summary")
    passed = failed = known_missed = 0
    for name, verdict in results:
        if name in known and verdict == "pass":
            verdict = f"FAIL (listed as a known failure but passed: {known[name]})"
            failed += 1
        elif name in known and verdict.startswith("FAIL (exit status"):
            verdict = f"known failure ({known[name]})"
            known_missed += 1
        elif verdict == "pass":
            passed += 1
        else:
            failed += 1
        print(f"  {name:<16} {verdict}")
    print(f"top: {known_missed} known failures")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
