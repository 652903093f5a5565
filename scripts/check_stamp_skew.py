#!/usr/bin/env python3
"""Routed checks of the time-stamp crossing: Gray sampling spread and route length, epoch route length."""

import argparse
import json
import re
import sys

PORTS = 4
GRAY_BITS = 4
EPOCH_BITS = 57          # time_epoch_delayed[63:7]


def bit_of(net_name):
    match = re.search(r"\[(\d+)\]$", net_name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="JSON written by flow/dump_delays.py for the time base drivers")
    parser.add_argument("--limit", type=float, default=4.0, help="largest allowed spread of the Gray sampling in ns")
    parser.add_argument("--gray-limit", type=float, default=7.0,
                        help="longest allowed route from time_gray to a port's first synchronizer stage in ns")
    parser.add_argument("--epoch-limit", type=float, default=8.0,
                        help="longest allowed route from time_epoch_delayed to a port's epoch register in ns")
    args = parser.parse_args()

    try:
        with open(args.dump) as handle:
            dump = json.load(handle)
            if dump.get("delay_unit") != "ns":
                raise ValueError("the dump does not give its delays in ns")
            nets = dump["nets"]
    except (OSError, ValueError, KeyError) as error:
        print(f"skew: cannot read {args.dump}: {error}")
        print("0 passed, 1 failed")
        return 1

    # Collect the first Gray synchronizer stage and the epoch registers of every port
    # A Gray bit is sampled late by its clock insertion and early by its data route, so the instant is clock minus
    # data. An epoch bit only needs its data route bounded, because it is loaded while stable.
    instants = {port: [] for port in range(PORTS)}
    epochs = {port: [] for port in range(PORTS)}
    problems = []
    # Synthesis may merge the Gray register of bit 3 with time_now[6], which holds the same value, so a Gray sampling
    # flip-flop is recognised by its own name on any net of the time base.
    for net in nets:
        if not net["driver"].startswith("timer."):
            continue
        epoch = re.search(r"time_epoch_delayed", net["driver"]) is not None
        for sink in net["sinks"]:
            match = re.search(r"ports\[(\d)\]", sink["cell"])
            if not match:
                continue
            port = int(match.group(1))
            gray = "gray_synchronizer" in sink["cell"] and sink["port"] in ("DI", "M")
            if epoch and (sink["port"] not in ("DI", "M") or "epoch" not in sink["cell"]):
                continue
            if not epoch and not gray:
                continue
            if sink["delay"] is None:
                problems.append(f"no routed delay for {sink['cell']}")
                continue
            if epoch:
                bit = bit_of(net["net"])
                if bit is None or bit < 7:
                    problems.append(f"epoch register {sink['cell']} fed by {net['net']}, not bits [63:7]")
                    continue
                epochs[port].append((sink["delay"], sink["cell"], net["net"]))
                continue
            if not sink["clock"] or any(step["delay"] is None for step in sink["clock"]):
                problems.append(f"no routed clock delay for {sink['cell']}")
                continue
            clock = sum(step["delay"] for step in sink["clock"])
            instants[port].append((clock - sink["delay"], sink["cell"], clock, sink["delay"]))

    for port in range(PORTS):
        if len(instants[port]) != GRAY_BITS:
            problems.append(f"port {port}: {len(instants[port])} Gray sampling flip-flops found, {GRAY_BITS} expected")
        if len(epochs[port]) != EPOCH_BITS:
            problems.append(f"port {port}: {len(epochs[port])} epoch register inputs fed by time_epoch_delayed found, "
                            f"{EPOCH_BITS} expected")
    if problems:
        for problem in problems[:20]:
            print(f"skew: {problem}")
        print("0 passed, 3 failed")
        return 1

    passed = 0
    failed = 0

    # Report each port and the spread
    everything = [entry for port in range(PORTS) for entry in instants[port]]
    for port in range(PORTS):
        values = [entry[0] for entry in instants[port]]
        print(f"port {port}: Gray sampling instant {min(values):+.3f} to {max(values):+.3f} ns over {len(values)} bits")
    earliest = min(everything)
    latest = max(everything)
    spread = latest[0] - earliest[0]
    print(f"spread {spread:.3f} ns against {args.limit:.3f} ns")
    print(f"  earliest {earliest[1]} (clock {earliest[2]:.3f}, data {earliest[3]:.3f})")
    print(f"  latest   {latest[1]} (clock {latest[2]:.3f}, data {latest[3]:.3f})")
    if spread > args.limit:
        print("FAIL Gray sampling spread")
        failed += 1
    else:
        passed += 1

    # Check the Gray routes against one count, so that the latency correction holds
    slowest = max(everything, key=lambda entry: entry[3])
    print(f"longest Gray route {slowest[3]:.3f} ns (into {slowest[1]}) against {args.gray_limit:.3f} ns")
    if slowest[3] > args.gray_limit:
        print("FAIL Gray route")
        failed += 1
    else:
        passed += 1

    # Check the epoch routes
    longest = max(entry for port in range(PORTS) for entry in epochs[port])
    for port in range(PORTS):
        print(f"port {port}: longest epoch route {max(epochs[port])[0]:.3f} ns over {len(epochs[port])} bits")
    print(f"longest epoch route {longest[0]:.3f} ns ({longest[2]} to {longest[1]}) against {args.epoch_limit:.3f} ns")
    if longest[0] > args.epoch_limit:
        print("FAIL epoch route")
        failed += 1
    else:
        passed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
