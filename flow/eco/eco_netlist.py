import hashlib
import itertools
import re
import subprocess

import odb

BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|dlygate)")
DRIVE_SUFFIX = re.compile(r"_\d+$")
# The suffix that Yosys gives a register after its cell type ($_DFFE_PN0P_):
# a register's key leaves it out, since the enable's polarity can differ
# between the base's synthesis and the patch's.
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# CELL LIBRARY
# Pin directions, sequential kinds and the groups of inputs that a cell's
# function lets swap, all read from the slow Liberty file.
class Library:
    def __init__(self, liberty_path):
        self.cells = {}
        cell = None
        pin = None
        depth = 0
        with open(liberty_path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
                if match and depth == 1:
                    cell = {"pins": {}, "kind": "logic"}
                    self.cells[match.group(1)] = cell
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
                    if match and depth == 2:
                        pin = {"direction": None, "function": None}
                        cell["pins"][match.group(1)] = pin
                    elif re.match(r"(ff|latch)\s*\(", text) and depth == 2:
                        cell["kind"] = "register"
                    elif text.startswith("clock_gating_integrated_cell") and depth == 2:
                        cell["kind"] = "clock_gate"
                    elif pin is not None and depth == 3:
                        match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                        if match:
                            pin[match.group(1)] = match.group(2).strip()
                depth += text.count("{") - text.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
        if not self.cells:
            raise SystemExit(f"no cells read from {liberty_path}")
        self.symmetry = {}

    def kind(self, master):
        if BUFFER_PATTERN.match(master):
            return "buffer"
        if master.startswith("sg13g2_tiehi"):
            return "one"
        if master.startswith("sg13g2_tielo"):
            return "zero"
        cell = self.cells.get(master)
        if cell is None:
            return "macro"
        if cell["kind"] != "logic":
            return cell["kind"]
        if not any(pin["direction"] == "output" for pin in cell["pins"].values()):
            return "physical"
        return "logic"

    # Inputs that can be exchanged without changing any output form one group.
    def groups(self, master):
        if master in self.symmetry:
            return self.symmetry[master]
        pins = self.cells[master]["pins"]
        inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
        functions = [pin["function"] for pin in pins.values() if pin["direction"] == "output"]
        expressions = [compile(python_expression(text), master, "eval") for text in functions if text]
        table = {}
        for values in itertools.product((0, 1), repeat=len(inputs)):
            scope = dict(zip(inputs, values))
            table[values] = tuple(eval(expression, {}, scope) & 1 for expression in expressions)
        parent = {name: name for name in inputs}
        for first, second in itertools.combinations(range(len(inputs)), 2):
            symmetric = True
            for values in table:
                swapped = list(values)
                swapped[first], swapped[second] = swapped[second], swapped[first]
                if table[tuple(swapped)] != table[values]:
                    symmetric = False
                    break
            if symmetric:
                parent[find(parent, inputs[second])] = find(parent, inputs[first])
        classes = {}
        for name in inputs:
            classes.setdefault(find(parent, name), []).append(name)
        result = sorted(classes.values())
        self.symmetry[master] = result
        return result


def find(parent, name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def python_expression(text):
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return FLOP_SUFFIX.sub("", plain(name))


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# NETLIST GRAPH
# Instances by plain name with their master and pin connections, and nets by
# plain name with their driver and loads. Supply pins are left out.
class Netlist:
    def __init__(self, library):
        self.library = library
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()

    def add_instance(self, name, master, connections, directions):
        self.masters[name] = master
        self.pins[name] = connections
        for pin, net in connections.items():
            if directions.get(pin) == "output":
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return self.library.kind(self.masters[name])


def directions_of(master):
    result = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        io_type = mterm.getIoType()
        result[mterm.getName()] = "output" if io_type == "OUTPUT" else "input"
    return result


def read_block(block, library):
    netlist = Netlist(library)
    netlist.db_insts = {}
    netlist.db_nets = {}
    direction_cache = {}
    for net in block.getNets():
        if not net.isSpecial():
            netlist.db_nets[plain(net.getName())] = net
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        if bterm.getIoType() == "INPUT":
            netlist.inputs.add(plain(bterm.getName()))
            netlist.drivers[plain(net.getName())] = ("", plain(bterm.getName()))
        else:
            netlist.outputs.add(plain(bterm.getName()))
            netlist.loads.setdefault(plain(net.getName()), []).append(("", plain(bterm.getName())))
    for inst in block.getInsts():
        master = inst.getMaster()
        master_name = master.getName()
        if master_name not in direction_cache:
            direction_cache[master_name] = directions_of(master)
        directions = direction_cache[master_name]
        if not directions:
            continue
        connections = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if net is None or pin not in directions:
                continue
            connections[pin] = plain(net.getName())
        netlist.db_insts[plain(inst.getName())] = inst
        netlist.add_instance(plain(inst.getName()), master_name, connections, directions)
    return netlist


# Yosys netlists written with -noattr -noexpr: one flat module, cell
# instances with named pins and a few assigns between port bits.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[()\[\]{}.,;:=]")


def read_verilog(path, db, library):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist(library)
    widths = {}
    aliases = []
    direction_cache = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("module", "endmodule"):
            if len(tokens) > 1 and tokens[0] == "endmodule":
                tokens = tokens[1:]
            else:
                continue
        head = tokens[0]
        if head in ("input", "output", "wire"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            name = plain(rest[0])
            widths[name] = width
            if head in ("input", "output"):
                bits = bit_names(name, width)
                (netlist.inputs if head == "input" else netlist.outputs).update(bits)
            continue
        if head == "assign":
            equal = tokens.index("=")
            left = expand(tokens[1:equal], widths)
            right = expand(tokens[equal + 1:], widths)
            if len(left) != len(right):
                raise SystemExit(f"{path}: assign of unequal widths: {statement.strip()}")
            aliases.extend(zip(left, right))
            continue
        master_name = head
        instance = plain(tokens[1])
        master = db.findMaster(master_name)
        if master is None:
            raise SystemExit(f"{path}: no master {master_name} for {instance}")
        if master_name not in direction_cache:
            direction_cache[master_name] = directions_of(master)
        connections = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                close = tokens.index(")", index + 3)
                bits = expand(tokens[index + 3:close], widths)
                if len(bits) == 1 and pin in direction_cache[master_name]:
                    connections[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
                index = close + 1
            else:
                index += 1
        netlist.add_instance(instance, master_name, connections, direction_cache[master_name])

    # Assigned nets become one, named after the port where there is one.
    parent = {}
    for left, right in aliases:
        for name in (left, right):
            parent.setdefault(name, name)
        root_left, root_right = find(parent, left), find(parent, right)
        if root_left != root_right:
            if root_right in netlist.outputs or root_right in netlist.inputs:
                root_left, root_right = root_right, root_left
            parent[root_right] = root_left
    for port in sorted(netlist.inputs | netlist.outputs):
        net = find(parent, port) if port in parent else port
        if port in netlist.inputs:
            netlist.drivers[net] = ("", port)
        else:
            netlist.loads.setdefault(net, []).append(("", port))
    if parent:
        renamed = {name: find(parent, name) for name in parent}
        for name, connections in netlist.pins.items():
            for pin, net in connections.items():
                if net in renamed:
                    connections[pin] = renamed[net]
        for table in (netlist.drivers, netlist.loads):
            for old in [net for net in table if net in renamed and renamed[net] != net]:
                value = table.pop(old)
                if table is netlist.loads:
                    table.setdefault(renamed[old], []).extend(value)
                else:
                    table[renamed[old]] = value
    return netlist


def bit_names(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def expand(tokens, widths):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            number = int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0]])
            bits.extend(f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(size))))
            index += 1
            continue
        name = plain(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                bits.extend(bit_names(name, (high, low)))
                index += 6
            else:
                bits.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            continue
        bits.extend(bit_names(name, widths.get(name)))
        index += 1
    return bits


# STRUCTURAL HASH
# A net's hash names its function in terms of register outputs, clock gates,
# macro outputs, ports and constants. Buffers and delay cells pass their
# input's hash, drive strength is ignored and swappable inputs are sorted, so
# sizing, buffering, pin swaps and clones in the base flow keep the hash of
# the synthesized logic.
def structural_hashes(netlist, label):
    hashes = {}
    library = netlist.library

    def leaf(net):
        driver = netlist.drivers.get(net)
        if net.startswith("<const"):
            return f"CONST:{net[6]}"
        if driver is None:
            return "UNDRIVEN"
        instance, pin = driver
        if instance == "":
            return f"PORT:{pin}"
        kind = netlist.kind(instance)
        if kind == "register":
            return f"REG:{label(instance)}:{pin}"
        if kind == "clock_gate":
            return f"GATE:{label(instance)}"
        if kind == "macro":
            return f"MACRO:{instance}:{pin}"
        if kind == "one":
            return "CONST:1"
        if kind == "zero":
            return "CONST:0"
        return None

    for start in list(netlist.drivers) + list(netlist.loads):
        if start in hashes:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in hashes:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                hashes[net] = value
                stack.pop()
                continue
            instance, pin = netlist.drivers[net]
            master = netlist.masters[instance]
            connections = netlist.pins[instance]
            if netlist.kind(instance) == "buffer":
                source = connections.get("A")
                if source is None:
                    hashes[net] = "UNDRIVEN"
                    stack.pop()
                elif source in hashes:
                    hashes[net] = hashes[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            groups = library.groups(master)
            missing = [connections[name] for group in groups for name in group
                       if name in connections and connections[name] not in hashes]
            if missing:
                stack.extend(missing)
                continue
            parts = []
            for group in groups:
                parts.append(",".join(sorted(hashes.get(connections.get(name), "OPEN") for name in group)))
            text = f"{DRIVE_SUFFIX.sub('', master)}.{pin}({';'.join(parts)})"
            hashes[net] = "H:" + hashlib.blake2b(text.encode(), digest_size=12).hexdigest()
            stack.pop()
    return hashes


# SIMULATION
# Every net gets its values over PATTERNS random assignments of the register
# outputs, clock gates, macro outputs and ports, named as for the hash. Logic
# that ABC mapped in another shape then still compares equal. A value with
# few ones or few zeros says little, so such nets are compared by hash alone.
PATTERNS = 4096
SPARSE = 24


def leaf_value(name):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(PATTERNS // 8), "little")


def sparse(value):
    ones = value.bit_count()
    return ones < SPARSE or PATTERNS - ones < SPARSE


def simulate(netlist, label):
    mask = (1 << PATTERNS) - 1
    library = netlist.library
    codes = {}
    values = {}

    def leaf(net):
        driver = netlist.drivers.get(net)
        if net.startswith("<const"):
            return mask if net[6] == "1" else 0
        if driver is None:
            return 0
        instance, pin = driver
        if instance == "":
            return leaf_value(f"PORT:{pin}")
        kind = netlist.kind(instance)
        if kind == "register":
            return leaf_value(f"REG:{label(instance)}:{pin}")
        if kind == "clock_gate":
            return leaf_value(f"GATE:{label(instance)}")
        if kind == "macro":
            return leaf_value(f"MACRO:{instance}:{pin}")
        if kind == "one":
            return mask
        if kind == "zero":
            return 0
        return None

    for start in list(netlist.drivers) + list(netlist.loads):
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            instance, pin = netlist.drivers[net]
            master = netlist.masters[instance]
            connections = netlist.pins[instance]
            if netlist.kind(instance) == "buffer":
                inputs = ["A"]
            else:
                inputs = [name for group in library.groups(master) for name in group]
            missing = [connections[name] for name in inputs
                       if name in connections and connections[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            if netlist.kind(instance) == "buffer":
                values[net] = values.get(connections.get("A"), 0)
                stack.pop()
                continue
            if (master, pin) not in codes:
                function = library.cells[master]["pins"][pin]["function"]
                codes[(master, pin)] = compile(python_expression(function), master, "eval")
            scope = {name: values.get(connections.get(name), 0) for name in inputs}
            values[net] = eval(codes[(master, pin)], {}, scope) & mask
            stack.pop()
    return values


# PROOF OF SPARSE NETS
# Nets whose values agree but are sparse, and whose hashes differ, are
# proved equal by ABC: each pair's cones are written as one module over the
# shared leaves, with the two outputs in a miter. Only a proof counts.
def prove_pairs(pairs, old, old_label, new, new_label, path):
    leaves = {}
    lines = []
    wires = {}

    def leaf_name(netlist, label, net):
        driver = netlist.drivers.get(net)
        if net.startswith("<const"):
            return f"1'b{net[6]}"
        if driver is None:
            return "1'b0"
        instance, pin = driver
        if instance == "":
            text = f"PORT:{pin}"
        else:
            kind = netlist.kind(instance)
            if kind == "register":
                text = f"REG:{label(instance)}:{pin}"
            elif kind == "clock_gate":
                text = f"GATE:{label(instance)}"
            elif kind == "macro":
                text = f"MACRO:{instance}:{pin}"
            elif kind == "one":
                return "1'b1"
            elif kind == "zero":
                return "1'b0"
            else:
                return None
        if text not in leaves:
            leaves[text] = f"leaf_{len(leaves)}"
        return leaves[text]

    def cone(netlist, label, side, start):
        stack = [start]
        while stack:
            net = stack[-1]
            key = (side, net)
            if key in wires:
                stack.pop()
                continue
            found = leaf_name(netlist, label, net)
            if found is not None:
                wires[key] = found
                stack.pop()
                continue
            instance, pin = netlist.drivers[net]
            connections = netlist.pins[instance]
            master = netlist.masters[instance]
            inputs = ["A"] if netlist.kind(instance) == "buffer" else \
                [name for group in netlist.library.groups(master) for name in group]
            missing = [connections[name] for name in inputs
                       if name in connections and (side, connections[name]) not in wires]
            if missing:
                stack.extend(missing)
                continue
            name = f"{side}_{len(wires)}"
            if netlist.kind(instance) == "buffer":
                expression = wires.get((side, connections.get("A")), "1'b0")
            else:
                expression = python_expression(netlist.library.cells[master]["pins"][pin]["function"])
                expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                    lambda match: wires.get((side, connections.get(match.group(1))), "1'b0")
                                    if match.group(1) in inputs else match.group(1), expression)
            lines.append(f"  wire {name} = {expression};")
            wires[key] = name
            stack.pop()
        return wires[(side, start)]

    modules = []
    for index, (old_net, new_net) in enumerate(pairs):
        leaves.clear()
        lines.clear()
        wires.clear()
        first = cone(old, old_label, "old", old_net)
        second = cone(new, new_label, "new", new_net)
        ports = [f"input {name}" for name in leaves.values()] + ["output miter"]
        modules.append(f"module pair_{index}(" + ", ".join(ports) + ");\n" + "\n".join(lines)
                       + f"\n  assign miter = {first} ^ {second};\nendmodule\n")
    with open(path + ".v", "w") as handle:
        handle.write("".join(modules))
    with open(path + ".ys", "w") as handle:
        handle.write(f"read_verilog {path}.v\ntechmap\nopt -fast\naigmap\ndesign -save all\n")
        for index in range(len(pairs)):
            handle.write(f"hierarchy -top pair_{index}\nwrite_aiger {path}_{index}.aig\ndesign -load all\n")
    subprocess.run(["yosys", "-q", "-s", path + ".ys"], check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    commands = "; ".join(f"read_aiger {path}_{index}.aig; iprove" for index in range(len(pairs)))
    result = subprocess.run(["yosys-abc", "-c", commands], check=True, capture_output=True, text=True)
    with open(path + ".log", "w") as handle:
        handle.write(result.stdout)
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, flags=re.M)
    if len(verdicts) != len(pairs):
        raise SystemExit(f"{path}.log holds {len(verdicts)} verdicts for {len(pairs)} miters")
    proven = {index for index, verdict in enumerate(verdicts) if verdict == "UNSATISFIABLE"}
    return proven


# PLACEMENT SEEDS
# Each new cell starts at the mean of the cells and ports that it connects to,
# unless it is pinned. Clock, reset and scan pins pull nothing, nor do nets on
# ports or with more than LARGEST_NET pins (trees, resets, scan enable).
CONTROL_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE"}
LARGEST_NET = 64


def seed_locations(block, new_insts, pinned=None, rounds=40):
    pinned = pinned or {}
    new_set = {inst.getName() for inst in new_insts}
    position = {}
    anchors = {}
    neighbours = {}
    for inst in new_insts:
        links = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or iterm.getMTerm().getName() in CONTROL_PINS \
                    or net.getBTermCount() > 0 or net.getITermCount() > LARGEST_NET:
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getName() == inst.getName() or other.getMTerm().getName() in CONTROL_PINS:
                    continue
                if other_inst.getName() in new_set:
                    links.append(other_inst.getName())
                else:
                    anchors.setdefault(inst.getName(), []).append(centre(other_inst))
        neighbours[inst.getName()] = links
    core = block.getCoreArea()
    middle = ((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)
    fixed = [point for points in anchors.values() for point in points]
    if fixed:
        middle = (sum(x for x, _ in fixed) // len(fixed), sum(y for _, y in fixed) // len(fixed))
    for name in new_set:
        points = anchors.get(name)
        position[name] = pinned.get(name) or (mean(points) if points else middle)
    for _ in range(rounds):
        updated = {}
        for name in new_set:
            points = list(anchors.get(name, [])) + [position[other] for other in neighbours[name]]
            updated[name] = pinned.get(name) or (mean(points) if points else position[name])
        position = updated
    for inst in new_insts:
        x, y = position[inst.getName()]
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        x = min(max(x - width // 2, core.xMin()), core.xMax() - width)
        y = min(max(y - height // 2, core.yMin()), core.yMax() - height)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# BUFFER TREES
# The nets below a root through buffers of a tree carry the root's signal.
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def load_count(net):
    return sum(1 for iterm in net.getITerms() if not iterm.isOutputSignal())


def tree_root(net, buffer_pattern):
    for _ in range(256):
        driver = driver_of(net)
        if driver is None or not buffer_pattern.match(driver.getMaster().getName()):
            return net
        upstream = driver.findITerm("A").getNet()
        if upstream is None:
            return net
        net = upstream
    return net


def tree_nets(root, buffer_pattern):
    nets = [root]
    seen = {root.getId()}
    index = 0
    while index < len(nets):
        for iterm in nets[index].getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal() or not buffer_pattern.match(inst.getMaster().getName()):
                continue
            output = inst.findITerm("X").getNet()
            if output is not None and output.getId() not in seen:
                seen.add(output.getId())
                nets.append(output)
        index += 1
    return nets


def is_flop(inst):
    return inst.findITerm("D") is not None and inst.findITerm("CLK") is not None and inst.findITerm("Q") is not None


# A register leaf clocks flops and nothing else but tree buffers, so a new
# flop on it sees the clock of its neighbours, not that of a clock gate,
# macro or delay cell.
def is_leaf(net, buffer_pattern):
    sinks = [iterm.getInst() for iterm in net.getITerms() if not iterm.isOutputSignal()
             and not buffer_pattern.match(iterm.getInst().getMaster().getName())]
    return bool(sinks) and all(is_flop(inst) for inst in sinks)


# CLOCK ANCHORS
# A new flop or clock gate is pinned at the driver of the leaf of its clock
# nearest to its seed that still has room, so it is placed beside that leaf.
# Flops behind a new clock gate are pinned with their gate.
def clock_anchors(block, insts, fanout_limit, buffer_pattern):
    names = {inst.getName() for inst in insts}
    taken = {}
    result = {}
    later = []
    for inst in sorted(insts, key=lambda inst: inst.getName()):
        iterm = inst.findITerm("CLK")
        if iterm is None or iterm.getNet() is None:
            continue
        source = driver_of(iterm.getNet())
        if source is not None and source.getName() in names:
            later.append((inst, source))
            continue
        x, y = centre(inst)
        best = None
        for net in tree_nets(tree_root(iterm.getNet(), buffer_pattern), buffer_pattern):
            driver = driver_of(net)
            if driver is None or net.getBTermCount() > 0 or not is_leaf(net, buffer_pattern):
                continue
            used = taken.get(net.getId(), 0) + sum(1 for term in net.getITerms()
                                                  if not term.isOutputSignal() and term.getInst().getName() not in names)
            if used >= fanout_limit:
                continue
            driver_x, driver_y = centre(driver)
            distance = abs(driver_x - x) + abs(driver_y - y)
            if best is None or distance < best[0]:
                best = (distance, net, (driver_x, driver_y))
        if best is None:
            raise SystemExit(f"no clock leaf has room for {inst.getName()}")
        taken[best[1].getId()] = taken.get(best[1].getId(), 0) + 1
        result[inst.getName()] = best[2]
    for inst, source in later:
        if source.getName() in result:
            result[inst.getName()] = result[source.getName()]
    return result


# DEAD LOGIC
# Logic, buffers and ties whose outputs reach nothing are removed, together
# with the antenna diodes on their nets, until none is left. Every net that
# loses a pin is returned, so its wires can go. With a tie supply the dead
# cells stay where they are as new spares: each input goes to a tie, the
# output and the diodes' pins are left open, and the names are returned.
def sweep(block, library, candidates, ties=None):
    touched = set()
    removed = []
    work = [inst.getName() for inst in candidates]
    while work:
        inst = block.findInst(work.pop())
        if inst is None or inst.getName() in removed:
            continue
        kind = library.kind(inst.getMaster().getName())
        if kind not in ("logic", "buffer", "one", "zero"):
            continue
        outputs = [iterm for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None]
        live = False
        diodes = []
        for iterm in outputs:
            net = iterm.getNet()
            if net.getBTermCount() > 0:
                live = True
            for load in net.getITerms():
                if load.isOutputSignal():
                    continue
                if library.kind(load.getInst().getMaster().getName()) == "physical":
                    diodes.append(load)
                else:
                    live = True
        if live or (ties is not None and not outputs):
            continue
        for diode in diodes:
            if ties is None:
                odb.dbInst_destroy(diode.getInst())
            else:
                reconnect(diode, None)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            if ties is not None and iterm.isInputSignal() and ties.is_tie_net(net):
                continue
            touched.add(net.getName())
            if not iterm.isOutputSignal():
                for other in net.getITerms():
                    if other.isOutputSignal():
                        work.append(other.getInst().getName())
            if ties is not None:
                reconnect(iterm, None)
                if iterm.isInputSignal():
                    ties.connect(iterm, None, inst.getName())
        removed.append(inst.getName())
        if ties is None:
            odb.dbInst_destroy(inst)
        else:
            inst.setDoNotTouch(True)
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None and net.getITermCount() + net.getBTermCount() == 0:
            odb.dbNet_destroy(net)
            touched.discard(name)
    return removed, touched


# DONT_TOUCH
# Spare cells and their tie nets are dont_touch, which odb enforces on every
# connection, so the flags are lifted for exactly one change.
def reconnect(iterm, net):
    inst = iterm.getInst()
    held = [item for item in (inst, iterm.getNet(), net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    if iterm.getNet() is not None:
        iterm.disconnect()
    if net is not None:
        iterm.connect(net)
    for item in held:
        item.setDoNotTouch(True)


# SPARE TIES
# The support ties of the spare cells (spare_<site>_tie_<lo|hi>_<n>) and the
# spare tie cells (spare_<site>_<tiehi|tielo>_<n>). An input takes the nearest
# tie of the level asked for, or of either level, that has fewer loads than
# the fanout limit and already drives a net. Only when none has room does it
# take an unconnected spare tie cell, because sign-off counts a cell whose
# output gains a net as added. A spare tie cell gets a net of its own when
# first used, and its first user is recorded for the spare map.
SUPPORT_TIE = re.compile(r"^spare_.+_tie_(lo|hi)_\d+$")
SPARE_TIE = re.compile(r"^spare_.+_tie(lo|hi)_\d+$")


class TieSupply:
    def __init__(self, block, fanout_limit):
        self.block = block
        self.fanout_limit = fanout_limit
        self.ties = []
        self.first_users = {}
        for inst in block.getInsts():
            name = inst.getName()
            match = SUPPORT_TIE.match(name) or SPARE_TIE.match(name)
            if match:
                self.ties.append((inst, match.group(1), centre(inst)))
        if not self.ties:
            raise SystemExit("the database has no spare ties")

    @staticmethod
    def output(inst):
        return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]

    def is_tie_net(self, net):
        driver = driver_of(net)
        return driver is not None and driver.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo")

    def loads(self, inst):
        net = self.output(inst).getNet()
        return 0 if net is None else load_count(net)

    # Returns the tie net, or None when no tie of the level has room.
    def connect(self, iterm, level, user):
        x, y = centre(iterm.getInst())
        best = None
        for inst, tie_level, (tie_x, tie_y) in self.ties:
            if level is not None and tie_level != level:
                continue
            if self.loads(inst) >= self.fanout_limit:
                continue
            distance = abs(tie_x - x) + abs(tie_y - y)
            key = (self.output(inst).getNet() is None, distance)
            if best is None or key < best[0]:
                best = (key, inst)
        if best is None:
            raise SystemExit(f"no spare tie {level or ''} has room for {user}")
        inst = best[1]
        output = self.output(inst)
        net = output.getNet()
        if net is None:
            net = odb.dbNet_create(self.block, f"{inst.getName()}_net")
            reconnect(output, net)
            net.setDoNotTouch(True)
            self.first_users[inst.getName()] = user
        reconnect(iterm, net)
        return net, best[0][1]

