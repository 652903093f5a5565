"""Routed checks of the bridge harness, for nextpnr-ecp5 --post-route."""

import os

# Assumed cell delays in ns, above the largest that nextpnr reports for a speed grade 8 part
COMB_DELAY = 0.45
CARRY_DELAY = 0.06
INPUT_CLOCK_TO_Q = 0.50
SETUP = 0.30

HALF_PERIOD_LIMIT = float(os.environ.get("BRIDGE_HALF_PERIOD_NS", "6.25"))
OUTPUT = os.environ.get("BRIDGE_CHECK_OUT", "bridge_routed_check.txt")

lines = []
passed = 0
failed = 0


def report(ok, text):
    global passed, failed
    lines.append(("ok    " if ok else "FAIL  ") + text)
    if ok:
        passed += 1
    else:
        failed += 1


def net_of(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net
    return None


def route_ns(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def pad_of(cell):
    # Top-level port bit of the pad that an I/O logic cell serves, from the net on the pad's B port
    for port in ("PADDI", "IOLDO", "IOLTO"):
        net = net_of(cell, port)
        if net is None:
            continue
        pads = [net.driver.cell] if net.driver.cell is not None else []
        for user in net.users:
            pads.append(user.cell)
        for pad in pads:
            if pad is not None and pad.type == "TRELLIS_IO" and net_of(pad, "B") is not None:
                return net_of(pad, "B").name
    return None


io_logic = {}
for name, cell in ctx.cells:
    if cell.type in ("SIOLOGIC", "IOLOGIC"):
        pad = pad_of(cell)
        if pad is not None:
            io_logic[pad] = cell

# Find the falling-edge samples of RXF# and TXE# in their I/O cells
# nextpnr times a falling-edge register in an I/O cell as if it launched on the rising edge, so the half-cycle
# paths from these two samples are measured here from the routed delays.
sources = []
for pin in ("usb_rxf_n", "usb_txe_n"):
    if pin in io_logic and net_of(io_logic[pin], "INFF") is not None:
        sources.append(net_of(io_logic[pin], "INFF"))
report(len(sources) == 2, f"RXF# and TXE# sampled in I/O cells ({len(sources)} of 2 found)")

# Longest path from the samples to any register, through combinational cells only
# Collect the cone of nets that the samples reach through combinational cells, then take the latest arrival at
# each net of the cone, remembering the pin it came through.
def comb_outputs(cell):
    for port, info in cell.ports:
        if info.net is not None and str(info.type) == "PortType.PORT_OUT":
            yield port, info.net


cone = {net.name: net for net in sources}
frontier = list(sources)
while frontier:
    net = frontier.pop()
    for user in net.users:
        if user.cell.type == "TRELLIS_COMB":
            for port, out in comb_outputs(user.cell):
                if out.name not in cone:
                    cone[out.name] = out
                    frontier.append(out)

# Inputs that each output of a combinational cell depends on; OFX is the slice multiplexer after the LUTs
ARCS = {"F": ("A", "B", "C", "D", "FCI"), "FCO": ("A", "B", "C", "D", "FCI"), "OFX": ("FXA", "FXB", "M")}

arrival = {net.name: (INPUT_CLOCK_TO_Q, None) for net in sources}
visiting = set()
loops = []


def arrival_of(net):
    if net.name in arrival:
        return arrival[net.name][0]
    if net.name in visiting:
        loops.append(net.name)
        return 0.0
    visiting.add(net.name)
    driver = net.driver
    best = (0.0, None)
    for port, info in driver.cell.ports:
        if info.net is None or info.net.name not in cone or port not in ARCS.get(driver.port, ()):
            continue
        for user in info.net.users:
            if user.cell.name == driver.cell.name and user.port == port:
                step = CARRY_DELAY if (port == "FCI" and driver.port == "FCO") else COMB_DELAY
                at = arrival_of(info.net) + route_ns(info.net, user) + step
                if at > best[0]:
                    best = (at, (info.net, f"{driver.cell.name}.{port}"))
    visiting.discard(net.name)
    arrival[net.name] = best
    return best[0]


worst = (0.0, "none", None)
for net in cone.values():
    at_driver = arrival_of(net)
    for user in net.users:
        if user.cell.type != "TRELLIS_COMB":
            total = at_driver + route_ns(net, user) + SETUP
            if total > worst[0]:
                worst = (total, f"{user.cell.name}.{user.port}", net)
report(not loops, f"no combinational loop in the cone of the samples ({', '.join(loops[:3]) or 'none'})")
report(worst[2] is not None and worst[0] <= HALF_PERIOD_LIMIT,
       f"half-cycle paths from RXF#/TXE# samples: worst {worst[0]:.2f} ns to {worst[1]}, limit {HALF_PERIOD_LIMIT:.2f} ns")

# List the worst path backwards, one line per net with its arrival at the driver
net = worst[2]
while net is not None:
    lines.append(f"      {arrival[net.name][0]:5.2f}  {net.name}")
    previous = arrival[net.name][1]
    net = previous[0] if previous is not None else None

# Every PLL on the site of its LOCATE COMP
for name, cell in ctx.cells:
    if cell.type == "EHXPLLL" and "LOC" in cell.attrs:
        site = str(cell.attrs["LOC"])
        report(str(cell.bel).split("/")[-1] == site.split("/")[-1], f"PLL {name} at {cell.bel}, located at {site}")

# Route of the CLKOUT ball to the PLL, and the PLL feedback taken from the global network
# nextpnr's maps iterate only in a plain for loop, not in a comprehension
plls = []
for name, cell in ctx.cells:
    if cell.type == "EHXPLLL" and "bridge" in name:
        plls.append((name, cell))
report(len(plls) == 1, f"bridge PLL found ({len(plls)} of 1)")
ball_route = None
for name, net in ctx.nets:
    if net.driver.cell is None or net.driver.cell.type != "TRELLIS_IO":
        continue
    for user in net.users:
        if user.cell.type == "EHXPLLL" and user.port == "CLKI" and "usb_clk" in net.name:
            ball_route = route_ns(net, user) if net.wires else None
report(ball_route is not None, "usb_clk ball to PLL CLKI: " +
       (f"{ball_route:.3f} ns routed (B3)" if ball_route is not None else "no routed net"))
for name, cell in plls:
    report(str(cell.bel).endswith("/EHXPLL_LR"), f"bridge PLL at {cell.bel} (expected EHXPLL_LR, next to bank 4)")
    feedback = net_of(cell, "CLKFB")
    driver = feedback.driver.cell.type if feedback is not None and feedback.driver.cell is not None else "none"
    report(driver == "DCCA", f"bridge PLL feedback driven by {driver} (expected DCCA)")


# Phase of the bridge PLL against the window that the routed ball route leaves
# The bridge chapter's budget gives I_s = B1 + B3 + P + e <= 3.47 ns (output setup at the host chip) and
# I_f = 0.6 (B1 + B3) + P - e >= 0.02 ns (falling-edge input capture), with B1 = 1.0 ns and e = 0.6 ns.
def parameter(cell, key, default):
    if key not in cell.params:
        return default
    text = str(cell.params[key])
    return int(text, 2) if set(text) <= {"0", "1"} and len(text) > 8 else int(text)


USB_PERIOD = 1000.0 / 60.0
BALL_BUFFER = 1.0
PHASE_ERROR = 0.6
for name, cell in plls:
    if ball_route is None:
        break
    divider = parameter(cell, "CLKOP_DIV", 1)
    step = USB_PERIOD / divider / 8
    steps = (parameter(cell, "CLKOP_CPHASE", 0) - (divider - 1)) * 8 + parameter(cell, "CLKOP_FPHASE", 0)
    phase = (steps * step + USB_PERIOD / 2) % USB_PERIOD - USB_PERIOD / 2
    latest = 3.47 - BALL_BUFFER - ball_route - PHASE_ERROR
    earliest = 0.02 + PHASE_ERROR - 0.6 * (BALL_BUFFER + ball_route)
    middle = round((latest + earliest) / 2 / step)
    cycles, eighths = divmod(middle % (divider * 8), 8)
    report(earliest <= phase <= latest,
           f"bridge PLL phase {phase:+.3f} ns (CPHASE {parameter(cell, 'CLKOP_CPHASE', 0)}, FPHASE "
           f"{parameter(cell, 'CLKOP_FPHASE', 0)}) within {earliest:+.3f} to {latest:+.3f} ns for B3 "
           f"{ball_route:.3f} ns; the step nearest the middle is {middle * step:+.3f} ns, CPHASE "
           f"{cycles + divider - 1}, FPHASE {eighths}")

# Every strobe and bus register of the bridge in its I/O cell
expected = {"usb_rd_n": "IOLDO", "usb_wr_n": "IOLDO", "usb_oe_n": "IOLDO", "usb_siwu_n": "IOLDO",
            "usb_rxf_n": "INFF", "usb_txe_n": "INFF"}
expected.update({f"usb_data[{i}]": "RXDATA1" for i in range(8)})
found = {}
for pin, port in expected.items():
    found[pin] = pin in io_logic and net_of(io_logic[pin], port) is not None
for pin in sorted(expected):
    report(found.get(pin, False), f"{pin} register in its I/O cell")

lines.append(f"{passed} passed, {failed} failed")
with open(OUTPUT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
