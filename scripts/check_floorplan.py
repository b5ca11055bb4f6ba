#!/usr/bin/env python3
"""Hold a placed DEF of dfr and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py --def PLACED.def --config flow/config.mk --kit PLATFORM_DIR
"""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

ASPECT = 1.5
UTILIZATION = 48.0
DIE_AREA_LIMIT = 32500.0
UTILIZATION_CEILING = 65.0
TOP_LAYER = "M7"
MACRO = "fakeregfile_128x64"
PIN_SIDES = [
    ("lane_", "west"), ("fec_tx_", "north_west"), ("fec_rx_", "north_east"), ("egress_", "east"),
    ("apb_", "south"), ("scan_", "south"), ("clk", "south"), ("rst_n", "south"), ("pclk", "south"),
    ("presetn", "south"),
]

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_settings(config):
    settings = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop(0)
        for line in path.read_text().splitlines():
            include = re.match(r"include\s+\$\(FLOW_DIR\)(\S+)", line)
            if include:
                pending.append(path.parent / include.group(1))
            setting = re.match(r"(?:override\s+)?export\s+(\w+)\s*=\s*(.*)", line)
            if setting:
                settings[setting.group(1)] = setting.group(2).strip()
    return settings


def read_lefs(folder):
    masters = {}
    layers = []
    for path in sorted(Path(folder, "lef").glob("*.lef")):
        text = path.read_text()
        layers += re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M) if "tech" in path.name else []
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            outputs = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", match.group(2)))
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), outputs)
    return masters, layers


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                       text, re.M)]
    design["rows"] = rows

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            components[unescape(match.group(1))] = (match.group(2), int(match.group(4)), int(match.group(5)),
                                                   match.group(6))
    design["components"] = components

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if name:
            pins[unescape(name.group(1))] = (unescape(name.group(2)), layer.group(1) if layer else None,
                                            (int(place.group(2)), int(place.group(3))) if place else None)
    design["pins"] = pins

    nets = {}
    start = text.index("\nNETS")
    section = text[start:text.index("END NETS", start)]
    for entry in section.split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if not name:
            continue
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0])
        nets[unescape(name.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in pairs]
    design["nets"] = nets
    return design


def check_outline(design, settings):
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    check(abs(aspect - ASPECT) < 0.03, f"outline: die {(x2 - x1) / 1000:.2f} x {(y2 - y1) / 1000:.2f} um, "
          f"aspect {aspect:.3f} (target {ASPECT})")
    given = [float(value) for value in settings.get("DIE_AREA", "").split()]
    units = design["units"]
    check(len(given) == 4 and all(abs(value * units - actual) <= 1 for value, actual in zip(given, (x1, y1, x2, y2))),
          f"outline: die as DIE_AREA gives it ({settings.get('DIE_AREA')})")
    area = (x2 - x1) * (y2 - y1) / units ** 2
    check(area <= DIE_AREA_LIMIT, f"outline: die area {area:,.0f} um2 (frozen outline, at most {DIE_AREA_LIMIT:,.0f})")


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + 270)


def check_utilization(design, masters):
    units = design["units"]
    cx1, cy1, cx2, cy2 = core_box(design)
    core = (cx2 - cx1) * (cy2 - cy1) / units ** 2
    used = 0.0
    for master, *_ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height, _ = masters[master]
        used += width * height
    share = 100 * used / core
    check(UTILIZATION - 1 <= share <= UTILIZATION_CEILING,
          f"utilization: cells, taps and macros fill {share:.1f}% of the core "
          f"(from {UTILIZATION:.0f}% at the floorplan, at most {UTILIZATION_CEILING:.0f}%)")


def box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height, _ = masters[master]
    units = design["units"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def check_macros(design, masters, settings):
    units = design["units"]
    macros = {name: value for name, value in design["components"].items() if value[0] == MACRO}
    check(len(macros) == 10, f"macros: {len(macros)} register files (10 planned)")
    cx1, cy1, cx2, cy2 = core_box(design)
    centre = (cx1 + cx2) / 2
    columns = defaultdict(list)
    for name, (master, x, y, orient) in sorted(macros.items()):
        bank = re.search(r"(u_deskew_buffer|u_elastic_buffer).*u_bank(\d)_(low|high)", name)
        if not bank:
            check(False, f"macros: {name} belongs to neither buffer")
            continue
        buffer, number, half = bank.groups()
        columns[(buffer, number)].append((half, x, y, orient, name))
        x1, y1, x2, y2 = box(design, masters, name)
        check(x1 >= cx1 and y1 >= cy1 and x2 <= cx2 and y2 <= cy2, f"macros: {name} lies inside the core")
        check(orient in ("N", "FN"), f"macros: {name} stands upright ({orient})")
    for (buffer, number), members in sorted(columns.items()):
        halves = {half: (x, y, orient) for half, x, y, orient, _ in members}
        if set(halves) != {"low", "high"}:
            check(False, f"macros: {buffer} bank {number} has halves {sorted(halves)}")
            continue
        same_column = halves["low"][0] == halves["high"][0] and halves["low"][1] < halves["high"][1]
        check(same_column, f"macros: {buffer} bank {number} forms one column, low half below")
        if buffer == "u_deskew_buffer":
            expected = "N" if number == "0" else "FN"
            check(halves["low"][0] < centre, f"macros: {buffer} bank {number} stands west of the centre")
        else:
            expected = "N" if number == "2" else "FN"
            check(halves["low"][0] > centre, f"macros: {buffer} bank {number} stands east of the centre")
        check(halves["low"][2] == expected and halves["high"][2] == expected,
              f"macros: {buffer} bank {number} faces its channel ({halves['low'][2]} and {halves['high'][2]}, {expected} wanted)")
    if ("u_deskew_buffer", "0") in columns and ("u_deskew_buffer", "1") in columns:
        check(columns[("u_deskew_buffer", "0")][0][1] < columns[("u_deskew_buffer", "1")][0][1],
              "macros: deskew bank 0 stands west of bank 1")

    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    keepouts = []
    for name in macros:
        x1, y1, x2, y2 = box(design, masters, name)
        keepouts.append((x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y))
    intruders = []
    for name, (master, *_rest) in design["components"].items():
        if master == MACRO:
            continue
        x1, y1, x2, y2 = box(design, masters, name)
        for kx1, ky1, kx2, ky2 in keepouts:
            if x1 < kx2 and x2 > kx1 and y1 < ky2 and y2 > ky1:
                intruders.append(name)
                break
    check(not intruders, f"keep-outs: no cell within {halo_x / units} x {halo_y / units} um of a macro"
          + (f" ({len(intruders)} cells, first {intruders[0]})" if intruders else ""))


def side_of(design, point):
    x1, y1, x2, y2 = design["die"]
    x, y = point
    sides = []
    if x <= x1 + 500:
        sides.append("west")
    if x >= x2 - 500:
        sides.append("east")
    if y <= y1 + 500:
        sides.append("south")
    if y >= y2 - 500:
        sides.append("north_west" if x < (x1 + x2) / 2 else "north_east")
    return sides


def check_pins(design, settings):
    wrong = []
    layers = set()
    for name, (net, layer, point) in design["pins"].items():
        if net in ("VDD", "VSS"):
            continue
        expected = next((side for prefix, side in PIN_SIDES if name == prefix or name.startswith(prefix)), None)
        if point is None or expected is None or expected not in side_of(design, point):
            wrong.append(f"{name} at {point}, {expected} wanted")
        layers.add(layer)
    check(not wrong, f"pins: every port on its edge" + (f" ({len(wrong)} not, first {wrong[0]})" if wrong else ""))
    allowed = {settings.get("IO_PLACER_H", "M4"), settings.get("IO_PLACER_V", "M5")}
    check(layers <= allowed, f"pins: on layers {sorted(layers)} (allowed {sorted(allowed)})")


def check_layers(settings, tech_layers):
    check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"routing layers: signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    check(tech_layers and tech_layers[-1] == TOP_LAYER,
          f"routing layers: the kit ends at {tech_layers[-1] if tech_layers else None}")


def check_scan(design, masters, settings):
    maximum = int(settings["SCAN_MAX_CHAIN"])
    components = design["components"]
    loads = defaultdict(list)
    driver_of = {}
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            if inst == "PIN":
                continue
            master = components.get(inst, (None,))[0]
            if master and pin in masters[master][2]:
                driver_of[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            net_of[(inst, pin)] = net
    port_net = {name: net for name, (net, _, _) in design["pins"].items()}
    port_on = defaultdict(list)
    for name, net in port_net.items():
        port_on[net].append(name)

    # buffers and inverters, the kit's clock inverters (CKINVDC) among them,
    # which repair also puts on data nets
    def is_buffer(inst):
        return re.match(r"(BUF|INV|HB|CKINV)", components[inst][0]) is not None

    def output_net(inst):
        master = components[inst][0]
        for pin in masters[master][2]:
            if (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def reached(net, wanted):
        found = []
        queue = deque([net])
        seen = set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for port in port_on.get(current, []):
                if port.startswith("scan_out"):
                    found.append(("PIN", port))
            for inst, pin in loads.get(current, []):
                if pin == wanted:
                    found.append((inst, pin))
                elif is_buffer(inst):
                    following = output_net(inst)
                    if following:
                        queue.append(following)
        return found

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if port_on.get(net):
                return port_on[net][0]
            driver = driver_of.get(net)
            if driver is None:
                return None
            source = driver[0]
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
        return None

    flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    plain = [name for name, value in components.items() if re.match(r"(DFF|DHL|DLL|SDFL)", value[0])]
    check(not plain, "scan: every flop is a scan flop" + (f" ({len(plain)} are not, first {plain[0]})" if plain else ""))

    chained = set()
    lengths = []
    problems = []
    chain = 0
    while f"scan_in[{chain}]" in design["pins"]:
        net = port_net[f"scan_in[{chain}]"]
        members = []
        clocks = set()
        while True:
            nexts = reached(net, "SI")
            if len(nexts) != 1:
                problems.append(f"chain {chain} branches or stops after {len(members)} flops")
                break
            inst, pin = nexts[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                break
            if inst in chained or inst in members:
                problems.append(f"chain {chain} meets {inst} a second time")
                break
            members.append(inst)
            clocks.add(clock_root(inst))
            net = net_of.get((inst, "QN"))
        chained.update(members)
        lengths.append(len(members))
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {chain} has clocks {sorted(map(str, clocks))}")
        if len(members) > maximum:
            problems.append(f"chain {chain} has {len(members)} flops")
        if members and "sync" in members[-1]:
            problems.append(f"chain {chain} ends on a synchroniser flop {members[-1]}")
        chain += 1
    for problem in problems:
        print("  " + problem)
    check(chain > 0 and not problems, f"scan: {chain} chains, {sum(lengths)} flops, longest "
          f"{max(lengths) if lengths else 0} (at most {maximum}), one clock each")
    missing = flops - chained
    check(not missing, f"scan: every scan flop is on a chain" + (f" ({len(missing)} are not)" if missing else ""))

    enable = port_net.get(settings.get("SCAN_ENABLE", "scan_en"))
    direct = sum(1 for inst, pin in loads.get(enable, []) if pin == "SE")
    total = sum(1 for flop in flops if (flop, "SE") in net_of)
    check(total == len(flops) and direct < 64,
          f"scan: scan_en reaches {total} of {len(flops)} flops, {direct} of them straight from the port")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--kit", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    masters, tech_layers = read_lefs(arguments.kit)
    design = read_def(arguments.def_file)

    check_outline(design, settings)
    check_utilization(design, masters)
    check_macros(design, masters, settings)
    check_pins(design, settings)
    check_layers(settings, tech_layers)
    check_scan(design, masters, settings)

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
