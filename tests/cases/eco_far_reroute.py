#!/usr/bin/env python3
# Deliberate fault for the ECO change check: one wire segment of a net far from the ECO, moved by one track.
# Usage: python3 tests/cases/eco_far_reroute.py START.def FINAL.def OUT.def
import math
import pathlib
import sys
from collections import deque

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import eco_changes  # noqa: E402

FAR_UM = 100
NEAR_UM = 10
LAYERS = ("M3", "M4", "M5", "M6", "M7")

start_path, final_path, out_path = sys.argv[1:4]
start = eco_changes.read_def(start_path)
final = eco_changes.read_def(final_path)
changes = eco_changes.compare(start, final, NEAR_UM, set(), {})
units = final.units

# Everything that the ECO changed but fill: new and removed nets, the changed wiring of every other net and
# every changed cell
boxes = []
for name, how in changes.eco_nets:
    if how == "new":
        boxes += [eco_changes.element_box(element) for element in final.nets[name][1]]
for name in changes.removed_nets:
    boxes += [eco_changes.element_box(element) for element in start.nets[name][1]]
for elements in changes.rerouted.values():
    boxes += [eco_changes.element_box(element) for element in elements]
cells = [(master, place) for _, master, place in changes.added + changes.removed]
cells += [(master, place) for _, master, _, place in changes.resized + changes.moved]
boxes += [(place[0], place[1], place[0], place[1]) for master, place in cells
          if place is not None and not eco_changes.is_fill(master)]

# Distance from the changes on a 2 um grid, spread outwards from the cells that they cover. A net's distance
# is taken one grid diagonal short, so that it never exceeds the true one.
grid = 2 * units
columns = max(box[2] for box in boxes) // grid + 2
rows = max(box[3] for box in boxes) // grid + 2
nearest = {}
queue = deque()
for box in boxes:
    for column in range(max(0, box[0] // grid), box[2] // grid + 1):
        for row in range(max(0, box[1] // grid), box[3] // grid + 1):
            if (column, row) not in nearest:
                nearest[(column, row)] = (column, row)
                queue.append((column, row))
while queue:
    cell = queue.popleft()
    source = nearest[cell]
    for step in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)):
        other = (cell[0] + step[0], cell[1] + step[1])
        if not (0 <= other[0] <= columns and 0 <= other[1] <= rows):
            continue
        known = nearest.get(other)
        if known is None or math.dist(other, source) < math.dist(other, known):
            nearest[other] = source
            queue.append(other)


def distance_um(box):
    low = math.inf
    for column in range(max(0, box[0] // grid), min(columns, box[2] // grid) + 1):
        for row in range(max(0, box[1] // grid), min(rows, box[3] // grid) + 1):
            source = nearest.get((column, row))
            if source is not None:
                low = min(low, math.dist((column, row), source))
    return (low - math.sqrt(2)) * grid / units


def movable(element):
    """A straight segment on a layer with one track pitch, without end extensions."""
    if element[0] != "W" or element[1] not in LAYERS or element[6] is not None or element[9] is not None:
        return False
    return (element[4] == element[7]) != (element[5] == element[8])


# The net farthest from every change, by name among equals
candidates = []
for name in sorted(final.nets):
    pins, geometry, _ = final.nets[name]
    if name in changes.rerouted or name not in start.nets or start.nets[name][0] != pins:
        continue
    segments = sorted((element for element in geometry if movable(element)), key=lambda e: e[4:6] + e[7:9])
    if segments:
        far = min(distance_um(eco_changes.element_box(element)) for element in geometry)
        candidates.append((-round(far, 1), name, segments[0]))
if not candidates:
    sys.exit(f"{final_path}: no net with a straight segment on {', '.join(LAYERS)} is left unchanged")
far, net, segment = min(candidates)
far = -far
# Where the ECO spans the block, the farthest net is taken if it lies five times the check's reach away
if far <= FAR_UM:
    if far <= 5 * NEAR_UM:
        sys.exit(f"{final_path}: no net lies {5 * NEAR_UM} um from every ECO change, the farthest is {net} at {far} um")
    print(f"no net lies {FAR_UM} um from every ECO change, so the farthest is taken")
chosen = (net, segment)
net, segment = chosen
layer, x1, y1, x2, y2 = segment[1], segment[4], segment[5], segment[7], segment[8]
if y1 == y2:
    pitch = min(final.tracks[(layer, "Y")])
    moved = (x1, y1 + pitch, x2, y2 + pitch)
else:
    pitch = min(final.tracks[(layer, "X")])
    moved = (x1 + pitch, y1, x2 + pitch, y2)


def line_segment(tokens):
    """The segment that a one-segment wiring line draws, or None."""
    if tokens[:2] == ["+", "ROUTED"]:
        tokens = tokens[1:]
    if tokens and tokens[-1] == ";":
        tokens = tokens[:-1]
    if len(tokens) != 10 or tokens[0] not in ("ROUTED", "NEW") or tokens[2] != "(" or tokens[6] != "(":
        return None
    try:
        first = (int(tokens[3]), int(tokens[4]))
        second = (first[0] if tokens[7] == "*" else int(tokens[7]), first[1] if tokens[8] == "*" else int(tokens[8]))
    except ValueError:
        return None
    return (tokens[1],) + tuple(sorted((first, second)))


# Copy with the one line changed
target = (layer, (x1, y1), (x2, y2))
replaced = 0
section = None
in_net = False
with open(final_path) as source, open(out_path, "w") as output:
    for text in source:
        tokens = text.split()
        if tokens[:1] == ["NETS"]:
            section = "NETS"
        elif tokens[:2] == ["END", "NETS"]:
            section = None
        elif section and tokens[:1] == ["-"]:
            in_net = len(tokens) > 1 and eco_changes.plain(tokens[1]) == net
        elif in_net and line_segment(tokens) == target and not replaced:
            indent = text[:len(text) - len(text.lstrip())]
            lead = "+ ROUTED" if tokens[0] == "+" else tokens[0]
            end = " ;" if tokens[-1] == ";" else ""
            text = f"{indent}{lead} {layer} ( {moved[0]} {moved[1]} ) ( {moved[2]} {moved[3]} ){end}\n"
            replaced += 1
        output.write(text)
if replaced != 1:
    sys.exit(f"{final_path}: the segment of {net} was not found on a line of its own")
print(f"net {net}")
print(f"moved its {layer} segment ({x1} {y1}) ({x2} {y2}) by one pitch of {pitch} to ({moved[0]} {moved[1]}) "
      f"({moved[2]} {moved[3]}), {far} um or more from every ECO change, into {out_path}")
