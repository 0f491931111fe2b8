import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from eco_netlist import TieSupply, centre, driver_of, load_count, reconnect, tree_nets, tree_root

input_db, changes_file, output_db, map_file, report_file = sys.argv[1:6]
fanout_limit = int(os.environ["TIE_SHARE_FANOUT"])
tree_buffer = re.compile(os.environ["CTS_BUFFER_PATTERN"].replace("*", ".*") + "$")
db = odb.dbDatabase.create()
odb.read_db(db, input_db)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

SPARE_NAME = re.compile(r"^spare_(.+)_(flop|mux2|nand2|nor2|xor2|inv|buf|delay|tiehi|tielo|diode)_(\d+)$")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
# Pins that a spare flop keeps: the chain and the clock tree already reach them.
KEPT_FLOP_PINS = {"SCD", "SCE", "CLK"}
# A buffered net with at least this many sinks counts as a global net
# (resets, enables), whose loads take the nearest net of its tree with room.
GLOBAL_SINKS = 32
ROUNDS = 4
# Passes of the sequential refinement after the rounds, at most
MAX_PASSES = 50
FORBIDDEN = 10 ** 12

# CHANGES
new_names = []
freed = []
tie_users = []
with open(changes_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] in ("added", "cell"):
            new_names.append(fields[1])
        elif fields[0] == "freed":
            freed.append(fields[1])
        elif fields[0] == "tie":
            tie_users.append((fields[1], fields[2]))
new_cells = [block.findInst(name) for name in new_names]
if None in new_cells:
    raise SystemExit(f"{new_names[new_cells.index(None)]} of the changes is not in the database")
constants = [inst for inst in new_cells if inst.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo")]
constant_names = {inst.getName() for inst in constants}
logic = [inst for inst in new_cells if inst.getName() not in constant_names]


# SPARES
def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def output_of(inst):
    return [iterm for iterm in signal_iterms(inst) if iterm.isOutputSignal()][0]


ties = TieSupply(block, fanout_limit)
free_spares = collections.defaultdict(list)
for inst in block.getInsts():
    match = SPARE_NAME.match(inst.getName())
    if not match or match.group(2) in ("tiehi", "tielo", "diode"):
        continue
    if match.group(2) == "flop":
        free = ties.is_tie_net(inst.findITerm("D").getNet())
    else:
        net = output_of(inst).getNet()
        free = net is None or load_count(net) == 0
    if free:
        free_spares[inst.getMaster().getName()].append(inst)

groups = collections.defaultdict(list)
for inst in logic:
    master = inst.getMaster().getName()
    groups[SCAN_TWIN.get(master, master)].append(inst)
short = [(master, len(cells), len(free_spares[master])) for master, cells in sorted(groups.items())
         if len(cells) > len(free_spares[master])]
if short:
    raise SystemExit("the spares are too few: " + ", ".join(f"{master} needs {need}, has {have}"
                                                             for master, need, have in short))

# CLOCK OF A SPARE FLOP
# A spare flop serves a new flop when the tree that clocks it starts at the
# new flop's clock net, found by walking up from the spare's leaf through the
# tree buffers.
spare_clock = {}
for inst in free_spares.get("sg13g2_sdfrbpq_1", []):
    spare_clock[inst.getName()] = tree_root(inst.findITerm("CLK").getNet(), tree_buffer).getName()


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    return tree_root(net, tree_buffer).getName()


# NETS OF A NEW CELL
# A net counts for the distance unless it is a constant, a clock or a global
# net. Its anchor is the box of its other pins, with new cells where they
# stand in the current round.
def is_constant(net):
    driver = driver_of(net)
    return driver is not None and driver.getName() in constant_names


def is_global(net):
    nets = tree_nets(tree_root(net, tree_buffer), tree_buffer)
    sinks = sum(load_count(member) for member in nets) - len(nets) + 1
    return len(nets) > 1 and sinks >= GLOBAL_SINKS


global_cache = {}


def routed_nets(inst):
    result = []
    for iterm in signal_iterms(inst):
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if net is None or pin == "CLK" or is_constant(net):
            continue
        if net.getName() not in global_cache:
            global_cache[net.getName()] = is_global(net)
        if global_cache[net.getName()]:
            continue
        result.append(net)
    return result


position = {inst.getName(): centre(inst) for inst in logic}


def anchor_box(net, owner):
    points = []
    for iterm in net.getITerms():
        other = iterm.getInst()
        if other.getName() == owner:
            continue
        points.append(position.get(other.getName()) or centre(other))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if not points:
        return None
    return (min(x for x, _ in points), min(y for _, y in points),
            max(x for x, _ in points), max(y for _, y in points))


def box_distance(point, box):
    x, y = point
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def cost(inst, spare_point):
    return sum(box_distance(spare_point, box) for box in boxes[inst.getName()] if box is not None)


# MINIMUM-COST ASSIGNMENT
# Hungarian method on a rows x columns matrix with rows <= columns; returns
# the column of each row.
def assign(matrix):
    rows, columns = len(matrix), len(matrix[0])
    infinity = float("inf")
    u = [0] * (rows + 1)
    v = [0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if used[column]:
                    continue
                current = matrix[row0 - 1][column - 1] - u[row0] - v[column]
                if current < least[column]:
                    least[column] = current
                    way[column] = column0
                if least[column] < delta:
                    delta = least[column]
                    column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


# Each round assigns every master's cells by the boxes of the last round, so
# that cells of one cone pull each other toward the spares that they take.
nets_of = {inst.getName(): routed_nets(inst) for inst in logic}
choice = {}
for round_number in range(ROUNDS):
    boxes = {inst.getName(): [anchor_box(net, inst.getName()) for net in nets_of[inst.getName()]] for inst in logic}
    total = 0
    for master, cells in sorted(groups.items()):
        spares = free_spares[master]
        matrix = []
        for inst in cells:
            row = []
            for spare in spares:
                if master in SCAN_TWIN.values() and spare_clock[spare.getName()] != clock_of(inst):
                    row.append(FORBIDDEN)
                else:
                    row.append(cost(inst, centre(spare)))
            matrix.append(row)
        columns = assign(matrix)
        for inst, column in zip(cells, columns):
            if matrix[cells.index(inst)][column] >= FORBIDDEN:
                raise SystemExit(f"no spare flop is clocked from {clock_of(inst)} for {inst.getName()}")
            choice[inst.getName()] = spares[column]
            total += matrix[cells.index(inst)][column]
    for name, spare in choice.items():
        position[name] = centre(spare)
    print(f"assignment round {round_number}: {total / micron:.0f} um of distance to the pins")

# SEQUENTIAL REFINEMENT
# The rounds move every cell at once, each against the others' places of the
# round before, so cells of one cone can end where their neighbours no longer
# are: on build/rel19 a comparator gate of the confidence hold took a spare
# 300 um from all three of its pins, and the hold's path went rank, sprinkle,
# rank, sprinkle on its way to the tracker (-0.53 ns with spare buffers).
# Each cell in turn then takes the free spare of its kind nearest to the
# boxes of its nets, with every other cell where it stands now, if that is
# nearer than its own. A move shortens the half-perimeter of that cell's
# nets and changes no other net, so the passes end.
used = {spare.getName() for spare in choice.values()}
refined = 0
for pass_number in range(MAX_PASSES):
    moved = 0
    for inst in logic:
        name = inst.getName()
        master = SCAN_TWIN.get(inst.getMaster().getName(), inst.getMaster().getName())
        boxes[name] = [anchor_box(net, name) for net in nets_of[name]]
        best_cost = cost(inst, centre(choice[name]))
        best_spare = None
        for spare in free_spares[master]:
            if spare.getName() in used:
                continue
            if master in SCAN_TWIN.values() and spare_clock[spare.getName()] != clock_of(inst):
                continue
            value = cost(inst, centre(spare))
            if value < best_cost:
                best_cost, best_spare = value, spare
        if best_spare is not None:
            used.discard(choice[name].getName())
            used.add(best_spare.getName())
            choice[name] = best_spare
            position[name] = centre(best_spare)
            moved += 1
    refined += moved
    if moved == 0:
        break
else:
    raise SystemExit(f"the refinement still moved cells after {MAX_PASSES} passes")
boxes = {inst.getName(): [anchor_box(net, inst.getName()) for net in nets_of[inst.getName()]] for inst in logic}
total = sum(cost(inst, centre(choice[inst.getName()])) for inst in logic)
print(f"refinement: {refined} moves in {pass_number + 1} passes, {total / micron:.0f} um of distance to the pins")

# MOVE TO THE SPARES
# Every connection of a new cell moves onto its spare, which keeps its name,
# and the new cell goes. A spare flop keeps its chain and clock pins, and its
# reset tie when the new flop has no reset. The new flop's output loads join
# the spare's own Q net, which already feeds the chain.
distances = {}
uses = []
for inst in logic:
    spare = choice[inst.getName()]
    distances[inst.getName()] = (cost(inst, centre(spare)), spare)
    for iterm in signal_iterms(inst):
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        target = spare.findITerm(pin)
        if pin in KEPT_FLOP_PINS and SCAN_TWIN.get(inst.getMaster().getName()):
            iterm.disconnect()
            continue
        if pin == "RESET_B" and net is not None and is_constant(net) \
                and driver_of(net).getMaster().getName() == "sg13g2_tiehi" and ties.is_tie_net(target.getNet()):
            iterm.disconnect()
            continue
        if pin == "Q":
            if net is not None:
                spare_net = target.getNet()
                for load in list(net.getITerms()):
                    if load.getInst().getName() != inst.getName():
                        reconnect(load, spare_net)
                for bterm in list(net.getBTerms()):
                    bterm.disconnect()
                    bterm.connect(spare_net)
                iterm.disconnect()
                odb.dbNet_destroy(net)
            continue
        iterm.disconnect()
        reconnect(target, net)
    uses.append((spare.getName(), inst.getName()))
    odb.dbInst_destroy(inst)

# CONSTANTS
# Each constant load takes the nearest spare tie of its level with room,
# now that the used spares have left theirs.
tie_distance = []
for inst in constants:
    level = "hi" if inst.getMaster().getName() == "sg13g2_tiehi" else "lo"
    net = output_of(inst).getNet()
    if net is not None:
        for load in list(net.getITerms()):
            if load.getInst().getName() == inst.getName():
                continue
            reconnect(load, None)
            _, distance = ties.connect(load, level, inst.getName())
            tie_distance.append(distance)
        output_of(inst).disconnect()
        odb.dbNet_destroy(net)
    odb.dbInst_destroy(inst)

# GLOBAL NETS
# An input of a used spare on a buffered global net moves to the nearest net
# of that tree with fewer loads than the fanout limit.
spread = []
for spare_name, _ in uses:
    spare = block.findInst(spare_name)
    for iterm in signal_iterms(spare):
        net = iterm.getNet()
        if iterm.isOutputSignal() or net is None or iterm.getMTerm().getName() in KEPT_FLOP_PINS \
                or ties.is_tie_net(net):
            continue
        if not is_global(net):
            continue
        x, y = centre(spare)
        best = None
        for member in tree_nets(tree_root(net, tree_buffer), tree_buffer):
            driver = driver_of(member)
            if driver is None or member.getBTermCount() > 0:
                continue
            loads = load_count(member) + (0 if member.getId() == net.getId() else 1)
            if loads > fanout_limit:
                continue
            driver_x, driver_y = centre(driver)
            distance = abs(driver_x - x) + abs(driver_y - y)
            if best is None or distance < best[0]:
                best = (distance, member)
        if best is not None and best[1].getId() != net.getId():
            reconnect(iterm, best[1])
            spread.append(f"{spare_name}/{iterm.getMTerm().getName()} {net.getName()} -> {best[1].getName()} "
                          f"{best[0] / micron:.0f} um")

# SPARE MAP AND REPORT
first_users = dict(tie_users)
first_users.update(ties.first_users)
with open(map_file, "w") as handle:
    for spare, name in sorted(uses):
        handle.write(f"use {spare} {name}\n")
    for spare, name in sorted(first_users.items()):
        handle.write(f"use {spare} {name}\n")
    for name in freed:
        handle.write(f"free {name}\n")

kind_of = {}
for spare, name in uses:
    kind_of[spare] = SPARE_NAME.match(spare).group(2)
by_kind = collections.Counter(kind_of.values())
by_site = collections.Counter(SPARE_NAME.match(spare).group(1) for spare, _ in uses)
values = sorted(distance / micron for distance, _ in distances.values())
lines = ["SPARES USED BY KIND"]
lines += [f"{kind:<10}{count:>5}" for kind, count in sorted(by_kind.items())]
lines += ["", "SPARES USED BY SITE"]
lines += [f"{site:<14}{count:>5}" for site, count in sorted(by_site.items())]
lines += ["", f"spare ties taken: {len(first_users)}", f"dead gates kept as spares: {len(freed)}", "",
          "DISTANCE TO THE PINS (um, sum over each cell's nets of the distance to the box of its other pins)",
          f"cells {len(values)} total {sum(values):.0f} mean {sum(values) / max(len(values), 1):.1f} "
          f"median {values[len(values) // 2] if values else 0:.1f} max {values[-1] if values else 0:.1f}",
          f"constant loads {len(tie_distance)} mean distance to their tie "
          f"{sum(tie_distance) / micron / max(len(tie_distance), 1):.1f} um", ""]
lines += ["GLOBAL NET LOADS MOVED"] + spread + [""]
lines += ["CELLS"]
for name, (distance, spare) in sorted(distances.items(), key=lambda item: -item[1][0]):
    lines.append(f"{name} {spare.getName()} {distance / micron:.1f}")
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:lines.index("CELLS") - 1]))
odb.write_db(db, output_db)
