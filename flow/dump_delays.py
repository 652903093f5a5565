# Routed delay dump for the crossing and pin-path checks, run by nextpnr-ecp5 after routing
#
# Selects the nets driven by cells whose names match DUMP_DRIVERS, and writes for every sink cell of those nets the
# routed delay in ns of the data net and of the clock net into that cell. A clock that comes through a global buffer
# also gets the delay of the net into that buffer. When a selected net feeds a LUT whose output drives a pad, the
# LUT's output net is written as well, so that a path through one gate to a pin can be summed. A net without routing
# gets no delay, because nextpnr would return its estimate. scripts/check_*.py judge the result outside nextpnr.

import json
import os
import re

drivers = re.compile(os.environ["DUMP_DRIVERS"])
output = os.environ["DUMP_OUT"]


def sink_delay(net, cell_name, port_name):
    if not net.wires:
        return None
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


def record(net):
    sinks = []
    for user in net.users:
        if user.cell is None:
            continue
        sink = {
            "cell": user.cell.name,
            "type": user.cell.type,
            "port": user.port,
            "bel": str(user.cell.bel),
            "delay": sink_delay(net, user.cell.name, user.port),
            "clock": clock_path(user.cell),
        }
        # Name the ball of a pad by its top-level port bit
        if user.cell.type == "TRELLIS_IO":
            for port_name, port in user.cell.ports:
                if port_name == "B" and port.net is not None:
                    sink["pad"] = port.net.name
        sinks.append(sink)
    driver = net.driver.cell
    return {"net": net.name, "driver": driver.name, "driver_type": driver.type, "driver_port": net.driver.port,
            "driver_bel": str(driver.bel), "sinks": sinks}


def gate_outputs(net):
    # Output nets of LUTs on this net that drive a pad
    for user in net.users:
        if user.cell is None or user.cell.type != "TRELLIS_COMB":
            continue
        for port_name, port in user.cell.ports:
            if port_name not in ("F", "OFX") or port.net is None:
                continue
            for sink in port.net.users:
                if sink.cell is not None and sink.cell.type == "TRELLIS_IO":
                    yield port.net
                    break


records = {}
for net_name, net in ctx.nets:
    if net.driver.cell is None or not drivers.search(net.driver.cell.name):
        continue
    records[net.name] = record(net)
    for gate in gate_outputs(net):
        if gate.name not in records:
            records[gate.name] = record(gate)

with open(output, "w") as handle:
    json.dump({"drivers": os.environ["DUMP_DRIVERS"], "delay_unit": "ns", "nets": list(records.values())}, handle,
              indent=1)
print(f"dump_delays: {len(records)} nets written to {output}")
