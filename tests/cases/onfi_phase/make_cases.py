#!/usr/bin/env python3
"""Writes the delay dumps and the report used by the routed ONFI phase check's self-test."""

import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))


def sink(cell, port, delay):
    return {"cell": cell, "port": port, "bel": "none", "delay": delay, "clock": []}


def dump(late_channel=None):
    nets = []
    for channel in range(8):
        base = f"channels[{channel}].flash.controller.io"
        for strobe in ("we", "re"):
            nets.append({"net": f"{base}.{strobe}_toggle", "driver": f"{base}.{strobe}_toggle_TRELLIS_FF_Q",
                         "sinks": [sink(f"{base}.{strobe}_pull_TRELLIS_FF_Q", "M", 1.2)]})
        for bit in range(8):
            # Make one capture route of the late channel miss its limit
            delay = 4.5 if channel == late_channel and bit == 5 else 1.0
            nets.append({"net": f"{base}.dq_capture[{bit}]", "driver": f"onfi_dq_TRELLIS_IO_B_{8 * channel + bit}$IOL",
                         "sinks": [sink(f"{base}.dq_sampled_TRELLIS_FF_Q_{bit}", "M", delay)]})
    return {"drivers": "self-test", "delay_unit": "ns", "nets": nets}


def step(kind, delay):
    return {"type": kind, "delay": delay}


report = {
    "critical_paths": [
        {"from": "posedge $glbnet$onfi_clk", "to": "posedge onfi_strobe_clk",
         "path": [step("clk-to-q", 0.395), step("routing", 1.2), step("setup", 0.287)]},
        {"from": "posedge $glbnet$onfi_capture_clk", "to": "posedge $glbnet$onfi_clk",
         "path": [step("clk-to-q", 0.5), step("routing", 1.0), step("setup", 0.0)]},
    ],
    "fmax": {},
}

for name, content in (("good_dump.json", dump()), ("late_capture_dump.json", dump(late_channel=3)),
                      ("report.json", report)):
    with open(os.path.join(HERE, name), "w") as handle:
        json.dump(content, handle, indent=0)
