# draws doc/layout.png (register files, cells by unit, pins) and
# doc/layout_grid.png (M5 to M7 straps, bump sites) from the final DEF, as make
# picture runs it. Run it with klayout -z: under -zz Qt has no font database
# and crashes on the first label. -rd strip=PREFIX drops a wrapper's instance
# name (u_dfr at dfr10) from the front of every instance, so that the units
# are found by their names in dfr_top.
import glob
import math
import re
import statistics
import sys
import tomllib

import pya

WIDTH = 1000
MARGIN = 44
LEGEND_ROW = 19

# units in data-flow order: legend text, first hierarchy levels, colour
UNITS = [
    ("u_lane_input", ["u_lane_input"], "#00a5c8"),
    ("g_lane_framer[0:19]", ["g_lane_framer"], "#2f5fb3"),
    ("u_deskew_write, u_deskew_buffer", ["u_deskew_write", "u_deskew_buffer"], "#9b7fd1"),
    ("u_deskew_read", ["u_deskew_read"], "#f08a24"),
    ("u_otu4_descrambler", ["u_otu4_descrambler"], "#b8b000"),
    ("u_fec_port", ["u_fec_port"], "#000000"),
    ("u_otu4_overhead", ["u_otu4_overhead"], "#8c564b"),
    ("u_slot_labeller", ["u_slot_labeller"], "#2ca02c"),
    ("u_gmp_decision", ["u_gmp_decision"], "#d62728"),
    ("g_tributary[0:7] (compactor, accumulator)", ["g_tributary"], "#f2c200"),
    ("u_eb_write, u_elastic_buffer", ["u_eb_write", "u_elastic_buffer"], "#7fd37f"),
    ("u_eb_read", ["u_eb_read"], "#ff9fc0"),
    ("u_lo_framer", ["u_lo_framer"], "#13877a"),
    ("u_gfp_delineator", ["u_gfp_delineator"], "#6a3d9a"),
    ("u_egress_packer", ["u_egress_packer"], "#c51b5a"),
    ("APB, registers, counters, reset synchronisers",
     ["u_apb_bridge", "u_register_file", "u_status_counters", "u_core_reset_sync", "u_apb_reset_sync"], "#5c5c5c"),
]
OTHER_COLOR = "#c8c8c8"
BUNDLE_COLOR = "#5a7da8"

PIN_GROUPS = [
    ("lane_", "#2f5fb3"), ("fec_tx_", "#f08a24"), ("fec_rx_", "#d62728"), ("egress_", "#c51b5a"),
    ("apb_", "#5c5c5c"), ("scan_in", "#a0a0a0"), ("scan_out", "#a0a0a0"), ("", "#000000"),
]

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP", "FILL")

# clock and scan pins would join the units that share a clock branch or a chain
SKIPPED_PINS = {"CLK", "SI", "SE"}


def color(text, alpha=255):
    value = pya.QColor(text)
    value.setAlpha(alpha)
    return value


# klayout takes SystemExit with a message for success
def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def pen(value, width=1.0):
    return pya.QPen(pya.QBrush(value), width)


def font(pixels, bold=False):
    value = pya.QFont("DejaVu Sans")
    value.setPixelSize(pixels)
    value.setBold(bold)
    return value


# reading the kit and the DEF
def cell_sizes(folder):
    sizes = {}
    for path in glob.glob(folder + "/*.lef"):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


STRIP = globals().get("strip", "")


def unwrapped(name):
    return name[len(STRIP) + 1:] if STRIP and name.startswith(STRIP + ".") else name


def read_def(path):
    design = {"components": [], "pins": [], "special": [], "nets": []}
    section = None
    units = 1000.0
    net_name = None
    connecting = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section is None:
                if key == "UNITS":
                    units = float(words[3])
                elif key == "DIEAREA":
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif key in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = key
                continue
            if key == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS" and key == "-":
                statement = line
                while not statement.rstrip().endswith(";"):
                    statement += next(lines)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if place:
                    design["components"].append((unwrapped(words[1]), words[2], float(place.group(1)) / units,
                                                 float(place.group(2)) / units, place.group(3)))

            elif section == "PINS" and key == "-":
                statement = line
                while not statement.rstrip().endswith(";"):
                    statement += next(lines)
                layer = re.search(r"\+ LAYER (\S+)", statement)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if layer and place and "+ SPECIAL" not in statement:
                    design["pins"].append((words[1], layer.group(1), float(place.group(1)) / units,
                                           float(place.group(2)) / units))

            elif section == "SPECIALNETS":
                if key == "-":
                    net_name = words[1]
                wire = re.search(r"(?:ROUTED|NEW) (M\d) (\d+)(?: \+ SHAPE \S+)? "
                                 r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if wire and int(wire.group(2)) > 0:
                    x1, y1 = float(wire.group(3)), float(wire.group(4))
                    x2 = x1 if wire.group(5) == "*" else float(wire.group(5))
                    y2 = y1 if wire.group(6) == "*" else float(wire.group(6))
                    design["special"].append((net_name, wire.group(1), float(wire.group(2)) / units,
                                              x1 / units, y1 / units, x2 / units, y2 / units))

            elif section == "NETS":
                # connections stand ahead of the first '+' of a net; routing follows
                if key == "-":
                    design["nets"].append([])
                    connecting = True
                elif key in ("+", "NEW") or not connecting:
                    connecting = False
                    continue
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]):
                    if inst != "PIN" and pin not in SKIPPED_PINS:
                        design["nets"][-1].append(unwrapped(inst))
                if " + " in line or line.rstrip().endswith(";"):
                    connecting = False
    return design


# units by name, then by nets for the cells that synthesis named flat
def assign_units(design):
    level_unit = {}
    for index, (_, levels, _) in enumerate(UNITS):
        for level in levels:
            level_unit[level] = index
    unit = {}
    for name, master, *_ in design["components"]:
        match = re.match(r"([ug]_\w+?)(\\\[\d+\\\])?\.", name)
        if match and match.group(1) in level_unit:
            unit[name] = level_unit[match.group(1)]

    nets = [members for members in design["nets"] if 1 < len(members) <= 32]
    for _ in range(40):
        votes = {}
        for members in nets:
            known = [unit[inst] for inst in members if inst in unit]
            if not known or len(known) == len(members):
                continue
            for inst in members:
                if inst not in unit:
                    ballot = votes.setdefault(inst, {})
                    for value in known:
                        ballot[value] = ballot.get(value, 0) + 1
        if not votes:
            break
        for inst, ballot in votes.items():
            unit[inst] = max(ballot, key=ballot.get)
    return unit


class Canvas:
    def __init__(self, die, below):
        self.die = die
        self.scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
        self.top = MARGIN
        self.die_height = (die[3] - die[1]) * self.scale
        self.height = int(self.top + self.die_height + below)
        self.image = pya.QImage(WIDTH, self.height, pya.QImage.Format_ARGB32)
        self.image.fill(color("#ffffff"))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)

    def x(self, value):
        return MARGIN + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - value) * self.scale

    def rect(self, x1, y1, x2, y2):
        left, right = self.x(min(x1, x2)), self.x(max(x1, x2))
        top, bottom = self.y(max(y1, y2)), self.y(min(y1, y2))
        return pya.QRectF(left, top, right - left, bottom - top)

    def fill(self, x1, y1, x2, y2, brush):
        self.painter.fillRect(self.rect(x1, y1, x2, y2), brush)

    def outline(self, x1, y1, x2, y2, pen_color, width=1.0, fill=None):
        self.painter.setPen(pen(pen_color, width))
        self.painter.setBrush(pya.QBrush(fill) if fill else pya.QBrush())
        self.painter.drawRect(self.rect(x1, y1, x2, y2))

    def line(self, x1, y1, x2, y2, pen_color, width=1.0):
        self.painter.setPen(pen(pen_color, width))
        self.painter.drawLine(pya.QPointF(self.x(x1), self.y(y1)), pya.QPointF(self.x(x2), self.y(y2)))

    def text(self, px, py, words, pixels=12, text_color="#000000", angle=0, bold=False, align="left"):
        self.painter.save()
        self.painter.setFont(font(pixels, bold))
        self.painter.setPen(pen(color(text_color)))
        self.painter.translate(px, py)
        self.painter.rotate(angle)
        width = self.painter.fontMetrics().horizontalAdvance(words)
        shift = {"left": 0, "center": -width / 2, "right": -width}[align]
        self.painter.drawText(pya.QPointF(shift, pixels * 0.35), words)
        self.painter.restore()

    def swatch(self, px, py, fill, size=11):
        self.painter.setPen(pen(color("#606060"), 0.5))
        self.painter.setBrush(pya.QBrush(fill))
        self.painter.drawRect(pya.QRectF(px, py - size / 2, size, size))

    def scale_bar(self, px, py, length):
        self.painter.setPen(pen(color("#000000"), 2))
        self.painter.drawLine(pya.QPointF(px, py), pya.QPointF(px + length * self.scale, py))
        self.text(px + length * self.scale + 6, py, f"{length} um", 11)

    def __enter__(self):
        return self

    # an open painter crashes klayout as it exits and hides the error
    def __exit__(self, *failure):
        if self.painter.isActive():
            self.painter.end()

    # a palette of 256 colours keeps the committed file small
    def save(self, path):
        self.painter.end()
        palette = self.image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
        if not palette.save(path, "PNG"):
            fail(f"cannot write {path}")
        print(f"layout_picture: wrote {path} ({WIDTH} x {self.height})")


def register_files(design, sizes):
    for name, master, x, y, orient in design["components"]:
        if master.startswith("fakeregfile"):
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            width, height = sizes[master]
            yield name, x, y, x + width, y + height, orient


def macro_label(name):
    match = re.match(r"u_(deskew|elastic)_buffer\.u_bank(\d)_(low|high)", name)
    if not match:
        return name
    return f"{'deskew' if match.group(1) == 'deskew' else 'EB'} {match.group(2)} {match.group(3)}"


def power_bundles(design):
    straps = sorted({(net, (x1 + x2) / 2) for net, layer, width, x1, y1, x2, y2 in design["special"]
                     if layer == "M7" and x1 == x2})
    bundles = []
    for net, x in straps:
        if bundles and bundles[-1][0] == net and x - bundles[-1][1][-1] < 1.5:
            bundles[-1][1].append(x)
        else:
            bundles.append((net, [x]))
    return [(net, xs) for net, xs in bundles if len(xs) >= 3]


def pin_edge(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_color(name):
    for prefix, value in PIN_GROUPS:
        if name.startswith(prefix):
            return value


# floorplan picture
def draw_floorplan(design, sizes, path):
    unit = assign_units(design)
    die = design["die"]
    # the tributaries' range as the layout holds it
    tributaries = {int(match.group(1)) for name, *_ in design["components"]
                   for match in [re.match(r"g_tributary\\\[(\d+)\\\]", name)] if match}
    span = f"[0:{max(tributaries)}]" if tributaries else "[0:7]"
    entries = [(label.replace("[0:7]", span), value) for label, _, value in UNITS]
    entries.append(("clock tree, cells of no unit", OTHER_COLOR))
    rows = math.ceil((len(entries) + 2) / 3)
    legend_top = 56
    with Canvas(die, legend_top + (rows + 1) * LEGEND_ROW) as canvas:
        # cells by unit
        brushes = [pya.QBrush(color(value)) for _, _, value in UNITS]
        other = pya.QBrush(color(OTHER_COLOR))
        counts = [0] * (len(UNITS) + 1)
        canvas.painter.setRenderHint(pya.QPainter.Antialiasing, False)
        for name, master, x, y, orient in design["components"]:
            if master.startswith(PHYSICAL_ONLY) or master.startswith("fakeregfile") or master not in sizes:
                continue
            width, height = sizes[master]
            index = unit.get(name, len(UNITS))
            counts[index] += 1
            canvas.fill(x, y, x + width, y + height, brushes[index] if index < len(UNITS) else other)
        canvas.painter.setRenderHint(pya.QPainter.Antialiasing, True)

        # register files, pin edge drawn heavy
        for name, x1, y1, x2, y2, orient in register_files(design, sizes):
            canvas.outline(x1, y1, x2, y2, color("#202020"), 1.2, color("#ffffff"))
            pin_x = x1 if orient in ("N", "FS") else x2
            canvas.line(pin_x, y1, pin_x, y2, color("#202020"), 3)
            canvas.text(canvas.x((x1 + x2) / 2), canvas.y((y1 + y2) / 2), macro_label(name), 12, "#202020", -90,
                        align="center")

        # m7 bundles under the bump columns
        for net, xs in power_bundles(design):
            for x in xs:
                canvas.line(x, die[1], x, die[3], color(BUNDLE_COLOR, 90), 0.8)

        canvas.outline(*die, color("#000000"), 1)
        draw_pins(canvas, design)

        # legend
        top = canvas.y(die[1]) + legend_top
        column = (WIDTH - 2 * MARGIN) / 3
        entries.append(("M7 strap bundles under the bump columns", None))
        entries.append(("scan_in, scan_out pins (M5)", None))
        for index, (label, value) in enumerate(entries):
            px = MARGIN + (index // rows) * column
            py = top + (index % rows) * LEGEND_ROW
            if value:
                canvas.swatch(px, py, color(value))
            elif label.startswith("M7"):
                canvas.painter.setPen(pen(color(BUNDLE_COLOR, 160), 1))
                for offset in (1, 4, 7, 10):
                    canvas.painter.drawLine(pya.QPointF(px + offset, py - 6), pya.QPointF(px + offset, py + 6))
            else:
                canvas.painter.setPen(pen(color(pin_color("scan_in")), 1))
                for offset in (2, 6, 9):
                    canvas.painter.drawLine(pya.QPointF(px + offset, py - 7), pya.QPointF(px + offset, py))
            canvas.text(px + 16, py, label, 12)
        canvas.scale_bar(MARGIN, top + rows * LEGEND_ROW, 20)
        canvas.text(MARGIN + column, top + rows * LEGEND_ROW,
                    f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, heavy edge: register file pins", 12)
        canvas.save(path)
    names = [UNITS[index][1][0] for index in range(len(UNITS))] + ["none"]
    print("layout_picture: cells by unit: " + ", ".join(f"{name} {count}" for name, count in zip(names, counts)))


def draw_pins(canvas, design):
    die = design["die"]
    tick = 7 / canvas.scale
    groups = {}
    for name, layer, x, y in design["pins"]:
        edge = pin_edge(die, x, y)
        tick_color = color(pin_color(name))
        if edge == "west":
            canvas.line(die[0], y, die[0] - tick, y, tick_color)
        elif edge == "east":
            canvas.line(die[2], y, die[2] + tick, y, tick_color)
        elif edge == "south":
            canvas.line(x, die[1], x, die[1] - tick, tick_color)
        else:
            canvas.line(x, die[3], x, die[3] + tick, tick_color)
        for prefix in ("lane_", "fec_tx_", "fec_rx_", "egress_"):
            if name.startswith(prefix):
                groups.setdefault((prefix, edge, layer), []).append((x, y))

    # interface names beside their edge
    for (prefix, edge, layer), points in groups.items():
        label = f"{prefix}* ({layer})"
        middle_x = (min(x for x, _ in points) + max(x for x, _ in points)) / 2
        middle_y = (min(y for _, y in points) + max(y for _, y in points)) / 2
        if edge == "west":
            canvas.text(canvas.x(die[0]) - 16, canvas.y(middle_y), label, 12, pin_color(prefix), -90, align="center")
        elif edge == "east":
            canvas.text(canvas.x(die[2]) + 16, canvas.y(middle_y), label, 12, pin_color(prefix), 90, align="center")
        elif edge == "north":
            canvas.text(canvas.x(middle_x), canvas.y(die[3]) - 16, label, 12, pin_color(prefix), align="center")

    # the south edge mixes clocks, resets, apb and scan: name the single pins and
    # the apb group, in two rows where they would overlap
    labels = []
    apb = [(x, layer) for name, layer, x, y in design["pins"]
           if name.startswith("apb_") and not name.startswith("apb_pwdata") and pin_edge(die, x, y) == "south"]
    if apb:
        labels.append((statistics.median(x for x, _ in apb), f"apb_* ({apb[0][1]})", pin_color("apb_")))
    for name, layer, x, y in design["pins"]:
        if pin_edge(die, x, y) == "south" and not name.startswith(("apb_", "scan_in", "scan_out")):
            labels.append((x, name, pin_color(name)))
    canvas.painter.setFont(font(11))
    row_end = [-1e9, -1e9, -1e9]
    for x, label, label_color in sorted(labels):
        width = canvas.painter.fontMetrics().horizontalAdvance(label)
        px = canvas.x(x)
        row = next((index for index, end in enumerate(row_end) if px - width / 2 > end + 6), len(row_end) - 1)
        row_end[row] = px + width / 2
        py = canvas.y(die[1]) + 16 + 13 * row
        canvas.line(x, die[1], x, die[1] - (py - 6 - canvas.y(die[1])) / canvas.scale, color(label_color, 110), 0.6)
        canvas.text(px, py, label, 11, label_color, align="center")


# power grid picture
def bump_sites(config):
    with open(config, "rb") as file:
        sources = tomllib.load(file)["power"]["sources"]
    sites = []
    for net, points in sources.items():
        groups = {}
        for layer, x, y in points:
            # seven straps by three heights a bump
            key = (round((x - 10) / 50), round((y - 10) / 50))
            groups.setdefault(key, []).append((x, y))
        for members in groups.values():
            cx = sum(x for x, _ in members) / len(members)
            cy = sum(y for _, y in members) / len(members)
            sites.append((net, cx, cy, members))
    return sites


GRID_COLORS = {
    ("M5", "VDD"): "#f0b0b0", ("M5", "VSS"): "#b0c4f0",
    ("M6", "VDD"): "#e06060", ("M6", "VSS"): "#6080e0",
    ("M7", "VDD"): "#8b0000", ("M7", "VSS"): "#00207a",
}


def draw_grid(design, sizes, config, path):
    with Canvas(design["die"], 48 + 3 * LEGEND_ROW) as canvas:
        die = design["die"]

        for name, x1, y1, x2, y2, orient in register_files(design, sizes):
            canvas.outline(x1, y1, x2, y2, color("#707070"), 1, color("#e4e4e4"))

        # straps at one pixel at least, so that the 0.12 um M5 straps show
        least = 0.5 / canvas.scale
        for layer in ("M5", "M6", "M7"):
            for net, wire_layer, width, x1, y1, x2, y2 in design["special"]:
                if wire_layer != layer:
                    continue
                half = max(width / 2, least)
                brush = color(GRID_COLORS[(layer, net)])
                if x1 == x2:
                    canvas.fill(x1 - half, y1, x2 + half, y2, brush)
                else:
                    canvas.fill(x1, y1 - half, x2, y2 + half, brush)

        # bump sites: a ring for the bump and its feed points on the straps
        radius = 5 * canvas.scale
        for net, cx, cy, members in bump_sites(config):
            centre = pya.QPointF(canvas.x(cx), canvas.y(cy))
            canvas.painter.setBrush(pya.QBrush())
            canvas.painter.setPen(pen(color("#ffffff"), 5))
            canvas.painter.drawEllipse(centre, radius, radius)
            canvas.painter.setPen(pen(color("#000000"), 2))
            canvas.painter.drawEllipse(centre, radius, radius)
            canvas.painter.setPen(pen(color("#000000"), 0.8))
            canvas.painter.setBrush(pya.QBrush(color("#ffd200")))
            for x, y in members:
                canvas.painter.drawEllipse(pya.QPointF(canvas.x(x), canvas.y(y)), 1.8, 1.8)
            label = pya.QRectF(centre.x + radius + 3, centre.y - radius - 1, 34, 16)
            canvas.painter.fillRect(label, color("#ffffff", 220))
            canvas.text(label.left + 3, label.center().y, net, 12, "#000000", bold=True)

        canvas.outline(*die, color("#000000"), 1)

        # the bump grid's columns and rows in the block's frame
        sites = bump_sites(config)
        for column in sorted({round(cx, 1) for _, cx, _, _ in sites}):
            canvas.text(canvas.x(column), canvas.y(die[1]) + 12, f"{column:g}", 10, "#404040", align="center")
        for row in sorted({round(cy, 1) for _, _, cy, _ in sites}):
            canvas.text(canvas.x(die[0]) - 6, canvas.y(row), f"{row:g}", 10, "#404040", align="right")

        top = canvas.y(die[1]) + 34
        column = (WIDTH - 2 * MARGIN) / 3
        entries = [(f"{layer} {net}", GRID_COLORS[(layer, net)])
                   for layer in ("M5", "M6", "M7") for net in ("VDD", "VSS")]
        for index, (label, value) in enumerate(entries):
            px = MARGIN + (index // 2) * column
            py = top + (index % 2) * LEGEND_ROW
            canvas.swatch(px, py, color(value))
            canvas.text(px + 16, py, label + " straps", 12)
        py = top + 2 * LEGEND_ROW
        canvas.painter.setPen(pen(color("#000000"), 2))
        canvas.painter.setBrush(pya.QBrush(color("#ffffff")))
        canvas.painter.drawEllipse(pya.QPointF(MARGIN + 5, py), 5, 5)
        canvas.text(MARGIN + 16, py, "bump site with its feed points", 12)
        canvas.swatch(MARGIN + column, py, color("#e4e4e4"))
        canvas.text(MARGIN + column + 16, py, "register file", 12)
        canvas.scale_bar(MARGIN + 2 * column, py, 20)
        canvas.save(path)


sizes = cell_sizes(lef_dir)
if not sizes:
    fail(f"no cell sizes in {lef_dir}/*.lef")
design = read_def(def_path)
for part in ("components", "pins", "special", "nets"):
    if not design[part]:
        fail(f"{def_path} has no {part}")
if not any(master.startswith("fakeregfile") for _, master, *_ in design["components"]):
    fail(f"{def_path} places no register file")
draw_floorplan(design, sizes, out)
draw_grid(design, sizes, config, grid)
