#!/usr/bin/env python3
"""Map of the global router's wiring demand against the free tracks, by tile.

Usage: congestion_map.py --def ROUTED.def --guide route.guide --kit PLATFORM_DIR [--tile WIDTH HEIGHT]

A guide box on a layer that spans k gcells along the layer's direction uses
one track across k - 1 gcell edges, as the router counts it. A tile's supply
on a layer is its tracks, less those that a supply strap or a register file
(M1 to M4) takes, times the tile's length along the layer. The maps give the
demand as a share of that supply for M4 and M6, the horizontal layers of the
long wires, and for M5 and M7, the vertical ones; M2 and M3 stay out of the
maps, since their guides widen around every pin. Each layer's share over the
whole die follows.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as plan  # noqa: E402

LAYERS = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
MACRO_LAYERS = ("M2", "M3", "M4")
MAPS = (("M4 and M6", ("M4", "M6")), ("M5 and M7", ("M5", "M7")))


def read_layout(path, kit):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        if layer in LAYERS and (axis == "Y") == (LAYERS[layer] == "H"):
            tracks[layer] = [int(start) + index * int(step) for index in range(int(count))]
    gcell = {axis: int(step) for axis, step in re.findall(r"GCELLGRID ([XY]) -?\d+ DO \d+ STEP (\d+)", text)}

    # blockages as (centre across the layer, start, end along it, width across)
    blocked = defaultdict(list)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", special):
        if layer not in LAYERS:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2, width = int(x1), int(y1), int(x2), int(y2), int(width)
        if LAYERS[layer] == "H" and y1 == y2:
            blocked[layer].append((y1, min(x1, x2), max(x1, x2), width))
        elif LAYERS[layer] == "V" and x1 == x2:
            blocked[layer].append((x1, min(y1, y2), max(y1, y2), width))
    masters, _ = plan.read_lefs(kit)
    width, height, _ = masters[plan.MACRO]
    for master, x, y, orient in plan.read_def(path)["components"].values():
        if master != plan.MACRO:
            continue
        size_x, size_y = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
        x2, y2 = x + int(round(size_x * units)), y + int(round(size_y * units))
        for layer in MACRO_LAYERS:
            if LAYERS[layer] == "H":
                blocked[layer].append(((y + y2) // 2, x, x2, y2 - y))
            else:
                blocked[layer].append(((x + x2) // 2, y, y2, x2 - x))
    return units, die, tracks, gcell, blocked


def read_guides(path):
    boxes = []
    for x1, y1, x2, y2, layer in re.findall(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)\s*$", Path(path).read_text(), re.M):
        if layer in LAYERS:
            boxes.append((int(x1), int(y1), int(x2), int(y2), layer))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--tile", nargs=2, type=float, default=[20.0, 15.6], metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()

    units, die, tracks, gcell, blocked = read_layout(arguments.def_file, arguments.kit)
    if set(tracks) != set(LAYERS) or set(gcell) != {"X", "Y"}:
        print(f"congestion map: tracks or gcell grid missing in {arguments.def_file}")
        return 1
    boxes = read_guides(arguments.guide)
    if not boxes:
        print(f"congestion map: no guides in {arguments.guide}")
        return 1
    tile = {"X": int(round(arguments.tile[0] * units)), "Y": int(round(arguments.tile[1] * units))}
    count = {"X": (die[2] - die[0] + tile["X"] - 1) // tile["X"], "Y": (die[3] - die[1] + tile["Y"] - 1) // tile["Y"]}
    origin = {"X": die[0], "Y": die[1]}
    limit = {"X": die[2], "Y": die[3]}

    def key(along_axis, along_tile, cross_tile):
        return (along_tile, cross_tile) if along_axis == "X" else (cross_tile, along_tile)

    # supply: free length of every track in each tile
    supply = defaultdict(float)
    for layer, positions in tracks.items():
        along, cross = ("X", "Y") if LAYERS[layer] == "H" else ("Y", "X")
        reach = 1.5 * PITCH[layer] * units
        for position in positions:
            cross_tile = (position - origin[cross]) // tile[cross]
            near = [(start, end) for centre, start, end, width in blocked[layer]
                    if abs(position - centre) < width / 2 + reach]
            for along_tile in range(count[along]):
                low = origin[along] + along_tile * tile[along]
                high = min(low + tile[along], limit[along])
                length = high - low - sum(max(0, min(end, high) - max(start, low)) for start, end in near)
                if length > 0:
                    supply[(layer, key(along, along_tile, cross_tile))] += length

    # demand: gcell edges crossed by each guide box
    demand = defaultdict(float)
    for x1, y1, x2, y2, layer in boxes:
        along, cross = ("X", "Y") if LAYERS[layer] == "H" else ("Y", "X")
        low, high = (x1, x2) if along == "X" else (y1, y2)
        cross_low, cross_high = (y1, y2) if along == "X" else (x1, x2)
        step = gcell[along]
        if high - low <= step:
            continue
        low += step // 2
        high -= step // 2
        first = (cross_low - origin[cross]) // tile[cross]
        last = (cross_high - 1 - origin[cross]) // tile[cross]
        for cross_tile in range(first, last + 1):
            tile_low = origin[cross] + cross_tile * tile[cross]
            share = (min(cross_high, tile_low + tile[cross]) - max(cross_low, tile_low)) / (cross_high - cross_low)
            for along_tile in range((low - origin[along]) // tile[along], (high - 1 - origin[along]) // tile[along] + 1):
                along_low = origin[along] + along_tile * tile[along]
                length = min(high, along_low + tile[along]) - max(low, along_low)
                if length > 0:
                    demand[(layer, key(along, along_tile, cross_tile))] += share * length

    for name, layers in MAPS:
        print(f"demand on {name}, % of free tracks, tiles of {arguments.tile[0]:g} x {arguments.tile[1]:g} um")
        print("   y\\x " + "".join(f"{column * arguments.tile[0]:6.0f}" for column in range(count["X"])))
        for row in reversed(range(count["Y"])):
            cells = []
            for column in range(count["X"]):
                used = sum(demand[(layer, (column, row))] for layer in layers)
                free = sum(supply[(layer, (column, row))] for layer in layers)
                cells.append(f"{100 * used / free:6.0f}" if free > 0 else "     -")
            print(f"{row * arguments.tile[1]:6.1f} " + "".join(cells))
        print()
    for layer in LAYERS:
        used = sum(value for (name, _), value in demand.items() if name == layer)
        free = sum(value for (name, _), value in supply.items() if name == layer)
        print(f"layer {layer}: demand {100 * used / free:.1f}% of free tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
