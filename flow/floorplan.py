# pin-side shell units, the same for both variants, in tile coordinates with
# x to the east and y to the south
MAC_WEST = (2, 11, 27, 47)
MAC_EAST = (99, 11, 124, 47)
SRAM_BAND = (2, 59, 124, 93)


def phy_side(links):
    return [f"g_link[{link}].u_mac.{unit}." for link in links for unit in ("u_rx", "u_tx")]


REGIONS = [
    ("mac_west", MAC_WEST, phy_side([0, 1, 4])),
    ("mac_east", MAC_EAST, phy_side([2, 3])),
    ("sram", SRAM_BAND, ["u_sram."]),
]

# block RAM and multipliers stay free, because 200 of 208 DP16KD are used and
# a fixed share per region would fail whenever a unit gains or loses one
LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

# A box 80% full stalled the legaliser on its control sets, so a run stops
# before the placer when a region's own cells pass 75% of its sites.
FULL = 0.75


def region_of(cell_name, prefixes):
    best = None
    for prefix, region in prefixes:
        if cell_name.startswith(prefix) and (best is None or len(prefix) > len(best[0])):
            best = (prefix, region)
    return best[1] if best else None


def find(parent, name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


for name, (x0, y0, x1, y1), _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

sites = {name: 0 for name, _, _ in REGIONS}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_COMB":
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1), _ in REGIONS:
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[name] += 1

# Cells that nextpnr places together (carry chains, distributed RAM with its
# write port, a flip-flop behind its LUT) must share one region, or the
# legaliser can never place them. Their names do not ensure it, because a
# cell is named after the net it drives.
parent = {}
for cell_name, cell in ctx.cells:
    if cell.type not in LOGIC_TYPES:
        continue
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        if port_name == "FCI" or driver.type == "TRELLIS_RAMW" or (port_name == "DI" and driver.type == "TRELLIS_COMB"):
            parent[find(parent, cell_name)] = find(parent, driver.name)

# majority region of each group
prefixes = [(prefix, name) for name, _, plist in REGIONS for prefix in plist]
members = {}
votes = {}
for cell_name, cell in ctx.cells:
    if cell.type not in LOGIC_TYPES:
        continue
    root = find(parent, cell_name)
    members.setdefault(root, []).append((cell_name, cell.type))
    region = region_of(cell_name, prefixes)
    if region is not None:
        tally = votes.setdefault(root, {})
        tally[region] = tally.get(region, 0) + 1

cells = {name: 0 for name in sites}
for root, tally in votes.items():
    region = max(tally, key=tally.get)
    for cell_name, cell_type in members[root]:
        ctx.constrainCellToRegion(cell_name, region)
        cells[region] += cell_type == "TRELLIS_COMB"

# fill report
overfull = []
for name in sites:
    share = cells[name] / max(sites[name], 1)
    print("floorplan: %-10s %6d of %6d TRELLIS_COMB (%.1f%%)" % (name, cells[name], sites[name], 100 * share))
    if share > FULL:
        overfull.append(name)
if overfull:
    raise SystemExit("floorplan: over %d%% full: %s" % (100 * FULL, ", ".join(overfull)))
