#!/usr/bin/env python3
# Clock constraint check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import check_lpf

# Clock inputs of the board and the row of the clock table that gives their frequency
BOARD_CLOCKS = {
    "ref_clk": "ref_clk",
    "usb_clk": "usb_clk",
    "rgmii_rxc[0]": "rx_clk[0..3]",
    "rgmii_rxc[1]": "rx_clk[0..3]",
    "rgmii_rxc[2]": "rx_clk[0..3]",
    "rgmii_rxc[3]": "rx_clk[0..3]",
}

STATEMENT = re.compile(r'^\s*(FREQUENCY|PERIOD)\s+PORT\s+"([^"]+)"\s+(\d+(?:\.\d+)?)\s*(MHZ|NS)\s*;\s*(#.*)?$')
PLL_SITE = re.compile(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(EHXPLL_(?:UL|UR|LL|LR))"\s*;\s*(#.*)?$')


def read_clock_table(path):
    # Rows of the list-table under the Clocks heading: name, then frequency
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Clocks")
    except ValueError:
        raise ValueError(f"{path}: no Clocks section")
    frequencies, cells = {}, []
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and cells:
            break
        match = re.match(r"^   ([* ]) - ?(.*)$", line)
        if not match:
            continue
        if match.group(1) == "*":
            cells = [match.group(2).strip()]
        else:
            cells.append(match.group(2).strip())
        if len(cells) == 2 and cells[0] != "Clock":
            value = re.fullmatch(r"(\d+(?:\.\d+)?) MHz", cells[1])
            if not value:
                raise ValueError(f"{path}: clock {cells[0]} has frequency {cells[1]!r}")
            frequencies[cells[0]] = float(value.group(1))
    if not frequencies:
        raise ValueError(f"{path}: the clock table has no rows")
    return frequencies


def main():
    parser = argparse.ArgumentParser(description="Check the clock constraints against the clock table.")
    parser.add_argument("lpf")
    parser.add_argument("--doc", default="doc/clocks_resets.rst")
    parser.add_argument("--plan", default="constraints/bank_plan.txt")
    options = parser.parse_args()
    report = check_lpf.Report()
    print(f"check_clocks: {options.lpf} against {options.doc} and {options.plan}")

    # Load the inputs
    try:
        table = read_clock_table(options.doc)
        _, ports, _, _, _ = check_lpf.load_plan(options.plan)
        with open(options.lpf) as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError, check_lpf.PlanError) as error:
        report.result("inputs", [f"{type(error).__name__}: {error}"], "")
        return report.finish()

    # Every line is a comment, a FREQUENCY or PERIOD on a port, or the site of a PLL
    constrained, failures, sites = {}, [], []
    for number, line in enumerate(lines, 1):
        if check_lpf.COMMENT.match(line):
            continue
        match = PLL_SITE.match(line)
        if match:
            sites.append((number, match.group(1), match.group(2)))
            continue
        match = STATEMENT.match(line)
        if not match:
            failures.append(f"line {number}: unparsed line: {line.strip()}")
            continue
        kind, port, value, unit = match.group(1), match.group(2), float(match.group(3)), match.group(4)
        if (kind == "FREQUENCY") != (unit == "MHZ"):
            failures.append(f"line {number}: {kind} given in {unit}")
            continue
        megahertz = value if unit == "MHZ" else 1000.0 / value
        constrained.setdefault(port, []).append((number, megahertz))
    report.result("syntax", failures, f"{sum(len(entries) for entries in constrained.values())} clock statements")

    # Each PLL on its own site
    failures = []
    for index, (number, cell, site) in enumerate(sites):
        for other_number, other_cell, other_site in sites[:index]:
            if cell == other_cell or site == other_site:
                failures.append(f"lines {other_number} and {number}: {other_cell} at {other_site}, {cell} at {site}")
    report.result("PLL sites", failures, f"{len(sites)} PLLs on distinct sites")

    # Constrained ports are board clock inputs
    failures = []
    for port, entries in sorted(constrained.items()):
        if port not in ports or ports[port]["dir"] != "in":
            failures.append(f"line {entries[0][0]}: {port} is not an input of the bank plan")
        elif port not in BOARD_CLOCKS:
            failures.append(f"line {entries[0][0]}: {port} is not a clock input of the board")
        if len(entries) > 1:
            failures.append(f"{port} is constrained on lines {', '.join(str(number) for number, _ in entries)}")
    report.result("ports", failures, f"{len(constrained)} ports, each a clock input of the board")

    # Every board clock has its documented frequency
    failures = []
    for port, clock in BOARD_CLOCKS.items():
        if clock not in table:
            failures.append(f"{options.doc} has no row for {clock}")
        elif port not in constrained:
            failures.append(f"{port} has no FREQUENCY ({clock} is {table[clock]:g} MHz)")
        else:
            for number, megahertz in constrained[port]:
                if abs(megahertz - table[clock]) > 1e-6:
                    failures.append(f"line {number}: {port} is constrained to {megahertz:g} MHz, "
                                    f"{clock} is {table[clock]:g} MHz")
    report.result("frequencies", failures,
                  ", ".join(f"{port} {table.get(clock, 0):g} MHz" for port, clock in BOARD_CLOCKS.items()))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
