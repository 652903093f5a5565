# PLL sites from the LPF, run by nextpnr-ecp5 with --pre-pack
#
# nextpnr-ecp5 stores LOCATE COMP of a PLL as a LOC attribute but places every EHXPLLL next to the driver of its
# CLKI, whatever the LOC says. This script turns the LOC into the BEL attribute that the packer does honour. A PLL
# without a LOC, an unknown site or a site given twice stops the run.

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "EHXPLLL":
        sites[str(bel).split("/")[-1]] = str(bel)
        sites[str(bel)] = str(bel)

taken = {}
problems = []
for name, cell in ctx.cells:
    if cell.type != "EHXPLLL":
        continue
    if "LOC" not in cell.attrs:
        problems.append(f"PLL {name} has no LOCATE COMP")
        continue
    site = str(cell.attrs["LOC"])
    if site not in sites:
        problems.append(f"PLL {name} is located at {site}, which is none of {sorted(set(sites.values()))}")
        continue
    bel = sites[site]
    if bel in taken:
        problems.append(f"PLLs {taken[bel]} and {name} are both located at {bel}")
        continue
    taken[bel] = name
    cell.setAttr("BEL", bel)
    print(f"pll_sites: {name} at {bel}")

if problems or not taken:
    raise RuntimeError("pll_sites: " + ("; ".join(problems) or "no PLL in the design"))
