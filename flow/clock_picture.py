# Picture of the core_clk tree over the floorplan, from a DEF and the LEFs (klayout -rd def_file, png_file, lef_files)
import math
import os
import re
import sys
from collections import Counter, deque

import klayout.db as db
import klayout.lay as lay

IMAGE_WIDTH = 1600
REGIONS = ("trunk", "rg_front", "rg_weight", "rg_refit", "rg_back", "ungated")
COLOURS = {
    "trunk": 0xffffff,
    "rg_front": 0xff9a1f,
    "rg_weight": 0x3db8ff,
    "rg_refit": 0x4fdc5a,
    "rg_back": 0xff4fb0,
    "ungated": 0xf0e442,
}
BACKGROUND = 0x101418
OUTLINE = 0xa0a0a0
TEXT = 0xdcdcdc
MACRO_FILL = 0x2c3138
MACRO_FRAME = 0x78808a
DISTRIBUTION = ("root", "gate", "clock_dist", "clock_column")
GATE_PATTERN = re.compile(r"^u_clock_ctrl\.u_gate_(\w+)\.u_icg$")
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def fail(message):
    print("clock picture: " + message)
    sys.exit(1)


# LEF: sizes, pin directions and pin centres
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = {"size": (0, 0), "block": False, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is master:
                    master = pin = None
                elif key == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif key == "PIN":
                    pin = {"direction": "INPUT", "clock": False, "box": None}
                    master["pins"][words[1]] = pin
                elif pin is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] in master["pins"]:
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["clock"] = words[1] == "CLOCK"
                elif key in ("RECT", "POLYGON"):
                    values = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", re.sub(r"MASK\s+\d+", "", line))]
                    xs, ys = values[0::2], values[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                    if pin["box"] is not None:
                        old = pin["box"]
                        box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                    pin["box"] = box
    return masters


# DEF: outline, rows, components, pins and nets
def def_sections(path):
    """Lines of the DEF with the name of the section that holds them."""
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 2)
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                                                 "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS"):
                section = words[0]
                continue
            yield section, line


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    design = {"name": "", "units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "routed": False}
    component = pin = None
    header = False
    for section, line in def_sections(path):
        text = line.strip()
        if section is None:
            if text.startswith("DESIGN "):
                design["name"] = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif text.startswith("ROW "):
                words = text.split()
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif section == "COMPONENTS":
            if text.startswith("- "):
                words = text.split()
                component = [words[2], None]
                design["components"][words[1]] = component
            match = PLACEMENT.search(text)
            if match and component is not None:
                component[1] = (int(match.group(1)), int(match.group(2)), match.group(3))
        elif section == "PINS":
            if text.startswith("- "):
                pin = text.split()[1]
            match = PLACEMENT.search(text)
            if match and pin is not None:
                design["pins"][pin] = (int(match.group(1)), int(match.group(2)))
        elif section == "NETS":
            if text.startswith("- "):
                words = text.split(None, 2)
                connections = []
                design["nets"][words[1]] = connections
                text = words[2] if len(words) > 2 else ""
                header = True
            if header:
                head, plus, rest = text.partition("+")
                connections.extend(CONNECTION.findall(head))
                header = not plus and not text.startswith("NEW")
            if not design["routed"] and "+" in text and re.search(r"\+\s*(ROUTED|FIXED|COVER)\s", text):
                design["routed"] = True
    return design


SEGMENT_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wires(path, wanted):
    """Centre lines of the routed wires of the wanted nets, as (layer, x0, y0, x1, y1)."""
    wires = {}
    name = None
    for section, line in def_sections(path):
        if section != "NETS":
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            if name not in wanted:
                name = None
            continue
        if name is None:
            continue
        match = re.match(r"^(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(.*)$", text)
        if not match:
            continue
        layer, rest = match.groups()
        rest = re.sub(r"RECT\s*\([^)]*\)", " ", rest)
        previous = None
        for part in re.split(r"VIRTUAL", rest):
            for x, y in SEGMENT_POINT.findall(part):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None and (x, y) != previous:
                    wires.setdefault(name, []).append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
            previous = None
    return wires


def main(def_path, png_path, lef_paths):
    masters = read_lef(lef_paths)
    design = read_def(def_path)
    units = design["units"]
    if design["die"] is None:
        fail("no DIEAREA in " + def_path)
    components = design["components"]
    nets = design["nets"]

    missing = sorted({master for master, place in components.values() if master not in masters})
    if missing:
        fail("no LEF for " + ", ".join(missing[:5]))

    # Pin position in DEF units
    def placed_box(name):
        master_name, (x, y, orient) = components[name]
        width, height = masters[master_name]["size"]
        trans = ORIENTATIONS[orient]
        box = trans * db.Box(0, 0, round(width * units), round(height * units))
        return trans, db.Vector(x - box.left, y - box.bottom), box.moved(x - box.left, y - box.bottom)

    def pin_point(name, pin):
        if name == "PIN":
            return design["pins"].get(pin)
        if components[name][1] is None:
            return None
        trans, shift, box = placed_box(name)
        lef_pin = masters[components[name][0]]["pins"].get(pin)
        if lef_pin is None or lef_pin["box"] is None:
            centre = box.center()
        else:
            left, bottom, right, top = lef_pin["box"]
            centre = trans * db.Point(round((left + right) / 2 * units), round((bottom + top) / 2 * units)) + shift
        return centre.x, centre.y

    def direction(name, pin):
        if name == "PIN":
            return "OUTPUT" if pin == "core_clk" else "INPUT"
        lef_pin = masters[components[name][0]]["pins"].get(pin)
        return lef_pin["direction"] if lef_pin else "INPUT"

    # Output nets of each instance
    outputs = {}
    for net_name, connections in nets.items():
        for name, pin in connections:
            if name != "PIN" and direction(name, pin) == "OUTPUT":
                outputs.setdefault(name, []).append(net_name)

    # Tree from the core_clk port: through combinational cells and clock gates, stopping at flops and macros
    start = [net_name for net_name, connections in nets.items() if ("PIN", "core_clk") in connections]
    if not start:
        fail("no net on the core_clk port in " + def_path)
    parent = {start[0]: None}
    driver = {start[0]: ("PIN", "core_clk")}
    sinks = {}
    queue = deque(start[:1])
    while queue:
        net_name = queue.popleft()
        for name, pin in nets[net_name]:
            if (name, pin) == driver[net_name] or name == "PIN" or direction(name, pin) == "OUTPUT":
                continue
            master = masters[components[name][0]]
            lef_pin = master["pins"].get(pin)
            gated = lef_pin is not None and lef_pin["clock"] and "GCLK" in master["pins"]
            if master["block"] or (lef_pin is not None and lef_pin["clock"] and not gated):
                sinks.setdefault(net_name, []).append((name, pin, master["block"]))
                continue
            for child in outputs.get(name, []):
                if child not in parent:
                    parent[child] = net_name
                    driver[child] = (name, next(p for n, p in nets[child] if n == name
                                                and direction(n, p) == "OUTPUT"))
                    queue.append(child)

    # Regions: the trunk leads to the regional gates, every other branch is gated by one or is ungated
    gate_region = {}
    for net_name, (name, pin) in driver.items():
        match = GATE_PATTERN.match(name)
        if match:
            gate_region[net_name] = "rg_" + match.group(1)
    if not gate_region:
        print("clock picture: no regional gate found, the whole tree is drawn as ungated")
    trunk = set()
    for net_name in gate_region:
        ancestor = parent[net_name]
        while ancestor is not None and ancestor not in trunk:
            trunk.add(ancestor)
            ancestor = parent[ancestor]
    region = {}
    for net_name, above in parent.items():
        if net_name in gate_region:
            region[net_name] = gate_region[net_name]
        elif net_name in trunk or above is None:
            region[net_name] = "trunk"
        elif region[above] == "trunk":
            region[net_name] = "ungated"
        else:
            region[net_name] = region[above]

    # Tree cells by kind, in the region of the net that they drive
    def kind_of(name):
        if GATE_PATTERN.match(name):
            return "gate"
        if name in ("core_clk_root", "core_clk_free"):
            return "root"
        if name.startswith("clock_trim_delay_"):
            return "clock_delay"
        for prefix in ("clock_dist_", "clock_column_", "clock_tap_", "clock_delay_", "sram_clock_", "clkbuf_"):
            if name.startswith(prefix):
                return prefix.strip("_")
        return "other"

    cells = {}
    for net_name, (name, pin) in driver.items():
        if name != "PIN" and name not in cells:
            cells[name] = (kind_of(name), region[net_name], pin_point(name, pin))

    # Lines: routed wires where the DEF has them, else driver to load. Nets that reach only flops are drawn
    # faint and the planned distribution level thick, so that the levels can be told apart.
    wires = read_wires(def_path, set(parent)) if design["routed"] else {}
    lines = []
    for net_name in parent:
        loads = [(name, pin) for name, pin in nets[net_name] if (name, pin) != driver[net_name]]
        leaf_items = sinks.get(net_name, [])
        leaf_net = len(leaf_items) == len(loads) > 0 and not any(block for name, pin, block in leaf_items)
        for layer, x0, y0, x1, y1 in wires.get(net_name, []):
            style = "leaf" if leaf_net else ("upper" if layer in ("M6", "M7", "M8", "M9") else "lower")
            lines.append((region[net_name], style, x0, y0, x1, y1))
        if net_name in wires:
            continue
        source = pin_point(*driver[net_name])
        if leaf_net:
            style = "leaf"
        elif region[net_name] == "trunk" or kind_of(driver[net_name][0]) in DISTRIBUTION:
            style = "distribution"
        else:
            style = "direct"
        for name, pin in loads:
            target = pin_point(name, pin)
            if source and target:
                lines.append((region[net_name], style, *source, *target))
    unrouted = sum(1 for net_name in parent if net_name not in wires)

    leaves = []
    macro_pins = []
    for net_name, items in sinks.items():
        for name, pin, block in items:
            point = pin_point(name, pin)
            if point is None:
                continue
            (macro_pins if block else leaves).append((region[net_name], point))

    # Report
    kinds = Counter((kind, cell_region) for kind, cell_region, point in cells.values())
    leaf_count = Counter(cell_region for cell_region, point in leaves)
    print("clock picture: %s, %d clock nets (%d drawn driver to load), %d tree cells, %d flop clock pins, "
          "%d macro clock pins" % (def_path, len(parent), unrouted, len(cells), len(leaves), len(macro_pins)))
    for name in REGIONS:
        print("  %-9s nets %5d  flops %6d  cells %s" % (
            name, sum(1 for value in region.values() if value == name), leaf_count[name],
            ", ".join("%s %d" % (kind, count) for (kind, cell_region), count in sorted(kinds.items())
                      if cell_region == name)))

    # Picture in um
    def point_um(point):
        return db.DPoint(point[0] / units, point[1] / units)

    to_um = db.CplxTrans(1.0 / units)
    core = None
    if design["rows"]:
        rows = design["rows"]
        heights = sorted({row[2] for row in rows})
        pitch = heights[1] - heights[0] if len(heights) > 1 else 0
        core = to_um * db.Box(min(row[1] for row in rows), heights[0],
                              max(row[1] + row[3] * row[4] for row in rows), heights[-1] + pitch)
    macros = []
    for name, (master_name, place) in components.items():
        if place is not None and masters[master_name]["block"]:
            label = name.replace("\\", "").replace(".u_sram.u_macro", "").replace("u_weight_store.", "")
            macros.append((label, to_um * placed_box(name)[2]))
    source = "/".join(os.path.abspath(def_path).split(os.sep)[-3:])
    if design["routed"]:
        title = "%s core_clk tree, %s, routed wires" % (design["name"], source)
        notes = ["Routed wires, M6 and M7 thick", "Faint: nets that reach only flops",
                 "Open squares: SRAM clock pins"]
    else:
        title = "%s core_clk tree, %s, driver-to-load lines (no routing)" % (design["name"], source)
        notes = ["Lines run from driver to load", "Thick: trunk and gates to taps",
                 "Faint: nets that reach only flops", "Open squares: SRAM clock pins"]
    picture = {
        "title": title,
        "notes": notes,
        "die": to_um * db.Box(*design["die"]),
        "core": core,
        "macros": macros,
        "cells": [(kind, cell_region, point_um(point)) for kind, cell_region, point in cells.values() if point],
        "units": units,
        "lines": [(line_region, style, db.Edge(x0, y0, x1, y1)) for line_region, style, x0, y0, x1, y1 in lines],
        "leaves": [(leaf_region, point_um(point)) for leaf_region, point in leaves],
        "macro_pins": [(pin_region, point_um(point)) for pin_region, point in macro_pins],
        "flops": leaf_count,
        "kinds": Counter(kind for kind, cell_region, point in cells.values()),
    }
    draw(picture, png_path)


def blend(colour, amount):
    """The colour mixed toward the background."""
    mixed = 0
    for shift in (16, 8, 0):
        top = (colour >> shift) & 0xff
        bottom = (BACKGROUND >> shift) & 0xff
        mixed |= round(bottom + (top - bottom) * amount) << shift
    return mixed


class Canvas:
    """Layout cell with one layer per drawing style. Styles made later are drawn on top."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("clock_picture")
        self.styles = {}

    def style(self, name, fill=None, frame=None, width=1):
        if name in self.styles:
            raise ValueError("style %s is made twice" % name)
        number = len(self.styles) + 1
        self.styles[name] = (self.layout.layer(number, 0), number, fill, frame, width)

    def shapes(self, name):
        return self.top.shapes(self.styles[name][0])

    def text(self, name, string, x, y, size, right=False):
        text = db.DText(string, db.DTrans(db.DVector(x, y)), size, -1)
        if right:
            text.halign = db.HAlign.HAlignRight
        self.shapes(name).insert(text)

    def save(self, path, box):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, number, fill, frame, width in self.styles.values():
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % number
            node.dither_pattern = 1 if fill is None else 0
            node.fill_color = fill or 0
            node.frame_color = fill if frame is None else frame
            node.width = width
            view.insert_layer(view.end_layers(), node)
        for key, value in (("background-color", "#%06x" % BACKGROUND), ("grid-visible", "false"),
                           ("grid-show-ruler", "false"), ("apply-text-trans", "true"),
                           ("text-font", "2"), ("text-color", "#%06x" % TEXT)):
            view.set_config(key, value)
        view.max_hier()
        height = round(IMAGE_WIDTH * box.height() / box.width())
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, 3, 0, box, False)


# Marker outline around a centre, sizes in um of the picture
def marker(shape, centre, size):
    x, y = centre.x, centre.y
    if shape == "diamond":
        points = [(x, y - size), (x + size, y), (x, y + size), (x - size, y)]
    elif shape == "triangle":
        points = [(x - size, y - size * 0.8), (x + size, y - size * 0.8), (x, y + size)]
    elif shape == "down":
        points = [(x - size, y + size * 0.8), (x + size, y + size * 0.8), (x, y - size)]
    elif shape == "circle":
        points = [(x + size * math.cos(step * math.pi / 12), y + size * math.sin(step * math.pi / 12))
                  for step in range(24)]
    elif shape == "cross":
        arm = size / 3
        points = [(x - arm, y - size), (x + arm, y - size), (x + arm, y - arm), (x + size, y - arm),
                  (x + size, y + arm), (x + arm, y + arm), (x + arm, y + size), (x - arm, y + size),
                  (x - arm, y + arm), (x - size, y + arm), (x - size, y - arm), (x - arm, y - arm)]
    else:
        points = [(x - size, y - size), (x + size, y - size), (x + size, y + size), (x - size, y + size)]
    return db.DPolygon([db.DPoint(px, py) for px, py in points])


# Tree cell kinds: marker shape, half size in um, white frame, legend label
MARKERS = {
    "root": ("cross", 2.6, True, "core_clk_root, core_clk_free"),
    "gate": ("diamond", 2.6, True, "gates u_gate_*.u_icg"),
    "clock_dist": ("square", 1.9, True, "clock_dist_*"),
    "clock_column": ("triangle", 2.2, True, "clock_column_*"),
    "clock_tap": ("circle", 1.7, True, "clock_tap_*"),
    "clock_delay": ("diamond", 0.9, False, "clock_*delay_*"),
    "sram_clock": ("down", 1.1, False, "sram_clock_*"),
    "clkbuf": ("square", 0.55, False, "clkbuf_* (tree builder)"),
    "other": ("square", 0.4, False, "others (root mux, leaf gates)"),
}
DRAW_ORDER = ("other", "clkbuf", "clock_delay", "sram_clock", "clock_tap", "clock_column", "clock_dist", "gate",
              "root")
LINE_STYLES = (("leaf", 0.5, 1), ("lower", 1.0, 1), ("direct", 0.9, 1), ("upper", 1.0, 3), ("distribution", 1.0, 3))
LINE_ORDER = ("ungated", "rg_front", "rg_weight", "rg_refit", "rg_back", "trunk")


def draw(picture, png_path):
    die = picture["die"]
    canvas = Canvas(0.001)

    # Styles, bottom to top
    canvas.style("outline", frame=OUTLINE, width=2)
    canvas.style("core", frame=blend(OUTLINE, 0.6))
    canvas.style("hub", frame=OUTLINE)
    canvas.style("macro", fill=MACRO_FILL, frame=MACRO_FRAME)
    for name in REGIONS:
        canvas.style("flop_" + name, fill=blend(COLOURS[name], 0.45))
    for line_style, amount, width in LINE_STYLES:
        for name in LINE_ORDER:
            canvas.style("%s_%s" % (line_style, name), frame=blend(COLOURS[name], amount), width=width)
    for name in REGIONS:
        canvas.style("macro_pin_" + name, frame=COLOURS[name], width=2)
    for framed in (False, True):
        for name in REGIONS + ("legend",):
            colour = 0xc8c8c8 if name == "legend" else COLOURS[name]
            canvas.style("mark_%s_%s" % (name, framed), fill=colour,
                         frame=0xffffff if framed else blend(colour, 0.4))
    for name in REGIONS:
        canvas.style("swatch_" + name, fill=COLOURS[name])
    canvas.style("text", frame=BACKGROUND)

    # Panel below the block: legend on the left, the hub magnified on the right
    panel_height = 62.0
    panel = db.DBox(die.left, die.bottom - 6 - panel_height, die.right, die.bottom - 6)
    views = [(die, db.DCplxTrans(), 1.0)]
    hub_points = [point for kind, name, point in picture["cells"]
                  if kind in ("gate", "clock_dist") or (kind == "root" and name != "trunk")]
    if hub_points:
        inset = db.DBox(panel.left + 154, panel.bottom, panel.right, panel.top)
        left = min(point.x for point in hub_points)
        right = max(point.x for point in hub_points)
        bottom = min(point.y for point in hub_points)
        top = max(point.y for point in hub_points)
        scale = min(inset.width() / max(right - left + 10, 16), inset.height() / max(top - bottom + 10, 10))
        centre = db.DPoint((left + right) / 2, (bottom + top) / 2)
        hub = db.DBox(centre.x - inset.width() / scale / 2, centre.y - inset.height() / scale / 2,
                      centre.x + inset.width() / scale / 2, centre.y + inset.height() / scale / 2)
        views.append((hub, db.DCplxTrans(scale, 0, False, inset.center() - hub.center() * scale), 0.8))

    for clip, trans, marker_scale in views:
        main = trans.is_unity()
        to_picture = trans * db.DCplxTrans(1.0 / picture["units"])
        clip_region = db.Region((to_picture.inverted() * (trans * clip)).to_itype(1))

        # Outline and macros
        canvas.shapes("outline").insert(trans * clip)
        if main and picture["core"] is not None:
            canvas.shapes("core").insert(picture["core"])
        for label, box in picture["macros"]:
            box = box & clip
            if box.empty():
                continue
            canvas.shapes("macro").insert(trans * box)
            if main:
                canvas.text("text", label, box.left + 1.0, box.center().y - 1.3, 2.6)

        # Flop clock pins
        size = 0.25 if main else 0.6
        for name, point in picture["leaves"]:
            if clip.contains(point):
                centre = trans * point
                canvas.shapes("flop_" + name).insert(db.DBox(centre.x - size, centre.y - size,
                                                             centre.x + size, centre.y + size))

        # Wires or driver-to-load lines
        edges = {}
        for name, line_style, edge in picture["lines"]:
            edges.setdefault((line_style, name), db.Edges()).insert(edge)
        for (line_style, name), group in edges.items():
            if not main:
                group = group & clip_region
            shapes = canvas.shapes("%s_%s" % (line_style, name))
            for edge in group.each():
                shapes.insert(to_picture * edge)

        # SRAM clock pins
        for name, point in picture["macro_pins"]:
            if clip.contains(point):
                canvas.shapes("macro_pin_" + name).insert(marker("square", trans * point, 1.3))

        # Tree cells
        for kind in DRAW_ORDER:
            shape, size, framed, label = MARKERS[kind]
            for cell_kind, name, point in picture["cells"]:
                if cell_kind == kind and clip.contains(point):
                    canvas.shapes("mark_%s_%s" % (name, framed)).insert(
                        marker(shape, trans * point, size * marker_scale))

        # Hub frame on the block, and its scale
        if not main:
            canvas.shapes("hub").insert(clip)
            canvas.text("text", "hub, %.0fx" % trans.mag, inset.left + 1.5, inset.top - 4.5, 2.8)

    # Title above the block
    canvas.text("text", picture["title"], die.left, die.top + 3, 3.4)

    # Regions, with their flop counts
    text_size = 2.8
    row = 5.6
    y = panel.top - 4.5
    for index, name in enumerate(REGIONS):
        row_y = y - index * row
        canvas.shapes("swatch_" + name).insert(db.DBox(panel.left, row_y + 0.4, panel.left + 7, row_y + 2.4))
        canvas.text("text", name, panel.left + 9, row_y, text_size)
        if name != "trunk":
            canvas.text("text", "%d flops" % picture["flops"][name], panel.left + 60, row_y, text_size, True)
    notes = picture["notes"]
    for index, note in enumerate(notes):
        canvas.text("text", note, panel.left, y - (len(REGIONS) + 0.4 + index * 0.85) * row, 2.5)

    # Tree cell kinds, with their counts
    column = panel.left + 68
    for index, kind in enumerate(MARKERS):
        shape, size, framed, label = MARKERS[kind]
        row_y = y - index * row
        canvas.shapes("mark_legend_%s" % framed).insert(
            marker(shape, db.DPoint(column + 3, row_y + 1.4), min(max(size, 0.7), 2.0)))
        canvas.text("text", label, column + 8, row_y, text_size)
        canvas.text("text", str(picture["kinds"][kind]), column + 80, row_y, text_size, True)

    picture_box = db.DBox(die.left - 3, panel.bottom - 3, die.right + 3, die.top + 9)
    canvas.save(png_path, picture_box)
    print("clock picture: wrote " + png_path)


for variable in ("def_file", "png_file", "lef_files"):
    if variable not in globals():
        fail("-rd %s=... is missing" % variable)
main(def_file, png_file, lef_files.split())
