#!/usr/bin/env python3
"""Writes the delay dumps and the report used by the routed ONFI phase check's self-test."""

import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))

# Routes of the good dump in ns
TOGGLE_ROUTE = 1.2
CAPTURE_ROUTE = 1.0
GATE_ROUTES = {"pull": (0.6, 1.4), "release": (0.8, 1.4)}
GATE_PINS = {"pull": "C", "release": "D"}
DQ_ROUTE = 1.0


def sink(cell, kind, port, delay, pad=None):
    entry = {"cell": cell, "type": kind, "port": port, "bel": "none", "delay": delay, "clock": []}
    if pad is not None:
        entry["pad"] = pad
    return entry


def net(name, driver, kind, port, sinks):
    return {"net": name, "driver": driver, "driver_type": kind, "driver_port": port, "driver_bel": "none",
            "sinks": sinks}


def dump(late_capture=None, gate_routes=None, dq_routes=None, missing=None):
    # gate_routes: (channel, strobe, register) -> (route into the gate, route to the pad)
    # dq_routes: (channel, bit) -> route to the pad
    gate_routes = gate_routes or {}
    dq_routes = dq_routes or {}
    nets = []
    for channel in range(8):
        base = f"channels[{channel}].flash.controller.io"
        for strobe in ("we", "re"):
            nets.append(net(f"{base}.{strobe}_toggle", f"{base}.{strobe}_toggle_TRELLIS_FF_Q", "TRELLIS_FF", "Q",
                            [sink(f"{base}.{strobe}_pull_TRELLIS_FF_Q", "TRELLIS_FF", "M", TOGGLE_ROUTE)]))
        for bit in range(8):
            delay = 4.5 if channel == late_capture and bit == 5 else CAPTURE_ROUTE
            nets.append(net(f"{base}.dq_capture[{bit}]", f"onfi_dq_TRELLIS_IO_B_{8 * channel + bit}$IOL",
                            "IOLOGIC", "RXDATA0",
                            [sink(f"{base}.dq_sampled_TRELLIS_FF_Q_{bit}", "TRELLIS_FF", "M", delay)]))
        if channel == missing:
            continue

        # Strobe registers, their gate and its pad
        for strobe in ("we", "re"):
            gate = f"{base}.onfi_{strobe}_n_LUT4_Z"
            for register in ("pull", "release"):
                into, out = gate_routes.get((channel, strobe, register), GATE_ROUTES[register])
                nets.append(net(f"{base}.{strobe}_{register}", f"{base}.{strobe}_{register}_TRELLIS_FF_Q",
                                "TRELLIS_FF", "Q", [sink(gate, "TRELLIS_COMB", GATE_PINS[register], into)]))
            _, out = gate_routes.get((channel, strobe, "pull"), GATE_ROUTES["pull"])
            nets.append(net(f"onfi_{strobe}_n[{channel}]$TRELLIS_IO_OUT", gate, "TRELLIS_COMB", "F",
                            [sink(f"onfi_{strobe}_n_TRELLIS_IO_O_{channel}", "TRELLIS_IO", "I", out,
                                  f"onfi_{strobe}_n[{channel}]")]))

        # DQ launch registers and their pads
        for bit in range(8):
            suffix = f"_{bit}" if bit else ""
            route = dq_routes.get((channel, bit), DQ_ROUTE)
            nets.append(net(f"{base}.dq_launch[{bit}]", f"{base}.dq_launch_TRELLIS_FF_Q{suffix}", "TRELLIS_FF", "Q",
                            [sink(f"onfi_dq_TRELLIS_IO_B_{8 * channel + bit}", "TRELLIS_IO", "I", route,
                                  f"onfi_dq[{8 * channel + bit}]")]))
    return {"drivers": "self-test", "delay_unit": "ns", "nets": nets}


def end(cell, port):
    return {"cell": cell, "port": port, "loc": [0, 0]}


def step(kind, delay, source=None, destination=None):
    entry = {"type": kind, "delay": delay}
    if source is not None:
        entry["from"] = end(*source)
        entry["to"] = end(*destination)
    return entry


register = "channels[0].flash.controller.io.we_toggle_TRELLIS_FF_Q"
lut = "channels[0].flash.controller.io.we_toggle_TRELLIS_FF_Q_DI_LUT4_Z"
report = {
    "critical_paths": [
        {"from": "posedge $glbnet$onfi_clk", "to": "posedge onfi_strobe_clk",
         "path": [step("clk-to-q", 0.395, (register, "CLK"), (register, "Q")), step("routing", 1.2),
                  step("setup", 0.287)]},
        {"from": "posedge $glbnet$onfi_capture_clk", "to": "posedge $glbnet$onfi_clk",
         "path": [step("clk-to-q", 0.5), step("routing", 1.0), step("setup", 0.0)]},
        {"from": "posedge $glbnet$onfi_clk", "to": "posedge $glbnet$onfi_clk",
         "path": [step("clk-to-q", 0.395, (register, "CLK"), (register, "Q")), step("routing", 0.6),
                  step("logic", 0.18, (lut, "D"), (lut, "F")), step("routing", 0.1), step("setup", 0.0)]},
    ],
    "fmax": {},
}

# Bad dumps, each with one fault
cases = {
    "good_dump.json": dump(),
    "late_capture_dump.json": dump(late_capture=3),
    "short_strobe_dump.json": dump(gate_routes={(2, "we", "pull"): (0.1, 0.1), (2, "we", "release"): (0.1, 0.1)}),
    "strobe_mismatch_dump.json": dump(gate_routes={(4, "re", "release"): (1.6, 1.4)}),
    "late_dq_dump.json": dump(dq_routes={(6, 3): 3.5}),
    "early_dq_dump.json": dump(gate_routes={(1, "we", "pull"): (0.6, 2.9), (1, "we", "release"): (0.8, 2.9)},
                               dq_routes={(1, 0): 0.3}),
    "missing_channel_dump.json": dump(missing=5),
    "report.json": report,
}
for name, content in cases.items():
    with open(os.path.join(HERE, name), "w") as handle:
        json.dump(content, handle, indent=0)

# The first failure that each bad dump must give
expected = {
    "late_capture": "channel 3 capture",
    "short_strobe": "channel 2 WE# pull S",
    "strobe_mismatch": "channel 4 RE# pull minus release",
    "late_dq": "channel 6 DQ X (tDS)",
    "early_dq": "channel 1 DQ X (tDH)",
    "missing_channel": "channel 5 WE# pull S",
}
with open(os.path.join(HERE, "expected_failures.txt"), "w") as handle:
    handle.writelines(f"{name} {text}\n" for name, text in expected.items())
