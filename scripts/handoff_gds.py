import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

expected_tiles = 6
bitkit_pattern = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_\w+$")
macro_pattern = re.compile(r"^\s*(RM_IHPSG13_\w+|xe_tile)\s+\\?\S+\s*\(", re.M)


def setting(name):
    value = globals().get(name) or os.environ.get(name.upper())
    if not value:
        print("usage: klayout -b -r handoff_gds.py -rd level=LEVEL -rd gds=FILE -rd netlist=FILE -rd pins=FOLDER")
        print(f"handoff gds: FAIL (no {name})")
        sys.exit(1)
    return value


level = setting("level")
gds = setting("gds")
netlist = setting("netlist")
pins = setting("pins")


def finish(failures):
    if failures:
        for failure in failures:
            print(f"mismatch: {failure}")
        count = len(failures)
        print(f"handoff gds {level}: FAIL ({count} {'mismatch' if count == 1 else 'mismatches'}, first: {failures[0]})")
        sys.exit(1)
    print(f"handoff gds {level}: PASS")
    sys.exit(0)


def die_size():
    path = os.path.join(pins, f"{level}_north.csv")
    try:
        with open(path) as handle:
            first = handle.readline()
    except OSError as error:
        finish([f"cannot read {path}: {error}"])
    match = re.search(r"die ([0-9.]+) x ([0-9.]+) um", first)
    if not match:
        finish([f"no die size in the first line of {path}"])
    return float(match.group(1)), float(match.group(2))


def boundary_layers(layout):
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    found = []
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        if (entry.findtext("name") or "").startswith("prBoundary."):
            number, datatype = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source")).groups()
            index = layout.find_layer(int(number), int(datatype))
            if index is not None:
                found.append(index)
    return found


def kit_cells():
    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    with open(lef) as handle:
        return set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))


def same_box(box, width, height, grid):
    return all(abs(a - b) <= grid for a, b in zip((box.left, box.bottom, box.right, box.top), (0, 0, width, height)))


failures = []
width, height = die_size()
print(f"die: {width:.3f} x {height:.3f} um from {pins}")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    finish([f"cannot read {gds}: {error}"])

# one top cell, named after the level
tops = [cell.name for cell in layout.top_cells()]
print(f"top cells: {', '.join(tops)}")
if tops != [level]:
    finish([f"top cells {tops}, expected only {level}"])
top = layout.top_cell()

# outline
grid = layout.dbu / 2
outline = db.DBox()
for index in boundary_layers(layout):
    outline += db.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
bbox = top.dbbox()
print(f"bounding box: {bbox}; own prBoundary: {outline if not outline.empty() else 'none'}")
if not outline.empty():
    if not same_box(outline, width, height, grid):
        failures.append(f"prBoundary {outline} differs from the die")
    if not bbox.inside(db.DBox(0, 0, width, height).enlarged(db.DVector(grid, grid))):
        failures.append(f"shapes reach beyond the die: bounding box {bbox}")
elif not same_box(bbox, width, height, grid):
    failures.append(f"bounding box {bbox} differs from the die and there is no prBoundary")

# placements under the top cell, and every cell below it
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
below = {layout.cell(index).name for index in top.called_cells()}
print(f"placed under {level}: {sum(placed.values())} instances of {len(placed)} cells, {len(below)} cells below")
for name, count in sorted(placed.items()):
    print(f"  {count:8d}  {name}")

# Via cells come with the routing's vias: no children, no other level in them.
kit = kit_cells()
vias = {name for name in below if name.startswith("VIA_")}
for name in sorted(vias):
    if not layout.cell(name).is_leaf():
        failures.append(f"via cell {name} has children")

if level == "xe_tile":
    for name in sorted(set(placed) - vias):
        if name not in kit:
            failures.append(f"{name} is placed in the tile and is no standard cell of the kit")
    for name in sorted(below - vias - kit):
        failures.append(f"{name} is neither a standard cell of the kit nor a via")
    print(f"standard cells: {len(below & kit)} of the kit's, {len(vias)} via cells, {len(below - vias - kit)} others")
else:
    try:
        with open(netlist) as handle:
            expected = collections.Counter(macro_pattern.findall(handle.read()))
    except OSError as error:
        finish([f"cannot read {netlist}: {error}"])
    print(f"macros in {os.path.basename(netlist)}: " + ", ".join(f"{name} {count}" for name, count in sorted(expected.items())))
    print("macros placed: " + ", ".join(f"{name} {placed.get(name, 0)}" for name in sorted(expected)))
    if expected.get("xe_tile", 0) != expected_tiles:
        failures.append(f"{expected.get('xe_tile', 0)} xe_tile instances in the netlist, expected {expected_tiles}")
    for name, count in sorted(expected.items()):
        if placed.get(name, 0) != count:
            failures.append(f"{name} placed {placed.get(name, 0)} times, the netlist has {count}")
    for name in sorted(set(placed) - set(expected) - vias):
        if name not in kit:
            failures.append(f"{name} is placed in the top and is neither a macro of the netlist nor a standard cell")
    tile = layout.cell("xe_tile")
    if tile is not None and tile.is_empty():
        failures.append("the xe_tile cell is empty")

# The kit's SRAM layouts leave their bit-cell arrays empty for the foundry to fill.
empty = sorted(layout.cell(index).name for index in list(top.called_cells()) + [top.cell_index()]
               if layout.cell(index).is_empty())
allowed = [name for name in empty if level != "xe_tile" and bitkit_pattern.match(name)]
print(f"empty cells: {', '.join(empty) or 'none'}")
for name in sorted(set(empty) - set(allowed)):
    failures.append(f"empty cell {name}")

finish(failures)
