# nextpnr --pre-route script: writes the placed logic cells per tile and unit
# to the CSV named by PLACE_DUMP (x, y, unit, cells), for flow/unit_map.py
import os
import re

UNITS = [
    (re.compile(r"u_core\.g_lane\[(\d)\]\."), "lane{0}"),
    (re.compile(r"u_core\.g_port\[(\d)\]\."), "port{0}"),
    (re.compile(r"u_core\.u_freelist\."), "freelist"),
    (re.compile(r"u_core\.u_mdpack\."), "mdpack"),
    (re.compile(r"g_link\[(\d)\]\."), "mac{0}"),
    (re.compile(r"u_sram\."), "sram"),
    (re.compile(r"(u_regs|u_spi|u_clocks|u_monitor)\."), "control"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return "other"


path = os.environ.get("PLACE_DUMP")
if path:
    tiles = {}
    for cell_name, cell in ctx.cells:
        if cell.bel is None or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD",
                                                 "MULT18X18D"):
            continue
        loc = ctx.getBelLocation(cell.bel)
        key = (loc.x, loc.y, unit_of(cell_name))
        tiles[key] = tiles.get(key, 0) + 1
    with open(path, "w") as handle:
        handle.write("x,y,unit,cells\n")
        for (x, y, unit), count in sorted(tiles.items()):
            handle.write("%d,%d,%s,%d\n" % (x, y, unit, count))
    print("place_dump: %d tile and unit entries in %s" % (len(tiles), path))
