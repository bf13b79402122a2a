import re

# pin-side shell units, the same for both variants, in tile coordinates with
# x to the east and y to the south
SRAM_BAND = (2, 59, 124, 93)

# The register unit, the SPI port and the clock unit sit in the top middle,
# between the SPI pins and PLL A in the west, PLL B in the east and the MACs
# on both sides. Left free, the register unit's read multiplexer was spread
# between the MACs.
CONTROL = (36, 2, 90, 16)
CONTROL_UNITS = ["u_regs.", "u_spi.", "u_clocks.", "u_monitor."]

# The SRAM data pins are split between the west bank (bits 0 to 35) and the
# east bank (36 to 71, with the check bits). The logic that works on one half
# only, the partial syndrome and the output enable register of each bank,
# stays on that half's side.
SRAM_WEST = (2, 59, 40, 93)
SRAM_EAST = (86, 59, 124, 93)

# The MACs are not boxed. With their receive and transmit clock domains boxed
# beside their pins, strict legalisation of variant A at 87% of the logic
# cells never ended, and without the boxes it ends.
REGIONS = [
    ("sram", SRAM_BAND, ["u_sram."]),
    ("sram_west", SRAM_WEST, ["u_sram.u_ecc.partial_west", "u_sram.u_io.g_cells.g_off[0]."]),
    ("sram_east", SRAM_EAST, ["u_sram.u_ecc.partial_east", "u_sram.u_io.g_cells.g_off[1]."]),
    ("control", CONTROL, CONTROL_UNITS),
]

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

# Block RAM plan. The device has four rows of 52 DP16KD. Left to the placer,
# the 196 blocks of variant A were spread so that each lane's tables lay
# across the whole width of the die, and the lanes' own wiring crossed the
# middle of it. Each lane therefore gets one quarter of the three lower rows
# (13 sites a row): its commit pipeline's memories first, from the top row,
# then its node engine's. The MACs' receive buffers and the ports' replay
# rings take the upper row, west and east by link, the buffers at the ends
# nearest their pins, and the free list and the
# SRAM controller take what the lanes leave in the lowest row. A block that
# the plan does not name stays free.
# The SRAM controller's return buffers take the sites that lane 2 leaves,
# beside the controller, because in the east quarter their write side was
# too far from the controller's reset synchronizer.
ebr = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        ebr.setdefault(ctx.getBelLocation(bel).y, []).append((ctx.getBelLocation(bel).x, bel))
if sorted(len(sites) for sites in ebr.values()) != [52, 52, 52, 52]:
    raise SystemExit("floorplan: expected four rows of 52 DP16KD, found %s" % {y: len(s) for y, s in ebr.items()})
ebr_rows = [[bel for _, bel in sorted(ebr[y])] for y in sorted(ebr)]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


unplanned = {}
for cell_name, cell in ctx.cells:
    if cell.type == "DP16KD":
        unplanned[cell_name] = cell
block_rams = len(unplanned)


def take(prefix):
    names = sorted((name for name in unplanned if name.startswith(prefix)), key=natural)
    return [unplanned.pop(name) for name in names]


def put(cells, sites):
    if len(cells) > len(sites):
        raise SystemExit("floorplan: %d block RAMs for %d sites, first %s" % (len(cells), len(sites), cells[0].name))
    for cell, bel in zip(cells, sites):
        ctx.bindBel(bel, cell, STRENGTH_USER)
    return sites[len(cells):]


lane_spare = []
for lane in range(4):
    prefix = "u_core.g_lane[%d].u_lane." % lane
    commit = [take(prefix + unit) for unit in ("u_reports.", "u_tables.commit_table.", "u_bitmap.", "u_dirty.",
                                               "u_dirty_rows.", "g_multiplier_block.")]
    node = [take(prefix + unit) for unit in ("u_nodes.u_work.", "u_nodes.u_chains.", "u_tables.queue_table.")]
    cells = sum(commit, []) + sum(node, []) + take(prefix)
    quarter = [row[13 * lane:13 * lane + 13] for row in ebr_rows[1:]]
    lane_spare.append(put(cells, sum(quarter, [])))
put(take("g_link[1].") + take("g_link[0].") + take("u_core.g_port[1].") + take("u_core.g_port[0]."), ebr_rows[0][:26])
put(take("g_link[2].") + take("g_link[3].") + take("u_core.g_port[2].") + take("u_core.g_port[3]."),
    ebr_rows[0][26:][::-1])
put(take("u_sram."), lane_spare[2])
put(take("u_core.u_freelist."), lane_spare[1] + lane_spare[0] + lane_spare[3])
print("floorplan: %d block RAMs placed by the plan, %d free" % (block_rams - len(unplanned), len(unplanned)))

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
