import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CheckError(Exception):
    pass


def setting(name):
    value = globals().get(name)
    if not value:
        raise CheckError("no %s given (-rd %s=...)" % (name, name))
    return value


def kit_file(*parts):
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", *parts)
    if not os.path.isfile(path):
        raise CheckError("kit file not found: %s" % path)
    return path


def topmetal2_layers():
    layers = {}
    for properties in ElementTree.parse(kit_file("sg13g2.lyp")).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        if not name.startswith("TopMetal2."):
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", properties.findtext("source") or "")
        if not match:
            raise CheckError("unparsed source of %s in the layer properties" % name)
        layers[name] = (int(match.group(1)), int(match.group(2)))
    if "TopMetal2.drawing" not in layers:
        raise CheckError("TopMetal2.drawing is missing from the layer properties")
    return layers


def rule_values():
    rules = json.load(open(kit_file("drc", "rule_decks", "sg13g2_tech_default.json")))["drc_rules"]
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except KeyError as missing:
        raise CheckError("rule value %s is missing from the kit's DRC settings" % missing)


def run(lines):
    start = time.time()
    gds_file = setting("gds")
    cell_name = setting("top")
    space, width, parallel_run = rule_values()
    layers = topmetal2_layers()

    # layout and top cell
    if not os.path.isfile(gds_file):
        raise CheckError("GDS not found: %s" % gds_file)
    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        raise CheckError("GDS not read: %s" % error)
    cell = layout.cell(cell_name)
    if cell is None:
        raise CheckError("cell %s not found in %s" % (cell_name, gds_file))
    filled = [index for index in layout.layer_indexes() if not cell.begin_shapes_rec(index).at_end()]
    if not filled:
        raise CheckError("cell %s holds no shapes on any layer" % cell_name)
    dbu = layout.dbu
    lines.append("gds %s" % gds_file)
    lines.append("cell %s, %d layers hold shapes" % (cell_name, len(filled)))

    # every purpose of TopMetal2
    indexes = {name: layout.find_layer(db.LayerInfo(*layer)) for name, layer in layers.items()}
    for name, layer in sorted(layers.items(), key=lambda item: item[1]):
        index = indexes[name]
        count = 0 if index is None else sum(1 for _ in cell.begin_shapes_rec(index))
        lines.append("%-20s %-7s %d shapes" % (name, "%d/%d" % layer, count))

    # TM2.bR on the flat drawing layer
    topmetal2 = db.Region()
    if indexes["TopMetal2.drawing"] is not None:
        topmetal2 = db.Region(cell.begin_shapes_rec(indexes["TopMetal2.drawing"]))
    shapes = topmetal2.count()
    topmetal2.merge()
    half_width = int(round(width / 2 / dbu))
    wide = topmetal2.sized(-half_width).sized(half_width)

    # Shielding is off because the edges of a wide line coincide with those of
    # its wide part and would hide it from a wide neighbour. At the kit's 2 um
    # width and space nothing fits into a gap below 5 um, so shielding cannot
    # matter otherwise.
    pairs = topmetal2.separation_check(
        wide,
        int(round(space / dbu)),
        False,
        db.Metrics.Projection,
        None,
        int(round(parallel_run / dbu)) + 1,
        None,
        False,
    )
    violations = {}
    for pair in pairs.each():
        ends = [tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second)]
        violations[tuple(sorted(ends))] = pair

    lines.append(
        "rule TM2.bR: space %g um where one line is wider than %g um over a parallel run above %g um"
        % (space, width, parallel_run)
    )
    lines.append(
        "shapes %d, merged %d, wider than %g um %d" % (shapes, topmetal2.count(), width, wide.count())
    )
    lines.append("violations %d" % len(violations))
    for ends, pair in sorted(violations.items()):
        (first_start, first_end), (second_start, second_end) = ends
        lines.append(
            "  gap %.3f um, run %.3f um, edges (%.3f, %.3f) (%.3f, %.3f) and (%.3f, %.3f) (%.3f, %.3f)"
            % (
                pair.distance() * dbu,
                min(pair.first.length(), pair.second.length()) * dbu,
                *[value * dbu for value in first_start + first_end + second_start + second_end],
            )
        )
    lines.append("time %.1f s" % (time.time() - start))
    return not violations


def main():
    lines = []
    try:
        status = 0 if run(lines) else 1
    except CheckError as error:
        lines.append("error: %s" % error)
        status = 2
    except Exception as error:
        lines.append("error: %s: %s" % (type(error).__name__, error))
        status = 2
    level = globals().get("top") or "unknown"
    verdict = "topmetal2 %s: %s" % (level, "FAIL" if status else "PASS")

    report = globals().get("report")
    if report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
            with open(report, "w") as output:
                output.write("\n".join(lines + [verdict]) + "\n")
        except OSError as error:
            lines.append("error: report not written: %s" % error)
            status = 2
            verdict = "topmetal2 %s: FAIL" % level
    print("\n".join(lines + [verdict]))
    sys.exit(status)


main()
