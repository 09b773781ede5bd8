# ============================================================================
# drc_coverage.py : layout share of the sampled DRC windows
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys
import textwrap

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
parser.add_argument("--lef", action="append", help="LEF with the masters (repeatable)")
parser.add_argument("--minimum", type=float, default=95.0, help="least checked share of signal wiring, percent")
parser.add_argument("--largest", type=int, default=10, help="unchecked windows to name")
parser.add_argument("--summary", help="CSV file of every window")
parser.add_argument("runs", nargs="+", help="sign-off output folders")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  drc_coverage  {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Masters
# ---------------------------------------------------------------------------

lef_files = arguments.lef
if not lef_files:
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set and no --lef is given")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = [
        os.path.join(lef_dir, name)
        for name in (
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x128.lef",
        )
    ]

masters = {}
for lef_file in lef_files:
    try:
        lines = open(lef_file).read().splitlines()
    except OSError as error:
        fail(f"cannot read {lef_file}: {error.strerror}")
    macro = None
    properties = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PROPERTYDEFINITIONS"] or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            properties = words[0] != "END"
        elif properties:
            continue
        elif len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"class": "", "size": None}
        elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
            macro = None
        elif macro and words[:1] == ["CLASS"]:
            masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
            masters[macro]["size"] = (float(words[1]), float(words[3]))
for name, master in masters.items():
    if master["size"] is None:
        fail(f"master {name} has no SIZE in the LEFs")

# ---------------------------------------------------------------------------
# Routed DEF
# ---------------------------------------------------------------------------

# Signal wiring is the length of the path segments of every net in NETS
# other than supply nets. Vias and the router's RECT patches are left out.
SIGNAL_USES = {"SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"SOURCE", "USE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "SHIELDNET",
                "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"-?\d+(\.\d+)?$")

try:
    def_lines = open(arguments.def_file)
except OSError as error:
    fail(f"cannot read {arguments.def_file}: {error.strerror}")

units = None
die = None
components = []
segments = []
seen = set()
section = None
statement = []
line_number = 0


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        return f"not a component: {' '.join(words[:6])}"
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                break
            components.append((words[1], master, float(words[index + 2]), float(words[index + 3]),
                               words[index + 5]))
            return None
        if word == "UNPLACED":
            return f"component {words[1]} is not placed"
    return f"component {words[1]} has no placement"


def parse_net(words):
    if len(words) < 2 or words[0] != "-":
        return f"not a net: {' '.join(words[:6])}"
    index = 2
    try:
        while words[index] == "(":
            index = words.index(")", index) + 1
    except (IndexError, ValueError):
        return f"connections of net {words[1]}"
    use = "SIGNAL"
    paths = []
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word != "+":
            return f"unexpected '{word}' in net {words[1]}"
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] not in ("+", ";"):
            end += 1
        if keyword in ROUTE_KEYWORDS:
            paths.append(words[index + 2:end])
        elif keyword == "USE":
            use = words[index + 2]
        elif keyword not in NET_KEYWORDS:
            return f"net {words[1]} has '+ {keyword}', which is not read"
        index = end
    if use not in SIGNAL_USES:
        return None
    for path in paths:
        message = parse_path(words[1], path)
        if message:
            return message
    return None


# A path is a layer followed by points, vias and patches. NEW starts the
# next path. A wire that goes on after a via would change layer, which the
# router never writes, so it is refused rather than guessed.
def parse_path(net, words):
    index = 0
    layer = None
    last = None
    after_via = False
    while index < len(words):
        word = words[index]
        if word == "NEW" or layer is None:
            if word == "NEW":
                index += 1
            layer = words[index]
            last = None
            after_via = False
            index += 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if after_via:
                return f"net {net} goes on after a via on {layer}"
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                return f"point ( {' '.join(values)} ) of net {net}"
            try:
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
            except ValueError:
                return f"point ( {' '.join(values)} ) of net {net}"
            if last is not None:
                if x != last[0] and y != last[1]:
                    return f"net {net} has a diagonal segment on {layer}"
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                return f"patch of net {net}"
            index += 7
        elif word == "VIRTUAL":
            if words[index + 1] != "(" or words[index + 4] != ")":
                return f"virtual point of net {net}"
            last = None
            index += 5
        elif word in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            index += 1 if word == "TAPER" else 2
        elif last is not None:
            after_via = True
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
        else:
            return f"'{word}' of net {net} on {layer}"
    return None


for line in def_lines:
    line_number += 1
    words = line.split()
    if not words:
        continue
    if section is None:
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            points = [float(word) for word in words if NUMBER.match(word)]
            if len(points) != 4:
                fail(f"{arguments.def_file}:{line_number}: the die is not a rectangle")
            die = points
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            seen.add(section)
        continue
    if words[0] == "END" and words[1:2] == [section]:
        if statement:
            fail(f"{arguments.def_file}:{first_line}: statement not ended by ';'")
        section = None
        continue
    if not statement:
        first_line = line_number
    statement.extend(words)
    if words[-1] != ";":
        continue
    parse = parse_component if section == "COMPONENTS" else parse_net
    try:
        message = parse(statement)
    except (IndexError, ValueError):
        message = f"cannot parse '{' '.join(statement[:8])} ...'"
    if message:
        fail(f"{arguments.def_file}:{first_line}: {message}")
    statement = []
def_lines.close()
if statement:
    fail(f"{arguments.def_file}:{first_line}: statement not ended by ';'")

for name in ("COMPONENTS", "NETS"):
    if name not in seen:
        fail(f"{arguments.def_file} has no {name} section")
if units is None or die is None:
    fail(f"{arguments.def_file} has no UNITS or DIEAREA")
die = [value / units for value in die]
die_width = die[2] - die[0]
die_height = die[3] - die[1]
if not segments:
    fail(f"{arguments.def_file} has no routed signal wiring")

# ---------------------------------------------------------------------------
# Windows of each draw
# ---------------------------------------------------------------------------

# Each window GDS holds every shape that touches its window and its halo,
# whole, so wires and cells stick out of it. The via cuts V1 to V8 are the
# only shapes small enough to mark its edges. The span from the leftmost
# right edge to the rightmost left edge of the cuts lies within the window
# and its halo. GDS layers of ASAP7, as the platform's layer map gives them.
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
DIE_LAYER = 235
TOLERANCE = 0.05  # um

load_options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
for index, layer in enumerate(CUT_LAYERS + (DIE_LAYER,)):
    layer_map.map(db.LayerInfo(layer, 0), index)
load_options.layer_map = layer_map
load_options.create_other_layers = False

draws = []
for run in arguments.runs:
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not paths:
        fail(f"{run} has no drc/window*.gds")
    spans = []
    for path in paths:
        layout = db.Layout()
        try:
            layout.read(path, load_options)
        except RuntimeError as error:
            fail(f"cannot read {path}: {str(error).splitlines()[0]}")
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        top = layout.top_cell()
        if top.child_cells():
            fail(f"{path} is not flat")
        left = bottom = math.inf
        right = top_edge = -math.inf
        outline = None
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer == DIE_LAYER:
                outline = db.Region(top.shapes(layer)).bbox().to_dtype(layout.dbu)
                continue
            for shape in top.shapes(layer).each():
                cut = shape.bbox()
                if cut.right < left:
                    left = cut.right
                if cut.left > right:
                    right = cut.left
                if cut.top < bottom:
                    bottom = cut.top
                if cut.bottom > top_edge:
                    top_edge = cut.bottom
        if outline is None or outline.empty():
            fail(f"{path} has no die area on layer {DIE_LAYER}")
        corners = (outline.left, outline.bottom, outline.right, outline.top)
        if max(abs(a - b) for a, b in zip(corners, die)) > 0.001:
            fail(f"{path} has the die {outline}, not that of {arguments.def_file}")
        if left == math.inf:
            fail(f"{path} holds no via cut to place its window by")
        unit = layout.dbu
        spans.append((path, left * unit - die[0], right * unit - die[0],
                      bottom * unit - die[1], top_edge * unit - die[1]))
    draws.append((run, spans))

# ---------------------------------------------------------------------------
# Window grid
# ---------------------------------------------------------------------------

# The windows cut the die into equal cells and each is grown by a halo.
# A window with cuts all round spans a cell and two halos, and most do, so
# the median span and each count of cells fix a halo. The count that puts
# every span into exactly one grown cell is the grid. Other counts miss
# most windows, and a window that is not a single cell misses every count.
def fit_axis(extent, spans):
    sizes = sorted(high - low for low, high in spans)
    typical = sizes[len(sizes) // 2]
    best = None
    fitting = []
    for count in range(max(1, math.ceil(extent / typical - 1e-9)), math.floor(2 * extent / typical) + 1):
        pitch = extent / count
        halo = (typical - pitch) / 2
        cells = []
        for low, high in spans:
            first = max(0, math.ceil((high - halo - TOLERANCE) / pitch - 1))
            last = min(count - 1, math.floor((low + halo + TOLERANCE) / pitch))
            cells.append(first if first == last else None)
        misses = cells.count(None)
        if not misses:
            fitting.append(count)
        if best is None or misses < best[0]:
            best = (misses, count, pitch, cells)
    return best + (fitting,)


all_spans = [span for run, spans in draws for span in spans]
grid = {}
for axis, extent, low_index in (("x", die_width, 1), ("y", die_height, 3)):
    misses, count, pitch, cells, fitting = fit_axis(extent, [span[low_index:low_index + 2] for span in all_spans])
    if misses:
        path = next(span[0] for span, cell in zip(all_spans, cells) if cell is None)
        fail(f"{misses} of {len(all_spans)} windows fit no grid in {axis}, first {path} "
             f"(best {count} cells of {pitch:.3f} um)")
    if len(fitting) > 1:
        fail(f"the windows fit {' and '.join(map(str, fitting))} cells in {axis}")
    grid[axis] = (count, pitch, cells)

columns, pitch_x, cells_x = grid["x"]
rows, pitch_y, cells_y = grid["y"]
halo = 0.0
for (path, left, right, bottom, top_edge), column, row in zip(all_spans, cells_x, cells_y):
    halo = max(halo, column * pitch_x - left, right - (column + 1) * pitch_x,
               row * pitch_y - bottom, top_edge - (row + 1) * pitch_y)

checked = {}
position = 0
for run, spans in draws:
    windows = set()
    for span in spans:
        windows.add((cells_x[position], cells_y[position]))
        position += 1
    checked[run] = windows
union = set().union(*checked.values())

# ---------------------------------------------------------------------------
# Wiring and cells per window
# ---------------------------------------------------------------------------

def spread(total, low, high, origin, pitch, count):
    first = max(0, math.floor((low - origin) / pitch))
    last = min(count - 1, math.floor((high - origin) / pitch))
    for index in range(first, last + 1):
        part = min(high, origin + (index + 1) * pitch) - max(low, origin + index * pitch)
        if part > 0:
            total[index] = total.get(index, 0.0) + part
    return total


def row_of(value, origin, pitch, count):
    return min(count - 1, max(0, math.floor((value - origin) / pitch)))


wiring = {}
wire_by_layer = {}
for layer, x1, y1, x2, y2 in segments:
    x1, y1, x2, y2 = x1 / units, y1 / units, x2 / units, y2 / units
    wire_by_layer[layer] = wire_by_layer.get(layer, 0.0) + abs(x2 - x1) + abs(y2 - y1)
    if y1 == y2:
        row = row_of(y1, die[1], pitch_y, rows)
        for column, part in spread({}, min(x1, x2), max(x1, x2), die[0], pitch_x, columns).items():
            wiring[(column, row)] = wiring.get((column, row), 0.0) + part
    else:
        column = row_of(x1, die[0], pitch_x, columns)
        for row, part in spread({}, min(y1, y2), max(y1, y2), die[1], pitch_y, rows).items():
            wiring[(column, row)] = wiring.get((column, row), 0.0) + part

# Fillers and decaps (CORE SPACER in ASAP7) are left out, taps and ties
# are counted with the logic, and macros are kept apart.
cell_area = {}
macro_area = {}
macro_boxes = []
missing = sorted({master for name, master, x, y, orient in components if master not in masters})
if missing:
    fail(f"masters missing from the LEFs ({len(missing)}): {', '.join(missing[:5])}")
for name, master, x, y, orient in components:
    kind = masters[master]["class"]
    if kind.startswith("CORE SPACER"):
        continue
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = x / units, y / units
    target = macro_area if kind.startswith("BLOCK") else cell_area
    if target is macro_area:
        macro_boxes.append((x, y, x + width, y + height))
    across = spread({}, x, x + width, die[0], pitch_x, columns)
    up = spread({}, y, y + height, die[1], pitch_y, rows)
    for column, part_x in across.items():
        for row, part_y in up.items():
            target[(column, row)] = target.get((column, row), 0.0) + part_x * part_y

total_wiring = sum(wiring.values())
total_cells = sum(cell_area.values())
total_macros = sum(macro_area.values())


def share(windows, values, total):
    return 100.0 * sum(values.get(window, 0.0) for window in windows) / total if total else 0.0


# ---------------------------------------------------------------------------
# Groups of the unchecked windows
# ---------------------------------------------------------------------------

GROUPS = ("logic", "die edge", "macro band edge", "beside a macro", "over a macro only")
window_area = pitch_x * pitch_y


def group_of(window):
    column, row = window
    low = die[1] + row * pitch_y
    high = low + pitch_y
    if macro_area.get(window, 0.0) > 0.99 * window_area:
        return "over a macro only"
    if macro_area.get(window, 0.0) > 0.0:
        left = die[0] + column * pitch_x
        beside = [box for box in macro_boxes if box[0] < left + pitch_x and box[2] > left
                  and box[1] < high and box[3] > low]
        if all(box[1] <= low and box[3] >= high for box in beside):
            return "beside a macro"
        return "macro band edge"
    if column in (0, columns - 1) or row in (0, rows - 1):
        return "die edge"
    return "logic"


unchecked = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union)
groups = {}
for window in unchecked:
    groups.setdefault(group_of(window), []).append(window)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

layers = sorted(wire_by_layer, key=lambda name: (len(name), name))
print(f"DRC window coverage of {arguments.def_file}")
print(f"  die          {die_width:.3f} x {die_height:.3f} um, {columns} x {rows} windows "
      f"of {pitch_x:.3f} x {pitch_y:.3f} um, halo {halo:.3f} um")
print(f"  wiring       {total_wiring:,.0f} um of signal paths on {', '.join(layers)} (vias and patches left out)")
print("               " + ", ".join(f"{layer} {wire_by_layer[layer]:,.0f}" for layer in layers))
print(f"  cells        {total_cells:,.1f} um2 of standard cells with taps and ties (fillers left out)")
print(f"  macros       {total_macros:,.1f} um2")
print()
print(f"{'Draw':<28}{'Windows':>10}{'Wiring':>10}{'Cells':>10}{'Macros':>10}")
table = [(os.path.basename(os.path.normpath(run)), checked[run]) for run, spans in draws]
for label, windows in table + [(f"union of {len(draws)}", union)]:
    print(f"{label:<28}{len(windows):>10}{share(windows, wiring, total_wiring):>9.1f}%"
          f"{share(windows, cell_area, total_cells):>9.1f}%{share(windows, macro_area, total_macros):>9.1f}%")
print(f"{'die':<28}{columns * rows:>10}")
for run, spans in draws:
    if len(spans) != len(checked[run]):
        print(f"  {len(spans) - len(checked[run])} window files of {run} repeat a window")
print()
print(f"Windows left out: {len(unchecked)}")
print(f"{'Group':<28}{'Windows':>10}{'Wiring um':>12}{'Wiring':>10}{'Cells um2':>12}")
for name in GROUPS:
    windows = groups.get(name, [])
    wire = sum(wiring.get(window, 0.0) for window in windows)
    cells = sum(cell_area.get(window, 0.0) for window in windows)
    print(f"{name:<28}{len(windows):>10}{wire:>12,.0f}{share(windows, wiring, total_wiring):>9.1f}%{cells:>12,.1f}")
print()
for name in GROUPS:
    if groups.get(name):
        listed = " ".join(f"{column},{row}" for column, row in groups[name])
        print(textwrap.fill(listed, 78, initial_indent=f"{name}: ", subsequent_indent="    "))
print()
print("Largest unchecked wiring (column,row)")
print(f"{'Window':<10}{'x um':>18}{'y um':>18}{'Wiring um':>12}{'Cells um2':>12}  Group")
for window in sorted(unchecked, key=lambda window: -wiring.get(window, 0.0))[:arguments.largest]:
    column, row = window
    x = die[0] + column * pitch_x
    y = die[1] + row * pitch_y
    print(f"{f'{column},{row}':<10}{f'{x:.3f}-{x + pitch_x:.3f}':>18}{f'{y:.3f}-{y + pitch_y:.3f}':>18}"
          f"{wiring.get(window, 0.0):>12,.0f}{cell_area.get(window, 0.0):>12,.1f}  {group_of(window)}")

if arguments.summary:
    with open(arguments.summary, "w") as summary:
        summary.write("column,row,x0_um,y0_um,x1_um,y1_um,wiring_um,cells_um2,macros_um2,group,checked_by\n")
        for row in range(rows):
            for column in range(columns):
                window = (column, row)
                runs = " ".join(label for label, windows in table if window in windows)
                summary.write(f"{column},{row},{die[0] + column * pitch_x:.3f},{die[1] + row * pitch_y:.3f},"
                              f"{die[0] + (column + 1) * pitch_x:.3f},{die[1] + (row + 1) * pitch_y:.3f},"
                              f"{wiring.get(window, 0.0):.1f},{cell_area.get(window, 0.0):.3f},"
                              f"{macro_area.get(window, 0.0):.3f},{group_of(window)},{runs}\n")

print()
covered = share(union, wiring, total_wiring)
verdict = "PASS" if covered >= arguments.minimum else "FAIL"
print(f"{verdict}  drc_coverage  {len(union)} of {columns * rows} windows hold {covered:.1f}% of the signal "
      f"wiring (minimum {arguments.minimum:g}%) and {share(union, cell_area, total_cells):.1f}% of the cell area")
sys.exit(0 if verdict == "PASS" else 1)
