import sys

from openroad import Design, Tech

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
POINTS_ALONG_UM = (-6.0, 0.0, 6.0)

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu


def straps(net_name):
    found = set()
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if box.isVia() or layer is None or layer.getName() != "M9":
                continue
            center = (box.xMin() + box.xMax()) / 2 / dbu
            width = (box.xMax() - box.xMin()) / dbu
            found.add((center, width, box.yMin() / dbu, box.yMax() / dbu))
    if not found:
        sys.exit(f"no M9 straps on {net_name}")
    return sorted(found)


def columns(centers):
    choices = []
    for start in centers:
        xs = [start + BUMP_PITCH_UM * index for index in range(-4, 5)]
        xs = [x for x in xs if x - PAD_UM / 2 >= 0 and x + PAD_UM / 2 <= die_width]
        choices.append((-len(xs), abs(sum(xs) / len(xs) - die_width / 2), xs))
    return min(choices)[2]


# bumps
# Each rail's bumps stand on a 50 um grid with the pad centred on one of its
# own M9 straps, the two rails half a pitch apart in y. The pad feeds every
# strap of its rail that lies wholly under it, at three points along each.
rows = {"VDD": PAD_UM / 2 + 5.0, "VSS": PAD_UM / 2 + 5.0 + BUMP_PITCH_UM / 2}
lines = []
for net_name, first_row in rows.items():
    rail = straps(net_name)
    bumps = 0
    points = []
    for x in columns([strap[0] for strap in rail]):
        under = [strap for strap in rail if abs(strap[0] - x) + strap[1] / 2 <= PAD_UM / 2]
        y = first_row
        while y + PAD_UM / 2 <= die_height:
            covered = [strap for strap in under if strap[2] <= y - PAD_UM / 2 and y + PAD_UM / 2 <= strap[3]]
            if not covered:
                sys.exit(f"{net_name} bump at ({x:.2f}, {y:.2f}) um has no strap under it")
            for strap in covered:
                for offset in POINTS_ALONG_UM:
                    points.append(f'["M9", {strap[0]:.3f}, {y + offset:.3f}]')
            bumps += 1
            y += BUMP_PITCH_UM
    lines.append(f"sources.{net_name} = [\n  " + ",\n  ".join(points) + ",\n]")
    print(f"{net_name}: {bumps} bumps, {len(points)} points")

with open(sys.argv[2], "w") as output:
    output.write("\n".join(lines) + "\n")
