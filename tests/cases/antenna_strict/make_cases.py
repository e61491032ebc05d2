import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
sources = {
    entry.findtext("name"): entry.findtext("source")
    for entry in ElementTree.parse(properties).getroot().iter("properties")
}


def layer(name):
    number, datatype = re.fullmatch(r"\s*(\d+)/(\d+)\s*", sources[name]).groups()
    return db.LayerInfo(int(number), int(datatype))


# A gate of 0.13 x 0.5 um (0.065 um2) taken up to Metal2, which runs 200 um
# long and 0.2 um wide (40 um2, a ratio of 615 against 200). The diode is 1 um2
# of n-type diffusion.
gate = {
    "Activ.drawing": [(0, 0, 2, 0.5)],
    "GatPoly.drawing": [(0.935, -0.3, 1.065, 1.2)],
    "Cont.drawing": [(0.92, 0.92, 1.08, 1.08)],
    "Metal1.drawing": [(0.85, 0.85, 1.15, 1.15)],
    "Via1.drawing": [(0.905, 0.905, 1.095, 1.095)],
    "Metal2.drawing": [(0.85, 0.85, 201, 1.15)],
}
diode_on_metal1 = {
    "Activ.drawing": [(-3, 0, -2, 1)],
    "Cont.drawing": [(-2.58, 0.42, -2.42, 0.58)],
    "Metal1.drawing": [(-2.65, 0.35, 1.15, 0.65), (0.85, 0.35, 1.15, 1.15)],
}
# the same diode, joined to the net only through Metal3
diode_on_metal3 = {
    "Activ.drawing": [(-3, 0, -2, 1)],
    "Cont.drawing": [(-2.58, 0.42, -2.42, 0.58)],
    "Metal1.drawing": [(-2.65, 0.35, -2.35, 0.65)],
    "Via1.drawing": [(-2.595, 0.405, -2.405, 0.595)],
    "Metal2.drawing": [(-2.65, 0.35, -2.35, 0.65)],
    "Via2.drawing": [(-2.595, 0.405, -2.405, 0.595), (200.405, 0.905, 200.595, 1.095)],
    "Metal3.drawing": [(-2.65, 0.35, -2.35, 20), (-2.65, 19.7, 200.65, 20), (200.35, 0.85, 200.65, 20)],
}


def merged(*parts):
    shapes = {}
    for part in parts:
        for name, boxes in part.items():
            shapes.setdefault(name, []).extend(boxes)
    return shapes


# expected outcome, then case name and its shapes
cases = {
    "fail": {
        "no_diode": gate,
        "diode_on_metal3": merged(gate, diode_on_metal3),
    },
    "pass": {
        "diode_on_metal1": merged(gate, diode_on_metal1),
        "short_metal2": {**gate, "Metal2.drawing": [(0.85, 0.85, 40, 1.15)]},
    },
}

out = globals().get("out")
if not out:
    print("usage: klayout -b -r make_cases.py -rd out=FOLDER")
    sys.exit(2)

for outcome, group in cases.items():
    os.makedirs(os.path.join(out, outcome), exist_ok=True)
    for name, shapes in group.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(name)

        # the shapes sit in a placed child cell, so the deck has to flatten
        offset = db.DVector(20, 20)
        child = layout.create_cell("wires")
        for layer_name, boxes in shapes.items():
            index = layout.layer(layer(layer_name))
            for left, bottom, right, top_edge in boxes:
                child.shapes(index).insert(db.DBox(left, bottom, right, top_edge))
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(offset)))
        layout.write(os.path.join(out, outcome, name + ".gds"))
