#!/usr/bin/env python3
"""Writes the delay dumps of the time-stamp crossing check's self-test into this folder.

good.json passes. spread_5ns.json samples one Gray bit of port 3 5 ns early, epoch_9ns.json has a 9 ns route into
one epoch register of port 1, gray_9ns.json routes every Gray bit 9 ns with no spread, and no_unit.json does not
say that its delays are in ns; check_stamp_skew.py must reject all four.
"""

import json
import os


def dump(gray_early=None, epoch_long=None, gray_base=1.0):
    nets = []
    for bit in range(4):
        sinks = []
        for port in range(4):
            data = gray_base + (5.0 if (port, bit) == gray_early else 0.1 * port)
            sinks.append({"cell": f"ports[{port}].capture.stamp_capture.gray_synchronizer.stage_{bit}", "port": "M",
                          "bel": "case", "delay": data,
                          "clock": [{"net": f"rgmii_rxc[{port}]", "to": "case", "delay": 0.5}]})
        # Bit 3 comes from time_now[6], as when synthesis merges the two registers
        driver = "timer.time_now_6" if bit == 3 else f"timer.time_gray_{bit}"
        nets.append({"net": f"time_gray[{bit}]", "driver": driver, "sinks": sinks})
    for bit in range(7, 64):
        sinks = [{"cell": "ports[0].capture.stamp_capture.stamp_epoch_ce", "port": "A", "bel": "case", "delay": 3.0,
                  "clock": []}]
        for port in range(4):
            data = 2.0 + (7.0 if (port, bit) == epoch_long else 0.2 * port)
            sinks.append({"cell": f"ports[{port}].capture.stamp_capture.stamp_epoch_{bit}", "port": "M",
                          "bel": "case", "delay": data,
                          "clock": [{"net": f"rgmii_rxc[{port}]", "to": "case", "delay": 0.5}]})
        nets.append({"net": f"time_epoch_delayed[{bit}]", "driver": f"timer.time_epoch_delayed_{bit}",
                     "sinks": sinks})
    return {"drivers": "case", "delay_unit": "ns", "nets": nets}


no_unit = dump()
del no_unit["delay_unit"]

folder = os.path.dirname(os.path.abspath(__file__))
for name, content in (("good.json", dump()), ("spread_5ns.json", dump(gray_early=(3, 2))),
                      ("epoch_9ns.json", dump(epoch_long=(1, 40))), ("gray_9ns.json", dump(gray_base=9.0)), ("no_unit.json", no_unit)):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        json.dump(content, handle, indent=0)
    print(f"wrote {path}")
