import re
import sys
import xml.etree.ElementTree as ElementTree

report, topcell = sys.argv[1], sys.argv[2]
root = ElementTree.parse(report).getroot()

# each cell's placements in its parents, as (parent, dx, dy, rotation, mirror)
references = {}
for cell in root.find("cells"):
    name = cell.findtext("name")
    references[name] = []
    for ref in cell.iter("ref"):
        trans = ref.findtext("trans")
        match = re.fullmatch(r"(r|m)(\d+) \*1 (-?[\d.e+-]+),(-?[\d.e+-]+)", trans.strip())
        if not match:
            raise SystemExit(f"unread placement '{trans}' of cell {name}")
        kind, angle, dx, dy = match.groups()
        references[name].append((ref.findtext("parent"), float(dx), float(dy), int(angle), kind == "m"))


def transform(x, y, dx, dy, angle, mirror):
    if mirror:
        # KLayout's m<angle> mirrors at a line through the origin at angle/2
        x, y = {0: (x, -y), 45: (y, x), 90: (-x, y), 135: (-y, -x)}[angle]
    else:
        for _ in range(angle // 90):
            x, y = -y, x
    return x + dx, y + dy


def placements(cell, x, y):
    if cell == topcell:
        return [(x, y)]
    points = []
    for parent, dx, dy, angle, mirror in references.get(cell, []):
        points += placements(parent, *transform(x, y, dx, dy, angle, mirror))
    return points


# a rule's ratio is the cumulative sum named after its layer
sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
        "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}
print("# rule\tx_um\ty_um\tratio\tcell")
for item in root.find("items"):
    category = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    values = [value.text or "" for value in item.find("values")]
    polygon = next((value for value in values if value.startswith(("polygon:", "box:"))), None)
    if polygon is None:
        raise SystemExit(f"marker of {category} without a shape")
    coordinates = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e[+-]?\d+)?", polygon.split(":", 1)[1])]
    xs, ys = coordinates[0::2], coordinates[1::2]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    properties = {}
    for value in values:
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            properties[match.group(1)] = float(match.group(2))
    layer = category.split("_", 1)[1] if "_" in category else ""
    ratio = properties.get(sums.get(layer, ""), float("nan"))
    points = placements(cell, *centre)
    if not points:
        raise SystemExit(f"cell {cell} of a marker is not placed under {topcell}")
    for x, y in points:
        print(f"{category}\t{x:.3f}\t{y:.3f}\t{ratio:.1f}\t{cell}")
