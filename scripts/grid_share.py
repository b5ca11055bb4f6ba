#!/usr/bin/env python3
"""Share of the M6 and M7 routing tracks that the power grid takes.

Usage: grid_share.py --def LAYOUT.def --kit PLATFORM_DIR [--limit PERCENT]

A track is taken when a supply strap lies closer to its centre line than half
a minimum-width wire plus the spacing that the layer's rules ask beside a
shape of the strap's width. Where the LEF gives a spacing table, a wire beside
a wide strap needs the table's figure for that width at the longest parallel
run, which is more than the layer's plain minimum.
"""

import argparse
import re
import sys
from pathlib import Path

LAYERS = {"M6": "Y", "M7": "X"}


def layer_rules(kit):
    text = Path(kit, "lef", "asap7_tech_1x_201209.lef").read_text()
    rules = {}
    for layer in LAYERS:
        block = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}", text, re.M | re.S).group(1)
        width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", block, re.M).group(1))
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block, re.M)
        rows = []
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", block, re.M | re.S)
        if table:
            columns = len(table.group(1).split())
            for row in re.findall(r"WIDTH\s+([\d.\s]+?)(?=\s*WIDTH|\s*$)", table.group(2)):
                figures = [float(value) for value in row.split()]
                if len(figures) != columns + 1:
                    raise ValueError(f"{layer}: spacing table row '{row.strip()}' has not {columns} spacings")
                rows.append((figures[0], figures[-1]))
        if not plain and not rows:
            raise ValueError(f"{layer}: no spacing in the technology LEF")
        rules[layer] = (width, float(plain.group(1)) if plain else 0.0, rows)
    return rules


def spacing_beside(rule, strap_width):
    """spacing of a wire beside a strap of the given width (microns): the
    table's last row whose width the strap exceeds, at its longest run"""
    _, plain, rows = rule
    spacing = plain
    for row_width, row_spacing in rows:
        if row_width == 0 or strap_width > row_width:
            spacing = max(plain, row_spacing)
    return spacing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--limit", type=float, default=30.0)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    try:
        rules = layer_rules(arguments.kit)
    except ValueError as error:
        print(f"grid share: {error}")
        return 1
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    failed = False
    for layer, axis in LAYERS.items():
        tracks = re.search(rf"TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer}\b", text)
        if not tracks:
            print(f"grid share: no {axis} tracks on {layer}")
            return 1
        start, count, step = (int(value) for value in tracks.groups())
        wire = rules[layer][0]
        straps = []
        for width, x1, y1, x2, y2 in re.findall(
                rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", special):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            centre = int(x1) if axis == "X" else int(y1)
            if (axis == "X" and x1 != x2) or (axis == "Y" and y1 != y2):
                continue
            straps.append((centre, int(width)))
        reach = [(centre, width / 2 + (spacing_beside(rules[layer], width / units) + wire / 2) * units)
                 for centre, width in straps]
        taken = 0
        for index in range(count):
            position = start + index * step
            if any(abs(position - centre) < half for centre, half in reach):
                taken += 1
        share = 100.0 * taken / count
        failed |= share > arguments.limit
        print(f"grid share {layer}: {taken} of {count} tracks ({share:.1f}%, limit {arguments.limit:.0f}%), "
              f"{len(set(straps))} straps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
