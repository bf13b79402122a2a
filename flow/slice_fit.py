# nextpnr --pre-place script: the logic tile demand of the packed design,
# written to the file named by SLICE_FIT, after which nextpnr stops.
#
# nextpnr's utilisation counts LUT and flip-flop sites one by one, but its
# legality rules work on logic tiles of four slices. A distributed RAM takes
# slices A and B of a tile for storage and slice C for its write port, whose
# two LUTs are then lost to logic. Every flip-flop of a tile shares the clock
# and the set/reset net, and both flip-flops of a slice share the clock
# enable.
import os

tiles = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        location = ctx.getBelLocation(bel)
        tiles.add((location.x, location.y))
tiles = len(tiles)

lut_modes = {}
logic = 0
ram = 0
ram_writes = 0
tile_sets = {}
slice_sets = {}
for cell_name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB":
        mode = str(cell.params["MODE"]) if "MODE" in cell.params else "LOGIC"
        lut_modes[mode] = lut_modes.get(mode, 0) + 1
        if "DPRAM" in mode:
            ram += 1
        elif "RAMW_BLOCK" not in mode:
            logic += 1
    elif cell.type == "TRELLIS_RAMW":
        ram_writes += 1
    elif cell.type == "TRELLIS_FF":
        nets = {}
        for port_name, port in cell.ports:
            if port_name in ("CLK", "LSR", "CE"):
                nets[port_name] = port.net.name if port.net is not None else ""
        flags = tuple(str(cell.params[name]) if name in cell.params else ""
                      for name in ("CLKMUX", "LSRMUX", "SRMODE"))
        tile_key = (nets.get("CLK", ""), nets.get("LSR", "")) + flags
        slice_key = tile_key + (nets.get("CE", ""),)
        tile_sets[tile_key] = tile_sets.get(tile_key, 0) + 1
        slice_sets[slice_key] = slice_sets.get(slice_key, 0) + 1

# logic LUT sites left once every RAM has its tile's slices A to C
logic_sites = 8 * (tiles - ram_writes) + 2 * ram_writes
flip_flops = sum(tile_sets.values())

# tiles for the flip-flops alone: slices of one clock enable, packed four to
# a tile of one clock and set/reset
ff_tiles = 0
for tile_key, count in tile_sets.items():
    slices = sum((members + 1) // 2 for key, members in slice_sets.items() if key[:len(tile_key)] == tile_key)
    ff_tiles += (slices + 3) // 4

lines = [
    "logic tiles in the device: %d (%d LUT sites)" % (tiles, 8 * tiles),
    "distributed RAM: %d write ports and %d storage LUTs, one tile's slices A to C each" % (ram_writes, ram),
    "logic LUTs: %d of the %d LUT sites that the RAMs leave (%.1f%%)" % (logic, logic_sites,
                                                                         100.0 * logic / logic_sites),
    "flip-flops: %d in %d clock and set/reset groups and %d slice control sets, %d tiles at least (%.1f%%)" % (
        flip_flops, len(tile_sets), len(slice_sets), ff_tiles, 100.0 * ff_tiles / tiles),
]
largest = sorted(tile_sets.items(), key=lambda item: -item[1])[:4]
for key, count in largest:
    lines.append("  %d flip-flops on clock %s, set/reset %s" % (count, key[0], key[1] or "none"))
lines.append("LUT modes: %s" % lut_modes)
text = "\n".join(lines) + "\n"
print(text, end="")
path = os.environ.get("SLICE_FIT")
if path:
    with open(path, "w") as handle:
        handle.write(text)
os._exit(0)
