import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from eco_netlist import Library, clock_anchors, seed_locations, sweep

input_db, base_chains, changes_file, output_db, output_chains = sys.argv[1:6]
library = Library(os.environ["SC_LIB_SLOW"])
core_chains = int(os.environ["SCAN_CORE_CHAINS"])
db = odb.dbDatabase.create()
odb.read_db(db, input_db)
block = db.getChip().getBlock()

changes = {"added": [], "renamed": {}, "removed": [], "cell": []}
with open(changes_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "renamed":
            changes["renamed"][fields[1]] = fields[2]
        elif fields[0] in changes:
            changes[fields[0]].append(fields[1])

# SCAN SWAP
# As in flow/scan_swap.py, with the same twins and connections, but only for
# the new flops: on the routed database a delay cell can sit between the two
# stages of a synchronizer, where that script would no longer find the second.
scan_twin = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
exclude = os.environ["SCAN_EXCLUDE"].split()
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise SystemExit("no scan_en net in the database")


def excluded(inst):
    return any(fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern) for pattern in exclude)


swapped = 0
for name in changes["added"]:
    flop = block.findInst(name)
    if flop is None or flop.getMaster().getName() not in scan_twin or excluded(flop):
        continue
    data = flop.findITerm("D").getNet()
    if data is not None and any(term.isOutputSignal() and excluded(term.getInst()) for term in data.getITerms()):
        continue
    connections = {term.getMTerm().getName(): term.getNet() for term in flop.getITerms() if term.getNet() is not None}
    location = flop.getLocation()
    master = db.findMaster(scan_twin[flop.getMaster().getName()])
    odb.dbInst_destroy(flop)
    scan_flop = odb.dbInst_create(block, master, name)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SCE").connect(scan_enable)
    scan_flop.findITerm("SCD").connect(connections["Q"])
    scan_flop.setLocation(*location)
    scan_flop.setPlacementStatus("PLACED")
    swapped += 1
print(f"scan flops swapped: {swapped}")

# SEEDS BY THE CLOCK LEAVES
new_cells = [block.findInst(name) for name in changes["added"] + changes["cell"] if block.findInst(name) is not None]
anchors = clock_anchors(block, new_cells, int(os.environ["CTS_MAX_FANOUT"]),
                        re.compile(os.environ["CTS_BUFFER_PATTERN"].replace("*", ".*") + "$"))
seed_locations(block, new_cells, anchors)
print(f"cells seeded again: {len(new_cells)}, of them beside a clock leaf: {len(anchors)}")

chains = {}
with open(base_chains) as handle:
    for line in handle:
        if line.strip():
            index, name = line.split()
            chains.setdefault(int(index), []).append(changes["renamed"].get(name, name))


def scan_input(name):
    return block.findInst(name).findITerm("SCD")


# REMOVED REGISTERS
# The flop after a removed one takes the removed flop's scan input.
for name in changes["removed"]:
    for chain in chains.values():
        if name not in chain:
            continue
        position = chain.index(name)
        if position + 1 == len(chain):
            raise SystemExit(f"{name} ends a scan chain, which this script does not mend")
        flop = block.findInst(name)
        following = scan_input(chain[position + 1])
        drivers = [term.getInst() for term in following.getNet().getITerms() if term.isOutputSignal()]
        for term in flop.getITerms():
            if term.getNet() is not None and not term.isOutputSignal():
                drivers += [other.getInst() for other in term.getNet().getITerms() if other.isOutputSignal()]
        source = flop.findITerm("SCD").getNet()
        following.disconnect()
        following.connect(source)
        drivers = [inst for inst in drivers if inst.getName() != name]
        odb.dbInst_destroy(flop)
        sweep(block, library, drivers)
        chain.remove(name)


# CLOCK OF A NEW FLOP
# Up from the clock pin through buffers and clock gates to the port.
def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(256):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        upstream = driver.findITerm("A") or driver.findITerm("CLK")
        net = upstream.getNet() if upstream is not None else None
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# STITCH
# Each new scan flop goes into the shortest chain of its clock, ahead of that
# chain's nearest flop, so chains 0 to CORE-1 stay within one flop of each other.
stitched = 0
for name in sorted(changes["added"]):
    flop = block.findInst(name)
    if flop is None or flop.findITerm("SCD") is None:
        continue
    port = clock_port(flop)
    if port == "core_clk":
        candidates = list(range(core_chains))
    elif port == "reg_clk":
        candidates = [core_chains]
    else:
        raise SystemExit(f"new scan flop {name} has no clock from core_clk or reg_clk ({port})")
    shortest = min(len(chains[index]) for index in candidates)
    x, y = centre(flop)
    best = None
    for index in candidates:
        if len(chains[index]) != shortest:
            continue
        for position, other in enumerate(chains[index]):
            other_x, other_y = centre(block.findInst(other))
            distance = abs(other_x - x) + abs(other_y - y)
            if best is None or distance < best[0]:
                best = (distance, index, position)
    _, index, position = best
    following = scan_input(chains[index][position])
    source = following.getNet()
    own = flop.findITerm("SCD")
    own.disconnect()
    own.connect(source)
    following.disconnect()
    following.connect(flop.findITerm("Q").getNet())
    chains[index].insert(position, name)
    stitched += 1
print(f"new flops stitched: {stitched}")
for index in sorted(chains):
    print(f"scan chain {index}: {len(chains[index])} flops")

with open(output_chains, "w") as handle:
    for index in sorted(chains):
        for name in chains[index]:
            handle.write(f"{index} {name}\n")
odb.write_db(db, output_db)
