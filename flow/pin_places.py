# Pin-path placement, run by nextpnr-ecp5 with --pre-place
#
# Places the cells of the ONFI pin paths that the routed phase check bounds: the WE# and RE# pull registers and
# the DQ launch registers in the slices nearest their own pads, each gate in the slice of its pull register, and
# each release register in the tile nearest that slice. Each register gets a slice of its own. The slices of a
# tile do not take four clocks and control sets, so a tile only holds registers with the same clock, clock enable
# and set or reset. The static placer keeps a cell with a BEL attribute where it is and places everything else
# around it. The script is not part of make pnr.

import re

def tile_of(bel):
    x, y = str(bel).split("/")[:2]
    return int(x[1:]), int(y[1:])


# Pads by their top-level port bit
pad_tiles = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    bel = str(cell.attrs["BEL"]) if "BEL" in cell.attrs else str(cell.bel)
    if not bel.startswith("X"):
        continue
    for port_name, port in cell.ports:
        if port_name == "B" and port.net is not None:
            pad_tiles[port.net.name] = tile_of(bel)

# Tiles with slices, each with the control set of the registers placed in it
SLICES = ("A", "B", "C", "D")
owners = {}
for bel in ctx.getBels():
    name = str(bel)
    if ctx.getBelType(bel) == "TRELLIS_FF" and name.endswith("/SLICEA.FF0"):
        owners[tile_of(name)] = None
taken = set()


def net_name(cell, port_name):
    for name, port in cell.ports:
        if name == port_name:
            return port.net.name if port.net is not None else None
    return None


def tile_near(anchor_tile, signature):
    # Free slice nearest the anchor in a tile that is empty or holds the same control set; ties broken by position
    x, y = anchor_tile
    best = None
    for tile, owner in owners.items():
        if owner is not None and owner != signature:
            continue
        slices = [slice_name for slice_name in SLICES if (tile, slice_name) not in taken]
        if not slices:
            continue
        key = (abs(tile[0] - x) + abs(tile[1] - y), tile)
        if best is None or key < best[0]:
            best = (key, tile, slices[0])
    _, tile, slice_name = best
    owners[tile] = signature
    taken.add((tile, slice_name))
    return f"X{tile[0]}/Y{tile[1]}/SLICE{slice_name}"


def nearest_slice(pad, signature):
    return tile_near(pad_tiles[pad], signature)


def driven_pad(cell):
    for port_name, port in cell.ports:
        if port_name in ("Q", "F", "Z") and port.net is not None:
            for user in port.net.users:
                if user.cell is not None and user.cell.type == "TRELLIS_IO":
                    for pad_port, pad_info in user.cell.ports:
                        if pad_port == "B" and pad_info.net is not None:
                            return pad_info.net.name
    return None


# Collect the cells of every channel's pin paths
pin_cell = re.compile(r"^channels\[(\d)\]\.flash\.controller\.io\.(?:(we|re)_(?:pull|release)_TRELLIS_FF_Q|"
                      r"onfi_(we|re)_n_LUT4_Z|dq_launch_TRELLIS_FF_Q(?:_\d)?)$")
targets = []
for name, cell in ctx.cells:
    match = pin_cell.match(name)
    if not match:
        continue
    strobe = match.group(2) or match.group(3)
    pad = f"onfi_{strobe}_n[{match.group(1)}]" if strobe else driven_pad(cell)
    targets.append((name, cell, pad))

# Place the pull registers next to their pads, each gate beside its pull register, the release registers in the
# free tile nearest that slice, and then the DQ launch registers next to their pads
# A gate in the slice of its pull register gets a route of about 0.2 ns from it, so the release register must sit
# in a neighbouring tile for the two strobe paths to match within 0.7 ns.
problems = []
pull_slices = {}
registers = [target for target in targets if target[1].type == "TRELLIS_FF"]
gates = [target for target in targets if target[1].type == "TRELLIS_COMB"]
order = {"pull": 0, "release": 1}


def kind(name):
    for word in order:
        if f"_{word}_" in name:
            return order[word]
    return 2


for name, cell, pad in sorted(registers, key=lambda target: (kind(target[0]), target[0])):
    if pad not in pad_tiles:
        problems.append(f"{name}: no placed pad {pad}")
        continue
    signature = tuple(net_name(cell, port) for port in ("CLK", "LSR", "CE"))
    if kind(name) == 1:
        if pad not in pull_slices:
            problems.append(f"{name}: no pull register placed for {pad}")
            continue
        slice_name = tile_near(tile_of(pull_slices[pad]), signature)
    else:
        slice_name = nearest_slice(pad, signature)
    cell.setAttr("BEL", slice_name + ".FF0")
    if kind(name) == 0:
        pull_slices[pad] = slice_name
for name, cell, pad in sorted(gates, key=lambda target: target[0]):
    if pad not in pull_slices:
        problems.append(f"{name}: no pull register placed for {pad}")
        continue
    cell.setAttr("BEL", pull_slices[pad] + ".K0")

print(f"pin_places: {len(targets) - len(problems)} cells placed next to their pads")
if problems or len(targets) != 8 * (6 + 8):
    raise RuntimeError(f"pin_places: {len(targets)} cells found, {8 * 14} expected; {'; '.join(problems[:5])}")
