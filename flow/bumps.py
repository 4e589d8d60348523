# Bump feed points of the top's grid for signoff/hank_pdc.toml [power]
# Run: openroad -python -exit flow/bumps.py build/hank_pdc/final.odb build/hank_pdc/reports/bumps.toml

import sys

import odb

BUMP_PITCH = 50.0
PAD = 16.0
POINT_OFFSETS = (-6.0, 0.0, 6.0)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[-2])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu


def strap_centres(net_name):
    centres = set()
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            if box.getDY() > box.getDX():
                centres.add(round((box.xMin() + box.xMax()) / 2 / dbu, 3))
    return sorted(centres)


vdd_straps = strap_centres("VDD")
vss_straps = strap_centres("VSS")

# VDD bumps sit on VDD straps, every other one of the 25 um strap pitch, and VSS bumps
# 25 um off in both axes. The rows are centred on the die.
half = PAD / 2
rows = int((height - PAD) // (BUMP_PITCH / 2)) + 1
first_row = (height - (rows - 1) * BUMP_PITCH / 2) / 2
first_column = next(x for x in vdd_straps if x >= half)
columns = int((width - half - first_column) // (BUMP_PITCH / 2)) + 1

bumps = {"VDD": [], "VSS": []}
for row in range(rows):
    for column in range(columns):
        if (row + column) % 2:
            continue
        x = first_column + column * BUMP_PITCH / 2
        y = first_row + row * BUMP_PITCH / 2
        bumps["VDD" if row % 2 == 0 else "VSS"].append((x, y))

lines = []
for net, straps in (("VDD", vdd_straps), ("VSS", vss_straps)):
    points = []
    for x, y in bumps[net]:
        under = [s for s in straps if abs(s - x) <= half]
        if not under:
            sys.exit(f"no {net} strap under the pad at ({x:.3f}, {y:.3f})")
        for strap in under:
            points += [(strap, y + offset) for offset in POINT_OFFSETS]
    lines.append(f"sources.{net} = [")
    for index in range(0, len(points), 3):
        lines.append("    " + ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points[index:index + 3]) + ",")
    lines.append("]")
with open(sys.argv[-1], "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"{len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps on a {width:.2f} x {height:.2f} um die")
