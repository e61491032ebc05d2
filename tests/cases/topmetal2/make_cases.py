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


def pair(width, gap, other_width, run):
    return [(0, 0, width, 100), (width + gap, 0, width + gap + other_width, run)]


ring = [(0, 0, 200, 10), (0, 190, 200, 200), (0, 0, 10, 200), (190, 0, 200, 200)]

# expected outcome, then case name and TopMetal2 boxes in um
cases = {
    "fail": {
        "wide_narrow": pair(6, 4, 3, 60),
        "wide_wide": pair(6, 4, 6, 60),
        "run_51": pair(6, 4, 3, 51),
        "ring_strap": ring + [(14, 20, 17, 180)],
    },
    "pass": {
        "gap_5p2": pair(6, 5.2, 3, 60),
        "gap_5": pair(6, 5, 3, 60),
        "run_40": pair(6, 4, 3, 40),
        "run_50": pair(6, 4, 3, 50),
        "width_5": pair(5, 4, 3, 60),
        "narrow_lines": pair(3, 2, 3, 100),
        "offset_40": [(0, 0, 6, 100), (10, 60, 16, 160)],
        "no_topmetal2": [],
    },
    "error": {"empty": None},
}

out = globals().get("out")
if not out:
    print("usage: klayout -b -r make_cases.py -rd out=FOLDER")
    sys.exit(2)

for outcome, group in cases.items():
    os.makedirs(os.path.join(out, outcome), exist_ok=True)
    for name, boxes in group.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(name)

        # lines sit in a placed child cell, so the check has to flatten
        if boxes is not None:
            offset = db.DVector(50, 50)
            child = layout.create_cell("lines")
            topmetal2 = layout.layer(layer("TopMetal2.drawing"))
            for left, bottom, right, top_edge in boxes:
                child.shapes(topmetal2).insert(db.DBox(left, bottom, right, top_edge).moved(-offset))
            top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(offset)))
            top.shapes(layout.layer(layer("Metal5.drawing"))).insert(db.DBox(-10, -10, -5, 210))
            top.shapes(layout.layer(layer("prBoundary.boundary"))).insert(db.DBox(-20, -20, 220, 220))

        layout.write(os.path.join(out, outcome, name + ".gds"))
