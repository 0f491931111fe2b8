import sys

import odb

base_db, input_db, changes_file, output_db = sys.argv[1:5]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


base, base_block = load(base_db)
eco, block = load(input_db)

base_name = {}
with open(changes_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "renamed":
            base_name[fields[2]] = fields[1]


def pins(net, renames):
    result = {(renames.get(term.getInst().getName(), term.getInst().getName()), term.getMTerm().getName())
              for term in net.getITerms()}
    result |= {("", term.getName()) for term in net.getBTerms()}
    return result


def place(inst):
    return (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())


# TOUCHED NETS
# A net loses its wires when its pins differ from the base net of its name,
# or when one of its cells moved, turned or changed size. Its guides then
# come from the incremental global route.
destroyed = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    old = base_block.findNet(net.getName())
    touched = old is None or pins(net, base_name) != pins(old, {})
    if not touched:
        for term in net.getITerms():
            inst = term.getInst()
            old_inst = base_block.findInst(base_name.get(inst.getName(), inst.getName()))
            if old_inst is None or place(old_inst) != place(inst):
                touched = True
                break
    if touched:
        odb.dbWire_destroy(net.getWire())
        destroyed += 1
unrouted = sum(1 for net in block.getNets()
               if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1)
print(f"nets whose wires were removed: {destroyed}, nets to route: {unrouted}")
odb.write_db(eco, output_db)
