import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.setrecursionlimit(100000)

import odb

from eco_netlist import (Library, TieSupply, db_name, read_block, read_verilog, register_key,
                         prove_pairs, seed_locations, simulate, sparse, structural_hashes, sweep)

# With --keep-dead the dead gates stay in place as spares (metal-only ECO).
arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
keep_dead = "--keep-dead" in sys.argv[1:]
base_db, new_netlist, output_db, changes_file = arguments[:4]
library = Library(os.environ["SC_LIB_SLOW"])
db = odb.dbDatabase.create()
odb.read_db(db, base_db)
block = db.getChip().getBlock()

old = read_block(block, library)
new = read_verilog(new_netlist, db, library)
print(f"base database: {len(old.masters)} cells, new netlist: {len(new.masters)} cells")

# CLOCK GATE CLONES
# The tree builder may split a clock gate's loads onto a copy, clone_1_NAME. A copy
# of the same master whose enable pins have the original's hashes (the repair may
# buffer them apart) stands for its original: its output takes the original's
# label, so the registers behind it keep their clock pins, and it takes part in
# no register match.
CLONE = re.compile(r"^clone_\d+_(.+)$")
CLOCK_PINS = {"CLK"}
gates = {register_key(name): name for name in old.masters if old.kind(name) == "clock_gate"}
clone_original = {}
enable_hashes = None
for key, name in sorted(gates.items()):
    found = CLONE.match(key)
    if found is None:
        continue
    original = gates.get(found.group(1))
    if original is None:
        raise SystemExit(f"clock gate {name} looks like a clone, but {found.group(1)} is not in the base")
    if enable_hashes is None:
        enable_hashes = structural_hashes(old, register_key)

    def enables(gate):
        return {pin: enable_hashes.get(net, "OPEN") for pin, net in old.pins[gate].items()
                if pin not in CLOCK_PINS and old.drivers.get(net) != (gate, pin)}

    if old.masters[name] != old.masters[original] or enables(name) != enables(original):
        raise SystemExit(f"clock gate {name} differs from {original} in its master or enable: "
                         f"{enables(name)} against {enables(original)}")
    clone_original[key] = found.group(1)
print(f"clock gate clones standing for their originals: {len(clone_original)}")


def old_label(name):
    key = register_key(name)
    return clone_original.get(key, key)


old_hashes = structural_hashes(old, old_label)
old_values = simulate(old, old_label)

# Scan pins of the base flops are left out, since the netlist has no scan.
SCAN_PINS = {"SCD", "SCE"}


# Spare flops carry no function, so they take part in no match.
def sequential(netlist):
    result = {}
    for name in netlist.masters:
        if netlist.kind(name) in ("register", "clock_gate") and not name.startswith("spare_"):
            key = register_key(name)
            if netlist is old and key in clone_original:
                continue
            if key in result:
                raise SystemExit(f"two registers share the name {key}")
            result[key] = name
    return result


def signature(netlist, hashes, values, name):
    kind = netlist.kind(name)
    pins = {}
    for pin, net in sorted(netlist.pins[name].items()):
        if netlist.drivers.get(net) == (name, pin) or (kind == "register" and pin in SCAN_PINS):
            continue
        pins[pin] = (hashes.get(net, "OPEN"), values.get(net, 0))
    return kind, pins


# Two nets agree when their hashes do, or when their values do and are not sparse.
def agree(first, second):
    return first[0] == second[0] or (first[1] == second[1] and not sparse(first[1]))


def equal(first, second):
    return (first[0] == second[0] and first[1].keys() == second[1].keys()
            and all(agree(first[1][pin], second[1][pin]) for pin in first[1]))


def value_key(found):
    return (found[0],) + tuple((pin, value) for pin, (_, value) in sorted(found[1].items()))


old_registers = sequential(old)
new_registers = sequential(new)
old_signatures = {key: signature(old, old_hashes, old_values, name) for key, name in old_registers.items()}


def new_label(name):
    key = register_key(name)
    return mapping.get(key, "NEW:" + key)


# REGISTER MATCHING
# Registers are matched by name first. A register whose inputs differ from
# its namesake's may have been renumbered (a wider array shifts the bits of
# its later entries), so it takes the one unmatched base register whose
# inputs it has, and the values are computed again with that name.
mapping = {key: key for key in new_registers if key in old_registers}
for round_number in range(10):
    new_hashes = structural_hashes(new, new_label)
    new_values = simulate(new, new_label)
    new_signatures = {key: signature(new, new_hashes, new_values, name) for key, name in new_registers.items()}
    same = {key for key, target in mapping.items() if equal(new_signatures[key], old_signatures[target])}
    claimed = {mapping[key] for key in same}
    old_open = {}
    for key in old_registers:
        if key not in claimed:
            old_open.setdefault(value_key(old_signatures[key]), []).append(key)
    new_open = {}
    for key in new_registers:
        if key not in same:
            new_open.setdefault(value_key(new_signatures[key]), []).append(key)
    moved = 0
    for found, keys in sorted(new_open.items(), key=lambda item: item[1]):
        targets = old_open.get(found, [])
        if len(keys) != 1 or len(targets) != 1 or mapping.get(keys[0]) == targets[0]:
            continue
        for other in [other for other, target in mapping.items() if target == targets[0]]:
            del mapping[other]
        mapping[keys[0]] = targets[0]
        moved += 1
    print(f"matching round {round_number}: {len(same)} registers equal, {moved} matched again")
    if moved == 0:
        break

# Pins whose sparse values agree while their hashes differ are proved equal or not.
candidates = []
for key, target in sorted(mapping.items()):
    new_pins = new_signatures[key][1]
    old_pins = old_signatures[target][1]
    for pin in sorted(new_pins.keys() & old_pins.keys()):
        if not agree(new_pins[pin], old_pins[pin]) and new_pins[pin][1] == old_pins[pin][1]:
            candidates.append((key, pin))
proven = set()
if candidates:
    pairs = [(old.pins[old_registers[mapping[key]]][pin], new.pins[new_registers[key]][pin]) for key, pin in candidates]
    found = prove_pairs(pairs, old, old_label, new, new_label, os.path.join(os.path.dirname(changes_file), "eco_miter"))
    proven = {candidates[index] for index in found}
print(f"sparse pins proved equal: {len(proven)} of {len(candidates)}")


def pin_agrees(key, pin):
    new_pins = new_signatures[key][1]
    old_pins = old_signatures[mapping[key]][1]
    return pin in old_pins and (agree(new_pins[pin], old_pins[pin]) or (key, pin) in proven)


added = sorted(key for key in new_registers if key not in mapping)
changed = sorted(key for key in mapping
                 if new_signatures[key][1].keys() != old_signatures[mapping[key]][1].keys()
                 or not all(pin_agrees(key, pin) for pin in new_signatures[key][1]))
# A register keeps its base name when the two names differ only in the suffix
# of Yosys's cell type: writer_state[1] came out $_DFFE_PN0P_ in build/rel23's
# base and $_DFFE_PN0N_ in the patch's synthesis.
renamed = sorted(key for key, target in mapping.items() if key != target)
removed = sorted(set(old_registers) - set(mapping.values()))
print(f"registers: {len(added)} added, {len(changed)} changed, {len(renamed)} renamed, {len(removed)} removed")
for title, keys in (("changed", changed), ("renamed", renamed), ("removed", removed)):
    if keys:
        print(f"registers {title}: " + " ".join(keys))

# BASE NETS BY HASH AND VALUE
# A new net whose hash or value some base net has is taken from the base.
# The net driven by logic is preferred to the outputs of its buffers.
old_by_hash = {}
old_by_value = {}
for net, found in old_hashes.items():
    old_by_hash.setdefault(found, []).append(net)
for net, value in old_values.items():
    if not sparse(value):
        old_by_value.setdefault(value, []).append(net)


# A clock gate's own output is preferred to its clone's, since the spare flops hang
# on the original gates' nets.
def representative(nets):
    rooted = [net for net in nets if old.drivers.get(net) is None or old.drivers[net][0] == ""
              or old.kind(old.drivers[net][0]) != "buffer"]
    originals = [net for net in rooted if old.drivers.get(net) is None
                 or register_key(old.drivers[net][0]) not in clone_original]
    return sorted(originals or rooted or nets)[0]


# NEW REGISTERS AND RENAMES
# Renamed registers take their new names in two passes, so no name is held twice.
created = []
inst_of = {}
for key, target in mapping.items():
    inst_of[key] = old.db_insts[old_registers[target]]
for step, key in enumerate(renamed):
    inst_of[key].rename(f"eco_rename_{step}")
for key in renamed:
    inst_of[key].rename(db_name(new_registers[key]))

counter = {"cell": 0, "net": 0}


def new_net():
    while True:
        name = f"eco_net_{counter['net']}"
        counter["net"] += 1
        if block.findNet(name) is None:
            return odb.dbNet_create(block, name)


for key in added:
    name = new_registers[key]
    master = db.findMaster(new.masters[name])
    inst = odb.dbInst_create(block, master, db_name(name))
    if inst is None:
        raise SystemExit(f"cannot create {name}: the name is taken")
    inst_of[key] = inst
    created.append(inst)

def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = new_net()
        iterm.connect(net)
    return net


# CONE COPY
# Logic is copied from the new netlist back to the first nets that the base
# already has. Buffers of the synthesized netlist are left out, since the
# repair on the routed database buffers by the wires.
tie_high, tie_high_pin = os.environ["TIEHI_CELL"].split()
tie_low, tie_low_pin = os.environ["TIELO_CELL"].split()
built = {}
reused = []


def build(net):
    if net in built:
        return built[net]
    found = new_hashes[net]
    value = new_values[net]
    if found.startswith("CONST:"):
        result = ("const", found[-1])
    elif found in old_by_hash:
        result = old.db_nets[representative(old_by_hash[found])]
    elif value in old_by_value:
        match = representative(old_by_value[value])
        reused.append((match, net))
        result = old.db_nets[match]
    else:
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "":
            raise SystemExit(f"net {net} of the new netlist has no driver in the base")
        name, pin = driver
        kind = new.kind(name)
        if kind == "buffer":
            result = build(new.pins[name]["A"])
        elif kind in ("register", "clock_gate"):
            result = output_net(inst_of[register_key(name)], pin)
        elif kind == "logic":
            master = db.findMaster(new.masters[name])
            counter["cell"] += 1
            inst = odb.dbInst_create(block, master, f"eco_cell_{counter['cell']}")
            created.append(inst)
            result = output_net(inst, pin)
            built[net] = result
            for input_pin, input_net in sorted(new.pins[name].items()):
                if new.drivers.get(input_net) != (name, input_pin):
                    connect(inst.findITerm(input_pin), build(input_net))
        else:
            raise SystemExit(f"net {net} comes from a {kind} cell that the base lacks")
    built[net] = result
    return result


def connect(iterm, target):
    if isinstance(target, tuple):
        master_name, pin = (tie_high, tie_high_pin) if target[1] == "1" else (tie_low, tie_low_pin)
        counter["cell"] += 1
        tie = odb.dbInst_create(block, db.findMaster(master_name), f"eco_tie_{counter['cell']}")
        created.append(tie)
        target = output_net(tie, pin)
    iterm.connect(target)


old_drivers = []


def rewire(inst, pin, net):
    iterm = inst.findITerm(pin)
    current = iterm.getNet()
    if current is not None:
        for other in current.getITerms():
            if other.isOutputSignal():
                old_drivers.append(other.getInst())
        iterm.disconnect()
    connect(iterm, build(net))


rewired = 0
for key in added + changed:
    name = new_registers[key]
    inst = inst_of[key]
    for pin, found in new_signatures[key][1].items():
        net = new.pins[name][pin]
        if key in mapping and pin_agrees(key, pin):
            continue
        rewire(inst, pin, net)
        rewired += 1

# Macro inputs and output ports are endpoints too.
for name in sorted(new.masters):
    if new.kind(name) != "macro":
        continue
    for pin, net in sorted(new.pins[name].items()):
        if new.drivers.get(net) == (name, pin):
            continue
        old_net = old.pins.get(name, {}).get(pin)
        if old_net is None or not agree((old_hashes.get(old_net), old_values.get(old_net)),
                                        (new_hashes.get(net), new_values.get(net))):
            rewire(old.db_insts[name], pin, net)
            rewired += 1
for port in sorted(new.outputs):
    if port.startswith("scan_out"):
        continue
    new_port_net = [net for net, loads in new.loads.items() if ("", port) in loads]
    old_port_net = [net for net, loads in old.loads.items() if ("", port) in loads]
    if new_port_net and old_port_net and not agree((new_hashes[new_port_net[0]], new_values[new_port_net[0]]),
                                                   (old_hashes[old_port_net[0]], old_values[old_port_net[0]])):
        raise SystemExit(f"output port {port} changes function, which this script does not patch")
print(f"endpoints rewired: {rewired}")

# Base nets taken for their values alone are proved equal before the patch is kept.
if reused:
    found = prove_pairs(reused, old, old_label, new, new_label, os.path.join(os.path.dirname(changes_file), "eco_reuse"))
    if len(found) != len(reused):
        failed = [reused[index] for index in range(len(reused)) if index not in found]
        raise SystemExit(f"base nets taken by value are not equal to the new nets: {failed[:10]}")
print(f"base nets taken by value and proved equal: {len(reused)}")

# DEAD LOGIC
ties = TieSupply(block, int(os.environ["TIE_SHARE_FANOUT"])) if keep_dead else None
removed_cells, _ = sweep(block, library, old_drivers, ties)
if keep_dead:
    print(f"cells added: {len(created)}, dead cells kept as spares: {len(removed_cells)}, "
          f"spare tie cells taken: {len(ties.first_users)}")
else:
    print(f"cells added: {len(created)}, cells removed: {len(removed_cells)}")

seed_locations(block, [inst for inst in created if block.findInst(inst.getName()) is not None])

with open(changes_file, "w") as handle:
    for key in added:
        handle.write(f"added {db_name(new_registers[key])}\n")
    # A changed register is named as it stands in the database.
    for key in changed:
        handle.write(f"changed {inst_of[key].getName()}\n")
    for key in renamed:
        handle.write(f"renamed {db_name(old_registers[mapping[key]])} {db_name(new_registers[key])}\n")
    for key in removed:
        handle.write(f"removed {db_name(old_registers[key])}\n")
    registers = {db_name(new_registers[key]) for key in added}
    for inst in created:
        if block.findInst(inst.getName()) is not None and inst.getName() not in registers:
            handle.write(f"cell {inst.getName()}\n")
    for name in removed_cells:
        handle.write(f"{'freed' if keep_dead else 'swept'} {name}\n")
    for name, user in sorted(ties.first_users.items() if keep_dead else []):
        handle.write(f"tie {name} {user}\n")
odb.write_db(db, output_db)
