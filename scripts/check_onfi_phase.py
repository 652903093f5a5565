#!/usr/bin/env python3
"""Routed ONFI phase crossings of every flash channel against their limits."""

import argparse
import json
import re
import sys

CHANNELS = 8
DQ_BITS = 8

# Crossings: source register, destination register, the clock pair of the nextpnr report, maximum path in ns
CROSSINGS = {
    "strobe": (r"io\.(we|re)_toggle", r"_pull", ("onfi_clk", "onfi_strobe_clk"), 8.1),
    "capture": (r"dq_capture_register|^onfi_dq\S*\$IOL$", r"dq_sampled", ("onfi_capture_clk", "onfi_clk"), 4.6),
}
EXPECTED_NETS = {"strobe": 2, "capture": DQ_BITS}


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="JSON written by flow/dump_delays.py")
    parser.add_argument("report", help="report.json of the same nextpnr run")
    args = parser.parse_args()

    try:
        with open(args.dump) as handle:
            dump = json.load(handle)
            if dump.get("delay_unit") != "ns":
                raise ValueError("the dump does not give its delays in ns")
            nets = dump["nets"]
        with open(args.report) as handle:
            cells = cell_delays(json.load(handle))
    except (OSError, ValueError, KeyError) as error:
        print(f"onfi phase: cannot read the run: {error}")
        print("0 passed, 1 failed")
        return 1

    # Collect the worst route of each crossing per channel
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

    passed = failed = 0
    for name, (_, _, pair, limit) in CROSSINGS.items():
        if pair not in cells:
            print(f"FAIL {name}: no {pair[0]} -> {pair[1]} path in the report, so the cell delays are unknown")
            failed += 1
            continue
        for channel in range(CHANNELS):
            count = found.get((channel, name), 0)
            route = worst.get((channel, name))
            if count < EXPECTED_NETS[name] or route is None:
                print(f"FAIL channel {channel} {name}: {count} routed nets found, {EXPECTED_NETS[name]} expected")
                failed += 1
                continue
            total = route + cells[pair]
            ok = total <= limit
            print(f"{'ok' if ok else 'FAIL':4s} channel {channel} {name}: route {route:.2f} ns + cells "
                  f"{cells[pair]:.2f} ns = {total:.2f} ns, limit {limit:.2f} ns")
            passed += ok
            failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
