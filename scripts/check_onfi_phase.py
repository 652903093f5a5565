#!/usr/bin/env python3
"""Routed ONFI phase crossings and pin paths of every flash channel against their limits."""

import argparse
import json
import os
import re
import sys

CHANNELS = 8
DQ_BITS = 8
IO = r"channels\[{channel}\]\.flash\.controller\.io\."

# Crossings: source register, destination register, the clock pair of the nextpnr report, maximum path in ns
CROSSINGS = {
    "strobe": (r"io\.(we|re)_toggle", r"_pull", ("onfi_clk", "onfi_strobe_clk"), 8.1),
    "capture": (r"dq_capture_register|^onfi_dq\S*\$IOL$", r"dq_sampled", ("onfi_capture_clk", "onfi_clk"), 4.6),
}
EXPECTED_NETS = {"strobe": 2, "capture": DQ_BITS}

# Pin path limits of the budgets chapter, slow figures in ns
STROBE_MIN = 3.0
STROBE_MAX = 6.8
STROBE_MATCH = 0.7
DQ_SETUP_OFFSET = 2.4         # X <= 2.4 + 0.6 S, tDS of 7 ns
DQ_HOLD_OFFSET = 4.4          # X >= (S - 4.4) / 0.6, tDH of 5 ns
FAST_SHARE = 0.6

DEFAULT_DB = "/usr/local/share/trellis/database"
PAD_STANDARD = "LVCMOS33"


def clock_name(edge):
    return edge.split()[-1].replace("$glbnet$", "")


def cell_delays(report):
    # Register clock-to-output and setup of the worst reported path of each clock pair
    cells = {}
    for entry in report.get("critical_paths", []):
        pair = (clock_name(entry["from"]), clock_name(entry["to"]))
        cell = sum(step["delay"] for step in entry["path"] if step.get("type") != "routing")
        cells[pair] = max(cell, cells.get(pair, 0.0))
    return cells


def slice_delays(report):
    # nextpnr's own figures for a slice register's clock-to-output and a LUT input to F, from the reported paths
    clock_to_output = lut = None
    for entry in report.get("critical_paths", []):
        for step in entry["path"]:
            source = step.get("from", {})
            sink = step.get("to", {})
            if step.get("type") == "clk-to-q" and "TRELLIS_FF" in source.get("cell", ""):
                clock_to_output = max(step["delay"], clock_to_output or 0.0)
            if step.get("type") == "logic" and source.get("cell") == sink.get("cell") and \
                    source.get("port") in ("A", "B", "C", "D") and sink.get("port") == "F":
                lut = max(step["delay"], lut or 0.0)
    return clock_to_output, lut


def pad_delay(database, speed):
    # Output buffer of an LVCMOS33 pad, slow figure of the Trellis timing database, which nextpnr does not apply
    path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
    with open(path) as handle:
        cells = json.load(handle)
    for arc in cells[f"PIO:IOTYPE={PAD_STANDARD}"]:
        if arc.get("type") == "IOPath" and arc["from_pin"] == "PADDO" and arc["to_pin"] == "PAD":
            return max(arc["rising"] + arc["falling"]) / 1000.0
    raise ValueError(f"{path} has no PADDO to PAD arc for {PAD_STANDARD}")


def crossings(nets, cells):
    # Worst route of each crossing per channel
    worst = {}
    found = {}
    for net in nets:
        for name, (source, destination, _, _) in CROSSINGS.items():
            if not re.search(source, net["driver"]):
                continue
            sinks = [sink for sink in net["sinks"] if re.search(destination, sink["cell"])]
            if not sinks:
                continue
            # A capture register is packed into the pad's I/O logic, so its channel comes from the sink
            channel_match = re.search(r"channels\[(\d)\]", net["driver"]) or \
                re.search(r"channels\[(\d)\]", sinks[0]["cell"])
            if not channel_match:
                continue
            channel = int(channel_match.group(1))
            routes = [sink["delay"] for sink in sinks]
            found[(channel, name)] = found.get((channel, name), 0) + 1
            if any(route is None for route in routes):
                worst[(channel, name)] = None
            elif worst.get((channel, name), 0.0) is not None:
                worst[(channel, name)] = max(max(routes), worst.get((channel, name), 0.0))

    results = []
    for name, (_, _, pair, limit) in CROSSINGS.items():
        if pair not in cells:
            results.append((False, f"{name}: no {pair[0]} -> {pair[1]} path in the report, so the cell delays are "
                                   f"unknown"))
            continue
        for channel in range(CHANNELS):
            count = found.get((channel, name), 0)
            route = worst.get((channel, name))
            if count < EXPECTED_NETS[name] or route is None:
                results.append((False, f"channel {channel} {name}: {count} routed nets found, "
                                       f"{EXPECTED_NETS[name]} expected"))
                continue
            total = route + cells[pair]
            results.append((total <= limit, f"channel {channel} {name}: route {route:.2f} ns + cells "
                                            f"{cells[pair]:.2f} ns = {total:.2f} ns, limit {limit:.2f} ns"))
    return results


def strobe_path(by_driver, channel, strobe, register, figures):
    # Register, route, gate LUT, route, pad: the slow path of one strobe edge, or a reason why it is missing
    clock_to_output, lut, pad = figures
    pattern = re.compile(IO.format(channel=channel) + rf"{strobe}_{register}_TRELLIS_FF_Q$")
    nets = [net for name, net in by_driver.items() if pattern.search(name)]
    if len(nets) != 1:
        return None, f"{len(nets)} nets from the {strobe}_{register} register found, 1 expected"
    gates = [sink for sink in nets[0]["sinks"] if sink.get("type") == "TRELLIS_COMB"]
    if len(gates) != 1 or len(nets[0]["sinks"]) != 1:
        return None, f"the {strobe}_{register} register feeds {len(nets[0]['sinks'])} cells, one gate LUT expected"
    gate = gates[0]
    outputs = [net for net in by_driver.get(gate["cell"], []) if net.get("driver_port") == "F"]
    pads = [sink for net in outputs for sink in net["sinks"] if sink.get("type") == "TRELLIS_IO"]
    expected_pad = f"onfi_{strobe}_n[{channel}]"
    if len(pads) != 1 or pads[0].get("pad") != expected_pad:
        return None, f"the gate {gate['cell']} drives {[pad.get('pad') for pad in pads]}, expected {expected_pad}"
    if gate["delay"] is None or pads[0]["delay"] is None:
        return None, f"the path through {gate['cell']} is not routed"
    total = clock_to_output + gate["delay"] + lut + pads[0]["delay"] + pad
    text = (f"{total:.2f} ns = register {clock_to_output:.2f} + route {gate['delay']:.2f} + LUT {lut:.2f} "
            f"(pin {gate['port']}) + route {pads[0]['delay']:.2f} + pad {pad:.2f}")
    return total, text


def dq_paths(by_driver, channel, figures):
    # Launch register, route, pad of every DQ bit of one channel
    clock_to_output, _, pad = figures
    pattern = re.compile(IO.format(channel=channel) + r"dq_launch_TRELLIS_FF_Q(_\d+)?$")
    paths = {}
    problems = []
    for name, net in by_driver.items():
        if not pattern.search(name):
            continue
        pads = [sink for sink in net["sinks"] if sink.get("type") == "TRELLIS_IO"]
        if len(pads) != 1 or pads[0]["delay"] is None:
            problems.append(f"{name} drives {len(pads)} routed pads, 1 expected")
            continue
        paths[pads[0].get("pad")] = clock_to_output + pads[0]["delay"] + pad
    expected = {f"onfi_dq[{DQ_BITS * channel + bit}]" for bit in range(DQ_BITS)}
    if set(paths) != expected:
        problems.append(f"dq_launch registers drive {sorted(paths)}, expected {sorted(expected)}")
    return paths, problems


def pin_paths(nets, report, database, speed):
    # S of both edges of both strobes, their match, and X of every DQ bit against the WE# release path
    clock_to_output, lut = slice_delays(report)
    if clock_to_output is None or lut is None:
        return [(False, "pin paths: the report has no slice register clock-to-output or LUT step, so the cell "
                        "delays are unknown")]
    try:
        pad = pad_delay(database, speed)
    except (OSError, ValueError, KeyError) as error:
        return [(False, f"pin paths: no pad delay: {error}")]
    figures = (clock_to_output, lut, pad)
    by_driver = {}
    for net in nets:
        if net.get("driver_type") == "TRELLIS_COMB":
            by_driver.setdefault(net["driver"], []).append(net)
        else:
            by_driver[net["driver"]] = net

    results = [(None, f"pin path figures: slice clock-to-output {clock_to_output:.3f} ns and LUT {lut:.3f} ns "
                      f"from the report, {PAD_STANDARD} pad {pad:.3f} ns from the timing database (speed {speed})")]
    for channel in range(CHANNELS):
        strobes = {}
        for strobe in ("we", "re"):
            for register in ("pull", "release"):
                total, text = strobe_path(by_driver, channel, strobe, register, figures)
                label = f"channel {channel} {strobe.upper()}# {register} S"
                if total is None:
                    results.append((False, f"{label}: {text}"))
                    continue
                strobes[(strobe, register)] = total
                ok = STROBE_MIN <= total <= STROBE_MAX
                results.append((ok, f"{label} {text}, limits {STROBE_MIN:.1f} to {STROBE_MAX:.1f} ns"))
            if (strobe, "pull") in strobes and (strobe, "release") in strobes:
                difference = strobes[(strobe, "pull")] - strobes[(strobe, "release")]
                results.append((abs(difference) <= STROBE_MATCH,
                                f"channel {channel} {strobe.upper()}# pull minus release {difference:+.2f} ns, "
                                f"limit {STROBE_MATCH:.1f} ns"))

        # tDS and tDH are measured to the WE# rising edge, which the release register alone makes
        paths, problems = dq_paths(by_driver, channel, figures)
        for problem in problems:
            results.append((False, f"channel {channel} DQ X: {problem}"))
        if problems or ("we", "release") not in strobes:
            continue
        strobe = strobes[("we", "release")]
        longest = max(paths, key=paths.get)
        shortest = min(paths, key=paths.get)
        upper = DQ_SETUP_OFFSET + FAST_SHARE * strobe
        lower = (strobe - DQ_HOLD_OFFSET) / FAST_SHARE
        results.append((paths[longest] <= upper, f"channel {channel} DQ X (tDS) longest {paths[longest]:.2f} ns "
                                                 f"({longest}), limit {upper:.2f} ns for S {strobe:.2f} ns"))
        results.append((paths[shortest] >= lower, f"channel {channel} DQ X (tDH) shortest {paths[shortest]:.2f} ns "
                                                  f"({shortest}), limit {lower:.2f} ns for S {strobe:.2f} ns"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="JSON written by flow/dump_delays.py")
    parser.add_argument("report", help="report.json of the same nextpnr run")
    parser.add_argument("--database", default=DEFAULT_DB, help="Trellis database, for the pad delay")
    parser.add_argument("--speed", default="8", help="speed grade of the run")
    args = parser.parse_args()

    try:
        with open(args.dump) as handle:
            dump = json.load(handle)
            if dump.get("delay_unit") != "ns":
                raise ValueError("the dump does not give its delays in ns")
            nets = dump["nets"]
        with open(args.report) as handle:
            report = json.load(handle)
        cells = cell_delays(report)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"onfi phase: cannot read the run: {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"onfi phase: {args.dump}")
    passed = failed = 0
    try:
        results = crossings(nets, cells) + pin_paths(nets, report, args.database, args.speed)
    except (KeyError, TypeError, ValueError) as error:
        results = [(False, f"cannot read the dump: {type(error).__name__}: {error}")]
    for ok, text in results:
        if ok is None:
            print(f"     {text}")
            continue
        print(f"{'ok' if ok else 'FAIL':4s} {text}")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
