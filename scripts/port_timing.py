#!/usr/bin/env python3
"""Compare the port timing of the routed block, timed flat, with that of its
timing view, corner by corner, from the tables that port_timing.tcl writes."""

import argparse
import csv
import sys
from pathlib import Path

GROUPS = ("lane", "fec", "egress", "apb")
KEYS = ("setup_rise_ps", "setup_fall_ps", "hold_rise_ps", "hold_fall_ps")


def read_table(path):
    rows = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != ["port", "direction", *KEYS]:
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            for key in KEYS:
                if row[key] != "none":
                    row[key] = float(row[key])
            rows[row["port"]] = row
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder with CORNER_flat.tsv and CORNER_view.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()

    failures = 0
    for corner in arguments.corners:
        try:
            flat = read_table(Path(arguments.work, f"{corner}_flat.tsv"))
            view = read_table(Path(arguments.work, f"{corner}_view.tsv"))
        except (OSError, ValueError) as error:
            print(f"FAIL {corner}: {error}")
            failures += 1
            continue

        if set(flat) != set(view):
            print(f"FAIL {corner}: ports differ, {len(set(flat) ^ set(view))} in one table only")
            failures += 1
            continue

        for group in GROUPS:
            for direction in ("input", "output"):
                ports = sorted(port for port in flat if port.startswith(group + "_")
                               and flat[port]["direction"] == direction)
                if not ports:
                    continue
                for key in KEYS:
                    check = " ".join(key.split("_")[:2])
                    unmatched = [port for port in ports if (flat[port][key] == "none") != (view[port][key] == "none")]
                    timed = [port for port in ports if flat[port][key] != "none" and view[port][key] != "none"]
                    if unmatched:
                        print(f"FAIL {corner} {group} {direction}s {check}: timed on one side only at {unmatched[0]}"
                              f" and {len(unmatched) - 1} more")
                        failures += 1
                        continue
                    if not timed:
                        print(f"FAIL {corner} {group} {direction}s {check}: no path timed")
                        failures += 1
                        continue
                    worst = max(timed, key=lambda port: abs(view[port][key] - flat[port][key]))
                    difference = view[worst][key] - flat[worst][key]
                    ok = abs(difference) <= arguments.tolerance_ps
                    failures += not ok
                    print(f"{'PASS' if ok else 'FAIL'} {corner} {group} {direction}s {check}: {len(timed)} ports,"
                          f" worst slack {min(flat[port][key] for port in timed):.1f} ps flat,"
                          f" largest difference {difference:+.2f} ps at {worst}"
                          f" (view {view[worst][key]:.2f}, flat {flat[worst][key]:.2f})")

    print(f"port_timing: {'FAIL' if failures else 'PASS'} within {arguments.tolerance_ps:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
