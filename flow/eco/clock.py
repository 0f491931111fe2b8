import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from eco_netlist import centre, driver_of, is_leaf, load_count, tree_nets, tree_root

input_db, changes_file, output_db, report_file = sys.argv[1:5]
fanout_limit = int(os.environ["CTS_MAX_FANOUT"])
tree_buffer = re.compile(os.environ["CTS_BUFFER_PATTERN"].replace("*", ".*") + "$")
# A buffered net with at least this many sinks counts as a global net.
GLOBAL_SINKS = 32
db = odb.dbDatabase.create()
odb.read_db(db, input_db)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

new_names = []
with open(changes_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] in ("added", "cell"):
            new_names.append(fields[1])
new_cells = [block.findInst(name) for name in new_names if block.findInst(name) is not None]
report = []
roots = {}


# The pin leaves its net, then takes the net of the list whose driver is
# nearest to it among those with fewer than CTS_MAX_FANOUT loads.
def attach(iterm, nets, kind):
    current = iterm.getNet()
    if current is not None:
        iterm.disconnect()
    x, y = centre(iterm.getInst())
    best = None
    for net in nets:
        driver = driver_of(net)
        if driver is None or net.getBTermCount() > 0 or load_count(net) >= fanout_limit:
            continue
        driver_x, driver_y = centre(driver)
        distance = abs(driver_x - x) + abs(driver_y - y)
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        if current is not None:
            iterm.connect(current)
        return False
    iterm.connect(best[1])
    if current is not None and best[1].getId() == current.getId():
        return False
    origin = current.getName() if current is not None else roots[iterm.getInst().getName()]
    report.append(f"{kind} {iterm.getInst().getName()}/{iterm.getMTerm().getName()} {origin} "
                  f"-> {best[1].getName()} {best[0] / micron:.1f} um")
    return True


# CLOCK LEAVES
# Each new flop and clock gate joins the nearest existing leaf of its clock
# that has fewer than CTS_MAX_FANOUT loads. No tree buffer is added. A flop
# behind a new clock gate stays on that gate's own net.
pending = []
for inst in new_cells:
    iterm = inst.findITerm("CLK")
    if iterm is None or iterm.getNet() is None:
        continue
    source = driver_of(iterm.getNet())
    if source is not None and source.getName() in new_names:
        continue
    pending.append((iterm, tree_root(iterm.getNet(), tree_buffer)))
for iterm, root in pending:
    roots[iterm.getInst().getName()] = root.getName()
    iterm.disconnect()
moved = 0
for iterm, root in pending:
    leaves = [net for net in tree_nets(root, tree_buffer) if is_leaf(net, tree_buffer)]
    if not attach(iterm, leaves, "clock"):
        raise SystemExit(f"no leaf of {root.getName()} has room for {iterm.getInst().getName()}")
    moved += 1
print(f"clock pins on existing leaves: {moved}")

# GLOBAL NETS
# Inputs of new cells on a buffered global net (resets, scan enable) move to
# the nearest net of its tree with room.
spread = 0
for inst in new_cells:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() or net is None or net.isSpecial() or iterm.getMTerm().getName() == "CLK":
            continue
        nets = tree_nets(tree_root(net, tree_buffer), tree_buffer)
        sinks = sum(load_count(member) for member in nets) - len(nets) + 1
        if len(nets) > 1 and sinks >= GLOBAL_SINKS and attach(iterm, nets, "input"):
            spread += 1
print(f"inputs moved along global nets: {spread}")

with open(report_file, "w") as handle:
    handle.write("\n".join(report) + "\n")
odb.write_db(db, output_db)
