import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("base", help="routed database of the base revision")
parser.add_argument("eco", help="routed database of the ECO revision")
parser.add_argument("--changes", help="eco_changes.txt of the ECO, for renamed registers")
parser.add_argument("--max", type=int, required=True, help="most existing instances that may move or resize")
parser.add_argument("--fill", default=os.environ.get("FILL_CELLS", ""), help="fill masters, left out of the counts")
parser.add_argument("--list", type=int, default=40, help="names printed for each kind of change")
arguments = parser.parse_args()

fill = set(arguments.fill.split())
if not fill:
    sys.exit("FAIL: no fill masters given (--fill or FILL_CELLS)")


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL: {path} holds no block")
    return db, chip.getBlock()


base_db, base = load(arguments.base)
eco_db, eco = load(arguments.eco)

renamed = {}
if arguments.changes:
    with open(arguments.changes) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "renamed":
                renamed[fields[2]] = fields[1]

# INSTANCES
base_insts = {inst.getName(): inst for inst in base.getInsts() if inst.getMaster().getName() not in fill}
eco_insts = {renamed.get(inst.getName(), inst.getName()): inst
             for inst in eco.getInsts() if inst.getMaster().getName() not in fill}
moved, resized, removed, macros = [], [], [], []
for name, inst in sorted(base_insts.items()):
    other = eco_insts.get(name)
    if inst.getMaster().isBlock():
        if other is None or other.getMaster().getName() != inst.getMaster().getName() \
                or other.getLocation() != inst.getLocation() or other.getOrient() != inst.getOrient() \
                or other.getPlacementStatus() != inst.getPlacementStatus():
            macros.append(name)
        continue
    if other is None:
        removed.append(name)
        continue
    if other.getLocation() != inst.getLocation() or other.getOrient() != inst.getOrient():
        moved.append(name)
    if other.getMaster().getName() != inst.getMaster().getName():
        resized.append(name)
added = sorted(name for name in eco_insts if name not in base_insts)
base_fill = sum(1 for inst in base.getInsts() if inst.getMaster().getName() in fill)
eco_fill = sum(1 for inst in eco.getInsts() if inst.getMaster().getName() in fill)


# POWER GRID
# Every shape and via of every special net, by net name.
def grid(block):
    shapes = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        items = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = "via:" + (via.getName() if via is not None else "?")
                else:
                    layer = box.getTechLayer().getName()
                items.add((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType()))
        shapes[net.getName()] = items
    return shapes


base_grid = grid(base)
eco_grid = grid(eco)
grid_changes = []
for name in sorted(set(base_grid) | set(eco_grid)):
    before = base_grid.get(name)
    after = eco_grid.get(name)
    if before is None or after is None:
        grid_changes.append(f"{name}: special net {'added' if before is None else 'removed'}")
    elif before != after:
        grid_changes.append(f"{name}: {len(before - after)} shapes gone, {len(after - before)} new")
if sum(len(items) for items in base_grid.values()) == 0:
    grid_changes.append("the base database has no power grid shapes")

# REPORT
disturbance = len(set(moved) | set(resized))
print(f"{'figure':<28} {'value':>8}")
for figure, value in (("instances_base", len(base_insts)), ("instances_eco", len(eco_insts)),
                      ("moved", len(moved)), ("resized", len(resized)), ("added", len(added)),
                      ("removed", len(removed)), ("renamed", len(renamed)),
                      ("fill_base", base_fill), ("fill_eco", eco_fill),
                      ("macros_changed", len(macros)), ("grid_nets_changed", len(grid_changes)),
                      ("disturbance", disturbance), ("disturbance_limit", arguments.max)):
    print(f"{figure:<28} {value:>8}")
for title, names in (("moved", moved), ("resized", resized), ("removed", removed), ("added", added),
                     ("macro changed", macros), ("grid changed", grid_changes)):
    for name in names[:arguments.list]:
        print(f"{title}: {name}")
    if len(names) > arguments.list:
        print(f"{title}: ... {len(names) - arguments.list} more")

failures = []
if disturbance > arguments.max:
    failures.append(f"{disturbance} existing instances moved or resized, limit {arguments.max}")
if macros:
    failures.append(f"{len(macros)} macros moved, turned or replaced")
if grid_changes:
    failures.append(f"{len(grid_changes)} power grid nets changed")
if failures:
    print("FAIL: " + "; ".join(failures))
    sys.exit(1)
print(f"PASS: disturbance {disturbance} of at most {arguments.max}, macros and power grid unchanged")
