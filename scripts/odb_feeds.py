"""Masters of a final database's instances and its supply straps, for scripts/drop_map.py.

usage: openroad -python -no_splash scripts/odb_feeds.py ODB OUT_TSV LAYER...
"""

import sys

import odb

if len(sys.argv) < 4:
    sys.exit("usage: openroad -python scripts/odb_feeds.py ODB OUT_TSV LAYER...")
odb_file, out_file, layers = sys.argv[1], sys.argv[2], set(sys.argv[3:])

db = odb.dbDatabase.create()
if odb.read_db(db, odb_file) is None:
    sys.exit(f"odb_feeds: could not read {odb_file}")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

lines = []
for inst in block.getInsts():
    box = inst.getBBox()
    bounds = [value / micron for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    name = inst.getName().replace("\\", "")
    lines.append(f"cell\t{name}\t{inst.getMaster().getName()}\t" + "\t".join(f"{value:.3f}" for value in bounds))

straps = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() not in layers:
                continue
            bounds = [value / micron for value in (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())]
            lines.append("strap\t{}\t{}\t".format(net.getName(), wire.getTechLayer().getName())
                         + "\t".join(f"{value:.3f}" for value in bounds))
            straps += 1

if straps == 0:
    sys.exit(f"odb_feeds: no supply straps on {', '.join(sorted(layers))} in {odb_file}")
with open(out_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"odb_feeds: {len(lines) - straps} instances, {straps} straps on {', '.join(sorted(layers))}")
