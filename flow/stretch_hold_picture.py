# Picture of the stretch hold's changed area from the finished DEF: the block's cells in grey, the ECO's new cells
# in orange, the new clock tap in blue and the wires of the nets that touch new cells in yellow, around the
# stretch_req flops (klayout -zz -rd def_file, png_file, lef_files, half_um)
import re
import sys

import klayout.db as db
import klayout.lay as lay

NEW = re.compile(r"^(stretch_hold_|clock_hold_delay_|u_droop\.(hold_count|last_request)|u_axi_regs\.stretch_hold)")


def sizes(paths):
    found = {}
    for path in paths.split():
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                found[master] = (float(words[1]), float(words[3]))
    return found


def main():
    masters = sizes(lef_files)
    cells, nets, units, section, net, touched, members = {}, {}, 1000, None, None, set(), {}
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[name] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    members.setdefault(net, []).append((inst.replace("\\", ""), pin))
                    if NEW.match(inst.replace("\\", "")):
                        touched.add(net)
                for x0, y0, x1, y1 in re.findall(r"\( (-?\d+) (-?\d+) (?:\S+ )?\) \( (\*|-?\d+) (\*|-?\d+)", line):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    nets[net].append((int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    # The new tap drives the new flops' clock pins
    tap = ""
    for pins in members.values():
        if any(NEW.match(inst) and pin == "CLK" for inst, pin in pins):
            tap = next((inst for inst, pin in pins if inst.startswith("clock_tap_")), tap)
    centre = cells.get("u_droop.stretch_req[0]$_SDFF_PP0_")
    if centre is None:
        print("stretch hold picture: no stretch_req flop in " + def_file)
        sys.exit(1)
    half = float(half_um)
    window = db.DBox(centre[1] - half, centre[2] - half, centre[1] + half, centre[2] + half)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("area")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("old", "new", "tap", "wire"))}
    for name, (master, x, y) in cells.items():
        width, height = masters.get(master, (0.054, 0.27))
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(window) or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        kind = "tap" if name == tap else "new" if NEW.match(name) else "old"
        top.shapes(layers[kind]).insert(box)
    for name in touched:
        for x0, y0, x1, y1 in nets[name]:
            top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0.05))

    view = lay.LayoutView()
    view.set_config("background-color", "#101418")
    view.set_config("grid-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else view.show_layout(layout, False)
    view.max_hier()
    for kind, colour in (("old", 0x5a6068), ("new", 0xff9a1f), ("tap", 0x3db8ff), ("wire", 0xf0e442)):
        props = lay.LayerPropertiesNode()
        props.source = f"{list(layers).index(kind)}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if kind != "old" else 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(window)
    view.save_image(png_file, 1200, 1200)
    print(f"stretch hold picture: new tap {tap or 'not found'}, {len(touched)} nets, window {2 * half:.0f} um, {png_file}")


main()
