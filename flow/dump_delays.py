# Routed delay dump for the crossing checks, run by nextpnr-ecp5 with --post-route
#
# Selects the nets driven by cells whose names match DUMP_DRIVERS, and writes for every sink cell of those nets the
# routed delay in ns of the data net and of the clock net into that cell. A clock that comes through a global buffer
# also gets the delay of the net into that buffer. scripts/check_*.py judge the result outside nextpnr.

import json
import os
import re

drivers = re.compile(os.environ["DUMP_DRIVERS"])
output = os.environ["DUMP_OUT"]


def sink_delay(net, cell_name, port_name):
    for user in net.users:
        if user.cell is not None and user.cell.name == cell_name and user.port == port_name:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return None


def clock_path(cell):
    # Follow the clock net back through one global buffer
    steps = []
    for port_name, port in cell.ports:
        if port_name not in ("CLK", "SCLK", "CLKI"):
            continue
        net = port.net
        if net is None:
            continue
        steps.append({"net": net.name, "to": cell.name, "delay": sink_delay(net, cell.name, port_name)})
        buffer = net.driver.cell
        if buffer is not None and buffer.type in ("DCCA", "DCSC"):
            for input_name, input_port in buffer.ports:
                if input_name == "CLKI" and input_port.net is not None:
                    steps.append({"net": input_port.net.name, "to": buffer.name,
                                  "delay": sink_delay(input_port.net, buffer.name, input_name)})
    return steps


records = []
for net_name, net in ctx.nets:
    if net.driver.cell is None or not drivers.search(net.driver.cell.name):
        continue
    sinks = []
    for user in net.users:
        if user.cell is None:
            continue
        sinks.append({
            "cell": user.cell.name,
            "port": user.port,
            "bel": str(user.cell.bel),
            "delay": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)),
            "clock": clock_path(user.cell),
        })
    records.append({"net": net_name, "driver": net.driver.cell.name, "sinks": sinks})

with open(output, "w") as handle:
    json.dump({"drivers": os.environ["DUMP_DRIVERS"], "delay_unit": "ns", "nets": records}, handle, indent=1)
print(f"dump_delays: {len(records)} nets written to {output}")
