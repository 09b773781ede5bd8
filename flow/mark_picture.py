#!/usr/bin/env python3
# ============================================================================
# mark_picture.py : layout picture with spares or nets marked
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

FLOW_HOME = os.environ["FLOW_HOME"]
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LEFS = [
    os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "fakeram_256x128.lef"),
]


def read_names(path, column):
    names = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                names.append(fields[column])
    return names


def spare_boxes(def_path, names):
    wanted = set(names)
    boxes = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in wanted:
                x, y = int(match.group(3)), int(match.group(4))
                boxes.append(db.Box(x, y, x + 300, y + 270))
    return boxes


def net_paths(def_path, names):
    wanted = set(names)
    paths = []
    inside = False
    current = None
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                current = start.group(1) if start.group(1) in wanted else None
            if current is None or not re.search(r"(ROUTED|NEW) M\d", line):
                continue
            last = None
            for x_text, y_text in point.findall(line):
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and (x, y) != last:
                    paths.append((last, (x, y)))
                last = (x, y)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--spares", help="spare list, whose instances are marked")
    parser.add_argument("--nets", help="file of net names, whose wires are marked")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = LEFS
    config.produce_net_names = False
    options.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#000000")

    # Cells and the first metal only, in grey, so that the marks stand out
    # from the wiring
    shown = re.compile(r"^(M1|OUTLINE|BOUNDARY|PR_BOUNDARY)\b")
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        name = properties.source_name if properties.source_name else properties.name
        layout_layer = properties.source_layer_index
        info = view.cellview(0).layout().get_info(layout_layer) if layout_layer >= 0 else None
        label = info.name if info is not None and info.name else name
        if not shown.match(label or ""):
            properties.visible = False
        else:
            properties.fill_color = 0x505050
            properties.frame_color = 0x505050
        view.set_layer_properties(layers, properties)
        layers.next()

    layout = view.cellview(0).layout()
    with open(args.def_file) as handle:
        units = next(int(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS"))
    scale = 1.0 / units
    markers = []
    if args.spares:
        for box in spare_boxes(args.def_file, read_names(args.spares, 1)):
            marker = lay.Marker(view)
            marker.set(db.DBox(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale).enlarged(1.5, 1.5))
            marker.color = 0x30ff30
            marker.frame_color = 0x30ff30
            marker.line_width = 3
            marker.dither_pattern = 0
            markers.append(marker)
        print(f"mark_picture: {len(markers)} spares marked")
    if args.nets:
        for start, end in net_paths(args.def_file, read_names(args.nets, 0)):
            marker = lay.Marker(view)
            path = db.DPath([db.DPoint(start[0] * scale, start[1] * scale), db.DPoint(end[0] * scale, end[1] * scale)], 0.4)
            marker.set(path)
            marker.color = 0xffff00
            marker.frame_color = 0xffff00
            marker.line_width = 3
            marker.dither_pattern = 0
            markers.append(marker)
        print(f"mark_picture: {len(markers)} wire segments marked")
    if not markers:
        sys.exit("mark_picture: nothing to mark")

    bbox = layout.top_cell().dbbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.zoom_box(bbox)
    view.save_image(args.png, args.width, height)
    print(f"mark_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
