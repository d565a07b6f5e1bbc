#!/usr/bin/env python3
"""Cells, nets and wiring that an ECO changed on a routed block, from its start DEF and its finished DEF.

Usage: eco_changes.py START.def FINAL.def REPORT [--near UM] [--allow-removed CELL]... [--lef LEF]...
Exits 0 when the report ends in PASS, 1 otherwise.
"""
import argparse
import math
import re
import sys
import time
import traceback
from collections import defaultdict

FILL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")
TAP_MASTER = re.compile(r"TAPCELL")
PLAIN_BRACKET = re.compile(r"(?<!\\)[\[\]]")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET",
               "FREQUENCY", "XTALK", "VOLTAGE", "FIXEDBUMP"}
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "REGION": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
LISTED = 40


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def is_fill(master):
    return FILL_MASTER.match(master) is not None


class Statement:
    """Tokens of one DEF statement, with the line that each token came from."""

    def __init__(self, path):
        self.path = path
        self.tokens = []
        self.lines = []
        self.starts = []

    def add(self, number, text, tokens):
        self.starts.append(len(self.tokens))
        self.lines.append((number, text))
        self.tokens.extend(tokens)

    def error(self, index, message):
        line = 0
        for position, start in enumerate(self.starts):
            if start <= index:
                line = position
        number, text = self.lines[line]
        token = self.tokens[index] if index < len(self.tokens) else "end of statement"
        raise DefError(f"{self.path}:{number}: {message} at '{token}': {text.strip()[:160]}")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.nets = {}
        self.special = {}
        self.escaped = 0
        self.unescaped = 0
        self.duplicates = []
        self.tracks = defaultdict(list)
        self.vias = set()

    def note_spelling(self, name):
        if "[" not in name:
            return
        if "\\[" in name:
            self.escaped += 1
        if PLAIN_BRACKET.search(name):
            self.unescaped += 1


# Components

def parse_component(statement, layout):
    tokens = statement.tokens
    if len(tokens) < 4 or tokens[0] != "-":
        statement.error(0, "not a component")
    name, master = tokens[1], tokens[2]
    place = None
    index, end = 3, len(tokens) - 1
    while index < end:
        if tokens[index] != "+":
            statement.error(index, "expected '+'")
        key = tokens[index + 1] if index + 1 < end else ""
        if key in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTATIONS:
                statement.error(index, "bad placement")
            try:
                place = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            except ValueError:
                statement.error(index + 3, "bad coordinate")
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in COMPONENT_OPTIONS:
            index += 2 + COMPONENT_OPTIONS[key]
        elif key == "HALO":
            index += 7 if tokens[index + 2] == "SOFT" else 6
        elif key == "PROPERTY":
            index += 2
            while index < end and tokens[index] != "+":
                index += 1
        else:
            statement.error(index + 1, "unknown component option")
    if index != end:
        statement.error(index, "statement ends inside an option")
    layout.note_spelling(name)
    key = plain(name)
    if key in layout.components:
        layout.duplicates.append(name)
    layout.components[key] = (master, place)


# Wiring: each element of a net's routing becomes a hashable tuple, so that two routings compare as sets

def parse_wiring(statement, index, geometry, special, vias):
    tokens = statement.tokens
    end = len(tokens) - 1
    while True:
        layer = sys.intern(tokens[index])
        index += 1
        width = None
        if special:
            width = tokens[index]
            if not width.lstrip("-").isdigit():
                statement.error(index, "special wiring without a width")
            index += 1
        while True:
            token = tokens[index]
            if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                width = f"{width}:{tokens[index + 2]}"
                index += 3
            elif token == "TAPER":
                width = f"{width}:TAPER"
                index += 1
            elif token in ("TAPERRULE", "STYLE"):
                width = f"{width}:{token}:{tokens[index + 1]}"
                index += 2
            else:
                break
        if tokens[index] != "(":
            statement.error(index, "wiring without a first point")
        last = None
        mask = None
        while index < end:
            token = tokens[index]
            if token == "(":
                close = index + 3 if tokens[index + 3] == ")" else index + 4
                if tokens[close] != ")":
                    statement.error(index, "bad point")
                try:
                    x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                    y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                    extension = None if close == index + 3 else int(tokens[index + 3])
                except (TypeError, ValueError):
                    statement.error(index, "bad point")
                point = (x, y, extension)
                if last is not None:
                    first, second = sorted((last, point), key=lambda p: (p[0], p[1], p[2] or 0))
                    geometry.add(("W", layer, width, mask) + first + second)
                last = point
                mask = None
                index = close + 1
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    statement.error(index, "bad RECT")
                try:
                    box = [int(value) for value in tokens[index + 2:index + 6]]
                except ValueError:
                    statement.error(index, "bad RECT")
                geometry.add(("R", layer, mask, last[0] + min(box[0], box[2]), last[1] + min(box[1], box[3]),
                              last[0] + max(box[0], box[2]), last[1] + max(box[1], box[3])))
                mask = None
                index += 7
            elif token == "VIRTUAL":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    statement.error(index, "bad VIRTUAL point")
                last = (int(tokens[index + 2]), int(tokens[index + 3]), None)
                index += 5
            elif token in ("NEW", "+", ";"):
                break
            else:
                if last is None or token[0] in "()":
                    statement.error(index, "via without a point")
                if token not in vias and "via" not in token.lower():
                    statement.error(index, "unknown via")
                via = sys.intern(token)
                index += 1
                orientation = None
                if tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                array = None
                if tokens[index] == "DO":
                    array = tuple(tokens[index + 1:index + 7])
                    index += 7
                geometry.add(("V", layer, via, mask, last[0], last[1], orientation, array))
                # Points after a via lie on its other layer
                layer = sys.intern(f"{layer}>{via}")
                mask = None
        if index < end and tokens[index] == "NEW":
            index += 1
            continue
        return index


def parse_net(statement, layout, special):
    tokens = statement.tokens
    if len(tokens) < 3 or tokens[0] != "-":
        statement.error(0, "not a net")
    name = tokens[1]
    index, end = 2, len(tokens) - 1
    pins = set()
    while index < end and tokens[index] == "(":
        close = index + 3
        if tokens[close] == "+" and tokens[close + 1] == "SYNTHESIZED":
            close += 2
        if tokens[close] != ")":
            statement.error(index, "bad connection")
        instance, pin = tokens[index + 1], tokens[index + 2]
        if instance != "PIN" and instance != "*":
            layout.note_spelling(instance)
        pins.add((plain(instance), pin))
        index = close + 1
    geometry = set()
    options = []
    while index < end:
        if tokens[index] != "+":
            statement.error(index, "expected '+'")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = parse_wiring(statement, index, geometry, special, layout.vias)
        elif special and key == "SHIELD":
            index = parse_wiring(statement, index + 1, geometry, special, layout.vias)
        elif special and key == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] != "(" \
                    or tokens[index + 8] != ")":
                statement.error(index, "bad RECT")
            try:
                x1, y1, x2, y2 = [int(tokens[i]) for i in (index + 2, index + 3, index + 6, index + 7)]
            except ValueError:
                statement.error(index, "bad RECT")
            geometry.add(("R", sys.intern(tokens[index]), None, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 9
        elif key in NET_OPTIONS:
            options.append((key, tokens[index]))
            index += 1
        elif key == "PROPERTY":
            while index < end and tokens[index] != "+":
                options.append(("PROPERTY", tokens[index]))
                index += 1
        else:
            statement.error(index - 1, "unknown net option")
    layout.note_spelling(name)
    key = plain(name)
    table = layout.special if special else layout.nets
    if key in table:
        layout.duplicates.append(name)
    table[key] = (frozenset(pins), frozenset(geometry), tuple(options))


# One pass over a DEF

SECTIONS = {"COMPONENTS": "components", "NETS": "nets", "SPECIALNETS": "special"}


def read_def(path):
    layout = Layout(path)
    section = None
    declared = {}
    ended = set()
    statement = None
    count = 0
    with open(path) as stream:
        in_vias = False
        for number, text in enumerate(stream, 1):
            tokens = text.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if in_vias:
                if tokens[0] == "-" and len(tokens) > 1:
                    layout.vias.add(tokens[1])
                in_vias = tokens[:2] != ["END", "VIAS"]
                continue
            if section is None:
                head = tokens[0]
                if head in SECTIONS and len(tokens) == 3 and tokens[2] == ";":
                    section = head
                    declared[section] = int(tokens[1])
                    count = 0
                elif head == "VIAS":
                    in_vias = True
                elif head == "UNITS" and len(tokens) >= 4:
                    layout.units = int(tokens[3])
                elif head == "TRACKS" and len(tokens) >= 9:
                    layout.tracks[(tokens[8], tokens[1])].append(int(tokens[6]))
                elif head == "END" and len(tokens) > 1 and tokens[1] == "DESIGN":
                    ended.add("DESIGN")
                continue
            if tokens[0] == "END" and statement is None:
                if len(tokens) != 2 or tokens[1] != section:
                    raise DefError(f"{path}:{number}: '{text.strip()}' inside {section}")
                if count != declared[section]:
                    raise DefError(f"{path}: {section} declares {declared[section]} entries, {count} were read")
                ended.add(section)
                section = None
                continue
            if statement is None:
                if tokens[0] != "-":
                    raise DefError(f"{path}:{number}: unexpected line in {section}: {text.strip()[:160]}")
                statement = Statement(path)
            statement.add(number, text, tokens)
            if tokens[-1] != ";":
                continue
            try:
                if section == "COMPONENTS":
                    parse_component(statement, layout)
                else:
                    parse_net(statement, layout, section == "SPECIALNETS")
            except IndexError:
                statement.error(len(statement.tokens) - 1, "statement ends early")
            count += 1
            statement = None
    if section is not None:
        raise DefError(f"{path}: ends inside {section}")
    missing = [name for name in ("COMPONENTS", "NETS", "SPECIALNETS", "DESIGN") if name not in ended]
    if missing:
        raise DefError(f"{path}: no complete {', '.join(missing)} section")
    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE line")
    if layout.duplicates:
        raise DefError(f"{path}: names that repeat once brackets are unescaped: "
                       + " ".join(layout.duplicates[:10]))
    return layout


# Boxes and distances

def element_box(element):
    kind = element[0]
    if kind == "W":
        return (element[4], min(element[5], element[8]), element[7], max(element[5], element[8]))
    if kind == "V":
        return (element[4], element[5], element[4], element[5])
    return (element[3], element[4], element[5], element[6])


def box_distance(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


class Region:
    """Boxes of the ECO's own changes, bucketed on a square grid."""

    def __init__(self, step):
        self.step = max(1, int(step))
        self.buckets = defaultdict(list)

    def add(self, box, label):
        step = self.step
        entry = (box, label)
        for column in range(box[0] // step, box[2] // step + 1):
            for row in range(box[1] // step, box[3] // step + 1):
                self.buckets[(column, row)].append(entry)

    def touches(self, box, reach):
        step = self.step
        for column in range((box[0] - reach) // step, (box[2] + reach) // step + 1):
            for row in range((box[1] - reach) // step, (box[3] + reach) // step + 1):
                for other, _ in self.buckets.get((column, row), ()):
                    if box_distance(box, other) <= reach:
                        return True
        return False

    def nearest(self, box, reach):
        """Nearest entry within reach of box, as (distance, label), or None."""
        step = self.step
        best = None
        for column in range((box[0] - reach) // step, (box[2] + reach) // step + 1):
            for row in range((box[1] - reach) // step, (box[3] + reach) // step + 1):
                for other, label in self.buckets.get((column, row), ()):
                    distance = box_distance(box, other)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, label)
                        if distance == 0:
                            return best
        return best


def read_lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for text in stream:
                tokens = text.split()
                if len(tokens) >= 2 and tokens[0] == "MACRO":
                    macro = tokens[1]
                elif macro and len(tokens) >= 4 and tokens[0] == "SIZE" and tokens[2] == "BY":
                    sizes[macro] = (round(float(tokens[1]) * units), round(float(tokens[3]) * units))
                    macro = None
    return sizes


def cell_box(master, place, sizes):
    x, y, orientation = place
    width, height = sizes.get(master, (0, 0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Comparison

class Changes:
    pass


def compare(start, final, near_um, allowed, sizes):
    changes = Changes()
    units = start.units
    reach = round(near_um * units)

    # Cells
    added, removed, resized, moved = [], [], [], []
    for name, (master, place) in final.components.items():
        before = start.components.get(name)
        if before is None:
            added.append((name, master, place))
            continue
        if before[0] != master:
            resized.append((name, before[0], master, place))
        if before[1] != place:
            moved.append((name, master, before[1], place))
    for name, (master, place) in start.components.items():
        if name not in final.components:
            removed.append((name, master, place))
    changes.added, changes.removed, changes.resized, changes.moved = added, removed, resized, moved

    # Nets: pins, then wiring
    eco_nets, removed_nets, rerouted, option_changes = [], [], {}, []
    for name, (pins, geometry, options) in final.nets.items():
        before = start.nets.get(name)
        if before is None:
            eco_nets.append((name, "new"))
            continue
        if before[0] != pins:
            eco_nets.append((name, f"pins +{len(pins - before[0])} -{len(before[0] - pins)}"))
        if before[1] != geometry:
            rerouted[name] = before[1] ^ geometry
        if before[2] != options:
            option_changes.append(name)
    for name in start.nets:
        if name not in final.nets:
            removed_nets.append(name)
    changes.eco_nets, changes.removed_nets, changes.option_changes = eco_nets, removed_nets, option_changes

    # Power nets take no ECO change
    special = []
    for name in sorted(set(start.special) | set(final.special)):
        before, after = start.special.get(name), final.special.get(name)
        if before is None or after is None:
            special.append((name, "only in the " + ("finished" if before is None else "start") + " DEF"))
        elif before != after:
            lost, gained = before[1] - after[1], after[1] - before[1]
            detail = f"{len(lost)} shapes removed, {len(gained)} added"
            if before[0] != after[0]:
                detail += ", connections changed"
            special.append((name, detail))
    changes.special = special

    # The region that accounts for a rerouted neighbour: the wiring of every ECO net and the boxes of the new
    # and resized cells
    region = Region(max(reach, 5 * units))
    eco_names = {name for name, _ in eco_nets}
    for name in sorted(eco_names):
        for element in final.nets[name][1]:
            region.add(element_box(element), f"ECO net {name}")
    for name, master, place in added:
        if place is not None and not is_fill(master):
            region.add(cell_box(master, place, sizes), f"new cell {name}")
    for name, before, master, place in resized:
        if place is not None and not is_fill(master) and not is_fill(before):
            region.add(cell_box(master, place, sizes), f"resized cell {name}")

    neighbours, unaccounted, eco_rerouted = [], [], []
    for name in sorted(rerouted):
        if name in eco_names:
            eco_rerouted.append(name)
            continue
        # The router takes up and lays again a whole net when one of its pieces is in the way of new wiring, so a
        # neighbour needs one changed element within reach of an ECO object
        nearest, cause = math.inf, None
        for element in rerouted[name]:
            found = region.nearest(element_box(element), reach)
            if found is not None and found[0] < nearest:
                nearest, cause = found[0], found[1]
        if cause is None:
            unaccounted.append((name, len(rerouted[name])) + far_wiring(region, rerouted[name], reach, units))
        else:
            neighbours.append((name, len(rerouted[name]), nearest / units, cause))
    for name in option_changes:
        if name not in rerouted and name not in eco_names:
            unaccounted.append((name, 0, 0, None))
    changes.rerouted = rerouted
    changes.eco_rerouted, changes.neighbours, changes.unaccounted = eco_rerouted, neighbours, unaccounted

    # Verdict
    reasons = []
    logic_removed = [cell for cell in removed if not is_fill(cell[1]) and cell[0] not in allowed]
    taps_removed = [cell for cell in removed if TAP_MASTER.match(cell[1])]
    logic_moved = [cell for cell in moved if not is_fill(cell[1])]
    taps_moved = [cell for cell in moved if TAP_MASTER.match(cell[1])]
    if logic_removed:
        reasons.append(f"{len(logic_removed)} start cells removed that are not allowed: "
                       + names_of(logic_removed))
    if taps_removed:
        reasons.append(f"{len(taps_removed)} tap cells removed: " + names_of(taps_removed))
    if logic_moved:
        reasons.append(f"{len(logic_moved)} start cells moved: " + names_of(logic_moved))
    if taps_moved:
        reasons.append(f"{len(taps_moved)} tap cells moved: " + names_of(taps_moved))
    if unaccounted:
        reasons.append(f"{len(unaccounted)} rerouted nets unaccounted for: " + names_of(unaccounted))
    if special:
        reasons.append("power nets changed: " + ", ".join(name for name, _ in special))
    changes.reasons = reasons
    changes.allowed_kept = sorted(name for name in allowed if name in final.components)
    changes.allowed_unknown = sorted(name for name in allowed if name not in start.components)
    return changes


def names_of(items):
    names = [item[0] for item in items]
    text = " ".join(names[:LISTED])
    return text + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def far_wiring(region, elements, reach, units):
    """Changed elements within reach, and the farthest element's nearest ECO object within 300 um."""
    near = sum(1 for element in elements if region.touches(element_box(element), reach))
    farthest = (0.0, None)
    for element in elements:
        found = region.nearest(element_box(element), 300 * units) or (math.inf, None)
        if found[0] > farthest[0]:
            farthest = found
    return near, farthest


# Report

def split_fill(cells, master_index=1):
    logic = [cell for cell in cells if not is_fill(cell[master_index])]
    return logic, [cell for cell in cells if is_fill(cell[master_index])]


def micron(value, units):
    return f"{value / units:.3f}"


def place_text(place, units):
    if place is None:
        return "unplaced"
    return f"({micron(place[0], units)} {micron(place[1], units)}) {place[2]}"


def write_report(path, args, start, final, changes, times):
    units = start.units
    added_logic, added_fill = split_fill(changes.added)
    removed_logic, removed_fill = split_fill(changes.removed)
    resized_logic, resized_fill = split_fill(changes.resized, 2)
    moved_logic, moved_fill = split_fill(changes.moved)
    verdict = "eco changes: PASS" if not changes.reasons else "eco changes: FAIL"
    lines = [
        f"ECO changes, {start.path} to {final.path}",
        "",
        f"{'':24s}{'logic':>8s}{'fill':>8s}",
        f"{'cells added':24s}{len(added_logic):8d}{len(added_fill):8d}",
        f"{'cells removed':24s}{len(removed_logic):8d}{len(removed_fill):8d}",
        f"{'cells resized':24s}{len(resized_logic):8d}{len(resized_fill):8d}",
        f"{'cells moved':24s}{len(moved_logic):8d}{len(moved_fill):8d}",
        f"{'ECO nets':24s}{len(changes.eco_nets):8d}",
        f"{'rerouted nets':24s}{len(changes.rerouted):8d}",
        f"{'  of them ECO nets':24s}{len(changes.eco_rerouted):8d}",
        f"{'  neighbours':24s}{len(changes.neighbours):8d}",
        f"{'  unaccounted':24s}{len(changes.unaccounted):8d}",
        "",
        verdict,
    ]
    lines += [f"  {reason}" for reason in changes.reasons]
    head = len(lines)
    lines += [
        "",
        f"Fill and tap cells are masters FILLER*, DECAP* and TAPCELL*, and a tap cell may not be removed or moved "
        f"either. A rerouted net is one whose wiring, taken as a "
        f"set of segments, vias and patches, differs between the two DEFs. A neighbour is a rerouted net with the "
        f"same pins with a changed element within {args.near} um (in plan, on any layer) of the wiring of "
        f"an ECO net or of a new or resized cell's box.",
        f"Cell boxes: {'from the LEF sizes' if args.lef else 'origins only, since no LEF was given'}. "
        f"Removed cells allowed: {len(args.allow_removed)}. Read in {times[0]:.1f} s and {times[1]:.1f} s, "
        f"compared in {times[2]:.1f} s.",
    ]
    if (start.escaped or final.escaped) and (start.unescaped or final.unescaped):
        lines.append(f"Instance and net names are written both with escaped brackets (\\[) and with plain ones "
                     f"([): {start.escaped} and {start.unescaped} in the start DEF, {final.escaped} and "
                     f"{final.unescaped} in the finished one. Both spellings are taken as the same name.")
    if changes.allowed_kept:
        lines.append("Allowed to be removed but still present: " + " ".join(changes.allowed_kept))
    if changes.allowed_unknown:
        lines.append("Allowed to be removed but not in the start DEF: " + " ".join(changes.allowed_unknown))

    def section(title, rows):
        lines.extend(["", f"{title} ({len(rows)})"])
        lines.extend(f"  {row}" for row in rows)

    section("Cells added", [f"{name} {master} {place_text(place, units)}" for name, master, place in added_logic])
    section("Cells removed", [f"{name} {master} {place_text(place, units)}"
                              + ("" if name in args.allow_removed else "  not allowed")
                              for name, master, place in removed_logic])
    section("Cells resized", [f"{name} {before} -> {after}" for name, before, after, _ in resized_logic])
    section("Cells moved", [f"{name} {master} {place_text(before, units)} -> {place_text(after, units)}"
                            for name, master, before, after in moved_logic])
    fill_masters = defaultdict(lambda: [0, 0, 0])
    for cells, column in ((added_fill, 0), (removed_fill, 1), (moved_fill, 2)):
        for cell in cells:
            fill_masters[cell[1]][column] += 1
    section("Fill and tap cells added, removed, moved, by master",
            [f"{master} {counts[0]} {counts[1]} {counts[2]}" for master, counts in sorted(fill_masters.items())])
    section("ECO nets", [f"{name} {how}" for name, how in sorted(changes.eco_nets)])
    section("Nets removed", sorted(changes.removed_nets))
    section("Rerouted neighbours (changed elements, nearest distance, nearest ECO object)",
            [f"{name} {count} {distance:.2f} um, {cause}" for name, count, distance, cause in changes.neighbours])
    section("Rerouted nets unaccounted for (changed elements, of them near, farthest element's nearest ECO object)",
            [f"{name} options changed" if farthest is None else
             f"{name} {count} {near} " + (f"{farthest[0] / units:.2f} um, {farthest[1]}" if farthest[1] else
                                           "none within 300 um")
             for name, count, near, farthest in changes.unaccounted])
    section("Power nets changed", [f"{name} {detail}" for name, detail in changes.special])
    lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return lines[:head]


def main():
    parser = argparse.ArgumentParser(description="Changes of an ECO between its start and finished DEFs.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("report")
    parser.add_argument("--near", type=float, default=10.0, help="reach of a neighbour, in um")
    parser.add_argument("--allow-removed", action="append", default=[], metavar="CELL")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' sizes")
    args = parser.parse_args()
    args.allow_removed = {plain(name) for name in args.allow_removed}
    try:
        clock = time.monotonic()
        start = read_def(args.start)
        middle = time.monotonic()
        final = read_def(args.final)
        read = time.monotonic()
        if start.units != final.units:
            raise DefError(f"DEF units differ: {start.units} and {final.units}")
        sizes = read_lef_sizes(args.lef, start.units)
        changes = compare(start, final, args.near, args.allow_removed, sizes)
        done = time.monotonic()
        head = write_report(args.report, args, start, final, changes,
                            (middle - clock, read - middle, done - read))
    except (DefError, OSError) as error:
        fail(args.report, str(error))
    except Exception:
        traceback.print_exc()
        fail(args.report, "the check crashed: " + traceback.format_exc().strip().splitlines()[-1])
    print("\n".join(head))
    print(f"report: {args.report}")
    sys.exit(0 if not changes.reasons else 1)


def fail(report, reason):
    text = f"eco changes: FAIL\n  {reason}\n"
    try:
        with open(report, "w") as stream:
            stream.write(text)
    except OSError:
        pass
    sys.stdout.write(text)
    sys.exit(1)


if __name__ == "__main__":
    main()
