#!/usr/bin/env python3
"""Hold the final DEF of dfr to its floorplan: outline, core, macros and utilization.

Usage: check_outline.py --def FINAL.def --floorplan FLOORPLAN.def --kit PLATFORM_DIR [--die W H]

The die, the rows and the register files must stand exactly where the
floorplan put them, and the die keeps the planned aspect of 1.5. Cells, taps
and macros (fillers left out) must fill between the floorplan's 48% and 65%
of the core, and with the fillers they must cover at least 99.9% of the row
sites. With --die, the die must also be the frozen outline of W x H um.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as plan  # noqa: E402

ROW_HEIGHT = 270


def areas(design, masters):
    used = 0.0
    filler = 0.0
    macros = 0.0
    for master, *_ in design["components"].values():
        width, height, _ = masters[master]
        if master.startswith(("FILLER", "DECAP")):
            filler += width * height
        else:
            used += width * height
            if master == plan.MACRO:
                macros += width * height
    return used, filler, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("W", "H"), help="the frozen outline in um")
    arguments = parser.parse_args()

    masters, _ = plan.read_lefs(arguments.kit)
    final = plan.read_def(arguments.def_file)
    floorplan = plan.read_def(arguments.floorplan)
    units = final["units"]
    check = plan.check

    x1, y1, x2, y2 = final["die"]
    aspect = (x2 - x1) / (y2 - y1)
    check(final["die"] == floorplan["die"], f"outline: die {(x2 - x1) / units:.2f} x {(y2 - y1) / units:.2f} um, "
          f"as at the floorplan ({(floorplan['die'][2] - floorplan['die'][0]) / units:.2f} x "
          f"{(floorplan['die'][3] - floorplan['die'][1]) / units:.2f})")
    if arguments.die:
        width, height = (round(value * units) for value in arguments.die)
        check((x1, y1, x2, y2) == (0, 0, width, height),
              f"outline: die {(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f} um, frozen at "
              f"{arguments.die[0]:.3f} x {arguments.die[1]:.3f}")
    check(abs(aspect - plan.ASPECT) < 0.03, f"outline: aspect {aspect:.3f} (planned {plan.ASPECT})")
    check(sorted(final["rows"]) == sorted(floorplan["rows"]),
          f"core: {len(final['rows'])} rows, as at the floorplan ({len(floorplan['rows'])})")

    moved = [name for name, (master, x, y, orient) in floorplan["components"].items()
             if master == plan.MACRO and final["components"].get(name) != (master, x, y, orient)]
    count = sum(1 for master, *_ in final["components"].values() if master == plan.MACRO)
    check(count == 10 and not moved, f"macros: {count} register files, {len(moved)} moved since the floorplan")

    cx1, cy1, cx2, cy2 = plan.core_box(final)
    core = (cx2 - cx1) * (cy2 - cy1) / units ** 2
    used, filler, macros = areas(final, masters)
    share = 100 * used / core
    check(plan.UTILIZATION - 1 <= share <= plan.UTILIZATION_CEILING,
          f"utilization: cells, taps and macros fill {share:.1f}% of the core "
          f"(from {plan.UTILIZATION:.0f}% at the floorplan, at most {plan.UTILIZATION_CEILING:.0f}%)")

    site_area = sum(row[2] * row[3] * ROW_HEIGHT for row in final["rows"]) / units ** 2
    covered = used - macros + filler
    blocked = site_area - covered
    check(filler > 0 and covered / site_area >= 0.999,
          f"fill: cells and {filler:.0f} um2 of fillers cover {100 * covered / site_area:.1f}% of the row sites "
          f"({blocked:.0f} um2 under the macros and their keep-outs or empty)")

    print(f"check_outline: {'FAIL' if plan.failures else 'PASS'} ({len(plan.failures)} failed)")
    return 1 if plan.failures else 0


if __name__ == "__main__":
    sys.exit(main())
